// Simulation model of the observation bank macro

// Writes replace the word, unlike the kit's model, which ORs new data into
// the old word. An unknown write enable or address with ce_in high spoils
// the whole array, as in the kit's model.
module fakeram7_256x32 (
    output logic [31:0]  rd_out,
    input  logic [7:0]   addr_in,
    input  logic         we_in,
    input  logic [31:0]  wd_in,
    input  logic         clk,
    input  logic         ce_in
);

    logic [31:0] memory [256];

    always_ff @(posedge clk) begin
        if (ce_in) begin
            if ((^{we_in, addr_in}) === 1'bx) begin
                for (int word = 0; word < 256; word++) begin
                    memory[word] <= 'x;
                end
            end else if (we_in) begin
                memory[addr_in] <= wd_in;
            end
            rd_out <= memory[addr_in];
        end else begin
            rd_out <= 'x;
        end
    end

endmodule
