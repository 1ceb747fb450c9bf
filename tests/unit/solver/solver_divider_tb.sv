// Divider check against a wide reference division
module solver_divider_tb;

  parameter int NUMERATOR_WIDTH = 64;
  parameter int DENOMINATOR_WIDTH = 32;
  parameter int QUOTIENT_WIDTH = 34;
  parameter int RANDOM_CASES = 100000;

  localparam int BITS_WIDTH = $clog2(QUOTIENT_WIDTH + 1);
  localparam int WIDE = NUMERATOR_WIDTH + DENOMINATOR_WIDTH + QUOTIENT_WIDTH + 2;

  logic                                clk = 1'b0;
  logic                                rst_n = 1'b0;
  logic                                start = 1'b0;
  logic signed [NUMERATOR_WIDTH-1:0]   numerator = '0;
  logic [DENOMINATOR_WIDTH-1:0]        denominator = '0;
  logic [BITS_WIDTH-1:0]               quotient_bits = '0;
  logic                                busy;
  logic                                done;
  logic signed [QUOTIENT_WIDTH-1:0]    quotient;

  solver_divider #(
    .NUMERATOR_WIDTH(NUMERATOR_WIDTH),
    .DENOMINATOR_WIDTH(DENOMINATOR_WIDTH),
    .QUOTIENT_WIDTH(QUOTIENT_WIDTH)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .numerator(numerator),
    .denominator(denominator),
    .quotient_bits(quotient_bits),
    .busy(busy),
    .done(done),
    .quotient(quotient)
  );

  always #1 clk = ~clk;

  int checked = 0;
  int errors = 0;

  function automatic logic signed [QUOTIENT_WIDTH-1:0] reference(
      input logic signed [NUMERATOR_WIDTH-1:0] n,
      input logic [DENOMINATOR_WIDTH-1:0] d,
      input int q);
    logic signed [WIDE-1:0] wide_n;
    logic signed [WIDE-1:0] wide_d;
    logic signed [WIDE-1:0] result;
    logic signed [WIDE-1:0] high;
    logic signed [WIDE-1:0] low;
    wide_n = WIDE'(n);
    wide_d = WIDE'({1'b0, d});
    result = (wide_n < 0) ? -((-wide_n) / wide_d) : wide_n / wide_d;
    high = (WIDE'(1) <<< (q - 1)) - 1;
    low = -(WIDE'(1) <<< (q - 1));
    if (result > high) result = high;
    if (result < low) result = low;
    return QUOTIENT_WIDTH'(result);
  endfunction

  task automatic check(input logic signed [NUMERATOR_WIDTH-1:0] n,
                       input logic [DENOMINATOR_WIDTH-1:0] d,
                       input int q);
    logic signed [QUOTIENT_WIDTH-1:0] want;
    int cycles;
    want = reference(n, d, q);
    numerator = n;
    denominator = d;
    quotient_bits = BITS_WIDTH'(q);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    numerator = 'x;
    denominator = 'x;
    quotient_bits = 'x;
    cycles = 1;
    while (!done && cycles < 64) begin
      @(negedge clk);
      cycles++;
    end
    if (!done || quotient !== want || cycles != q / 2 + 3) begin
      if (errors < 10) begin
        $display("ERROR n=%0d d=%0d Q=%0d: quotient %0d, expected %0d, done after %0d cycles",
                 n, d, q, quotient, want, cycles);
      end
      errors++;
    end
    checked++;
    if ($urandom_range(3) == 0) @(negedge clk);
  endtask

  function automatic logic signed [NUMERATOR_WIDTH-1:0] random_numerator(
      input logic [DENOMINATOR_WIDTH-1:0] d, input int q);
    logic signed [127:0] bits;
    logic signed [127:0] edge_value;
    bits = {$urandom, $urandom, $urandom, $urandom};
    case ($urandom_range(3))
      0: return NUMERATOR_WIDTH'(bits);
      1: return NUMERATOR_WIDTH'(bits >>> $urandom_range(127, 128 - NUMERATOR_WIDTH));
      default: begin
        edge_value = (128'(d) <<< (q - 1)) + 128'($signed($urandom_range(6))) - 128'sd3;
        if ($urandom_range(1) == 0) edge_value = -edge_value;
        return NUMERATOR_WIDTH'(edge_value);
      end
    endcase
  endfunction

  function automatic logic [DENOMINATOR_WIDTH-1:0] random_denominator();
    logic [DENOMINATOR_WIDTH-1:0] value;
    value = DENOMINATOR_WIDTH'({$urandom, $urandom}) >> $urandom_range(DENOMINATOR_WIDTH - 1);
    return (value == '0) ? DENOMINATOR_WIDTH'(1) : value;
  endfunction

  initial begin
    logic [DENOMINATOR_WIDTH-1:0] d;
    int q;

    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    if (NUMERATOR_WIDTH <= 10) begin
      for (int bits = 1; bits <= QUOTIENT_WIDTH; bits++) begin
        for (int divisor = 1; divisor < (1 << DENOMINATOR_WIDTH); divisor++) begin
          for (int dividend = 0; dividend < (1 << NUMERATOR_WIDTH); dividend++) begin
            check(NUMERATOR_WIDTH'(dividend), DENOMINATOR_WIDTH'(divisor), bits);
          end
        end
      end
    end

    for (int index = 0; index < RANDOM_CASES; index++) begin
      d = random_denominator();
      q = $urandom_range(QUOTIENT_WIDTH, 1);
      check(random_numerator(d, q), d, q);
    end

    if (errors != 0 || checked == 0) begin
      $display("FAIL divider %0d/%0d/%0d: %0d errors in %0d cases",
               NUMERATOR_WIDTH, DENOMINATOR_WIDTH, QUOTIENT_WIDTH, errors, checked);
      $fatal(1);
    end
    $display("PASS divider %0d/%0d/%0d: %0d quotients",
             NUMERATOR_WIDTH, DENOMINATOR_WIDTH, QUOTIENT_WIDTH, checked);
    $finish;
  end

endmodule
