// Widths of the pulses at one clock root output
`timescale 1ps/1ps

module pulse_monitor #(
  parameter int HALF_PS = 444,
  parameter int SHIFT_HALF_PS = 5000
) (
  input logic clk,
  input logic enabled
);

  // A functional pulse is high for half the functional period and a shift pulse for half the shift
  // period. Anything else, and a low time under half a functional period, is a runt.
  int functional = 0;
  int shifted = 0;
  int runts = 0;
  int shortest_low = 1000000;
  longint last_rise = -1;
  longint last_fall = -1;
  longint width;

  always @(clk) begin
    if (!enabled) begin
      last_rise = -1;
      last_fall = -1;
    end else if (clk === 1'b1) begin
      if (last_fall >= 0 && $time - last_fall < HALF_PS - 1) begin
        runts++;
        $display("%m: low time of %0d ps at %0d ps", $time - last_fall, $time);
      end
      if (last_fall >= 0 && $time - last_fall < shortest_low)
        shortest_low = $time - last_fall;
      last_rise = $time;
    end else if (clk === 1'b0) begin
      if (last_rise >= 0) begin
        width = $time - last_rise;
        if (width >= HALF_PS - 1 && width <= HALF_PS + 1)
          functional++;
        else if (width >= SHIFT_HALF_PS - 1 && width <= SHIFT_HALF_PS + 1)
          shifted++;
        else begin
          runts++;
          $display("%m: pulse of %0d ps at %0d ps", width, $time);
        end
      end
      last_fall = $time;
    end else begin
      runts++;
      $display("%m: clock unknown at %0d ps", $time);
    end
  end

endmodule
