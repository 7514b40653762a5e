==================================
Top setup margin (class 3)
==================================

The top's whole sign-off on the layouts of commit ``5b396f5`` passed setup with +0.099 ns at the slow corner in
``func``, and that figure had moved by 0.3 ns between rebuilds of the same RTL. The kit update adds 10% to the
capacitance of every signal wire, and the top's nets are the longest of the design.

Worst paths before
==================

On the old top the failing and near-failing paths were of three kinds:

- the register snapshot mux (``u_regs.snapshot_index`` to ``u_regs.snapshot_hold``), which selects one of the
  register images across the strip, and whose last gate drove a wire of 0.19 pF with 2.4 ns of slew;
- the scheduler's fade registers (``u_sched.fade_q``), fed from the handover words;
- the oscillator broadcast, from ``u_osc.out_value`` to the ``osc_value`` inputs of all four partitions.

The global routes had estimated the snapshot mux's long net lighter than extraction gave it, so repair aimed at
the global routes had not buffered it, and the 0.8 ns blanket margin of the old flow only hid that.

Fix
===

The port registers already sit under their north pins (``runs/port_buffers.rst``). The fixes are the flow's
changes recorded in ``flow_prediction.rst``: estimates with sign-off's corner scaling, repair aimed 0.3 ns past
zero on the global routes, and the last repair stage ``12_repair`` on the extracted layout, which buffers the nets
that the estimate missed. In the clean-checkout run (``signoff_clean_checkout.rst``) that stage added 191 cells at
the top (hold buffers to its 0.05 ns margin, and buffers on long nets) and left setup at +0.616 ns in the flow.

After
=====

Whole sign-off of the top, clean-checkout run of commit ``e1017a8``:

.. code-block:: text

   setup/func/slow_1p08V_125C 0.6946 ns (at least 0), u_regs.snapshot_index[2]$_DFFE_PP0P_/Q to u_regs.snapshot_hold[2]$_DFFE_PP0P_/D
   hold/func/fast_1p32V_m40C 0.099642 ns (at least 0), ring_in_valid to u_ring_node.in_valid$_DFF_PP0_/D

=============================================  ===============  =================
Figure                                         Before           After
=============================================  ===============  =================
Setup, func, slow corner (sign-off)            +0.099 ns        +0.695 ns
Hold, fast corner (sign-off)                   +0.051 ns        +0.100 ns
Oscillator broadcast to the partitions (flow)  not read         +1.288 ns
=============================================  ===============  =================

Expected use by the kit update
==============================

The snapshot mux and the oscillator broadcast are the die-wide nets. At the flow's timing of the ECO's start,
with the updated views, the snapshot mux lost 0.35 ns (+0.65 to +0.30 ns) and the oscillator broadcast 0.35 ns
(+1.288 to +0.935 ns, read on the repaired and the ECO databases with sign-off's extraction). That is about half
of the top's margin, and the ECO had no setup path to repair (``kit_update_eco.rst``).
