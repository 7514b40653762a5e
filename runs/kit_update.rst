Kit update views and banned cells
=================================

The kit update of the specification (section Kit update) bans six cells and makes the wires heavier:

- banned: ``sg13g2_nor3_1``, ``sg13g2_nor4_1``, ``sg13g2_mux4_1``, ``sg13g2_dlygate4sd1_1``,
  ``sg13g2_dlygate4sd2_1`` and ``sg13g2_dlygate4sd3_1``,
- wire capacitance x1.10 on Metal1 to Metal5 and x1.05 on TopMetal1, resistance unchanged.

``make kit-update`` runs ``scripts/kit_update.tcl`` on the installed kit and writes the updated views into
``build/kit_update/``. Nothing of the kit is copied into the repository. The views are rebuilt when the
content of the script, of a kit file it reads or of the settings in ``kit_update.mk`` changes, and the run
fails when a kit file is missing or empty, a banned cell is not found exactly once in a Liberty file, or a
line of the RC settings or the extraction rules is not understood.

=====================================  ============================================  =====================================
View                                   Made from                                     Change
=====================================  ============================================  =====================================
``sg13g2_stdcell_<corner>.lib``        the platform's standard-cell Liberty of        the six cell groups cut out, the rest
                                       ``slow_1p08V_125C``, ``typ_1p20V_25C`` and     byte for byte the same (84 to 78
                                       ``fast_1p32V_m40C``                            cells)
``setRC.tcl``                          the platform's ``setRC.tcl``, which the flow   capacitance of Metal1 to Metal5 and
                                       sources                                        of both ``set_wire_rc`` averages
                                                                                      x1.10 (the file has no TopMetal1)
``rcx_<corner>.rules``, one a corner   the kit's OpenRCX rules, which sign-off and    every capacitance of a wire on
                                       the flow use for every corner                  Metal1 to Metal5 x1.10, on TopMetal1
                                                                                      x1.05, times the corner's scale
=====================================  ============================================  =====================================

The SRAM Liberty does not change. Sign-off scales the capacitance of the kit's rules by 1.12 at the slow corner
and 0.88 at the fast one, but takes a corner's own rules (``rcx`` under ``[[corner]]``) as they stand. The rules
were at first written identical for all corners, and the first ECO sign-off of the partition then read 314.6 pF
of wire at the slow corner against 320.3 pF before the update, with ``*C_UNIT 1 PF`` in its SPEF. Each corner's
file now carries its scale on top of the layer factors, so a Metal1 to Metal5 wire at the slow corner ends at
1.232 times the kit's nominal value, and the flow and the hand-off views do not scale these rules again.

Extraction rules
----------------

Each table of the rules describes a wire on one routing layer (``Metal N``, numbered from 1 to 7 as the tech
LEF orders Metal1 to TopMetal2) between planes on the layers that its header names. A row holds the spacing to
the next wire on the same layer, the coupling to that wire, the capacitance to the planes and the resistance.
OpenRCX takes a wire's capacitance from its own layer's tables alone, so the script scales the coupling and
plane columns of every table by the factor of the table's own layer, and leaves the spacing, the resistance and
the resistance-only ``RESOVER`` tables as they are. Same-layer coupling therefore scales once by the layer's
factor, and where Metal5 runs under TopMetal1 the Metal5 wire gets 1.10 and the TopMetal1 wire 1.05. The only
non-zero diagonal table (TopMetal1 under TopMetal2) follows TopMetal1. The script scaled 136, 196, 232, 231, 206
and 157 rows on Metal1 to TopMetal1.

Probe extraction
----------------

``make kit-update-probe`` extracts the probe layout ``tests/cases/kit_update_probe`` in OpenROAD
(``extract_parasitics``, then ``write_spef``) once with the kit's rules and once with each corner's updated
rules, and compares the total capacitance of one named net per layer. Each net is a 500 um wire between two
pins on its own layer, with a parallel neighbour one pitch away, and the horizontal and vertical layers cross.
The check fails when a ratio is more than 0.001 from the layer's factor times the corner's scale. The typical
corner gave these figures, and the slow and fast corners 1.10000 times 1.12 and 0.88 (1.23200 and 0.96800 on
Metal1 to Metal5, 1.17600 and 0.92400 on TopMetal1):

=========  ===================  ==========  ==========  =======  ========
Layer      Net                  Kit (fF)    Updated     Ratio    Expected
=========  ===================  ==========  ==========  =======  ========
Metal1     ``probe_metal1``     77.2574     84.9832     1.10000  1.10
Metal2     ``probe_metal2``     78.8848     86.7733     1.10000  1.10
Metal3     ``probe_metal3``     84.8965     93.3864     1.10000  1.10
Metal4     ``probe_metal4``     77.1736     84.8909     1.10000  1.10
Metal5     ``probe_metal5``     84.2072     92.6281     1.10000  1.10
TopMetal1  ``probe_topmetal1``  68.1628     71.5710     1.05000  1.05
=========  ===================  ==========  ==========  =======  ========

The ratios match the factors to five digits, crossings included, so no part of a net's capacitance depends on
the pattern. OpenRCX grounds the capacitance of a crossing on each wire from that wire's own table, which a
scratch layout with a Metal5 wire under a TopMetal1 wire also showed (x1.10 and x1.05). A net that changes layer
mixes the factors of its layers by length, which matters only for a net that reaches TopMetal1, and in this
design no signal does.

The same target reads both ``setRC.tcl`` files back in OpenROAD (``est::layer_capacitance`` and the wire
averages) and fails on a ratio more than 0.001 from the factor:

=========  ================  ================  =======
Layer      Kit (F/m)         Updated (F/m)     Ratio
=========  ================  ================  =======
Metal1     1.000000e-16      1.100000e-16      1.10000
Metal2     1.691210e-10      1.860330e-10      1.10000
Metal3     1.828320e-10      2.011150e-10      1.10000
Metal4     1.664540e-10      1.830990e-10      1.10000
Metal5     8.574310e-11      9.431740e-11      1.10000
signal     1.730720e-10      1.903790e-10      1.10000
clock      1.448120e-10      1.592930e-10      1.10000
=========  ================  ================  =======

``make kit-update-probe-fails`` builds views from swapped factors (``tests/cases/kit_update_swapped_factors``:
1.05 on Metal1 to Metal5, 1.10 on TopMetal1) and passes only when both checks fail on every swapped layer::

    FAIL: Metal1 net probe_metal1 changes by x1.0500 in typ_1p20V_25C.spef, expected x1.1000 within 0.0010
    FAIL: TopMetal1 net probe_topmetal1 changes by x1.1000 in typ_1p20V_25C.spef, expected x1.0500 within 0.0010
    FAIL: signal capacitance changes by x1.0500, expected x1.1000 within 0.0010

Banned cells refused
--------------------

``make kit-update-refuses`` links ``tests/cases/banned_cell/hduc_antenna.v`` (one ``sg13g2_nor3_1`` and one
``sg13g2_dlygate4sd3_1`` among four cells) in OpenROAD with the tech and cell LEF and one Liberty file. With the
kit's typical Liberty every instance has its Liberty cell. With each updated Liberty the link goes on with a
warning, because the LEF still holds the banned cells, and the script then fails on each instance without a
Liberty cell::

    kit_update_link: 78 cells in build/kit_update/sg13g2_stdcell_slow_1p08V_125C.lib
    [WARNING ORD-2011] LEF master sg13g2_nor3_1 has no liberty cell.
    [WARNING ORD-2011] LEF master sg13g2_dlygate4sd3_1 has no liberty cell.
    FAIL: instance u_flags.none has no Liberty cell sg13g2_nor3_1
    FAIL: instance u_hold/first_delay has no Liberty cell sg13g2_dlygate4sd3_1

Note that OpenROAD does not stop on such a netlist by itself. Its sizing and buffering commands only pick cells
that have a Liberty view, so they can't insert a banned cell, but a netlist that names one still links and
simply has no timing through it. The banned-cell check below is what catches one in a final netlist.

Banned cells in the signed-off netlists
---------------------------------------

``make banned-cells NETLISTS="..."`` runs ``scripts/check_banned_cells.tcl``, which reads every statement of
each Verilog netlist, lists the instances of cells that no given netlist defines as a module, and fails (lines
starting ``FAIL``) on each banned instance with its module, and on a netlist that is missing, empty or holds no
cell instance. Without ``NETLISTS`` it reads the netlists of the whole sign-off runs of both levels.

=============================================  ===============  =======  ============
Netlist                                        Cell instances   Masters  Banned cells
=============================================  ===============  =======  ============
``build/signoff/hduc_antenna/layout/final.v``  36,693           52       none
``build/signoff/hduc_top/layout/final.v``      20,473           52       none
``build/hduc_antenna/final.v``                 146,202          54       none
``build/hduc_top/final.v``                     156,525          54       none
=============================================  ===============  =======  ============

The two sign-off netlists took 3.3 s in one run, and the flow's two final netlists 6.4 s. The flow's netlists
also hold the fill cells (``sg13g2_fill_1`` and ``sg13g2_fill_2``), which the sign-off export leaves out, and the
top's count leaves out its four partition instances, since the partition's netlist defines that module. Both
levels keep the six cells in their don't-use list (``flow/hduc_antenna.tcl`` and ``flow/hduc_top.tcl``) for
synthesis and every layout stage, so the kit update's ECO has no banned cell to replace, and its work is the
heavier wires alone. The nearest cells that the design does use are ``sg13g2_nor3_2`` (3 in the partition, 5 in
the top) and ``sg13g2_mux2_1``.

``make banned-cells-fails`` runs the check on the four inputs of ``tests/cases/banned_cell`` and passes only
when each fails with the expected line::

    FAIL: tests/cases/banned_cell/empty.v is empty
    FAIL: tests/cases/banned_cell/missing.v is missing
    FAIL: tests/cases/banned_cell/hduc_antenna.v: instance \u_flags.none in module hduc_antenna is the banned cell sg13g2_nor3_1
    FAIL: tests/cases/banned_cell/hduc_antenna.v: instance first_delay in module hduc_hold is the banned cell sg13g2_dlygate4sd3_1
    FAIL: tests/cases/banned_cell/no_cells.v holds no cell instances

Run times
---------

=============================  ======  ======
Target                         Result  Time
=============================  ======  ======
``kit-update``                 pass    0.6 s
``kit-update-probe``           pass    1.5 s
``kit-update-probe-fails``     pass    1.4 s
``kit-update-refuses``         pass    1.5 s
``banned-cells``               pass    3.3 s
``banned-cells-fails``         pass    0.1 s
=============================  ======  ======

Not checked
-----------

The updated views had not been through sign-off in this run, and the ECO that uses them was not built, so no
timing figure of the updated kit existed then. The signed-off layouts were not extracted with the updated rules.
The ECO and its sign-off came later (``kit_update_eco.rst``). The Liberty
copies were compared once with a separate script that cut the same cell groups line by line, which gave
byte-identical files, and that comparison is not part of a make target. The banned-cell check stops on a
parameterized instance or on an escaped name that holds a semicolon, since it can't read either, and no
netlist of the design has one.
