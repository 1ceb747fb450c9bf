# Hold ECO on the routed database: Vt swaps with extracted parasitics
#
# A slower Vt of the same cell has the same footprint and pins, so the
# routing stays as it is and only the fill and the GDS follow. Extraction
# drops the router's patches from the database in memory (run r12's first
# ECO lost five M2 patches from its GDS), so this session only finds the
# swaps, and eco_apply.tcl makes them on a fresh copy of the routed database.

source $::env(FLOW_DIR)/lib.tcl

flow_read_db_corners $build_dir/5_route.odb
set ::clock_tree_built 1
flow_set_layers
flow_rename_clashing_nets

# Extracted parasitics at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_eco.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/5_eco.spef
}
flow_read_sdc $::env(SDC_FUNC)
set lines [list "routed     [flow_slack_summary]"]

# Swaps
# Run r12 routed with 2.9 ps of hold at global route and -2.7 ps once
# extracted (occ_core_pulses to the OCC counter at SS). On each path short of
# the margin, the data cell nearest the endpoint that has a slower flavour
# (SL, then L, then R) takes it, as long as setup keeps its margin.
proc slower_master {master} {
    foreach {from to} {_SL _L _L _R} {
        if {[string match "*_ASAP7_75t$from" $master]} {
            set name "[string range $master 0 end-[string length $from]]$to"
            if {[get_lib_cells -quiet */$name] ne ""} {
                return $name
            }
        }
    }
    return ""
}

set swaps {}
for {set round 0} {$round < $eco_rounds} {incr round} {
    set paths [find_timing_paths -path_delay min -slack_max [expr {$eco_hold_margin_ps * 1e-12}] \
        -group_path_count 200 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        break
    }
    set changed 0
    foreach path_end $paths {
        set pins [lreverse [[$path_end path] pins]]
        foreach pin $pins {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {$inst eq "NULL" || [$inst isBlock]} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {[string match {[SD]DF*} $master]} {
                continue
            }
            set slower [slower_master $master]
            if {$slower eq ""} {
                continue
            }
            replace_cell [get_cells [get_full_name [get_cells -of_objects $pin]]] [lindex [get_lib_cells */$slower] 0]
            if {[sta::worst_slack_cmd max] < $setup_margin_ps * 1e-12} {
                replace_cell [get_cells [get_full_name [get_cells -of_objects $pin]]] [lindex [get_lib_cells */$master] 0]
                continue
            }
            lappend swaps "[$inst getName] $master $slower"
            incr changed
            break
        }
    }
    if {$changed == 0} {
        break
    }
}
foreach swap $swaps {
    lappend lines "swap       $swap"
}
lappend lines "repaired   [flow_slack_summary]"
flow_write_report eco.txt [join $lines \n]
puts [join $lines \n]
flow_write_report eco_swaps.txt [join $swaps \n]
