# SDF of a netlist at one corner, for tests/occ/layout.sh

foreach lib $::env(OCC_LIBS) {
    read_liberty $lib
}
read_verilog $::env(OCC_NETLIST)
link_design heron_orx
if {$::env(OCC_SPEF) ne ""} {
    read_spef $::env(OCC_SPEF)
}

# Propagated clocks, so that every clock net gets the slew of its own driver
# rather than the ideal slew of 0
set clock_tree_built 1
read_sdc $::env(OCC_SDC)
report_parasitic_annotation
sta::redirect_file_begin $::env(OCC_UNANNOTATED)
report_parasitic_annotation -report_unannotated
sta::redirect_file_end

write_sdf -no_timestamp -digits 3 $::env(OCC_SDF)
puts "OCC SDF WRITTEN"
