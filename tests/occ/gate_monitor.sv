// Enable timing at the pins of one root gate
`timescale 1ps/1fs

module gate_monitor (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic enabled
);

  // The cell models have no timing checks in Icarus, so we measure how far
  // every enable change lies from the rising clock edge that closes the latch.
  // A change while the clock is low only has to meet setup at the next edge.
  localparam real NONE = 1.0e9;

  real setup = NONE;
  real hold = NONE;
  real last_rise = -1.0;
  real last_change = -1.0;

  always @(posedge clk)
    if (enabled) begin
      if (last_change >= 0.0 && $realtime - last_change < setup)
        setup = $realtime - last_change;
      last_rise = $realtime;
    end

  always @(enable or test_enable)
    if (enabled) begin
      if (clk === 1'b1 && last_rise >= 0.0 && $realtime - last_rise < hold)
        hold = $realtime - last_rise;
      last_change = $realtime;
    end

endmodule
