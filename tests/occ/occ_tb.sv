// Pulses at the core and tx clock roots, in func and in scan capture
`timescale 1ps/1ps

module occ_tb;

  localparam int CORE_HALF = 444;
  localparam int TX_HALF = 509;
  localparam int SHIFT_HALF = 5000;
  localparam int RESET_MIN = 40720;
  localparam int WINDOWS = 96;
  localparam int PHASES = 16;
  localparam int NEAR_EDGE = 40;

  logic core_clk = 0;
  logic tx_clk = 0;
  logic shift_clk = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [1:0] core_program = 0;
  logic [1:0] tx_program = 0;
  logic core_rst_n = 0;
  logic tx_rst_n = 0;
  logic core_request = 0;
  logic tx_request = 0;
  logic tx_wake = 0;
  logic monitoring = 0;
  wire core_out;
  wire tx_out;
  wire core_reset_n;
  wire tx_reset_n;
  wire tx_wake_level;

  integer seed = 1;
  integer expected_override = -1;
  integer failures = 0;
  integer windows_by_program [0:3];
  integer pulses_by_program [0:3];
  integer reset_windows = 0;

  clock_root #(
    .GATED    (1'b1),
    .WAKE_SYNC(1'b0)
  ) u_core_root (
    .clk_func    (core_clk),
    .clk_shift   (shift_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .occ_pulses  (core_program),
    .rst_n_async (core_rst_n),
    .gate_request(core_request),
    .wake        (1'b0),
    .clk_out     (core_out),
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
    .occ_pulses  (tx_program),
    .rst_n_async (tx_rst_n),
    .gate_request(tx_request),
    .wake        (tx_wake),
    .clk_out     (tx_out),
    .rst_n       (tx_reset_n),
    .wake_level  (tx_wake_level)
  );

  pulse_monitor #(.HALF_PS(CORE_HALF), .SHIFT_HALF_PS(SHIFT_HALF)) u_core_monitor (
    .clk    (core_out),
    .enabled(monitoring)
  );

  pulse_monitor #(.HALF_PS(TX_HALF), .SHIFT_HALF_PS(SHIFT_HALF)) u_tx_monitor (
    .clk    (tx_out),
    .enabled(monitoring)
  );

  // Reset synchronizer outputs in func. Each may change only on an edge of its ungated clock,
  // which in func is the clock pin itself, and must follow the pin within two edges, so that the
  // domain is in reset from the third edge after the pin falls and out of it by the third edge
  // after the pin rises.
  time core_edge = 0;
  time tx_edge = 0;
  integer core_lag = 0;
  integer tx_lag = 0;
  integer off_edge = 0;
  integer slow = 0;

  always @(core_rst_n)
    core_lag = 0;

  always @(tx_rst_n)
    tx_lag = 0;

  always @(posedge core_clk) begin
    core_edge = $time;
    if (monitoring && !test_mode && core_reset_n !== core_rst_n) begin
      core_lag = core_lag + 1;
      if (core_lag > 2) begin
        slow = slow + 1;
        $display("core reset output %b at edge %0d after the pin went %b, at %0d ps", core_reset_n, core_lag,
                 core_rst_n, $time);
      end
    end else
      core_lag = 0;
  end

  always @(posedge tx_clk) begin
    tx_edge = $time;
    if (monitoring && !test_mode && tx_reset_n !== tx_rst_n) begin
      tx_lag = tx_lag + 1;
      if (tx_lag > 2) begin
        slow = slow + 1;
        $display("tx reset output %b at edge %0d after the pin went %b, at %0d ps", tx_reset_n, tx_lag, tx_rst_n,
                 $time);
      end
    end else
      tx_lag = 0;
  end

  always @(core_reset_n)
    if (monitoring && !test_mode && $time != core_edge) begin
      off_edge = off_edge + 1;
      $display("core reset output changed %0d ps after a core_clk edge, at %0d ps", $time - core_edge, $time);
    end

  always @(tx_reset_n)
    if (monitoring && !test_mode && $time != tx_edge) begin
      off_edge = off_edge + 1;
      $display("tx reset output changed %0d ps after a tx_clk edge, at %0d ps", $time - tx_edge, $time);
    end

  // Clocks, each from a random phase
  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    #($unsigned($random(seed)) % (2 * CORE_HALF));
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  initial begin
    #7;
    #($unsigned($random(seed)) % (2 * TX_HALF));
    forever #(TX_HALF) tx_clk = ~tx_clk;
  end

  initial begin
    #13;
    #($unsigned($random(seed)) % (2 * SHIFT_HALF));
    forever #(SHIFT_HALF) shift_clk = ~shift_clk;
  end

  task fail(input [8 * 120 - 1:0] message);
    begin
      failures = failures + 1;
      $display("FAIL at %0d ps: %0s", $time, message);
    end
  endtask

  function integer pick(input integer low, input integer high);
    pick = low + $unsigned($random(seed)) % (high - low + 1);
  endfunction

  // Gate requests as the design makes them: core's from core flops, tx busy from tx flops, and
  // the tx wake from core, so it arrives at any phase of tx_clk.
  task func_step;
    integer choice;
    begin
      choice = pick(0, 5);
      case (choice)
        0: begin
          @(posedge core_clk);
          #20 core_request = ~core_request;
        end
        1: begin
          #(pick(0, 3000));
          tx_wake = ~tx_wake;
        end
        2: begin
          @(posedge tx_clk);
          #20 tx_request = ~tx_request;
        end
        3: begin
          #(pick(0, 3000));
          core_rst_n = 0;
          #(pick(RESET_MIN, 2 * RESET_MIN));
          core_rst_n = 1;
        end
        4: begin
          #(pick(0, 3000));
          tx_rst_n = 0;
          #(pick(RESET_MIN, 2 * RESET_MIN));
          tx_rst_n = 1;
        end
        default:
          #(pick(0, 20000));
      endcase
    end
  endtask

  // One reset pulse on an idle domain with its gate shut. The pin falls at a given phase after a
  // clock edge and rises at another after at least the minimum length. The asserted reset must
  // force the gate open, and the gate must close again after the release.
  task reset_at_phase(input integer tx, input integer fall_phase, input integer rise_phase);
    integer half;
    integer count_then;
    begin
      half = tx ? TX_HALF : CORE_HALF;
      if (tx)
        @(posedge tx_clk);
      else
        @(posedge core_clk);
      #(fall_phase);
      count_then = tx ? u_tx_monitor.functional : u_core_monitor.functional;
      if (tx)
        tx_rst_n = 0;
      else
        core_rst_n = 0;
      #(RESET_MIN);
      if (tx)
        @(posedge tx_clk);
      else
        @(posedge core_clk);
      #(rise_phase);
      if ((tx ? u_tx_monitor.functional : u_core_monitor.functional) == count_then)
        fail("no pulse through the root gate during a reset");
      if (tx)
        tx_rst_n = 1;
      else
        core_rst_n = 1;
      #(12 * half);
      count_then = tx ? u_tx_monitor.functional : u_core_monitor.functional;
      #(12 * half);
      if ((tx ? u_tx_monitor.functional : u_core_monitor.functional) != count_then)
        fail("root gate open after a reset with no request");
    end
  endtask

  integer core_count;
  integer tx_count;
  integer core_want;
  integer tx_want;
  integer window;
  integer step;
  integer with_reset;
  integer phase;
  integer func_races;
  integer scan_races;

  initial begin
    for (step = 0; step < 4; step = step + 1) begin
      windows_by_program[step] = 0;
      pulses_by_program[step] = 0;
    end
    if (!$value$plusargs("expected=%d", expected_override))
      expected_override = -1;

    // func: reset forces the gates open, then they open and close on request
    #(60000);
    monitoring = 1;
    #(pick(0, 3000)) core_rst_n = 1;
    #(pick(0, 3000)) tx_rst_n = 1;
    for (step = 0; step < 400; step = step + 1)
      func_step;

    // with every request low, both gates must close
    @(posedge core_clk);
    #20 core_request = 0;
    @(posedge tx_clk);
    #20 tx_request = 0;
    tx_wake = 0;
    #(30000);
    core_count = u_core_monitor.functional;
    tx_count = u_tx_monitor.functional;
    #(30000);
    if (u_core_monitor.functional != core_count || u_tx_monitor.functional != tx_count)
      fail("a root gate stayed open with no request");

    // Reset pins over the whole period of an idle domain with its gate shut, then in 4 ps steps
    // from 80 ps before an edge to 76 ps after it, which also covers the runs with a late ICG
    // clock or enable.
    for (phase = 0; phase < PHASES; phase = phase + 1) begin
      reset_at_phase(0, phase * 2 * CORE_HALF / PHASES, (PHASES - 1 - phase) * 2 * CORE_HALF / PHASES);
      reset_at_phase(1, phase * 2 * TX_HALF / PHASES, (phase * 7 % PHASES) * 2 * TX_HALF / PHASES);
    end
    for (phase = 0; phase < NEAR_EDGE; phase = phase + 1) begin
      reset_at_phase(0, 2 * CORE_HALF - 80 + 4 * phase, 2 * CORE_HALF - 80 + 4 * (NEAR_EDGE - 1 - phase));
      reset_at_phase(1, 2 * TX_HALF - 80 + 4 * phase, 2 * TX_HALF - 80 + 4 * phase);
    end
    if (off_edge != 0)
      fail("a reset synchronizer output changed away from an edge of its clock");
    if (slow != 0)
      fail("a reset synchronizer output lagged its pin by more than two edges");
    func_races = u_core_root.u_gate.u_icg.races + u_tx_root.u_gate.u_icg.races;
    if (func_races != 0)
      fail("a root gate enable moved within the latch window of a clock edge in func");

    // a request opens them again
    core_count = u_core_monitor.functional;
    tx_count = u_tx_monitor.functional;
    @(posedge core_clk);
    #20 core_request = 1;
    tx_wake = 1;
    #(30000);
    if (u_core_monitor.functional == core_count || u_tx_monitor.functional == tx_count)
      fail("a root gate did not open on request");
    if (tx_wake_level !== 1'b1)
      fail("tx wake level not raised");

    // Scan: requests stay high to show that they do not reach the gate in test mode. The OCC
    // program changes only while shifting, as the pins are static during a pattern.
    test_mode = 1;
    scan_en = 1;
    #(60000);
    scan_races = u_core_root.u_gate.u_icg.races + u_tx_root.u_gate.u_icg.races;
    for (window = 0; window < WINDOWS; window = window + 1) begin
      core_program = pick(0, 3);
      tx_program = pick(0, 3);
      core_count = u_core_monitor.functional;
      tx_count = u_tx_monitor.functional;
      #(pick(15000, 40000));
      if (u_core_monitor.functional != core_count || u_tx_monitor.functional != tx_count)
        fail("functional pulse while shifting");

      // scan_en moves just after a falling edge of shift_clk, as in the scan protocol. While
      // shift_clk is high the ICG latch cannot close, so a change then would cut or stretch the
      // last shift pulse at the root.
      @(negedge shift_clk);
      #(pick(0, 1500));
      core_count = u_core_monitor.functional;
      tx_count = u_tx_monitor.functional;
      scan_en = 0;
      with_reset = window % 3 == 1;
      if (with_reset) begin
        reset_windows = reset_windows + 1;
        #(pick(0, 2000));
        core_rst_n = 0;
        #(pick(0, 1000));
        tx_rst_n = 0;
        #(pick(0, 2000));
        if (core_reset_n !== 1'b0 || tx_reset_n !== 1'b0)
          fail("reset pin does not bypass the synchronizer in test mode");
      end
      #(pick(30000, 60000));
      @(negedge shift_clk);
      #(pick(0, 1500));
      scan_en = 1;
      if (with_reset) begin
        #(pick(0, 3000));
        core_rst_n = 1;
        tx_rst_n = 1;
      end
      #(8 * TX_HALF);

      core_want = core_program == 3 ? 2 : core_program;
      tx_want = tx_program == 3 ? 2 : tx_program;
      if (expected_override >= 0) begin
        core_want = expected_override;
        tx_want = expected_override;
      end
      windows_by_program[core_program] = windows_by_program[core_program] + 1;
      pulses_by_program[core_program] = pulses_by_program[core_program] + u_core_monitor.functional - core_count;
      windows_by_program[tx_program] = windows_by_program[tx_program] + 1;
      pulses_by_program[tx_program] = pulses_by_program[tx_program] + u_tx_monitor.functional - tx_count;
      if (u_core_monitor.functional - core_count != core_want) begin
        $display("window %0d: core programmed %0d, %0d pulses", window, core_program,
                 u_core_monitor.functional - core_count);
        fail("wrong core pulse count");
      end
      if (u_tx_monitor.functional - tx_count != tx_want) begin
        $display("window %0d: tx programmed %0d, %0d pulses", window, tx_program, u_tx_monitor.functional - tx_count);
        fail("wrong tx pulse count");
      end
    end

    if (u_core_monitor.runts != 0 || u_tx_monitor.runts != 0)
      fail("runt pulses at a clock root");
    scan_races = u_core_root.u_gate.u_icg.races + u_tx_root.u_gate.u_icg.races - scan_races;
    if (scan_races != 0)
      fail("a root gate enable moved within the latch window of a clock edge in test mode");

    $display("func: %0d reset outputs away from a clock edge, %0d late by more than two edges, %0d gate enable races",
             off_edge, slow, func_races);
    $display("test mode: %0d gate enable races", scan_races);
    $display("capture windows: %0d, %0d of them with both resets low", WINDOWS, reset_windows);
    for (step = 0; step < 4; step = step + 1)
      $display("program %0d: %0d domain windows, %0d pulses", step, windows_by_program[step],
               pulses_by_program[step]);
    $display("core root: %0d functional pulses, %0d shift pulses, shortest low %0d ps, %0d runts",
             u_core_monitor.functional, u_core_monitor.shifted, u_core_monitor.shortest_low, u_core_monitor.runts);
    $display("tx root: %0d functional pulses, %0d shift pulses, shortest low %0d ps, %0d runts",
             u_tx_monitor.functional, u_tx_monitor.shifted, u_tx_monitor.shortest_low, u_tx_monitor.runts);
    if (failures == 0)
      $display("OCC PASS");
    else
      $display("OCC FAIL");
    $finish(0);
  end

endmodule
