import csv
import sys

import klayout.db as db
import klayout.lay as lay

usage_file, def_file, image, *lefs = sys.argv[1:]

# Tiles in five bands of usage over capacity, over the cell outlines and macros of the layout.
bands = [(50, 0xd0e8d0), (70, 0x80c080), (85, 0xf0d040), (100, 0xf08020), (1e9, 0xd02020)]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
view = lay.LayoutView()
view.load_layout(def_file, options, False)
view.max_hier()
layout = view.cellview(0).layout()
top = layout.top_cell()
band_layers = [layout.layer(1000 + index, 0) for index in range(len(bands))]

counts = [0] * len(bands)
with open(usage_file) as handle:
    for row in csv.DictReader(handle):
        usage = float(row["usage_pct"])
        index = next(i for i, (limit, _) in enumerate(bands) if usage < limit)
        if index == 0:
            continue
        box = db.DBox(float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]))
        top.shapes(band_layers[index]).insert(box)
        counts[index] += 1

view.clear_layers()
for info_name, colour, dither in [("OUTLINE", 0xa0a0a0, 1), ("M4.OBS", 0x6080c0, 9)]:
    for index in layout.layer_indexes():
        if layout.get_info(index).name == info_name:
            node = lay.LayerPropertiesNode()
            node.source = f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}@1"
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = dither
            view.insert_layer(view.end_layers(), node)
for index, (_, colour) in enumerate(bands):
    if index == 0:
        continue
    node = lay.LayerPropertiesNode()
    node.source = f"{1000 + index}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 2
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("min-inst-label-size", "100000")
view.zoom_fit()
view.save_image(image, 1000, 530)
print("tiles at 50-70, 70-85, 85-100, over 100 %:", *counts[1:])
