=====================================
Release 1.0.2 candidate, not released
=====================================

The candidate for release 1.0.2 was built from a clean checkout of commit ``e5f0947`` with ``build/`` empty: ``make
signoff SIGNOFF_FLAGS=--record THREADS=8``, from 01:26 UTC. It ended at the top's ECO sign-off, which failed one
item, so the ECO's own checks and ``make release`` did not run and the release was not made. Compared with release
1.0.1 (commit ``21ad907``), the bench has six more runs, for the interface outcomes that no run exercised, and the
partition's RTL has one fix, found by one of them (``runs/ingress_late_sample.rst``). The layout scripts are
unchanged, so both levels were built again from the new netlists.

Two earlier attempts from clean checkouts were stopped. The first, of commit ``d942777``, failed the partition's
``design`` check, because the ``coef_bank`` run read the partition's configuration strobes by hierarchical name.
The run now finds the write from the ring_clk edge that samples its header at ``ring_in``. The second, of
``eda844f``, spent over 30 minutes compiling the bench, because a forked process in that run made the simulator
keep the bench as a class of its own, with one very long function that the compiler took that long over. An always
block does the same work now, and the bench check takes 138 s again.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS hduc_antenna: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hduc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   own-checks: scan_shift, scan_capture, reset_known (both levels), flat_timing, check_targets: PASS
   SIGNOFF PASS hduc_antenna_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF FAIL hduc_top_eco (not signed off): 30 passed; failed: frozen; not applicable: rebuilt, faults, record

The top's ECO sign-off ran the kit's extra DRC rules with the main deck, 7,485 s in its DRC check, and found
nothing. ``runs/signoff.csv`` was renewed by ``--record`` from all four runs, the top ECO's row from the failing
run. The failing item is the frozen placement of the top's ECO: its repair resized a buffer, and legalization moved
it 3.36 um (``runs/eco_frozen_resize.rst``). Commit ``ac58976`` keeps every standing cell's size in the ECO. The
ECO stage alone then adds buffers only, but it changes both ECO layouts, and neither has been signed off since.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0.1 (``21ad907``)
     - 1.0.2 (``e5f0947``)
   * - Setup slack, partition / top
     - +0.619 / +0.695 ns
     - +0.876 / +0.742 ns
   * - Hold slack, partition / top
     - +0.094 / +0.100 ns
     - +0.086 / +0.112 ns
   * - Clock-pin slew at the typical corner, partition / top
     - 61.0 / 63.4 ps
     - 54.2 / 64.2 ps
   * - IR drop, worst rail, partition / top
     - 0.136% / 0.077%
     - 0.093% / 0.086%
   * - Power of the workload, partition / top
     - 30.4 / 142.6 mW
     - 30.8 / 143.0 mW
   * - Synthesized cells, partition / top
     - 31,049 / 14,575
     - 30,691 / 14,547
   * - Flat timing, setup / hold
     - +0.545 / +0.072 ns
     - +0.594 / +0.035 ns
   * - ECO setup slack, partition / top
     - +0.536 / +0.380 ns
     - +0.806 / +0.428 ns
   * - ECO hold slack, partition / top
     - +0.095 / +0.098 ns
     - +0.085 / +0.124 ns
   * - ECO clock-pin slew, partition / top
     - 62.6 / 59.2 ps
     - 55.8 / 66.0 ps
   * - ECO IR drop, partition / top
     - 0.137% / 0.081%
     - 0.094% / 0.088%
   * - Cells added by the ECO, partition / top
     - 14 / 13 hold buffers
     - 18 hold buffers / 19 hold buffers and 2 resized buffers
   * - Flow's last setup figure below sign-off, partition / top
     - 72 / 79 ps
     - 44 / 135 ps

The smaller synthesized partition comes from the ingress change, which the synthesis tool maps differently. The
flat hold slack fell to +0.035 ns on a path of the fast corner. It is the project's own check across the
hierarchy, and it passes. Coverage and mutants, from the sign-off runs:

.. code-block:: text

   hduc_antenna  lines 98.532 % (604 of 613), branches 97.5 % (312 of 320)
                 mutants 28 of 30 caught, control 18 of 20 caught
   hduc_top      lines 98.89 % (1426 of 1442), branches 97.51 % (705 of 723)
                 mutants 28 of 30 caught, control 20 of 20 caught

The survivors are those of release 1.0.1, answered by ``make mutant-proofs`` on this RTL
(``runs/mutant_survivors.rst``).

Layouts against release 1.0.1
------------------------------

The partition's RTL changed, so no DEF or GDS equals release 1.0.1's:

.. code-block:: text

   SHA-256 of 1.0.2                                                  1.0.1     file
   fc97500e23534e6ffb9adbf3eb8c5872e29061dc61a68a652dc30ed0e4971e68  c6df4a4c  build/hduc_antenna/final.def
   fed972089ea4d4ece2a7b91e5775d3334beb3581488d817c6b00befc7e5e191e  d8107085  build/hduc_top/final.def
   4d621012413fc1c0b0a5d9e06b4fcbda92816287af9852c61e0edf37512eabc6  d312482f  build/eco/hduc_antenna/final.def
   7968a72270a9de77e465a8413edc742287d08323684b020d3525e7876b4d7ab6  640d738b  build/eco/hduc_top/final.def
   67cefdf3fbcd75ef1c9032fe9f4688712e662d29e3267ddfd84ce7eaae0670bb  7ed19d69  build/hduc_antenna/final.gds
   e49fcb73b08aea0a668be2d203ac20db406c90adb31e53b147c32dca5bef1fe6  126f9898  build/hduc_top/final.gds
   837e4d8a0dc9360aa77cc62119216e5a047bd299092f9e67bc3f8d7f06659d05  6c349102  build/eco/hduc_antenna/final.gds
   0b991df36634dc2d10a48150558241a7e607d7c8239593912e767802980a1040  7b3d7957  build/eco/hduc_top/final.gds

Detours
-------

The detour script of ``make detours`` was run on the new layouts (``runs/detours_signed_off.rst``):

.. code-block:: text

   DETOURS nets_checked 37167 detoured 198 clock_nets 1      partition (122 at state RAM new, 76 at the coefficient RAM)
   DETOURS nets_checked 21189 detoured 9 clock_nets 1        top (at the sine table and between partition copies)

The partition keeps the pattern of 1.0.1 (204). The clock net of each level is a tree branch to seven leaf
buffers, and both levels' clock-pin slews are within the limit above.

Also run
--------

``make handoff`` on this build wrote the 21 views of the signed-off set and read back both SDC files (6 min).
The pictures ``runs/hduc_antenna.png``, ``runs/hduc_top.png`` and their ``_eco`` versions were drawn from this
build, and ``runs/eco_changes_hduc_antenna.tsv`` and ``runs/eco_changes_hduc_top.tsv`` are its ECO's change lists.
``make ci`` from a clean clone of ``8cc710f`` passed in 26 min at ``CI_JOBS=4`` beside this sign-off.

Not run: ``make own-checks-eco``, ``make release`` and ``make handoff-eco`` (``make signoff`` stops at the
failing ECO sign-off), the detour script on the ECO layouts, and the kit's density rules.
