// Instruction store
module salu_unit_store
  import salu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 write_enable,
  input  logic [SLOT_BITS-1:0] write_slot,
  input  logic [1:0]           write_word,
  input  logic [31:0]          write_data,
  input  logic [SLOT_BITS-1:0] read_slot,
  input  logic [1:0]           read_word,
  output condition_word_t      slot_condition,
  output update_word_t         slot_update_low,
  output update_word_t         slot_update_high,
  output logic [31:0]          read_data
);

  condition_word_t written_condition;
  update_word_t written_update;
  condition_word_t conditions [SLOT_COUNT];
  update_word_t updates_low [SLOT_COUNT];
  update_word_t updates_high [SLOT_COUNT];

  // Drop reserved bits
  assign written_condition = {write_data[27:24], write_data[20:0]};
  assign written_update[0] = {write_data[11:8], write_data[5:0]};
  assign written_update[1] = {write_data[27:24], write_data[21:16]};

  for (genvar slot = 0; slot < SLOT_COUNT; slot++) begin : g_slot
    logic slot_write;
    logic [2:0] gate_enable;
    logic [2:0] gated_clock;
    condition_word_t condition;
    update_word_t update_low;
    update_word_t update_high;

    // Open the gates for a write or a reset
    assign slot_write = write_enable & (write_slot == SLOT_BITS'(slot));
    assign gate_enable[0] = ~rst_n | (slot_write & (write_word == WORD_CONDITION));
    assign gate_enable[1] = ~rst_n | (slot_write & (write_word == WORD_UPDATE_LOW));
    assign gate_enable[2] = ~rst_n | (slot_write & (write_word == WORD_UPDATE_HIGH));

    for (genvar word = 0; word < 3; word++) begin : g_word
      salu_clock_gate u_gate (
        .clock       (clk),
        .enable      (gate_enable[word]),
        .test_enable (test_enable),
        .gated_clock (gated_clock[word])
      );
    end

    // Store the three words
    always_ff @(posedge gated_clock[0]) begin
      if (!rst_n) begin
        condition <= '0;
      end else begin
        condition <= written_condition;
      end
    end

    always_ff @(posedge gated_clock[1]) begin
      if (!rst_n) begin
        update_low <= '0;
      end else begin
        update_low <= written_update;
      end
    end

    always_ff @(posedge gated_clock[2]) begin
      if (!rst_n) begin
        update_high <= '0;
      end else begin
        update_high <= written_update;
      end
    end

    assign conditions[slot] = condition;
    assign updates_low[slot] = update_low;
    assign updates_high[slot] = update_high;
  end

  // Select the slot
  always_comb begin
    slot_condition = '0;
    slot_update_low = '0;
    slot_update_high = '0;
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      if (read_slot == SLOT_BITS'(slot)) begin
        slot_condition = conditions[slot];
        slot_update_low = updates_low[slot];
        slot_update_high = updates_high[slot];
      end
    end
  end

  // Rebuild the word for a control-plane read
  function automatic logic [15:0] update_image(update_field_t field);
    return {4'b0, field.enable_table, 2'b0, field.operand_select, field.operation};
  endfunction

  logic [31:0] condition_image;
  logic [31:0] update_low_image;
  logic [31:0] update_high_image;

  assign condition_image = {4'b0, slot_condition.predicate_table, 3'b0, slot_condition.result_select, slot_condition.compare};
  assign update_low_image = {update_image(slot_update_low[1]), update_image(slot_update_low[0])};
  assign update_high_image = {update_image(slot_update_high[1]), update_image(slot_update_high[0])};

  always_comb begin
    case (read_word)
      WORD_CONDITION: read_data = condition_image;
      WORD_UPDATE_LOW: read_data = update_low_image;
      WORD_UPDATE_HIGH: read_data = update_high_image;
      default: read_data = '0;
    endcase
  end

endmodule
