// Multiplier check against the simulator's own product
module solver_multiplier_tb;

  parameter int WIDTH = 32;
  parameter int RANDOM_PAIRS = 200000;

  localparam int LATENCY = 3;

  logic                      clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic                      in_valid = 1'b0;
  logic signed [WIDTH-1:0]   a = '0;
  logic signed [WIDTH-1:0]   b = '0;
  logic                      negate = 1'b0;
  logic                      out_valid;
  logic signed [2*WIDTH-1:0] product;

  solver_multiplier #(
    .WIDTH(WIDTH)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .a(a),
    .b(b),
    .negate(negate),
    .out_valid(out_valid),
    .product(product)
  );

  always #1 clk = ~clk;

  logic signed [2*WIDTH-1:0] expected [$];
  int                        issued_at [$];
  int                        cycle = 0;
  int                        issued = 0;
  int                        checked = 0;
  int                        errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && out_valid) begin
      if (expected.size() == 0) begin
        $display("ERROR unexpected product %0d", product);
        errors++;
      end else begin
        if (product !== expected[0]) begin
          if (errors < 10) $display("ERROR product %0d, expected %0d", product, expected[0]);
          errors++;
        end
        if (cycle - issued_at[0] != LATENCY) begin
          if (errors < 10) $display("ERROR latency %0d", cycle - issued_at[0]);
          errors++;
        end
        void'(expected.pop_front());
        void'(issued_at.pop_front());
        checked++;
      end
    end
  end

  task automatic feed(input logic signed [WIDTH-1:0] x, input logic signed [WIDTH-1:0] y,
                      input logic flip);
    a = x;
    b = y;
    negate = flip;
    in_valid = 1'b1;
    expected.push_back(flip ? -((2*WIDTH)'(x) * (2*WIDTH)'(y)) : (2*WIDTH)'(x) * (2*WIDTH)'(y));
    issued_at.push_back(cycle);
    issued++;
    @(negedge clk);
    in_valid = 1'b0;
    if ($urandom_range(7) == 0) @(negedge clk);
  endtask

  function automatic logic signed [WIDTH-1:0] random_operand();
    logic [63:0] bits;
    bits = {$urandom, $urandom};
    case ($urandom_range(3))
      0: return WIDTH'(bits);
      1: return WIDTH'($signed(bits) >>> $urandom_range(2 * WIDTH - 1, 64 - WIDTH));
      2: return WIDTH'({1'b1, {(WIDTH - 1){1'b0}}}) + WIDTH'($urandom_range(3));
      default: return WIDTH'({1'b0, {(WIDTH - 1){1'b1}}}) - WIDTH'($urandom_range(3));
    endcase
  endfunction

  initial begin
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    if (WIDTH <= 8) begin
      for (int x = 0; x < (1 << WIDTH); x++) begin
        for (int y = 0; y < (1 << WIDTH); y++) begin
          feed(WIDTH'(x), WIDTH'(y), 1'b0);
          feed(WIDTH'(x), WIDTH'(y), 1'b1);
        end
      end
    end

    for (int index = 0; index < RANDOM_PAIRS; index++) begin
      feed(random_operand(), random_operand(), 1'($urandom));
    end

    repeat (LATENCY + 2) @(posedge clk);
    if (errors != 0 || checked != issued || issued == 0) begin
      $display("FAIL multiplier WIDTH=%0d: %0d errors, %0d of %0d checked", WIDTH, errors, checked, issued);
      $fatal(1);
    end
    $display("PASS multiplier WIDTH=%0d: %0d products", WIDTH, checked);
    $finish;
  end

endmodule
