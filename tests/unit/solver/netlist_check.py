#!/usr/bin/env python3
"""Fail when a mapped netlist reads a net that nothing drives."""

import re
import sys

OUTPUT_PINS = {"Y", "QN", "CON", "SN", "H", "L"}


def bits(declaration: str) -> list[str]:
    match = re.match(r"(?:\[(\d+):(\d+)\]\s*)?(\S+)", declaration.strip())
    if not match:
        raise ValueError(f"cannot read declaration {declaration!r}")
    high, low, name = match.groups()
    if high is None:
        return [name]
    first, last = sorted((int(high), int(low)))
    return [f"{name}[{index}]" for index in range(first, last + 1)]


def main(path: str) -> int:
    text = open(path).read()
    if not re.search(r"^\s*module\s+\w+", text, re.M):
        print(f"FAIL {path} has no module")
        return 1

    inputs = set()
    for declaration in re.findall(r"^\s*input\s+(.*?);", text, re.M):
        inputs.update(bits(declaration))

    driven = set()
    read = set()
    for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", text):
        net = net.strip()
        if not net or re.match(r"\d+'", net):
            continue
        (driven if pin in OUTPUT_PINS else read).add(net)
    for target, source in re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?);", text, re.M):
        driven.add(target.strip())
        read.update(name.strip() for name in re.findall(r"[^\s{},]+", source) if not re.match(r"\d+'", name))

    if not driven:
        print(f"FAIL {path} has no cells")
        return 1
    floating = sorted(net for net in read - driven - inputs)
    if floating:
        print(f"FAIL {len(floating)} nets read but not driven, e.g. {floating[:5]}")
        return 1
    print(f"PASS netlist: {len(driven)} driven nets, none floating")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
