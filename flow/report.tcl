# Timing of one mode at SS after placement, and the design figures in func

source $::env(FLOW_DIR)/lib.tcl

set mode $::env(MODE)
flow_read_db $build_dir/3_place.odb
flow_read_sdc $::env(SDC_[string toupper $mode])
flow_set_layers
estimate_parasitics -placement
flow_check_constraints $mode

set unit 1e-12
set setup_wns [expr {[sta::worst_slack_cmd max] / $unit}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] / $unit}]
set hold_wns [expr {[sta::worst_slack_cmd min] / $unit}]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]
flow_write_report timing_$mode.txt [format "%-8s setup WNS %8.1f ps  TNS %10.1f ps  %5d failing  hold WNS %7.1f ps  %5d failing" \
    $mode $setup_wns $setup_tns $setup_failing $hold_wns $hold_failing]

set paths [flow_capture {
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
    report_checks -path_delay max -fields {fanout cap slew} -digits 1
}]
flow_write_report paths_$mode.txt $paths

if {$mode ne "func"} {
    exit 0
}

# Design figures
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
set vt {L 0 R 0 SL 0}
set cells 0
set flops {}
set scan 0
set gates 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock] || [string match TAPCELL* $name]} {
        continue
    }
    incr cells
    dict incr vt [lindex [split $name _] end]
    if {[string match ICG* $name]} {
        incr gates
    }
    if {[string match SDF* $name]} {
        incr scan
    }
    if {[string match SDF* $name] || [string match DFF* $name]} {
        set domain [flow_clock_domain $inst]
        dict incr flops [expr {$domain eq "" ? "none" : $domain}]
    }
}

set lines {}
lappend lines [format "core area %.0f um2 (%.2f x %.2f um)" $core_area [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
lappend lines [format "utilization after placement %.1f %%" [expr {100.0 * $used / $core_area}]]
lappend lines "standard cells $cells (taps excluded)"
foreach {tag label} {SL SLVT L LVT R RVT} {
    set count [expr {[dict exists $vt $tag] ? [dict get $vt $tag] : 0}]
    lappend lines [format "  %-4s %6d  %5.1f %%" $label $count [expr {100.0 * $count / $cells}]]
}
set slvt [expr {double([dict get $vt SL]) / $cells}]
lappend lines [format "SLVT share %.1f %% (cap %.0f %%)" [expr {100 * $slvt}] [expr {100 * $slvt_share_max}]]
lappend lines "scan flops $scan"
lappend lines "clock gates $gates"
lappend lines "flops by domain"
dict for {domain count} $flops {
    lappend lines [format "  %-5s %5d" $domain $count]
}
flow_write_report design.txt [join $lines \n]
