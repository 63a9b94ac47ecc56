// Stateful unit partition
module salu_unit
  import salu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [UNIT_SCAN_CHAINS-1:0] scan_in,
  output logic [UNIT_SCAN_CHAINS-1:0] scan_out,
  input  logic                        pkt_valid,
  input  logic [3:0]                  pkt_slot,
  input  logic [8:0]                  pkt_index,
  input  logic [31:0]                 pkt_opa,
  input  logic [31:0]                 pkt_opb,
  input  logic [63:0]                 pkt_imm,
  input  logic                        cp_valid,
  input  logic                        cp_write,
  input  logic                        cp_space,
  input  logic [8:0]                  cp_addr,
  input  logic [1:0]                  cp_half_enable,
  input  logic [63:0]                 cp_wdata,
  output logic                        cp_rvalid,
  output logic [63:0]                 cp_rdata,
  output logic                        res_valid,
  output logic [31:0]                 res_data,
  output logic                        res_pred
);

  // Port stage
  logic [3:0] array_read_enable;
  logic [6:0] array_read_address;
  logic port_packet;
  logic port_control;
  logic port_write;
  logic port_space;
  logic [1:0] port_half_enable;
  logic [8:0] port_index;
  logic [SLOT_BITS-1:0] port_slot;
  logic [31:0] port_a;
  logic [31:0] port_b;
  logic [63:0] port_immediate;

  // Instruction store and array
  condition_word_t slot_condition;
  update_word_t slot_update_low;
  update_word_t slot_update_high;
  logic [31:0] store_data;
  logic [3:0][63:0] array_data;

  // Read stage
  logic read_packet;
  logic read_control;
  logic read_write;
  logic [8:0] read_index;
  logic [63:0] read_word;
  logic read_from_update;
  logic read_from_writeback;
  logic read_from_read;
  logic [31:0] read_a;
  logic [31:0] read_b;
  logic [63:0] read_immediate;
  instruction_t read_instruction;
  logic [3:0] read_saturate;

  // Update and write-back stages
  logic update_control;
  logic update_write;
  logic [8:0] update_index;
  logic [63:0] update_word;
  logic [63:0] array_word;
  logic writeback_write;
  logic [8:0] writeback_index;
  logic [63:0] writeback_word;

  // Leave scan to the layout flow
  assign scan_out = '0;

  salu_unit_port u_port (
    .clk                (clk),
    .rst_n              (rst_n),
    .pkt_valid          (pkt_valid),
    .pkt_slot           (pkt_slot),
    .pkt_index          (pkt_index),
    .pkt_opa            (pkt_opa),
    .pkt_opb            (pkt_opb),
    .pkt_imm            (pkt_imm),
    .cp_valid           (cp_valid),
    .cp_write           (cp_write),
    .cp_space           (cp_space),
    .cp_addr            (cp_addr),
    .cp_half_enable     (cp_half_enable),
    .cp_wdata           (cp_wdata),
    .array_read_enable  (array_read_enable),
    .array_read_address (array_read_address),
    .port_packet        (port_packet),
    .port_control       (port_control),
    .port_write         (port_write),
    .port_space         (port_space),
    .port_half_enable   (port_half_enable),
    .port_index         (port_index),
    .port_slot          (port_slot),
    .port_a             (port_a),
    .port_b             (port_b),
    .port_immediate     (port_immediate)
  );

  // Write the store from the port registers
  salu_unit_store u_store (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (scan_en),
    .write_enable     (port_control & port_space & port_write),
    .write_slot       (port_slot),
    .write_word       (port_index[1:0]),
    .write_data       (port_immediate[31:0]),
    .read_slot        (port_slot),
    .read_word        (port_index[1:0]),
    .slot_condition   (slot_condition),
    .slot_update_low  (slot_update_low),
    .slot_update_high (slot_update_high),
    .read_data        (store_data)
  );

  salu_unit_array u_array (
    .clk           (clk),
    .read_enable   (array_read_enable),
    .read_address  (array_read_address),
    .read_data     (array_data),
    .write_enable  (update_write),
    .write_index   (update_index),
    .write_data    (array_word)
  );

  salu_unit_read u_read (
    .clk                 (clk),
    .rst_n               (rst_n),
    .port_packet         (port_packet),
    .port_control        (port_control),
    .port_write          (port_write),
    .port_space          (port_space),
    .port_half_enable    (port_half_enable),
    .port_index          (port_index),
    .port_a              (port_a),
    .port_b              (port_b),
    .port_immediate      (port_immediate),
    .slot_condition      (slot_condition),
    .slot_update_low     (slot_update_low),
    .slot_update_high    (slot_update_high),
    .store_data          (store_data),
    .array_data          (array_data),
    .update_write        (update_write),
    .update_index        (update_index),
    .writeback_write     (writeback_write),
    .writeback_index     (writeback_index),
    .writeback_word      (writeback_word),
    .read_packet         (read_packet),
    .read_control        (read_control),
    .read_write          (read_write),
    .read_index          (read_index),
    .read_word           (read_word),
    .read_from_update    (read_from_update),
    .read_from_writeback (read_from_writeback),
    .read_from_read      (read_from_read),
    .read_a              (read_a),
    .read_b              (read_b),
    .read_immediate      (read_immediate),
    .read_instruction    (read_instruction),
    .read_saturate       (read_saturate)
  );

  salu_unit_update u_update (
    .clk                 (clk),
    .rst_n               (rst_n),
    .read_packet         (read_packet),
    .read_control        (read_control),
    .read_write          (read_write),
    .read_index          (read_index),
    .read_word           (read_word),
    .read_from_update    (read_from_update),
    .read_from_writeback (read_from_writeback),
    .read_from_read      (read_from_read),
    .read_a              (read_a),
    .read_b              (read_b),
    .read_immediate      (read_immediate),
    .read_instruction    (read_instruction),
    .read_saturate       (read_saturate),
    .update_control      (update_control),
    .update_write        (update_write),
    .update_index        (update_index),
    .update_word         (update_word),
    .array_word          (array_word),
    .writeback_write     (writeback_write),
    .writeback_index     (writeback_index),
    .writeback_word      (writeback_word),
    .res_valid           (res_valid),
    .res_data            (res_data),
    .res_pred            (res_pred)
  );

  // Answer the control plane from the update stage
  assign cp_rvalid = update_control;
  assign cp_rdata = array_word;

endmodule
