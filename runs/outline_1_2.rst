==========================
Outline trials for 1.2
==========================

Release 1.2 shrinks both outlines around the release 1.1 netlists, which start at 47.6% in the earlier
partition outline. The partition's size is derived in the design specification (section Partition size). Its width
is fixed by the strap rule and by the gap of at least 100 um beside state RAM new, so only the top's height was
left to choose. The trials below ran the flow of this repository with ``THREADS=8`` (the first two top trials with
4) on the 1.1 RTL, from the layout stages through global routing, and through the last repair where a trial was
kept. The partition's synthesized netlist is byte-identical to 1.1's (SHA-256 ``cab586d1...``).

Partition
=========

At 897.20 x 1,247.40 um the gap beside state RAM new is 103.04 um wide, against 168.32 um before. The first run
stopped in global placement, because the crossing buffers no longer fit the 60 um strips along the RAM's edges:

.. code-block:: text

   [ERROR GPL-0301] Utilization 112.746 % exceeds 100% in region gap_low_band.

The strips (``gap_strip``) are now 100 um deep, which gives them about the area that 60 um gave in the wider gap
(51.5% utilization each). The partition then routed at the first attempt:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure (flow, slow corner)
     - 1.1
     - 1.2
   * - starting utilization
     - 47.63%
     - 53.95%
   * - placed cells and macros over the core
     - 557,503 + 150,467 um2, 57.1%
     - 556,241 + 150,467 um2, 64.6%
   * - global route, tracks over the adjusted capacity
     - 601
     - 2,406, every edge with free tracks
   * - of which in the gap beside state RAM new
     - 590
     - 2,298
   * - router markers
     - 0
     - 0
   * - setup and hold after the last repair
     - +0.565 / +0.089 ns (global route)
     - +0.746 / +0.106 ns

The congestion sits almost wholly in the gap, between 500 and 700 um from the south edge. 330 nets and 83 scan
nets cross there. The gap keeps about 430 vertical tracks on Metal2 and Metal4, against about 700 before.

Top
===

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 26

   * - Trial
     - Die height
     - Strip
     - Overflow
     - Setup after global route
     - Result
   * - 2.50:1, table RAM 60 um down
     - 1,455.30 um
     - 180.22 um
     - 9,222
     - -3.859 ns
     - the table RAM sat 1.4 um above the partitions' keep-out, its pins and the crossing buses met there, and an
       ingress port net of antenna 3 was driven through a detour (tightest area 206%)
   * - 2.50:1, table RAM 10 um down
     - 1,455.30 um
     - 180.22 um
     - 6,161
     - +0.345 ns
     - 621 gcell edges short of real tracks over and beside the table RAM, where only Metal5 crosses it
   * - 2.456:1, table RAM 10 um down
     - 1,481.76 um
     - 206.68 um
     - 5,607
     - -0.141 ns
     - every edge with free tracks, kept

The kept trial routed with no router marker and finished with a setup slack of +0.439 ns and a hold slack of
+0.087 ns after the last repair (1.1: +0.440 and +0.083 ns in the same stages). Its placed cell area is 305,485
um2. After global routing the congestion is in two bands of the middle 500 um, under the table RAM's pin side and
along the north pins above it, and no longer over the RAM itself. 392 rows is the tallest die inside the floorplan
check's 2.45 to 2.55, so no taller strip was tried.

The top's synthesis reads the partition's timing views, so it ran again on the new ones with the same RTL and
script. It gives 13,494 cells with 2,793 registers, against 13,486 and 2,793 in 1.1.

Kit-update ECO
==============

The partition's ECO added 9 buffers (setup +0.503 ns, hold +0.106 ns). At the top, the stage that routes the
partition-pin nets again against the partition's ECO abstract left one Metal3 short between the nets of
``u_ant1`` pins ``egr_data[13]`` and ``osc_value[1]``, two tracks apart, which a further router call from its own
wires did not open. The stage now takes the nets of each marker off and routes them again, up to three times. One
pass cleared it, and the ECO then added 15 buffers (setup +0.284 ns, hold +0.102 ns). Pins two tracks apart are
as common as in 1.1 (81 of 164 neighbours, against 89).
