// Clock root of one domain. The pin goes through a test mux and, in the gated
// domains, one ICG that serves both as the idle gate in func and as the OCC
// gate in capture. We take scan_en through two flops on the raw clock so that
// the gate is already shut whenever the mux changes over. The reset
// synchronizer runs on the mux output ahead of the gate, so its output moves
// only at an edge of the ungated clock. That output alone forces the gate open
// in func and resets the domain.
module clock_root #(
  parameter bit GATED     = 1'b1,
  parameter bit WAKE_SYNC = 1'b0
) (
  input  logic       clk_func,
  input  logic       clk_shift,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [1:0] occ_pulses,
  input  logic       rst_n_async,
  input  logic       gate_request,
  input  logic       wake,
  output logic       clk_out,
  output logic       rst_n,
  output logic       wake_level
);

  logic se_meta;
  logic se_sync;
  logic [1:0] occ_count;
  logic occ_enable;
  logic [1:0] occ_load;
  logic mux_select;
  logic clk_mux;
  logic clk_gated;
  logic gate_enable;
  logic gate_test_enable;
  logic wake_synced;

  // scan_en synchronizer
  always_ff @(posedge clk_func) begin
    se_meta <= scan_en;
    se_sync <= se_meta;
  end

  // OCC counter
  // It reloads in func as well, so it never stays unknown in a four-state run.
  assign occ_load = (occ_pulses == 2'd3) ? 2'd2 : occ_pulses;

  always_ff @(posedge clk_func) begin
    if (!test_mode || se_meta || se_sync) begin
      occ_count <= occ_load;
      occ_enable <= 1'b0;
    end else if (occ_count != 2'd0) begin
      occ_count <= occ_count - 2'd1;
      occ_enable <= 1'b1;
    end else begin
      occ_enable <= 1'b0;
    end
  end

  // Test mux
  assign mux_select = GATED ? (test_mode & (se_meta | se_sync)) : test_mode;

  clock_mux u_mux (
    .clk_func (clk_func),
    .clk_shift(clk_shift),
    .select   (mux_select),
    .clk_out  (clk_mux)
  );

  // Reset synchronizer on the ungated clock
  reset_sync u_reset (
    .clk        (clk_mux),
    .rst_n_async(rst_n_async),
    .test_mode  (test_mode),
    .rst_n_out  (rst_n)
  );

  // Wake synchronizer on the ungated clock
  sync_cell u_wake_sync (
    .clk  (clk_mux),
    .rst_n(rst_n),
    .d    (wake),
    .q    (wake_synced)
  );

  assign wake_level = WAKE_SYNC ? wake_synced : 1'b0;

  // Root gate
  // The asserted reset forces the gate open in func only, so that a capture
  // pattern gets exactly the OCC pulses even with a reset pin low.
  assign gate_test_enable = test_mode & se_meta & se_sync;
  assign gate_enable = test_mode ? occ_enable : (gate_request | wake_level | !rst_n);

  // Ungated roots leave u_gate unloaded and synthesis removes it, which keeps
  // the instance names the same in every root.
  clock_gate u_gate (
    .clk        (clk_mux),
    .enable     (gate_enable),
    .test_enable(gate_test_enable),
    .clk_gated  (clk_gated)
  );

  assign clk_out = GATED ? clk_gated : clk_mux;

endmodule
