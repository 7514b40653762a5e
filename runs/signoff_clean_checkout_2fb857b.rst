===========================================================
Clean-checkout sign-off of commit 2fb857b, with the ECO
===========================================================

A clean clone of commit ``2fb857b`` with ``build/`` empty ran ``make eco`` (4 minutes: both levels from RTL to
GDS, the kit update, the ECO of both levels and their views) and then ``make signoff SIGNOFF_FLAGS=--record``
(114 minutes), which ran the four sign-offs one after the other, ``make own-checks`` and ``make
own-checks-eco``. The run's figures are in ``signoff.csv``. ``make`` alone gives the same result, since ``make
signoff`` builds what it needs; the first ``make eco`` is the one that found the missing dependency fixed in
``2fb857b``.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS hduc_antenna: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hduc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   own-checks: PASS
   SIGNOFF PASS hduc_antenna_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS hduc_top_eco: 31 passed; not applicable: rebuilt, faults, record
   check_banned_cells: PASS, none of sg13g2_nor3_1, sg13g2_nor4_1, sg13g2_mux4_1, sg13g2_dlygate4sd1_1, sg13g2_dlygate4sd2_1, sg13g2_dlygate4sd3_1 is instantiated
   scan_shift hduc_antenna: PASS
   scan_shift hduc_top: PASS
   flat_timing: PASS

The DEFs of both levels before and after the ECO are identical by SHA-256 to those of the build of
``signoff_clean_checkout.rst`` and ``kit_update_eco.rst``, and every recorded figure before the ECO equals that
run's. The figures after the ECO are those of ``kit_update_eco.rst``.

============================  =================  =================  =================  =================
Figure                        hduc_antenna       hduc_top           hduc_antenna_eco   hduc_top_eco
============================  =================  =================  =================  =================
Setup slack, worst item       +0.619 ns          +0.695 ns          +0.536 ns          +0.380 ns
Hold slack                    +0.094 ns          +0.100 ns          +0.095 ns          +0.098 ns
Power at the workload         30.4 mW            142.6 mW           30.8 mW            142.8 mW
Flat timing, setup / hold     +0.545 / +0.072 ns (both levels)      +0.381 / +0.067 ns (both levels)
============================  =================  =================  =================  =================

Not run in this checkout during this sign-off: ``make handoff`` (run on the build of
``signoff_clean_checkout.rst``), the failing cases of the own checks (they run in CI), and the release
(``make release``). ``make handoff-eco`` and the release ran afterwards in the same checkout
(``runs/release_1_0.rst``).
