// Read stage
module salu_unit_read
  import salu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_packet,
  input  logic             port_control,
  input  logic             port_write,
  input  logic             port_space,
  input  logic [1:0]       port_half_enable,
  input  logic [8:0]       port_index,
  input  logic [31:0]      port_a,
  input  logic [31:0]      port_b,
  input  logic [63:0]      port_immediate,
  input  condition_word_t  slot_condition,
  input  update_word_t     slot_update_low,
  input  update_word_t     slot_update_high,
  input  logic [31:0]      store_data,
  input  logic [3:0][63:0] array_data,
  input  logic             update_write,
  input  logic [8:0]       update_index,
  input  logic             writeback_write,
  input  logic [8:0]       writeback_index,
  input  logic [63:0]      writeback_word,
  output logic             read_packet,
  output logic             read_control,
  output logic             read_write,
  output logic [8:0]       read_index,
  output logic [63:0]      read_word,
  output logic             read_from_update,
  output logic             read_from_writeback,
  output logic             read_from_read,
  output logic [31:0]      read_a,
  output logic [31:0]      read_b,
  output logic [63:0]      read_immediate,
  output instruction_t     read_instruction,
  output logic [3:0]       read_saturate
);

  logic port_array;
  logic port_store;
  logic port_array_write;
  logic hit_read;
  logic hit_update;
  logic hit_writeback;
  logic take_bypass;
  logic [63:0] bypass_word;
  logic [63:0] entering_word;
  instruction_t instruction;
  logic [3:0] saturate;

  // Classify the access
  assign port_array = port_packet | (port_control & ~port_space);
  assign port_store = port_control & port_space;
  assign port_array_write = port_packet | (port_control & ~port_space & port_write);

  // Compare with the older accesses
  assign hit_read = read_write & (read_index == port_index);
  assign hit_update = update_write & (update_index == port_index);
  assign hit_writeback = writeback_write & (writeback_index == port_index);

  // Pick the entering word
  // The access three older writes the array on the edge that reads this word, and the macro then reads an
  // undefined word, so the write-back register stands in for it. An instruction store read comes the same way.
  assign take_bypass = (port_array & hit_writeback) | port_store;
  assign bypass_word = port_store ? {32'b0, store_data} : writeback_word;

  always_comb begin
    entering_word = {64{take_bypass}} & bypass_word;
    for (int bank = 0; bank < 4; bank++) begin
      entering_word = entering_word | ({64{~take_bypass & (port_index[1:0] == 2'(bank))}} & array_data[bank]);
    end
  end

  // Decode the instruction
  salu_unit_decode u_decode (
    .control            (port_control),
    .control_half_write ({2{port_write}} & port_half_enable),
    .slot_condition     (slot_condition),
    .slot_update_low    (slot_update_low),
    .slot_update_high   (slot_update_high),
    .instruction        (instruction),
    .saturate           (saturate)
  );

  // Register the valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_packet <= 1'b0;
      read_control <= 1'b0;
      read_write <= 1'b0;
    end else begin
      read_packet <= port_packet;
      read_control <= port_control;
      read_write <= port_array_write;
    end
  end

  // Register the word, forward selects and instruction
  // The one-hot forward selects give the update stage a single gate from its own word back to the old word.
  always_ff @(posedge clk) begin
    read_index <= port_index;
    read_word <= entering_word;
    read_from_update <= port_array & hit_read;
    read_from_writeback <= port_array & ~hit_read & hit_update;
    read_from_read <= ~(port_array & (hit_read | hit_update));
    read_a <= port_a;
    read_b <= port_b;
    read_immediate <= port_immediate;
    read_instruction <= instruction;
    read_saturate <= saturate;
  end

endmodule
