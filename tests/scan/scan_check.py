#!/usr/bin/env python3
"""Scan shift patterns and the check of what came out of the chains."""

import random
import re
import sys

CHAINS = 16
MARKER = [0, 0, 1, 1]
MIN_OVERLAP = 64


def fail(message):
    print(f"FAIL {message}")
    print("SCAN FAIL")
    sys.exit(1)


def read_report(path):
    """Chain lengths from the flow's scan_chains.txt."""
    lengths = {}
    try:
        with open(path) as report:
            lines = report.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        match = re.match(r"^(\w+)\s+chain\s+(\d+)\s+(\d+) flops\b", line)
        if match:
            lengths[int(match.group(2))] = (match.group(1), int(match.group(3)))
        elif not re.match(r"^\w+\s+\d+ flops in \d+ chains$", line) and line.strip():
            fail(f"{path}: unparsed line: {line}")
    if sorted(lengths) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return lengths


def write_pattern(report_path, pattern_path, seed):
    """A 0011 marker, then random bits, one stream per chain, 128 bits past the longest chain."""
    lengths = read_report(report_path)
    cycles = max(length for _, length in lengths.values()) + 128
    generator = random.Random(seed)
    streams = [MARKER + [generator.randint(0, 1) for _ in range(cycles - len(MARKER))] for _ in range(CHAINS)]
    with open(pattern_path, "w") as pattern:
        for cycle in range(cycles):
            pattern.write("".join(str(streams[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")
    print(cycles)


def read_streams(path, count):
    """Per chain, the bits put in and the bits seen before each edge."""
    inputs = [[] for _ in range(CHAINS)]
    outputs = [[] for _ in range(CHAINS)]
    try:
        with open(path) as result:
            lines = result.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        match = re.match(r"^([01]{16}) ([01xz]{16})$", line)
        if not match:
            fail(f"{path}: unparsed line: {line}")
        for chain in range(CHAINS):
            inputs[chain].append(int(match.group(1)[CHAINS - 1 - chain]))
            outputs[chain].append(match.group(2)[CHAINS - 1 - chain])
    if len(lines) != count:
        fail(f"{path} holds {len(lines)} cycles, {count} were shifted")
    return inputs, outputs


def matches(expected, stream_out, length):
    return all(stream_out[cycle] == expected[cycle - length] for cycle in range(length, len(stream_out)))


def check(report_path, result_path, cycles):
    lengths = read_report(report_path)
    inputs, outputs = read_streams(result_path, cycles)
    errors = 0
    print(f"{'chain':>5}  {'domain':<6} {'report':>6} {'found':>6}  parity")
    for chain in range(CHAINS):
        domain, reported = lengths[chain]
        stream_in = inputs[chain]
        stream_out = outputs[chain]
        found = []
        if len(set(stream_out)) > 1:
            same = ["01"[bit] for bit in stream_in]
            inverted = ["10"[bit] for bit in stream_in]
            for length in range(1, cycles - MIN_OVERLAP + 1):
                for invert, expected in ((False, same), (True, inverted)):
                    if matches(expected, stream_out, length):
                        found.append((length, invert))
        if len(set(stream_out)) <= 1:
            note = f"scan_out[{chain}] never changes ({stream_out[0]})"
        elif not found:
            note = f"scan_out[{chain}] matches scan_in[{chain}] at no delay"
        elif len(found) > 1:
            note = f"scan_out[{chain}] matches at several delays {found}"
        else:
            length, invert = found[0]
            note = ""
            if length != reported:
                note = f"chain {chain} is {length} flops long, the report says {reported}"
            elif invert != bool(length % 2):
                note = f"chain {chain} of {length} flops {'inverts' if invert else 'does not invert'}"
        shown = f"{found[0][0]:>6}  {'inverted' if found[0][1] else 'same'}" if len(found) == 1 else f"{'-':>6}  -"
        print(f"{chain:>5}  {domain:<6} {reported:>6} {shown}")
        if note:
            print(f"FAIL {note}")
            errors += 1
    if errors:
        print("SCAN FAIL")
        sys.exit(1)
    print("SCAN PASS")


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "pattern":
        write_pattern(sys.argv[2], sys.argv[3], int(sys.argv[4]))
    elif len(sys.argv) == 5 and sys.argv[1] == "check":
        check(sys.argv[2], sys.argv[3], int(sys.argv[4]))
    else:
        sys.exit("usage: scan_check.py pattern REPORT PATTERN SEED | check REPORT RESULT CYCLES")


if __name__ == "__main__":
    main()
