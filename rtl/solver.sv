// Gauss-Newton solve of one fit pass, new delay first and the gain after it.
// A fixed schedule, indexed by the cycle count since solve_start, drives one
// three-stage multiplier, one radix-4 divider and a shared normalize-and-shift
// unit, so every result lands on a known cycle. delay_valid comes 48 cycles
// after solve_start and solve_done 75 cycles after it. A refused solve ends
// after 2 cycles (too few samples) or 14 cycles (pivot under the floor).
// The phase of the solve before is kept, so that a phase flipping between
// two neighbours counts as settled.
module solver (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               solve_start,
  input  logic               first_solve,
  input  logic signed [47:0] sum_rr,
  input  logic signed [47:0] sum_pp,
  input  logic signed [47:0] sum_rp_re,
  input  logic signed [47:0] sum_rp_im,
  input  logic signed [47:0] sum_ry_re,
  input  logic signed [47:0] sum_ry_im,
  input  logic signed [47:0] sum_py_re,
  input  logic signed [47:0] sum_py_im,
  input  logic signed [47:0] sum_yy,
  input  logic [11:0]        used_count,
  input  logic signed [31:0] delay_used,
  input  logic signed [17:0] gain_used_i,
  input  logic signed [17:0] gain_used_q,
  input  logic [17:0]        gain_threshold,
  input  logic [11:0]        used_floor,
  input  logic [31:0]        pivot_floor,
  output logic               delay_valid,
  output logic signed [31:0] delay_new,
  output logic               phase_settled,
  output logic               solve_done,
  output logic signed [17:0] gain_new_i,
  output logic signed [17:0] gain_new_q,
  output logic               converged,
  output logic               solve_error,
  output logic [1:0]         error_code
);

  localparam logic [27:0] FLOOR_LIMIT = 28'h8000000;

  // Multiplier operands and product targets
  typedef enum logic [3:0] {
    A_RY_RE,
    A_RY_IM,
    A_RR,
    A_RP_RE,
    A_RP_IM,
    A_FLOOR,
    A_ENERGY,
    A_GAIN0_I,
    A_GAIN0_Q,
    A_COUPLING_I,
    A_COUPLING_Q
  } operand_a_t;

  typedef enum logic [3:0] {
    B_RY_RE,
    B_RY_IM,
    B_PY_RE,
    B_PY_IM,
    B_PP,
    B_RP_RE,
    B_RP_IM,
    B_RR,
    B_CROSS,
    B_DETERMINANT,
    B_NUMERATOR,
    B_STEP
  } operand_b_t;

  typedef enum logic [1:0] {
    BASE_ZERO,
    BASE_ACCUMULATOR,
    BASE_RY_RE,
    BASE_RY_IM
  } base_t;

  typedef enum logic [2:0] {
    TARGET_ACCUMULATOR,
    TARGET_WIDE_A,
    TARGET_WIDE_B,
    TARGET_COUPLING_I,
    TARGET_COUPLING_Q
  } target_t;

  typedef struct packed {
    base_t   base;
    target_t target;
  } tag_t;

  typedef enum logic [1:0] {
    DIVIDE_RY_RE,
    DIVIDE_RY_IM,
    DIVIDE_WIDE_A,
    DIVIDE_WIDE_B
  } dividend_t;

  typedef enum logic [1:0] {
    LENGTH_BOTH,
    LENGTH_WIDE_A,
    LENGTH_WIDE_B
  } length_t;

  typedef enum logic [1:0] {
    SHIFT_A_31,
    SHIFT_B_31,
    SHIFT_B_32,
    SHIFT_A_EXPONENT
  } shift_t;

  // Control
  logic       running_q;
  logic [6:0] cycle_q;
  logic       accept;

  assign accept = solve_start && !running_q;

  // Captured inputs
  logic signed [31:0] delay_used_q;
  logic signed [17:0] gain_used_i_q;
  logic signed [17:0] gain_used_q_q;
  logic [17:0]        threshold_q;
  logic [27:0]        floor_q;

  // Sums, shifted in place to 28 significant bits in cycle 1
  logic signed [47:0] rr_q;
  logic signed [47:0] pp_q;
  logic signed [47:0] rp_re_q;
  logic signed [47:0] rp_im_q;
  logic signed [47:0] ry_re_q;
  logic signed [47:0] ry_im_q;
  logic signed [47:0] py_re_q;
  logic signed [47:0] py_im_q;
  logic [4:0]         sum_shift_q;

  // Intermediate values. The two wide registers are reused along the solve
  // and hold in turn E, u, nm, the I gain numerator (A) and T, Dt, dn, n2,
  // the Q gain numerator (B).
  logic signed [63:0] accumulator_q;
  logic signed [63:0] wide_a_q;
  logic signed [63:0] wide_b_q;
  logic [6:0]         shift_31_q;
  logic [6:0]         shift_32_q;
  logic               overflow_q;
  logic [6:0]         exponent_shift_q;
  logic               energy_zero_q;
  logic signed [31:0] energy1_q;
  logic signed [31:0] cross1_q;
  logic signed [31:0] determinant1_q;
  logic signed [31:0] numerator1_q;
  logic [31:0]        bottom1_q;
  logic [5:0]         shift_u_q;
  logic [5:0]         shift_d_q;
  logic [5:0]         shift_n_q;
  logic signed [6:0]  exponent_q;
  logic signed [19:0] gain0_i_q;
  logic signed [19:0] gain0_q_q;
  logic signed [31:0] coupling_i_q;
  logic signed [31:0] coupling_q_q;
  logic               settled_q;
  logic               close_i_q;

  // Helpers
  function automatic logic [63:0] smear(input logic [63:0] mask);
    logic [63:0] smeared;
    smeared = mask;
    for (int span = 1; span < 64; span = span * 2) begin
      smeared = smeared | (smeared >> span);
    end
    return smeared;
  endfunction

  // length from a smeared mask, whose ones run from bit 0 to the top bit
  function automatic logic [6:0] smeared_length(input logic [63:0] smeared);
    logic [63:0] top;
    logic [6:0]  length;
    top = smeared & ~(smeared >> 1);
    length = '0;
    for (int position = 0; position < 64; position++) begin
      if (top[position]) begin
        length = length | 7'(position + 1);
      end
    end
    return length;
  endfunction

  function automatic logic [6:0] bit_length(input logic [63:0] mask);
    return smeared_length(smear(mask));
  endfunction

  function automatic logic [63:0] magnitude(input logic signed [63:0] value);
    return value ^ {64{value[63]}};
  endfunction

  // Sum normalization shift, taken from the inputs. Bit 47 of a sum XOR its
  // sign is always 0, and bits below 27 never change the shift.
  logic [19:0] sum_mask;
  logic [4:0]  sum_shift;

  assign sum_mask = (sum_rr[46:27] ^ {20{sum_rr[47]}})
                  | (sum_pp[46:27] ^ {20{sum_pp[47]}})
                  | (sum_rp_re[46:27] ^ {20{sum_rp_re[47]}})
                  | (sum_rp_im[46:27] ^ {20{sum_rp_im[47]}})
                  | (sum_ry_re[46:27] ^ {20{sum_ry_re[47]}})
                  | (sum_ry_im[46:27] ^ {20{sum_ry_im[47]}})
                  | (sum_py_re[46:27] ^ {20{sum_py_re[47]}})
                  | (sum_py_im[46:27] ^ {20{sum_py_im[47]}})
                  | (sum_yy[46:27] ^ {20{sum_yy[47]}});

  assign sum_shift = 5'(bit_length(64'(sum_mask)));

  // Pivot floor limited to 1 .. 2^27
  logic [27:0] floor_limited;

  always_comb begin
    if (pivot_floor == '0) begin
      floor_limited = 28'd1;
    end else if (pivot_floor[31:28] != '0 || (pivot_floor[27] && pivot_floor[26:0] != '0)) begin
      floor_limited = FLOOR_LIMIT;
    end else begin
      floor_limited = pivot_floor[27:0];
    end
  end

  // Schedule, decoded one cycle ahead so that every control is a flop
  typedef struct packed {
    logic       issue;
    operand_a_t operand_a;
    operand_b_t operand_b;
    logic       negate;
    tag_t       issue_tag;
    logic       divide;
    dividend_t  dividend;
    logic       divide_by_bottom;
    logic [4:0] quotient_bits;
    logic       measure;
    length_t    length_source;
    shift_t     shift_source;
  } control_t;

  localparam control_t IDLE_CONTROL = '{
    issue: 1'b0,
    operand_a: A_RR,
    operand_b: B_RR,
    negate: 1'b0,
    issue_tag: '{BASE_ZERO, TARGET_ACCUMULATOR},
    divide: 1'b0,
    dividend: DIVIDE_RY_RE,
    divide_by_bottom: 1'b0,
    quotient_bits: 5'd20,
    measure: 1'b0,
    length_source: LENGTH_BOTH,
    shift_source: SHIFT_A_31
  };

  function automatic control_t schedule(input logic [6:0] cycle);
    control_t step;
    step = IDLE_CONTROL;
    case (cycle)
      // E, T, Dt, Dt - P and g0 real part
      7'd2: begin
        step.issue = 1'b1;
        step.operand_a = A_RY_RE;
        step.operand_b = B_RY_RE;
        step.divide = 1'b1;
        step.dividend = DIVIDE_RY_RE;
      end
      7'd3: begin
        step.issue = 1'b1;
        step.operand_a = A_RY_IM;
        step.operand_b = B_RY_IM;
        step.issue_tag = '{BASE_ACCUMULATOR, TARGET_WIDE_A};
      end
      7'd4: begin
        step.issue = 1'b1;
        step.operand_a = A_RY_RE;
        step.operand_b = B_PY_RE;
      end
      7'd5: begin
        step.issue = 1'b1;
        step.operand_a = A_RY_IM;
        step.operand_b = B_PY_IM;
        step.issue_tag = '{BASE_ACCUMULATOR, TARGET_WIDE_B};
      end
      7'd6: begin
        step.issue = 1'b1;
        step.operand_a = A_RR;
        step.operand_b = B_PP;
      end
      7'd7: begin
        step.issue = 1'b1;
        step.operand_a = A_RP_RE;
        step.operand_b = B_RP_RE;
        step.negate = 1'b1;
        step.issue_tag = '{BASE_ACCUMULATOR, TARGET_ACCUMULATOR};
      end
      7'd8: begin
        step.issue = 1'b1;
        step.operand_a = A_RP_IM;
        step.operand_b = B_RP_IM;
        step.negate = 1'b1;
        step.issue_tag = '{BASE_ACCUMULATOR, TARGET_WIDE_B};
      end
      7'd9: begin
        step.issue = 1'b1;
        step.operand_a = A_FLOOR;
        step.operand_b = B_RR;
        step.negate = 1'b1;
        step.issue_tag = '{BASE_ACCUMULATOR, TARGET_ACCUMULATOR};
        step.measure = 1'b1;
        step.length_source = LENGTH_BOTH;
      end

      // E1, T1, then u while Dt is normalized
      7'd10: begin
        step.shift_source = SHIFT_A_31;
      end
      7'd11: begin
        step.shift_source = SHIFT_B_31;
        step.issue = 1'b1;
        step.operand_a = A_ENERGY;
        step.operand_b = B_RP_RE;
        step.negate = 1'b1;
      end
      7'd12: begin
        step.issue = 1'b1;
        step.operand_a = A_RR;
        step.operand_b = B_CROSS;
        step.issue_tag = '{BASE_ACCUMULATOR, TARGET_WIDE_A};
        step.measure = 1'b1;
        step.length_source = LENGTH_WIDE_B;
      end
      7'd13: begin
        step.shift_source = SHIFT_B_31;
      end

      // dn, and g0 imaginary part
      7'd14: begin
        step.issue = 1'b1;
        step.operand_a = A_ENERGY;
        step.operand_b = B_DETERMINANT;
        step.issue_tag = '{BASE_ZERO, TARGET_WIDE_B};
      end
      7'd15: begin
        step.divide = 1'b1;
        step.dividend = DIVIDE_RY_IM;
      end
      7'd16: begin
        step.measure = 1'b1;
        step.length_source = LENGTH_WIDE_A;
      end
      7'd17: begin
        step.shift_source = SHIFT_A_31;
      end

      // nm and n2
      7'd18: begin
        step.issue = 1'b1;
        step.operand_a = A_RR;
        step.operand_b = B_NUMERATOR;
        step.issue_tag = '{BASE_ZERO, TARGET_WIDE_A};
        step.measure = 1'b1;
        step.length_source = LENGTH_WIDE_B;
      end
      7'd19: begin
        step.shift_source = SHIFT_B_32;
      end
      7'd22: begin
        step.measure = 1'b1;
        step.length_source = LENGTH_WIDE_A;
      end
      7'd23: begin
        step.shift_source = SHIFT_A_EXPONENT;
      end

      // Delay step, with the coupling A13, A23 formed under it
      7'd28: begin
        step.divide = 1'b1;
        step.dividend = DIVIDE_WIDE_B;
        step.divide_by_bottom = 1'b1;
        step.quotient_bits = 5'd31;
        step.issue = 1'b1;
        step.operand_a = A_GAIN0_I;
        step.operand_b = B_RP_RE;
      end
      7'd29: begin
        step.issue = 1'b1;
        step.operand_a = A_GAIN0_Q;
        step.operand_b = B_RP_IM;
        step.negate = 1'b1;
        step.issue_tag = '{BASE_ACCUMULATOR, TARGET_COUPLING_I};
      end
      7'd30: begin
        step.issue = 1'b1;
        step.operand_a = A_GAIN0_I;
        step.operand_b = B_RP_IM;
      end
      7'd31: begin
        step.issue = 1'b1;
        step.operand_a = A_GAIN0_Q;
        step.operand_b = B_RP_RE;
        step.issue_tag = '{BASE_ACCUMULATOR, TARGET_COUPLING_Q};
      end

      // Gain numerators and divisions
      7'd46: begin
        step.issue = 1'b1;
        step.operand_a = A_COUPLING_I;
        step.operand_b = B_STEP;
        step.negate = 1'b1;
        step.issue_tag = '{BASE_RY_RE, TARGET_WIDE_A};
      end
      7'd47: begin
        step.issue = 1'b1;
        step.operand_a = A_COUPLING_Q;
        step.operand_b = B_STEP;
        step.negate = 1'b1;
        step.issue_tag = '{BASE_RY_IM, TARGET_WIDE_B};
      end
      7'd50: begin
        step.divide = 1'b1;
        step.dividend = DIVIDE_WIDE_A;
        step.quotient_bits = 5'd18;
      end
      7'd62: begin
        step.divide = 1'b1;
        step.dividend = DIVIDE_WIDE_B;
        step.quotient_bits = 5'd18;
      end
      default: begin
      end
    endcase
    return step;
  endfunction

  control_t   control_q;
  logic       shift_from_b_q;
  logic       shift_by_32_q;
  logic       shift_by_exponent_q;
  logic       first_gain_q;
  logic       issue;
  operand_a_t operand_a;
  operand_b_t operand_b;
  logic       negate;
  tag_t       issue_tag;
  logic       divide;
  dividend_t  dividend;
  logic       divide_by_bottom;
  logic [4:0] quotient_bits;
  logic       measure;
  length_t    length_source;

  assign issue = control_q.issue;
  assign operand_a = control_q.operand_a;
  assign operand_b = control_q.operand_b;
  assign negate = control_q.negate;
  assign issue_tag = control_q.issue_tag;
  assign divide = control_q.divide;
  assign dividend = control_q.dividend;
  assign divide_by_bottom = control_q.divide_by_bottom;
  assign quotient_bits = control_q.quotient_bits;
  assign measure = control_q.measure;
  assign length_source = control_q.length_source;

  // Operand select
  logic signed [30:0] quotient;
  logic signed [31:0] multiply_a;
  logic signed [31:0] multiply_b;

  always_comb begin
    case (operand_a)
      A_RY_RE:      multiply_a = 32'(ry_re_q);
      A_RY_IM:      multiply_a = 32'(ry_im_q);
      A_RP_RE:      multiply_a = 32'(rp_re_q);
      A_RP_IM:      multiply_a = 32'(rp_im_q);
      A_FLOOR:      multiply_a = 32'({4'd0, floor_q});
      A_ENERGY:     multiply_a = energy1_q;
      A_GAIN0_I:    multiply_a = 32'(gain0_i_q);
      A_GAIN0_Q:    multiply_a = 32'(gain0_q_q);
      A_COUPLING_I: multiply_a = coupling_i_q;
      A_COUPLING_Q: multiply_a = coupling_q_q;
      default:      multiply_a = 32'(rr_q);
    endcase
  end

  always_comb begin
    case (operand_b)
      B_RY_RE:       multiply_b = 32'(ry_re_q);
      B_RY_IM:       multiply_b = 32'(ry_im_q);
      B_PY_RE:       multiply_b = 32'(py_re_q);
      B_PY_IM:       multiply_b = 32'(py_im_q);
      B_PP:          multiply_b = 32'(pp_q);
      B_RP_RE:       multiply_b = 32'(rp_re_q);
      B_RP_IM:       multiply_b = 32'(rp_im_q);
      B_CROSS:       multiply_b = cross1_q;
      B_DETERMINANT: multiply_b = determinant1_q;
      B_NUMERATOR:   multiply_b = numerator1_q;
      B_STEP:        multiply_b = 32'(quotient);
      default:       multiply_b = 32'(rr_q);
    endcase
  end

  // Multiplier and product tags
  logic               product_valid;
  logic signed [63:0] product;
  tag_t               tag_q [0:1];

  solver_multiplier #(
    .WIDTH(32)
  ) u_multiplier (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(issue),
    .a(multiply_a),
    .b(multiply_b),
    .negate(negate),
    .out_valid(product_valid),
    .product(product)
  );

  // The last tag is decoded as it is registered, because its selects fan out
  // over 64 bits in front of the accumulate adder. The fixed bases are set up
  // here, and the accumulator's copy for the base is zeroed as it is written
  // unless the next product adds to it, so the two only need an OR.
  logic signed [63:0] base_fixed_q;
  logic signed [63:0] base_accumulator_q;
  logic               target_wide_a_q;
  logic               target_wide_b_q;
  logic               target_coupling_i_q;
  logic               target_coupling_q_q;

  always_ff @(posedge clk) begin
    tag_q[0] <= issue_tag;
    tag_q[1] <= tag_q[0];
    case (tag_q[1].base)
      BASE_RY_RE: base_fixed_q <= 64'(ry_re_q) <<< 16;
      BASE_RY_IM: base_fixed_q <= 64'(ry_im_q) <<< 16;
      default:    base_fixed_q <= '0;
    endcase
    target_wide_a_q <= (tag_q[1].target == TARGET_WIDE_A);
    target_wide_b_q <= (tag_q[1].target == TARGET_WIDE_B);
    target_coupling_i_q <= (tag_q[1].target == TARGET_COUPLING_I);
    target_coupling_q_q <= (tag_q[1].target == TARGET_COUPLING_Q);
  end

  // Accumulate
  logic signed [63:0] base_value;
  logic [63:0]        accumulated;
  logic               unused_accumulate_carry;

  assign base_value = base_accumulator_q | base_fixed_q;

  always_ff @(posedge clk) begin
    if (tag_q[1].base != BASE_ACCUMULATOR) begin
      base_accumulator_q <= '0;
    end else if (product_valid) begin
      base_accumulator_q <= accumulated;
    end else begin
      base_accumulator_q <= accumulator_q;
    end
  end

  solver_adder #(
    .WIDTH(64)
  ) u_accumulate (
    .a(base_value),
    .b(product),
    .carry_in(1'b0),
    .sum(accumulated),
    .carry_out(unused_accumulate_carry)
  );

  // Divider
  logic signed [63:0] divider_numerator;
  logic [31:0]        divider_denominator;
  logic               unused_busy;
  logic               unused_done;

  always_comb begin
    case (dividend)
      DIVIDE_RY_RE:  divider_numerator = 64'(ry_re_q) <<< 16;
      DIVIDE_RY_IM:  divider_numerator = 64'(ry_im_q) <<< 16;
      DIVIDE_WIDE_A: divider_numerator = wide_a_q;
      default:       divider_numerator = wide_b_q;
    endcase
  end

  assign divider_denominator = divide_by_bottom ? bottom1_q : 32'(rr_q);

  solver_divider #(
    .NUMERATOR_WIDTH(64),
    .DENOMINATOR_WIDTH(32),
    .QUOTIENT_WIDTH(31)
  ) u_divider (
    .clk(clk),
    .rst_n(rst_n),
    .start(divide),
    .numerator(divider_numerator),
    .denominator(divider_denominator),
    .quotient_bits(quotient_bits),
    .busy(unused_busy),
    .done(unused_done),
    .quotient(quotient)
  );

  // Normalize: length of the significant bits
  // Only bits 63:30 decide a shift. Both registers are smeared before the
  // source is chosen, so the select comes late in the path. Each smear is a
  // prefix OR from the top whose nodes are kept, because ABC folds a plain
  // one into a chain that misses the period after placement.
  localparam int MEASURED = 34;

  logic [MEASURED-1:0] magnitude_top [2];
  logic [MEASURED-1:0] smeared_top [2];
  logic [63:0]         length_mask;
  logic                length_a;
  logic                length_b;

  assign magnitude_top[0] = MEASURED'(magnitude(wide_a_q) >> (64 - MEASURED));
  assign magnitude_top[1] = MEASURED'(magnitude(wide_b_q) >> (64 - MEASURED));

  for (genvar source = 0; source < 2; source++) begin : g_smear
    localparam int LEVELS = $clog2(MEASURED);

    // bit i of the prefix is bit MEASURED - 1 - i of the source
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      logic [MEASURED-1:0] group_any;
      logic [MEASURED-1:0] previous_any;

      if (level == 0) begin : g_first
        for (genvar position = 0; position < MEASURED; position++) begin : g_reverse
          assign previous_any[position] = magnitude_top[source][MEASURED - 1 - position];
        end
      end else begin : g_chain
        assign previous_any = g_level[level-1].group_any;
      end

      for (genvar position = 0; position < MEASURED; position++) begin : g_position
        localparam int SOURCE = ((position >> level) << level) - 1;

        if (((position >> level) & 1) == 1) begin : g_merge
          (* keep *) logic merged_any;

          assign merged_any = previous_any[position] | previous_any[SOURCE];
          assign group_any[position] = merged_any;
        end else begin : g_keep
          assign group_any[position] = previous_any[position];
        end
      end
    end

    for (genvar position = 0; position < MEASURED; position++) begin : g_output
      assign smeared_top[source][MEASURED - 1 - position] = g_level[LEVELS-1].group_any[position];
    end
  end

  assign length_a = (length_source != LENGTH_WIDE_B);
  assign length_b = (length_source != LENGTH_WIDE_A);
  assign length_mask = {(smeared_top[0] & {MEASURED{length_a}}) | (smeared_top[1] & {MEASURED{length_b}}), 30'd0};

  // The shifts are taken from the smeared mask as it is measured, so that
  // the shift in the next cycle starts from registers. The mask is all ones
  // up to its top bit, so the excess of its length over 30 bits is the length
  // of its bits from 30 up. nm << e overflows when |nm| has a bit set from
  // 63 - e up, which is tested against a mask made from e beforehand.
  logic [63:0] overflow_mask_q;

  always_ff @(posedge clk) begin
    if (measure) begin
      shift_31_q <= smeared_length(length_mask >> 30);
      shift_32_q <= smeared_length(length_mask >> 31);
      overflow_q <= |(magnitude(wide_a_q) & overflow_mask_q);
    end
    exponent_shift_q <= 7'(-exponent_q);
    overflow_mask_q <= {64{1'b1}} << (6'd63 - exponent_q[5:0]);
  end

  // Normalize: shared right shift
  logic [6:0]         shift_31;
  logic [6:0]         shift_32;
  logic signed [63:0] shift_in;
  logic [6:0]         shift_amount;
  logic signed [63:0] shifted;

  assign shift_31 = shift_31_q;
  assign shift_32 = shift_32_q;

  assign shift_in = shift_from_b_q ? wide_b_q : wide_a_q;
  assign shift_amount = shift_by_exponent_q ? exponent_shift_q : (shift_by_32_q ? shift_32 : shift_31);

  assign shifted = shift_in >>> shift_amount[5:0];

  // n2: nm scaled by 2^e, and a left shift saturates once the significant
  // bits of nm would pass bit 62
  logic               top_overflow;
  logic signed [63:0] top_scaled;

  assign top_overflow = !exponent_q[6] && overflow_q;

  always_comb begin
    if (top_overflow) begin
      top_scaled = wide_a_q[63] ? {1'b1, 63'd0} : {1'b0, {63{1'b1}}};
    end else if (!exponent_q[6]) begin
      top_scaled = wide_a_q <<< exponent_q[5:0];
    end else begin
      top_scaled = shifted;
    end
  end

  // Pivot test, with Dt - P left in the accumulator. rr is still from cycle
  // 2 on, so its zero test is registered.
  logic refuse_pivot;
  logic rr_zero_q;

  always_ff @(posedge clk) begin
    rr_zero_q <= (rr_q == '0);
  end

  assign refuse_pivot = rr_q[47] || rr_zero_q || energy_zero_q || accumulator_q[63];

  // Delay update, clamped to +/-2^28. The sum is registered in cycle 46 and
  // clamped in cycle 47, because the clamp's wide compares do not fit behind
  // the adder.
  logic [32:0]        delay_sum;
  logic [32:0]        delay_sum_q;
  logic               unused_delay_carry;
  logic signed [31:0] delay_clamped;

  solver_adder #(
    .WIDTH(33)
  ) u_delay (
    .a(33'(delay_used_q)),
    .b(33'(quotient)),
    .carry_in(1'b0),
    .sum(delay_sum),
    .carry_out(unused_delay_carry)
  );

  always_comb begin
    if (!delay_sum_q[32] && (delay_sum_q[31:29] != '0 || (delay_sum_q[28] && delay_sum_q[27:0] != '0))) begin
      delay_clamped = 32'h10000000;
    end else if (delay_sum_q[32] && delay_sum_q[31:28] != 4'hf) begin
      delay_clamped = 32'hf0000000;
    end else begin
      delay_clamped = delay_sum_q[31:0];
    end
  end

  // Phase of the new and the used delay, (d + 512) >>> 10 taken as
  // ((d >>> 9) + 1) >>> 1
  logic [23:0] phase_new;
  logic [23:0] phase_used;
  logic [22:0] phase_used_q;

  solver_increment #(
    .WIDTH(24)
  ) u_phase_new (
    .value({delay_new[31], delay_new[31:9]}),
    .sum(phase_new)
  );

  solver_increment #(
    .WIDTH(24)
  ) u_phase_used (
    .value({delay_used_q[31], delay_used_q[31:9]}),
    .sum(phase_used)
  );

  // Phase history. delay_used_q still holds the solve before when the next
  // one is accepted, so its phase becomes the phase before.
  logic [22:0] phase_before_q;
  logic        before_valid_q;
  logic [22:0] phase_step_q;
  logic [22:0] phase_step;
  logic        unused_step_carry;
  logic        neighbour_q;

  always_ff @(posedge clk) begin
    if (accept) begin
      phase_before_q <= phase_used[23:1];
      before_valid_q <= !first_solve;
    end
  end

  solver_adder #(
    .WIDTH(23)
  ) u_phase_step (
    .a(phase_before_q),
    .b(~phase_used_q),
    .carry_in(1'b1),
    .sum(phase_step),
    .carry_out(unused_step_carry)
  );

  // A new phase is settled when it equals the used one, or when it is one
  // step away and back on the phase before.
  assign phase_settled = (phase_new[23:1] == phase_used_q)
                      || (neighbour_q && phase_new[23:1] == phase_before_q);

  // Gain step against the threshold. |g - p| < t is tested as
  // p - t < g < p + t, with both bounds formed ahead of the quotient.
  logic signed [17:0] previous_gain;
  logic [19:0]        gain_bound_high;
  logic [19:0]        gain_bound_low;
  logic [19:0]        bound_high_q;
  logic [19:0]        bound_low_q;
  logic [19:0]        below_high;
  logic [19:0]        above_low;
  logic [3:0]         unused_close_carry;
  logic               gain_close;

  assign previous_gain = first_gain_q ? gain_used_i_q : gain_used_q_q;

  solver_adder #(
    .WIDTH(20)
  ) u_bound_high (
    .a(20'(previous_gain)),
    .b({2'b00, threshold_q}),
    .carry_in(1'b0),
    .sum(gain_bound_high),
    .carry_out(unused_close_carry[0])
  );

  solver_adder #(
    .WIDTH(20)
  ) u_bound_low (
    .a(20'(previous_gain)),
    .b(~{2'b00, threshold_q}),
    .carry_in(1'b1),
    .sum(gain_bound_low),
    .carry_out(unused_close_carry[1])
  );

  solver_adder #(
    .WIDTH(20)
  ) u_below_high (
    .a(20'($signed(quotient[17:0]))),
    .b(~bound_high_q),
    .carry_in(1'b1),
    .sum(below_high),
    .carry_out(unused_close_carry[2])
  );

  solver_adder #(
    .WIDTH(20)
  ) u_above_low (
    .a(bound_low_q),
    .b(~20'($signed(quotient[17:0]))),
    .carry_in(1'b1),
    .sum(above_low),
    .carry_out(unused_close_carry[3])
  );

  assign gain_close = below_high[19] && above_low[19];

  // The used-sample floor is compared at solve_start and acted on in cycle 1,
  // which keeps the compare out of the paths into the result registers.
  logic enough_used_q;
  logic too_few;

  always_ff @(posedge clk) begin
    if (accept) begin
      enough_used_q <= (used_count >= used_floor);
    end
  end

  assign too_few = (cycle_q == 7'd1) && !enough_used_q;

  // Control register
  logic starting;
  logic continuing;
  logic [6:0] next_cycle;

  assign starting = accept;
  assign continuing = running_q && !too_few && !(cycle_q == 7'd13 && refuse_pivot) && (cycle_q != 7'd74);
  assign next_cycle = accept ? 7'd1 : cycle_q + 1'b1;

  control_t next_control;

  assign next_control = (starting || continuing) ? schedule(next_cycle) : IDLE_CONTROL;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_q <= IDLE_CONTROL;
    end else begin
      control_q <= next_control;
    end
  end

  // The shifter's selects fan out over 64 bits, so they are also kept
  // decoded.
  always_ff @(posedge clk) begin
    shift_from_b_q <= (next_control.shift_source == SHIFT_B_31) || (next_control.shift_source == SHIFT_B_32);
    shift_by_32_q <= (next_control.shift_source == SHIFT_B_32);
    shift_by_exponent_q <= (next_control.shift_source == SHIFT_A_EXPONENT);
    first_gain_q <= accept;
  end

  // Sequence and outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      cycle_q <= '0;
      delay_valid <= 1'b0;
      solve_done <= 1'b0;
      converged <= 1'b0;
      solve_error <= 1'b0;
      error_code <= '0;
    end else begin
      delay_valid <= 1'b0;
      solve_done <= 1'b0;

      if (accept) begin
        cycle_q <= 7'd1;
        running_q <= 1'b1;
      end else if (running_q) begin
        cycle_q <= cycle_q + 1'b1;

        case (cycle_q)
          7'd1: begin
            if (!enough_used_q) begin
              running_q <= 1'b0;
              solve_done <= 1'b1;
              converged <= 1'b0;
              solve_error <= 1'b1;
              error_code <= 2'd1;
            end
          end
          7'd13: begin
            if (refuse_pivot) begin
              running_q <= 1'b0;
              solve_done <= 1'b1;
              converged <= 1'b0;
              solve_error <= 1'b1;
              error_code <= 2'd2;
            end
          end
          7'd47: begin
            delay_valid <= 1'b1;
          end
          7'd74: begin
            running_q <= 1'b0;
            solve_done <= 1'b1;
            converged <= settled_q && close_i_q && gain_close;
            solve_error <= 1'b0;
            error_code <= 2'd0;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Results. A refused solve returns the values it was given. They are all
  // loaded before solve_done, so they take no reset.
  logic refused;

  assign refused = running_q && (too_few || (cycle_q == 7'd13 && refuse_pivot));

  always_ff @(posedge clk) begin
    if (refused) begin
      delay_new <= delay_used_q;
      gain_new_i <= gain_used_i_q;
      gain_new_q <= gain_used_q_q;
    end else if (running_q) begin
      case (cycle_q)
        7'd47: begin
          delay_new <= delay_clamped;
        end
        7'd62: begin
          gain_new_i <= 18'(quotient);
        end
        7'd74: begin
          gain_new_q <= 18'(quotient);
        end
        default: begin
        end
      endcase
    end
  end

  // Datapath registers
  always_ff @(posedge clk) begin
    if (accept) begin
      rr_q <= sum_rr;
      pp_q <= sum_pp;
      rp_re_q <= sum_rp_re;
      rp_im_q <= sum_rp_im;
      ry_re_q <= sum_ry_re;
      ry_im_q <= sum_ry_im;
      py_re_q <= sum_py_re;
      py_im_q <= sum_py_im;
      sum_shift_q <= sum_shift;
      delay_used_q <= delay_used;
      gain_used_i_q <= gain_used_i;
      gain_used_q_q <= gain_used_q;
      threshold_q <= gain_threshold;
      floor_q <= floor_limited;
    end


    if (product_valid) begin
      accumulator_q <= accumulated;
      if (target_wide_a_q) begin
        wide_a_q <= accumulated;
      end
      if (target_wide_b_q) begin
        wide_b_q <= accumulated;
      end
      if (target_coupling_i_q) begin
        coupling_i_q <= accumulated[47:16];
      end
      if (target_coupling_q_q) begin
        coupling_q_q <= accumulated[47:16];
      end
    end

    if (running_q) begin
      case (cycle_q)
        7'd1: begin
          phase_used_q <= phase_used[23:1];
          rr_q <= 48'(28'(rr_q >>> sum_shift_q));
          pp_q <= 48'(28'(pp_q >>> sum_shift_q));
          rp_re_q <= 48'(28'(rp_re_q >>> sum_shift_q));
          rp_im_q <= 48'(28'(rp_im_q >>> sum_shift_q));
          ry_re_q <= 48'(28'(ry_re_q >>> sum_shift_q));
          ry_im_q <= 48'(28'(ry_im_q >>> sum_shift_q));
          py_re_q <= 48'(28'(py_re_q >>> sum_shift_q));
          py_im_q <= 48'(28'(py_im_q >>> sum_shift_q));
          bound_high_q <= gain_bound_high;
          bound_low_q <= gain_bound_low;
        end
        7'd2: begin
          phase_step_q <= phase_step;
        end
        7'd3: begin
          neighbour_q <= before_valid_q && (phase_step_q == 23'd1 || phase_step_q == '1);
        end
        7'd9: begin
          energy_zero_q <= (wide_a_q == '0);
        end
        7'd10: begin
          energy1_q <= 32'(shifted);
        end
        7'd11: begin
          cross1_q <= 32'(shifted);
        end
        7'd13: begin
          determinant1_q <= 32'(shifted);
          shift_d_q <= 6'(shift_31);
        end
        7'd15: begin
          gain0_i_q <= 20'(quotient);
        end
        7'd17: begin
          numerator1_q <= 32'(shifted);
          shift_u_q <= 6'(shift_31);
        end
        7'd19: begin
          bottom1_q <= 32'(shifted);
          shift_n_q <= 6'(shift_32);
        end
        7'd20: begin
          exponent_q <= 7'sd16 + 7'(shift_u_q) - 7'(shift_d_q) - 7'(shift_n_q);
        end
        7'd23: begin
          wide_b_q <= top_scaled;
        end
        7'd28: begin
          gain0_q_q <= 20'(quotient);
        end
        7'd46: begin
          delay_sum_q <= delay_sum;
        end
        7'd48: begin
          settled_q <= phase_settled;
        end
        7'd62: begin
          close_i_q <= gain_close;
          bound_high_q <= gain_bound_high;
          bound_low_q <= gain_bound_low;
        end
        default: begin
        end
      endcase
    end
  end

endmodule
