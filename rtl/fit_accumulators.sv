// Correlation multipliers and sums
//
// Each slot brings r in its second cycle and rho one cycle later, and the
// nine 18 x 18 multipliers then work through the eighteen products of the
// sample over the two cycles of the next slot. Every sum adds one product per
// cycle, so each accumulator is a single 48-bit add. In an output pass four
// of the multipliers form the model products g * r for the stream instead.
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
    logic signed [17:0] r_i;
    logic signed [17:0] r_q;
    logic signed [17:0] rho_i;
    logic signed [17:0] rho_q;
    logic [31:0]        observed;
    logic               slot_valid;
    logic               slot_used;
    logic               slot_last;

    always_ff @(posedge clk) begin
        if (advance) begin
            rho_i <= filter_i;
            rho_q <= filter_q;
        end
    end

    always_ff @(posedge clk) begin
        if (advance && second_cycle) begin
            r_i <= filter_i;
            r_q <= filter_q;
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

    // Rho sits in the filter register during the first cycle and in rho_i/q
    // during the second.
    logic signed [17:0] p_i;
    logic signed [17:0] p_q;
    logic signed [17:0] y_i;
    logic signed [17:0] y_q;

    assign p_i = operand_second ? rho_i : filter_i;
    assign p_q = operand_second ? rho_q : filter_q;
    assign y_i = 18'($signed(observed[31:16]));
    assign y_q = 18'($signed(observed[15:0]));

    // operand schedule
    logic signed [17:0] left [9];
    logic signed [17:0] right [9];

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

    // Booth multipliers, each leaving its product as two rows modulo 2^48.
    // The row signs are carried as inverted top bits, and the constant that
    // this leaves out rides in the row of digit signs.
    localparam int WIDTH = 48;
    localparam int DIGITS = 9;
    localparam int ROWS = DIGITS + 1;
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

    function automatic logic [ROWS*WIDTH-1:0] booth_rows(input logic [17:0] multiplicand, input logic [17:0] multiplier, input logic negate, input logic round);
        logic [18:0]      bits;
        logic [18:0]      magnitude;
        logic [18:0]      term;
        logic [WIDTH-1:0] signs;
        logic             one;
        logic             two;
        logic             minus;
        bits = {multiplier, 1'b0};
        signs = ROW_CONSTANT;
        signs[15] = round;
        for (int digit = 0; digit < DIGITS; digit++) begin
            one = bits[2 * digit + 1] ^ bits[2 * digit];
            two = (bits[2 * digit + 2] && !bits[2 * digit + 1] && !bits[2 * digit])
               || (!bits[2 * digit + 2] && bits[2 * digit + 1] && bits[2 * digit]);
            minus = bits[2 * digit + 2] ^ negate;
            if (one) begin
                magnitude = {multiplicand[17], multiplicand};
            end else if (two) begin
                magnitude = {multiplicand, 1'b0};
            end else begin
                magnitude = '0;
            end
            term = minus ? ~magnitude : magnitude;
            booth_rows[WIDTH * digit +: WIDTH] = WIDTH'({!term[18], term[17:0]}) << (2 * digit);
            signs[2 * digit] = minus;
        end
        booth_rows[WIDTH * DIGITS +: WIDTH] = signs;
    endfunction

    function automatic logic [WIDTH-1:0] majority(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b, input logic [WIDTH-1:0] c);
        return ((a & b) | (a & c) | (b & c)) << 1;
    endfunction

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

    logic [1:0][WIDTH-1:0] product [9];

    for (genvar index = 0; index < 9; index++) begin : g_multiplier
        logic [ROWS-1:0][WIDTH-1:0] rows;

        assign rows = booth_rows(left[index], right[index], negate[index], round[index]);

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
            end
        end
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
            product_add <= slot_valid && slot_used && !output_mode;
            product_count <= slot_valid && slot_used && !output_mode && !second_cycle;
            product_last <= slot_valid && slot_last && !output_mode && second_cycle;
        end
    end

    // Sums. Each cycle adds a product with one carry-save step and two 24-bit
    // prefix adders. The carry out of the low half reaches the high half one
    // cycle later, so after the last product one more cycle settles the sum.
    localparam int HALF = WIDTH / 2;

    // carries into every bit, and the low half's carry out on top
    function automatic logic [WIDTH:0] carries(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b, input logic carry);
        logic [HALF-1:0] low_generate;
        logic [HALF-1:0] low_propagate;
        logic [HALF-1:0] high_generate;
        logic [HALF-1:0] high_propagate;
        low_generate = a[HALF-1:0] & b[HALF-1:0];
        low_propagate = a[HALF-1:0] ^ b[HALF-1:0];
        high_generate = a[WIDTH-1:HALF] & b[WIDTH-1:HALF];
        high_propagate = a[WIDTH-1:HALF] ^ b[WIDTH-1:HALF];
        high_generate[0] = high_generate[0] | (high_propagate[0] & carry);
        for (int span = 1; span < HALF; span = span * 2) begin
            for (int position = HALF - 1; position >= span; position--) begin
                low_generate[position] = low_generate[position] | (low_propagate[position] & low_generate[position - span]);
                low_propagate[position] = low_propagate[position] & low_propagate[position - span];
                high_generate[position] = high_generate[position] | (high_propagate[position] & high_generate[position - span]);
                high_propagate[position] = high_propagate[position] & high_propagate[position - span];
            end
        end
        return {low_generate[HALF-1], high_generate[HALF-2:0], carry, low_generate[HALF-2:0], 1'b0};
    endfunction

    logic [WIDTH-1:0] total [9];
    logic [8:0]       pending;
    logic             settle;

    always_ff @(posedge clk) begin
        if (!rst_n || (pass_start && !pass_output)) begin
            for (int index = 0; index < 9; index++) begin
                total[index] <= '0;
            end
            pending <= '0;
            used_count <= '0;
        end else if (advance) begin
            for (int index = 0; index < 9; index++) begin
                logic [WIDTH-1:0] sum_row;
                logic [WIDTH-1:0] carry_row;
                logic [WIDTH:0]   carry_in;
                if (product_add) begin
                    sum_row = total[index] ^ product[index][0] ^ product[index][1];
                    carry_row = majority(total[index], product[index][0], product[index][1]);
                end else begin
                    sum_row = total[index];
                    carry_row = '0;
                end
                carry_in = carries(sum_row, carry_row, pending[index]);
                total[index] <= sum_row ^ carry_row ^ carry_in[WIDTH-1:0];
                pending[index] <= carry_in[WIDTH];
            end
            if (product_add && product_count) begin
                used_count <= used_count + 12'd1;
            end
        end
    end

    always_comb begin
        for (int index = 0; index < 9; index++) begin
            sums[index] = total[index];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            settle <= 1'b0;
            fit_done <= 1'b0;
        end else begin
            settle <= advance && product_last;
            fit_done <= settle;
        end
    end

    // model path
    assign model_valid = slot_valid;
    assign model_used = slot_used;
    assign model_last = slot_last;
    assign model_obs = observed;
    assign model_products[0] = {product[2][1][36:0], product[2][0][36:0]};
    assign model_products[1] = {product[3][1][36:0], product[3][0][36:0]};
    assign model_products[2] = {product[4][1][36:0], product[4][0][36:0]};
    assign model_products[3] = {product[5][1][36:0], product[5][0][36:0]};

endmodule
