// clock_root bench: OCC pulse counts, reset force and pulse widths
`timescale 1ps / 1ps

module clock_root_tb;

  localparam int CORE_PERIOD = 888;
  localparam int TX_PERIOD = 1018;
  localparam int SHIFT_PERIOD = 10000;
  localparam int PATTERNS = 400;

  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic shift_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [1:0] occ_pulses = 2'd0;
  logic core_rst_n = 1'b0;
  logic tx_rst_n = 1'b0;
  logic core_request = 1'b0;
  logic tx_wake = 1'b0;
  logic core_gclk;
  logic tx_gclk;
  logic core_reset_n;
  logic tx_reset_n;
  logic tx_wake_level;

  int errors = 0;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(TX_PERIOD / 2) tx_clk = !tx_clk;
  always #(SHIFT_PERIOD / 2) shift_clk = !shift_clk;

  clock_root #(
    .GATED    (1'b1),
    .WAKE_SYNC(1'b0)
  ) u_core_root (
    .clk_func    (core_clk),
    .clk_shift   (shift_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .occ_pulses  (occ_pulses),
    .rst_n_async (core_rst_n),
    .gate_request(core_request),
    .wake        (1'b0),
    .clk_out     (core_gclk),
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
    .occ_pulses  (occ_pulses),
    .rst_n_async (tx_rst_n),
    .gate_request(1'b0),
    .wake        (tx_wake),
    .clk_out     (tx_gclk),
    .rst_n       (tx_reset_n),
    .wake_level  (tx_wake_level)
  );

  // Pulse monitors
  // Every high pulse at a root output must be a full functional or shift
  // pulse, and every low phase at least half a functional period.
  int core_func_pulses = 0;
  int core_shift_pulses = 0;
  int tx_func_pulses = 0;
  int tx_shift_pulses = 0;
  time core_rise = 0;
  time core_fall = 0;
  time tx_rise = 0;
  time tx_fall = 0;

  always @(posedge core_gclk) begin
    if (core_fall != 0 && $time - core_fall < CORE_PERIOD / 2 - 2) begin
      $display("ERROR core low phase of %0d ps at %0t", $time - core_fall, $time);
      errors++;
    end
    core_rise = $time;
  end

  always @(negedge core_gclk) begin
    core_fall = $time;
    if ($time - core_rise inside {[CORE_PERIOD / 2 - 2 : CORE_PERIOD / 2 + 2]}) begin
      core_func_pulses++;
    end else if ($time - core_rise inside {[SHIFT_PERIOD / 2 - 2 : SHIFT_PERIOD / 2 + 2]}) begin
      core_shift_pulses++;
    end else begin
      $display("ERROR core runt pulse of %0d ps at %0t", $time - core_rise, $time);
      errors++;
    end
  end

  always @(posedge tx_gclk) begin
    if (tx_fall != 0 && $time - tx_fall < TX_PERIOD / 2 - 2) begin
      $display("ERROR tx low phase of %0d ps at %0t", $time - tx_fall, $time);
      errors++;
    end
    tx_rise = $time;
  end

  always @(negedge tx_gclk) begin
    tx_fall = $time;
    if ($time - tx_rise inside {[TX_PERIOD / 2 - 2 : TX_PERIOD / 2 + 2]}) begin
      tx_func_pulses++;
    end else if ($time - tx_rise inside {[SHIFT_PERIOD / 2 - 2 : SHIFT_PERIOD / 2 + 2]}) begin
      tx_shift_pulses++;
    end else begin
      $display("ERROR tx runt pulse of %0d ps at %0t", $time - tx_rise, $time);
      errors++;
    end
  end

  task automatic expect_count(input string label, input int seen, input int wanted);
    if (seen != wanted) begin
      $display("ERROR %s: %0d pulses, expected %0d", label, seen, wanted);
      errors++;
    end
  endtask

  task automatic clear_counts();
    core_func_pulses = 0;
    core_shift_pulses = 0;
    tx_func_pulses = 0;
    tx_shift_pulses = 0;
  endtask

  int wanted;
  int pattern;
  int reset_patterns;
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Func: reset forces the gates open
    #(20 * CORE_PERIOD + 137);
    if (core_func_pulses == 0 || tx_func_pulses == 0) begin
      $display("ERROR no pulses while reset is asserted in func");
      errors++;
    end
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    #(10 * SHIFT_PERIOD);
    clear_counts();
    #(50 * CORE_PERIOD);
    expect_count("core idle in func", core_func_pulses, 0);
    expect_count("tx idle in func", tx_func_pulses, 0);

    // Func: request and wake open the gates
    core_request = 1'b1;
    tx_wake = 1'b1;
    #(100 * CORE_PERIOD);
    if (core_func_pulses < 95 || tx_func_pulses < 80) begin
      $display("ERROR gates did not open: core %0d tx %0d", core_func_pulses, tx_func_pulses);
      errors++;
    end
    core_request = 1'b0;
    tx_wake = 1'b0;
    #(20 * CORE_PERIOD);
    clear_counts();
    #(50 * CORE_PERIOD);
    expect_count("core after request", core_func_pulses, 0);
    expect_count("tx after wake", tx_func_pulses, 0);

    // Func: a reset pulse while idle
    #($urandom_range(0, CORE_PERIOD));
    core_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    #(50 * CORE_PERIOD);
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    #(20 * CORE_PERIOD);
    if (!core_reset_n || !tx_reset_n) begin
      $display("ERROR reset not released");
      errors++;
    end
    clear_counts();
    #(50 * CORE_PERIOD);
    expect_count("core after reset", core_func_pulses, 0);
    expect_count("tx after reset", tx_func_pulses, 0);

    // Capture patterns at random phase, some with the resets held low
    test_mode = 1'b1;
    scan_en = 1'b1;
    reset_patterns = 0;
    for (pattern = 0; pattern < PATTERNS; pattern++) begin
      occ_pulses = 2'($urandom_range(0, 3));
      wanted = (occ_pulses == 2'd3) ? 2 : int'(occ_pulses);
      #($urandom_range(3 * SHIFT_PERIOD, 6 * SHIFT_PERIOD));
      if (pattern % 4 == 3) begin
        core_rst_n = 1'b0;
        tx_rst_n = 1'b0;
        reset_patterns++;
      end
      // scan_en falls in the low phase of shift_clk, at least three
      // functional periods before its next rising edge.
      @(negedge shift_clk);
      #($urandom_range(0, SHIFT_PERIOD / 2 - 3 * TX_PERIOD - 100));
      scan_en = 1'b0;
      clear_counts();
      #($urandom_range(15 * CORE_PERIOD, 40 * CORE_PERIOD));
      expect_count($sformatf("core capture %0d", pattern), core_func_pulses, wanted);
      expect_count($sformatf("tx capture %0d", pattern), tx_func_pulses, wanted);
      expect_count($sformatf("core shift in capture %0d", pattern), core_shift_pulses, 0);
      expect_count($sformatf("tx shift in capture %0d", pattern), tx_shift_pulses, 0);
      #($urandom_range(0, SHIFT_PERIOD));
      scan_en = 1'b1;
      core_rst_n = 1'b1;
      tx_rst_n = 1'b1;
    end

    // Shift reaches the gated roots
    clear_counts();
    #(20 * SHIFT_PERIOD);
    if (core_shift_pulses < 18 || tx_shift_pulses < 18) begin
      $display("ERROR shift clock blocked: core %0d tx %0d", core_shift_pulses, tx_shift_pulses);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS clock_root %0d capture patterns, %0d with resets low", PATTERNS, reset_patterns);
    end else begin
      $display("FAIL clock_root %0d errors", errors);
    end
    $finish;
  end

endmodule
