# Heron-ORX capture mode exceptions

# Resets
# In test mode each reset bypasses its synchronizer, and the tester holds it
# steady through a pattern. We bound the reset paths to one shift period and
# drop hold.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n tx_rst_n orx_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n tx_rst_n orx_rst_n cfg_rst_n}]

# Between domains
# A pattern pulses one domain only, so a register in another domain was
# loaded by the last shift edge. scan_en falls at least one shift period
# after that edge and the OCC pulses follow its synchronizer, so these paths
# have at least one shift period. We bound them to that and drop hold.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks shift_clk] -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks shift_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks shift_clk] -to [get_clocks tx_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks shift_clk]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks shift_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks shift_clk]
set_false_path -hold -from [get_clocks shift_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks shift_clk]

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
