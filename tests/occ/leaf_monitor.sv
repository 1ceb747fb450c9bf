// Pulses at one clock pin of the layout
`timescale 1ps/1fs

module leaf_monitor #(
  parameter real PERIOD = 888.889,
  parameter real UNCERTAINTY = 26.667,
  parameter real SHIFT_PERIOD = 10000.0
) (
  input logic clk,
  input logic enabled,
  input logic shifting,
  input logic port_clock,
  input logic port_shift
);

  // Every high and low phase must last at least 40% of the period of its
  // clock, and a high phase at most 60%. A high phase longer than a
  // functional period is a shift pulse. Two functional pulses in a row must
  // rise one period apart, within the setup uncertainty.
  localparam real BOUND = 0.4 * PERIOD;
  localparam real WIDEST = 0.6 * PERIOD;
  localparam real SHIFT_LOW = 0.4 * SHIFT_PERIOD;
  localparam real SHIFT_HIGH = 0.6 * SHIFT_PERIOD;
  localparam real NONE = 1.0e9;

  int functional = 0;
  int shifted = 0;
  int runts = 0;
  int unknown = 0;
  int functional_in_shift = 0;
  int shift_in_capture = 0;
  int gaps = 0;

  // Per window, cleared by the testbench
  int window_pulses = 0;
  real window_high = NONE;
  real window_low = NONE;
  real window_interval = -1.0;

  real narrowest_shift = NONE;
  real latency_min = NONE;
  real latency_max = -1.0;
  real shift_latency_min = NONE;
  real shift_latency_max = -1.0;

  real last_rise = -1.0;
  real functional_rise = -1.0;
  real interval;
  real last_fall = -1.0;
  real port_rise = -1.0;
  real shift_rise = -1.0;
  logic rise_in_shift = 1'b0;
  logic last_functional = 1'b0;
  real width;
  real low;

  always @(posedge port_clock)
    port_rise = $realtime;

  always @(posedge port_shift)
    shift_rise = $realtime;

  task clear_window;
    begin
      window_pulses = 0;
      window_high = NONE;
      window_low = NONE;
      window_interval = -1.0;
    end
  endtask

  always @(clk) begin
    if (!enabled) begin
      last_rise = -1.0;
      last_fall = -1.0;
      last_functional = 1'b0;
    end else if (clk === 1'b1) begin
      low = $realtime - last_fall;
      if (last_fall >= 0.0 && low < PERIOD && low < window_low)
        window_low = low;
      if (last_fall >= 0.0 && low < BOUND) begin
        runts++;
        $display("%m: low for %0.1f ps before %0.1f ps", low, $realtime);
      end
      last_rise = $realtime;
      rise_in_shift = shifting;
    end else if (clk === 1'b0) begin
      if (last_rise >= 0.0) begin
        width = $realtime - last_rise;
        if (width <= PERIOD && width < window_high)
          window_high = width;
        if (width >= BOUND && width <= WIDEST) begin
          functional++;
          window_pulses++;
          if (last_functional) begin
            interval = last_rise - functional_rise;
            if (interval < PERIOD - UNCERTAINTY || interval > PERIOD + UNCERTAINTY) begin
              gaps++;
              $display("%m: functional pulses %0.1f ps apart at %0.1f ps", interval, last_rise);
            end
            if (interval > window_interval)
              window_interval = interval;
          end
          functional_rise = last_rise;
          if (last_rise - port_rise < latency_min)
            latency_min = last_rise - port_rise;
          if (last_rise - port_rise > latency_max)
            latency_max = last_rise - port_rise;
          if (rise_in_shift) begin
            functional_in_shift++;
            $display("%m: functional pulse at %0.1f ps while scan_en is high", last_rise);
          end
          last_functional = 1'b1;
        end else if (width > PERIOD && width >= SHIFT_LOW && width <= SHIFT_HIGH) begin
          shifted++;
          if (width < narrowest_shift)
            narrowest_shift = width;
          if (last_rise - shift_rise < shift_latency_min)
            shift_latency_min = last_rise - shift_rise;
          if (last_rise - shift_rise > shift_latency_max)
            shift_latency_max = last_rise - shift_rise;
          if (!rise_in_shift) begin
            shift_in_capture++;
            $display("%m: shift pulse at %0.1f ps while scan_en is low", last_rise);
          end
          last_functional = 1'b0;
        end else begin
          runts++;
          last_functional = 1'b0;
          $display("%m: pulse of %0.1f ps at %0.1f ps", width, last_rise);
        end
      end
      last_fall = $realtime;
    end else begin
      unknown++;
      $display("%m: clock %b at %0.1f ps", clk, $realtime);
    end
  end

endmodule
