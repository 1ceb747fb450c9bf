# Heron-ORX flow settings, by stage

# Synthesis
set core_period_ps 888.889
set flop_vt_tag L
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* TIE* FILLER* DECAP* TAPCELL*}
set flop_dont_use {DFFHQx4* DFFL* SDF* ICG* DHL* DLL*}
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898
set slvt_share_max 0.32

# Floorplan
set core_utilization 0.54
set aspect_ratio 1.5
set utilization_tolerance 0.01
set core_margin {1.08 1.08}
set macro_halo 2.0
set tap_distance 25
set tx_pair_channel 12.0
set tx_gap {92.0 108.0}
set obs_pair_channel 6.8
set table_pin_strip 8.0
set orx_pin_span {44.0 90.0}
set trunk_pin_span 8.0

set pin_sides {
    top    {tx_clk tx_rst_n tx_data* tx_trigger}
    left   {orx_clk orx_rst_n orx_data*}
    right  {m_axis_* cfg_clk cfg_rst_n s_axil_* irq}
    bottom {core_clk core_rst_n shift_clk test_mode scan_en scan_in* scan_out* occ_core_pulses* occ_tx_pulses*}
}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Power grid
set pdn_pin_layer M7
set pdn_strap_pitch 10.8
set pdn_m7_pitch 21.6

# Routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# Scan
set scan_cell SDFHx1_ASAP7_75t_$flop_vt_tag
set scan_chains {core 12 cfg 2 tx 1 orx 1}
set scan_balance 0.10
set scan_exclude {*_root.se_meta* *_root.se_sync* *_root.occ_count* *_root.u_reset.* *_root.u_wake_sync.*}
# braces keep the brackets literal for string match
set scan_sync_first [list {*stage_q\[0\]*} {*se_meta*}]

# Placement
set core_root_cells {u_core_root.*}
set tx_root_cells {u_tx_root.*}
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDFL* ICG* DHL* DLL* FILLER* DECAP* TAPCELL*}
set place_density 0.62
# Repair buffers that land over the tx banks and their blocked channel lie up
# to 42 um from a free row, beyond the legalizer's default reach.
set dpl_max_displacement {60 60}
set place_timing_driven 0

# Clock tree
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set cts_root_buffer BUFx12_ASAP7_75t_SL
set cts_sink_buffer BUFx12_ASAP7_75t_SL
set cts_cluster_size 25
set cts_cluster_diameter 50
set cts_wire_layer M5
set sram_clock_buffer BUFx16f_ASAP7_75t_SL
set sram_tap_buffer BUFx4_ASAP7_75t_SL
set sram_repeater BUFx12_ASAP7_75t_SL
set sram_repeater_span 60
set sram_pair_distance 15
set sram_tap_depths {2 3 4 5 6}
# SRAM feeds aimed ahead of the core flops, in ps
set sram_clock_advance {
    u_datapath.u_tap_table.u_table.u_ram 40
    u_datapath.u_tx_buffer.u_bank6.u_ram 40
    u_datapath.u_tx_buffer.u_bank7.u_ram 40
}
set trunk_buffer BUFx16f_ASAP7_75t_SL
set insertion_target_ps 350
set skew_target_ps 80
set cfg_delay_cell HB4xp67_ASAP7_75t_R
set cfg_match_ps 20
set cfg_delay_cells_max 24
# The raw-clock flops of the core and tx roots (OCC counter and scan_en
# synchronizers), and the cells that delay them to the port-register mean:
# coarse steps while more than 120 ps short, then fine ones.
set occ_group_cells {core {u_core_root.occ_* u_core_root.se_*} tx {u_tx_root.occ_* u_tx_root.se_*}}
set occ_reference_skip {*_clk scan_en test_mode scan_in* scan_out* *_rst_n}
set occ_buffer BUFx4_ASAP7_75t_SL
set occ_delay_steps {HB4xp67_ASAP7_75t_R 120 BUFx2_ASAP7_75t_R 15}
set occ_delay_cells_max 16

# Repair after the tree and after global route, in ps
set setup_margin_ps 10
set hold_margin_ps 15
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}
set eco_hold_margin_ps 3
set eco_rounds 4

# Global and detailed route
set layer_adjustments {M2 0.5 M3 0.4 M4 0.3 M5 0.2 M6 0.15 M7 0.15}
set route_iterations 64

# Finish
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
