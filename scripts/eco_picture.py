# Picture of ECO nets on the routed die, read from the final DEF and drawn by KLayout without a display
# Usage: eco_picture.py LAYOUT.def NETS.txt PICTURE.png [WIDTH] [--mark INSTANCE,...]
import argparse
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw the wiring of some nets of a routed DEF over the die and its SRAMs.")
parser.add_argument("layout", help="routed DEF")
parser.add_argument("nets", help="text file with one net name a line")
parser.add_argument("png", help="picture to write")
parser.add_argument("width", nargs="?", type=int, default=1200, help="picture width in pixels")
parser.add_argument("--mark", default="", help="instances to mark, separated by commas")
arguments = parser.parse_args()

for path in (arguments.layout, arguments.nets):
    if not os.path.isfile(path):
        sys.exit(f"ERROR: {path} not found")


# Strip the DEF escapes (window\[61\]), so the net list and --mark can give plain names
def plain(name):
    return name.replace("\\", "")


nets = [plain(line.strip()) for line in open(arguments.nets) if line.strip()]
if not nets:
    sys.exit(f"ERROR: {arguments.nets} lists no net")
marks = [plain(name) for name in arguments.mark.split(",") if name]

# SRAM sizes from the kit's LEFs
flow_home = os.environ.get("FLOW_HOME") or sys.exit("ERROR: FLOW_HOME is not set")
sizes = {}
for path in glob.glob(os.path.join(flow_home, "platforms", "asap7", "lef", "fakeram*.lef")):
    text = open(path).read()
    for name, x, y in re.findall(r"^MACRO\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        sizes[name] = (float(x), float(y))


def wanted(section, words):
    if section == "COMPONENTS":
        return plain(words[1]) in marks or (len(words) > 2 and words[2] in sizes)
    if section == "NETS":
        return plain(words[1]) in nets
    return True


# Read the DEF line by line and keep only the statements we draw, because the final DEF is over 100 MB.
units, corners = None, None
statements = {"COMPONENTS": {}, "PINS": {}, "NETS": {}}
section, tokens = None, None
with open(arguments.layout) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                corners = list(zip(numbers[0::2], numbers[1::2]))
            elif words[0] in statements:
                section = words[0]
            continue
        if words[0] == "END" and words[1] == section:
            section, tokens = None, None
        elif words[0] == "-":
            tokens = [] if wanted(section, words) else None
            if tokens is not None:
                statements[section][plain(words[1])] = tokens
        if tokens is not None:
            tokens.extend(words)

if corners is None:
    sys.exit(f"ERROR: {arguments.layout} has no DIEAREA")
if units is None:
    sys.exit(f"ERROR: {arguments.layout} has no UNITS DISTANCE MICRONS")


def placement(tokens):
    for keyword in ("PLACED", "FIXED", "COVER"):
        if keyword in tokens:
            index = tokens.index(keyword)
            return int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
    return None


# Wires and vias of a net
routing = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


def wiring(tokens):
    lines, vias = [], []
    previous = None
    index = next((index for index in range(len(tokens) - 1) if tokens[index] == "+" and tokens[index + 1] in routing), len(tokens))
    while index < len(tokens):
        token = tokens[index]
        if token in routing or token == "NEW":
            previous = None
            index += 2
        elif token == "(":
            x, y = tokens[index + 1], tokens[index + 2]
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            if previous is not None:
                lines.append((previous, point))
            previous = point
            index = tokens.index(")", index) + 1
        elif token == "RECT":
            index = tokens.index(")", index) + 1
        elif token in ("MASK", "TAPERRULE", "STYLE"):
            index += 2
        elif token == "TAPER":
            index += 1
        elif token == "+":
            if tokens[index + 1] not in routing:
                break
            index += 1
        elif token == ";":
            break
        else:
            vias.append(previous)
            index += 1
    return lines, vias


routes = {}
for net in nets:
    if net not in statements["NETS"]:
        sys.exit(f"ERROR: net {net} is not in {arguments.layout}")
    routes[net] = wiring(statements["NETS"][net])
    if not routes[net][0] and not routes[net][1]:
        sys.exit(f"ERROR: net {net} has no wiring in {arguments.layout}")
for mark in marks:
    if mark not in statements["COMPONENTS"] or not placement(statements["COMPONENTS"][mark]):
        sys.exit(f"ERROR: instance {mark} is not placed in {arguments.layout}")

# Layout in DEF units
layout = db.Layout()
layout.dbu = 1 / units
top = layout.create_cell("eco")
wire_width = round(0.8 * units)
box_size = round(2.5 * units)


def square(x, y, size):
    return db.Box(x - size // 2, y - size // 2, x + size // 2, y + size // 2)


die = db.Box(*corners[0], *corners[1]) if len(corners) == 2 else db.Polygon([db.Point(*corner) for corner in corners])
top.shapes(layout.layer(1, 0)).insert(die)

srams = 0
for tokens in statements["COMPONENTS"].values():
    if tokens[2] in sizes and placement(tokens):
        x, y, orientation = placement(tokens)
        width, height = (round(size * units) for size in sizes[tokens[2]])
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        top.shapes(layout.layer(2, 0)).insert(db.Box(x, y, x + width, y + height))
        srams += 1

for tokens in statements["PINS"].values():
    if "NET" in tokens and plain(tokens[tokens.index("NET") + 1]) in nets and placement(tokens):
        x, y, _ = placement(tokens)
        top.shapes(layout.layer(3, 0)).insert(square(x, y, box_size))

for mark in marks:
    x, y, _ = placement(statements["COMPONENTS"][mark])
    top.shapes(layout.layer(4, 0)).insert(square(x, y, box_size))

for number, net in enumerate(nets):
    shapes = top.shapes(layout.layer(100 + number, 0))
    lines, vias = routes[net]
    for start, end in lines:
        shapes.insert(db.Path([db.Point(*start), db.Point(*end)], wire_width, wire_width // 2, wire_width // 2))
    for x, y in vias:
        shapes.insert(square(x, y, wire_width))

# View, where each layer in the list is drawn over the ones before it
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, True)
view.max_hier()
view.clear_layers()


def show(number, fill, frame, solid=True):
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0 if solid else 1
    view.insert_layer(view.end_layers(), node)


colours = ["#4878d0", "#ee854a", "#6acc64", "#d65f5f", "#956cb4", "#8c613c", "#dc7ec0", "#82c6e2"]
show(1, 0xffffff, 0x000000, solid=False)
show(2, 0xc8c8c8, 0x808080)
show(4, 0x000000, 0x000000)
show(3, 0xffd700, 0x000000)
for number, net in enumerate(nets):
    colour = int(colours[number % len(colours)][1:], 16)
    show(100 + number, colour, colour)

# Whole die with a small margin, so the edge pins stay inside the picture
box = top.bbox().enlarged(round(0.02 * die.bbox().width()))
height = int(arguments.width * box.height() / box.width())
view.zoom_box(box.to_dtype(layout.dbu))
view.save_image(arguments.png, arguments.width, height)

print(f"wrote {arguments.png}, {arguments.width} x {height}, {srams} SRAMs, {len(marks)} marks")
for number, net in enumerate(nets):
    lines, vias = routes[net]
    print(f"  {net:<16} {colours[number % len(colours)]}  {len(lines)} wires, {len(vias)} vias")
