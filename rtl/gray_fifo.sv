// Asynchronous FIFO with Gray-coded pointers. The store is written on the
// write clock and read through a mux on the read clock, so only the pointers
// cross, each bit through its own synchronizer. Each side also takes the other
// side's reset as a level, so a reset of either domain empties both sides
// while both clocks run. The clear inputs hold a side empty for as long as
// they are high, which lets the owner empty the FIFO with a handshake.
module gray_fifo #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 32
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_clear,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_clear,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty,
  output logic             rd_peer_reset
);

  localparam int ADDR = $clog2(DEPTH);

  logic [WIDTH-1:0] store [DEPTH];

  logic [ADDR:0] wr_bin_q;
  logic [ADDR:0] wr_gray_q;
  logic [ADDR:0] wr_bin_next;
  logic [ADDR:0] rd_gray_at_wr;
  logic          rd_alive_at_wr;
  logic          wr_flush;
  logic          wr_push;

  logic [ADDR:0] rd_bin_q;
  logic [ADDR:0] rd_gray_q;
  logic [ADDR:0] rd_bin_next;
  logic [ADDR:0] wr_gray_at_rd;
  logic          wr_alive_at_rd;
  logic          rd_flush;
  logic          rd_pop;

  // Reset levels across
  sync_cell u_rd_reset_sync (
    .clk  (wr_clk),
    .rst_n(wr_rst_n),
    .d    (rd_rst_n),
    .q    (rd_alive_at_wr)
  );

  sync_cell u_wr_reset_sync (
    .clk  (rd_clk),
    .rst_n(rd_rst_n),
    .d    (wr_rst_n),
    .q    (wr_alive_at_rd)
  );

  assign rd_peer_reset = !wr_alive_at_rd;
  assign wr_flush = !wr_rst_n || !rd_alive_at_wr || wr_clear;
  assign rd_flush = !rd_rst_n || !wr_alive_at_rd || rd_clear;

  // Pointer synchronizers
  for (genvar bit_index = 0; bit_index <= ADDR; bit_index++) begin : g_pointer_sync
    sync_cell u_rd_gray_sync (
      .clk  (wr_clk),
      .rst_n(wr_rst_n),
      .d    (rd_gray_q[bit_index]),
      .q    (rd_gray_at_wr[bit_index])
    );

    sync_cell u_wr_gray_sync (
      .clk  (rd_clk),
      .rst_n(rd_rst_n),
      .d    (wr_gray_q[bit_index]),
      .q    (wr_gray_at_rd[bit_index])
    );
  end

  // Write side
  assign wr_full = (wr_gray_q == {~rd_gray_at_wr[ADDR:ADDR-1], rd_gray_at_wr[ADDR-2:0]});
  assign wr_push = wr_en && !wr_full && !wr_flush;
  assign wr_bin_next = wr_bin_q + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (wr_flush) begin
      wr_bin_q <= '0;
      wr_gray_q <= '0;
    end else if (wr_push) begin
      wr_bin_q <= wr_bin_next;
      wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // The store write leaves out the flush, which keeps the reset tree off the
  // store's enables. A write during a flush lands beyond the write pointer,
  // where the read side never looks.
  logic wr_store;

  assign wr_store = wr_en && !wr_full;

  always_ff @(posedge wr_clk) begin
    if (wr_store) begin
      store[wr_bin_q[ADDR-1:0]] <= wr_data;
    end
  end

  // Read side
  assign rd_empty = rd_flush || (rd_gray_q == wr_gray_at_rd);
  assign rd_pop = rd_en && !rd_empty;
  assign rd_bin_next = rd_bin_q + 1'b1;
  assign rd_data = store[rd_bin_q[ADDR-1:0]];

  always_ff @(posedge rd_clk) begin
    if (rd_flush) begin
      rd_bin_q <= '0;
      rd_gray_q <= '0;
    end else if (rd_pop) begin
      rd_bin_q <= rd_bin_next;
      rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

endmodule
