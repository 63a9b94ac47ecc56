// Update and write-back stages
module salu_unit_update
  import salu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         read_packet,
  input  logic         read_control,
  input  logic         read_write,
  input  logic [8:0]   read_index,
  input  logic [63:0]  read_word,
  input  logic         read_from_update,
  input  logic         read_from_writeback,
  input  logic         read_from_read,
  input  logic [31:0]  read_a,
  input  logic [31:0]  read_b,
  input  logic [63:0]  read_immediate,
  input  instruction_t read_instruction,
  input  logic [3:0]   read_saturate,
  output logic         update_control,
  output logic         update_write,
  output logic [8:0]   update_index,
  output logic [63:0]  update_word,
  output logic [63:0]  array_word,
  output logic         writeback_write,
  output logic [8:0]   writeback_index,
  output logic [63:0]  writeback_word,
  output logic         res_valid,
  output logic [31:0]  res_data,
  output logic         res_pred
);

  logic [63:0] old_word;
  logic [63:0] new_word;
  logic [31:0] result;
  logic predicate;
  logic update_packet;
  logic [31:0] update_result;
  logic update_take_low;
  logic update_take_high;
  logic update_predicate;
  logic result_active;
  logic [31:0] result_word;

  // Forward the newest copy of the word
  assign old_word = ({64{read_from_update}} & update_word)
                  | ({64{read_from_writeback}} & writeback_word)
                  | ({64{read_from_read}} & read_word);

  // Compute the new word
  salu_unit_alu u_alu (
    .instruction (read_instruction),
    .saturate    (read_saturate),
    .old_word    (old_word),
    .operand_a   (read_a),
    .operand_b   (read_b),
    .immediate   (read_immediate),
    .new_word    (new_word),
    .result      (result),
    .predicate   (predicate)
  );

  // Register the update stage
  // array_word is a copy of update_word that serves every reader outside the same-index loop (the
  // array's write data, cp_rdata, the write-back word and the result), so update_word drives only the
  // forward mux.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_packet <= 1'b0;
      update_control <= 1'b0;
      update_write <= 1'b0;
    end else begin
      update_packet <= read_packet;
      update_control <= read_control;
      update_write <= read_write;
    end
  end

  always_ff @(posedge clk) begin
    update_index <= read_index;
    update_word <= new_word;
    array_word <= new_word;
    update_result <= result;
    update_take_low <= read_instruction.result[RESULT_NEW_LOW];
    update_take_high <= read_instruction.result[RESULT_NEW_HIGH];
    update_predicate <= predicate;
  end

  // Finish the result
  // The result is forced to zero with its valid, also on the first edge of a reset.
  assign result_active = rst_n & update_packet;
  assign result_word = ({32{update_take_low}} & array_word[31:0])
                     | ({32{update_take_high}} & array_word[63:32])
                     | update_result;

  // Register the write-back stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_write <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      writeback_write <= update_write;
      res_valid <= update_packet;
    end
  end

  always_ff @(posedge clk) begin
    writeback_index <= update_index;
    writeback_word <= array_word;
    res_data <= {32{result_active}} & result_word;
    res_pred <= result_active & update_predicate;
  end

endmodule
