// Scan shift test of the partition netlist

`timescale 1ps/1ps

module salu_unit_scan_tb;

  `include "chains.svh"

  localparam int PERIOD = 10000;
  localparam int SEED = 7;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  logic [CHAIN_COUNT-1:0] scan_out;

  salu_unit dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .pkt_valid      (1'b0),
    .pkt_slot       ('0),
    .pkt_index      ('0),
    .pkt_opa        ('0),
    .pkt_opb        ('0),
    .pkt_imm        ('0),
    .cp_valid       (1'b0),
    .cp_write       (1'b0),
    .cp_space       (1'b0),
    .cp_addr        ('0),
    .cp_half_enable ('0),
    .cp_wdata       ('0),
    .cp_rvalid      (),
    .cp_rdata       (),
    .res_valid      (),
    .res_data       (),
    .res_pred       ()
  );

  always #(PERIOD / 2) clk = ~clk;

  // Expected contents of each chain, in chain order
  // A flop stores the complement of its scan input, since SDFH has only QN, and each inverter on a
  // link inverts once more.
  logic model [CHAIN_COUNT][MAX_LENGTH];
  logic [CHAIN_COUNT-1:0] expected_out;
  int   loaded [CHAIN_COUNT];
  int   errors = 0;

  function automatic logic model_out(int chain);
    return model[chain][CHAIN_LENGTH[chain]-1] ^ OUT_INVERSIONS[chain][0];
  endfunction

  // Shift one bit into each chain and check what leaves it
  // The task starts and ends at a falling edge of the clock.
  task automatic shift(input logic [CHAIN_COUNT-1:0] bits);
    scan_in = bits;
    @(posedge clk);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int position = CHAIN_LENGTH[chain] - 1; position > 0; position--) begin
        model[chain][position] = ~(model[chain][position-1] ^ LINK_INVERSIONS[chain][position][0]);
      end
      model[chain][0] = ~(bits[chain] ^ LINK_INVERSIONS[chain][0][0]);
      if (loaded[chain] < CHAIN_LENGTH[chain]) begin
        loaded[chain]++;
      end
    end
    @(negedge clk);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (loaded[chain] == CHAIN_LENGTH[chain] && scan_out[chain] !== model_out(chain)) begin
        if (errors < 10) begin
          $display("SCAN FAIL: chain %0d gave %b at scan_out, %b expected", chain, scan_out[chain], model_out(chain));
        end
        errors++;
      end
    end
  endtask

  // Check every flop against its place in the chain
  task automatic check_flops(input string when);
    logic  values [CHAIN_COUNT][MAX_LENGTH];
    string names [CHAIN_COUNT][MAX_LENGTH];
    int    wrong;
    read_chains(values, names);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      wrong = 0;
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        if (values[chain][position] !== model[chain][position]) begin
          if (wrong < 5) begin
            $display("SCAN FAIL: chain %0d position %0d (%s) holds %b, %b expected",
                     chain, position, names[chain][position], values[chain][position], model[chain][position]);
          end
          wrong++;
        end
      end
      $display("Scan flops %s: chain %0d, %0d of %0d flops hold the expected bit",
               when, chain, CHAIN_LENGTH[chain] - wrong, CHAIN_LENGTH[chain]);
      errors += wrong;
    end
  endtask

  initial begin
    logic [CHAIN_COUNT-1:0] bits;
    logic [CHAIN_COUNT-1:0] pattern [MAX_LENGTH];
    static int seed = SEED;
    foreach (loaded[chain]) begin
      loaded[chain] = 0;
    end
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("Scan chain %0d: %0d flops", chain, CHAIN_LENGTH[chain]);
    end

    // Fill the chains with a random pattern and check each flop
    @(negedge clk);
    for (int bit_index = 0; bit_index < MAX_LENGTH; bit_index++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        bits[chain] = $random(seed);
      end
      pattern[bit_index] = bits;
      shift(bits);
    end
    check_flops("after the first fill");

    // Fill them again with the complement, so each flop is seen at both values, while the first
    // pattern leaves at scan_out
    for (int bit_index = 0; bit_index < MAX_LENGTH; bit_index++) begin
      shift(~pattern[bit_index]);
    end
    check_flops("after the second fill");

    // Shift the second pattern out with a run of zeros and ones behind it
    repeat (MAX_LENGTH) begin
      shift({CHAIN_COUNT{1'b0}});
    end
    repeat (16) begin
      shift({CHAIN_COUNT{1'b1}});
    end

    if (errors == 0) begin
      $display("SCAN PASS: %0d chains shift in their stitched order", CHAIN_COUNT);
    end else begin
      $display("SCAN FAIL: %0d mismatches", errors);
      $error("scan shift test failed");
    end
    $finish;
  end

endmodule
