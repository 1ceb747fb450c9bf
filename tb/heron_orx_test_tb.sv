// Test-mode testbench of heron_orx, for the OCC windows and the idle root gates

// Gated root clock edges
package root_edges;
  longint core = 0;
  longint tx = 0;
  int core_probes = 0;
  int tx_probes = 0;
endpackage

// The mutation check simulates a flattened netlist in which only cell instances keep their
// names, so the gated clocks are counted by a module bound into the ICG cell. Each copy finds
// its root in its own path, and the copies in the ungated roots count nothing.
module root_gate_probe (
  input wire clock
);
  bit in_core = 0;
  bit in_tx = 0;

  function automatic bit path_has(input string path, input string part);
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  initial begin
    string path;

    path = $sformatf("%m");
    in_core = path_has(path, "u_core_root");
    in_tx = path_has(path, "u_tx_root");
    if (in_core)
      root_edges::core_probes++;
    if (in_tx)
      root_edges::tx_probes++;
  end

  always @(posedge clock) begin
    if (in_core)
      root_edges::core++;
    if (in_tx)
      root_edges::tx++;
  end
endmodule

bind ICGx2_ASAP7_75t_SL root_gate_probe u_root_gate_probe (.clock(GCLK));

module heron_orx_test_tb;
  timeunit 1ps;
  timeprecision 1ps;

  // Clock grid in ps, as in the main testbench
  localparam longint CORE_PERIOD = 888;
  localparam longint CFG_PERIOD = 1776;
  localparam longint TX_PERIOD = 1018;
  localparam longint ORX_PERIOD = 4072;
  localparam longint SHIFT_PERIOD = 10000;
  localparam longint CORE_T0 = 200;
  localparam longint TX_T0 = 400;
  localparam longint ORX_T0 = 1050;

  // A shift of this many ps repeats the phase of every functional clock.
  localparam longint FULL_REPEAT = 903984;
  localparam longint CAPTURE_SPACING = 20 * FULL_REPEAT;

  // Placement of one capture after its START
  localparam longint WINDOW_AT = 1000000;
  localparam longint WINDOW_LENGTH = 2000000;
  localparam longint TRIGGER_AT = 4000000;

  // Registers
  localparam logic [11:0] ADDR_COMMAND = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_CONFIG = 12'h014;
  localparam logic [11:0] ADDR_ORX_OFFSET = 12'h018;
  localparam logic [11:0] ADDR_USED_FLOOR = 12'h024;
  localparam logic [11:0] ADDR_CAPTURE_CYCLES = 12'h044;

  // Ports
  logic tx_clk;
  logic tx_rst_n;
  logic [31:0] tx_data;
  logic tx_trigger;
  logic orx_clk;
  logic orx_rst_n;
  logic [31:0] orx_data;
  logic core_clk;
  logic core_rst_n;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready;
  logic cfg_clk;
  logic cfg_rst_n;
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic irq;
  logic shift_clk;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [1:0] occ_core_pulses;
  logic [1:0] occ_tx_pulses;

  heron_orx dut (.*);

  string test_name = "occ";
  bit finished = 0;
  bit trigger_armed = 0;
  longint trigger_time = 0;
  logic [31:0] noise = 32'h1234_5678;

  task automatic fail(input string message);
    if (!finished) begin
      finished = 1;
      $display("BENCH FAIL %s: %s (at %0d ps)", test_name, message, $time);
      $finish;
    end
  endtask

  // Clocks

  initial begin
    core_clk = 0;
    #(CORE_T0);
    forever begin
      core_clk = 1;
      #(CORE_PERIOD / 2);
      core_clk = 0;
      #(CORE_PERIOD / 2);
    end
  end

  initial begin
    cfg_clk = 0;
    #(CORE_T0);
    forever begin
      cfg_clk = 1;
      #(CFG_PERIOD / 2);
      cfg_clk = 0;
      #(CFG_PERIOD / 2);
    end
  end

  initial begin
    tx_clk = 0;
    #(TX_T0);
    forever begin
      tx_clk = 1;
      #(TX_PERIOD / 2);
      tx_clk = 0;
      #(TX_PERIOD / 2);
    end
  end

  initial begin
    orx_clk = 0;
    #(ORX_T0);
    forever begin
      orx_clk = 1;
      #(ORX_PERIOD / 2);
      orx_clk = 0;
      #(ORX_PERIOD / 2);
    end
  end

  initial begin
    shift_clk = 0;
    forever begin
      #(SHIFT_PERIOD / 2);
      shift_clk = ~shift_clk;
    end
  end

  // Sample streams. The trigger goes with the sample that the tx edge at trigger_time takes.
  always @(negedge tx_clk) begin
    noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
    tx_data <= noise;
    tx_trigger <= trigger_armed && $time + TX_PERIOD / 2 == trigger_time;
  end

  always @(negedge orx_clk)
    orx_data <= ~noise;

  // No capture in this bench reaches the output pass. The reset takes hold on the third core
  // edge, so a random start state can show a beat before it.
  always @(posedge core_clk)
    if ($time > CORE_T0 + 4 * CORE_PERIOD && m_axis_tvalid === 1'b1)
      fail("stream beat from a refused alignment");

  // AXI4-Lite master, one transfer at a time

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    int cycles;

    @(negedge cfg_clk);
    s_axil_awaddr = address;
    s_axil_awvalid = 1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1;
    address_done = 0;
    data_done = 0;
    cycles = 0;
    while (!address_done || !data_done) begin
      @(posedge cfg_clk);
      if (s_axil_awvalid && s_axil_awready)
        address_done = 1;
      if (s_axil_wvalid && s_axil_wready)
        data_done = 1;
      @(negedge cfg_clk);
      if (address_done)
        s_axil_awvalid = 0;
      if (data_done)
        s_axil_wvalid = 0;
      cycles++;
      if (cycles > 100)
        fail($sformatf("write to 0x%03h not accepted", address));
    end
    forever begin
      @(posedge cfg_clk);
      if (s_axil_bvalid)
        break;
      cycles++;
      if (cycles > 200)
        fail($sformatf("no write response from 0x%03h", address));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit address_done;
    int cycles;

    @(negedge cfg_clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1;
    address_done = 0;
    cycles = 0;
    while (!address_done) begin
      @(posedge cfg_clk);
      if (s_axil_arready)
        address_done = 1;
      @(negedge cfg_clk);
      if (address_done)
        s_axil_arvalid = 0;
      cycles++;
      if (cycles > 100)
        fail($sformatf("read of 0x%03h not accepted", address));
    end
    forever begin
      @(posedge cfg_clk);
      if (s_axil_rvalid) begin
        data = s_axil_rdata;
        break;
      end
      cycles++;
      if (cycles > 200)
        fail($sformatf("no read data from 0x%03h", address));
    end
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] want, input string name);
    logic [31:0] value;

    read_register(address, value);
    if (value !== want)
      fail($sformatf("%s is 0x%08h, expected 0x%08h", name, value, want));
  endtask

  // Test mode switching

  function automatic bit clock_low(input longint phase, input longint period, input longint time_ps);
    longint offset;

    offset = (time_ps - phase) % period;
    if (offset < 0)
      offset += period;
    return offset >= period / 2 + 100 && offset <= period - 100;
  endfunction

  function automatic bit near_rise(input longint phase, input longint period, input longint time_ps);
    longint offset;

    offset = (time_ps - phase) % period;
    if (offset < 0)
      offset += period;
    return offset < 100 || offset > period - 100;
  endfunction

  // test_mode moves the cfg and orx roots between their clock and shift_clk, so it changes only
  // while all three are low, and away from a core edge so that the held cycles are counted exactly.
  task automatic switch_test_mode(input bit value);
    longint when;

    when = $time + 10;
    while (!(clock_low(SHIFT_PERIOD / 2, SHIFT_PERIOD, when) && clock_low(CORE_T0, CFG_PERIOD, when)
             && clock_low(ORX_T0, ORX_PERIOD, when) && !near_rise(CORE_T0, CORE_PERIOD, when)))
      when += 10;
    #(when - $time);
    if (shift_clk || cfg_clk || orx_clk)
      fail("a clock is high where the bench expects all three low");
    test_mode = value;
  endtask

  function automatic longint core_edges(input longint from_ps, input longint to_ps);
    return (to_ps - CORE_T0) / CORE_PERIOD - (from_ps - CORE_T0) / CORE_PERIOD;
  endfunction

  // One test-mode window while core waits for the trigger. The OCC programs are 0 when test_mode
  // rises and only change while it is high. scan_en rises just after a falling edge
  // of shift_clk and falls just after another, 4.9 ns ahead of the next rising edge, as a tester
  // drives it. Core sees every shift edge in between and then the OCC pulses. The result is the
  // number of core edges that the window takes away, against the same time in func.
  task automatic test_window(input int shifts, input logic [1:0] pulses, output longint lost);
    longint window_start;
    longint shift_fall;

    switch_test_mode(1);
    window_start = $time;
    occ_core_pulses = pulses;
    occ_tx_pulses = 0;
    shift_fall = ($time / SHIFT_PERIOD + 1) * SHIFT_PERIOD;
    #(shift_fall + 100 - $time);
    scan_en = 1;
    if (shifts == 0)
      #(1900);
    else
      #(longint'(shifts) * SHIFT_PERIOD);
    scan_en = 0;
    #(window_start + WINDOW_LENGTH - $time);
    switch_test_mode(0);
    occ_core_pulses = 0;
    lost = core_edges(window_start, $time) - longint'(shifts) - longint'(pulses == 3 ? 2 : pulses);
    $display("note %0d ns: %0d shift edges and %0d OCC pulses over %0d core cycles", $time / 1000, shifts, pulses,
             core_edges(window_start, $time));
  endtask

  // One capture that the used floor refuses after its first fit pass
  task automatic capture(input longint start_time, input bit window, input int shifts, input logic [1:0] pulses,
                         output logic [31:0] cycles, output longint lost);
    longint deadline;
    logic [31:0] value;

    lost = 0;
    #(start_time - CFG_PERIOD - $time);
    trigger_time = start_time + TRIGGER_AT;
    trigger_time = trigger_time - (trigger_time - TX_T0) % TX_PERIOD;
    trigger_armed = 1;
    write_register(ADDR_COMMAND, 32'h1);
    if (window) begin
      #(start_time + WINDOW_AT - $time);
      test_window(shifts, pulses, lost);
    end

    deadline = trigger_time + 20000000;
    while (!irq) begin
      @(posedge cfg_clk);
      if ($time > deadline)
        fail("no interrupt after the capture");
    end
    trigger_armed = 0;
    check_register(ADDR_STATUS, 32'h118, "STATUS after a pass under the used floor");
    check_register(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS");
    read_register(ADDR_CAPTURE_CYCLES, cycles);
    write_register(ADDR_IRQ_STATUS, 32'h3);
  endtask

  task automatic test_occ();
    longint base;
    longint lost;
    logic [31:0] reference;
    logic [31:0] cycles;
    int shifts [3] = '{0, 60, 25};
    logic [1:0] pulses [3] = '{2'd2, 2'd1, 2'd3};

    write_register(ADDR_CONFIG, 32'h1);
    write_register(ADDR_ORX_OFFSET, 0);
    write_register(ADDR_USED_FLOOR, 32'hFFF);
    write_register(ADDR_IRQ_ENABLE, 32'h3);

    // START on the same phase of every clock each time, so that the counts differ only by the window
    base = 2 * FULL_REPEAT;
    capture(base, 0, 0, 0, reference, lost);
    $display("note CAPTURE_CYCLES %0d without a window", reference);
    foreach (shifts[i]) begin
      base += CAPTURE_SPACING;
      capture(base, 1, shifts[i], pulses[i], cycles, lost);
      $display("note CAPTURE_CYCLES %0d, %0d core edges held", cycles, lost);
      if (longint'(cycles) != longint'(reference) - lost)
        fail($sformatf("CAPTURE_CYCLES %0d after %0d shift edges and OCC program %0d, expected %0d", cycles,
                       shifts[i], pulses[i], longint'(reference) - lost));
    end
  endtask

  // Idle root gates

  // Core edges that a tap write may take, and that core may run on after irq rises with ERROR
  // or DONE. Each of these is a handshake of two or three cycles between cfg and core.
  localparam int TAP_WRITE_EDGES = 8;
  localparam int CLOSE_EDGES = 8;

  typedef enum {SHUT, OPEN, EITHER} gate_state_t;

  longint core_raw = 0;
  longint tx_raw = 0;

  always @(posedge core_clk)
    core_raw++;

  always @(posedge tx_clk)
    tx_raw++;

  // Every core and tx rising edge falls on an even ps, so the counts are read 1 ps after a
  // falling edge of core_clk, where no edge can race them.
  task automatic next_core_fall();
    @(negedge core_clk);
    #1;
  endtask

  task automatic check_gates(input string step, input gate_state_t core_want, input gate_state_t tx_want,
                             input longint core_seen, input longint core_all, input longint tx_seen,
                             input longint tx_all);
    if (core_want == SHUT && core_seen != 0)
      fail($sformatf("%s: %0d core edges through a shut gate", step, core_seen));
    if (core_want == OPEN && core_seen != core_all)
      fail($sformatf("%s: %0d of %0d core edges through an open gate", step, core_seen, core_all));
    if (tx_want == SHUT && tx_seen != 0)
      fail($sformatf("%s: %0d tx edges through a shut gate", step, tx_seen));
    if (tx_want == OPEN && tx_seen != tx_all)
      fail($sformatf("%s: %0d of %0d tx edges through an open gate", step, tx_seen, tx_all));
  endtask

  task automatic watch_gates(input int cycles, input string step, input gate_state_t core_want,
                             input gate_state_t tx_want, output longint tx_seen);
    longint core_from;
    longint core_raw_from;
    longint tx_from;
    longint tx_raw_from;

    next_core_fall();
    core_from = root_edges::core;
    core_raw_from = core_raw;
    tx_from = root_edges::tx;
    tx_raw_from = tx_raw;
    repeat (cycles)
      next_core_fall();
    tx_seen = root_edges::tx - tx_from;
    check_gates(step, core_want, tx_want, root_edges::core - core_from, core_raw - core_raw_from, tx_seen,
                tx_raw - tx_raw_from);
  endtask

  task automatic test_idle();
    longint tx_seen;
    longint core_from;
    longint core_raw_from;
    longint tx_from;
    longint deadline;
    longint tx_closed;

    if (root_edges::core_probes != 1 || root_edges::tx_probes != 1)
      fail($sformatf("%0d core and %0d tx root ICGs found, expected one each", root_edges::core_probes,
                     root_edges::tx_probes));

    // Open under reset, shut after it
    if (root_edges::core == 0 || root_edges::tx == 0)
      fail("a root gate stayed shut while its reset was asserted");
    watch_gates(50, "after reset", SHUT, SHUT, tx_seen);

    // Settings and reads leave core shut
    next_core_fall();
    core_from = root_edges::core;
    tx_from = root_edges::tx;
    write_register(ADDR_CONFIG, 32'h1);
    write_register(ADDR_ORX_OFFSET, 0);
    write_register(ADDR_USED_FLOOR, 32'hFFF);
    write_register(ADDR_IRQ_ENABLE, 32'h3);
    check_register(ADDR_STATUS, 32'h0, "STATUS before any command");
    next_core_fall();
    check_gates("register accesses", SHUT, SHUT, root_edges::core - core_from, 0, root_edges::tx - tx_from, 0);

    // Tap write
    next_core_fall();
    core_from = root_edges::core;
    write_register(ADDR_COMMAND, 32'h2);
    repeat (2 * TAP_WRITE_EDGES)
      next_core_fall();
    $display("note %0d core edges for a tap write", root_edges::core - core_from);
    if (root_edges::core == core_from)
      fail("TAP_WRITE did not open core");
    if (root_edges::core - core_from > TAP_WRITE_EDGES)
      fail($sformatf("TAP_WRITE kept core open for %0d edges", root_edges::core - core_from));
    watch_gates(50, "after TAP_WRITE", SHUT, SHUT, tx_seen);
    check_register(ADDR_STATUS, 32'h0, "STATUS after TAP_WRITE");

    // START, refused after the first fit pass
    trigger_time = $time + 1000000;
    trigger_time = trigger_time - (trigger_time - TX_T0) % TX_PERIOD;
    trigger_armed = 1;
    tx_from = root_edges::tx;
    write_register(ADDR_COMMAND, 32'h1);
    watch_gates(50, "after START", OPEN, EITHER, tx_seen);
    watch_gates(500, "while armed", OPEN, OPEN, tx_seen);

    // tx shuts after its capture of 8,192 samples, while core runs on
    #(trigger_time + 8192 * TX_PERIOD - $time);
    deadline = $time + 2000000;
    do begin
      watch_gates(50, "after the capture", OPEN, EITHER, tx_seen);
      if (irq)
        fail("irq before tx shut after the capture");
      if ($time > deadline)
        fail("tx still open 2 us after the capture");
    end while (tx_seen != 0);
    tx_closed = $time;
    if (root_edges::tx - tx_from < 8192)
      fail($sformatf("%0d tx edges for a capture of 8,192 samples", root_edges::tx - tx_from));
    $display("note tx shut %0d ns after the trigger", (tx_closed - trigger_time) / 1000);

    // Core open through the fit pass until ERROR
    next_core_fall();
    core_from = root_edges::core;
    core_raw_from = core_raw;
    tx_from = root_edges::tx;
    deadline = $time + 10000000;
    while (!irq) begin
      next_core_fall();
      if ($time > deadline)
        fail("no interrupt after the fit pass");
    end
    check_gates("fit pass", OPEN, SHUT, root_edges::core - core_from, core_raw - core_raw_from,
                root_edges::tx - tx_from, 0);
    trigger_armed = 0;
    $display("note irq %0d ns after tx shut", ($time - tx_closed) / 1000);

    // Core shuts after ERROR
    core_from = root_edges::core;
    repeat (CLOSE_EDGES)
      next_core_fall();
    $display("note %0d core edges after irq", root_edges::core - core_from);
    watch_gates(50, "after ERROR", SHUT, SHUT, tx_seen);

    // Status reads and the clear leave it shut
    next_core_fall();
    core_from = root_edges::core;
    tx_from = root_edges::tx;
    check_register(ADDR_STATUS, 32'h118, "STATUS after a pass under the used floor");
    check_register(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS");
    write_register(ADDR_IRQ_STATUS, 32'h3);
    next_core_fall();
    check_gates("status reads after ERROR", SHUT, SHUT, root_edges::core - core_from, 0, root_edges::tx - tx_from,
                0);
    watch_gates(50, "idle", SHUT, SHUT, tx_seen);
  endtask

  initial begin : watchdog
    #(200000000);
    fail("watchdog expired");
  end

  initial begin : programme
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    occ_core_pulses = 0;
    occ_tx_pulses = 0;
    m_axis_tready = 1;
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_arvalid = 0;
    s_axil_awaddr = 0;
    s_axil_araddr = 0;
    s_axil_wdata = 0;
    s_axil_wstrb = 0;
    s_axil_bready = 1;
    s_axil_rready = 1;
    tx_data = 0;
    tx_trigger = 0;
    orx_data = 0;
    tx_rst_n = 0;
    orx_rst_n = 0;
    core_rst_n = 0;
    cfg_rst_n = 0;
    void'($value$plusargs("test=%s", test_name));
    $display("run %s", test_name);
    #(100000);
    tx_rst_n = 1;
    orx_rst_n = 1;
    core_rst_n = 1;
    cfg_rst_n = 1;
    repeat (4)
      @(posedge cfg_clk);
    case (test_name)
      "occ":
        test_occ();
      "idle":
        test_idle();
      default:
        fail("unknown test");
    endcase
    if (!finished) begin
      finished = 1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
