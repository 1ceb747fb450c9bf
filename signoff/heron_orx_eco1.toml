# Heron-ORX ECO 1 sign-off configuration: scan_en taken to the core and tx
# root synchronizers from its port, on the routed database of release 1.0.
# It runs at commit ed51f02, whose make eco1 builds the ECO's database.
include = ["signoff/heron_orx.limits.toml", "signoff/heron_orx.common.toml"]

[vars]
build = "build/heron_orx_eco1"
release = "build/heron_orx"

# The logic is that of the release, so equivalence compares with its netlist.
[files]
synth = "$release/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[frozen]
start = "$release/6_final.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "two buffers beside the scan_en pin drive the se_meta D pins, which leave the scan enable tree. No cell of the release moves, and the fill beside the pin makes room for the buffers, so base_layers is not kept"

# Size of the change: two buffers, and five nets routed again (the port
# net, the two new nets and the two tree nets that lose a load)
[[goal]]
figure = "cells_added"
max = 2

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 5
