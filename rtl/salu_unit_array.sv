// Register array of four banks
module salu_unit_array (
  input  logic             clk,
  input  logic [3:0]       read_enable,
  input  logic [6:0]       read_address,
  output logic [3:0][63:0] read_data,
  input  logic             write_enable,
  input  logic [8:0]       write_index,
  input  logic [63:0]      write_data
);

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank

    // Select the bank by the low index bits
    logic bank_write;
    assign bank_write = write_enable & (write_index[1:0] == 2'(bank));

    salu_regfile u_regfile (
      .read_clock    (clk),
      .read_enable   (read_enable[bank]),
      .read_address  (read_address),
      .read_data     (read_data[bank]),
      .write_clock   (clk),
      .write_enable  (bank_write),
      .write_address (write_index[8:2]),
      .write_data    (write_data)
    );

  end

endmodule
