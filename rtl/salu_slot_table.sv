// Per-unit slot table and hash seed
module salu_slot_table
  import salu_pkg::*;
(
  input  logic        clk,
  input  logic        test_mode,
  input  logic        clear,
  input  logic [31:0] write_data,
  input  logic        write_table,
  input  logic        write_seed,
  input  logic [3:0]  access_slot,
  input  logic [1:0]  access_register,
  output logic [31:0] read_data,
  output logic [3:0]  select_a [SLOT_COUNT],
  output logic [3:0]  select_b [SLOT_COUNT],
  output logic        slot_enable [SLOT_COUNT],
  output logic [31:0] mask_a [SLOT_COUNT],
  output logic [31:0] mask_b [SLOT_COUNT],
  output logic [8:0]  seed
);

  localparam logic [1:0] SELECT = 2'd0;
  localparam logic [1:0] MASK_A = 2'd1;
  localparam logic [1:0] MASK_B = 2'd2;

  // Clock each register only on its write or the reset
  // The write data is already zero during the reset, and the load needs no clear term.
  logic seed_clock;

  salu_clock_gate u_seed_gate (
    .clock       (clk),
    .enable      (clear | write_seed),
    .test_enable (test_mode),
    .gated_clock (seed_clock)
  );

  always_ff @(posedge seed_clock) begin
    seed <= write_data[8:0];
  end

  for (genvar s = 0; s < SLOT_COUNT; s++) begin : g_slot
    logic        slot_write;
    logic        select_clock;
    logic        mask_a_clock;
    logic        mask_b_clock;
    logic [3:0]  select_a_value;
    logic [3:0]  select_b_value;
    logic        enable_value;
    logic [31:0] mask_a_value;
    logic [31:0] mask_b_value;

    assign slot_write = write_table & (access_slot == 4'(s));

    salu_clock_gate u_select_gate (
      .clock       (clk),
      .enable      (clear | slot_write & (access_register == SELECT)),
      .test_enable (test_mode),
      .gated_clock (select_clock)
    );

    salu_clock_gate u_mask_a_gate (
      .clock       (clk),
      .enable      (clear | slot_write & (access_register == MASK_A)),
      .test_enable (test_mode),
      .gated_clock (mask_a_clock)
    );

    salu_clock_gate u_mask_b_gate (
      .clock       (clk),
      .enable      (clear | slot_write & (access_register == MASK_B)),
      .test_enable (test_mode),
      .gated_clock (mask_b_clock)
    );

    always_ff @(posedge select_clock) begin
      select_a_value <= write_data[3:0];
      select_b_value <= write_data[7:4];
      enable_value <= write_data[31];
    end

    always_ff @(posedge mask_a_clock) begin
      mask_a_value <= write_data;
    end

    always_ff @(posedge mask_b_clock) begin
      mask_b_value <= write_data;
    end

    assign select_a[s] = select_a_value;
    assign select_b[s] = select_b_value;
    assign slot_enable[s] = enable_value;
    assign mask_a[s] = mask_a_value;
    assign mask_b[s] = mask_b_value;
  end

  // Read back the addressed slot register
  always_comb begin
    read_data = 32'd0;
    for (int s = 0; s < SLOT_COUNT; s++) begin
      if (access_slot == 4'(s)) begin
        case (access_register)
          SELECT:  read_data = {slot_enable[s], 23'd0, select_b[s], select_a[s]};
          MASK_A:  read_data = mask_a[s];
          MASK_B:  read_data = mask_b[s];
          default: read_data = 32'd0;
        endcase
      end
    end
  end

endmodule
