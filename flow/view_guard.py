#!/usr/bin/env python3
"""Finishes a timing view written by write_timing_model: guard band, input slew limit, checks by mode."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
CHECKS = ("setup_", "recovery_", "hold_", "removal_")
ARCS = ("rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall")


def numbers(text):
    return [float(value) for value in NUMBER.findall(text)]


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


def pins_of(text, path):
    """The single cell's pins, directly in it or in its bus groups, as (name, open, close)."""
    library = blocks(text, 0, len(text))
    if len(library) != 1 or library[0][0] != "library":
        sys.exit(f"{path}: no single library group")
    cells = [group for group in blocks(text, library[0][2], library[0][3]) if group[0] == "cell"]
    if len(cells) != 1:
        sys.exit(f"{path}: {len(cells)} cells, not one")
    pins = []
    for group in blocks(text, cells[0][2], cells[0][3]):
        if group[0] == "pin":
            pins.append(group[1:])
        elif group[0] == "bus":
            pins.extend(inner[1:] for inner in blocks(text, group[2], group[3]) if inner[0] == "pin")
    return pins


def timings(text, start, end):
    """Timing groups of one pin as (kind, related pin, open, close)."""
    found = []
    for name, _, timing_start, timing_end in blocks(text, start, end):
        if name == "timing":
            body = text[timing_start:timing_end]
            found.append((attribute(body, "timing_type") or "combinational", attribute(body, "related_pin"),
                          timing_start, timing_end))
    return found


def shifted(text, start, end, tables, offset):
    """The timing group's body with offset added to every value of the named tables."""
    edits = []
    for table, _, table_start, table_end in blocks(text, start, end):
        if table not in tables:
            continue
        match = re.search(r"values\s*\(([^)]*)\)", text[table_start:table_end])
        rows = re.findall(r'"([^"]*)"', match.group(1))
        new_rows = [",".join(f"{value + offset:.5f}" for value in numbers(row)) for row in rows]
        replacement = "values(" + ",\\\n ".join(f'"{row}"' for row in new_rows) + ")"
        edits.append((table_start + match.start() - start, table_start + match.end() - start, replacement))
    body = text[start:end]
    for edit_start, edit_end, replacement in sorted(edits, reverse=True):
        body = body[:edit_start] + replacement + body[edit_end:]
    return body


def conditioned(body, condition):
    """A check's body that holds only where condition (a pin, or ! and a pin) is true."""
    pin = condition.lstrip("!")
    level = "1'b0" if condition.startswith("!") else "1'b1"
    return re.sub(r"(timing_type\s*:\s*\w+\s*;)", rf'\1\n        when : "{condition}";\n'
                  rf'        sdf_cond : "{pin} == {level}";', body, count=1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True, help="the view as written, clocks propagated")
    parser.add_argument("--ideal", help="the view written in the same session with ideal clocks")
    parser.add_argument("--out", required=True)
    parser.add_argument("--guard-ns", type=float, required=True,
                        help="added to every check and to late delays, taken from early delays")
    parser.add_argument("--input-slew-max-ns", type=float,
                        help="max_transition of every input pin")
    parser.add_argument("--latency-free", nargs="*", default=[], metavar="PINS[@CLOCK]:CONDITION",
                        help="pins (glob) whose setup and recovery checks (against the clock pin, if given) come "
                             "from the ideal view where the condition (a pin, or ! and a pin) holds")
    args = parser.parse_args()
    text = Path(args.lib).read_text()
    pins = pins_of(text, args.lib)

    rules = []
    for rule in args.latency_free:
        pins_clock, _, condition = rule.partition(":")
        pattern, _, clock = pins_clock.partition("@")
        if not condition or not re.fullmatch(r"!?\w+", condition):
            sys.exit(f"--latency-free {rule}: not PINS[@CLOCK]:CONDITION")
        if clock and not any(pin == clock for pin, _, _ in pins):
            sys.exit(f"{args.lib}: the clock pin {clock} is not a pin of the view")
        if not any(fnmatch.fnmatchcase(pin, pattern) for pin, _, _ in pins):
            sys.exit(f"{args.lib}: no pin matches {pattern}")
        if not any(pin == condition.lstrip("!") for pin, _, _ in pins):
            sys.exit(f"{args.lib}: the condition's pin {condition.lstrip('!')} is not a pin of the view")
        rules.append((pattern, clock or "*", condition))
    ideal_text = None
    ideal_pins = {}
    if rules:
        if not args.ideal:
            sys.exit("--latency-free needs --ideal")
        ideal_text = Path(args.ideal).read_text()
        ideal_pins = {pin: (start, end) for pin, start, end in pins_of(ideal_text, args.ideal)}
        ideal_library = blocks(ideal_text, 0, len(ideal_text))[0]
        ideal_templates = {argument: ideal_text[ideal_text.rindex("lu_table_template", 0, start):end + 1]
                           for name, argument, start, end in blocks(ideal_text, ideal_library[2], ideal_library[3])
                           if name == "lu_table_template"}
    # The ideal view numbers its table templates on its own, so the checks taken from it bring theirs along
    # under names of their own.
    used_templates = set()
    used_rules = set()

    def from_ideal(body):
        def rename(match):
            if match.group(2) not in ideal_templates:
                sys.exit(f"{args.ideal}: no table template {match.group(2)}")
            used_templates.add(match.group(2))
            return f"{match.group(1)}(ideal_{match.group(2)})"
        return re.sub(r"\b(rise_constraint|fall_constraint)\s*\(\s*(\w+)\s*\)", rename, body)

    edits = []
    counts = {"checks": 0, "late arcs": 0, "early arcs": 0, "checks by mode": 0, "input slew limits": 0}
    for pin, start, end in pins:
        pin_rules = [rule for rule in rules if fnmatch.fnmatchcase(pin, rule[0])]
        if args.input_slew_max_ns is not None and attribute(text[start:end], "direction") == "input":
            limit = re.search(r"\bmax_transition\s*:\s*[^;]*;", text[start:end])
            line = f"max_transition : {args.input_slew_max_ns:.4f};"
            if limit:
                edits.append((start + limit.start(), start + limit.end(), line))
            else:
                direction = re.search(r"\bdirection\s*:\s*input\s*;", text[start:end])
                edits.append((start + direction.end(), start + direction.end(), "\n      " + line))
            counts["input slew limits"] += 1
        for kind, related, timing_start, timing_end in timings(text, start, end):
            early = attribute(text[timing_start:timing_end], "sdf_cond") is not None
            rule = next((rule for rule in pin_rules if fnmatch.fnmatchcase(related or "", rule[1])), None)
            condition = rule[2] if rule else None
            if kind.startswith(CHECKS):
                body = shifted(text, timing_start, timing_end, ("rise_constraint", "fall_constraint"), args.guard_ns)
                counts["checks"] += 1
                if condition and kind.startswith(("setup_", "recovery_")):
                    if pin not in ideal_pins:
                        sys.exit(f"{args.ideal}: no pin {pin}")
                    matches = [group for group in timings(ideal_text, *ideal_pins[pin])
                               if group[0] == kind and group[1] == related]
                    if len(matches) != 1:
                        sys.exit(f"{args.ideal}: {len(matches)} {kind} checks of {pin} against {related}, not one")
                    ideal = shifted(ideal_text, matches[0][2], matches[0][3], ("rise_constraint", "fall_constraint"),
                                    args.guard_ns)
                    negated = condition[1:] if condition.startswith("!") else "!" + condition
                    body = (conditioned(body, negated) + "\n      }\n      timing() {"
                            + conditioned(from_ideal(ideal), condition))
                    counts["checks by mode"] += 1
                    used_rules.add(rule)
            elif kind in ARCS:
                body = shifted(text, timing_start, timing_end, ("cell_rise", "cell_fall"),
                               -args.guard_ns if early else args.guard_ns)
                counts["early arcs" if early else "late arcs"] += 1
            else:
                continue
            edits.append((timing_start, timing_end, body))

    for pattern, clock, condition in sorted(set(rules) - used_rules):
        sys.exit(f"{args.lib}: no setup or recovery check of {pattern} against {clock} for {condition}")
    if used_templates:
        library = blocks(text, 0, len(text))[0]
        last = [end for name, _, _, end in blocks(text, library[2], library[3]) if name == "lu_table_template"][-1]
        copies = "".join("\n  " + re.sub(r"lu_table_template\s*\(\s*(\w+)\s*\)", r"lu_table_template(ideal_\1)",
                                            ideal_templates[name], count=1) for name in sorted(used_templates))
        edits.append((last + 1, last + 1, copies))
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    Path(args.out).write_text(text)
    print(f"{Path(args.out).name}: guard {args.guard_ns * 1000:.0f} ps on "
          + ", ".join(f"{count} {what}" for what, count in counts.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
