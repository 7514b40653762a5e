Resized cell moved by the top's ECO
===================================

The kit-update ECO must keep the signed-off layout's placement, and its sign-off configuration checks that with
``keep = [..., "placement", ...]`` in its ``[frozen]`` table. The top's ECO sign-off in the clean-checkout run
of commit ``e5f0947`` failed that item:

.. code-block:: text

   FAIL  frozen       6 of 7 items passed, 181 s
           fail placement: 1 changes: fanout13038 (was 1641.12 1508.22 R0, is 1644.48 1508.22 R0)

Cause
-----

``flow/eco.tcl`` lets the repair resize standing cells, and locks only the cells whose master did not change
before legalization. On the new top layout, the electrical and setup repair resized two buffers
(``fanout13038`` and ``load_slew15674`` to ``sg13g2_buf_2``), the first time an ECO of this design resized
anything. The larger ``fanout13038`` overlapped its neighbour, and legalization moved it 3.36 um east. Release
1.0.1's ECO added hold buffers only, so the rule had not been met before. The partition's ECO resized nothing and
passed.

Fix
---

Commit ``ac58976`` marks every standing cell as not to be touched during the repair of the kit-update ECO stage
(``12_eco``), so that the repair can only add buffers, and clears the mark afterwards. The last repair stage of the
signed-off flow (``12_repair``) runs the same script and keeps its sizing. The ECO stage alone was run again on
the same inputs:

.. list-table::
   :header-rows: 1

   * - ECO stage figure
     - Top, ``e5f0947``
     - Top, ``ac58976``
     - Partition, ``e5f0947``
     - Partition, ``ac58976``
   * - Cells added, resized, moved
     - 19, 2, 0
     - 19, 0, 0
     - 18, 0, 0
     - 18, 0, 0
   * - Setup and hold slack, the flow's timing
     - +0.424, +0.094 ns
     - +0.404, +0.094 ns
     - +0.757, +0.096 ns
     - +0.757, +0.095 ns
   * - Nets rerouted, router markers
     - 41, 0
     - 38, 0
     - 36, 0
     - 36, 0

The partition's ECO layout also differs from the signed-off one, in the place of its added buffers and fill,
although it resized nothing before, because the repair's choices change with the marks. Both ECO layouts were
therefore signed off again. The top's ECO stage above started from the partition abstract of ``e5f0947``.

Sign-off of the fix
-------------------

The clean-checkout ``make signoff`` of commit ``5072221`` (``runs/release_1_0_2.rst``) built both ECO layouts
with the fix. Its ECO stages:

.. code-block:: text

   hduc_antenna  12_eco: 18 added, 0 resized, 0 moved, 0 removed, 36 nets rerouted, 0 router markers,
                 setup +0.757 ns, hold +0.095 ns (the flow's timing)
   hduc_top      12_eco: 16 added, 0 resized, 0 moved, 0 removed, 32 nets rerouted, 0 router markers,
                 setup +0.430 ns, hold +0.095 ns (the flow's timing)

The top's ECO sign-off in that run failed only on the pending row of this failure, under which nothing failed any
more. With the row removed (commit ``41f7a33``) it gave:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 183 s
   SIGNOFF PASS hduc_top_eco: 31 passed; not applicable: rebuilt, faults, record

and the partition's ECO gave ``SIGNOFF PASS hduc_antenna_eco: 30 passed``. Sign-off reads setup +0.461 ns and
hold +0.131 ns at the top after the ECO.
