#!/usr/bin/env python3
"""Power of a level by unit, from sign-off's per-instance power and the level's netlist.

Registers, clock gates and macros count to the unit that their name starts with. Synthesized gates carry no
unit in their names, so each gate counts to the unit whose registers its output reaches through logic alone
(a walk back from every register's data pins; the unit with the most such registers wins). Clock-tree cells
and the repair stages' buffers are units of their own. Also prints the toggle rate of the widest buses, from
the activity that sign-off's power check used.

    power_breakdown.py --run build/signoff/LEVEL [--bus NAME=PATTERN ...] [--out FILE]
"""
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}
REPAIR = re.compile(r"^(rebuffer|load_slew|fanout|max_cap|hold|split|input|output|wire)\d+$")


def is_register(cell):
    return cell.startswith("sg13g2_") and ("dfr" in cell or "sdf" in cell or "dll" in cell)


def unit_of(name, cell):
    if name.startswith(("clkbuf", "clkload")):
        return "clock tree"
    if REPAIR.match(name):
        return "repair buffers"
    head = name.split(".")[0].split("/")[0]
    if head.startswith(("block_diode", "ANTENNA")):
        return "antenna diodes"
    if head.startswith("scan_"):
        return "scan ports and lockups"
    if head.startswith("g_lane["):
        return "lanes"
    if not cell.startswith("sg13g2_"):
        if cell == "cid_slice":
            return "slices"
        return f"{head} SRAMs"
    return head


def read_netlist(path):
    text = open(path).read()
    cells = {}
    pattern = re.compile(r"\n\s*(\w+)\s+(\\\S+|[\w.$\[\]]+)\s*\((.*?)\);", re.S)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name.lstrip("\\")] = (cell, pins)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--run", required=True, help="the level's sign-off folder")
    parser.add_argument("--bus", action="append", default=[], help="NAME=REGEX of register names driving the bus")
    parser.add_argument("--out")
    args = parser.parse_args()

    cells = read_netlist(f"{args.run}/layout/final.v")
    if not cells:
        sys.exit("power_breakdown: no cells in the netlist")
    driver = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith(("A_DOUT", "B_DOUT")):
                driver[net] = name
    votes = collections.defaultdict(collections.Counter)
    for name, (cell, pins) in cells.items():
        if not is_register(cell):
            continue
        unit = unit_of(name, cell)
        stack = [pins[p] for p in ("D", "SCD") if p in pins]
        seen = set()
        while stack:
            gate = driver.get(stack.pop())
            if gate is None or gate in seen:
                continue
            seen.add(gate)
            gcell, gpins = cells[gate]
            if is_register(gcell) or not gcell.startswith("sg13g2_") or "lgcp" in gcell or REPAIR.match(gate) \
                    or gate.startswith("clkbuf"):
                continue
            votes[gate][unit] += 1
            stack.extend(net for pin, net in gpins.items() if pin not in OUTPUT_PINS)

    table = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    unread = 0
    with open(f"{args.run}/power/instances.tsv") as rows:
        header = rows.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_breakdown: unexpected header {header}")
        for line in rows:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")[:6]
            name = name.lstrip("\\")
            if cell.startswith("sg13g2_fill") or "decap" in cell:
                continue
            if name in votes and not is_register(cell):
                unit = votes[name].most_common(1)[0][0]
            elif re.match(r"^_\d+_", name) or name.startswith(("remap", "eco_cell")):
                unit = "logic without a register"
                unread += 1
            else:
                unit = unit_of(name, cell)
            entry = table[unit]
            entry[0] += 1
            entry[1] += float(internal)
            entry[2] += float(switching)
            entry[3] += float(leakage)
            entry[4] += float(total)
            if is_register(cell):
                entry[5] += float(total)
    for unit in [u for u, e in table.items() if e[0] < 4 and abs(e[4]) < 1e-5]:
        entry = table.pop(unit)
        table["other"] = [a + b for a, b in zip(table.get("other", [0, 0.0, 0.0, 0.0, 0.0, 0.0]), entry)]
    grand = sum(entry[4] for entry in table.values())
    lines = [f"{'unit':26s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'registers':>9s} "
             f"{'total':>8s} {'share':>6s}   (mW)"]
    for unit, e in sorted(table.items(), key=lambda item: -item[1][4]):
        lines.append(f"{unit:26s} {e[0]:7d} {1e3 * e[1]:9.3f} {1e3 * e[2]:9.3f} {1e3 * e[3]:8.4f} {1e3 * e[5]:9.3f} "
                     f"{1e3 * e[4]:8.3f} {100 * e[4] / grand:5.1f}%")
    lines.append(f"{'total':26s} {sum(e[0] for e in table.values()):7d} {'':9s} {'':9s} {'':8s} {'':9s} "
                 f"{1e3 * grand:8.3f}")

    if args.bus:
        activity = {}
        with open(f"{args.run}/activity/activity.tcl") as source:
            for line in source:
                match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
                if match:
                    activity[match.group(1).replace("\\", "")] = float(match.group(2))
        clock = activity.get("clk")
        if not clock:
            sys.exit("power_breakdown: no activity on clk")
        lines.append("")
        lines.append("Toggle rates of the widest buses (toggles per clock cycle and bit, at their registers' outputs):")
        for item in args.bus:
            label, _, pattern = item.partition("=")
            regex = re.compile(pattern)
            rates = [rate for pin, rate in activity.items() if pin.endswith(".Q") and regex.search(pin[:-2])]
            if not rates:
                sys.exit(f"power_breakdown: no register output matches {pattern}")
            lines.append(f"  {label}: {len(rates)} bits, {sum(rates) / len(rates) / (clock / 2):.3f}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        open(args.out, "w").write(text)


if __name__ == "__main__":
    main()
