Surviving mutants
=================

The sign-off mutant check passes its bars at both levels, but leaves five survivors in the partition
(``signoff/hduc_antenna.toml``, bench instance ``dut.u_ant0``) and two at the top. Each survivor was traced from
the changed line to the ports, against the interface specification. None of them can change a port of the top
under inputs that keep to that specification, so no test was added for them. Where a value is said to be
reachable or not, it was also checked on a copy of the RTL under ``build/`` with display statements added (not
committed), running the 12 bench runs. Every run passed on that copy.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Changed line
     - Why no port shows it
   * - ``hduc_engine.v:153``, ``stage_count[2]`` stuck at 1 in ``stage_count == 4'd15``
     - The per-stage write count then saturates at 11 instead of 15. The count is only compared with the schedule's
       ``new_back`` and ``old_back`` (``back > stage_count`` masks a state word not yet written). Over all 96
       entries of ``hduc_engine_schedule.v`` the largest ``new_back`` is 7 and the largest ``old_back`` is 10, so a
       count of 11 or more masks nothing in either design. Counts below 11 are the same in both.
   * - ``hduc_pair_fifo.v:20``, ``write_ptr`` of chain 2's output FIFO not reset
     - A core reset clears ``running[2]``, and the engine issues work for a chain only while it is table-active
       (running and at least 4 periods old), so chain 2 pushes nothing between the reset and its next start. The
       start (``chain_start[2]``) is the FIFO's ``clear``, which sets ``write_ptr`` to 0 before the first push. The
       mixer reads the FIFO only while the chain is mix-active (24 periods or more), by which time both entries
       have been written after the start.
   * - ``hduc_pair_fifo.v:36``, ``pop && count != 2'd0`` stuck at 0 in the count update
     - The count then rises instead of holding when a push and a pop meet while the FIFO holds an entry. The count
       only decides whether a pop moves ``read_ptr``. In no cycle of the 12 runs did a push and a pop meet on any
       of the 16 output FIFOs (four chains in four antennas, all chain types and turn phases that the runs use),
       so the count never differs. It was not proved that the schedule keeps every push out of the pop slot for
       every chain type.
   * - ``hduc_ingress.v:69``, ``chain_count != 5'd16`` stuck at 1 in the push
     - The top's port register takes ``valid`` only with ``ready`` high at the pin. When a FIFO reaches 10 entries
       at edge t, ``ready`` falls at the partition at t + 1 and at the pin at t + 3, so the transfers not yet
       counted are those sampled at edges t - 2 to t + 3, six in all, and the FIFO holds at most 16. No sample
       arrives at a full FIFO (no arrival at 15 or more entries after reset in any run). The guard matters only
       for a source that drives the partition's ``ing_valid`` without the top's ready rule.
   * - ``hduc_fade_sum.v:82``, ``egress_valid`` not reset
     - ``sum_done`` is reset, and the synchronized core reset holds the partition for at least two ``core_clk``
       edges (the specification also asks for running clocks and 16 ``ring_clk`` cycles). The first edge in reset
       loads 0 from ``sum_done``. Every reader of ``egr_valid`` (the top's ``egress_valid_q``, both egress port
       registers and the scheduler's symbol check) is held by the same reset, so none samples the old value.
   * - ``hduc_sched.v:332``, case item ``3'd5`` becomes ``3'd7``
     - The change only matters when ``sample_lag`` is 5 or 7. ``sample_lag`` is the number of scheduler periods
       from the release to antenna 0's first egress sample, which the pipeline fixes at 3 (3 after each of the 73
       core resets of the reset sweep and in every other run). The items other than 3 are never selected.
   * - ``hduc_chain_seq.v:45``, ``chain_tag`` of antenna 3 not reset
     - ``chain_tag`` is read only by the ingress tag match, as ``running[g] && chain_tag[g] == in_slot``. A core
       reset clears ``running``, and the branch that sets ``running[g]`` loads ``chain_tag[g]`` in the same cycle,
       so the value held through the reset is never read.

The partial sign-off runs (design, bench, coverage and mutants) on this state give the same survivors, with 28 of
30 and 17 of 20 caught in the partition and 2 survivors at the top. The gate-level runs were not repeated, since
the bench did not change.
