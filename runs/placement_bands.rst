=====================================
Partition placement in bands (class 1)
=====================================

The partition's last whole sign-off (``signoff_antenna.rst``, RTL 5b396f5) failed clock-pin slew at one
sink, and its first run missed setup on one path. Both had one cause. The placer's wire model does not see
state RAM new, which spans 784 of the core's 953 um, so cells of both bands were placed on either side of it
and their nets were routed round the RAM's east end.

Before
======

``make detours`` (``scripts/report_detours.tcl``) lists every routed net, clock leaves included, whose route
is at least twice its pins' box and 150 um longer, where that box comes within 20 um of a macro. On the
signed-off layout of RTL 5b396f5 it listed 367 nets, 339 of them at state RAM new and 10 of those clock
leaves::

    net                       type    pins  box_um  route_um  macros
    clknet_leaf_41_core_clk   CLOCK   9     165.3   2357.5    u_engine.u_state_new.u_macro
    net4287                   SIGNAL  6     192.1   2375.6    u_engine.u_state_new.u_macro
    net7359                   SIGNAL  5     671.1   2691.1    u_engine.u_state_new.u_macro

The placement showed the reason. Of the registers named by the RTL, all 571 of the mixer's, all 125 of the
fade sum's and the 32 ingress port registers lay below state RAM new, in the engine band, while 387 engine
registers (the capture registers of state RAM new among them) lay above it. The plan puts the interface
logic above the RAM and the engine below it.

Fix
===

The flow now keeps the plan's bands (``flow/bands.tcl``):

- Registers are sorted into the interface and engine bands by name. A gate takes the band of the nearest
  register in its fan-in, and a few greedy passes then move each gate to the band where fewer of its nets
  cross, which settles the boundary at the narrow buses (526 crossing nets before the passes, 408 after).
- State RAM new is placed at the height that loads both bands alike (58.7% and 59.2% at global placement).
- Global placement fences each band. Every net that crosses between the bands, reset and scan enable
  included, gets two buffers held in the gap beside the RAM, one level with each of its edges, so that the
  wire model sees every part of the crossing as long as it will be routed. Nets that the scan stitching
  makes to cross are buffered the same way. Cells that timing-driven placement adds join the band of most
  of their neighbours. The fences come off before repair and legalization.

A first attempt fenced the bands without the crossing buffers. Repair then placed its buffers at Steiner
points over the RAM, the routed slack before repair fell to -4.6 ns, and 554 nets detoured. Buffers in one
strip across the gap left corners of the nets over the RAM. Both were dropped.

After
=====

Run ``bands`` (the flow of this commit's parents on RTL 5b396f5, the flow's own extraction for its last
timing):

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed-off layout of 5b396f5
     - Banded layout
   * - Detoured nets (all macros)
     - 367
     - 67
   * - Detoured nets at state RAM new
     - 339
     - 0
   * - Detoured clock leaves
     - 10
     - 1 (at the coefficient RAM)
   * - Routed setup slack before global-route repair
     - -3.404 ns
     - +0.546 ns
   * - Cells added by global-route repair
     - 1,035
     - 941
   * - Clock-pin slew, sign-off at the typical corner
     - 370.5 ps
     - 63.5 ps
   * - Worst clock-pin slew at the slow corner (the flow, sign-off's extraction)
     - not read
     - 102 ps

The remaining 67 detours lie at the coefficient RAM, where the oscillator port registers and some
configuration nets go round it. None is on a failing path. The sign-off figures of the final layout are in
``signoff_antenna.rst``.
