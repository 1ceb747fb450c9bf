// Heron-ORX top level
module heron_orx #(
  parameter int TAPS = 4
) (
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  input  logic [31:0] tx_data,
  input  logic        tx_trigger,

  input  logic        orx_clk,
  input  logic        orx_rst_n,
  input  logic [31:0] orx_data,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  input  logic        shift_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic [1:0]  occ_core_pulses,
  input  logic [1:0]  occ_tx_pulses
);

  // clocks and resets
  logic clk_core;
  logic clk_tx;
  logic clk_orx;
  logic clk_cfg;
  logic core_reset_n;
  logic tx_reset_n;
  logic orx_reset_n;
  logic cfg_reset_n;
  logic core_gate_request;
  logic tx_wake_level;
  logic tx_busy;

  // capture
  logic        tx_wake;
  logic        tx_running;
  logic        capture_flush;
  logic        tx_flushed;
  logic        obs_flushed;
  logic        tx_arm;
  logic        tx_ack;
  logic        tx_full;
  logic        tx_aborted;
  logic        orx_arm;
  logic [11:0] orx_arm_offset;
  logic        orx_ack;
  logic        obs_full;
  logic        obs_aborted;
  logic        trigger_level;
  logic        first_sample;
  logic [15:0] trigger_lag;

  // buffers, taps and passes
  logic         tx_wr_en;
  logic [10:0]  tx_wr_word;
  logic [127:0] tx_wr_data;
  logic         obs_wr_en;
  logic [10:0]  obs_wr_index;
  logic [31:0]  obs_wr_data;
  logic         tap_wr_en;
  logic [5:0]   tap_wr_phase;
  logic [255:0] tap_wr_data;
  logic         pass_start;
  logic         pass_output;
  logic [19:0]  pass_phase;
  logic         pass_first_read;
  logic         fit_done;
  logic         output_done;
  logic [47:0]  sum_rr;
  logic [47:0]  sum_pp;
  logic [47:0]  sum_rp_re;
  logic [47:0]  sum_rp_im;
  logic [47:0]  sum_ry_re;
  logic [47:0]  sum_ry_im;
  logic [47:0]  sum_py_re;
  logic [47:0]  sum_py_im;
  logic [47:0]  sum_yy;
  logic [11:0]  used_count;
  logic [17:0]  out_gain_i;
  logic [17:0]  out_gain_q;

  // solver
  logic        solve_start;
  logic [31:0] delay_used;
  logic [17:0] gain_used_i;
  logic [17:0] gain_used_q;
  logic [17:0] gain_threshold;
  logic [11:0] used_floor;
  logic [31:0] pivot_floor;
  logic        delay_valid;
  logic        phase_settled;
  logic [31:0] delay_new;
  logic        solve_done;
  logic [17:0] gain_new_i;
  logic [17:0] gain_new_q;
  logic        converged;
  logic        solve_error;
  logic [1:0]  error_code;

  // cfg and core
  logic         sequencer_busy;
  logic         core_running;
  logic         start_request;
  logic         start_ack;
  logic         tap_request;
  logic         tap_ack;
  logic [5:0]   tap_phase;
  logic [255:0] tap_data;
  logic [3:0]   config_iterations;
  logic         config_force_all;
  logic [11:0]  config_orx_offset;
  logic [31:0]  config_delay_init;
  logic [17:0]  config_gain_threshold;
  logic [11:0]  config_used_floor;
  logic [31:0]  config_pivot_floor;
  logic         report_valid;
  logic         report_end;
  logic         report_ack;
  logic [31:0]  result_delay;
  logic [17:0]  result_gain_i;
  logic [17:0]  result_gain_q;
  logic [11:0]  result_used;
  logic         result_solved;
  logic [3:0]   result_iterations;
  logic         result_converged;
  logic         result_error;
  logic [1:0]   result_error_code;
  logic [15:0]  result_trigger_lag;
  logic [31:0]  result_capture_cycles;
  logic [31:0]  result_align_cycles;
  logic [31:0]  result_pass_cycles;

  // Clock roots
  // The cfg request levels open the core gate directly. They are timed as
  // a synchronous cfg to core path.
  assign core_gate_request = sequencer_busy || start_request || tap_request;

  clock_root #(
    .GATED    (1'b1),
    .WAKE_SYNC(1'b0)
  ) u_core_root (
    .clk_func    (core_clk),
    .clk_shift   (shift_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .occ_pulses  (occ_core_pulses),
    .rst_n_async (core_rst_n),
    .gate_request(core_gate_request),
    .wake        (1'b0),
    .clk_out     (clk_core),
    .rst_n       (core_reset_n),
    .wake_level  ()
  );

  clock_root #(
    .GATED    (1'b1),
    .WAKE_SYNC(1'b1)
  ) u_tx_root (
    .clk_func    (tx_clk),
    .clk_shift   (shift_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .occ_pulses  (occ_tx_pulses),
    .rst_n_async (tx_rst_n),
    .gate_request(tx_busy),
    .wake        (tx_wake),
    .clk_out     (clk_tx),
    .rst_n       (tx_reset_n),
    .wake_level  (tx_wake_level)
  );

  clock_root #(
    .GATED    (1'b0),
    .WAKE_SYNC(1'b0)
  ) u_orx_root (
    .clk_func    (orx_clk),
    .clk_shift   (shift_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .occ_pulses  (2'd0),
    .rst_n_async (orx_rst_n),
    .gate_request(1'b0),
    .wake        (1'b0),
    .clk_out     (clk_orx),
    .rst_n       (orx_reset_n),
    .wake_level  ()
  );

  clock_root #(
    .GATED    (1'b0),
    .WAKE_SYNC(1'b0)
  ) u_cfg_root (
    .clk_func    (cfg_clk),
    .clk_shift   (shift_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .occ_pulses  (2'd0),
    .rst_n_async (cfg_rst_n),
    .gate_request(1'b0),
    .wake        (1'b0),
    .clk_out     (clk_cfg),
    .rst_n       (cfg_reset_n),
    .wake_level  ()
  );

  // Ingress
  tx_ingress u_tx_ingress (
    .tx_clk       (clk_tx),
    .tx_rst_n     (tx_reset_n),
    .tx_data      (tx_data),
    .tx_trigger   (tx_trigger),
    .wake_level   (tx_wake_level),
    .first_sample (first_sample),
    .trigger_level(trigger_level),
    .trigger_lag  (trigger_lag),
    .tx_busy      (tx_busy),
    .core_clk     (clk_core),
    .core_rst_n   (core_reset_n),
    .arm_request  (tx_arm),
    .arm_ack      (tx_ack),
    .flush_request(capture_flush),
    .flush_ack    (tx_flushed),
    .clock_running(tx_running),
    .peer_reset   (tx_aborted),
    .buffer_full  (tx_full),
    .tx_wr_en     (tx_wr_en),
    .tx_wr_word   (tx_wr_word),
    .tx_wr_data   (tx_wr_data)
  );

  obs_ingress u_obs_ingress (
    .orx_clk      (clk_orx),
    .orx_rst_n    (orx_reset_n),
    .orx_data     (orx_data),
    .trigger_level(trigger_level),
    .first_sample (first_sample),
    .core_clk     (clk_core),
    .core_rst_n   (core_reset_n),
    .arm_request  (orx_arm),
    .arm_offset   (orx_arm_offset),
    .arm_ack      (orx_ack),
    .flush_request(capture_flush),
    .flush_ack    (obs_flushed),
    .peer_reset   (obs_aborted),
    .buffer_full  (obs_full),
    .obs_wr_en    (obs_wr_en),
    .obs_wr_index (obs_wr_index),
    .obs_wr_data  (obs_wr_data)
  );

  // Datapath and solver
  datapath #(
    .TAPS(TAPS)
  ) u_datapath (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .tx_wr_en       (tx_wr_en),
    .tx_wr_word     (tx_wr_word),
    .tx_wr_data     (tx_wr_data),
    .obs_wr_en      (obs_wr_en),
    .obs_wr_index   (obs_wr_index),
    .obs_wr_data    (obs_wr_data),
    .tap_wr_en      (tap_wr_en),
    .tap_wr_phase   (tap_wr_phase),
    .tap_wr_data    (tap_wr_data),
    .pass_start     (pass_start),
    .pass_output    (pass_output),
    .pass_phase     (pass_phase),
    .pass_first_read(pass_first_read),
    .fit_done       (fit_done),
    .output_done    (output_done),
    .sum_rr         (sum_rr),
    .sum_pp         (sum_pp),
    .sum_rp_re      (sum_rp_re),
    .sum_rp_im      (sum_rp_im),
    .sum_ry_re      (sum_ry_re),
    .sum_ry_im      (sum_ry_im),
    .sum_py_re      (sum_py_re),
    .sum_py_im      (sum_py_im),
    .sum_yy         (sum_yy),
    .used_count     (used_count),
    .out_gain_i     (out_gain_i),
    .out_gain_q     (out_gain_q),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready)
  );

  solver u_solver (
    .clk           (clk_core),
    .rst_n         (core_reset_n),
    .solve_start   (solve_start),
    .first_solve   (result_iterations == 4'd1),
    .sum_rr        (sum_rr),
    .sum_pp        (sum_pp),
    .sum_rp_re     (sum_rp_re),
    .sum_rp_im     (sum_rp_im),
    .sum_ry_re     (sum_ry_re),
    .sum_ry_im     (sum_ry_im),
    .sum_py_re     (sum_py_re),
    .sum_py_im     (sum_py_im),
    .sum_yy        (sum_yy),
    .used_count    (used_count),
    .delay_used    (delay_used),
    .gain_used_i   (gain_used_i),
    .gain_used_q   (gain_used_q),
    .gain_threshold(gain_threshold),
    .used_floor    (used_floor),
    .pivot_floor   (pivot_floor),
    .delay_valid   (delay_valid),
    .phase_settled (phase_settled),
    .delay_new     (delay_new),
    .solve_done    (solve_done),
    .gain_new_i    (gain_new_i),
    .gain_new_q    (gain_new_q),
    .converged     (converged),
    .solve_error   (solve_error),
    .error_code    (error_code)
  );

  // Sequencer
  align_sequencer u_sequencer (
    .clk                  (clk_core),
    .rst_n                (core_reset_n),
    .start_request        (start_request),
    .start_ack            (start_ack),
    .tap_request          (tap_request),
    .tap_ack              (tap_ack),
    .tap_phase            (tap_phase),
    .tap_data             (tap_data),
    .config_iterations    (config_iterations),
    .config_force_all     (config_force_all),
    .config_orx_offset    (config_orx_offset),
    .config_delay_init    (config_delay_init),
    .config_gain_threshold(config_gain_threshold),
    .config_used_floor    (config_used_floor),
    .config_pivot_floor   (config_pivot_floor),
    .running              (core_running),
    .report_valid         (report_valid),
    .report_end           (report_end),
    .report_ack           (report_ack),
    .result_delay         (result_delay),
    .result_gain_i        (result_gain_i),
    .result_gain_q        (result_gain_q),
    .result_used          (result_used),
    .result_solved        (result_solved),
    .result_iterations    (result_iterations),
    .result_converged     (result_converged),
    .result_error         (result_error),
    .result_error_code    (result_error_code),
    .result_trigger_lag   (result_trigger_lag),
    .result_capture_cycles(result_capture_cycles),
    .result_align_cycles  (result_align_cycles),
    .result_pass_cycles   (result_pass_cycles),
    .busy                 (sequencer_busy),
    .tx_wake              (tx_wake),
    .tx_running           (tx_running),
    .capture_flush        (capture_flush),
    .tx_flushed           (tx_flushed),
    .obs_flushed          (obs_flushed),
    .orx_arm              (orx_arm),
    .orx_arm_offset       (orx_arm_offset),
    .orx_ack              (orx_ack),
    .tx_arm               (tx_arm),
    .tx_ack               (tx_ack),
    .tx_full              (tx_full),
    .obs_full             (obs_full),
    .tx_aborted           (tx_aborted),
    .obs_aborted          (obs_aborted),
    .trigger_lag          (trigger_lag),
    .tap_wr_en            (tap_wr_en),
    .tap_wr_phase         (tap_wr_phase),
    .tap_wr_data          (tap_wr_data),
    .pass_start           (pass_start),
    .pass_output          (pass_output),
    .pass_phase           (pass_phase),
    .pass_first_read      (pass_first_read),
    .fit_done             (fit_done),
    .output_done          (output_done),
    .used_count           (used_count),
    .out_gain_i           (out_gain_i),
    .out_gain_q           (out_gain_q),
    .solve_start          (solve_start),
    .delay_used           (delay_used),
    .gain_used_i          (gain_used_i),
    .gain_used_q          (gain_used_q),
    .gain_threshold       (gain_threshold),
    .used_floor           (used_floor),
    .pivot_floor          (pivot_floor),
    .delay_valid          (delay_valid),
    .phase_settled        (phase_settled),
    .delay_new            (delay_new),
    .solve_done           (solve_done),
    .gain_new_i           (gain_new_i),
    .gain_new_q           (gain_new_q),
    .converged            (converged),
    .solve_error          (solve_error),
    .error_code           (error_code)
  );

  // Registers
  control_regs u_regs (
    .clk                  (clk_cfg),
    .rst_n                (cfg_reset_n),
    .s_axil_awaddr        (s_axil_awaddr),
    .s_axil_awvalid       (s_axil_awvalid),
    .s_axil_awready       (s_axil_awready),
    .s_axil_wdata         (s_axil_wdata),
    .s_axil_wstrb         (s_axil_wstrb),
    .s_axil_wvalid        (s_axil_wvalid),
    .s_axil_wready        (s_axil_wready),
    .s_axil_bresp         (s_axil_bresp),
    .s_axil_bvalid        (s_axil_bvalid),
    .s_axil_bready        (s_axil_bready),
    .s_axil_araddr        (s_axil_araddr),
    .s_axil_arvalid       (s_axil_arvalid),
    .s_axil_arready       (s_axil_arready),
    .s_axil_rdata         (s_axil_rdata),
    .s_axil_rresp         (s_axil_rresp),
    .s_axil_rvalid        (s_axil_rvalid),
    .s_axil_rready        (s_axil_rready),
    .irq                  (irq),
    .start_request        (start_request),
    .start_ack            (start_ack),
    .tap_request          (tap_request),
    .tap_ack              (tap_ack),
    .tap_phase            (tap_phase),
    .tap_data             (tap_data),
    .config_iterations    (config_iterations),
    .config_force_all     (config_force_all),
    .config_orx_offset    (config_orx_offset),
    .config_delay_init    (config_delay_init),
    .config_gain_threshold(config_gain_threshold),
    .config_used_floor    (config_used_floor),
    .config_pivot_floor   (config_pivot_floor),
    .core_running         (core_running),
    .report_valid         (report_valid),
    .report_end           (report_end),
    .report_ack           (report_ack),
    .result_delay         (result_delay),
    .result_gain_i        (result_gain_i),
    .result_gain_q        (result_gain_q),
    .result_used          (result_used),
    .result_solved        (result_solved),
    .result_iterations    (result_iterations),
    .result_converged     (result_converged),
    .result_error         (result_error),
    .result_error_code    (result_error_code),
    .result_trigger_lag   (result_trigger_lag),
    .result_capture_cycles(result_capture_cycles),
    .result_align_cycles  (result_align_cycles),
    .result_pass_cycles   (result_pass_cycles)
  );

  // The flow stitches the scan chains after placement.
  assign scan_out = '0;

endmodule
