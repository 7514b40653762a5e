===========
Release 1.2
===========

Release 1.2 recovers area. It keeps the RTL, the partition's netlist and the testbench of release 1.1 and puts
them into the outlines derived in the design specification (sections Partition size and Die size), chosen by the
trials in ``outline_1_2.rst``. It was built from a clean checkout of commit ``a82f34b`` with ``build/`` empty, by
one ``make release-build THREADS=8`` from 00:02 UTC, which runs ``make signoff SIGNOFF_FLAGS=--record``, ``make
release``, ``make handoff-eco``, ``make handoff``, ``make detours``, ``make clock-gates``, ``make pictures`` and
``make pictures-eco`` in turn and logs each step's times in ``build/release_build.log``. Its shell was stopped by
mistake during the sign-off, so the steps after ``make signoff`` ran from a loop of the same commands, and the
line for the end of ``make signoff`` was added to the log by hand (see Incident in the build):

.. code-block:: text

   start 2026-12-26T00:02:27Z commit a82f34bb62318d9557166b97aa42bd5326e6ced4 threads 8
   step signoff SIGNOFF_FLAGS=--record start 2026-12-26T00:02:27Z
   step signoff end (not logged: the sequence's loop was stopped at 01:15 UTC; the signoff make finished on its own, its last step ended at 03:05 UTC)
   step release start 2026-12-26T03:23:31Z
   step release end 2026-12-26T04:08:41Z exit 0
   step handoff-eco start 2026-12-26T04:08:41Z
   step handoff-eco end 2026-12-26T04:16:25Z exit 0
   step handoff start 2026-12-26T04:16:25Z
   step handoff end 2026-12-26T04:21:51Z exit 0
   step detours start 2026-12-26T04:21:51Z
   step detours end 2026-12-26T04:22:24Z exit 0
   step clock-gates start 2026-12-26T04:22:24Z
   step clock-gates end 2026-12-26T04:22:25Z exit 0
   step pictures start 2026-12-26T04:22:25Z
   step pictures end 2026-12-26T04:22:29Z exit 0
   step pictures-eco start 2026-12-26T04:22:29Z
   step pictures-eco end 2026-12-26T04:22:39Z exit 0
   end 2026-12-26T04:22:39Z

Every DEF and GDS of this build, before and after the kit-update ECO, equals byte for byte those of the working
build in which the trials and the sign-off power runs were made.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS hduc_antenna: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hduc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   own-checks: scan_shift, scan_capture, reset_known (both levels), flat_timing, check_targets: PASS
   SIGNOFF PASS hduc_antenna_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS hduc_top_eco: 31 passed; not applicable: rebuilt, faults, record
   own-checks-eco: banned cells, scan_shift (both levels), flat timing: PASS
   make release (03:23 to 04:08 UTC), each run comparing its figures with runs/signoff.csv:
     PASS  record       15 of 15 items passed, 0 s
     SIGNOFF PASS hduc_antenna_eco: 31 passed; not applicable: rebuilt, levels, faults
     PASS  record       16 of 16 items passed, 0 s
     SIGNOFF PASS hduc_top_eco: 32 passed; not applicable: rebuilt, faults

The top's run followed the partition's passing run in the same build. ``make signoff`` ran from 00:02 to 03:05
UTC (3 h 03 min), the partition's run to 00:41, the top's to 00:59, the partition's ECO run from 01:07 to 01:45
and the top's ECO run to 03:04. The top ECO's run took the kit's extra DRC rules with the main deck (4,696 s in
its DRC check) and found no marker. The kit's density rules were not run. ``runs/signoff.csv`` was renewed by
``--record`` from all four runs. ``make signoff`` checked the partition power in both top configurations against
the partition's report of the same build before each top ran: 19.61 mW and, after the kit update, 19.87 mW.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - 1.1 (``1d6574d``)
     - 1.2 (``a82f34b``)
   * - Partition outline, starting utilization
     - 54% within 0.5%
     - 962.80 x 1,315.44 um, 47.63%
     - 897.20 x 1,247.40 um, 53.95%
   * - Partition die area
     - 1,105,000 to 1,140,000 um2
     - 1,266,506 um2
     - 1,119,167 um2
   * - Die, aspect ratio, area
     - 2.45 to 2.55; 5,050,000 to 5,550,000 um2
     - 3,931.68 x 1,572.48 um, 2.50, 6,182,488 um2
     - 3,639.36 x 1,481.76 um, 2.456, 5,392,658 um2
   * - Channel, top strip height
     - at most 30 um
     - 20 um, 229.36 um
     - 10 um, 206.68 um
   * - Gap beside state RAM new
     - at least 100 um
     - 168.32 um
     - 103.04 um
   * - Placed utilization of the partition (sign-off's figure)
     - none stated
     - 59.5%
     - 67.4%
   * - Top's cells over its rows
     - none stated
     - not comparable (rows in the channels)
     - 333,017 of 752,432 um2, 44.3%
   * - Global route, tracks over the capacity kept for detailed routing, partition / top
     - none stated
     - 601 / 2,128
     - 2,406 / 5,607 (every edge with free tracks)
   * - Partition power at the ``workload`` run
     - at most 23.0 mW
     - 19.36 mW
     - 19.61 mW
   * - Partition power after the kit update
     - at most 23.0 mW
     - 19.60 mW
     - 19.87 mW
   * - Block power at the ``workload`` run
     - at most 110.0 mW
     - 91.4 mW
     - 92.2 mW
   * - Block power after the kit update
     - at most 110.0 mW
     - 92.6 mW
     - 93.4 mW
   * - Setup slack, partition / top
     - 0 or more
     - +0.815 / +0.410 ns
     - +0.814 / +0.488 ns
   * - Hold slack, partition / top
     - 0 or more
     - +0.095 / +0.078 ns
     - +0.098 / +0.095 ns
   * - Clock-pin slew at the typical corner, partition / top
     - at most 150 ps
     - 62.2 / 59.7 ps
     - 64.3 / 68.9 ps
   * - IR drop, worst rail, partition / top
     - 1.1% / 0.8%
     - 0.109% / 0.078%
     - 0.072% / 0.076%
   * - ECO setup slack, partition / top
     - 0 or more
     - +0.766 / +0.286 ns
     - +0.575 / +0.349 ns
   * - ECO hold slack, partition / top
     - 0 or more
     - +0.100 / +0.079 ns
     - +0.099 / +0.112 ns
   * - ECO clock-pin slew, partition / top
     - at most 150 ps
     - 63.7 / 62.4 ps
     - 66.2 / 73.2 ps
   * - ECO IR drop, partition / top
     - 1.1% / 0.8%
     - 0.113% / 0.082%
     - 0.074% / 0.082%
   * - Flat timing, setup / hold (own check)
     - 0 or more
     - +0.409 / +0.042 ns
     - +0.487 / +0.072 ns
   * - ECO flat timing, setup / hold
     - 0 or more
     - +0.286 / +0.040 ns
     - +0.350 / +0.051 ns
   * - Synthesized cells, partition / top
     - 34,000 / 26,000
     - 23,021 / 13,481
     - 23,021 / 13,489
   * - Cells added by the ECO, partition / top
     - none stated
     - 23 / 14 buffers
     - 9 / 15 buffers; none resized, moved or removed

The partition's synthesized netlist has the SHA-256 ``cab586d1...`` in both releases. The top's synthesis reads
the partition's timing views, so it ran again on the new views with the same RTL and script, and gives 8 more
cells with the same 2,793 registers. The partition's IR drop fell although it has one VDD strap fewer, and its
power rose by 0.25 mW, 0.16 mW of it in the level's own combinational cells (ports, crossing buffers and repair)
and 0.09 mW in the clock tree.

Power
-----

The split comes from ``power/instances.tsv`` of each sign-off run with ``scripts/power_breakdown.py``. The block's
figure is the top's own power and four partitions at the value that ``make macro-power`` wrote.

.. list-table:: Power at the ``workload`` run, mW
   :header-rows: 1

   * - Level
     - Sequential
     - Clock
     - Combinational
     - SRAM
     - Total
   * - partition, 1.1
     - 7.71
     - 3.10
     - 4.34
     - 4.21
     - 19.36
   * - partition, 1.2
     - 7.71
     - 3.19
     - 4.50
     - 4.21
     - 19.61
   * - partition after the ECO, 1.2
     - 7.73
     - 3.26
     - 4.67
     - 4.21
     - 19.87
   * - top's own, 1.1
     - 5.44
     - 3.56
     - 2.12
     - 2.85
     - 13.97
   * - top's own, 1.2
     - 5.49
     - 3.36
     - 2.02
     - 2.85
     - 13.71
   * - top's own after the ECO, 1.2
     - 5.52
     - 3.45
     - 2.12
     - 2.85
     - 13.94

Clock gates, detours and port flops
-----------------------------------

.. code-block:: text

   clock_gates: hduc_antenna: 166 clock gates, 5483 flops, 5221 of them behind a gate (flops by clock port: core_clk 5483)
   clock_gates: hduc_top: 43 clock gates, 2793 flops, 2223 of them behind a gate (flops by clock port: core_clk 1989, ring_clk 804)

.. code-block:: text

   DETOURS nets_checked 29757 detoured 82 clock_nets 1 report build/detours/hduc_antenna.tsv
   DETOURS nets_checked 19417 detoured 5 clock_nets 1 report build/detours/hduc_top.tsv

80 of the partition's detoured nets go round the coefficient RAM (1.1: 28, all there), and a clock leaf and one
crossing net round state RAM new. The top's 5 go round the table RAM: four port nets of the north pins above it
and the ``ring_clk`` tree net ``clknet_4_0_0_ring_clk`` (4,191 um of route in a 1,481 um box). Timing is met on
all of them.

``make port-flops`` gives the Manhattan distance of each port flop from its pin, in um, on the layout before the
ECO (the ECO layout gives the same figures):

.. list-table::
   :header-rows: 1

   * - Antenna
     - Ingress median (largest), 1.1
     - Ingress, 1.2
     - Egress median (largest), 1.1
     - Egress, 1.2
   * - 0
     - 372 (1,528)
     - 321 (1,467)
     - 2,735 (3,601)
     - 2,503 (3,354)
   * - 1
     - 57 (327)
     - 116 (373)
     - 376 (1,111)
     - 186 (913)
   * - 2
     - 186 (1,313)
     - 414 (1,564)
     - 184 (725)
     - 166 (900)
   * - 3
     - 2,627 (3,649)
     - 1,563 (2,508)
     - 277 (647)
     - 194 (677)

Coverage and mutants
--------------------

.. code-block:: text

   hduc_antenna  lines 98.53 %, branches 98.07 %, mutants 28 of 30 caught, control 18 of 20 caught
   hduc_top      lines 99.32 %, branches 98.59 %, mutants 26 of 30 caught, control 20 of 20 caught

The survivors are those of release 1.1 (``mutant_survivors.rst``).

Layouts
-------

.. code-block:: text

   SHA-256                                                           file
   8cac8245e25857669cad1b553ff782e37d374993ad235fc1cb7079963de8c7f3  build/hduc_antenna/final.def
   a461ab62d2b477b0d02f0ff51bd53efceecd4913e7cab539a83f74e673271cf3  build/hduc_top/final.def
   292170d95e80cc5f296fe211f65ef1fbd8f7b56e44f3ea71ce5f382f8c6da098  build/eco/hduc_antenna/final.def
   2bc5cf0ff792f58f84ccc8987816f0b9290510d7e336afbc298d0095948eb96f  build/eco/hduc_top/final.def
   9b337e782b2e6f7dfa2401513a19ec704aa2745de344a5e6bf7b49c17f9e8b0c  build/hduc_antenna/final.gds
   d193bec9d19808620b9fee2ccb8cee2fe9d1b93a716f394c0d27fc247c4abc8b  build/hduc_top/final.gds
   695e940641c2fbb114168c5cccb6c6edd50e5a7e45fa4ac59f122ac98f3de102  build/eco/hduc_antenna/final.gds
   c15a66a341b51b2695670af46e0e974b77f1e298c47057380cbe893488f348fe  build/eco/hduc_top/final.gds
   cab586d1002a77e2a858243c4671ccf73a9e5d9ea9bae9966cb9b81bbf97f106  build/hduc_antenna/synth.v
   8be361faa37a2d6e26002871168af10fc480da2bf7c9265fcb299cddfc0e5d9d  build/hduc_top/synth.v

Incident in the build
---------------------

At 01:05 UTC, while the partition's ECO sign-off ran, a ``make pictures pictures-eco`` was started by hand in the
release build with ``THREADS=4``. Each stage's stamp holds the thread count, so it ran every layout stage of both
levels and the partition's ECO again, from synthesis on, and it was stopped at 01:15 in the top's ECO views
stage. Every DEF, GDS, database, abstract and netlist that it wrote equals byte for byte those of the
``THREADS=8`` runs. The SHA-256 digests of the 39 inputs that the partition's ECO sign-off recorded equal those
of the files after the rewrite. The stamps were set back to ``THREADS=8`` and to a time before their targets, so
that the rest of the sequence did not rebuild the layouts. Stopping that job also stopped the shell of ``make
release-build`` that runs the steps in turn, but not its ``make signoff``, which went on and finished at 03:05
UTC with the verdicts above. The steps after it were then started at 03:23 UTC with the same commands by a
loop outside the repository, which logged them to the same file.

Also run
--------

``make handoff-eco`` wrote the views of the ECO layouts, which are the release's hand-off set, and ``make handoff``
those of the layouts before the ECO. The four pictures in ``runs/`` come from the same layouts (the two before the
ECO reduced to 32 colours), and ``runs/eco_changes_hduc_antenna.tsv`` and ``runs/eco_changes_hduc_top.tsv`` are
its ECO's change lists. ``make handoff-eco`` and ``make handoff`` wrote 21 views each (04:08 to 04:21 UTC). CI (``.ci/run``) with an empty ``HOME`` on a clean checkout of
``f136bec``, which has this release's code and scripts, passed 15 of 15 steps in 1,223 s while this build's
sign-off ran beside it, and on ``15c47dd``, which adds this record, 15 of 15 steps in 981 s alone.

Not run on this build: ``make antenna-strict``, ``make mutant-proofs`` (the RTL is that of release 1.1, on which
they passed) and the kit's density rules.
