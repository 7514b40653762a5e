#!/usr/bin/env python3
"""Port flop distances of the top"""

import argparse
import re
import statistics
import sys

PIN = re.compile(r"^\s*- ((ing|egr)(\d)_(\w+?)(\[\d+\])?) \+ NET .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", re.S)
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)")


def read_def(path):
    with open(path) as file:
        text = file.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit(f"FAIL: {path} gives no distance units")
    units = int(units.group(1))
    pins_text = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    components_text = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not pins_text or not components_text:
        sys.exit(f"FAIL: {path} has no PINS or COMPONENTS section")
    pins = {}
    for entry in pins_text.group(1).split(";"):
        match = PIN.match(entry.strip("\n"))
        if match:
            name, side, antenna, field, index, x, y = match.groups()
            pins[name] = (side, int(antenna), field, index or "", int(x) / units, int(y) / units)
    flops = {}
    for line in components_text.group(1).splitlines():
        match = COMPONENT.match(line)
        if match and "$_DFF" in match.group(1):
            flops[match.group(1).split("$")[0].replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return pins, flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layouts", nargs="+", help="top-level DEF files")
    args = parser.parse_args()

    # Pair each ingress and egress pin with its port flop
    failed = False
    for path in args.layouts:
        print(f"port_flop_distance: reading {path}")
        pins, flops = read_def(path)
        groups = {}
        for name, (side, antenna, field, index, x, y) in sorted(pins.items()):
            flop = f"u_port{antenna}.{side}_{field}_pin{index}"
            if flop not in flops:
                print(f"FAIL: {name} has no port flop {flop}")
                failed = True
                continue
            fx, fy = flops[flop]
            groups.setdefault((antenna, side), []).append(abs(fx - x) + abs(fy - y))
        if len(groups) != 8:
            print(f"FAIL: {path} gives {len(groups)} of 8 antenna port groups")
            failed = True

        # Report the median and largest distance of each group
        print("antenna side     pins  median_um  largest_um")
        for (antenna, side), distances in sorted(groups.items()):
            name = "ingress" if side == "ing" else "egress"
            print(f"{antenna:7} {name:8} {len(distances):4} {statistics.median(distances):10.0f} {max(distances):11.0f}")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
