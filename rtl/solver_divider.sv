// Signed over positive divider, truncating toward zero and saturating to a
// quotient of quotient_bits signed bits. The magnitude is divided by a
// restoring radix-4 loop that retires two quotient bits per cycle from three
// parallel trial subtractions (d, 2d, 3d). Saturation is decided by
// comparing |n| >> (quotient_bits - 1) with d, so the loop only ever has to
// produce quotients below 2^(quotient_bits - 1). Start to done always takes
// quotient_bits / 2 + 3 cycles.
module solver_divider #(
  parameter int NUMERATOR_WIDTH = 64,
  parameter int DENOMINATOR_WIDTH = 32,
  parameter int QUOTIENT_WIDTH = 34,
  localparam int BITS_WIDTH = $clog2(QUOTIENT_WIDTH + 1)
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               start,
  input  logic signed [NUMERATOR_WIDTH-1:0]  numerator,
  input  logic [DENOMINATOR_WIDTH-1:0]       denominator,
  input  logic [BITS_WIDTH-1:0]              quotient_bits,
  output logic                               busy,
  output logic                               done,
  output logic signed [QUOTIENT_WIDTH-1:0]   quotient
);

  localparam int PARTIAL_WIDTH = DENOMINATOR_WIDTH + 2;

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    ITERATE,
    FINISH
  } state_t;

  state_t state_q;

  logic                         negative_q;
  logic [NUMERATOR_WIDTH-1:0]   magnitude_q;
  logic [DENOMINATOR_WIDTH-1:0] divisor_q;
  logic [PARTIAL_WIDTH-1:0]     divisor3_q;
  logic [BITS_WIDTH-1:0]        bits_q;
  logic [BITS_WIDTH-1:0]        high_shift_q;
  logic [BITS_WIDTH-1:0]        count_q;
  logic [DENOMINATOR_WIDTH-1:0] high_low_q;
  logic                         high_fits_q;
  logic [DENOMINATOR_WIDTH-1:0] remainder_q;
  logic [1:0]                   pair_q;
  logic [QUOTIENT_WIDTH-1:0]    magnitude_quotient_q;

  // Operand magnitude and 3d
  logic [NUMERATOR_WIDTH-1:0] negated;
  logic [PARTIAL_WIDTH-1:0]   triple;
  logic                       unused_triple_carry;

  solver_increment #(
    .WIDTH(NUMERATOR_WIDTH)
  ) u_negate (
    .value(~numerator),
    .sum(negated)
  );

  solver_adder #(
    .WIDTH(PARTIAL_WIDTH)
  ) u_triple (
    .a(PARTIAL_WIDTH'(denominator)),
    .b(PARTIAL_WIDTH'({denominator, 1'b0})),
    .carry_in(1'b0),
    .sum(triple),
    .carry_out(unused_triple_carry)
  );

  // Saturation test and first remainder. The shifted dividend is kept from
  // SETUP and compared with d in the cycle that uses the test, because the
  // wide shift and the compare do not fit in one cycle.
  logic [BITS_WIDTH-1:0]        steps;
  logic [NUMERATOR_WIDTH-1:0]   high;
  logic [DENOMINATOR_WIDTH-1:0] high_less_divisor;
  logic                         high_fits;
  logic                         high_not_below;
  logic                         saturate;

  assign steps = bits_q >> 1;
  assign high = magnitude_q >> high_shift_q;
  assign high_fits = (high >> DENOMINATOR_WIDTH) == '0;

  solver_adder #(
    .WIDTH(DENOMINATOR_WIDTH)
  ) u_compare (
    .a(high_low_q),
    .b(~divisor_q),
    .carry_in(1'b1),
    .sum(high_less_divisor),
    .carry_out(high_not_below)
  );

  assign saturate = !high_fits_q || high_not_below;

  // Next pair of dividend bits, fetched a cycle ahead
  logic [BITS_WIDTH-1:0]      pair_index;
  logic [NUMERATOR_WIDTH-1:0] pair_window;

  assign pair_index = (state_q == SETUP) ? steps - 1'b1 : count_q - BITS_WIDTH'(2);
  assign pair_window = magnitude_q >> {pair_index, 1'b0};

  // Radix-4 step
  logic [PARTIAL_WIDTH-1:0] partial;
  logic [PARTIAL_WIDTH-1:0] trial1;
  logic [PARTIAL_WIDTH-1:0] trial2;
  logic [PARTIAL_WIDTH-1:0] trial3;
  logic                     fits1;
  logic                     fits2;
  logic                     fits3;
  logic [1:0]               digit;
  logic [PARTIAL_WIDTH-1:0] next_partial;

  assign partial = {remainder_q, pair_q};

  solver_adder #(
    .WIDTH(PARTIAL_WIDTH)
  ) u_trial1 (
    .a(partial),
    .b(~PARTIAL_WIDTH'(divisor_q)),
    .carry_in(1'b1),
    .sum(trial1),
    .carry_out(fits1)
  );

  solver_adder #(
    .WIDTH(PARTIAL_WIDTH)
  ) u_trial2 (
    .a(partial),
    .b(~PARTIAL_WIDTH'({divisor_q, 1'b0})),
    .carry_in(1'b1),
    .sum(trial2),
    .carry_out(fits2)
  );

  solver_adder #(
    .WIDTH(PARTIAL_WIDTH)
  ) u_trial3 (
    .a(partial),
    .b(~divisor3_q),
    .carry_in(1'b1),
    .sum(trial3),
    .carry_out(fits3)
  );

  // A fit at 3d implies fits at 2d and d, so the digit is picked by one-hot
  // selects and an AND-OR rather than a chain of priority muxes.
  logic take3;
  logic take2;
  logic take1;
  logic take0;

  assign take3 = fits3;
  assign take2 = fits2 && !fits3;
  assign take1 = fits1 && !fits2;
  assign take0 = !fits1;
  assign digit = {fits2, take3 || take1};
  assign next_partial = (trial3 & {PARTIAL_WIDTH{take3}})
                      | (trial2 & {PARTIAL_WIDTH{take2}})
                      | (trial1 & {PARTIAL_WIDTH{take1}})
                      | (partial & {PARTIAL_WIDTH{take0}});

  // Signed result
  logic [QUOTIENT_WIDTH-1:0] largest;
  logic [QUOTIENT_WIDTH-1:0] negated_quotient;

  always_comb begin
    for (int position = 0; position < QUOTIENT_WIDTH; position++) begin
      largest[position] = (position + 1 < int'(bits_q));
    end
  end

  solver_increment #(
    .WIDTH(QUOTIENT_WIDTH)
  ) u_negate_quotient (
    .value(~magnitude_quotient_q),
    .sum(negated_quotient)
  );

  // Sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= SETUP;
          end
        end
        SETUP: begin
          state_q <= (steps == '0) ? FINISH : ITERATE;
        end
        ITERATE: begin
          if (count_q == BITS_WIDTH'(1)) begin
            state_q <= FINISH;
          end
        end
        default: begin
          state_q <= IDLE;
          done <= 1'b1;
        end
      endcase
    end
  end

  // Odd quotient_bits start from |n| >> 2k exactly, even ones need one
  // more bit out of high.
  always_ff @(posedge clk) begin
    case (state_q)
      IDLE: begin
        negative_q <= numerator[NUMERATOR_WIDTH-1];
        magnitude_q <= numerator[NUMERATOR_WIDTH-1] ? negated : numerator;
        divisor_q <= denominator;
        divisor3_q <= triple;
        bits_q <= quotient_bits;
        high_shift_q <= quotient_bits - 1'b1;
      end
      SETUP: begin
        high_low_q <= high[DENOMINATOR_WIDTH-1:0];
        high_fits_q <= high_fits;
        count_q <= steps;
        magnitude_quotient_q <= '0;
      end
      ITERATE: begin
        count_q <= count_q - 1'b1;
        magnitude_quotient_q <= {magnitude_quotient_q[QUOTIENT_WIDTH-3:0], digit};
      end
      default: begin
        if (saturate) begin
          quotient <= negative_q ? ~largest : largest;
        end else begin
          quotient <= negative_q ? negated_quotient : magnitude_quotient_q;
        end
      end
    endcase
  end

  // The remainder and the next pair load in every cycle, since they are only
  // read in ITERATE, which keeps a hold mux off the step's critical path.
  always_ff @(posedge clk) begin
    if (state_q == SETUP) begin
      remainder_q <= bits_q[0] ? high[DENOMINATOR_WIDTH-1:0] : high[DENOMINATOR_WIDTH:1];
    end else begin
      remainder_q <= next_partial[DENOMINATOR_WIDTH-1:0];
    end
    pair_q <= pair_window[1:0];
  end

  assign busy = (state_q != IDLE);

endmodule
