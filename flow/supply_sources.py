#!/usr/bin/env python3
"""Supply feed points of both levels for the sign-off IR check, from the DEFs of the placed top and the final slice."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

NETS = ("VDD", "VSS")
TOP_LAYER = "TopMetal2"
SLICE_LAYER = "Metal5"
FEED_LAYERS = {"Metal5", "TopMetal1"}
ROTATED = {"E", "W", "FE", "FW"}


class PlanError(Exception):
    pass


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M).group(1)
    die = [int(value) / units for value in
           re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    def section(name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
        return match.group(1) if match else ""

    via_layers = {}
    for entry in section("VIAS").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", entry)
        if match and layers:
            via_layers[match.group(1)] = set(layers.groups())

    components = []
    for entry in section("COMPONENTS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                         entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components.append({"name": name, "master": master, "x": int(x) / units, "y": int(y) / units,
                               "orient": orient})

    # Special wiring: a box for each wire segment and a point for each via, by net
    wires = {net: [] for net in NETS}
    vias = {net: [] for net in NETS}
    for entry in section("SPECIALNETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match or match.group(1) not in NETS:
            continue
        net = match.group(1)
        for part in re.split(r"\b(?:ROUTED|FIXED|COVER|SHIELD\s+\S+|NEW)\s+", entry)[1:]:
            head = re.match(r"(\S+)\s+(\d+)", part)
            if not head:
                continue
            layer, half = head.group(1), int(head.group(2)) / 2 / units
            body = re.sub(r"\+\s*(?:SHAPE|MASK|STYLE)\s+\S+", " ", part[head.end():])
            previous = None
            for token in re.findall(r"\([^)]*\)|[^\s()]+", body):
                if not token.startswith("("):
                    if previous and not re.fullmatch(r"[-\d.]+|DO|BY|STEP|\+", token):
                        vias[net].append((token, previous))
                    continue
                x, y = token.strip("() ").split()[:2]
                x = previous[0] if x == "*" else int(x) / units
                y = previous[1] if y == "*" else int(y) / units
                if previous and half > 0:
                    wires[net].append((layer, min(previous[0], x) - half, min(previous[1], y) - half,
                                       max(previous[0], x) + half, max(previous[1], y) + half))
                previous = (x, y)
    return {"design": design, "die": die, "components": components, "wires": wires, "vias": vias,
            "via_layers": via_layers}


def on_wire(wires, layer, x, y):
    return any(shape[0] == layer and shape[1] <= x <= shape[3] and shape[2] <= y <= shape[4] for shape in wires)


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


# Bump lattice, centred on the die: each rail on a square lattice of the pitch, VSS offset by half a pitch in
# both axes, every bump pad clear of the die edge and the keep-out by the margin.
def bump_sites(die, pitch, margin, keepout):
    half = pitch / 2
    usable = [die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin]
    columns = int(math.floor((usable[2] - usable[0]) / half + 1e-9)) + 1
    rows = int(math.floor((usable[3] - usable[1]) / half + 1e-9)) + 1
    x0 = (die[0] + die[2] - (columns - 1) * half) / 2
    y0 = (die[1] + die[3] - (rows - 1) * half) / 2
    sites = {net: [] for net in NETS}
    dropped = 0
    for column in range(columns):
        for row in range(rows):
            if (column + row) % 2:
                continue
            net = "VDD" if column % 2 == 0 else "VSS"
            x, y = x0 + column * half, y0 + row * half
            if keepout and overlaps([x - margin, y - margin, x + margin, y + margin], keepout):
                dropped += 1
                continue
            sites[net].append((x, y))
    return sites, dropped


# Each bump lands on the nearest strap of its own net that runs under it.
def land_bumps(top, sites, reach):
    points = {net: [] for net in NETS}
    missed = {net: 0 for net in NETS}
    for net in NETS:
        straps = [shape for shape in top["wires"][net] if shape[0] == TOP_LAYER]
        if not straps:
            raise PlanError(f"{net} has no {TOP_LAYER} strap in the top's DEF")
        for x, y in sites[net]:
            best = None
            for _, x1, y1, x2, y2 in straps:
                if not x1 <= x <= x2:
                    continue
                centre = (y1 + y2) / 2
                if best is None or abs(centre - y) < abs(best - y):
                    best = centre
            if best is None or abs(best - y) > reach:
                missed[net] += 1
                continue
            points[net].append((round(x, 3), round(best, 3)))
    return points, missed


def to_block(component, width, height, x, y):
    dx, dy = x - component["x"], y - component["y"]
    orient = component["orient"]
    if orient in ROTATED:
        raise PlanError(f"{component['name']} is turned ({orient}); the slice is placed only in N, S, FN and FS")
    local_x = width - dx if orient in ("S", "FN") else dx
    local_y = height - dy if orient in ("S", "FS") else dy
    return round(local_x, 3), round(local_y, 3)


# The Metal5 to TopMetal1 vias that the top puts over every placement of the slice, in the slice's own
# coordinates; only points that every placement feeds are kept.
def slice_points(top, block):
    width, height = block["die"][2] - block["die"][0], block["die"][3] - block["die"][1]
    placements = [component for component in top["components"] if component["master"] == block["design"]]
    if not placements:
        raise PlanError(f"no {block['design']} placed in the top's DEF")
    points, counts = {}, {}
    for net in NETS:
        sets = []
        for component in placements:
            local = set()
            for name, at in top["vias"][net]:
                if at is None or top["via_layers"].get(name) != FEED_LAYERS:
                    continue
                x, y = to_block(component, width, height, *at)
                if 0 <= x <= width and 0 <= y <= height:
                    local.add((x, y))
            sets.append(local)
            counts.setdefault(net, {})[component["name"]] = len(local)
        common = set.intersection(*sets)
        if not common:
            raise PlanError(f"the top feeds {net} of {block['design']} at no point common to every placement")
        stray = [point for point in common if not on_wire(block["wires"][net], SLICE_LAYER, *point)]
        if stray:
            raise PlanError(f"{len(stray)} {net} feed points miss the slice's {SLICE_LAYER} straps, first at {stray[0]}")
        points[net] = sorted(common)
    return points, counts


def spacing(points):
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    step = lambda values: round(min(b - a for a, b in zip(values, values[1:])), 3) if len(values) > 1 else None
    return step(xs), step(ys)


def write_sources(path, title, layer, points):
    lines = [f"# {title}, from flow/supply_sources.py (make supply-sources)", "[power]"]
    for net in NETS:
        lines.append(f"sources.{net} = [")
        lines += [f'  ["{layer}", {x:.3f}, {y:.3f}],' for x, y in points[net]]
        lines.append("]")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--plan", required=True, help="plan.json, for the PLL keep-out")
    parser.add_argument("--pitch", type=float, default=200.0, help="bump pitch of each rail (um)")
    parser.add_argument("--margin", type=float, default=50.0, help="bump pad half width, kept off edges (um)")
    parser.add_argument("--top-out", required=True)
    parser.add_argument("--slice-out", required=True)
    parser.add_argument("--summary", help="figures of the plan as JSON")
    args = parser.parse_args()

    try:
        top = read_def(args.top_def)
        block = read_def(args.slice_def)
        keepout = json.loads(Path(args.plan).read_text()).get("keepout")
        if not keepout:
            raise PlanError(f"{args.plan} gives no keep-out")

        # Strap pitch of each rail, so that a bump never reaches past the next strap of its own net
        reach = {}
        for net in NETS:
            centres = sorted({round((shape[2] + shape[4]) / 2, 3) for shape in top["wires"][net]
                              if shape[0] == TOP_LAYER})
            if len(centres) < 2:
                raise PlanError(f"{net} has fewer than two {TOP_LAYER} straps in the top's DEF")
            reach[net] = round(min(b - a for a, b in zip(centres, centres[1:])), 3)
        sites, in_keepout = bump_sites(top["die"], args.pitch, args.margin, keepout)
        top_points, missed = land_bumps(top, sites, max(reach.values()) / 2)
        for net in NETS:
            if missed[net]:
                raise PlanError(f"{missed[net]} {net} bumps land on no {TOP_LAYER} strap of their net")
        block_points, placements = slice_points(top, block)
    except PlanError as error:
        print(f"supply plan: FAIL: {error}", file=sys.stderr)
        return 1

    write_sources(args.top_out, f"Bumps of {top['design']} on a {args.pitch:g} um pitch a rail",
                  TOP_LAYER, top_points)
    write_sources(args.slice_out, f"TopMetal1 vias of {top['design']} over {block['design']}",
                  SLICE_LAYER, block_points)

    summary = {"top": {"design": top["design"], "die": top["die"], "pitch_um": args.pitch,
                       "margin_um": args.margin, "bumps_in_keepout": in_keepout,
                       "strap_pitch_um": reach,
                       "points": {net: len(top_points[net]) for net in NETS}},
               "slice": {"design": block["design"], "die": block["die"], "placements": placements,
                         "points": {net: len(block_points[net]) for net in NETS},
                         "spacing_um": {net: spacing(block_points[net]) for net in NETS}}}
    if args.summary:
        Path(args.summary).write_text(json.dumps(summary, indent=1) + "\n")
    for net in NETS:
        print(f"{top['design']} {net}: {len(top_points[net])} bumps on {TOP_LAYER}, {args.pitch:g} um a rail")
    print(f"{top['design']}: {in_keepout} lattice sites dropped at the PLL keep-out")
    for net in NETS:
        step_x, step_y = summary["slice"]["spacing_um"][net]
        print(f"{block['design']} {net}: {len(block_points[net])} vias on {SLICE_LAYER}, {step_x} um by {step_y} um, "
              f"in every one of {len(placements[net])} placements")
    return 0


if __name__ == "__main__":
    sys.exit(main())
