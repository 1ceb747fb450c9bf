# Quick setup check of the synthesized datapath at SS, ideal clock and wires

set work $::env(WORK)
set taps $::env(TAPS)
set vt $::env(VT)
set suffix [dict get {RVT R LVT L SLVT SL} $vt]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach lib [list AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 SIMPLE_${vt}_SS_nldm_211120] {
    read_liberty $lib_dir/asap7sc7p5t_$lib.lib.gz
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
    read_liberty $lib_dir/$macro.lib
}
read_verilog $work/datapath_t${taps}_$vt.v
link_design datapath

# core clock
create_clock -name core_clk -period 888.889 [get_ports clk]
set_clock_uncertainty -setup 26.667 [get_clocks core_clk]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

# The macro Liberty is typical only, so the macros carry another 10%.
set_timing_derate -late -cell_delay 1.155 [get_cells -hierarchical *u_ram*]

# stream port budgets, and neighbouring units' flops elsewhere
set_driving_cell -lib_cell BUFx2_ASAP7_75t_$suffix [all_inputs]
set_load 5.0 [all_outputs]
set_input_delay 60 -clock core_clk [delete_from_list [all_inputs] [get_ports {clk m_axis_tready}]]
set_input_delay 400 -clock core_clk [get_ports m_axis_tready]
set_output_delay 360 -clock core_clk [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]

report_tns
report_wns
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
