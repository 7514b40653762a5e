===========
Release 1.0
===========

``make release`` ran in the clean checkout of commit ``2fb857b`` after its ``make signoff SIGNOFF_FLAGS=--record``
(``signoff_clean_checkout_2fb857b.rst``), on the same build. It applies the release bars to both ECO
configurations, one after the other (19 and 14 minutes), and compares each run's figures with those recorded in
``signoff.csv``.

.. code-block:: text

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS hduc_antenna_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS hduc_top_eco: 32 passed; not applicable: rebuilt, faults

The partition's release run notes that the kit's extra DRC rules were not run, because a release of over 10,000
cells leaves them out. They were run in the partition's sign-offs before and after the ECO, which passed. The top
leaves them out in every run (``decks.extra_rules = false``). The release is made from the ECO build, which is the
design closed on the updated kit. The hand-off views of that build come from ``make handoff-eco`` in the same
checkout (21 views, each SDC read back).
