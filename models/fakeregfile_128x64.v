// Register file macro simulation model
module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output     [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] memory [0:127];
  reg [63:0] read_word;
  reg [6:0] read_address;
  reg [6:0] write_address;
  realtime read_time;
  realtime write_time;
  integer read_count;
  integer spoiled_read;

  initial begin
    read_time = -1.0;
    write_time = -2.0;
    read_count = 0;
    spoiled_read = -1;
  end

  // Read on an enabled edge
  // A write to the same address on the same edge spoils the read, whichever edge the simulator runs first.
  always @(posedge rclk) begin
    if (ren_in) begin
      read_count = read_count + 1;
      read_time = $realtime;
      read_address = raddr_in;
      if (write_time == $realtime && write_address == raddr_in) begin
        read_word <= {64{1'bx}};
      end else begin
        read_word <= memory[raddr_in];
      end
    end
  end

  // Write the masked bits
  always @(posedge wclk) begin
    if (wen_in) begin
      write_time = $realtime;
      write_address = waddr_in;
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (read_time == $realtime && read_address == waddr_in) begin
        spoiled_read = read_count;
      end
    end
  end

  assign rdata_out = (spoiled_read == read_count) ? {64{1'bx}} : read_word;

endmodule
