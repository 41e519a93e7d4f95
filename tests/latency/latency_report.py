#!/usr/bin/env python3
"""Update-path latency report of every bank from the latency probe's log; exits 1 on any miss."""

import argparse
import datetime
import re
import subprocess
import sys
from pathlib import Path

BANKS = 8
REQUIRED_EDGES = 8

PROBE_START = re.compile(r"probe start edge (\d+) \(([\d.]+) ns\), the release of the first core reset$")
PROBE_SHIFT = re.compile(r"probe launch shift (-?\d+) edges$")
BANK_SUMMARY = re.compile(r"bank (\d+) dumps (\d+) latency min (\d+|-) max (\d+|-)$")
BANK_LATENCY = re.compile(r"bank (\d+) latency (\d+) dumps (\d+)$")
BANK_CLEARS = re.compile(r"bank (\d+) clears reset (\d+) drain (\d+)$")
TOTALS = re.compile(r"expected (\d+) edges, (\d+) despread dumps, (\d+) other writes \(clears\)$")
VERDICT = re.compile(r"LATENCY (PASS|FAIL)(?: \((\d+) mismatches\))?$")


def read_log(path):
    log = {"banks": {bank: {"histogram": {}} for bank in range(BANKS)}, "notes": [], "unparsed": []}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        if match := PROBE_START.match(line):
            log["start"] = (int(match.group(1)), float(match.group(2)))
        elif match := PROBE_SHIFT.match(line):
            log["shift"] = int(match.group(1))
        elif match := BANK_SUMMARY.match(line):
            bank = log["banks"][int(match.group(1))]
            bank["dumps"] = int(match.group(2))
            bank["min"] = None if match.group(3) == "-" else int(match.group(3))
            bank["max"] = None if match.group(4) == "-" else int(match.group(4))
        elif match := BANK_LATENCY.match(line):
            log["banks"][int(match.group(1))]["histogram"][int(match.group(2))] = int(match.group(3))
        elif match := BANK_CLEARS.match(line):
            bank = log["banks"][int(match.group(1))]
            bank["reset_clears"] = int(match.group(2))
            bank["drain_clears"] = int(match.group(3))
        elif match := TOTALS.match(line):
            log["expected"], log["despread"], log["other_writes"] = (int(value) for value in match.groups())
        elif match := VERDICT.match(line):
            log["verdict"] = match.group(1)
        elif "expected" in log and "verdict" not in log:
            # the probe's own list of mismatches, between its totals and its verdict
            log["notes"].append(line)
        else:
            log["unparsed"].append(f"line {number}: {line}")
    return log


def judge(log):
    misses = [f"unparsed {line}" for line in log["unparsed"]]
    for key, text in (("start", "the probe's start"), ("shift", "the launch shift"), ("expected", "the totals"),
                      ("verdict", "the probe's verdict")):
        if key not in log:
            misses.append(f"the log has no line with {text}")
    if log.get("verdict") == "FAIL":
        misses.append("the probe failed: " + "; ".join(log["notes"][:5]))
    if log.get("shift"):
        misses.append(f"the probe moved each launch by {log['shift']} edges (+latency_launch_shift)")

    for index, bank in log["banks"].items():
        if "dumps" not in bank or "reset_clears" not in bank:
            misses.append(f"bank {index}: the log has no dump or clear line")
            continue
        if bank["dumps"] == 0:
            misses.append(f"bank {index}: no dumps")
            continue
        histogram = bank["histogram"]
        if sum(histogram.values()) != bank["dumps"]:
            misses.append(f"bank {index}: {sum(histogram.values())} dumps by latency, {bank['dumps']} in all")
        if histogram and (min(histogram) != bank["min"] or max(histogram) != bank["max"]):
            misses.append(f"bank {index}: latencies {sorted(histogram)} against min {bank['min']} max {bank['max']}")
        for edges, count in sorted(histogram.items()):
            if edges != REQUIRED_EDGES:
                misses.append(f"bank {index}: {count:,} dumps written {edges} edges after their launch, "
                              f"not {REQUIRED_EDGES}")
    clears = sum(bank.get("reset_clears", 0) + bank.get("drain_clears", 0) for bank in log["banks"].values())
    if "other_writes" in log and clears != log["other_writes"]:
        misses.append(f"{clears} clears by bank, {log['other_writes']} in the totals")
    return misses


def git(folder, *args):
    result = subprocess.run(["git", "-C", str(folder), *args], capture_output=True, text=True)
    return result.stdout.strip() if result.returncode == 0 else ""


def commit_of(folder):
    commit = git(folder, "rev-parse", "--short", "HEAD")
    if not commit:
        return "not in a git checkout"
    changed = git(folder, "status", "--porcelain", "--", ".")
    return f"checkout {commit}" + (", with uncommitted changes" if changed else "")


def last_change(folder):
    commit = git(folder, "log", "-1", "--format=%h", "--", ".")
    return f"last changed in commit {commit}" if commit else "not in a git checkout"


def stamp(path):
    when = datetime.datetime.fromtimestamp(Path(path).stat().st_mtime, datetime.timezone.utc)
    return when.strftime("%Y-%m-%d %H:%M UTC")


def dash(value):
    return "-" if value is None else str(value)


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="latency.log of make latency-log")
    parser.add_argument("--files", required=True, help="the simulator's file list of that run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    script = Path(__file__).resolve()
    checkout = script.parent.parent.parent
    log = read_log(args.log)
    misses = judge(log)

    tops = [Path(line) for line in Path(args.files).read_text().split() if Path(line).name == "cid_top.sv"]
    rtl_folder = tops[0].parent if tops else None

    lines = ["Update-path latency of every bank", "=" * 33, ""]
    lines.append(f"Generator: {script.relative_to(checkout)}, {commit_of(checkout)}")
    if rtl_folder:
        source = commit_of(rtl_folder)
        if source.startswith("checkout"):
            source += f", {last_change(rtl_folder)}"
        lines.append(f"Build: RTL in {rtl_folder}, {source}")
    else:
        misses.append("the file list names no RTL")
        lines.append("Build: no RTL in the file list")
    lines.append(f"  workload run of the top-level testbench with the latency probe, log {Path(args.log).absolute()} "
                 f"of {stamp(args.log)}")
    lines.append("")

    start = log.get("start")
    lines.append("The probe starts at the release of the first core reset"
                 + (f", core clock edge {start[0]} ({start[1]:.2f} ns)." if start else " (not in the log)."))
    lines.append("It pairs every dump that a slice's output register launches (E0) with the write of its bank")
    lines.append("and address at port A of the bank's I and Q macros (E8), and counts the rising core clock")
    lines.append("edges from launch to write. Dumps of the despread pass write no bank and are counted apart.")
    lines.append("Writes that no dump claims are clears, each of zero: the reset clear of all 256 addresses,")
    lines.append("and the clear after each drain read. The block specification (Update path) requires exactly")
    lines.append(f"{REQUIRED_EDGES} edges in every bank.")
    if log.get("shift"):
        lines.append(f"This run moved each launch by {log['shift']} edges (+latency_launch_shift).")
    lines.append("")

    rows = [["Bank", "Dumps", "Min", "Max", "Dumps at each latency", "Clears after drain", "Reset clears"]]
    for index, bank in log["banks"].items():
        histogram = ", ".join(f"{edges}: {count:,}" for edges, count in sorted(bank["histogram"].items())) or "-"
        rows.append([str(index), f"{bank.get('dumps', 0):,}", dash(bank.get("min")), dash(bank.get("max")),
                     histogram, f"{bank.get('drain_clears', 0):,}", f"{bank.get('reset_clears', 0):,}"])
    rows.append(["All", f"{sum(bank.get('dumps', 0) for bank in log['banks'].values()):,}", "", "", "",
                 f"{sum(bank.get('drain_clears', 0) for bank in log['banks'].values()):,}",
                 f"{sum(bank.get('reset_clears', 0) for bank in log['banks'].values()):,}"])
    lines += table(rows)
    lines.append("")
    lines.append(f"Despread dumps: {log.get('despread', 0):,}, none written.")
    lines.append(f"Probe verdict: LATENCY {log.get('verdict', 'missing')}")
    lines.append("")
    if misses:
        lines.append(f"Result: FAIL, {len(misses)} misses")
        lines += [f"  {miss}" for miss in misses]
    else:
        lines.append(f"Result: PASS, every bank written exactly {REQUIRED_EDGES} edges after each dump")

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"latency report: {out}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
