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

The bench, coverage, mutant and gate-level failures do not come from the
layout. The test ``coef`` fails on the RTL as well (a packet write of 0x02cb is
answered with an error), and the test ``errors`` fails on the synthesized
netlist as well as on the routed one, at every start state, while equivalence
passes on both. Synthesis warns that ``rtl/antenna/hduc_engine.v`` line 230
reads ``decode_history`` past its last bit, which gives X in simulation and any
value in a netlist.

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
