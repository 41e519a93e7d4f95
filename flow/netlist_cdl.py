"""SPICE (CDL) netlist of the whole design from the gate-level netlists with supply pins, for the full-chip LVS.

python3 flow/netlist_cdl.py --verilog cid_slice.pg.v cid_top.pg.v --cdl STDCELL.cdl SRAM.cdl ... --top cid_top --out OUT.cdl
    [--blackbox 'RM_IHPSG13_*' [--blackbox-square]]

Each Verilog module becomes a .SUBCKT whose pins are its ports bit by bit (bus bits as name[i]). Each instance
becomes an X line with its master's pins in the master's order: a module read here, or a subcircuit of one of the
CDL files, which the output names by .INCLUDE and does not copy. Bus pins of a CDL master are written name<i>;
a connection {a, b, c} to a bus of width 3 gives bits 2, 1, 0. An assign joins two nets. A master pin left open
gets a net of its own. The script stops on what it can't read: a constant, a master with no subcircuit, a pin
that the master doesn't have, a connection whose width differs from the pin's, or two ports joined by an assign.

A CDL file whose subcircuits match --blackbox is not included: each such master is written as an empty .SUBCKT
with the pins of its CDL, so that the comparison sees it only at its pins; with --blackbox-square its bus pins
are written name[i], as the block's LEF names them, since the layout's extraction takes a black box's pins from
its LEF.
"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def fail(message):
    sys.exit(f"netlist_cdl: {message}")


def tokens(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return [t.strip() if t.startswith("\\") else t for t in TOKEN.findall(text + " ")]


def plain(name):
    """A Verilog name as a SPICE name: an escaped name loses its backslash."""
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []      # port names as in the header
        self.ranges = {}          # name -> (msb, lsb) for ports and wires with a range
        self.directions = {}
        self.instances = []       # (master, name, [(pin, [bits])])
        self.assigns = []         # (bit, bit)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def pins(self):
        return [bit for port in self.port_order for bit in self.bits(port)]


def parse_verilog(path):
    toks = tokens(Path(path).read_text())
    modules = {}
    i = 0

    def expect(value):
        nonlocal i
        if toks[i] != value:
            fail(f"{path}: expected '{value}' at token {i}, found '{toks[i]}'")
        i += 1

    while i < len(toks):
        if toks[i] != "module":
            fail(f"{path}: expected 'module', found '{toks[i]}'")
        i += 1
        module = Module(plain(toks[i]))
        i += 1
        if toks[i] == "(":
            i += 1
            while toks[i] != ")":
                if toks[i] != ",":
                    module.port_order.append(plain(toks[i]))
                i += 1
            i += 1
        expect(";")
        while toks[i] != "endmodule":
            word = toks[i]
            if word in ("input", "output", "inout", "wire"):
                i += 1
                rng = None
                if toks[i] == "[":
                    rng = (int(toks[i + 1]), int(toks[i + 3]))
                    i += 5
                while True:
                    name = plain(toks[i])
                    i += 1
                    if rng:
                        module.ranges[name] = rng
                    if word != "wire":
                        module.directions[name] = word
                    if toks[i] == ",":
                        i += 1
                        continue
                    break
                expect(";")
            elif word == "assign":
                i += 1
                left, i = parse_expr(module, toks, i, path)
                expect("=")
                right, i = parse_expr(module, toks, i, path)
                expect(";")
                if len(left) != len(right):
                    fail(f"{path}: assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
            else:
                master = plain(word)
                name = plain(toks[i + 1])
                i += 2
                expect("(")
                connections = []
                while toks[i] != ")":
                    if toks[i] == ",":
                        i += 1
                        continue
                    if toks[i] != ".":
                        fail(f"{path}: {name}: only named connections are read")
                    pin = plain(toks[i + 1])
                    i += 2
                    expect("(")
                    if toks[i] == ")":
                        bits = []
                    else:
                        bits, i = parse_expr(module, toks, i, path)
                    expect(")")
                    connections.append((pin, bits))
                i += 1
                expect(";")
                module.instances.append((master, name, connections))
        i += 1
        modules[module.name] = module
    return modules


def parse_expr(module, toks, i, path):
    """Bits of a net, a bit select, a part select or a concatenation, most significant first."""
    if toks[i] == "{":
        i += 1
        bits = []
        while toks[i] != "}":
            if toks[i] == ",":
                i += 1
                continue
            part, i = parse_expr(module, toks, i, path)
            bits.extend(part)
        return bits, i + 1
    if re.match(r"\d+'", toks[i]) or toks[i].isdigit():
        fail(f"{path}: constant {toks[i]} in module {module.name}: a tie cell was expected")
    name = plain(toks[i])
    i += 1
    if toks[i] == "[":
        first = int(toks[i + 1])
        if toks[i + 2] == ":":
            last = int(toks[i + 3])
            i += 5
            step = -1 if first >= last else 1
            return [f"{name}[{k}]" for k in range(first, last + step, step)], i
        i += 3
        return [f"{name}[{first}]"], i
    return module.bits(name), i


def read_cdl_pins(paths):
    masters, files = {}, {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        text = re.sub(r"\n\+", " ", text)
        for line in text.splitlines():
            fields = line.split()
            if fields and fields[0].upper() == ".SUBCKT":
                pins = [f for f in fields[2:] if "=" not in f]
                masters[fields[1]] = pins
                files.setdefault(path, []).append(fields[1])
    return masters, files


def cdl_bus(pins):
    """Widths of the bus pins of a CDL master: A<7> ... A<0> gives A -> [7, ..., 0] in the master's order."""
    buses = {}
    for pin in pins:
        match = re.fullmatch(r"(.+)<(\d+)>", pin)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
    return buses


class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, net):
        self.parent.setdefault(net, net)
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, a, b, ports):
        ra, rb = self.find(a), self.find(b)
        if ra == rb:
            return
        if ra in ports and rb in ports:
            fail(f"assign joins two ports, {ra} and {rb}")
        if rb in ports:
            ra, rb = rb, ra
        self.parent[rb] = ra


def write(modules, cdl_masters, cdl_files, top, out, blackbox, square):
    order, seen = [], set()

    def visit(name):
        if name in seen:
            return
        seen.add(name)
        for master, _, _ in modules[name].instances:
            if master in modules:
                visit(master)
        order.append(name)

    if top not in modules:
        fail(f"no module {top}")
    visit(top)
    lines = [f"* Generated by flow/netlist_cdl.py from {', '.join(sorted(modules))}; do not edit.",
             "* The kit's subcircuits are included from their files."]
    boxes = set()
    for path, names in cdl_files.items():
        matched = [n for n in names if any(fnmatch.fnmatchcase(n, pattern) for pattern in blackbox)]
        if matched:
            boxes.update(matched)
        else:
            lines.append(f'.INCLUDE "{Path(path).resolve()}"')
    counts = {}
    for name in order:
        module = modules[name]
        ports = set(module.pins())
        nets = Nets()
        for left, right in module.assigns:
            nets.join(left, right, ports)
        lines.append("")
        lines.append(f".SUBCKT {name} " + " ".join(module.pins()))
        opened = 0
        for master, inst, connections in module.instances:
            if master in modules:
                pin_order = modules[master].pins()
                width = {p: len(modules[master].bits(p)) for p in modules[master].port_order}

                def bits_of(pin, _m=modules[master]):
                    return _m.bits(pin)
            elif master in cdl_masters:
                pin_order = cdl_masters[master]
                buses = cdl_bus(pin_order)
                width = {p: len(v) for p, v in buses.items()}

                def bits_of(pin, _b=buses):
                    if pin in _b:
                        return [f"{pin}<{k}>" for k in sorted(_b[pin], reverse=True)]
                    return [pin]
            else:
                fail(f"{name}: no subcircuit for master {master} of {inst}")
            assigned = {}
            for pin, bits in connections:
                pin_bits = bits_of(pin)
                if pin_bits[0] not in pin_order:
                    fail(f"{name}: {inst}: master {master} has no pin {pin}")
                if bits and len(bits) != len(pin_bits):
                    fail(f"{name}: {inst}: {len(bits)} bits on pin {pin} of width {len(pin_bits)}")
                for pin_bit, net in zip(pin_bits, bits):
                    assigned[pin_bit] = nets.find(net)
            row = []
            for pin in pin_order:
                if pin not in assigned:
                    opened += 1
                    assigned[pin] = f"open_{opened}"
                row.append(assigned[pin])
            lines.append(f"X{inst} " + " ".join(row) + f" {master}")
            counts[master] = counts.get(master, 0) + 1
        lines.append(f".ENDS {name}")
    used = sorted(b for b in boxes if b in counts)
    for name in used:
        pins = cdl_masters[name]
        if square:
            pins = [re.sub(r"<(\d+)>$", r"[\1]", pin) for pin in pins]
        lines += ["", f"* {name}: black box, pins only", f".SUBCKT {name} " + " ".join(pins), f".ENDS {name}"]
    Path(out).write_text("\n".join(lines) + "\n")
    total = sum(counts.values())
    print(f"netlist_cdl: {len(order)} subcircuits, {total} instances written to {out}; black boxes: "
          + (", ".join(f"{name} ({counts[name]})" for name in used) or "none"))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--verilog", nargs="+", required=True)
    parser.add_argument("--cdl", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--blackbox", nargs="*", default=[], help="glob patterns of CDL masters kept as pins only")
    parser.add_argument("--blackbox-square", action="store_true", help="bus pins of black boxes as name[i]")
    args = parser.parse_args()
    modules = {}
    for path in args.verilog:
        modules.update(parse_verilog(path))
    masters, files = read_cdl_pins(args.cdl)
    write(modules, masters, files, args.top, args.out, args.blackbox, args.blackbox_square)


if __name__ == "__main__":
    main()
