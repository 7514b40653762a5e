=============
Release 1.0.2
=============

Release 1.0.2 is commit ``41f7a33``. It was built from a clean checkout of commit ``5072221`` with ``build/``
empty, by ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from 05:53 UTC. Compared with release 1.0.1 (commit ``21ad907``), the bench has
six more runs, for the interface outcomes that no run exercised, the partition's RTL has one fix, found by one of
them (``runs/ingress_late_sample.rst``), and the kit-update ECO keeps every standing cell's size
(``runs/eco_frozen_resize.rst``). The layout scripts before the ECO are unchanged, so both levels were built
again from the new netlists.

The run passed the partition, the top, the own checks and the partition's ECO. The top's ECO sign-off then failed
one item, and only because the pending list still held the row of the earlier failure:

.. code-block:: text

   FAIL  frozen       7 of 8 items passed, 187 s
           fail pending/placement: nothing fails under the pending row hduc_top_eco:frozen:placement: remove the row

The ECO of commit ``ac58976`` no longer moved any standing cell, so the frozen placement itself passed. The run
was stopped at that point, with the top ECO's DRC still running. Commit ``41f7a33`` removed the row and changes
nothing else. The checkout was moved to it, with ``build/`` as the run had left it, and the rest of the ``make
signoff`` recipe ran from there as the Makefile writes it: the top ECO's sign-off with ``--record`` (08:09 to
10:26 UTC), then ``make own-checks-eco``. ``make release``, ``make handoff-eco`` and ``make handoff`` followed.
Every layout, netlist and view comes from the one build of ``5072221``. No input of a stage differs between the
two commits.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS hduc_antenna: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hduc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   own-checks: scan_shift, scan_capture, reset_known (both levels), flat_timing, check_targets: PASS
   SIGNOFF PASS hduc_antenna_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS hduc_top_eco: 31 passed; not applicable: rebuilt, faults, record
   own-checks-eco: banned cells, scan_shift (both levels), flat timing: PASS
   make release (10:27 to 11:10 UTC), each run comparing its figures with runs/signoff.csv:
     PASS  record       15 of 15 items passed, 0 s
     SIGNOFF PASS hduc_antenna_eco: 31 passed; not applicable: rebuilt, levels, faults
     PASS  record       16 of 16 items passed, 0 s
     SIGNOFF PASS hduc_top_eco: 32 passed; not applicable: rebuilt, faults

The top's ECO sign-off ran the kit's extra DRC rules with the main deck, 8,216 s in its DRC check, and found
nothing. Both release runs note that the extra rules were not run there, because a release of over 10,000 cells
leaves them out. The kit's density rules were not run. ``runs/signoff.csv`` was renewed by ``--record`` from all four
runs, the top ECO's row from the run of ``41f7a33``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0.1 (``21ad907``)
     - 1.0.2 (``5072221``)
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
     - 0.093% / 0.085%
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
     - +0.806 / +0.461 ns
   * - ECO hold slack, partition / top
     - +0.095 / +0.098 ns
     - +0.084 / +0.131 ns
   * - ECO clock-pin slew, partition / top
     - 62.6 / 59.2 ps
     - 55.8 / 66.3 ps
   * - ECO IR drop, partition / top
     - 0.137% / 0.081%
     - 0.094% / 0.088%
   * - ECO power of the workload, partition / top
     - not kept
     - 31.2 / 143.3 mW
   * - ECO flat timing, setup / hold
     - not kept
     - +0.428 / +0.031 ns
   * - Cells added by the ECO, partition / top
     - 14 / 13 hold buffers
     - 18 / 16 buffers; none resized, moved or removed
   * - Flow's last setup figure below sign-off, partition / top
     - 72 / 79 ps
     - 44 / 135 ps

The smaller synthesized partition comes from the ingress change, which the synthesis tool maps differently. The
flat hold slack fell to +0.035 ns (+0.031 ns after the ECO) on a path of the fast corner. It is the project's own
check across the hierarchy, and it passes. Coverage and mutants, from the sign-off runs:

.. code-block:: text

   hduc_antenna  lines 98.532 % (604 of 613), branches 97.5 % (312 of 320)
                 mutants 28 of 30 caught, control 18 of 20 caught
   hduc_top      lines 98.89 % (1426 of 1442), branches 97.51 % (705 of 723)
                 mutants 28 of 30 caught, control 20 of 20 caught

The survivors are those of release 1.0.1, answered by ``make mutant-proofs`` on this RTL
(``runs/mutant_survivors.rst``).

Layouts against release 1.0.1
------------------------------

The partition's RTL changed, so no DEF or GDS equals release 1.0.1's. The layouts before the ECO equal those of
the earlier clean-checkout run of ``e5f0947`` byte for byte (the same RTL and flow). The ECO layouts differ from
that run's, since commit ``ac58976`` changed the ECO.

.. code-block:: text

   SHA-256 of 1.0.2                                                  1.0.1     file
   fc97500e23534e6ffb9adbf3eb8c5872e29061dc61a68a652dc30ed0e4971e68  c6df4a4c  build/hduc_antenna/final.def
   fed972089ea4d4ece2a7b91e5775d3334beb3581488d817c6b00befc7e5e191e  d8107085  build/hduc_top/final.def
   188c7237b517b51aeea0957e7ef045eb1877ce2ce37c776adef4f872588d762d  d312482f  build/eco/hduc_antenna/final.def
   c3be6a994dd10accff4eb754020387f937afccd76c8364ef613cbc29cff70435  640d738b  build/eco/hduc_top/final.def
   67cefdf3fbcd75ef1c9032fe9f4688712e662d29e3267ddfd84ce7eaae0670bb  7ed19d69  build/hduc_antenna/final.gds
   e49fcb73b08aea0a668be2d203ac20db406c90adb31e53b147c32dca5bef1fe6  126f9898  build/hduc_top/final.gds
   94dc17ab9e57d9d33c4cdcec4481c282c2bdaa2ca08a010b4dec112a6b103453  6c349102  build/eco/hduc_antenna/final.gds
   303fa77ef43a2fe823383a7e5cbfc38589fcb94f24d1bd2eedd808d66827c9b7  7b3d7957  build/eco/hduc_top/final.gds

Detours
-------

The detour script of ``make detours`` was run on the layouts of this build (``runs/detours_signed_off.rst``):

.. code-block:: text

   DETOURS nets_checked 37167 detoured 198 clock_nets 1      partition
   DETOURS nets_checked 21189 detoured 9 clock_nets 1        top
   DETOURS nets_checked 37185 detoured 198 clock_nets 1      partition after the ECO
   DETOURS nets_checked 21205 detoured 7 clock_nets 1        top after the ECO

The partition keeps the pattern of 1.0.1 (204), against 67 in the placement-bands run. Both levels' clock-pin
slews are within the limit above.

Also run
--------

``make handoff-eco`` wrote the 21 views of the ECO layouts, which are the release's hand-off set, and ``make
handoff`` the 21 views of the layouts before the ECO. Each read its SDC files back alone with the same slacks. They
ran at four threads beside the release bars, in 9 and 8 minutes.

The pictures ``runs/hduc_antenna_eco.png`` and ``runs/hduc_top_eco.png`` were drawn from this build
(``make pictures-eco``), and ``runs/eco_changes_hduc_antenna.tsv`` and ``runs/eco_changes_hduc_top.tsv`` are its ECO's
change lists. The pictures of the layouts before the ECO were drawn from the ``e5f0947`` build, whose layouts are
the same files. CI (``.ci/run``) on a clean checkout of commit ``5072221``, alone on the machine, passed in 1,118 s.

Earlier attempts
----------------

Three earlier runs from clean checkouts did not make the release. The first, of commit ``d942777``, failed the
partition's ``design`` check, because the ``coef_bank`` run read the partition's configuration strobes by
hierarchical name. The run now finds the write from the ring_clk edge that samples its header at ``ring_in``. The
second, of ``eda844f``, spent over 30 minutes compiling the bench, because a forked process in that run made the
simulator keep the bench as a class of its own, with one very long function that the compiler took that long
over. An always block does the same work now, and the bench check takes 138 s again. The third, of ``e5f0947``,
passed three configurations and failed the top ECO's frozen placement, on a buffer that the ECO resized and
legalization moved (``runs/eco_frozen_resize.rst``). Its figures before the ECO equal those above.

Not run: the kit's density rules, and a timing of each detoured net.
