import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="top cell name")
parser.add_argument("--gds", required=True, help="the top's own stream, hardened blocks empty")
parser.add_argument("--block", nargs="+", required=True, help="streams of the hardened blocks")
parser.add_argument("--allow-empty", default="", help="cells that may stay empty, by name")
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)

# A block's stream brings its own copies of the kit's cells, which are the same as the top's, so
# each cell that it names replaces the top's cell of that name.
options = db.LoadLayoutOptions()
options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for name in args.block:
    layout.read(name, options)

errors = 0
allowed = set(args.allow_empty.split())
top = layout.cell(args.top)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        print(f"ERROR orphan cell {cell.name}")
        errors += 1
    if cell.is_empty() and cell.name not in allowed:
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1

layout.write(args.out)
print(f"wrote {args.out}")
sys.exit(1 if errors else 0)
