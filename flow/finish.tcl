# Fill, final database, DEF, netlist and parasitics

source $::env(FLOW_DIR)/lib.tcl

flow_read_db_corners $build_dir/5_slew.odb
set ::clock_tree_built 1
flow_set_layers

flow_rename_clashing_nets

# Fill
# Only plain fillers go in after routing, since the decap cells carry M1
# shapes that can break spacing to the routed wires. A filler's implant must
# match its neighbours', so every Vt flavour is offered.
set fillers {}
foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
flow_check_supply

# The DEF and the database are written ahead of extraction, which drops the
# router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# Parasitics, one SPEF a corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/6_final.spef
}
# The constraints follow the parasitics, since the port budgets count from
# the mean clock arrival that they give.
flow_read_sdc $::env(SDC_FUNC)
lappend lines "final  [flow_slack_summary]"
foreach domain {core tx orx cfg} {
    lappend lines [flow_port_skew $domain]
}
flow_write_report finish.txt [join $lines \n]
flow_write_report final_paths.txt [flow_capture {
    report_checks -path_delay max -scenes ss -fields {fanout cap slew} -digits 1
    report_checks -path_delay min -scenes ff -fields {fanout cap slew} -digits 1
}]
puts [join $lines \n]
