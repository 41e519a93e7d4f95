"""Report of the kit's DRC deck run on the whole hand-off GDS, with the verdict.

python3 flow/fullchip_drc_report.py --run-dir DIR --gds cid_top.gds --top cid_top --deck-dir KIT_DRC_DIR
    --kit-blocks 'RM_IHPSG13_*' --runner-exit N --out REPORT.txt

Reads the runner's merged marker database (*_full.lyrdb, or the single one) and each table's log. Every rule
table that the runner's switches select (all of feol, beol, forbidden, geometry and pin, as the deck's folders
hold them) must have a log that ends its run; a missing or unfinished table, a missing or unreadable database
or a runner that failed without markers fails the report. Each marker is counted by rule and by the cell that
holds it. Cells that lie only under a kit block (the kit's SRAMs) are the kit's layout, which sign-off takes as
black boxes: their markers are listed apart and not counted against the design. Any other marker fails.
"""

import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as kdb
import klayout.rdb as krdb

TABLE_FOLDERS = ["feol", "beol", "forbidden", "geometry", "pin"]


def expected_tables(deck_dir):
    tables = []
    for folder in TABLE_FOLDERS:
        for path in sorted((Path(deck_dir) / "rule_decks" / folder).glob("*.drc")):
            parts = path.stem.split("_")
            tables.append("_".join(parts[2:]) if len(parts) >= 3 else path.stem)
    return tables


def kit_cells(gds, top, patterns):
    """Names of cells reached from the top only through a cell matching a pattern (the pattern's cells too)."""
    layout = kdb.Layout()
    layout.read(gds)
    top_cell = layout.cell(top)
    if top_cell is None:
        raise SystemExit(f"fullchip_drc_report: no cell {top} in {gds}")
    blocks = [c for c in layout.each_cell() if any(fnmatch.fnmatchcase(c.name, p) for p in patterns)]
    under = set()
    for cell in blocks:
        under.add(cell.cell_index())
        under.update(cell.called_cells())
    # Cells that the rest of the design reaches without passing through a kit block
    free, stack = set(), [top_cell.cell_index()]
    while stack:
        index = stack.pop()
        if index in free:
            continue
        free.add(index)
        if index in under and index != top_cell.cell_index():
            continue
        for child in layout.cell(index).each_child_cell():
            if child not in under or child in free:
                stack.append(child)
    blocks_idx = {c.cell_index() for c in blocks}
    only_kit = {i for i in under if i not in (free - blocks_idx)}
    # The blocks as the design places them: matching cells whose parents don't match
    placed = sorted({c.name for c in blocks if not any(p in blocks_idx for p in c.each_parent_cell())})
    return {layout.cell(i).name for i in only_kit}, placed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run-dir", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--deck-dir", required=True)
    parser.add_argument("--kit-blocks", nargs="+", default=["RM_IHPSG13_*"])
    parser.add_argument("--runner-exit", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    run_dir = Path(args.run_dir)
    lines, problems = [], []
    lines.append(f"Full-chip DRC of {args.gds} (top cell {args.top}) with the kit's main rule deck")
    lines.append(f"run folder: {run_dir}")

    tables = expected_tables(args.deck_dir)
    unfinished = []
    for table in tables:
        logs = list(run_dir.glob(f"*_{table}.log"))
        if len(logs) != 1:
            unfinished.append(f"{table} (no log)")
            continue
        text = logs[0].read_text(errors="replace")
        if not re.search(rf"KLayout DRC run for tables '{re.escape(table)}' completed in", text):
            unfinished.append(f"{table} (not completed)")
    lines.append(f"rule tables run: {len(tables) - len(unfinished)} of {len(tables)}")
    if unfinished:
        problems.append("tables without a finished run: " + ", ".join(unfinished))

    databases = sorted(run_dir.glob("*_full.lyrdb")) or sorted(run_dir.glob("*.lyrdb"))
    if len(databases) != 1:
        problems.append(f"expected one marker database in {run_dir}, found {len(databases)}")
        by_rule_design, by_rule_kit, by_cell_kit, by_cell_design = Counter(), Counter(), Counter(), Counter()
    else:
        kit_only, blocks = kit_cells(args.gds, args.top, args.kit_blocks)
        lines.append(f"kit blocks (black boxes in sign-off): {', '.join(sorted(set(blocks)))}; "
                     f"{len(kit_only)} cells lie only under them")
        db = krdb.ReportDatabase()
        db.load(str(databases[0]))
        by_rule_design, by_rule_kit = Counter(), Counter()
        by_cell_design, by_cell_kit = Counter(), Counter()
        places = defaultdict(list)
        for category in db.each_category():
            for item in db.each_item_per_category(category.rdb_id()):
                cell = db.cell_by_id(item.cell_id()).name()
                rule = category.name()
                if cell in kit_only:
                    by_rule_kit[rule] += 1
                    by_cell_kit[cell] += 1
                else:
                    by_rule_design[rule] += 1
                    by_cell_design[cell] += 1
                    if len(places[rule]) < 5:
                        places[rule].append(f"{cell}: " + "; ".join(v.to_s()[:120] for v in item.each_value()))
        lines.append(f"marker database: {databases[0].name}, {len(list(db.each_category()))} rule categories")
        lines.append("")
        lines.append(f"markers in the design's own layout: {sum(by_rule_design.values())}")
        for rule, count in sorted(by_rule_design.items()):
            lines.append(f"  {rule}: {count}")
            for place in places[rule]:
                lines.append(f"    {place}")
        lines.append(f"markers inside the kit's blocks (their own layout, a black box in sign-off): "
                     f"{sum(by_rule_kit.values())}")
        for rule, count in sorted(by_rule_kit.items()):
            lines.append(f"  {rule}: {count}")
        for cell, count in sorted(by_cell_kit.items()):
            lines.append(f"  in cell {cell}: {count}")
        if by_rule_design:
            problems.append(f"{sum(by_rule_design.values())} markers in the design's own layout")
    if args.runner_exit != 0 and not (by_rule_design or by_rule_kit):
        problems.append(f"the runner exited with {args.runner_exit} without a marker")
    lines.append(f"runner exit status: {args.runner_exit}")
    lines.append("")
    if problems:
        lines += [f"problem: {p}" for p in problems]
        lines.append("FULL-CHIP DRC FAIL")
    else:
        lines.append("FULL-CHIP DRC PASS: no marker in the design's own layout"
                     + (f"; {sum(by_rule_kit.values())} inside the kit's blocks, listed above" if by_rule_kit else ""))
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
