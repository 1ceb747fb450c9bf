// Tap table, one 256-bit word per phase
module tap_table (
    input  logic         clk,

    input  logic         write_enable,
    input  logic [5:0]   write_phase,
    input  logic [255:0] write_data,

    input  logic         read_enable,
    input  logic [5:0]   read_phase,
    output logic [255:0] read_data
);

    sram_64x256 u_table (
        .clk     (clk),
        .ce_in   (write_enable || read_enable),
        .we_in   (write_enable),
        .addr_in (write_enable ? write_phase : read_phase),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
