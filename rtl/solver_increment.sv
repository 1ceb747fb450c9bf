// Prefix incrementer, value + 1, for negation as ~x + 1.
// The carry into bit i is the AND of all bits below it. The tree nodes are
// kept for the same reason as in solver_adder.
module solver_increment #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    logic [WIDTH-1:0] group_all;
    logic [WIDTH-1:0] previous_all;

    if (level == 0) begin : g_first
      assign previous_all = value;
    end else begin : g_chain
      assign previous_all = g_level[level-1].group_all;
    end

    for (genvar position = 0; position < WIDTH; position++) begin : g_position
      localparam int SOURCE = ((position >> level) << level) - 1;

      if (((position >> level) & 1) == 1) begin : g_merge
        (* keep *) logic merged_all;

        assign merged_all = previous_all[position] & previous_all[SOURCE];
        assign group_all[position] = merged_all;
      end else begin : g_keep
        assign group_all[position] = previous_all[position];
      end
    end
  end

  // Bit i flips when every bit below it is 1
  logic [WIDTH-1:0] carry;

  if (WIDTH > 1) begin : g_carry
    assign carry = {g_level[LEVELS-1].group_all[WIDTH-2:0], 1'b1};
  end else begin : g_single
    assign carry = 1'b1;
  end
  assign sum = value ^ carry;

endmodule
