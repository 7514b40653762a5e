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

**Release 1.0.2 is made**, as commit `41f7a33`, from the build of commit `5072221`, which differs from it only in
`signoff/pending`. Both levels are signed off on the installed kit and after the kit update. One `make signoff
SIGNOFF_FLAGS=--record THREADS=8` from a clean checkout of `5072221`, with `build/` empty, gave `SIGNOFF PASS` at
`hduc_antenna`, `hduc_top` and `hduc_antenna_eco`, and every own check passed. Its top ECO sign-off failed only because the pending list still held the row of the earlier frozen-placement failure,
under which nothing failed any more. Commit `41f7a33` removed the row and changes nothing else, and the rest of the
recipe ran from it on the same build: `SIGNOFF PASS` at `hduc_top_eco` (31 passed, the kit's extra DRC rules
included), `make own-checks-eco` passed, and `make release` gave `SIGNOFF PASS` on both ECO configurations
(`runs/release_1_0_2.rst`). `signoff/pending` is empty.

The figures below come from that run (`runs/signoff.csv`, `runs/release_1_0_2.rst`). The partition's RTL changed
once since release 1.0.1, in commit `ce569e3`, to discard a late sample that reaches its FIFO in the cycle of the
pop that misses it, as the interface states (`runs/ingress_late_sample.rst`). Both levels were built again from
it, so no layout file equals release 1.0.1's. The top's RTL is unchanged since commit `8e2d766`. The kit-update
ECO keeps every standing cell's size since commit `ac58976` (`runs/eco_frozen_resize.rst`). The kit-update column
is the ECO build of `5072221`, timed with the updated views.

| Target (specification) | Limit | Signed-off build | After the kit update (ECO) |
|---|---|---|---|
| Egress throughput, worst antenna | at most 9.0 core cycles a sample | 9.000 (bench `workload`) | 9.000 |
| Setup slack, func and shift, all corners | 0 or more | partition +0.876 ns, top +0.742 ns | partition +0.806 ns, top +0.461 ns |
| Hold slack, both modes, all corners | 0 or more | partition +0.086 ns, top +0.112 ns | partition +0.084 ns, top +0.131 ns |
| Setup uncertainty core / ring, hold uncertainty | 220 / 600 ps, 50 ps | in the SDC, checked by sign-off | same |
| Input delay ingress, output delay egress, ring | 3.3 ns, 3.6 ns, 8 ns | in the SDC, met at both levels | same |
| Clock-pin slew at the typical corner | at most 150 ps | partition 54.2 ps, top 64.2 ps | partition 55.8 ps, top 66.3 ps |
| Static IR drop per rail | partition 1.1%, top 0.8%, sum under 2% | 0.093%, 0.085%, sum 0.178% | 0.094%, 0.088%, sum 0.182% |
| DRC and LVS | no marker | clean at both levels | clean at both levels, the top with the extra rules |
| Partition starting utilization | 54% | 53.9% (frozen outline 962.80 x 1,315.44 um) | outline held |
| Die outline | about 2.5:1 | 3,931.68 x 1,572.48 um (2.50) | outline held |
| Channels between partitions | at most 30 um | 20 um | held |
| Partition cells | 34,000 (17,000 planned) | 30,691 at synthesis | 18 buffers added, none resized or moved |
| Top own cells | 26,000 (13,000 planned) | 14,547 at synthesis | 16 buffers added, none resized or moved |
| Power of the workload | none stated | 143.0 mW (top run; partition 30.8 mW) | 143.3 mW (partition 31.2 mW) |
| Banned cells after the kit update | none at any level | none used (don't-use list) | none replaced by the ECO stage at either level; none in any ECO netlist (`make own-checks-eco`) |
| Flat timing across the hierarchy (own check) | 0 or more | setup +0.594 ns, hold +0.035 ns | setup +0.428 ns, hold +0.031 ns |

![Top level after the kit-update ECO](runs/hduc_top_eco.png)

## Closed and open

Closed: the specification and interface, the reference model and the self-checking testbench (21 runs in 12
sign-off runs, all passing; line coverage 98.5% and 98.9%, branches 97.5% at both levels; mutant bars met at both levels), a run or a decided proof for every
outcome in the interface specification's tables (section Testbench runs), the RTL of both levels at full size,
constraints by mode, synthesis, floorplan with the frozen outlines, placement in bands around state RAM new
(`runs/placement_bands.rst`), pins, power grid, scan, clock trees, routing, the last repair on the extracted
layout, fill and GDS of both levels, the partition's abstract, the whole sign-off of both levels, the project's own
checks (`make own-checks`: scan shift and scan capture through every chain, the four-state reset check, flat
timing in both modes, and the targets that sign-off does not measure), the kit update's scripts
(`runs/kit_update.rst`), the kit-update ECO of both levels with its sign-off and own checks, the kit's extra DRC
rules on the top's delivered layout (`runs/top_extra_rules.rst`), the release bars (`make release`), and the
hand-off views of both sets (`make handoff` and `make handoff-eco` on the release build of `5072221`, 21 views
each, each SDC read back).

Every mutant that survived the testbench is answered (`runs/mutant_survivors.rst`). The output FIFO's count
mutant (`hduc_pair_fifo.v:36`) is caught by the `chains` run, and the other six are proved equal to the RTL from
reset by `make mutant-proofs`, each proof also failing on a mutant that does differ. The sign-off still counts
those six as survivors (partition 28 of 30 and 18 of 20 caught, top 28 of 30 and 20 of 20), because its own
analysis assumes no input rule.

Open:

- Release 1.0.2's four sign-offs come from one build, but not from one `make signoff` command: the top ECO's
  sign-off and the ECO's own checks ran from commit `41f7a33` after the run of `5072221` stopped on the stale
  pending row. A single `make signoff` of `41f7a33` has not been run.
- The flow's last timing reads setup 44 ps (partition) and 135 ps (top) below sign-off on the worst paths
  (`runs/release_1_0_2.rst`), on the safe side.
- Detoured nets on the signed-off layouts (`runs/detours_signed_off.rst`): 198 nets at the partition (122 at state RAM new, 76 at the coefficient RAM) and 9 at the top,
  each level with one clock tree branch among them, and 198 and 7 on the ECO layouts. None lies on a path
  within 0.5 ns of its limit on the 1.0.1 layouts. The clock tree stage's setup repair places the die again and
  moves the crossing buffers out of the gap between the placement bands. A run that kept them in place had no
  detour at state RAM new but was not signed off, and the flow is unchanged.
- The top's IR figure rests on an assumed TopMetal2 grid of the chip (151.2 um), stated in
  [doc/integration.rst](doc/integration.rst).
- The kit's density rules are not run at either level.
- The change-over table of a coefficient write to a running chain's bank (interface, section Partition
  registers) is checked by the `coef_bank` run at one write phase per row, with one chain running. Other phases
  were measured by simulation sweeps outside the repository, and a loaded engine was not measured.

## Release note

Release 1.0.2 (commit `41f7a33`, built from `5072221` as described under Status) adds to release 1.0.1:

- a bench run or a decided proof for every outcome in the interface specification's tables. Six runs were added
  (`handover_commands`, `long_every`, `write_order`, `fifo_full`, `discard_race`, `coef_bank`) and six rule
  proofs (`make mutant-proofs`), each seen to fail on a bad input.
- one RTL fix in the partition's ingress, which the `discard_race` run found: a late sample that reaches its FIFO
  in the cycle of the pop that misses it is now discarded, where the block kept it and fed it to the next input.
- a stated behaviour for a coefficient write to the bank of a running chain, with the periods in which the old
  and the new value are used (interface, section Partition registers), checked by the `coef_bank` run.
- a kit-update ECO that keeps every standing cell's size and place, so that it only adds buffers
  (`runs/eco_frozen_resize.rst`).
- the detoured nets of the signed-off layouts, counted and traced to the clock tree stage's repair
  (`runs/detours_signed_off.rst`).
- CI with both levels' function checks side by side, within 20 minutes.

Every layout file differs from release 1.0.1's, since the partition's RTL changed. The layouts before the ECO
equal those of the clean-checkout run of `e5f0947` byte for byte.

Earlier releases stay buildable from their commits with `make signoff` and `make release`: release 1.0 from commit
`2fb857b` (`runs/release_1_0.rst`), release 1.0.1 from commit `21ad907` (`runs/release_1_0_1.rst`) and release
1.0.2 from commit `41f7a33` (`runs/release_1_0_2.rst`).

## Building and testing

You need the installed tools named in [tools/README.rst](tools/README.rst), the IHP SG13G2 kit in `$PDK_ROOT`, and
the `signoff` command, which is the project's sign-off and which the project does not copy or wrap.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: sign-off of the design, bench, coverage and mutants at both levels, the partition's flow through global placement, the equivalence proof, the floorplan checker and its failing case, and the early sign-off of both levels, and a test of the GDS digest. This is the project's test command. |
| `make all` | both levels to GDS, the floorplan checker and the pictures |
| `make partition`, `make top` | one level to GDS, with the partition's abstract for the top |
| `make signoff` | both levels to GDS, the whole sign-off of each, the own checks, then the kit-update ECO of both levels, its sign-off and its own checks (about 4 hours 15 minutes from an empty build, of which the top ECO's DRC with the extra rules takes about 2 hours 15) |
| `make own-checks` | scan shift and scan capture through every chain, the four-state reset check, flat timing and the targets |
| `make kit-update` | the kit update's views in `build/kit_update` (Liberty without the banned cells, layer RC and extraction rules with the raised capacitance) |
| `make eco` | the kit-update ECO of both levels in `build/eco` |
| `make release` | the release bars on both ECO configurations, once their figures are recorded |
| `make mutant-proofs` | the proofs that each surviving mutant equals the RTL, and the failing proof of a mutant that differs, for each, and the rule proofs of the interface specification, each passing on the RTL and failing on a copy that breaks the rule (about 10 minutes, outside CI) |
| `make pictures-eco` | the pictures of the ECO layouts |
| `make handoff`, `make handoff-eco` | GDS, LEF, Liberty, netlists, SPEF and stand-alone SDC of both levels, before and after the ECO, in `build/handoff` |
| `make detours` | the nets whose routes go round a macro, on the final layouts |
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

You select a run with `+test=NAME`, or several in turn with `+test=NAME,NAME`. Sign-off takes at most 12 runs of
a bench, so `designs/*.json` runs `reset_core` with `reset_ring`, `regs` with `errors` and `write_order`,
`handover` with `timebase`, `handover_commands` and `long_every`, `ingress` with `discard_race`, `coef` with
`coef_bank`, and `requests` with `fifo_full`, as one simulation each.

Every outcome in the interface specification's tables now has a run or a proof. Four cannot be reached by a run,
since a bench that sees only the ports cannot choose the cycle in which a ring write reaches the core, or wait
72 million periods. Each is proved on the RTL from reset by `make mutant-proofs`, and each proof fails with a
trace on a copy of the RTL that breaks its rule:

| Outcome | Proof |
|---|---|
| w1c clear and hardware set of one status bit in one cycle | `rule_set_wins_sched`, `rule_set_wins_ring`, `rule_set_wins_part` |
| PART_STATUS write in the cycle of a dropped sample | `rule_drop_restart` |
| arm that comes too late for its symbol | `rule_late_arm` from reset, and `rule_late_arm_any_state` for the symbol of the start and of a remove's ramp, which no wrong copy reaches from reset within the engine's depth |

`make ci` runs every bench run at both levels in the function checks, with coverage and mutants. CI (`.ci/run`)
on a clean checkout of commit `5072221`, alone on this machine, passed in 1,118 s (18.6 minutes), within the aim
of 20. From a clean clone of commit `8cc710f` it took 26 minutes at `CI_JOBS=4` beside a whole sign-off of eight
threads.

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
