# Heron-ORX shift mode exceptions

# Resets
# In test mode each reset bypasses its synchronizer, and the tester holds it
# steady while shifting. We bound the reset paths to one shift period and
# drop hold.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n tx_rst_n orx_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n tx_rst_n orx_rst_n cfg_rst_n}]

# Clock roots
# The scan_en synchronizers and the OCC counters run on the raw core and tx
# clocks and feed the root gates, which pass shift_clk here. Both are steady
# while shifting. We bound them to one period of the functional clock and
# drop hold.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks shift_clk]
set_max_delay 1017.253 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks shift_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks shift_clk]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks shift_clk]

# Functional data
# With scan_en high every scan flop takes SI, so its D input and the SRAM
# inputs carry nothing while shifting. We cut the shift_clk paths to them
# and keep the scan paths timed.
set functional_inputs {}
foreach pin [all_registers -clock shift_clk -data_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set name [get_property $pin lib_pin_name]
    if {[string match SDFH* $cell] && $name eq "D" || [string match fakeram* $cell]} {
        lappend functional_inputs $pin
    }
}
if {[llength $functional_inputs]} {
    set_false_path -from [get_clocks shift_clk] -to $functional_inputs
}
