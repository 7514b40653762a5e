Port buffers and the shift-mode reset bound
===========================================

Sign-off's electrical check asks for a buffer or pad at each port that switches
(``signoff help timing``, electrical). The flow had none: every registered port
drove its flop straight from the pin. The global placement stage now runs
``buffer_ports`` after the scan chains are stitched, so that the moved scan
outputs get their buffers too, and places the new cells incrementally. Clock
ports and the ports under case analysis (``test_mode``, ``scan_en``) get none.

.. code-block:: text

   [INFO RSZ-0027] Inserted 100 sg13g2_buf_1 input buffers.
   [INFO RSZ-0028] Inserted 61 sg13g2_buf_1 output buffers.

With the buffers in, the top's shift-mode timing missed on the ring reset:

.. code-block:: text

   u_ring_node.read_word[2]$_DFFE_PP0P_/RESET_B (sg13g2_sdfrbpq_1)   16.65   16.76   -0.11 (VIOLATED)

In shift mode the reset synchronizers are bypassed and each reset pin reaches
every register of its domain through the test multiplexer. The bound of the pin
budget plus 7 ns left that tree 7 ns, which it missed by 0.11 ns once the pin
drove a small buffer. Shift runs at 50 ns, so the bound there is now the pin
budget plus 20 ns; the functional bound is unchanged.

Results (RTL of commit 288ee03, slow corner, ideal clocks):

==============================  ============  ============  =========================
Figure                          No buffers    Buffers       Buffers, 20 ns shift bound
==============================  ============  ============  =========================
hduc_antenna setup WNS (func)   0.828 ns      1.000 ns      1.000 ns
hduc_top setup WNS (func)       0.387 ns      0.723 ns      0.723 ns
hduc_top setup WNS (shift)      1.569 ns      -0.106 ns     2.979 ns
==============================  ============  ============  =========================

The functional slack rose at both levels, as the port buffers decouple the pin
loads from the port flops and the placer saw new nets; that gain was not
examined further. The equivalence proof of the partition still passed.

One proof in between ended without an answer, finding the two designs apart
only from some power-up state: the RTL in the work tree had changed between the
stamp check and the proof, so the reference and the netlist came from different
RTL. The next run, on one RTL, passed. CI builds from a fresh checkout and cannot
meet this.
