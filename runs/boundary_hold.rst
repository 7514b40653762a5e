=====================================
Hold across the hierarchy (class 4)
=====================================

The project's flat timing check (``scripts/flat_timing.tcl``, both signed-off netlists linked, each partition's
SPEF read under its instance) gave +0.005 ns of hold at the fast corner on the layouts of commit ``5b396f5``.

Cause
=====

The worst flat hold paths then were input port paths of the top (``ing0_data[24]`` to
``u_port0.ing_data_pin[24]``), not paths between the top and a partition. The top's constraints place their port
budgets at the mean clock arrival of the registers that they see. In flat timing that mean includes the
partitions' 21,944 registers, which sit earlier on the tree than the top's own, so the flat run starts the input
budgets earlier than the top's own sign-off does (0.39 ns at the slow corner, 0.32 ns at the fast one on that
build). The margins that remained on the true boundary paths came from the partition's timing views and the top's
hold repair, which both used the flow's lighter extraction.

Fix
===

The partition's timing views are written from sign-off's extraction, one corner to a session
(``flow/abstract.tcl``), and the top's hold is repaired on the extracted wires with a 0.05 ns margin in its last
repair stage. The flat check itself is unchanged.

After
=====

``make own-checks`` in the clean-checkout run of commit ``e1017a8``:

.. code-block:: text

   flat_timing: core_clk mean arrival 0.986 ns over 23961 registers, 1.033 ns over the top's own 2017 (fast)
   flat_timing: func  fast hold  worst slack    0.072 ns, total negative     0.000 ns
   flat_timing: shift fast hold  worst slack    0.072 ns, total negative     0.000 ns

The worst flat hold is now an output port path (``u_port0.egr_data_pin[25]`` to ``egr0_data[25]``, +0.072 ns),
where the top's own sign-off reads +0.118 ns; the difference is the port reference above (0.047 ns at the fast
corner on this build). A one-off query of the same flat design, outside make, for the worst hold path through any
partition pin gave:

.. code-block:: text

   BOUNDARY func fast 0.137 scan_in[0] -> u_ant0/ing_data_r[20]$_DFF_P_/SCD
   BOUNDARY func fast 0.621 u_core_reset.second$_DFF_PN0_/Q -> u_ant1/u_ingress.dropped$_DFF_PN0_/RESET_B

==========================================  ===========  ===========
Figure                                      Before       After
==========================================  ===========  ===========
Flat hold, func, fast corner                +0.005 ns    +0.072 ns
Flat hold, worst path through a partition   not read     +0.137 ns
Flat setup, func, slow corner               +0.099 ns    +0.545 ns
==========================================  ===========  ===========

Not checked: flat timing of the ECO build (the check then read only the kit's Liberty), and flat timing of the
partition paths in ``shift`` mode beyond the worst slack above. ``make flat-timing-eco`` has since timed the ECO
build with the kit update's cell Liberty (``kit_update_eco.rst``).
