# Hold buffers of one repair pass, by the class of the endpoint they serve
#
# HOLD_PHASE=endpoints reads the database before the repair (HOLD_BEFORE)
# and writes each endpoint short of the margin with its class to
# HOLD_CLASSES. HOLD_PHASE=buffers reads the database after the repair
# (HOLD_AFTER), takes every instance that is not in HOLD_BEFORE's list of
# instances, follows its output through the later buffers and any logic to
# the endpoints of HOLD_CLASSES, and counts it under their class.
#
# Classes, first match wins: scan SI (the endpoint is a scan input), reset
# (the worst path starts at a reset synchronizer or a reset pin), crossing
# (launch and capture clocks differ), other.

source $::env(FLOW_DIR)/lib.tcl

set phase $::env(HOLD_PHASE)
set mode $::env(HOLD_MODE)
set margin_ps $hold_margin_ps
set classes_file $::env(HOLD_CLASSES)
set instances_file $::env(HOLD_CLASSES).instances

proc read_design {odb} {
    global mode cts_wire_layer
    flow_read_db_corners $odb
    set ::clock_tree_built 1
    flow_set_layers
    set_wire_rc -clock -layer $cts_wire_layer
    estimate_parasitics -placement
    flow_read_sdc $::env(SDC_[string toupper $mode])
}

proc endpoint_class {path_end} {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set startpoint [get_full_name [get_property $path_end startpoint]]
    set launch [get_property $path_end startpoint_clock]
    set capture [get_property $path_end endpoint_clock]
    if {[string match */SI $endpoint]} {
        return scan_si
    }
    if {[string match {u_*_root.u_reset.stage_q*} [string map {\\ {}} $startpoint]] || [string match *_rst_n $startpoint]} {
        return reset
    }
    if {$launch ne "" && $capture ne "" && [get_name $launch] ne [get_name $capture]} {
        return crossing
    }
    return other
}

if {$phase eq "endpoints"} {
    read_design $::env(HOLD_BEFORE)
    set path_ends [find_timing_paths -path_delay min -slack_max $margin_ps \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set file [open $classes_file w]
    foreach path_end $path_ends {
        set slack [expr {[get_property $path_end slack]}]
        puts $file [list [get_full_name [get_property $path_end endpoint]] [endpoint_class $path_end] $slack \
            [get_full_name [get_property $path_end startpoint]]]
    }
    close $file
    set file [open $instances_file w]
    foreach inst [[ord::get_db_block] getInsts] {
        puts $file [$inst getName]
    }
    close $file
    puts "endpoints under ${margin_ps} ps: [llength $path_ends]"
    exit 0
}

if {$phase ne "buffers"} {
    flow_fail "HOLD_PHASE must be endpoints or buffers, not $phase"
}

foreach path [list $classes_file $instances_file] {
    if {![file exists $path] || [file size $path] == 0} {
        flow_fail "missing or empty $path"
    }
}
set endpoint_class {}
set before_slack {}
set file [open $classes_file]
foreach line [split [string trim [read $file]] \n] {
    if {[llength $line] != 4} {
        flow_fail "unreadable line in $classes_file: $line"
    }
    lassign $line pin class slack
    dict set endpoint_class $pin $class
    dict set before_slack $pin $slack
}
close $file
set known {}
set file [open $instances_file]
foreach name [split [string trim [read $file]] \n] {
    dict set known $name 1
}
close $file

read_design $::env(HOLD_AFTER)
set block [ord::get_db_block]

# Endpoints reached from one new cell, through combinational cells only
proc endpoints_of {inst} {
    global endpoint_class
    set found {}
    set pending [list $inst]
    set seen {}
    for {set steps 0} {[llength $pending] > 0 && $steps < 2000} {incr steps} {
        set pending [lassign $pending cell]
        if {[dict exists $seen [$cell getName]]} {
            continue
        }
        dict set seen [$cell getName] 1
        foreach output [$cell getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach load [[$output getNet] getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set name [string map {\\ {}} "[[$load getInst] getName]/[[$load getMTerm] getName]"]
                if {[dict exists $endpoint_class $name]} {
                    dict set found $name 1
                } elseif {![[$load getInst] isBlock] && [[$load getInst] findITerm CLK] eq "NULL"} {
                    lappend pending [$load getInst]
                }
            }
        }
    }
    dict keys $found
}

set counts {}
set endpoints_served {}
foreach class {scan_si reset crossing other unattributed} {
    dict set counts $class 0
    dict set endpoints_served $class {}
}
set new_cells 0
foreach inst [$block getInsts] {
    if {[dict exists $known [$inst getName]]} {
        continue
    }
    incr new_cells
    set served [endpoints_of $inst]
    if {[llength $served] == 0} {
        dict incr counts unattributed
        continue
    }
    # a cell that serves several classes counts under the most frequent one
    set tally {}
    foreach pin $served {
        dict incr tally [dict get $endpoint_class $pin]
        dict lappend endpoints_served [dict get $endpoint_class $pin] $pin
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $tally] 0]
    dict incr counts $best
}

# Worst slack of each class's endpoints before and after the repair
set lines [list [format "%-13s %8s %10s %12s %12s" class buffers endpoints "before (ps)" "after (ps)"]]
set total_endpoints {}
foreach {pin class} $endpoint_class {
    dict lappend total_endpoints $class $pin
}
foreach class {scan_si reset crossing other unattributed} {
    set pins [expr {[dict exists $total_endpoints $class] ? [dict get $total_endpoints $class] : {}}]
    set before ""
    set after ""
    foreach pin $pins {
        set slack [dict get $before_slack $pin]
        if {$before eq "" || $slack < $before} {
            set before $slack
        }
        set vertex_pin [get_pins -quiet $pin]
        if {$vertex_pin eq ""} {
            flow_fail "endpoint $pin is gone after the repair"
        }
        set now [get_property $vertex_pin slack_min]
        if {$after eq "" || $now < $after} {
            set after $now
        }
    }
    lappend lines [format "%-13s %8d %10d %12s %12s" $class [dict get $counts $class] [llength $pins] \
        [expr {$before eq "" ? "-" : [format %.1f $before]}] \
        [expr {$after eq "" ? "-" : [format %.1f $after]}]]
}
lappend lines [format "%-13s %8d %10d" total $new_cells [dict size $endpoint_class]]
set text [join $lines \n]
puts $text
flow_write_report hold_classes_$mode.txt $text
