===========
Release 1.1
===========

Release 1.1 recovers power by clock gating. It was built from a clean checkout of commit ``1d6574d`` with
``build/`` empty, by one ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from 17:41 UTC, followed on the same
build by ``make release``, ``make handoff-eco`` and ``make handoff`` (``/var/cache/hduc/rel11_run.sh`` on the
machine, not part of the repository, runs these four commands in turn). The design of the release, the
measurement that decided the gating and the earlier gated builds are in the design specification (sections
Clock gating and Power budget), ``power_breakdown_1_0_2.rst`` and ``gating_build_1_1.rst``.

Every DEF and GDS of this build, before and after the kit-update ECO, equals byte for byte the build of commit
``deb2316`` that ``gating_build_1_1.rst`` records, since no input of a flow stage changed after that commit.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS hduc_antenna: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hduc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   own-checks: scan_shift, scan_capture, reset_known (both levels), flat_timing, check_targets: PASS
   SIGNOFF PASS hduc_antenna_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS hduc_top_eco: 31 passed; not applicable: rebuilt, faults, record
   own-checks-eco: banned cells, scan_shift (both levels), flat timing: PASS
   make release (21:30 to 22:12 UTC), each run comparing its figures with runs/signoff.csv:
     PASS  record       15 of 15 items passed, 0 s
     SIGNOFF PASS hduc_antenna_eco: 31 passed; not applicable: rebuilt, levels, faults
     PASS  record       16 of 16 items passed, 0 s
     SIGNOFF PASS hduc_top_eco: 32 passed; not applicable: rebuilt, faults

The top's run, which followed a passing partition run in the same build, passed ``drc``, ``lvs`` and ``levels``,
the three checks that failed in the build of ``deb2316`` when the top ran before the partition had passed.
``make signoff`` ran from 17:41 to 21:30 UTC (3 h 49 min). The top ECO's run took the kit's extra DRC rules
with the main deck (862 rules, 7,025 s in its DRC check) and found no marker; the kit's density rules were not
run. ``runs/signoff.csv`` was renewed by ``--record`` from all four runs. Both release runs note that the kit's extra
rules were not run there, since a release of over 10,000 cells leaves them out, and that density was not checked. ``make signoff`` checked the partition
power in both top configurations against the partition's report of the same build before each top ran:
19.36 mW and, after the kit update, 19.60 mW.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - 1.0.2 (``5072221``)
     - 1.1 (``1d6574d``)
   * - Partition power at the ``workload`` run
     - at most 23.0 mW
     - 30.83 mW
     - 19.36 mW
   * - Partition power after the kit update
     - at most 23.0 mW
     - 31.17 mW
     - 19.60 mW
   * - Block power at the ``workload`` run
     - at most 110.0 mW
     - 143.0 mW
     - 91.4 mW
   * - Block power after the kit update
     - at most 110.0 mW
     - 143.3 mW
     - 92.6 mW
   * - Setup slack, partition / top
     - 0 or more
     - +0.876 / +0.742 ns
     - +0.815 / +0.410 ns
   * - Hold slack, partition / top
     - 0 or more
     - +0.086 / +0.112 ns
     - +0.095 / +0.078 ns
   * - Clock-pin slew at the typical corner, partition / top
     - at most 150 ps
     - 54.2 / 64.2 ps
     - 62.2 / 59.7 ps
   * - IR drop, worst rail, partition / top
     - 1.1% / 0.8%
     - 0.093% / 0.085%
     - 0.109% / 0.078%
   * - ECO setup slack, partition / top
     - 0 or more
     - +0.806 / +0.461 ns
     - +0.766 / +0.286 ns
   * - ECO hold slack, partition / top
     - 0 or more
     - +0.084 / +0.131 ns
     - +0.100 / +0.079 ns
   * - ECO clock-pin slew, partition / top
     - at most 150 ps
     - 55.8 / 66.3 ps
     - 63.7 / 62.4 ps
   * - ECO IR drop, partition / top
     - 1.1% / 0.8%
     - 0.094% / 0.088%
     - 0.113% / 0.082%
   * - Flat timing, setup / hold (own check)
     - 0 or more
     - +0.594 / +0.035 ns
     - +0.409 / +0.042 ns
   * - ECO flat timing, setup / hold
     - 0 or more
     - +0.428 / +0.031 ns
     - +0.286 / +0.040 ns
   * - Synthesized cells, partition / top
     - 34,000 / 26,000
     - 30,691 / 14,547
     - 23,021 / 13,481
   * - Cell area, partition / top
     - none stated
     - 659,464 / 345,531 um2
     - 586,886 / 333,358 um2
   * - Cells added by the ECO, partition / top
     - none stated
     - 18 / 16 buffers
     - 23 / 14 buffers; none resized, moved or removed

The kit update's raised wire capacitance takes the top's setup slack from +0.410 to +0.286 ns (1.0.2: +0.742 to
+0.461 ns). The flat hold slack is on a path of the fast corner, as in 1.0.2. Flat timing is the project's own check across
the hierarchy and passes.

Power
-----

The split below comes from ``power/instances.tsv`` of each sign-off run with ``scripts/power_breakdown.py``
(flops are sequential, tree buffers and clock gates are clock, the rest of the cells combinational). The block's
figure is the top's own power and four partitions at the value that ``make macro-power`` wrote from the
partition's report.

.. list-table:: Power at the ``workload`` run, mW
   :header-rows: 1

   * - Level
     - Sequential
     - Clock
     - Combinational
     - SRAM
     - Total
   * - partition, 1.0.2
     - 14.47
     - 6.39
     - 5.06
     - 4.92
     - 30.83
   * - partition, 1.1
     - 7.71
     - 3.10
     - 4.34
     - 4.21
     - 19.36
   * - partition after the ECO, 1.0.2
     - 14.51
     - 6.52
     - 5.23
     - 4.92
     - 31.17
   * - partition after the ECO, 1.1
     - 7.73
     - 3.17
     - 4.49
     - 4.21
     - 19.60
   * - top's own, 1.0.2
     - 10.50
     - 4.91
     - 2.35
     - 2.85
     - 20.60
   * - top's own, 1.1
     - 5.44
     - 3.56
     - 2.12
     - 2.85
     - 13.97
   * - top's own after the ECO, 1.0.2
     - 10.53
     - 5.04
     - 2.45
     - 2.85
     - 20.87
   * - top's own after the ECO, 1.1
     - 5.46
     - 3.67
     - 2.22
     - 2.85
     - 14.19

By unit, the engine fell from 13.23 to 9.02 mW, the mixer from 3.50 to 1.48 mW and the partition's clock tree
from 6.36 to 2.83 mW. At the top, the oscillators fell from 6.08 to 5.04 mW and the scheduler from 1.75 to
0.28 mW. The tables by unit are in ``gating_build_1_1.rst``, whose runs gave the same power to the last digit.
The kit update adds 0.24 mW to the partition, most of it in the level's combinational cells and the clock tree.

Clock gates, detours and antennas
---------------------------------

.. code-block:: text

   clock_gates: hduc_antenna: 166 clock gates, 5483 flops, 5221 of them behind a gate (flops by clock port: core_clk 5483)
   clock_gates: hduc_top: 43 clock gates, 2793 flops, 2223 of them behind a gate (flops by clock port: core_clk 1989, ring_clk 804)

.. code-block:: text

   DETOURS nets_checked 29648 detoured 28 clock_nets 1 report build/detours/hduc_antenna.tsv
   DETOURS nets_checked 19432 detoured 0 clock_nets 0 report build/detours/hduc_top.tsv

All 28 detoured nets of the partition run at the coefficient RAM. In 1.0.2 the partition had 198 (122 at state
RAM new) and the top 9.

``make antenna-strict`` runs the kit's antenna deck with each metal step counting only the diodes it reaches, on
the top's merged layouts. It was run by hand on the layouts of this build before and after the ECO (the latter on
the build of ``deb2316``, whose GDS has the same SHA-256):

.. code-block:: text

   ANTENNA STRICT PASS hduc_top: 0 markers in 31 rules, 1324 s
   ANTENNA STRICT PASS hduc_top: 0 markers in 31 rules, 1347 s

Coverage and mutants
--------------------

.. code-block:: text

   hduc_antenna  lines 98.53 % (602 of 611), branches 98.07 % (305 of 311)
                 mutants 28 of 30 caught, control 18 of 20 caught
   hduc_top      lines 99.32 % (1452 of 1462), branches 98.59 % (700 of 710)
                 mutants 26 of 30 caught, control 20 of 20 caught

The survivors and their answers are in ``mutant_survivors.rst``. The ECO configurations ran the same bench on the
same RTL and gave the same figures.

Layouts
-------

.. code-block:: text

   SHA-256                                                           file
   725378815271d9ed7cdfb88a523520faa72e2721e3eb3f00a151ba60c456f7a8  build/hduc_antenna/final.def
   69dfcff030f4c68f48192c9704b4aa1d0e84bf3a1ed561c8ce3b1ea3194127af  build/hduc_top/final.def
   2b2f353dec12946a2f967aa18f14935c7d0ccad9c96646dfa42146eb21ad0bb9  build/eco/hduc_antenna/final.def
   171254d3fa0a6ec0c38615248ba3a06e7f296b15624d0ba50cf8a1b8c7e2ad4d  build/eco/hduc_top/final.def
   c4c85a8b2f7e97be085145006fff971b1c2f5c908ec39c77bdd71a71baf5aabd  build/hduc_antenna/final.gds
   46a3c92a4713ca8752abc288425736b9d5dda3e07ae73f977b5b7cbf35c09ff8  build/hduc_top/final.gds
   e3dcd6038aeb5689284f1ee70015d365cb5f646a13c796d5641865cf20d5c829  build/eco/hduc_antenna/final.gds
   84476d7e8e095ba98fabfc0f58ec349efdc65ae5c51fb860bbfd7a3169e94a4b  build/eco/hduc_top/final.gds

Also run
--------

``make handoff-eco`` wrote the 21 views of the ECO layouts, which are the release's hand-off set, and ``make
handoff`` the 21 views of the layouts before the ECO, each reading its SDC files back alone (22:12 to 22:24 UTC).
``make detours``, ``make clock-gates``, ``make pictures`` and ``make pictures-eco`` then ran on the same build.
The four pictures in ``runs/`` come from it (the two before the ECO reduced to 32 colours), and
``runs/eco_changes_hduc_antenna.tsv`` and ``runs/eco_changes_hduc_top.tsv`` are its ECO's change lists. CI
(``.ci/run``) on a clean checkout of ``1d6574d`` passed in 896 s on this machine, and on ``833846f``, which adds
this record, 15 of 15 steps in 968 s, alone with an empty ``HOME``.

``make mutant-proofs`` ended MUTANT PROOFS PASS (14) on the RTL of this release, with the new proof
``engine_247``. The top's survivor ``hduc_engine.v:172`` has no answer and is a listed miss of the bench.

Not run
-------

The kit's density rules at either level. The partition's starting utilization of 47.6% in its frozen outline,
under the specification's 54%, is a listed miss of ``make check-floorplan``.
