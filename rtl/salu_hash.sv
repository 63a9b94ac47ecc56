// Operand CRC fold
module salu_hash (
  input  logic [31:0] masked_a,
  input  logic [31:0] masked_b,
  input  logic [8:0]  seed,
  output logic [8:0]  index
);

  localparam logic [8:0] POLYNOMIAL = 9'h119;

  // Shift a word in from its top bit
  function automatic logic [8:0] crc_of(input logic [63:0] data);
    logic [8:0] crc;
    crc = 9'h000;
    for (int i = 63; i >= 0; i--) begin
      if (crc[8] ^ data[i]) begin
        crc = {crc[7:0], 1'b0} ^ POLYNOMIAL;
      end else begin
        crc = {crc[7:0], 1'b0};
      end
    end
    return crc;
  endfunction

  // Mark the input bits that reach one index bit
  function automatic logic [63:0] column_of(input logic [3:0] k);
    logic [63:0] column;
    logic [8:0]  crc;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      crc = crc_of(64'd1 << bit_index);
      column[bit_index] = crc[k];
    end
    return column;
  endfunction

  logic [63:0] folded;

  assign folded = {masked_a, masked_b};

  // Take each index bit as one balanced parity tree
  // The CRC is linear and this equals the 64-step chain, which synthesis would otherwise keep deep.
  for (genvar k = 0; k < 9; k++) begin : g_index
    localparam logic [63:0] COLUMN = column_of(4'(k));
    assign index[k] = ^(folded & COLUMN) ^ seed[k];
  end

endmodule
