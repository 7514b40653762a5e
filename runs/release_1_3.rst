===========
Release 1.3
===========

Release 1.3 mends three faults of the RTL of release 1.2 against the interface specification, adds a bench run
that shows each, and lays out both levels again from the changed RTL, before and after the kit-update ECO. It
was built from a clean checkout of commit ``1fbb258`` with ``build/`` empty, by one ``make release-build
THREADS=8`` from 14:35 UTC:

.. code-block:: text

   start 2026-12-26T14:35:24Z commit 1fbb258d70f238ffb762397ac6011219923a90c7 threads 8
   step signoff SIGNOFF_FLAGS=--record start 2026-12-26T14:35:24Z
   step signoff end 2026-12-26T16:38:30Z exit 0
   step release  start 2026-12-26T16:38:30Z
   step release end 2026-12-26T17:12:55Z exit 0
   step handoff-eco  start 2026-12-26T17:12:55Z
   step handoff-eco end 2026-12-26T17:17:43Z exit 0
   step handoff  start 2026-12-26T17:17:43Z
   step handoff end 2026-12-26T17:22:36Z exit 0
   step detours  start 2026-12-26T17:22:36Z
   step detours end 2026-12-26T17:22:47Z exit 0
   step clock-gates  start 2026-12-26T17:22:47Z
   step clock-gates end 2026-12-26T17:22:48Z exit 0
   step pictures  start 2026-12-26T17:22:48Z
   step pictures end 2026-12-26T17:22:56Z exit 0
   step pictures-eco  start 2026-12-26T17:22:56Z
   step pictures-eco end 2026-12-26T17:23:07Z exit 0
   end 2026-12-26T17:23:07Z

Every DEF and GDS of the first layout stage of this build equals byte for byte those of the working build in
which the power of the partition was first read for the top's configurations.

Faults and fixes
----------------

Each run below was made on release 1.2's RTL (commit ``77a4b81``) with the new bench, and on the fixed RTL
(commit ``a420cd6``). The three runs join existing simulations (``ingress``, ``same_tag`` and ``reset_core``),
since sign-off takes twelve runs at most. On the RTL of 1.2 the earlier tests of each simulation pass and the new
one fails.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Run
     - Input
     - Release 1.2
     - Release 1.3
   * - ``underrun_long``
     - one type 0 chain misses 40 inputs in a row, then the router sends the late samples and returns to the
       full lead
     - 844 egress samples differ from the model, ready low for 2,019 cycles on every antenna, symbol_error 0xF
     - passes
   * - ``retype_race``
     - six starts of a type 0 chain, each with a CHAIN_CFG write of type 1 sampled at ``ring_in`` 121 to 183 ns
       before period A at the partition's pins
     - the partitions run the chain as type 1: 228 egress samples differ in the first round, ready falls inside
       the lead, symbol_error 0xF
     - passes, and the next start without a write runs as type 1 from B(S) - 113
   * - ``reset_inflight``
     - core resets 0 to 114 ns after the done header of 20 coefficient writes with the engine idle, and 80 ns
       after a TABLE_HI that waits for slot 8
     - RING_STATUS[0] stays 0 for the table entry and for coefficient writes reset 60 to 114 ns after their
       header, and the egress shows the old values
     - every write is reported or written

Underrun discards. The ingress counted pending discards in 5 bits and stopped at 31, so an outage of 32 missed
inputs or more left the stream shifted by the rest for as long as the chain ran. The count is now 16 bits, and
the interface specification states the bound of 65,535 pending discards (8.5 ms of outage for a type 0 chain).

Retype at a start. The scheduler decides a start from the core's copy of CHAIN_CFG at the end of period A - 1,
and the partitions take type, bank and tag from their own copies at ``seq_start``, 19 core cycles later. A write
between the two reached only the partitions. The core now holds a CHAIN_CFG write to chain c in the last cycle of
every period and while a start of chain c is pending or held in the scheduler, so both copies are equal for
every start.

Writes in flight at a core reset. The ring node set RING_STATUS[0] at a core reset only for writes still in the
write FIFO, while a popped write could still be in the execute register, the table holding register, the
partition bus or a partition's coefficient buffer. The FIFO now has a done pointer, which the core advances only
over writes that have left the execute register while no table write waits for its slot and no partition reports
a coefficient write in its buffer (new partition output ``coef_busy``). The ring node judges pending writes at a
core reset by that pointer. The fixed RTL reports every write of the ``reset_inflight`` sweep, since the pointer
and its crossing trail the SRAM write by a few cycles. The rule allows a write that was executed to be reported.

The same causes were looked for elsewhere. The drop count saturates at 255 as the specification says, and no
other configuration of a start is read at the scheduler (FREQ and GAIN live in the top alone). A ring reset
alone does not clear the core's execute path, so it needs no change.

Layout
------

The partition grew by 361 cells and 45 registers at synthesis (the 16-bit discard counts and ``coef_busy``), and the
top by 193 cells and 33 registers (the done pointer, its synchronizers and the coefficient tracking). The partition's starting
utilization is 54.44%, inside the floorplan check's 54% within 0.5%. The outlines, the floorplan and every flow
setting are those of release 1.2, except one script fix. The top's ECO views stage stopped on one Metal3 short
between ``egr_data[26]`` and ``egr_data[27]`` of ``u_ant2``, two neighbouring pins two tracks apart, which its
reroute of the two marked nets did not clear in three attempts. Each attempt now also reroutes the nets of the
partition pins within 5, 10 and 20 um of a marker, and the first attempt, with four nets, cleared it.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS hduc_antenna: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hduc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   own-checks: scan_shift, scan_capture, reset_known (both levels), flat_timing, check_targets, clock gates: PASS
   SIGNOFF PASS hduc_antenna_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS hduc_top_eco: 31 passed; not applicable: rebuilt, faults, record
   own-checks-eco: banned cells, scan_shift (both levels), flat timing: PASS
   make release (16:38 to 17:12 UTC), each run comparing its figures with runs/signoff.csv:
     PASS  record       15 of 15 items passed, 0 s
     SIGNOFF PASS hduc_antenna_eco: 31 passed; not applicable: rebuilt, levels, faults
     PASS  record       16 of 16 items passed, 0 s
     SIGNOFF PASS hduc_top_eco: 32 passed; not applicable: rebuilt, faults

``make signoff`` ran from 14:35 to 16:38 UTC (2 h 03 min): both levels to GDS by 14:39, the partition's run to
15:03, the top's to 15:20, the ECO layouts by 15:27, the partition's ECO run to 15:51 and the top's ECO run to
16:37. The top ECO's run took the kit's extra DRC rules with the main deck (2,776 s in its DRC check) and found no
marker. The kit's density rules were not run. ``runs/signoff.csv`` was renewed by ``--record`` from all four runs.
``make signoff`` checked the partition power in both top configurations against the partition's report of the
same build before each top ran: 19.81 mW and, after the kit update, 20.09 mW.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - 1.2 (``a82f34b``)
     - 1.3 (``1fbb258``)
   * - Starting utilization of the partition
     - 54% within 0.5%
     - 53.95%
     - 54.44%
   * - Placed utilization of the partition (sign-off's figure)
     - none stated
     - 67.4%
     - 67.8%
   * - Global route, tracks over the capacity kept for detailed routing, partition / top
     - none stated
     - 2,406 / 5,607 (every edge with free tracks)
     - 2,967 / 5,147 (10 and 3 edges short of tracks); detailed routing left no marker
   * - Partition power at the ``workload`` run
     - at most 23.0 mW
     - 19.61 mW
     - 19.81 mW
   * - Partition power after the kit update
     - at most 23.0 mW
     - 19.87 mW
     - 20.09 mW
   * - Block power at the ``workload`` run
     - at most 110.0 mW
     - 92.2 mW
     - 93.2 mW
   * - Block power after the kit update
     - at most 110.0 mW
     - 93.4 mW
     - 94.5 mW
   * - Setup slack, partition / top
     - 0 or more
     - +0.814 / +0.488 ns
     - +0.567 / +0.230 ns
   * - Hold slack, partition / top
     - 0 or more
     - +0.098 / +0.095 ns
     - +0.092 / +0.081 ns
   * - Clock-pin slew at the typical corner, partition / top
     - at most 150 ps
     - 64.3 / 68.9 ps
     - 82.0 / 64.9 ps
   * - IR drop, worst rail, partition / top
     - 1.1% / 0.8%
     - 0.072% / 0.076%
     - 0.054% / 0.079%
   * - ECO setup slack, partition / top
     - 0 or more
     - +0.575 / +0.349 ns
     - +0.377 / +0.083 ns
   * - ECO hold slack, partition / top
     - 0 or more
     - +0.099 / +0.112 ns
     - +0.094 / +0.077 ns
   * - ECO clock-pin slew, partition / top
     - at most 150 ps
     - 66.2 / 73.2 ps
     - 88.6 / 67.2 ps
   * - ECO IR drop, partition / top
     - 1.1% / 0.8%
     - 0.074% / 0.082%
     - 0.055% / 0.084%
   * - Flat timing, setup / hold (own check)
     - 0 or more
     - +0.487 / +0.072 ns
     - +0.230 / +0.037 ns
   * - ECO flat timing, setup / hold
     - 0 or more
     - +0.350 / +0.051 ns
     - +0.082 / +0.035 ns
   * - Synthesized cells and registers, partition
     - 34,000 cells
     - 23,021, 5,483
     - 23,382, 5,528
   * - Synthesized cells and registers, top
     - 26,000 cells
     - 13,489, 2,793
     - 13,682, 2,826
   * - Clock gates, flops behind one, partition / top
     - none stated
     - 166, 95.2% / 43, 79.6%
     - 166, 95.2% / 43, 78.7%
   * - Cells added by the ECO, partition / top
     - none stated
     - 9 / 15 buffers
     - 21 buffers / 46 buffers and 3 inverters; none resized, moved or removed
   * - Detoured nets (``make detours``), partition / top
     - none stated
     - 82 / 5
     - 86 / 2 (79 at the coefficient RAM and 9 at state RAM new, one clock leaf among them; a ``core_clk`` tree
       net and ``ing1_ready`` at the table RAM)

The top's worst setup paths at the end of its flow are those of release 1.2, the snapshot word selection in
``hduc_regs`` and the fade registers of ``hduc_sched`` (``build/hduc_top/11_finish.ends``), not the new hold
logic. Its setup slack fell from +0.488 to +0.230 ns, and after the kit update from +0.349 to +0.083 ns, with
the placement that the changed netlist gave. The partition's clock-pin slew rose to 82.0 ps at the
``underrun[2]`` register of the ingress. Each figure stays inside its limit.

Power
-----

.. list-table:: Power at the ``workload`` run, mW (``scripts/power_breakdown.py`` on each run's instance report)
   :header-rows: 1

   * - Level
     - Sequential
     - Clock
     - Combinational
     - SRAM
     - Total
   * - partition, 1.2
     - 7.71
     - 3.19
     - 4.50
     - 4.21
     - 19.61
   * - partition, 1.3
     - 7.70
     - 3.31
     - 4.59
     - 4.21
     - 19.81
   * - partition after the ECO, 1.3
     - 7.72
     - 3.39
     - 4.76
     - 4.21
     - 20.09
   * - top's own, 1.2
     - 5.49
     - 3.36
     - 2.02
     - 2.85
     - 13.71
   * - top's own, 1.3
     - 5.64
     - 3.44
     - 1.99
     - 2.85
     - 13.92
   * - top's own after the ECO, 1.3
     - 5.67
     - 3.53
     - 2.10
     - 2.85
     - 14.15

Mutants
-------

The partition's run caught 28 of 30 and 17 of 20. Its survivors are ``hduc_engine.v:153``, ``hduc_antenna.v:299``
(``antenna_298``, one line lower than in 1.2), ``hduc_ingress.v:76``, ``hduc_fade_sum.v:105``, each answered by
its proof, and the new ``hduc_part_regs.v:194`` (``buffer_count == 3'd1`` stuck at 0 in ``coef_busy``), which no
test or proof answers (``mutant_survivors.rst``). The top's run caught 26 of 30 and 20 of 20, with the survivors
of 1.2, ``hduc_sched.v:318`` now at line 319. ``make mutant-proofs`` passed all 14 proofs on the RTL of commit
``a420cd6``.

Hand-off and release
--------------------

``make handoff-eco`` (17:12 to 17:17 UTC) and ``make handoff`` (17:17 to 17:22 UTC) wrote 21 views each, and each
stand-alone SDC read back alone with the same slacks:

.. code-block:: text

   handoff_sdc: hduc_top_func.sdc reads back alone and gives the same slacks
   handoff: 21 views of the eco set in build/handoff/eco
   handoff: 21 views of the signoff set in build/handoff/signoff

The pictures (``hduc_antenna.png``, ``hduc_top.png`` and their ``_eco`` versions) and the ECO change lists
(``eco_changes_hduc_antenna.tsv``, ``eco_changes_hduc_top.tsv``, copied from each level's ``12_eco.changes``,
which ``flow/eco.tcl`` writes) come from this build.

Not run
-------

``make antenna-strict`` and the kit's density rules were not run on the layouts of this release. ``make
port-flops``, run on this build after the sequence, gives antenna 0's egress pin flops a median of 2,522 um
(largest 3,343 um) from their pins and antenna 3's ingress pin flops 1,573 um (2,477 um), the same before and
after the ECO. The bench test for the surviving mutant ``hduc_part_regs.v:194`` was not finished
(``mutant_survivors.rst``).

