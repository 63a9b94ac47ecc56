// Tree comparator
module salu_unit_compare (
  input  logic [31:0] left,
  input  logic [31:0] right,
  input  logic        signed_compare,
  output logic        equal,
  output logic        less
);

  // Each level of the tree follows the one below it in these vectors: 32 bits, then 16, 8, 4, 2 and 1.
  logic [62:0] group_equal;
  logic [62:0] group_less;

  // Compare each bit
  // A signed compare reverses the sign bit's order, as inverting both sign bits would.
  assign group_equal[31:0] = ~(left ^ right);
  assign group_less[30:0] = ~left[30:0] & right[30:0];
  assign group_less[31] = signed_compare ? (left[31] & ~right[31]) : (~left[31] & right[31]);

  // Merge pairs of groups, the upper one deciding unless it is equal
  for (genvar level = 1; level < 6; level++) begin : g_level
    localparam int Base = 64 - (64 >> level);
    localparam int Lower = 64 - (128 >> level);
    for (genvar pair = 0; pair < (32 >> level); pair++) begin : g_pair
      assign group_equal[Base+pair] = group_equal[Lower+2*pair+1] & group_equal[Lower+2*pair];
      assign group_less[Base+pair] = group_less[Lower+2*pair+1] | (group_equal[Lower+2*pair+1] & group_less[Lower+2*pair]);
    end
  end

  assign equal = group_equal[62];
  assign less = group_less[62];

endmodule
