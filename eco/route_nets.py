# Routes the nets named in a list and nothing else, in a scratch session.
#
# The detailed router reroutes every net of a routed block from its guides,
# so every other net is held as special wiring (its wires, vias and patches
# copied to special boxes), which the router only avoids. The scratch
# database is read from DEF, since the router stops on a held net read from
# the .odb. The nets' new wiring is written to a DEF of its own, to be
# spliced into the patched DEF. The router does not check every rule against
# special wiring, so eco/check_nets.py checks the spliced layout, and each of
# its markers in ECO_BLOCKAGES becomes a routing blockage on its layer, a
# little wider than the marker, for the next round.
# Usage: openroad -python -exit eco/route_nets.py, with ECO_DEF, ECO_NETS,
#        ECO_ROUTED_DEF, ECO_REPORT, ECO_BLOCKAGES (a file, maybe empty) and
#        the Makefile's LEF variables set

import os
import sys

import odb
from openroad import Design, Tech

BLOCKAGE_MARGIN_UM = 0.1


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

with open(env["ECO_NETS"]) as file:
    names = file.read().split()
routed = []
for name in names:
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name}")
    if net.getWire() is not None:
        fail(f"net {name} is still routed")
    routed.append(net)

# Hold every other net
held = 0
shapes = 0
for net in block.getNets():
    if net.getName() in names or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia()
                if via is not None:
                    origin = via.getBBox()
                else:
                    via = box.getVia()
                    origin = via.getBBox()
                x = box.xMin() - origin.xMin()
                y = box.yMin() - origin.yMin()
                odb.dbSBox_create(swire, via, x, y, "NONE")
            else:
                odb.dbSBox_create(swire, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
            shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print(f"held nets: {held}, shapes: {shapes}")

# Blockages where an earlier round broke a rule against a held net
units = block.getDbUnitsPerMicron()
margin = BLOCKAGE_MARGIN_UM * units
blockages = 0
with open(env["ECO_BLOCKAGES"]) as file:
    for line in file:
        fields = line.split()
        if not fields:
            continue
        if len(fields) < 5:
            fail(f"unparsed blockage: {line.strip()}")
        layer = block.getTech().findLayer(fields[0])
        if layer is None:
            fail(f"no layer {fields[0]} for blockage: {line.strip()}")
        x0, y0, x1, y1 = (float(value) * units for value in fields[1:5])
        odb.dbObstruction_create(block, layer, int(x0 - margin), int(y0 - margin), int(x1 + margin), int(y1 + margin))
        blockages += 1
print(f"blockages: {blockages}")

# Route the listed nets
threads = env.get("THREADS", "4")
adjustments = env.get("ECO_LAYER_ADJUSTMENTS", "").split()
script = [
    f"set_thread_count {threads}",
    f"source {env['FLOW_HOME']}/platforms/asap7/setRC.tcl",
    f"set_routing_layers -signal {env['ECO_LAYERS']}",
]
for layer, adjustment in zip(adjustments[::2], adjustments[1::2]):
    script.append(f"set_global_routing_layer_adjustment {layer} {adjustment}")
script += [
    "global_route -verbose",
    f"detailed_route -output_drc {env['ECO_REPORT']} -droute_end_iter 64 -verbose 1",
]
for command in script:
    design.evalTclString(command)

for net in routed:
    if net.getWire() is None:
        fail(f"net {net.getName()} was not routed")
with open(env["ECO_REPORT"]) as file:
    violations = sum(1 for line in file if line.strip().startswith("violation type:"))
if violations:
    fail(f"{violations} router violations")
design.evalTclString(f"write_def {env['ECO_ROUTED_DEF']}")
print(f"routed nets: {' '.join(names)}, router violations: 0")
