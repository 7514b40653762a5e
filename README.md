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

**Release 1.3 is made.** It mends three faults of release 1.2's RTL against the interface specification: a chain
discarded at most 31 late samples after an underrun, a CHAIN_CFG write between the scheduler's start decision and
`seq_start` retyped the chain for the partitions only, and a core reset lost an acknowledged coefficient or table
write that the core had taken but not yet put into its SRAM, without RING_STATUS[0]. The bench runs
`underrun_long`, `retype_race` and `reset_inflight` fail on release 1.2's RTL and pass on release 1.3's
(`runs/release_1_3.rst`). Both levels were laid out again from the changed RTL in the outlines, floorplan and flow
of release 1.2, with one fix to the top's ECO views stage. Every figure of the 1.3 column comes from one `make
release-build THREADS=8` from a clean checkout of commit `1fbb258` with `build/` empty (`runs/release_1_3.rst`),
and the 1.2 column from release 1.2 (`runs/release_1_2.rst`). All four configurations passed sign-off, and both
release runs passed their bars.

| Target (specification) | Limit | Release 1.2 | Release 1.3 |
|---|---|---|---|
| Partition outline | 54% starting utilization | 897.20 x 1,247.40 um, 53.95% | the same outline, 54.44% |
| Die outline | about 2.5:1 | 3,639.36 x 1,481.76 um (2.456), 5.393 mm2 | the same |
| Placed utilization, partition (cells and macros over the core) | none stated | 67.4% | 67.8% |
| Egress throughput, worst antenna | at most 9.0 core cycles a sample | 9.000 | 9.000 (bench `workload`) |
| Partition power at the `workload` run | at most 23.0 mW | 19.61 mW (19.87 after the ECO) | 19.81 mW (20.09 after the ECO) |
| Block power at the `workload` run | at most 110.0 mW | 92.2 mW (93.4 after the ECO) | 93.2 mW (94.5 mW after the ECO) |
| Setup slack, func and shift, all corners | 0 or more | partition +0.814 ns, top +0.488 ns | partition +0.567 ns, top +0.230 ns |
| Hold slack, both modes, all corners | 0 or more | partition +0.098 ns, top +0.095 ns | partition +0.092 ns, top +0.081 ns |
| Clock-pin slew at the typical corner | at most 150 ps | partition 64.3 ps, top 68.9 ps | partition 82.0 ps, top 64.9 ps |
| Static IR drop per rail | partition 1.1%, top 0.8% | 0.072%, 0.076% | 0.054%, 0.079% |
| After the ECO: setup, hold | 0 or more | partition +0.575 / +0.099 ns, top +0.349 / +0.112 ns | partition +0.377 / +0.094 ns, top +0.083 / +0.077 ns |
| After the ECO: slew, IR drop | 150 ps; 1.1% and 0.8% | 66.2 / 73.2 ps; 0.074% / 0.082% | 88.6 / 67.2 ps; 0.055% / 0.084% |
| DRC and LVS | no marker | clean at both levels, the top's ECO with the kit's extra rules | clean at both levels, the top's ECO with the kit's extra rules (2,776 s in its DRC check) |
| Global route, tracks over the capacity kept for detailed routing | none stated | 2,406 and 5,607, all edges with free tracks | 2,967 and 5,147, with 10 and 3 edges short of tracks, all routed without a marker |
| Detoured nets (`make detours`) | none stated | 82 and 5 | 86 and 2 (79 at the coefficient RAM, 9 at state RAM new, 2 at the table RAM) |
| Partition and top cells | 34,000 and 26,000 | 23,021 and 13,489 at synthesis | 23,382 and 13,682 at synthesis |
| Clock gates, share of flops behind one | none stated | partition 166, 95.2%; top 43, 79.6% | partition 166, 95.2% (5,265 of 5,528); top 43, 78.7% (2,223 of 2,826) |
| Banned cells after the kit update | none at any level | none; the ECO added 9 and 15 buffers | none; the ECO added 21 buffers to the partition and 46 buffers and 3 inverters to the top, and resized, moved or removed nothing |
| Flat timing across the hierarchy (own check) | 0 or more | setup +0.487 ns, hold +0.072 ns (after the ECO +0.350 and +0.051 ns) | setup +0.230 ns, hold +0.037 ns (after the ECO +0.082 and +0.035 ns) |

The power of each level by kind, from each sign-off run's instance report (`scripts/power_breakdown.py`):

| Level | Sequential | Clock | Combinational | SRAM | Total |
|---|---|---|---|---|---|
| partition, 1.2 | 7.71 | 3.19 | 4.50 | 4.21 | 19.61 mW |
| partition, 1.3 | 7.70 | 3.31 | 4.59 | 4.21 | 19.81 mW |
| partition after the ECO, 1.3 | 7.72 | 3.39 | 4.76 | 4.21 | 20.09 mW |
| top's own, 1.2 | 5.49 | 3.36 | 2.02 | 2.85 | 13.71 mW |
| top's own, 1.3 | 5.64 | 3.44 | 1.99 | 2.85 | 13.92 mW |
| top's own after the ECO, 1.3 | 5.67 | 3.53 | 2.10 | 2.85 | 14.15 mW |

The partition has 361 more cells and 45 more registers at synthesis than in release 1.2 (16-bit discard counts
and `coef_busy`), and the top 193 more cells and 33 more registers (the done pointer and its synchronizers, the
coefficient tracking and `coef_busy`'s input flops).

![Partition of release 1.3](runs/hduc_antenna.png)

## Closed and open

Closed: the specification and interface, the reference model and the self-checking testbench, the RTL of both
levels at full size with clock gates on every register group that shares a load enable, constraints by mode,
synthesis, floorplan with the outlines of release 1.2 (the partition at 54.44% starting utilization, which `make
check-floorplan` holds to 54% within 0.5% either way), placement in bands around state RAM new, pins, power grid,
scan, clock trees built through the gates, routing, the last repair on the extracted layout, fill and GDS of both
levels, the partition's abstract, the kit update and its ECO of both levels, and the hand-off views before and
after the ECO. All four sign-off configurations pass on one build, as do the own checks before and after the ECO
(scan shift and capture, the four-state reset check, flat timing, the targets, banned cells) and both release
runs. `make antenna-strict` was not run on the layouts of release 1.2 or 1.3.

The partition's survivors in its sign-off are `hduc_engine.v:153`, `hduc_antenna.v:299`, `hduc_part_regs.v:194`,
`hduc_ingress.v:76` and `hduc_fade_sum.v:105`, so 28 of 30 and 17 of 20 were caught. Four are proved equal to the
RTL by decided proofs in `tests/formal/` (`engine_153`, `antenna_298`, `ingress_76`, `fade_sum_105`); the fifth is
open (below). The top caught 26 of 30 and 20 of 20. Three of its survivors are answered: `hduc_chain_seq.v:45` by
`chain_seq_45`, `hduc_sched.v:319` by `rule_late_arm` and `hduc_engine.v:247` (state RAM old enabled in the turns
that read state RAM new alone) by `engine_247`. The fourth is open (below). `make mutant-proofs` ended MUTANT
PROOFS PASS (14) on the RTL of release 1.3 (`runs/mutant_survivors.rst`).

Open:

- `hduc_engine.v:172` (bit 1 of chain 2's stage-0 write count stuck at 1) changes the engine's output pairs
  for up to 109 periods after a chain restarts over an earlier run's RAM words. It is a listed miss of the
  bench, which sees no egress difference because the new chain's fade is still 0 then
  (`runs/mutant_survivors.rst`). No proof covers the top's outputs for it.
- `hduc_part_regs.v:194` (`buffer_count == 3'd1` stuck at 0 in `coef_busy`) lets the done pointer pass a
  coefficient write that still waits alone in a partition's buffer, so a core reset in that time would lose it
  without RING_STATUS[0]. It shows at the ports only if the write waits longer than the pointer's crossing (about
  100 ns). A probe run measured up to 130 ns with four chains audible, and the bench test built on it was not
  finished, so the mutant is a listed miss (`runs/mutant_survivors.rst`).
- The gap beside state RAM new has no spare tracks: about 410 nets cross it on 428 vertical Metal2 and Metal4
  tracks, so an RTL change that adds more than about 20 crossing nets needs a wider partition (design review O1).
- Many of the partition's neighbouring pins are two tracks apart (81 of 164 pairs in release 1.2). In release 1.3
  one such pair of `u_ant2` (`egr_data[26]` and `egr_data[27]`) left a short in the top's ECO views stage, which
  its reroute cleared once it also took the nets of the pins beside the marker (design review O2). Four tracks
  between all pins would remove the cause, but changes the partition's pins, which release 1.3 keeps to its three
  fixes.
- Detoured nets are 86 in the partition (79 round the coefficient RAM and 9 round state RAM new, two of them round
  both, one of them a clock leaf) and 2 at the top (a `core_clk` tree net and `ing1_ready`, round the table RAM).
  Timing is met.
- `scan_en` is not timed in any mode, since case analysis holds it constant (design review G6 and T4). A timing
  of it in shift mode outside the flow missed hold by up to 0.99 ns at flop scan enables and 0.19 ns at gate test
  enables.
- A clock gate that sticks open in front of a pipeline or data port register (about 1,000 flops of the
  partition) changes no output, so only the netlist's equivalence with the RTL and the power run would show it
  (design review G4). No activity check of each gate is built.
- The top's port flops are not all under their pins: `make port-flops` on the release build of 1.3 gives antenna
  0's egress pin flops a median 2,522 um (largest 3,343 um) from their pins and antenna 3's ingress pin flops
  1,573 um (2,477 um), before and after the ECO (design review T1 and O4). Timing is met.
- The top's IR figure rests on an assumed TopMetal2 grid of the chip (151.2 um), stated in
  [doc/integration.rst](doc/integration.rst).
- The kit's density rules are not run at either level.
- The change-over table of a coefficient write to a running chain's bank is checked by the `coef_bank` run at one
  write phase per row, with one chain running.

## Release note

Release 1.3 is built from commit `1fbb258`; later commits add records and documents only. It changes from release
1.2:

- the ingress counts up to 65,535 pending discards per chain (16 bits, from 5), so a chain that misses 32 inputs
  or more after an underrun keeps its sample count.
- the core holds a CHAIN_CFG write to chain c in the last cycle of every period and while a start of chain c is
  on its way to the partitions, so that the scheduler and the partitions start a chain with one configuration.
- the write FIFO has a done pointer, advanced over a write only once it is executed and, for a table or
  coefficient write, in its SRAM. A core reset sets RING_STATUS[0] for every write behind that pointer. The
  partition has a new output, `coef_busy`.
- the bench runs `underrun_long`, `retype_race` and `reset_inflight`, each inside an existing simulation.
- the top's ECO views stage also reroutes the nets of the partition pins within 5, 10 and 20 um of a router
  marker, which cleared a short between two partition pins two tracks apart.
- the interface specification states the bound of pending discards, the hold of CHAIN_CFG writes, the done
  pointer's rule at a core reset, the loss window of a ring reset alone, the corrected change-over figures of a
  coefficient write, and ten points that it had left open.

The outlines, floorplan and flow settings are those of release 1.2. Every target stays met before and after the
kit update, and the power stays within its budget (partition 19.81 mW, block 93.2 mW). Release 1.2 stays buildable
from commit `a82f34b` (not built again here). Releases 1.1, 1.0, 1.0.1 and 1.0.2 stay buildable from `1d6574d`,
`2fb857b`, `21ad907` and `41f7a33`, and their sign-off fails the lock check, since the locked limits hold the
outlines of release 1.2.

## Building and testing

You need the installed tools named in [tools/README.rst](tools/README.rst), the IHP SG13G2 kit in `$PDK_ROOT`, and
the `signoff` command, which is the project's sign-off and which the project does not copy or wrap.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: sign-off of the design, bench, coverage and mutants at both levels, the partition's flow through global placement, the equivalence proof, the floorplan checker and its failing cases, and the early sign-off of both levels, and a test of the GDS digest. This is the project's test command. |
| `make all` | both levels to GDS, the floorplan checker and the pictures |
| `make partition`, `make top` | one level to GDS, with the partition's abstract for the top |
| `make release-build` | the release sequence as one command: `make signoff SIGNOFF_FLAGS=--record`, `make release`, `make handoff-eco`, `make handoff`, `make detours`, `make clock-gates` and the pictures, with each step's times in `build/release_build.log` (for release 1.3 from an empty build at `THREADS=8`, 2 hours 3 minutes of sign-off and 45 minutes for the rest) |
| `make signoff` | both levels to GDS, the whole sign-off of each, the own checks, then the kit-update ECO of both levels, its sign-off and its own checks (2 hours 3 minutes from an empty build at `THREADS=8` for release 1.3, of which the top ECO's DRC with the extra rules took 46 minutes) |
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

You select a run with `+test=NAME`, or several in turn with `+test=NAME,NAME`. Sign-off takes at most 12 runs of
a bench, so `designs/*.json` runs `reset_core` with `reset_ring` and `reset_inflight`, `regs` with `errors` and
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
checks 7 jobs each. CI (`.ci/run`) with an empty `HOME` on a clean checkout of commit `246963e`, which records release
1.3, passed 15 of 15 steps in 816 s alone on this machine, within the aim of 20 minutes (on `3ed4f92`, with the
same code and bench, beside the release build's last sign-off run, 790 s).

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
