#!/usr/bin/env python3
"""Supply feed points of the top level"""

import argparse
import re
import sys
from pathlib import Path

BEGIN = "# Feed points: begin of the block that scripts/gen_power_sources.py writes"
END = "# Feed points: end of the generated block"
LAYER = "TopMetal1"


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def read_straps(def_path):
    """Die outline and the TopMetal1 stripes of each supply net, in database units."""
    if not def_path.is_file() or def_path.stat().st_size == 0:
        fail(f"{def_path} is missing or empty")
    units = None
    die = None
    straps = {"VDD": {}, "VSS": {}}
    net = None
    in_special = False
    with def_path.open() as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                start = re.match(r"\s*- (\S+)", line)
                if start:
                    net = start.group(1)
                    continue
                if net not in straps or LAYER not in line:
                    continue
                wire = re.search(LAYER + r" (\d+) (?:\+ SHAPE \S+ )?\( (\S+) (\S+) \) \( (\S+) (\S+) \)", line)
                if not wire:
                    via = re.search(LAYER + r" \d+ (\+ SHAPE \S+ )?\( \S+ \S+ \) \S+\s*;?\s*$", line)
                    if not via and re.search(r"(ROUTED|NEW) " + LAYER + r" ", line):
                        fail(f"{def_path}: unread {LAYER} wire of {net}: {line.strip()}")
                    continue
                _, x0, y0, x1, y1 = wire.groups()
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                if x0 != x1:
                    continue
                low, high = sorted((int(y0), int(y1)))
                straps[net].setdefault(int(x0), []).append((low, high))
    if units is None or die is None:
        fail(f"{def_path} has no units or die area")
    for name, columns in straps.items():
        if not columns:
            fail(f"{def_path} has no vertical {LAYER} straps of {name}")
    return units, die, straps


def merged(spans):
    joined = []
    for low, high in sorted(spans):
        if joined and low <= joined[-1][1]:
            joined[-1][1] = max(joined[-1][1], high)
        else:
            joined.append([low, high])
    return joined


def feed_points(units, die, straps, pitch, offsets):
    """Each crossing of a chip TopMetal2 strap with a TopMetal1 strap of the same net."""
    points = {}
    for name, columns in straps.items():
        rows = []
        height = round(offsets[name] * units)
        while height < die[3]:
            if height > die[1]:
                rows.append(height)
            height += round(pitch * units)
        points[name] = []
        for row in rows:
            crossed = [x for x in sorted(columns) if any(low <= row <= high for low, high in merged(columns[x]))]
            points[name].append((row, crossed))
    return points


def microns(value):
    text = f"{value:.3f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


def block(points, units, def_path, pitch, offsets):
    lines = [
        BEGIN,
        f"# Generated from the {LAYER} straps of {def_path} and an assumed chip TopMetal2 grid: straps east to",
        f"# west, one VDD and one VSS every {microns(pitch)} um, VDD from y = {microns(offsets['VDD'])} um"
        f" and VSS from y = {microns(offsets['VSS'])} um. Each crossing",
        f"# with a {LAYER} strap of the same net is a source. Run make power-sources after a grid change.",
    ]
    for name in ("VDD", "VSS"):
        lines.append(f"sources.{name} = [")
        for row, crossed in points[name]:
            if crossed:
                cells = ", ".join(f'["{LAYER}", {microns(x / units)}, {microns(row / units)}]' for x in crossed)
                lines.append(f"    {cells},")
        lines.append("]")
    lines.append(END)
    return lines


def split(path):
    """The file's lines before, inside and after its feed point block."""
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().split("\n")
    if BEGIN in lines and END in lines:
        first = lines.index(BEGIN)
        last = lines.index(END)
        if last < first:
            fail(f"{path}: the end marker comes before the begin marker")
        return lines[:first], lines[first:last + 1], lines[last + 1:], True

    # Find a block without markers, for the first rewrite
    try:
        table = lines.index("[power]")
    except ValueError:
        fail(f"{path} has no [power] table")
    first = None
    last = None
    index = table + 1
    while index < len(lines) and not lines[index].startswith("["):
        if lines[index].startswith("sources."):
            if first is None:
                first = index
            while not lines[index].startswith("]"):
                index += 1
                if index == len(lines) or lines[index].startswith("["):
                    fail(f"{path}: a sources list has no closing bracket")
            last = index
        index += 1
    if first is None:
        fail(f"{path}: the [power] table has no sources")
    return lines[:first], lines[first:last + 1], lines[last + 1:], False


def listed(lines):
    found = {}
    for line in lines:
        name = re.match(r"sources\.(\w+) = \[", line)
        if name:
            net = name.group(1)
            found[net] = []
        for point in re.findall(r'\["(\w+)", ([-\d.]+), ([-\d.]+)\]', line):
            found[net].append((point[0], float(point[1]), float(point[2])))
    return found


def main():
    parser = argparse.ArgumentParser(description="Write or check the top's supply feed points")
    parser.add_argument("files", nargs="+", type=Path, help="sign-off configurations that hold the feed points")
    parser.add_argument("--def", dest="def_path", type=Path, default=Path("build/hduc_top/final.def"),
                        help="the top's routed layout")
    parser.add_argument("--pitch", type=float, default=151.2, help="chip TopMetal2 pitch of each net, um")
    parser.add_argument("--vdd-offset", type=float, default=75.6, help="y of the first VDD TopMetal2 strap, um")
    parser.add_argument("--vss-offset", type=float, default=151.2, help="y of the first VSS TopMetal2 strap, um")
    parser.add_argument("--check", action="store_true", help="fail where a file differs from what would be written")
    parser.add_argument("--compare", action="store_true", help="compare the points alone, before the first rewrite")
    arguments = parser.parse_args()

    units, die, straps = read_straps(arguments.def_path)
    offsets = {"VDD": arguments.vdd_offset, "VSS": arguments.vss_offset}
    points = feed_points(units, die, straps, arguments.pitch, offsets)
    wanted = block(points, units, arguments.def_path, arguments.pitch, offsets)
    for name in ("VDD", "VSS"):
        count = sum(len(crossed) for row, crossed in points[name])
        print(f"gen_power_sources: {name} has {len(straps[name])} {LAYER} straps, "
              f"{len(points[name])} TopMetal2 straps and {count} feed points")

    faults = 0
    for path in arguments.files:
        before, current, after, marked = split(path)
        if arguments.compare:
            have = listed(current)
            want = listed(wanted)
            for name in want:
                missing = sorted(set(want[name]) - set(have.get(name, [])))
                extra = sorted(set(have.get(name, [])) - set(want[name]))
                same = "the same" if not missing and not extra and len(have[name]) == len(want[name]) else "different"
                print(f"{path}: {name} lists {len(have.get(name, []))} points, {len(want[name])} generated, {same}")
                for point in missing[:5]:
                    print(f"    not listed: {list(point)}")
                for point in extra[:5]:
                    print(f"    not generated: {list(point)}")
                if same != "the same":
                    faults += 1
        elif arguments.check:
            if not marked:
                print(f"FAIL: {path} has no generated feed point block")
                faults += 1
            elif current != wanted:
                faults += 1
                mismatch = next(index for index, (have, want) in enumerate(zip(current + [""], wanted + [""]))
                                if have != want)
                print(f"FAIL: {path} differs from the generated feed points at line {len(before) + mismatch + 1}")
                print(f"    written: {current[mismatch][:100] if mismatch < len(current) else '(end of block)'}")
                print(f"    wanted:  {wanted[mismatch][:100] if mismatch < len(wanted) else '(end of block)'}")
            else:
                print(f"pass: {path} holds the generated feed points")
        else:
            path.write_text("\n".join(before + wanted + after))
            print(f"gen_power_sources: wrote the feed points of {path}")
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
