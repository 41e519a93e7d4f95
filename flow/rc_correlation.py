#!/usr/bin/env python3
"""Wire R and C of a routed layout, layer by layer and via by via, as each extraction gives them.

Reads the routed DEF (the wires of every signal net: length on each routing layer, vias on each cut layer)
and one or more SPEF files of that same routing. For each SPEF it fits, over the nets, the resistance per
micron of each routing layer and per cut of each via layer (total resistance of a net = sum of its
resistors), and the capacitance per micron of each routing layer (a net's total capacitance), by least
squares without an intercept. It also prints nets sorted by length with each SPEF's total R and C, so the
ratio between two extractions can be read on the long nets.

    rc_correlation.py --def LAYOUT.def --spef NAME=FILE [--spef NAME=FILE ...] [--out REPORT]

The fit stands only where a layer or via carries enough of the nets' wire: rows with too little data are
marked, never left out silently. The script fails on a net of the DEF that a SPEF lacks, beyond 1%.
"""
import argparse
import re
import sys

import numpy as np

ROUTING = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
# the cut layer that a via of each lower routing layer lands on
CUT_ABOVE = dict(zip(ROUTING[:-1], CUTS))


def unescape(name):
    return name.replace("\\", "")


def parse_def(path):
    """Per signal net: {layer: length_um}, {cut: count}."""
    nets = {}
    units = 1000.0
    via_cut = {}
    section = None
    current = None
    layer = None
    last = None
    with open(path) as f:
        text = f.read()
    m = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if m:
        units = float(m.group(1))
    # DEF-defined vias: name -> cut layer
    vias = re.search(r"\nVIAS \d+ ;(.*?)\nEND VIAS", text, re.S)
    if vias:
        for block in vias.group(1).split(";"):
            n = re.search(r"-\s+(\S+)", block)
            if not n:
                continue
            for cut in CUTS:
                if re.search(r"\b%s\b" % cut, block):
                    via_cut[n.group(1)] = cut
    body = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not body:
        sys.exit("rc_correlation: no NETS section in %s" % path)
    for stmt in body.group(1).split(";"):
        stmt = stmt.strip()
        if not stmt.startswith("-"):
            continue
        name = unescape(stmt.split()[1])
        if "+ USE POWER" in stmt or "+ USE GROUND" in stmt:
            continue
        clock = "+ USE CLOCK" in stmt
        lengths = {}
        cuts = {}
        wiring = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", stmt)
        for part in wiring[1:]:
            for seg in re.split(r"\bNEW\b", part):
                tokens = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)|RECT\s*\([^)]*\)|(\S+)", seg)
                layer = None
                points = []
                after_rect = False
                for x, y, word in tokens:
                    if word:
                        if word.startswith("+"):
                            break
                        if layer is None:
                            layer = word
                        elif word in ("TAPER", "TAPERRULE", "VIRTUAL", "STYLE", "MASK"):
                            continue
                        elif word in via_cut or re.match(r"(Via\d|TopVia\d)", word):
                            cut = via_cut.get(word) or re.match(r"(Via\d|TopVia\d)", word).group(1)
                            cuts[cut] = cuts.get(cut, 0) + 1
                        continue
                    if x == "" and y == "":
                        continue
                    px = points[-1][0] if x == "*" else float(x)
                    py = points[-1][1] if y == "*" else float(y)
                    points.append((px, py))
                for (x0, y0), (x1, y1) in zip(points, points[1:]):
                    lengths[layer] = lengths.get(layer, 0.0) + (abs(x1 - x0) + abs(y1 - y0)) / units
        nets[name] = (lengths, cuts, clock)
    return nets


def parse_spef(path):
    """Per net: (total capacitance in pF, total resistance in ohm)."""
    nets = {}
    cap_scale = 1.0
    res_scale = 1.0
    names = {}
    current = None
    in_res = False
    with open(path) as f:
        for line in f:
            if line.startswith("*C_UNIT"):
                v, u = line.split()[1:3]
                cap_scale = float(v) * {"PF": 1.0, "FF": 1e-3}[u.upper()]
            elif line.startswith("*R_UNIT"):
                v, u = line.split()[1:3]
                res_scale = float(v) * {"OHM": 1.0, "KOHM": 1e3}[u.upper()]
            elif line.startswith("*D_NET"):
                _, ref, cap = line.split()[:3]
                current = unescape(names.get(ref, ref))
                nets[current] = [float(cap) * cap_scale, 0.0]
                in_res = False
            elif line.startswith("*RES"):
                in_res = True
            elif line.startswith("*END"):
                in_res = False
                current = None
            elif line.startswith("*NAME_MAP"):
                pass
            elif line.startswith("*") and current is None and re.match(r"\*\d+ ", line):
                ref, name = line.split(None, 1)
                names[ref] = name.strip()
            elif in_res and current is not None:
                fields = line.split()
                if len(fields) >= 4:
                    nets[current][1] += float(fields[3]) * res_scale
    return nets


def fit(rows, cols, values):
    a = np.array(rows, dtype=float)
    b = np.array(values, dtype=float)
    coef, *_ = np.linalg.lstsq(a, b, rcond=None)
    pred = a @ coef
    rel = np.abs(pred - b) / np.maximum(b, 1e-12)
    return dict(zip(cols, coef)), float(np.median(rel)), a.sum(axis=0)


def main():
    ap = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    ap.add_argument("--def", dest="def_file", required=True)
    ap.add_argument("--spef", action="append", required=True, help="NAME=FILE")
    ap.add_argument("--min-length", type=float, default=20.0, help="nets shorter than this (um) are left out of fits")
    ap.add_argument("--long-length", type=int, default=300, help="length (um) of the long-net class")
    ap.add_argument("--long", type=int, default=15, help="longest nets to list")
    ap.add_argument("--out")
    args = ap.parse_args()

    routes = parse_def(args.def_file)
    spefs = []
    for item in args.spef:
        name, _, path = item.partition("=")
        spefs.append((name, parse_spef(path)))

    out = []
    layers = [l for l in ROUTING if any(l in r[0] for r in routes.values())]
    cuts = [c for c in CUTS if any(c in r[1] for r in routes.values())]
    chosen = [n for n, (lengths, _, _) in routes.items() if sum(lengths.values()) >= args.min_length]
    out.append("DEF %s: %d routed nets, %d of at least %.0f um used in the fits" %
               (args.def_file, len(routes), len(chosen), args.min_length))
    status = 0
    fits = {}
    for name, nets in spefs:
        missing = [n for n in chosen if n not in nets]
        if len(missing) > 0.01 * len(chosen):
            out.append("FAIL %s: %d of %d nets missing (first %s)" % (name, len(missing), len(chosen), missing[:3]))
            status = 1
            continue
        use = [n for n in chosen if n in nets]
        rrows = [[routes[n][0].get(l, 0.0) for l in layers] + [routes[n][1].get(c, 0) for c in cuts] for n in use]
        crows = [[routes[n][0].get(l, 0.0) for l in layers] for n in use]
        rfit, rerr, rtot = fit(rrows, layers + cuts, [nets[n][1] for n in use])
        cfit, cerr, ctot = fit(crows, layers, [nets[n][0] for n in use])
        fits[name] = (rfit, cfit, rtot, ctot, rerr, cerr, len(use))
    header = "%-10s %12s" % ("layer", "wire um")
    for name in fits:
        header += " | %-8s %9s %9s" % (name, "ohm/um", "fF/um")
    out.append("")
    out.append("Fitted per layer (ohm per um of wire, fF per um) and per cut (ohm per via):")
    out.append(header)
    first = next(iter(fits.values()), None)
    for i, l in enumerate(layers + cuts):
        if first is None:
            break
        amount = first[2][i]
        line = "%-10s %12.0f" % (l, amount)
        for name, (rfit, cfit, rtot, ctot, rerr, cerr, count) in fits.items():
            r = rfit[l]
            c = cfit.get(l)
            line += " | %-8s %9.4f %9s" % ("", r, "%.4f" % (c * 1e3) if c is not None else "-")
        if (l in layers and amount < 2000) or (l in cuts and amount < 200):
            line += "   (little data: not a reliable fit)"
        out.append(line)
    for name, (rfit, cfit, rtot, ctot, rerr, cerr, count) in fits.items():
        out.append("%s: %d nets, median relative error of the fit R %.1f%%, C %.1f%%" %
                   (name, count, 100 * rerr, 100 * cerr))
    out.append("")
    out.append("Whole nets, wire and vias together (sum of R over sum of length; sum of C over sum of length):")
    for name, nets in spefs:
        for kind, want, least in (("signal", False, 0), ("clock", True, 0),
                                  ("signal>=%d" % args.long_length, False, args.long_length),
                                  ("clock>=%d" % args.long_length, True, args.long_length)):
            use = [n for n in chosen if n in nets and routes[n][2] == want and sum(routes[n][0].values()) >= least]
            length = sum(sum(routes[n][0].values()) for n in use)
            if not use or length <= 0:
                out.append("%-8s %-12s no nets" % (name, kind))
                continue
            out.append("%-8s %-12s %6d nets %10.0f um  %.4f ohm/um  %.4f fF/um  %.3f vias/um" % (
                name, kind, len(use), length, sum(nets[n][1] for n in use) / length,
                1e3 * sum(nets[n][0] for n in use) / length,
                sum(sum(routes[n][1].values()) for n in use) / length))
    out.append("")
    out.append("Longest nets: length, then each extraction's total R (ohm) and C (fF):")
    longest = sorted(chosen, key=lambda n: -sum(routes[n][0].values()))[:args.long]
    for n in longest:
        line = "%-40s %8.0f um" % (n[:40], sum(routes[n][0].values()))
        for name, nets in spefs:
            if n in nets:
                line += " | %s %8.0f %7.1f" % (name, nets[n][1], nets[n][0] * 1e3)
            else:
                line += " | %s missing" % name
        out.append(line)
    text = "\n".join(out) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as f:
            f.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
