# Picture of the routed layout from the GDS, run as: $PYTHON_EXE scripts/gds_picture.py GDS PNG
# Metal layers M2 to M9 are drawn over the cell outlines; the memories are empty cells
# of the stream, so they show as their outline only.
import sys

import klayout.db as db
import klayout.lay as lay

gds_path, picture_path = sys.argv[1:3]
metals = {"M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
colours = {"M2": 0x3060ff, "M3": 0x20a040, "M4": 0xd03030, "M5": 0xe0a000,
           "M6": 0x9040c0, "M7": 0x00a0a0, "M8": 0x606060, "M9": 0x202020}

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
    node.dither_pattern = 1 if name in ("M8", "M9") else 0
    node.transparent = True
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
