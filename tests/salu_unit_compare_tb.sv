// Partition compare testbench
`timescale 1ns / 1ps

module salu_unit_compare_tb;

  import salu_pkg::*;

  localparam int PACKETS_PER_SLOT = 3000;
  localparam int LATENCY = 3;

  real clk_period = 1.0;
  int  seed_value = 1;
  int  errors = 0;
  int  checked = 0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pkt_valid = 1'b0;
  logic [3:0]  pkt_slot = '0;
  logic [8:0]  pkt_index = '0;
  logic [31:0] pkt_opa = '0;
  logic [31:0] pkt_opb = '0;
  logic [63:0] pkt_imm = '0;
  logic        cp_valid = 1'b0;
  logic        cp_write = 1'b0;
  logic        cp_space = 1'b0;
  logic [8:0]  cp_addr = '0;
  logic [1:0]  cp_half_enable = '0;
  logic [63:0] cp_wdata = '0;
  logic        cp_rvalid;
  logic [63:0] cp_rdata;
  logic        res_valid;
  logic [31:0] res_data;
  logic        res_pred;
  logic [UNIT_SCAN_CHAINS-1:0] scan_out;

  // Predicates in flight, oldest first
  bit expected [$];

  salu_unit dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .pkt_valid      (pkt_valid),
    .pkt_slot       (pkt_slot),
    .pkt_index      (pkt_index),
    .pkt_opa        (pkt_opa),
    .pkt_opb        (pkt_opb),
    .pkt_imm        (pkt_imm),
    .cp_valid       (cp_valid),
    .cp_write       (cp_write),
    .cp_space       (cp_space),
    .cp_addr        (cp_addr),
    .cp_half_enable (cp_half_enable),
    .cp_wdata       (cp_wdata),
    .cp_rvalid      (cp_rvalid),
    .cp_rdata       (cp_rdata),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_pred       (res_pred)
  );

  always #(clk_period / 2.0) clk = ~clk;

  // Compare each result with the predicate in flight
  always @(negedge clk) begin
    if (res_valid) begin
      if (expected.size() == 0) begin
        errors++;
        $display("compare: result at %0t with no packet in flight", $time);
      end else begin
        bit want;
        want = expected.pop_front();
        checked++;
        if (res_pred !== want) begin
          errors++;
          if (errors <= 20) begin
            $display("compare: predicate %b at %0t, expected %b", res_pred, $time, want);
          end
        end
      end
    end
  end

  // Reference compare
  function automatic bit reference(int operation, logic [31:0] left, logic [31:0] right);
    case (operation)
      0: return left == right;
      1: return left != right;
      2: return $signed(left) < $signed(right);
      3: return $signed(left) >= $signed(right);
      4: return left < right;
      default: return left >= right;
    endcase
  endfunction

  // Make a right operand that matches the left one above a random bit
  // Every merge of the tree then decides at some level, from the leaves up to the root.
  function automatic logic [31:0] near(logic [31:0] left);
    int top;
    logic [31:0] below;
    top = $urandom_range(32, 0);
    if (top == 32) begin
      return left;
    end
    below = (32'h1 << top) - 1;
    return (left & ~below & ~(32'h1 << top)) | ((~left) & (32'h1 << top)) | ($urandom() & below);
  endfunction

  task automatic write_store(int slot, int word, logic [31:0] data);
    @(negedge clk);
    cp_valid = 1'b1;
    cp_write = 1'b1;
    cp_space = 1'b1;
    cp_addr = 9'((slot << 2) | word);
    cp_wdata = {32'b0, data};
    @(negedge clk);
    cp_valid = 1'b0;
    cp_write = 1'b0;
    cp_space = 1'b0;
  endtask

  // Run one operation on one compare, with the predicate table reading that compare alone
  // The other compare tests A against itself, which is always equal, so no check reads the array.
  task automatic run_slot(int slot, int which, int operation);
    logic [8:0] field;
    logic [8:0] always_true;
    logic [3:0] table_bits;
    logic [31:0] condition;
    field = {3'(operation), SOURCE_B, SOURCE_A};
    always_true = {COMPARE_EQUAL, SOURCE_A, SOURCE_A};
    table_bits = (which == 0) ? 4'b1010 : 4'b1100;
    condition = {4'b0, table_bits, 3'b0, RESULT_A, (which == 0) ? {always_true, field} : {field, always_true}};
    write_store(slot, WORD_CONDITION, condition);
    write_store(slot, WORD_UPDATE_LOW, '0);
    write_store(slot, WORD_UPDATE_HIGH, '0);
    repeat (4) @(negedge clk);

    for (int count = 0; count < PACKETS_PER_SLOT; count++) begin
      logic [31:0] left;
      logic [31:0] right;
      left = $urandom();
      if (count % 4 == 0) begin
        left = $urandom_range(3, 0) << 30;
      end
      right = near(left);
      if (count % 2 == 1) begin
        {left, right} = {right, left};
      end
      @(negedge clk);
      pkt_valid = 1'b1;
      pkt_slot = 4'(slot);
      pkt_index = 9'($urandom_range(511, 0));
      pkt_opa = left;
      pkt_opb = right;
      pkt_imm = {$urandom(), $urandom()};
      expected.push_back(reference(operation, left, right));
    end
    @(negedge clk);
    pkt_valid = 1'b0;
    repeat (LATENCY + 2) @(negedge clk);
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("seed=%d", seed_value));
    void'($urandom(seed_value));
    $display("compare: partition compare test at %0.3f ns, seed %0d", clk_period, seed_value);

    // Reset clears every slot
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int which = 0; which < 2; which++) begin
      for (int operation = 0; operation < 6; operation++) begin
        run_slot(which * 6 + operation, which, operation);
        $display("compare: compare %0d operation %0d done, %0d results checked, %0d errors", which, operation,
                 checked, errors);
      end
    end

    if (expected.size() != 0) begin
      errors++;
      $display("compare: %0d results missing", expected.size());
    end
    if (errors == 0 && checked == 12 * PACKETS_PER_SLOT) begin
      $display("compare: %0d results checked", checked);
      $display("BENCH PASS");
    end else begin
      $display("compare: %0d errors in %0d results", errors, checked);
      $display("BENCH FAIL");
      $error("compare test failed");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(200000.0 * clk_period);
    $display("compare: watchdog after %0d results", checked);
    $display("BENCH FAIL");
    $error("compare test hung");
    $finish;
  end

endmodule
