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

The design is **not signed off**. Both levels are routed to GDS and have had whole sign-off runs. The top ends
`SIGNOFF OPEN` with every own check passing but `levels`, because the partition's run ends on one clock pin whose
slew is over the limit (`signoff/pending`). The RTL is frozen at commit `5b396f5`. Sign-off figures come from the
whole runs on the layouts built from commit `5b396f5` (partition: `runs/signoff_antenna.rst`; top:
`runs/signoff_top.rst`), and are kept in `runs/signoff.csv`.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Egress throughput, worst antenna | at most 9.0 core cycles a sample | 9.000 | bench `workload` |
| Setup slack, func and shift, slow, typical and fast | 0 or more | partition +0.467 ns, top +0.099 ns | whole sign-off runs |
| Hold slack, both modes, every corner | 0 or more | partition +0.064 ns, top +0.051 ns | whole sign-off runs |
| Clock-pin slew at the typical corner | at most 150 ps | partition 370.5 ps at one pin (open), top 54 ps | whole sign-off runs |
| Static IR drop | partition 1.1%, top 0.8%, sum under 2% | 0.098%, 0.081% | whole sign-off runs |
| DRC and LVS | no marker | clean at both levels | whole sign-off runs |
| Partition cells | 34,000 (17,000 planned) | 31,049 at synthesis | partition sign-off run |
| Top own cells | 26,000 (13,000 planned) | 14,520 at synthesis | top sign-off run |
| Partition starting utilization | 54% | 54.0% | `runs/placement_checks.rst` |
| Die aspect ratio | about 2.5:1 | 3931.7 x 1572.5 um (2.50) | `runs/placement_checks.rst` |
| Channels between partitions | at most 30 um | 20 um | `runs/placement_checks.rst` |
| Power of the workload | none stated | 142.8 mW (four partitions of 30.6 mW and the top) | top sign-off run |
| Banned cells after the kit update | none | kit-update ECO not built | |

## Closed and open

Closed: the specification and interface, the reference model and the self-checking testbench (12 runs, all
passing, line coverage 98.7%, mutant bars met at both levels), the RTL of both levels at full size, constraints by
mode, synthesis, floorplan, pins, power grid, scan, clock trees, routing, fill and GDS of both levels, the
partition's abstract, every sign-off check of the top except `levels`, and the project's own checks
(`make own-checks`: scan shift through every chain, the four-state reset check, flat timing in both modes at the
slow and fast corners, and the targets that sign-off does not measure), which all pass on the final layouts
(`runs/own_checks.rst`; flat setup +0.099 ns, flat hold +0.005 ns, summed IR drop 0.179%).

Open:

- The partition's clock slew at `u_engine.new_word[0]` (370.5 ps against 150 ps), a capture flop of state RAM new
  that the placer put on the far side of the RAM from its clock cluster. It leaves the top open too.
- The kit-update ECO, and the hand-off views after it, are not built.
- A clean-checkout `make signoff` has not been run as one command; the figures above come from the level runs
  that it chains.

## Building and testing

You need the installed tools named in [tools/README.rst](tools/README.rst), the IHP SG13G2 kit in `$PDK_ROOT`, and
the `signoff` command, which is the project's sign-off and which the project does not copy or wrap.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: sign-off of the design, bench and mutants at both levels, the partition's flow through global placement, the equivalence proof, the floorplan checker and its failing case, and the early sign-off of both levels. This is the project's test command. |
| `make all` | both levels through detailed placement, the checker and the pictures |
| `make partition`, `make top` | one level, with the partition's abstract for the top |
| `make early` | early sign-off of both placed levels |
| `make signoff` | both levels to GDS, the whole sign-off of each, then the project's own checks |
| `make own-checks` | scan shift through every chain, the four-state reset check, flat timing and the targets |

`build/` holds every result and is rebuilt from the committed files. Stages rerun only when the content of an
input changes.

## Testbench runs

| Run | What it checks |
|---|---|
| `workload` | three carriers on all four antennas, sustained, and the throughput figure |
| `handover` | add, retune, resize and remove, at both ends of a long symbol |
| `chains` | every chain type and the worst mix of four chains at full rate |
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
| `tests/cases/` | inputs that the checkers must reject |
