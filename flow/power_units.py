#!/usr/bin/env python3
"""Power of a level by unit, from the per-instance table that flow/power.tcl writes."""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
CLOCK_TREE = re.compile(r"^(clkbuf|clkload)")
# The flow builds the reset and scan_en trees with the clock tree builder, which names each buffer after
# the net it drives; those nets come from the port buffers (netN), the clocks keep their own names.
PORT_TREE = re.compile(r"^(clkbuf|clkload).*_net\d+$")
REPAIR = re.compile(r"^(rebuffer|load_slew|fanout|max_cap|hold|split|input|output)\d+$")
GATE = re.compile(r"^(_\d+_|remap\d+)$")
INDEX = re.compile(r"\[\d+\]")

UNATTRIBUTED = "unattributed"
OTHER = "other cells"


def first_level(name):
    return INDEX.sub("[*]", re.split(r"[./]", name, maxsplit=1)[0])


def read_table(path):
    # Plain tab splits: an unbuffered clock net at placement has more loads than a CSV field may hold
    lines = Path(path).read_text().splitlines()
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:] if line]


def read_instances(path):
    rows = read_table(path)
    if not rows:
        sys.exit(f"power_units: no instances in {path}")
    return rows


def read_loads(path):
    kinds = {}
    loads = {}
    for row in read_table(path):
        kinds[row["instance"]] = row["kind"]
        loads[row["instance"]] = row.get("loads", "").split()
    return kinds, loads


def walk_unit(start, kinds, loads):
    # Breadth first through logic cells; the registers and macros of the first level that has any vote
    seen = {start}
    frontier = loads.get(start, [])
    while frontier:
        votes = collections.Counter()
        following = []
        for name in frontier:
            if name in seen:
                continue
            seen.add(name)
            kind = kinds.get(name)
            if kind in ("register", "macro"):
                if kind == "macro" or re.search(r"[./]", name):
                    votes[first_level(name)] += 1
            elif kind == "logic":
                following.extend(loads.get(name, []))
        if votes:
            best = max(votes.values())
            return min(unit for unit, count in votes.items() if count == best)
        frontier = following
    return UNATTRIBUTED


def unit_of(row, kinds, loads):
    name = row["instance"]
    kind = kinds.get(name)
    if kind is None:
        sys.exit(f"power_units: {name} is in the power table but not in the loads table")
    if kind == "macro":
        return name
    if kind == "physical":
        return OTHER
    if PORT_TREE.match(name):
        return "reset and scan_en trees"
    if CLOCK_TREE.match(name):
        return "clock tree"
    if REPAIR.match(name):
        return "repair buffers"
    if re.search(r"[./]", name):
        return first_level(name)
    if GATE.match(name):
        return walk_unit(name, kinds, loads)
    return OTHER


def milliwatts(value):
    return float(value) * 1e3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="instances.tsv of flow/power.tcl")
    parser.add_argument("--loads", required=True, help="loads.tsv of flow/power.tcl")
    parser.add_argument("--groups", required=True, help="the layout tool's report_power -format json")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=POWER_JSON",
                        help="a hardened block's own power run, to count each of its instances at that figure")
    parser.add_argument("--units-out", help="the unit table as TSV")
    args = parser.parse_args()

    rows = read_instances(args.instances)
    kinds, loads = read_loads(args.loads)
    groups = json.loads(Path(args.groups).read_text())

    # Units
    units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    units[UNATTRIBUTED]
    cells = collections.Counter()
    for row in rows:
        unit = units[unit_of(row, kinds, loads)]
        unit[0] += 1
        unit[1] += milliwatts(row["internal_w"])
        unit[2] += milliwatts(row["switching_w"])
        unit[3] += milliwatts(row["leakage_w"])
        unit[4] += milliwatts(row["total_w"])
        cells[row["cell"]] += 1

    # Groups as the layout tool reports them
    print("Groups (mW)                     internal  switching    leakage      total")
    for group in GROUPS:
        if group not in groups:
            sys.exit(f"power_units: no group {group} in {args.groups}")
        values = [milliwatts(groups[group][key]) for key in ("internal", "switching", "leakage", "total")]
        print(f"{group.lower():<30}" + "".join(f"{value:>11.3f}" for value in values))
    print()

    # Table by unit, highest first
    print("Units (mW)                cells   internal  switching    leakage      total")
    ordered = sorted(units.items(), key=lambda item: (-item[1][4], item[0]))
    totals = [0, 0.0, 0.0, 0.0, 0.0]
    for name, values in ordered:
        print(f"{name:<24}{values[0]:>7}" + "".join(f"{value:>11.3f}" for value in values[1:]))
        totals = [a + b for a, b in zip(totals, values)]
    print(f"{'total':<24}{totals[0]:>7}" + "".join(f"{value:>11.3f}" for value in totals[1:]))
    if args.units_out:
        with open(args.units_out, "w") as handle:
            handle.write("unit\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
            for name, values in ordered:
                handle.write(f"{name}\t{values[0]}\t" + "\t".join(f"{value:.6f}" for value in values[1:]) + "\n")

    # The instances must add up to the tool's total
    tool_total = milliwatts(groups["Total"]["total"])
    if abs(totals[4] - tool_total) > max(1e-3, 1e-3 * tool_total):
        print(f"POWER UNITS FAIL: the instances add up to {totals[4]:.3f} mW, the tool reports {tool_total:.3f} mW")
        return 1

    # Hardened blocks at the figure of their own run
    if args.block:
        blocks_mw = 0.0
        for item in args.block:
            cell, _, path = item.partition("=")
            block = json.loads(Path(path).read_text())
            figure = milliwatts(block["Total"]["total"])
            count = cells[cell]
            blocks_mw += count * figure
            print(f"{count} x {cell} at {figure:.3f} mW each, from {path}")
        print(f"total with the blocks at their own figure: {tool_total + blocks_mw:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
