// Scan shift of heron_orx. The chains are loaded from a pattern file with
// the functional clocks running, as the tester would, and every scan_out is
// sampled just before each shift_clk edge into a result file for the check.
`timescale 1ns/1ps

module scan_tb;

  localparam real CORE_PERIOD = 0.888889;
  localparam real TX_PERIOD = 1.017253;
  localparam real ORX_PERIOD = 4.069010;
  localparam real CFG_PERIOD = 1.777778;
  localparam int MAX_CYCLES = 8192;

  // functional clocks, which the scan_en synchronizers need
  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic orx_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic shift_clk = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;
  always #(TX_PERIOD / 2.0) tx_clk = !tx_clk;
  always #(ORX_PERIOD / 2.0) orx_clk = !orx_clk;
  always #(CFG_PERIOD / 2.0) cfg_clk = !cfg_clk;

  // inputs, resets released because the reset pins bypass the synchronizers
  logic        core_rst_n = 1'b1;
  logic        tx_rst_n = 1'b1;
  logic        orx_rst_n = 1'b1;
  logic        cfg_rst_n = 1'b1;
  logic [31:0] tx_data = '0;
  logic        tx_trigger = 1'b0;
  logic [31:0] orx_data = '0;
  logic        m_axis_tready = 1'b0;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_rready = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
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

  // Shift
  // scan_in changes 2 ns before each rising edge of shift_clk and scan_out is
  // sampled 1 ns before it, so neither races the 20 ps flop delay.
  logic [15:0] pattern [MAX_CYCLES];
  string pattern_file;
  string result_file;
  int cycles;
  int result;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("result=%s", result_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN ERROR: +pattern, +result and +cycles are needed");
      $finish;
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("SCAN ERROR: %0d cycles, at most %0d", cycles, MAX_CYCLES);
      $finish;
    end
    for (int index = 0; index < MAX_CYCLES; index++) begin
      pattern[index] = 'x;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    result = $fopen(result_file, "w");
    if (result == 0) begin
      $display("SCAN ERROR: cannot write %0s", result_file);
      $finish;
    end

    // scan_en reaches the core and tx muxes through two flops on their raw clocks.
    #30.0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #3.0;
      scan_in = pattern[cycle];
      #1.0;
      $fdisplay(result, "%b %b", scan_in, scan_out);
      #1.0;
      shift_clk = 1'b1;
      #5.0;
      shift_clk = 1'b0;
    end
    $fclose(result);
    $display("SCAN SHIFTED %0d cycles", cycles);
    $finish;
  end

endmodule
