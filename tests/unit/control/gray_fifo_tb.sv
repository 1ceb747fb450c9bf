// gray_fifo bench: random rates on both sides and resets of either side
`timescale 1ps / 1ps

module gray_fifo_tb #(
  parameter int DEPTH = 16,
  parameter int WRITE_PERIOD = 1018,
  parameter int READ_PERIOD = 888
);

  localparam int WORDS = 200000;

  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;
  logic wr_rst_pin_n = 1'b0;
  logic rd_rst_pin_n = 1'b0;
  logic wr_rst_n;
  logic rd_rst_n;
  logic wr_en;
  logic [31:0] wr_data;
  logic wr_full;
  logic rd_en;
  logic [31:0] rd_data;
  logic rd_empty;
  logic rd_peer_reset;

  always #(WRITE_PERIOD / 2) wr_clk = !wr_clk;
  always #(READ_PERIOD / 2) rd_clk = !rd_clk;

  reset_sync u_wr_reset (
    .clk        (wr_clk),
    .rst_n_async(wr_rst_pin_n),
    .test_mode  (1'b0),
    .rst_n_out  (wr_rst_n)
  );

  reset_sync u_rd_reset (
    .clk        (rd_clk),
    .rst_n_async(rd_rst_pin_n),
    .test_mode  (1'b0),
    .rst_n_out  (rd_rst_n)
  );

  gray_fifo #(
    .DEPTH(DEPTH),
    .WIDTH(32)
  ) u_fifo (
    .wr_clk       (wr_clk),
    .wr_rst_n     (wr_rst_n),
    .wr_clear     (1'b0),
    .wr_en        (wr_en),
    .wr_data      (wr_data),
    .wr_full      (wr_full),
    .rd_clk       (rd_clk),
    .rd_rst_n     (rd_rst_n),
    .rd_clear     (1'b0),
    .rd_en        (rd_en),
    .rd_data      (rd_data),
    .rd_empty     (rd_empty),
    .rd_peer_reset(rd_peer_reset)
  );

  // Writer
  // Writes pause around every reset. The first word after a pause starts a
  // new run that the reader must see whole and in order.
  int write_percent = 50;
  int read_percent = 50;
  logic writes_allowed = 1'b0;
  logic [31:0] next_word = 32'd0;
  logic [31:0] run_start = 32'd0;
  logic new_run = 1'b1;
  int written = 0;
  int errors = 0;

  always @(posedge wr_clk) begin
    if (wr_en && !wr_full) begin
      next_word <= next_word + 32'd1;
      written <= written + 1;
    end
    wr_en <= writes_allowed && ($urandom_range(0, 99) < write_percent);
  end

  assign wr_data = next_word;

  // Reader
  logic [31:0] expected = 32'd0;
  logic expecting = 1'b0;
  int read_count = 0;

  always @(posedge rd_clk) begin
    if (rd_en && !rd_empty && rd_rst_n) begin
      read_count <= read_count + 1;
      if (expecting) begin
        if (rd_data != expected) begin
          $display("ERROR read %0d, expected %0d at %0t", rd_data, expected, $time);
          errors <= errors + 1;
        end
        expected <= rd_data + 32'd1;
      end
    end
    rd_en <= ($urandom_range(0, 99) < read_percent);
  end

  task automatic pause_and_reset(input bit reset_write, input bit reset_read);
    writes_allowed = 1'b0;
    #($urandom_range(0, 20 * WRITE_PERIOD));
    if (reset_write) begin
      wr_rst_pin_n = 1'b0;
    end
    if (reset_read) begin
      rd_rst_pin_n = 1'b0;
    end
    #($urandom_range(41000, 60000));
    wr_rst_pin_n = 1'b1;
    rd_rst_pin_n = 1'b1;
    #(10 * WRITE_PERIOD + 10 * READ_PERIOD);
    if (!rd_empty) begin
      $display("ERROR FIFO not empty after reset at %0t", $time);
      errors++;
    end
    expected = next_word;
    expecting = 1'b1;
    writes_allowed = 1'b1;
  endtask

  int seed;
  int phase;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    pause_and_reset(1'b1, 1'b1);

    for (phase = 0; written < WORDS; phase++) begin
      write_percent = $urandom_range(5, 100);
      read_percent = $urandom_range(5, 100);
      #($urandom_range(200, 2000) * READ_PERIOD);
      case ($urandom_range(0, 5))
        0: pause_and_reset(1'b1, 1'b0);
        1: pause_and_reset(1'b0, 1'b1);
        2: pause_and_reset(1'b1, 1'b1);
        default: begin
        end
      endcase
    end

    // Drain
    writes_allowed = 1'b0;
    read_percent = 100;
    #(20 * DEPTH * READ_PERIOD + 20 * WRITE_PERIOD);
    if (!rd_empty || expected != next_word) begin
      $display("ERROR drain ended at %0d, writer at %0d", expected, next_word);
      errors++;
    end

    if (errors == 0 && read_count > WORDS / 2) begin
      $display("PASS gray_fifo depth %0d, %0d words written, %0d read, %0d phases", DEPTH, written, read_count, phase);
    end else begin
      $display("FAIL gray_fifo depth %0d, %0d errors, %0d read", DEPTH, errors, read_count);
    end
    $finish;
  end

endmodule
