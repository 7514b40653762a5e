===========
Release 1.4
===========

Release 1.4 mends one fault of the RTL of release 1.3 against the interface specification, adds a bench run that
shows it, and lays out both levels again from the changed RTL, before and after the kit-update ECO. It was built
from a clean checkout of commit ``08c0d3d`` with ``build/`` empty, by one ``make release-build THREADS=8`` from
21:32 UTC:

.. code-block:: text

   start 2026-12-26T21:32:45Z commit 08c0d3db6d0ec9a3f284371ece336f01f67d9c06 threads 8
   step signoff SIGNOFF_FLAGS=--record start 2026-12-26T21:32:45Z
   step signoff end 2026-12-26T23:45:36Z exit 0
   step release  start 2026-12-26T23:45:37Z
   step release end 2026-12-27T00:24:53Z exit 0
   step handoff-eco  start 2026-12-27T00:24:53Z
   step handoff-eco end 2026-12-27T00:31:10Z exit 0
   step handoff  start 2026-12-27T00:31:10Z
   step handoff end 2026-12-27T00:36:33Z exit 0
   step detours  start 2026-12-27T00:36:33Z
   step detours end 2026-12-27T00:39:56Z exit 0
   step clock-gates  start 2026-12-27T00:39:56Z
   step clock-gates end 2026-12-27T00:39:57Z exit 0
   step pictures  start 2026-12-27T00:39:57Z
   step pictures end 2026-12-27T00:40:06Z exit 0
   step pictures-eco  start 2026-12-27T00:40:06Z
   step pictures-eco end 2026-12-27T00:40:17Z exit 0
   end 2026-12-27T00:40:17Z

Fault and fix
-------------

The rule (interface specification, section Resets): every write whose packet came back with done is either
executed exactly once or reported in RING_STATUS[0], whichever reset comes and in whatever cycle.

The ring node judges lost writes at a core reset by comparing the write pointer with the done pointer. In release
1.3 the core advanced the done pointer only while it reported no write under way (no table write waiting for slot
8, no coefficient write in a partition's buffer, and the cycle after either). In a stream of table high halves
alone while chain 3 is audible, the next high half executes in the cycle after slot 8 takes the one before, so the
core never stops being busy: the done pointer stood still while the read pointer went on one entry a period. The
pointers are 4 bits for an 8-entry FIFO, so once the write pointer was 16 entries ahead of the done pointer the two
were equal with writes still in the FIFO, and a core reset then lost them without RING_STATUS[0]. A long
coefficient load in which a partition's buffer never empties has the same cause.

Fix (commit ``11dcbfe``, ``rtl/top/hduc_async_fifo.v``): the done pointer now moves one entry a cycle up to the
read pointer, and up to one entry behind it while the core holds a popped write in its execute register or reports
a write under way. That limit never falls and rises by at most one entry a cycle, so the pointer still changes one
Gray bit a cycle, and it is never more than two entries behind the read pointer. The write pointer therefore leads
it by at most 10 entries and the two cannot wrap onto each other however long the core stays busy; they are equal
only once every pushed write is done. A clear at a ring reset sets the done pointer one entry behind the cleared
read pointer while a write that the core took before the ring reset is still under way, so that a core reset
before that write is done still reports it (release 1.3 cleared it to the read pointer, from where it could run
round the whole range while that write was held). The design specification's paragraph on the done pointer (section Reset lengths) says so. The
interface specification's row Core reset alone, write FIFO was already true of the fixed design and is unchanged.
No constraint or flow change was needed: the crossing list of both top configurations already names
``u_write_fifo.done_gray``. No ECO or metal-change script was written for this fault; the fix is laid out anew.

The only other pointer of a clock crossing in the RTL is the write FIFO's read pointer, which advances with every
pop and so cannot stall; no other Gray pointer exists (``grep`` of ``rtl/``).

Test
----

``reset_stream`` (``tb/hduc_tb_reset_stream.svh``) shares the simulation of ``reset_core``, ``reset_ring`` and
``reset_inflight``, since sign-off takes twelve runs at most. Chain 3 runs at 0 Hz, so that the table takes one
entry a period and the chain reads entries 0 and 255 only. Each round sends TABLE_HI writes alone to random
entries 1 to 254 with random data, back to back at the ring's rate, the first header sampled in the first cycle
of a period, and resets the core for 320 to 620 ns as soon as the last done is back. By the specification's rates
at least 3 of them then still wait in the write FIFO. RING_STATUS[0] must read 1 during the reset and after the
first pass. The stream is then written again, as the host does after a report.

The runs were made with the bench of commit ``08c0d3d`` built in the simulator by hand, once with release 1.3's
``hduc_async_fifo.v`` (commit ``83476bf``) and once with the fixed one, all other files the same:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Input
     - Release 1.3's RTL
     - Release 1.4's RTL
   * - ``reset_stream``: 41, 48, 57 and 64 high halves
     - fails: RING_STATUS[0] reads 0 in the reset and after the first pass at 48 and 64
     - passes: 1 at every reset
   * - the same with 16 rounds of 40 to 55 high halves (a trial version of the run, not kept)
     - fails at 48 alone (1 of 16)
     - passes (0 of 16)
   * - ``reset_core``, ``reset_ring``, ``reset_inflight`` and ``reset_stream`` in one simulation
     - not run
     - passes
   * - the other eleven runs
     - not run
     - pass

The four counts were chosen with the sweep: with the stream aligned to the period the core stays busy from the
first write on, so on release 1.3 the report was lost exactly when the count was a multiple of 16. The kept run
has two such counts and two between them, to keep the bench inside its 40 s of simulator time (four rounds, about
330 us of simulated time, since each round restarts chain 3 at symbol 1 after the core reset).

``make mutant-proofs`` passed all 14 proofs on the RTL of commit ``11dcbfe`` (``MUTANT PROOFS PASS (14)``).

Layout
------

The partition's RTL and every input of its flow are those of release 1.3, and its ``final.gds`` and
``final.def`` in this build equal release 1.3's byte for byte, as do its ECO's change list and every figure of its
two sign-off runs. The top was laid out again from the changed RTL in the outlines, floorplan and flow of release
1.3; no setting or script changed. It has 13,523 cells at synthesis (159 fewer than 1.3) and the same 2,826
registers. Global routing left 5,672 tracks over the capacity kept for detailed routing, with 17 gcell edges short
of tracks (1.3: 5,147 and 3), and detailed routing left no marker. The top's worst setup paths at the end of its
flow are the fade registers of ``hduc_sched`` (``build/hduc_top/12_repair.ends``, +0.28 ns before extraction);
the snapshot word selection of ``hduc_regs``, the worst in 1.3, no longer leads. The ECO added 21 buffers to the
partition, as in 1.3, and 37 buffers to the top (35 ``sg13g2_buf_1``, one ``sg13g2_buf_2``, one
``sg13g2_buf_8``), and resized, moved or removed nothing.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS hduc_antenna: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hduc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   own-checks: scan_shift, scan_capture, reset_known (both levels), flat_timing, check_targets, clock gates: PASS
   SIGNOFF PASS hduc_antenna_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS hduc_top_eco: 31 passed; not applicable: rebuilt, faults, record
   own-checks-eco: banned cells, scan_shift (both levels), flat timing: PASS
   make release (23:45 to 00:24 UTC), each run comparing its figures with runs/signoff.csv:
     PASS  record       15 of 15 items passed, 0 s
     SIGNOFF PASS hduc_antenna_eco: 31 passed; not applicable: rebuilt, levels, faults
     PASS  record       16 of 16 items passed, 0 s
     SIGNOFF PASS hduc_top_eco: 32 passed; not applicable: rebuilt, faults

The partition's whole run marked its lock check not applicable: the checkout lay in a folder with no locked
limits beside it, and the link that gives them was made only while that run was going. A ``--only lock`` run of
the same configuration from the same checkout then passed (``PASS lock 3 of 3 items passed``). The top's runs,
the partition's ECO run and both release runs compared the locked limits and passed them. The partition's whole
run was not repeated, since its layout, netlist and every figure equal those of release 1.3, whose recorded run
compared the lock.

``make signoff`` ran from 21:32 to 23:45 UTC (2 h 13 min). The top ECO's run took the kit's extra DRC rules with
the main deck (3,249 s in its DRC check) and found no marker. The kit's density rules were not run.
``runs/signoff.csv`` was renewed by ``--record`` from all four runs. ``make signoff`` checked the partition power
in both top configurations against the partition's report of the same build before each top ran: 19.81 mW and,
after the kit update, 20.09 mW. The bench took 41 s of simulator time in the top ECO's run, over the 40 s aim,
which sign-off reports as a note; the other three runs took 34.0 to 35.7 s.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - 1.3 (``1fbb258``)
     - 1.4 (``08c0d3d``)
   * - Starting utilization of the partition
     - 54% within 0.5%
     - 54.44%
     - 54.44% (the same layout)
   * - Placed utilization of the partition (sign-off's figure)
     - none stated
     - 67.8%
     - 67.8%
   * - Global route, tracks over the capacity kept for detailed routing, partition / top
     - none stated
     - 2,967 / 5,147 (10 and 3 edges short of tracks)
     - 2,967 / 5,672 (10 and 17 edges short of tracks); detailed routing left no marker
   * - Partition power at the ``workload`` run
     - at most 23.0 mW
     - 19.81 mW
     - 19.81 mW
   * - Partition power after the kit update
     - at most 23.0 mW
     - 20.09 mW
     - 20.09 mW
   * - Block power at the ``workload`` run
     - at most 110.0 mW
     - 93.2 mW
     - 93.2 mW
   * - Block power after the kit update
     - at most 110.0 mW
     - 94.5 mW
     - 94.5 mW
   * - Setup slack, partition / top
     - 0 or more
     - +0.567 / +0.230 ns
     - +0.567 / +0.346 ns
   * - Hold slack, partition / top
     - 0 or more
     - +0.092 / +0.081 ns
     - +0.092 / +0.110 ns
   * - Clock-pin slew at the typical corner, partition / top
     - at most 150 ps
     - 82.0 / 64.9 ps
     - 82.0 / 64.3 ps
   * - IR drop, worst rail, partition / top
     - 1.1% / 0.8%
     - 0.054% / 0.079%
     - 0.054% / 0.109%
   * - ECO setup slack, partition / top
     - 0 or more
     - +0.377 / +0.083 ns
     - +0.377 / +0.105 ns
   * - ECO hold slack, partition / top
     - 0 or more
     - +0.094 / +0.077 ns
     - +0.094 / +0.113 ns
   * - ECO clock-pin slew, partition / top
     - at most 150 ps
     - 88.6 / 67.2 ps
     - 88.6 / 67.2 ps
   * - ECO IR drop, partition / top
     - 1.1% / 0.8%
     - 0.055% / 0.084%
     - 0.055% / 0.114%
   * - Flat timing, setup / hold (own check)
     - 0 or more
     - +0.230 / +0.037 ns
     - +0.345 / +0.073 ns
   * - ECO flat timing, setup / hold
     - 0 or more
     - +0.082 / +0.035 ns
     - +0.104 / +0.074 ns
   * - Synthesized cells and registers, partition
     - 34,000 cells
     - 23,382, 5,528
     - 23,382, 5,528
   * - Synthesized cells and registers, top
     - 26,000 cells
     - 13,682, 2,826
     - 13,523, 2,826
   * - Clock gates, flops behind one, partition / top
     - none stated
     - 166, 95.2% / 43, 78.7%
     - 166, 95.2% / 43, 78.7%
   * - Cells added by the ECO, partition / top
     - none stated
     - 21 buffers / 46 buffers and 3 inverters
     - 21 buffers / 37 buffers; none resized, moved or removed
   * - Bench runs' simulator time, sign-off runs (partition, top, partition ECO, top ECO)
     - 40 s, over which sign-off notes it
     - 36.6, 36.0, 31.5, 38.6 s
     - 35.7, 34.0, 34.7, 41.2 s
   * - Detoured nets (``make detours``), partition / top
     - none stated
     - 86 / 2
     - 86 / 4 (the partition's as in 1.3; ``ing1_slot[2]``, ``ing0_symbol``, ``ing1_symbol`` and ``ing0_ready`` round the table RAM)

The top's IR drop rose from 0.079% to 0.109% (0.114% after the kit update) with the new placement, against its
limit of 0.8%. The top's setup slack after the kit update is +0.105 ns, its smallest margin.

.. list-table:: Power of the top's own cells at the ``workload`` run, mW (``scripts/power_breakdown.py``)
   :header-rows: 1

   * - Level
     - Sequential
     - Clock
     - Combinational
     - SRAM
     - Total
   * - top's own, 1.3
     - 5.64
     - 3.44
     - 1.99
     - 2.85
     - 13.92
   * - top's own, 1.4
     - 5.60
     - 3.41
     - 2.06
     - 2.84
     - 13.92
   * - top's own after the ECO, 1.3
     - 5.67
     - 3.53
     - 2.10
     - 2.85
     - 14.15
   * - top's own after the ECO, 1.4
     - 5.63
     - 3.50
     - 2.17
     - 2.84
     - 14.15

The partition's power by kind is that of release 1.3 (``release_1_3.rst``).

Mutants
-------

The partition's run caught 28 of 30 and 17 of 20, with the survivors of release 1.3: ``hduc_engine.v:153``,
``hduc_antenna.v:299``, ``hduc_ingress.v:76`` and ``hduc_fade_sum.v:105``, each answered by its proof, and
``hduc_part_regs.v:194``, which no test or proof answers (``mutant_survivors.rst``). The top's run caught 26 of 30
and 20 of 20, with the survivors of 1.3 (``hduc_engine.v:247``, ``hduc_chain_seq.v:45``, ``hduc_sched.v:319``
and ``hduc_engine.v:172``). The draw equals release 1.3's; its one mutant of ``hduc_async_fifo.v``, the push
condition of the write pointer inverted, is caught by ``workload``. No mutant of the draw lands on the done
pointer's logic.

Hand-off and release
--------------------

``make handoff-eco`` (00:24 to 00:31 UTC) and ``make handoff`` (00:31 to 00:36 UTC) wrote 21 views each, and each
stand-alone SDC read back alone with the same slacks:

.. code-block:: text

   handoff_sdc: hduc_top_shift.sdc reads back alone and gives the same slacks
   handoff: 21 views of the eco set in build/handoff/eco
   handoff: 21 views of the signoff set in build/handoff/signoff

A ``make port-flops THREADS=2`` run beside the release step rewrote the layout stages' input stamps with its
thread count, so the ``detours`` step of the sequence ran the partition's and the top's flow stages again at
``THREADS=8``. Each stage's result came back equal: the partition's ``final.def`` equals release 1.3's byte for
byte, and the top's ``final.def`` and ``final.gds`` equal those that the sign-off runs read (compared by MD5).

The pictures (``hduc_antenna.png``, ``hduc_top.png`` and their ``_eco`` versions) and the ECO change lists
(``eco_changes_hduc_antenna.tsv``, ``eco_changes_hduc_top.tsv``, copied from each level's ``12_eco.changes``,
which ``flow/eco.tcl`` writes) come from this build.

Not run
-------

``make antenna-strict`` and the kit's density rules were not run on the layouts of this release. ``make
port-flops``, run on this build during the release step, gives antenna 0's egress pin flops a median of 2,590 um
(largest 3,316 um) from their pins and antenna 3's ingress pin flops 1,231 um (2,240 um), the same before and
after the ECO. The bench test
for the surviving mutant ``hduc_part_regs.v:194`` is still not written (``mutant_survivors.rst``). No bench run
makes a coefficient load in which a partition's buffer never empties, the second case of the same cause; the fix
covers it by construction, since the done pointer's limit does not depend on which write is under way, but no run
shows it.
