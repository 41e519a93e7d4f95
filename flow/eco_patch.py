#!/usr/bin/env python3
"""Functional patch of the top from two synthesized netlists.

Every register input, block input and output port is compared between the frozen netlist and the patched
one by simulating its fan-in cone on random values of the cone's sources (registers, blocks and inputs,
matched by name). Where they differ, the patched netlist's cone is copied into the routed database by the
Tcl that this script writes; registers that appear or disappear are listed for the ECO stage.
"""

import argparse
import json
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

WIDTH = 512
MASK = (1 << WIDTH) - 1

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-F_xXzZ]+|\d+|[()\[\]{},;.:#=]")


# Liberty: pin directions, output functions and which cells hold state
def read_liberty(path):
    text = Path(path).read_text()
    cells = {}
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        depth = 1
        index = match.end()
        while depth:
            char = text[index]
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            index += 1
        body = text[match.end():index]
        sequential = bool(re.search(r"\b(ff|latch|clock_gating_integrated_cell)\s*[\(:]", body))
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            depth = 1
            end = pin.end()
            while depth:
                char = body[end]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                end += 1
            pin_body = body[pin.end():end]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            pins[pin.group(1)] = (direction.group(1) if direction else "internal",
                                  function.group(1) if function else None)
        cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def compile_function(expression):
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    python = re.sub(r"\b0\b", "0", python)
    python = re.sub(r"\b1\b", "MASK", python)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", python)) - {"MASK"})
    code = compile(python, expression, "eval")
    return names, code


# Netlist: modules with ports and instances, each connection a list of bit names
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.order = []
        self.instances = []


def bits_of(tokens, position, widths):
    """One connection expression: a bit, a vector, a part select or a concatenation."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = bits_of(tokens, position, widths)
            bits.extend(part)
        return bits, position + 1
    if token == ")":
        return [], position
    if "'" in token:
        size, value = token.split("'")
        base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
        number = int(value[1:].replace("_", ""), base)
        return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))], position + 1
    name = token[1:] if token.startswith("\\") else token
    position += 1
    if position < len(tokens) and tokens[position] == "[" and not token.startswith("\\"):
        high = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            low = int(tokens[position + 3])
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position + 5
        return [f"{name}[{high}]"], position + 3
    if name in widths and widths[name] is not None:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position
    return [name], position


def read_netlist(path):
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1])
        modules[module.name] = module
        while tokens[position] != ";":
            position += 1
        position += 1
        widths = {}
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if tokens[position] == "[":
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = tokens[position].lstrip("\\")
                        widths[name] = width
                        if keyword != "wire":
                            module.ports[name] = (keyword, width)
                            module.order.append(name)
                    position += 1
                position += 1
                continue
            if keyword == "assign":
                raise SystemExit(f"eco_patch: {path}: assign statements are not expected")
            cell = keyword
            position += 1
            if tokens[position] == "#":
                depth = 0
                while True:
                    if tokens[position] == "(":
                        depth += 1
                    elif tokens[position] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    position += 1
                position += 1
            name = tokens[position].lstrip("\\")
            position += 2
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise SystemExit(f"eco_patch: {path}: {cell} {name}: connections by position are not expected")
                pin = tokens[position + 1]
                position += 3
                bits, position = bits_of(tokens, position, widths)
                pins[pin] = bits
                position += 1
            position += 2
            module.instances.append((cell, name, pins))
        position += 1
    return modules


def port_bits(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


# The top as the comparison sees it: gates, and the sources and endpoints around them
class Design:
    def __init__(self, modules, top, library):
        self.modules = modules
        self.library = library
        self.top = modules[top]
        self.gates = {}
        self.driver = {}
        self.endpoints = {}
        self.registers = {}
        self.boxes = {}
        for name, (direction, width) in self.top.ports.items():
            for bit in port_bits(name, width):
                if direction == "input":
                    self.driver[bit] = ("port", bit)
                else:
                    self.endpoints[("port", bit)] = bit
        for cell, name, pins in self.top.instances:
            if cell in library and not library[cell]["sequential"]:
                outputs = [(pin, bits[0]) for pin, bits in pins.items()
                           if library[cell]["pins"].get(pin, ("", None))[0] == "output"]
                self.gates[name] = (cell, pins)
                for pin, bit in outputs:
                    self.driver[bit] = ("gate", name, pin)
                continue
            if cell in library:
                self.registers[name] = (cell, pins)
                directions = {pin: library[cell]["pins"].get(pin, ("internal", None))[0] for pin in pins}
            else:
                self.boxes[name] = (cell, pins)
                directions = self.box_directions(cell, pins)
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    key = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    if directions[pin] == "output":
                        self.driver[bit] = ("source", name, key)
                    elif directions[pin] == "input":
                        self.endpoints[("pin", name, key)] = bit

    def box_directions(self, cell, pins):
        if cell in self.modules:
            return {pin: self.modules[cell].ports[pin][0] for pin in pins}
        # A hardened block: an output drives its net, which no other cell of the top drives
        return {pin: "box" for pin in pins}

    def resolve_boxes(self):
        """Block pins whose direction no module gives: a pin is an output when nothing else drives its net."""
        for name, (cell, pins) in self.boxes.items():
            if cell in self.modules:
                continue
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    key = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    if bit in self.driver:
                        self.endpoints[("pin", name, key)] = bit
                    else:
                        self.driver[bit] = ("source", name, key)


class Simulator:
    def __init__(self, design, library, seed):
        self.design = design
        self.library = library
        self.seed = seed
        self.values = {}
        self.functions = {}

    def source(self, key):
        generator = random.Random(f"{self.seed}:{key}")
        return generator.getrandbits(WIDTH)

    def function(self, cell, pin):
        if (cell, pin) not in self.functions:
            expression = self.library[cell]["pins"][pin][1]
            if expression is None:
                raise SystemExit(f"eco_patch: {cell}/{pin} has no function")
            self.functions[(cell, pin)] = compile_function(expression)
        return self.functions[(cell, pin)]

    def value(self, bit):
        if bit in self.values:
            return self.values[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.values[current] = MASK if current == "1'b1" else 0
                stack.pop()
                continue
            driver = self.design.driver.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            if driver[0] != "gate":
                self.values[current] = self.source(driver)
                stack.pop()
                continue
            cell, pins = self.design.gates[driver[1]]
            names, code = self.function(cell, driver[2])
            missing = [pins[name][0] for name in names if pins[name][0] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {name: self.values[pins[name][0]] for name in names}
            scope["MASK"] = MASK
            self.values[current] = eval(code, {}, scope) & MASK
            stack.pop()
        return self.values[bit]


def cone(design, bit):
    gates = []
    seen = set()
    stack = [bit]
    while stack:
        current = stack.pop()
        driver = design.driver.get(current)
        if driver is None or driver[0] != "gate" or driver[1] in seen:
            continue
        seen.add(driver[1])
        gates.append(driver[1])
        cell, pins = design.gates[driver[1]]
        for pin, bits in pins.items():
            if design.library[cell]["pins"][pin][0] == "input":
                stack.extend(bits)
    return gates


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_quote(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--top", default="cid_top")
    parser.add_argument("--tcl", required=True, help="the patch, as Tcl lists for the ECO stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    frozen_modules = read_netlist(args.frozen)
    patched_modules = read_netlist(args.patched)
    frozen = Design(frozen_modules, args.top, library)
    patched = Design(patched_modules, args.top, library)
    frozen.resolve_boxes()
    patched.resolve_boxes()

    # Endpoints whose function changed, from two independent draws of the sources
    changed = []
    for seed in (1, 2):
        old = Simulator(frozen, library, seed)
        new = Simulator(patched, library, seed)
        for key, bit in patched.endpoints.items():
            if key in changed:
                continue
            if key not in frozen.endpoints or old.value(frozen.endpoints[key]) != new.value(bit):
                changed.append(key)
    removed_endpoints = [key for key in frozen.endpoints if key not in patched.endpoints]
    added_registers = sorted(set(patched.registers) - set(frozen.registers))
    removed_registers = sorted(set(frozen.registers) - set(patched.registers))
    for name in added_registers + removed_registers:
        if name in patched.registers and name in frozen.registers:
            continue
    for key in changed:
        if key[0] == "pin" and key[1] not in patched.registers and key[1] not in frozen.registers \
                and key[1] not in patched.boxes:
            raise SystemExit(f"eco_patch: changed endpoint {key} on no register or block")

    # Wrapper pins in the database: a wrapper's port reaches one pin of one of its cells
    def wrapper_pin(design, instance, key):
        cell, pins = design.boxes[instance]
        if cell not in design.modules:
            return db_name(instance), key
        module = design.modules[cell]
        net = key
        found = []
        for inner_cell, inner_name, inner_pins in module.instances:
            for pin, bits in inner_pins.items():
                if net in bits and len(bits) == 1:
                    found.append((inner_name, pin, inner_cell))
        if module.ports[key][0] == "input":
            found = [item for item in found if library.get(item[2], {"pins": {}})["pins"].get(item[1], ("",))[0] == "input"]
        else:
            found = [item for item in found if library.get(item[2], {"pins": {}})["pins"].get(item[1], ("",))[0] == "output"]
        if len(found) != 1:
            raise SystemExit(f"eco_patch: {instance}/{key} reaches {len(found)} cell pins inside {cell}")
        return f"{db_name(instance)}/{db_name(found[0][0])}", found[0][1]

    # A new register's clock and reset join the trees of registers that share them in the patched netlist
    shared_pins = ("CLK", "RESET_B", "SET_B")
    changed = [key for key in changed
               if not (key[0] == "pin" and key[1] in added_registers and key[2] in shared_pins)]

    # The copied cones
    gates = []
    anchors = defaultdict(list)
    for key in changed:
        if key[0] == "pin":
            anchor = db_name(key[1]) if key[1] in patched.registers else wrapper_pin(patched, key[1], key[2])[0]
        else:
            anchor = f"port:{key[1]}"
        for gate in cone(patched, patched.endpoints[key]):
            if gate not in anchors:
                gates.append(gate)
            if anchor not in anchors[gate]:
                anchors[gate].append(anchor)
    internal = {}
    for gate in gates:
        cell, pins = patched.gates[gate]
        for pin, bits in pins.items():
            if library[cell]["pins"][pin][0] == "output":
                internal[bits[0]] = f"eco_net_{len(internal)}"

    def reference(bit):
        if bit in internal:
            return ["new", internal[bit]]
        if bit in ("1'b0", "1'b1"):
            raise SystemExit("eco_patch: a constant feeds a copied gate")
        driver = patched.driver.get(bit)
        if driver is None:
            raise SystemExit(f"eco_patch: {bit} has no driver in the patched netlist")
        if driver[0] == "port":
            return ["port", driver[1]]
        name = driver[1]
        if name in patched.registers:
            if name not in frozen.registers:
                return ["register", db_name(name), driver[2]]
            return ["pin", db_name(name), driver[2]]
        instance, pin = wrapper_pin(patched, name, driver[2])
        return ["pin", instance, pin]

    cells = []
    for index, gate in enumerate(gates):
        cell, pins = patched.gates[gate]
        connections = []
        for pin, bits in sorted(pins.items()):
            connections.append([pin, *reference(bits[0])])
        cells.append([f"eco_cell_{index}", cell, connections, anchors[gate]])

    # Endpoint connections: existing pins take their new cone; new registers are made by the stage
    endpoints = []
    new_register_pins = defaultdict(dict)
    for key in changed:
        bit = patched.endpoints[key]
        if key[0] == "port":
            endpoints.append(["port", key[1], *reference(bit)])
            continue
        instance = key[1]
        if instance in patched.registers and instance not in frozen.registers:
            new_register_pins[instance][key[2]] = reference(bit)
            continue
        if instance in patched.registers:
            endpoints.append(["pin", db_name(instance), key[2], *reference(bit)])
        else:
            name, pin = wrapper_pin(patched, instance, key[2])
            endpoints.append(["pin", name, pin, *reference(bit)])

    # New registers: data from their cones, clock and reset from the registers that share those nets
    registers = []
    for name in added_registers:
        cell, pins = patched.registers[name]
        entry = {"name": db_name(name), "master": cell, "data": [], "like": []}
        for pin, bits in sorted(pins.items()):
            direction = library[cell]["pins"][pin][0]
            if direction == "output":
                continue
            if pin not in shared_pins:
                entry["data"].append([pin, *new_register_pins[name].get(pin, reference(bits[0]))])
                continue
            sharing = [other for other, (other_cell, other_pins) in patched.registers.items()
                       if other in frozen.registers and other_pins.get(pin, [None])[0] == bits[0]]
            prefix = name.rsplit(".", 1)[0]
            sharing.sort(key=lambda other: (not other.startswith(prefix), other))
            if not sharing:
                raise SystemExit(f"eco_patch: no frozen register shares {name}/{pin}")
            entry["like"].append([pin, [db_name(other) for other in sharing[:64]]])
        registers.append(entry)

    removed = [db_name(name) for name in removed_registers]

    def tcl_list(item):
        if isinstance(item, (list, tuple)):
            return "{" + " ".join(tcl_list(element) for element in item) + "}"
        if isinstance(item, dict):
            return "{" + " ".join(f"{key} {tcl_list(value)}" for key, value in item.items()) + "}"
        text = str(item)
        return "{" + text + "}"

    with open(args.tcl, "w") as out:
        out.write("# Functional patch of the top, written by flow/eco_patch.py from the frozen and the patched\n")
        out.write("# netlists; the ECO stage reads these lists.\n")
        out.write(f"set eco_cells {tcl_list(cells)}\n")
        out.write(f"set eco_endpoints {tcl_list(endpoints)}\n")
        out.write(f"set eco_registers {tcl_list(registers)}\n")
        out.write(f"set eco_removed_registers {tcl_list(removed)}\n")

    report = {
        "changed_endpoints": [list(key) for key in changed],
        "removed_endpoints": [list(key) for key in removed_endpoints],
        "added_registers": added_registers,
        "removed_registers": removed_registers,
        "copied_gates": len(cells),
        "gate_types": dict(sorted(defaultdict(int, {}).items())),
    }
    types = defaultdict(int)
    for _, cell, _, _ in cells:
        types[cell] += 1
    report["gate_types"] = dict(sorted(types.items()))
    Path(args.report).write_text(json.dumps(report, indent=1) + "\n")
    print(f"eco_patch: {len(changed)} changed endpoints, {len(added_registers)} new and "
          f"{len(removed_registers)} removed registers, {len(cells)} gates copied")
    for key in changed:
        print("  changed", "/".join(key[1:]))
    for name in added_registers:
        print("  new register", name)
    for name in removed_registers:
        print("  removed register", name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
