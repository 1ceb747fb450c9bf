# Global placement, scan stitching, repair and detailed placement

source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/scan.tcl

flow_read_db $build_dir/2_floorplan.odb
flow_read_sdc $::env(SDC_FUNC)
flow_set_layers
flow_dont_use

# Pins follow a first placement without them
global_placement -skip_io -density $place_density
flow_pin_constraints
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

if {$place_routability} {
    global_placement -timing_driven -routability_driven -density $place_density
} else {
    global_placement -timing_driven -density $place_density
}

scan_stitch

estimate_parasitics -placement
buffer_ports
repair_design
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_$flop_vt_tag/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_$flop_vt_tag/H

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
flow_check_macros
flow_check_supply
flow_check_constraints func

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build_dir/3_place.odb
