# Global placement, scan stitching, repair and detailed placement

source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/scan.tcl

flow_read_db $build_dir/2_floorplan.odb
flow_set_layers
flow_dont_use

# Pins follow a quick first placement of the cells without them
global_placement -skip_io -skip_nesterov_place -density $place_density
flow_pin_constraints
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# Timing-driven placement took about 17 minutes against 1.5 plain at full
# size, so it stays a setting for runs outside CI.
if {$place_timing_driven} {
    flow_read_sdc $::env(SDC_FUNC)
    global_placement -timing_driven -density $place_density
} else {
    global_placement -density $place_density
}

# The clock roots go to their planned spots, core at the die centre and tx
# in the north gap under its pins. The legalizer later takes each cell to the
# nearest free site.
proc move_cells {patterns x y} {
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[match_any [plain_name $inst] $patterns]} {
            $inst setLocation $x $y
            incr moved
        }
    }
    if {$moved == 0} {
        flow_fail "no cells match $patterns"
    }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
move_cells $core_root_cells [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
move_cells $tx_root_cells [expr {round(([lindex $tx_gap 0] + [lindex $tx_gap 1]) / 2 * $dbu)}] [expr {[$core yMax] - round(42 * $dbu)}]

# Stitching goes ahead of the constraints where it can, because every new
# connection updates the timer once they are read.
scan_stitch
if {!$place_timing_driven} {
    flow_read_sdc $::env(SDC_FUNC)
}

estimate_parasitics -placement
buffer_ports
# Tie cells go first: made after the test-mode cases were lifted and set
# again, their outputs were not taken for constants, and the four constant
# response outputs read as unconstrained endpoints.
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_$flop_vt_tag/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_$flop_vt_tag/H
flow_repair_design

# scan_en to the root synchronizers
# Through the scan enable tree, scan_en reached u_tx_root.se_meta about 1 ns
# after the pin at SS, more than the three-period tester rule leaves. Each
# se_meta D pin gets a buffer of its own on the port net, beside the pin, and
# later repair leaves these nets alone. The pin cannot drive the wire itself
# (over 0.5 ns of slew at the D pins).
set port_net [[$block findBTerm scan_en] getNet]
set port_box [[$block findBTerm scan_en] getBBox]
set se_buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
foreach domain {core tx} {
    set se_pin [[$block findInst u_${domain}_root.se_meta] findITerm D]
    set se_buffer [odb::dbInst_create $block $se_buffer_master scan_en_buffer_$domain]
    set se_net [odb::dbNet_create $block scan_en_$domain]
    [$se_buffer findITerm A] connect $port_net
    [$se_buffer findITerm Y] connect $se_net
    $se_pin disconnect
    $se_pin connect $se_net
    $se_buffer setLocation [$port_box xCenter] [expr {[$port_box yCenter] + 2 * $dbu}]
    $se_buffer setPlacementStatus PLACED
}

# global_connect skips a dont_touch cell, so the supplies go first.
global_connect
foreach domain {core tx} {
    set_dont_touch [get_cells scan_en_buffer_$domain]
    set_dont_touch [get_nets scan_en_$domain]
}
set_dont_touch [get_nets [$port_net getName]]

detailed_placement -max_displacement $dpl_max_displacement
estimate_parasitics -placement
set lines [list "placed     [flow_slack_summary]"]

# Setup repair on the placed design
# Synthesis maps for an ideal load and leaves most logic in RVT. On the
# placed netlist of run r11 a setup repair took func from -166.4 ps to
# +5.8 ps in 80 s, almost all of it by Vt swaps, which the tree stage would
# otherwise do later.
repair_timing -setup -setup_margin $setup_margin_ps -skip_pin_swap
detailed_placement -max_displacement $dpl_max_displacement
optimize_mirroring
check_placement -verbose

global_connect
flow_check_macros
flow_check_supply
flow_check_constraints func

estimate_parasitics -placement
lappend lines "repaired   [flow_slack_summary]"
flow_write_report place.txt [join $lines \n]
puts [join $lines \n]
report_worst_slack -max
report_tns

write_db $build_dir/3_place.odb
