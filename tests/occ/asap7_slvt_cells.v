// The clock root uses SLVT cells, for which the kit ships no Verilog. Each module below takes the
// kit's RVT model of the same cell, which has the same function.
`timescale 1ps/1ps

// The ICG can also see its enables (+enable_delay_ps=N) or its clock (+clock_delay_ps=N) late, so
// that a mux select and a test enable that change on the same edge cannot hide in a zero-delay
// race.
module ICGx2_ASAP7_75t_SL (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  // An enable that moves within WINDOW_PS of a rising clock edge, other than on the edge itself,
  // is counted in races. In silicon the latch closes on that edge, so such a change can leave it
  // metastable and cut the pulse. The kit's model has no setup or hold time to show this.
  localparam integer WINDOW_PS = 20;

  integer enable_delay = 0;
  integer clock_delay = 0;
  integer races = 0;
  reg enable_late;
  reg test_late;
  reg clock_late;
  time last_rise = 0;
  time last_change = 0;

  initial begin
    if (!$value$plusargs("enable_delay_ps=%d", enable_delay))
      enable_delay = 0;
    if (!$value$plusargs("clock_delay_ps=%d", clock_delay))
      clock_delay = 0;
    enable_late = ENA;
    test_late = SE;
    clock_late = CLK;
  end

  always @(ENA)
    enable_late <= #(enable_delay) ENA;

  always @(SE)
    test_late <= #(enable_delay) SE;

  always @(CLK)
    clock_late <= #(clock_delay) CLK;

  // Enable timing at the cell
  always @(enable_late or test_late) begin
    if ($time > 0 && $time != last_rise && $time - last_rise < WINDOW_PS) begin
      races = races + 1;
      $display("%m: enable moved %0d ps after a clock edge at %0d ps", $time - last_rise, $time);
    end
    last_change = $time;
  end

  always @(posedge clock_late) begin
    if (last_change > 0 && $time != last_change && $time - last_change < WINDOW_PS) begin
      races = races + 1;
      $display("%m: enable moved %0d ps before a clock edge at %0d ps", $time - last_change, $time);
    end
    last_rise = $time;
  end

  ICGx2_ASAP7_75t_R u_cell (.GCLK(GCLK), .ENA(enable_late), .SE(test_late), .CLK(clock_late));
endmodule

module AO22x2_ASAP7_75t_SL (Y, A1, A2, B1, B2);
  output Y;
  input A1, A2, B1, B2;

  AO22x2_ASAP7_75t_R u_cell (.Y(Y), .A1(A1), .A2(A2), .B1(B1), .B2(B2));
endmodule

module INVx2_ASAP7_75t_SL (Y, A);
  output Y;
  input A;

  INVx2_ASAP7_75t_R u_cell (.Y(Y), .A(A));
endmodule
