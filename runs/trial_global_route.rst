Trial global route of the placed levels
=======================================

The top strip came out 225 um high, against the plan's 340 um, because the
partition is taller than the plan's estimate (1,319 um). Widening the partition
by one strap pitch would raise the strip to about 480 um. To decide, both placed
databases were routed globally once in a scratch session (Metal2 to Metal5,
capacity reductions of 0.5 on Metal2 and 0.3 above), and timed on the global
routes at the slow corner with ideal clocks. The flow itself had no routing
stage then.

==============  =========================  ================  ======================
Level           Gcell edges over capacity  Setup WNS placed  Setup WNS global route
==============  =========================  ================  ======================
hduc_antenna    286 (by 385 tracks)        0.645 ns          -0.751 ns
hduc_top        27 (by 28 tracks)          0.535 ns          0.551 ns
==============  =========================  ================  ======================

Every edge over the adjusted capacity still had free tracks at both levels.

The top, with its interleaved buses across the strip, routes with little
overflow and keeps its slack, so the partition width stays as it is.

In the partition only two endpoints miss, both from the ingress read pointer to
the engine's state input (``u_ingress.read_ptr[4]`` to
``u_engine.g_state[1].u_state.input_pair[18]`` and ``[50]``). One gate
(``sg13g2_o21ai_1``) drives 0.25 pF there, about 1.4 mm of wire, because the
route runs round state RAM new, whose obstructions close Metal1 to Metal4 over
784 um of the core's width. The next endpoint meets at 0.07 ns. Placement alone
does not see the detour, since its wire estimate ignores obstructions. Repair on
the global routes should buffer this net; a routing stage with that repair was the
next step of the flow (``global_route_repair.rst``), and the detours round the RAM
were later removed by the placement bands (``placement_bands.rst``).

Not checked: detailed routing, congestion maps, and timing after the clock tree.
