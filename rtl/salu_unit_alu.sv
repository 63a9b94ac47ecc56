// Dual-condition update logic
module salu_unit_alu
  import salu_pkg::*;
(
  input  instruction_t instruction,
  input  logic [3:0]   saturate,
  input  logic [63:0]  old_word,
  input  logic [31:0]  operand_a,
  input  logic [31:0]  operand_b,
  input  logic [63:0]  immediate,
  output logic [63:0]  new_word,
  output logic [31:0]  result,
  output logic         predicate
);

  logic [5:0][31:0] sources;
  logic [3:0][31:0] operands;
  logic [1:0] conditions;
  operation_t [3:0] operations;
  logic [3:0][31:0] applied;

  // Gather the candidates
  assign sources = {immediate[63:32], immediate[31:0], operand_b, operand_a, old_word[63:32], old_word[31:0]};
  assign operands = {immediate[63:32], immediate[31:0], operand_b, operand_a};
  assign operations = {instruction.high, instruction.low};

  function automatic logic [31:0] pick_source(logic [5:0] select, logic [5:0][31:0] values);
    logic [31:0] picked;
    picked = '0;
    for (int index = 0; index < 6; index++) begin
      picked = picked | ({32{select[index]}} & values[index]);
    end
    return picked;
  endfunction

  function automatic logic [31:0] pick_operand(logic [3:0] select, logic [3:0][31:0] values);
    logic [31:0] picked;
    picked = '0;
    for (int index = 0; index < 4; index++) begin
      picked = picked | ({32{select[index]}} & values[index]);
    end
    return picked;
  endfunction

  // Evaluate both conditions
  for (genvar index = 0; index < 2; index++) begin : g_compare
    compare_t compare;
    logic equal;
    logic less;

    assign compare = instruction.compare[index];

    salu_unit_compare u_compare (
      .left           (pick_source(compare.source_a, sources)),
      .right          (pick_source(compare.source_b, sources)),
      .signed_compare (compare.signed_compare),
      .equal          (equal),
      .less           (less)
    );

    assign conditions[index] = (compare.test_equal & equal)
                             | (compare.test_not_equal & ~equal)
                             | (compare.test_less & less)
                             | (compare.test_greater_equal & ~less);
  end

  // Apply each update
  // One adder serves add, subtract, the min and max compare and the saturation. Its carry out is the
  // compare, the overflow of a saturating add and, inverted, the underflow of a saturating subtract.
  for (genvar index = 0; index < 4; index++) begin : g_operation
    operation_t operation;
    logic clamp;
    logic [31:0] held;
    logic [31:0] operand;
    logic [31:0] flip;
    logic invert;
    logic [31:0] total;
    logic carry;
    logic below;
    logic take_held;
    logic take_operand;
    logic fill_ones;
    logic fill_zeros;

    assign operation = operations[index];
    assign clamp = saturate[index];
    assign held = old_word[32*(index/2) +: 32];
    assign operand = pick_operand(operation.operand, operands);
    assign flip = {operation.signed_compare, 31'b0};
    assign invert = operation.subtract | operation.minimum | operation.maximum;

    salu_unit_adder u_adder (
      .left      (held ^ flip),
      .right     (operand ^ flip ^ {32{invert}}),
      .carry_in  (invert),
      .sum       (total),
      .carry_out (carry)
    );

    assign below = ~carry;
    assign take_held = operation.keep | (operation.minimum & below) | (operation.maximum & ~below);
    assign take_operand = operation.set | (operation.minimum & ~below) | (operation.maximum & below);
    assign fill_ones = clamp & operation.add & carry;
    assign fill_zeros = clamp & operation.subtract & below;
    assign applied[index] = ({32{(operation.add | operation.subtract) & ~fill_zeros}} & total)
                          | {32{fill_ones}}
                          | ({32{take_held}} & held)
                          | ({32{take_operand}} & operand)
                          | ({32{operation.bitwise_and}} & (held & operand))
                          | ({32{operation.bitwise_or}} & (held | operand))
                          | ({32{operation.bitwise_xor}} & (held ^ operand));
  end

  // Update each half
  // In each half the first enabled update applies, and a half with none enabled keeps its value.
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic first;
    logic second;

    assign first = operations[2*half].enable_table[conditions];
    assign second = operations[2*half+1].enable_table[conditions];
    assign new_word[32*half +: 32] = ({32{first}} & applied[2*half])
                                   | ({32{~first & second}} & applied[2*half+1])
                                   | ({32{~first & ~second}} & old_word[32*half +: 32]);
  end

  // Predicate and result
  // The new halves are added to the result after the update edge, so they stay off the same-index loop.
  assign predicate = instruction.predicate_table[conditions];
  assign result = ({32{instruction.result[RESULT_OLD_LOW]}} & old_word[31:0])
                | ({32{instruction.result[RESULT_OLD_HIGH]}} & old_word[63:32])
                | ({32{instruction.result[RESULT_A]}} & operand_a)
                | ({32{instruction.result[RESULT_B]}} & operand_b)
                | ({32{instruction.result[RESULT_IMMEDIATE_LOW]}} & immediate[31:0])
                | ({32{instruction.result[RESULT_IMMEDIATE_HIGH]}} & immediate[63:32]);

endmodule
