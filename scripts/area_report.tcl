# Starting and final utilization, and the SLVT share of the standard cells
# Usage: AREA_DB=db.odb [AREA_FLOORPLAN_DB=2_floorplan.odb] [AREA_REPORT=out.txt] openroad -exit -no_init scripts/area_report.tcl

# Targets of the specification
set start_target 0.54
set start_tolerance 0.01
set slvt_limit 0.32

set lines {}
set failures 0

proc say {line} {
    global lines
    puts $line
    lappend lines $line
}

proc result {ok message} {
    global failures
    if {$ok} {
        say "PASS: $message"
    } else {
        say "FAIL: $message"
        incr failures
    }
}

proc finish {} {
    global failures lines report
    if {$failures > 0} {
        say "area_report: $failures failures"
    } else {
        say "area_report: all checks passed"
    }
    if {$report ne ""} {
        set file [open $report w]
        puts $file [join $lines \n]
        close $file
    }
    exit [expr {$failures > 0}]
}

# Inputs
set report [expr {[info exists ::env(AREA_REPORT)] ? $::env(AREA_REPORT) : ""}]
if {$report ne ""} {
    file delete $report
}
set odb [expr {[info exists ::env(AREA_DB)] ? $::env(AREA_DB) : ""}]
if {[info exists ::env(AREA_FLOORPLAN_DB)]} {
    set floorplan_odb $::env(AREA_FLOORPLAN_DB)
} else {
    set floorplan_odb [file join [file dirname $odb] 2_floorplan.odb]
}
foreach file [list $odb $floorplan_odb] {
    if {![file isfile $file]} {
        result 0 "database '$file' exists"
    }
}
if {$failures > 0} {
    finish
}

# Kinds of instance
# Fill and decap are spacers in the kit's LEF, taps and end caps are well
# taps. The names are checked too, in case a LEF loses its class.
proc kind {master} {
    set name [$master getName]
    set type [$master getType]
    if {[$master isBlock]} {
        return macro
    }
    if {$type eq "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name]} {
        return fill
    }
    if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type] || [string match TAPCELL* $name]} {
        return tap
    }
    return cell
}

# Area by kind, in um2, and the cell count by threshold voltage tag
proc tally {block} {
    set dbu [$block getDbUnitsPerMicron]
    set area {macro 0.0 fill 0.0 tap 0.0 cell 0.0}
    set count {macro 0 fill 0 tap 0 cell 0}
    set vt {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set kind [kind $master]
        dict set area $kind [expr {[dict get $area $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        dict incr count $kind
        if {$kind eq "cell"} {
            dict incr vt [lindex [split [$master getName] _] end]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    return [list $area $count $vt $core_area]
}

proc open_block {file} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        error "$file holds no design"
    }
    return [$chip getBlock]
}

# Starting utilization
# As the floorplan defines it: every standard cell after the scan swap, the
# tap and end cells and the macros, over the core.
lassign [tally [open_block $floorplan_odb]] area count vt core_area
set used [expr {[dict get $area cell] + [dict get $area tap] + [dict get $area macro]}]
if {$core_area <= 0 || [dict get $count cell] == 0 || [dict get $count macro] == 0} {
    result 0 "floorplan $floorplan_odb holds a core, standard cells and macros"
} else {
    set start [expr {$used / $core_area}]
    say [format "INFO: floorplan %s: cells %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f um2" \
        $floorplan_odb [dict get $area cell] [dict get $area tap] [dict get $area macro] $core_area]
    result [expr {abs($start - $start_target) <= $start_tolerance}] \
        [format "starting utilization %.2f %%, cells, taps and macros over the core (target %.0f %% +/- %.0f)" [expr {100 * $start}] [expr {100 * $start_target}] [expr {100 * $start_tolerance}]]
}

# Final utilization
# Logic cells and macros over the core, with taps, end caps, fill and decap
# left out. The specification sets no limit, so the figure is reported only.
set block [open_block $odb]
lassign [tally $block] area count vt core_area
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$core_area <= 0 || [dict get $count cell] == 0} {
    result 0 "$odb holds a core and standard cells"
    finish
}
set final [expr {([dict get $area cell] + [dict get $area macro]) / $core_area}]
say [format "INFO: %s (%s): %d cells %.1f um2, %d macros %.1f um2, %d taps and %d fill left out" \
    $odb [expr {$routed ? "routed" : "not routed"}] [dict get $count cell] [dict get $area cell] \
    [dict get $count macro] [dict get $area macro] [dict get $count tap] [dict get $count fill]]
say [format "INFO: final utilization %.2f %%, cells and macros over the core, without taps, fill and decap (no limit)" [expr {100 * $final}]]

# SLVT share
# Counted by cell over the logic cells, with taps, fill, decap and macros
# left out. Every cell must carry one of the kit's three tags.
set cells [dict get $count cell]
set slvt [expr {[dict exists $vt SL] ? double([dict get $vt SL]) / $cells : 0.0}]
foreach {tag label} {SL SLVT L LVT R RVT} {
    set number [expr {[dict exists $vt $tag] ? [dict get $vt $tag] : 0}]
    say [format "INFO: %-4s %6d cells %5.1f %%" $label $number [expr {100.0 * $number / $cells}]]
    dict unset vt $tag
}
dict for {tag number} $vt {
    result 0 "$number cells with the unknown tag '$tag'"
}
result [expr {$slvt <= $slvt_limit}] [format "SLVT share %.2f %% of %d cells, without taps, fill, decap and macros (limit %.0f %%)" [expr {100 * $slvt}] $cells [expr {100 * $slvt_limit}]]

finish
