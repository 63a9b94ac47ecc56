// Surat-SALU commit sweep testbench
`timescale 1ns / 1ps

module salu_commit_tb;

  import salu_pkg::SCAN_CHAINS;

  // target word, and the slot that keeps its unit busy on word 0
  localparam int UNIT = 1;
  localparam int SLOT = 3;
  localparam int WORD = 300;
  localparam int BUSY_WORD = 0;

  // sweep
  localparam int PHASES = 4;
  localparam int BUSY_LIMIT = 6;
  localparam int FIRST_RESET_FROM = -2;
  localparam int FIRST_RESET_TO = 10;

  // run settings
  real clk_period = 0.8;
  real pclk_period = 5.0;
  int  phase_ps = 100;
  int  reset_cycles = 16;
  int  watchdog_us = 200;
  int  max_errors = 20;
  bit  settings_ready = 1'b0;

  // design ports
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic         hdr_valid = 1'b0;
  logic [511:0] hdr_data = '0;
  logic [8:0]   match_addr = '0;
  logic [3:0]   match_enable = '0;
  logic [15:0]  match_slot = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [15:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire  [3:0]   res_valid;
  wire  [127:0] res_data;
  wire  [3:0]   res_pred;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [SCAN_CHAINS-1:0] scan_out;

  salu dut (
    .clk          (clk),
    .pclk         (pclk),
    .rst_n        (rst_n),
    .presetn      (presetn),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      ({SCAN_CHAINS{1'b0}}),
    .scan_out     (scan_out),
    .hdr_valid    (hdr_valid),
    .hdr_data     (hdr_data),
    .match_addr   (match_addr),
    .match_enable (match_enable),
    .match_slot   (match_slot),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_pred     (res_pred),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr)
  );

  // clocks
  initial begin
    wait (settings_ready);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // A stretch of one low phase moves every later pclk edge, as drift between the clocks would.
  real pclk_stretch = 0.0;

  initial begin
    wait (settings_ready);
    #(1.13);
    forever begin
      pclk = 1'b1;
      #(pclk_period / 2.0);
      pclk = 1'b0;
      #(pclk_period / 2.0 + pclk_stretch);
      pclk_stretch = 0.0;
    end
  end

  // count clk edges
  longint clk_edges = 0;
  real    clk_edge_time = 0.0;

  always @(posedge clk) begin
    clk_edges = clk_edges + 1;
    clk_edge_time = $realtime;
  end

  // error reporting
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= max_errors)
      $display("[%0.3f ns] ERROR %s", $realtime, message);
  endfunction

  // watchdog
  initial begin
    wait (settings_ready);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: the sweep did not end within %0d us", watchdog_us));
    $display("BENCH FAIL");
    $error("commit sweep stopped by its watchdog");
    $finish;
  end

  // address map
  function automatic bit [15:0] address_select(int unit, int slot);
    return 16'(16'h0400 + 16'h0100 * unit + 16'h0010 * slot);
  endfunction

  function automatic bit [15:0] address_action(int word, int half);
    return 16'(16'h1000 + 8 * word + 4 * half);
  endfunction

  function automatic bit [15:0] address_array(int unit, int word, int half);
    return 16'(16'h4000 + 16'h1000 * unit + 8 * word + 4 * half);
  endfunction

  // Drive the packet for the coming edge. Packets up to edge busy_through use the busy slot.
  longint busy_through = -1;

  always @(negedge clk) begin
    if (clk_edges + 1 <= busy_through) begin
      hdr_valid = 1'b1;
      hdr_data = {16{32'(clk_edges)}};
      match_addr = 9'd0;
      match_enable = 4'b0001 << UNIT;
      match_slot = 16'(SLOT) << (4 * UNIT);
    end else begin
      hdr_valid = 1'b0;
      hdr_data = '0;
      match_addr = 9'd0;
      match_enable = 4'b0;
      match_slot = 16'h0;
    end
  end

  // APB monitor
  always @(negedge pclk) begin
    if (settings_ready && presetn === 1'b1) begin
      if ($isunknown(apb_pready))
        fail("apb_pready unknown");
      else if (apb_pready === 1'b1 && !(apb_psel && apb_penable))
        fail("apb_pready high outside an access phase");
    end
  end

  function automatic longint to_ps(real time_ns);
    return longint'($rtoi(time_ns * 1000.0 + 0.5));
  endfunction

  // Return the stretch that puts the pclk edge two periods after the one just passed at the given time
  // after a clk edge.
  function automatic real stretch_for(int place_ps, real edge_time);
    longint period_ps;
    longint offset_ps;
    longint step_ps;
    period_ps = to_ps(clk_period);
    offset_ps = (to_ps(edge_time + 2.0 * pclk_period) - to_ps(clk_edge_time)) % period_ps;
    step_ps = (longint'(place_ps) - offset_ps + 2 * period_ps) % period_ps;
    return step_ps / 1000.0;
  endfunction

  // first access edge of the last transfer
  bit     access_seen = 1'b0;
  real    access_time = 0.0;
  longint access_edges = 0;
  real    access_clk_edge = 0.0;
  int     access_waits = 0;

  // One APB transfer with a setup cycle. With place_ps at 0 or more, its first access edge is placed that
  // long after a clk edge.
  task automatic apb_transfer(input bit write, input bit [15:0] address, input bit [31:0] data,
                              input int place_ps, output logic [31:0] rdata, output logic error);
    real edge_time;
    @(posedge pclk);
    edge_time = $realtime;
    #(1.0);
    if (place_ps >= 0)
      pclk_stretch = stretch_for(place_ps, edge_time);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;

    @(posedge pclk);
    #(1.0);
    apb_penable = 1'b1;

    @(posedge pclk);
    access_time = $realtime;
    access_edges = clk_edges;
    access_clk_edge = clk_edge_time;
    access_seen = 1'b1;
    access_waits = 0;
    forever begin
      #(1.0);
      if (apb_pready === 1'b1)
        break;
      access_waits++;
      if (access_waits > 200) begin
        fail($sformatf("APB access to %04h never ended", address));
        break;
      end
      @(posedge pclk);
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    if (error === 1'b1 && rdata !== 32'h0)
      fail($sformatf("APB access to %04h: apb_prdata %08h with apb_pslverr", address, rdata));

    @(posedge pclk);
    #(1.0);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // transfer that must end OKAY
  task automatic apb_okay(input bit write, input bit [15:0] address, input bit [31:0] data,
                          output logic [31:0] rdata);
    logic error;
    apb_transfer(write, address, data, -1, rdata, error);
    if (error !== 1'b0)
      fail($sformatf("APB %s %04h: pslverr %b, expected OKAY", write ? "write" : "read", address, error));
  endtask

  // known contents of the target word
  bit [31:0] word_low;
  bit [31:0] word_high;

  // tallies
  int trials = 0;
  int okay_answers = 0;
  int error_answers = 0;
  int failed_trials = 0;
  longint offsets_ps [$];

  // One array write with rst_n falling so that the first core reset edge comes reset_offset edges after the
  // commit edge. The request is accepted at the third clk edge after the first access edge, and the access
  // is injected beside the first packet from that edge on that leaves the unit free. It commits at its
  // edge 7, the (9 + busy)th clk edge after the first access edge.
  task automatic commit_trial(int place_ps, int busy, int reset_offset, output longint offset_ps,
                              inout int okay_here, inout int error_here);
    logic [31:0] rdata;
    logic [31:0] seen_low;
    logic [31:0] seen_high;
    logic        error;
    bit [31:0]   value;
    bit          expect_okay;
    longint      commit_edge;
    string       where;
    int          errors_before;
    errors_before = error_count;
    value = word_low + 32'h0001_0001;
    expect_okay = reset_offset >= 0;

    // enable the busy slot, which the last core reset cleared
    if (busy > 0) begin
      apb_okay(1'b1, address_select(UNIT, SLOT), 32'h8000_0000, rdata);
      busy_through = 64'h7FFF_FFFF_FFFF_FFFF;
    end
    @(posedge pclk);

    // write, and drop rst_n around its commit
    access_seen = 1'b0;
    commit_edge = 0;
    fork
      apb_transfer(1'b1, address_array(UNIT, WORD, 0), value, place_ps, rdata, error);
      begin
        wait (access_seen);
        busy_through = busy > 0 ? access_edges + 2 + busy : -1;
        commit_edge = access_edges + 9 + busy;
        while (clk_edges < commit_edge + reset_offset - 3)
          @(negedge clk);
        #(0.1 * clk_period);
        rst_n = 1'b0;
        #(reset_cycles * clk_period);
        rst_n = 1'b1;
      end
    join
    busy_through = -1;
    offset_ps = (to_ps(access_clk_edge) + (commit_edge - access_edges) * to_ps(clk_period) -
                 to_ps(access_time)) % to_ps(pclk_period);
    where = $sformatf("commit %0.2f ns after a pclk edge (busy %0d, phase %0d ps), first reset edge %0d after it",
                      offset_ps / 1000.0, busy, place_ps, reset_offset);

    // read the word from the fifth pclk edge after rst_n rose on
    repeat (4)
      @(posedge pclk);
    apb_okay(1'b0, address_array(UNIT, WORD, 0), 32'h0, seen_low);
    apb_okay(1'b0, address_array(UNIT, WORD, 1), 32'h0, seen_high);

    // judge the answer against the word
    trials++;
    if (error === 1'b0) begin
      okay_answers++;
      okay_here++;
      if (seen_low !== value)
        fail($sformatf("%s: OKAY but the word reads %08h, expected the new %08h", where, seen_low, value));
    end else if (error === 1'b1) begin
      error_answers++;
      error_here++;
      if (seen_low !== word_low)
        fail($sformatf("%s: pslverr but the word reads %08h, expected the old %08h", where, seen_low, word_low));
    end else begin
      fail($sformatf("%s: pslverr %b", where, error));
    end
    if (expect_okay && error !== 1'b0)
      fail($sformatf("%s: expected OKAY, seen pslverr %b", where, error));
    if (!expect_okay && error !== 1'b1)
      fail($sformatf("%s: expected pslverr, seen pslverr %b", where, error));
    if (seen_high !== word_high)
      fail($sformatf("%s: high half changed from %08h to %08h", where, word_high, seen_high));
    word_low = seen_low;
    if (error_count > errors_before)
      failed_trials++;
  endtask

  // Sweep the commit through the pclk cycle at four pclk phases a quarter clk cycle apart, each with the unit
  // held busy for 0 to 6 more slots. At each point the first core reset edge runs from two edges before the
  // commit edge to ten after it.
  task automatic commit_sweep();
    longint offset_ps;
    int     place_ps;
    int     okay_here;
    int     error_here;
    int     failed_before;
    for (int phase = 0; phase < PHASES; phase++) begin
      place_ps = phase_ps + phase * int'(to_ps(clk_period) / PHASES);
      for (int busy = 0; busy <= BUSY_LIMIT; busy++) begin
        okay_here = 0;
        error_here = 0;
        failed_before = failed_trials;
        for (int reset_offset = FIRST_RESET_FROM; reset_offset <= FIRST_RESET_TO; reset_offset++)
          commit_trial(place_ps, busy, reset_offset, offset_ps, okay_here, error_here);
        offsets_ps.push_back(offset_ps);
        $display("[%0.3f ns] commit %0.2f ns after a pclk edge (phase %0d ps, busy %0d): %0d OKAY, %0d pslverr, %0d failed",
                 $realtime, offset_ps / 1000.0, place_ps, busy, okay_here, error_here, failed_trials - failed_before);
      end
    end
  endtask

  // Check that the commits reached every part of the pclk cycle, no two neighbours more than a clk cycle apart.
  task automatic report_coverage();
    longint gap;
    longint widest;
    int     distinct;
    string  list;
    offsets_ps.sort();
    widest = 0;
    distinct = 0;
    list = "";
    foreach (offsets_ps[i]) begin
      if (i > 0)
        gap = offsets_ps[i] - offsets_ps[i - 1];
      else
        gap = offsets_ps[0] + to_ps(pclk_period) - offsets_ps[offsets_ps.size() - 1];
      if (gap > widest)
        widest = gap;
      if (i == 0 || gap > 0) begin
        distinct++;
        list = {list, $sformatf(" %0.2f", offsets_ps[i] / 1000.0)};
      end
    end
    $display("commit offsets, %0d distinct (ns after a pclk edge):%s", distinct, list);
    $display("widest gap between commit offsets %0.2f ns, clk period %0.2f ns", widest / 1000.0, clk_period);
    if (widest > to_ps(clk_period))
      fail($sformatf("the commits leave a gap of %0.2f ns in the pclk cycle", widest / 1000.0));
    if (okay_answers == 0 || error_answers == 0)
      fail("the sweep did not cross the commit edge");
  endtask

  // power-up, set-up and sweep
  initial begin
    logic [31:0] rdata;
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("phase_ps=%d", phase_ps));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    void'($value$plusargs("max_errors=%d", max_errors));
    settings_ready = 1'b1;
    $display("commit sweep: clk %0.3f ns, pclk %0.1f ns, phase %0d ps, rst_n low for %0d clk cycles", clk_period,
             pclk_period, phase_ps, reset_cycles);
    if (phase_ps <= 0 || phase_ps >= to_ps(clk_period) / PHASES)
      fail($sformatf("phase %0d ps must lie inside the first quarter of a clk cycle", phase_ps));

    // assert both resets with both clocks running
    rst_n = 1'b0;
    presetn = 1'b0;
    #(4 * pclk_period);
    presetn = 1'b1;
    rst_n = 1'b1;
    repeat (6)
      @(posedge pclk);

    // give the busy word, its action word and the target word known values
    word_low = 32'h3000_0001;
    word_high = 32'h3000_8000;
    apb_okay(1'b1, address_action(0, 0), 32'h0000_0001, rdata);
    apb_okay(1'b1, address_action(0, 1), 32'h0000_0002, rdata);
    apb_okay(1'b1, address_array(UNIT, BUSY_WORD, 0), 32'h0000_0010, rdata);
    apb_okay(1'b1, address_array(UNIT, BUSY_WORD, 1), 32'h0000_0020, rdata);
    apb_okay(1'b1, address_array(UNIT, WORD, 0), word_low, rdata);
    apb_okay(1'b1, address_array(UNIT, WORD, 1), word_high, rdata);
    apb_okay(1'b0, address_array(UNIT, WORD, 0), 32'h0, rdata);
    if (rdata !== word_low)
      fail($sformatf("target word reads %08h after set-up, expected %08h", rdata, word_low));

    commit_sweep();
    report_coverage();
    $display("commit sweep: %0d writes at %0d commit offsets, %0d OKAY, %0d pslverr, %0d failed, %0d errors", trials,
             offsets_ps.size(), okay_answers, error_answers, failed_trials, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks of the commit sweep failed", error_count);
    end
    $finish;
  end

endmodule
