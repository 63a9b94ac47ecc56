// Two-flop synchronizer
module salu_sync (
  input  logic clock,
  input  logic clear_n,
  input  logic d,
  output logic q
);

  logic first;
  logic second;

  // Sample and resample
  always_ff @(posedge clock or negedge clear_n) begin
    if (!clear_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= d;
      second <= first;
    end
  end

  assign q = second;

endmodule
