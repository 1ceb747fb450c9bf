#!/usr/bin/env python3
"""Scan capture patterns for a netlist, and the check of what the chains unload."""

import json
import os
import random
import re
import sys

CHAINS = 16
DOMAINS = ("core", "tx", "orx", "cfg")
# One round of patterns. A pattern pulses one domain only, and a shift
# pattern is the single shift_clk pulse that captures orx and cfg together.
ROUND = [("tx", 1), ("core", 1), ("tx", 1), ("core", 2), ("tx", 2), ("shift", 1)]
INPUTS = [
    ("tx_data", 32), ("tx_trigger", 1), ("orx_data", 32), ("m_axis_tready", 1),
    ("s_axil_awaddr", 12), ("s_axil_awvalid", 1), ("s_axil_wdata", 32), ("s_axil_wstrb", 4),
    ("s_axil_wvalid", 1), ("s_axil_bready", 1), ("s_axil_araddr", 12), ("s_axil_arvalid", 1),
    ("s_axil_rready", 1),
]
SCAN_CELL = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
PASS_CELL = re.compile(r"^(BUF|HB\d|INV|CKINV)\w*_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"^\s*((?:SDFH|BUF|HB\d|INV|CKINV)\w*_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[\w\[\]]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(~?)\s*(\\\S+|[\w\[\]]+)\s*;", re.M)
ANY_INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_\w+|fakeram\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
ANY_PIN = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|\\\S+|[\w\[\]]*)\s*\)", re.S)
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out"}
STATE_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
MAX_LISTED = 200


def fail(message):
    print(f"FAIL {message}")
    print("CAPTURE FAIL")
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def read_report(path):
    """Domain, length, first and last flop of every chain in the flow's scan_chains.txt."""
    chains = {}
    for line in read_lines(path):
        match = re.match(r"^(\w+)\s+chain\s+(\d+)\s+(\d+) flops\s+first (\S+)\s+last (\S+)\s*$", line)
        if match:
            chains[int(match.group(2))] = {
                "domain": match.group(1), "length": int(match.group(3)),
                "first": match.group(4), "last": match.group(5)}
        elif not re.match(r"^\w+\s+\d+ flops in \d+ chains$", line) and line.strip():
            fail(f"{path}: unparsed line: {line}")
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    for index, chain in chains.items():
        if chain["domain"] not in DOMAINS:
            fail(f"{path}: chain {index} is in unknown domain {chain['domain']}")
    return chains


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Scan cells with their pins, and the loads of every net on buffers, inverters and SI pins."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    cells = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), plain(match.group(2)), match.group(3)
        pins = {pin: plain(net) for pin, net in PIN.findall(body)}
        if SCAN_CELL.match(master):
            if not all(pins.get(pin) for pin in ("CLK", "D", "SI", "SE")):
                fail(f"{path}: scan cell {name} has an open CLK, D, SI or SE pin")
            cells[name] = {"escaped": match.group(2), "pins": pins}
            loads.setdefault(pins["SI"], []).append(("SI", name, 0))
        elif PASS_CELL.match(master) and pins.get("A") and pins.get("Y"):
            loads.setdefault(pins["A"], []).append(("net", pins["Y"], int("INV" in master)))
    for target, invert, source in ASSIGN.findall(text):
        loads.setdefault(plain(source), []).append(("net", plain(target), int(invert == "~")))
    if not cells:
        fail(f"{path}: no scan cells found")
    return cells, loads


def next_stage(loads, net, chain):
    """The one SI pin or scan_out port that a net reaches through buffers and inverters."""
    ends = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, invert = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == f"scan_out[{chain}]":
            ends.append(("port", current, invert))
        for kind, target, flip in loads.get(current, []):
            if kind == "SI":
                ends.append(("SI", target, invert))
            else:
                pending.append((target, invert ^ flip))
    if len(ends) != 1:
        fail(f"chain {chain}: net {net} reaches {len(ends)} scan inputs or outputs {[end[1] for end in ends][:4]}")
    return ends[0]


def trace_chains(netlist, report):
    """Every chain from scan_in to scan_out, with the inversion from scan_in to each SI pin."""
    cells, loads = read_netlist(netlist)
    used = set()
    chains = []
    for index in range(CHAINS):
        members = []
        net = f"scan_in[{index}]"
        polarity = 0
        while True:
            kind, target, invert = next_stage(loads, net, index)
            polarity ^= invert
            if kind == "port":
                break
            if target in used:
                fail(f"chain {index}: {target} is reached twice")
            used.add(target)
            members.append((target, polarity))
            net = cells[target]["pins"].get("QN")
            if not net:
                fail(f"chain {index}: {target} has no QN connection")
            polarity ^= 1
        expected = report[index]
        if not members:
            fail(f"chain {index}: scan_in[{index}] reaches scan_out[{index}] through no scan cell")
        if len(members) != expected["length"]:
            fail(f"chain {index} holds {len(members)} cells in the netlist, the report says {expected['length']}")
        if members[0][0] != expected["first"] or members[-1][0] != expected["last"]:
            fail(f"chain {index} runs from {members[0][0]} to {members[-1][0]}, "
                 f"the report says {expected['first']} to {expected['last']}")
        chains.append({"domain": expected["domain"], "cells": members, "out_polarity": polarity})
    unstitched = sorted(set(cells) - used)
    if unstitched:
        fail(f"{len(unstitched)} scan cells are on no chain, for example {unstitched[0]}")
    return cells, chains


def unscanned_fanout(netlist, chain_cells):
    """Chain cells whose D pin a flop off the chains or an SRAM output reaches through logic alone.

    The root flops ahead of the gates are not scanned, so a chain cell fed
    by one can see its D move in the capture window while its own state
    holds. Its capture is then predicted from the D at the capture edge.
    The trace is structural, so a path that test mode blocks still counts.
    """
    try:
        with open(netlist) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {netlist}: {error}")
    instances = []
    loads = {}
    for match in ANY_INSTANCE.finditer(text):
        master, name = match.group(1), plain(match.group(2))
        outputs = []
        for pin, connection in ANY_PIN.findall(match.group(3)):
            nets = [plain(net.strip()) for net in connection.strip("{}").split(",") if net.strip()]
            if pin in OUTPUT_PINS:
                outputs.extend(nets)
            else:
                for net in nets:
                    loads.setdefault(net, []).append((len(instances), pin))
        instances.append((master, name, outputs))
    # In test mode each reset pin bypasses its synchronizer, so those flops
    # reach no D pin there.
    sources = [index for index, (master, name, _) in enumerate(instances)
               if STATE_CELL.match(master) and not master.startswith("ICG") and name not in chain_cells
               and not re.match(r"^u_\w+_root\.u_reset\.", name)]
    if not sources:
        fail(f"{netlist}: no flop off the chains and no SRAM found")
    reached = {}
    for source in sources:
        pending = list(instances[source][2])
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for index, pin in loads.get(net, []):
                master, name, outputs = instances[index]
                if STATE_CELL.match(master):
                    if name in chain_cells and pin == "D":
                        reached.setdefault(name, instances[source][1])
                else:
                    pending.extend(outputs)
    return reached


def check_order(path, chains):
    """The flow's shift-order listing, when it sits beside the chain report, must match the netlist."""
    if not os.path.isfile(path):
        return False
    listed = [[] for _ in range(CHAINS)]
    for line in read_lines(path):
        match = re.match(r"^(\d+) (\S+)$", line)
        if not match or int(match.group(1)) >= CHAINS:
            fail(f"{path}: unparsed line: {line}")
        listed[int(match.group(1))].append(match.group(2))
    for index, chain in enumerate(chains):
        if listed[index] != [name for name, _ in chain["cells"]]:
            fail(f"chain {index} of the netlist differs from {path}")
    return True


def pulses(pattern, domain):
    """Clock edges that a domain's flops must see in a pattern's capture window."""
    kind, count = pattern["kind"], pattern["pulses"]
    if kind == "shift":
        return 1 if domain in ("orx", "cfg") else 0
    return count if domain == kind else 0


def setup(netlist, report_path, folder, rounds, seed):
    report = read_report(report_path)
    cells, chains = trace_chains(netlist, report)
    order = check_order(os.path.join(os.path.dirname(report_path), "scan_order.txt"), chains)
    length = max(len(chain["cells"]) for chain in chains)
    generator = random.Random(seed)

    # Probes
    flat = [(index, position, name) for index, chain in enumerate(chains)
            for position, (name, _) in enumerate(chain["cells"])]
    with open(os.path.join(folder, "probes.svh"), "w") as probes:
        paths = []
        for _, _, name in flat:
            escaped = cells[name]["escaped"]
            paths.append(f"dut.{escaped} " if escaped.startswith("\\") else f"dut.{escaped}")
        probes.write(f"localparam int CELLS = {len(flat)};\n\n")
        for number, path in enumerate(paths):
            probes.write(f"always @(posedge {path}.CLK) if (counting) begin edges[{number}] += 1; "
                         f"edge_d[{number}] = {path}.D; end\n")
        probes.write("\ntask automatic sample_cells;\n")
        for number, path in enumerate(paths):
            probes.write(f"  sampled_qn[{number}] = {path}.QN;\n  sampled_d[{number}] = {path}.D;\n")
        probes.write("endtask\n")

    # Patterns, then one more load that only unloads the last one
    patterns = []
    for _ in range(rounds):
        for kind, count in ROUND:
            values = {port: generator.getrandbits(width) for port, width in INPUTS}
            patterns.append({"kind": kind, "pulses": count, "inputs": values})
    loads = len(patterns) + 1
    streams = [[[generator.randint(0, 1) for _ in range(length)] for _ in range(CHAINS)] for _ in range(loads)]
    with open(os.path.join(folder, "scan_in.txt"), "w") as stream:
        for load in streams:
            for cycle in range(length):
                stream.write("".join(str(load[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")
    with open(os.path.join(folder, "patterns.txt"), "w") as program:
        for pattern in patterns:
            core = pattern["pulses"] if pattern["kind"] == "core" else 0
            tx = pattern["pulses"] if pattern["kind"] == "tx" else 0
            bits = f"{int(pattern['kind'] == 'shift'):01b}{core:02b}{tx:02b}"
            bits += "".join(f"{pattern['inputs'][port]:0{width}b}" for port, width in INPUTS)
            program.write(bits + "\n")
    chain_cells = {name for chain in chains for name, _ in chain["cells"]}
    fed = unscanned_fanout(netlist, chain_cells)
    plan = {"netlist": netlist, "report": report_path, "length": length, "patterns": patterns,
            "chains": chains, "streams": streams, "fed": fed}
    with open(os.path.join(folder, "plan.json"), "w") as handle:
        json.dump(plan, handle)
    tx_cells = sum(len(chain["cells"]) for chain in chains if chain["domain"] == "tx")
    print(f"{len(flat)} chain cells ({tx_cells} tx), shift order {'matches scan_order.txt' if order else 'not listed beside the report'}")
    print(f"{len(patterns)} patterns of {length} shift cycles")
    for domain in DOMAINS:
        names = sorted(name for chain in chains if chain["domain"] == domain for name, _ in chain["cells"] if name in fed)
        if names:
            feeders = sorted({fed[name] for name in names})
            print(f"{domain}: {len(names)} chain cells see unscanned state at D ({', '.join(feeders[:4])}"
                  f"{' and more' if len(feeders) > 4 else ''}), for example {names[0]}")
    print(f"PLAN {len(patterns)} {length} {len(flat)} {sum(width for _, width in INPUTS) + 5}")


def read_result(path, patterns, length, count):
    """Shift records and the per-pattern cell dumps of the bench."""
    shifts = []
    dumps = [{} for _ in patterns]
    for line in read_lines(path):
        fields = line.split()
        pattern = int(fields[1]) if len(fields) > 1 and fields[1].isdigit() else -1
        if len(fields) == 4 and fields[0] == "shift" and re.fullmatch(r"[01]{16}", fields[2]) \
                and re.fullmatch(r"[01xz]{16}", fields[3]):
            shifts.append(fields[3])
        elif len(fields) == 3 and fields[0] in ("loaded", "predicted", "captured", "edge_d") \
                and 0 <= pattern < len(patterns) and re.fullmatch(rf"[01xz]{{{count}}}", fields[2]):
            dumps[pattern][fields[0]] = fields[2][::-1]
        elif len(fields) == count + 2 and fields[0] == "edges" and 0 <= pattern < len(patterns) \
                and all(field.isdigit() for field in fields[2:]):
            dumps[pattern]["edges"] = [int(field) for field in fields[2:]]
        else:
            fail(f"{path}: unparsed line: {line[:80]}")
    if len(shifts) != (len(patterns) + 1) * length:
        fail(f"{path} holds {len(shifts)} shift cycles, {(len(patterns) + 1) * length} were planned")
    for number, dump in enumerate(dumps):
        missing = {"loaded", "predicted", "captured", "edge_d", "edges"} - set(dump)
        if missing:
            fail(f"{path}: pattern {number} has no {', '.join(sorted(missing))} record")
    return shifts, dumps


def flip(bit):
    return {"0": "1", "1": "0"}.get(bit, bit)


def check(folder, result_path):
    try:
        with open(os.path.join(folder, "plan.json")) as handle:
            plan = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read the plan: {error}")
    patterns, chains, streams, length = plan["patterns"], plan["chains"], plan["streams"], plan["length"]
    fed = plan["fed"]
    count = sum(len(chain["cells"]) for chain in chains)
    shifts, dumps = read_result(result_path, patterns, length, count)

    problems = {}

    def note(name, chain, kind, number, detail=""):
        problems.setdefault((chain, name, kind), []).append(f"{number}{detail}")

    summary = {}
    number = 0
    for index, chain in enumerate(chains):
        cells = chain["cells"]
        size = len(cells)
        for position, (name, polarity) in enumerate(cells):
            for pattern_number, pattern in enumerate(patterns):
                dump = dumps[pattern_number]
                loaded_bit = str(streams[pattern_number][index][length - 1 - position] ^ polarity)
                unload_cycle = (pattern_number + 1) * length + (size - 1 - position)
                out = shifts[unload_cycle][CHAINS - 1 - index]
                unloaded = out if out in "xz" else str(int(out) ^ polarity ^ chain["out_polarity"])
                expected_edges = pulses(pattern, chain["domain"])
                edges = dump["edges"][number]
                key = (chain["domain"], pattern["kind"], pattern["pulses"])
                tally = summary.setdefault(key, [0, 0])
                tally[0] += 1

                # Load and dump agree with the chain map
                if flip(dump["loaded"][number]) != loaded_bit:
                    note(name, index, "loaded state differs from the bits shifted in", pattern_number,
                         f" (cell {dump['loaded'][number]} at QN)")
                if flip(dump["captured"][number]) != unloaded:
                    note(name, index, "unloads a value other than its state after capture", pattern_number,
                         f" (unloaded {unloaded}, QN {dump['captured'][number]})")

                # Clock edges in the window
                if edges != expected_edges:
                    note(name, index, "wrong number of clock edges in the capture window", pattern_number,
                         f" ({edges} for {expected_edges})")

                # Unloaded value
                if expected_edges == 0:
                    if unloaded != loaded_bit:
                        note(name, index, "does not unload the value it was loaded with", pattern_number,
                             f" (loaded {loaded_bit}, unloaded {unloaded})")
                        tally[1] += 1
                elif chain["domain"] == "tx" and pattern["kind"] == "tx" and pattern["pulses"] == 1:
                    at_edge = dump["edge_d"][number]
                    if name in fed:
                        # D follows unscanned state, so only the capture edge can predict it
                        if at_edge not in "01":
                            note(name, index, "has an unknown D at the capture edge", pattern_number)
                            tally[1] += 1
                        elif unloaded != at_edge:
                            note(name, index, "does not unload the D it had at the capture edge", pattern_number,
                                 f" (D {at_edge}, unloaded {unloaded})")
                            tally[1] += 1
                        continue
                    predicted = dump["predicted"][number]
                    if predicted not in "01":
                        note(name, index, "has an unknown D after the load, so no value is predicted", pattern_number)
                        tally[1] += 1
                    elif unloaded != predicted:
                        moved = f", D was {at_edge} at the capture edge" if at_edge != predicted else ""
                        note(name, index, "does not unload the D it had after the load", pattern_number,
                             f" (D {predicted}, unloaded {unloaded}{moved})")
                        tally[1] += 1
            number += 1

    print(f"{'domain':<6} {'pattern':<8} {'cells':>7} {'wrong':>6}")
    for (domain, kind, count_of), (checked, wrong) in sorted(summary.items()):
        label = f"{kind} {count_of}" if kind != "shift" else "shift"
        print(f"{domain:<6} {label:<8} {checked:>7} {wrong:>6}")

    listed = 0
    for (chain, name, kind), where in sorted(problems.items()):
        if listed == MAX_LISTED:
            print(f"FAIL ... and {len(problems) - MAX_LISTED} more")
            break
        print(f"FAIL chain {chain} {name}: {kind} in pattern {', '.join(where)}")
        listed += 1
    if problems:
        print("CAPTURE FAIL")
        sys.exit(1)
    print("CAPTURE PASS")


def main():
    if len(sys.argv) == 6 and sys.argv[1] == "setup":
        setup(sys.argv[2], sys.argv[3], sys.argv[4], int(sys.argv[5]), 1)
    elif len(sys.argv) == 4 and sys.argv[1] == "check":
        check(sys.argv[2], sys.argv[3])
    else:
        sys.exit("usage: capture_check.py setup NETLIST REPORT FOLDER ROUNDS | check FOLDER RESULT")


if __name__ == "__main__":
    main()
