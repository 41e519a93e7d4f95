#!/usr/bin/env python3
"""Guard band and latency-free setup checks on a timing view written by write_timing_model."""

import argparse
import bisect
import fnmatch
import re
import sys
from pathlib import Path

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def numbers(text):
    return [float(value) for value in NUMBER.findall(text)]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    at = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    x0, x1, y0, y1 = axis[at - 1], axis[at], values[at - 1], values[at]
    return y0 + (y1 - y0) * (point - x0) / (x1 - x0)


def blocks(text, start, end):
    """Groups "name(argument) { ... }" directly inside text[start:end], as (name, argument, open, close)."""
    found = []
    header = re.compile(r"(\w+)\s*\(([^()]*)\)\s*\{")
    at = start
    while True:
        match = header.search(text, at, end)
        if not match:
            return found
        depth = 0
        for position in range(match.end() - 1, end):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    break
        else:
            raise ValueError(f"unbalanced group {match.group(1)} at {match.start()}")
        found.append((match.group(1), match.group(2).strip().strip('"'), match.end(), position))
        at = position + 1


def attribute(text, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]*)\"?\s*;", text)
    return match.group(1).strip() if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--guard-ns", type=float, required=True,
                        help="added to every check and to late delays, taken from early delays")
    parser.add_argument("--latency-free", nargs="*", default=[],
                        help="pins (glob) whose setup and recovery checks leave the clock insertion delay in")
    args = parser.parse_args()
    text = Path(args.lib).read_text()

    library = blocks(text, 0, len(text))
    if len(library) != 1 or library[0][0] != "library":
        sys.exit(f"{args.lib}: no single library group")
    _, _, body_start, body_end = library[0]
    groups = blocks(text, body_start, body_end)
    templates = {}
    for name, argument, start, end in groups:
        if name == "lu_table_template":
            body = text[start:end]
            templates[argument] = {
                "variable_1": attribute(body, "variable_1"),
                "index_1": numbers(re.search(r"index_1\s*\(([^)]*)\)", body).group(1)),
            }
    cells = [group for group in groups if group[0] == "cell"]
    if len(cells) != 1:
        sys.exit(f"{args.lib}: {len(cells)} cells, not one")
    # Pins stand in the cell or in its bus groups
    pins = []
    for group in blocks(text, cells[0][2], cells[0][3]):
        if group[0] == "pin":
            pins.append(group)
        elif group[0] == "bus":
            pins.extend(inner for inner in blocks(text, group[2], group[3]) if inner[0] == "pin")

    # Clock insertion delay of each clock pin, the later of its rising and falling tree paths
    insertion = {}
    for _, pin, start, end in pins:
        for name, _, timing_start, timing_end in blocks(text, start, end):
            if name != "timing" or attribute(text[timing_start:timing_end], "timing_type") != "max_clock_tree_path":
                continue
            tables = [group for group in blocks(text, timing_start, timing_end) if group[0] in ("cell_rise", "cell_fall")]
            axis = templates[tables[0][1]]["index_1"]
            curves = [numbers(re.search(r"values\s*\(([^)]*)\)", text[s:e]).group(1)) for _, _, s, e in tables]
            insertion[pin] = (axis, [max(values) for values in zip(*curves)])

    edits = []
    counts = {"checks": 0, "late arcs": 0, "early arcs": 0, "latency-free checks": 0}
    for _, pin, start, end in pins:
        latency_free = any(fnmatch.fnmatchcase(pin, pattern) for pattern in args.latency_free)
        for name, _, timing_start, timing_end in blocks(text, start, end):
            if name != "timing":
                continue
            timing = text[timing_start:timing_end]
            kind = attribute(timing, "timing_type") or "combinational"
            related = attribute(timing, "related_pin")
            early = attribute(timing, "sdf_cond") is not None
            if kind.startswith(("setup_", "recovery_", "hold_", "removal_")):
                tables = ("rise_constraint", "fall_constraint")
                offset = args.guard_ns
                add_insertion = latency_free and kind.startswith(("setup_", "recovery_"))
                counts["checks"] += 1
                counts["latency-free checks"] += add_insertion
            elif kind in ("rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall"):
                tables = ("cell_rise", "cell_fall")
                offset = -args.guard_ns if early else args.guard_ns
                add_insertion = False
                counts["early arcs" if early else "late arcs"] += 1
            else:
                continue
            if add_insertion and related not in insertion:
                sys.exit(f"{args.lib}: {pin} checks against {related}, which has no clock tree delay")
            for table, template, table_start, table_end in blocks(text, timing_start, timing_end):
                if table not in tables:
                    continue
                match = re.search(r"values\s*\(([^)]*)\)", text[table_start:table_end])
                rows = re.findall(r'"([^"]*)"', match.group(1))
                if add_insertion:
                    if templates.get(template, {}).get("variable_1") != "related_pin_transition":
                        sys.exit(f"{args.lib}: {pin} {kind} table {template} is not indexed by the clock's slew first")
                    axis = templates[template]["index_1"]
                    if len(rows) != len(axis):
                        sys.exit(f"{args.lib}: {pin} {kind} has {len(rows)} rows against {len(axis)} index points")
                    shifts = [offset + interpolate(*insertion[related], slew) for slew in axis]
                else:
                    shifts = [offset] * len(rows)
                new_rows = [",".join(f"{value + shift:.5f}" for value in numbers(row)) for shift, row in zip(shifts, rows)]
                replacement = "values(" + ",\\\n ".join(f'"{row}"' for row in new_rows) + ")"
                edits.append((table_start + match.start(), table_start + match.end(), replacement))

    for pattern in args.latency_free:
        if not any(fnmatch.fnmatchcase(pin, pattern) for _, pin, _, _ in pins):
            sys.exit(f"{args.lib}: no pin matches {pattern}")
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    Path(args.out).write_text(text)
    print(f"{Path(args.out).name}: guard {args.guard_ns * 1000:.0f} ps on "
          + ", ".join(f"{count} {what}" for what, count in counts.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
