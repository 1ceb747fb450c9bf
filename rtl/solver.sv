// Gauss-Newton solve of one fit pass, new delay first and the gain after it.
// A fixed schedule, indexed by the cycle count since solve_start, drives one
// three-stage multiplier, one radix-4 divider and a shared normalize-and-shift
// unit, so every result lands on a known cycle. delay_valid comes 47 cycles
// after solve_start and solve_done 75 cycles after it. A refused solve ends
// after 1 cycle (too few samples) or 14 cycles (pivot under the floor).
module solver (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               solve_start,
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
  logic [6:0]         length_q;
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
  logic               same_phase_q;
  logic               close_i_q;

  // Helpers
  function automatic logic [6:0] bit_length(input logic [63:0] mask);
    logic [63:0] smear;
    logic [63:0] top;
    logic [6:0]  length;
    smear = mask;
    for (int span = 1; span < 64; span = span * 2) begin
      smear = smear | (smear >> span);
    end
    top = smear & ~(smear >> 1);
    length = '0;
    for (int position = 0; position < 64; position++) begin
      if (top[position]) begin
        length = length | 7'(position + 1);
      end
    end
    return length;
  endfunction

  function automatic logic [63:0] magnitude(input logic signed [63:0] value);
    return value ^ {64{value[63]}};
  endfunction

  function automatic logic [6:0] excess(input logic [6:0] length, input int width);
    return (length > 7'(width - 1)) ? length - 7'(width - 1) : 7'd0;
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
  assign shift_source = control_q.shift_source;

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
  tag_t               tag_q [0:2];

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

  always_ff @(posedge clk) begin
    tag_q[0] <= issue_tag;
    tag_q[1] <= tag_q[0];
    tag_q[2] <= tag_q[1];
  end

  // Accumulate
  logic signed [63:0] base_value;
  logic [63:0]        accumulated;
  logic               unused_accumulate_carry;

  always_comb begin
    case (tag_q[2].base)
      BASE_ACCUMULATOR: base_value = accumulator_q;
      BASE_RY_RE:       base_value = 64'(ry_re_q) <<< 16;
      BASE_RY_IM:       base_value = 64'(ry_im_q) <<< 16;
      default:          base_value = '0;
    endcase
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
  logic [63:0] length_mask;

  always_comb begin
    case (length_source)
      LENGTH_WIDE_A: length_mask = magnitude(wide_a_q);
      LENGTH_WIDE_B: length_mask = magnitude(wide_b_q);
      default:       length_mask = magnitude(wide_a_q) | magnitude(wide_b_q);
    endcase
  end

  // Normalize: shared right shift
  logic [6:0]         shift_31;
  logic [6:0]         shift_32;
  logic signed [63:0] shift_in;
  logic [6:0]         shift_amount;
  logic signed [63:0] shifted;

  assign shift_31 = excess(length_q, 31);
  assign shift_32 = excess(length_q, 32);

  always_comb begin
    case (shift_source)
      SHIFT_A_31: begin
        shift_in = wide_a_q;
        shift_amount = shift_31;
      end
      SHIFT_B_31: begin
        shift_in = wide_b_q;
        shift_amount = shift_31;
      end
      SHIFT_B_32: begin
        shift_in = wide_b_q;
        shift_amount = shift_32;
      end
      default: begin
        shift_in = wide_a_q;
        shift_amount = 7'(-exponent_q);
      end
    endcase
  end

  assign shifted = shift_in >>> shift_amount[5:0];

  // n2: nm scaled by 2^e, and a left shift saturates once the significant
  // bits of nm would pass bit 62
  logic               top_overflow;
  logic signed [63:0] top_scaled;

  assign top_overflow = !exponent_q[6] && (length_q + 7'(exponent_q) > 7'd63);

  always_comb begin
    if (top_overflow) begin
      top_scaled = wide_a_q[63] ? {1'b1, 63'd0} : {1'b0, {63{1'b1}}};
    end else if (!exponent_q[6]) begin
      top_scaled = wide_a_q <<< exponent_q[5:0];
    end else begin
      top_scaled = shifted;
    end
  end

  // Pivot test, with Dt - P left in the accumulator
  logic refuse_pivot;

  assign refuse_pivot = rr_q[47] || (rr_q == '0) || energy_zero_q || accumulator_q[63];

  // Delay update, clamped to +/-2^28
  logic [32:0]        delay_sum;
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
    if (!delay_sum[32] && (delay_sum[31:29] != '0 || (delay_sum[28] && delay_sum[27:0] != '0))) begin
      delay_clamped = 32'h10000000;
    end else if (delay_sum[32] && delay_sum[31:28] != 4'hf) begin
      delay_clamped = 32'hf0000000;
    end else begin
      delay_clamped = delay_sum[31:0];
    end
  end

  // Phase of the new and the used delay, (d + 512) >>> 10 taken as
  // ((d >>> 9) + 1) >>> 1
  logic [23:0] phase_new;
  logic [23:0] phase_used;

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

  assign previous_gain = (cycle_q == 7'd1) ? gain_used_i_q : gain_used_q_q;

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

  // Control register
  logic starting;
  logic continuing;
  logic [6:0] next_cycle;

  assign starting = accept && (used_count >= used_floor);
  assign continuing = running_q && !(cycle_q == 7'd13 && refuse_pivot) && (cycle_q != 7'd74);
  assign next_cycle = accept ? 7'd1 : cycle_q + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_q <= IDLE_CONTROL;
    end else if (starting || continuing) begin
      control_q <= schedule(next_cycle);
    end else begin
      control_q <= IDLE_CONTROL;
    end
  end

  // Sequence and outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      cycle_q <= '0;
      delay_valid <= 1'b0;
      solve_done <= 1'b0;
      delay_new <= '0;
      gain_new_i <= '0;
      gain_new_q <= '0;
      converged <= 1'b0;
      solve_error <= 1'b0;
      error_code <= '0;
    end else begin
      delay_valid <= 1'b0;
      solve_done <= 1'b0;

      if (accept) begin
        cycle_q <= 7'd1;
        if (used_count < used_floor) begin
          solve_done <= 1'b1;
          delay_new <= delay_used;
          gain_new_i <= gain_used_i;
          gain_new_q <= gain_used_q;
          converged <= 1'b0;
          solve_error <= 1'b1;
          error_code <= 2'd1;
        end else begin
          running_q <= 1'b1;
        end
      end else if (running_q) begin
        cycle_q <= cycle_q + 1'b1;

        case (cycle_q)
          7'd13: begin
            if (refuse_pivot) begin
              running_q <= 1'b0;
              solve_done <= 1'b1;
              delay_new <= delay_used_q;
              gain_new_i <= gain_used_i_q;
              gain_new_q <= gain_used_q_q;
              converged <= 1'b0;
              solve_error <= 1'b1;
              error_code <= 2'd2;
            end
          end
          7'd46: begin
            delay_valid <= 1'b1;
            delay_new <= delay_clamped;
          end
          7'd62: begin
            gain_new_i <= 18'(quotient);
          end
          7'd74: begin
            running_q <= 1'b0;
            solve_done <= 1'b1;
            gain_new_q <= 18'(quotient);
            converged <= same_phase_q && close_i_q && gain_close;
            solve_error <= 1'b0;
            error_code <= 2'd0;
          end
          default: begin
          end
        endcase
      end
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

    if (measure) begin
      length_q <= bit_length(length_mask);
    end

    if (product_valid) begin
      accumulator_q <= accumulated;
      case (tag_q[2].target)
        TARGET_WIDE_A:     wide_a_q <= accumulated;
        TARGET_WIDE_B:     wide_b_q <= accumulated;
        TARGET_COUPLING_I: coupling_i_q <= accumulated[47:16];
        TARGET_COUPLING_Q: coupling_q_q <= accumulated[47:16];
        default: begin
        end
      endcase
    end

    if (running_q) begin
      case (cycle_q)
        7'd1: begin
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
        7'd47: begin
          same_phase_q <= (phase_new[23:1] == phase_used[23:1]);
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
