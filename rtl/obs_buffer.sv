// Observation capture buffer, bank = sample[10:8], read data valid for one cycle
module obs_buffer (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        write_enable,
    input  logic [10:0] write_index,
    input  logic [31:0] write_data,

    input  logic        read_enable,
    input  logic [10:0] read_index,
    output logic [31:0] read_data
);

    logic [10:0] index;
    logic [2:0]  bank;
    logic [7:0]  bank_hit;
    logic [7:0]  bank_hit_q;
    logic [31:0] bank_data [8];
    logic [31:0] pair_data [4];

    // port sharing
    assign index = write_enable ? write_index : read_index;
    assign bank = index[10:8];

    always_comb begin
        for (int number = 0; number < 8; number++) begin
            bank_hit[number] = (write_enable || read_enable) && bank == 3'(number);
        end
    end

    // banks
    sram_256x32 u_bank0 (
        .clk     (clk),
        .ce_in   (bank_hit[0]),
        .we_in   (write_enable),
        .addr_in (index[7:0]),
        .wd_in   (write_data),
        .rd_out  (bank_data[0])
    );

    sram_256x32 u_bank1 (
        .clk     (clk),
        .ce_in   (bank_hit[1]),
        .we_in   (write_enable),
        .addr_in (index[7:0]),
        .wd_in   (write_data),
        .rd_out  (bank_data[1])
    );

    sram_256x32 u_bank2 (
        .clk     (clk),
        .ce_in   (bank_hit[2]),
        .we_in   (write_enable),
        .addr_in (index[7:0]),
        .wd_in   (write_data),
        .rd_out  (bank_data[2])
    );

    sram_256x32 u_bank3 (
        .clk     (clk),
        .ce_in   (bank_hit[3]),
        .we_in   (write_enable),
        .addr_in (index[7:0]),
        .wd_in   (write_data),
        .rd_out  (bank_data[3])
    );

    sram_256x32 u_bank4 (
        .clk     (clk),
        .ce_in   (bank_hit[4]),
        .we_in   (write_enable),
        .addr_in (index[7:0]),
        .wd_in   (write_data),
        .rd_out  (bank_data[4])
    );

    sram_256x32 u_bank5 (
        .clk     (clk),
        .ce_in   (bank_hit[5]),
        .we_in   (write_enable),
        .addr_in (index[7:0]),
        .wd_in   (write_data),
        .rd_out  (bank_data[5])
    );

    sram_256x32 u_bank6 (
        .clk     (clk),
        .ce_in   (bank_hit[6]),
        .we_in   (write_enable),
        .addr_in (index[7:0]),
        .wd_in   (write_data),
        .rd_out  (bank_data[6])
    );

    sram_256x32 u_bank7 (
        .clk     (clk),
        .ce_in   (bank_hit[7]),
        .we_in   (write_enable),
        .addr_in (index[7:0]),
        .wd_in   (write_data),
        .rd_out  (bank_data[7])
    );

    // read select
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bank_hit_q <= '0;
        end else begin
            bank_hit_q <= read_enable ? bank_hit : 8'b0;
        end
    end

    always_comb begin
        for (int pair = 0; pair < 4; pair++) begin
            pair_data[pair] = (bank_data[2 * pair] & {32{bank_hit_q[2 * pair]}})
                            | (bank_data[2 * pair + 1] & {32{bank_hit_q[2 * pair + 1]}});
        end
    end

    assign read_data = pair_data[0] | pair_data[1] | pair_data[2] | pair_data[3];

endmodule
