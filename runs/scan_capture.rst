Scan capture of both levels
===========================

The scan capture simulation (``make scan-capture``) runs on the newest netlist of each level, the partition alone
and the top with the partition's netlist linked under ``u_ant0`` to ``u_ant3``. It traces every chain as the scan
shift does, loads each chain by shifting with ``scan_en`` high, lowers ``scan_en`` for exactly one clock cycle and
then raises it again and unloads. During the capture ``test_mode`` and both resets stay high, and every functional
input is held at a known value. Both clocks run from one source, as in the shift, so the ring chain (bit 19)
captures in the same cycle as the core chains.

The expected value of each flop is its D pin, read in the simulation 1 ns before the capture edge. A flop whose
clock pin stays low through that edge, because its clock gate's functional enable is low, must instead keep the
value that it was loaded with. The simulation checks every flop three times: after the load, right after the
capture edge, and in the unloaded stream, in chain order. Four loads are used:

==================================  ==================================  ============================  ==================
Pattern                             Flops                               Functional inputs             Clock gates
==================================  ==================================  ============================  ==================
alternating                         0 and 1 by position in the chain    0                             functional enable
random                              pseudo-random                       pseudo-random, held           functional enable
alternating, gates forced open      0 and 1 by position in the chain    0                             forced open
random, gates forced open           pseudo-random, new values           pseudo-random, new values     forced open
==================================  ==================================  ============================  ==================

In the last two captures the testbench forces the ``GATE`` pin of every clock gate (``sg13g2_slgcp_1``, and
``sg13g2_lgcp_1`` if a netlist has one) to 1 when ``scan_en`` falls, while the clock is low and the gate's latch is
transparent. It releases the pins 5 ns after the capture edge, while the latch is closed, and ``scan_en`` holds the
gates open again from the falling edge on. Every flop behind a gate is then clocked, so its scan multiplexer must
select D. The first two captures still show that a closed gate keeps its flops' values.

A flop counts as compared when a capture clocks it with a known D. The check fails on any flop that no capture
compares, unless its D pin is driven by an SRAM output, directly or through buffers. Such a flop is listed
separately and does not fail the check, because the RAMs start unwritten and their capture flops can see unknown
read data in every capture.

The check also fails on any wrong bit, on a missing netlist or chain, on a chain whose length differs from the
flow's figures, on a result that it can't read, on a time-out of the simulator, and on a chain whose captured
values are all unknown. Each failing chain gets a line that starts with ``FAIL`` and names its first wrong flop.

Run on the signed-off layouts
-----------------------------

The run used ``build/signoff/hduc_antenna/layout/final.v`` and ``build/signoff/hduc_top/layout/final.v``, the
netlists that the whole sign-off runs exported from the layouts of RTL commit ``5b396f5``. Both levels passed
with no wrong bit in any of the four captures, so no chain has a first wrong flop. Every flop of both levels was
compared with its D pin in at least one capture, the RAMs' capture flops included. ``make scan-capture`` took
159 s on 3 threads (the partition about 20 s, the top about 2 min 5 s), and ``make own-checks`` with it took
3 min 41 s and passed. Note that the top's netlist predates the ring node change of commit ``8e2d766``, so this
capture did not run on a layout of the top's current RTL. The clean-checkout run of commit ``e1017a8`` ran it on
one, and both levels passed (``signoff_clean_checkout.rst``).

.. code-block:: text

   scan_capture hduc_antenna: 9 clock gates to force open
       chain 3, alternating, gates forced open: 1371 flops, 1339 compared with D, 0 wrong, 0 held by a closed clock gate, 32 unknown
       chain 3: 1371 flops, 1371 compared with D in some capture, 0 never compared (0 SRAM read data, 0 never clocked)
   scan_capture hduc_antenna: 5483 of 5483 flops compared with D, 0 never compared, 0 of them SRAM read data
   scan_capture hduc_antenna: PASS
   scan_capture hduc_top: 40 clock gates to force open
   scan_capture hduc_top: 24750 of 24750 flops compared with D, 0 never compared, 0 of them SRAM read data
   scan_capture hduc_top: PASS

In the tables, held flops are those whose clock gate stayed closed in a functional capture, and the forced
captures give the flops compared with D. The forced captures held no flop.

.. list-table:: Partition alone
   :header-rows: 1

   * - Chain
     - Flops
     - Wrong bits
     - Held (alternating, random)
     - Compared with gates forced open (alternating, random)
     - Never compared
   * - 0
     - 1,370
     - 0
     - 911, 934
     - 1,370, 1,370
     - 0
   * - 1
     - 1,371
     - 0
     - 533, 508
     - 1,371, 1,371
     - 0
   * - 2
     - 1,371
     - 0
     - 451, 453
     - 1,371, 1,371
     - 0
   * - 3
     - 1,371
     - 0
     - 592, 688
     - 1,339, 1,355
     - 0

.. list-table:: Top with its four partitions
   :header-rows: 1

   * - Chains
     - Flops
     - Wrong bits
     - Held (alternating, random)
     - Compared with gates forced open (alternating, random)
     - Never compared
   * - 0 to 3 (``u_ant0``)
     - 5,483
     - 0
     - 2,487, 3,333
     - 5,466, 5,483
     - 0
   * - 4 to 7 (``u_ant1``)
     - 5,483
     - 0
     - 2,487, 3,333
     - 5,483, 5,451
     - 0
   * - 8 to 11 (``u_ant2``)
     - 5,483
     - 0
     - 2,487, 2,112
     - 5,465, 5,483
     - 0
   * - 12 to 15 (``u_ant3``)
     - 5,483
     - 0
     - 2,487, 2,583
     - 5,451, 5,483
     - 0
   * - 16
     - 672
     - 0
     - 130, 130
     - 672, 672
     - 0
   * - 17
     - 672
     - 0
     - 81, 81
     - 672, 672
     - 0
   * - 18
     - 672
     - 0
     - 173, 173
     - 672, 672
     - 0
   * - 19 (ring)
     - 802
     - 0
     - 627, 627
     - 802, 802
     - 0

The flops that a forced capture did not compare all load SRAM read data that was unknown in that capture. A
second run by hand, with a testbench that also listed each unknown flop, gave these groups:

=============  ==============================================  ==============================================
Level          Alternating, gates forced open                  Random, gates forced open
=============  ==============================================  ==============================================
partition      ``u_engine.coef_word`` (32)                     ``u_engine.coef_word`` (16)
top            ``coef_word`` of ``u_ant0`` (17), ``u_ant2``    ``coef_word`` of ``u_ant1`` (32)
               (16) and ``u_ant3`` (32), ``old_word`` of
               ``u_ant2`` (2)
=============  ==============================================  ==============================================

The functional captures leave more of them unknown. In the alternating pattern that is every capture flop of the
partition's three RAMs (``u_engine.new_word``, ``old_word`` and ``coef_word``, 160 a partition) and of the top's
sine table (``u_osc.stage3_entry``, 32). Each of these flops saw a known read word in some other capture, so none
needed the SRAM exception on these netlists.

===============================================  ================  ================  ================  ================
Figure                                           Partition before  Partition after   Top before        Top after
===============================================  ================  ================  ================  ================
Flops clocked in no capture                      2,112 (39%)       0                 10,209 (41%)      0
Flops never compared with D                      not counted       0                 not counted       0
Run time on 3 threads                            16 s              about 20 s        61 s              about 2 min 5 s
===============================================  ================  ================  ================  ================

Before, the flops behind gates that no load opens (the ingress FIFO entries of the partition, and in the top also
the write FIFO, the register images, the configuration registers and some engine and output FIFO flops) were only
seen to keep their loaded value. Now each of them has loaded its D pin at least once.

To see that the forced captures find a fault in the real design, a copy of the signed-off partition netlist was
made by hand, outside ``make``, with the scan enable of ``u_ingress.g_store[2].u_store.entry[5][7]`` (an ingress
FIFO entry behind its gate) tied to a tie-high net. The capture with two loads, run from the script of commit
``f1b36ea``, passed it. The new check failed it in the alternating pattern with gates forced open:

.. code-block:: text

   FAIL: chain 3, alternating pattern with gates forced open: 1 of 1371 flops wrong, the first at u_ingress.g_store\[2\].u_store.entry\[5\]\[7\]$_DFFE_PP_

Failing cases
-------------

``make scan-capture-fails`` runs the capture on four hand-written partition netlists of four chains of three
flops, and every one fails as it must.

``tests/cases/scan_enable_tied_high``
   The middle flop of chain 1 has its scan enable tied high, so it shifts correctly and loads its scan input in
   the capture. The check fails on chain 1 at ``chain1_flop1`` in both alternating patterns.

``tests/cases/scan_stuck_enable``
   The middle flop of chain 2 has its scan enable tied low. The check finds it in the load (1 loaded wrong).

``tests/cases/scan_gated_enable_tied_high``
   The flops of chain 3 are clocked through a clock gate whose functional enable is tied low, and the middle one
   has its scan enable tied high. Only the forced captures clock it.

``tests/cases/scan_capture_unknown_data``
   The first flop of chain 0 loads a bit of an SRAM that is never enabled, and the middle flop of chain 2 loads a
   flop outside every chain with no reset, so both see an unknown D in every capture. The check lists the first
   as SRAM read data and fails on the second.

.. code-block:: text

   FAIL: chain 1, alternating pattern: 1 of 3 flops wrong, the first at chain1_flop1
   FAIL: chain 1, alternating pattern with gates forced open: 1 of 3 flops wrong, the first at chain1_flop1
   FAIL: chain 2, alternating pattern: 1 of 3 flops wrong, the first at chain2_flop1
   FAIL: chain 2, alternating pattern with gates forced open: 1 of 3 flops wrong, the first at chain2_flop1
       chain 3, alternating: 3 flops, 0 compared with D, 0 wrong, 3 held by a closed clock gate, 0 unknown
   FAIL: chain 3, alternating pattern with gates forced open: 1 of 3 flops wrong, the first at chain3_flop1
   FAIL: chain 3, random pattern with gates forced open: 1 of 3 flops wrong, the first at chain3_flop1
   FAIL: chain 2: 1 of 3 flops never compared with D and not SRAM read data, the first at chain2_flop1
       SRAM read data never compared: chain0_flop0 (1 flops)
   scan-capture-fails: the scan capture failed on both scan enables tied high, on the stuck enable and on the flop never compared, as it must

The two new cases were also run by hand through the scan shift and through the capture with two loads of commit
``f1b36ea``, and both passed them:

=================================  ==========  ==========================  ============================
Case                               Scan shift  Capture with two loads      Capture with forced gates
=================================  ==========  ==========================  ============================
``scan_stuck_enable``              FAIL        FAIL                        FAIL
``scan_enable_tied_high``          PASS        FAIL                        FAIL
``scan_gated_enable_tied_high``    PASS        PASS                        FAIL
``scan_capture_unknown_data``      PASS        PASS                        FAIL
=================================  ==========  ==========================  ============================

The random patterns passed chain 1 of ``scan_enable_tied_high``, because their loads happened to give the faulty
flop's scan input the value of its data input. The alternating patterns can't do that on these netlists, since
the flop holds its own value and its neighbour always has the opposite one.

The check was also seen to fail, outside ``make``, on a missing netlist, on a simulator command that printed
nothing and on one that printed the result line alone without chain reports, and it reported a time-out as such.

Not checked: capture with timing, a capture of one clock alone (``ring_clk`` always pulses with ``core_clk``
here), and capture with the resets asserted. The forced captures bypass each gate's functional enable, so the
logic that drives ``GATE`` is checked only where a functional capture happens to open the gate, and otherwise is
left to the testbench and the equivalence proof.
