// Reset synchronizer, both edges of the pin taken through two flops
module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] stage_q;

  // No asynchronous clear, so the output moves only at a clock edge, on
  // assertion as well as on release.
  always_ff @(posedge clk) begin
    stage_q <= {stage_q[0], rst_n_async};
  end

  // Scan patterns drive the reset pin directly.
  assign rst_n_out = test_mode ? rst_n_async : stage_q[1];

endmodule
