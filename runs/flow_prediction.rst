=========================================
Flow timing against sign-off (class 2)
=========================================

The flow's routed timing had been lighter than sign-off's. The partition's first whole run read a path at
+0.368 ns in the flow and -0.004 ns at sign-off, and the repair on the global routes was aimed 0.4 ns
(partition) and 0.8 ns (top) past zero to cover the gap. Such a blanket target costs area and power, hides
which paths bind, and would not carry over to the kit update, whose wires are 10% heavier.

Cause
=====

The sign-off run's parasitics scripts (``build/signoff/<level>/parasitics/*.tcl``) and SPEF headers show how it
extracts. It reads the kit's OpenRCX rules (the same file as the platform's ``rcx_patterns.rules``), sets its own
cut resistances (22 ohm for Cont, 20 ohm for Via1 to Via4, 4 ohm for TopVia1, 2.2 ohm for TopVia2, against the
platform's 2 ohm), and scales the capacitance unit of the SPEF by 1.12 at the slow corner and 0.88 at the fast
one. The flow extracted with the same rules but with the LEF's cut resistances and no scaling, and its wire
estimates on the global routes used the platform's layer RC as it stands.

Fix
===

- ``extract_as_signoff`` in ``flow/common.tcl`` extracts the way sign-off does and reads one SPEF per corner.
  The flow's last timing (``11_finish``, the repair stage ``12_repair`` and the kit update's ECO) and the
  partition's timing views use it.
- ``apply_layer_rc`` scales the platform's layer RC for each loaded corner by the same factors, so that the
  wire estimates at placement, clock tree and global route carry sign-off's corner scaling.
- Repair on the global routes now aims 0.15 ns (partition) and 0.3 ns (top) past zero. The top keeps more
  because its die-wide nets take the kit update's added capacitance hardest.
- A last repair stage (``12_repair``, the ECO script) works on the extracted wires of the routed layout, with
  setup and hold margins of 0.05 ns. It buffers what global routing estimated too lightly and reroutes only
  the nets it touched.

Agreement on one layout
=======================

Run ``bands`` (partition, the banded flow before the repair stage), the flow's ``11_finish`` against
``signoff run --only timing,clocks`` on the same layout:

==============================  ============  ============  ==========
Figure                          Flow          Sign-off      Difference
==============================  ============  ============  ==========
Setup, func, slow corner        +0.565 ns     +0.603 ns     38 ps
Hold, func, fast corner         +0.066 ns     +0.068 ns     2 ps
==============================  ============  ============  ==========

The figures of the final layouts, flow against sign-off, are in the clean-checkout sign-off record
(``signoff_clean_checkout.rst``).

What the global-route estimate still misses
===========================================

The scaled estimates are pessimistic in the partition (global route +0.552 ns, extraction +0.712 ns on one
trial) and optimistic at the top, where a long net of the register snapshot mux read 0.48 ns better on the
global routes than extracted, and the routed top missed by 0.099 ns on it before the repair stage existed.
The repair stage on the extracted layout, not a larger margin, closes such nets.
