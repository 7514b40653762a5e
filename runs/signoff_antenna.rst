Sign-off of the routed partition
================================

The partition went through the whole flow (clock tree, global route with
repair, detailed route, fill, GDS) and then through a whole sign-off run,
``signoff run signoff/hduc_antenna.toml --out build/signoff/hduc_antenna -j 8``.

First run
---------

The layout checks all passed: placement, grid, antennas, routing (no router
marker, open or short), DRC with the main and extra decks (0 markers), LVS,
power and static IR drop. The run took 38 minutes, of which the extra DRC rules
took most on one core.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2267 s
   PASS  lvs          11 of 11 items passed, 684 s
   PASS  ir           2 of 2 items passed, 804 s
   FAIL  slack        41 of 42 items passed, 228 s
           fail setup/func/slow_1p08V_125C: -0.003523 ns (at least 0), u_seq.running[0]$_DFFE_PN0P_/Q
           to u_mixer.sample_i[4]$_DFFE_PN0P_/D; 1 of 11195 endpoints miss, by 0.003523 ns in all
   FAIL  structure    5 of 6 items passed, 31 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   SIGNOFF FAIL hduc_antenna (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim,
   structure, slack, record

The one setup miss is the path that ``global_route_repair.rst`` describes: a
``sg13g2_nand4_1`` below state RAM new drives the mixer's sample register above
it through a wire round the RAM (32 fF, 0.72 ns of slew, 1.0 ns of delay). The
flow's own extraction had given it 0.368 ns of slack. Sign-off times the slow
corner with the extraction rules' capacitance times 1.12, which took the rest.
The unread input is ``test_mode``, which the partition has only as part of the
common scan interface.

The bench, coverage, mutant and gate-level failures did not come from the
layout. The test ``coef`` failed on the RTL as well (a packet write of 0x02cb
was answered with an error), and the test ``errors`` failed on the synthesized
netlist as well as on the routed one, while equivalence passed on both. The RTL
and bench of the top were being changed in the work tree during this run, and
the second run passed all four checks.

========================  ===========  =================================
Figure                    First run    Limit or target
========================  ===========  =================================
Setup WNS (func, slow)    -0.004 ns    0
Hold WNS (fast)           0.056 ns     0
Clock skew                0.337 ns     registers on port paths checked
Port skew                 0.077 ns     within 0.3 ns of the mean
Static IR drop            0.098 %      1.1 %
Power                     30.6 mW
Cell area                 645,614 um2
Utilization               64.3 %
DRC markers               0            0
Router markers            0            0
========================  ===========  =================================

Fix
---

Repair on the global routes now aims 0.4 ns past the target, and
``signoff/hduc_antenna.toml`` lists ``test_mode`` under ``[[allow]]`` with its
reason. The rebuilt partition met setup by 0.616 ns at the flow's extraction,
against 0.368 ns before, with about the same cell area (645,482 um2).

Second run
----------

The second whole run, on the rebuilt partition and with ``--record``, passed
slack, structure, the bench, coverage, mutants, the gate-level runs, DRC with
the extra decks, LVS and IR drop, and failed one new item:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 429 s
   FAIL  clocks       8 of 10 items passed, 701 s
           fail slew/func/typ_1p20V_25C: 370.51 ps (at most 150), u_engine.new_word[0]$_DFF_P_/CLK;
           1 of 5483 pins over

``u_engine.new_word[0]`` captures bit 0 of state RAM new's read data, but the
placer put it above the RAM (46, 801 um), while the RAM's pins and the rest of
its clock cluster lie below it (about 690 um). Its leaf wire goes round the RAM.
The flop stands there from detailed placement on, and the tree builder
clusters it with the flops below because it does not see the RAM in between.
The first run had the same placement and passed, so only the route of that leaf
net differs. Two tries in scratch builds did not cure it:

==============================================  ==================  ===================
Build                                           Clock pin slew      Setup WNS          
==============================================  ==================  ===================
Second run as built                             370.5 ps            +0.467 ns
Repair without cell moves on the global routes  354.0 ps            +0.606 ns
Sink clusters of 50 um at most                  not run             -0.652 ns at global route
==============================================  ==================  ===================

The small clusters gave 1,735 new cells and a repair that did not converge.
The cause is the placement: a capture flop belongs beside its RAM's pins. The
placement in bands (``placement_bands.rst``) later put the engine's registers,
the capture flops of state RAM new among them, on the RAM's pin side.

The two items were then listed in ``signoff/pending``, and a run of
``--only clocks`` on the same layout reported them as open (``OPEN  clocks  8 of
10 items passed``), so every other check of the partition passed in that whole
run. The rows were taken off once the banded placement had mended the slew, and
the partition's clean-checkout sign-off passed with 61.0 ps
(``signoff_clean_checkout.rst``).

=========================  ===========  ===========  ===============
Figure                     First run    Second run   Limit or target
=========================  ===========  ===========  ===============
Setup WNS (func, slow)     -0.004 ns    0.467 ns     0
Hold WNS (fast)            0.056 ns     0.064 ns     0
Clock pin slew (typical)   76.0 ps      370.5 ps     150 ps
Static IR drop             0.098 %      0.098 %      1.1 %
DRC markers                0            0            0
Cell area                  645,614 um2  645,482 um2
=========================  ===========  ===========  ===============
