// Simulation model of the tap table macro

// The kit ships only a black box for this macro. Writes replace the word,
// unlike the kit's other models, which OR new data into the old word. An
// unknown write enable or address with ce_in high spoils the whole array,
// as in those models.
module fakeram7_64x256 (
    output logic [255:0] rd_out,
    input  logic [5:0]   addr_in,
    input  logic         we_in,
    input  logic [255:0] wd_in,
    input  logic         clk,
    input  logic         ce_in
);

    logic [255:0] memory [64];

    always_ff @(posedge clk) begin
        if (ce_in) begin
            if ((^{we_in, addr_in}) === 1'bx) begin
                for (int word = 0; word < 64; word++) begin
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
