# Hold repair at both corners after the clock tree, in one mode a session
#
# The stage runs three times: func first, then capture on func's result,
# then shift. Capture clocks cfg and orx on shift_clk and reads the ports
# against other mean arrivals, so a repair in func alone left a capture
# endpoint 0.7 ps short at sign-off in run r10. Shift times the scan-in
# ports and the chains on shift_clk: without a shift pass, run r12 missed
# hold by 8.3 ps at SS from scan_in[15] into its chain's first flop.

source $::env(FLOW_DIR)/lib.tcl

set mode $::env(HOLD_MODE)
flow_read_db_corners $build_dir/$::env(HOLD_IN)
set ::clock_tree_built 1
flow_set_layers
flow_dont_use
set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement
# The constraints follow the parasitics, since the port budgets count from
# the mean clock arrival that they give.
flow_read_sdc $::env(SDC_[string toupper $mode])
set lines [list "$mode before     [flow_slack_summary]"]

# Hold cells are free for this repair only.
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement -max_displacement $dpl_max_displacement
optimize_mirroring
check_placement -verbose
global_connect
flow_check_supply

estimate_parasitics -placement
lappend lines "$mode repaired   [flow_slack_summary]"
flow_write_report hold_$mode.txt [join $lines \n]
puts [join $lines \n]
flow_write_report hold_paths_$mode.txt [flow_capture {
    report_checks -path_delay min -scenes ff -fields {fanout cap slew} -digits 1
    report_checks -path_delay min -scenes ss -fields {fanout cap slew} -digits 1
}]

write_db $build_dir/$::env(HOLD_OUT)
