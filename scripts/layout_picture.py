"""Layout picture for the README: macros, and standard-cell density in 4 um tiles."""
import sys

import klayout.db as db
import klayout.lay as lay

dump_file, png_file = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("heron_orx")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
sparse_layer = layout.layer(3, 0)
dense_layer = layout.layer(4, 0)


def box(x0, y0, x1, y1):
    return db.DBox(float(x0), float(y0), float(x1), float(y1))


counts = {"die": 0, "macro": 0, "tile": 0}
with open(dump_file) as lines:
    for line in lines:
        words = line.split()
        kind = words[0]
        if kind == "die":
            top.shapes(die_layer).insert(box(*words[1:5]))
        elif kind == "macro":
            top.shapes(macro_layer).insert(box(*words[1:5]))
        elif kind == "tile":
            size, column, row, density = float(words[1]), int(words[2]), int(words[3]), float(words[4])
            layer = dense_layer if density > 0.6 else sparse_layer
            top.shapes(layer).insert(db.DBox(column * size, row * size, (column + 1) * size, (row + 1) * size))
        else:
            sys.exit(f"unparsed line: {line.strip()}")
        counts[kind] += 1
if counts["die"] != 1 or counts["macro"] != 17 or counts["tile"] == 0:
    sys.exit(f"dump holds {counts}, expected one die, 17 macros and some tiles")

view = lay.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
styles = {(1, 0): (0x000000, 0xffffff, 1), (2, 0): (0xc05020, 0xe08040, 0),
          (3, 0): (0x80a0d0, 0xb8c8e8, 0), (4, 0): (0x3060b0, 0x4070c0, 0)}
for (number, datatype), (frame, fill, dither) in styles.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/{datatype}@1"
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 900, 620)
print(f"wrote {png_file}: {counts['macro']} macros, {counts['tile']} tiles")
