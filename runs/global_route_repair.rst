Repair on the global routes of the partition
============================================

The first global route of the partition after the clock tree had no overflow
that the detailed router could not absorb (every edge over the adjusted
capacity still had free tracks), but two endpoints missed setup by far. The
stage then repaired timing, legalized and routed every net again from scratch.

.. code-block:: text

   u_mixer.sample_q[3]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_2)    7.69   11.44   -3.75 (VIOLATED)
   u_mixer.sample_q[9]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    8.11    9.25   -1.14 (VIOLATED)

Cause
-----

The path starts at a chain's running flag in ``u_seq`` and ends on a mixer
sample register. Its last gate (``sg13g2_nand4_1`` at 222, 680 um) stands just
below state RAM new, and the register (220, 801 um) just above it. The RAM
closes Metal1 to Metal4 over 784 um of the core's width, and Metal5 runs only
east and west, so the net goes round the RAM through the gap on its east side.
The gate drove 0.30 pF with a slew of 5.35 ns. The repair had buffered the
net against the routes that it timed, but the full route after it chose new
routes for many nets, this one round the RAM again.

Fix
---

Repair now runs in two rounds between ``global_route -start_incremental`` and
``-end_incremental``, so that only the nets that a round changed are routed
again and the next round times the routes that will be kept. Antenna repair on
the global routes follows in the same way.

==========================================  =================  ====================
Slow corner, functional mode                Full reroute       Two incremental rounds
==========================================  =================  ====================
Setup WNS on the first global routes        -3.404 ns          -3.404 ns
Setup WNS after the first round             -3.753 ns          -2.669 ns
Setup WNS after the second round            not run            0.351 ns
Hold WNS                                    0.086 ns           0.087 ns
Cells added by repair                       not recorded       889
Gcell edges over the adjusted capacity      1,270              1,039 (all with free tracks)
==========================================  =================  ====================

The detailed router then finished in 14 s with no marker and no antenna
violation, and the extracted layout met setup by 0.368 ns and hold by
0.074 ns at the flow's nominal extraction rules.

The placement itself was not changed. Cells on both sides of state RAM new that
talked to each other still paid the detour, and the placer could not see it, since
its wire estimate ignores the RAM's obstructions. The placement bands later took
that cause away, and no routed net of the banded layout goes round state RAM new
(``placement_bands.rst``).
