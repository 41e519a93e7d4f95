#!/usr/bin/env python3
"""Slice boundary slacks of the top timed on the slice's views against the flat timing."""

import argparse
import csv
import hashlib
import json
import sys
from pathlib import Path

GROUPS = ["sample", "control", "dumps", "ring", "scan", "resets", "test"]


def read(path):
    slacks = {}
    with open(path, newline="") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            value = None if row["slack"] == "-" else float(row["slack"])
            slacks[(row["slice"], row["group"], row["pin"], row["check"])] = value
    return slacks


def number(value, digits=3):
    return "-" if value is None else f"{value:+.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", required=True, help="folder of KIND.MODE.CORNER.tsv")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--tolerance-ps", type=float, default=0.0,
                        help="how much more slack the views may show on a pin than flat timing")
    parser.add_argument("--signoff-report", help="report.json of the sign-off run that timed the top on the views")
    parser.add_argument("--views", nargs="*", default=[],
                        help="the views that the sessions read (paths from the project's root), which must be "
                             "those that the sign-off run read")
    parser.add_argument("--out", help="also write the table here")
    args = parser.parse_args()

    lines = []
    faults = []
    if args.signoff_report:
        inputs = json.loads(Path(args.signoff_report).read_text()).get("inputs", {})
        if not args.views:
            faults.append("no views given to hold against the sign-off run's inputs")
        for view in args.views:
            digest = hashlib.sha256(Path(view).read_bytes()).hexdigest() if Path(view).is_file() else None
            if view not in inputs:
                faults.append(f"{view}: not among the inputs of {args.signoff_report}")
            elif digest != inputs[view]:
                faults.append(f"{view}: not the file that sign-off read (sha256 {digest} against {inputs[view]})")
            else:
                lines.append(f"view read by sign-off: {view} sha256 {digest[:16]}")
    largest = None
    for mode in args.modes:
        for corner in args.corners:
            tables = {kind: Path(args.tables) / f"{kind}.{mode}.{corner}.tsv" for kind in ("views", "flat")}
            missing = [str(path) for path in tables.values() if not path.is_file()]
            if missing:
                faults.append(f"{mode} {corner}: missing {', '.join(missing)}")
                continue
            views, flat = read(tables["views"]), read(tables["flat"])
            if set(views) != set(flat):
                faults.append(f"{mode} {corner}: the two sessions list different pins")
                continue
            lines.append("")
            lines.append(f"{mode}, {corner}: worst slack in ns, views / flat, and the largest excess of the views "
                         f"over flat on one pin in ps")
            slices = sorted({key[0] for key in views})
            lines.append(f"{'group':<8} {'check':<6} " + " ".join(f"{s:>27}" for s in slices))
            for group in GROUPS:
                for check in ("setup", "hold"):
                    cells = []
                    for slice_name in slices:
                        keys = [key for key in views if key[:2] == (slice_name, group) and key[3] == check]
                        worst = {}
                        for kind, slacks in (("views", views), ("flat", flat)):
                            values = [slacks[key] for key in keys if slacks[key] is not None]
                            worst[kind] = min(values) if values else None
                        excess = None
                        for key in keys:
                            ours, theirs = views[key], flat[key]
                            if theirs is None:
                                continue
                            if ours is None:
                                faults.append(f"{mode} {corner} {check} {key[0]}/{key[2]}: flat {theirs:+.4f} ns, "
                                              f"the views time no path")
                                continue
                            difference = (ours - theirs) * 1000
                            excess = difference if excess is None else max(excess, difference)
                            if difference > args.tolerance_ps:
                                faults.append(f"{mode} {corner} {check} {key[0]}/{key[2]}: views {ours:+.4f} ns, "
                                              f"flat {theirs:+.4f} ns")
                            if largest is None or difference > largest[0]:
                                largest = (difference, mode, corner, check, f"{key[0]}/{key[2]}")
                        cells.append(f"{number(worst['views'])} / {number(worst['flat'])} {number(excess, 0):>5}")
                    lines.append(f"{group:<8} {check:<6} " + " ".join(f"{cell:>27}" for cell in cells))
    if largest:
        difference, mode, corner, check, pin = largest
        lines.append("")
        lines.append(f"largest excess of the views over flat: {difference:+.1f} ps ({mode} {corner} {check} {pin})")
    for fault in faults[:40]:
        lines.append(f"FAULT {fault}")
    if len(faults) > 40:
        lines.append(f"... {len(faults) - 40} more faults")
    lines.append(f"views optimistic on {len(faults)} pin checks, tolerance {args.tolerance_ps:.1f} ps")
    lines.append("BOUNDARY PASS" if not faults else "BOUNDARY FAIL")
    text = "\n".join(lines)
    print(text)
    if args.out:
        Path(args.out).write_text(text + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
