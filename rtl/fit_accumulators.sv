// Correlation multipliers and sums
//
// Each slot brings r in its first cycle and rho in its second, and in the
// next slot the nine 18 x 18 Booth multipliers work through the eighteen
// products of the sample, two per multiplier. A multiply takes two stages
// (operand select with Booth encoding, then partial products reduced to a
// carry-save pair), and the sums accumulate in carry-save form, one product
// per cycle. Six cycles after the last product the sums are resolved. In
// an output pass four of the multipliers form the model products g * r
// instead.
module fit_accumulators (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               advance,
    input  logic               second_cycle,

    input  logic               pass_start,
    input  logic               pass_output,
    input  logic               output_mode,

    input  logic               sample_valid,
    input  logic               sample_used,
    input  logic               sample_last,
    input  logic signed [17:0] filter_i,
    input  logic signed [17:0] filter_q,
    input  logic [31:0]        obs_data,
    input  logic signed [17:0] gain_i,
    input  logic signed [17:0] gain_q,

    output logic               fit_done,
    output logic [8:0][47:0]   sums,
    output logic [11:0]        used_count,

    output logic               model_valid,
    output logic               model_used,
    output logic               model_last,
    output logic [31:0]        model_obs,
    output logic [3:0][1:0][36:0] model_products
);

    // operands, held for the two cycles of a slot
    logic signed [17:0] r_first_i;
    logic signed [17:0] r_first_q;
    logic signed [17:0] r_i;
    logic signed [17:0] r_q;
    logic signed [17:0] p_i;
    logic signed [17:0] p_q;
    logic [31:0]        observed;
    logic               slot_valid;
    logic               slot_used;
    logic               slot_last;

    always_ff @(posedge clk) begin
        if (advance && !second_cycle) begin
            r_first_i <= filter_i;
            r_first_q <= filter_q;
        end
    end

    always_ff @(posedge clk) begin
        if (advance && second_cycle) begin
            r_i <= r_first_i;
            r_q <= r_first_q;
            p_i <= filter_i;
            p_q <= filter_q;
            slot_used <= sample_used;
            slot_last <= sample_last;
            if (sample_valid) begin
                observed <= obs_data;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_valid <= 1'b0;
        end else if (advance && second_cycle) begin
            slot_valid <= sample_valid;
        end
    end

    // The operand selects fan out to several hundred muxes, so they come from
    // a separate copy of the slot phase rather than the fold's.
    logic operand_second;

    always_ff @(posedge clk) begin
        if (!rst_n || pass_start) begin
            operand_second <= 1'b0;
        end else if (advance) begin
            operand_second <= !operand_second;
        end
    end

    // operand schedule
    logic signed [17:0] y_i;
    logic signed [17:0] y_q;
    logic signed [17:0] left [9];
    logic signed [17:0] right [9];

    assign y_i = 18'($signed(observed[31:16]));
    assign y_q = 18'($signed(observed[15:0]));

    always_comb begin
        if (!operand_second) begin
            left[0] = r_i;
            right[0] = r_i;
            left[1] = p_i;
            right[1] = p_i;
            left[2] = r_i;
            right[2] = p_i;
            left[3] = r_i;
            right[3] = p_q;
            left[4] = r_i;
            right[4] = y_i;
            left[5] = r_i;
            right[5] = y_q;
            left[6] = p_i;
            right[6] = y_i;
            left[7] = p_i;
            right[7] = y_q;
            left[8] = y_i;
            right[8] = y_i;
        end else begin
            left[0] = r_q;
            right[0] = r_q;
            left[1] = p_q;
            right[1] = p_q;
            left[2] = r_q;
            right[2] = p_q;
            left[3] = r_q;
            right[3] = p_i;
            left[4] = r_q;
            right[4] = y_q;
            left[5] = r_q;
            right[5] = y_i;
            left[6] = p_q;
            right[6] = y_q;
            left[7] = p_q;
            right[7] = y_i;
            left[8] = y_q;
            right[8] = y_q;
        end

        // model products gI*rI, gQ*rI, gI*rQ, gQ*rQ
        if (output_mode) begin
            left[2] = r_i;
            right[2] = gain_i;
            left[3] = r_i;
            right[3] = gain_q;
            left[4] = r_q;
            right[4] = gain_i;
            left[5] = r_q;
            right[5] = gain_q;
        end
    end

    // The imaginary sums subtract their second product, and the model
    // subtracts gQ*rQ, so those multipliers negate. The model's rounding
    // constant (bit 15) rides in the sign rows of gI*rI and gI*rQ, where the
    // digit signs only use even bits.
    logic [8:0] negate;
    logic [8:0] round;

    always_comb begin
        negate = '0;
        round = '0;
        if (output_mode) begin
            negate[5] = 1'b1;
            round[2] = 1'b1;
            round[4] = 1'b1;
        end else if (operand_second) begin
            negate[3] = 1'b1;
            negate[5] = 1'b1;
            negate[7] = 1'b1;
        end
    end

    // Booth encoding, three bits a digit: times one, times two, negative
    localparam int DIGITS = 9;

    function automatic logic [3*DIGITS-1:0] booth_encode(input logic [17:0] multiplier, input logic invert);
        logic [18:0] bits;
        bits = {multiplier, 1'b0};
        for (int digit = 0; digit < DIGITS; digit++) begin
            booth_encode[3 * digit] = bits[2 * digit + 1] ^ bits[2 * digit];
            booth_encode[3 * digit + 1] = (bits[2 * digit + 2] && !bits[2 * digit + 1] && !bits[2 * digit])
                                       || (!bits[2 * digit + 2] && bits[2 * digit + 1] && bits[2 * digit]);
            booth_encode[3 * digit + 2] = bits[2 * digit + 2] ^ invert;
        end
    endfunction

    logic [17:0]          multiplicand [9];
    logic [3*DIGITS-1:0]  digits [9];
    logic [8:0]           rounding;
    logic                 operand_add;
    logic                 operand_count;
    logic                 operand_last;

    always_ff @(posedge clk) begin
        if (advance) begin
            for (int index = 0; index < 9; index++) begin
                multiplicand[index] <= left[index];
                digits[index] <= booth_encode(right[index], negate[index]);
            end
            rounding <= round;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            operand_add <= 1'b0;
            operand_count <= 1'b0;
            operand_last <= 1'b0;
        end else if (advance) begin
            operand_add <= slot_valid && slot_used && !output_mode;
            operand_count <= slot_valid && slot_used && !output_mode && !operand_second;
            operand_last <= slot_valid && slot_last && !output_mode && operand_second;
        end
    end

    // Partial products, reduced to two rows modulo 2^48. The row signs are
    // carried as inverted top bits, and the constant that this leaves out,
    // -2^18 (4^9 - 1) / 3, rides in the row of digit signs. That row is kept
    // out of the multiplier's tree, which then needs one level less, and is
    // added after the product register from the registered digit signs.
    localparam int WIDTH = 48;
    localparam int ROWS = DIGITS;
    localparam logic [WIDTH-1:0] ROW_CONSTANT = WIDTH'(-(64'sd262144 * 64'sd87381));

    function automatic int rows_left(input int rows, input int level);
        int count;
        count = rows;
        for (int step = 0; step < level; step++) begin
            count = count - count / 3;
        end
        return count;
    endfunction

    function automatic int tree_levels(input int rows);
        int level;
        level = 0;
        while (rows_left(rows, level) > 2) begin
            level++;
        end
        return level;
    endfunction

    localparam int LEVELS = tree_levels(ROWS);

    function automatic logic [ROWS*WIDTH-1:0] booth_rows(input logic [17:0] value, input logic [3*DIGITS-1:0] code);
        logic [18:0]      magnitude;
        logic [18:0]      term;
        for (int digit = 0; digit < DIGITS; digit++) begin
            if (code[3 * digit]) begin
                magnitude = {value[17], value};
            end else if (code[3 * digit + 1]) begin
                magnitude = {value, 1'b0};
            end else begin
                magnitude = '0;
            end
            term = code[3 * digit + 2] ? ~magnitude : magnitude;
            booth_rows[WIDTH * digit +: WIDTH] = WIDTH'({!term[18], term[17:0]}) << (2 * digit);
        end
    endfunction

    // digit signs in bits 8:0 and the rounding bit on top
    function automatic logic [WIDTH-1:0] sign_row(input logic [DIGITS:0] signs);
        logic [WIDTH-1:0] row;
        row = ROW_CONSTANT;
        row[15] = signs[DIGITS];
        for (int digit = 0; digit < DIGITS; digit++) begin
            row[2 * digit] = signs[digit];
        end
        return row;
    endfunction

    function automatic logic [WIDTH-1:0] majority(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b, input logic [WIDTH-1:0] c);
        return ((a & b) | (a & c) | (b & c)) << 1;
    endfunction

    logic [1:0][WIDTH-1:0] product [9];
    logic [DIGITS:0]       product_signs [9];
    logic [1:0][WIDTH-1:0] folded [9];

    for (genvar index = 0; index < 9; index++) begin : g_multiplier
        logic [ROWS-1:0][WIDTH-1:0] rows;
        logic [DIGITS:0]            signs;
        logic [WIDTH-1:0]           correction;

        assign rows = booth_rows(multiplicand[index], digits[index]);

        for (genvar digit = 0; digit < DIGITS; digit++) begin : g_sign
            assign signs[digit] = digits[index][3 * digit + 2];
        end
        assign signs[DIGITS] = rounding[index];

        for (genvar level = 0; level < LEVELS; level++) begin : g_level
            localparam int COUNT = rows_left(ROWS, level);
            localparam int GROUPS = COUNT / 3;
            logic [COUNT-1:0][WIDTH-1:0] previous;
            logic [COUNT-GROUPS-1:0][WIDTH-1:0] next;
            if (level == 0) begin : g_first
                assign previous = rows;
            end else begin : g_later
                assign previous = g_level[level - 1].next;
            end
            for (genvar group = 0; group < GROUPS; group++) begin : g_group
                assign next[2 * group] = previous[3 * group] ^ previous[3 * group + 1] ^ previous[3 * group + 2];
                assign next[2 * group + 1] = majority(previous[3 * group], previous[3 * group + 1], previous[3 * group + 2]);
            end
            for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : g_pass
                assign next[row - GROUPS] = previous[row];
            end
        end

        always_ff @(posedge clk) begin
            if (advance) begin
                product[index] <= g_level[LEVELS - 1].next[1:0];
                product_signs[index] <= signs;
            end
        end

        // the full product in two rows again
        assign correction = sign_row(product_signs[index]);
        assign folded[index][0] = product[index][0] ^ product[index][1] ^ correction;
        assign folded[index][1] = majority(product[index][0], product[index][1], correction);
    end

    logic product_add;
    logic product_count;
    logic product_last;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            product_add <= 1'b0;
            product_count <= 1'b0;
            product_last <= 1'b0;
        end else if (advance) begin
            product_add <= operand_add;
            product_count <= operand_count;
            product_last <= operand_last;
        end
    end

    // Each sum is kept as a sum row and a carry row, and a product enters
    // through two carry-save steps. Once the last product is in, six resolve
    // cycles add the rows in 8-bit chunks, each chunk taking the carry that
    // its lower neighbour left in the cycle before. Chunks of 16 bits missed
    // the period after placement.
    localparam int CHUNK = 8;
    localparam int CHUNKS = WIDTH / CHUNK;

    // carries into every bit, and the carries out of the lower chunks on top
    function automatic logic [WIDTH+CHUNKS-2:0] carries(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b, input logic [CHUNKS-2:0] carry);
        logic [WIDTH-1:0] generate_bits;
        logic [WIDTH-1:0] propagate_bits;
        logic [WIDTH-1:0] into;
        logic [CHUNKS-2:0] out;
        generate_bits = a & b;
        propagate_bits = a ^ b;
        for (int chunk = 1; chunk < CHUNKS; chunk++) begin
            generate_bits[CHUNK * chunk] = generate_bits[CHUNK * chunk] | (propagate_bits[CHUNK * chunk] & carry[chunk - 1]);
        end
        for (int span = 1; span < CHUNK; span = span * 2) begin
            for (int position = WIDTH - 1; position >= 0; position--) begin
                if (position % CHUNK >= span) begin
                    generate_bits[position] = generate_bits[position] | (propagate_bits[position] & generate_bits[position - span]);
                    propagate_bits[position] = propagate_bits[position] & propagate_bits[position - span];
                end
            end
        end
        for (int position = 0; position < WIDTH; position++) begin
            if (position % CHUNK == 0) begin
                into[position] = position == 0 ? 1'b0 : carry[position / CHUNK - 1];
            end else begin
                into[position] = generate_bits[position - 1];
            end
        end
        for (int chunk = 0; chunk < CHUNKS - 1; chunk++) begin
            out[chunk] = generate_bits[CHUNK * chunk + CHUNK - 1];
        end
        return {out, into};
    endfunction

    logic [WIDTH-1:0]  sum_row [9];
    logic [WIDTH-1:0]  carry_row [9];
    logic [CHUNKS-2:0] pending [9];
    logic [CHUNKS-1:0] resolve;

    // The rows are cleared after a fit pass starts, well before its first
    // product, and read only after it, so they take no reset. The clear runs
    // through a shift register, one sum a cycle, because a single clear flop
    // fanning out to every row bit missed the period, and identical copies
    // would be merged by synthesis.
    logic [8:0] clear_rows;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clear_rows <= '0;
        end else begin
            clear_rows <= {clear_rows[7:0], pass_start && !pass_output};
        end
    end

    always_ff @(posedge clk) begin
        for (int index = 0; index < 9; index++) begin
            logic [WIDTH-1:0]         partial_sum;
            logic [WIDTH-1:0]         partial_carry;
            logic [WIDTH+CHUNKS-2:0]  carry_in;
            if (clear_rows[index]) begin
                sum_row[index] <= '0;
                carry_row[index] <= '0;
                pending[index] <= '0;
            end else if (advance) begin
                if (product_add) begin
                    partial_sum = sum_row[index] ^ carry_row[index] ^ folded[index][0];
                    partial_carry = majority(sum_row[index], carry_row[index], folded[index][0]);
                    sum_row[index] <= partial_sum ^ partial_carry ^ folded[index][1];
                    carry_row[index] <= majority(partial_sum, partial_carry, folded[index][1]);
                end else if (resolve != '0) begin
                    carry_in = carries(sum_row[index], carry_row[index], pending[index]);
                    sum_row[index] <= sum_row[index] ^ carry_row[index] ^ carry_in[WIDTH-1:0];
                    carry_row[index] <= '0;
                    pending[index] <= carry_in[WIDTH+CHUNKS-2:WIDTH];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || (pass_start && !pass_output)) begin
            used_count <= '0;
        end else if (advance && product_add && product_count) begin
            used_count <= used_count + 12'd1;
        end
    end

    always_comb begin
        for (int index = 0; index < 9; index++) begin
            sums[index] = sum_row[index];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            resolve <= '0;
            fit_done <= 1'b0;
        end else if (advance) begin
            resolve <= {resolve[CHUNKS-2:0], product_last};
            fit_done <= resolve[CHUNKS-1];
        end else begin
            fit_done <= 1'b0;
        end
    end

    // model path
    assign model_valid = slot_valid;
    assign model_used = slot_used;
    assign model_last = slot_last;
    assign model_obs = observed;
    assign model_products[0] = {folded[2][1][36:0], folded[2][0][36:0]};
    assign model_products[1] = {folded[3][1][36:0], folded[3][0][36:0]};
    assign model_products[2] = {folded[4][1][36:0], folded[4][0][36:0]};
    assign model_products[3] = {folded[5][1][36:0], folded[5][0][36:0]};

endmodule
