# Heron-ORX at-speed capture mode

set sdc_dir [file dirname [info script]]
source $sdc_dir/clocks.sdc

# Capture mode holds test_mode high and scan_en low.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The core and tx test muxes are selected by the scan_en synchronizer flops,
# which case analysis cannot pass. We hold the select low at the mux's two
# inputs (B2 and the inverter feeding A2) so that core and tx capture on
# their own clocks through the OCC gate.
set_case_analysis 0 [get_pins {u_core_root*u_mux*u_cell/B2 u_core_root*u_mux*u_inv/A}]
set_case_analysis 0 [get_pins {u_tx_root*u_mux*u_cell/B2 u_tx_root*u_mux*u_inv/A}]

# orx and cfg capture on shift_clk in this mode
array set port_clock {tx tx_clk orx shift_clk stream core_clk axil shift_clk reset shift_clk scan_out {}}
source $sdc_dir/ports.sdc

source $sdc_dir/exceptions_capture.sdc
