Placement checks on bad inputs
==============================

The global placement stage of each level ends with ``flow/checks.tcl``, and every
stage reads the constraints through queries that stop when they match nothing.
CI runs this stage for the partition, so each of its four checks was run once on
a bad input to see it fail. Each case copied ``flow/`` and ``constraints/`` to a
scratch folder, made one change there, and ran the global placement stage from
the partition's grid database. Nothing of the cases is kept in the project.

=======================  ==========================================  ====================================================
Case                     Change                                      Result
=======================  ==========================================  ====================================================
Unmatched constraint     a false path from ``no_such_port``          ``get_ports no_such_port matches nothing``, exit 1
Unconstrained endpoint   output delays of the partition removed      ``CHECK FAIL: unconstrained endpoints``, exit 1
Illegal macro            coefficient RAM turned to R90               ``CHECK FAIL: ... u_coef.u_macro is turned to R90``
                                                                     and ``lies outside the core``, exit 1
Open supply              VDD of three cells disconnected             ``CHECK FAIL: 3 supply pins are on no net``, exit 1
=======================  ==========================================  ====================================================

The supply check also runs ``check_power_grid`` on both nets. Before legalization
the cells stand off the rails, and the full check then failed on every cell, so
global placement checks the grid alone (``-floorplanning``) and detailed
placement checks it with the cells. A grid whose Metal5 straps missed the SRAMs'
array supply pins failed the check after ``pdngen`` in the same way, with the
array pins of state RAM new cut off from VDD, which set the strap offset of 8 um
on a pitch of 20 um.

The floorplan checker (``scripts/check_floorplan.tcl``) fails on the committed
case ``tests/cases/floorplan_rotated_ram`` with nine faults, among them
``u_coef.u_macro is rotated by 90 degrees (R90)``; ``make check-floorplan-fails``
shows it, and CI runs that target.

Not tried: a macro off the manufacturing grid, one that overlaps another and one
that is not fixed, which the macro check also names.
