// Action-data RAM banks and action word register
module salu_action (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        packet_read,
  input  logic [8:0]  match_address,
  input  logic        cp_access,
  input  logic        cp_write,
  input  logic [8:0]  cp_word,
  input  logic [63:0] cp_write_data,
  output logic [63:0] read_word,
  output logic [63:0] action_word
);

  // Share the port between packets and free-slot accesses
  logic [8:0] word;
  logic       enable;
  logic       write_enable;

  assign word = cp_access ? cp_word : match_address;
  assign enable = packet_read | cp_access;
  assign write_enable = cp_access & cp_write;

  logic [63:0] bank_data [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    salu_ram u_ram (
      .clock        (clk),
      .enable       (enable & (word[8] == 1'(b))),
      .write_enable (write_enable),
      .address      (word[7:0]),
      .write_data   (cp_write_data),
      .read_data    (bank_data[b])
    );
  end

  // Remember the bank and whether a read took place
  logic read_bank;
  logic read_done;

  always_ff @(posedge clk) begin
    read_bank <= word[8];
    read_done <= enable & ~write_enable;
  end

  assign read_word = read_bank ? bank_data[1] : bank_data[0];

  // Load the action word only after a read
  // A RAM write leaves the macro output undefined, and that value must never reach the units.
  logic action_clock;

  salu_clock_gate u_action_gate (
    .clock       (clk),
    .enable      (read_done),
    .test_enable (test_mode),
    .gated_clock (action_clock)
  );

  always_ff @(posedge action_clock) begin
    action_word <= read_word;
  end

endmodule
