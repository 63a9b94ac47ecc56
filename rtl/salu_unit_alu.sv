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

  // Gather the candidates
  assign sources = {immediate[63:32], immediate[31:0], operand_b, operand_a, old_word[63:32], old_word[31:0]};
  assign operands = {immediate[63:32], immediate[31:0], operand_b, operand_a};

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

  // Evaluate one condition
  // Inverting both sign bits turns a signed compare into an unsigned one.
  function automatic logic evaluate(compare_t compare, logic [5:0][31:0] values);
    logic [31:0] left;
    logic [31:0] right;
    logic [31:0] flip;
    logic equal;
    logic less;
    left = pick_source(compare.source_a, values);
    right = pick_source(compare.source_b, values);
    flip = {compare.signed_compare, 31'b0};
    equal = (left == right);
    less = ((left ^ flip) < (right ^ flip));
    return (compare.test_equal & equal) | (compare.test_not_equal & ~equal) | (compare.test_less & less) | (compare.test_greater_equal & ~less);
  endfunction

  // Apply one update
  // One adder serves add, subtract, the min and max compare and the saturation. Its carry out is the
  // compare, the overflow of a saturating add and, inverted, the underflow of a saturating subtract.
  function automatic logic [31:0] apply(operation_t operation, logic clamp, logic [31:0] held, logic [3:0][31:0] values);
    logic [31:0] operand;
    logic [31:0] flip;
    logic invert;
    logic [32:0] total;
    logic below;
    logic take_held;
    logic take_operand;
    logic fill_ones;
    logic fill_zeros;
    operand = pick_operand(operation.operand, values);
    flip = {operation.signed_compare, 31'b0};
    invert = operation.subtract | operation.minimum | operation.maximum;
    total = {1'b0, held ^ flip} + {1'b0, operand ^ flip ^ {32{invert}}} + {32'b0, invert};
    below = ~total[32];
    take_held = operation.keep | (operation.minimum & below) | (operation.maximum & ~below);
    take_operand = operation.set | (operation.minimum & ~below) | (operation.maximum & below);
    fill_ones = clamp & operation.add & total[32];
    fill_zeros = clamp & operation.subtract & below;
    return ({32{(operation.add | operation.subtract) & ~fill_zeros}} & total[31:0])
         | {32{fill_ones}}
         | ({32{take_held}} & held)
         | ({32{take_operand}} & operand)
         | ({32{operation.bitwise_and}} & (held & operand))
         | ({32{operation.bitwise_or}} & (held | operand))
         | ({32{operation.bitwise_xor}} & (held ^ operand));
  endfunction

  // Update one half
  function automatic logic [31:0] update_half(operation_t [1:0] operations, logic [1:0] clamps, logic [1:0] condition_bits, logic [31:0] held, logic [3:0][31:0] values);
    logic first;
    logic second;
    first = operations[0].enable_table[condition_bits];
    second = operations[1].enable_table[condition_bits];
    return ({32{first}} & apply(operations[0], clamps[0], held, values))
         | ({32{~first & second}} & apply(operations[1], clamps[1], held, values))
         | ({32{~first & ~second}} & held);
  endfunction

  // Compare
  assign conditions[0] = evaluate(instruction.compare[0], sources);
  assign conditions[1] = evaluate(instruction.compare[1], sources);

  // Update both halves
  assign new_word[31:0] = update_half(instruction.low, saturate[1:0], conditions, old_word[31:0], operands);
  assign new_word[63:32] = update_half(instruction.high, saturate[3:2], conditions, old_word[63:32], operands);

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
