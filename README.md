# Horsetail-DUC

Horsetail-DUC is the transmit digital up-converter of a 4T4R radio unit. Each of its four antennas combines up
to three carriers of 1.4, 3 or 5 MHz (16-bit I/Q at 1.92 to 7.68 Msps) into one 15.36 Msps composite, and a
carrier can be added, retuned, resized or removed live with a raised-cosine crossfade inside one cyclic prefix.
The block is built on IHP SG13G2 at 138.24 MHz as four copies of a hardened antenna partition (`hduc_antenna`,
three SRAMs each) under a top level (`hduc_top`: oscillators with the sine table, the handover scheduler, the
register ring node and the port registers).

![Placed top level with its four partitions](runs/hduc_top.png)

The specification is in [doc/plan.rst](doc/plan.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review of the plan in [doc/design_review.rst](doc/design_review.rst)
and the notes for chip integration in [doc/integration.rst](doc/integration.rst).

## Status

**Release 1.4 is made.** It mends one fault of release 1.3's RTL against the interface specification: in a long
stream of writes during which the core never stopped being busy, such as table high halves alone behind slot 8
with chain 3 audible, the write FIFO's done pointer fell 16 entries behind its write pointer, the two 4-bit
pointers became equal with writes still in the FIFO, and a core reset then lost those acknowledged writes without
RING_STATUS[0]. The done pointer now stays within two entries of the read pointer however long the core is busy.
The bench run `reset_stream` fails on release 1.3's RTL and passes on release 1.4's (`runs/release_1_4.rst`). Only
the top's RTL changed: the partition was built again from the same files and its layout is byte for byte that of
release 1.3, and the top was laid out again in the outlines, floorplan and flow of release 1.3. Every figure of the
1.4 column comes from one `make release-build THREADS=8` from a clean checkout of commit `08c0d3d` with `build/`
empty (`runs/release_1_4.rst`), and the 1.3 column from release 1.3 (`runs/release_1_3.rst`). All four
configurations passed sign-off, and both release runs passed their bars. In that build the partition's whole
sign-off run found no locked limits beside the checkout and marked its lock check not applicable; a `--only lock`
run of the same configuration from the same checkout then passed it, and the other three whole runs and both
release runs compared the locked limits and passed.

| Target (specification) | Limit | Release 1.3 | Release 1.4 |
|---|---|---|---|
| Partition outline | 54% starting utilization | 897.20 x 1,247.40 um, 54.44% | the same layout |
| Die outline | about 2.5:1 | 3,639.36 x 1,481.76 um (2.456), 5.393 mm2 | the same |
| Placed utilization, partition (cells and macros over the core) | none stated | 67.8% | 67.8% |
| Egress throughput, worst antenna | at most 9.0 core cycles a sample | 9.000 | 9.000 (bench `workload`) |
| Partition power at the `workload` run | at most 23.0 mW | 19.81 mW (20.09 after the ECO) | 19.81 mW (20.09 mW after the ECO) |
| Block power at the `workload` run | at most 110.0 mW | 93.2 mW (94.5 mW after the ECO) | 93.2 mW (94.5 mW after the ECO) |
| Setup slack, func and shift, all corners | 0 or more | partition +0.567 ns, top +0.230 ns | partition +0.567 ns, top +0.346 ns |
| Hold slack, both modes, all corners | 0 or more | partition +0.092 ns, top +0.081 ns | partition +0.092 ns, top +0.110 ns |
| Clock-pin slew at the typical corner | at most 150 ps | partition 82.0 ps, top 64.9 ps | partition 82.0 ps, top 64.3 ps |
| Static IR drop per rail | partition 1.1%, top 0.8% | 0.054%, 0.079% | 0.054%, 0.109% |
| After the ECO: setup, hold | 0 or more | partition +0.377 / +0.094 ns, top +0.083 / +0.077 ns | partition +0.377 / +0.094 ns, top +0.105 / +0.113 ns |
| After the ECO: slew, IR drop | 150 ps; 1.1% and 0.8% | 88.6 / 67.2 ps; 0.055% / 0.084% | 88.6 / 67.2 ps; 0.055% / 0.114% |
| DRC and LVS | no marker | clean at both levels, the top's ECO with the kit's extra rules | clean at both levels, the top's ECO with the kit's extra rules (3,249 s in its DRC check) |
| Global route, tracks over the capacity kept for detailed routing | none stated | 2,967 and 5,147, with 10 and 3 edges short of tracks | 2,967 and 5,672, with 10 and 17 edges short of tracks, all routed without a marker |
| Detoured nets (`make detours`) | none stated | 86 and 2 | 86 and 4 (the partition's as in 1.3; at the top `ing1_slot[2]`, `ing0_symbol`, `ing1_symbol` and `ing0_ready`, round the table RAM) |
| Partition and top cells | 34,000 and 26,000 | 23,382 and 13,682 at synthesis | 23,382 and 13,523 at synthesis |
| Clock gates, share of flops behind one | none stated | partition 166, 95.2%; top 43, 78.7% | partition 166, 95.2% (5,265 of 5,528); top 43, 78.7% (2,223 of 2,826) |
| Banned cells after the kit update | none at any level | none; the ECO added 21 buffers to the partition and 46 buffers and 3 inverters to the top | none; the ECO added 21 buffers to the partition and 37 buffers to the top, and resized, moved or removed nothing |
| Flat timing across the hierarchy (own check) | 0 or more | setup +0.230 ns, hold +0.037 ns (after the ECO +0.082 and +0.035 ns) | setup +0.345 ns, hold +0.073 ns (after the ECO +0.104 and +0.074 ns) |

The power of each level by kind, from each sign-off run's instance report (`scripts/power_breakdown.py`):

| Level | Sequential | Clock | Combinational | SRAM | Total |
|---|---|---|---|---|---|
| partition, 1.3 and 1.4 | 7.70 | 3.31 | 4.59 | 4.21 | 19.81 mW |
| partition after the ECO, 1.3 and 1.4 | 7.72 | 3.39 | 4.76 | 4.21 | 20.09 mW |
| top's own, 1.3 | 5.64 | 3.44 | 1.99 | 2.85 | 13.92 mW |
| top's own, 1.4 | 5.60 | 3.41 | 2.06 | 2.84 | 13.92 mW |
| top's own after the ECO, 1.3 | 5.67 | 3.53 | 2.10 | 2.85 | 14.15 mW |
| top's own after the ECO, 1.4 | 5.63 | 3.50 | 2.17 | 2.84 | 14.15 mW |

The top has 159 fewer cells at synthesis than in release 1.3 and the same 2,826 registers. The only RTL change is
the done pointer's logic; the difference in cells was not traced further.

![Partition of release 1.4, the same layout as release 1.3](runs/hduc_antenna.png)

## Closed and open

Closed: the specification and interface, the reference model and the self-checking testbench, the RTL of both
levels at full size with clock gates on every register group that shares a load enable, constraints by mode,
synthesis, floorplan with the outlines of release 1.2 (the partition at 54.44% starting utilization, which `make
check-floorplan` holds to 54% within 0.5% either way), placement in bands around state RAM new, pins, power grid,
scan, clock trees built through the gates, routing, the last repair on the extracted layout, fill and GDS of both
levels, the partition's abstract, the kit update and its ECO of both levels, and the hand-off views before and
after the ECO. All four sign-off configurations pass on one build, as do the own checks before and after the ECO
(scan shift and capture, the four-state reset check, flat timing, the targets, banned cells) and both release
runs. `make antenna-strict` was not run on the layouts of releases 1.2, 1.3 or 1.4.

The partition's survivors in its sign-off are `hduc_engine.v:153`, `hduc_antenna.v:299`, `hduc_part_regs.v:194`,
`hduc_ingress.v:76` and `hduc_fade_sum.v:105`, so 28 of 30 and 17 of 20 were caught. Four are proved equal to the
RTL by decided proofs in `tests/formal/` (`engine_153`, `antenna_298`, `ingress_76`, `fade_sum_105`); the fifth is
open (below). The top caught 26 of 30 and 20 of 20. Three of its survivors are answered: `hduc_chain_seq.v:45` by
`chain_seq_45`, `hduc_sched.v:319` by `rule_late_arm` and `hduc_engine.v:247` (state RAM old enabled in the turns
that read state RAM new alone) by `engine_247`. The fourth is open (below). `make mutant-proofs` ended MUTANT
PROOFS PASS (14) on the RTL of release 1.4 (`runs/mutant_survivors.rst`).

Open:

- `hduc_engine.v:172` (bit 1 of chain 2's stage-0 write count stuck at 1) changes the engine's output pairs
  for up to 109 periods after a chain restarts over an earlier run's RAM words. It is a listed miss of the
  bench, which sees no egress difference because the new chain's fade is still 0 then
  (`runs/mutant_survivors.rst`). No proof covers the top's outputs for it.
- `hduc_part_regs.v:194` (`buffer_count == 3'd1` stuck at 0 in `coef_busy`) lets the done pointer reach the
  read pointer while a coefficient write still waits alone in a partition's buffer, so a core reset in that time would lose it
  without RING_STATUS[0]. It shows at the ports only if the write waits longer than the pointer's crossing (about
  100 ns). A probe run measured up to 130 ns with four chains audible, and the bench test built on it was not
  finished, so the mutant is a listed miss (`runs/mutant_survivors.rst`).
- The bench's twelve runs took 41 s of simulator time in all in the top ECO's sign-off run of the release build,
  over the 40 s that sign-off asks for, which it reports as a note (34.0 to 35.7 s in the other three runs).
  `reset_stream` adds about 1.3 s with its four rounds, since each restarts chain 3 at
  symbol 1 after the core reset.
- No bench run makes a coefficient load in which a partition's buffer never empties for 16 or more writes, the
  second case of the fault mended in release 1.4. The fix covers it by construction, but no run shows it.
- The top's setup margin after the kit-update ECO is +0.105 ns, its smallest margin.
- The gap beside state RAM new has no spare tracks: about 410 nets cross it on 428 vertical Metal2 and Metal4
  tracks, so an RTL change that adds more than about 20 crossing nets needs a wider partition (design review O1).
- Many of the partition's neighbouring pins are two tracks apart (81 of 164 pairs in release 1.2). In release 1.3
  one such pair of `u_ant2` (`egr_data[26]` and `egr_data[27]`) left a short in the top's ECO views stage, which
  its reroute cleared once it also took the nets of the pins beside the marker (design review O2). Four tracks
  between all pins would remove the cause, but changes the partition's pins, which releases 1.3 and 1.4 leave as
  they are.
- Detoured nets are 86 in the partition (79 round the coefficient RAM and 9 round state RAM new, two of them round
  both, one of them a clock leaf) and 4 at the top (`ing1_slot[2]`, `ing0_symbol`, `ing1_symbol` and `ing0_ready`,
  round the table RAM). Timing is met.
- `scan_en` is not timed in any mode, since case analysis holds it constant (design review G6 and T4). A timing
  of it in shift mode outside the flow missed hold by up to 0.99 ns at flop scan enables and 0.19 ns at gate test
  enables.
- A clock gate that sticks open in front of a pipeline or data port register (about 1,000 flops of the
  partition) changes no output, so only the netlist's equivalence with the RTL and the power run would show it
  (design review G4). No activity check of each gate is built.
- The top's port flops are not all under their pins: `make port-flops` on the release build of 1.4 gives antenna
  0's egress pin flops a median 2,590 um (largest 3,316 um) from their pins and antenna 3's ingress pin flops
  1,231 um (2,240 um), before and after the ECO (design review T1 and O4). Timing is met.
- The top's IR figure rests on an assumed TopMetal2 grid of the chip (151.2 um), stated in
  [doc/integration.rst](doc/integration.rst).
- The kit's density rules are not run at either level.
- The change-over table of a coefficient write to a running chain's bank is checked by the `coef_bank` run at one
  write phase per row, with one chain running.

## Release note

Release 1.4 is built from commit `08c0d3d`; later commits add records and documents only. It changes from release
1.3:

- the write FIFO's done pointer follows the read pointer and stays one entry behind it while the core holds or
  executes a write, in place of standing still for as long as the core is busy. The ring end therefore sees the
  write and done pointers equal only once every pushed write is done, however long the core stays busy, and a
  core reset sets RING_STATUS[0] whenever an acknowledged write is not yet executed or not yet in its SRAM. A clear
  at a ring reset keeps a write that the core took before it pending until it is done (`rtl/top/hduc_async_fifo.v`,
  commit `11dcbfe`).
- the bench runs `reset_stream` inside the simulation of `reset_core`, `reset_ring` and `reset_inflight`.
- the design specification's paragraph on the done pointer states the new rule; the interface specification is
  unchanged, since its row Core reset alone, write FIFO was already true of the fixed design.

No constraint, flow script or setting changed, and no ECO or metal-change script was written for this change: the
top is laid out anew. Every target stays met before and after the kit update, and the power stays within its
budget (partition 19.81 mW, block 93.2 mW). Release 1.3 stays buildable from commit `1fbb258` and release 1.2 from
`a82f34b` (neither built again here). Releases 1.1, 1.0, 1.0.1 and 1.0.2 stay buildable from `1d6574d`, `2fb857b`,
`21ad907` and `41f7a33`, and their sign-off fails the lock check, since the locked limits hold the outlines of
release 1.2.

## Building and testing

You need the installed tools named in [tools/README.rst](tools/README.rst), the IHP SG13G2 kit in `$PDK_ROOT`, and
the `signoff` command, which is the project's sign-off and which the project does not copy or wrap.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: sign-off of the design, bench, coverage and mutants at both levels, the partition's flow through global placement, the equivalence proof, the floorplan checker and its failing cases, and the early sign-off of both levels, and a test of the GDS digest. This is the project's test command. |
| `make all` | both levels to GDS, the floorplan checker and the pictures |
| `make partition`, `make top` | one level to GDS, with the partition's abstract for the top |
| `make release-build` | the release sequence as one command: `make signoff SIGNOFF_FLAGS=--record`, `make release`, `make handoff-eco`, `make handoff`, `make detours`, `make clock-gates` and the pictures, with each step's times in `build/release_build.log` (for release 1.4 from an empty build at `THREADS=8`, 2 hours 13 minutes of sign-off and 55 minutes for the rest) |
| `make signoff` | both levels to GDS, the whole sign-off of each, the own checks, then the kit-update ECO of both levels, its sign-off and its own checks (2 hours 13 minutes from an empty build at `THREADS=8` for release 1.4, of which the top ECO's DRC with the extra rules took 54 minutes) |
| `make own-checks` | scan shift and scan capture through every chain, the four-state reset check, flat timing, the targets and the clock gate report |
| `make clock-gates` | each level's clock gates and the share of its flops clocked through one |
| `make macro-power`, `make macro-power-eco` | write the partition's power from its sign-off report into the top's configuration, which `make signoff` checks |
| `make kit-update` | the kit update's views in `build/kit_update` (Liberty without the banned cells, layer RC and extraction rules with the raised capacitance) |
| `make eco` | the kit-update ECO of both levels in `build/eco` |
| `make release` | the release bars on both ECO configurations, once their figures are recorded |
| `make mutant-proofs` | the proofs that each surviving mutant equals the RTL, and the failing proof of a mutant that differs, for each, and the rule proofs of the interface specification, each passing on the RTL and failing on a copy that breaks the rule (about 10 minutes, outside CI) |
| `make pictures-eco` | the pictures of the ECO layouts |
| `make handoff`, `make handoff-eco` | GDS, LEF, Liberty, netlists, SPEF and stand-alone SDC of both levels, before and after the ECO, in `build/handoff` |
| `make detours` | the nets whose routes go round a macro, on the final layouts |
| `make port-flops` | the median and largest distance of each antenna's ingress and egress port flops from their pins at the top, before and after the ECO |
| `make antenna-strict` | the kit's antenna rules on the top's merged layouts before and after the ECO, each metal step counting only the diodes it reaches (about 25 minutes a layout, outside CI) |
| `make banned-cells NETLISTS=...` | fails on any banned cell in the given netlists |
| `make model-check`, `make ring-cut-fails` | the reference model's self-test, and the ring_cut run on the node before the ring reset fix, which must fail |
| `make early` | early sign-off of both placed levels |

Each own check has a `*-fails` target that runs it on a bad input in `tests/cases/` and passes only if the check
fails there. `build/` holds every result and is rebuilt from the committed files. Stages rerun only when the
content of an input changes.

## Testbench runs

| Run | What it checks |
|---|---|
| `workload` | three carriers on all four antennas, sustained, and the throughput figure |
| `handover` | add, retune, resize and remove, at both ends of a long symbol |
| `chains` | every chain type and the worst mix of four chains at full rate, then a type 2 chain started in a period that is a multiple of 4, whose output pair is pushed in the cycle of the mixer's pop |
| `ingress` | the router's lead, a late sample, an idle antenna, a misplaced symbol flag, unmapped tags |
| `regs` | every writable register group, write then read in back-to-back packets |
| `errors` | unmapped and write-only reads, refused handovers, accesses during reset |
| `reset_core`, `reset_ring` | each reset alone in mid-traffic, and an access in the first cycle after it |
| `reset_sweep` | both resets at their minimum length, alone and together, across the write crossing |
| `timebase` | the time base without any chain, symbol lengths changed at a boundary |
| `coef` | table and coefficient loads at the full ring rate during a handover |
| `requests` | requests that meet on one register or resource: image reads after other writes, clears against snapshots, bank changes, table writes behind slot 8 |
| `ring_cut` | a minimum-length ring reset that ends at every word of a run of back-to-back packets and at the gap, with A and D words that decode as writes to the live carrier's frequency and gain |
| `drop_saturation` | more than 255 samples of an unmapped tag, the drop count held at 255, cleared by a PART_STATUS write of 0, and counting again from 0 |
| `same_tag` | two running chains with one tag, in both start orders, where the lower index takes every sample and the other chain underruns |
| `handover_commands` | arm and cancel in one HO_CTRL write, with a handover armed and with none, HO_CHAINS and HO_SYMBOL written while a handover is armed and while it runs, and a retune cancelled in symbol S-1, whose old chain keeps running |
| `long_every` | SYM_LONG_EVERY of 0 (only symbol 0 long) and of 1 (every symbol long), each with a handover that starts in a long symbol |
| `write_order` | two writes to one register in back-to-back packets, for GAIN, FREQ and SYM_LEN in the core and for RING_STATUS in the ring domain, where the later value stays |
| `fifo_full` | table high halves back to back behind slot 8 until the write FIFO is full: the refused writes answered with error and RING_STATUS[1], and every accepted write applied in order |
| `discard_race` | a late sample that reaches the FIFO in the cycle of a pop of its chain, once with a discard pending and once in the cycle of the pop that misses it, each of them discarded |
| `coef_bank` | coefficient writes to the bank of a running chain in its warm-up and to the other bank, with the other chains audible |
| `underrun_long` | a type 0 chain that misses 40 inputs in a row, then the late samples in stream order: each is discarded, and the egress, ready and symbol flags are as if none had been late |
| `retype_race` | a CHAIN_CFG write of another type sampled at `ring_in` 121 to 183 ns before a start at the partition's pins, after the scheduler has decided it: the chain runs as the decided type, and the new type applies at its next start |
| `reset_inflight` | core resets from 0 to 114 ns after the done header of a coefficient write, and after a table write that waits for slot 8: each write is in its SRAM or reported in RING_STATUS[0] |
| `reset_stream` | core resets as soon as the last done is back of 41, 48, 57 and 64 TABLE_HI writes alone, back to back behind slot 8 with chain 3 audible: RING_STATUS[0] reads 1 in each reset and after the first pass |

You select a run with `+test=NAME`, or several in turn with `+test=NAME,NAME`. Sign-off takes at most 12 runs of
a bench, so `designs/*.json` runs `reset_core` with `reset_ring`, `reset_inflight` and `reset_stream`, `regs` with `errors` and
`write_order`, `handover` with `timebase`, `handover_commands` and `long_every`, `ingress` with `discard_race` and
`underrun_long`, `coef` with `coef_bank`, `requests` with `fifo_full`, and `same_tag` with `retype_race`, as one
simulation each.

Every outcome in the interface specification's tables now has a run or a proof. Four cannot be reached by a run,
since a bench that sees only the ports cannot choose the cycle in which a ring write reaches the core, or wait
72 million periods. Each is proved on the RTL from reset by `make mutant-proofs`, and each proof fails with a
trace on a copy of the RTL that breaks its rule:

| Outcome | Proof |
|---|---|
| w1c clear and hardware set of one status bit in one cycle | `rule_set_wins_sched`, `rule_set_wins_ring`, `rule_set_wins_part` |
| PART_STATUS write in the cycle of a dropped sample | `rule_drop_restart` |
| arm that comes too late for its symbol | `rule_late_arm` from reset, and `rule_late_arm_any_state` for the symbol of the start and of a remove's ramp, which no wrong copy reaches from reset within the engine's depth |

`make ci` runs every bench run at both levels in the function checks, with coverage and mutants. The gated
bench runs about a third slower in the simulator, and the mutant checks repeat it, so CI gives the two function
checks 7 jobs each. CI (`.ci/run`) with an empty `HOME` on a clean checkout of commit `08c0d3d`, from which release
1.4 is built, passed 15 of 15 steps in 907 s on this machine beside the release build's sign-off, within the aim of
20 minutes.


## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of the partition (`antenna/`), the top (`top/`) and the wrappers (`common/`) |
| `tb/` | the testbench and its reference model |
| `constraints/` | SDC of both levels, by mode and interface |
| `flow/` | the layout scripts, one per stage, and the north pin order |
| `tools/` | synthesis script and tool command lines |
| `scripts/` | generators of the engine schedule and the fade table, checkers, the landing script |
| `signoff/` | sign-off configurations and the list of open items |
| `runs/` | the run table, run records and layout pictures |
| `tests/cases/` | inputs that the checkers must reject, the mutant patches of the proofs and the patches that break each proved rule |
| `tests/formal/` | the mutant proofs, and the rule proofs (`rule_*`) |
