#!/usr/bin/env python3
# Qeshm-UBD layout picture
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) < 4:
    sys.exit("usage: layout_image.py DEF PNG LEF...")
def_path, png_path, lef_paths = sys.argv[1], sys.argv[2], sys.argv[3:]

# Read the placed design with the kit's abstracts
print(f"layout_image: reading {def_path}")
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
view = lay.LayoutView()
view.load_layout(def_path, options, True)
view.add_missing_layers()
view.max_hier()

# Colour the outline, macros, cells, soft blockages and pins
styles = {
    "OUTLINE": (0x000000, 1),
    "M4.OBS": (0x7a7a7a, 3),
    "M1.PIN": (0x2e8b57, 1),
    "PLACEMENT_BLK": (0xffb000, 2),
    "M4.PIN": (0xd02020, 3),
    "M5.PIN": (0xd02020, 3),
    "M6.PIN": (0xd02020, 3),
}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current().dup()
    name = node.source.split()[0]
    node.visible = name in styles
    if name in styles:
        colour, width = styles[name]
        node.fill_color = colour
        node.frame_color = colour
        node.width = width
        node.dither_pattern = 0 if name in ("M4.OBS", "M1.PIN") else 1
    view.set_layer_properties(iterator, node)
    iterator.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# Write the picture
view.save_image(png_path, 1000, 820)
print(f"layout_image: wrote {png_path}")
