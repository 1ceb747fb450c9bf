# Hold repair at both corners after the clock tree

source $::env(FLOW_DIR)/lib.tcl

flow_read_db_corners $build_dir/4_1_cts.odb
set ::clock_tree_built 1
flow_read_sdc $::env(SDC_FUNC)
flow_set_layers
flow_dont_use
set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement
set lines [list "before     [flow_slack_summary]"]

# Hold cells are free for this repair only.
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement -max_displacement $dpl_max_displacement
optimize_mirroring
check_placement -verbose
global_connect
flow_check_supply

estimate_parasitics -placement
lappend lines "repaired   [flow_slack_summary]"
flow_write_report hold.txt [join $lines \n]
puts [join $lines \n]
flow_write_report hold_paths.txt [flow_capture {
    report_checks -path_delay min -scenes ff -fields {fanout cap slew} -digits 1
    report_checks -path_delay min -scenes ss -fields {fanout cap slew} -digits 1
}]

write_db $build_dir/4_cts.odb
