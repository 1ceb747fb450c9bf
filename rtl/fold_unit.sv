// Fold unit
//
// A pass issues one observation sample every slot of two cycles. The first
// cycle of a slot reads one new 128-bit transmit word into a window of three
// words, and at the end of the slot the T samples at the pass's alignment are
// taken from it. The 2T Booth multipliers filter them with h in the first
// cycle and g in the second, and four cycles later r and rho leave one cycle
// apart. Every register holds while advance is low, which happens only
// between slots. An output pass stops after the last sample whose taps lie
// inside the buffer, and that sample carries the last tag.
module fold_unit #(
    parameter int TAPS = 4
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               advance,

    input  logic               pass_start,
    input  logic               pass_output,
    input  logic signed [19:0] pass_phase,
    output logic               pass_first_read,
    output logic               output_mode,

    output logic               tap_read,
    output logic [5:0]         tap_phase,
    input  logic [255:0]       tap_data,

    output logic               tx_read,
    output logic [10:0]        tx_word,
    input  logic [127:0]       tx_data,

    output logic               second_cycle,
    output logic               sample_valid,
    output logic               sample_used,
    output logic               sample_last,
    output logic [10:0]        sample_index,
    output logic signed [17:0] filter_i,
    output logic signed [17:0] filter_q
);

    localparam int SLOTS = 2048;
    localparam int READS = SLOTS + 2;
    localparam int LEAD = TAPS / 2 - 1;
    localparam int LAST_TAP = 8192 - TAPS;

    // pass geometry
    logic signed [13:0] delay_samples;
    logic signed [15:0] first_tap;

    assign delay_samples = 14'(pass_phase >>> 6);
    assign first_tap = 16'(delay_samples) - 16'(LEAD);

    // issue control
    logic               active;
    logic               tap_load;
    logic               read_cycle;
    logic               capture_cycle;
    logic [11:0]        slot;
    logic signed [13:0] read_pointer;
    logic [10:0]        sample_count;
    logic signed [15:0] sample_tap;
    logic [1:0]         align;
    logic               select;
    logic               final_sample;

    assign select = active && second_cycle && advance && slot >= 12'd3;

    // With the delay clamped to 4,096 samples the final sample of an output
    // pass is always inside the buffer, so its beat is always sent.
    assign final_sample = sample_count == 11'(SLOTS - 1)
                       || (output_mode && sample_tap > 16'(LAST_TAP - 4));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            tap_load <= 1'b0;
            read_cycle <= 1'b0;
            capture_cycle <= 1'b0;
            second_cycle <= 1'b0;
            pass_first_read <= 1'b0;
            output_mode <= 1'b0;
        end else if (pass_start) begin
            active <= 1'b1;
            tap_load <= 1'b1;
            read_cycle <= 1'b1;
            capture_cycle <= 1'b0;
            second_cycle <= 1'b0;
            pass_first_read <= 1'b1;
            output_mode <= pass_output;
        end else begin
            tap_load <= 1'b0;
            pass_first_read <= 1'b0;
            if (advance) begin
                second_cycle <= !second_cycle;
                if (!second_cycle) begin
                    read_cycle <= 1'b0;
                    capture_cycle <= read_cycle;
                end else begin
                    read_cycle <= active && slot < 12'(READS - 1);
                    capture_cycle <= 1'b0;
                    if (select && final_sample) begin
                        active <= 1'b0;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (pass_start) begin
            slot <= '0;
            read_pointer <= 14'(first_tap >>> 2);
            sample_count <= '0;
            sample_tap <= first_tap;
            align <= first_tap[1:0];
        end else if (advance) begin
            if (read_cycle && !second_cycle) begin
                read_pointer <= read_pointer + 14'sd1;
            end
            if (active && second_cycle) begin
                slot <= slot + 12'd1;
            end
            if (select) begin
                sample_count <= sample_count + 11'd1;
                sample_tap <= sample_tap + 16'sd4;
            end
        end
    end

    // memory reads
    assign tap_read = pass_start;
    assign tap_phase = pass_phase[5:0];
    assign tx_read = read_cycle && advance;
    assign tx_word = read_pointer[10:0];

    // window of three words, oldest sample first
    logic [383:0] window;

    always_ff @(posedge clk) begin
        if (capture_cycle && second_cycle && advance) begin
            window <= {tx_data, window[383:128]};
        end
    end

    // tap alignment
    logic [31:0] taps_x [TAPS];
    logic        tag_valid [3];
    logic        tag_used [3];
    logic        tag_last [3];
    logic [10:0] tag_index [3];

    always_ff @(posedge clk) begin
        if (select) begin
            for (int tap = 0; tap < TAPS; tap++) begin
                taps_x[tap] <= window[32 * (int'(align) + tap) +: 32];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tag_valid[0] <= 1'b0;
            tag_valid[1] <= 1'b0;
            tag_valid[2] <= 1'b0;
        end else if (second_cycle && advance) begin
            tag_valid[0] <= select;
            tag_valid[1] <= tag_valid[0];
            tag_valid[2] <= tag_valid[1];
        end
    end

    always_ff @(posedge clk) begin
        if (second_cycle && advance) begin
            tag_used[0] <= sample_tap >= 16'sd0 && sample_tap <= 16'(LAST_TAP);
            tag_last[0] <= final_sample;
            tag_index[0] <= sample_count;
            tag_used[1] <= tag_used[0];
            tag_last[1] <= tag_last[0];
            tag_index[1] <= tag_index[0];
            tag_used[2] <= tag_used[1];
            tag_last[2] <= tag_last[1];
            tag_index[2] <= tag_index[1];
        end
    end

    assign sample_valid = tag_valid[2];
    assign sample_used = tag_used[2];
    assign sample_last = tag_last[2];
    assign sample_index = tag_index[2];

    // Booth coefficients, h in the first cycle of a slot and g in the second
    localparam int DIGITS = 6;

    // Each digit is three bits: times one, times two, negative.
    function automatic logic [3*DIGITS-1:0] booth_encode(input logic [11:0] coef);
        logic [12:0] bits;
        bits = {coef, 1'b0};
        for (int digit = 0; digit < DIGITS; digit++) begin
            booth_encode[3 * digit] = bits[2 * digit + 1] ^ bits[2 * digit];
            booth_encode[3 * digit + 1] = (bits[2 * digit + 2] && !bits[2 * digit + 1] && !bits[2 * digit])
                                       || (!bits[2 * digit + 2] && bits[2 * digit + 1] && bits[2 * digit]);
            booth_encode[3 * digit + 2] = bits[2 * digit + 2];
        end
    endfunction

    logic [3*DIGITS-1:0] coef_now [TAPS];
    logic [3*DIGITS-1:0] coef_next [TAPS];

    // The load lands at the end of a first cycle, so g goes in front.
    always_ff @(posedge clk) begin
        if (tap_load) begin
            for (int tap = 0; tap < TAPS; tap++) begin
                coef_now[tap] <= booth_encode(tap_data[128 + 12 * tap +: 12]);
                coef_next[tap] <= booth_encode(tap_data[12 * tap +: 12]);
            end
        end else if (advance) begin
            for (int tap = 0; tap < TAPS; tap++) begin
                coef_now[tap] <= coef_next[tap];
                coef_next[tap] <= coef_now[tap];
            end
        end
    end

    // Carry-save arithmetic modulo 2^31, which holds any filter sum. Each
    // Booth row carries its sign as an inverted top bit, and the constant
    // that this leaves out is added once for all taps in the tap tree.
    localparam int WIDTH = 31;
    localparam int PART_ROWS = DIGITS + 1;
    localparam int TREE_ROWS = 2 * TAPS + 1;
    localparam logic [WIDTH-1:0] ROW_CONSTANT = WIDTH'(-(65536 * 1365 * TAPS) + 1024);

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

    localparam int PART_LEVELS = tree_levels(PART_ROWS);
    localparam int TREE_LEVELS = tree_levels(TREE_ROWS);

    function automatic logic [PART_ROWS*WIDTH-1:0] booth_rows(input logic [15:0] sample, input logic [3*DIGITS-1:0] coef);
        logic [16:0]      magnitude;
        logic [16:0]      term;
        logic [WIDTH-1:0] signs;
        signs = '0;
        for (int digit = 0; digit < DIGITS; digit++) begin
            if (coef[3 * digit]) begin
                magnitude = {sample[15], sample};
            end else if (coef[3 * digit + 1]) begin
                magnitude = {sample, 1'b0};
            end else begin
                magnitude = '0;
            end
            term = coef[3 * digit + 2] ? ~magnitude : magnitude;
            booth_rows[WIDTH * digit +: WIDTH] = WIDTH'({!term[16], term[15:0]}) << (2 * digit);
            signs[2 * digit] = coef[3 * digit + 2];
        end
        booth_rows[WIDTH * DIGITS +: WIDTH] = signs;
    endfunction

    function automatic logic [WIDTH-1:0] majority(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b, input logic [WIDTH-1:0] c);
        return ((a & b) | (a & c) | (b & c)) << 1;
    endfunction

    // products per tap, reduced to two rows
    logic [1:0][WIDTH-1:0] part_sum [2][TAPS];

    for (genvar part = 0; part < 2; part++) begin : g_part
        for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
            logic [PART_ROWS-1:0][WIDTH-1:0] rows;

            assign rows = booth_rows(taps_x[tap][16 * (1 - part) +: 16], coef_now[tap]);

            for (genvar level = 0; level < PART_LEVELS; level++) begin : g_level
                localparam int COUNT = rows_left(PART_ROWS, level);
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
                    part_sum[part][tap] <= g_level[PART_LEVELS - 1].next[1:0];
                end
            end
        end
    end

    // tap tree with the sign and rounding constant
    logic [1:0][WIDTH-1:0] tree_sum [2];

    for (genvar part = 0; part < 2; part++) begin : g_tree
        logic [TREE_ROWS-1:0][WIDTH-1:0] rows;

        for (genvar tap = 0; tap < TAPS; tap++) begin : g_input
            assign rows[2 * tap] = part_sum[part][tap][0];
            assign rows[2 * tap + 1] = part_sum[part][tap][1];
        end
        assign rows[TREE_ROWS - 1] = ROW_CONSTANT;

        for (genvar level = 0; level < TREE_LEVELS; level++) begin : g_level
            localparam int COUNT = rows_left(TREE_ROWS, level);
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
                tree_sum[part] <= g_level[TREE_LEVELS - 1].next[1:0];
            end
        end
    end

    // final add, keeping bits 30:11
    function automatic logic [WIDTH-12:0] scaled_sum(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b);
        logic [WIDTH-1:0] half_sum;
        logic [WIDTH-1:0] generate_bits;
        logic [WIDTH-1:0] propagate_bits;
        half_sum = a ^ b;
        generate_bits = a & b;
        propagate_bits = half_sum;
        for (int span = 1; span < WIDTH; span = span * 2) begin
            for (int position = WIDTH - 1; position >= span; position--) begin
                generate_bits[position] = generate_bits[position] | (propagate_bits[position] & generate_bits[position - span]);
                propagate_bits[position] = propagate_bits[position] & propagate_bits[position - span];
            end
        end
        return half_sum[WIDTH-1:11] ^ generate_bits[WIDTH-2:10];
    endfunction

    logic [WIDTH-12:0] filter_scaled [2];

    always_ff @(posedge clk) begin
        if (advance) begin
            filter_scaled[0] <= scaled_sum(tree_sum[0][0], tree_sum[0][1]);
            filter_scaled[1] <= scaled_sum(tree_sum[1][0], tree_sum[1][1]);
        end
    end

    // The sum is in range when bits 30:28 all equal its sign.
    function automatic logic [17:0] saturate(input logic [19:0] scaled);
        if (scaled[19:17] == 3'b000 || scaled[19:17] == 3'b111) begin
            return scaled[17:0];
        end else begin
            return {scaled[19], {17{!scaled[19]}}};
        end
    endfunction

    always_ff @(posedge clk) begin
        if (advance) begin
            filter_i <= saturate(filter_scaled[0]);
            filter_q <= saturate(filter_scaled[1]);
        end
    end

endmodule
