# Heron-ORX functional mode exceptions

# Resets
# Each reset pin is asynchronous to its clock and enters through its
# domain's two-flop synchronizer, for assertion and release alike. We bound
# each to one period of its own clock and drop hold.
set_max_delay 888.889 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 1017.253 -ignore_clock_latency -from [get_ports tx_rst_n]
set_max_delay 4069.010 -ignore_clock_latency -from [get_ports orx_rst_n]
set_max_delay 1777.778 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports {core_rst_n tx_rst_n orx_rst_n cfg_rst_n}]

# tx and core
# Gray pointers, handshake levels and the FIFO words cross here. We bound
# both directions to one core period, the faster clock, so that every bit of
# a pointer lands before the pointer can move again, and drop hold.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]

# orx and core
# Gray pointers, handshake levels and the FIFO words cross here. We bound
# both directions to one core period, the faster clock, and drop hold.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks orx_clk] -to [get_clocks core_clk]
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks orx_clk]
set_false_path -hold -from [get_clocks orx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks orx_clk]

# tx and orx
# The trigger level and the first-sample level cross here through
# synchronizers. We bound both to one tx period, the faster clock, and drop
# hold.
set_max_delay 1017.253 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks orx_clk]
set_max_delay 1017.253 -ignore_clock_latency -from [get_clocks orx_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks orx_clk]
set_false_path -hold -from [get_clocks orx_clk] -to [get_clocks tx_clk]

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
