# Hand-off views of the final database, one session a view, corner or mode

source $::env(FLOW_DIR)/lib.tcl

set view $::env(VIEW)
set top $::env(TOP)
set views_dir $build_dir/views
file mkdir $views_dir

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc write_text {path text} {
    set file [open $path w]
    puts -nonewline $file $text
    close $file
}

# Worst and total slack in ps and the failing endpoints, setup then hold
proc slack_figures {} {
    set figures {}
    foreach side {max min} {
        lappend figures [format %.3f [expr {[sta::worst_slack_cmd $side] / 1e-12}]] \
            [format %.3f [expr {[sta::total_negative_slack_cmd $side] / 1e-12}]] [sta::endpoint_violation_count $side]
    }
    return $figures
}

proc edge_of {box die} {
    set edges {}
    if {[$box xMin] == [$die xMin]} {lappend edges left}
    if {[$box xMax] == [$die xMax]} {lappend edges right}
    if {[$box yMin] == [$die yMin]} {lappend edges bottom}
    if {[$box yMax] == [$die yMax]} {lappend edges top}
    return $edges
}

proc box_list {boxes} {
    set shapes {}
    foreach box $boxes {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [lsort $shapes]
}

# Abstract
if {$view eq "abstract"} {
    read_db $build_dir/6_final.odb
    set block [ord::get_db_block]
    set die [$block getDieArea]

    # A routed block has no track to spare on M1 to M7, so every layer that
    # carries shapes is blocked over the whole die, and the pins (signals on
    # the edges, supplies on the M7 straps) sit on top of the blockage.
    set lef $views_dir/$top.lef
    write_abstract_lef -bloat_occupied_layers $lef

    # Read the abstract back and hold it against the layout
    read_lef -library $lef
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} {
        flow_fail "$lef holds no macro $top"
    }
    set errors 0
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
        puts "size [$master getWidth] x [$master getHeight] differs from the die [$die dx] x [$die dy]"
        incr errors
    }
    set pin_count 0
    set by_edge {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set mterm [$master findMTerm $name]
        if {$mterm eq "NULL"} {
            puts "port $name has no pin in the abstract"
            incr errors
            continue
        }
        incr pin_count
        if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
            puts "pin $name is [$mterm getIoType] [$mterm getSigType] in the abstract, [$bterm getIoType] [$bterm getSigType] in the layout"
            incr errors
        }
        set layout_boxes {}
        foreach bpin [$bterm getBPins] {
            lappend layout_boxes {*}[$bpin getBoxes]
        }
        set abstract_boxes {}
        foreach mpin [$mterm getMPins] {
            lappend abstract_boxes {*}[$mpin getGeometry]
        }
        if {[box_list $layout_boxes] ne [box_list $abstract_boxes]} {
            puts "pin $name has other shapes in the abstract than in the layout"
            incr errors
        }
        if {[$bterm getSigType] in {POWER GROUND}} {
            dict incr by_edge "[$bterm getSigType] [lindex [box_list $layout_boxes] 0 0] straps" [llength $layout_boxes]
            continue
        }
        foreach box $layout_boxes {
            set edges [edge_of $box $die]
            if {[llength $edges] != 1} {
                puts "pin $name does not sit on exactly one die edge ($edges)"
                incr errors
            }
            dict incr by_edge "[join $edges +] [[$box getTechLayer] getName]"
        }
    }
    if {[llength [$master getMTerms]] != $pin_count} {
        puts "the abstract has [llength [$master getMTerms]] pins and the layout $pin_count ports"
        incr errors
    }

    # Every routing layer up to the top one must be blocked whole, and the
    # layers above it left free for the parent.
    set tech [ord::get_db_tech]
    set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
    set blocked {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} {
            continue
        }
        if {[$box getDX] != [$die dx] || [$box getDY] != [$die dy]} {
            puts "the [$layer getName] blockage does not cover the die"
            incr errors
        }
        lappend blocked [$layer getName]
    }
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} {
            continue
        }
        set level [$layer getRoutingLevel]
        set name [$layer getName]
        if {$level <= $top_level && $name ni $blocked} {
            puts "$name is not blocked"
            incr errors
        }
        if {$level > $top_level && $name in $blocked} {
            puts "$name is blocked above $max_routing_layer"
            incr errors
        }
    }

    set dbu [$block getDbUnitsPerMicron]
    set lines [list "abstract $lef" "size [expr {double([$die dx]) / $dbu}] x [expr {double([$die dy]) / $dbu}] um" \
        "pins $pin_count" "blocked routing layers [lsort $blocked]"]
    foreach key [lsort [dict keys $by_edge]] {
        lappend lines [format "  %-24s %4d" $key [dict get $by_edge $key]]
    }
    flow_write_report views_abstract.txt [join $lines \n]
    puts [join $lines \n]
    if {$errors > 0} {
        flow_fail "$errors differences between the abstract and the layout"
    }
    exit 0
}

# Timing model of one corner
# Each corner runs alone. With several corners loaded the fast model took
# the slow corner's clock to output and hid hold misses at the top.
if {$view eq "model"} {
    set corner $::env(VIEW_CORNER)
    source $platform_dir/liberty_suppressions.tcl
    foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
    read_db $build_dir/6_final.odb
    set ::clock_tree_built 1
    read_spef $build_dir/6_final.spef

    # The model constraints are the func set without set_driving_cell, which
    # write_timing_model would count into every arc through the clock port
    # (14.3 ps at SS in run r15).
    set sdc $views_dir/model_constraints/[file tail $::env(SDC_FUNC)]
    if {[regexp -line {^\s*set_driving_cell} [read_text [file dirname $sdc]/ports.sdc]]} {
        flow_fail "$sdc still sets a driving cell"
    }
    flow_read_sdc $sdc
    set lines [list "$corner func [flow_slack_summary]"]

    # The tool's own model goes to the logs under another library name, so
    # that the finished one can be read back into this session.
    set library ${top}_$corner
    set liberty $views_dir/$library.lib
    set raw $build_dir/logs/${library}_raw.lib
    write_timing_model -library_name ${library}_raw -cell_name $top $raw

    # Supply pins and area
    # write_timing_model lists VDD and VSS as plain inputs and writes the area
    # of the cells and macros with no semicolon after it. We turn the supplies
    # into pg_pin groups with a voltage map and give the die area, which is
    # what the parent places.
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set die_area [format %.3f [expr {double([$die dx]) * [$die dy] / 1e6}]]
    set text [read_text $raw]
    if {[regsub "library \\(${library}_raw\\)" $text "library ($library)" text] != 1} {
        flow_fail "$raw: library group not found"
    }
    set note "$top in func at the $corner corner, from the final layout with extracted parasitics. Every figure rests on the SRAM macros' typical-only Liberty and is an estimate."
    if {[regsub -line {^( *comment *: *)"[^"]*" *;} $text "\\1\"$note\";" text] != 1} {
        flow_fail "$raw: no comment line"
    }
    if {![regexp -line {^ *nom_voltage *: *([0-9.]+) *;} $text -> voltage]} {
        flow_fail "$raw has no nom_voltage"
    }
    set voltages {}
    foreach bterm [$block getBTerms] {
        switch [$bterm getSigType] {
            POWER {set type primary_power; set level $voltage}
            GROUND {set type primary_ground; set level 0}
            default {continue}
        }
        set name [$bterm getName]
        set pattern [format {\n( *)pin\("%s"\) \{\n *direction : input;\n *capacitance : [0-9.]+;\n *\}} $name]
        set group "\n\\1pg_pin(\"$name\") \{\n\\1  voltage_name : $name;\n\\1  pg_type : $type;\n\\1\}"
        if {[regsub $pattern $text $group text] != 1} {
            flow_fail "$raw: supply pin $name is not a bare input pin"
        }
        lappend voltages "  voltage_map ($name, $level);"
    }
    if {[llength $voltages] == 0} {
        flow_fail "the layout has no supply ports"
    }
    if {![regsub -line {^( *nom_voltage *:.*)$} $text "\\1\n[join $voltages \n]" text]} {
        flow_fail "$raw: no place for the voltage map"
    }
    if {[regsub -line {^( *)area : [0-9.]+ *;?$} $text "\\1area : $die_area;" text] != 1} {
        flow_fail "$raw: cell area not found"
    }
    write_text $liberty $text

    # Read back
    read_liberty $liberty
    if {[llength [get_lib_cells -quiet $library/$top]] != 1} {
        flow_fail "$liberty does not read back as $library/$top"
    }
    foreach type {setup_rising hold_rising rising_edge falling_edge setup_falling hold_falling min_clock_tree_path max_clock_tree_path} {
        set count [regexp -all -line "^\\s*timing_type : $type;" $text]
        if {$count > 0} {
            lappend lines [format "  %-20s %5d arcs" $type $count]
        }
    }
    flow_write_report views_model_$corner.txt [join $lines \n]
    puts [join $lines \n]
    exit 0
}

# Constraints of one mode, written by the timer
# The port budgets name a reference pin that sdc.tcl finds at run time, and
# the written file holds the pin itself, so it reads without that helper.
if {$view eq "sdc"} {
    set mode $::env(VIEW_MODE)
    flow_read_db_corners $build_dir/6_final.odb
    set ::clock_tree_built 1
    foreach corner {ss ff} {
        read_spef -corner $corner $build_dir/6_final.spef
    }
    flow_read_sdc $::env(SDC_[string toupper $mode])
    flow_check_constraints $mode
    write_sdc -no_timestamp -digits 6 $views_dir/${top}_$mode.sdc
    set lines [list "$mode [flow_slack_summary]" "figures [slack_figures]"]
    flow_write_report views_sdc_$mode.txt [join $lines \n]
    puts [join $lines \n]
    exit 0
}

flow_fail "unknown VIEW $view"
