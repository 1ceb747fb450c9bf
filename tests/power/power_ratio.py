#!/usr/bin/env python3
"""Idle to full-load ratio of standard-cell power from two OpenSTA reports."""

import json
import re
import sys

LIMIT = 0.15
MIN_ANNOTATED = 0.90
CELL_GROUPS = ["Sequential", "Combinational", "Clock", "Pad"]
GROUPS = CELL_GROUPS + ["Macro"]
COMPONENTS = ["internal", "switching", "leakage", "total"]

# Five significant digits in the report, so sums may be off by a few units in
# the last place of the largest term.
ROUNDING = 1e-4

NUMBER = r"([-+]?\d+\.\d+e[-+]\d+)"
ROW = re.compile(rf"^(\w+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+(\d+\.\d)%$")
HEADER = ["Group Internal Switching Leakage Total", "Power Power Power Power (Watts)"]
SHARES = re.compile(r"^\d+\.\d%\s+\d+\.\d%\s+\d+\.\d%$")


def fail(message):
    print(f"FAIL {message}")
    print("POWER FAIL")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def annotated_share(log_path, text):
    """Share of pins that took their activity from the VCD."""
    read = re.search(r"^Annotated (\d+) pin activities\.$", text, re.M)
    vcd = re.search(r"^vcd\s+(\d+)$", text, re.M)
    missing = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    if not read or not missing:
        fail(f"{log_path} has no activity annotation report")
    annotated = int(vcd.group(1)) if vcd else 0
    if annotated != int(read.group(1)):
        fail(f"{log_path}: the annotation counts disagree")
    total = annotated + int(missing.group(1))
    if total == 0:
        fail(f"{log_path} annotates no pin")
    return annotated / total, annotated, total


def parasitic_annotation(log_path, text):
    """Drivers without parasitics from the SPEF read: all, partly, and with loads."""
    whole = re.findall(r"^Found (\d+) unannotated drivers\.$", text, re.M)
    partial = re.findall(r"^Found (\d+) partially unannotated drivers\.$", text, re.M)
    loaded = re.findall(r"^Unannotated drivers with loads: (\d+)$", text, re.M)
    if len(whole) != 1 or len(partial) != 1 or len(loaded) != 1:
        fail(f"{log_path} has no parasitic annotation report")
    return int(whole[0]), int(partial[0]), int(loaded[0])


def close(first, second, scale):
    return abs(first - second) <= ROUNDING * scale + 1e-12


def text_groups(log_path, text):
    """Power groups from the text report, every line of which must parse."""
    lines = [line.strip() for line in text.splitlines()]
    starts = [index for index, line in enumerate(lines) if " ".join(line.split()) == HEADER[0]]
    if len(starts) != 1:
        fail(f"{log_path} has {len(starts)} power reports, 1 expected")
    index = starts[0] + 1
    if index >= len(lines) or " ".join(lines[index].split()) != HEADER[1]:
        fail(f"{log_path}: unparsed power report header")
    index += 1
    if index >= len(lines) or not re.fullmatch(r"-{20,}", lines[index]):
        fail(f"{log_path}: unparsed power report header")
    index += 1

    groups = {}
    while index < len(lines) and not re.fullmatch(r"-{20,}", lines[index]):
        match = ROW.match(lines[index])
        if not match or match.group(1) not in GROUPS or match.group(1) in groups:
            fail(f"{log_path}: unparsed power report line '{lines[index]}'")
        groups[match.group(1)] = dict(zip(COMPONENTS, (float(match.group(column)) for column in range(2, 6))))
        index += 1
    if index >= len(lines):
        fail(f"{log_path}: the power report ends before its total")
    index += 1

    match = ROW.match(lines[index]) if index < len(lines) else None
    if not match or match.group(1) != "Total":
        fail(f"{log_path}: unparsed power report total")
    groups["Total"] = dict(zip(COMPONENTS, (float(match.group(column)) for column in range(2, 6))))
    index += 1
    if index >= len(lines) or not SHARES.match(lines[index]):
        fail(f"{log_path}: unparsed power report shares")

    missing = [group for group in GROUPS if group not in groups]
    if missing:
        fail(f"{log_path}: the power report lacks {', '.join(missing)}")
    return groups


def json_groups(json_path):
    try:
        with open(json_path) as report:
            groups = json.load(report)
    except (OSError, ValueError) as error:
        fail(f"cannot read {json_path}: {error}")
    if not isinstance(groups, dict):
        fail(f"{json_path} is not a group table")
    unknown = [group for group in groups if group not in GROUPS + ["Total"]]
    if unknown:
        fail(f"{json_path} has unknown groups {', '.join(unknown)}")
    result = {}
    for group in GROUPS + ["Total"]:
        if not isinstance(groups.get(group), dict):
            fail(f"{json_path} lacks {group}")
        result[group] = {}
        for component in COMPONENTS:
            value = groups[group].get(component)
            if isinstance(value, bool) or not isinstance(value, (int, float)):
                fail(f"{json_path}: {group} {component} is not a number")
            result[group][component] = float(value)
    return result


def window_power(log_path, json_path):
    """Power groups of one window in W, checked against each other."""
    text = read_text(log_path)
    for pattern in (r"^Error", r"^\[ERROR"):
        if re.search(pattern, text, re.M):
            fail(f"{log_path} reports an error")
    groups = text_groups(log_path, text)
    reported = json_groups(json_path)
    scale = groups["Total"]["total"]
    if scale <= 0.0:
        fail(f"{log_path}: zero total power")
    for group in GROUPS + ["Total"]:
        for component in COMPONENTS:
            if not close(groups[group][component], reported[group][component], scale):
                fail(f"{log_path} and {json_path} disagree on {group} {component}")
            if groups[group][component] < 0.0:
                fail(f"{log_path}: negative {group} {component}")
        parts = sum(groups[group][component] for component in COMPONENTS[:3])
        if not close(parts, groups[group]["total"], scale):
            fail(f"{log_path}: the {group} components do not add up to its total")
    for component in COMPONENTS:
        if not close(sum(groups[group][component] for group in GROUPS), groups["Total"][component], scale):
            fail(f"{log_path}: the groups do not add up to the {component} total")
    return text, groups


def main():
    arguments = sys.argv[1:]
    spef = "--spef" in arguments
    arguments = [argument for argument in arguments if argument != "--spef"]
    if len(arguments) != 4:
        sys.exit("usage: power_ratio.py [--spef] IDLE_LOG IDLE_JSON FULL_LOG FULL_JSON")

    results = {}
    for window, log_path, json_path in (("idle", arguments[0], arguments[1]), ("full", arguments[2], arguments[3])):
        text, groups = window_power(log_path, json_path)
        share, annotated, total = annotated_share(log_path, text)
        print(f"{window}: {annotated} of {total} pins annotated from the VCD ({100 * share:.1f}%)")
        if share < MIN_ANNOTATED:
            fail(f"{window}: only {100 * share:.1f}% of the pins have activity, {100 * MIN_ANNOTATED:.0f}% needed")
        if spef:
            whole, partial, loaded = parasitic_annotation(log_path, text)
            print(f"{window}: {whole} drivers without parasitics ({loaded} of them with loads), "
                  f"{partial} partly without")
            if partial or loaded:
                for name in re.findall(r"^Unannotated driver (?:with loads|not found): (.+)$", text, re.M)[:10]:
                    print(f"{window}: no parasitics on the loaded driver {name}")
                fail(f"{window}: the SPEF misses nets that have loads")
        results[window] = groups

    # Groups of both windows
    print(f"{'window':<7} {'group':<15} {'internal mW':>12} {'switching mW':>13} {'leakage mW':>11} {'total mW':>10}")
    cells = {}
    for window in ("idle", "full"):
        groups = results[window]
        cells[window] = {component: sum(groups[group][component] for group in CELL_GROUPS) for component in COMPONENTS}
        rows = [(group, groups[group]) for group in CELL_GROUPS]
        rows += [("standard cells", cells[window]), ("Macro", groups["Macro"])]
        for name, row in rows:
            print(f"{window:<7} {name:<15} {1e3 * row['internal']:>12.4f} {1e3 * row['switching']:>13.4f} "
                  f"{1e3 * row['leakage']:>11.4f} {1e3 * row['total']:>10.4f}")

    idle = cells["idle"]["total"]
    full = cells["full"]["total"]
    print(f"standard cells, idle {1e3 * idle:.3f} mW, full load {1e3 * full:.3f} mW")
    if full <= 0.0:
        fail("zero full-load power")
    if full <= idle:
        fail("full load draws no more than idle, so the windows are wrong")
    ratio = idle / full
    print(f"ratio {100 * ratio:.1f}%, limit {100 * LIMIT:.0f}%")
    print("POWER PASS" if ratio <= LIMIT else "POWER FAIL")
    sys.exit(0 if ratio <= LIMIT else 1)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        fail(f"power_ratio.py stopped: {error!r}")
