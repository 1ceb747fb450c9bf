# Buffers on the nets whose slew the ECO's Vt swaps could not mend
#
# In run r16 the QN net of u_datapath.u_stream.stage_obs[0][60] ran 112 um
# to two loads at the east edge and read 328 ps of slew at SS, after the ECO
# had given its driver the fastest flavour. Each such net gets a buffer half
# way between its driver and its late loads, and only those nets are routed
# again. The ECO's parasitics still hold here, since its swaps kept every
# shape.

source $::env(FLOW_DIR)/lib.tcl

flow_read_db_corners $build_dir/5_eco.odb
set ::clock_tree_built 1
flow_set_layers
flow_rename_clashing_nets
set block [ord::get_db_block]
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/5_eco.spef
}
flow_read_sdc $::env(SDC_FUNC)

# Late loads by net
set late_loads {}
foreach line [split [flow_capture {report_check_types -max_slew -violators}] \n] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
        continue
    }
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK" || [$iterm isOutputSignal]} {
        flow_fail "slew miss at $name that a buffer cannot mend"
    }
    dict lappend late_loads [[$iterm getNet] getName] [list $iterm $pin]
}

set lines {}
set index 0
if {[dict size $late_loads] > 0} {
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental

    # One buffer a net
    set slew_buffer BUFx4_ASAP7_75t_SL
    set units [$block getDbUnitsPerMicron]
    dict for {net_name loads} $late_loads {
        set net [$block findNet $net_name]
        lassign [[[$net getFirstOutput] getInst] getLocation] x0 y0
        set x 0
        set y 0
        foreach load $loads {
            lassign [[[lindex $load 0] getInst] getLocation] xi yi
            incr x $xi
            incr y $yi
        }
        set x [expr {($x0 + $x / [llength $loads]) / 2.0 / $units}]
        set y [expr {($y0 + $y / [llength $loads]) / 2.0 / $units}]
        insert_buffer -buffer_cell [lindex [get_lib_cells */$slew_buffer] 0] -load_pins [lmap load $loads {lindex $load 1}] \
            -location [list $x $y] -buffer_name slew_buffer_$index -net_name slew_net_$index
        lappend lines [format "slew buffer %d on %s for %d loads at (%.1f, %.1f) um" $index $net_name [llength $loads] $x $y]
        incr index
    }

    # Only the new buffers move
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match slew_buffer_* [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement $dpl_max_displacement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Route the touched nets again
    dict for {net_name loads} $late_loads {
        set wire [[$block findNet $net_name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    set_thread_count $::env(THREADS)
    detailed_route -output_drc $report_dir/slew_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
    set file [open $report_dir/slew_route_drc.rpt]
    set left [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    if {$left > 0} {
        flow_fail "$left router violations after the slew buffers"
    }
    global_connect
    flow_check_supply
}
lappend lines "slew buffers after the ECO: $index"
flow_write_report slew.txt [join $lines \n]
puts [join $lines \n]

write_db $build_dir/5_slew.odb
