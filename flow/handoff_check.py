#!/usr/bin/env python3
"""Hand-off constraints timed in a plain OpenSTA session, against the sign-off run's worst slacks."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent

# Sign-off corner, the views' name for it, and the suffixes of the cell and SRAM libraries
CORNERS = [
    ("slow_1p08V_125C", "slow", "slow_1p08V_125C", "slow_1p08V_125C"),
    ("typ_1p20V_25C", "typ", "typ_1p20V_25C", "typ_1p20V_25C"),
    ("fast_1p32V_m40C", "fast", "fast_1p32V_m40C", "fast_1p32V_m55C"),
]
SRAMS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
MODES = ["func", "shift"]


def sha256(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def session(args, level, sdc, corner, libs, log):
    env = dict(os.environ)
    env.update({
        "CID_CHECK_LEVEL": level,
        "CID_CHECK_LIBS": " ".join(str(lib) for lib in libs),
        "CID_CHECK_NETLIST": str(Path(args.handoff) / "netlist" / f"{level}.v"),
        "CID_CHECK_SPEF": str(Path(args.handoff) / "spef" / f"{level}.{corner}.spef"),
        "CID_CHECK_SDC": str(Path(args.handoff) / "sdc" / sdc),
    })
    command = [args.sta, "-no_splash", "-no_init", "-threads", str(args.threads), "-exit",
               str(HERE / "handoff_check.tcl")]
    start = time.monotonic()
    try:
        result = subprocess.run(command, env=env, capture_output=True, text=True, timeout=args.timeout)
        text, status = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired as error:
        text, status = (error.stdout or b"").decode(errors="replace") + "\ntimed out\n", -1
    log.write_text(text)
    slacks = {check: float(value) for check, value in re.findall(r"^SLACK (setup|hold) (\S+)$", text, re.M)}
    fault = None
    if status != 0 or len(slacks) != 2:
        faults = re.findall(r"^HANDOFF CHECK FAIL (.*)$", text, re.M)
        fault = faults[0] if faults else f"exit {status}, {len(slacks)} slack lines, log {log}"
    return slacks, fault, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="hand-off folder")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off runs, one per level")
    parser.add_argument("--top-run", default="cid_top", help="the sign-off run of the top that is handed off")
    parser.add_argument("--cell-lib-dir", required=True)
    parser.add_argument("--sram-lib-dir", required=True)
    parser.add_argument("--slice-views", required=True, help="the slice's views that sign-off timed the top on")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--out", help="also write the table here")
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()
    logs = Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)
    handoff = Path(args.handoff)

    reports = {}
    for level in ("cid_slice", "cid_top"):
        run = args.top_run if level == "cid_top" else level
        report = Path(args.signoff) / run / "report.json"
        reports[level] = json.loads(report.read_text()) if report.is_file() else None

    # Each case: what it checks, level, SDC file, corner, the slice views for the top, and the rule. Every
    # corner has an SDC of its own, whose budgets count from that corner's clock arrival.
    cases = []
    for level in ("cid_slice", "cid_top"):
        for mode in MODES:
            for corner in CORNERS:
                sdc = f"{level}.{mode}.{corner[1]}.sdc"
                cases.append(("sign-off", level, mode, sdc, corner, Path(args.slice_views), "equal"))
    for mode in MODES:
        for corner in CORNERS:
            sdc = f"cid_top.{mode}.{corner[1]}.sdc"
            cases.append(("hand-off views", "cid_top", mode, sdc, corner, handoff / "lib", "bound"))
    for mode in MODES:
        for corner in CORNERS:
            sdc = f"cid_slice.{mode}.budget.{corner[1]}.sdc"
            cases.append(("budget", "cid_slice", mode, sdc, corner, None, "met"))

    rows = []
    for what, level, mode, sdc, (corner, view, cell_suffix, sram_suffix), views, rule in cases:
        libs = [Path(args.cell_lib_dir) / f"sg13g2_stdcell_{cell_suffix}.lib"]
        libs += [Path(args.sram_lib_dir) / f"{sram}_{sram_suffix}.lib" for sram in SRAMS]
        fault = None
        if level == "cid_top":
            slice_lib = views / f"cid_slice_{view}.lib"
            libs.append(slice_lib)
            # The comparison holds only on the very views that sign-off read.
            if rule == "equal" and reports[level] and slice_lib.is_file():
                recorded = [value for key, value in reports[level].get("inputs", {}).items()
                            if key.endswith(f"/cid_slice_{view}.lib")]
                if sha256(slice_lib) not in recorded:
                    fault = f"{slice_lib} is not the view that sign-off read"
        report = reports[level]
        if report is None:
            fault = f"no sign-off report for {level}"
        slacks, seconds = {}, 0.0
        if fault is None:
            log = logs / f"{what.replace(' ', '_')}.{level}.{mode}.{corner}.log"
            slacks, fault, seconds = session(args, level, sdc, corner, libs, log)
        for check in ("setup", "hold"):
            key = f"{check}_slack_{mode}_{corner}_ns"
            signed = report.get("figures", {}).get(key) if report else None
            ours = slacks.get(check)
            difference = None
            if fault:
                verdict = f"FAIL: {fault}"
            elif rule == "met":
                verdict = "pass" if ours >= 0 else "FAIL: violated"
            elif signed is None:
                verdict = f"FAIL: no {key} in the sign-off report"
            else:
                difference = (ours - signed) * 1000
                if rule == "equal":
                    verdict = "pass" if abs(difference) <= args.tolerance_ps else "FAIL"
                else:
                    verdict = "pass" if difference <= args.tolerance_ps else "FAIL: more optimistic"
            rows.append((what, level, mode, corner, check, signed, ours, difference, verdict))
        print(f"{what}: {level} {mode} {corner} {seconds:.0f} s", flush=True)

    def number(value, digits=4):
        return "-" if value is None else f"{value:+.{digits}f}"

    lines = ["", f"{'case':<15} {'level':<10} {'mode':<6} {'corner':<16} {'check':<6} {'sign-off':>9} "
                 f"{'hand-off':>9} {'diff ps':>8}  verdict"]
    for what, level, mode, corner, check, signed, ours, difference, verdict in rows:
        lines.append(f"{what:<15} {level:<10} {mode:<6} {corner:<16} {check:<6} {number(signed):>9} "
                     f"{number(ours):>9} {number(difference, 1):>8}  {verdict}")
    equal = [abs(row[7]) for row in rows if row[0] == "sign-off" and row[7] is not None]
    if equal:
        lines.append(f"largest difference from sign-off on its own views: {max(equal):.1f} ps, "
                     f"tolerance {args.tolerance_ps:.1f} ps")
    passed = sum(1 for row in rows if row[8] == "pass")
    failed = len(rows) - passed
    lines.append(f"{passed} passed, {failed} failed")
    text = "\n".join(lines)
    print(text)
    if args.out:
        Path(args.out).write_text(text + "\n")
    return 1 if failed or not rows else 0


if __name__ == "__main__":
    sys.exit(main())
