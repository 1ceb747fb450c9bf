# A written mode SDC must read in plain OpenSTA and time like its source
# Usage: VIEW_MODE=func sta -no_init -exit scripts/check_view_sdc.tcl

source $::env(FLOW_DIR)/lib.tcl

set mode $::env(VIEW_MODE)
set top $::env(TOP)
set views_dir $build_dir/views
set sdc $views_dir/${top}_$mode.sdc
set source_report $report_dir/views_sdc_$mode.txt

foreach path [list $sdc $views_dir/$top.v $views_dir/$top.spef $source_report] {
    if {![file exists $path] || [file size $path] == 0} {
        flow_fail "missing or empty: $path"
    }
}
set file [open $source_report]
set found [regexp -line {^figures (.+)$} [read $file] -> expected]
close $file
if {!$found || [llength $expected] != 6} {
    flow_fail "$source_report has no figures line"
}
set file [open $sdc]
set text [read $file]
close $file
if {[regexp -line {^\s*source\s|at_mean_arrival|mean_clock_arrival|clock_arrival} $text]} {
    flow_fail "$sdc still calls the arrival helper or sources a file"
}

# Libraries, netlist and parasitics of both corners
define_corners ss ff
foreach {corner libs} [list ss $::env(SS_LIBS) ff $::env(FF_LIBS)] {
    foreach lib [concat $libs $::env(MACRO_LIBS)] {
        read_liberty -corner $corner $lib
    }
}
read_verilog $views_dir/$top.v
link_design $top
foreach corner {ss ff} {
    read_spef -corner $corner $views_dir/$top.spef
}

if {[info commands at_mean_arrival] ne "" || [namespace exists ::clock_arrival]} {
    flow_fail "the arrival helper is loaded before the SDC"
}
flow_read_sdc $sdc
if {[info commands at_mean_arrival] ne "" || [namespace exists ::clock_arrival]} {
    flow_fail "$sdc loaded the arrival helper"
}
flow_check_constraints $mode

# Same slack as the source constraints
set figures {}
foreach side {max min} {
    lappend figures [expr {[sta::worst_slack_cmd $side] / 1e-12}] \
        [expr {[sta::total_negative_slack_cmd $side] / 1e-12}] [sta::endpoint_violation_count $side]
}
set names {"setup WNS" "setup TNS" "setup failing" "hold WNS" "hold TNS" "hold failing"}
set tolerances {0.01 0.1 0 0.01 0.1 0}
set errors 0
foreach name $names tolerance $tolerances value $figures reference $expected {
    set status PASS
    if {abs($value - $reference) > $tolerance} {
        set status FAIL
        incr errors
    }
    puts [format "%s: %s %-14s %12.3f  source %12.3f" $status $mode $name $value $reference]
}
if {$errors > 0} {
    flow_fail "$sdc times differently from the source constraints"
}
puts "check_view_sdc $mode: $sdc reads without the helper and times like its source"
