{
  "top": "heron_orx",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_64x256.sv",
    "rtl/clock_root.sv",
    "rtl/gray_fifo.sv",
    "rtl/tx_ingress.sv",
    "rtl/obs_ingress.sv",
    "rtl/control_regs.sv",
    "rtl/align_sequencer.sv",
    "rtl/tx_buffer.sv",
    "rtl/obs_buffer.sv",
    "rtl/tap_table.sv",
    "rtl/fold_unit.sv",
    "rtl/fit_accumulators.sv",
    "rtl/stream_output.sv",
    "rtl/datapath.sv",
    "rtl/solver_increment.sv",
    "rtl/solver_adder.sv",
    "rtl/solver_multiplier.sv",
    "rtl/solver_divider.sv",
    "rtl/solver.sv",
    "rtl/heron_orx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "tx_clk",
      "period_ns": 1.017253,
      "target_ns": 1.017253
    },
    {
      "port": "orx_clk",
      "period_ns": 4.06901,
      "target_ns": 4.06901
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.777778,
      "target_ns": 1.777778
    },
    {
      "port": "shift_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "orx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "heron_orx_tb",
    "files": [
      "tb/heron_orx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=2",
      "+test=resets_alone",
      "+test=resets_min +seed=3",
      "+test=idle_capture +seed=4",
      "+test=trigger",
      "+test=phases",
      "+test=edges",
      "+test=cfg_phase",
      "+test=gain_phase",
      "+test=errors +verilator+rand+reset+2",
      "+test=requests"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/heron_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_align_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
