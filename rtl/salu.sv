// Surat-SALU stateful ALU stage
module salu
  import salu_pkg::*;
(
  input  logic                   clk,
  input  logic                   pclk,
  input  logic                   rst_n,
  input  logic                   presetn,
  input  logic                   test_mode,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic                   hdr_valid,
  input  logic [511:0]           hdr_data,
  input  logic [8:0]             match_addr,
  input  logic [3:0]             match_enable,
  input  logic [15:0]            match_slot,
  output logic [3:0]             res_valid,
  output logic [127:0]           res_data,
  output logic [3:0]             res_pred,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]            apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr
);

  // Synchronize both resets
  logic core_reset_n;
  logic core_reset;
  logic apb_reset_n;
  logic apb_reset;

  salu_reset u_core_reset (
    .clock       (clk),
    .reset_pin_n (rst_n),
    .test_mode   (test_mode),
    .reset_n     (core_reset_n)
  );

  salu_reset u_apb_reset (
    .clock       (pclk),
    .reset_pin_n (presetn),
    .test_mode   (test_mode),
    .reset_n     (apb_reset_n)
  );

  assign core_reset = ~core_reset_n;
  assign apb_reset = ~apb_reset_n;

  // Hold APB accesses for the core side
  logic        request;
  logic [15:2] request_address;
  logic [31:0] request_wdata;
  logic        request_write;
  logic        ack;
  logic        error;
  logic [31:0] read_data;

  salu_apb u_apb (
    .pclk            (pclk),
    .presetn         (presetn),
    .reset           (apb_reset),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr[15:2]),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .core_reset_n    (core_reset_n),
    .ack             (ack),
    .error           (error),
    .read_data       (read_data),
    .request         (request),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_write   (request_write)
  );

  // Register the inputs at edge 1
  logic         header_valid;
  logic [511:0] header_data;
  logic [8:0]   match_address;
  logic [3:0]   match_units;
  logic [15:0]  match_slots;

  salu_input u_input (
    .clk           (clk),
    .reset         (core_reset),
    .hdr_valid     (hdr_valid),
    .hdr_data      (hdr_data),
    .match_addr    (match_addr),
    .match_enable  (match_enable),
    .match_slot    (match_slot),
    .header_valid  (header_valid),
    .header_data   (header_data),
    .match_address (match_address),
    .match_units   (match_units),
    .match_slots   (match_slots)
  );

  // Run control-plane accesses in the core domain
  logic [3:0]  packet_use;
  logic [3:0]  unit_inject;
  logic        config_clear;
  logic [31:0] config_data;
  logic [3:0]  table_write;
  logic [3:0]  table_read;
  logic [3:0]  seed_write;
  logic [3:0]  config_slot;
  logic [1:0]  config_register;
  logic [31:0] table_data [4];
  logic [8:0]  seed [4];
  logic        ram_access;
  logic        ram_write;
  logic [8:0]  ram_word;
  logic [63:0] ram_write_data;
  logic [63:0] ram_read_data;
  logic        access_write;
  logic        access_space;
  logic [8:0]  access_address;
  logic [1:0]  access_half_enable;
  logic [31:0] access_data;
  logic [3:0]  cp_rvalid;
  logic [63:0] cp_rdata [4];

  salu_control u_control (
    .clk                (clk),
    .reset              (core_reset),
    .request            (request),
    .request_address    (request_address),
    .request_wdata      (request_wdata),
    .request_write      (request_write),
    .ack                (ack),
    .error              (error),
    .read_data          (read_data),
    .packet_use         (packet_use),
    .unit_inject        (unit_inject),
    .config_clear       (config_clear),
    .config_data        (config_data),
    .table_write        (table_write),
    .table_read         (table_read),
    .seed_write         (seed_write),
    .config_slot        (config_slot),
    .config_register    (config_register),
    .table_data         (table_data),
    .seed               (seed),
    .ram_access         (ram_access),
    .ram_write          (ram_write),
    .ram_word           (ram_word),
    .ram_write_data     (ram_write_data),
    .ram_read_data      (ram_read_data),
    .access_write       (access_write),
    .access_space       (access_space),
    .access_address     (access_address),
    .access_half_enable (access_half_enable),
    .access_data        (access_data),
    .cp_rvalid          (cp_rvalid),
    .cp_rdata           (cp_rdata)
  );

  // Read the action word
  logic [63:0] action_word;

  salu_action u_action (
    .clk           (clk),
    .test_mode     (test_mode),
    .packet_read   (|packet_use),
    .match_address (match_address),
    .cp_access     (ram_access),
    .cp_write      (ram_write),
    .cp_word       (ram_word),
    .cp_write_data (ram_write_data),
    .read_word     (ram_read_data),
    .action_word   (action_word)
  );

  // Select, hash and stage the operands of each unit
  logic        pkt_valid [4];
  logic [3:0]  pkt_slot [4];
  logic [8:0]  pkt_index [4];
  logic [31:0] pkt_opa [4];
  logic [31:0] pkt_opb [4];
  logic        cp_valid [4];
  logic        cp_write [4];
  logic        cp_space [4];
  logic [8:0]  cp_addr [4];
  logic [1:0]  cp_half_enable [4];
  logic [63:0] cp_wdata [4];

  for (genvar u = 0; u < 4; u++) begin : g_lane
    salu_lane u_lane (
      .clk                (clk),
      .reset              (core_reset),
      .test_mode          (test_mode),
      .header_valid       (header_valid),
      .unit_enable        (match_units[u]),
      .header_data        (header_data),
      .header_slot        (match_slots[4 * u +: 4]),
      .packet_use         (packet_use[u]),
      .inject             (unit_inject[u]),
      .config_clear       (config_clear),
      .config_data        (config_data),
      .table_write        (table_write[u]),
      .table_read         (table_read[u]),
      .seed_write         (seed_write[u]),
      .config_slot        (config_slot),
      .config_register    (config_register),
      .table_data         (table_data[u]),
      .seed               (seed[u]),
      .access_write       (access_write),
      .access_space       (access_space),
      .access_address     (access_address),
      .access_half_enable (access_half_enable),
      .access_data        (access_data),
      .pkt_valid          (pkt_valid[u]),
      .pkt_slot           (pkt_slot[u]),
      .pkt_index          (pkt_index[u]),
      .pkt_opa            (pkt_opa[u]),
      .pkt_opb            (pkt_opb[u]),
      .cp_valid           (cp_valid[u]),
      .cp_write           (cp_write[u]),
      .cp_space           (cp_space[u]),
      .cp_addr            (cp_addr[u]),
      .cp_half_enable     (cp_half_enable[u]),
      .cp_wdata           (cp_wdata[u])
    );
  end

  // Stateful units
  logic [3:0]   unit_valid;
  logic [127:0] unit_data;
  logic [3:0]   unit_pred;

  salu_unit u_unit0 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0]),
    .pkt_valid      (pkt_valid[0]),
    .pkt_slot       (pkt_slot[0]),
    .pkt_index      (pkt_index[0]),
    .pkt_opa        (pkt_opa[0]),
    .pkt_opb        (pkt_opb[0]),
    .pkt_imm        (action_word),
    .cp_valid       (cp_valid[0]),
    .cp_write       (cp_write[0]),
    .cp_space       (cp_space[0]),
    .cp_addr        (cp_addr[0]),
    .cp_half_enable (cp_half_enable[0]),
    .cp_wdata       (cp_wdata[0]),
    .cp_rvalid      (cp_rvalid[0]),
    .cp_rdata       (cp_rdata[0]),
    .res_valid      (unit_valid[0]),
    .res_data       (unit_data[31:0]),
    .res_pred       (unit_pred[0])
  );

  salu_unit u_unit1 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2]),
    .pkt_valid      (pkt_valid[1]),
    .pkt_slot       (pkt_slot[1]),
    .pkt_index      (pkt_index[1]),
    .pkt_opa        (pkt_opa[1]),
    .pkt_opb        (pkt_opb[1]),
    .pkt_imm        (action_word),
    .cp_valid       (cp_valid[1]),
    .cp_write       (cp_write[1]),
    .cp_space       (cp_space[1]),
    .cp_addr        (cp_addr[1]),
    .cp_half_enable (cp_half_enable[1]),
    .cp_wdata       (cp_wdata[1]),
    .cp_rvalid      (cp_rvalid[1]),
    .cp_rdata       (cp_rdata[1]),
    .res_valid      (unit_valid[1]),
    .res_data       (unit_data[63:32]),
    .res_pred       (unit_pred[1])
  );

  salu_unit u_unit2 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4]),
    .pkt_valid      (pkt_valid[2]),
    .pkt_slot       (pkt_slot[2]),
    .pkt_index      (pkt_index[2]),
    .pkt_opa        (pkt_opa[2]),
    .pkt_opb        (pkt_opb[2]),
    .pkt_imm        (action_word),
    .cp_valid       (cp_valid[2]),
    .cp_write       (cp_write[2]),
    .cp_space       (cp_space[2]),
    .cp_addr        (cp_addr[2]),
    .cp_half_enable (cp_half_enable[2]),
    .cp_wdata       (cp_wdata[2]),
    .cp_rvalid      (cp_rvalid[2]),
    .cp_rdata       (cp_rdata[2]),
    .res_valid      (unit_valid[2]),
    .res_data       (unit_data[95:64]),
    .res_pred       (unit_pred[2])
  );

  salu_unit u_unit3 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6]),
    .pkt_valid      (pkt_valid[3]),
    .pkt_slot       (pkt_slot[3]),
    .pkt_index      (pkt_index[3]),
    .pkt_opa        (pkt_opa[3]),
    .pkt_opb        (pkt_opb[3]),
    .pkt_imm        (action_word),
    .cp_valid       (cp_valid[3]),
    .cp_write       (cp_write[3]),
    .cp_space       (cp_space[3]),
    .cp_addr        (cp_addr[3]),
    .cp_half_enable (cp_half_enable[3]),
    .cp_wdata       (cp_wdata[3]),
    .cp_rvalid      (cp_rvalid[3]),
    .cp_rdata       (cp_rdata[3]),
    .res_valid      (unit_valid[3]),
    .res_data       (unit_data[127:96]),
    .res_pred       (unit_pred[3])
  );

  // Register the results at edge 8
  salu_output u_output (
    .clk        (clk),
    .reset      (core_reset),
    .unit_valid (unit_valid),
    .unit_data  (unit_data),
    .unit_pred  (unit_pred),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_pred   (res_pred)
  );

  // Tie off the top's own scan chains until stitching
  assign scan_out[SCAN_CHAINS-1:4 * UNIT_SCAN_CHAINS] = '0;

endmodule
