// Partition port registers
module salu_unit_port
  import salu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 pkt_valid,
  input  logic [3:0]           pkt_slot,
  input  logic [8:0]           pkt_index,
  input  logic [31:0]          pkt_opa,
  input  logic [31:0]          pkt_opb,
  input  logic [63:0]          pkt_imm,
  input  logic                 cp_valid,
  input  logic                 cp_write,
  input  logic                 cp_space,
  input  logic [8:0]           cp_addr,
  input  logic [1:0]           cp_half_enable,
  input  logic [63:0]          cp_wdata,
  output logic [3:0]           array_read_enable,
  output logic [6:0]           array_read_address,
  output logic                 port_packet,
  output logic                 port_control,
  output logic                 port_write,
  output logic                 port_space,
  output logic [1:0]           port_half_enable,
  output logic [8:0]           port_index,
  output logic [SLOT_BITS-1:0] port_slot,
  output logic [31:0]          port_a,
  output logic [31:0]          port_b,
  output logic [63:0]          port_immediate
);

  logic [8:0] access_index;
  logic access_array;

  // Merge the packet and control-plane fields
  assign access_index = cp_valid ? cp_addr : pkt_index;
  assign access_array = pkt_valid | (cp_valid & ~cp_space);

  // Start the array read
  // The array latches this address on the port register edge, so the read stage starts from the macro outputs.
  assign array_read_address = access_index[8:2];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign array_read_enable[bank] = access_array & (access_index[1:0] == 2'(bank));
  end

  // Register the valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_packet <= 1'b0;
      port_control <= 1'b0;
    end else begin
      port_packet <= pkt_valid;
      port_control <= cp_valid;
    end
  end

  // Register the fields
  // A control-plane access carries its slot in the address and its write data in the immediate.
  // pkt_valid and cp_valid are never high together, so the immediate is picked by pkt_valid and the index
  // register takes an AND-OR of its own. That leaves cp_valid and the array address wires with few loads.
  always_ff @(posedge clk) begin
    port_write <= cp_write;
    port_space <= cp_space;
    port_half_enable <= cp_half_enable;
    port_index <= ({9{pkt_valid}} & pkt_index) | ({9{cp_valid}} & cp_addr);
    port_slot <= cp_valid ? cp_addr[SLOT_BITS+1:2] : pkt_slot[SLOT_BITS-1:0];
    port_a <= pkt_opa;
    port_b <= pkt_opb;
    port_immediate <= pkt_valid ? pkt_imm : cp_wdata;
  end

endmodule
