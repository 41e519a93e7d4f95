#!/usr/bin/env python3
"""Copy of a SPEF file with every capacitance, to ground and coupling, scaled by one factor."""

import argparse
import re
import sys

NUMBER = re.compile(r"^-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?$")


def scaled(line, factor):
    fields = line.split()
    if not fields or not NUMBER.match(fields[-1]):
        raise ValueError(f"no capacitance at the end of: {line.strip()}")
    fields[-1] = f"{float(fields[-1]) * factor:.6g}"
    return " ".join(fields) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--in", dest="source", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--factor", type=float, required=True)
    args = parser.parse_args()

    nets = 0
    capacitances = 0
    section = None
    with open(args.source) as source, open(args.out, "w") as target:
        for number, line in enumerate(source, 1):
            keyword = line.split(maxsplit=1)[0] if line.strip() else ""
            try:
                if keyword == "*D_NET":
                    line = scaled(line, args.factor)
                    nets += 1
                    section = None
                elif keyword.startswith("*"):
                    section = keyword
                elif section == "*CAP" and keyword:
                    line = scaled(line, args.factor)
                    capacitances += 1
            except ValueError as error:
                sys.exit(f"{args.source}:{number}: {error}")
            target.write(line)
    if not nets:
        sys.exit(f"{args.source}: no *D_NET")
    print(f"{args.out}: {nets} nets, {capacitances} capacitances scaled by {args.factor}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
