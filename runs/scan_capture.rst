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
capture edge, and in the unloaded stream, in chain order. Two loads are used:

==============  ==================================  ==============================
Pattern         Flops                               Functional inputs
==============  ==================================  ==============================
alternating     0 and 1 by position in the chain    0
random          pseudo-random                       pseudo-random, held
==============  ==================================  ==============================

The check fails on any wrong bit, on a missing netlist or chain, on a chain whose length differs from the flow's
figures, on a result that it can't read, on a time-out of the simulator, and on a chain whose captured values
are all unknown. Each failing chain gets a line that starts with ``FAIL`` and names its first wrong flop.

Run on the signed-off layouts
-----------------------------

The run used ``build/signoff/hduc_antenna/layout/final.v`` and ``build/signoff/hduc_top/layout/final.v``, the
netlists that the whole sign-off runs exported from the layouts of RTL commit ``5b396f5``. Both levels passed
with no wrong bit. The partition took 16 s and the top 61 s, on 3 threads. ``make own-checks`` with the capture
took 2 min 28 s and passed.

.. code-block:: text

   scan_capture hduc_antenna: simulating 4113 shift cycles and 2 capture cycles, log in /var/cache/hduc/build/checks/capture_hduc_antenna/simulation.log
       chain 0, alternating: 1370 flops, 0 wrong, 911 held by a closed clock gate, 21 unknown
       chain 0, random: 1370 flops, 0 wrong, 934 held by a closed clock gate, 0 unknown
       chain 0: 906 flops clocked in neither capture
   scan_capture hduc_antenna: PASS
   scan_capture hduc_top: PASS

In the tables, held flops are those whose clock gate stayed closed in that capture, and unknown flops those whose
expected value is unknown, which are not compared.

.. list-table:: Partition alone
   :header-rows: 1

   * - Chain
     - Flops
     - Wrong bits
     - Held (alternating, random)
     - Unknown (alternating, random)
     - Clocked in neither capture
   * - 0
     - 1,370
     - 0
     - 911, 934
     - 21, 0
     - 906
   * - 1
     - 1,371
     - 0
     - 533, 508
     - 42, 0
     - 345
   * - 2
     - 1,371
     - 0
     - 451, 453
     - 44, 0
     - 338
   * - 3
     - 1,371
     - 0
     - 592, 688
     - 53, 0
     - 523

.. list-table:: Top with its four partitions
   :header-rows: 1

   * - Chains
     - Flops
     - Wrong bits
     - Held (alternating, random)
     - Unknown (alternating, random)
     - Clocked in neither capture
   * - 0 to 3 (``u_ant0``)
     - 5,483
     - 0
     - 2,487, 3,333
     - 160, 80
     - 2,487
   * - 4 to 7 (``u_ant1``)
     - 5,483
     - 0
     - 2,487, 3,333
     - 160, 21
     - 2,487
   * - 8 to 11 (``u_ant2``)
     - 5,483
     - 0
     - 2,487, 2,112
     - 160, 64
     - 2,112
   * - 12 to 15 (``u_ant3``)
     - 5,483
     - 0
     - 2,487, 2,583
     - 160, 32
     - 2,112
   * - 16
     - 672
     - 0
     - 130, 130
     - 26, 26
     - 130
   * - 17
     - 672
     - 0
     - 81, 81
     - 0, 0
     - 81
   * - 18
     - 672
     - 0
     - 173, 173
     - 6, 6
     - 173
   * - 19 (ring)
     - 802
     - 0
     - 627, 627
     - 0, 0
     - 627

Every unknown value is the read data of an SRAM, taken by its capture flop (``u_engine.new_word``,
``old_word`` and ``coef_word`` in the partition, ``u_osc.stage3_entry`` in the top), because the simulation
starts with the RAMs unwritten.

The flops that neither capture clocks are the weak point of this check. In the partition they are exactly the
2,112 entries of the four ingress FIFOs (16 entries of 33 bits each), whose gates open only on a push, which
needs a valid sample with a mapped tag into a chain that is not full or discarding. In the top they also include
the write FIFO's 256 entry bits, the register images and configuration registers behind their write gates, and
in partitions 0 and 1 another 375 flops of engine chain state and output FIFO entries, whose gates both loads
left closed. Together that is 10,209 of
the 24,750 flops of the top (41%) and 2,112 of the 5,483 of the partition (39%). For these flops the check shows
only that they keep their loaded value, and not that their scan multiplexer selects D in capture. Loads that
open these gates, or a capture with the gates' enables forced high, would cover them. Neither has been tried.

Failing cases
-------------

``make scan-capture-fails`` runs the capture on two hand-written partition netlists of four chains of three
flops, and both fail as they must. In ``tests/cases/scan_enable_tied_high`` the middle flop of chain 1 has its
scan enable tied high, so it shifts correctly and loads its scan input in the capture. The scan shift, run by
hand on the same netlist, passed it.

.. code-block:: text

   FAIL: chain 1, alternating pattern: 1 of 3 flops wrong, the first at chain1_flop1
       chain 1, alternating: 3 flops, 1 wrong, first wrong flop chain1_flop1 (0 loaded, 1 captured, 1 unloaded), 0 held by a closed clock gate, 0 unknown
   FAIL: chain 2, alternating pattern: 1 of 3 flops wrong, the first at chain2_flop1
   scan-capture-fails: the scan capture failed on the enable tied high and on the stuck enable, as it must

The second ``FAIL`` line is the stuck enable of ``tests/cases/scan_stuck_enable``, which the capture finds in
the load (1 loaded wrong).

===========================  ==========  ============
Case                         Scan shift  Scan capture
===========================  ==========  ============
``scan_stuck_enable``        FAIL        FAIL
``scan_enable_tied_high``    PASS        FAIL
===========================  ==========  ============

The random pattern passed chain 1 of the tied-high case, because its loads happened to give the faulty flop's
scan input the value of its data input. The alternating pattern can't do that on this netlist, since the flop
holds its own value and its neighbour always has the opposite one.

The check was also seen to fail, outside ``make``, on a missing netlist, on a simulator command that printed
nothing and on one that printed the result line alone without chain reports, and it reported a time-out as such.

Not checked: the flops that neither capture clocks (above), capture with timing, a capture of one clock alone
(``ring_clk`` always pulses with ``core_clk`` here), and capture with the resets asserted.
