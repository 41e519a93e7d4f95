#!/usr/bin/env python3
"""Slice and die outlines from the synthesized areas grown to their final size, and the floorplan Tcl of both levels."""

import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

# Targets
SLICE_UTILIZATION = 0.58
TOP_UTILIZATION = 0.52
DIE_ASPECT = 1.3
KEEPOUT_WIDTH = 0.15
KEEPOUT_HEIGHT = 0.20

# Growth of the counted cell area from synthesis to the routed database (scan flops, clock trees, repair
# buffers, antenna cells). The outline is sized for the final area, so that the routed design lands on the
# utilization targets. The slice grew by 1.1306 in run 34 (354,878 to 401,230 um2) and landed at 59.0%. An
# outline for that growth would pass the slice's die-area ceiling of 696,000 um2, so the slice takes the
# widest outline under it (1164.96 x 597.24 um). The top's own logic grew by 1.2928 in run 36 (measured
# from its 51.6% in the outline planned at 1.3149 from run 33), and 1.3149 had put run 36's outline
# 494 um2 over the top's ceiling.
SLICE_GROWTH = 1.1150
TOP_GROWTH = 1.2928

# Die-area goals of the sign-off limits. An outline outside them would fail sign-off only after the whole
# layout, so the plan stops on it.
LIMITS = Path(__file__).resolve().parent.parent / "signoff"

# Grid of the kit (um)
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
TRACK_X = 0.48
TRACK_Y = 0.42

# Margins and strips (um)
TOP_MARGIN_X = 12.48
TOP_MARGIN_Y = 15.12
SLICE_MARGIN_X = 3.84
SLICE_MARGIN_Y = 3.78
SLICE_CHANNEL = 40.0
INGRESS_WIDTH = 70.0
SPINE_MIN_WIDTH = 150.0
SOUTH_STRIP_MIN_HEIGHT = 250.0
BANK_CHANNEL = 90.0
# Global routing cell (15 tracks of 0.48 um), and how far a macro's pin edge lies inside the cell that holds it
GCELL = 7.2
PIN_EDGE_INSET = 0.6
TILE_GAP = 10.08
COLUMN_GAP = 40.32
KEEPOUT_GAP = 20.16
MACRO_HALO = 7.56
SLICE_HALO = 1.92

# Pins
PIN_PITCH_Y = 2.52
# At 2.52 um the slice's 130 east pins filled 330 um of its edge, and global routing ran out of vertical
# tracks just east of it (run 11). Eight tracks spread them over three quarters of the edge, and an even
# count keeps the half-pitch offsets about the centre line on the track grid, so the plan stays symmetric.
SLICE_PIN_PITCH_Y = 3.36
PIN_PITCH_X = 1.92
CLOCK_PIN_FROM_KEEPOUT = 10.08

SPINE_UNITS = ["u_xbar", "u_peak", "u_despread", "u_seq", "u_ring"]

# Routing room at the spine's two edges (um, percent of cell density)
SPINE_WEST_STRIP = 240.0
SPINE_WEST_DENSITY = 40
MOUTH_DEPTH = 40.0
MOUTH_DENSITY = 40

BANK_MACRO = "RM_IHPSG13_2P_256x32_c2_bm_bist"
VITERBI_MACRO = "RM_IHPSG13_1P_256x64_c2_bm_bist"
SLICE_CELL = "cid_slice"
SCAN_TWINS = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}
NOT_COUNTED = re.compile(r"^sg13g2_(fill|decap)_")


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(
                r"^\s*MACRO\s+(\S+)\s.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_netlist(path):
    """Modules of a structural Verilog netlist: {module: ([(cell, instance)], [ports])}."""
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    keywords = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "parameter",
                "localparam", "defparam"}
    for name, body in re.findall(r"\bmodule\s+(\\\S+|\w+)\s*(.*?)\bendmodule\b", text, re.S):
        instances = []
        ports = []
        for statement in body.split(";"):
            statement = statement.strip()
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output"):
                rest = re.sub(r"\[[^\]]*\]", " ", statement[len(words[0]):])
                width = re.search(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", statement)
                for port in re.findall(r"\\\S+|\w+", rest):
                    if port in ("wire", "reg", "logic", "signed"):
                        continue
                    if width:
                        high, low = int(width.group(1)), int(width.group(2))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports.append((words[0], f"{port}[{bit}]"))
                    else:
                        ports.append((words[0], port))
                continue
            if words[0] in keywords or words[0].startswith("("):
                continue
            match = re.match(r"(\\\S+|\w+)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|\w+)\s*(\[[^\]]*\]\s*)?\(", statement, re.S)
            if match:
                instances.append((match.group(1), match.group(2)))
        modules[name] = (instances, ports)
    return modules


def find_top(modules):
    used = {cell for instances, _ in modules.values() for cell, _ in instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        sys.exit(f"floorplan: expected one top module, found {tops}")
    return tops[0]


def count_cells(modules, top, sizes):
    """Flat cell counts {master: count} below top, blocks and macros included."""
    counts = {}
    memo = {}

    def expand(module):
        if module in memo:
            return memo[module]
        result = {}
        for cell, _ in modules[module][0]:
            if cell in modules and cell != SLICE_CELL:
                for master, count in expand(cell).items():
                    result[master] = result.get(master, 0) + count
            elif cell in sizes:
                result[cell] = result.get(cell, 0) + 1
            else:
                sys.exit(f"floorplan: no LEF view of cell {cell} in module {module}")
        memo[module] = result
        return result

    counts = expand(top)
    return counts


def cell_area(counts, sizes, masters):
    """Standard-cell area with every flop counted as its scan twin, and the macro area, apart."""
    cells = 0.0
    macros = 0.0
    for master, count in counts.items():
        if master in masters:
            macros += count * sizes[master][0] * sizes[master][1]
            continue
        if NOT_COUNTED.match(master):
            continue
        width, height = sizes[SCAN_TWINS.get(master, master)]
        cells += count * width * height
    return cells, macros


def slice_shape(core_area, slice_height):
    core_height = slice_height - 2 * SLICE_MARGIN_Y
    core_width = snap_up(core_area / core_height, SITE_WIDTH)
    return core_width + 2 * SLICE_MARGIN_X, slice_height


def layout(height, slice_core, top_area, sizes):
    """Every region of the die for one die height; the figures that decide whether it fits."""
    width = snap_up(DIE_ASPECT * height, TRACK_X * 2)
    core = (TOP_MARGIN_X, TOP_MARGIN_Y, width - TOP_MARGIN_X, height - TOP_MARGIN_Y)
    core_height = core[3] - core[1]

    # Slice column: the tallest slice that leaves channels of at most SLICE_CHANNEL
    rows = math.floor(((core_height - 3 * SLICE_CHANNEL) / 4 - 2 * SLICE_MARGIN_Y) / ROW_HEIGHT)
    rows -= rows % 2
    slice_height = rows * ROW_HEIGHT + 2 * SLICE_MARGIN_Y
    slice_width, slice_height = slice_shape(slice_core, slice_height)
    channel = snap_down((core_height - 4 * slice_height) / 3, TRACK_Y)
    channel = min(channel, snap_down(SLICE_CHANNEL, TRACK_Y))
    slice_x = snap_up(core[0] + INGRESS_WIDTH, TRACK_X)
    slices = []
    for index in range(4):
        y = core[1] + index * (slice_height + channel)
        slices.append({"index": index, "orient": "R0" if index % 2 == 0 else "MX",
                       "box": [slice_x, y, slice_x + slice_width, y + slice_height]})

    # Keep-out at the northeast corner
    keepout = [snap_down(width * (1 - KEEPOUT_WIDTH), TRACK_X), snap_down(height * (1 - KEEPOUT_HEIGHT), TRACK_Y),
               width, height]

    # Bank columns, flush east and just below the keep-out
    bank_width, bank_height = sizes[BANK_MACRO]
    column_b = snap_down(core[2] - bank_width, TRACK_X)
    column_a = snap_down(column_b - COLUMN_GAP - bank_width, TRACK_X)
    column_top = snap_down(keepout[1] - KEEPOUT_GAP, TRACK_Y)

    # Tiles from the top down. Each macro's pin edge lies just inside a global-routing cell that is otherwise
    # channel: where an I macro's pins lay 7 um into a cell that the macro filled, the cell had a few vertical
    # tracks for every pin of the macro, and the first global route overflowed there (run 22).
    channel_cells = math.ceil((BANK_CHANNEL + 2 * PIN_EDGE_INSET) / GCELL)
    rows = []
    limit = column_top
    for row in range(3, -1, -1):
        y_q = snap_down(math.floor((limit - bank_height) / GCELL) * GCELL - PIN_EDGE_INSET, TRACK_Y)
        y_i = snap_down(round((y_q + PIN_EDGE_INSET) / GCELL - channel_cells) * GCELL + PIN_EDGE_INSET - bank_height,
                        TRACK_Y)
        rows.append((row, y_i, y_q))
        limit = y_i - TILE_GAP
    tiles = []
    for bank in range(8):
        row, y_i, y_q = next(item for item in rows if item[0] == bank % 4)
        x = column_a if bank < 4 else column_b
        tiles.append({"bank": bank, "i": [x, y_i, "MX"], "q": [x, y_q, "R0"],
                      "channel": [x, y_i + bank_height, x + bank_width, y_q]})
    column_bottom = min(tile["i"][1] for tile in tiles)

    # South strip and spine
    viterbi_width, viterbi_height = sizes[VITERBI_MACRO]
    viterbi = [snap_down(core[2] - viterbi_width, TRACK_X), snap_up(core[1], TRACK_Y), "MX"]
    spine = [slice_x + slice_width, core[1], column_a, core[3]]
    strip = [spine[0], core[1], core[2], column_bottom]

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    keepout_in_core = (core[2] - keepout[0]) * (core[3] - keepout[1])
    free = core_area - keepout_in_core - 4 * slice_width * slice_height
    return {
        "die": [0.0, 0.0, width, height],
        "core": list(core),
        "keepout": keepout,
        "slices": slices,
        "slice": {"width": slice_width, "height": slice_height, "channel": channel},
        "tiles": tiles,
        "bank_size": [bank_width, bank_height],
        "viterbi": viterbi,
        "spine": spine,
        "south_strip": strip,
        "top_utilization": top_area / free if free > 0 else math.inf,
        "fits": (spine[2] - spine[0] >= SPINE_MIN_WIDTH and strip[3] - strip[1] >= SOUTH_STRIP_MIN_HEIGHT
                 and strip[3] - strip[1] >= viterbi_height + 2 * MACRO_HALO and channel >= 0),
    }


def plan(slice_area, top_area, sizes):
    slice_core = slice_area / SLICE_UTILIZATION
    low, high = 500.0, 10000.0
    for _ in range(60):
        middle = (low + high) / 2
        trial = layout(middle, slice_core, top_area, sizes)
        if trial["fits"] and trial["top_utilization"] <= TOP_UTILIZATION:
            high = middle
        else:
            low = middle
    # Of the two row-snapped heights around the bisection's, the one whose utilization lies nearer the target.
    # A row changes the top's utilization by about 0.3 point, and in run 33's plan the outline above the
    # target passed the die-area goal's ceiling by 541 um2.
    height = snap_up(high - 2 * TOP_MARGIN_Y, ROW_HEIGHT) + 2 * TOP_MARGIN_Y
    result = layout(height, slice_core, top_area, sizes)
    lower = layout(height - ROW_HEIGHT, slice_core, top_area, sizes)
    if lower["fits"] and abs(lower["top_utilization"] - TOP_UTILIZATION) < abs(result["top_utilization"] - TOP_UTILIZATION):
        height -= ROW_HEIGHT
        result = lower
    slice_width = result["slice"]["width"]
    slice_height = result["slice"]["height"]
    result["slice"].update({
        "die": [0.0, 0.0, slice_width, slice_height],
        "core": [SLICE_MARGIN_X, SLICE_MARGIN_Y, slice_width - SLICE_MARGIN_X, slice_height - SLICE_MARGIN_Y],
    })
    core_box = result["slice"]["core"]
    result["slice"]["utilization"] = slice_area / ((core_box[2] - core_box[0]) * (core_box[3] - core_box[1]))
    return result


def die_area_goal(level):
    with open(LIMITS / f"{level}.limits.toml", "rb") as handle:
        limits = tomllib.load(handle)
    for goal in limits.get("goal", []):
        if goal.get("figure") == "die_area_um2":
            return goal.get("min", 0.0), goal.get("max", math.inf)
    sys.exit(f"floorplan: no die_area_um2 goal in {level}.limits.toml")


def tcl_box(box):
    return "{" + " ".join(f"{value:.2f}" for value in box) + "}"


def slice_pins(ports):
    """West and east pin lists of the slice, east in slot order from the centre line outward."""
    names = [name for _, name in ports]
    west = [name for name in names if name.startswith("smp_")]
    east_all = [name for name in names if name not in west]
    order = ["ring_", "clk", "rst_n", "test_mode", "scan_en", "slice_id", "scan_", "ctl_", "dmp0_", "dmp1_"]

    def rank(name):
        for index, prefix in enumerate(order):
            if name.startswith(prefix):
                return index
        return len(order)

    east_all.sort(key=lambda name: (rank(name), natural(name)))
    return west, east_all


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def symmetric_slots(count, centre, pitch):
    """Pin centres symmetric about centre, innermost first."""
    if count % 2 == 0:
        offsets = [(k + 0.5) * pitch for k in range(count // 2)]
        slots = []
        for offset in offsets:
            slots += [centre + offset, centre - offset]
        return slots
    slots = [centre]
    for k in range(1, count // 2 + 1):
        slots += [centre + k * pitch, centre - k * pitch]
    return slots


def slice_pin_plan(ports, slice_height):
    west, east = slice_pins(ports)
    centre = slice_height / 2
    pitch = SLICE_PIN_PITCH_Y
    while max(len(west), len(east)) * pitch > 0.9 * slice_height and pitch > 2 * TRACK_Y:
        pitch -= TRACK_Y * 2
    plan_west = list(zip(sorted(west, key=natural), sorted(symmetric_slots(len(west), centre, pitch))))

    # East edge: the ring pair at the centre line, then the rest, dmp0 above and dmp1 below
    slots = symmetric_slots(len(east), centre, pitch)
    if len(east) % 2:
        ring_slots = [slots[0], slots[2]]
        rest = [slots[1]] + slots[3:]
    else:
        ring_slots = slots[:2]
        rest = slots[2:]
    upper_slots = sorted([slot for slot in rest if slot > centre])
    lower_slots = sorted([slot for slot in rest if slot < centre], reverse=True)
    others = [name for name in east if name not in ("ring_si", "ring_so")]
    upper_names = [name for name in others if name.startswith("dmp0_")]
    lower_names = [name for name in others if name.startswith("dmp1_")]
    shared = [name for name in others if not name.startswith(("dmp0_", "dmp1_"))]
    room_up = len(upper_slots) - len(upper_names)
    room_down = len(lower_slots) - len(lower_names)
    if room_up < 0 or room_down < 0 or room_up + room_down != len(shared):
        sys.exit("floorplan: the slice's east pins do not balance about the centre line")
    shared_up = []
    shared_down = []
    for name in shared:
        if len(shared_down) >= room_down or (len(shared_up) <= len(shared_down) and len(shared_up) < room_up):
            shared_up.append(name)
        else:
            shared_down.append(name)
    upper_names = shared_up + upper_names
    lower_names = shared_down + lower_names
    plan_east = [("ring_si", ring_slots[0]), ("ring_so", ring_slots[1])]
    plan_east += list(zip(upper_names, upper_slots)) + list(zip(lower_names, lower_slots))
    if "ring_si" not in east or "ring_so" not in east:
        sys.exit("floorplan: the slice has no ring_si or ring_so port")
    return plan_west, plan_east, pitch


def write_slice(out, layout_plan, ports):
    folder = out / "cid_slice"
    folder.mkdir(parents=True, exist_ok=True)
    info = layout_plan["slice"]
    die, core = info["die"], info["core"]
    (folder / "floorplan.mk").write_text(
        "# Generated by flow/floorplan.py; do not edit.\n"
        f"export DIE_AREA = {die[0]:.2f} {die[1]:.2f} {die[2]:.2f} {die[3]:.2f}\n"
        f"export CORE_AREA = {core[0]:.2f} {core[1]:.2f} {core[2]:.2f} {core[3]:.2f}\n")
    west, east, pitch = slice_pin_plan(ports, die[3])
    lines = ["# Generated by flow/floorplan.py; do not edit.", ""]
    lines.append("# Beat inputs, west edge")
    lines.append("cid_place_pins Metal3 {")
    lines += [f"    {{{name}}} {{{die[0]:.2f} {y:.2f}}}" for name, y in west]
    lines.append("}")
    lines.append("")
    lines.append("# Ring at the centre line, then control, dumps, clocks and test, east edge")
    lines.append("cid_place_pins Metal3 {")
    lines += [f"    {{{name}}} {{{die[2]:.2f} {y:.2f}}}" for name, y in east]
    lines.append("}")
    lines.append("")
    lines.append("cid_check_all_pins_placed")
    (folder / "place.tcl").write_text("\n".join(lines) + "\n")
    return {"west": west, "east": east, "pitch": pitch}


def write_top(out, layout_plan, ports):
    folder = out / "cid_top"
    folder.mkdir(parents=True, exist_ok=True)
    die, core, keepout = layout_plan["die"], layout_plan["core"], layout_plan["keepout"]
    (folder / "floorplan.mk").write_text(
        "# Generated by flow/floorplan.py; do not edit.\n"
        f"export DIE_AREA = {die[0]:.2f} {die[1]:.2f} {die[2]:.2f} {die[3]:.2f}\n"
        f"export CORE_AREA = {core[0]:.2f} {core[1]:.2f} {core[2]:.2f} {core[3]:.2f}\n")
    lines = ["# Generated by flow/floorplan.py; do not edit.", ""]

    lines.append("# PLL keep-out")
    lines.append(f"cid_keepout {tcl_box(keepout)}")
    lines.append("")

    lines.append("# Slice column, u_slice0 at the south")
    lines.append(f"cid_place_macros {SLICE_CELL} {{^u_slice(\\d+)$}} {{")
    for item in layout_plan["slices"]:
        box = item["box"]
        lines.append(f"    {{{item['index']}}} {{{box[0]:.2f} {box[1]:.2f} {item['orient']}}}")
    lines.append(f"}} {SLICE_HALO}")
    slices = layout_plan["slices"]
    for lower, upper in zip(slices, slices[1:]):
        box = [lower["box"][0], lower["box"][3], lower["box"][2], upper["box"][1]]
        lines.append(f"create_blockage -region {tcl_box(box)}")
    lines.append("")

    lines.append("# Bank tiles: I below the channel, pins up, and Q above it, pins down")
    lines.append(f"cid_place_macros {BANK_MACRO} {{(?:^|[/.])u_bank(\\d+)[/.]u_sram_([iq])[/.]}} {{")
    for tile in layout_plan["tiles"]:
        for side in ("i", "q"):
            x, y, orient = tile[side]
            lines.append(f"    {{{tile['bank']} {side}}} {{{x:.2f} {y:.2f} {orient}}}")
    lines.append(f"}} {MACRO_HALO}")
    bank_width, bank_height = layout_plan["bank_size"]
    column_a = min(tile["i"][0] for tile in layout_plan["tiles"])
    column_b = max(tile["i"][0] for tile in layout_plan["tiles"])
    bottom = min(tile["i"][1] for tile in layout_plan["tiles"])
    top = max(tile["q"][1] for tile in layout_plan["tiles"]) + bank_height
    lines.append("# The gap between the columns carries the vertical wires of column B, since the SRAMs block most")
    lines.append("# vertical tracks. It holds no cells: those that the placer spread into it were legalized far away.")
    lines.append(f"create_blockage -region {tcl_box([column_a + bank_width, bottom, column_b, top])}")
    lines.append("")

    lines.append("# Bank pipelines in their channels. Placed by wire alone, their registers and adders spread over")
    lines.append("# the spine, and the channel mouths overflowed with wires that left a channel and came back.")
    for tile in layout_plan["tiles"]:
        lines.append(f"cid_guide_region bank{tile['bank']} {tcl_box(tile['channel'])} {{{{^u_bank{tile['bank']}[./]}}}}")
    lines.append("")

    lines.append("# Spine logic. Left free, the peak search and the ring node went north and south of the bank")
    lines.append("# columns, and their buses then crossed the bank rows in the column gap and at the die edge.")
    spine_units = " ".join(f"{{^{unit}[./]}}" for unit in SPINE_UNITS)
    lines.append(f"cid_guide_region spine {tcl_box(layout_plan['spine'])} {{{spine_units}}}")
    lines.append("")

    lines.append("# Every captured dump fans out to all eight bank selectors, so the crossbar's wires run north and")
    lines.append("# south along the slices, and the transports and drain returns meet at the channel mouths. Global")
    lines.append("# routing ran one track short at both places, so the cells there are held to a lower density.")
    spine = layout_plan["spine"]
    strip = [spine[0], spine[1], spine[0] + SPINE_WEST_STRIP, spine[3]]
    lines.append(f"create_blockage -region {tcl_box(strip)} -max_density {SPINE_WEST_DENSITY}")
    for tile in layout_plan["tiles"]:
        channel = tile["channel"]
        if channel[0] > column_a:
            continue
        mouth = [channel[0] - MOUTH_DEPTH, channel[1], channel[0] + MOUTH_DEPTH, channel[3]]
        lines.append(f"create_blockage -region {tcl_box(mouth)} -max_density {MOUTH_DENSITY}")
    lines.append("")

    lines.append("# Viterbi decisions, south strip, pins up")
    x, y, orient = layout_plan["viterbi"]
    lines.append(f"cid_place_macros {VITERBI_MACRO} {{(?:^|[/.])u_viterbi[/.]u_sram[/.]}} {{")
    lines.append(f"    {{}} {{{x:.2f} {y:.2f} {orient}}}")
    lines.append(f"}} {MACRO_HALO}")
    lines.append("")

    names = [name for _, name in ports]
    placed = []

    def row(edge, layer, group, centre, pitch):
        start = centre - (len(group) - 1) * pitch / 2
        entries = []
        for index, name in enumerate(group):
            position = start + index * pitch
            if edge in ("west", "east"):
                x = die[0] if edge == "west" else die[2]
                entries.append(f"    {{{name}}} {{{x:.2f} {snap_down(position, TRACK_Y):.2f}}}")
            else:
                y = die[1] if edge == "south" else die[3]
                entries.append(f"    {{{name}}} {{{snap_down(position, TRACK_X):.2f} {y:.2f}}}")
            placed.append(name)
        lines.append(f"cid_place_pins {layer} {{")
        lines.extend(entries)
        lines.append("}")

    lines.append("# Sample links, west edge, each beside its slice")
    for link in range(4):
        group = sorted([n for n in names if n.startswith(f"smp{link}_")], key=lambda n: (
            0 if re.match(r"smp\d_(valid|first|last|ready)$", n) else 1, natural(n)))
        box = slices[link]["box"]
        row("west", "Metal3", group, (box[1] + box[3]) / 2, PIN_PITCH_Y)
    lines.append("")

    lines.append("# Ring, reset and test, south edge below the spine")
    spine = layout_plan["spine"]
    group = sorted([n for n in names if re.match(r"(ring_|scan_|test_mode$|rst_n$)", n)], key=natural)
    row("south", "Metal2", group, (spine[0] + spine[2]) / 2, PIN_PITCH_X)
    lines.append("")

    lines.append("# Result, south edge below the south strip")
    strip = layout_plan["south_strip"]
    group = sorted([n for n in names if n.startswith("res_")], key=natural)
    row("south", "Metal2", group, (strip[0] + layout_plan["viterbi"][0]) / 2, PIN_PITCH_X)
    lines.append("")

    lines.append("# Core clock, north edge beside the keep-out")
    lines.append("cid_place_pins Metal2 {")
    lines.append(f"    {{clk}} {{{keepout[0] - CLOCK_PIN_FROM_KEEPOUT:.2f} {die[3]:.2f}}}")
    lines.append("}")
    placed.append("clk")
    lines.append("")
    lines.append("cid_check_all_pins_placed")
    (folder / "place.tcl").write_text("\n".join(lines) + "\n")
    missing = [name for name in names if name not in placed]
    if missing:
        sys.exit(f"floorplan: top ports without a place: {missing[:10]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    slice_modules = read_netlist(args.slice_netlist)
    slice_top = find_top(slice_modules)
    slice_counts = count_cells(slice_modules, slice_top, sizes)
    slice_area, slice_macros = cell_area(slice_counts, sizes, {BANK_MACRO, VITERBI_MACRO})

    top_modules = read_netlist(args.top_netlist)
    top_name = find_top(top_modules)
    slice_size = sizes.setdefault(SLICE_CELL, (1.0, 1.0))
    top_counts = count_cells(top_modules, top_name, sizes)
    top_cells, sram_area = cell_area(top_counts, sizes, {BANK_MACRO, VITERBI_MACRO, SLICE_CELL})
    sram_area -= top_counts.get(SLICE_CELL, 0) * slice_size[0] * slice_size[1]
    if top_counts.get(SLICE_CELL) != 4 or top_counts.get(BANK_MACRO) != 16 or top_counts.get(VITERBI_MACRO) != 1:
        sys.exit(f"floorplan: expected 4 slices, 16 bank and 1 Viterbi macros, found {top_counts.get(SLICE_CELL)}, "
                 f"{top_counts.get(BANK_MACRO)} and {top_counts.get(VITERBI_MACRO)}")

    result = plan(slice_area * SLICE_GROWTH, top_cells * TOP_GROWTH + sram_area, sizes)
    result["areas"] = {
        "slice_cells": slice_area,
        "slice_cell_count": sum(count for master, count in slice_counts.items() if not NOT_COUNTED.match(master)),
        "top_cells": top_cells,
        "top_cell_count": sum(count for master, count in top_counts.items()
                              if master not in (BANK_MACRO, VITERBI_MACRO, SLICE_CELL) and not NOT_COUNTED.match(master)),
        "sram": sram_area,
    }
    result["growth"] = {"slice": SLICE_GROWTH, "top": TOP_GROWTH}
    for level, box in (("cid_slice", result["slice"]["die"]), ("cid_top", result["die"])):
        low, high = die_area_goal(level)
        area = box[2] * box[3]
        if not low <= area <= high:
            sys.exit(f"floorplan: the {level} outline {box[2]:.2f} x {box[3]:.2f} um ({area:.0f} um2) lies outside "
                     f"its die-area goal of {low:.0f} to {high:.0f} um2")
    result["targets"] = {"slice_utilization": SLICE_UTILIZATION, "top_utilization": TOP_UTILIZATION,
                         "keepout_width": KEEPOUT_WIDTH, "keepout_height": KEEPOUT_HEIGHT,
                         "slice_channel_max": SLICE_CHANNEL, "aspect": DIE_ASPECT}

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    slice_ports = slice_modules[slice_top][1]
    result["slice"]["pins"] = write_slice(out, result, slice_ports)
    write_top(out, result, top_modules[top_name][1])
    (out / "plan.json").write_text(json.dumps(result, indent=1) + "\n")

    die = result["die"]
    print(f"slice: {result['slice']['width']:.2f} x {result['slice']['height']:.2f} um, "
          f"final utilization {100 * result['slice']['utilization']:.1f}% for {slice_area:.0f} um2 synthesized "
          f"grown by {SLICE_GROWTH} to {slice_area * SLICE_GROWTH:.0f} um2")
    print(f"die: {die[2]:.2f} x {die[3]:.2f} um, final top utilization {100 * result['top_utilization']:.1f}%, "
          f"spine {result['spine'][2] - result['spine'][0]:.0f} um, "
          f"south strip {result['south_strip'][3] - result['south_strip'][1]:.0f} um")


if __name__ == "__main__":
    main()
