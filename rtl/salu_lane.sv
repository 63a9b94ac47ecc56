// Per-unit crossbar, hash and stage registers
module salu_lane
  import salu_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic         header_valid,
  input  logic         unit_enable,
  input  logic [511:0] header_data,
  input  logic [3:0]   header_slot,
  output logic         packet_use,
  input  logic         inject,
  input  logic         config_clear,
  input  logic [31:0]  config_data,
  input  logic         table_write,
  input  logic         table_read,
  input  logic         seed_write,
  input  logic [3:0]   config_slot,
  input  logic [1:0]   config_register,
  output logic [31:0]  table_data,
  output logic [8:0]   seed,
  input  logic         access_write,
  input  logic         access_space,
  input  logic [8:0]   access_address,
  input  logic [1:0]   access_half_enable,
  input  logic [31:0]  access_data,
  output logic         pkt_valid,
  output logic [3:0]   pkt_slot,
  output logic [8:0]   pkt_index,
  output logic [31:0]  pkt_opa,
  output logic [31:0]  pkt_opb,
  output logic         cp_valid,
  output logic         cp_write,
  output logic         cp_space,
  output logic [8:0]   cp_addr,
  output logic [1:0]   cp_half_enable,
  output logic [63:0]  cp_wdata
);

  logic [3:0]  select_a [SLOT_COUNT];
  logic [3:0]  select_b [SLOT_COUNT];
  logic        slot_enable [SLOT_COUNT];
  logic [31:0] mask_a [SLOT_COUNT];
  logic [31:0] mask_b [SLOT_COUNT];
  logic [31:0] slot_data;

  salu_slot_table u_table (
    .clk             (clk),
    .test_mode       (test_mode),
    .clear           (config_clear),
    .write_data      (config_data),
    .write_table     (table_write),
    .write_seed      (seed_write),
    .access_slot     (config_slot),
    .access_register (config_register),
    .read_data       (slot_data),
    .select_a        (select_a),
    .select_b        (select_b),
    .slot_enable     (slot_enable),
    .mask_a          (mask_a),
    .mask_b          (mask_b),
    .seed            (seed)
  );

  // Answer a table read only when this lane is addressed
  // The core side then merges the four lanes with an OR instead of a multiplexer.
  assign table_data = {32{table_read}} & slot_data;

  // Look up the header's slot
  // A slot at or above SLOT_COUNT matches no entry and reads as disabled.
  logic [3:0]  header_select_a;
  logic [3:0]  header_select_b;
  logic        header_slot_enable;
  logic [31:0] header_mask_a;
  logic [31:0] header_mask_b;

  always_comb begin
    header_select_a = 4'd0;
    header_select_b = 4'd0;
    header_slot_enable = 1'b0;
    header_mask_a = 32'd0;
    header_mask_b = 32'd0;
    for (int s = 0; s < SLOT_COUNT; s++) begin
      if (header_slot == 4'(s)) begin
        header_select_a = select_a[s];
        header_select_b = select_b[s];
        header_slot_enable = slot_enable[s];
        header_mask_a = mask_a[s];
        header_mask_b = mask_b[s];
      end
    end
  end

  assign packet_use = header_valid & unit_enable & header_slot_enable;

  // Select the operands from the header
  logic [31:0] header_a;
  logic [31:0] header_b;

  assign header_a = header_data[32 * header_select_a +: 32];
  assign header_b = header_data[32 * header_select_b +: 32];

  // Register operands, masked operands, slot and use at edge 2
  // The masks are applied a cycle early, which leaves the hash's cycle to the parity trees and the
  // wires to the edge-3 registers beside the partition.
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] masked_a;
  logic [31:0] masked_b;
  logic [3:0]  operand_slot;
  logic        operand_use;
  logic        operand_cp;

  always_ff @(posedge clk) begin
    operand_a <= header_a;
    operand_b <= header_b;
    masked_a <= header_a & header_mask_a;
    masked_b <= header_b & header_mask_b;
    operand_slot <= header_slot;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_use <= 1'b0;
      operand_cp <= 1'b0;
    end else begin
      operand_use <= packet_use;
      operand_cp <= inject;
    end
  end

  logic [8:0] index;

  salu_hash u_hash (
    .masked_a (masked_a),
    .masked_b (masked_b),
    .seed     (seed),
    .index    (index)
  );

  // Register the unit's port fields at edge 3
  always_ff @(posedge clk) begin
    pkt_index <= index;
    pkt_opa <= operand_a;
    pkt_opb <= operand_b;
    pkt_slot <= operand_slot;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pkt_valid <= 1'b0;
      cp_valid <= 1'b0;
    end else begin
      pkt_valid <= operand_use;
      cp_valid <= operand_cp;
    end
  end

  // Copy the control-plane access fields beside the partition
  // The core side holds them from acceptance to completion, and an access reaches the unit's port
  // registers at least three cycles after acceptance, so these load every cycle.
  logic [31:0] access_word;

  always_ff @(posedge clk) begin
    cp_write <= access_write;
    cp_space <= access_space;
    cp_addr <= access_address;
    cp_half_enable <= access_half_enable;
    access_word <= access_data;
  end

  assign cp_wdata = {access_word, access_word};

endmodule
