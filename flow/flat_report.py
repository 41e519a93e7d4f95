#!/usr/bin/env python3
"""Flat timing report of the top with its slices, from the logs of flow/flat_timing.tcl; exits 1 on any miss."""

import argparse
import datetime
import re
import subprocess
import sys
from pathlib import Path

GROUPS = {
    "sample": "sample inputs",
    "control": "pass control",
    "dump": "dumps",
    "ring": "ring",
    "scan": "scan",
    "reset": "resets",
    "from-top": "top registers into the slice",
    "to-top": "slice to top registers",
}
CHECKS = ("setup", "hold")

SESSION = re.compile(r"SESSION mode (\S+) corner (\S+)$")
INPUT = re.compile(r"input (\S+)$")
GROUP = re.compile(r"GROUP (u_slice\d+) (\S+) (\d+) pins$")
SLACK = re.compile(r"SLACK (\S+)\s+(\S+)\s+(setup|hold)\s+(-?\d+\.\d+|none|untimed)\s+(\S+)\s+(\S+)$")
VERDICT = re.compile(r"FLAT (PASS|FAIL)$")
FAULT = re.compile(r"FAULT (.+)$")


def read_log(path):
    session = {"inputs": [], "groups": {}, "slack": {}, "faults": [], "unparsed": []}
    for number, line in enumerate(Path(path).read_text(errors="replace").splitlines(), 1):
        line = line.rstrip()
        if not line.startswith(("SESSION", "input ", "GROUP", "SLACK", "FLAT ", "FAULT")):
            continue
        if match := SESSION.match(line):
            session["mode"], session["corner"] = match.groups()
        elif match := INPUT.match(line):
            session["inputs"].append(match.group(1))
        elif match := GROUP.match(line):
            session["groups"][(match.group(1), match.group(2))] = int(match.group(3))
        elif match := SLACK.match(line):
            scope, group, check, slack, start, end = match.groups()
            key = (scope, group, check)
            if key in session["slack"]:
                session["unparsed"].append(f"line {number}: a second figure for {' '.join(key)}")
            session["slack"][key] = (slack if slack in ("none", "untimed") else float(slack), start, end)
        elif match := VERDICT.match(line):
            session["verdict"] = match.group(1)
        elif match := FAULT.match(line):
            session["faults"].append(match.group(1))
        else:
            session["unparsed"].append(f"line {number}: {line}")
    return session


def judge(label, session, mode, corner, slices):
    misses = [f"{label}: unparsed {line}" for line in session["unparsed"]]
    if (session.get("mode"), session.get("corner")) != (mode, corner):
        misses.append(f"{label}: the log is of mode {session.get('mode')} corner {session.get('corner')}")
    if session.get("verdict") != "PASS":
        misses.append(f"{label}: verdict {session.get('verdict', 'missing')}")
    misses += [f"{label}: {fault}" for fault in session["faults"][:10]]

    wanted = [("design", "all", check) for check in CHECKS]
    wanted += [(slice_name, group, check) for slice_name in slices for group in GROUPS for check in CHECKS]
    for key in wanted:
        if key not in session["slack"]:
            misses.append(f"{label}: no {key[2]} figure for {key[0]} {key[1]}")
        elif session["slack"][key][0] == "none" or (session["slack"][key][0] == "untimed" and key[0] == "design"):
            misses.append(f"{label}: no constrained {key[2]} path for {key[0]} {key[1]}")
        elif isinstance(session["slack"][key][0], float) and session["slack"][key][0] < 0:
            misses.append(f"{label}: {key[0]} {key[1]} {key[2]} slack {session['slack'][key][0]:.3f} ns")
    extra = sorted(set(session["slack"]) - set(wanted))
    misses += [f"{label}: a figure for {' '.join(key)} that the report does not know" for key in extra]
    return misses


def git(*args):
    result = subprocess.run(["git", "-C", str(Path(__file__).resolve().parent), *args], capture_output=True, text=True)
    return result.stdout.strip() if result.returncode == 0 else ""


def describe(path):
    file = Path(path)
    if not file.is_file():
        return f"  {path}  (missing now)"
    when = datetime.datetime.fromtimestamp(file.stat().st_mtime, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    return f"  {path}  {file.stat().st_size:,} bytes, {when}"


def orientation(name):
    """u_slice0 and u_slice2 are placed R0, u_slice1 and u_slice3 mirrored (MX)."""
    match = re.fullmatch(r"u_slice(\d+)", name)
    return ("R0", "MX")[int(match.group(1)) % 2] if match else "?"


def figure(entry):
    if entry is None:
        return "missing"
    return entry[0] if isinstance(entry[0], str) else f"{entry[0]:.3f}"


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", required=True, help="folder of the sessions' logs, MODE_CORNER.log")
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--slices", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modes, corners, slices = args.modes.split(), args.corners.split(), args.slices.split()
    misses = []
    sessions = {}
    for mode in modes:
        for corner in corners:
            log = Path(args.logs) / f"{mode}_{corner}.log"
            if not log.is_file():
                misses.append(f"{mode} {corner}: no log {log}")
                continue
            sessions[(mode, corner)] = read_log(log)
            misses += judge(f"{mode} {corner}", sessions[(mode, corner)], mode, corner, slices)

    script = Path(__file__).resolve()
    commit = git("rev-parse", "--short", "HEAD") or "not in a git checkout"
    changed = git("status", "--porcelain")
    lines = ["Flat timing of cid_top with its four slices", "=" * 43, ""]
    lines.append(f"Generator: {script.parent.name}/{script.name} on the logs of flow/flat_timing.tcl, checkout {commit}"
                 + (", with uncommitted changes" if changed else ""))
    inputs = sorted({str(Path(path).absolute()) for session in sessions.values() for path in session["inputs"]})
    lines.append("Build: the netlists, parasitics, constraints and libraries that the sessions read")
    lines += [describe(path) for path in inputs]
    lines.append(f"Sessions: {', '.join(f'{mode} {corner}' for mode, corner in sessions)}, logs in "
                 f"{Path(args.logs).absolute()}")
    lines.append("")
    lines.append("Slack in ns. The slice copies are the four placements, u_slice0 at the south to u_slice3 at the")
    lines.append("north. A port group's figure is the worst path through any of its pins, whatever its start and")
    lines.append("end; the last two rows are the register-to-register hops that the slice port budgets split.")
    untimed = sorted({f"{mode} {GROUPS[key[1]]} {key[2]}" for (mode, corner), session in sessions.items()
                      for key, entry in session["slack"].items() if entry[0] == "untimed"})
    if untimed:
        lines.append("Untimed, because the constraints of that mode leave no such path: " + ", ".join(untimed) + ".")
    lines.append("")

    rows = [["Mode", "Corner", "Setup", "Hold", "Worst setup path", "Worst hold path"]]
    for (mode, corner), session in sessions.items():
        setup = session["slack"].get(("design", "all", "setup"))
        hold = session["slack"].get(("design", "all", "hold"))
        rows.append([mode, corner, figure(setup), figure(hold),
                     f"{setup[1]} -> {setup[2]}" if setup else "-", f"{hold[1]} -> {hold[2]}" if hold else "-"])
    lines.append("Whole design")
    lines.append("")
    lines += table(rows)

    for (mode, corner), session in sessions.items():
        lines.append("")
        lines.append(f"Slice boundaries, {mode} mode, {corner} corner (setup / hold)")
        lines.append("")
        rows = [["Port group", "Pins"] + [f"{name} ({orientation(name)})" for name in slices]]
        for group, title in GROUPS.items():
            counts = sorted({str(session["groups"].get((name, group), "-")) for name in slices})
            pins = "-" if group in ("from-top", "to-top") else "/".join(counts)
            rows.append([title, pins] + [f"{figure(session['slack'].get((name, group, 'setup')))} / "
                                         f"{figure(session['slack'].get((name, group, 'hold')))}" for name in slices])
        lines += table(rows)

    lines.append("")
    if misses:
        lines.append(f"Result: FAIL, {len(misses)} misses")
        lines += [f"  {miss}" for miss in misses]
    else:
        lines.append("Result: PASS, every mode, corner, slice copy and port group met setup and hold where timed")

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"flat timing report: {out}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
