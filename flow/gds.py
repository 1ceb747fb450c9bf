# Stream the final DEF to GDS with the kit's cell layouts, in KLayout
import os
import re
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
design = os.environ["TOP"]
build = os.environ["OUT_DIR"]
lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL")]

# The technology's LEF paths count from the DEF's folder, so they are given
# here in full.
tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(os.path.join(build, "6_final.def"), options)
top_index = layout.cell(design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

final = db.Layout()
final.dbu = layout.dbu
top = final.create_cell(design)
top.copy_tree(layout.cell(design))

# The kit's SRAMs have no layout and stay black boxes.
errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not re.match(r"fakeram", cell.name):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

final.write(os.path.join(build, "6_final.gds"))
print(f"wrote {design} with {sum(1 for _ in final.each_cell())} cells")
