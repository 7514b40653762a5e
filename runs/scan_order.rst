Scan chain order and the reset bound
====================================

The top's placed timing met in functional mode, but its tightest endpoint was a
scan output, and a check of shift mode on the same database missed by 9 ns.

.. code-block:: text

   Startpoint: u_ant0 (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: scan_out[3] (output port clocked by core_clk)
            0.02   slack (MET)

   SHIFT hduc_top setup -9.188 hold -0.432

Cause
-----

In functional mode every scan output keeps the egress budget of 3.6 ns. Partition
0 sits at the west end and the scan outputs on the east edge, so the last flop of
each of its chains drives 3.9 mm of wire, after a path inside the partition that
the stitching had left long: the chains were cut from one serpentine order over
the whole partition, so most of them ended far from the north pins.

The shift-mode miss came from the reset bound. ``set_max_delay 7.0`` from the
reset pins counted the pins' own input delay, which is 10 ns in shift mode, so
no path could meet it.

Fix
---

The partition's scan ports are now placed by the pin stage above the four
columns of the core, the input over each column's west half and the output over
its east half. Its chains are stitched as those columns, each running down its
west half and back up its east half, so that it starts and ends under its own
pins. The top's chains are bands that run from the west edge, where ``scan_in``
lies, to the east edge, where ``scan_out`` lies. The reset bound is now the pin
budget plus one core period (10.3 ns in functional mode, 17 ns in shift mode).

Results
-------

=============================================  =========  =========
Figure                                         Before     After
=============================================  =========  =========
Top, worst scan output slack (func)            0.02 ns    0.53 ns
Top, setup WNS in shift mode                   -9.19 ns   0.38 ns
Top, setup WNS (func)                          0.227 ns   0.535 ns
Partition, clock to scan_out, longest          1.31 ns    1.04 ns
Partition, setup WNS (func)                    0.780 ns   0.645 ns
=============================================  =========  =========

The top was synthesized again because its constraints changed. The partition
moved with its new pin positions, and its worst path is now the mixer's product
(``u_mixer.product_ic[30]``) at 0.64 ns instead of the state RAM read at 0.78 ns;
both are far inside the target. The clock-to-scan_out figures are the partition
timing view's arcs as the top reads them. Every chain still traces from its input
to its output port in the floorplan checker, and no chain ends on a
synchronizer's first stage.

A first attempt took every port named ``scan_*`` out of the pin constraint and
so left ``scan_en`` off the north edge. The floorplan checker failed on it
(``FAIL: 1 partition pins off the north edge, such as scan_en``), and the
pattern now names only ``scan_in`` and ``scan_out``.

Not checked: shift-mode hold, which is repaired after the clock tree, and the
shift-mode timing with a built tree.
