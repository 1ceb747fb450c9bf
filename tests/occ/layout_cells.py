#!/usr/bin/env python3
"""Kit cell models for the SDF simulation of the layout, one copy for each threshold voltage."""

import os
import re
import sys

# The kit ships Verilog for the RVT cells only, and the LVT and SLVT cells
# have the same functions. Every copy gets a timescale of 1ps/1fs, because the
# kit's 10 ps precision would round each annotated delay and move every pulse
# edge at a leaf by up to half of that per stage.
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
VT_TAGS = ["R", "L", "SL"]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: layout_cells.py OUTPUT")
    kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell")
    parts = []
    for name in KIT_FILES:
        path = os.path.join(kit, name)
        if not os.path.isfile(path):
            sys.exit(f"layout_cells: missing {path}")
        with open(path) as source:
            text = source.read()
        text, count = re.subn(r"`timescale\s+1ns/10ps", "`timescale 1ps/1fs", text)
        if count == 0 or "`timescale" in text.replace("`timescale 1ps/1fs", ""):
            sys.exit(f"layout_cells: unexpected timescale in {path}")
        if not re.search(r"specify\s*\(", text):
            sys.exit(f"layout_cells: no specify paths in {path}")
        for tag in VT_TAGS:
            parts.append(f"// {name}, {tag}\n")
            parts.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{tag}", text))
    with open(sys.argv[1], "w") as output:
        output.write("".join(parts))


if __name__ == "__main__":
    main()
