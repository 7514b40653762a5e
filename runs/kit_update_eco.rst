=======================
Kit-update ECO
=======================

The ECO (``flow/eco.tcl`` as stage ``12_eco``, ``make eco``) starts from each level's signed-off database
(``12_repair``), reads the updated Liberty, layer RC and extraction rules from ``build/kit_update``
(``runs/kit_update.rst``), replaces banned cells, times the layout with the updated extraction, repairs slew,
capacitance, setup and hold with margins of 0.05 ns while every standing cell is locked, reroutes only the
nets it touched, fills, and writes ``build/eco/<level>/``. The partition is closed once and its ECO views
serve all four copies. The top's ECO starts from stage ``11_views`` (``flow/eco_views.tcl``): the top's signed-off
DEF read again with the partition's ECO abstract, and every net that meets a partition pin routed again against
it, with the cells, placement and grid unchanged. Each level has its own sign-off configuration
(``signoff/hduc_antenna_eco.toml``, ``signoff/hduc_top_eco.toml``) with the locked limits, the updated views in
its corners, a ``[frozen]`` table (logic, pins, pin order, outline, placement, clock tree, and TopMetal1, which
holds the grid's straps) whose start is the signed-off DEF, and the partition's ECO report for the top's
``levels`` check.

Run
===

The layouts before the update are those of the clean-checkout run of commit ``e1017a8``
(``signoff_clean_checkout.rst``). The first ECO sign-off of the partition read 314.6 pF of wire at the slow
corner against 320.3 pF before the update: sign-off takes a corner's own rules without its 1.12 or 0.88, and the
updated rules were at first the same for every corner. The rules now carry each corner's scale (commit
``88cf023``); ``make eco`` rebuilt the views and the ECO in the same build, and the partition's ECO sign-off below
ran from that commit. The top's first ECO sign-off failed (below); the top's ECO was then rebuilt with the
``11_views`` stage of commit ``5d0aa3f`` and signed off again in the same build, the partition's ECO unchanged.
A clean clone of commit ``2fb857b`` with an empty ``build/`` then ran ``make eco`` and ``make signoff``, in which
all four sign-offs and every own check passed (``signoff_clean_checkout_2fb857b.rst``). Its DEFs of both levels,
before and after the ECO, are identical by SHA-256 to the ones signed off here, and so are its figures.

Banned cells and changes
========================

No banned cell was in either signed-off netlist, so the ECO replaced none. Its only changes were hold buffers,
listed with their places in ``eco_changes_hduc_antenna.tsv`` and ``eco_changes_hduc_top.tsv`` (copies of
``build/eco/<level>/12_eco.changes``, written by ``flow/eco.tcl``):

============  =======  =======  =======  =====  ====================================
Level         Added    Resized  Removed  Moved  Nets rerouted (sign-off's count)
============  =======  =======  =======  =====  ====================================
hduc_antenna  14       0        0        0      30
hduc_top      13       0        0        0      649 (639 at partition pins, and the
                                                buffers' nets)
============  =======  =======  =======  =====  ====================================

No endpoint missed hold or setup at the ECO's start (flow, as sign-off extracts: partition +0.458 / +0.115 ns,
top +0.326 / +0.097 ns). The buffers come from the hold repair's padding of endpoints that meet hold narrowly:
the flow's log reads ``16 endpoints meet hold too narrowly for coupling and variation`` in the partition and 16
at the top, the same padding that the last repair before the update made (36 endpoints, 26 buffers in the
partition). In the partition 13 of the 14 sit on output port nets at its north edge (``egr_data``,
``cfg_rdata``, ``stat_symbol``) and one on a store entry; at the top they sit in the strip above the partitions
and at the west ports. No setup path needed repair: the heavier wires took the flow's worst setup slack from
+0.547 to +0.458 ns in the partition and from +0.616 to +0.326 ns at the top, where the register snapshot mux and
the oscillator broadcast lose about 0.3 ns each (``top_closure.rst``).

Sign-off before and after
=========================

.. code-block:: text

   SIGNOFF PASS hduc_antenna_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS hduc_top_eco: 31 passed; not applicable: rebuilt, faults, record

=================================  ================  ================  ================  ================
Figure                             Partition before  Partition after   Top before        Top after
=================================  ================  ================  ================  ================
Setup slack (worst item)           +0.619 ns         +0.536 ns         +0.695 ns         +0.380 ns
Hold slack (fast corner)           +0.094 ns         +0.095 ns         +0.100 ns         +0.098 ns
Clock-pin slew, typical corner     61.0 ps           62.6 ps           63.4 ps           59.2 ps
Wire capacitance, slow corner      320.3 pF          352.4 pF          339.5 pF          368.7 pF
Static IR drop                     0.136%            0.137%            0.077%            0.081%
DRC markers, router markers        0, 0              0, 0              0, 0              0, 0
Power at the workload              30.4 mW           30.8 mW           142.6 mW          142.8 mW
Frozen items changed               --                0 of 7            --                0 of 7
=================================  ================  ================  ================  ================

The partition's worst item after the update is the same reset recovery path as before (``core_rst_n`` to
``u_fade_sum.sum_i[20]``, +0.536 ns); its worst register path is ``u_engine.decode_chain[0]`` to
``u_engine.write_count[46]`` (+0.785 ns). The top's worst setup path is the register snapshot mux,
``u_regs.snapshot_index[2]`` to ``u_regs.snapshot_hold[2]``, as before the update (+0.695 to +0.380 ns); its
worst hold is ``ring_in_valid`` to ``u_ring_node.in_valid`` at the fast corner (+0.098 ns). The top's worst
clock pin moved from ``u_port1.egr_data_stage[0]`` (63.4 ps) to ``u_port0.ing_data_pin[13]`` (59.2 ps); the
``11_views`` stage routed the clock nets at the partition pins again too, and the lower figure was not traced
further.

The top's first ECO and its fix
===============================

The first top ECO started from the top's signed-off database, which holds the partition's signed-off abstract.
Its timing, electrical, clock, IR, frozen and levels items passed (setup +0.344 ns, hold +0.098 ns, 7 hold
buffers), but routing, DRC and LVS failed at the partitions' north pins:

.. code-block:: text

   fail rules/Short/Metal1: 40 in .../hduc_top_eco/routing/violations.txt: _00184_ and inst:u_ant1 at 1905.480 1325.940 um, ...
   fail macro/hduc_antenna: 3 faults at the macro's edge: a wire touches its inner Metal1 at (1915.32, 1325.94), ...
   fail rule/M2.b: 16 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (1924.92, 1321.74) in hduc_top, ...

Cause: the partition's ECO buffers at its north edge brought its Metal1 obstruction up to y = 1314.7 um in the
columns above them (the signed-off abstract ended at 1308.1 um there), and the top's wires to those pins had
been routed against the old abstract. The top's database still held the old view, so its own router saw no
fault. Fix (``flow/eco_views.tcl``, stage ``11_views``): build the top's database again from its signed-off DEF
with the partition's ECO abstract, take the wires off the 639 nets at partition pins, and route them again
before the repair; the stage stops on any router marker or any net of two pins or more left without a wire. It
found 0 markers and 0 antenna faults after routing, and the second sign-off above passed routing, DRC and LVS.
The other fix considered, letting the kit-update ECO repair only what misses its margin, was not taken: it would
have dropped the hold repair's padding, and the top must in any case route against the partition views that it
is signed off with.

Own checks of the ECO
=====================

``make own-checks-eco`` on the ECO build, after the second top ECO sign-off:

.. code-block:: text

   check_banned_cells: PASS, none of sg13g2_nor3_1, sg13g2_nor4_1, sg13g2_mux4_1, sg13g2_dlygate4sd1_1, sg13g2_dlygate4sd2_1, sg13g2_dlygate4sd3_1 is instantiated
   scan_shift hduc_antenna: PASS
   scan_shift hduc_top: PASS
   flat_timing: func  slow setup worst slack    0.381 ns, total negative     0.000 ns
   flat_timing: func  fast hold  worst slack    0.067 ns, total negative     0.000 ns
   flat_timing: PASS

The banned-cell check read the ECO netlists of both levels and the netlists that the ECO sign-offs exported.
Flat timing (``make flat-timing-eco``) read the ECO sign-offs' netlists and SPEF of both levels with the kit
update's cell Liberty, both modes, slow and fast corners; the worst flat hold is +0.067 ns against +0.072 ns
before the update. The pictures of the ECO layouts are ``hduc_antenna_eco.png`` and ``hduc_top_eco.png``
(``make pictures-eco``).
