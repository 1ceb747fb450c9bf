# Picture of a final GDS for the README, drawn by KLayout without a display
# Usage: gds_picture.py LAYOUT.gds PICTURE.png [WIDTH]
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
box = top.dbbox()
if box.empty():
    sys.exit(f"ERROR: {gds} has an empty top cell")
height = int(width * box.height() / box.width())

# The kit's SRAMs have no layout, so each gets its outline from its LEF.
sizes = {}
for path in glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef", "fakeram*.lef")):
    text = open(path).read()
    for name, x, y in re.findall(r"^MACRO\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        sizes[name] = (float(x), float(y))
outline = layout.layer(1000, 0)
for cell in layout.each_cell():
    if cell.is_empty() and cell.name in sizes:
        x, y = sizes[cell.name]
        cell.shapes(outline).insert(db.DBox(0, 0, x, y))
        cell.ghost_cell = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
cell_view = view.cellview(view.show_layout(layout, True))
view.max_hier()

# Routing layers from M3 up, each in its own colour, and the SRAM outlines.
# M1 and M2 carry the rails in every row and would hide the rest.
colours = {30: "#6acc64", 40: "#d65f5f", 50: "#4878d0", 60: "#ee854a", 70: "#956cb4"}
layers = {(info.layer, info.datatype): index for index, info in ((i, layout.get_info(i)) for i in layout.layer_indexes())}
view.clear_layers()
shown = 0
for number, colour in colours.items():
    if (number, 0) not in layers:
        continue
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)
    shown += 1
boundary = lay.LayerPropertiesNode()
boundary.source = "1000/0@1"
boundary.frame_color = 0x000000
boundary.fill_color = 0xc8c8c8
boundary.dither_pattern = 0
view.insert_layer(view.end_layers(), boundary)
if shown == 0:
    sys.exit(f"ERROR: {gds} holds none of the routing layers")

view.zoom_box(box)
view.save_image(png, width, height)
print(f"wrote {png}, {width} x {height}, {shown} routing layers")
