Synthesis and placement of the RTL at commit 288ee03
====================================================

Both levels were built from a clean build folder with ``make all ci`` on the RTL
of commit 288ee03. This record gives the cell counts and the placed timing of
that build. Timing is at the slow corner in functional mode, with ideal clocks,
wires estimated from placement, 5% derates and the setup uncertainty.

Cell counts
-----------

Synthesis keeps every register of the RTL (register policy ``keep``, kept
registers, same polarity). The top's count holds its own logic, its table RAM and
the four partitions as cells.

==============  ======  =========  ===========  ======  ===============  ===============
Level           Cells   Registers  Clock gates  Macros  Cell area (um2)  Estimate slack
==============  ======  =========  ===========  ======  ===============  ===============
hduc_antenna    31,579  5,530      9            3       518,824          0.16 ns
hduc_top        14,349  2,779      4            1 + 4   241,950          0.03 ns
==============  ======  =========  ===========  ======  ===============  ===============

Both counts are above the plan's estimates of 17,000 and 13,000 cells and below
the limits' ceilings of 34,000 and 26,000. After the flop swap and placement
repair the partition holds 35,000 instances and 621,187 um2 of standard cells,
and the top 306,759 um2.

Placed timing
-------------

.. code-block:: text

   hduc_antenna  FIGURE place_detail setup_wns_ns 0.828
   hduc_top      FIGURE place_detail setup_wns_ns 0.387
   hduc_antenna  FIGURE shift setup_wns_ns 37.221
   hduc_top      FIGURE shift setup_wns_ns 1.569

=================  ==========  =====  ===============  =========  ==========
Level              Setup WNS   TNS    Hold (unfixed)   Overflow   Shift WNS
=================  ==========  =====  ===============  =========  ==========
hduc_antenna       0.828 ns    0      -0.566 ns        0.0988     37.22 ns
hduc_top           0.387 ns    0      -0.407 ns        0.0995     1.57 ns
=================  ==========  =====  ===============  =========  ==========

Both levels meet the placed target of -0.36 ns with margin. The partition's worst
endpoint is the mixer product (``u_mixer.product_is[33]``, 0.83 ns), the top's the
oscillator envelope (``u_osc.envelope[1][12]``, 0.39 ns), followed by the scan
output of partition 2 at the east edge (``scan_out[8]``, 0.48 ns). No worst path
points at a fault of the RTL. The hold misses are the SRAMs' data and mask
inputs, which are repaired after the clock tree.

The equivalence proof of the partition's global placement netlist against its
RTL passed, and the floorplan checker passed on both levels.

Not run: clock tree, routing, any corner other than slow, and sign-off timing.
The top read the partition through its abstract from placement in this build,
so the top's figures at the partition boundary are estimates.
