# Power grid connectivity of the floorplan, in a session of its own because
# it takes over a minute a net at full size

source $::env(FLOW_DIR)/lib.tcl

flow_read_db $build_dir/2_floorplan.odb

set lines {}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        flow_fail "power grid of $net: $message"
    }
    lappend lines "$net: every shape and placed supply pin is connected"
}
flow_write_report grid.txt [join $lines \n]
