# Swaps of the hold ECO, on the routed database

source $::env(FLOW_DIR)/lib.tcl

flow_read_db $build_dir/5_route.odb
set block [ord::get_db_block]
set file [open $report_dir/eco_swaps.txt]
set swaps [split [string trim [read $file]] \n]
close $file
foreach swap $swaps {
    if {[llength $swap] != 3} {
        flow_fail "unreadable swap: $swap"
    }
    lassign $swap name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
        flow_fail "no cell $name of $from in the routed database"
    }
    $inst swapMaster [[ord::get_db] findMaster $to]
}
puts "swaps made: [llength $swaps]"

write_db $build_dir/5_eco.odb
