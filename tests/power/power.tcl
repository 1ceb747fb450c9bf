# Standard-cell power of one activity window at TT, for tests/power/run.sh

foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design heron_orx
read_sdc $::env(POWER_SDC)
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
}

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
report_power
report_power -format json > $::env(POWER_JSON)
