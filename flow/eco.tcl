# ECO on the routed database: Vt swaps with extracted parasitics
#
# A slower or faster Vt of the same cell has the same footprint and pins, so
# the routing stays as it is and only the fill and the GDS follow. The stage
# runs once for each mode (ECO_MODE), each session taking the swaps of the
# ones before it. Extraction drops the router's patches from the database in
# memory (run r12's first ECO lost five M2 patches from its GDS), so these
# sessions only find the swaps, and eco_apply.tcl makes them on a fresh copy
# of the routed database.

source $::env(FLOW_DIR)/lib.tcl

set mode $::env(ECO_MODE)
flow_read_db_corners $build_dir/5_route.odb
set ::clock_tree_built 1
flow_set_layers
flow_rename_clashing_nets

set block [ord::get_db_block]
set swaps {}
set swap_file $report_dir/eco_swaps.txt
if {$mode ne "func"} {
    set file [open $swap_file]
    set swaps [split [string trim [read $file]] \n]
    close $file
    foreach swap $swaps {
        lassign $swap name from to
        [$block findInst $name] swapMaster [[ord::get_db] findMaster $to]
    }
}

# Extracted parasitics at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_eco.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/5_eco.spef
}
flow_read_sdc $::env(SDC_[string toupper $mode])
set lines [list "$mode routed     [flow_slack_summary]"]

proc swap_to {inst master} {
    set cell [sta::find_instance [$inst getName]]
    if {$cell eq "NULL" || $cell eq ""} {
        flow_fail "no timing instance for [$inst getName]"
    }
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
}

proc flavour {master order} {
    foreach {from to} $order {
        if {[string match "*_ASAP7_75t$from" $master]} {
            set name "[string range $master 0 end-[string length $from]]$to"
            if {[get_lib_cells -quiet */$name] ne ""} {
                return $name
            }
        }
    }
    return ""
}

# Slew
# Run r12 signed off with 35 pins over the 0.32 ns slew limit at SS, on the
# routed QN nets of a few stream and accumulator flops, which the repair on
# global-route estimates did not see. Their drivers take a faster Vt. The
# limit holds in every mode, and shift and capture time nets that func holds
# constant, so each mode's session mends its own misses.
for {set round 0} {$round < $eco_rounds} {incr round} {
    set report [flow_capture {report_check_types -max_slew -violators}]
    set drivers {}
    foreach line [split $report \n] {
        if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            dict set drivers [[$driver getInst] getName] [$driver getInst]
        }
    }
    set changed 0
    foreach inst [dict values $drivers] {
        set master [[$inst getMaster] getName]
        set faster [flavour $master {_R _L _L _SL}]
        if {$faster eq ""} {
            continue
        }
        swap_to $inst $faster
        lappend swaps [list [$inst getName] $master $faster]
        incr changed
    }
    if {$changed == 0} {
        break
    }
}
set slew_left [regexp -all -line {\(VIOLATED\)} [flow_capture {report_check_types -max_slew -violators}]]
lappend lines "$mode slew pins over the limit after the swaps: $slew_left"

# Cells of a path's data part, from the endpoint back
# A path lists its pins from the endpoint back to the clock port, through
# the launch clock's tree. Until run r16 the ECO walked that list reversed,
# from the clock port, so it took the first data cell after the start and
# not the one nearest the endpoint, and a trial on run r15 slowed a core
# tree buffer for hold, which moves every flop below it. Only the pins
# ahead of the startpoint count now, and never a flop, a gate or a cell on
# a clock net.
proc data_cells {path_end} {
    set pins [[$path_end path] pins]
    set start [lsearch -exact $pins [get_property $path_end startpoint]]
    if {$start < 0} {
        flow_fail "no startpoint in the path to [get_full_name [get_property $path_end endpoint]]"
    }
    set cells {}
    foreach pin [lrange $pins 0 [expr {$start - 1}]] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[$iterm getInst] isBlock]} {
            continue
        }
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL" || ([$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK")} {
            continue
        }
        if {[lsearch -exact $cells $inst] < 0} {
            lappend cells $inst
        }
    }
    return $cells
}

# Setup
# Run r14 routed at +8.7 ps of setup at SS in the solver, under the 10 ps
# margin, because extraction took back part of what the route stage's repair
# had gained. On each path short of the margin, the data cells from the
# endpoint back take a faster flavour one at a time, and a swap stays when
# the endpoint gains and the worst hold slack stays at the ECO's hold
# margin, or where it is already under the margin, gets no worse.
set setup_swaps 0
# find_timing_paths takes its slack bound in the constraints' unit (ps).
# Until run r15 the bounds here were given in seconds, so the ECO took only
# paths under 0 ps and not those under its margins.
for {set round 0} {$round < $eco_rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -slack_max $setup_margin_ps \
        -group_path_count 200 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        break
    }
    # A swap frees the paths that find_timing_paths returned, so their pins
    # are read first.
    set path_cells [lmap path_end $paths {list [get_property $path_end endpoint] [data_cells $path_end]}]
    set changed 0
    foreach entry $path_cells {
        lassign $entry endpoint cells
        foreach inst $cells {
            set master [[$inst getMaster] getName]
            set faster [flavour $master {_R _L _L _SL}]
            if {$faster eq ""} {
                continue
            }
            set slack_before [get_property $endpoint slack_max]
            set hold_bar [expr {min([sta::worst_slack_cmd min], $eco_hold_margin_ps * 1e-12)}]
            swap_to $inst $faster
            if {[get_property $endpoint slack_max] <= $slack_before || [sta::worst_slack_cmd min] < $hold_bar} {
                swap_to $inst $master
                continue
            }
            lappend swaps [list [$inst getName] $master $faster]
            incr changed
            incr setup_swaps
            if {[get_property $endpoint slack_max] >= $setup_margin_ps} {
                break
            }
        }
    }
    if {$changed == 0} {
        break
    }
}
lappend lines "$mode setup swaps: $setup_swaps, [flow_slack_summary]"

# Hold
# Run r12 routed with 2.9 ps of hold at global route and -2.7 ps once
# extracted (occ_core_pulses to the OCC counter at SS), and shift, which the
# flow did not repair then, missed by 8.3 ps from scan_in[15]. On each path short
# of the margin, the data cell nearest the endpoint that has a slower
# flavour takes it, as long as the endpoint gains, the worst hold slack
# gets no worse, and the worst setup slack stays at the margin, or where it
# is already under the margin, gets no worse. In a trial with placement
# estimates, a slower input buffer at scan_in[15] cost its endpoint 27 ps,
# since the port's driver then saw another load, so the endpoint is read
# again after each swap. Run r14 routed
# with 8.7 ps of setup, in the solver far from the OCC counter, and a bar at
# the margin alone then refused every hold swap.
for {set round 0} {$round < $eco_rounds} {incr round} {
    set paths [find_timing_paths -path_delay min -slack_max $eco_hold_margin_ps \
        -group_path_count 200 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        break
    }
    set path_cells [lmap path_end $paths {list [get_property $path_end endpoint] [data_cells $path_end]}]
    set changed 0
    foreach entry $path_cells {
        lassign $entry endpoint cells
        foreach inst $cells {
            set master [[$inst getMaster] getName]
            set slower [flavour $master {_SL _L _L _R}]
            if {$slower eq ""} {
                continue
            }
            set setup_bar [expr {min([sta::worst_slack_cmd max], $setup_margin_ps * 1e-12)}]
            set hold_bar [expr {min([sta::worst_slack_cmd min], $eco_hold_margin_ps * 1e-12)}]
            set slack_before [get_property $endpoint slack_min]
            swap_to $inst $slower
            if {[sta::worst_slack_cmd max] < $setup_bar || [get_property $endpoint slack_min] <= $slack_before ||
                [sta::worst_slack_cmd min] < $hold_bar} {
                swap_to $inst $master
                continue
            }
            lappend swaps [list [$inst getName] $master $slower]
            incr changed
            break
        }
    }
    if {$changed == 0} {
        break
    }
}

lappend lines "$mode repaired   [flow_slack_summary]"
lappend lines "swaps so far [llength $swaps]"
flow_write_report eco_$mode.txt [join $lines \n]
puts [join $lines \n]
flow_write_report eco_swaps.txt [join $swaps \n]
