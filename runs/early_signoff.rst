Early sign-off of the placed levels
===================================

``signoff run --early`` was run on the detailed placement DEF of each level,
with the sign-off configurations as they stand, and then with a scratch copy of
each configuration that adds what the layout needs. The scratch copies are not
kept.

Partition
---------

With the configuration as it stands the constraints check fails on every port:

.. code-block:: text

   FAIL  sdc          12 of 20 items passed, 36 s
           fail input_delay/func: cfg_addr[0], cfg_addr[1], cfg_addr[2] and 97 more:
           no [[timing.port]] gives input_ns (the SDC has [0, 4.5] ns as written ...)

The partition's port budgets are derived in the flow, not in the locked limits,
so the configuration must list them. With these entries added the run gives
``SIGNOFF PARTIAL`` with lock, exceptions, constrained and sdc passing:

.. code-block:: toml

   [[timing.port]]
   name = ["core_rst_n"]
   modes = ["func"]
   input_ns = [0.0, 3.5]
   driver = "sg13g2_buf_4"
   load_ff = 15

   [[timing.port]]
   name = ["*"]
   modes = ["func"]
   input_ns = [0.0, 4.5]
   output_ns = [0.0, 4.5]
   driver = "sg13g2_buf_4"
   load_ff = 15

   [[timing.port]]
   name = ["*"]
   modes = ["shift"]
   input_ns = [0.0, 10.0]
   output_ns = [0.0, 10.0]
   driver = "sg13g2_buf_4"
   load_ff = 15

Top
---

With the configuration as it stands the layout cannot be read, since no view
of the partition is named:

.. code-block:: text

   error run: openroad exited with 1: [WARNING ODB-0092] error: unknown library
   cell referenced (hduc_antenna) for instance (u_ant0)

With a ``[[macro]]`` entry for ``hduc_antenna`` that names the abstract
(``build/hduc_antenna/abstract/hduc_antenna.lef`` and the three corners'
Liberty files) the run gives ``SIGNOFF PARTIAL`` with all four checks passing.
It notes that the two resets are timed by their ``set_max_delay`` alone, with no
port budget.

=================  =======================  =======================
Level              Configuration as it is   With the added entries
=================  =======================  =======================
hduc_antenna       FAIL (sdc)               PARTIAL, 4 passed
hduc_top           FAIL (layout unread)     PARTIAL, 4 passed
=================  =======================  =======================

The configurations have since taken these entries, and ``make early`` on the
placed DEFs gives ``SIGNOFF PARTIAL`` at both levels, with lock, sdc,
constrained and exceptions passing.

Not run: any check beyond the early ones. The partition's abstract then
carried no GDS, so a whole run of the top could not start. Whole runs of both
levels came later (``signoff_antenna.rst``, ``signoff_top.rst``).
