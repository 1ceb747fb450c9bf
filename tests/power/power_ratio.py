#!/usr/bin/env python3
"""Idle to full-load ratio of standard-cell power from two OpenSTA reports."""

import json
import re
import sys

LIMIT = 0.15
MIN_ANNOTATED = 0.90
GROUPS = ["Sequential", "Combinational", "Clock", "Pad"]


def fail(message):
    print(f"FAIL {message}")
    print("POWER FAIL")
    sys.exit(1)


def annotated_share(log_path):
    """Share of pins that took their activity from the VCD."""
    try:
        with open(log_path) as log:
            text = log.read()
    except OSError as error:
        fail(f"cannot read {log_path}: {error}")
    for pattern in (r"^Error", r"^\[ERROR"):
        if re.search(pattern, text, re.M):
            fail(f"{log_path} reports an error")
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


def cell_power(json_path):
    """Standard-cell power in W, every group but the macros."""
    try:
        with open(json_path) as report:
            groups = json.load(report)
    except (OSError, ValueError) as error:
        fail(f"cannot read {json_path}: {error}")
    missing = [group for group in GROUPS + ["Macro", "Total"] if group not in groups]
    if missing:
        fail(f"{json_path} lacks {', '.join(missing)}")
    cells = sum(float(groups[group]["total"]) for group in GROUPS)
    if abs(cells + float(groups["Macro"]["total"]) - float(groups["Total"]["total"])) > 0.01 * float(groups["Total"]["total"]):
        fail(f"{json_path}: the groups do not add up to the total")
    return cells, groups


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: power_ratio.py IDLE_LOG IDLE_JSON FULL_LOG FULL_JSON")
    results = {}
    for window, log_path, json_path in (("idle", sys.argv[1], sys.argv[2]), ("full", sys.argv[3], sys.argv[4])):
        share, annotated, total = annotated_share(log_path)
        print(f"{window}: {annotated} of {total} pins annotated from the VCD ({100 * share:.1f}%)")
        if share < MIN_ANNOTATED:
            fail(f"{window}: only {100 * share:.1f}% of the pins have activity, {100 * MIN_ANNOTATED:.0f}% needed")
        results[window] = cell_power(json_path)

    print(f"{'group':<14} {'idle mW':>10} {'full mW':>10}")
    for group in GROUPS + ["Macro"]:
        print(f"{group:<14} {1e3 * float(results['idle'][1][group]['total']):>10.3f} "
              f"{1e3 * float(results['full'][1][group]['total']):>10.3f}")
    idle = results["idle"][0]
    full = results["full"][0]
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
    main()
