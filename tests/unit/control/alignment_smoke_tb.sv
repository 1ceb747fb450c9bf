// Full-design smoke run of one case from tests/cases, checking registers,
// stream, pass gaps and the idle gates
`timescale 1ps / 1ps

module alignment_smoke_tb;

  localparam int CORE_HALF = 444;
  localparam int TX_HALF = 509;
  localparam int ORX_HALF = 2036;
  localparam int SHIFT_HALF = 5000;
  localparam int TX_LINES = 32768;
  localparam int OBS_LINES = 8192;

  localparam logic [11:0] ADDR_COMMAND = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_CONFIG = 12'h014;
  localparam logic [11:0] ADDR_ORX_OFFSET = 12'h018;
  localparam logic [11:0] ADDR_DELAY_INIT = 12'h01C;
  localparam logic [11:0] ADDR_GAIN_THRESHOLD = 12'h020;
  localparam logic [11:0] ADDR_USED_FLOOR = 12'h024;
  localparam logic [11:0] ADDR_PIVOT_FLOOR = 12'h028;
  localparam logic [11:0] ADDR_DELAY = 12'h030;
  localparam logic [11:0] ADDR_GAIN_I = 12'h034;
  localparam logic [11:0] ADDR_GAIN_Q = 12'h038;
  localparam logic [11:0] ADDR_USED_COUNT = 12'h03C;
  localparam logic [11:0] ADDR_TRIGGER_LAG = 12'h040;
  localparam logic [11:0] ADDR_CAPTURE_CYCLES = 12'h044;
  localparam logic [11:0] ADDR_ALIGN_CYCLES = 12'h048;
  localparam logic [11:0] ADDR_PASS_CYCLES = 12'h04C;
  localparam logic [11:0] ADDR_TAP_PHASE = 12'h050;
  localparam logic [11:0] ADDR_TAP_DATA0 = 12'h060;

  logic tx_clk = 1'b0;
  logic orx_clk = 1'b0;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic shift_clk = 1'b0;
  logic tx_rst_n = 1'b0;
  logic orx_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [31:0] tx_data = '0;
  logic tx_trigger = 1'b0;
  logic [31:0] orx_data = '0;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready = 1'b1;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic irq;
  logic [15:0] scan_out;

  heron_orx dut (
    .tx_clk         (tx_clk),
    .tx_rst_n       (tx_rst_n),
    .tx_data        (tx_data),
    .tx_trigger     (tx_trigger),
    .orx_clk        (orx_clk),
    .orx_rst_n      (orx_rst_n),
    .orx_data       (orx_data),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .shift_clk      (shift_clk),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .occ_core_pulses(2'd0),
    .occ_tx_pulses  (2'd0)
  );

  // Case files
  string case_name;
  logic [31:0] case_config [12];
  logic [31:0] expected [32];
  logic [31:0] tx_lines [TX_LINES];
  logic [31:0] obs_lines [OBS_LINES];
  logic [63:0] stream_lines [2048];
  logic [255:0] tap_lines [64];
  int errors = 0;
  logic loaded = 1'b0;
  bit odd_cfg = 1'b0;
  string abort_mode = "";

  task automatic fail(input string message);
    $display("ERROR %s at %0t", message, $time);
    errors++;
  endtask

  // Clocks and port data
  // Every clock waits for the case files, because its first edge comes from
  // config.hex.
  initial begin
    wait (loaded);
    #(case_config[2]);
    forever begin
      core_clk = 1'b1;
      #CORE_HALF;
      core_clk = 1'b0;
      #CORE_HALF;
    end
  end

  initial begin
    wait (loaded);
    #(case_config[2] + (odd_cfg ? 2 * CORE_HALF : 0));
    forever begin
      cfg_clk = 1'b1;
      #(2 * CORE_HALF);
      cfg_clk = 1'b0;
      #(2 * CORE_HALF);
    end
  end

  always #SHIFT_HALF shift_clk = !shift_clk;

  initial begin
    wait (loaded);
    tx_data = tx_lines[0];
    tx_trigger = (case_config[3] == 0);
    #(case_config[0]);
    for (int edge_index = 1; ; edge_index++) begin
      tx_clk = 1'b1;
      #TX_HALF;
      tx_clk = 1'b0;
      tx_data = (edge_index < TX_LINES) ? tx_lines[edge_index] : 32'd0;
      tx_trigger = (edge_index == int'(case_config[3]));
      #TX_HALF;
    end
  end

  initial begin
    wait (loaded);
    orx_data = obs_lines[0];
    #(case_config[1]);
    for (int edge_index = 1; ; edge_index++) begin
      orx_clk = 1'b1;
      #ORX_HALF;
      orx_clk = 1'b0;
      orx_data = (edge_index < OBS_LINES) ? obs_lines[edge_index] : 32'd0;
      #ORX_HALF;
    end
  end

  // AXI4-Lite master
  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    @(negedge cfg_clk);
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = value;
    s_axil_wstrb = 4'hf;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    while (s_axil_awvalid || s_axil_wvalid) begin
      @(posedge cfg_clk);
      if (s_axil_awready) begin
        s_axil_awvalid <= 1'b0;
      end
      if (s_axil_wready) begin
        s_axil_wvalid <= 1'b0;
      end
      @(negedge cfg_clk);
    end
    while (!s_axil_bvalid) begin
      @(negedge cfg_clk);
    end
    @(posedge cfg_clk);
    @(negedge cfg_clk);
    s_axil_bready = 1'b0;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    @(negedge cfg_clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    while (s_axil_arvalid) begin
      @(posedge cfg_clk);
      if (s_axil_arready) begin
        s_axil_arvalid <= 1'b0;
      end
      @(negedge cfg_clk);
    end
    while (!s_axil_rvalid) begin
      @(negedge cfg_clk);
    end
    value = s_axil_rdata;
    @(posedge cfg_clk);
    @(negedge cfg_clk);
    s_axil_rready = 1'b0;
  endtask

  task automatic check_register(input string name, input logic [11:0] address, input logic [31:0] wanted);
    logic [31:0] value;
    read_register(address, value);
    if (value !== wanted) begin
      fail($sformatf("%s reads %08h, expected %08h", name, value, wanted));
    end else begin
      $display("%-14s %08h", name, value);
    end
  endtask

  // Stream check
  int beats = 0;

  always @(posedge core_clk) begin
    if (m_axis_tvalid && m_axis_tready) begin
      if (beats >= int'(expected[7])) begin
        fail($sformatf("stream beat beyond the expected %0d", expected[7]));
      end else if (m_axis_tdata !== stream_lines[beats]) begin
        fail($sformatf("beat %0d is %016h, expected %016h", beats, m_axis_tdata, stream_lines[beats]));
      end
      if (m_axis_tlast !== (beats == int'(expected[7]) - 1)) begin
        fail($sformatf("tlast %b on beat %0d", m_axis_tlast, beats));
      end
      beats++;
    end
  end

  // Pass gaps
  // We measure from the end of each fit pass to the next first read, so the
  // figures hold a few cycles of fit_done latency on top of the plan's gap.
  int core_cycle = 0;
  int fit_end_cycle = -1;
  int passes_seen = 0;
  int worst_fit_gap = 0;
  int output_gap = -1;

  always @(posedge dut.clk_core) begin
    core_cycle++;
    if (dut.fit_done) begin
      fit_end_cycle = core_cycle;
    end
    if (dut.pass_first_read) begin
      passes_seen++;
      if (fit_end_cycle >= 0 && !dut.pass_output && core_cycle - fit_end_cycle > worst_fit_gap) begin
        worst_fit_gap = core_cycle - fit_end_cycle;
      end
      if (fit_end_cycle >= 0 && dut.pass_output) begin
        output_gap = core_cycle - fit_end_cycle;
      end
    end
  end

  int tx_gated_edges = 0;

  always @(posedge dut.clk_tx) begin
    tx_gated_edges++;
  end

  // Programme
  string case_files [6];
  int file_handle;
  logic [31:0] value;
  logic [31:0] status_mask;
  int idle_core_edges;
  int idle_tx_edges;
  longint deadline;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "workload";
    end
    odd_cfg = $test$plusargs("odd_cfg");
    case_files = '{{"tests/cases/", case_name, "/config.hex"}, {"tests/cases/", case_name, "/expect.hex"},
                   {"tests/cases/", case_name, "/tx.hex"}, {"tests/cases/", case_name, "/obs.hex"},
                   {"tests/cases/", case_name, "/stream.hex"}, "tests/cases/taps_t4.hex"};
    void'($value$plusargs("abort=%s", abort_mode));
    foreach (case_files[index]) begin
      file_handle = $fopen(case_files[index], "r");
      if (file_handle == 0) begin
        $fatal(1, "FAIL smoke %s: cannot open %s", case_name, case_files[index]);
      end
      $fclose(file_handle);
    end
    $readmemh({"tests/cases/", case_name, "/config.hex"}, case_config);
    $readmemh({"tests/cases/", case_name, "/expect.hex"}, expected);
    $readmemh({"tests/cases/", case_name, "/tx.hex"}, tx_lines, 0, TX_LINES - 1);
    $readmemh({"tests/cases/", case_name, "/obs.hex"}, obs_lines, 0, OBS_LINES - 1);
    $readmemh({"tests/cases/", case_name, "/stream.hex"}, stream_lines);
    $readmemh("tests/cases/taps_t4.hex", tap_lines);
    if (case_config[10] == 0 || case_config[11] == 0 || ^expected[31] === 1'bx || ^tap_lines[63] === 1'bx) begin
      $fatal(1, "FAIL smoke %s: case files missing or short", case_name);
    end
    if (case_config[10] > TX_LINES || case_config[11] > OBS_LINES) begin
      $fatal(1, "FAIL smoke %s: case longer than the bench memories", case_name);
    end
    loaded = 1'b1;

    // Resets
    #100000;
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    orx_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (8) @(posedge cfg_clk);

    // Settings
    write_register(ADDR_ORX_OFFSET, case_config[4]);
    write_register(ADDR_DELAY_INIT, case_config[5]);
    write_register(ADDR_CONFIG, case_config[6]);
    write_register(ADDR_GAIN_THRESHOLD, case_config[7]);
    write_register(ADDR_USED_FLOOR, case_config[8]);
    write_register(ADDR_PIVOT_FLOOR, case_config[9]);
    write_register(ADDR_IRQ_ENABLE, 32'h3);

    // Tap table
    // The last phase goes out with START in the same write, so START waits
    // behind the pending tap write.
    for (int phase = 0; phase < 64; phase++) begin
      for (int word = 0; word < 8; word++) begin
        write_register(ADDR_TAP_DATA0 + 12'(4 * word), tap_lines[phase][32 * word +: 32]);
      end
      write_register(ADDR_TAP_PHASE, 32'(phase));
      if (phase < 63) begin
        write_register(ADDR_COMMAND, 32'h2);
        do begin
          read_register(ADDR_STATUS, value);
        end while (value[1]);
      end else begin
        write_register(ADDR_COMMAND, 32'h3);
      end
    end
    if ($time > longint'(case_config[0]) + longint'(case_config[3]) * 1018 - 200000) begin
      fail("START too close to the trigger");
    end
    $display("START at %0t ps", $time);

    read_register(ADDR_STATUS, value);
    if (!value[0]) begin
      fail($sformatf("STATUS %08h after START, BUSY expected", value));
    end

    // Aborts
    // An early abort is followed by a second START that must align normally.
    // A late abort hits the capture itself and ends the run here.
    if (abort_mode != "") begin
      if (abort_mode == "tx_late" || abort_mode == "orx_late") begin
        #(longint'(case_config[0]) + longint'(case_config[3]) * 1018 + 3000000 - $time);
      end else begin
        #100000;
      end
      if (abort_mode == "tx_early" || abort_mode == "tx_late") begin
        tx_rst_n = 1'b0;
      end else if (abort_mode == "orx_early" || abort_mode == "orx_late") begin
        orx_rst_n = 1'b0;
      end else begin
        fail({"unknown abort mode ", abort_mode});
      end
      #41000;
      tx_rst_n = 1'b1;
      orx_rst_n = 1'b1;
      deadline = $time + 20000000;
      while (!irq && $time < deadline) begin
        @(posedge cfg_clk);
      end
      check_register("IRQ_STATUS", ADDR_IRQ_STATUS, 32'h2);
      read_register(ADDR_STATUS, value);
      if (value[9:8] != 2'd3 || !value[3] || value[0]) begin
        fail($sformatf("STATUS %08h after an abort, error code 3 expected", value));
      end else begin
        $display("%-14s %08h", "STATUS", value);
      end
      write_register(ADDR_IRQ_STATUS, 32'h3);
      if (abort_mode == "tx_late" || abort_mode == "orx_late") begin
        repeat (20) @(posedge cfg_clk);
        idle_core_edges = core_cycle;
        idle_tx_edges = tx_gated_edges;
        #2000000;
        if (core_cycle != idle_core_edges || tx_gated_edges != idle_tx_edges) begin
          fail("gates open after an abort");
        end
        if (beats != 0) begin
          fail("stream beats after an abort");
        end
        if (errors == 0) begin
          $display("PASS smoke %s abort %s", case_name, abort_mode);
        end else begin
          $display("FAIL smoke %s abort %s, %0d errors", case_name, abort_mode, errors);
        end
        $finish;
      end
      write_register(ADDR_COMMAND, 32'h1);
      read_register(ADDR_STATUS, value);
      if (!value[0]) begin
        fail($sformatf("STATUS %08h after the second START", value));
      end
    end

    // Requests during the alignment
    // A tap write must wait for the end, a second START is dropped and a
    // staging write under the pending tap write is ignored.
    #5000000;
    write_register(ADDR_COMMAND, 32'h2);
    write_register(ADDR_COMMAND, 32'h1);
    write_register(ADDR_TAP_DATA0, ~tap_lines[63][31:0]);
    read_register(ADDR_STATUS, value);
    if (value[1:0] != 2'b11 || value[10]) begin
      fail($sformatf("STATUS %08h during the alignment, BUSY and TAP_PENDING expected", value));
    end

    // End of the alignment
    deadline = $time + 80000000;
    while (!irq && $time < deadline) begin
      @(posedge cfg_clk);
    end
    if (!irq) begin
      fail("no interrupt");
    end

    // Results
    status_mask = 32'h3fc;
    check_register("TRIGGER_LAG", ADDR_TRIGGER_LAG, expected[0]);
    check_register("DELAY", ADDR_DELAY, expected[1]);
    check_register("GAIN_I", ADDR_GAIN_I, expected[2]);
    check_register("GAIN_Q", ADDR_GAIN_Q, expected[3]);
    check_register("USED_COUNT", ADDR_USED_COUNT, expected[4]);
    read_register(ADDR_STATUS, value);
    if (value !== expected[5]) begin
      fail($sformatf("STATUS reads %08h, expected %08h", value, expected[5]));
    end else begin
      $display("%-14s %08h", "STATUS", value);
    end
    check_register("IRQ_STATUS", ADDR_IRQ_STATUS, expected[6]);
    if (beats != int'(expected[7])) begin
      fail($sformatf("%0d stream beats, expected %0d", beats, expected[7]));
    end
    read_register(ADDR_CAPTURE_CYCLES, value);
    $display("CAPTURE_CYCLES %0d", value);
    read_register(ADDR_ALIGN_CYCLES, value);
    $display("ALIGN_CYCLES   %0d", value);
    read_register(ADDR_PASS_CYCLES, value);
    $display("PASS_CYCLES    %0d", value);
    $display("passes %0d, worst fit_done to next first read %0d, before the output pass %0d", passes_seen, worst_fit_gap, output_gap);
    if (worst_fit_gap > 96) begin
      fail("gap between fit passes above 96 cycles");
    end
    if (output_gap > 140) begin
      fail("gap before the output pass above 140 cycles");
    end

    read_register(ADDR_TAP_DATA0, value);
    if (value !== tap_lines[63][31:0]) begin
      fail("staging changed under a pending tap write");
    end
    read_register(ADDR_STATUS, value);
    if (value[10] || value[1:0] != 2'b00) begin
      fail($sformatf("STATUS %08h after the alignment", value));
    end

    // Idle gates
    write_register(ADDR_IRQ_STATUS, 32'h3);
    repeat (20) @(posedge cfg_clk);
    idle_core_edges = core_cycle;
    idle_tx_edges = tx_gated_edges;
    #2000000;
    if (core_cycle != idle_core_edges || tx_gated_edges != idle_tx_edges) begin
      fail($sformatf("gates open while idle: %0d core and %0d tx edges in 2 us", core_cycle - idle_core_edges, tx_gated_edges - idle_tx_edges));
    end
    if (irq) begin
      fail("irq still set after clearing");
    end
    if (beats != int'(expected[7])) begin
      fail("a second alignment ran");
    end

    if (errors == 0) begin
      $display("PASS smoke %s %s", case_name, abort_mode);
    end else begin
      $display("FAIL smoke %s %s, %0d errors", case_name, abort_mode, errors);
    end
    $finish;
  end

endmodule
