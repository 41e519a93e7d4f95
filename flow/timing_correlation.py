#!/usr/bin/env python3
"""Layout timing against sign-off's on the worst setup endpoints.

endpoints: the COUNT worst setup endpoints of one sign-off timing table (sta.tsv of a mode at the slow corner),
one per line. compare: those endpoints' slack in sign-off beside the routed layout's and the placement
estimate's, with the largest differences. The compare fails when an endpoint is missing from a table.
"""
import argparse
import sys


def signoff_slacks(path):
    worst = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6 or fields[0] != "slack" or fields[1] != "max" or fields[2] != "setup":
                continue
            endpoint = fields[5]
            slack = float(fields[4])
            if endpoint not in worst or slack < worst[endpoint]:
                worst[endpoint] = slack
    if not worst:
        sys.exit(f"timing_correlation: no setup slack in {path}")
    return worst


def layout_slacks(path):
    slacks = {}
    with open(path) as table:
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            name, value = line.rstrip("\n").split("\t")
            slacks[name] = None if value == "missing" else float(value)
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    ends = sub.add_parser("endpoints")
    ends.add_argument("--sta", required=True)
    ends.add_argument("--count", type=int, default=200)
    ends.add_argument("--out", required=True)
    comp = sub.add_parser("compare")
    comp.add_argument("--sta", required=True)
    comp.add_argument("--routed", required=True)
    comp.add_argument("--placed", required=True)
    comp.add_argument("--label", required=True)
    comp.add_argument("--limit-ps", type=float, default=30.0)
    comp.add_argument("--out", required=True)
    args = parser.parse_args()

    worst = signoff_slacks(args.sta)
    if args.command == "endpoints":
        chosen = sorted(worst, key=lambda name: worst[name])[:args.count]
        with open(args.out, "w") as out:
            out.write("\n".join(chosen) + "\n")
        return 0

    routed = layout_slacks(args.routed)
    placed = layout_slacks(args.placed)
    names = list(routed)
    missing = [n for n in names if routed[n] is None or n not in worst or placed.get(n) is None]
    lines = []
    rows = []
    for name in names:
        if name in missing:
            continue
        rows.append((name, worst[name], routed[name], placed[name]))
    if not rows:
        sys.exit("timing_correlation: no endpoint in common")
    routed_diff = [1000 * (r - s) for _, s, r, _ in rows]
    placed_diff = [1000 * (p - r) for _, _, r, p in rows]
    largest = max(range(len(rows)), key=lambda i: abs(routed_diff[i]))
    lines.append(f"{args.label}: {len(rows)} endpoints (the worst setup endpoints of sign-off at the slow corner)")
    lines.append(f"routed layout minus sign-off: largest {routed_diff[largest]:+.1f} ps at {rows[largest][0]}, "
                 f"mean {sum(routed_diff) / len(rows):+.1f} ps, "
                 f"mean absolute {sum(abs(d) for d in routed_diff) / len(rows):.1f} ps")
    plargest = max(range(len(rows)), key=lambda i: abs(placed_diff[i]))
    lines.append(f"placement estimate minus routed layout: largest {placed_diff[plargest]:+.1f} ps at "
                 f"{rows[plargest][0]}, mean {sum(placed_diff) / len(rows):+.1f} ps, "
                 f"mean absolute {sum(abs(d) for d in placed_diff) / len(rows):.1f} ps")
    within = sum(1 for d in routed_diff if abs(d) <= args.limit_ps)
    lines.append(f"within {args.limit_ps:.0f} ps of sign-off: {within} of {len(rows)}")
    if missing:
        lines.append(f"missing in a table: {len(missing)} (first {missing[0]})")
    lines.append("")
    lines.append(f"{'endpoint':60s} {'sign-off':>9s} {'routed':>9s} {'placed':>9s}  (ns)")
    for name, s, r, p in sorted(rows, key=lambda row: row[1]):
        lines.append(f"{name[:60]:60s} {s:9.3f} {r:9.3f} {p:9.3f}")
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as out:
        out.write(text)
    print("\n".join(lines[:5]))
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
