# The worst setup and hold endpoints of one mode at SS and FF, by class
#
# Reads the final database and its SPEF at both corners, then the mode's
# constraints. For each corner and check it reads the WORST_COUNT worst
# endpoints of every path group, lists the WORST_COUNT worst of the mode
# with their slack, startpoint and class, and gives the worst slack of each
# class over every endpoint read. Classes, first match wins: scan SI, SRAM pin, reset, input
# port, output port, crossing (launch and capture clocks differ), and
# register to register within one clock.

source $::env(FLOW_DIR)/lib.tcl

set mode $::env(WORST_MODE)
set count [expr {[info exists ::env(WORST_COUNT)] ? $::env(WORST_COUNT) : 20}]
set database $::env(WORST_DB)
set spef $::env(WORST_SPEF)
foreach path [list $database $spef] {
    if {![file exists $path] || [file size $path] == 0} {
        flow_fail "missing or empty $path"
    }
}

flow_read_db_corners $database
set ::clock_tree_built 1
flow_set_layers
foreach corner {ss ff} {
    read_spef -corner $corner $spef
}
flow_read_sdc $::env(SDC_[string toupper $mode])

proc path_class {path_end} {
    set start [string map {\\ {}} [get_full_name [get_property $path_end startpoint]]]
    set end [string map {\\ {}} [get_full_name [get_property $path_end endpoint]]]
    set launch [get_property $path_end startpoint_clock]
    set capture [get_property $path_end endpoint_clock]
    if {[string match */SI $end]} {
        return scan_si
    }
    foreach pin [list $start $end] {
        if {[string match *u_ram/* $pin]} {
            return sram
        }
    }
    if {[string match {u_*_root.u_reset.stage_q*} $start] || [string match *_rst_n $start]} {
        return reset
    }
    if {[string first / $start] < 0} {
        return input
    }
    if {[string first / $end] < 0} {
        return output
    }
    if {$launch ne "" && $capture ne "" && [get_name $launch] ne [get_name $capture]} {
        return crossing
    }
    return reg_to_reg
}

set lines {}
foreach corner {ss ff} {
    foreach {check delay} {setup max hold min} {
        set path_ends [find_timing_paths -path_delay $delay -scenes $corner -group_path_count $count \
            -endpoint_path_count 1 -sort_by_slack]
        if {[llength $path_ends] == 0} {
            flow_fail "no $check paths at $corner in $mode"
        }
        # The search gives up to $count endpoints in each path group; the
        # worst $count of the mode lie among them. The worst slack of each
        # class is taken over every endpoint read, so that a class outside
        # the worst $count still shows.
        set ranked {}
        set worst {}
        foreach path_end $path_ends {
            set slack [get_property $path_end slack]
            if {![string is double -strict $slack]} {
                flow_fail "unreadable slack $slack"
            }
            set class [path_class $path_end]
            if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
                dict set worst $class $slack
            }
            lappend ranked [list $slack $class $path_end]
        }
        set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]]
        lappend lines "$mode $corner $check: the $count worst endpoints of the mode ([llength $path_ends] read from its path groups)"
        foreach item $ranked {
            lassign $item slack class path_end
            lappend lines [format "  %8.1f ps  %-10s %s -> %s" $slack $class \
                [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
        }
        set summary [lmap {class slack} $worst {format "%s %.1f" $class $slack}]
        lappend lines "$mode $corner $check by class (every endpoint read): [join $summary {, }]"
    }
}

set text [join $lines \n]
puts $text
flow_write_report worst_paths_$mode.txt $text
