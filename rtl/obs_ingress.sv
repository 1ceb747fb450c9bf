// Observation capture. The orx side takes the arm level and its held offset
// from core, then starts on a 0 to 1 change of the tx trigger level, skips
// ORX_OFFSET samples, raises the first-sample level and pushes 2,048 samples
// into the FIFO. The core side drains the FIFO and writes each sample to the
// observation buffer while core holds arm. Ahead of each capture core empties
// both sides with a flush handshake.
module obs_ingress (
  input  logic        orx_clk,
  input  logic        orx_rst_n,
  input  logic [31:0] orx_data,
  input  logic        trigger_level,
  output logic        first_sample,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        arm_request,
  input  logic [11:0] arm_offset,
  output logic        arm_ack,
  input  logic        flush_request,
  output logic        flush_ack,
  output logic        peer_reset,
  output logic        buffer_full,
  output logic        obs_wr_en,
  output logic [10:0] obs_wr_index,
  output logic [31:0] obs_wr_data
);

  localparam int SAMPLES = 2048;

  // orx side
  logic [31:0] data_q;
  logic        arm_seen;
  logic        armed_q;
  logic [11:0] offset_q;
  logic        trigger_seen;
  logic        trigger_prev_q;
  logic        started_q;
  logic        skipping_q;
  logic [11:0] skip_q;
  logic        capturing_q;
  logic [10:0] sample_count_q;
  logic        first_q;
  logic        start_now;
  logic        first_push;
  logic        push;
  logic        flush_seen;
  logic        flushed_q;

  // core side
  logic        fifo_empty;
  logic [31:0] fifo_data;
  logic [31:0] sample_q;
  logic        sample_valid_q;
  logic [10:0] index_q;
  logic        full_q;
  logic        take;
  logic        read_clear;

  // Port register
  always_ff @(posedge orx_clk) begin
    data_q <= orx_data;
  end

  // Arm with held offset
  sync_cell u_arm_sync (
    .clk  (orx_clk),
    .rst_n(orx_rst_n),
    .d    (arm_request),
    .q    (arm_seen)
  );

  // Core holds arm_offset steady for as long as arm is up, so it is taken
  // here without a synchronizer on the edge that arms orx.
  always_ff @(posedge orx_clk) begin
    if (arm_seen && !armed_q) begin
      offset_q <= arm_offset;
    end
  end

  // Trigger level
  sync_cell u_trigger_sync (
    .clk  (orx_clk),
    .rst_n(orx_rst_n),
    .d    (trigger_level),
    .q    (trigger_seen)
  );

  always_ff @(posedge orx_clk) begin
    if (!orx_rst_n) begin
      trigger_prev_q <= 1'b0;
    end else begin
      trigger_prev_q <= trigger_seen;
    end
  end

  // Start, offset skip and capture
  assign start_now = armed_q && !started_q && trigger_seen && !trigger_prev_q;
  assign first_push = (start_now && offset_q == 12'd0) || (skipping_q && skip_q == 12'd0);
  assign push = first_push || capturing_q;

  always_ff @(posedge orx_clk) begin
    if (!orx_rst_n || !arm_seen) begin
      armed_q <= 1'b0;
      started_q <= 1'b0;
      skipping_q <= 1'b0;
      skip_q <= '0;
      capturing_q <= 1'b0;
      sample_count_q <= '0;
      first_q <= 1'b0;
    end else begin
      armed_q <= 1'b1;
      if (start_now) begin
        started_q <= 1'b1;
        skipping_q <= (offset_q != 12'd0);
        skip_q <= offset_q - 12'd1;
      end else if (skipping_q && skip_q != 12'd0) begin
        skip_q <= skip_q - 12'd1;
      end
      if (first_push) begin
        skipping_q <= 1'b0;
        capturing_q <= 1'b1;
        sample_count_q <= 11'd1;
        first_q <= 1'b1;
      end else if (capturing_q) begin
        sample_count_q <= sample_count_q + 11'd1;
        if (sample_count_q == 11'(SAMPLES - 1)) begin
          capturing_q <= 1'b0;
        end
      end
    end
  end

  assign first_sample = first_q;

  // Flush
  // The write side stays empty while the request is seen here. The read side
  // stays empty until the acknowledge has fallen again, by which time the
  // write pointer has reached core as a settled zero.
  sync_cell u_flush_sync (
    .clk  (orx_clk),
    .rst_n(orx_rst_n),
    .d    (flush_request),
    .q    (flush_seen)
  );

  always_ff @(posedge orx_clk) begin
    if (!orx_rst_n) begin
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
    .DEPTH(8),
    .WIDTH(32)
  ) u_fifo (
    .wr_clk       (orx_clk),
    .wr_rst_n     (orx_rst_n),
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

  // Acknowledge into core
  sync_cell u_ack_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (armed_q),
    .q    (arm_ack)
  );

  // Drain and write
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
      index_q <= '0;
      full_q <= 1'b0;
    end else if (take) begin
      index_q <= index_q + 11'd1;
      if (index_q == 11'd2047) begin
        full_q <= 1'b1;
      end
    end
  end

  assign obs_wr_en = take;
  assign obs_wr_index = index_q;
  assign obs_wr_data = sample_q;
  assign buffer_full = full_q;

endmodule
