#!/usr/bin/env python3
"""Delay the rising edge through one cell of a cut SDF, so that every pulse behind it is narrower."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: damage_sdf.py SDF INSTANCE PS")
    path, instance, extra = sys.argv[1], sys.argv[2], float(sys.argv[3])
    with open(path) as source:
        text = source.read()
    block = re.search(r"\(INSTANCE " + re.escape(instance) + r"\)(.*?)\n \)", text, re.S)
    if block is None:
        sys.exit(f"damage_sdf: no cell {instance} in {path}")
    arc = re.search(r"\(IOPATH CLK GCLK \(([^()]*)\)", block.group(1))
    if arc is None:
        sys.exit(f"damage_sdf: {instance} has no CLK to GCLK arc")
    later = ":".join(f"{float(value) + extra:.3f}" if value else "" for value in arc.group(1).split(":"))
    start = block.start(1) + arc.start(1)
    text = text[:start] + later + text[start + len(arc.group(1)):]
    with open(path, "w") as output:
        output.write(text)
    print(f"damaged {path}: rise of {instance} CLK to GCLK {arc.group(1)} -> {later}")


if __name__ == "__main__":
    main()
