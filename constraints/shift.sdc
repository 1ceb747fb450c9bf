# Heron-ORX scan shift mode

set sdc_dir [file dirname [info script]]
source $sdc_dir/clocks.sdc

# Shift mode holds test_mode and scan_en high.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The core and tx test muxes are selected by the scan_en synchronizer flops,
# which case analysis cannot pass. We hold the select high at the mux's two
# inputs (B2 and the inverter feeding A2) so that shift_clk is the only clock
# through the mux. The ICG stays free because OpenSTA passes no rising edge
# through an ICG whose SE or ENA is held at 1.
set_case_analysis 1 [get_pins {u_core_root*u_mux*u_cell/B2 u_core_root*u_mux*u_inv/A}]
set_case_analysis 1 [get_pins {u_tx_root*u_mux*u_cell/B2 u_tx_root*u_mux*u_inv/A}]

# every register shifts on shift_clk
array set port_clock {tx shift_clk orx shift_clk stream shift_clk axil shift_clk reset shift_clk scan_out shift_clk}
source $sdc_dir/ports.sdc

source $sdc_dir/exceptions_shift.sdc
