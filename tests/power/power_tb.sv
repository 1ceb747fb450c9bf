// Activity windows of heron_orx for the idle power ratio. The block is reset,
// the tap table and the workload case's registers are loaded, and the
// converter streams play the workload samples throughout. +window=idle dumps
// a stretch with no alignment, +window=full dumps a stretch in the middle of
// fit pass 1 after a START and a trigger.
`timescale 1ns/1ps

module power_tb;

  localparam real CORE_PERIOD = 0.888889;
  localparam real TX_PERIOD = 1.017253;
  localparam real ORX_PERIOD = 4.069010;
  localparam real CFG_PERIOD = 1.777778;
  localparam real SHIFT_PERIOD = 10.0;
  localparam int TX_LINES = 17328;
  localparam int OBS_LINES = 4327;

  // Register map
  localparam logic [11:0] ADDR_COMMAND = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_CONFIG = 12'h014;
  localparam logic [11:0] ADDR_ORX_OFFSET = 12'h018;
  localparam logic [11:0] ADDR_DELAY_INIT = 12'h01C;
  localparam logic [11:0] ADDR_GAIN_THRESHOLD = 12'h020;
  localparam logic [11:0] ADDR_USED_FLOOR = 12'h024;
  localparam logic [11:0] ADDR_PIVOT_FLOOR = 12'h028;
  localparam logic [11:0] ADDR_DELAY = 12'h030;
  localparam logic [11:0] ADDR_TAP_PHASE = 12'h050;
  localparam logic [11:0] ADDR_TAP_DATA0 = 12'h060;

  // clocks
  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic orx_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic shift_clk = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;
  always #(TX_PERIOD / 2.0) tx_clk = !tx_clk;
  always #(ORX_PERIOD / 2.0) orx_clk = !orx_clk;
  always #(CFG_PERIOD / 2.0) cfg_clk = !cfg_clk;
  always #(SHIFT_PERIOD / 2.0) shift_clk = !shift_clk;

  // inputs
  logic        core_rst_n = 1'b0;
  logic        tx_rst_n = 1'b0;
  logic        orx_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic [31:0] tx_data = '0;
  logic        tx_trigger = 1'b0;
  logic [31:0] orx_data = '0;
  logic        m_axis_tready = 1'b1;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_bready = 1'b1;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_rready = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [1:0]  occ_core_pulses = '0;
  logic [1:0]  occ_tx_pulses = '0;

  // outputs
  wire [63:0] m_axis_tdata;
  wire        m_axis_tvalid;
  wire        m_axis_tlast;
  wire        s_axil_awready;
  wire        s_axil_wready;
  wire [1:0]  s_axil_bresp;
  wire        s_axil_bvalid;
  wire        s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0]  s_axil_rresp;
  wire        s_axil_rvalid;
  wire        irq;
  wire [15:0] scan_out;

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
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .occ_core_pulses(occ_core_pulses),
    .occ_tx_pulses  (occ_tx_pulses)
  );

  // Workload case
  logic [31:0] case_config [12];
  logic [31:0] tx_samples [TX_LINES];
  logic [31:0] obs_samples [OBS_LINES];
  logic [255:0] taps [64];
  string case_dir;
  string taps_file;

  // Converter streams
  // Both streams loop over their files. Before START they are moved so that
  // the trigger line comes 600 ns later, with orx at the matching line.
  int tx_line = 0;
  int obs_line = 0;
  int trigger_line = -1;

  always @(posedge tx_clk) begin
    tx_line <= (tx_line + 1) % TX_LINES;
  end

  always @(negedge tx_clk) begin
    tx_data <= tx_samples[tx_line];
    tx_trigger <= (tx_line == trigger_line);
  end

  always @(posedge orx_clk) begin
    obs_line <= (obs_line + 1) % OBS_LINES;
  end

  always @(negedge orx_clk) begin
    orx_data <= obs_samples[obs_line];
  end

  // Root gate edges
  // The flat netlist keeps the instance names of the two root ICGs, so their
  // outputs show whether each gate stayed shut through a window.
  int core_root_edges = 0;
  int tx_root_edges = 0;
  bit counting = 1'b0;

  always @(posedge dut.\u_core_root.u_gate.u_icg .GCLK) begin
    if (counting) begin
      core_root_edges++;
    end
  end

  always @(posedge dut.\u_tx_root.u_gate.u_icg .GCLK) begin
    if (counting) begin
      tx_root_edges++;
    end
  end

  // AXI4-Lite master
  // Every signal changes at a falling cfg edge and is judged at the next one.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    logic aw_fire;
    logic w_fire;

    @(negedge cfg_clk);
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    while (s_axil_awvalid || s_axil_wvalid) begin
      aw_fire = s_axil_awvalid && s_axil_awready;
      w_fire = s_axil_wvalid && s_axil_wready;
      @(negedge cfg_clk);
      if (aw_fire) begin
        s_axil_awvalid = 1'b0;
      end
      if (w_fire) begin
        s_axil_wvalid = 1'b0;
      end
    end
    while (!s_axil_bvalid) begin
      @(negedge cfg_clk);
    end
    @(negedge cfg_clk);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    logic ar_fire;

    @(negedge cfg_clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    while (s_axil_arvalid) begin
      ar_fire = s_axil_arready;
      @(negedge cfg_clk);
      if (ar_fire) begin
        s_axil_arvalid = 1'b0;
      end
    end
    while (!s_axil_rvalid) begin
      @(negedge cfg_clk);
    end
    data = s_axil_rdata;
    @(negedge cfg_clk);
  endtask

  task automatic wait_tap_done(output bit done);
    logic [31:0] status;

    status = 32'h2;
    for (int poll = 0; poll < 100 && status[1]; poll++) begin
      axi_read(ADDR_STATUS, status);
    end
    done = !status[1];
  endtask

  // Sequence
  string window;
  string vcd;
  real window_ns;
  real settle_ns;
  real pass_offset_ns;
  logic [31:0] status;
  logic [31:0] delay_before;
  logic [31:0] delay_after;
  bit tap_done;
  realtime trigger_time;

  task automatic run_window();
    if (!$value$plusargs("case=%s", case_dir) || !$value$plusargs("taps=%s", taps_file)
        || !$value$plusargs("window=%s", window)) begin
      $display("POWER ERROR: +case, +taps and +window are needed");
      return;
    end
    $readmemh(taps_file, taps);
    $readmemh({case_dir, "/config.hex"}, case_config);
    $readmemh({case_dir, "/tx.hex"}, tx_samples);
    $readmemh({case_dir, "/obs.hex"}, obs_samples);
    if ($isunknown(taps[63]) || $isunknown(case_config[11]) || $isunknown(tx_samples[TX_LINES - 1])
        || $isunknown(obs_samples[OBS_LINES - 1])) begin
      $display("POWER ERROR: the case or tap files are short or missing");
      return;
    end
    if (!$value$plusargs("vcd=%s", vcd)) begin
      $display("POWER ERROR: +vcd is needed");
      return;
    end
    if (!$value$plusargs("window_ns=%f", window_ns)) begin
      window_ns = 1000.0;
    end
    if (!$value$plusargs("settle_ns=%f", settle_ns)) begin
      settle_ns = 1000.0;
    end
    if (!$value$plusargs("pass_offset_ns=%f", pass_offset_ns)) begin
      pass_offset_ns = 8900.0;
    end

    // Reset, held well past the minimum
    #100.0;
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    orx_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (8) @(posedge orx_clk);

    // Tap table
    for (int phase = 0; phase < 64; phase++) begin
      axi_write(ADDR_TAP_PHASE, phase);
      for (int word = 0; word < 8; word++) begin
        axi_write(ADDR_TAP_DATA0 + 12'(4 * word), taps[phase][32 * word +: 32]);
      end
      axi_write(ADDR_COMMAND, 32'h2);
      wait_tap_done(tap_done);
      if (!tap_done) begin
        $display("POWER ERROR: tap write of phase %0d still pending", phase);
        return;
      end
    end

    // Registers of the workload case
    axi_write(ADDR_ORX_OFFSET, case_config[4]);
    axi_write(ADDR_DELAY_INIT, case_config[5]);
    axi_write(ADDR_CONFIG, case_config[6]);
    axi_write(ADDR_GAIN_THRESHOLD, case_config[7]);
    axi_write(ADDR_USED_FLOOR, case_config[8]);
    axi_write(ADDR_PIVOT_FLOOR, case_config[9]);
    axi_write(ADDR_IRQ_ENABLE, 32'h3);
    axi_read(ADDR_STATUS, status);
    if (status[1:0] != 2'b00) begin
      $display("POWER ERROR: STATUS %h after configuration", status);
      return;
    end
    $display("configured at %0.1f ns", $realtime);

    if (window == "idle") begin
      #(settle_ns);
      $display("idle window from %0.1f ns for %0.1f ns", $realtime, window_ns);
      $dumpfile(vcd);
      $dumpvars(1, dut);
      counting = 1'b1;
      #(window_ns);
      counting = 1'b0;
      $dumpflush;
      $display("root gate edges in the window: core %0d, tx %0d", core_root_edges, tx_root_edges);
      if (core_root_edges != 0 || tx_root_edges != 0) begin
        $display("POWER ERROR: a root gate opened in the idle window");
        return;
      end
      $display("POWER WINDOW DONE");
      return;
    end

    if (window != "full") begin
      $display("POWER ERROR: unknown window %0s", window);
      return;
    end

    // Alignment
    // tx line 9,000 of the workload lands on tx edge 9,000 of the case frame,
    // and orx line m on orx edge m, so the orx line is taken from the same time.
    @(negedge tx_clk);
    trigger_line = case_config[3];
    tx_line = (trigger_line - 590 + TX_LINES) % TX_LINES;
    obs_line = int'((real'(case_config[0]) + real'(tx_line) * 1017.253 - real'(case_config[1])) / 4069.010);
    axi_write(ADDR_COMMAND, 32'h1);
    wait (tx_trigger === 1'b1);
    @(posedge tx_clk);
    trigger_time = $realtime;
    trigger_line = -1;
    $display("trigger at %0.1f ns", trigger_time);

    // ITERATIONS reads 1 from the start of fit pass 1, and DELAY keeps the
    // starting delay until the first solve is accepted, so both together
    // place the window inside pass 1.
    #(pass_offset_ns);
    axi_read(ADDR_STATUS, status);
    axi_read(ADDR_DELAY, delay_before);
    $display("STATUS %h, DELAY %h before the window", status, delay_before);
    if (!status[0] || status[3] || status[7:4] != 4'd1) begin
      $display("POWER ERROR: fit pass 1 is not running before the window");
      return;
    end
    $display("full window from %0.1f ns for %0.1f ns", $realtime, window_ns);
    $dumpfile(vcd);
    $dumpvars(1, dut);
    counting = 1'b1;
    #(window_ns);
    counting = 1'b0;
    $dumpflush;
    $dumpoff;
    $display("root gate edges in the window: core %0d, tx %0d", core_root_edges, tx_root_edges);
    if (core_root_edges < int'($floor(window_ns / CORE_PERIOD))) begin
      $display("POWER ERROR: the core root gate was shut for part of the full window");
      return;
    end
    axi_read(ADDR_STATUS, status);
    axi_read(ADDR_DELAY, delay_after);
    $display("STATUS %h, DELAY %h after the window", status, delay_after);
    if (!status[0] || status[3] || status[7:4] != 4'd1 || delay_after != delay_before) begin
      $display("POWER ERROR: fit pass 1 ended inside the window");
      return;
    end
    $display("POWER WINDOW DONE");
  endtask

  initial begin
    run_window();
    $finish;
  end

endmodule
