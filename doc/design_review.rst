=============
Design review
=============

Before design work the plan went through a review that worked concrete cases through it, from the block
implementation specification and the plan alone, to break it. Each fault below comes with the case that shows
it, and its fix is now part of the design specification and the interface specification. A later change of the
architecture went through the same review, and its four cases are in the second table. The third table lists
faults found after the RTL freeze, in the RTL or in the specifications' account of it. Two tables follow for the
clock gating of release 1.1 and for the smaller outlines of release 1.2.

The testbench is ``tb/hduc_tb.sv``. You select its runs with ``+test=NAME``, and the README lists them with what
each covers. The run names below are the bench's own.


First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR1
     - high
     - A ring reset alone with both FIFO pointers at 13 set the write pointer to 0 while the core's read pointer
       stayed at 13, so the core executed three old writes again. A core reset alone replayed entries 0 to 4,
       and writes posted during a core reset were executed at its release.
     - Each reset is synchronized into the other domain and clears both ends of the write FIFO and of the
       snapshot handshake. The ring node refuses core writes while the core is in reset and until the first
       snapshot, and marks the packet and RING_STATUS[0].
     - runs ``reset_sweep``, ``reset_core`` and ``reset_ring``: each reset alone and both together at the
       minimum length, at offsets across a burst of ring writes, an access in the first cycle after each reset
   * - DR2
     - high
     - With 8-entry FIFOs and six samples in flight, ready had to fall when any FIFO held 2 samples. A 1.4 MHz
       slot that ran two samples early stalled every slot for 72 cycles, and the 5 MHz chains underran. A FIFO
       left full at release, or a tag mapped to no chain, stopped the antenna for good.
     - FIFOs of 16 entries, ready low under 7 free entries in any FIFO, and the router's lead of 9 samples per
       slot stated in the interface. FIFOs are flushed at release, and samples of an unmapped tag are dropped
       and counted.
     - run ``ingress``: one slot at the full lead with the others on time, a new chain at the full lead from its
       start, unmapped tags, a release with samples left in the FIFOs
   * - DR3
     - high
     - A sample 10 cycles late on antenna 2's 1.4 MHz carrier was replaced by zero, and the late sample was then
       used as the next one, so that stream lagged by one input sample for good. The next handover crossfaded
       two copies 8 output samples apart. The scheduler counted symbols from antenna 0 only, so an idle antenna
       0 stopped every handover.
     - After a zero fill the next arriving sample of that tag is discarded, so the stream keeps its count. The
       scheduler keeps its own time base and checks every antenna's symbol flags against it.
     - run ``ingress``: a late sample on antenna 2, compared sample-exact afterwards, antenna 0 idle on one
       chain, a misplaced symbol flag on antenna 3
   * - DR4
     - high
     - The engine budget counted word alignment one way for 23-tap stages and another for 7-tap stages. Counted
       the stricter way, the 3 MHz chain needed 19 turns and the 1.4 MHz chain 20, of 18.
     - The centre tap bypasses the multipliers, the pre-adder can add both halves of one word, and the budget is
       recounted by input parity. The programs as built use 16 of 18 turns for every type, and the design
       specification lists them over the 72-cycle frame.
     - runs ``chains`` and ``workload``: every chain type and a mix of four chains at full rate against the
       model. The engine schedule script simulates every program bit-exact.
   * - DR5
     - medium
     - With coefficients stored only as (c0,c1), (c2,c3), (c4,c5), a misaligned turn needed (c1,c2) or (c3,c4),
       which no word held, so every second output of every stage was wrong.
     - The coefficient RAM holds each stage in both pairings, and a misaligned input takes one turn more.
       The built layout needs 5 words for a 23-tap stage and one for a 7-tap stage, because single-coefficient
       turns use one half of a pair word.
     - run ``chains``: bit-exact comparison over both input parities of every stage
   * - DR6
     - medium
     - The ring has no back-pressure. A table write waiting for slot 8 during a 64-period ramp held the write
       FIFO for 576 cycles while 69 to 104 more writes arrived. 16-bit table writes alone built a backlog of 197
       entries, and coefficient writes had no buffer for their write turns.
     - The ramp comes from its own constant table, so slot 8 always takes a table write. Table entries are
       assembled to 32 bits in a holding register, partitions buffer 4 coefficient writes, a full FIFO sets a
       sticky overflow bit, and the interface states the maximum write rate.
     - run ``coef``: a table and coefficient load at the maximum ring rate during an armed handover with no
       loss, and a burst above the rate that sets the overflow bit
   * - DR7
     - medium
     - A write to a gain register followed by a read in the next packet returned the old value, because the
       image waited for a snapshot through two crossings (120 to 250 ns).
     - The image takes a write when the node executes it. The snapshot carries only status that the core
       changes itself, and the ordering rule is in the interface.
     - run ``regs``: write then read of the same register in back-to-back packets for every writable group
   * - DR8
     - medium
     - At ``ENGINE_MULTS`` = 3 a turn still forms four products for three multipliers, and three chains leave
       room for only two carriers.
     - Only M = 4 is built, and elaboration stops for any other value. The design specification gives the
       reasons for 3, 5 and 6.
     - ``scripts/check_engine_mults.sh``, which elaborates the partition with M = 3 to 6 in every landing check:
       only M = 4 elaborates, and the others stop on the missing module ``hduc_engine_mults_must_be_4``.
   * - DR9
     - medium
     - The SRAM inputs need 0.85 to 1.05 ns of hold at the slow corner. Buffer-only repair needs about six
       buffers a net, about 1,200 cells per partition, and the kit update bans delay gates.
     - The RAM clock pins get an early, shorter clock branch, which helps both that hold and the read path, and
       the remaining hold is repaired with buffers.
     - the partition's clock tree run (``runs/clock_tree.rst``): the SRAM clocks arrive 0.2 to 0.3 ns before the
       flops' mean at the slow corner, hold repair needed 145 buffers (315 without the early branch), and the
       whole sign-off run gives at least 0.247 ns (slow) and 0.077 ns (fast) of hold at every SRAM input.

The same review recomputed the other budgets and found them consistent: macro and partition areas within 5% of
the plan, the north edge and partition pin counts against their edges, the top strip's tracks against the
crossing wires, the SRAM read margin, the oscillator path length, the port budgets and the IR-drop split, and the
memory capacities.


Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R2.1
     - high
     - The symbol count came from a running chain's symbol flags. Before the first carrier was added no chain
       ran, so there was no count, and an add could never be scheduled.
     - The scheduler keeps the time base from the end of the core reset, whether or not a chain runs, and the
       router aligns to it.
     - runs ``timebase`` (the time base with no chain, and symbol registers changed at a boundary) and
       ``handover`` (adds at a programmed symbol)
   * - R2.2
     - high
     - Symbols are 1096 or 1104 periods long. A start point taken from one fixed length put a handover after a
       long symbol 8 periods off, so the two chains were crossfaded 8 samples apart.
     - The scheduler starts the new chain at position L(S-1) - C_t of symbol S-1, with L(S-1) taken from the
       length of that symbol.
     - run ``handover``: a retune at the start and a resize at the end of a long symbol
   * - R2.3
     - high
     - A ring reset alone while writes were queued reset the write pointer, and the core side saw the pointer
       change and executed stale entries.
     - In the surviving domain the synchronized reset of the other side first blocks FIFO reads or writes and
       snapshot captures and then clears that end. The incoming Gray pointer is delayed by two flops more than
       the block.
     - run ``reset_ring``: ring resets at offsets across a write burst while the core runs, with the core
       registers and the traffic checked unchanged
   * - R2.4
     - medium
     - After a reset of one side, the image held reset values (ring reset) or old values (core reset), and reads
       returned them as valid.
     - The first snapshot after either reset carries every readable register. Until it arrives, core reads
       return error and core writes are refused, with RING_STATUS[0] set.
     - runs ``errors``, ``reset_core`` and ``reset_ring``: accesses during a core reset and before the first
       snapshot, refused, and correct values after it


After the RTL freeze
====================

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - F1
     - high
     - A ring reset of the minimum length ended inside a run of back-to-back packets, and the node took the first
       forwarded word as a header. Cut at the A word of a PART_STATUS read of antenna 1, the A word 0x1410 decoded
       as a write, the read's D word 0x0001 as the address of FREQ_HI[0] and the next header as data. Once the
       first snapshot opened the core registers, about 3 us after the release, these writes executed. FREQ_HI[0]
       of the running chain 0 read back 0x1430 instead of 0x1400, so the carrier was retuned. A cut at a D word
       that decodes as a write header likewise wrote GAIN[0], and the misframed packets changed the marks of
       the words that they passed on. The node was safe only if every host and upstream node kept the ring idle
       across a reset that they may not see.
     - After a ring reset the node takes a header only once it has sampled an invalid cycle, as it does after an
       aborted packet. Until then it forwards every word unchanged, executes nothing and sets no status bit. This
       changes the ring node after the RTL freeze, because the previous rule let data words retune a live carrier.
     - run ``ring_cut``: a minimum-length ring reset ends at each word of a block of four back-to-back packets
       and at the invalid cycle before it, the packets go on past the first snapshot, and every core register
       that they could write is read back against the model while the egress is checked. On the RTL before the
       fix it fails with ``ERROR at 102363.1 ns: read 0x0001 returned 0x1430, expected 0x1400``.
   * - F2
     - low
     - The interface specification said that the table takes one entry per period while any chain's fade is not 0,
       that the entry is written in slot 8, and that about 120 table high halves sent back to back every 60 ns
       overflow the write FIFO. The top takes a table write in any slot after the last lookup of a chain whose fade
       is not 0. Run ``coef`` sends 300 high halves back to back while chain 0 is heard, and none is refused. A host
       or a check written from the text expected refused writes that never came and writes to the table only in
       slot 8.
     - The text now states what the RTL does, in the interface specification (Maximum write rate, Table writes)
       and in the design specification (Use of the oscillator table). The first slot free for a write is 2h + 2
       for the highest chain h whose fade is not 0. While chain 3's fade is 0 the table keeps up with the ring's
       rate, and while it is not 0 slot 8 alone takes one entry per period and the write FIFO is full after about
       100 high halves. The RTL, which is frozen, does not change, because no chain that is heard sees the table
       change inside a period. The reference model writes the table at once and has no slot or rate, so it does
       not change either.
     - run ``coef``: 300 high halves back to back with chain 0 heard, none refused and RING_STATUS 0x0004. Run
       ``requests`` backs up high halves behind slot 8 while chain 3 is heard. No run sends high halves back to
       back while chain 3 is heard, so the refusals that remain are not exercised.

Clock gating review
===================

Release 1.1 gates every register group that shares a load enable (design specification, section Clock gating).
The changed plan and the gated RTL of both levels went through the same kind of review, by reviewers who had no
part in the change, working the cases below on the RTL, the first layouts of the gated levels and their sign-off
timing. The partition was compared with release 1.0.2 at every output over the locked testbench's runs and over
4 million cycles of random partition-level traffic with 5,042 chain restarts and 137 resets in traffic, and the
FIFO store, partition registers, sum stage and mixer were proved equal to release 1.0.2 with the inputs free.
Those comparisons ran outside the repository and are not part of its checks. The ingress comparison was not
decided (bounded to 10 cycles).

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - G1
     - medium
     - The mutant proofs no longer ran on the gated RTL: five stopped on the missing gate cell or on a derived
       clock, and two patches no longer applied. The partition had a new survivor, ``underrun_pulse`` stuck at 1,
       with no answer.
     - The proofs turn each register behind a gate into an enabled register with the gate's enable, the patches
       follow the new lines, and proof ``antenna_298`` shows that no top-level output or register depends on the
       partition's ``stat_underrun``, which the top leaves open.
     - ``make mutant-proofs``: every proof passes on its survivor and fails with a trace on its differing mutant
       (``runs/mutant_survivors.rst``)
   * - G2
     - medium
     - The own scan capture check failed on the gated partition. With the gates forced open, it forced each
       gate's GATE pin, and where that net is a flop's own output (``cfg_read_r``, ``u_engine.pipe_valid[2]``)
       the force held the flop, which then read as captured wrong.
     - The check forces each gate's output to follow the clock instead.
     - ``make scan-capture`` on the gated netlists of both levels, every flop compared; ``make
       scan-capture-fails``
   * - G3
     - low
     - With the per-chain gate gone, the turns still in the pipeline for about six cycles after a stop loaded the
       stopped chain's centre tap, sums, pending word and output pairs. No output showed it, but nothing proved
       that a restarted chain writes these registers before it reads them.
     - Those loads are qualified by the chain running or starting, as under the gate of release 1.0.2.
     - bench runs ``chains`` and ``handover+timebase``, which stop and restart chains, and the sign-off
       equivalence of the netlist with this RTL
   * - G4
     - low
     - A gate forced open in front of a pipeline or data port register (18 gates, about 1,000 flops) changed no
       output in a million cycles, so the plan's claim that every stuck-open gate is a fault that the
       testbench sees did not hold.
     - The specification now says which stuck-open gates only cost power. The netlist-to-RTL check compares
       each register's clock and enable, so a gate opened too wide in the netlist still fails sign-off. An
       activity check of each gate on the workload run was proposed and is not built.
     - sign-off checks ``equiv`` and ``rtl``; the RTL enable itself is covered by nothing but review
   * - G5
     - low
     - The plan named only the engine's write and pop enables as deep. The ingress store, pointer, count and
       discard gates and the chain state's pop gates also come from the turn decode, and the worst gate path
       runs from ``decode_chain`` across the gap beside state RAM new to an ingress store gate.
     - The specification names these paths.
     - sign-off's gating checks at both corners, before and after the kit update
   * - G6
     - low
     - Case analysis holds ``scan_en`` constant in both modes, so no check times it at the 166 gates' test
       enables or the flops' scan enables. A reviewer's own timing of it in shift mode found 0.99 ns of hold
       missing against a 0 ns minimum input delay at the pin. The gates themselves can't glitch on it, since
       their latch follows the enable only while the clock is low.
     - None in this release. The scan tests run ``scan_en`` slowly, and the own scan shift and capture checks
       run without delays. It is listed as open.
     - nothing
   * - G7
     - low
     - The SRAM branches led the registers' mean clock arrival by less than the plan's 0.8 ns in the first gated
       layout, so the plan's read-path budget was too high.
     - The specification gives the leads of the gated layout. Sign-off's setup and hold at the SRAM pins
       still pass.
     - the clock tree stage's SRAM clock figures; sign-off slack

   * - T1
     - medium
     - At the top, the egress pin flops' gated nets pulled each antenna's 32 flops to their gate during
       placement, up to 3.6 mm from their pins (median 2,683 um against 239 um in release 1.0.2), where the
       plan puts the port flops under their pins. Timing still met, with 1.02 ns of egress slack.
     - The egress pin flops went back on the free clock (about 0.6 mW), which did not move them: the next layout
       placed antenna 0's a median 2,809 um from their pins and antenna 3's ingress pin flops 2,865 um, beside
       the gated stage flops at their partition. Placing the port flops under their pins in the flow is open.
     - sign-off's port budgets at both corners, before and after the kit update; no check of the distance
   * - T2
     - low
     - The top's deepest gate enables, at the scheduler's divider, symbol and arm gates, pass through a 16-bit
       compare and had 0.42 to 0.68 ns of setup on the first layout, where the record said several
       nanoseconds.
     - The specification and the record name these paths.
     - sign-off's gating checks at both corners, before and after the kit update
   * - T3
     - low
     - The core's write bus registers (``execute_addr``, ``execute_data``) have no reset and now load only on a
       FIFO pop, so the partitions' ``cfg_wdata`` and the status clear mask were unknown from the first poll
       after a reset until the first ring write, where release 1.0.2 gave 0. Both are read only with their
       strobes, which nothing proves.
     - The registers reset to 0, with their gate open in reset.
     - the own four-state reset check, and bench runs ``reset_core`` and ``reset_sweep``
   * - T4
     - low
     - The top misses ``scan_en`` hold in shift mode at the fast corner as well, by up to 0.19 ns at gate test
       enables and 0.82 ns at flop scan enables, when ``scan_en`` is timed at all (it is held by case analysis).
       A ``scan_en`` change just after a rising edge could then cut a gated clock pulse short.
     - None in this release, as for G6. Listed as open.
     - nothing
   * - T5
     - low
     - The top's gating record named a renamed proof and called the layout not run.
     - The record is brought up to date.
     - none needed

Cases worked and found sound: an enable high in the cycle a reset ends (every enable comes from a register held
in reset or from a strobe whose registered valid is held in reset, and the flops' asynchronous reset does not pass
through a gate), the change from shift to func and back (the latch follows GATE or SCE only while the clock is
low, so a gated clock can't glitch, and the first functional edge sees the functional enable), a FIFO write in
the first cycle the gate opens (the entry gate's latch is open all through the cycles in which the store gate is
closed and closes on the store clock's rising edge, after which the write pointer changes), and the timing of the
enables at the gates' clock pins, all timed in both modes. The partition's data port gates take their enable from
a partition input and meet setup within the 4.5 ns input budget. A second review worked the same cases on the top's gates
(rows T1 to T5): enables in the cycle either reset ends, the write FIFO, snapshot and ring node registers at the
crossing (every gate's enable is in its own clock domain), the enable and port timing, and the scheduler's cut
history, which ``rule_symbol_lag`` shows equal to release 1.0.2's check in every reachable case. The reviews did
not check the ingress comparison beyond 10 cycles, the engine or the whole partition by proof, or timing-annotated gate-level
simulation.


Outline review
==============

Release 1.2 shrinks the outlines around the release 1.1 netlists (design specification, sections Partition size,
Die size and Top strip). The changed floorplan went through the same kind of review, by a reviewer who had no
part in it, given the requirements and the changed sections. The cases were worked on the routed layouts of both
levels before and after the kit-update ECO, and on the same files of release 1.1. The wire and track counts and
the broadcast and port slacks were measured by scripts outside the repository, with the ECO's updated views and
each level's extracted parasitics at the slow corner. The sign-off figures of release 1.2 came later, from the
release build (``runs/release_1_2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - O1
     - medium
     - The gap beside state RAM new has no spare vertical tracks. At the cuts through the gap along the RAM's
       lower and upper edges 408 and 405 routed nets cross. Metal4 carries 218 and 212 of them, more than its 214
       tracks, because the router packs wires at the 0.415 um minimum pitch off the track grid, and Metal2
       carries 180 and 187 on 214 tracks. Release 1.1 had 428 crossings on 350 tracks a layer. A later change
       that adds more than about 20 crossing nets has no room. The plan's 100 um minimum was never derived from
       the crossing count, and at 90% of the tracks 406 crossings need about 108 um.
     - None in this release, because the RTL is frozen and the partition routes with no marker before and after
       the ECO (which rerouted 17 nets there). The design specification now states the headroom, so that an RTL
       change that adds crossings first cuts others or takes a thirteenth strap pitch. No check compares the
       crossing count with the gap's tracks.
     - the router's markers and sign-off's routing and DRC of the partition before and after the ECO; layout
       figures ``place_global crossing_nets`` (330) and ``crossing_scan_nets`` (83); ``runs/outline_1_2.rst``
   * - O2
     - medium
     - 81 of the partition's 164 neighbouring pin pairs are two tracks (0.96 um) apart on Metal4, as 89 were in
       release 1.1. In the top's ECO views stage the router left a Metal3 short between the nets of ``u_ant1``
       pins ``egr_data[13]`` and ``osc_value[1]``, which cleared only once both nets were routed again. The
       1.92 um keep-out guards only the scan pins.
     - The ECO views stage routes the nets of any marker again (``flow/eco_views.tcl``). Four tracks between all
       partition pins (about 315 um of the 817 um that they span) would remove the cause, but changes the
       partition's abstract and pins, so it is left to the next release that rebuilds the partition. Open.
     - layout figures ``11_views router_markers_first`` (1) and ``router_markers`` (0) of the top's ECO;
       ``runs/outline_1_2.rst``
   * - O3
     - low
     - The top's global route exceeds the capacity kept for detailed routing on 2,056 gcell edges by 5,619
       tracks (1.1: 959 edges, 2,091 tracks), with the tightest area under the table RAM's west end at 126%.
       Repair after global routing ended at -0.141 ns, and only the later stages brought the top to +0.439 ns.
       441 routed nets cross the die's middle in the strip, where the plan counted about 310. Over the table
       RAM only Metal5 crosses, with 133 wires on 282 tracks.
     - None for this release, because detailed routing leaves no marker before or after the ECO. The design
       specification gives the measured crossing count, and a shorter strip is ruled out by it and by the trial
       at 2.5:1.
     - the top's ``9_route_global.log`` and ``route_global`` figures; the router's markers; ``runs/outline_1_2.rst``
   * - O4
     - low
     - The port flops are still far from their pins, as finding T1 left them. ``make port-flops`` gives antenna
       0's egress pin flops a median 2,503 um from their pins (largest 3,354 um; 1.1: 2,735 and 3,601 um) and
       antenna 3's ingress pin flops 1,563 um (2,508 um; 1.1: 2,627 and 3,649 um). After the ECO the worst egress
       path has +0.85 ns at the slow corner and the worst ingress path +0.98 ns (1.1: +0.81 and +0.79 ns).
     - None in this release. The port budgets pass, and placing the port flops under their pins stays open.
     - sign-off's port budgets before and after the ECO; ``make port-flops``
   * - O5
     - low
     - Figures of the design specification differed from the layout. State RAM new's lower edge is 529.20 um
       above the south edge, not 544.32 um. The table RAM's top is 13.52 um below the core's top, because the
       macro stage rounds its row down, and its pin side has 74.38 um to the partitions' keep-out, not about 60
       um. The top's cells fill 44.7% of the strip outside the table RAM at placement and 48.8% at the end.
     - The sections Placement bands and Top strip give the layout's figures.
     - layout figures ``macros state_new_y_um``, ``place_detail cell_area_um2`` and ``finish cell_area_um2``

Cases worked and found sound:

- The oscillator broadcast. In the top's ECO layout the worst path into a partition's oscillator pins
  (``u_ant3/osc_value[3]``) has +1.82 ns at the slow corner, against +2.14 ns before the ECO and +0.79 ns in the
  ECO layout of release 1.1. The longest broadcast net is 1,318 um (1.1: 1,245 um), with slews up to 1.12 ns under
  the library's 2.51 ns limit. The scheduler's broadcast has at least +1.61 ns and the configuration broadcast
  +2.37 ns.
- The pin pitch at the top. The 286 north pins are exactly 12.48 um (26 tracks) apart, all on the Metal4 track
  grid. Every partition pin lands on a top Metal4 track in all four placements, where release 1.1 had 330 of 660
  half a track off in two of them.
- IR drop with fewer straps, as an estimate. The partition has 12 VDD and 12 VSS TopMetal1 straps (13 and 12 in
  1.1), each carrying about 1.36 mA against 1.24 and 1.34 mA, which puts its drop near 0.05% and 0.13% against its
  1.1% share. The top has 480 VDD and 432 VSS feed points under the assumed chip grid (547 and 534 in 1.1), since
  one TopMetal2 row now lies outside the die, so its drop should stay under 0.1% against the 0.8% share.
  Sign-off's IR check measures both on the release layouts.
- The channels and strips. The 10 um channels hold no cell and no strap, the partitions' side keep-outs cover
  them, the top bridges 288 partition strap pins, and the crossing-buffer strips are 51.5% full (50.4% in 1.1).

The review did not check hold at the fast corner on the broadcast and port paths, or the routing of the
partition after an RTL change, which exists only as a track count.

