// Scan capture of heron_orx. Each pattern is shifted in, captured in one
// window and shifted out by the next load, and every chain cell is probed
// after the load and after the capture.
`timescale 1ns/1ps

module capture_tb;

  localparam real CORE_PERIOD = 0.888889;
  localparam real TX_PERIOD = 1.017253;
  localparam real ORX_PERIOD = 4.069010;
  localparam real CFG_PERIOD = 1.777778;
  localparam int MAX_SHIFTS = 65536;
  localparam int MAX_PATTERNS = 256;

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
  logic        shift_capture = 1'b0;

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

  localparam int PROGRAM_BITS = $bits({shift_capture, occ_core_pulses, occ_tx_pulses, tx_data, tx_trigger,
                                       orx_data, m_axis_tready, s_axil_awaddr, s_axil_awvalid, s_axil_wdata,
                                       s_axil_wstrb, s_axil_wvalid, s_axil_bready, s_axil_araddr,
                                       s_axil_arvalid, s_axil_rready});

  // Chain cell probes
  // The generated file gives every chain cell its own probes, since a
  // vector of all clock pins would wake every probe on every edge.
  localparam int MAX_CELLS = 16384;
  logic counting = 1'b0;
  int edges [MAX_CELLS];
  logic [MAX_CELLS-1:0] edge_d;
  logic [MAX_CELLS-1:0] sampled_qn;
  logic [MAX_CELLS-1:0] sampled_d;

  `include "probes.svh"

  // Patterns
  logic [15:0] stream [MAX_SHIFTS];
  logic [PROGRAM_BITS-1:0] programs [MAX_PATTERNS];
  string stream_file;
  string pattern_file;
  string result_file;
  int patterns;
  int length;
  int program_bits;
  int result;

  task automatic write_capture(int pattern);
    sample_cells();
    $fdisplay(result, "captured %0d %b", pattern, sampled_qn[CELLS-1:0]);
    $fdisplay(result, "edge_d %0d %b", pattern, edge_d[CELLS-1:0]);
    $fwrite(result, "edges %0d", pattern);
    for (int probe = 0; probe < CELLS; probe++) begin
      $fwrite(result, " %0d", edges[probe]);
    end
    $fwrite(result, "\n");
  endtask

  initial begin
    if (!$value$plusargs("scan_in=%s", stream_file) || !$value$plusargs("patterns=%s", pattern_file)
        || !$value$plusargs("result=%s", result_file) || !$value$plusargs("count=%d", patterns)
        || !$value$plusargs("length=%d", length) || !$value$plusargs("program_bits=%d", program_bits)) begin
      $display("CAPTURE ERROR: +scan_in, +patterns, +result, +count, +length and +program_bits are needed");
      $finish;
    end
    if (program_bits != PROGRAM_BITS) begin
      $display("CAPTURE ERROR: pattern lines hold %0d bits, the bench drives %0d", program_bits, PROGRAM_BITS);
      $finish;
    end
    if (CELLS > MAX_CELLS) begin
      $display("CAPTURE ERROR: %0d chain cells, the bench holds %0d", CELLS, MAX_CELLS);
      $finish;
    end
    if (patterns < 1 || patterns > MAX_PATTERNS || length < 1 || (patterns + 1) * length > MAX_SHIFTS) begin
      $display("CAPTURE ERROR: %0d patterns of %0d cycles do not fit", patterns, length);
      $finish;
    end
    for (int index = 0; index < MAX_SHIFTS; index++) begin
      stream[index] = 'x;
    end
    $readmemb(stream_file, stream, 0, (patterns + 1) * length - 1);
    $readmemb(pattern_file, programs, 0, patterns - 1);
    result = $fopen(result_file, "w");
    if (result == 0) begin
      $display("CAPTURE ERROR: cannot write %0s", result_file);
      $finish;
    end

    // scan_en reaches the core and tx muxes through two flops on their raw clocks.
    #30.0;

    for (int load = 0; load <= patterns; load++) begin
      if (load < patterns) begin
        {shift_capture, occ_core_pulses, occ_tx_pulses, tx_data, tx_trigger, orx_data, m_axis_tready,
         s_axil_awaddr, s_axil_awvalid, s_axil_wdata, s_axil_wstrb, s_axil_wvalid, s_axil_bready,
         s_axil_araddr, s_axil_arvalid, s_axil_rready} = programs[load];
      end

      // Load, and unload of the pattern before
      for (int cycle = 0; cycle < length; cycle++) begin
        #3.0;
        scan_in = stream[load * length + cycle];
        #1.0;
        if (cycle == 0 && load > 0) begin
          counting = 1'b0;
          write_capture(load - 1);
        end
        $fdisplay(result, "shift %0d %b %b", load, scan_in, scan_out);
        #1.0;
        shift_clk = 1'b1;
        #5.0;
        shift_clk = 1'b0;
      end
      if (load == patterns) begin
        break;
      end

      // Cell state and D once the load has settled
      #4.0;
      sample_cells();
      $fdisplay(result, "loaded %0d %b", load, sampled_qn[CELLS-1:0]);
      $fdisplay(result, "predicted %0d %b", load, sampled_d[CELLS-1:0]);
      for (int probe = 0; probe < CELLS; probe++) begin
        edges[probe] = 0;
      end
      edge_d = 'x;
      counting = 1'b1;

      // Capture window
      // scan_en falls 15 ns after the last shift edge and stays low for one
      // tester cycle, which is over six cycles of tx_clk and core_clk. orx
      // and cfg capture on one shift_clk pulse one shift period after it.
      #6.0;
      scan_en = 1'b0;
      #10.0;
      if (shift_capture) begin
        shift_clk = 1'b1;
        #5.0;
        shift_clk = 1'b0;
        #10.0;
      end
      scan_en = 1'b1;

      // The next shift edge comes 15 ns after scan_en rises.
      #10.0;
    end
    $fclose(result);
    $display("CAPTURE DONE %0d patterns", patterns);
    $finish;
  end

endmodule
