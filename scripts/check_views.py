#!/usr/bin/env python3
"""Check the hand-off views of a block and print their pins and port timing."""

import argparse
import mmap
import os
import re
import sys


class ViewError(Exception):
    pass


def read_text(path):
    with open(path, encoding="utf-8", errors="strict") as file:
        return file.read()


# LEF

def parse_lef(path, top):
    """Pins, size and blocked layers of one macro, failing on any statement
    that an abstract of this kind does not hold."""
    lines = read_text(path).splitlines()
    macro = None
    pins = {}
    blocked = set()
    size = None
    origin = (0.0, 0.0)
    state = ["file"]
    pin = None
    layer = None
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        where = state[-1]

        def fail(reason="unparsed line"):
            raise ViewError(f"{path}:{number}: {reason}: {raw.strip()}")

        if where == "file":
            if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                continue
            if words == ["UNITS"]:
                state.append("units")
            elif words[0] == "MACRO" and len(words) == 2:
                if macro is not None:
                    fail("second macro")
                macro = words[1]
                state.append("macro")
            elif words == ["END", "LIBRARY"]:
                state.append("done")
            else:
                fail()
        elif where == "units":
            if words == ["END", "UNITS"]:
                state.pop()
            elif words[:2] != ["DATABASE", "MICRONS"]:
                fail()
        elif where == "macro":
            if words[0] in ("FOREIGN", "CLASS", "SYMMETRY", "SITE"):
                continue
            if words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN" and len(words) == 3:
                origin = (float(words[1]), float(words[2]))
            elif words[0] == "PIN" and len(words) == 2:
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                if pin["name"] in pins:
                    fail("pin listed twice")
                pins[pin["name"]] = pin
                state.append("pin")
            elif words == ["OBS"]:
                state.append("obs")
            elif words == ["END", macro]:
                state.pop()
            else:
                fail()
        elif where == "pin":
            if words[0] == "DIRECTION" and len(words) in (2, 3):
                pin["direction"] = words[1].lower()
            elif words[0] == "USE" and len(words) == 2:
                pin["use"] = words[1]
            elif words[0] == "SHAPE" or words[0].startswith("ANTENNA"):
                continue
            elif words == ["PORT"]:
                state.append("port")
            elif words == ["END", pin["name"]]:
                state.pop()
            else:
                fail()
        elif where in ("port", "obs"):
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
                if where == "obs":
                    blocked.add(layer)
            elif words[0] == "RECT" and len(words) == 5 and layer is not None:
                if where == "port":
                    pin["shapes"].append((layer, tuple(float(value) for value in words[1:])))
            elif words == ["END"]:
                state.pop()
                layer = None
            else:
                fail()
        elif where == "done":
            fail("text after END LIBRARY")
    if macro != top:
        raise ViewError(f"{path}: macro is {macro}, not {top}")
    if state != ["file", "done"]:
        raise ViewError(f"{path}: ends inside {state[-1]}")
    if size is None:
        raise ViewError(f"{path}: no SIZE")
    for pin in pins.values():
        if pin["direction"] is None:
            raise ViewError(f"{path}: pin {pin['name']} has no direction")
        if not pin["shapes"]:
            raise ViewError(f"{path}: pin {pin['name']} has no shape")
    return {"pins": pins, "size": size, "origin": origin, "blocked": blocked}


def pin_edges(lef):
    """Count of signal pin shapes by die edge and layer."""
    width, height = lef["size"]
    left, bottom = (-value for value in lef["origin"])
    counts = {}
    off_edge = []
    for pin in lef["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, (x1, y1, x2, y2) in pin["shapes"]:
            touching = []
            if abs(x1 - left) < 1e-6:
                touching.append("left")
            if abs(x2 - (left + width)) < 1e-6:
                touching.append("right")
            if abs(y1 - bottom) < 1e-6:
                touching.append("bottom")
            if abs(y2 - (bottom + height)) < 1e-6:
                touching.append("top")
            if len(touching) != 1:
                off_edge.append(pin["name"])
                continue
            key = (touching[0], layer)
            counts[key] = counts.get(key, 0) + 1
    return counts, off_edge


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def liberty_tokens(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise ViewError(f"{path}:{line}: unreadable text {text[position:position + 20]!r}")
        token = match.group(0)
        if not token.isspace():
            tokens.append((token, line))
        line += token.count("\n")
        position = match.end()
    return tokens


def parse_liberty(path):
    """The Liberty file as nested groups: (kind, args, attributes, groups)."""
    tokens = liberty_tokens(path)
    index = 0

    def peek(offset=0):
        if index + offset < len(tokens):
            return tokens[index + offset][0]
        return None

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise ViewError(f"{path}: ends early")
        token, line = tokens[index]
        if expected is not None and token != expected:
            raise ViewError(f"{path}:{line}: expected {expected!r}, found {token!r}")
        index += 1
        return token

    def line():
        return tokens[min(index, len(tokens) - 1)][1]

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    def statements(group):
        while peek() is not None and peek() != "}":
            name = take()
            if peek() == ":":
                take(":")
                value = []
                while peek() not in (";", None, "}"):
                    if tokens[index][1] != tokens[index - 1][1] and value:
                        raise ViewError(f"{path}:{tokens[index - 1][1]}: attribute {name} has no semicolon")
                    value.append(unquote(take()))
                if not value:
                    raise ViewError(f"{path}:{line()}: attribute {name} has no value")
                take(";")
                group["attributes"].setdefault(name, " ".join(value))
            elif peek() == "(":
                take("(")
                args = []
                while peek() != ")":
                    token = take()
                    if token != ",":
                        args.append(unquote(token))
                take(")")
                if peek() == "{":
                    take("{")
                    child = {"kind": name, "args": args, "attributes": {}, "groups": []}
                    statements(child)
                    take("}")
                    group["groups"].append(child)
                else:
                    take(";")
                    group["attributes"].setdefault(name, args)
            else:
                raise ViewError(f"{path}:{line()}: unparsed statement at {name!r}")

    root = {"kind": "file", "args": [], "attributes": {}, "groups": []}
    statements(root)
    if peek() is not None:
        raise ViewError(f"{path}:{line()}: unmatched '}}'")
    libraries = [group for group in root["groups"] if group["kind"] == "library"]
    if len(libraries) != 1 or len(root["groups"]) != 1 or root["attributes"]:
        raise ViewError(f"{path}: expected one library group")
    return libraries[0]


def bit_names(name, width_from, width_to):
    step = 1 if width_to >= width_from else -1
    return [f"{name}[{bit}]" for bit in range(width_from, width_to + step, step)]


def liberty_cell(path, top):
    library = parse_liberty(path)
    unit = library["attributes"].get("time_unit", "1ns").replace('"', "")
    scale = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0}.get(unit)
    if scale is None:
        raise ViewError(f"{path}: time unit {unit} not known")
    types = {}
    for group in library["groups"]:
        if group["kind"] == "type":
            attributes = group["attributes"]
            types[group["args"][0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if [cell["args"] for cell in cells] != [[top]]:
        raise ViewError(f"{path}: cells {[cell['args'] for cell in cells]}, expected only {top}")
    cell = cells[0]
    pins = {}
    supplies = {}
    arcs = {}

    def add_pin(name, group, direction):
        if name in pins:
            raise ViewError(f"{path}: pin {name} listed twice")
        pins[name] = {"direction": group["attributes"].get("direction", direction),
                      "clock": group["attributes"].get("clock") == "true"}
        arcs[name] = [timing for timing in group["groups"] if timing["kind"] == "timing"]

    for group in cell["groups"]:
        if group["kind"] == "pin":
            add_pin(group["args"][0], group, None)
        elif group["kind"] == "pg_pin":
            supplies[group["args"][0]] = group["attributes"].get("pg_type")
        elif group["kind"] == "bus":
            name = group["args"][0]
            bus_type = group["attributes"].get("bus_type")
            if bus_type not in types:
                raise ViewError(f"{path}: bus {name} has no type")
            bits = bit_names(name, *types[bus_type])
            listed = {}
            for member in group["groups"]:
                if member["kind"] == "pin":
                    if member["args"][0] not in bits:
                        raise ViewError(f"{path}: bus {name} holds pin {member['args'][0]} outside its range")
                    listed[member["args"][0]] = member
            for bit in bits:
                add_pin(bit, listed.get(bit, {"attributes": {}, "groups": []}), group["attributes"].get("direction"))
    for name, pin in pins.items():
        if pin["direction"] not in ("input", "output", "inout"):
            raise ViewError(f"{path}: pin {name} has direction {pin['direction']}")
    return {"pins": pins, "supplies": supplies, "arcs": arcs, "scale": scale,
            "area": cell["attributes"].get("area")}


def table_value(group, load):
    """A timing table at one load, linear between its points."""
    values = [float(value) for value in ",".join(group["attributes"]["values"]).split(",")]
    if "index_1" not in group["attributes"]:
        if len(values) != 1:
            raise ViewError(f"table {group['kind']} has {len(values)} values and no index")
        return values[0]
    index = [float(value) for value in ",".join(group["attributes"]["index_1"]).split(",")]
    if len(index) != len(values):
        raise ViewError(f"table {group['kind']} has {len(index)} points and {len(values)} values")
    for position in range(len(index) - 1):
        if load <= index[position + 1] or position == len(index) - 2:
            low, high = index[position], index[position + 1]
            share = (load - low) / (high - low)
            return values[position] + share * (values[position + 1] - values[position])
    return values[0]


# Verilog

def verilog_ports(path, top):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(", text)
    if not match:
        raise ViewError(f"{path}: no module {top}")
    header_end = text.find(");", match.end())
    names = [name.strip() for name in text[match.end():header_end].split(",")]
    names = [name[1:] if name.startswith("\\") else name for name in names if name]
    if any(re.search(r"\s", name) or name in ("input", "output", "inout") for name in names):
        raise ViewError(f"{path}: the port list of {top} is not a plain name list")
    ports = {}
    position = header_end + 2
    while True:
        end = text.find(";", position)
        if end < 0:
            raise ViewError(f"{path}: module {top} has no end")
        statement = text[position:end].strip()
        keyword = statement.split(None, 1)[0] if statement else ""
        if keyword not in ("input", "output", "inout"):
            break
        declaration = re.fullmatch(r"(input|output|inout)\s*(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)", statement, re.S)
        if not declaration:
            raise ViewError(f"{path}: unparsed declaration '{statement}'")
        direction, vector, msb, lsb, rest = declaration.groups()
        for name in (part.strip() for part in rest.split(",")):
            name = name[1:] if name.startswith("\\") else name
            if name not in names:
                raise ViewError(f"{path}: {name} is declared but not in the port list")
            if vector:
                for bit in bit_names(name, int(msb), int(lsb)):
                    ports[bit] = direction
            else:
                ports[name] = direction
        position = end + 1
    declared = {re.sub(r"\[\d+\]$", "", name) for name in ports} | set(ports)
    missing = [name for name in names if name not in declared]
    if missing:
        raise ViewError(f"{path}: ports without a direction: {' '.join(missing[:5])}")
    return ports


# Other views

def check_gds(path, top):
    with open(path, "rb") as file, mmap.mmap(file.fileno(), 0, access=mmap.ACCESS_READ) as data:
        if data[2:4] != b"\x00\x02":
            raise ViewError(f"{path}: no GDS header record")
        end = data.rfind(b"\x00\x04\x04\x00")
        if end < 0 or data[end + 4:].strip(b"\x00"):
            raise ViewError(f"{path}: does not end with ENDLIB")
        name = top.encode()
        if len(name) % 2:
            name += b"\x00"
        record = (len(name) + 4).to_bytes(2, "big") + b"\x06\x06" + name
        if data.find(record) < 0:
            raise ViewError(f"{path}: no structure {top}")


def spef_ports(path, top):
    """Ports and directions from the SPEF header, through its name map."""
    directions = {"I": "input", "O": "output", "B": "inout"}
    names = {}
    ports = {}
    section = None
    design = None
    with open(path, encoding="utf-8") as file:
        first = file.readline()
        if not first.startswith("*SPEF"):
            raise ViewError(f"{path}: does not begin with *SPEF")
        for number, raw in enumerate(file, 2):
            line = raw.strip()
            if line.startswith("*D_NET"):
                break
            if not line or line.startswith("//"):
                continue
            words = line.split()
            if words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif words[0] in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = words[0]
            elif section == "*NAME_MAP" and len(words) == 2 and words[0].startswith("*"):
                names[words[0]] = words[1]
            elif section == "*PORTS" and len(words) >= 2 and words[1] in directions:
                ports[names.get(words[0], words[0]).replace("\\", "")] = directions[words[1]]
            elif words[0].startswith("*") and section not in ("*NAME_MAP", "*PORTS"):
                continue
            elif section in ("*POWER_NETS", "*GROUND_NETS"):
                continue
            else:
                raise ViewError(f"{path}:{number}: unparsed header line: {line}")
    if design != top:
        raise ViewError(f"{path}: *DESIGN is {design}, not {top}")
    if not ports:
        raise ViewError(f"{path}: no *PORTS section")
    return ports


def check_sdc(path, top):
    text = read_text(path)
    if not re.search(r"^current_design\s+" + re.escape(top) + r"\s*$", text, re.M):
        raise ViewError(f"{path}: no current_design {top}")
    if not re.search(r"^create_clock\b", text, re.M):
        raise ViewError(f"{path}: no clock")
    if re.search(r"^\s*source\s|at_mean_arrival|clock_arrival", text, re.M):
        raise ViewError(f"{path}: calls the arrival helper or sources a file")


# Port timing

GROUPS = [
    ("tx", r"tx_(data|trigger)"),
    ("orx", r"orx_data"),
    ("stream", r"m_axis_"),
    ("axil", r"(s_axil_|irq$)"),
    ("reset", r".*_rst_n$"),
    ("scan", r"scan_(in|out)\["),
    ("occ", r"occ_"),
    ("test", r"(test_mode|scan_en)$"),
]


def port_group(name):
    for label, pattern in GROUPS:
        if re.match(pattern, name):
            return label
    return "other"


def timing_summary(corner, cell, load):
    """Worst setup and hold and the clock-to-output range by port group."""
    scale = cell["scale"]
    groups = {}
    for name, pin in sorted(cell["pins"].items()):
        key = (name if pin["clock"] else port_group(name), pin["direction"])
        entry = groups.setdefault(key, {"pins": 0, "bare": 0, "setup": None, "hold": None, "late": None, "early": None})
        entry["pins"] += 1
        if not cell["arcs"][name] and not pin["clock"]:
            entry["bare"] += 1
        for timing in cell["arcs"][name]:
            kind = timing["attributes"].get("timing_type", "combinational")
            related = timing["attributes"].get("related_pin", "")
            tables = {group["kind"]: group for group in timing["groups"]}
            if kind.startswith(("setup", "hold")):
                field = "setup" if kind.startswith("setup") else "hold"
                for table in ("rise_constraint", "fall_constraint"):
                    if table in tables:
                        value = table_value(tables[table], 0.0) * scale
                        if entry[field] is None or value > entry[field][0]:
                            entry[field] = (value, f"{name} to {related}")
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                side = "early" if kind.startswith("min") else "late"
                value = table_value(tables["cell_rise"], 0.0) * scale
                entry[side] = (value, name)
                entry["tree"] = True
            elif kind in ("rising_edge", "falling_edge"):
                for table in ("cell_rise", "cell_fall"):
                    if table in tables:
                        value = table_value(tables[table], load) * scale
                        if entry["late"] is None or value > entry["late"][0]:
                            entry["late"] = (value, f"{related} to {name}")
                        if entry["early"] is None or value < entry["early"][0]:
                            entry["early"] = (value, f"{related} to {name}")
    lines = []
    for (label, direction), entry in sorted(groups.items()):
        parts = [f"INFO: {corner} {label:9s} {direction:6s} {entry['pins']:4d} pins"]
        for field, title in (("setup", "setup"), ("hold", "hold")):
            if entry[field]:
                parts.append(f"{title} {entry[field][0]:8.1f} ps ({entry[field][1]})")
        if entry["late"] and entry.get("tree"):
            parts.append(f"insertion {entry['early'][0]:.1f} to {entry['late'][0]:.1f} ps")
        elif entry["late"]:
            parts.append(f"clock to output at {load:g} fF {entry['early'][0]:.1f} to {entry['late'][0]:.1f} ps "
                         f"(latest {entry['late'][1]})")
        if entry["bare"]:
            parts.append(f"{entry['bare']} without arcs")
        lines.append(", ".join(parts))
    return lines


def compare(reference_label, reference, other_label, other, failures):
    label = f"{other_label} against {reference_label}"
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    turned = sorted(name for name in set(reference) & set(other) if reference[name] != other[name])
    if missing:
        failures.append(f"{label}: {len(missing)} pins missing ({' '.join(missing[:8])})")
    if extra:
        failures.append(f"{label}: {len(extra)} extra pins ({' '.join(extra[:8])})")
    if turned:
        failures.append(f"{label}: {len(turned)} pins with another direction ("
                        + ", ".join(f"{name} {other[name]}, {reference[name]} in the {reference_label}"
                                    for name in turned[:8]) + ")")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", help="views folder")
    parser.add_argument("--top", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--load", type=float, default=5.0, help="output load in fF for the clock-to-output figures")
    args = parser.parse_args()

    top = args.top
    folder = args.views
    files = {
        "gds": f"{top}.gds", "lef": f"{top}.lef", "netlist": f"{top}.v", "spef": f"{top}.spef",
        **{f"liberty {corner}": f"{top}_{corner}.lib" for corner in args.corners},
        **{f"sdc {mode}": f"{top}_{mode}.sdc" for mode in args.modes},
        **{f"source sdc {mode}": os.path.join("constraints", f"{mode}.sdc") for mode in args.modes},
    }
    failures = []
    for label, name in files.items():
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            failures.append(f"{label}: {path} is missing")
        elif os.path.getsize(path) == 0:
            failures.append(f"{label}: {path} is empty")
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        return 1

    def path(label):
        return os.path.join(folder, files[label])

    def attempt(label, function, *arguments):
        try:
            return function(*arguments)
        except (ViewError, OSError, UnicodeDecodeError, ValueError, KeyError, IndexError) as error:
            failures.append(f"{label}: {error}")
            return None

    attempt("gds", check_gds, path("gds"), top)
    spef = attempt("spef", spef_ports, path("spef"), top)
    for mode in args.modes:
        attempt(f"sdc {mode}", check_sdc, path(f"sdc {mode}"), top)
    lef = attempt("lef", parse_lef, path("lef"), top)
    netlist = attempt("netlist", verilog_ports, path("netlist"), top)
    models = {corner: attempt(f"liberty {corner}", liberty_cell, path(f"liberty {corner}"), top)
              for corner in args.corners}

    info = []
    if lef:
        signals = {name: pin["direction"] for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        supplies = {name: pin["use"] for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
        if not supplies:
            failures.append("lef: no supply pins")
        counts, off_edge = pin_edges(lef)
        if off_edge:
            failures.append(f"lef: {len(off_edge)} pins off the die edge ({' '.join(off_edge[:8])})")
        width, height = lef["size"]
        info.append(f"INFO: lef size {width:g} x {height:g} um, {len(signals)} signal pins, "
                    f"supplies {' '.join(f'{name} {use}' for name, use in sorted(supplies.items()))}, "
                    f"blocked {' '.join(sorted(lef['blocked']))}")
        for (edge, layer), count in sorted(counts.items()):
            info.append(f"INFO: lef pins {edge:6s} {layer} {count:4d}")
        if netlist:
            compare("netlist", netlist, "lef", signals, failures)
            stray = sorted(set(netlist) & set(supplies))
            if stray:
                failures.append(f"netlist: supply pins among the ports ({' '.join(stray)})")
        for corner, cell in models.items():
            if not cell:
                continue
            compare("lef", signals, f"liberty {corner}", {name: pin["direction"] for name, pin in cell["pins"].items()},
                    failures)
            kinds = {"POWER": "primary_power", "GROUND": "primary_ground"}
            wanted = {name: kinds[use] for name, use in supplies.items()}
            if cell["supplies"] != wanted:
                failures.append(f"liberty {corner}: supply pins {cell['supplies']}, the lef has {wanted}")
    if netlist and spef:
        compare("netlist", netlist, "spef", spef, failures)
    if netlist:
        info.append(f"INFO: netlist {len(netlist)} ports")
    for corner, cell in models.items():
        if cell and lef:
            width, height = lef["size"]
            if abs(float(cell["area"] or 0) - width * height) > 0.01 * width * height:
                failures.append(f"liberty {corner}: area {cell['area']} is not the footprint {width * height:.3f}")
        if cell:
            clocks = sorted(name for name, pin in cell["pins"].items() if pin["clock"])
            info.append(f"INFO: liberty {corner} {len(cell['pins'])} pins, area {cell['area']}, clocks {' '.join(clocks)}")
            summary = attempt(f"liberty {corner}", timing_summary, corner, cell, args.load)
            info.extend(summary or [])

    for line in info:
        print(line)
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print(f"check_views: {len(files)} views of {top} present, pins agree in the LEF, the netlist, the SPEF and "
          f"{len(args.corners)} Liberty models")
    return 0


if __name__ == "__main__":
    sys.exit(main())
