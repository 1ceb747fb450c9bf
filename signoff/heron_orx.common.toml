# Heron-ORX sign-off settings shared by the release and its ECOs
design = "design.json"

# About 50,000 cells and 17 macros, flat
patience = 4

# cfg and core come from one PLL at 2:1
related_clocks = [["core_clk", "cfg_clk"]]

# modes, the first is the main one
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# In shift every register runs on shift_clk, and in capture orx and cfg
# capture on it, so the functional ports keep their budgets against the
# clock of their registers in each test mode.
[[timing.port]]
name = ["tx_data*", "tx_trigger"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.46]

[[timing.port]]
name = ["orx_data*"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.2]

[[timing.port]]
name = ["m_axis_tdata*", "m_axis_tvalid", "m_axis_tlast"]
modes = ["shift", "capture"]
output_ns = [0.0, 0.36]

[[timing.port]]
name = ["m_axis_tready"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.89]
output_ns = [0.0, 0.89]

# scan chain ends, from the specification's Scan section
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

# OCC programs, half a period of the raw clock that samples them
[[timing.port]]
name = ["occ_core_pulses*"]
input_ns = [0.0, 0.444]

[[timing.port]]
name = ["occ_tx_pulses*"]
input_ns = [0.0, 0.508]

# macros
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# scan, stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops to SDFH after floorplan and stitches the chains after global placement"

# AXI4-Lite bits that the interface fixes
[[allow]]
what = "constant_output"
names = ["s_axil_bresp*", "s_axil_rresp*"]
reason = "every response is OKAY"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers sit at word addresses, so address bits 1:0 are ignored"

# resets and static test pins
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "tx_rst_n", "orx_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset pin is sampled for assertion and release by the two flops of its domain's reset_sync on the ungated clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "tx_rst_n", "orx_rst_n", "cfg_rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the reset pin bypasses reset_sync and the tester holds it steady through a pattern"

[[crossing]]
scheme = "static"
from = ["occ_core_pulses*", "occ_tx_pulses*"]
reason = "OCC pulse counts are static during a pattern and only loaded while scan_en is high"

# The tx wake synchronizer runs ahead of the tx root gate and takes every
# tx_clk edge in capture, so tx_wake stays with the synchroniser entry below.
[[crossing]]
scheme = "other"
from = ["u_sequencer.state_q", "start_ack", "tap_ack", "report_valid", "report_end", "result_*", "gain_used_i", "gain_used_q",
        "start_request", "tap_request", "tap_phase", "u_regs.tap_data_q", "report_ack", "config_*",
        "tx_arm", "trigger_lag", "u_tx_ingress.armed_q", "u_tx_ingress.flushed_q", "u_tx_ingress.running_q",
        "u_tx_ingress.u_fifo.wr_gray_q", "u_tx_ingress.u_fifo.rd_gray_q", "u_tx_ingress.u_fifo.store",
        "orx_arm", "orx_arm_offset", "capture_flush", "u_obs_ingress.armed_q", "u_obs_ingress.flushed_q",
        "u_obs_ingress.u_fifo.wr_gray_q", "u_obs_ingress.u_fifo.rd_gray_q", "u_obs_ingress.u_fifo.store",
        "trigger_level", "first_sample"]
modes = ["capture"]
reason = "a capture pattern pulses one domain only, and each of these registers and the registers it reaches in another domain sit behind their domain's OCC gate or on shift_clk, so the one that is not pulsed holds the value of the last shift edge"

# functional crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_tx_ingress.u_fifo.wr_gray_q", "u_tx_ingress.u_fifo.rd_gray_q", "u_obs_ingress.u_fifo.wr_gray_q", "u_obs_ingress.u_fifo.rd_gray_q"]
reason = "Gray-coded FIFO pointers, one bit changing at a time"

[[crossing]]
scheme = "synchroniser"
from = ["tx_arm", "orx_arm", "u_tx_ingress.armed_q", "u_obs_ingress.armed_q", "capture_flush", "u_tx_ingress.flushed_q", "u_obs_ingress.flushed_q", "tx_wake", "u_tx_ingress.running_q", "trigger_level", "first_sample"]
reason = "four-phase arm and flush handshakes, the tx wake and running levels, and the trigger and first-sample levels"

[[crossing]]
scheme = "reset"
from = ["u_core_root.u_reset.stage_q[1]", "u_tx_root.u_reset.stage_q[1]", "u_orx_root.u_reset.stage_q[1]"]
reason = "a domain's reset flushes the far side of its FIFO through a two-flop synchronizer there"

[[crossing]]
scheme = "qualified"
from = ["u_tx_ingress.u_fifo.store", "u_obs_ingress.u_fifo.store"]
reason = "FIFO words are read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["orx_arm_offset", "trigger_lag"]
reason = "held data of a handshake, taken only after its synchronized request or acknowledge"

# test-mode bench: scan shift and OCC capture windows, on the RTL only
[[extra_bench]]
top = "heron_orx_test_tb"
files = ["tb/heron_orx_test_tb.sv"]
plusargs = ["+test=occ"]

# test-mode bench again: the idle root gates in func, counted at the ICG cells
[[extra_bench]]
top = "heron_orx_test_tb"
files = ["tb/heron_orx_test_tb.sv"]
plusargs = ["+test=idle"]
