"""Report of the full-chip LVS (Magic's extraction of the hand-off GDS against the hand-off netlists, compared
by netgen with the kit's setup), with the verdict.

python3 flow/fullchip_lvs_report.py --extract-log magic.log --compare netgen.out --top cid_top
    --blackbox 'RM_IHPSG13_*' --out REPORT.txt

The comparison file is netgen's report. Each compared cell has a summary table and a result line; every one
must read 'Netlists match uniquely.' or, where netgen met equivalent elements and resolved them by property,
pin and net name, 'Netlists match with N symmetries.' (counted and listed), and the last line must be
'Final result: Circuits match uniquely.'. A kit block counts as a black box when both netlists hold it
without a device (netgen lists its pins as disconnected nodes in both) and netgen finds its pins equivalent. Pin
lists that netgen could not match ('failed pin matching', a mismatch in the number of pins), property errors,
a missing top-level summary, a missing black box (the kit's blocks must appear as black boxes on both sides),
an extraction log without its closing line, or a missing file fail the report.
"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

GOOD_CELL = "Netlists match uniquely."
GOOD_FINAL = "Final result: Circuits match uniquely."
BAD_LINES = ["failed pin matching", "Mismatch in number of cell pins", "Property errors were found",
             "Netlists do not match", "has no matching"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--extract-log", required=True)
    parser.add_argument("--compare", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--blackbox", nargs="+", default=["RM_IHPSG13_*"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    problems, lines = [], []
    lines.append(f"Full-chip LVS of {args.top}: Magic's extraction with the kit's technology, netgen with the "
                 f"kit's setup (filler cells left out)")
    lines.append(f"black boxes on both sides, compared at their pins: {' '.join(args.blackbox)}")

    log = Path(args.extract_log)
    if not log.is_file():
        problems.append(f"no extraction log {log}")
    elif "fullchip_extract: netlist written" not in log.read_text(errors="replace"):
        problems.append(f"the extraction did not end ({log})")

    report = Path(args.compare)
    text = report.read_text(errors="replace") if report.is_file() else None
    if text is None:
        problems.append(f"no comparison report {report}")
        text = ""
    report_lines = text.splitlines()

    cells, top_summary = [], None
    for index, line in enumerate(report_lines):
        if line.startswith("Subcircuit summary:"):
            header = report_lines[index + 1] if index + 1 < len(report_lines) else ""
            match = re.match(r"Circuit 1: (\S+)\s*\|Circuit 2: (\S+)", header)
            result, devices, nets = None, [], []
            for follow in report_lines[index + 2:index + 4000]:
                numbers = re.match(r"Number of (devices|nets): (\d+)\s*(\*\*Mismatch\*\*)?\s*\|"
                                   r"Number of \1: (\d+)", follow)
                if numbers:
                    (devices if numbers.group(1) == "devices" else nets).append(
                        (int(numbers.group(2)), int(numbers.group(4))))
                if follow.startswith("Netlists ") or follow.startswith("Circuits "):
                    result = follow.strip()
                    break
            name = match.group(1) if match else "(unread)"
            cells.append((name, match.group(2) if match else "(unread)", result, devices, nets))
            if match and match.group(1) == args.top:
                top_summary = cells[-1]
    lines.append(f"cells compared: {len(cells)}")
    symmetric = [c for c in cells if c[2] and re.fullmatch(r"Netlists match with \d+ symmetries\.", c[2])]
    for name, other, result, _, _ in symmetric:
        lines.append(f"  {name}: {result} (resolved by netgen; see the final result)")
    bad_cells = [c for c in cells if c[2] != GOOD_CELL and c not in symmetric]
    for name, other, result, _, _ in bad_cells[:30]:
        lines.append(f"  {name} / {other}: {result}")
    if bad_cells:
        problems.append(f"{len(bad_cells)} cells without a unique match")
    if top_summary is None:
        problems.append(f"no summary of the top cell {args.top}")
    else:
        _, _, result, devices, nets = top_summary
        if devices and nets:
            lines.append(f"top cell {args.top}: {devices[0][0]} instances in the layout, {devices[0][1]} in the "
                         f"netlists; {nets[0][0]} and {nets[0][1]} nets; {result}")
    slices = [c for c in cells if c[0] == "cid_slice"]
    if slices:
        _, _, result, devices, nets = slices[0]
        if devices and nets:
            lines.append(f"cell cid_slice: {devices[0][0]} and {devices[0][1]} instances; {nets[0][0]} and "
                         f"{nets[0][1]} nets; {result}")
    else:
        problems.append("no summary of cid_slice")

    names = {m.group(1) for m in re.finditer(r"Device classes (\S+) and \1 are equivalent\.", text)}
    boxes = sorted(name for name in names
                   if any(fnmatch.fnmatchcase(name, p) for p in args.blackbox)
                   and f"Cell {name} (0) disconnected node" in text and f"Cell {name} (1) disconnected node" in text)
    lines.append(f"kit blocks matched as black boxes: {', '.join(boxes) or 'none'}")
    if not boxes:
        problems.append("no kit block was compared as a black box")

    for bad in BAD_LINES:
        hits = [l.strip() for l in report_lines if bad in l]
        if hits:
            problems.append(f"{len(hits)} lines with '{bad}', first: {hits[0][:160]}")
    finals = [l.strip() for l in report_lines if l.startswith("Final result:")]
    lines.append(f"netgen: {finals[-1] if finals else 'no final result'}")
    if not finals or finals[-1] != GOOD_FINAL:
        problems.append("netgen's final result is not a unique match")

    lines.append("")
    if problems:
        lines += [f"problem: {p}" for p in problems]
        lines.append("FULL-CHIP LVS FAIL")
    else:
        lines.append("FULL-CHIP LVS PASS: the layout's netlist matches the hand-off netlists")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
