#!/usr/bin/env python3
"""Write the kit's cell models once for each threshold voltage.

With --two-state the kit's flops and clock gate are replaced by our own
models in seq_cells.v and the UDP tables are left out, for Verilator."""

import os
import re
import sys

# The kit ships Verilog for the RVT cells only. The LVT and SLVT cells have
# the same functions, so each module is written again under their suffixes.
# Flop and latch outputs get 20 ps, because in a zero-delay netlist a flop
# behind the root gate would otherwise see data that a flop ahead of the
# gate launched on the same clock edge.
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
VT_TAGS = ["R", "L", "SL"]
EMPTY_CELLS = ["TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]
CLOCK_TO_Q = "0.02"


def main():
    arguments = [argument for argument in sys.argv[1:] if argument != "--two-state"]
    two_state = len(arguments) < len(sys.argv) - 1
    if len(arguments) != 1:
        sys.exit("usage: kit_cells.py [--two-state] OUTPUT")
    kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell")
    paths = [os.path.join(kit, name) for name in KIT_FILES]
    if two_state:
        paths = [path for path in paths if "_SEQ_" not in path]
        paths.append(os.path.join(os.path.dirname(os.path.abspath(__file__)), "seq_cells.v"))
    parts = []
    for path in paths:
        name = os.path.basename(path)
        if not os.path.isfile(path):
            sys.exit(f"kit_cells: missing {path}")
        with open(path) as source:
            text = source.read()
        if "module" not in text:
            sys.exit(f"kit_cells: no module in {path}")
        text = re.sub(r"buf \((QN?), (int_fwire_IQN?)\);", rf"buf #({CLOCK_TO_Q}) (\1, \2);", text)
        if two_state:
            text = re.sub(r"`ifdef _udp_def_\w+\s*`else\s*`define _udp_def_\w+\s*primitive .*?endprimitive\s*`endif", "", text, flags=re.S)
            if "primitive" in text:
                sys.exit(f"kit_cells: UDP left in {path}")
        for tag in VT_TAGS:
            parts.append(f"// {name}, {tag}\n")
            parts.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{tag}", text))
    for tag in VT_TAGS:
        for cell in EMPTY_CELLS:
            parts.append(f"module {cell}_ASAP7_75t_{tag};\nendmodule\n")
    with open(arguments[0], "w") as output:
        output.write("".join(parts))


if __name__ == "__main__":
    main()
