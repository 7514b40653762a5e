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

The Makefile builds the views from a clean checkout with the installed tools, and none of them is committed. The
flow runs both levels through routing, fill and the GDS merge, and the whole sign-off run of each level writes its
final netlist and its SPEF for each corner under ``build/signoff/<level>/``. The top's abstract and the kit-update
ECO are not written yet.

.. list-table::
   :header-rows: 1
   :widths: 18 34 24 24

   * - View
     - Contents
     - Partition
     - Top
   * - GDS
     - full layout, with the partition's GDS placed four times in the top
     - built, DRC and LVS clean in its sign-off run
     - built, DRC and LVS clean in its sign-off run
   * - LEF
     - abstract with pins, obstructions and TopMetal1 supply straps
     - built from the routed database by ``make partition``, read by the top's flow and sign-off
     - not written yet
   * - Liberty
     - timing model per corner (slow 1.08 V 125 C, typical, fast), each corner in a session of its own
     - built from the routed, extracted database, read by the top's flow and sign-off
     - not written yet
   * - netlist
     - routed Verilog netlist, with and without physical cells
     - built
     - built
   * - SPEF
     - extracted parasitics per corner
     - written by the sign-off run
     - written by the sign-off run
   * - SDC
     - constraints per mode (``func``, ``shift``), ``constraints/hduc_antenna.sdc`` and
       ``constraints/hduc_top.sdc``
     - written
     - written

Each view will exist twice, from the first sign-off database and after the kit-update ECO. The ECO set is to be
built from the signed-off databases with the outline, pins, macros and grid held, so the two LEF views differ only
in the kit's layer data. Until the design has signed off, the views come from the best routed database, and the
README says that the block is not signed off.

The flow reads the cells' LEF and Liberty, and the 64 x 64 SRAM's, from the IHP platform of the open flow,
because sign-off reads those. The 256 x 32 SRAM's views come from the PDK, because the platform has none. The
platform's technology LEF names the Metal5 to TopMetal1 via rule ``viagen56``. Use the same technology LEF in the
chip, or the block's power vias name a rule that the chip's technology lacks.

The partition's abstract LEF has its TopMetal1 obstruction taken out by the flow, because that layer holds only
the supply straps, which are pins. The top's LEF, when it is built, needs the same, so that your TopVia2 can land
on its straps.


Outline and pins
================

The outline of the first floorplan is 3,931.68 x 1,572.48 um (2.5:1). It follows the synthesized area and can
still change while the partition's size changes. The design specification derives it.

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

North pins are on Metal4 and side pins on Metal3, and the mean pitch on the north edge is 13.44 um. Signals
inside the block route on Metal2 to Metal5, and TopMetal1 carries the block's straps, so the chip may route over
the block on TopMetal2 only.

Every ingress, egress and ring port has a flop at the pin, so the chip-level timing of each of these ports is one
flop to pin path. The block's port budgets are 3.3 ns of input delay on ingress, 3.6 ns of output delay on egress
and ``ing<a>_ready``, 8 ns each way on the ring, and 10 ns on every port in ``shift`` mode, with ``sg13g2_buf_4``
drivers and 15 fF loads. The sample router must keep within the lead that the interface specification states,
because the ready pin reacts only after three registers.


Power
=====

The block's grid has Metal1 rails, Metal5 horizontal straps over the SRAMs and TopMetal1 vertical straps, and no
rings. Its supply pins are the TopMetal1 straps of ``VDD`` and ``VSS`` (2.2 um wide at a pitch of 75.6 um), which
run over the whole outline and over the partitions at the same pitch and offset as the partitions' own straps.
TopMetal2 belongs to the chip. Run your TopMetal2 straps horizontally across the block, and drop TopVia2 at every
crossing with the block's TopMetal1 straps of the same net. Those crossings are the block's power sources, and
the block's IR-drop analysis is to take them as such. That analysis has not run yet.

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
``scan_en``. The chains are stitched by location after the first global placement.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Chains
     - Flops in the first placement
   * - each partition, bits 4a to 4a + 3
     - about 1,370 each, one quarter of the partition's flops
   * - top core chains, bits 16 to 18
     - about 670 each
   * - top ring chain, bit 19
     - about 770 to 800

The exact counts move with each RTL change, and the own checks record gives the counts of its scan shift run.

In ``func`` mode the scan ports keep the ingress and egress budgets. The chains of partitions 0 to 2 end on the
east edge and the chains of partition 3 start on the west edge, so these paths cross up to 3.9 mm of die. They
meet their budgets after placement, but they may need retiming flops near the edges after routing.


Kit update
==========

The foundry update bans ``sg13g2_nor3_1``, ``sg13g2_nor4_1``, ``sg13g2_mux4_1`` and the delay gates
``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1`` and ``sg13g2_dlygate4sd3_1``, and raises wire capacitance by
10% on Metal1 to Metal5 and by 5% on TopMetal1. The kit update scripts are not written yet. They are to derive
both changes from the installed kit into copies outside the repository: the list of banned cells, and the
changed parasitic data for extraction and timing. The synthesis and the placement already keep the banned cells
out (they are on the flow's list of cells not to use), so the first sign-off will have none, and the ECO mainly
repairs the timing that the extra capacitance costs.

The ECO is to start from the signed-off databases, close the partition once for all four placements and then the
top, and record every instance that it changes. Its views then replace the first set in the hand-off.


Status
======

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - State
   * - RTL of both levels and the testbench
     - written, frozen at commit ``5b396f5``, all 12 bench runs passing
   * - constraints per mode
     - written
   * - synthesis, floorplan, scan swap and stitching, power grid, placement
     - built at both levels, placed timing with ideal clocks in the runs record
   * - partition abstract (LEF, Liberty per corner)
     - built from the routed database
   * - clock tree, routing, fill, GDS merge
     - built at both levels (``runs/clock_tree.rst``, ``runs/global_route_repair.rst``)
   * - the top's abstract
     - not written yet
   * - kit update scripts and ECO
     - not built yet
   * - sign-off
     - whole runs of both levels: the top ends OPEN on ``levels``, the partition on one clock pin's slew
       (``runs/signoff_antenna.rst``, ``runs/signoff_top.rst``)
