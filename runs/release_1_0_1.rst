=============
Release 1.0.1
=============

Release 1.0.1 was made from a clean checkout of commit ``21ad907`` with ``build/`` empty:
``make signoff SIGNOFF_FLAGS=--record THREADS=8`` (198 minutes, 18:16 to 21:34 UTC), then the release bars on the
same build. Compared with release 1.0 (commit ``2fb857b``), the bench's ``chains`` run is longer, the top's ECO
configuration runs the kit's extra DRC rules, and the GDS is written without dates. The RTL and the layout
scripts are unchanged.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS hduc_antenna: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hduc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   own-checks: PASS
   SIGNOFF PASS hduc_antenna_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS hduc_top_eco: 31 passed; not applicable: rebuilt, faults, record
   check_banned_cells: PASS (scan_shift hduc_antenna and hduc_top: PASS, flat_timing: PASS)

The top's ECO sign-off ran the kit's extra rules with the main deck, 862 rules in 6,121 s of its DRC check (811 s
with the main deck alone in release 1.0), and found nothing. Its back-end report holds the same three uncounted
``M1.b`` markers inside partition copies as before (``runs/top_extra_rules.rst``). The extra rules made the whole
``make signoff`` about 84 minutes longer than the 114 minutes of the 1.0 run.

The release bars ran as ``make release-runs`` in the same checkout, from 21:34 UTC. In commit ``21ad907`` that
target holds the two release sign-offs, which ``make release`` holds since commit ``dbac416``. ``21ad907``'s own
``make release`` would also have run the extra rules a second time, in a separate configuration that
``dbac416`` removed (``runs/top_extra_rules.rst``).

It took 28 minutes and passed, each run comparing its figures with ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS hduc_antenna_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS hduc_top_eco: 32 passed; not applicable: rebuilt, faults

Both release runs note that the kit's extra rules were not run, because a release of over 10,000 cells leaves
them out. The top's ECO sign-off above ran them on the same GDS.

Layouts against release 1.0
---------------------------

Every DEF is the same file as in release 1.0, as the build reproduces at eight threads. The GDS files differ
from 1.0's SHA-256 only in the stream's dates: release 1.0 wrote them, and the GDS writer now leaves them out.
The date-free digest (``scripts/gds_digest.py``) of each 1.0 stream, read from two 1.0 builds of ``2fb857b``,
equals the SHA-256 of the 1.0.1 stream ("digest" below). The 1.0 SHA-256 of the GDS (partition ``6bd85ecc``,
top ``ee8e09d1``, ECO partition ``2414cdef``, ECO top ``44ac9eec``) therefore cannot recur.

.. code-block:: text

   SHA-256 of 1.0.1                                                  1.0       file
   c6df4a4c516220cb433d6eee1ad55ef879210aa273e451d0644e8c39c8185443  same      build/hduc_antenna/final.def
   d810708544a721aaafb7c0f5cc47dd5d9b3ffa08336c969dd5c1fabe3f3c015a  same      build/hduc_top/final.def
   d312482fae2d966189a8a8581ecbd4854054301560152290caa08e8bce598c26  same      build/eco/hduc_antenna/final.def
   640d738b3a4005b4fb70c3c513f2aace843169c845f5a9d3299ec46cdf321848  same      build/eco/hduc_top/final.def
   7ed19d69bb908d02c68a6beead72c7007970bbd0f873b00755a3cea85fce591b  digest    build/hduc_antenna/final.gds
   126f989832024dab7210119192f8644abedd02a4931a9b4c8f8fc6c9f2800b2c  digest    build/hduc_top/final.gds
   6c349102d5fd15b1064a2121cf1b5a01073a6a064162f831794483e1a5088541  digest    build/eco/hduc_antenna/final.gds
   7b3d7957585b5a058740c66c74a67c5e22407b08410198806211c858453ff004  digest    build/eco/hduc_top/final.gds

Figures
-------

Every figure of the four sign-offs equals the 1.0 figure (``runs/signoff.csv``): setup +0.619 / +0.695 ns,
hold +0.094 / +0.100 ns, clock-pin slew 61.0 / 63.4 ps, IR 0.136% / 0.077% before the ECO; setup +0.536 / +0.380 ns, hold +0.095 / +0.098 ns, slew 62.6 / 59.2 ps, IR 0.137% / 0.081%, 14 and 13 hold
buffers added, power 142.8 mW after it.
The mutant figures changed with the bench: the partition catches 28 of 30 and 18 of 20 (17 of 20 before), the
top 28 of 30 and 20 of 20 (``runs/mutant_survivors.rst``). ``make signoff SIGNOFF_FLAGS=--record`` left ``runs/signoff.csv`` unchanged.

Not run in this checkout: ``make handoff`` and ``make handoff-eco`` (the layouts are the same files as those of
the 1.0 hand-off), ``make mutant-proofs`` (run on commit ``21ad907`` in the working copy), and the density rules.
