# Arrival of scan_en at the core and tx se_meta D pins, at SS with the
# sign-off's derates and port drive, against the latest arrival that still
# lets the first shift edge after a capture through the root gate.
# Usage: ARRIVAL_DB=... ARRIVAL_SPEF=... openroad -exit -no_init scripts/scan_en_arrival.tcl

source $::env(FLOW_DIR)/lib.tcl

# Latest arrival in ps, by domain
set bound_ps {core 560 tx 810}

set database $::env(ARRIVAL_DB)
set spef $::env(ARRIVAL_SPEF)
foreach path [list $database $spef] {
    if {![file exists $path] || [file size $path] == 0} {
        flow_fail "missing or empty $path"
    }
}
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
if {$divider eq ""} {
    flow_fail "$spef has no DIVIDER line"
}
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# The func constraints give the derates and the port drive. scan_en is
# constant there, so its case analysis is lifted and the pin gets an input
# delay of 0, which makes each arrival a delay from the pin.
flow_read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock tx_clk [get_ports scan_en]

# Drivers that the SPEF leaves without parasitics
set unannotated {}
foreach line [lrange [split [flow_capture {report_parasitic_annotation -report_unannotated}] \n] 1 end] {
    dict set unannotated [string trim $line] 1
}

set status 0
foreach domain {core tx} {
    set pin [get_pins u_${domain}_root.se_meta/D]
    set arrivals [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
    foreach arrival $arrivals {
        if {![string is double -strict $arrival] || $arrival <= 0} {
            flow_fail "no arrival at u_${domain}_root.se_meta/D ($arrivals)"
        }
    }
    set arrival [tcl::mathfunc::max {*}$arrivals]

    # Every driver on the path must carry parasitics
    set path [find_timing_paths -from [get_ports scan_en] -to $pin -path_delay max]
    if {[llength $path] != 1} {
        flow_fail "no path from scan_en to u_${domain}_root.se_meta/D"
    }
    foreach point [get_property $path points] {
        set name [get_full_name [get_property $point pin]]
        if {[dict exists $unannotated $name]} {
            flow_fail "$name drives a net without parasitics in $spef"
        }
    }
    set bound [dict get $bound_ps $domain]
    set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
    set verdict [expr {$arrival <= $bound ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        set status 1
    }
    puts [format "%s: scan_en at u_%s_root.se_meta/D %.1f ps, bound %d ps (slew %.1f ps, %d cells from the pin)" \
        $verdict $domain $arrival $bound $slew [expr {[llength [get_property $path points]] / 2 - 1}]]
    foreach point [get_property $path points] {
        puts [format "INFO:   %-60s %7.1f ps" [get_full_name [get_property $point pin]] [get_property $point arrival]]
    }
}
exit $status
