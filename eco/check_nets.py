# The router's own rule check around the nets that the ECO routed, on the
# spliced layout, where every net is ordinary wiring again.
#
# eco/route_nets.py holds the other nets as special wiring, and the router
# checks some rules (corner spacing among them) only between ordinary wires,
# so a route can break them against a held net. This check reads the spliced
# DEF, runs the rule check over the ECO nets' area and a margin round it, and
# writes each marker that names an ECO net to ECO_MARKERS (layer, box in
# microns, rule and nets), which the next routing round blocks.
# Usage: openroad -python -exit eco/check_nets.py, with ECO_DEF, ECO_NETS,
#        ECO_MARKERS, ECO_CHECK_REPORT and the Makefile's LEF variables set

import os
import re
import sys

import odb
from openroad import Design, Tech

MARGIN_UM = 1.0
TILE_UM = 5.0


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


env = os.environ
tech = Tech()
tech.readLef(env["TECH_LEF"])
for lef in env["CELL_LEFS"].split() + env["MACRO_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(env["ECO_DEF"])
block = design.getBlock()
units = block.getDbUnitsPerMicron()
if block.getGCellGrid() is None:
    fail("the DEF has no gcell grid")

with open(env["ECO_NETS"]) as file:
    names = file.read().split()
if not names:
    fail(f"no nets in {env['ECO_NETS']}")

# The area: 5 um tiles that hold a wire shape of an ECO nets or lie within
# the margin of one, taken a column at a time, run by run, with the margin
# again round each run so that neighbouring runs overlap. The check's time
# and memory grow with its area, so the nets' bounding box (48 by 140 um)
# would take 17 GB.
margin = int(MARGIN_UM * units)
tile = int(TILE_UM * units)
tiles = set()
for name in names:
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name}")
    wire = net.getWire()
    if wire is None:
        fail(f"net {name} has no wiring")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    count = 0
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            for i in range((box.xMin() - margin) // tile, (box.xMax() + margin) // tile + 1):
                for j in range((box.yMin() - margin) // tile, (box.yMax() + margin) // tile + 1):
                    tiles.add((i, j))
            count += 1
    if count == 0:
        fail(f"net {name} has no wire shapes")
areas = []
for i in sorted({i for i, _ in tiles}):
    rows = sorted(j for column, j in tiles if column == i)
    start = rows[0]
    for previous, row in zip(rows, rows[1:] + [None]):
        if row != previous + 1:
            areas.append([i * tile - margin, start * tile - margin, (i + 1) * tile + margin, (previous + 1) * tile + margin])
            start = row
die = block.getDieArea()
areas = [[max(x0, die.xMin()), max(y0, die.yMin()), min(x1, die.xMax()), min(y1, die.yMax())] for x0, y0, x1, y1 in areas]
print(f"checked areas: {len(areas)}, {sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in areas) / units ** 2:.0f} um2")

report = env["ECO_CHECK_REPORT"]
lines = []
for index, area in enumerate(areas):
    part = f"{report}.{index}"
    if os.path.exists(part):
        os.remove(part)
    design.evalTclString(f"drt::check_drc -box {{{' '.join(str(value) for value in area)}}} -output_file {part}")
    if not os.path.exists(part):
        fail(f"the rule check wrote no report for area {index}")
    with open(part) as file:
        lines += [line.strip() for line in file if line.strip()]
    os.remove(part)
with open(report, "w") as file:
    file.write("\n".join(lines) + "\n")

# Each marker is three lines: its rule, its sources and its box
with open(report) as file:
    lines = [line.strip() for line in file if line.strip()]
if len(lines) % 3:
    fail(f"{report} has {len(lines)} lines, not three a marker")
box_pattern = re.compile(r"^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$")
markers = []
for index in range(0, len(lines), 3):
    rule_line, source_line, box_line = lines[index:index + 3]
    if not rule_line.startswith("violation type: "):
        fail(f"unparsed line in {report}: {rule_line}")
    if not source_line.startswith("srcs:"):
        fail(f"unparsed sources in {report}: {source_line}")
    found = box_pattern.match(box_line)
    if found is None:
        fail(f"unparsed box in {report}: {box_line}")
    rule = rule_line[len("violation type: "):].replace(" ", "_")
    nets = [source[len("net:"):] for source in source_line[len("srcs:"):].split() if source.startswith("net:")]
    x0, y0, x1, y1, layer = found.groups()
    marker = f"{layer} {x0} {y0} {x1} {y1} {rule} {','.join(nets)}"
    if any(net in names for net in nets) and marker not in markers:
        markers.append(marker)
with open(env["ECO_MARKERS"], "w") as file:
    for marker in markers:
        file.write(marker + "\n")
        print(f"marker: {marker}")
print(f"rule check: {len(lines) // 3} markers in the areas, {len(markers)} on ECO nets")
