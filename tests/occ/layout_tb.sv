// OCC capture windows on the clock networks of the layout, with the SDF of one corner
`timescale 1ps/1fs
`include "cut.svh"

module occ_layout_tb;

  // Periods and setup uncertainties of constraints/clocks.sdc
  localparam real CORE_PERIOD = 888.889;
  localparam real TX_PERIOD = 1017.253;
  localparam real SHIFT_PERIOD = 10000.0;
  localparam real CORE_UNCERTAINTY = 26.667;
  localparam real TX_UNCERTAINTY = 30.518;
  localparam int REPEATS = 12;
  localparam int SHIFTS = 3;
  localparam int PHASES = 48;

  logic core_clk = 0;
  logic tx_clk = 0;
  logic shift_free = 0;
  logic shift_on = 1;
  logic shift_extra = 0;
  logic test_mode = 1;
  logic scan_en = 1;
  logic [1:0] core_program = 0;
  logic [1:0] tx_program = 0;
  logic core_rst_n = 1;
  logic tx_rst_n = 1;
  logic [`CUT_INPUTS - 1:0] held = 0;
  logic monitoring = 0;
  wire shift_clk = (shift_free & shift_on) | shift_extra;

  heron_orx dut (
    .core_clk       (core_clk),
    .tx_clk         (tx_clk),
    .shift_clk      (shift_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .occ_core_pulses(core_program),
    .occ_tx_pulses  (tx_program),
    .core_rst_n     (core_rst_n),
    .tx_rst_n       (tx_rst_n),
    .cut_inputs     (held)
  );

  leaf_monitor #(.PERIOD(CORE_PERIOD), .UNCERTAINTY(CORE_UNCERTAINTY)) u_core_leaf (
    .clk       (`CORE_LEAF.CLK),
    .enabled   (monitoring),
    .shifting  (scan_en),
    .port_clock(core_clk),
    .port_shift(shift_clk)
  );

  leaf_monitor #(.PERIOD(TX_PERIOD), .UNCERTAINTY(TX_UNCERTAINTY)) u_tx_leaf (
    .clk       (`TX_LEAF.CLK),
    .enabled   (monitoring),
    .shifting  (scan_en),
    .port_clock(tx_clk),
    .port_shift(shift_clk)
  );

  // The root gate outputs are watched as well, so that a runt that the tree
  // would swallow in this simulation still shows.
  leaf_monitor #(.PERIOD(CORE_PERIOD), .UNCERTAINTY(CORE_UNCERTAINTY)) u_core_root (
    .clk       (`CORE_GATE.GCLK),
    .enabled   (monitoring),
    .shifting  (scan_en),
    .port_clock(core_clk),
    .port_shift(shift_clk)
  );

  leaf_monitor #(.PERIOD(TX_PERIOD), .UNCERTAINTY(TX_UNCERTAINTY)) u_tx_root (
    .clk       (`TX_GATE.GCLK),
    .enabled   (monitoring),
    .shifting  (scan_en),
    .port_clock(tx_clk),
    .port_shift(shift_clk)
  );

  gate_monitor u_core_gate (
    .clk        (`CORE_GATE.CLK),
    .enable     (`CORE_GATE.ENA),
    .test_enable(`CORE_GATE.SE),
    .enabled    (monitoring)
  );

  gate_monitor u_tx_gate (
    .clk        (`TX_GATE.CLK),
    .enable     (`TX_GATE.ENA),
    .test_enable(`TX_GATE.SE),
    .enabled    (monitoring)
  );

  integer seed = 1;
  integer expected_override = -1;
  integer failures = 0;
  integer shifts_sent = 0;
  real core_setup_limit = -1.0;
  real core_hold_limit = -1.0;
  real tx_setup_limit = -1.0;
  real tx_hold_limit = -1.0;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("expected=%d", expected_override))
      expected_override = -1;
    $sdf_annotate(`SDF_FILE, dut);
  end

  // Clocks from random phases. shift_clk is stopped low by shift_on, which
  // changes only while shift_free is low.
  initial begin
    #(1.0 * ($unsigned($random(seed)) % 889));
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(7.0 + $unsigned($random(seed)) % 1017);
    forever #(TX_PERIOD / 2.0) tx_clk = ~tx_clk;
  end

  initial begin
    #(13.0 + $unsigned($random(seed)) % 10000);
    forever #(SHIFT_PERIOD / 2.0) shift_free = ~shift_free;
  end

  always @(posedge shift_clk)
    if (monitoring && scan_en)
      shifts_sent = shifts_sent + 1;

  // Nets cut from the rest of the design (gate requests, wake level) move at
  // random. Test mode must keep them away from the gates.
  integer bit_index;

  initial
    forever begin
      #(1000 + $unsigned($random(seed)) % 4000);
      for (bit_index = 0; bit_index < `CUT_INPUTS; bit_index = bit_index + 1)
        held[bit_index] = $random(seed);
    end

  function integer pick(input integer low, input integer high);
    pick = low + $unsigned($random(seed)) % (high - low + 1);
  endfunction

  task fail(input [8 * 100 - 1:0] message);
    begin
      failures = failures + 1;
      $display("FAIL at %0.1f ps: %0s", $realtime, message);
    end
  endtask

  function string domain_name(input integer domain);
    if (domain == 0)
      domain_name = "core";
    else
      domain_name = "tx";
  endfunction

  function string clock_name(input integer domain);
    if (domain == 0)
      clock_name = "core_clk";
    else
      clock_name = "tx_clk";
  endfunction

  // Results by domain and program
  integer windows [0:1][0:3];
  integer misses [0:1][0:3];
  integer counts_seen [0:1][0:3];
  real narrowest_high [0:1][0:3];
  real narrowest_low [0:1][0:3];
  real widest_interval [0:1][0:3];

  task record(input integer domain, input integer program_value, input integer pulses, input integer at_gate,
              input real high, input real low, input real interval);
    integer want;
    begin
      want = program_value == 3 ? 2 : program_value;
      if (expected_override >= 0)
        want = expected_override;
      windows[domain][program_value] = windows[domain][program_value] + 1;
      counts_seen[domain][program_value] = counts_seen[domain][program_value] | (1 << pulses);
      if (high < narrowest_high[domain][program_value])
        narrowest_high[domain][program_value] = high;
      if (low < narrowest_low[domain][program_value])
        narrowest_low[domain][program_value] = low;
      if (interval > widest_interval[domain][program_value])
        widest_interval[domain][program_value] = interval;
      if (pulses != want || at_gate != want) begin
        misses[domain][program_value] = misses[domain][program_value] + 1;
        $display("%s programmed %0d: %0d pulses at the leaf and %0d at the gate, expected %0d", domain_name(domain),
                 program_value, pulses, at_gate, want);
        fail("wrong pulse count");
      end
    end
  endtask

  task start_window(input integer domain, input integer program_value);
    begin
      core_program = domain == 0 ? program_value : 0;
      tx_program = domain == 1 ? program_value : 0;
      repeat (SHIFTS) @(negedge shift_free);
      u_core_leaf.clear_window;
      u_tx_leaf.clear_window;
      u_core_root.clear_window;
      u_tx_root.clear_window;
    end
  endtask

  task finish_window;
    begin
      @(negedge shift_free);
      #2000;
      record(0, core_program, u_core_leaf.window_pulses, u_core_root.window_pulses, u_core_leaf.window_high,
             u_core_leaf.window_low, u_core_leaf.window_interval);
      record(1, tx_program, u_tx_leaf.window_pulses, u_tx_root.window_pulses, u_tx_leaf.window_high,
             u_tx_leaf.window_low, u_tx_leaf.window_interval);
    end
  endtask

  // One pattern: shift with the program set, capture, back to shift. scan_en
  // moves 0.1 to 1.94 ns after a falling edge of shift_clk, which leaves at
  // least 3.06 ns, just over three tx periods, to the next rising edge.
  task window(input integer domain, input integer program_value, input integer stop_shift,
              input integer with_reset);
    begin
      start_window(domain, program_value);
      #(pick(100, 1940));
      scan_en = 0;
      if (stop_shift)
        shift_on = 0;
      if (with_reset) begin
        #(pick(0, 2000));
        core_rst_n = 0;
        #(pick(0, 1000));
        tx_rst_n = 0;
      end

      repeat (2) @(negedge shift_free);
      #(pick(100, 1940));
      scan_en = 1;
      shift_on = 1;
      if (with_reset) begin
        #(pick(0, 2000));
        core_rst_n = 1;
        tx_rst_n = 1;
      end
      finish_window;
    end
  endtask

  // A pattern at the limit of the tester rule. shift_clk stops low, scan_en
  // moves at a given phase after a rising edge of the domain's clock, and one
  // shift_clk pulse rises exactly three tx periods later, on both edges of
  // scan_en. The pulse in capture must not reach the trees, and the one after
  // it must.
  task edge_window(input integer domain, input real phase);
    integer core_before;
    integer tx_before;
    begin
      start_window(domain, 2);
      shift_on = 0;
      limit_edge(domain, phase, 1'b0);
      #10000;
      core_before = u_core_leaf.shifted;
      tx_before = u_tx_leaf.shifted;
      limit_edge(domain, phase, 1'b1);
      #1000;
      if (u_core_leaf.shifted != core_before + 1 || u_tx_leaf.shifted != tx_before + 1) begin
        $display("first shift pulse after capture: core %0d, tx %0d, with scan_en %0.1f ps after a %s edge",
                 u_core_leaf.shifted - core_before, u_tx_leaf.shifted - tx_before, phase, clock_name(domain));
        fail("first shift pulse after capture lost");
      end
      @(negedge shift_free);
      shift_on = 1;
      finish_window;
    end
  endtask

  task limit_edge(input integer domain, input real phase, input logic level);
    begin
      if (domain == 0)
        @(posedge core_clk);
      else
        @(posedge tx_clk);
      #(phase);
      scan_en = level;
      #(3.0 * TX_PERIOD);
      shift_extra = 1;
      #(SHIFT_PERIOD / 2.0);
      shift_extra = 0;
    end
  endtask

  integer domain;
  integer program_value;
  integer repeat_index;
  integer number;
  integer step;
  integer runts;
  integer gaps;
  integer unknown;
  integer in_shift;
  integer in_capture;

  function string width_text(input real value);
    if (value >= 1.0e8 || value < 0.0)
      width_text = "-";
    else
      width_text = $sformatf("%0.3f", value);
  endfunction

  function string counts_text(input integer mask);
    string text;
    integer count;
    begin
      text = "";
      for (count = 0; count < 31; count = count + 1)
        if (mask & (1 << count))
          if (text.len() == 0)
            text = $sformatf("%0d", count);
          else
            text = $sformatf("%s,%0d", text, count);
      if (text.len() == 0)
        text = "-";
      counts_text = text;
    end
  endfunction

  initial begin
    for (domain = 0; domain < 2; domain = domain + 1)
      for (program_value = 0; program_value < 4; program_value = program_value + 1) begin
        windows[domain][program_value] = 0;
        misses[domain][program_value] = 0;
        counts_seen[domain][program_value] = 0;
        narrowest_high[domain][program_value] = 1.0e9;
        narrowest_low[domain][program_value] = 1.0e9;
        widest_interval[domain][program_value] = -1.0;
      end
    if (!$value$plusargs("core_gate_setup=%f", core_setup_limit) ||
        !$value$plusargs("core_gate_hold=%f", core_hold_limit) ||
        !$value$plusargs("tx_gate_setup=%f", tx_setup_limit) || !$value$plusargs("tx_gate_hold=%f", tx_hold_limit))
      fail("no setup and hold limits for the root gates");

    // Shift for 100 ns so that the synchronizers, counters and gate latches
    // settle, then watch from just after a falling edge of shift_clk.
    #100000;
    @(negedge shift_free);
    #2000;
    monitoring = 1;

    number = 0;
    for (repeat_index = 0; repeat_index < REPEATS; repeat_index = repeat_index + 1)
      for (program_value = 0; program_value < 4; program_value = program_value + 1)
        for (domain = 0; domain < 2; domain = domain + 1) begin
          window(domain, program_value, number % 2, number % 3 == 1);
          number = number + 1;
        end

    for (step = 0; step < PHASES; step = step + 1) begin
      edge_window(1, step * TX_PERIOD / PHASES);
      edge_window(0, step * CORE_PERIOD / PHASES);
    end

    @(negedge shift_free);
    #2000;
    monitoring = 0;

    for (domain = 0; domain < 2; domain = domain + 1)
      for (program_value = 0; program_value < 4; program_value = program_value + 1)
        $display("RESULT %s %0d windows=%0d counts=%s high=%s low=%s interval=%s misses=%0d", domain_name(domain),
                 program_value, windows[domain][program_value], counts_text(counts_seen[domain][program_value]),
                 width_text(narrowest_high[domain][program_value]), width_text(narrowest_low[domain][program_value]),
                 width_text(widest_interval[domain][program_value]), misses[domain][program_value]);
    $display("SHIFT core sent=%0d seen=%0d narrowest=%s", shifts_sent, u_core_leaf.shifted,
             width_text(u_core_leaf.narrowest_shift));
    $display("SHIFT tx sent=%0d seen=%0d narrowest=%s", shifts_sent, u_tx_leaf.shifted,
             width_text(u_tx_leaf.narrowest_shift));
    $display("INSERTION core func=%s..%s shift=%s..%s", width_text(u_core_leaf.latency_min),
             width_text(u_core_leaf.latency_max), width_text(u_core_leaf.shift_latency_min),
             width_text(u_core_leaf.shift_latency_max));
    $display("INSERTION tx func=%s..%s shift=%s..%s", width_text(u_tx_leaf.latency_min),
             width_text(u_tx_leaf.latency_max), width_text(u_tx_leaf.shift_latency_min),
             width_text(u_tx_leaf.shift_latency_max));
    $display("GATE core setup=%s limit=%0.3f hold=%s limit=%0.3f", width_text(u_core_gate.setup), core_setup_limit,
             width_text(u_core_gate.hold), core_hold_limit);
    $display("GATE tx setup=%s limit=%0.3f hold=%s limit=%0.3f", width_text(u_tx_gate.setup), tx_setup_limit,
             width_text(u_tx_gate.hold), tx_hold_limit);
    runts = u_core_leaf.runts + u_tx_leaf.runts + u_core_root.runts + u_tx_root.runts;
    gaps = u_core_leaf.gaps + u_tx_leaf.gaps + u_core_root.gaps + u_tx_root.gaps;
    unknown = u_core_leaf.unknown + u_tx_leaf.unknown + u_core_root.unknown + u_tx_root.unknown;
    in_shift = u_core_leaf.functional_in_shift + u_tx_leaf.functional_in_shift + u_core_root.functional_in_shift +
               u_tx_root.functional_in_shift;
    in_capture = u_core_leaf.shift_in_capture + u_tx_leaf.shift_in_capture + u_core_root.shift_in_capture +
                 u_tx_root.shift_in_capture;
    $display("FAULTS runts=%0d gaps=%0d unknown=%0d functional_in_shift=%0d shift_in_capture=%0d", runts, gaps,
             unknown, in_shift, in_capture);

    if (runts != 0)
      fail("runt at a leaf or a gate output");
    if (gaps != 0)
      fail("functional pulses of one window not one period apart");
    if (unknown != 0)
      fail("unknown clock at a leaf or a gate output");
    if (in_shift != 0)
      fail("functional pulse while scan_en is high");
    if (in_capture != 0)
      fail("shift pulse while scan_en is low");
    if (u_core_leaf.shifted != shifts_sent || u_tx_leaf.shifted != shifts_sent || u_core_root.shifted != shifts_sent ||
        u_tx_root.shifted != shifts_sent || shifts_sent == 0)
      fail("shift pulses lost or added on the way to a leaf");
    if (u_core_gate.setup < core_setup_limit || u_core_gate.hold < core_hold_limit)
      fail("core root gate enable within its setup or hold window");
    if (u_tx_gate.setup < tx_setup_limit || u_tx_gate.hold < tx_hold_limit)
      fail("tx root gate enable within its setup or hold window");
    if (failures == 0)
      $display("OCC LAYOUT SIM PASS");
    else
      $display("OCC LAYOUT SIM FAIL");
    $finish(0);
  end

  initial begin
    #40000000;
    $display("FAIL: watchdog");
    $display("OCC LAYOUT SIM FAIL");
    $finish(0);
  end

endmodule
