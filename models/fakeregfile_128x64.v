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
  reg spoiled;

  initial begin
    read_time = -1.0;
    write_time = -2.0;
    spoiled = 1'b0;
  end

  // Read on an enabled edge
  // A write to the same address on the same edge spoils the read, whichever edge the simulator runs first.
  // The spoiled flag changes with nonblocking assignments only, so the word read on the previous edge
  // stays visible to every flop that samples it on this one.
  always @(posedge rclk) begin
    if (ren_in) begin
      read_time = $realtime;
      read_address = raddr_in;
      if (write_time == $realtime && write_address == raddr_in) begin
        read_word <= {64{1'bx}};
      end else begin
        read_word <= memory[raddr_in];
      end
      spoiled <= 1'b0;
    end
  end

  // Write the masked bits
  always @(posedge wclk) begin
    if (wen_in) begin
      write_time = $realtime;
      write_address = waddr_in;
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (read_time == $realtime && read_address == waddr_in) begin
        spoiled <= 1'b1;
      end
    end
  end

  assign rdata_out = spoiled ? {64{1'bx}} : read_word;

endmodule
