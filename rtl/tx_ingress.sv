// Transmit capture. On the tx side we register the port, wait for the arm
// level from core, raise the trigger level at the first trigger and push
// 8,192 samples into the FIFO while counting tx cycles until orx reports its
// first sample. On the core side the FIFO is drained every cycle and four
// samples are packed into each 128-bit buffer word while core holds arm.
// Ahead of each capture core empties both sides with a flush handshake.
module tx_ingress (
  input  logic         tx_clk,
  input  logic         tx_rst_n,
  input  logic [31:0]  tx_data,
  input  logic         tx_trigger,
  input  logic         wake_level,
  input  logic         first_sample,
  output logic         trigger_level,
  output logic [15:0]  trigger_lag,
  output logic         tx_busy,

  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         arm_request,
  output logic         arm_ack,
  input  logic         flush_request,
  output logic         flush_ack,
  output logic         clock_running,
  output logic         peer_reset,
  output logic         buffer_full,
  output logic         tx_wr_en,
  output logic [10:0]  tx_wr_word,
  output logic [127:0] tx_wr_data
);

  localparam int SAMPLES = 8192;

  // tx side
  logic [31:0] data_q;
  logic        trigger_q;
  logic        arm_seen;
  logic        armed_q;
  logic        triggered_q;
  logic        capturing_q;
  logic [12:0] sample_count_q;
  logic        trigger_start;
  logic        push;
  logic        first_seen;
  logic        lag_active_q;
  logic [15:0] lag_q;
  logic        running_q;
  logic        flush_seen;
  logic        flushed_q;

  // core side
  logic        fifo_empty;
  logic [31:0] fifo_data;
  logic [31:0] sample_q;
  logic        sample_valid_q;
  logic [1:0]  lane_q;
  logic [95:0] lanes_q;
  logic [10:0] word_q;
  logic        full_q;
  logic        take;
  logic        read_clear;

  // Port registers
  always_ff @(posedge tx_clk) begin
    data_q <= tx_data;
  end

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      trigger_q <= 1'b0;
    end else begin
      trigger_q <= tx_trigger;
    end
  end

  // Arm and trigger
  sync_cell u_arm_sync (
    .clk  (tx_clk),
    .rst_n(tx_rst_n),
    .d    (arm_request),
    .q    (arm_seen)
  );

  assign trigger_start = armed_q && trigger_q && !triggered_q;
  assign push = trigger_start || capturing_q;

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n || !arm_seen) begin
      armed_q <= 1'b0;
      triggered_q <= 1'b0;
      capturing_q <= 1'b0;
      sample_count_q <= '0;
    end else begin
      armed_q <= 1'b1;
      if (trigger_start) begin
        triggered_q <= 1'b1;
        capturing_q <= 1'b1;
        sample_count_q <= 13'd1;
      end else if (capturing_q) begin
        sample_count_q <= sample_count_q + 13'd1;
        if (sample_count_q == 13'(SAMPLES - 1)) begin
          capturing_q <= 1'b0;
        end
      end
    end
  end

  assign trigger_level = triggered_q;

  // Trigger lag
  sync_cell u_first_sync (
    .clk  (tx_clk),
    .rst_n(tx_rst_n),
    .d    (first_sample),
    .q    (first_seen)
  );

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      lag_active_q <= 1'b0;
      lag_q <= '0;
    end else if (trigger_start) begin
      lag_active_q <= 1'b1;
      lag_q <= '0;
    end else if (lag_active_q) begin
      if (lag_q != 16'hffff) begin
        lag_q <= lag_q + 16'd1;
      end
      if (first_seen) begin
        lag_active_q <= 1'b0;
      end
    end
  end

  assign trigger_lag = lag_q;

  // Clock running report
  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      running_q <= 1'b0;
    end else begin
      running_q <= wake_level;
    end
  end

  // The gate must stay open until every level here has settled back to idle,
  // or the next capture would start from a stale synchronizer.
  assign tx_busy = running_q || arm_seen || armed_q || first_seen || flush_seen || flushed_q;

  // Flush
  // The write side stays empty while the request is seen here. The read side
  // stays empty until the acknowledge has fallen again, by which time the
  // write pointer has reached core as a settled zero.
  sync_cell u_flush_sync (
    .clk  (tx_clk),
    .rst_n(tx_rst_n),
    .d    (flush_request),
    .q    (flush_seen)
  );

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      flushed_q <= 1'b0;
    end else begin
      flushed_q <= flush_seen;
    end
  end

  sync_cell u_flushed_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (flushed_q),
    .q    (flush_ack)
  );

  assign read_clear = flush_request || flush_ack;

  // FIFO
  gray_fifo #(
    .DEPTH(16),
    .WIDTH(32)
  ) u_fifo (
    .wr_clk       (tx_clk),
    .wr_rst_n     (tx_rst_n),
    .wr_clear     (flush_seen),
    .wr_en        (push),
    .wr_data      (data_q),
    .wr_full      (),
    .rd_clk       (core_clk),
    .rd_rst_n     (core_rst_n),
    .rd_clear     (read_clear),
    .rd_en        (1'b1),
    .rd_data      (fifo_data),
    .rd_empty     (fifo_empty),
    .rd_peer_reset(peer_reset)
  );

  // Handshake levels into core
  sync_cell u_ack_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (armed_q),
    .q    (arm_ack)
  );

  sync_cell u_running_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (running_q),
    .q    (clock_running)
  );

  // Drain and pack
  // Samples that arrive while core is not armed are drained and dropped.
  always_ff @(posedge core_clk) begin
    if (!fifo_empty) begin
      sample_q <= fifo_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sample_valid_q <= 1'b0;
    end else begin
      sample_valid_q <= !fifo_empty;
    end
  end

  assign take = sample_valid_q && arm_request && !full_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !arm_request) begin
      lane_q <= '0;
      word_q <= '0;
      full_q <= 1'b0;
    end else if (take) begin
      lane_q <= lane_q + 2'd1;
      if (lane_q == 2'd3) begin
        word_q <= word_q + 11'd1;
        if (word_q == 11'd2047) begin
          full_q <= 1'b1;
        end
      end
    end
  end

  // Lanes by constant slices, because Yosys mis-reads the indexed part-select
  // write (its netlist packed the wrong samples).
  always_ff @(posedge core_clk) begin
    if (take) begin
      case (lane_q)
        2'd0: lanes_q[31:0] <= sample_q;
        2'd1: lanes_q[63:32] <= sample_q;
        2'd2: lanes_q[95:64] <= sample_q;
        default: ;
      endcase
    end
  end

  assign tx_wr_en = take && (lane_q == 2'd3);
  assign tx_wr_word = word_q;
  assign tx_wr_data = {sample_q, lanes_q};
  assign buffer_full = full_q;

endmodule
