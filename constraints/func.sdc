# Heron-ORX functional mode

set sdc_dir [file dirname [info script]]
source $sdc_dir/clocks.sdc

# Functional mode holds the test controls low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The core and tx test muxes are selected by the scan_en synchronizer flops,
# which case analysis cannot pass. We hold the select at the mux's two inputs
# (B2 and the inverter feeding A2) so that the functional clock is the only
# one through the mux.
set_case_analysis 0 [get_pins {u_core_root*u_mux*u_cell/B2 u_core_root*u_mux*u_inv/A}]
set_case_analysis 0 [get_pins {u_tx_root*u_mux*u_cell/B2 u_tx_root*u_mux*u_inv/A}]

array set port_clock {tx tx_clk orx orx_clk stream core_clk axil cfg_clk reset {} scan_out {}}
source $sdc_dir/ports.sdc

source $sdc_dir/exceptions_func.sdc
