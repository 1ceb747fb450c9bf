// Four-state reset check of heron_orx. We start every flop unknown, hold the
// four resets for the specified minimum with all clocks running, release
// them and then require every control output to be 0 or 1 on every clock
// edge of a settle window. Data outputs are only reported, because they
// can stay unknown until their first valid beat or read.
`timescale 1ns/1ps

module reset_tb;

  localparam real CORE_PERIOD = 0.888889;
  localparam real TX_PERIOD = 1.017253;
  localparam real ORX_PERIOD = 4.069010;
  localparam real CFG_PERIOD = 1.777778;
  localparam real SHIFT_PERIOD = 10.0;
  localparam int CONTROLS = 10;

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
  logic        core_rst_n = 1'bx;
  logic        tx_rst_n = 1'bx;
  logic        orx_rst_n = 1'bx;
  logic        cfg_rst_n = 1'bx;
  logic [31:0] tx_data;
  logic        tx_trigger = 1'b0;
  logic [31:0] orx_data;
  logic        m_axis_tready = 1'b1;
  logic [11:0] s_axil_awaddr;
  logic        s_axil_awvalid = 1'b0;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_bready = 1'b1;
  logic [11:0] s_axil_araddr;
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

  // Control outputs, the two response codes included
  wire [CONTROLS-1:0] controls = {
    m_axis_tvalid, m_axis_tlast, s_axil_awready, s_axil_wready, s_axil_bvalid,
    s_axil_arready, s_axil_rvalid, irq, ^s_axil_bresp, ^s_axil_rresp
  };

  function automatic string control_name(input int index);
    case (index)
      9: return "m_axis_tvalid";
      8: return "m_axis_tlast";
      7: return "s_axil_awready";
      6: return "s_axil_wready";
      5: return "s_axil_bvalid";
      4: return "s_axil_arready";
      3: return "s_axil_rvalid";
      2: return "irq";
      1: return "s_axil_bresp";
      default: return "s_axil_rresp";
    endcase
  endfunction

  function automatic int unknown_bits(input logic [63:0] value, input int width);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index] === 1'bx || value[bit_index] === 1'bz) begin
        count++;
      end
    end
    return count;
  endfunction

  // Edge checker
  // A failure is counted once per output and window, with its first time.
  logic checking = 1'b0;
  int window = 0;
  int failures = 0;
  logic [CONTROLS-1:0] failed = '0;

  task automatic check_controls(input string where);
    for (int index = 0; index < CONTROLS; index++) begin
      if ((controls[index] === 1'bx || controls[index] === 1'bz) && !failed[index]) begin
        failed[index] = 1'b1;
        failures++;
        $display("FAIL %0s is %b at %0.3f ns (%0s)", control_name(index), controls[index], $realtime, where);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      check_controls(window == 0 ? "reset held" : "after release");
    end
  end

  always @(negedge cfg_clk) begin
    if (checking) begin
      check_controls(window == 0 ? "reset held" : "after release");
    end
  end

  // Sequence
  real hold_ns;
  real stagger_ns;
  int settle_cycles;
  string data_mode;

  task automatic release_all();
    if (stagger_ns > 0.0) begin
      cfg_rst_n = 1'b1;
      #(stagger_ns);
      core_rst_n = 1'b1;
      #(stagger_ns);
      tx_rst_n = 1'b1;
      #(stagger_ns);
      orx_rst_n = 1'b1;
    end else begin
      core_rst_n = 1'b1;
      tx_rst_n = 1'b1;
      orx_rst_n = 1'b1;
      cfg_rst_n = 1'b1;
    end
  endtask

  initial begin
    if (!$value$plusargs("hold_ns=%f", hold_ns)) begin
      hold_ns = 40.7;
    end
    if (!$value$plusargs("stagger_ns=%f", stagger_ns)) begin
      stagger_ns = 0.0;
    end
    if (!$value$plusargs("settle_cycles=%d", settle_cycles)) begin
      settle_cycles = 20;
    end
    if (!$value$plusargs("data=%s", data_mode)) begin
      data_mode = "x";
    end

    // Idle data buses are unknown unless +data=0, so that an unknown
    // address or sample cannot reach a control output unseen.
    if (data_mode == "0") begin
      tx_data = '0;
      orx_data = '0;
      s_axil_awaddr = '0;
      s_axil_wdata = '0;
      s_axil_wstrb = '0;
      s_axil_araddr = '0;
    end else begin
      tx_data = 'x;
      orx_data = 'x;
      s_axil_awaddr = 'x;
      s_axil_wdata = 'x;
      s_axil_wstrb = 'x;
      s_axil_araddr = 'x;
    end

    $display("reset hold %0.3f ns, stagger %0.3f ns, settle %0d orx cycles, idle data %0s",
             hold_ns, stagger_ns, settle_cycles, data_mode);

    // Resets asserted from an unknown start
    #1.0;
    if ($test$plusargs("skip_reset")) begin
      $display("resets skipped (+skip_reset)");
      core_rst_n = 1'b1;
      tx_rst_n = 1'b1;
      orx_rst_n = 1'b1;
      cfg_rst_n = 1'b1;
    end else begin
      core_rst_n = 1'b0;
      tx_rst_n = 1'b0;
      orx_rst_n = 1'b0;
      cfg_rst_n = 1'b0;
    end

    // The last 10 ns of the hold are checked as well.
    #(hold_ns - 10.0);
    checking = 1'b1;
    #10.0;
    checking = 1'b0;
    window = 1;
    release_all();

    // Two synchronizer edges and a few cycles of the slowest clock, then the window
    repeat (settle_cycles) @(posedge orx_clk);
    failed = '0;
    checking = 1'b1;
    repeat (settle_cycles) @(posedge orx_clk);
    checking = 1'b0;

    for (int index = CONTROLS - 1; index >= 0; index--) begin
      $display("  %-15s %b", control_name(index), controls[index]);
    end
    $display("data outputs, not checked: m_axis_tdata %0d, s_axil_rdata %0d, scan_out %0d unknown bits",
             unknown_bits(m_axis_tdata, 64), unknown_bits({32'd0, s_axil_rdata}, 32),
             unknown_bits({48'd0, scan_out}, 16));
    if (failures == 0) begin
      $display("RESET PASS");
    end else begin
      $display("%0d unknown control outputs", failures);
      $display("RESET FAIL");
    end
    $finish;
  end

endmodule
