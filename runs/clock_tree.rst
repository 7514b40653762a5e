Clock tree of the partition and the early SRAM branch
====================================================

The SRAM inputs need 0.85 to 1.1 ns of hold at the slow corner (design review
DR9). The clock tree stage (``flow/cts.tcl``) therefore takes the three SRAM
clock pins off the net before the register tree is built, and hangs each SRAM
afterwards on a branch of its own. The branch starts at the tree buffer nearest
the SRAM whose output leads the registers' mean arrival by at least the lead set
in ``flow/hduc_antenna.tcl``, and one ``sg13g2_buf_4`` beside the SRAM clock pin
drives that pin alone. The remaining hold is repaired with buffers, since the
delay gates are in the don't-use list.

Tree
----

The tree was built with clusters of at most 8 sinks, because the kit's fanout
limit of 8 holds on clock nets too. A first try with a skew bound of 0.15 ns and 100 um
between buffers gave a tree 25 to 32 levels deep and 2.2 ns of latency, so both
settings were dropped:

.. code-block:: text

   Created 918 clock buffers.
   Path depth 8 - 9
   Latency 1609.4 - 1697.5 ps, skew 88.1 ps, largest slew at a register 103.1 ps

Lead of the branch
------------------

With a lead of 0.5 ns the branch buffer and its wire took back most of it, and
the SRAMs were clocked only 0.22 to 0.33 ns before the registers (mean
arrival 1.652 ns at the slow corner). A lead of 0.8 ns moves the branch one or
two levels up the tree.

=====================================  =================  =================
Slow corner, functional mode           Lead set 0.5 ns    Lead set 0.8 ns
=====================================  =================  =================
Registers' mean clock arrival          1.652 ns           1.652 ns
Coefficient RAM clock arrival          1.337 ns           0.592 ns
State RAM new clock arrival            1.320 ns           0.772 ns
State RAM old clock arrival            1.431 ns           1.069 ns
Hold buffers added                     315                145
Worst hold before repair               -0.181 ns          not recorded
Setup WNS after repair                 not recorded       0.535 ns
=====================================  =================  =================

After repair with a hold margin of 0.08 ns, every SRAM input meets hold at both
corners (``build/hduc_antenna/8_cts.sram_hold_slow`` and ``_fast``). The worst
are the data inputs of state RAM old, which is the furthest from the clock pin:

.. code-block:: text

   slow  u_engine.u_state_old.u_macro/A_DIN[52]   1.96   2.24   0.28 (MET)
   fast  u_engine.u_state_old.u_macro/A_DIN[52]   0.85   0.98   0.12 (MET)

The early clock also shortens the SRAM read path to its capture flop by the same
amount, and costs the write and address paths into the SRAMs that much setup,
which they have to spare. The design review asked for 1,200 hold buffers or
so without the branch. The 145 in the table cover the whole partition, since
the run does not count the SRAM inputs apart.

The first sign-off run of the routed partition (``signoff_antenna.rst``) timed
381 SRAM input pins, and every one met hold with extracted wires:

======================  ================================  ========
Corner                  Worst SRAM input                  Slack
======================  ================================  ========
slow_1p08V_125C         ``u_state_old/A_DIN[52]``         0.247 ns
fast_1p32V_m40C         ``u_state_old/A_DIN[52]``         0.077 ns
======================  ================================  ========
