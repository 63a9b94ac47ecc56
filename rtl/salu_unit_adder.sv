// Sklansky adder
module salu_unit_adder (
  input  logic [31:0] left,
  input  logic [31:0] right,
  input  logic        carry_in,
  output logic [31:0] sum,
  output logic        carry_out
);

  logic [31:0] propagate;
  logic [5:0][31:0] group_generate;
  logic [5:0][31:0] group_propagate;

  // Form the bit signals
  // The carry in is taken into bit 0's generate, so the tree needs no extra column.
  assign propagate = left ^ right;
  assign group_generate[0] = (left & right) | {31'b0, propagate[0] & carry_in};
  assign group_propagate[0] = propagate;

  // Combine the groups
  // At level k every bit in the upper half of a block of 2^k bits takes the group that ends just below
  // that half.
  for (genvar level = 1; level < 6; level++) begin : g_level
    for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_bit
      localparam int Half = 1 << (level - 1);
      localparam int Below = ((bit_index / Half) * Half) - 1;
      if ((bit_index / Half) % 2 == 1) begin : g_merge
        assign group_generate[level][bit_index] = group_generate[level-1][bit_index]
                                                | (group_propagate[level-1][bit_index] & group_generate[level-1][Below]);
        assign group_propagate[level][bit_index] = group_propagate[level-1][bit_index] & group_propagate[level-1][Below];
      end else begin : g_pass
        assign group_generate[level][bit_index] = group_generate[level-1][bit_index];
        assign group_propagate[level][bit_index] = group_propagate[level-1][bit_index];
      end
    end
  end

  // Add the carries
  assign sum = propagate ^ {group_generate[5][30:0], carry_in};
  assign carry_out = group_generate[5][31];

endmodule
