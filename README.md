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

Both levels are **signed off**, on the installed kit and after the kit update, and **release 1.0.1** is made.
One `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit `21ad907`, with `build/` empty, gave
`SIGNOFF PASS` at `hduc_antenna`, `hduc_top`, `hduc_antenna_eco` and `hduc_top_eco`, the last with the kit's
extra DRC rules, and every own check passed before and after the ECO. The release bars in the same checkout
(`make release-runs` of that commit, which is `make release` since commit `dbac416`) then gave `SIGNOFF PASS` on
both ECO configurations (`runs/release_1_0_1.rst`).
`signoff/pending` is empty.

The figures below come from that run (`runs/signoff.csv`, `runs/release_1_0_1.rst`). The layouts are the same
files as those of release 1.0 (commit `2fb857b`): every DEF has the same SHA-256, and each GDS is the same
stream apart from its dates, which the GDS writer now leaves out. The partition's RTL is unchanged since commit
`5b396f5` and the top's since commit `8e2d766`. The kit-update column is the ECO build, timed with the updated
views.

| Target (specification) | Limit | Signed-off build | After the kit update (ECO) |
|---|---|---|---|
| Egress throughput, worst antenna | at most 9.0 core cycles a sample | 9.000 (bench `workload`) | 9.000 |
| Setup slack, func and shift, all corners | 0 or more | partition +0.619 ns, top +0.695 ns | partition +0.536 ns, top +0.380 ns |
| Hold slack, both modes, all corners | 0 or more | partition +0.094 ns, top +0.100 ns | partition +0.095 ns, top +0.098 ns |
| Setup uncertainty core / ring, hold uncertainty | 220 / 600 ps, 50 ps | in the SDC, checked by sign-off | same |
| Input delay ingress, output delay egress, ring | 3.3 ns, 3.6 ns, 8 ns | in the SDC, met at both levels | same |
| Clock-pin slew at the typical corner | at most 150 ps | partition 61 ps, top 63 ps | partition 62.6 ps, top 59.2 ps |
| Static IR drop per rail | partition 1.1%, top 0.8%, sum under 2% | 0.136%, 0.077%, sum 0.213% | 0.137%, 0.081%, sum 0.218% |
| DRC and LVS | no marker | clean at both levels | clean at both levels |
| Partition starting utilization | 54% | 54.0% (frozen outline 962.80 x 1,315.44 um) | outline held |
| Die outline | about 2.5:1 | 3,931.68 x 1,572.48 um (2.50) | outline held |
| Channels between partitions | at most 30 um | 20 um | held |
| Partition cells | 34,000 (17,000 planned) | 31,049 at synthesis | 14 hold buffers added |
| Top own cells | 26,000 (13,000 planned) | 14,575 at synthesis; 130,478 placed at all levels | 13 hold buffers added |
| Power of the workload | none stated | 142.6 mW (top run; partition 30.4 mW) | 142.8 mW |
| Banned cells after the kit update | none at any level | none used (don't-use list) | none in the ECO netlists of both levels (`make own-checks-eco`) |
| Flat timing across the hierarchy (own check) | 0 or more | setup +0.545 ns, hold +0.072 ns | setup +0.381 ns, hold +0.067 ns (`make flat-timing-eco`) |

![Top level after the kit-update ECO](runs/hduc_top_eco.png)

## Closed and open

Closed: the specification and interface, the reference model and the self-checking testbench (15 runs in 12
sign-off runs, all passing; line coverage 98.5% and 98.8%, mutant bars met at both levels), the RTL of both levels
at full size, constraints by mode, synthesis, floorplan with the frozen outlines, placement in bands around state
RAM new (`runs/placement_bands.rst`), pins, power grid, scan, clock trees, routing, the last repair on the
extracted layout, fill and GDS of both levels, the partition's abstract, the whole sign-off of both levels, the
project's own checks (`make own-checks`: scan shift and scan capture through every chain, the four-state reset
check, flat timing in both modes, and the targets that sign-off does not measure), the kit update's scripts
(`runs/kit_update.rst`), the kit-update ECO of both levels with its own sign-off configurations and own checks
(banned cells, scan shift, flat timing), the kit's extra DRC rules on the top's delivered layout
(`runs/top_extra_rules.rst`), and the hand-off views (`make handoff` on the build of the `e1017a8` run, `make
handoff-eco` on the build of the `2fb857b` run, 21 views a set, each SDC read back).

Every mutant that survived the testbench is answered (`runs/mutant_survivors.rst`). The output FIFO's count
mutant (`hduc_pair_fifo.v:36`) is now caught by the `chains` run, and the other six are proved equal to the RTL
from reset by `make mutant-proofs`, each proof also failing on a mutant that does differ. The sign-off still counts
those six as survivors (partition 28 of 30 and 18 of 20 caught, top 28 of 30 and 20 of 20), because its own
analysis assumes no input rule.

Open:

- The flow's last timing reads setup 72 ps (partition) and 79 ps (top) below sign-off on the worst paths, which
  are reset recovery and port paths (`runs/signoff_clean_checkout.rst`); hold agrees within 18 ps.
- 67 nets detoured round the coefficient RAM in the placement-bands run (`runs/placement_bands.rst`), none on a
  failing path. `make detours` has not been rerun on the signed-off layouts.
- The top's IR figure rests on an assumed TopMetal2 grid of the chip (151.2 um), stated in
  [doc/integration.rst](doc/integration.rst).
- The kit's density rules are not run at either level.

## Release note

Release 1.0.1 is the kit-update ECO build of commit `21ad907`. Its layouts are those of release 1.0 (commit
`2fb857b`), closed on the updated kit (banned cells removed, wire capacitance raised by 10% on Metal1 to Metal5
and 5% on TopMetal1), and its figures are in the table above. Its hand-off views are the release 1.0 set
(`make handoff-eco`), which was not written again, since the layouts are the same files. It adds to release 1.0:

- the kit's whole rule deck on the top's delivered layout: the extra rules, which no top run had applied, found
  nothing (862 rules). The top's ECO sign-off in `make signoff` now runs them.
- an answer to each of the seven surviving mutants: one longer bench run and six decided proofs
  (`make mutant-proofs`).
- GDS streams without dates, so that a rebuild gives the same file.
- status text in the plan, the integration notes and the run records brought up to date with the runs.

Closed: every target of the specification at both levels before and after the update, the release bars on both
ECO configurations, the extra DRC rules at the top, and every own check. Open: the items listed above, none of
them a missed target. Silicon is not measured.

## Building and testing

You need the installed tools named in [tools/README.rst](tools/README.rst), the IHP SG13G2 kit in `$PDK_ROOT`, and
the `signoff` command, which is the project's sign-off and which the project does not copy or wrap.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: sign-off of the design, bench, coverage and mutants at both levels, the partition's flow through global placement, the equivalence proof, the floorplan checker and its failing case, and the early sign-off of both levels, and a test of the GDS digest. This is the project's test command. |
| `make all` | both levels to GDS, the floorplan checker and the pictures |
| `make partition`, `make top` | one level to GDS, with the partition's abstract for the top |
| `make signoff` | both levels to GDS, the whole sign-off of each, the own checks, then the kit-update ECO of both levels, its sign-off and its own checks (about 3 hours 20 minutes, of which the extra DRC rules at the top take about 85) |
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

You select a run with `+test=NAME`, or several in turn with `+test=NAME,NAME`. Sign-off takes at most 12 runs of
a bench, so `designs/*.json` runs `reset_core` with `reset_ring`, `regs` with `errors`, and `handover` with
`timebase`, as one simulation each.

No run exercises these outcomes of the interface specification:

- a w1c clear and a hardware set of the same status bit in one cycle, and a PART_STATUS write in the cycle of a
  dropped sample, because a ring write reaches the core through the asynchronous write FIFO in a cycle that the
  bench does not choose
- a coefficient write to a bank that a running chain uses, whose outcome is not specified
- an arm that comes too late, which waits 65,536 symbols (about 72 million periods) for the symbol counter to come
  round
- arm and cancel in one write, a write of HO_CHAINS or HO_SYMBOL while a handover is armed or in progress,
  SYM_LONG_EVERY of 0 or 1, two writes to one register in back-to-back packets, a write that finds the write FIFO
  full, and a sample that arrives in the cycle of a pop of its chain while a discard is pending, for which no run
  has been written yet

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
