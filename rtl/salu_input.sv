// Header and match input registers
module salu_input (
  input  logic         clk,
  input  logic         reset,
  input  logic         hdr_valid,
  input  logic [511:0] hdr_data,
  input  logic [8:0]   match_addr,
  input  logic [3:0]   match_enable,
  input  logic [15:0]  match_slot,
  output logic         header_valid,
  output logic [511:0] header_data,
  output logic [8:0]   match_address,
  output logic [3:0]   match_units,
  output logic [15:0]  match_slots
);

  // Drop headers while the core is in reset
  always_ff @(posedge clk) begin
    if (reset) begin
      header_valid <= 1'b0;
    end else begin
      header_valid <= hdr_valid;
    end
  end

  // Capture the header slice at edge 1
  always_ff @(posedge clk) begin
    header_data <= hdr_data;
    match_address <= match_addr;
    match_units <= match_enable;
    match_slots <= match_slot;
  end

endmodule
