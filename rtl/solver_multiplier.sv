// Signed multiplier with optional negation, exact product, three pipeline
// stages and one new pair per cycle. Radix-4 Booth rows are summed by a
// carry-save tree that is registered after four levels, and a prefix adder
// joins sum and carry in the last stage. Negation flips the sign of every
// Booth digit, so -(a * b) costs nothing extra.
module solver_multiplier #(
  parameter int WIDTH = 32
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      in_valid,
  input  logic signed [WIDTH-1:0]   a,
  input  logic signed [WIDTH-1:0]   b,
  input  logic                      negate,
  output logic                      out_valid,
  output logic signed [2*WIDTH-1:0] product
);

  localparam int PRODUCT_WIDTH = 2 * WIDTH;
  localparam int DIGITS = WIDTH / 2;
  localparam int ROWS = DIGITS + 1;

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int levels_to_two();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  // Each row drops its sign extension and adds an inverted sign bit, and the
  // constant this leaves behind is summed here once for all rows.
  function automatic logic [2*WIDTH-1:0] sign_constant();
    logic [2*WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < WIDTH / 2; digit++) begin
      total = total - ((2 * WIDTH)'(1) << (2 * digit + WIDTH));
    end
    return total;
  endfunction

  localparam logic [PRODUCT_WIDTH-1:0] SIGN_CONSTANT = sign_constant();
  localparam int LEVELS = levels_to_two();
  localparam int SPLIT = (LEVELS < 4) ? LEVELS : 4;

  // Valid pipeline
  logic [2:0] valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[1:0], in_valid};
    end
  end

  assign out_valid = valid_q[2];

  // Stage 1: operands
  logic signed [WIDTH-1:0] a_q;
  logic signed [WIDTH-1:0] b_q;
  logic                    negate_q;

  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
    negate_q <= negate;
  end

  // Booth rows
  logic [PRODUCT_WIDTH-1:0] booth_rows [0:ROWS-1];
  logic [PRODUCT_WIDTH-1:0] correction;
  logic [WIDTH:0]           b_window;
  logic [DIGITS-1:0]        negative;

  assign b_window = {b_q, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_booth
    logic           one;
    logic           two;
    logic [WIDTH:0] magnitude;
    logic [WIDTH:0] partial;

    assign one = b_window[2*digit+1] ^ b_window[2*digit];
    assign two = (b_window[2*digit+2] & ~b_window[2*digit+1] & ~b_window[2*digit])
               | (~b_window[2*digit+2] & b_window[2*digit+1] & b_window[2*digit]);
    assign negative[digit] = b_window[2*digit+2] ^ negate_q;
    assign magnitude = one ? {a_q[WIDTH-1], a_q} : (two ? {a_q, 1'b0} : '0);
    assign partial = magnitude ^ {(WIDTH + 1){negative[digit]}};

    assign booth_rows[digit] = PRODUCT_WIDTH'({~partial[WIDTH], partial[WIDTH-1:0]}) << (2 * digit);
  end

  // The +1 of each negated row sits below bit WIDTH and the sign constant
  // above it, so both share the last row.
  always_comb begin
    correction = SIGN_CONSTANT;
    for (int digit = 0; digit < DIGITS; digit++) begin
      correction[2*digit] = negative[digit];
    end
  end

  assign booth_rows[DIGITS] = correction;

  // Carry-save tree
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    localparam int TRIPLES = COUNT / 3;
    localparam int NEXT = rows_after(level + 1);

    logic [PRODUCT_WIDTH-1:0] rows_in [0:ROWS-1];
    logic [PRODUCT_WIDTH-1:0] reduced [0:ROWS-1];
    logic [PRODUCT_WIDTH-1:0] rows_out [0:ROWS-1];

    if (level == 0) begin : g_first
      assign rows_in = booth_rows;
    end else begin : g_chain
      assign rows_in = g_level[level-1].rows_out;
    end

    for (genvar triple = 0; triple < TRIPLES; triple++) begin : g_adder
      logic [PRODUCT_WIDTH-1:0] x;
      logic [PRODUCT_WIDTH-1:0] y;
      logic [PRODUCT_WIDTH-1:0] z;

      assign x = rows_in[3*triple];
      assign y = rows_in[3*triple+1];
      assign z = rows_in[3*triple+2];
      assign reduced[2*triple] = x ^ y ^ z;
      assign reduced[2*triple+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar row = 2 * TRIPLES; row < ROWS; row++) begin : g_pass
      if (row < NEXT) begin : g_keep
        assign reduced[row] = rows_in[row + TRIPLES];
      end else begin : g_zero
        assign reduced[row] = '0;
      end
    end

    // Stage 2: rows after SPLIT levels
    if (level + 1 == SPLIT) begin : g_register
      always_ff @(posedge clk) begin
        rows_out <= reduced;
      end
    end else begin : g_direct
      assign rows_out = reduced;
    end
  end

  // Stage 3: carry-propagate add
  logic [PRODUCT_WIDTH-1:0] total;
  logic                     unused_carry;

  solver_adder #(
    .WIDTH(PRODUCT_WIDTH)
  ) u_adder (
    .a(g_level[LEVELS-1].rows_out[0]),
    .b(g_level[LEVELS-1].rows_out[1]),
    .carry_in(1'b0),
    .sum(total),
    .carry_out(unused_carry)
  );

  always_ff @(posedge clk) begin
    product <= total;
  end

endmodule
