// Register file and AXI4-Lite slave on cfg_clk. Commands reach core as
// request levels that core acknowledges, and core reports come back the same
// way, so nothing depends on which of the two core edges a cfg edge meets.
// Core takes the settings directly at START, since cfg and core share a PLL.
module control_regs (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         irq,

  // requests to core
  output logic         start_request,
  input  logic         start_ack,
  output logic         tap_request,
  input  logic         tap_ack,
  output logic [5:0]   tap_phase,
  output logic [255:0] tap_data,
  output logic [3:0]   config_iterations,
  output logic         config_force_all,
  output logic [11:0]  config_orx_offset,
  output logic [31:0]  config_delay_init,
  output logic [17:0]  config_gain_threshold,
  output logic [11:0]  config_used_floor,
  output logic [31:0]  config_pivot_floor,

  // reports from core
  input  logic         core_running,
  input  logic         report_valid,
  input  logic         report_end,
  output logic         report_ack,
  input  logic [31:0]  result_delay,
  input  logic [17:0]  result_gain_i,
  input  logic [17:0]  result_gain_q,
  input  logic [11:0]  result_used,
  input  logic         result_solved,
  input  logic [3:0]   result_iterations,
  input  logic         result_converged,
  input  logic         result_error,
  input  logic [1:0]   result_error_code,
  input  logic [15:0]  result_trigger_lag,
  input  logic [31:0]  result_capture_cycles,
  input  logic [31:0]  result_align_cycles,
  input  logic [31:0]  result_pass_cycles
);

  localparam logic [31:0] BLOCK_ID = 32'h48524F01;

  // word addresses
  localparam logic [9:0] ADDR_ID             = 10'h000;
  localparam logic [9:0] ADDR_COMMAND        = 10'h001;
  localparam logic [9:0] ADDR_STATUS         = 10'h002;
  localparam logic [9:0] ADDR_IRQ_STATUS     = 10'h003;
  localparam logic [9:0] ADDR_IRQ_ENABLE     = 10'h004;
  localparam logic [9:0] ADDR_CONFIG         = 10'h005;
  localparam logic [9:0] ADDR_ORX_OFFSET     = 10'h006;
  localparam logic [9:0] ADDR_DELAY_INIT     = 10'h007;
  localparam logic [9:0] ADDR_GAIN_THRESHOLD = 10'h008;
  localparam logic [9:0] ADDR_USED_FLOOR     = 10'h009;
  localparam logic [9:0] ADDR_PIVOT_FLOOR    = 10'h00A;
  localparam logic [9:0] ADDR_DELAY          = 10'h00C;
  localparam logic [9:0] ADDR_GAIN_I         = 10'h00D;
  localparam logic [9:0] ADDR_GAIN_Q         = 10'h00E;
  localparam logic [9:0] ADDR_USED_COUNT     = 10'h00F;
  localparam logic [9:0] ADDR_TRIGGER_LAG    = 10'h010;
  localparam logic [9:0] ADDR_CAPTURE_CYCLES = 10'h011;
  localparam logic [9:0] ADDR_ALIGN_CYCLES   = 10'h012;
  localparam logic [9:0] ADDR_PASS_CYCLES    = 10'h013;
  localparam logic [9:0] ADDR_TAP_PHASE      = 10'h014;
  localparam logic [9:0] ADDR_TAP_DATA0      = 10'h018;

  // AXI state
  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic        arready_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic        aw_held_q;
  logic [9:0]  aw_addr_q;
  logic        w_held_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strobe_q;
  logic        aw_take;
  logic        w_take;
  logic        aw_have;
  logic        w_have;
  logic        write_fire;
  logic        bvalid_next;
  logic        rvalid_next;
  logic        ar_take;
  logic [9:0]  write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [31:0] write_mask;
  logic [31:0] read_value;
  logic [31:0] write_old;
  logic [31:0] write_word;

  // registers
  logic [1:0]  irq_status_q;
  logic [1:0]  irq_enable_q;
  logic        irq_q;
  logic [3:0]  iterations_q;
  logic        force_all_q;
  logic [11:0] orx_offset_q;
  logic [31:0] delay_init_q;
  logic [17:0] gain_threshold_q;
  logic [11:0] used_floor_q;
  logic [31:0] pivot_floor_q;
  logic [5:0]  tap_phase_q;
  logic [31:0] tap_data_q [8];

  // results
  logic [31:0] delay_q;
  logic [17:0] gain_i_q;
  logic [17:0] gain_q_q;
  logic [11:0] used_q;
  logic [3:0]  status_iterations_q;
  logic        converged_q;
  logic        error_q;
  logic [1:0]  error_code_q;
  logic [15:0] trigger_lag_q;
  logic [31:0] capture_cycles_q;
  logic [31:0] align_cycles_q;
  logic [31:0] pass_cycles_q;

  // commands and reports
  logic        start_request_q;
  logic        start_deferred_q;
  logic        tap_request_q;
  logic        busy_q;
  logic        events_q;
  logic        report_ack_q;
  logic        status_busy;
  logic        command_write;
  logic        start_command;
  logic        tap_command;
  logic        tap_accepted;
  logic        start_accepted;
  logic        tap_finished;
  logic        start_now;
  logic        report_new;
  logic        report_taken;
  logic        end_taken;
  logic [1:0]  irq_events;
  logic [1:0]  irq_clear;
  logic        staging_open;

  // Write channel
  // Address and data are registered at the port and the write is done from
  // the registers a cycle later, because the input delay takes half of the
  // cfg period and leaves too little for the decode.
  assign aw_take = s_axil_awvalid && awready_q;
  assign w_take = s_axil_wvalid && wready_q;
  assign write_fire = aw_held_q && w_held_q;
  assign aw_have = aw_take || (aw_held_q && !write_fire);
  assign w_have = w_take || (w_held_q && !write_fire);
  assign bvalid_next = write_fire || (bvalid_q && !s_axil_bready);

  assign write_addr = aw_addr_q;
  assign write_data = w_data_q;
  assign write_strobe = w_strobe_q;
  assign write_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      bvalid_q <= 1'b0;
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
    end else begin
      aw_held_q <= aw_have;
      w_held_q <= w_have;
      bvalid_q <= bvalid_next;
      awready_q <= !aw_have && !bvalid_next;
      wready_q <= !w_have && !bvalid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take) begin
      aw_addr_q <= s_axil_awaddr[11:2];
    end
    if (w_take) begin
      w_data_q <= s_axil_wdata;
      w_strobe_q <= s_axil_wstrb;
    end
  end

  // Read channel
  // The read value is taken before this edge's write, so a read and a write
  // in the same cycle return the old contents.
  assign ar_take = s_axil_arvalid && arready_q;
  assign rvalid_next = ar_take || (rvalid_q && !s_axil_rready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arready_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      rvalid_q <= rvalid_next;
      arready_q <= !rvalid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdata_q <= '0;
    end else if (ar_take) begin
      rdata_q <= read_value;
    end
  end

  always_comb begin
    read_value = '0;
    case (s_axil_araddr[11:2])
      ADDR_ID:             read_value = BLOCK_ID;
      ADDR_STATUS:         read_value = {21'd0, start_deferred_q, error_code_q, status_iterations_q, error_q, converged_q, tap_request_q, status_busy};
      ADDR_IRQ_STATUS:     read_value = {30'd0, irq_status_q};
      ADDR_IRQ_ENABLE:     read_value = {30'd0, irq_enable_q};
      ADDR_CONFIG:         read_value = {23'd0, force_all_q, 4'd0, iterations_q};
      ADDR_ORX_OFFSET:     read_value = {20'd0, orx_offset_q};
      ADDR_DELAY_INIT:     read_value = delay_init_q;
      ADDR_GAIN_THRESHOLD: read_value = {14'd0, gain_threshold_q};
      ADDR_USED_FLOOR:     read_value = {20'd0, used_floor_q};
      ADDR_PIVOT_FLOOR:    read_value = pivot_floor_q;
      ADDR_DELAY:          read_value = delay_q;
      ADDR_GAIN_I:         read_value = {{14{gain_i_q[17]}}, gain_i_q};
      ADDR_GAIN_Q:         read_value = {{14{gain_q_q[17]}}, gain_q_q};
      ADDR_USED_COUNT:     read_value = {20'd0, used_q};
      ADDR_TRIGGER_LAG:    read_value = {16'd0, trigger_lag_q};
      ADDR_CAPTURE_CYCLES: read_value = capture_cycles_q;
      ADDR_ALIGN_CYCLES:   read_value = align_cycles_q;
      ADDR_PASS_CYCLES:    read_value = pass_cycles_q;
      ADDR_TAP_PHASE:      read_value = {26'd0, tap_phase_q};
      default: begin
        if (s_axil_araddr[11:5] == ADDR_TAP_DATA0[9:3]) begin
          read_value = tap_data_q[s_axil_araddr[4:2]];
        end
      end
    endcase
  end

  // Byte strobes
  always_comb begin
    write_old = '0;
    case (write_addr)
      ADDR_IRQ_ENABLE:     write_old = {30'd0, irq_enable_q};
      ADDR_CONFIG:         write_old = {23'd0, force_all_q, 4'd0, iterations_q};
      ADDR_ORX_OFFSET:     write_old = {20'd0, orx_offset_q};
      ADDR_DELAY_INIT:     write_old = delay_init_q;
      ADDR_GAIN_THRESHOLD: write_old = {14'd0, gain_threshold_q};
      ADDR_USED_FLOOR:     write_old = {20'd0, used_floor_q};
      ADDR_PIVOT_FLOOR:    write_old = pivot_floor_q;
      ADDR_TAP_PHASE:      write_old = {26'd0, tap_phase_q};
      default: begin
        if (write_addr[9:3] == ADDR_TAP_DATA0[9:3]) begin
          write_old = tap_data_q[write_addr[2:0]];
        end
      end
    endcase
  end

  assign write_word = (write_old & ~write_mask) | (write_data & write_mask);

  // Settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable_q <= '0;
      iterations_q <= 4'd8;
      force_all_q <= 1'b0;
      orx_offset_q <= 12'd16;
      delay_init_q <= '0;
      gain_threshold_q <= 18'd64;
      used_floor_q <= 12'd1024;
      pivot_floor_q <= 32'd1;
    end else if (write_fire) begin
      case (write_addr)
        ADDR_IRQ_ENABLE: begin
          irq_enable_q <= write_word[1:0];
        end
        ADDR_CONFIG: begin
          iterations_q <= write_word[3:0];
          force_all_q <= write_word[8];
        end
        ADDR_ORX_OFFSET: begin
          orx_offset_q <= write_word[11:0];
        end
        ADDR_DELAY_INIT: begin
          delay_init_q <= write_word;
        end
        ADDR_GAIN_THRESHOLD: begin
          gain_threshold_q <= write_word[17:0];
        end
        ADDR_USED_FLOOR: begin
          used_floor_q <= write_word[11:0];
        end
        ADDR_PIVOT_FLOOR: begin
          pivot_floor_q <= write_word;
        end
        default: begin
        end
      endcase
    end
  end

  // Tap staging
  // The staged word is frozen while a tap write is pending, because core
  // reads it straight from these registers.
  assign staging_open = write_fire && !tap_request_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_phase_q <= '0;
      for (int word = 0; word < 8; word++) begin
        tap_data_q[word] <= '0;
      end
    end else if (staging_open) begin
      if (write_addr == ADDR_TAP_PHASE) begin
        tap_phase_q <= write_word[5:0];
      end
      if (write_addr[9:3] == ADDR_TAP_DATA0[9:3]) begin
        tap_data_q[write_addr[2:0]] <= write_word;
      end
    end
  end

  // Commands
  assign status_busy = busy_q || core_running;
  assign command_write = write_fire && (write_addr == ADDR_COMMAND) && write_strobe[0];
  assign start_command = command_write && write_data[0];
  assign tap_command = command_write && write_data[1];
  assign tap_accepted = tap_command && !tap_request_q;
  assign start_accepted = start_command && !status_busy && !start_request_q && !start_deferred_q;
  assign tap_finished = tap_request_q && tap_ack;

  // A START held behind a tap write goes out on the edge the tap request
  // drops, and core takes it once its tap acknowledge has cleared.
  assign start_now = (start_accepted && !tap_request_q && !tap_accepted) || (start_deferred_q && tap_finished);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_request_q <= 1'b0;
      start_deferred_q <= 1'b0;
      tap_request_q <= 1'b0;
    end else begin
      if (start_now) begin
        start_request_q <= 1'b1;
        start_deferred_q <= 1'b0;
      end else if (start_accepted) begin
        start_deferred_q <= 1'b1;
      end else if (start_request_q && start_ack) begin
        start_request_q <= 1'b0;
      end

      if (tap_accepted) begin
        tap_request_q <= 1'b1;
      end else if (tap_finished) begin
        tap_request_q <= 1'b0;
      end
    end
  end

  // Reports
  assign report_new = report_valid && !report_ack_q;
  assign report_taken = report_new && events_q;
  assign end_taken = report_taken && report_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_ack_q <= 1'b0;
      events_q <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      report_ack_q <= report_valid;
      if (start_now) begin
        events_q <= 1'b1;
        busy_q <= 1'b1;
      end else if (end_taken) begin
        busy_q <= 1'b0;
      end else if (!core_running && !start_request_q && !report_valid) begin
        busy_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_q <= '0;
      gain_i_q <= '0;
      gain_q_q <= '0;
      used_q <= '0;
      status_iterations_q <= '0;
      converged_q <= 1'b0;
      error_q <= 1'b0;
      error_code_q <= '0;
      trigger_lag_q <= '0;
      capture_cycles_q <= '0;
      align_cycles_q <= '0;
      pass_cycles_q <= '0;
    end else if (start_now) begin
      gain_i_q <= '0;
      gain_q_q <= '0;
      status_iterations_q <= '0;
      converged_q <= 1'b0;
      error_q <= 1'b0;
      error_code_q <= '0;
    end else if (report_taken) begin
      // The starting delay and an aborted capture come with no solve behind
      // them, so their reports leave the count alone.
      if (result_solved) begin
        used_q <= result_used;
      end
      status_iterations_q <= result_iterations;
      converged_q <= result_converged;
      if (report_end) begin
        error_q <= result_error;
        error_code_q <= result_error_code;
        trigger_lag_q <= result_trigger_lag;
        capture_cycles_q <= result_capture_cycles;
        align_cycles_q <= result_align_cycles;
        pass_cycles_q <= result_pass_cycles;
      end else begin
        delay_q <= result_delay;
        gain_i_q <= result_gain_i;
        gain_q_q <= result_gain_q;
      end
    end
  end

  // Interrupt
  // An event in the same cycle as a write-one-to-clear keeps its bit set.
  assign irq_events = end_taken ? {result_error, !result_error} : 2'b00;
  assign irq_clear = (write_fire && write_addr == ADDR_IRQ_STATUS && write_strobe[0]) ? write_data[1:0] : 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status_q <= '0;
      irq_q <= 1'b0;
    end else begin
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_events;
      irq_q <= |(irq_status_q & irq_enable_q);
    end
  end

  // Outputs
  assign s_axil_awready = awready_q;
  assign s_axil_wready = wready_q;
  assign s_axil_bvalid = bvalid_q;
  assign s_axil_bresp = 2'b00;
  assign s_axil_arready = arready_q;
  assign s_axil_rvalid = rvalid_q;
  assign s_axil_rdata = rdata_q;
  assign s_axil_rresp = 2'b00;
  assign irq = irq_q;

  assign start_request = start_request_q;
  assign tap_request = tap_request_q;
  assign tap_phase = tap_phase_q;
  assign tap_data = {tap_data_q[7], tap_data_q[6], tap_data_q[5], tap_data_q[4], tap_data_q[3], tap_data_q[2], tap_data_q[1], tap_data_q[0]};
  assign config_iterations = iterations_q;
  assign config_force_all = force_all_q;
  assign config_orx_offset = orx_offset_q;
  assign config_delay_init = delay_init_q;
  assign config_gain_threshold = gain_threshold_q;
  assign config_used_floor = used_floor_q;
  assign config_pivot_floor = pivot_floor_q;
  assign report_ack = report_ack_q;

endmodule
