// Instruction decoder
module salu_unit_decode
  import salu_pkg::*;
(
  input  logic            control,
  input  logic [1:0]      control_half_write,
  input  condition_word_t slot_condition,
  input  update_word_t    slot_update_low,
  input  update_word_t    slot_update_high,
  output instruction_t    instruction,
  output logic [3:0]      saturate
);

  function automatic logic [5:0] source_decode(logic [2:0] source);
    logic [5:0] selects;
    for (int index = 0; index < 6; index++) begin
      selects[index] = (source == 3'(index));
    end
    return selects;
  endfunction

  function automatic compare_t compare_decode(compare_field_t field);
    compare_t decoded;
    decoded.source_a = source_decode(field.source_a);
    decoded.source_b = source_decode(field.source_b);
    decoded.test_equal = (field.operation == COMPARE_EQUAL);
    decoded.test_not_equal = (field.operation == COMPARE_NOT_EQUAL);
    decoded.test_less = (field.operation == COMPARE_SIGNED_LESS) | (field.operation == COMPARE_UNSIGNED_LESS);
    decoded.test_greater_equal = (field.operation == COMPARE_SIGNED_GREATER_EQUAL) | (field.operation == COMPARE_UNSIGNED_GREATER_EQUAL);
    decoded.signed_compare = (field.operation == COMPARE_SIGNED_LESS) | (field.operation == COMPARE_SIGNED_GREATER_EQUAL);
    return decoded;
  endfunction

  function automatic operation_t operation_decode(update_field_t field);
    operation_t decoded;
    decoded.enable_table = field.enable_table;
    for (int index = 0; index < 4; index++) begin
      decoded.operand[index] = (field.operand_select == 2'(index));
    end
    decoded.signed_compare = (field.operation == UPDATE_SIGNED_MIN) | (field.operation == UPDATE_SIGNED_MAX);
    decoded.add = (field.operation == UPDATE_ADD) | (field.operation == UPDATE_SATURATING_ADD);
    decoded.subtract = (field.operation == UPDATE_SUBTRACT) | (field.operation == UPDATE_SATURATING_SUBTRACT);
    decoded.minimum = (field.operation == UPDATE_SIGNED_MIN) | (field.operation == UPDATE_UNSIGNED_MIN);
    decoded.maximum = (field.operation == UPDATE_SIGNED_MAX) | (field.operation == UPDATE_UNSIGNED_MAX);
    decoded.bitwise_and = (field.operation == UPDATE_AND);
    decoded.bitwise_or = (field.operation == UPDATE_OR);
    decoded.bitwise_xor = (field.operation == UPDATE_XOR);
    decoded.set = (field.operation == UPDATE_SET);
    decoded.keep = (field.operation > UPDATE_SATURATING_SUBTRACT);
    return decoded;
  endfunction

  function automatic logic saturate_decode(update_field_t field);
    return (field.operation == UPDATE_SATURATING_ADD) | (field.operation == UPDATE_SATURATING_SUBTRACT);
  endfunction

  // A control-plane write sets each chosen half from the immediate, which carries the write data.
  function automatic operation_t control_set(logic enable, logic [3:0] operand);
    operation_t decoded;
    decoded = '0;
    decoded.enable_table = {4{enable}};
    decoded.operand = operand;
    decoded.set = 1'b1;
    return decoded;
  endfunction

  // Decode the conditions and result
  always_comb begin
    instruction.compare[0] = compare_decode(slot_condition.compare[0]);
    instruction.compare[1] = compare_decode(slot_condition.compare[1]);
    instruction.predicate_table = slot_condition.predicate_table;
    for (int index = 0; index < 8; index++) begin
      instruction.result[index] = (slot_condition.result_select == 3'(index));
    end

    // Decode the updates or the control-plane write
    // The tests of a control-plane access are cleared, so that its enable tables read entry 0 even where the
    // old word is unknown in simulation.
    if (control) begin
      for (int index = 0; index < 2; index++) begin
        instruction.compare[index].test_equal = 1'b0;
        instruction.compare[index].test_not_equal = 1'b0;
        instruction.compare[index].test_less = 1'b0;
        instruction.compare[index].test_greater_equal = 1'b0;
      end
      instruction.low[0] = control_set(control_half_write[0], 4'b0100);
      instruction.low[1] = '0;
      instruction.high[0] = control_set(control_half_write[1], 4'b1000);
      instruction.high[1] = '0;
      saturate = '0;
    end else begin
      instruction.low[0] = operation_decode(slot_update_low[0]);
      instruction.low[1] = operation_decode(slot_update_low[1]);
      instruction.high[0] = operation_decode(slot_update_high[0]);
      instruction.high[1] = operation_decode(slot_update_high[1]);
      saturate[0] = saturate_decode(slot_update_low[0]);
      saturate[1] = saturate_decode(slot_update_low[1]);
      saturate[2] = saturate_decode(slot_update_high[0]);
      saturate[3] = saturate_decode(slot_update_high[1]);
    end
  end

endmodule
