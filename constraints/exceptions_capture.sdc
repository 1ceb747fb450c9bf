# Heron-ORX capture mode exceptions

# Resets
# In test mode each reset bypasses its synchronizer, and the tester holds it
# steady through a pattern. We bound the reset paths to one shift period and
# drop hold.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n tx_rst_n orx_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n tx_rst_n orx_rst_n cfg_rst_n}]

# Registers that hold outside their own pattern
# A capture pattern pulses one domain only. The root flops of core and tx
# (OCC counters, scan_en, reset and wake synchronizers) sit ahead of the OCC
# gate and take every raw clock edge in the window, so they are left out.
set held_core {}
set fast {}
foreach register [all_registers -clock core_clk] {
    dict set fast [get_full_name $register] 1
    if {![string match u_core_root.* [get_full_name $register]]} {
        lappend held_core $register
    }
}
set held_tx {}
foreach register [all_registers -clock tx_clk] {
    dict set fast [get_full_name $register] 1
    if {![string match u_tx_root.* [get_full_name $register]]} {
        lappend held_tx $register
    }
}

# all_registers follows shift_clk through the core and tx test muxes
# whatever their case, so their registers are taken out of its list.
set held_shift {}
foreach register [all_registers -clock shift_clk] {
    if {![dict exists $fast [get_full_name $register]]} {
        lappend held_shift $register
    }
}

# Between domains
# Between two such registers of different domains, the one that is not
# pulsed holds the value of the last shift edge. scan_en falls at least one
# shift period after that edge and the OCC pulses follow its synchronizer,
# so these paths have at least one shift period. We bound them to that and
# drop hold.
set_max_delay 10000 -ignore_clock_latency -from $held_tx -to $held_core
set_max_delay 10000 -ignore_clock_latency -from $held_core -to $held_tx
set_max_delay 10000 -ignore_clock_latency -from $held_shift -to $held_core
set_max_delay 10000 -ignore_clock_latency -from $held_core -to $held_shift
set_max_delay 10000 -ignore_clock_latency -from $held_shift -to $held_tx
set_max_delay 10000 -ignore_clock_latency -from $held_tx -to $held_shift
set_false_path -hold -from $held_tx -to $held_core
set_false_path -hold -from $held_core -to $held_tx
set_false_path -hold -from $held_shift -to $held_core
set_false_path -hold -from $held_core -to $held_shift
set_false_path -hold -from $held_shift -to $held_tx
set_false_path -hold -from $held_tx -to $held_shift

# tx wake synchronizer
# It runs on the tx test mux output, so in capture it samples tx_wake on
# every tx_clk edge, as in func. We bound it like the func crossing, to one
# core period, and drop hold.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_tx_root.u_wake_sync.stage_q?0?/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_tx_root.u_wake_sync.stage_q?0?/D}]

# Scan chain ends
# The chains do not shift in this mode, so scan_in and scan_out meet
# registers on other clocks. We bound those paths to one shift period and
# drop hold. Until the flow stitches the chains scan_in drives nothing and
# scan_out is tied low, so there is nothing to bound.
if {[llength [get_fanout -from [get_ports {scan_in[*]}] -endpoints_only -flat]]} {
    set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
    set_max_delay 10000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
    set_false_path -hold -from [get_ports {scan_in[*]}]
    set_false_path -hold -to [get_ports {scan_out[*]}]
}
