# Heron-ORX clocks, in ps

create_clock -name core_clk -period 888.889 [get_ports core_clk]
create_clock -name tx_clk -period 1017.253 [get_ports tx_clk]
create_clock -name orx_clk -period 4069.010 [get_ports orx_clk]
create_clock -name cfg_clk -period 1777.778 [get_ports cfg_clk]
create_clock -name shift_clk -period 10000 [get_ports shift_clk]

# Setup uncertainty is 3% of each period
set_clock_uncertainty -setup 26.667 [get_clocks core_clk]
set_clock_uncertainty -setup 30.518 [get_clocks tx_clk]
set_clock_uncertainty -setup 122.070 [get_clocks orx_clk]
set_clock_uncertainty -setup 53.333 [get_clocks cfg_clk]
set_clock_uncertainty -setup 300 [get_clocks shift_clk]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they get 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_64x256}]
