// Reset synchronizer and pipeline
module salu_reset (
  input  logic clock,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic reset_n
);

  logic synchronized_n;
  logic delayed_n;
  logic pipelined_n;

  // Release the pin reset on the local clock
  salu_sync u_sync (
    .clock   (clock),
    .clear_n (reset_pin_n),
    .d       (1'b1),
    .q       (synchronized_n)
  );

  // Pass the released reset through two plain flops
  always_ff @(posedge clock) begin
    delayed_n <= synchronized_n;
    pipelined_n <= delayed_n;
  end

  // Take the pin in shift mode
  assign reset_n = test_mode ? reset_pin_n : pipelined_n;

endmodule
