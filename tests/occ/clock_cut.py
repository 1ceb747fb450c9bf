#!/usr/bin/env python3
"""Cut the core and tx clock networks out of a flat netlist, with their SDF, for tests/occ/layout.sh."""

import argparse
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.:=#]|\S")
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")

# Ports that the testbench drives
DRIVEN_PORTS = ["core_clk", "tx_clk", "shift_clk", "test_mode", "scan_en", "occ_core_pulses", "occ_tx_pulses",
                "core_rst_n", "tx_rst_n"]
DOMAINS = {"core_clk": "core", "tx_clk": "tx"}


class CutError(Exception):
    pass


def fail(message):
    raise CutError(message)


# Netlist

class Netlist:
    def __init__(self):
        self.name = ""
        self.ports = {}
        self.wires = {}
        self.instances = {}
        self.order = []
        self.aliases = {}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def identifier(token):
    if token.startswith("\\"):
        body = token[1:]
        return body if SIMPLE.match(body) else token
    if not SIMPLE.match(token):
        fail(f"expected a name, found '{token}'")
    return token


def verilog_name(key):
    return key + " " if key.startswith("\\") else key


class Parser:
    def __init__(self, text):
        self.tokens = TOKEN.findall(strip_comments(text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            fail("netlist ends early")
        if expected is not None and token != expected:
            context = " ".join(self.tokens[max(0, self.position - 6):self.position + 3])
            fail(f"expected '{expected}', found '{token}' near: {context}")
        self.position += 1
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            fail(f"expected a number, found '{token}'")
        return int(token)

    def net(self, netlist):
        token = self.take()
        if "'" in token:
            return token
        name = identifier(token)
        if self.peek() == "[":
            self.take("[")
            index = self.number()
            if self.peek() == ":":
                fail(f"part select of {name} is not supported")
            self.take("]")
            return f"{name}[{index}]"
        if name in netlist.ports and netlist.ports[name][1] is not None:
            fail(f"whole bus {name} used as one bit")
        if name in netlist.wires and netlist.wires[name] is not None:
            fail(f"whole bus {name} used as one bit")
        return name

    def expression(self, netlist):
        if self.peek() == "{":
            self.take("{")
            bits = [self.net(netlist)]
            while self.peek() == ",":
                self.take(",")
                bits.append(self.net(netlist))
            self.take("}")
            return bits
        return self.net(netlist)


def parse_range(parser):
    if parser.peek() != "[":
        return None
    parser.take("[")
    high = parser.number()
    parser.take(":")
    low = parser.number()
    parser.take("]")
    return (high, low)


def read_netlist(path):
    with open(path) as source:
        parser = Parser(source.read())
    netlist = Netlist()
    parser.take("module")
    netlist.name = identifier(parser.take())
    parser.take("(")
    while parser.peek() != ")":
        identifier(parser.take())
        if parser.peek() == ",":
            parser.take(",")
    parser.take(")")
    parser.take(";")
    while True:
        token = parser.take()
        if token == "endmodule":
            break
        if token in ("input", "output", "inout"):
            bits = parse_range(parser)
            while True:
                netlist.ports[identifier(parser.take())] = (token, bits)
                if parser.take() == ";":
                    break
        elif token == "wire":
            bits = parse_range(parser)
            while True:
                netlist.wires[identifier(parser.take())] = bits
                if parser.take() == ";":
                    break
        elif token == "assign":
            left = parser.net(netlist)
            parser.take("=")
            right = parser.net(netlist)
            parser.take(";")
            netlist.aliases[left] = right
        else:
            cell = identifier(token)
            name = identifier(parser.take())
            pins = {}
            parser.take("(")
            while parser.peek() != ")":
                parser.take(".")
                pin = identifier(parser.take())
                parser.take("(")
                if parser.peek() != ")":
                    pins[pin] = parser.expression(netlist)
                parser.take(")")
                if parser.peek() == ",":
                    parser.take(",")
            parser.take(")")
            parser.take(";")
            if name in netlist.instances:
                fail(f"instance {name} appears twice")
            netlist.instances[name] = (cell, pins)
            netlist.order.append(name)
    if parser.peek() is not None:
        fail(f"text after endmodule: '{parser.peek()}'")
    return netlist


def port_bits(netlist, name):
    direction, bits = netlist.ports[name]
    if bits is None:
        return [name]
    high, low = bits
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


# Cell models

def read_models(path):
    with open(path) as source:
        text = strip_comments(source.read())
    models = {}
    for match in re.finditer(r"\bmodule\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)\bendmodule", text, re.S):
        name, body = match.group(1), match.group(3)
        directions = {}
        for declaration in re.finditer(r"\b(input|output)\s+([^;]*);", body):
            for pin in declaration.group(2).split(","):
                directions[pin.strip()] = declaration.group(1)
        models[name] = directions
    if not models:
        fail(f"no cell models in {path}")
    return models


# Connectivity

class Graph:
    def __init__(self, netlist, models):
        self.netlist = netlist
        self.models = models
        self.resolve = {}
        for left, right in netlist.aliases.items():
            self.resolve[left] = right
        self.driver = {}
        self.loads = {}
        self.macro_nets = set()
        for name, (direction, bits) in netlist.ports.items():
            for bit in port_bits(netlist, name):
                if direction == "input":
                    self.set_driver(bit, ("port", bit))
        for name in netlist.order:
            cell, pins = netlist.instances[name]
            directions = models.get(cell)
            for pin, value in pins.items():
                bits = value if isinstance(value, list) else [value]
                for bit in bits:
                    net = self.canonical(bit)
                    if directions is None:
                        self.macro_nets.add(net)
                        continue
                    if pin not in directions:
                        fail(f"{cell} has no pin {pin} (instance {name})")
                    if directions[pin] == "output":
                        self.set_driver(net, (name, pin))
                    else:
                        self.loads.setdefault(net, []).append((name, pin))

    def canonical(self, net):
        seen = set()
        while net in self.resolve:
            if net in seen:
                fail(f"assign loop at {net}")
            seen.add(net)
            net = self.resolve[net]
        return net

    def set_driver(self, net, driver):
        if net in self.driver and self.driver[net] != driver:
            fail(f"net {net} has two drivers, {self.driver[net]} and {driver}")
        self.driver[net] = driver

    def pin_net(self, instance, pin):
        value = self.netlist.instances[instance][1].get(pin)
        if value is None or isinstance(value, list):
            return None
        return self.canonical(value)

    def cell(self, instance):
        return self.netlist.instances[instance][0]


def cell_kind(cell):
    base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
    if re.match(r"(BUFx|HB\d)", base):
        return "buffer"
    if re.match(r"(INVx|CKINVDCx)", base):
        return "inverter"
    if base.startswith("AO22"):
        return "mux"
    if base.startswith("ICG"):
        return "gate"
    if re.match(r"(DFFH|SDFH)", base):
        return "flop"
    if base.startswith("TIE"):
        return "tie"
    return "other"


CLOCK_THROUGH = {"buffer": {"A": "Y"}, "inverter": {"A": "Y"}, "mux": {"A1": "Y", "B1": "Y"}, "gate": {"CLK": "GCLK"}}


def clock_network(graph):
    """Every cell on the clock nets of core and tx, from the ports to the leaves."""
    network = {}
    raw_nets = set()
    gates = {}
    leaves = {}
    for port, domain in DOMAINS.items():
        if port not in graph.netlist.ports:
            fail(f"no port {port}")
        stack = [(port, False)]
        gates[domain] = []
        leaves[domain] = []
        while stack:
            net, gated = stack.pop()
            if not gated:
                raw_nets.add(net)
            for instance, pin in graph.loads.get(net, []):
                cell = graph.cell(instance)
                kind = cell_kind(cell)
                if kind == "flop" and pin == "CLK":
                    if gated:
                        leaves[domain].append(instance)
                    network.setdefault(instance, "raw flop" if not gated else "leaf")
                    continue
                through = CLOCK_THROUGH.get(kind, {})
                if pin not in through:
                    fail(f"the {domain} clock net {net} reaches {cell} pin {pin} ({instance}), "
                         f"which the cut does not handle")
                if instance in network:
                    fail(f"{instance} is reached twice from the clock ports")
                network[instance] = kind
                if kind == "gate":
                    if gated:
                        fail(f"{instance} is a second gate behind the {domain} root gate")
                    gates[domain].append(instance)
                output = graph.pin_net(instance, through[pin])
                if output is not None:
                    stack.append((output, gated or kind == "gate"))
        if len(gates[domain]) != 1:
            fail(f"expected one root gate behind {port}, found {len(gates[domain])}")
    for domain in leaves:
        if not leaves[domain]:
            fail(f"no flop behind the {domain} root gate")
    return network, raw_nets, gates, leaves


def control_cone(graph, network, raw_nets, leaf_set):
    """Logic that drives the control pins of the clock network, back to ports and to flops of other clocks."""
    cut = {}
    boundary = set()
    ports = set()
    stack = []
    for instance, kind in network.items():
        if kind == "leaf" and instance not in leaf_set:
            continue
        cut[instance] = kind
        if kind == "leaf":
            continue
        cell, pins = graph.netlist.instances[instance]
        for pin, direction in graph.models[cell].items():
            if direction == "input" and pin in pins:
                stack.append(graph.pin_net(instance, pin))
    seen = set()
    while stack:
        net = stack.pop()
        if net is None or net in seen or "'" in net:
            continue
        seen.add(net)
        driver = graph.driver.get(net)
        if driver is None:
            if net in graph.macro_nets:
                boundary.add(net)
                continue
            fail(f"net {net} in the cut has no driver")
        instance, pin = driver
        if instance == "port":
            ports.add(pin)
            continue
        cell = graph.cell(instance)
        kind = cell_kind(cell)
        if kind == "flop":
            if graph.pin_net(instance, "CLK") not in raw_nets:
                boundary.add(net)
                continue
            cut.setdefault(instance, "raw flop")
        elif instance in network:
            continue
        else:
            cut.setdefault(instance, "logic" if kind != "tie" else "tie")
        cell, pins = graph.netlist.instances[instance]
        for pin, direction in graph.models[cell].items():
            if direction == "input" and pin in pins:
                stack.append(graph.pin_net(instance, pin))
    for port in ports:
        base = port.split("[")[0]
        if base not in DRIVEN_PORTS:
            fail(f"the cut reaches port {port}, which the testbench does not drive")
    return cut, sorted(boundary), sorted(ports)


# SDF

TRIPLE = r"\(([^()]*)\)"


def parse_triple(text, pick):
    text = text.strip()
    if text == "":
        return None
    values = text.split(":")
    if len(values) == 1:
        values = values * 3
    if len(values) != 3:
        fail(f"bad SDF value ({text})")
    value = values[0] if pick == "min" else values[2]
    if value == "":
        value = values[1]
    return float(value) if value != "" else None


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def sdf_pin(text):
    """Instance and pin of an SDF pin path, or ('port', bit)."""
    match = re.match(r"(.*[^\\])/([^/]+)$", text)
    if match is None:
        return ("port", unescape(text))
    return (unescape(match.group(1)), unescape(match.group(2)))


class Sdf:
    def __init__(self, path, pick):
        self.path = path
        self.pick = pick
        self.header = []
        self.cells = {}
        self.interconnects = {}
        self.iopaths = {}
        self.checks = {}
        self.read()

    def read(self):
        with open(self.path) as source:
            lines = source.read().split("\n")
        index = 0
        count = len(lines)
        while index < count and not lines[index].strip().startswith("(CELL"):
            self.header.append(lines[index])
            index += 1
        if not self.header or not self.header[0].startswith("(DELAYFILE"):
            fail(f"{self.path} is not an SDF file")
        if not any(line.strip() == "(TIMESCALE 1ps)" for line in self.header):
            fail(f"{self.path} has no timescale of 1ps")
        if not any(line.strip() == "(DIVIDER /)" for line in self.header):
            fail(f"{self.path} has no divider /")
        closed = False
        while index < count:
            line = lines[index].strip()
            if line == ")":
                closed = True
                index += 1
                break
            if line != "(CELL":
                fail(f"{self.path}:{index + 1}: unexpected line '{line}'")
            start = index
            depth = 0
            instance = None
            while True:
                if index >= count:
                    fail(f"{self.path}: cell at line {start + 1} never ends")
                text = lines[index].strip()
                depth += text.count("(") - text.count(")") - text.count("\\(") + text.count("\\)")
                self.cell_line(text, index, instance)
                match = re.match(r"\(INSTANCE(?:\s+(.*))?\)$", text)
                if match:
                    instance = unescape(match.group(1) or "")
                index += 1
                if depth == 0:
                    break
            if instance is None:
                fail(f"{self.path}:{start + 1}: cell without an instance")
            if instance in self.cells and instance != "":
                fail(f"{self.path}: instance {instance} appears twice")
            self.cells.setdefault(instance, []).append((start, index))
        for line in lines[index:]:
            if line.strip():
                fail(f"{self.path}: text after the end: '{line.strip()}'")
        if not closed:
            fail(f"{self.path} ends early")
        self.lines = lines

    def cell_line(self, text, index, instance):
        where = f"{self.path}:{index + 1}"
        if re.match(r"\((CELL|DELAY|ABSOLUTE|INCREMENT|TIMINGCHECK)$", text) or text == ")" or text == "))":
            return
        if re.match(r'\(CELLTYPE "[^"]*"\)$', text) or re.match(r"\(INSTANCE(\s+.*)?\)$", text):
            return
        if text.startswith("(COND ") or text.startswith("(CONDELSE"):
            return
        match = re.match(r"\(INTERCONNECT (\S+) (\S+) " + TRIPLE + r"(?: " + TRIPLE + r")?\)$", text)
        if match:
            rise = parse_triple(match.group(3), self.pick)
            fall = parse_triple(match.group(4), self.pick) if match.group(4) is not None else rise
            self.interconnects[(sdf_pin(match.group(1)), sdf_pin(match.group(2)))] = (rise, fall, index)
            return
        match = re.match(r"\(IOPATH (\((?:posedge|negedge) \S+\)|\S+) (\S+) " + TRIPLE + r"(?: " + TRIPLE + r")?\)+$",
                         text)
        if match:
            source = re.sub(r"\((posedge|negedge) (\S+)\)", r"\2", match.group(1))
            rise = parse_triple(match.group(3), self.pick)
            fall = parse_triple(match.group(4), self.pick) if match.group(4) is not None else rise
            key = (instance, unescape(source), unescape(match.group(2)))
            old = self.iopaths.get(key, (None, None))
            self.iopaths[key] = (max_of(old[0], rise), max_of(old[1], fall))
            return
        match = re.match(r"\((SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL|RECREM|WIDTH|PERIOD|SKEW|NOCHANGE) (.*)\)$", text)
        if match:
            self.checks.setdefault(instance, []).append((match.group(1), match.group(2)))
            return
        fail(f"{where}: unparsed SDF line '{text}'")


def max_of(a, b):
    if a is None:
        return b
    if b is None:
        return a
    return max(a, b)


# Arrival of the active edge at every leaf, from the SDF

def arrivals(graph, network, sdf):
    times = {}
    for port in DOMAINS:
        times[port] = (0.0, 0.0)
        stack = [port]
        while stack:
            net = stack.pop()
            source = graph.driver[net]
            start = times[net]
            for instance, pin in graph.loads.get(net, []):
                if instance not in network:
                    continue
                wire = sdf.interconnects.get((sdf_key(source), (original(instance), pin)))
                if wire is None:
                    fail(f"no SDF interconnect from {source} to {instance}/{pin}")
                at_pin = (start[0] + wire[0], start[1] + wire[1])
                kind = network[instance]
                if kind in ("leaf", "raw flop"):
                    times[(instance, pin)] = at_pin
                    continue
                output_pin = CLOCK_THROUGH[kind][pin]
                rise, fall = sdf.iopaths.get((original(instance), pin, output_pin), (None, None))
                if rise is None or fall is None:
                    fail(f"no SDF delay {pin} to {output_pin} of {instance}")
                if kind == "inverter":
                    out = (at_pin[1] + rise, at_pin[0] + fall)
                else:
                    out = (at_pin[0] + rise, at_pin[1] + fall)
                output = graph.pin_net(instance, output_pin)
                if output is not None:
                    times[output] = out
                    stack.append(output)
    return times


def pick_leaves(graph, network, leaves, sdf):
    times = arrivals(graph, network, sdf)
    chosen = {}
    for domain, candidates in leaves.items():
        ranked = sorted(candidates, key=lambda instance: (-times[(instance, "CLK")][0], instance))
        chosen[domain] = (ranked[0], times[(ranked[0], "CLK")][0], len(candidates))
    return chosen


# Names

def plain_names(cut):
    names = {}
    used = set()
    for instance in sorted(cut):
        name = instance[1:] if instance.startswith("\\") else instance
        if not SIMPLE.match(name) or "$" in name:
            name = re.sub(r"[^A-Za-z0-9_]", "_", name)
            if not re.match(r"[A-Za-z_]", name):
                name = "cut_" + name
        base = name
        suffix = 1
        while name in used:
            name = f"{base}_cut{suffix}"
            suffix += 1
        used.add(name)
        names[instance] = name
    return names


def original(instance):
    return instance[1:] if instance.startswith("\\") else instance


# Cut netlist

def write_cut(path, graph, cut, names, boundary, source_path):
    netlist = graph.netlist
    used_nets = set()
    lines = []
    for instance in sorted(cut, key=lambda item: names[item]):
        cell, pins = netlist.instances[instance]
        connections = []
        for pin in sorted(pins):
            if cut[instance] == "leaf" and pin != "CLK":
                continue
            if graph.models[cell].get(pin) == "output" and cut[instance] == "leaf":
                continue
            net = graph.pin_net(instance, pin)
            if net is None:
                fail(f"pin {pin} of {instance} is a bus")
            if "'" not in net:
                used_nets.add(net)
            connections.append(f".{pin}({verilog_name(net)})")
        lines.append(f"  {cell} {names[instance]} ({', '.join(connections)});")
    port_set = set()
    for name in DRIVEN_PORTS:
        if name not in netlist.ports:
            fail(f"no port {name} in the netlist")
        port_set.update(port_bits(netlist, name))
    declarations = []
    for name in DRIVEN_PORTS:
        bits = netlist.ports[name][1]
        declarations.append(f"  input {'' if bits is None else f'[{bits[0]}:{bits[1]}] '}{verilog_name(name)};")
    declarations.append(f"  input [{max(len(boundary), 1) - 1}:0] cut_inputs;")
    buses = set()
    for net in sorted(used_nets - port_set):
        match = re.match(r"(.*)\[(\d+)\]$", net)
        if match and not net.startswith("\\") and netlist.wires.get(match.group(1)) is not None:
            buses.add(match.group(1))
        elif match and not net.startswith("\\"):
            fail(f"bit {net} of an undeclared bus")
        else:
            declarations.append(f"  wire {verilog_name(net)};")
    for bus in sorted(buses):
        high, low = netlist.wires[bus]
        declarations.append(f"  wire [{high}:{low}] {verilog_name(bus)};")
    assigns = [f"  assign {verilog_name(net)} = cut_inputs[{index}];" for index, net in enumerate(boundary)]
    with open(path, "w") as output:
        output.write(f"// Clock networks of core and tx, cut from {source_path} by tests/occ/clock_cut.py\n")
        output.write(f"module {netlist.name} ({', '.join(DRIVEN_PORTS)}, cut_inputs);\n")
        output.write("\n".join(declarations + assigns + lines))
        output.write("\nendmodule\n")


def check_cut(path, graph, cut, names, boundary, models):
    """Read the cut netlist back and compare every connection with the full netlist."""
    written = Graph(read_netlist(path), models)
    back = {names[instance]: instance for instance in cut}
    if set(written.netlist.instances) != set(back):
        fail("the cut netlist does not hold exactly the chosen instances")
    boundary_set = set(boundary)
    checked = 0
    for name, instance in back.items():
        cell, pins = graph.netlist.instances[instance]
        if written.cell(name) != cell:
            fail(f"{name} is a {written.cell(name)} in the cut and a {cell} in the netlist")
        for pin, direction in models[cell].items():
            if direction != "input" or pin not in pins:
                continue
            if cut[instance] == "leaf" and pin != "CLK":
                continue
            net = graph.pin_net(instance, pin)
            source = graph.driver.get(net)
            cut_net = written.pin_net(name, pin)
            cut_source = written.driver.get(cut_net)
            if "'" in net:
                ok = cut_net == net
            elif net in boundary_set:
                ok = cut_source == ("port", f"cut_inputs[{boundary.index(net)}]")
            elif source[0] == "port":
                ok = cut_source == source
            else:
                ok = cut_source == (names.get(source[0]), source[1])
            if not ok:
                fail(f"{name}/{pin} is driven by {cut_source} in the cut, by {source} in the netlist")
            checked += 1
    return checked


def path_to_port(graph, instance, pin):
    path = []
    for _ in range(200):
        net = graph.pin_net(instance, pin)
        source = graph.driver.get(net)
        if source is None:
            fail(f"{instance}/{pin} has no driver")
        if source[0] == "port":
            return [source[1]] + list(reversed(path))
        instance = source[0]
        kind = cell_kind(graph.cell(instance))
        if kind not in CLOCK_THROUGH:
            fail(f"the clock path of {instance} passes a {graph.cell(instance)}")
        pin = next(input_pin for input_pin, output_pin in CLOCK_THROUGH[kind].items()
                   if graph.pin_net(instance, input_pin) is not None and
                   (kind != "mux" or input_pin == "A1"))
        path.append(instance)
    fail(f"no port within 200 cells of {instance}")


# SDF of the cut

def write_sdf(sdf, path, graph, cut, names):
    wanted = {}
    for instance, kind in cut.items():
        cell, pins = graph.netlist.instances[instance]
        for pin, direction in graph.models[cell].items():
            if direction != "input" or pin not in pins or (kind == "leaf" and pin != "CLK"):
                continue
            net = graph.pin_net(instance, pin)
            source = graph.driver.get(net)
            if source is None or "'" in net:
                continue
            if source[0] == "port" or source[0] in cut:
                wanted[(sdf_key(source), (original(instance), pin))] = (source, instance, pin)
    out = list(sdf.header)
    found = set()
    kept_cells = 0
    for instance, spans in sdf.cells.items():
        key = None if instance == "" else escaped_key(instance, cut)
        if instance != "" and key is None:
            continue
        for start, end in spans:
            block = sdf.lines[start:end]
            if key is not None:
                out.append(cell_block(block, names[key], cell_kind(graph.cell(key)), sdf.path))
                kept_cells += 1
                continue
            for line in block:
                match = re.match(r"\s*\(INTERCONNECT (\S+) (\S+) ", line)
                if match is None:
                    out.append(line)
                    continue
                wire = (sdf_pin(match.group(1)), sdf_pin(match.group(2)))
                if wire not in wanted:
                    continue
                found.add(wire)
                source, load, pin = wanted[wire]
                start_text = source[1] if source[0] == "port" else f"{names[source[0]]}/{source[1]}"
                out.append(line.replace(match.group(0), f"    (INTERCONNECT {start_text} {names[load]}/{pin} ", 1))
    out.append(")")
    missing = [wanted[wire] for wire in wanted if wire not in found]
    if missing:
        source, instance, pin = missing[0]
        fail(f"{sdf.path}: {len(missing)} connections of the cut have no INTERCONNECT, "
             f"for example {source} to {instance}/{pin}")
    missing = [instance for instance, kind in cut.items() if kind != "tie" and original(instance) not in sdf.cells]
    if missing:
        fail(f"{sdf.path}: {len(missing)} cells of the cut have no SDF entry, for example {missing[0]}")
    with open(path, "w") as output:
        output.write("\n".join(out) + "\n")
    return kept_cells, len(found)


# Icarus takes no COND entry, so it would use the kit's default arc for every
# state. The clock arcs of the test mux and the root gate get the values of the
# state in which they carry the clock instead: the mux passes core_clk or
# tx_clk with shift_clk low, or shift_clk with either level of the functional
# clock (the larger value), and the gate is open when it passes a fall. Every
# other arc keeps the default, and timing checks are dropped.
STATE_ARCS = {
    "mux": {("A1", "Y"): ["A2&~B1&~B2"], ("B1", "Y"): ["~A1&~A2&B2", "A1&~A2&B2"]},
    "gate": {("CLK", "GCLK"): ["ENA|~ENA&SE"]},
}


def cell_block(block, name, kind, path):
    celltype = None
    paths = []
    conditional = {}
    index = 0
    while index < len(block):
        text = block[index].strip()
        if text.startswith("(CELLTYPE"):
            celltype = text
        elif text.startswith("(COND"):
            condition = re.sub(r"[\s()]", "", text[len("(COND"):])
            match = re.match(r"\(IOPATH (\S+) (\S+) " + TRIPLE + " " + TRIPLE + r"\)\)$", block[index + 1].strip())
            if match is None:
                fail(f"{path}: unexpected conditional arc '{block[index + 1].strip()}'")
            conditional[(match.group(1), match.group(2), condition)] = (match.group(3), match.group(4))
            index += 1
        elif text.startswith("(IOPATH"):
            paths.append(text)
        index += 1
    if celltype is None:
        fail(f"{path}: no cell type for {name}")
    lines = [" (CELL", f"  {celltype}", f"  (INSTANCE {name})", "  (DELAY", "   (ABSOLUTE"]
    for text in paths:
        match = re.match(r"\(IOPATH (\S+) (\S+) " + TRIPLE + " " + TRIPLE + r"\)$", text)
        arc = (match.group(1), match.group(2)) if match else None
        if arc in STATE_ARCS.get(kind, {}):
            values = [match.group(3), match.group(4)]
            for edge in (0, 1):
                chosen = [conditional[(arc[0], arc[1], condition)][edge]
                          for condition in STATE_ARCS[kind][arc] if (arc[0], arc[1], condition) in conditional]
                chosen = [value for value in chosen if value.strip()]
                if not chosen and not (kind == "gate" and edge == 0):
                    fail(f"{path}: {name} has no arc {arc[0]} to {arc[1]} for the state "
                         f"{' or '.join(STATE_ARCS[kind][arc])}")
                if chosen:
                    values[edge] = largest_triple(chosen)
            text = f"(IOPATH {arc[0]} {arc[1]} ({values[0]}) ({values[1]}))"
        lines.append(f"    {text}")
    lines.extend(["   )", "  )", " )"])
    return "\n".join(lines)


def largest_triple(texts):
    fields = [text.split(":") for text in texts]
    if any(len(field) != 3 for field in fields):
        fail(f"bad SDF values {texts}")
    return ":".join(max((field[position] for field in fields if field[position] != ""), key=float, default="")
                    for position in range(3))


def sdf_key(driver):
    return driver if driver[0] == "port" else (original(driver[0]), driver[1])


def escaped_key(instance, cut):
    if instance in cut:
        return instance
    if "\\" + instance in cut:
        return "\\" + instance
    return None


def gate_limits(sdf, gate):
    """Largest setup and hold of the root gate's enables against its clock, from the SDF."""
    setup = 0.0
    hold = 0.0
    for check, text in sdf.checks.get(original(gate), []):
        match = re.match(r"\((?:posedge|negedge) (ENA|SE)\) \(posedge CLK\) " + TRIPLE + "$", text)
        if match is None or check not in ("SETUP", "HOLD"):
            continue
        value = parse_triple(match.group(2), sdf.pick)
        if value is None:
            continue
        if check == "SETUP":
            setup = max(setup, value)
        else:
            hold = max(hold, value)
    return setup, hold


def read_unannotated(path):
    """Driver pins without parasitics, as OpenSTA lists them."""
    drivers = set()
    with open(path) as report:
        lines = report.read().split("\n")
    if not lines or not re.match(r"Found \d+ unannotated drivers\.$", lines[0]):
        fail(f"{path} is not a parasitics annotation report")
    for line in lines[1:]:
        if not line.strip() or re.match(r"Found \d+ partially unannotated drivers\.$", line):
            continue
        if not line.startswith(" "):
            fail(f"{path}: unparsed line '{line}'")
        drivers.add(sdf_pin(line.strip()))
    return drivers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--sdf", action="append", required=True, help="CORNER:min|max:PATH, the first picks the leaves")
    parser.add_argument("--unannotated", action="append", default=[], help="driver pins without parasitics")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    models = read_models(arguments.cells)
    netlist = read_netlist(arguments.netlist)
    graph = Graph(netlist, models)
    network, raw_nets, gates, leaves = clock_network(graph)

    corners = []
    for item in arguments.sdf:
        corner, pick, path = item.split(":", 2)
        if pick not in ("min", "max"):
            fail(f"bad value choice in {item}")
        corners.append((corner, Sdf(path, pick)))

    chosen = pick_leaves(graph, network, leaves, corners[0][1])
    leaf_set = {chosen[domain][0] for domain in chosen}
    cut, boundary, ports = control_cone(graph, network, raw_nets, leaf_set)
    names = plain_names(cut)

    for path in arguments.unannotated:
        drivers = read_unannotated(path)
        bare = [net for net in graph.loads if any(load[0] in cut for load in graph.loads[net])
                and net in graph.driver and sdf_key(graph.driver[net]) in drivers]
        if bare:
            fail(f"{len(bare)} nets of the cut have no parasitics in {path}, for example {bare[0]}")

    os.makedirs(arguments.out, exist_ok=True)
    cut_path = os.path.join(arguments.out, "cut.v")
    write_cut(cut_path, graph, cut, names, boundary, arguments.netlist)
    checked = check_cut(cut_path, graph, cut, names, boundary, models)

    report = []
    kinds = {}
    for kind in cut.values():
        kinds[kind] = kinds.get(kind, 0) + 1
    report.append(f"netlist {arguments.netlist}: {len(netlist.instances)} instances")
    report.append("cut: " + ", ".join(f"{kinds[kind]} {kind}" for kind in sorted(kinds)) +
                  f", {len(boundary)} nets held from outside, ports {' '.join(ports)}")
    report.append(f"cut netlist read back: {checked} input pins driven as in the netlist")
    for domain in ("core", "tx"):
        leaf, arrival, count = chosen[domain]
        path = path_to_port(graph, leaf, "CLK")
        missing = [instance for instance in path[1:] + [leaf] if instance not in cut]
        if missing:
            fail(f"{missing[0]} on the path to the {domain} leaf is not in the cut")
        mux = next(instance for instance in path[1:] if cell_kind(graph.cell(instance)) == "mux")
        shift_path = path_to_port(graph, mux, "B1")
        if shift_path[0] != "shift_clk" or any(instance not in cut for instance in shift_path[1:]):
            fail(f"the shift_clk path to {mux} is not complete in the cut")
        nets = [graph.pin_net(instance, next(iter(CLOCK_THROUGH[cell_kind(graph.cell(instance))].values())))
                for instance in path[1:]]
        sram_nets = [net for net in [path[0]] + nets if net in graph.macro_nets]
        report.append(f"{domain} leaf {original(leaf)} ({names[leaf]}), latest of {count} flops behind "
                      f"{original(gates[domain][0])}, {arrival:.1f} ps after {path[0]} at {corners[0][0]}")
        report.append(f"{domain} path: {path[0]} -> " + " -> ".join(names[instance] for instance in path[1:]) +
                      f" -> {names[leaf]}/CLK ({len(path) - 1} cells), shift_clk -> {len(shift_path) - 1} cells -> "
                      f"{names[mux]}/B1")
        report.append(f"{domain} path: {len(sram_nets)} nets that also load an SRAM clock pin")

    for corner, sdf in corners:
        cells, wires = write_sdf(sdf, os.path.join(arguments.out, f"cut_{corner}.sdf"), graph, cut, names)
        report.append(f"SDF {corner} ({sdf.pick} values): {cells} cells and {wires} interconnects kept, "
                      f"every cut cell and connection annotated")
        plusargs = []
        for domain in ("core", "tx"):
            setup, hold = gate_limits(sdf, gates[domain][0])
            plusargs.append(f"+{domain}_gate_setup={setup:.3f} +{domain}_gate_hold={hold:.3f}")
        with open(os.path.join(arguments.out, f"limits_{corner}.txt"), "w") as output:
            output.write(" ".join(plusargs) + "\n")

    with open(os.path.join(arguments.out, "cut.svh"), "w") as output:
        output.write("// Written by tests/occ/clock_cut.py\n")
        for domain in ("core", "tx"):
            output.write(f"`define {domain.upper()}_LEAF dut.{names[chosen[domain][0]]}\n")
            output.write(f"`define {domain.upper()}_GATE dut.{names[gates[domain][0]]}\n")
        output.write(f"`define CUT_INPUTS {max(len(boundary), 1)}\n")
    with open(os.path.join(arguments.out, "instances.txt"), "w") as output:
        output.write("# cut name, netlist name, cell, role; written by tests/occ/clock_cut.py\n")
        for instance in sorted(cut, key=lambda item: names[item]):
            output.write(f"{names[instance]} {original(instance)} {graph.cell(instance)} {cut[instance]}\n")
        for index, net in enumerate(boundary):
            output.write(f"cut_inputs[{index}] {original(net)} - held\n")
    with open(os.path.join(arguments.out, "cut_report.txt"), "w") as output:
        output.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    try:
        main()
    except (CutError, OSError, ValueError) as error:
        print(f"clock_cut: {error}")
        sys.exit(1)
