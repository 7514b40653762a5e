#!/usr/bin/env python3
"""Antenna check with diodes counted per metal step"""

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# The kit's deck judges every metal step with the diodes that the whole net reaches, so a driver or diode that
# only a higher metal joins also protects the wire below it, which the partition edge makes common at the top.
# This copy, made at run time, counts only the diodes that each step itself reaches.
STEP_OPERANDS = "{ var => eval(layer.to_s) },"
STEP_RATIO = "\"put('#{ratio_name}', area(#{var}) / area)\""
NET_DIODE = "\"put('has_diode', area(d) > 0.16 ? 1 : 0)\""


def strict_deck(kit_deck):
    """The kit's antenna deck with each step's own diodes."""
    text = kit_deck.read_text()
    edits = (
        (STEP_OPERANDS, "{ 'd' => diode, var => eval(layer.to_s) },"),
        (STEP_RATIO, "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
        (NET_DIODE, "\"put('has_diode', 0)\""),
    )
    for old, new in edits:
        if text.count(old) != 1:
            raise ValueError(f"{kit_deck}: expected one '{old}', found {text.count(old)}")
        text = text.replace(old, new)

    # Keep the kit's rule files reachable from the copy
    text, count = re.subn(r"^( *)script_dir = .*$", rf"\1script_dir = '{kit_deck.parent}'", text, count=1,
                          flags=re.M)
    if count != 1:
        raise ValueError(f"{kit_deck}: no script_dir line")
    return text


def markers(report):
    """Marker count of each rule in a report database."""
    root = ElementTree.parse(report).getroot()
    categories = root.find("categories")
    rules = [] if categories is None else [category.findtext("name") for category in categories.iter("category")]
    if not rules:
        raise ValueError(f"{report}: no rule categories")
    counts = dict.fromkeys(rules, 0)
    for item in root.iter("item"):
        rule = item.findtext("category", "").strip("'")
        if rule not in counts:
            raise ValueError(f"{report}: marker of unknown rule '{rule}'")
        counts[rule] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=5400)
    args = parser.parse_args()
    args.gds = args.gds.resolve()
    args.out = args.out.resolve()

    kit_deck = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
    try:
        if not args.gds.is_file():
            raise ValueError(f"{args.gds} is missing")
        deck = strict_deck(kit_deck)
    except (OSError, ValueError) as error:
        print(f"ANTENNA STRICT FAIL {args.top}: {error}")
        return 1

    # Run the copy on the whole layout
    args.out.mkdir(parents=True, exist_ok=True)
    deck_path = args.out / "antenna_strict.drc"
    deck_path.write_text(deck)
    report = args.out / f"{args.top}.lyrdb"
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(deck_path), "-rd", f"input={args.gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    print(f"antenna_strict: {args.top} from {args.gds}", flush=True)
    start = time.time()
    with open(args.out / f"{args.top}.log", "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            print(f"ANTENNA STRICT FAIL {args.top}: no result after {args.timeout} s")
            return 1
    if result.returncode != 0:
        print(f"ANTENNA STRICT FAIL {args.top}: the deck ended with {result.returncode}, see {log.name}")
        return 1

    # Count the markers of each rule
    try:
        counts = markers(report)
    except (OSError, ValueError, ElementTree.ParseError) as error:
        print(f"ANTENNA STRICT FAIL {args.top}: {error}")
        return 1
    for rule, count in counts.items():
        if count:
            print(f"  {rule}: {count}")
    total = sum(counts.values())
    verdict = "PASS" if total == 0 else "FAIL"
    print(f"ANTENNA STRICT {verdict} {args.top}: {total} markers in {len(counts)} rules, {time.time() - start:.0f} s")
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
