#!/usr/bin/env python3
"""Holds a placed or final DEF, the flow's settings and the hand-off abstracts to the floorplan and scan targets; exits
1 on any miss."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

sys.dont_write_bytecode = True
from floorplan import BANK_MACRO, SLICE_CELL, VITERBI_MACRO, natural, read_lef_sizes

# Utilization targets and the band around them. The final database must land within the band. A placed
# database still lacks the clock trees, repair buffers and antenna cells, so before the final stage the
# outline is held instead: the synthesized area grown by the plan's factor must land within the band, and
# the measured figure must not stand above it.
UTILIZATION_TARGETS = {"cid_slice": 0.58, "cid_top": 0.52}
UTILIZATION_TOLERANCE = 0.01
FINAL_STAGE = "6_final"
OUTLINE_TOLERANCE = 0.005
BANK_CHANNEL_DENSITY_MAX = 0.80
EDGE_TOLERANCE = 1.0
CLOCK_PIN_FROM_KEEPOUT = 20.0
KEEPOUT_WIDTH = 0.15
KEEPOUT_HEIGHT = 0.20
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
NOT_COUNTED = re.compile(r"^sg13g2_(fill|decap)_")
SLICE_WEST = re.compile(r"^smp_")
TOP_WEST = re.compile(r"^smp\d_")
TOP_SOUTH = re.compile(r"^(res_|ring_|scan_|test_mode$|rst_n$)")
ROTATED = {"E", "W", "FE", "FW"}


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                                text).groups()]

    def section(name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
        return match.group(1) if match else ""

    components = {}
    for entry in section("COMPONENTS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
        components[name] = {"master": master, "placed": bool(place),
                            "x": int(place.group(2)) / units if place else 0.0,
                            "y": int(place.group(3)) / units if place else 0.0,
                            "orient": place.group(4) if place else "N"}

    pins = {}
    for entry in section("PINS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", rest)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        pins[name] = {"net": net, "layers": layers, "use": (re.search(r"\+\s+USE\s+(\S+)", rest) or [None, "SIGNAL"])[1],
                      "x": int(place.group(2)) / units if place else None,
                      "y": int(place.group(3)) / units if place else None}

    nets = {}
    wires = []
    for entry in section("NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        body = rest.split("+")[0]
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", rest))
        nets[name] = {"terms": terms, "layers": layers}
        # Center lines of the routed wiring, one polyline for each ROUTED or NEW part; patches (RECT) and via
        # names add no extent beyond their points.
        for part in re.split(r"\b(?:ROUTED|NEW)\s+", rest)[1:]:
            part = re.sub(r"RECT\s*\([^)]*\)", " ", part)
            previous = None
            for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", part):
                x = previous[0] if x == "*" else int(x) / units
                y = previous[1] if y == "*" else int(y) / units
                point = (x, y)
                wires.append((name, previous or point, point))
                previous = point

    special = []
    for entry in section("SPECIALNETS").split(";"):
        for layer, width, points in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s*(?:\+\s*SHAPE\s+\S+\s*)?((?:\(\s*[-\d*]+\s+[-\d*]+\s*(?:[-\d]+\s*)?\)\s*)+)",
                                               entry):
            coords = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
            half = int(width) / 2 / units
            previous = None
            for x, y in coords:
                x = previous[0] if x == "*" else int(x) / units
                y = previous[1] if y == "*" else int(y) / units
                if previous:
                    special.append((layer, min(previous[0], x) - half, min(previous[1], y) - half,
                                    max(previous[0], x) + half, max(previous[1], y) + half))
                previous = (x, y)

    blockages = []
    for entry in section("BLOCKAGES").split(";"):
        layer = re.search(r"-\s+LAYER\s+(\S+)", entry)
        placement = re.search(r"-\s+PLACEMENT", entry)
        soft = "SOFT" in entry or "PARTIAL" in entry
        for rect in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            box = [int(v) / units for v in rect]
            if layer:
                blockages.append(("routing", layer.group(1), box))
            elif placement and not soft:
                blockages.append(("placement", None, box))
    return {"die": die, "components": components, "pins": pins, "nets": nets, "special": special,
            "blockages": blockages, "wires": wires}


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def bbox(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ROTATED:
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


# Coordinates are read in microns from integer database units, so an edge that abuts another can come out a
# rounding step inside it: overlaps are taken from 1 nm on.
def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    if width < 0.001 or height < 0.001:
        return 0.0
    return width * height


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def covers(outer, inner):
    return outer[0] <= inner[0] + 1e-6 and outer[1] <= inner[1] + 1e-6 and \
        outer[2] >= inner[2] - 1e-6 and outer[3] >= inner[3] - 1e-6


def is_block(master):
    return master in (BANK_MACRO, VITERBI_MACRO, SLICE_CELL)


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)

    def report(self, label, value):
        print(f"  {label}: {value}")


def check_utilization(check, level, design, plan, sizes, stage):
    target = UTILIZATION_TARGETS[level]
    low, high = target - UTILIZATION_TOLERANCE, target + UTILIZATION_TOLERANCE
    key = "slice_utilization" if level == "cid_slice" else "top_utilization"
    planned_target = plan.get("targets", {}).get(key)
    check.expect(planned_target is not None and abs(planned_target - target) < 1e-9,
                 f"the plan's {key} is {planned_target}, not the target of {100 * target:.0f}%")
    outline = plan["slice"]["die"] if level == "cid_slice" else plan["die"]
    check.report("outline", f"{design['die'][2] - design['die'][0]:.2f} x {design['die'][3] - design['die'][1]:.2f} um")
    check.expect(all(abs(a - b) <= OUTLINE_TOLERANCE for a, b in zip(design["die"], outline)),
                 f"the DEF's die {design['die']} is not the plan's outline {outline}")

    components = design["components"]
    cells = sum(area(bbox(c, sizes)) for c in components.values()
                if not is_block(c["master"]) and not NOT_COUNTED.match(c["master"]))
    areas = plan.get("areas", {})
    growth = plan.get("growth", {}).get("slice" if level == "cid_slice" else "top")
    if level == "cid_slice":
        free = area(plan["slice"]["core"])
        measured = cells / free
        grown = areas["slice_cells"] * growth / free if growth else None
        check.report("cell area", f"{cells:,.0f} um2 over a core of {free:,.0f} um2")
        check.report("core at the target", f"{cells / target:,.0f} um2")
    else:
        core = plan["core"]
        srams = sum(area(bbox(c, sizes)) for c in components.values() if c["master"] in (BANK_MACRO, VITERBI_MACRO))
        slices = sum(area(bbox(c, sizes)) for c in components.values() if c["master"] == SLICE_CELL)
        free = area(core) - overlap(core, plan["keepout"]) - slices
        measured = (cells + srams) / free
        grown = (areas["top_cells"] * growth + areas["sram"]) / free if growth else None
        check.report("cell area", f"{cells:,.0f} um2 of the top's own cells and {srams:,.0f} um2 of SRAMs, over "
                     f"{free:,.0f} um2 (the core less the keep-out and the slices)")
        check.report("free core at the target", f"{(cells + srams) / target:,.0f} um2")

    band = f"{100 * target:.0f}% +-{100 * UTILIZATION_TOLERANCE:.0f} point"
    if grown is None:
        check.report("synthesized area grown", "the plan states no growth factor")
    else:
        check.report("synthesized area grown", f"by {growth}, {100 * grown:.1f}% (target {band})")
    if stage == FINAL_STAGE:
        check.report("utilization", f"{100 * measured:.1f}% on the final database (target {band})")
        check.expect(low <= measured <= high,
                     f"utilization {100 * measured:.1f}% is outside {100 * low:.0f}% to {100 * high:.0f}%")
        return

    check.report("utilization", f"{100 * measured:.1f}% at {stage} (at most {100 * high:.0f}% before the final stage)")
    check.expect(measured <= high, f"utilization {100 * measured:.1f}% at {stage} is above {100 * high:.0f}%")
    if grown is None:
        check.failures.append("the plan states no growth factor, so the outline cannot be held to the target")
    else:
        check.expect(low <= grown <= high,
                     f"the outline gives {100 * grown:.1f}% for the synthesized area grown by {growth}, "
                     f"outside {100 * low:.0f}% to {100 * high:.0f}%")


def segment_enters(a, b, box):
    """True if the axis-parallel segment from a to b reaches inside box (its edge excluded)."""
    return (max(a[0], b[0]) > box[0] and min(a[0], b[0]) < box[2] and
            max(a[1], b[1]) > box[1] and min(a[1], b[1]) < box[3])


def check_keepout(check, design, plan, sizes):
    keepout = plan["keepout"]
    inside = [name for name, c in design["components"].items() if c["placed"] and overlap(bbox(c, sizes), keepout) > 0]
    check.report("cells in the keep-out", len(inside))
    check.expect(not inside, f"cells in the keep-out: {inside[:5]}")
    pins = [name for name, p in design["pins"].items() if p["x"] is not None and
            keepout[0] < p["x"] < keepout[2] and keepout[1] < p["y"] < keepout[3]]
    check.expect(not pins, f"pins in the keep-out: {pins[:5]}")
    check.expect(any(kind == "placement" and covers(box, keepout) for kind, _, box in design["blockages"]),
                 "no placement blockage over the keep-out")
    if design["wires"]:
        # A routed DEF: the flow's final step deletes the routing blockages before it writes the database, so
        # the wiring itself is held out of the keep-out, signal and supply alike.
        crossing = sorted({name for name, a, b in design["wires"] if segment_enters(a, b, keepout)})
        check.report("signal nets wired in the keep-out", len(crossing))
        check.expect(not crossing, f"signal wiring in the keep-out: {crossing[:5]}")
    else:
        for layer in ROUTING_LAYERS:
            check.expect(any(kind == "routing" and name == layer and covers(box, keepout)
                             for kind, name, box in design["blockages"]),
                         f"no {layer} routing blockage over the keep-out")
    wires = [shape for shape in design["special"] if overlap(shape[1:], keepout) > 0]
    check.report("supply shapes in the keep-out", len(wires))
    check.expect(not wires, f"supply wiring in the keep-out, such as {wires[:2]}")


def check_slice_channels(check, design, plan, sizes):
    slices = sorted(plan["slices"], key=lambda s: s["box"][1])
    channels = [[lower["box"][0], lower["box"][3], lower["box"][2], upper["box"][1]]
                for lower, upper in zip(slices, slices[1:])]
    widths = [box[3] - box[1] for box in channels]
    check.report("slice channels", ", ".join(f"{width:.2f} um" for width in widths))
    check.expect(all(width <= plan["targets"]["slice_channel_max"] + 1e-6 for width in widths),
                 "a channel between slices is wider than its limit")
    crowded = [name for name, c in design["components"].items()
               if not is_block(c["master"]) and any(overlap(bbox(c, sizes), box) > 0 for box in channels)]
    check.expect(not crowded, f"cells in the plain channels between slices: {crowded[:5]}")


def wanted_side(level, name):
    if level == "cid_slice":
        return "west" if SLICE_WEST.match(name) else "east"
    if TOP_WEST.match(name):
        return "west"
    if TOP_SOUTH.match(name):
        return "south"
    if name == "clk":
        return "north"
    return None


def check_pins(check, level, design, plan):
    die = design["die"]
    pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced = [name for name, pin in pins.items() if pin["x"] is None]
    check.expect(not unplaced, f"unplaced pins: {unplaced[:5]}")

    def edge(pin):
        if abs(pin["x"] - die[0]) <= EDGE_TOLERANCE:
            return "west"
        if abs(pin["x"] - die[2]) <= EDGE_TOLERANCE:
            return "east"
        if abs(pin["y"] - die[1]) <= EDGE_TOLERANCE:
            return "south"
        if abs(pin["y"] - die[3]) <= EDGE_TOLERANCE:
            return "north"
        return "inside"

    wrong = []
    for name, pin in pins.items():
        if pin["x"] is None:
            continue
        side = edge(pin)
        wanted = wanted_side(level, name)
        if side != wanted:
            wrong.append(f"{name} on {side}, not {wanted or 'a stated edge'}")
    check.report("pins on the wrong edge", len(wrong))
    check.expect(not wrong, f"pins on the wrong edge: {wrong[:5]}")

    if level == "cid_slice":
        centre = (die[1] + die[3]) / 2
        for side in ("west", "east"):
            offsets = sorted(round(pin["y"] - centre, 3) for pin in pins.values() if pin["x"] is not None
                             and edge(pin) == side)
            mirrored = sorted(round(-offset, 3) for offset in offsets)
            check.expect(offsets == mirrored, f"{side} pins are not symmetric about the centre line")
        ring = [pins.get("ring_si"), pins.get("ring_so")]
        if None in ring:
            check.failures.append("the slice has no ring_si or ring_so pin")
        else:
            pitch = plan["slice"]["pins"]["pitch"]
            gap = abs(ring[0]["y"] - ring[1]["y"])
            check.report("ring_si to ring_so", f"{gap:.2f} um, mid-height within "
                         f"{max(abs(p['y'] - centre) for p in ring):.2f} um")
            check.expect(gap <= 2 * pitch + 1e-6 and all(abs(p["y"] - centre) <= pitch + 1e-6 for p in ring),
                         "ring_si and ring_so are not side by side at mid-height")
    else:
        clock = pins.get("clk")
        if clock and clock["x"] is not None:
            distance = plan["keepout"][0] - clock["x"]
            check.report("clk from the keep-out", f"{distance:.2f} um")
            check.expect(0 <= distance <= CLOCK_PIN_FROM_KEEPOUT, "clk is not within 20 um of the keep-out")


def check_macros(check, level, design, plan):
    components = design["components"]
    rotated = [name for name, c in components.items() if is_block(c["master"]) and c["orient"] in ROTATED]
    check.expect(not rotated, f"macros turned by 90 degrees: {rotated}")
    if level == "cid_slice":
        return
    wanted = {}
    for name, c in components.items():
        if c["master"] == BANK_MACRO:
            match = re.search(r"(?:^|[/.])u_bank(\d+)[/.]u_sram_([iq])[/.]", name)
            wanted[name] = "FS" if match and match.group(2) == "i" else "N"
        elif c["master"] == VITERBI_MACRO:
            wanted[name] = "FS"
        elif c["master"] == SLICE_CELL:
            match = re.match(r"u_slice(\d+)$", name)
            wanted[name] = "N" if match and int(match.group(1)) % 2 == 0 else "FS"
    counts = {master: sum(1 for c in components.values() if c["master"] == master)
              for master in (BANK_MACRO, VITERBI_MACRO, SLICE_CELL)}
    check.report("macros", f"{counts[BANK_MACRO]} bank, {counts[VITERBI_MACRO]} Viterbi, {counts[SLICE_CELL]} slices")
    check.expect(counts == {BANK_MACRO: 16, VITERBI_MACRO: 1, SLICE_CELL: 4}, f"macro counts {counts}")
    wrong = [f"{name} {components[name]['orient']} (wants {orient})" for name, orient in wanted.items()
             if components[name]["orient"] != orient]
    check.expect(not wrong, f"macros in the wrong orientation: {wrong}")
    unfixed = [name for name in wanted if not components[name]["placed"]]
    check.expect(not unfixed, f"unplaced macros: {unfixed}")


class Netlist:
    def __init__(self, design):
        self.components = design["components"]
        self.net_of = {}
        self.port_net = {}
        self.loads = {}
        for net, info in design["nets"].items():
            for inst, pin in info["terms"]:
                if inst == "PIN":
                    self.port_net[pin] = net
                else:
                    self.net_of[(inst, pin)] = net
                self.loads.setdefault(net, []).append((inst, pin))

    def sinks(self, net, wanted):
        """Terms in wanted reached from net through buffers, delay cells and pairs of inverters, which timing
        repair puts on the scan nets too. A term behind an odd number of inverters is reported as inverted."""
        found = []
        pending = [(net, False)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if (current, inverted) in seen:
                continue
            seen.add((current, inverted))
            for inst, pin in self.loads.get(current, []):
                if inst == "PIN":
                    if wanted(inst, pin):
                        found.append((inst, pin + " (inverted)" if inverted else pin))
                    continue
                master = self.components[inst]["master"]
                if master.startswith(("sg13g2_buf_", "sg13g2_dlygate")) and pin == "A":
                    output = self.net_of.get((inst, "X"))
                    if output:
                        pending.append((output, inverted))
                elif master.startswith("sg13g2_inv_") and pin == "A":
                    output = self.net_of.get((inst, "Y"))
                    if output:
                        pending.append((output, not inverted))
                elif wanted(inst, pin):
                    found.append((inst, pin + " (inverted)" if inverted else pin))
        return found


def check_scan(check, level, design):
    netlist = Netlist(design)
    components = design["components"]
    flops = {name for name, c in components.items() if c["master"].startswith("sg13g2_sdf")}
    plain = [name for name, c in components.items() if re.match(r"sg13g2_df", c["master"])]
    check.expect(not plain, f"flops without scan: {plain[:5]}")

    def chain_term(inst, pin):
        if inst == "PIN":
            return pin.startswith("scan_out[")
        master = components[inst]["master"]
        return (pin == "SCD" and inst in flops) or (master.startswith("sg13g2_dllrq") and pin == "D") or \
            (master == SLICE_CELL and pin.startswith("scan_in["))

    chains = {}
    links = []
    stitched = set()
    for port in sorted(p for p in design["pins"] if p.startswith("scan_in[")):
        index = int(re.search(r"\[(\d+)\]", port).group(1))
        net = netlist.port_net.get(port)
        length = 0
        while net:
            sinks = netlist.sinks(net, chain_term)
            if len(sinks) != 1:
                check.failures.append(f"{port}: after {length} flops the chain reaches {len(sinks)} scan inputs")
                break
            inst, pin = sinks[0]
            if inst == "PIN":
                if pin != f"scan_out[{index}]":
                    check.failures.append(f"{port} ends on {pin}")
                chains[index] = length
                break
            if components[inst]["master"] == SLICE_CELL:
                links.append(f"{port} to {inst}/{pin}")
                break
            if inst in flops:
                if inst in stitched:
                    check.failures.append(f"{inst} sits on two chains")
                    break
                stitched.add(inst)
                length += 1
            net = netlist.net_of.get((inst, "Q"))
        else:
            check.failures.append(f"{port}: the chain stops after {length} flops")
    wanted = 2 if level == "cid_slice" else 4
    check.report("chains", ", ".join(f"scan_in[{index}] {length} flops" for index, length in sorted(chains.items())))
    check.expect(len(chains) == wanted, f"{len(chains)} chains, not {wanted}")
    check.expect(stitched == flops, f"{len(flops - stitched)} scan flops on no chain")
    if level == "cid_top":
        for slice_index in range(4):
            for bit in range(2):
                port = f"scan_in[{2 * slice_index + bit}]"
                check.expect(f"{port} to u_slice{slice_index}/scan_in[{bit}]" in links,
                             f"{port} does not reach u_slice{slice_index}")
                net = netlist.net_of.get((f"u_slice{slice_index}", f"scan_out[{bit}]"))
                ends = netlist.sinks(net, lambda inst, pin: inst == "PIN") if net else []
                check.expect(ends == [("PIN", f"scan_out[{2 * slice_index + bit}]")],
                             f"u_slice{slice_index}/scan_out[{bit}] does not reach scan_out[{2 * slice_index + bit}]")

    enable = netlist.port_net.get("scan_en")
    reached = set(inst for inst, pin in netlist.sinks(enable, lambda inst, pin: pin in ("SCE", "scan_en"))) \
        if enable else set()
    missing = [name for name in flops if name not in reached]
    check.report("scan flops on scan_en", f"{len(flops) - len(missing)} of {len(flops)}")
    check.expect(not missing, f"scan flops whose SCE is not on scan_en: {missing[:5]}")


def check_layers(check, level, design, settings, limits):
    top = limits["routing"]["top_layer"]
    supply = limits["routing"]["top_supply_layer"]
    check.report("routing layers", f"{settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, "
                 f"limit {top}")
    check.expect(settings.get("MAX_ROUTING_LAYER") == top,
                 f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {top}")
    allowed = ROUTING_LAYERS[:ROUTING_LAYERS.index(top) + 1]
    high = [name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")
            and any(layer not in allowed for layer in pin["layers"])]
    check.expect(not high, f"signal pins above {top}: {high[:5]}")
    wired = [name for name, net in design["nets"].items() if any(layer not in allowed for layer in net["layers"])]
    check.expect(not wired, f"signal wires above {top}: {wired[:5]}")
    supply_layers = {layer for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")
                     for layer in pin["layers"]}
    check.report("supply pins", ", ".join(sorted(supply_layers)))
    check.expect(supply_layers == {supply}, f"supply pins on {sorted(supply_layers)}, not {supply}")


def check_bank_channels(check, design, plan, sizes):
    densities = []
    for tile in plan["tiles"]:
        box = tile["channel"]
        used = sum(overlap(bbox(c, sizes), box) for c in design["components"].values()
                   if not is_block(c["master"]) and not NOT_COUNTED.match(c["master"]))
        densities.append(used / area(box))
    check.report("bank channel density", ", ".join(f"{100 * d:.0f}%" for d in densities))
    check.expect(max(densities) <= BANK_CHANNEL_DENSITY_MAX,
                 f"a bank channel is {100 * max(densities):.0f}% full, over {100 * BANK_CHANNEL_DENSITY_MAX:.0f}%")


def read_abstract(path):
    """Size, pin shapes and obstructions of the one macro in a LEF abstract."""
    text = Path(path).read_text()
    names = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    if len(names) != 1:
        sys.exit(f"check_floorplan: {path} holds {len(names)} macros, not one")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", text, re.M)
    if not size or (origin and (float(origin.group(1)) != 0 or float(origin.group(2)) != 0)):
        sys.exit(f"check_floorplan: {path} has no SIZE or an origin other than 0 0")
    abstract = {"name": names[0], "size": (float(size.group(1)), float(size.group(2))), "pins": {}, "obs": []}

    pin = None
    in_obs = False
    layer = None
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = {"use": "SIGNAL", "shapes": []}
            abstract["pins"][words[1]] = pin
            layer = None
        elif words[0] == "OBS":
            in_obs = True
            layer = None
        elif words[0] == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif words[0] == "END" and pin is not None and len(words) == 2:
            pin = None
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1].rstrip(";")
        elif words[0] == "LAYER":
            layer = words[1].rstrip(";")
        elif words[0] in ("RECT", "POLYGON"):
            values = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?", line.split(words[0], 1)[1].split(";")[0])]
            if words[1] == "MASK":
                values = values[1:]
            if len(values) < 4 or len(values) % 2 or layer is None or (pin is None and not in_obs):
                sys.exit(f"check_floorplan: {path} line {number} is not a shape that can be read: {line.strip()}")
            xs, ys = values[0::2], values[1::2]
            box = [min(xs), min(ys), max(xs), max(ys)]
            if in_obs:
                abstract["obs"].append((layer, box))
            else:
                pin["shapes"].append((layer, box))
    return abstract


def union_area(boxes):
    xs = sorted({box[0] for box in boxes} | {box[2] for box in boxes})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, reach = 0.0, None
        for low, high in spans:
            if reach is None or low > reach:
                covered += high - low
                reach = high
            elif high > reach:
                covered += high - reach
                reach = high
        total += (right - left) * covered
    return total


def reaches_into(box, keepout):
    """True if box reaches inside keepout by 1 nm or more; touching its edge does not count."""
    return overlap(box, keepout) > 0


def check_abstract(check, level, abstract, plan):
    width, height = abstract["size"]
    check.report("abstract", f"{abstract['name']}, {width:.2f} x {height:.2f} um, {len(abstract['pins'])} pins")
    check.expect(abstract["name"] == level, f"the abstract is of {abstract['name']}, not {level}")
    if plan:
        outline = plan["slice"]["die"] if level == "cid_slice" else plan["die"]
        check.expect(abs(width - outline[2]) <= OUTLINE_TOLERANCE and abs(height - outline[3]) <= OUTLINE_TOLERANCE,
                     f"the abstract's size {width:.2f} x {height:.2f} um is not the plan's outline "
                     f"{outline[2]:.2f} x {outline[3]:.2f} um")

    signal = {}
    for name, pin in abstract["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            check.failures.append(f"pin {name} has no shape")
            continue
        boxes = [box for _, box in pin["shapes"]]
        signal[name] = [min(b[0] for b in boxes), min(b[1] for b in boxes),
                        max(b[2] for b in boxes), max(b[3] for b in boxes)]

    def edge(box):
        if box[0] <= EDGE_TOLERANCE:
            return "west"
        if box[2] >= width - EDGE_TOLERANCE:
            return "east"
        if box[1] <= EDGE_TOLERANCE:
            return "south"
        if box[3] >= height - EDGE_TOLERANCE:
            return "north"
        return "inside"

    sides = {name: edge(box) for name, box in signal.items()}
    wrong = [f"{name} on {sides[name]}, not {wanted_side(level, name) or 'a stated edge'}"
             for name in sorted(signal, key=natural) if sides[name] != wanted_side(level, name)]
    check.report("pins on the wrong edge", len(wrong))
    check.expect(not wrong, f"pins on the wrong edge: {wrong[:5]}")

    if level == "cid_slice":
        check_abstract_slice(check, signal, sides, height, plan)
    else:
        check_abstract_top(check, abstract, signal, plan)


def check_abstract_slice(check, signal, sides, height, plan):
    if plan:
        planned = {name for side in ("west", "east") for name, _ in plan["slice"]["pins"][side]}
        missing = sorted(planned - set(signal), key=natural)
        extra = sorted(set(signal) - planned, key=natural)
        check.expect(not missing, f"pins of the plan missing from the abstract: {missing[:5]}")
        check.expect(not extra, f"pins of the abstract that the plan does not hold: {extra[:5]}")

    centre = height / 2
    centres = {name: (box[1] + box[3]) / 2 for name, box in signal.items()}
    for side in ("west", "east"):
        offsets = sorted(round(centres[name] - centre, 3) for name in signal if sides[name] == side)
        check.report(f"{side} pins", len(offsets))
        check.expect(offsets, f"no pin on the {side} edge")
        check.expect(offsets == sorted(-offset for offset in offsets),
                     f"{side} pins are not symmetric about the centre line")

    if "ring_si" not in signal or "ring_so" not in signal:
        check.failures.append("the abstract has no ring_si or ring_so pin")
        return
    east = sorted((name for name in signal if sides[name] == "east"), key=lambda name: centres[name])
    pitch = min(b - a for a, b in zip(sorted(centres[name] for name in east), sorted(centres[name] for name in east)[1:])
                if b - a > 1e-6)
    positions = [east.index("ring_si"), east.index("ring_so")]
    offsets = [centres[name] - centre for name in ("ring_si", "ring_so")]
    check.report("ring_si and ring_so", f"{offsets[0]:+.2f} and {offsets[1]:+.2f} um from the centre line, "
                 f"east pin pitch {pitch:.2f} um")
    check.expect(abs(positions[0] - positions[1]) == 1, "ring_si and ring_so are not side by side")
    check.expect(all(abs(offset) <= pitch + 1e-6 for offset in offsets),
                 "ring_si and ring_so are not at mid-height")


def check_abstract_top(check, abstract, signal, plan):
    width, height = abstract["size"]
    keepout = plan["keepout"]
    check.report("keep-out", f"x {keepout[0]:.2f} to {keepout[2]:.2f}, y {keepout[1]:.2f} to {keepout[3]:.2f} um")
    check.expect(abs(keepout[2] - width) <= OUTLINE_TOLERANCE and abs(keepout[3] - height) <= OUTLINE_TOLERANCE,
                 "the keep-out is not at the northeast corner of the abstract")
    check.expect(keepout[2] - keepout[0] >= KEEPOUT_WIDTH * width - OUTLINE_TOLERANCE and
                 keepout[3] - keepout[1] >= KEEPOUT_HEIGHT * height - OUTLINE_TOLERANCE,
                 f"the keep-out is smaller than {100 * KEEPOUT_WIDTH:.0f}% x {100 * KEEPOUT_HEIGHT:.0f}% of the die")

    shapes = [(f"OBS {layer}", box) for layer, box in abstract["obs"]]
    shapes += [(f"pin {name} {layer}", box) for name, pin in abstract["pins"].items() for layer, box in pin["shapes"]]
    inside = [f"{label} {' '.join(f'{v:g}' for v in box)}" for label, box in shapes if reaches_into(box, keepout)]
    check.report("shapes in the keep-out", len(inside))
    check.expect(not inside, f"shapes in the keep-out: {inside[:5]}")

    # The rest of the die stays obstructed on every layer, so the opening is exactly the keep-out.
    die = [0.0, 0.0, width, height]
    wanted = area(die) - overlap(die, keepout)
    short = []
    for layer in ROUTING_LAYERS:
        boxes = [[max(box[0], 0.0), max(box[1], 0.0), min(box[2], width), min(box[3], height)]
                 for name, box in abstract["obs"] if name == layer]
        covered = union_area([box for box in boxes if box[2] > box[0] and box[3] > box[1]])
        if covered < wanted - 1.0:
            short.append(f"{layer} {100 * covered / wanted:.1f}%")
    check.report("layers obstructed outside the keep-out", f"{len(ROUTING_LAYERS) - len(short)} of {len(ROUTING_LAYERS)}")
    check.expect(not short, f"layers not obstructed over the die outside the keep-out: {short}")

    clock = signal.get("clk")
    if clock is None:
        check.failures.append("the abstract has no clk pin")
        return
    gap_x = max(keepout[0] - clock[2], clock[0] - keepout[2], 0.0)
    gap_y = max(keepout[1] - clock[3], clock[1] - keepout[3], 0.0)
    distance = (gap_x ** 2 + gap_y ** 2) ** 0.5
    check.report("clk from the keep-out", f"{distance:.2f} um")
    check.expect(distance <= CLOCK_PIN_FROM_KEEPOUT, f"clk is {distance:.2f} um from the keep-out, not within "
                 f"{CLOCK_PIN_FROM_KEEPOUT:.0f} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("cid_slice", "cid_top"), required=True)
    parser.add_argument("--def", dest="def_file", help="the level's DEF, for every check but abstract")
    parser.add_argument("--stage", help="flow stage of the DEF (default: its file name); 6_final is the final one")
    parser.add_argument("--abstract", help="the level's hand-off LEF, for the abstract check")
    parser.add_argument("--plan", help="plan.json of flow/floorplan.py; needed by all checks but macros, scan and layers")
    parser.add_argument("--config", help="the level's flow config.mk, for the layers check")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--limits", help="default: signoff/LEVEL.limits.toml of this checkout")
    parser.add_argument("--checks", default="utilization,keepout,pins,macros,scan,layers,channels",
                        help="comma-separated subset of the checks, and abstract")
    args = parser.parse_args()

    wanted = set(args.checks.split(","))
    unknown = wanted - {"utilization", "keepout", "pins", "macros", "scan", "layers", "channels", "abstract"}
    if unknown:
        sys.exit(f"check_floorplan: unknown checks {sorted(unknown)}")
    if wanted - {"abstract"} and not args.def_file:
        sys.exit("check_floorplan: these checks need --def")
    if "abstract" in wanted and not args.abstract:
        sys.exit("check_floorplan: the abstract check needs --abstract")
    if "layers" in wanted and not args.config:
        sys.exit("check_floorplan: the layers check needs --config")
    if wanted & {"utilization", "keepout", "pins", "channels"} or ("abstract" in wanted and args.level == "cid_top"):
        if not args.plan:
            sys.exit("check_floorplan: these checks need --plan")
    plan = json.loads(Path(args.plan).read_text()) if args.plan else {}

    check = Check()
    if args.def_file:
        design = read_def(args.def_file)
        sizes = read_lef_sizes(args.lef)
        stage = args.stage or Path(args.def_file).stem
        if wanted & {"utilization", "keepout", "pins", "channels"}:
            missing = {c["master"] for c in design["components"].values()} - set(sizes)
            if missing:
                sys.exit(f"check_floorplan: no LEF size for {sorted(missing)[:5]}")
        print(f"{args.level}: {args.def_file} (stage {stage})")
        if "utilization" in wanted:
            check_utilization(check, args.level, design, plan, sizes, stage)
        if "keepout" in wanted and args.level == "cid_top":
            check_keepout(check, design, plan, sizes)
            check_slice_channels(check, design, plan, sizes)
        if "pins" in wanted:
            check_pins(check, args.level, design, plan)
        if "macros" in wanted:
            check_macros(check, args.level, design, plan)
        if "scan" in wanted:
            check_scan(check, args.level, design)
        if "layers" in wanted:
            settings = read_config(args.config)
            limits_path = args.limits or Path(__file__).resolve().parent.parent / "signoff" / f"{args.level}.limits.toml"
            check_layers(check, args.level, design, settings, tomllib.loads(Path(limits_path).read_text()))
        if "channels" in wanted and args.level == "cid_top":
            check_bank_channels(check, design, plan, sizes)
    if "abstract" in wanted:
        print(f"{args.level}: {args.abstract}")
        check_abstract(check, args.level, read_abstract(args.abstract), plan)

    for failure in check.failures:
        print(f"FAIL {failure}")
    print("PASS" if not check.failures else f"{len(check.failures)} misses")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
