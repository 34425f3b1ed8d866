#!/usr/bin/env python3
# ============================================================================
# spare_table.py : spare cell mix and groups from spares.tsv
# ============================================================================

import argparse
import os
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import document  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spares", required=True, help="spares.tsv of the spare cell stage")
    parser.add_argument("--document", help="document whose 'spare cells' block takes the tables")
    args = parser.parse_args()

    groups = defaultdict(list)
    with open(args.spares) as text:
        if next(text).split() != ["name", "cell", "x", "y", "group"]:
            raise SystemExit(f"spare_table: {args.spares} has no name, cell, x, y, group header")
        for line in text:
            name, cell, x, y, group = line.rstrip("\n").split("\t")
            groups[group].append((name, cell, float(x), float(y)))
    if not groups:
        raise SystemExit(f"spare_table: no spare cells in {args.spares}")

    # ------------------------------------------------------------ mix
    mixes = {tuple(sorted(Counter(cell for _, cell, _, _ in cells).items())) for cells in groups.values()}
    if len(mixes) != 1:
        raise SystemExit(f"spare_table: the groups hold {len(mixes)} different mixes of cells")
    order = []
    for _, cell, _, _ in groups[min(groups)]:
        if cell not in order:
            order.append(cell)
    counts = dict(next(iter(mixes)))
    mix_rows = [[cell, str(counts[cell]), document.number(counts[cell] * len(groups))] for cell in order]
    total = sum(counts.values())
    mix_rows.append(["Total", str(total), document.number(total * len(groups))])
    mix = document.table("Spare cells by cell", ["Cell", "In a group", "In the block"], mix_rows,
                         right=("In a group", "In the block"))

    # ------------------------------------------------------------ groups
    group_rows = []
    for group in sorted(groups):
        cells = groups[group]
        west = min(x for _, _, x, _ in cells)
        row = cells[0][3]
        group_rows.append([group, f"{west:.3f}", f"{row:.3f}"])
    places = document.table("Spare cell groups", ["Group", "West end x (um)", "Row y (um)"], group_rows,
                            right=("West end x (um)", "Row y (um)"))

    text = "\n\n".join([mix, places])
    if args.document:
        document.replace(args.document, "spare cells", text)
    else:
        print(text)
    print(f"spare_table: {len(groups)} groups of {total} cells", file=sys.stderr)


if __name__ == "__main__":
    main()
