Cell views of the platform
==========================

The first placement of both levels met the placed timing target, but the early
sign-off run could not read the partition's DEF:

.. code-block:: text

   ERROR placement    0 of 1 items passed, 1 s
           error run: openroad exited with 1: [WARNING ODB-0167] error: cannot file
           VIA GENERATE rule in technology (viaTop1Array).

Cause
-----

The flow read the technology, cell and SRAM views from the kit's folders. Sign-off
reads the cells' LEF and Liberty from the platform folder of the open flow, and
an SRAM's views from there too where the platform has them. The two technology
LEFs differ: the kit names the Metal5 to TopMetal1 via rule ``viaTop1Array``, the
platform ``viagen56``, and they give TopMetal1 another pitch and spacing table. The
power grid's vias in the DEF therefore named a rule that sign-off's technology
lacks. The cell Liberty files differ in their headers as well.

Fix
---

``KIT_DIR`` now points at the platform folder, and ``flow/views.tcl`` takes each
SRAM's LEF and Liberty from the platform where it has them (64x64) and from the
kit otherwise (256x32). Synthesis, every layout stage, the pictures and the
floorplan checker read the views through it, so the layout is made with the
views that sign-off reads.

Results
-------

Placed timing at the slow corner, functional mode, ideal clocks, 5% derates and
the setup uncertainty:

============  ==========  ===============  ==============
Level         Figure      Kit views        Platform views
============  ==========  ===============  ==============
hduc_antenna  setup WNS   0.645 ns         0.780 ns
hduc_antenna  hold WNS    -0.559 ns        -0.570 ns
hduc_top      setup WNS   0.006 ns         0.227 ns
hduc_top      hold WNS    -0.417 ns        -0.424 ns
============  ==========  ===============  ==============

The early run of the partition then read the DEF and judged the constraints. Its
remaining failures are the missing port entries of the configuration, described
in ``early_signoff.rst``. Both levels were synthesized again with the platform's
Liberty, so the table does not separate the effect of synthesis from that of
layout. Hold is not repaired before the clock tree is built, and
the misses are the SRAMs' input hold.
