// Result output registers
module salu_output (
  input  logic         clk,
  input  logic         reset,
  input  logic [3:0]   unit_valid,
  input  logic [127:0] unit_data,
  input  logic [3:0]   unit_pred,
  output logic [3:0]   res_valid,
  output logic [127:0] res_data,
  output logic [3:0]   res_pred
);

  // Hold the valids low through a core reset
  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid <= 4'b0;
    end else begin
      res_valid <= unit_valid;
    end
  end

  // Copy the unit results at edge 8
  // Data and predicates are cleared with the valids, since the units' outputs still hold a result on
  // the first edge of a reset.
  always_ff @(posedge clk) begin
    res_data <= {128{~reset}} & unit_data;
    res_pred <= {4{~reset}} & unit_pred;
  end

endmodule
