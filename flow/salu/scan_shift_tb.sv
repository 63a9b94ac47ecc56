// Scan shift test of the assembled top netlist

`timescale 1ps/1ps

module salu_scan_tb;

  `include "chains.svh"

  // Shift periods of clk and pclk
  // The two clocks run at different periods, so a chain that the order file puts on the wrong clock
  // falls out of step with its model.
  localparam int PERIOD [CLOCK_COUNT] = '{10000, 13000};
  localparam int SEED = 7;

  logic [CLOCK_COUNT-1:0] clocks = '0;
  logic                   rst_n = 1'b1;
  logic                   presetn = 1'b1;
  logic                   test_mode = 1'b1;
  logic                   scan_en = 1'b1;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  logic [CHAIN_COUNT-1:0] scan_out;

  salu dut (
    .clk          (clocks[0]),
    .pclk         (clocks[1]),
    .rst_n        (rst_n),
    .presetn      (presetn),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .hdr_valid    (1'b0),
    .hdr_data     ('0),
    .match_addr   ('0),
    .match_enable ('0),
    .match_slot   ('0),
    .res_valid    (),
    .res_data     (),
    .res_pred     (),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    ('0),
    .apb_pwdata   ('0),
    .apb_prdata   (),
    .apb_pready   (),
    .apb_pslverr  ()
  );

  // Run each clock at its own period
  for (genvar clock = 0; clock < CLOCK_COUNT; clock++) begin : g_clock
    always #(PERIOD[clock] / 2) clocks[clock] = ~clocks[clock];
  end

  // Expected contents of each chain, in chain order
  // A flop stores the complement of its scan input, since SDFH has only QN, and each inverter on a
  // link inverts once more.
  logic model [CHAIN_COUNT][MAX_LENGTH];
  int   loaded [CHAIN_COUNT];
  int   errors = 0;

  function automatic logic model_out(int chain);
    return model[chain][CHAIN_LENGTH[chain]-1] ^ OUT_INVERSIONS[chain][0];
  endfunction

  // Wait for an edge of one clock
  task automatic wait_edge(int clock, bit rising);
    if (rising) begin
      @(posedge clocks[clock]);
    end else begin
      @(negedge clocks[clock]);
    end
  endtask

  // Shift one bit into each chain of a clock and check what leaves it
  // The task starts and ends at a falling edge of that clock.
  task automatic shift(int clock, logic [CHAIN_COUNT-1:0] bits);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_CLOCK[chain] == clock) begin
        scan_in[chain] = bits[chain];
      end
    end
    wait_edge(clock, 1'b1);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_CLOCK[chain] != clock) begin
        continue;
      end
      for (int position = CHAIN_LENGTH[chain] - 1; position > 0; position--) begin
        model[chain][position] = ~(model[chain][position-1] ^ LINK_INVERSIONS[chain][position][0]);
      end
      model[chain][0] = ~(bits[chain] ^ LINK_INVERSIONS[chain][0][0]);
      if (loaded[chain] < CHAIN_LENGTH[chain]) begin
        loaded[chain]++;
      end
    end
    wait_edge(clock, 1'b0);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_CLOCK[chain] == clock && loaded[chain] == CHAIN_LENGTH[chain]
          && scan_out[chain] !== model_out(chain)) begin
        if (errors < 10) begin
          $display("SCAN FAIL: chain %0d gave %b at scan_out, %b expected", chain, scan_out[chain], model_out(chain));
        end
        errors++;
      end
    end
  endtask

  // Check every flop of a clock against its place in the chain
  task automatic check_flops(int clock, string when);
    logic  values [CHAIN_COUNT][MAX_LENGTH];
    string names [CHAIN_COUNT][MAX_LENGTH];
    int    wrong;
    read_chains(values, names);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_CLOCK[chain] != clock) begin
        continue;
      end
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
      $display("Scan flops %s: chain %0d on %s, %0d of %0d flops hold the expected bit",
               when, chain, CLOCK_NAMES[clock], CHAIN_LENGTH[chain] - wrong, CHAIN_LENGTH[chain]);
      errors += wrong;
    end
  endtask

  // Shift every chain of one clock
  // A random pattern fills the chains and each flop is checked. Its complement follows, so each flop
  // is seen at both values while the first pattern leaves at scan_out. The second pattern is then
  // shifted out with a run of zeros and ones behind it.
  task automatic run_clock(int clock);
    logic [CHAIN_COUNT-1:0] bits;
    logic [CHAIN_COUNT-1:0] pattern [MAX_LENGTH];
    int seed = SEED + clock;
    int length = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_CLOCK[chain] == clock) begin
        length = (CHAIN_LENGTH[chain] > length) ? CHAIN_LENGTH[chain] : length;
      end
    end
    if (length == 0) begin
      $display("Scan clock %s: no chain", CLOCK_NAMES[clock]);
      return;
    end

    wait_edge(clock, 1'b0);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        bits[chain] = $random(seed);
      end
      pattern[bit_index] = bits;
      shift(clock, bits);
    end
    check_flops(clock, "after the first fill");

    for (int bit_index = 0; bit_index < length; bit_index++) begin
      shift(clock, ~pattern[bit_index]);
    end
    check_flops(clock, "after the second fill");

    repeat (length) begin
      shift(clock, '0);
    end
    repeat (16) begin
      shift(clock, '1);
    end
    $display("Scan clock %s: %0d shifts done at %0t ps", CLOCK_NAMES[clock], 3 * length + 16, $time);
  endtask

  initial begin
    if ($bits(dut.scan_in) != CHAIN_COUNT) begin
      $display("SCAN FAIL: the netlist has %0d scan inputs, the chain order %0d", $bits(dut.scan_in), CHAIN_COUNT);
      $error("scan shift test failed");
      $finish;
    end
    foreach (loaded[chain]) begin
      loaded[chain] = 0;
    end
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("Scan chain %0d on %s: %0d flops", chain, CLOCK_NAMES[CHAIN_CLOCK[chain]], CHAIN_LENGTH[chain]);
    end

    for (int clock = 0; clock < CLOCK_COUNT; clock++) begin
      fork
        automatic int domain = clock;
        run_clock(domain);
      join_none
    end
    wait fork;

    if (errors == 0) begin
      $display("SCAN PASS: %0d chains on %0d clocks shift in their stitched order", CHAIN_COUNT, CLOCK_COUNT);
    end else begin
      $display("SCAN FAIL: %0d mismatches", errors);
      $error("scan shift test failed");
    end
    $finish;
  end

endmodule
