# Heron-ORX port budgets by interface, in ps and fF

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the port registers, so they
# must follow the clock definitions, the case analysis and the loads.
source /opt/signoff/sdc.tcl
set measured [list core_clk tx_clk shift_clk {*}[lmap {interface clock} [array get port_clock] {set clock}]]
foreach clock [lsort -unique $measured] {
    if {$clock ne ""} {
        set outside($clock) [at_mean_arrival $clock]
    }
}

# Transmit samples (north)
set tx_inputs [get_ports {tx_data[*] tx_trigger}]
set_input_delay {*}$outside($port_clock(tx)) -max 460 $tx_inputs
set_input_delay {*}$outside($port_clock(tx)) -min 0 $tx_inputs

# Observation samples (west)
set orx_inputs [get_ports {orx_data[*]}]
set_input_delay {*}$outside($port_clock(orx)) -max 2200 $orx_inputs
set_input_delay {*}$outside($port_clock(orx)) -min 0 $orx_inputs

# AXI4-Stream output (east)
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$outside($port_clock(stream)) -max 360 $stream_outputs
set_output_delay {*}$outside($port_clock(stream)) -min 0 $stream_outputs
set_input_delay {*}$outside($port_clock(stream)) -max 400 [get_ports m_axis_tready]
set_input_delay {*}$outside($port_clock(stream)) -min 0 [get_ports m_axis_tready]

# AXI4-Lite and interrupt (east)
set axil_inputs [get_ports -filter "direction == input" s_axil_*]
set axil_outputs [concat [get_ports -filter "direction == output" s_axil_*] [get_ports irq]]
set_input_delay {*}$outside($port_clock(axil)) -max 890 $axil_inputs
set_input_delay {*}$outside($port_clock(axil)) -min 0 $axil_inputs
set_output_delay {*}$outside($port_clock(axil)) -max 890 $axil_outputs
set_output_delay {*}$outside($port_clock(axil)) -min 0 $axil_outputs

# Resets
# In func each reset pin is asynchronous data to the first stage of its own
# domain's synchronizer. It has no budget: the input delay of 0 against that
# clock only gives the path a start, and exceptions_func.sdc bounds it to one
# period. In test mode the pins bypass their synchronizers and the tester
# drives them against shift_clk.
set resets [get_ports {core_rst_n tx_rst_n orx_rst_n cfg_rst_n}]
if {$port_clock(reset) ne ""} {
    set_input_delay {*}$outside($port_clock(reset)) -max 4000 $resets
    set_input_delay {*}$outside($port_clock(reset)) -min 0 $resets
} else {
    foreach {port clock} {core_rst_n core_clk tx_rst_n tx_clk orx_rst_n orx_clk cfg_rst_n cfg_clk} {
        set_input_delay {*}$outside($clock) 0 [get_ports $port]
    }
}

# Scan chain ends (south)
# The tester drives scan_in against shift_clk in every mode but strobes
# scan_out only while shifting.
set_input_delay {*}$outside(shift_clk) -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside(shift_clk) -min 0 [get_ports {scan_in[*]}]
if {$port_clock(scan_out) ne ""} {
    set_output_delay {*}$outside($port_clock(scan_out)) -max 4000 [get_ports {scan_out[*]}]
    set_output_delay {*}$outside($port_clock(scan_out)) -min 0 [get_ports {scan_out[*]}]
}

# OCC programs (south)
# The pulse counts are static through a pattern. The OCC counters sample them
# on the raw core and tx clocks, so each gets half a period of its clock.
set_input_delay {*}$outside(core_clk) -max 444.444 [get_ports {occ_core_pulses[*]}]
set_input_delay {*}$outside(core_clk) -min 0 [get_ports {occ_core_pulses[*]}]
set_input_delay {*}$outside(tx_clk) -max 508.627 [get_ports {occ_tx_pulses[*]}]
set_input_delay {*}$outside(tx_clk) -min 0 [get_ports {occ_tx_pulses[*]}]
