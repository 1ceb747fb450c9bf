# Heron-ORX sign-off configuration, following the implementation
include = ["signoff/heron_orx.limits.toml", "signoff/heron_orx.common.toml"]

# Another build or an earlier stage's database can stand in while working
# (-D final=3_place)
[vars]
build = "build/heron_orx"
final = "6_final"

[files]
synth = "$build/1_synth.v"
odb = "$build/$final.odb"
gds = "$build/$final.gds"
