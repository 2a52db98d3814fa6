# Picture of the routed layout from the GDS, run as: $PYTHON_EXE scripts/gds_picture.py GDS PNG
# signal layers only, the upper drawn last; the memories are empty cells of the stream,
# so they show as their outline
import sys

import klayout.db as db
import klayout.lay as lay

gds_path, picture_path = sys.argv[1:3]
metals = {"M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
colours = {"M2": 0x9ab8ff, "M3": 0x8fd19e, "M4": 0xff8080, "M5": 0xffd060,
           "M6": 0xc090f0, "M7": 0x40c8c8}

layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()
found = [layer.layer for layer in layout.layer_infos()]
missing = [name for name, number in metals.items() if number not in found]
if missing:
    sys.exit(f"FAIL  {gds_path} has no shapes on {', '.join(missing)}")

view = lay.LayoutView()
view.load_layout(gds_path, False)
view.max_hier()
view.clear_layers()
for name, number in metals.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.name = name
    node.fill_color = colours[name]
    node.frame_color = colours[name]
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
box = top.dbbox()
width = 1600
height = int(width * box.height() / box.width()) + 1
view.save_image(picture_path, width, height)
print(f"{picture_path}: {width} x {height} px of {box.width():.2f} x {box.height():.2f} um, layers {', '.join(metals)}")
