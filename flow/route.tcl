# Global route, repair on routed estimates, antennas and detailed route

source $::env(FLOW_DIR)/lib.tcl

flow_read_db_corners $build_dir/4_cts.odb
set ::clock_tree_built 1
flow_set_layers
flow_dont_use

# Global route
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $report_dir/congestion.rpt -verbose
write_db $build_dir/5_1_grt.odb

# The constraints follow the parasitics, since the port budgets count from
# the mean clock arrival that they give.
estimate_parasitics -global_routing
flow_read_sdc $::env(SDC_FUNC)
set lines [list "after global route  [flow_slack_summary]"]

# Setup and hold repair on global-route parasitics
# Run r11 lost 76 ps of setup from the tree stage to global route, and
# r10 signed off at -72.8 ps. On r11's global route this setup repair took
# func from -62.2 ps to +10.3 ps in 90 s. Hold cells are free for the hold
# repair only.
global_route -start_incremental
flow_repair_design
repair_timing -setup -setup_margin $setup_margin_ps -skip_pin_swap
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin_ps
set_dont_use [get_lib_cells $hold_cells]
detailed_placement -max_displacement $dpl_max_displacement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
global_connect
flow_check_supply

estimate_parasitics -global_routing
lappend lines "after repair        [flow_slack_summary]"
flow_write_report route_paths.txt [flow_capture {
    report_checks -path_delay max -scenes ss -fields {fanout cap slew} -digits 1
    report_checks -path_delay min -scenes ff -fields {fanout cap slew} -digits 1
}]
write_db $build_dir/5_2_grt_repaired.odb

# ASAP7 states no antenna rules and has no diode cell, so there is nothing
# to repair. The check took ten minutes on the global route in run r07 and
# is left to sign-off.

# Detailed route
set_thread_count $::env(THREADS)
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
lappend lines "router violations   [flow_route_violations]"

flow_write_report route.txt [join $lines \n]
puts [join $lines \n]

write_db $build_dir/5_route.odb
