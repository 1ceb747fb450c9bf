// Sklansky prefix adder for the solver's wide adds and compares.
// Yosys maps a plain + to a ripple chain, and ABC folds an unmarked prefix
// tree back into one, which is far too slow at 64 bits. Every wide add in the
// solver comes here, and the merged nodes are kept so the tree survives.
// Use solver_increment where one operand is zero, because kept nodes that
// turn out constant each cost a tie cell.
module solver_adder #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = $clog2(WIDTH + 1);

  logic [WIDTH:0] propagate;
  logic [WIDTH:0] generate_bit;

  // Position 0 carries carry_in, bit i of the operands sits at position i + 1
  assign propagate = {a ^ b, 1'b0};
  assign generate_bit = {a & b, carry_in};

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    logic [WIDTH:0] group_propagate;
    logic [WIDTH:0] group_generate;
    logic [WIDTH:0] previous_propagate;
    logic [WIDTH:0] previous_generate;

    if (level == 0) begin : g_first
      assign previous_propagate = propagate;
      assign previous_generate = generate_bit;
    end else begin : g_chain
      assign previous_propagate = g_level[level-1].group_propagate;
      assign previous_generate = g_level[level-1].group_generate;
    end

    for (genvar position = 0; position <= WIDTH; position++) begin : g_position
      localparam int SOURCE = ((position >> level) << level) - 1;

      if (((position >> level) & 1) == 1) begin : g_merge
        (* keep *) logic merged_generate;

        assign merged_generate = previous_generate[position]
            | (previous_propagate[position] & previous_generate[SOURCE]);
        assign group_generate[position] = merged_generate;

        // A group that reaches down to carry_in has no propagate, and the
        // last level's propagate is never read
        if (level < LEVELS - 1 && (position >> level) != 1) begin : g_propagate
          (* keep *) logic merged_propagate;

          assign merged_propagate = previous_propagate[position] & previous_propagate[SOURCE];
          assign group_propagate[position] = merged_propagate;
        end else begin : g_unused
          assign group_propagate[position] = 1'b0;
        end
      end else begin : g_keep
        assign group_generate[position] = previous_generate[position];
        assign group_propagate[position] = previous_propagate[position];
      end
    end
  end

  assign sum = propagate[WIDTH:1] ^ g_level[LEVELS-1].group_generate[WIDTH-1:0];
  assign carry_out = g_level[LEVELS-1].group_generate[WIDTH];

endmodule
