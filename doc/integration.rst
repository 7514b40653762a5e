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

``make handoff`` writes the views of the signed-off layouts into ``build/handoff/signoff/<level>/``, and
``make handoff-eco`` writes the views of the kit-update ECO into ``build/handoff/eco/<level>/``. None of them is
committed. Both targets take the routed layouts in ``build/`` as they stand and never rebuild them, because the
views must be those of the layouts that were signed off. Build the levels first (``make partition top`` for the
first set, ``make eco`` for the second). A view is written again only when the content of one of its inputs
changes.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - File
     - Contents
     - Use in the chip
   * - ``<level>.gds``
     - full layout. The top contains the partition's GDS four times.
     - merged into the chip's GDS. The block draws nothing on TopMetal2 or above.
   * - ``<level>.lef``
     - abstract with signal pins, supply straps as pins and obstructions on Metal1 to Metal5
     - placement, power connection and routing over the block on TopMetal2
   * - ``hduc_antenna_<corner>.lib``
     - the partition's timing model at the slow, typical and fast corner
     - timing of the top with the partition as a model
   * - ``<level>.v``
     - routed netlist without fill, decap and antenna diodes
     - timing, simulation and equivalence
   * - ``<level>_physical.v``
     - routed netlist with every instance and its supply pins
     - LVS of the chip
   * - ``<level>_<corner>.spef``
     - extracted parasitics at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
     - timing and power, with the netlist of the same level
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - constraints of each mode, with every number resolved
     - timing of the block in the chip (section Constraints)
   * - ``SHA256SUMS``, ``KIT_SHA256SUMS``
     - checksums of the set's views, and of the kit files that the set was closed on
     - to confirm that you hold the views and the kit of one set

The SPEF of each corner comes from one extraction of the layout in OpenROAD with the kit's OpenRCX rules and the
technology LEF's via resistances. Its capacitance unit is then scaled by 1.12 at the slow corner, 1.0 at the
typical corner and 0.88 at the fast corner, as sign-off scales its own extraction. On the signed-off layouts the
SPEF of every corner is the same as sign-off's, line for line apart from the date.

The top has no Liberty view. Time it in the chip from its netlist and SPEF, with the partition's Liberty for the
four partition instances, or flat with the partition's netlist and SPEF as well. The project's own flat timing of
both levels gives +0.545 ns of setup and +0.072 ns of hold on the signed-off layouts, and +0.381 ns and +0.067 ns
on the ECO layouts with the kit update's cell Liberty (``runs/signoff_clean_checkout_2fb857b.rst``).

The flow reads the cells' LEF and Liberty, and the 64 x 64 SRAM's, from the IHP platform of the open flow,
because sign-off reads those. The 256 x 32 SRAM's views come from the PDK, because the platform has none. The
platform's technology LEF names the Metal5 to TopMetal1 via rule ``viagen56``. Use the same technology LEF in the
chip, or the block's power vias name a rule that the chip's technology lacks.

Both abstracts have their TopMetal1 obstruction taken out, because that layer holds only the supply straps. In
the top's LEF every TopMetal1 strap of ``VDD`` and ``VSS`` is a pin shape along its whole length, over the
partitions too, so that your TopVia2 can land on it at any crossing. The layout's own supply pins cover only the
straps in the top strip and in the channels, and a LEF written from them alone would show no pin over most of the
strap length.


Kit of each set
===============

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Set
     - Kit
   * - ``signoff``
     - the installed IHP SG13G2 kit: cell LEF and Liberty, the 64 x 64 SRAM and the technology LEF from the IHP
       platform of the open flow, the 256 x 32 SRAM and the OpenRCX rules from the PDK. The installed kit names
       no release, so ``KIT_SHA256SUMS`` identifies its files.
   * - ``eco``
     - the same kit with the kit update applied by the project's own scripts (``make kit-update``, see
       ``runs/kit_update.rst``): the cell Liberty of every corner without the six banned cells, and OpenRCX rules
       with every wire capacitance 10% higher on Metal1 to Metal5 and 5% higher on TopMetal1. Technology LEF,
       cell LEF and SRAM views are unchanged.

The ECO set of release 1.0 was written by ``make handoff-eco`` on the ECO build of commit ``2fb857b``
(``runs/release_1_0.rst``), and that of release 1.4 on the release build of commit ``08c0d3d``
(``runs/release_1_4.rst``).


Outline and pins
================

The outline is 3,639.36 x 1,481.76 um (5.393 mm2, 2.456:1), from release 1.2 on. Releases 1.0 to 1.1 were
3,931.68 x 1,572.48 um. The four antenna partitions, each 897.20 x 1,247.40 um, sit in a row at y = 11.34 um with
their west edges at x = 10.08 + 907.2 k um (k = 0 to 3), so the channels between them are 10 um wide, and the top
strip above them is 206.68 um high. The design specification derives both outlines.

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

The top's LEF has 364 signal pins. North pins are on Metal4 and side pins on Metal3, and the mean pitch on the
north edge is 12.48 um, from x = 41.76 um to 3,598.56 um. Take the north order from the LEF or from ``flow/hduc_top.north_pins``, which lists the
pins from west to east, and route the sample router's buses to them without crossing. Signals inside the block
route on Metal2 to Metal5, and TopMetal1 carries the block's straps, so the chip may route over the block on
TopMetal2 only.

Every ingress, egress and ring port has a flop at the pin, so the chip-level timing of each of these ports is one
flop to pin path. The sample router must keep within the lead that the interface specification states, because
the ready pin reacts only after three registers.


Power
=====

The block's grid has Metal1 rails, Metal5 horizontal straps over the SRAMs and TopMetal1 vertical straps, and no
rings. Its supply pins are the TopMetal1 straps of ``VDD`` and ``VSS``, 2.2 um wide, which run over the whole
height of the block. In block coordinates the ``VDD`` straps lie at x = 28.48 + 75.6 k um and the ``VSS`` straps
at x = 66.28 + 75.6 k um (k = 0 to 47), on the partitions' own straps. Because a partition and its channel are
exactly twelve strap pitches wide, no strap falls in a channel.

TopMetal2 belongs to the chip. The block's IR figures assume the following chip grid, and the chip must provide
it:

* TopMetal2 straps run east and west across the whole block, one ``VDD`` and one ``VSS`` strap every 151.2 um.
* In block coordinates the ``VDD`` straps are centred at y = 75.6 + 151.2 n um (n = 0 to 9) and the ``VSS``
  straps at y = 151.2 n um (n = 1 to 9).
* A TopVia2 joins each TopMetal2 strap to every TopMetal1 strap of the same net that it crosses. That gives 480
  ``VDD`` and 432 ``VSS`` feed points.

The top's sign-off run takes exactly these crossings as ideal sources (the ``[power]`` table of
``signoff/hduc_top.toml``, written by ``scripts/gen_power_sources.py`` from the top's routed straps), and the
partition's run takes its own straps as ideal sources. The static IR drop limit of 2% per rail is split into 1.1%
inside a partition and 0.8% in the top grid. The measured drops are 0.054% in the partition and 0.109% in the top
on the signed-off layouts, and 0.055% and 0.114% in the ECO build of the partition and the top
(``runs/release_1_4.rst``). The drop in your TopMetal2 up to the crossings comes on top of that.

If your TopMetal2 grid has another pitch or other rows, regenerate the feed points for it, for example
``python3 scripts/gen_power_sources.py --pitch 302.4 --vdd-offset 75.6 --vss-offset 226.8
signoff/hduc_top.toml``, and run the top's ``ir`` check again. ``make power-sources-check`` fails while the
committed feed points differ from those of the layout.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Pin
     - Requirement
     - Note
   * - ``core_clk``
     - 138.24 MHz (7.233 ns) in ``func``, 20 MHz (50 ns) in ``shift``
     - enters at the middle of the north edge and feeds the top and all four partitions
   * - ``ring_clk``
     - 50 MHz (20 ns) in ``func``, 20 MHz (50 ns) in ``shift``
     - asynchronous to ``core_clk``, on the west edge
   * - ``core_rst_n``
     - asynchronous, active low, at least 320 ns (16 ``ring_clk`` cycles)
     - synchronized inside the block. Both clocks must run while it is low.
   * - ``ring_rst_n``
     - asynchronous, active low, at least 320 ns (16 ``ring_clk`` cycles)
     - synchronized inside the block, and asserted alone or with ``core_rst_n``. Release it away from a rising
       edge of ``ring_clk``.

The minimum lengths hold for each reset alone and for both together. The block needs no reset sequencing from the
chip. The clocks need no phase relation, and the block's crossings are closed internally. In ``shift`` mode
(``test_mode`` = 1) the reset synchronizers are bypassed, and the reset pins drive the flops directly.


Register ring
=============

The block is one node of the register ring, with node id 4'h1. It forwards every word from ``ring_in`` to
``ring_out`` with a latency of exactly 4 ``ring_clk`` cycles and changes only packets addressed to it, so the
ring's round trip grows by 4 cycles with this node. A packet is three words in consecutive valid cycles. The
ring takes one packet every 3 ``ring_clk`` cycles, and the coefficient and table writes have lower sustained
rates that the interface specification gives.

After a ring reset the node executes no packet until it has sampled one invalid cycle at ``ring_in``, and it
forwards every word until then unchanged. Send at least one invalid cycle after the release of ``ring_rst_n``
before your first packet, and send again every packet to this node that came back with neither done nor error.
You need not keep the ring idle across a ring reset.

The ring ports are timed on ``ring_clk`` with 8 ns of input and output delay in ``func``. A word from the
upstream node must therefore reach ``ring_in`` within 8 ns of the clock edge, and the path from ``ring_out`` to
the downstream node's flop, with its setup time and the skew of ``ring_clk`` between the nodes, must take at most
8 ns.


Constraints
===========

Each written SDC holds one mode with every number resolved, and it reads without this repository, its
environment or any tool's own files. ``make handoff`` writes it from the project's constraints on the routed
layout with extracted parasitics and propagated clocks, then reads it back alone in a fresh OpenROAD session on
the same layout and requires the same worst setup and hold slack at every corner, to within 1 ps. A query that
matches nothing, or a line that is no constraint command, fails that check.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Constraint
     - ``func``
     - ``shift``
   * - ``core_clk``, ``ring_clk`` periods
     - 7.233 ns, 20 ns
     - 50 ns, 50 ns
   * - setup uncertainty, ``core_clk`` and ``ring_clk``
     - 0.22 ns and 0.6 ns
     - 0.22 ns and 0.6 ns
   * - hold uncertainty
     - 0.05 ns
     - 0.05 ns
   * - ``test_mode``, ``scan_en`` (case analysis)
     - 0 and 0
     - 1 and 1
   * - ingress inputs, input delay
     - 3.3 ns
     - 10 ns
   * - egress outputs and ``ing<a>_ready``, output delay
     - 3.6 ns
     - 10 ns
   * - ring ports, input and output delay on ``ring_clk``
     - 8.0 ns
     - 10 ns
   * - scan ports
     - 3.3 ns in and 3.6 ns out, bit 19 on ``ring_clk``
     - 10 ns
   * - resets to their flops (maximum delay, clock latency ignored)
     - 10.3 ns, no hold check
     - 30 ns, no hold check
   * - crossings between ``core_clk`` and ``ring_clk``
     - at most 7 ns, clock latency ignored, no hold check
     - the same
   * - on-chip variation
     - 5% on cell and net delays, early and late
     - the same
   * - drivers and loads
     - ``sg13g2_buf_4`` on every input, 15 fF on every output
     - the same

Port delays count from the clock at one named register's clock pin (``-reference_pin``), the register nearest
the mean clock arrival of its clock, so that each budget holds whatever the block's clock insertion delay. In the
chip, time the ports with that pin's arrival, which your timing tool takes from the block's netlist and SPEF.
The partition's SDC gives the budgets of its ports inside the top, 4.5 ns in and out in ``func`` (3.5 ns on
``core_rst_n``) and 10 ns in ``shift``. You need it only to time a partition on its own.

.. list-table::
   :header-rows: 1
   :widths: 20 14 22 22 22

   * - Level
     - Mode
     - Worst setup, slow
     - Worst hold, fast
     - Read back alone
   * - ``hduc_antenna``
     - ``func``
     - +0.467 ns
     - +0.064 ns
     - same slacks
   * - ``hduc_antenna``
     - ``shift``
     - +36.892 ns
     - +0.064 ns
     - same slacks
   * - ``hduc_top``
     - ``func``
     - +0.099 ns
     - +0.050 ns
     - same slacks
   * - ``hduc_top``
     - ``shift``
     - +4.435 ns
     - +0.050 ns
     - same slacks

These figures come from ``make handoff`` on the layouts built from commit ``5b396f5`` (the sign-off runs
``signoff_antenna_2`` and ``signoff_top_2`` in ``runs/runs.csv``), with all three corners and the hand-off SPEF.
The slacks of the sets written later were not recorded. On the current signed-off layouts sign-off gives
+0.567 ns and +0.092 ns at the partition and +0.346 ns and +0.110 ns at the top, and after the kit update +0.377
and +0.094 ns and +0.105 and +0.113 ns (``runs/release_1_4.rst``).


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
meet their budgets on the signed-off layouts, before and after the kit-update ECO, without retiming flops
(``runs/signoff_clean_checkout_2fb857b.rst``).


Kit update
==========

The foundry update bans ``sg13g2_nor3_1``, ``sg13g2_nor4_1``, ``sg13g2_mux4_1`` and the delay gates
``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1`` and ``sg13g2_dlygate4sd3_1``, and raises wire capacitance by
10% on Metal1 to Metal5 and by 5% on TopMetal1. ``make kit-update`` derives both changes from the installed kit
into ``build/kit_update/``. The synthesis and the placement already keep the banned cells out (they are on the
flow's list of cells not to use), so the first sign-off has none (``runs/kit_update.rst``), and the ECO mainly
repairs the timing that the extra capacitance costs.

The ECO (``make eco``) starts from the signed-off databases with the outline, pins, macros and grid held,
closes the partition once for all four placements and then the top, and records every instance that it changes.
Before the top's ECO, the nets at the partition pins are routed again against the partition's ECO abstract,
because the partition's ECO buffers changed its wiring beside its north pins (``runs/kit_update_eco.rst``).
Because the grid is held, the ECO set has the same supply straps and feed points as the first set. Its views
replace the first set in the hand-off, and release 1.0 is made from the ECO build (``runs/release_1_0.rst``).


Status
======

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - State
   * - RTL of both levels and the testbench
     - written. The RTL of release 1.4 (commit ``11dcbfe``) discards up to 65,535 late samples after an
       underrun, holds a CHAIN_CFG write while a start of its chain is on its way to the partitions, and counts a
       table or coefficient write as pending until it is in its SRAM, so that a core reset reports it however
       long the core has been busy. The design specification's section RTL freeze lists the earlier changes. The
       testbench has the runs of the README's table, ``underrun_long``, ``retype_race``, ``reset_inflight`` and
       ``reset_stream`` among them.
   * - constraints per mode
     - written, and written resolved for the hand-off
   * - synthesis, floorplan, scan swap and stitching, power grid, placement
     - built at both levels
   * - clock tree, routing, fill, GDS merge
     - built at both levels (``runs/clock_tree.rst``, ``runs/global_route_repair.rst``)
   * - hand-off views of the signed-off layouts
     - written by ``make handoff``, 21 views, every SDC read back with the same slacks, on the release build of
       commit ``08c0d3d`` (``runs/release_1_4.rst``)
   * - kit update scripts
     - written (``runs/kit_update.rst``)
   * - ECO and its hand-off views
     - built and signed off at both levels (``runs/kit_update_eco.rst``, ``runs/eco_frozen_resize.rst``,
       ``runs/release_1_4.rst``). ``make handoff-eco`` wrote the 21 views of the release build's ECO layouts,
       which are the hand-off set.
   * - sign-off
     - ``SIGNOFF PASS`` at both levels before and after the kit-update ECO, on the build of a clean checkout of
       commit ``08c0d3d``, and ``make release`` passed: release 1.4 (``runs/release_1_4.rst``).
