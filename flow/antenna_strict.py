#!/usr/bin/env python3
"""Antenna check of a whole GDS with the kit's antenna deck made stricter for diodes."""

import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

# The kit's deck excuses every net that carries a diode anywhere. A diode that only a higher metal joins does
# not protect the gates while the lower metals are etched, so here a layer's ratio is zero only where the
# diode is already joined at that layer, and no net is excused as a whole.
EDITS = [
    ("\"put('has_diode', area(d) > 0.16 ? 1 : 0)\"", "\"put('has_diode', 0)\""),
    ("{ var => eval(layer.to_s) }", "{ 'd' => diode, var => eval(layer.to_s) }"),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
]


def write_deck(kit_deck, target):
    text = kit_deck.read_text()
    for old, new in EDITS:
        if text.count(old) != 1:
            sys.exit(f"antenna deck: expected one '{old}' in {kit_deck}, found {text.count(old)}")
        text = text.replace(old, new)

    # rules and layer tables are read beside the kit's deck
    lines = []
    found = 0
    for line in text.splitlines():
        if line.strip().startswith("script_dir = "):
            line = f"  script_dir = '{kit_deck.parent}'"
            found += 1
        lines.append(line)
    if found != 1:
        sys.exit(f"antenna deck: expected one script_dir line in {kit_deck}, found {found}")
    target.write_text("\n".join(lines) + "\n")


def read_markers(report):
    root = ElementTree.parse(report).getroot()
    counts = Counter()
    places = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        counts[category] += 1
        for value in item.iter("value"):
            places.append((category, (value.text or "").strip()))
            break
    return counts, places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="folder for the deck, the marker database and the log")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    kit_deck = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    deck = out / "antenna_strict.drc"
    report = out / "antenna_strict.lyrdb"
    log = out / "antenna_strict.log"
    write_deck(kit_deck, deck)
    report.unlink(missing_ok=True)

    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={Path(args.gds).resolve()}",
               "-rd", f"topcell={args.top}", "-rd", f"report={report.resolve()}",
               "-rd", f"threads={args.threads}"]
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0 or not report.is_file():
        print(f"ANTENNA (strict) FAIL: the deck ended with status {status}; see {log}")
        sys.exit(1)

    counts, places = read_markers(report)
    print(f"gds {args.gds} top {args.top}")
    print(f"markers: {sum(counts.values())}")
    for category, count in sorted(counts.items()):
        print(f"  {category}: {count}")
    for category, place in places[:40]:
        print(f"  at {category}: {place}")
    if counts:
        print("ANTENNA (strict) FAIL")
        sys.exit(1)
    print("ANTENNA (strict) PASS")


if __name__ == "__main__":
    main()
