import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The technology's LEF paths count from the DEF's folder, so they are replaced by absolute ones;
# a wrong path loses the vias with a warning only.
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top_index = layout.cell(args.top).cell_index()

# LEF views of the cells give way to their layouts. Vias that the DEF reader made stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in args.gds:
    layout.read(name)

merged = db.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(args.top)
top.copy_tree(layout.cell(args.top))

errors = 0
allowed = re.compile(args.allow_empty) if args.allow_empty else None
for cell in merged.each_cell():
    if cell.name != args.top and cell.parent_cells() == 0:
        print(f"ERROR orphan cell {cell.name}")
        errors += 1
    if cell.is_empty():
        if allowed and allowed.match(cell.name):
            print(f"cell {cell.name} has no layout and stays empty")
        else:
            print(f"ERROR cell {cell.name} has no layout")
            errors += 1

# PINS
# Port shapes come out on the pin datatype alone. Each is copied to the drawn datatype of its metal,
# so that the pin is metal for the decks and the level above.
pin_datatype, drawn_datatype = 251, 0
copied = 0
for index in merged.layer_indexes():
    info = merged.get_info(index)
    if info.datatype != pin_datatype:
        continue
    shapes = top.shapes(index)
    if shapes.is_empty():
        continue
    drawn = merged.layer(info.layer, drawn_datatype)
    top.shapes(drawn).insert(db.Region(shapes))
    copied += shapes.size()
print(f"pin shapes copied to the drawn datatype: {copied}")

merged.write(args.out)
print(f"wrote {args.out}")
sys.exit(1 if errors else 0)
