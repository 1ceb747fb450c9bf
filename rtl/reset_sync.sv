// Reset synchronizer, asserted asynchronously and released on the second edge
module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] stage_q;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage_q <= 2'b00;
    end else begin
      stage_q <= {stage_q[0], 1'b1};
    end
  end

  // Scan patterns drive the reset pin directly.
  assign rst_n_out = test_mode ? rst_n_async : stage_q[1];

endmodule
