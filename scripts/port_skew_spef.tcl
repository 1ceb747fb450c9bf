# Port skew of the final database under a given SPEF, at SS alone
#
# The flow's final report gives port skew with its own SPEF and both corners
# loaded. This script reads one SPEF (PORT_SKEW_SPEF) at SS alone, as the
# sign-off does, then the func constraints, and prints the same lines, so
# that the flow's extraction and another can be compared on one register set,
# with the arrival at each clock port.
# Usage: make port_skew_spef PORT_SKEW_SPEF=path

source $::env(FLOW_DIR)/lib.tcl

set database $::env(PORT_SKEW_DB)
set spef $::env(PORT_SKEW_SPEF)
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
flow_read_sdc $::env(SDC_FUNC)
set lines [list "spef $spef"]
# The clock ports carry the driving cell of the port budgets, so their own
# arrival at the first load of their net is given too.
foreach domain {core tx orx cfg} {
    set port ${domain}_clk
    set loads [get_pins -quiet -of_objects [get_nets $port] -filter "direction == input"]
    if {[llength $loads] == 0} {
        flow_fail "no load on the net of $port"
    }
    set arrival [tcl::mathfunc::min {*}[lmap pin $loads {get_property $pin arrival_max_rise}]]
    lappend lines "[flow_port_skew $domain], $port net's first load at [format %.1f $arrival] ps"
}
# Clock pins to compare one by one, optional
if {[info exists ::env(PORT_SKEW_PINS)]} {
    foreach name $::env(PORT_SKEW_PINS) {
        set pin [get_pins $name]
        lappend lines [format "arrival %-40s %6.1f ps" $name [get_property $pin arrival_max_rise]]
    }
}
puts [join $lines \n]
