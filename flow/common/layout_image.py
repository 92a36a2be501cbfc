import sys

import klayout.db as db
import klayout.lay as lay

def_file, image, *lefs = sys.argv[1:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
view = lay.LayoutView()
view.load_layout(def_file, options, False)
view.max_hier()
layout = view.cellview(0).layout()

# Cell outlines, the M4 supply bars and pins of the RAMs, and the M5 and M6 straps. Rails, cuts
# and labels are left out, since at full size they hide the cells.
colours = {
    "OUTLINE": 0x3050a0, "M4.OBS": 0xf0c060, "M4.PIN": 0xd08000, "M5": 0xc040c0, "M6": 0x00a0a0,
}
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name not in colours:
        continue
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = colours[info.name]
    node.frame_color = colours[info.name]
    node.dither_pattern = 1 if info.name == "OUTLINE" else 9
    node.width = 1
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("min-inst-label-size", "100000")
view.zoom_fit()
view.save_image(image, 1400, 740)
