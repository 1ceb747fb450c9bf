# Solver timing at SS: 1.125 GHz, 5% OCV, 3% setup uncertainty, ideal clock
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_verilog $::env(OUT)/solver_synth.v
link_design solver

set period 888.889
if {[info exists ::env(PERIOD_PS)]} {
    set period $::env(PERIOD_PS)
}
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks core_clk]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

# Ports are taken as flop-to-flop neighbours with no wire
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 70 -clock core_clk $inputs
set_output_delay 0 -clock core_clk [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L $inputs
set_load 3.898 [all_outputs]

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -digits 1

# Worst slack by pipeline stage
foreach {label pattern} {
    "multiplier rows" "u_multiplier.g_level*"
    "multiplier product" "product*"
    "divider step" "u_divider.remainder_q*"
    "divider setup" "u_divider.high_low_q*"
    "accumulator" "accumulator_q*"
    "wide registers" "wide_*"
    "normalize length" "shift_3*"
    "sums" "rr_q*"
    "delay" "delay_new*"
    "convergence" "converged*"
} {
    set pins [get_pins -quiet "$pattern/D"]
    if {[llength $pins] == 0} {
        puts "STAGE $label no endpoints"
        continue
    }
    set path [find_timing_paths -to $pins -path_delay max]
    puts [format "STAGE %-20s slack %6.1f ps" $label [get_property $path slack]]
}

report_worst_slack -max -digits 1
report_tns -digits 1
