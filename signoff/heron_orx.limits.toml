# Heron-ORX sign-off limits, from the statement of work
kind = "block"
kit = "asap7"

# ceiling on the synthesized netlist, twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# macro power for the drop analysis
[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram7_256x32 = 1.0, fakeram7_64x256 = 2.0 }

# clocks, one period in every mode; setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "shift", "capture"]
period_ns = 0.888889
uncertainty_ns = [0.008, 0.026667]

[[timing.clock]]
name = ["tx_clk"]
modes = ["func", "shift", "capture"]
period_ns = 1.017253
uncertainty_ns = [0.008, 0.030518]

[[timing.clock]]
name = ["orx_clk"]
modes = ["func", "shift", "capture"]
period_ns = 4.069010
uncertainty_ns = [0.008, 0.122070]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func", "shift", "capture"]
period_ns = 1.777778
uncertainty_ns = [0.008, 0.053333]

[[timing.clock]]
name = ["shift_clk"]
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# functional port budgets, external delay in ns
[[timing.port]]
name = ["tx_data*", "tx_trigger"]
modes = ["func"]
input_ns = [0.0, 0.46]

[[timing.port]]
name = ["orx_data*"]
modes = ["func"]
input_ns = [0.0, 2.2]

[[timing.port]]
name = ["m_axis_tdata*", "m_axis_tvalid", "m_axis_tlast"]
modes = ["func"]
output_ns = [0.0, 0.36]

[[timing.port]]
name = ["m_axis_tready"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.89]
output_ns = [0.0, 0.89]

# drive and load at every port, in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# throughput, from the workload run with the stream always ready
[[goal]]
figure = "bench_align_cycles"
max = 38000

[[goal]]
figure = "bench_pass_cycles"
max = 4200

# outline at RTL freeze: 54% starting utilization at 1.5:1 gives a die of
# 266.33 x 178.47 um (47,531.6 um2); the bound allows for row and site rounding
[[goal]]
figure = "die_area_um2"
max = 47600
