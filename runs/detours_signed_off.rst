Detoured nets of the signed-off layouts
=======================================

The placement bands keep the partition's interface logic above state RAM new and the engine below it. Every net
that crosses between the bands is buffered twice, and the buffers are held in two strips of the gap east of the
RAM, so that the crossing is routed through the gap. On the banded trial layout no routed net went round state
RAM new, and the 67 detours left were at the coefficient RAM (record "Partition placement in bands").

Run
---

``scripts/report_detours.tcl``, the script behind ``make detours``, was run on the four signed-off layouts of
release 1.0.1. These are the partition and the top, each before and after the kit update ECO. The 1.0.1 layouts
come from the clean-checkout build of commit ``21ad907``, and their DEFs are the same as those of 1.0. The
figures below are to be repeated by ``make detours`` on the 1.0.2 build.

::

   DETOURS nets_checked 37534 detoured 204 clock_nets 0      partition
   DETOURS nets_checked 37548 detoured 204 clock_nets 0      partition, ECO
   DETOURS nets_checked 21109 detoured 3 clock_nets 0        top
   DETOURS nets_checked 21122 detoured 3 clock_nets 0        top, ECO

The partition's ECO layout lists the same 204 nets. Of these, 123 are at state RAM new, and 113 of those are
crossing nets (``crossing_*``). Nine of the other ten drive a crossing buffer. The top's three nets go round the
sine table (``u_osc.u_table.u_macro``).

Cause
-----

The fences and strips bind only global placement, and the crossing buffers are kept from repair but not fixed
in place. Setup repair in the clock tree stage (``flow/cts.tcl``) can place the whole die again from where its
cells stand, and it keeps the new placement when the router judges it better. In the 1.0.1 build it kept it,
with 8.9% less wire. Like the global placer, that placement does not see state RAM new, and it has no fences.
It moved the crossing buffers a median of 189 um, straight towards their pins. After the clock tree, 559 of the
988 buffers lie west of the gap, 294 of them within 30 um of the RAM's upper or lower edge. Before it, only 33
did. A crossing net with its buffer on one edge of the RAM and its load on the other must be routed round the
RAM's east end.

For example, ``crossing_341_far`` stands at (513, 622) um, just above the RAM, and drives
``u_engine.coef1[7]`` at (83, 376) um, below it. The route passes the RAM at x = 954 um and is 1,879 um long,
for a pin box of 674 um. Six other crossing nets that were checked pass the RAM between x = 938 and 954 um,
in the gap's eastern part.

The same step ran in the bands trial, but there the router put the re-placed cells back. To see why, stages 1
to 8 were run again with four threads on the 1.0.1 netlist (the partition's RTL has not changed since the bands
trial):

- With the flow of the bands commit ``856ca40``, the router puts the cells back, and 896 of the 962 buffers
  stay in the strips.
- With the flow of ``567e591``, whose first eight stages are those of the release, it keeps the new placement.
  The cells after the clock tree are exactly those of the 1.0.1 build. That commit, among other changes, keeps
  the partition's pins off its scan pins.
- With ``567e591`` but the old pin placement, the router puts the cells back. The buffers stay (900 of 962
  in the strips), and there are 75 scan crossings instead of 88.
- With ``567e591`` but the old wire estimates, it keeps the new placement, and 516 buffers end up west of the
  gap.

So the moved pins changed the router's decision. Every build since then has kept the re-placement. Nothing in
the flow holds the buffers when the router keeps it, so the bands were never protected after global placement.

Stages 8 to 12 were then run from the 1.0.1 build's ``7_place_detail.odb``, once with the flow as it stands and
once with the clock tree stage's setup repair told not to place the die again. The first run reproduced the
1.0.1 ``final.def`` exactly, and the second brought the state RAM new detours back to zero:

.. list-table::
   :header-rows: 1

   * - Figure
     - Banded trial layout
     - 1.0.1 partition
     - 1.0.1 netlist, no re-placement
   * - Detoured nets (all macros)
     - 67
     - 204
     - 74
   * - At state RAM new
     - 0
     - 123
     - 0
   * - Crossing nets among them
     - 0
     - 113
     - 0
   * - At the coefficient RAM
     - 67
     - 81
     - 74
   * - Clock nets
     - 1
     - 0
     - 2
   * - Crossing buffers in the gap after the clock tree
     - not kept
     - 429 of 988
     - 955 of 988
   * - Setup WNS, flow's last timing (sign-off's extraction)
     - not comparable
     - 0.547 ns
     - 0.780 ns
   * - Hold WNS, same timing
     - not comparable
     - 0.112 ns
     - 0.105 ns

The flow was not changed. Two fixes would hold the bands: fix the crossing buffers in place after global
placement, or stop the clock tree stage's repair from placing the die again.

Timing
------

The partition's sign-off reports give the worst setup-type slack at the slow corner as 0.619 ns. That is a
reset recovery check at ``u_fade_sum.sum_i[20]``, and the worst ``core_clk`` setup slack is 0.848 ns. No
partition path is within 0.5 ns of its limit in either mode, so no detoured net can be on one. In the ECO
layout the worst is 0.536 ns, on the same recovery check. The sign-off
layouts were also timed again with sign-off's parasitics and effective constraints, which reproduced the sign-off
worst slacks. This gave the worst slack through each detoured net's driver:

=========================  ===========================  ====================================
Layout                     Worst setup, slow corner     Worst hold, fast corner
=========================  ===========================  ====================================
Partition                  1.031 ns (``net5109``)       0.189 ns (``crossing_scan_net_7``)
Partition, ECO             0.958 ns (``net5109``)       0.186 ns (``crossing_scan_net_7``)
Top                        1.532 ns (``net5779``)       not run
Top, ECO                   1.310 ns (``net5779``)       0.539 ns (``net5777``)
=========================  ===========================  ====================================

The worst detoured net at state RAM new has 1.345 ns of setup slack (``net5071``), and ``net5109`` is at the
coefficient RAM. Nine detoured nets carry no timed path in either mode, since they hold the scan enable or a tie
cell's constant. At the fast corner, 89 detoured nets of the partition have less than 0.5 ns of hold slack (82 in
the ECO layout). Extra wire only adds delay to their data paths. The worst hold slack of the whole partition,
0.094 ns, is on another path. The top ECO's worst setup slack, 0.380 ns, is on a path that does not pass through
its three detoured nets.

Release 1.0.2 layouts
---------------------

The same script on the layouts of the clean-checkout build of commit ``e5f0947``, whose partition RTL has the
ingress fix, before the ECO (the release build of commit ``5072221`` has the same files):

::

   DETOURS nets_checked 37167 detoured 198 clock_nets 1      partition
   DETOURS nets_checked 21189 detoured 9 clock_nets 1        top

The partition has 122 at state RAM new and 76 at the coefficient RAM, the pattern of 1.0.1. The top has five at
the sine table, three between the sine table and partition copies, and one between two partition copies. Each
level has one clock tree net among them, a branch from a tree buffer to seven leaf buffers
(``clknet_5_0__f_core_clk`` round the coefficient RAM, 814 um for a 359 um box, and ``clknet_11_23__f_core_clk``
past the sine table, 869 um for 396 um). Both levels' clock-pin slews pass sign-off (54.2 and
64.2 ps at the typical corner), and the worst setup slack of the partition is +0.876 ns. The nets were not timed
one by one on these layouts.

On the ECO layouts of the release build of commit ``5072221``, with the partition's ECO abstract for the top:

::

   DETOURS nets_checked 37185 detoured 198 clock_nets 1      partition after the ECO
   DETOURS nets_checked 21205 detoured 7 clock_nets 1        top after the ECO

The ECO's added buffers split some nets. The counts were not traced net by net against the layouts before the
ECO.

Not checked
-----------

The banded trial layout was not kept, so its column comes from the bands record. The run that repeats the bands
commit's flow went only as far as the clock tree. The run without re-placement was not signed off, and its DRC,
antenna and sign-off timing are not known. Typical-corner slack was not read net by net. The coefficient RAM's
detours, which the bands left, were not examined net by net, and neither were the top's three.
