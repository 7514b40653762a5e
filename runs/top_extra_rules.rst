Extra DRC rules at the top
==========================

The top's configurations had always left out the kit's extra DRC rules (``decks.extra_rules = false``), and a
release leaves them out at this size, so they had run only inside the partition. The top's own geometry had not
seen them: the top strip, the channels, the fill, and the joins between the top's wires and the partitions' pins
and grid.

Run
---

``signoff run signoff/hduc_top_eco.toml --only drc -j 8``, with ``extra_rules = true``, on the ECO build of
commit ``2fb857b`` (release 1.0, whose DEFs are the same files as those of the 1.0.1 build), in its own output
folder. It started at 16:54 UTC and ended after 89 minutes 21 seconds, of which the DRC check took 5,358 s
(against 811 s without the extra rules in the 1.0 sign-off). Two of the six extra scripts, run on one core each,
took most of it: the well rules (``NW.*``, the first script) and the latch-up rules (``LU.c``).

::

   PASS  drc          3 of 3 items passed, 5358 s
   figures: drc_violations=0
   "ran 862 KLayout rules; markers in .../signoff/hduc_top_eco_extra/drc"

No extra rule fired: each of the six extra reports is empty. 862 rules ran, against 590 in the main deck alone.
Peak memory was 1.9 GB.

Markers inside the partition copies
-----------------------------------

The main deck's back-end report holds three ``M1.b`` markers, which the check does not count, because they lie
inside partition copies, which it treats as black boxes. They were in the 1.0 runs too (two in the pre-ECO top,
three in the ECO top), and the partition's own runs have none. Each is a 0.11 um edge pair at y = 1317.7 um, 9 um
below the partition's north edge, in ``u_ant1`` (x = 1705.2 um) and ``u_ant2`` (x = 2285.6 and 2345.1 um). All
four copies have the same Metal1 there: a via landing beside a scan flop's pin. The copy of the GDS that the check
reads (``drc/checked.gds``) holds only part of the partition's metal at these places and none at the same place
in ``u_ant0``, and the same space check run on that copy reproduces the markers as notches. A flat Metal1 space and notch check at 0.18 um on the merged
``final.gds`` of the top (KLayout, a 6 x 6 um window at each marker and at the same place in the other copies)
finds nothing. They therefore come from the partial copy of the partition's metal in the checked GDS, not from the layout, the
abstract or the GDS merge, and nothing was changed.

Result
------

The delivered layout is clean against the whole rule deck, so the top's ECO configuration keeps the extra rules
in ``make signoff`` (``extra_rules = true`` in ``signoff/hduc_top_eco.toml``). They make that sign-off about 75
minutes longer, which ``make signoff`` can take. The pre-ECO top keeps the main deck only, with the reason beside
its key, since the layout that ships is the ECO's. A release leaves the extra rules out at this size, so they run
in the sign-off that precedes each release.

Commit ``b496a92`` had first put the extra rules into a configuration of their own, with a make target beside
``make release``, and taken the key out of the ECO configuration. The key's default is on, so the ECO
configuration still ran the extra rules in the clean-checkout ``make signoff`` of ``21ad907``
(``runs/release_1_0_1.rst``), and the separate target failed when it was started while the partition's ECO
sign-off was rewriting the report that it reads. The separate configuration and target were then removed and the
key written out. Not run: the density rules, at either level.
