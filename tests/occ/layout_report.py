#!/usr/bin/env python3
"""Summary of the OCC layout simulations, one line per corner, domain and program."""

import re
import sys

PERIODS = {"core": 888.889, "tx": 1017.253}
NUMBER = r"(-|-?\d+(?:\.\d+)?)"
LINES = {
    "result": re.compile(r"RESULT +(core|tx) ([0-3]) windows=(\d+) counts=([\d,]+|-) high=" + NUMBER + " low=" + NUMBER +
                         " interval=" + NUMBER + r" misses=(\d+)$"),
    "shift": re.compile(r"SHIFT (core|tx) sent=(\d+) seen=(\d+) narrowest=" + NUMBER + "$"),
    "insertion": re.compile(r"INSERTION (core|tx) func=" + NUMBER + r"\.\." + NUMBER + " shift=" + NUMBER + r"\.\." +
                            NUMBER + "$"),
    "gate": re.compile(r"GATE (core|tx) setup=" + NUMBER + " limit=" + NUMBER + " hold=" + NUMBER + " limit=" + NUMBER +
                       "$"),
    "faults": re.compile(r"FAULTS runts=(\d+) gaps=(\d+) unknown=(\d+) functional_in_shift=(\d+) "
                         r"shift_in_capture=(\d+)$"),
    "verdict": re.compile(r"OCC LAYOUT SIM (PASS|FAIL)$"),
}
# Lines that only explain a failure, which the verdict already carries
NOTES = re.compile(r"(FAIL at .*|FAIL: watchdog|(core|tx) programmed \d: .*|occ_layout_tb\.u_\w+: .*|"
                   r".*\$finish called at .*)$")


def width(text):
    return "-" if text == "-" else f"{float(text):.1f} ps"


LOST = re.compile(r"first shift pulse after capture: core (\d+), tx (\d+), with scan_en ([\d.]+) ps after a (\w+) edge$")


def read_log(corner, path):
    found = {name: [] for name in LINES}
    problems = []
    with open(path) as log:
        for number, line in enumerate(log, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            for name, pattern in LINES.items():
                match = pattern.match(line)
                if match:
                    found[name].append(match.groups())
                    break
            else:
                lost = LOST.match(line)
                if lost:
                    missing = [domain for domain, count in zip(("core", "tx"), lost.groups()[:2]) if count != "1"]
                    problems.append(f"{corner.upper()} {' and '.join(missing)}: first shift pulse after capture lost, "
                                    f"scan_en raised {lost.group(3)} ps after a {lost.group(4)} edge")
                elif not NOTES.match(line):
                    problems.append(f"{corner}: unparsed line {number} of {path}: {line}")
    wanted = {"result": 8, "shift": 2, "insertion": 2, "gate": 2, "faults": 1, "verdict": 1}
    for name, count in wanted.items():
        if len(found[name]) != count:
            problems.append(f"{corner}: {len(found[name])} {name} lines in {path}, expected {count}")
    return found, problems


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: layout_report.py CORNER=LOG ...")
    problems = []
    for item in sys.argv[1:]:
        corner, path = item.split("=", 1)
        try:
            found, trouble = read_log(corner, path)
        except OSError as error:
            problems.append(f"{corner}: {error}")
            continue
        problems.extend(trouble)
        label = corner.upper()
        for domain, program, windows, counts, high, low, interval, misses in found["result"]:
            bound = 0.4 * PERIODS[domain]
            want = min(int(program), 2)
            if counts == str(want) and misses == "0":
                count_text = f"{want} pulses in each of {windows} windows"
            else:
                count_text = f"pulses {counts} in {windows} windows, {misses} wrong"
                problems.append(f"{label} {domain} program {program}: {misses} windows with a wrong count")
            line = f"{label} {domain:4} program {program}: {count_text}"
            if high != "-":
                line += f", narrowest high {width(high)}"
                if low != "-":
                    line += f" and low {width(low)}"
                line += f" (bound {bound:.1f} ps)"
                if interval != "-":
                    line += f", rising edges {width(interval)} apart"
                if float(high) < bound or (low != "-" and float(low) < bound):
                    problems.append(f"{label} {domain} program {program}: a pulse under {bound:.1f} ps")
            print(line)
        for domain, sent, seen, narrowest in found["shift"]:
            print(f"{label} {domain:4} shift: {seen} of {sent} shift_clk pulses, narrowest high {width(narrowest)}")
            if seen != sent:
                problems.append(f"{label} {domain}: {seen} of {sent} shift pulses reached the leaf")
        for domain, func_low, func_high, shift_low, shift_high in found["insertion"]:
            print(f"{label} {domain:4} leaf: {width(func_high)} after its functional clock port, "
                  f"{width(shift_high)} after shift_clk")
        for domain, setup, setup_limit, hold, hold_limit in found["gate"]:
            after = "never move while its clock is high" if hold == "-" else f"move {width(hold)} after one"
            print(f"{label} {domain:4} gate: enables settle {width(setup)} before a rising clock edge (setup "
                  f"{width(setup_limit)}) and {after} (hold {width(hold_limit)})")
            if (setup != "-" and float(setup) < float(setup_limit)) or (hold != "-" and float(hold) < float(hold_limit)):
                problems.append(f"{label} {domain}: a gate enable moves inside the gate's setup or hold time")
        for runts, gaps, unknown, in_shift, in_capture in found["faults"]:
            print(f"{label} faults: {runts} runts, {gaps} gaps, {unknown} unknown, {in_shift} functional pulses "
                  f"while shifting, {in_capture} shift pulses in capture")
            if any(value != "0" for value in (runts, gaps, unknown, in_shift, in_capture)):
                problems.append(f"{label}: runts, gaps, unknown clocks or pulses in the wrong mode")
        for (verdict,) in found["verdict"]:
            if verdict != "PASS":
                problems.append(f"{label}: the simulation reports OCC LAYOUT SIM FAIL")
    for problem in problems:
        print(f"FAIL: {problem}")
    print("OCC LAYOUT PASS" if not problems else "OCC LAYOUT FAIL")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
