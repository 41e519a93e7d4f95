#!/usr/bin/env python3
"""Opens the PLL keep-out in the top's abstract.

The abstract writer covers the whole die with an obstruction on every layer. The keep-out at the
northeast corner holds no cell and no wire of the block, so chip integration may place and route
the PLL there: each whole-die obstruction becomes the die less the keep-out (two rectangles). The
script fails if the abstract has no whole-die obstruction, or if any pin or obstruction still
reaches into the keep-out afterwards.

    abstract_keepout.py --lef IN.lef --plan plan.json --out OUT.lef
"""
import argparse
import json
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")


def inside(box, keepout):
    """True if box reaches into the keep-out (touching its edge does not count)."""
    return box[2] > keepout[0] and box[0] < keepout[2] and box[3] > keepout[1] and box[1] < keepout[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    die = plan["die"]
    keepout = plan["keepout"]
    if not (abs(keepout[2] - die[2]) < 0.01 and abs(keepout[3] - die[3]) < 0.01):
        sys.exit(f"abstract keep-out: the keep-out {keepout} is not at the die's northeast corner {die}")

    lines = open(args.lef).read().splitlines()
    out = []
    opened = 0
    misses = []
    section = None
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            section = "OBS"
        elif stripped.startswith("PIN "):
            section = stripped
        elif stripped.startswith("END"):
            if section == "OBS" and stripped == "END":
                section = None
        match = RECT.match(line)
        if match:
            box = [float(v) for v in match.groups()[1:]]
            whole = all(abs(a - b) < 0.01 for a, b in zip(box, die))
            if section == "OBS" and whole:
                indent = match.group(1)
                out.append(f"{indent}RECT  {die[0]:g} {die[1]:g} {die[2]:g} {keepout[1]:g} ;")
                out.append(f"{indent}RECT  {die[0]:g} {keepout[1]:g} {keepout[0]:g} {die[3]:g} ;")
                opened += 1
                continue
            if inside(box, keepout):
                misses.append(f"{section or 'outside any pin or OBS'}: RECT {' '.join(match.groups()[1:])}")
        out.append(line)

    if opened == 0:
        sys.exit("abstract keep-out: FAIL, no obstruction covers the whole die")
    if misses:
        for miss in misses[:10]:
            print(f"  reaches into the keep-out: {miss}")
        sys.exit(f"abstract keep-out: FAIL, {len(misses)} shapes reach into the keep-out")
    open(args.out, "w").write("\n".join(out) + "\n")
    print(f"abstract keep-out: PASS, {opened} whole-die obstructions opened at "
          f"x {keepout[0]:g} to {keepout[2]:g}, y {keepout[1]:g} to {keepout[3]:g}")


if __name__ == "__main__":
    main()
