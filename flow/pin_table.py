#!/usr/bin/env python3
"""Pins of a LEF abstract by edge and layer, as an RST list-table; exits 1 on a signal pin that sits on no edge."""

import argparse
import re
import sys
from pathlib import Path

EDGES = ("north", "east", "south", "west")
SUPPLY_USES = {"POWER", "GROUND"}


class LefError(Exception):
    pass


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def statements(text):
    """Words of each statement: up to a ';', or a block's opening or END, which take none."""
    words = re.sub(r"#[^\n]*", " ", text).replace(";", " ; ").split()
    blocks = []
    current = []
    index = 0
    while index < len(words):
        word = words[index]
        index += 1
        if current:
            if word == ";":
                yield current
                current = []
            else:
                current.append(word)
        elif word == "PROPERTYDEFINITIONS":
            while index + 1 < len(words) and words[index:index + 2] != ["END", "PROPERTYDEFINITIONS"]:
                index += 1
            index += 2
        elif word in ("MACRO", "PIN") and index < len(words):
            blocks.append(word)
            yield [word, words[index]]
            index += 1
        elif word in ("PORT", "OBS"):
            blocks.append(word)
            yield [word]
        elif word == "END":
            if blocks and blocks[-1] in ("PORT", "OBS"):
                yield [word, blocks.pop()]
            else:
                if blocks:
                    blocks.pop()
                yield [word, words[index] if index < len(words) else ""]
                index += 1
        elif word != ";":
            current = [word]
    if current:
        raise LefError(f"statement {' '.join(current[:6])} has no ';'")


def read_lef(path, macro_name=None):
    macros = {}
    macro = pin = None
    layer = None
    in_obs = False
    for words in statements(Path(path).read_text()):
        keyword = words[0]
        if keyword == "MACRO":
            macro = {"name": words[1], "size": None, "origin": (0.0, 0.0), "pins": {}}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif keyword == "PIN":
            pin = {"use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
            layer = None
        elif keyword == "OBS":
            in_obs = True
        elif keyword == "END":
            if words[1] == "OBS":
                in_obs = False
            elif pin is not None and words[1] in macro["pins"]:
                pin = None
            elif words[1] == macro["name"]:
                macro = None
        elif pin is None or in_obs:
            continue
        elif keyword == "USE":
            pin["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword in ("RECT", "POLYGON"):
            values = words[1:]
            if values and values[0] == "MASK":
                values = values[2:]
            try:
                numbers = [float(value) for value in values]
            except ValueError:
                raise LefError(f"shape {' '.join(words)} cannot be read")
            if layer is None or len(numbers) < 4 or len(numbers) % 2:
                raise LefError(f"shape {' '.join(words)} has no layer or no corners")
            xs, ys = numbers[0::2], numbers[1::2]
            pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))

    if macro_name is None:
        if len(macros) != 1:
            raise LefError(f"{path} holds {len(macros)} macros; name one with --macro")
        macro_name = next(iter(macros))
    if macro_name not in macros:
        raise LefError(f"{path} holds no macro {macro_name}")
    macro = macros[macro_name]
    if macro["size"] is None:
        raise LefError(f"macro {macro_name} has no SIZE")
    return macro


def edges_touched(box, width, height, tolerance):
    x1, y1, x2, y2 = box
    touched = set()
    if x1 <= tolerance:
        touched.add("west")
    if x2 >= width - tolerance:
        touched.add("east")
    if y1 <= tolerance:
        touched.add("south")
    if y2 >= height - tolerance:
        touched.add("north")
    return touched


def place_pins(macro, tolerance):
    """{(edge, layer): [(name, position along the edge)]} for the signal pins, and {(name, layer): shapes} for
    the supply pins."""
    width, height = macro["size"]
    ox, oy = macro["origin"]
    placed = {}
    supply = {}
    failures = []
    for name, pin in sorted(macro["pins"].items(), key=lambda item: natural(item[0])):
        if not pin["shapes"]:
            failures.append(f"{name}: no shape")
            continue
        if pin["use"] in SUPPLY_USES:
            for layer, _ in pin["shapes"]:
                key = (name, layer)
                supply[key] = supply.get(key, 0) + 1
            continue

        on_edge = {}
        for layer, (x1, y1, x2, y2) in pin["shapes"]:
            box = (x1 + ox, y1 + oy, x2 + ox, y2 + oy)
            for edge in edges_touched(box, width, height, tolerance):
                along = (box[0] + box[2]) / 2 if edge in ("north", "south") else (box[1] + box[3]) / 2
                on_edge.setdefault(edge, []).append((layer, along))
        if len(on_edge) != 1:
            where = "no edge" if not on_edge else "the edges " + " and ".join(sorted(on_edge))
            failures.append(f"{name}: shapes on {where}")
            continue
        edge, shapes = next(iter(on_edge.items()))
        for layer in sorted({layer for layer, _ in shapes}):
            positions = [along for shape_layer, along in shapes if shape_layer == layer]
            placed.setdefault((edge, layer), []).append((name, sum(positions) / len(positions)))
    if failures:
        raise LefError(f"{len(failures)} pins cannot be placed on an edge: " + "; ".join(failures[:10]))
    return placed, supply


def bus_label(base, bits):
    if None in bits:
        return base
    bits = sorted(bits)
    if bits == list(range(bits[0], bits[-1] + 1)):
        return f"{base}[{bits[-1]}:{bits[0]}]" if len(bits) > 1 else f"{base}[{bits[0]}]"
    return f"{base}[{','.join(str(bit) for bit in reversed(bits))}]"


def runs(pins, gap):
    """Pins of one edge and layer in runs along the edge, split where two neighbours lie more than gap apart.
    Each run is (from, to, labels, count, smallest pitch), with the bits of a bus joined into one label."""
    ordered = sorted(pins, key=lambda pin: pin[1])
    groups = [[ordered[0]]]
    for pin in ordered[1:]:
        if pin[1] - groups[-1][-1][1] > gap:
            groups.append([])
        groups[-1].append(pin)

    result = []
    for group in groups:
        buses = {}
        for name, _ in group:
            match = re.fullmatch(r"(.*)\[(\d+)\]", name)
            base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
            buses.setdefault(base, []).append(bit)
        labels = [bus_label(base, bits) for base, bits in buses.items()]
        steps = [b[1] - a[1] for a, b in zip(group, group[1:])]
        result.append((group[0][1], group[-1][1], labels, len(group), min(steps) if steps else None))
    return result


def rst_table(macro, placed, supply, lef_name, gap):
    width, height = macro["size"]
    lines = [f".. list-table:: Pins of ``{macro['name']}`` ({width:.2f} x {height:.2f} um), from ``{lef_name}``",
             "   :header-rows: 1",
             "",
             "   * - Edge",
             "     - Layer",
             "     - Pins",
             "     - Count",
             "     - From (um)",
             "     - To (um)",
             "     - Pitch (um)"]
    for edge in EDGES:
        axis = "x" if edge in ("north", "south") else "y"
        for layer in sorted({layer for placed_edge, layer in placed if placed_edge == edge}):
            for low, high, labels, count, pitch in runs(placed[(edge, layer)], gap):
                lines += [f"   * - {edge}",
                          f"     - {layer}",
                          "     - " + ", ".join(f"``{label}``" for label in labels),
                          f"     - {count}",
                          f"     - {axis} {low:.2f}",
                          f"     - {axis} {high:.2f}",
                          f"     - {pitch:.2f}" if pitch is not None else "     - \\-"]
    for (name, layer), count in sorted(supply.items()):
        lines += ["   * - supply",
                  f"     - {layer}",
                  f"     - ``{name}``",
                  f"     - {count}",
                  "     - \\-",
                  "     - \\-",
                  "     - \\-"]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--macro", help="macro to tabulate, where the LEF holds several")
    parser.add_argument("--tolerance", type=float, default=0.005, help="distance from the edge, um")
    parser.add_argument("--gap", type=float, default=50.0, help="distance along the edge that starts a new row, um")
    parser.add_argument("--label", help="file name given in the caption (default: the LEF's path)")
    args = parser.parse_args()

    try:
        macro = read_lef(args.lef, args.macro)
        placed, supply = place_pins(macro, args.tolerance)
    except (LefError, OSError, ValueError) as error:
        print(f"pin_table: FAIL {error}", file=sys.stderr)
        return 1
    if not placed:
        print(f"pin_table: FAIL {args.lef} has no signal pin", file=sys.stderr)
        return 1
    print(rst_table(macro, placed, supply, args.label or args.lef, args.gap))
    return 0


if __name__ == "__main__":
    sys.exit(main())
