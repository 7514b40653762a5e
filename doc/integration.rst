=================
Integration notes
=================

Horsetail-DUC is delivered as one hard block, ``hduc_top``, which contains four placements of the hardened
antenna partition ``hduc_antenna``. You place it in the chip as a macro, connect its north edge to the sample
router, its west and east edges to the register ring and the test controller, and feed its TopMetal1 grid from
the chip's TopMetal2 straps. These notes give what you need for that. The ports and their behaviour are in the
interface specification.


Views
=====

The Makefile builds every view from a clean checkout with the installed tools. Nothing below is committed to
the repository, because the views are build outputs.

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - View
     - Contents
     - Partition
     - Top
   * - GDS
     - full layout, the partition merged into the top
     - not built yet
     - not built yet
   * - LEF
     - abstract with pins, obstructions and TopMetal1 supply straps
     - not built yet
     - not built yet
   * - Liberty
     - timing model per corner (slow 1.08 V 125 C, fast), one session per corner
     - not built yet
     - not built yet
   * - netlist
     - routed Verilog netlist, with and without physical cells
     - not built yet
     - not built yet
   * - SPEF
     - extracted parasitics per corner
     - not built yet
     - not built yet
   * - SDC
     - constraints per mode (``func``, ``shift``)
     - written
     - written

Each view exists twice: from the first sign-off database, and after the kit-update ECO. The ECO set is built
from the signed-off databases with the outline, pins, macros and grid held, so the LEF of both sets is the same
apart from the kit's layer data. Until the design has signed off, the views come from the best routed database,
and the README says that the block is not signed off.


Outline and pins
================

The outline is about 3,920 x 1,570 um (2.5:1). The exact size comes from the first synthesis, and the
design specification derives it.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Side
     - Ports
     - Order
   * - north
     - ``ing<a>_*`` (152 pins) in the west half, ``egr<a>_*`` (132 pins) in the east half, ``core_clk`` and
       ``core_rst_n`` at the middle
     - the sample router's order, four antennas interleaved bit by bit, kept as data in
       ``flow/hduc_top.north_pins``
   * - west
     - ``ring_in_data``, ``ring_in_valid``, ``ring_clk``, ``ring_rst_n``, ``test_mode``, ``scan_en``,
       ``scan_in``
     - placed by the pin script
   * - east
     - ``ring_out_data``, ``ring_out_valid``, ``scan_out``
     - placed by the pin script
   * - south
     - none
     -

North pins are on Metal4 and side pins on Metal3. Signals inside the block route on Metal1 to Metal5, so the
chip may route over the block on TopMetal2 only.

Every port has a flop at the pin, so the chip-level timing of each port is one flop to pin path. The budgets the
block was closed to are 3.3 ns of input delay on ingress, 3.6 ns of output delay on egress and ``ing<a>_ready``,
8 ns each way on the ring, and 10 ns on every port in ``shift`` mode, with ``sg13g2_buf_4`` drivers and 15 fF
loads. The sample router must keep within the lead that the interface specification states, because the ready
pin reacts only after three registers.


Power
=====

The block's grid has Metal1 rails, Metal5 horizontal straps and TopMetal1 vertical straps. Its supply pins are
the TopMetal1 straps of ``VDD`` and ``VSS``, which run over the whole outline and over the partitions at the same
pitch and offset as the partitions' own straps. TopMetal2 belongs to the chip. Run your TopMetal2 straps
horizontally across the block, and drop TopVia2 at every crossing with the block's TopMetal1 straps of the same
net. Those crossings are the block's power sources, and the block's IR-drop analysis assumes them.

The static IR drop limit of 2% per rail is split into 1.1% inside a partition and 0.8% in the top grid, with the
drop from the TopMetal2 crossings onwards counted against the block. The chip's own TopMetal2 drop comes on top
of that.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Pin
     - Requirement
     - Note
   * - ``core_clk``
     - 138.24 MHz (7.233 ns) in ``func``, 20 MHz in ``shift``
     - enters at the middle of the north edge and feeds the top and all four partitions
   * - ``ring_clk``
     - 50 MHz (20 ns) in ``func``, 20 MHz in ``shift``
     - asynchronous to ``core_clk``, on the west edge
   * - ``core_rst_n``
     - asynchronous, active low, at least 320 ns
     - synchronized inside the block. Both clocks must run while it is low.
   * - ``ring_rst_n``
     - asynchronous, active low, at least 320 ns
     - synchronized inside the block, and asserted alone or with ``core_rst_n``

The block needs no reset sequencing from the chip. The clocks need no phase relation, and the block's crossings
are closed internally. In ``shift`` mode (``test_mode`` = 1) the reset synchronizers are bypassed, and the reset
pins drive the flops directly.


Scan
====

The block has 20 scan chains. Set ``test_mode`` = 1 and ``scan_en`` = 1 to shift, with both clocks at 20 MHz.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Scan bits
     - Clock
     - Chains
   * - 4a to 4a + 3 (a = 0 to 3)
     - ``core_clk``
     - the four chains of partition a
   * - 16 to 18
     - ``core_clk``
     - the top's core chains
   * - 19
     - ``ring_clk``
     - the top's ring chain

No chain mixes clock domains or ends on the first stage of a synchronizer. Clock gates are forced open by
``scan_en``. The chain lengths come from the stitching after the first global placement and are given in the run
record of that run.


Kit update
==========

The foundry update bans ``sg13g2_nor3_1``, ``sg13g2_nor4_1``, ``sg13g2_mux4_1`` and the delay gates
``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1`` and ``sg13g2_dlygate4sd3_1``, and raises wire capacitance by
10% on Metal1 to Metal5 and by 5% on TopMetal1. Scripts of the flow derive both changes from the installed kit
into copies outside the repository: the cell list of the banned cells, and the changed parasitic data for the
extraction. The synthesis and the placement keep the banned cells out from the start, so the first sign-off
already has none, and the ECO mainly repairs the timing that the extra capacitance costs.

The ECO starts from the signed-off databases, closes the partition once for all four placements and then the
top, and records every instance that it changed. Its views replace the first set in the hand-off.


Status
======

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - State
   * - RTL of both levels
     - in progress
   * - constraints per mode
     - written
   * - synthesis, floorplan and global placement
     - in progress
   * - clock tree, routing, finishing, hand-off views
     - not built yet
   * - kit update scripts and ECO
     - not built yet
   * - sign-off
     - not run
