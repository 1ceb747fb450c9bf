// Stream output
//
// The four model products of a sample are combined into m = g * r, rounded,
// saturated and paired with the observed sample, one beat for each slot whose
// taps lie inside the buffer. Beats enter a two-entry buffer whose head drives
// the port. When both entries will be full at the end of a slot, hold is
// raised so that the whole pass pipeline stops on a slot boundary, which keeps
// every beat with tready low for any time.
module stream_output (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              advance,
    input  logic              second_cycle,
    input  logic              output_mode,

    input  logic              model_valid,
    input  logic              model_used,
    input  logic              model_last,
    input  logic [31:0]       model_obs,
    input  logic [3:0][1:0][36:0] model_products,

    output logic              hold,
    output logic              output_done,

    output logic [63:0]       m_axis_tdata,
    output logic              m_axis_tvalid,
    output logic              m_axis_tlast,
    input  logic              m_axis_tready
);

    // Model sample. Each product arrives as two rows modulo 2^37, with gQ*rQ
    // negated and the rounding constant for bit 16 already added. The first
    // stage leaves the rows above bit 16 and the carry into it, and the second
    // adds them.
    function automatic logic [42:0] model_rows(input logic [1:0][36:0] first, input logic [1:0][36:0] second);
        logic [36:0] sum_a;
        logic [36:0] carry_a;
        logic [36:0] sum_b;
        logic [36:0] carry_b;
        logic [15:0] generate_bits;
        logic [15:0] propagate_bits;
        sum_a = first[0] ^ first[1] ^ second[0];
        carry_a = ((first[0] & first[1]) | (first[0] & second[0]) | (first[1] & second[0])) << 1;
        sum_b = sum_a ^ carry_a ^ second[1];
        carry_b = ((sum_a & carry_a) | (sum_a & second[1]) | (carry_a & second[1])) << 1;
        generate_bits = sum_b[15:0] & carry_b[15:0];
        propagate_bits = sum_b[15:0] ^ carry_b[15:0];
        for (int span = 1; span < 16; span = span * 2) begin
            for (int position = 15; position >= span; position--) begin
                generate_bits[position] = generate_bits[position] | (propagate_bits[position] & generate_bits[position - span]);
                propagate_bits[position] = propagate_bits[position] & propagate_bits[position - span];
            end
        end
        return {generate_bits[15], carry_b[36:16], sum_b[36:16]};
    endfunction

    function automatic logic [20:0] upper_sum(input logic [42:0] rows);
        logic [20:0] generate_bits;
        logic [20:0] propagate_bits;
        generate_bits = rows[20:0] & rows[41:21];
        propagate_bits = rows[20:0] ^ rows[41:21];
        generate_bits[0] = generate_bits[0] | (propagate_bits[0] & rows[42]);
        for (int span = 1; span < 21; span = span * 2) begin
            for (int position = 20; position >= span; position--) begin
                generate_bits[position] = generate_bits[position] | (propagate_bits[position] & generate_bits[position - span]);
                propagate_bits[position] = propagate_bits[position] & propagate_bits[position - span];
            end
        end
        return (rows[20:0] ^ rows[41:21]) ^ {generate_bits[19:0], rows[42]};
    endfunction

    logic [42:0] rows_i;
    logic [42:0] rows_q;
    logic [20:0] stage_i;
    logic [20:0] stage_q;

    always_ff @(posedge clk) begin
        if (advance && !second_cycle) begin
            rows_i <= model_rows(model_products[0], model_products[3]);
            rows_q <= model_rows(model_products[2], model_products[1]);
        end
        if (advance && second_cycle) begin
            stage_i <= upper_sum(rows_i);
            stage_q <= upper_sum(rows_q);
        end
    end

    // sample tags and the observed sample, one slot per stage
    logic [1:0]  stage_valid;
    logic [1:0]  stage_last;
    logic [31:0] stage_obs [2];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= 2'b00;
        end else if (advance && second_cycle) begin
            stage_valid <= {stage_valid[0], model_valid && model_used && output_mode};
        end
    end

    always_ff @(posedge clk) begin
        if (advance && second_cycle) begin
            stage_last <= {stage_last[0], model_last};
            stage_obs[0] <= model_obs;
            stage_obs[1] <= stage_obs[0];
        end
    end

    // beat
    function automatic logic [15:0] saturate(input logic [20:0] value);
        if (value[20:15] == 6'b000000 || value[20:15] == 6'b111111) begin
            return value[15:0];
        end else begin
            return {value[20], {15{!value[20]}}};
        end
    endfunction

    logic        push;
    logic [63:0] beat;

    assign push = advance && !second_cycle && stage_valid[1];
    assign beat[63:48] = saturate(stage_i);
    assign beat[47:32] = saturate(stage_q);
    assign beat[31:0] = stage_obs[1];

    // two-entry buffer
    logic        spare_valid;
    logic        spare_last;
    logic [63:0] spare_data;
    logic        move;
    logic        head_valid_next;
    logic        spare_valid_next;

    assign move = m_axis_tready || !m_axis_tvalid;

    always_comb begin
        if (move) begin
            head_valid_next = spare_valid || push;
            spare_valid_next = spare_valid && push;
        end else begin
            head_valid_next = 1'b1;
            spare_valid_next = spare_valid || push;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            m_axis_tvalid <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            m_axis_tvalid <= head_valid_next;
            spare_valid <= spare_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        if (push) begin
            spare_data <= beat;
            spare_last <= stage_last[1];
        end
        if (move) begin
            m_axis_tdata <= spare_valid ? spare_data : beat;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            m_axis_tlast <= 1'b0;
        end else if (move) begin
            m_axis_tlast <= head_valid_next && (spare_valid ? spare_last : stage_last[1]);
        end
    end

    // Hold is decided at the end of a slot, or in any cycle while held,
    // because the next push can only come at the end of a first cycle.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hold <= 1'b0;
        end else if (hold || second_cycle) begin
            hold <= head_valid_next && spare_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            output_done <= 1'b0;
        end else begin
            output_done <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
        end
    end

endmodule
