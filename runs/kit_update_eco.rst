=======================
Kit-update ECO
=======================

The ECO (``flow/eco.tcl`` as stage ``12_eco``, ``make eco``) starts from each level's signed-off database
(``12_repair``), reads the updated Liberty, layer RC and extraction rules from ``build/kit_update``
(``runs/kit_update.rst``), replaces banned cells, times the layout with the updated extraction, repairs slew,
capacitance, setup and hold with margins of 0.05 ns while every standing cell is locked, reroutes only the
nets it touched, fills, and writes ``build/eco/<level>/``. The partition is closed once and its ECO views
serve all four copies; the top's ECO reads them. Each level has its own sign-off configuration
(``signoff/hduc_antenna_eco.toml``, ``signoff/hduc_top_eco.toml``) with the locked limits, the updated views in
its corners, a ``[frozen]`` table (logic, pins, pin order, outline, placement, clock tree, and TopMetal1, which
holds the grid's straps) whose start is the signed-off DEF, and the partition's ECO report for the top's
``levels`` check.

Run
===

The build is the one of the clean-checkout run of commit ``e1017a8`` (``signoff_clean_checkout.rst``). That run's
first ECO sign-off of the partition passed, but read 314.6 pF of wire at the slow corner against 320.3 pF before
the update: sign-off takes a corner's own rules without its 1.12 or 0.88, and the updated rules were at first the
same for every corner. The rules now carry each corner's scale (commit ``88cf023``). The run was stopped, ``make
eco`` rebuilt the views and the ECO in the same build (the layouts of both levels came out the same, final GDS
and DEF of the partition identical by hash to the signed-off ones), and the ECO sign-offs and the ECO's own
checks were run again from that commit, each alone.

Banned cells and changes
========================

No banned cell was in either signed-off netlist, so the ECO replaced none. Its only changes were hold buffers,
listed with their places in ``eco_changes_hduc_antenna.tsv`` and ``eco_changes_hduc_top.tsv`` (written by
``flow/eco.tcl``):

============  =======  =======  =======  =====  ==============
Level         Added    Resized  Removed  Moved  Nets rerouted
============  =======  =======  =======  =====  ==============
hduc_antenna  14       0        0        0      30 (sign-off)
hduc_top      7        0        0        0      16 (sign-off)
============  =======  =======  =======  =====  ==============

The partition's buffers sit at its north edge, on input port paths, and the top's in the strip. No setup path
needed repair: the heavier wires took the flow's worst setup slack from +0.547 to +0.458 ns in the partition and
from +0.616 to +0.302 ns at the top, where the register snapshot mux and the oscillator broadcast lose about
0.35 ns each (``top_closure.rst``).

Sign-off before and after
=========================

.. code-block:: text

   SIGNOFF PASS hduc_antenna_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF FAIL hduc_top_eco (not signed off): 28 passed; failed: routing, drc, lvs

=================================  ================  ================  ================  ================
Figure                             Partition before  Partition after   Top before        Top after
=================================  ================  ================  ================  ================
Setup slack (worst item)           +0.619 ns         +0.536 ns         +0.695 ns         +0.344 ns
Hold slack (fast corner)           +0.094 ns         +0.095 ns         +0.100 ns         +0.098 ns
Clock-pin slew, typical corner     61.0 ps           62.6 ps           63.4 ps           66.7 ps
Wire capacitance, slow corner      320.3 pF          352.4 pF          339.5 pF  373.5 pF
Static IR drop                     0.136%            0.137%            0.077%            0.081%
DRC markers, router markers        0, 0              0, 0              0, 0              16, 73 (open)
Power at the workload              30.4 mW           30.8 mW           142.6 mW          142.8 mW
Frozen items changed               --                0 of 7            --                0 of 7
=================================  ================  ================  ================  ================

The partition's worst item after the update is the same reset recovery path as before (``core_rst_n`` to
``u_fade_sum.sum_i[20]``, +0.536 ns); its worst register path is ``u_engine.decode_chain[0]`` to
``u_engine.write_count[46]`` (+0.785 ns). The first, lighter ECO sign-off had read +0.633 ns.

Own checks of the ECO
=====================

``make own-checks-eco`` on the ECO build:

.. code-block:: text

   check_banned_cells: PASS, none of sg13g2_nor3_1, sg13g2_nor4_1, sg13g2_mux4_1, sg13g2_dlygate4sd1_1, sg13g2_dlygate4sd2_1, sg13g2_dlygate4sd3_1 is instantiated
   scan_shift hduc_antenna: PASS
   scan_shift hduc_top: PASS

The banned-cell check read the ECO netlists of both levels and the netlists that the ECO sign-offs exported. Flat
timing was not run on the ECO build, because the check reads the kit's Liberty.

The top's miss
==============

Timing, electrical, clock, IR, frozen and levels items of the top's ECO pass, but routing, DRC and LVS fail at
the partitions' north pins:

.. code-block:: text

   fail rules/Short/Metal1: 40 in .../hduc_top_eco/routing/violations.txt: _00184_ and inst:u_ant1 at 1905.480 1325.940 um, ...
   fail macro/hduc_antenna: 3 faults at the macro's edge: a wire touches its inner Metal1 at (1915.32, 1325.94), ...
   fail rule/M2.b: 16 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (1924.92, 1321.74) in hduc_top, ...

The partition's ECO added 14 hold buffers on its input port paths and rerouted 30 nets, some of them up to its
pins. Its new abstract shows that wiring at the pins, but the top's routes there were made against the signed-off
abstract and the top's ECO did not reroute them, and its own router check did not see the new wiring, because
the top's database holds the partition's old view. The partition's worst hold slack was +0.115 ns at the ECO's
start, above the 0.05 ns margin, so those buffers were not needed. Two fixes are open, neither run yet: let the
kit-update ECO repair only what misses its margin (the partition would then keep its signed-off layout and the
top's routes would stay valid), and have the top's ECO load the partition's ECO abstract and reroute every net
that reaches a partition pin. The six failing items stand in ``signoff/pending``.

