#!/usr/bin/env python3
"""Worst setup slack per register group from an OpenSTA endpoint report."""

import re
import sys

worst = {}
count = {}
with open(sys.argv[1]) as report:
    for line in report:
        match = re.match(r"^(\S+)\s.*\s(-?\d+\.\d+)\s+\((VIOLATED|MET)\)\s*$", line)
        if not match:
            continue
        stem = re.sub(r"\[\d+\]", "[]", match.group(1).split("$")[0].split("/")[0])
        slack = float(match.group(2))
        worst[stem] = min(worst.get(stem, slack), slack)
        count[stem] = count.get(stem, 0) + 1

if not worst:
    sys.exit("no endpoint found in the report")
print(f"{'slack ps':>9} {'bits':>5}  register")
for stem, slack in sorted(worst.items(), key=lambda item: item[1]):
    print(f"{slack:9.1f} {count[stem]:5d}  {stem}")
