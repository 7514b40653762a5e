#!/usr/bin/env python3
# Engine schedule generator

import argparse
import random
import sys

PERIOD_CYCLES = 9
LEAD_PERIODS = 20          # consumption of input i to the mix of z[r*i]
COMPLETE_DELAY = 8         # decode cycle of a last turn to its result being visible
MIX_READ_SLOT = 5          # the mixer reads chain c's output in slot MIX_READ_SLOT + c
FRAME_CYCLES = 72

# stages and pair counts of each chain type
TYPES = {
    0: {"stages": [6], "ratio": 2},
    1: {"stages": [6, 2], "ratio": 4},
    2: {"stages": [6, 2, 2], "ratio": 8},
}

# Slot programs, two turns a period. A token names a MAC step of a stage
# (M<stage><parity><step>), a state write (W<stage>) or nothing.
PROGRAMS = {
    0: {
        "slots": ["W0", "M0e0", "M0e1", "M0e3", "M0e5", "M0o0", "M0o2", "M0o4"],
        "pops": {0: "lo", 4: "hi"},
    },
    1: {
        "slots": ["M1oa", "M0o0", "M0o2", "M0o4", "M1es", "M1eh", "W1", "M1oa",
                  "M0e0", "M0e1", "M0e3", "M0e5", "M1es", "M1eh", "W1", "W0"],
        "pops": {0: "lo", 8: "hi"},
    },
    2: {
        "slots": ["M2oa", "M0o0", "M0o2", "M0o4", "M2es", "M2eh", "W1", "M1oa",
                  "M2oa", "W2", "M1es", "M1eh", "M2es", "M2eh", "W2", "M1oa",
                  "M2oa", "W0", "M2es", "M2eh", "M0e0", "W2", "M0e1", "M0e3",
                  "M0e5", "M2oa", "W1", "M1es", "M1eh", "M2es", "M2eh", "W2"],
        "pops": {0: "lo", 16: "hi"},
    },
}

MODE_CROSS = 0
MODE_SINGLE = 1
MODE_HALVES = 2

# Steps of one output: (step, mode, new word offset, old word offset,
# coefficient word, coefficient low half, centre tap half). Word offsets
# give word = (n + offset) / 2 for compute index n.
STEPS = {
    (6, "o"): [("0", MODE_CROSS, -1, -11, 0, 0, None),
               ("2", MODE_CROSS, -3, -9, 1, 0, None),
               ("4", MODE_CROSS, -5, -7, 2, 0, "l")],
    (6, "e"): [("0", MODE_SINGLE, 0, -12, 0, 0, None),
               ("1", MODE_CROSS, -2, -10, 3, 0, None),
               ("3", MODE_CROSS, -4, -8, 4, 0, None),
               ("5", MODE_HALVES, -6, None, 2, 1, "h")],
    (2, "o"): [("a", MODE_CROSS, -1, -3, 0, 0, "l")],
    (2, "e"): [("s", MODE_SINGLE, 0, -4, 0, 0, None),
               ("h", MODE_HALVES, -2, None, 0, 1, "h")],
}


def parse(token):
    if token.startswith("W"):
        return ("w", int(token[1]))
    return ("m", int(token[1]), token[2], token[3])


class Schedule:
    def __init__(self, chain_type):
        self.chain_type = chain_type
        spec = TYPES[chain_type]
        self.pairs = spec["stages"]
        self.ratio = spec["ratio"]
        self.final = len(self.pairs) - 1
        program = PROGRAMS[chain_type]
        self.slots = [parse(t) for t in program["slots"]]
        self.pops = program["pops"]
        self.length = len(self.slots)
        self.periods = self.length // 2
        self.check_program()

    def check_program(self):
        # one sequence at a time, in step order
        open_seq = None
        for index, slot in enumerate(self.slots * 2):
            if slot[0] != "m":
                continue
            _, stage, parity, step = slot
            steps = [s[0] for s in STEPS[(self.pairs[stage], parity)]]
            if open_seq is None:
                assert step == steps[0], f"type {self.chain_type} slot {index}: sequence starts at {step}"
                open_seq = (stage, parity, 0)
            else:
                assert open_seq[:2] == (stage, parity), f"type {self.chain_type} slot {index}: sequences interleave"
                assert steps[open_seq[2] + 1] == step
                open_seq = (stage, parity, open_seq[2] + 1)
            if open_seq[2] == len(steps) - 1:
                open_seq = None
        assert open_seq is None
        for slot_index in self.pops:
            assert slot_index % 2 == 0, "pops take turn 0"

    # walk the program over many cycles with given first compute indices
    def walk(self, first_index, cycles):
        next_index = list(first_index)
        writes = [0] * len(self.pairs)
        events = []
        current = {}
        for cycle in range(cycles):
            for slot_index, slot in enumerate(self.slots):
                time = cycle * self.length + slot_index
                if slot[0] == "w":
                    stage = slot[1]
                    events.append(("w", time, stage, writes[stage]))
                    writes[stage] += 1
                    continue
                _, stage, parity, step = slot
                steps = STEPS[(self.pairs[stage], parity)]
                position = [s[0] for s in steps].index(step)
                if position == 0:
                    n = next_index[stage]
                    next_index[stage] += 1
                    want = 1 if parity == "o" else 0
                    if n % 2 != want:
                        return None
                    current[stage] = n
                n = current[stage]
                events.append(("m", time, stage, n, steps[position], writes[stage],
                               position == len(steps) - 1, slot_index))
        return events

    # index of stage word w written by the k-th write of that stage
    def word_of_write(self, stage, k, first_index):
        if stage == 0:
            return k + self.stage0_first_word()
        return first_index[stage - 1] + k

    # a stage-0 write ahead of the first complete input pair writes zeros
    def stage0_first_word(self):
        high_pop = min(i for i, p in self.pops.items() if p == "hi")
        early = sum(1 for i, s in enumerate(self.slots) if s == ("w", 0) and i <= high_pop)
        return -early

    def reads_available(self, first_index, cycles=12):
        events = self.walk(first_index, cycles)
        if events is None:
            return False
        newest = [None] * len(self.pairs)
        for event in events:
            if event[0] == "w":
                _, _, stage, k = event
                newest[stage] = self.word_of_write(stage, k, first_index)
                continue
            _, _, stage, n, step, _, _, _ = event
            lowest = 0 if stage == 0 else first_index[stage - 1]
            for offset in (step[2], step[3]):
                if offset is None:
                    continue
                word = (n + offset) // 2
                if word < lowest:
                    continue
                if newest[stage] is None or word > newest[stage]:
                    return False
        return True

    def backs(self, first_index, cycles=12):
        events = self.walk(first_index, cycles)
        table = {}
        for event in events:
            if event[0] != "m":
                continue
            _, time, stage, n, step, writes, last, slot_index = event
            base = self.word_of_write(stage, writes, first_index)
            result = []
            for offset in (step[2], step[3]):
                if offset is None:
                    result.append(0)
                else:
                    result.append(base - (n + offset) // 2)
            key = slot_index
            if time >= 4 * self.length:
                if key in table:
                    assert table[key] == tuple(result), f"type {self.chain_type} slot {slot_index}: back distance varies"
                table[key] = tuple(result)
        return table

    def choose(self):
        # intermediate stages: least lag that the writes allow
        first_index = [0] * len(self.pairs)
        parity = []
        for stage in range(len(self.pairs)):
            first_slot = next(s for s in self.slots if s[0] == "m" and s[1] == stage)
            parity.append(1 if first_slot[2] == "o" else 0)
        filler = [-(4000 << (3 * s)) + p for s, p in enumerate(parity)]
        for stage in range(len(self.pairs)):
            best = None
            for n0 in range(4, -40, -1):
                trial = first_index[:stage] + [n0] + filler[stage + 1:]
                trial_events = self.walk(trial, 2)
                if trial_events is None:
                    continue
                if self.reads_available(trial):
                    best = n0
                    break
            assert best is not None
            first_index[stage] = best
        # final stage: most lag that still meets every mix deadline
        final_index = first_index[self.final]
        while True:
            trial = list(first_index)
            trial[self.final] = final_index - 2
            if self.walk(trial, 2) is None or not self.deadlines_met(trial):
                break
            final_index -= 2
        first_index[self.final] = final_index
        assert self.deadlines_met(first_index), f"type {self.chain_type}: deadlines missed"
        self.first_index = first_index
        assert self.pending_ok(), f"type {self.chain_type}: a write turn comes too early or too late"
        self.first_index = first_index
        self.back_table = self.backs(first_index)
        self.rings = []
        for stage in range(len(self.pairs)):
            worst = max([b for s, b in self.stage_backs(stage)] + [1])
            size = 1
            while size < worst:
                size *= 2
            self.rings.append(size)
        self.bases = []
        base = 0
        for size in self.rings:
            self.bases.append(base)
            base += size
        assert base <= 16, f"type {self.chain_type}: {base} state words per chain"
        self.skip_pairs = max(0, -first_index[self.final])

    def stage_backs(self, stage):
        result = []
        for slot_index, backs in self.back_table.items():
            slot = self.slots[slot_index]
            if slot[1] == stage:
                for b in backs:
                    if b:
                        result.append((slot_index, b))
        return result

    # decode cycle of a slot, with the chain's first turn at cycle offset
    # (lag - period) mod 4 in each period
    def decode_cycle(self, time, lag):
        period = time // 2
        turn = time % 2
        offset = (lag - period) % 4
        return PERIOD_CYCLES * period + offset + 4 * turn

    def deadlines_met(self, first_index, report=False):
        events = self.walk(first_index, 12)
        worst_depth = 0
        worst_slack = None
        for lag in range(4):
            pushes = []
            for event in events:
                if event[0] != "m":
                    continue
                _, time, stage, n, step, _, last, _ = event
                if stage != self.final or not last or n < 0:
                    continue
                visible = self.decode_cycle(time, lag) + COMPLETE_DELAY
                mix_period = LEAD_PERIODS + 2 * n
                slack = PERIOD_CYCLES * mix_period + MIX_READ_SLOT - visible
                if slack < 0:
                    return False
                worst_slack = slack if worst_slack is None else min(worst_slack, slack)
                pop = PERIOD_CYCLES * (mix_period + 1) + MIX_READ_SLOT + 3
                pushes.append((visible, pop))
            for visible, _ in pushes:
                depth = sum(1 for v, p in pushes if v <= visible and p >= visible)
                worst_depth = max(worst_depth, depth)
        if report:
            return worst_depth, worst_slack
        return True

    # An intermediate result waits in the chain's pending register for its
    # write turn, so that turn must follow the result and precede the next.
    def pending_ok(self):
        events = self.walk(self.first_index, 6)
        for lag in range(4):
            waiting = None
            for event in events:
                cycle = self.decode_cycle(event[1], lag)
                if event[0] == "w" and event[2] > 0:
                    if waiting is None or cycle < waiting:
                        return False
                    waiting = None
                elif event[0] == "m" and event[6] and event[2] != self.final:
                    if waiting is not None:
                        return False
                    waiting = cycle + COMPLETE_DELAY
        return True

    def entry(self, phase, turn):
        slot_index = (2 * phase + turn) % self.length
        slot = self.slots[slot_index]
        fields = {"op": 0, "stage": 0, "mode": 0, "new_back": 0, "old_back": 0,
                  "coef_word": 0, "coef_low": 0, "first": 0, "last": 0,
                  "centre": 0, "pop": 0, "output": 0}
        pop = self.pops.get(slot_index)
        fields["pop"] = {None: 0, "lo": 1, "hi": 2}[pop]
        if slot[0] == "w":
            fields["op"] = 2
            fields["stage"] = slot[1]
            return fields
        _, stage, parity, step_name = slot
        steps = STEPS[(self.pairs[stage], parity)]
        position = [s[0] for s in steps].index(step_name)
        step = steps[position]
        fields["op"] = 1
        fields["stage"] = stage
        fields["mode"] = step[1]
        fields["new_back"], fields["old_back"] = self.back_table[slot_index]
        fields["coef_word"] = step[4]
        fields["coef_low"] = step[5]
        fields["first"] = 1 if position == 0 else 0
        fields["last"] = 1 if position == len(steps) - 1 else 0
        fields["centre"] = {None: 0, "h": 1, "l": 2}[step[6]]
        fields["output"] = 1 if (fields["last"] and stage == self.final) else 0
        return fields


# bit-exact reference of one half-band stage
def round_sat16(value, shift):
    value = (value + (1 << (shift - 1))) >> shift
    return max(-32768, min(32767, value))


def reference_stage(samples, coefs):
    pairs = len(coefs)
    out = []
    for n in range(len(samples)):
        def x(k):
            return samples[k] if k >= 0 else (0, 0)
        acc_i = 0
        acc_q = 0
        for i in range(pairs):
            a = x(n - i)
            b = x(n - 2 * pairs + 1 + i)
            acc_i += coefs[i] * (a[0] + b[0])
            acc_q += coefs[i] * (a[1] + b[1])
        out.append((round_sat16(acc_i, 15), round_sat16(acc_q, 15)))
        out.append(x(n - pairs + 1))
    return out


# run the emitted table with the partition's own rules
def run_table(schedule, samples, coefs, periods):
    pairs = schedule.pairs
    words = {}
    write_count = [0] * len(pairs)
    in_low = (0, 0)
    in_high = (0, 0)
    acc = [0, 0]
    centre = (0, 0)
    pending = None
    outputs = []
    consumed = 0
    skip = schedule.skip_pairs
    for period in range(periods):
        for turn in range(2):
            f = schedule.entry(period % 16, turn)
            popped = None
            if f["pop"]:
                popped = samples[consumed] if consumed < len(samples) else (0, 0)
                consumed += 1
            stage = f["stage"]
            base = schedule.bases[stage] if stage < len(schedule.bases) else 0
            mask = schedule.rings[stage] - 1 if stage < len(schedule.rings) else 0
            if f["op"] == 2:
                slot = base + (write_count[stage] & mask)
                if stage == 0:
                    words[slot] = (in_high, in_low)
                else:
                    words[slot] = pending
                write_count[stage] += 1
            elif f["op"] == 1:
                def read(back):
                    if back == 0 or back > min(write_count[stage], 15):
                        return ((0, 0), (0, 0))
                    return words[base + ((write_count[stage] - back) & mask)]
                new_word = read(f["new_back"])
                old_word = read(f["old_back"]) if f["mode"] != MODE_HALVES else ((0, 0), (0, 0))
                c = coefs[stage]
                coef_words = [(c[0], c[1]), (c[2], c[3]) if len(c) > 2 else (0, 0),
                              (c[4], c[5]) if len(c) > 4 else (0, 0),
                              (c[1], c[2]) if len(c) > 2 else (0, 0),
                              (c[3], c[4]) if len(c) > 4 else (0, 0)]
                cw = coef_words[f["coef_word"]]
                if f["mode"] == MODE_CROSS:
                    pre = [(new_word[0], old_word[1]), (new_word[1], old_word[0])]
                    k = [cw[0], cw[1]]
                elif f["mode"] == MODE_SINGLE:
                    pre = [(new_word[1], old_word[0]), ((0, 0), (0, 0))]
                    k = [cw[f["coef_low"]], 0]
                else:
                    pre = [(new_word[0], new_word[1]), ((0, 0), (0, 0))]
                    k = [cw[f["coef_low"]], 0]
                total = [0, 0]
                for p in range(2):
                    for part in range(2):
                        total[part] += k[p] * (pre[p][0][part] + pre[p][1][part])
                if f["first"]:
                    acc = [total[0] + (1 << 14), total[1] + (1 << 14)]
                else:
                    acc = [acc[0] + total[0], acc[1] + total[1]]
                if f["centre"] == 1:
                    centre = new_word[0]
                elif f["centre"] == 2:
                    centre = new_word[1]
                if f["last"]:
                    result = tuple(max(-32768, min(32767, a >> 15)) for a in acc)
                    if f["output"]:
                        if skip:
                            skip -= 1
                        else:
                            outputs.append(result)
                            outputs.append(centre)
                    else:
                        pending = (centre, result)
            if f["pop"] == 1:
                in_low = popped
            elif f["pop"] == 2:
                in_high = popped
    return outputs


def self_test(schedules, seed):
    rng = random.Random(seed)
    for chain_type, schedule in schedules.items():
        count = 40
        samples = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(count)]
        coefs = [[rng.randint(-32768, 32767) for _ in range(k)] for k in schedule.pairs]
        expected = samples
        for stage, k in enumerate(schedule.pairs):
            expected = reference_stage(expected, coefs[stage])
        periods = 4 + schedule.ratio * count
        got = run_table(schedule, samples, coefs, periods)
        length = min(len(got), len(expected)) - 8 * schedule.ratio
        if got[:length] != expected[:length]:
            first = next(i for i in range(length) if got[i] != expected[i])
            print(f"type {chain_type}: output {first} is {got[first]}, expected {expected[first]}")
            return False
        print(f"type {chain_type}: {length} outputs match the reference")
    return True


def coefficient_busy(schedules, mix, lags, cycles):
    busy = [False] * cycles
    for chain in range(4):
        schedule = schedules[mix[chain]]
        periods = cycles // PERIOD_CYCLES + 2
        for time in range(2 * periods):
            f = schedule.entry((time // 2) % 16, time % 2)
            if f["op"] != 1:
                continue
            cycle = schedule.decode_cycle(time, lags[chain]) + 1
            if cycle < cycles:
                busy[cycle] = True
    return busy


# A burst of four logical writes, then one every 16 cycles, each taking two
# physical writes, through a buffer of four entries.
def coefficient_buffer(schedules, seed, trials=3000):
    rng = random.Random(seed)
    worst_depth = 0
    overflow = 0
    for trial in range(trials):
        mix = [rng.randrange(3) for _ in range(4)]
        lags = [rng.randrange(4) for _ in range(4)]
        start = rng.randrange(FRAME_CYCLES)
        busy = coefficient_busy(schedules, mix, lags, 8 * FRAME_CYCLES)
        arrivals = {start + k: 1 for k in range(4)}
        for k in range(1, 20):
            arrivals[start + 3 + 16 * k] = 1
        entries = []
        for cycle in range(len(busy)):
            if cycle in arrivals:
                if len(entries) >= 4:
                    overflow += 1
                else:
                    entries.append(2)
            worst_depth = max(worst_depth, len(entries))
            if entries and not busy[cycle]:
                entries[0] -= 1
                if entries[0] == 0:
                    entries.pop(0)
    return worst_depth, overflow


def emit(schedules, path):
    lines = []
    lines.append("// Engine schedule table")
    lines.append("// Generated by scripts/gen_engine_schedule.py")
    lines.append("")
    lines.append("module hduc_engine_schedule (")
    lines.append("    input  wire [1:0] chain_type,")
    lines.append("    input  wire [3:0] phase,")
    lines.append("    input  wire       turn,")
    lines.append("    output reg  [1:0] op,")
    lines.append("    output reg  [1:0] stage,")
    lines.append("    output reg  [1:0] mode,")
    lines.append("    output reg  [3:0] new_back,")
    lines.append("    output reg  [3:0] old_back,")
    lines.append("    output reg  [2:0] coef_word,")
    lines.append("    output reg        coef_low,")
    lines.append("    output reg        first,")
    lines.append("    output reg        last,")
    lines.append("    output reg  [1:0] centre,")
    lines.append("    output reg  [1:0] pop,")
    lines.append("    output reg        to_output,")
    lines.append("    output reg  [3:0] ring_base,")
    lines.append("    output reg  [3:0] ring_mask,")
    lines.append("    output reg  [3:0] skip_pairs")
    lines.append(");")
    lines.append("")
    lines.append("    reg [24:0] entry;")
    lines.append("")
    lines.append("    // look up the turn")
    lines.append("    always @(*) begin")
    lines.append("        case ({chain_type, phase, turn})")
    for chain_type in (0, 1, 2):
        schedule = schedules[chain_type]
        for phase in range(16):
            for turn in range(2):
                f = schedule.entry(phase, turn)
                value = (f["op"] << 23) | (f["stage"] << 21) | (f["mode"] << 19) | \
                        (f["new_back"] << 15) | (f["old_back"] << 11) | (f["coef_word"] << 8) | \
                        (f["coef_low"] << 7) | (f["first"] << 6) | (f["last"] << 5) | \
                        (f["centre"] << 3) | (f["pop"] << 1) | f["output"]
                key = (chain_type << 5) | (phase << 1) | turn
                lines.append(f"            7'd{key}: entry = 25'h{value:07x};")
    lines.append("            default: entry = 25'h0000000;")
    lines.append("        endcase")
    lines.append("    end")
    lines.append("")
    lines.append("    // split the fields")
    lines.append("    always @(*) begin")
    lines.append("        op = entry[24:23];")
    lines.append("        stage = entry[22:21];")
    lines.append("        mode = entry[20:19];")
    lines.append("        new_back = entry[18:15];")
    lines.append("        old_back = entry[14:11];")
    lines.append("        coef_word = entry[10:8];")
    lines.append("        coef_low = entry[7];")
    lines.append("        first = entry[6];")
    lines.append("        last = entry[5];")
    lines.append("        centre = entry[4:3];")
    lines.append("        pop = entry[2:1];")
    lines.append("        to_output = entry[0];")
    lines.append("    end")
    lines.append("")
    lines.append("    // place the state rings")
    lines.append("    always @(*) begin")
    lines.append("        case ({chain_type, stage})")
    for chain_type in (0, 1, 2):
        schedule = schedules[chain_type]
        for stage in range(len(schedule.pairs)):
            key = (chain_type << 2) | stage
            lines.append(f"            4'd{key}: begin")
            lines.append(f"                ring_base = 4'd{schedule.bases[stage]};")
            lines.append(f"                ring_mask = 4'd{schedule.rings[stage] - 1};")
            lines.append("            end")
    lines.append("            default: begin")
    lines.append("                ring_base = 4'd0;")
    lines.append("                ring_mask = 4'd0;")
    lines.append("            end")
    lines.append("        endcase")
    lines.append("    end")
    lines.append("")
    lines.append("    // count the warm-up outputs")
    lines.append("    always @(*) begin")
    lines.append("        case (chain_type)")
    for chain_type in (0, 1, 2):
        lines.append(f"            2'd{chain_type}: skip_pairs = 4'd{schedules[chain_type].skip_pairs};")
    lines.append("            default: skip_pairs = 4'd0;")
    lines.append("        endcase")
    lines.append("    end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Build and check the engine schedule table.")
    parser.add_argument("--output", help="Verilog file to write")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    schedules = {}
    for chain_type in (0, 1, 2):
        schedule = Schedule(chain_type)
        schedule.choose()
        schedules[chain_type] = schedule

    print("type  turns/frame  mac  write  first index  rings  skip  z depth  min slack")
    for chain_type, schedule in schedules.items():
        frame_slots = [schedule.slots[i % schedule.length] for i in range(16)]
        used = sum(1 for s in frame_slots if s is not None)
        macs = sum(1 for s in frame_slots if s[0] == "m")
        writes = sum(1 for s in frame_slots if s[0] == "w")
        depth, slack = schedule.deadlines_met(schedule.first_index, report=True)
        print(f"{chain_type:4}  {used:6} of 18  {macs:3}  {writes:5}  {str(schedule.first_index):11}  "
              f"{str(schedule.rings):5}  {schedule.skip_pairs:4}  {depth:7}  {slack:9}")
        for stage in range(len(schedule.pairs)):
            print(f"      stage {stage}: ring {schedule.rings[stage]} words at {schedule.bases[stage]}, "
                  f"longest read back {max([b for _, b in schedule.stage_backs(stage)] + [0])}")

    depth, overflow = coefficient_buffer(schedules, args.seed)
    print(f"coefficient writes: buffer peak {depth} of 4, {overflow} overflows over random mixes")

    if not self_test(schedules, args.seed):
        print("SCHEDULE FAIL")
        return 1

    if args.output:
        emit(schedules, args.output)
        print(f"wrote {args.output}")
    print("SCHEDULE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
