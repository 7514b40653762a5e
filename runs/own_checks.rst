Own checks of both levels
=========================

``make own-checks`` ran four checks that sign-off does not make: the scan
shift simulation, the four-state reset simulation of the RTL, flat timing of the
top with its four partitions, and the targets beside sign-off. The scan capture
was added later (``scan_capture.rst``). Each ends with a
PASS or FAIL line and fails when its inputs are missing. The first run below is on the
RTL and flow of commit c3a4637, with the placed netlists
``build/hduc_antenna/7_place_detail.v`` and ``build/hduc_top/7_place_detail.v``,
because neither level was routed yet. It took 30 s on 3 threads.

=====================  ======================================================  ======  =====================================================
Check                  Inputs                                                  Result  Figures
=====================  ======================================================  ======  =====================================================
``scan-shift``         placed netlists, the top's with the partition's         PASS    20 top chains (1,370 or 1,371 flops through each
                       netlist linked under ``u_ant0`` to ``u_ant3``                   partition, 674, 672, 670 and 773 in the top) and 4
                                                                                       partition chains; 200 bits each, none wrong
``reset-known``        RTL of both levels                                      PASS    no unknown control output after all resets, after
                                                                                       ``core_rst_n`` alone or after ``ring_rst_n`` alone
``flat-timing``        placed netlists, parasitics estimated from placement,   FAIL    setup +0.648 ns func slow, +2.995 ns shift slow;
                       ideal clocks                                                    hold -0.464 ns slow and -0.198 ns fast, both modes
``targets``            placed netlists and DEFs, sign-off reports              FAIL    no banned cell, floorplan checker passes on both
                                                                                       levels, no IR figure in either report
=====================  ======================================================  ======  =====================================================

The scan chain lengths are traced in the netlist from each ``scan_in`` bit
through buffers and inverter pairs to its ``scan_out`` bit, and they equal the
flow's recorded figures. The simulation starts every flop unknown, shifts a
random pattern at 20 MHz with ``test_mode`` and ``scan_en`` high, and requires
each output to stay unknown for exactly the chain's length and then to repeat the
input of that many cycles before.

The partition's scan shift also passed on netlists written from its clock tree
database (``8_cts``) and its detailed routing database (``10_route_detail``),
outside the project, with the same chain lengths, so the simulation without
delays still shifts exactly one flop a cycle behind a clock tree.

Flat timing fails on hold only, as expected before the clock tree and hold
repair. The worst hold paths are the writes into the table RAM, for example::

    Startpoint: u_regs.table_word_hold[12]$_DFFE_PP_
    Endpoint: u_osc.u_table.u_macro
               -0.464   slack (VIOLATED)

The setup paths also show what the levels' own reports cannot: the worst
asynchronous path runs from the top's reset synchronizer
(``u_core_reset.second``) to ``u_ant0/u_ingress.read_ptr[11]`` with +0.699 ns.
The parasitics are estimated from each level's placed DEF in OpenROAD. The
first run took them from the router's own estimate, which left 2,204 drivers of
the partition and 9,614 of the flat design without wires, among them the reset
and scan enable buffer trees, so reset recovery was timed without wire load. With
OpenROAD's estimate every driver is annotated, and the worst func slow setup slack
moved from +0.639 ns to +0.648 ns (the partition had also been rebuilt in between).
The levels' own placed figures still come from the router's estimate, so their
reset paths are optimistic.

The target check fails because no full sign-off run has written
``ir_drop_pct`` yet (the top's report is from a bench run, and the partition has
none). The IR drop of the two levels must add up to under 2%.

Each check was seen to fail on its committed bad case:

=========================  =======================================  ===========================================================
Target                     Case                                     Result
=========================  =======================================  ===========================================================
``scan-shift-fails``       ``tests/cases/scan_stuck_enable``        chain 2: 103 of 200 bits wrong, 1 output known early; the
                                                                    other chains pass
``reset-known-fails``      ``tests/cases/reset_unknown_valid``      ``UNKNOWN egr_valid = x at 325.5 ns``, 299 samples; ready
                                                                    stays known
``flat-timing-fails``      ``tests/cases/flat_timing_uncertainty``  ``FAIL: func slow setup slack -2.361 ns``
``targets-fails``          ``tests/cases/targets_over_limit``       IR sum 2.050%, one ``sg13g2_mux4_1``, two
                                                                    ``sg13g2_dlygate4sd3_1``, floorplan checker fails
=========================  =======================================  ===========================================================

A second run of ``make own-checks`` took 75 s, once both levels had been routed
and the partition's sign-off run had exported its layout. The scan shift then ran
on ``build/signoff/hduc_antenna/layout/final.v`` and ``build/hduc_top/final.v``
(303,501 instances with fill, top chains of 672, 672, 672 and 802 flops) and
passed. The floorplan checker passed on both final DEFs. Flat timing stayed on the
placed levels, as the top had no extracted parasitics yet (func slow setup
+0.471 ns, hold -0.461 ns slow and -0.197 ns fast), and neither level had an IR
figure.

To try the routed path of the flat timing script before the top has extracted
parasitics, it was run once by hand, outside ``make``, on the partition's signed-off
netlist and extracted SPEF of both corners and on the top's final netlist with
parasitics estimated from its routed DEF, with propagated clocks. Every driver was
annotated, and the results are a preview only:

=========  ===========  ==========  =================================================================
Mode       Corner       Worst       Worst path
=========  ===========  ==========  =================================================================
func       slow setup   -0.005 ns   ``u_ant1/u_seq.running[0]`` to ``u_ant1/u_mixer.sample_i[4]``
func       slow hold    -0.150 ns   ``ing2_symbol`` to ``u_port2.ing_symbol_pin``
func       fast hold    -0.296 ns   ``ing2_symbol`` to ``u_port2.ing_symbol_pin``
shift      slow setup   +4.482 ns
shift      fast hold    -0.296 ns   the same input port paths
=========  ===========  ==========  =================================================================

The first try read the constraints before the parasitics, so the port budgets were
placed on a clock tree without wires, and gave -0.215 ns and -0.334 ns of hold. The
script now reads the parasitics before the constraints and again after them.

Note that the top's constraints place their port budgets at the mean clock
arrival of every register they see. In the flat design that mean includes the
23,961 registers of the partitions, which the top's own sign-off reads through the
abstract. The script prints both means, and in this run they were::

    flat_timing: core_clk mean arrival 2.485 ns over 23961 registers, 2.873 ns over the top's own 2017 (slow)
    flat_timing: core_clk mean arrival 1.198 ns over 23961 registers, 1.515 ns over the top's own 2017 (fast)

The input budgets therefore start 0.39 ns (slow) and 0.32 ns (fast) earlier than
at the top alone, which is about the size of the input hold misses above. Port
paths in flat timing are measured against this earlier reference until the
constraints can leave the partitions' registers out of the mean.

Routed levels
-------------

Once both sign-off runs had exported their layouts and parasitics
(``build/signoff/<level>/layout/final.v`` and ``parasitics/*.spef``), ``make
flat-timing`` switched to them by itself and propagated the clocks. It took 37 s.

=========  ===========  ==========  ==========================================================================
Mode       Corner       Worst       Worst path
=========  ===========  ==========  ==========================================================================
func       slow setup   -0.212 ns   ``u_regs.snapshot_index[2]`` to ``u_regs.snapshot_hold[8]`` (top)
func       slow setup   -0.005 ns   ``u_ant2/u_seq.running[0]`` to ``u_ant2/u_mixer.sample_i[4]`` (partition)
func       slow hold    -0.046 ns   ``ing2_data[23]`` to ``u_port2.ing_data_pin[23]``
func       fast setup   +2.042 ns
func       fast hold    -0.014 ns   ``ing0_data[24]`` to ``u_port0.ing_data_pin[24]``
shift      slow setup   +4.465 ns
shift      slow hold    -0.046 ns   the same input port path
=========  ===========  ==========  ==========================================================================

The partition's own sign-off gave -0.0035 ns on the same partition path, so the
flat figure differs by about 1.5 ps. The top's snapshot path comes from the RTL of
the top's latest run. The clock means behind the port budgets were 2.213 ns over
all registers and 2.423 ns over the top's own at the slow corner (0.964 and
1.022 ns at the fast one), so the input hold misses are within the shift of the
reference described above.

The partition's sign-off report gives ``ir_drop_pct`` 0.098%. The top's run had
not finished, so the summed IR drop is still unchecked and ``make targets``
fails on the missing figure.

Not checked yet: the summed IR drop, which waits for the top's full sign-off
report; capture cycles of scan; scan shift with delays; and the reset check with
traffic, since it drives every control input idle and only the data inputs with
random values. Port paths in flat timing count from the mean arrival of all
registers, partitions included, and so do not match the top's own budgets.

Run on the signed-off layouts
-----------------------------

``make own-checks`` was run again once the top's whole sign-off run had ended (``SIGNOFF OPEN``, on the RTL of
commit ``5b396f5``). Every check passed, in 85 s.

.. code-block:: text

   scan_shift hduc_antenna: PASS
   scan_shift hduc_top: PASS
   reset_known hduc_antenna: PASS
   reset_known hduc_top: PASS
   flat_timing: func  slow setup worst slack    0.099 ns, total negative     0.000 ns
   flat_timing: func  fast hold  worst slack    0.005 ns, total negative     0.000 ns
   flat_timing: shift slow hold  worst slack    0.010 ns, total negative     0.000 ns
   pass: IR drop of the levels adds up to 0.179%
   own-checks: PASS

=================  =============  ==============
Flat timing        Before         After
=================  =============  ==============
func slow setup    -0.212 ns      +0.099 ns
func slow hold     -0.046 ns      +0.010 ns
func fast hold     -0.014 ns      +0.005 ns
summed IR drop     not measured   0.179%
=================  =============  ==============

The top's setup path across the strip was mended by the deeper repair on its global routes
(``runs/signoff_top.rst``), and the flat hold margins at the ingress ports are small (5 ps at the fast corner).
Scan shift with delays and the reset check under traffic were not checked. Capture cycles of scan were checked
later (``scan_capture.rst``).
