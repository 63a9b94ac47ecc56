// Surat-SALU APB reset sweep testbench
`timescale 1ns / 1ps

module salu_apb_reset_tb;

  import salu_pkg::SCAN_CHAINS;

  // access kinds of the transfer near the reset
  localparam int ARRAY_LOW_WRITE = 0;
  localparam int ARRAY_HIGH_WRITE = 1;
  localparam int ARRAY_LOW_READ = 2;
  localparam int ARRAY_HIGH_READ = 3;
  localparam int MASK_WRITE = 4;
  localparam int MASK_READ = 5;
  localparam int ACTION_HIGH_WRITE = 6;
  localparam int ACTION_LOW_READ = 7;
  localparam int KINDS = 8;

  // register spaces
  localparam int SPACE_ARRAY = 0;
  localparam int SPACE_ACTION = 1;
  localparam int SPACE_MASK = 2;

  // words of a try
  localparam int TARGET = 0;
  localparam int NEIGHBOUR = 1;
  localparam int DECOY = 2;

  // outcomes of the transfer near the reset
  localparam int OUTCOME_OKAY = 0;
  localparam int OUTCOME_ERROR = 1;
  localparam int OUTCOME_CUT = 2;

  // The fall follows edge E1 to E10 of a try, and the first access edge is E4.
  localparam int ACCESS_EDGE = 4;
  localparam int LAST_FALL_EDGE = 10;
  localparam int ANSWER_LIMIT = 64;
  localparam bit [15:0] ADDRESS_SNAPSHOT = 16'h0000;

  // edges that the fall follows, before and after the first access edge
  int before_access [$] = '{3, 2, 1};
  int after_access [$] = '{4, 5, 6, 7, 8, 9, 10};

  // run settings
  real clk_period = 0.8;
  real pclk_period = 5.0;
  int  seed = 1;
  int  phase_ps = 100;
  int  phase_step_ps = 130;
  int  fall_first_ps = 250;
  int  fall_step_ps = 500;
  int  low_ps = 20000;
  int  recover_edges = 0;
  // The interface gives no width for the setup window, so a generous one is taken.
  int  setup_window_ps = 100;
  int  watchdog_us = 2000;
  int  max_errors = 20;
  int  stop_timeouts = 20;
  bit  settings_ready = 1'b0;

  // design ports
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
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
    .hdr_valid    (1'b0),
    .hdr_data     (512'h0),
    .match_addr   (9'h0),
    .match_enable (4'h0),
    .match_slot   (16'h0),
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

  // A stretch of one low phase moves every later pclk edge against clk.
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

  // last edge of each clock
  real clk_edge_time = 0.0;
  real pclk_edge_time = 0.0;

  always @(posedge clk)
    clk_edge_time = $realtime;

  always @(posedge pclk)
    pclk_edge_time = $realtime;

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
    $error("APB reset sweep stopped by its watchdog");
    $finish;
  end

  function automatic longint to_ps(real time_ns);
    return longint'($rtoi(time_ns * 1000.0 + 0.5));
  endfunction

  // address map
  function automatic bit [15:0] address_of(int space, int unit, int index, int half);
    case (space)
      SPACE_ARRAY:  return 16'(16'h4000 + 16'h1000 * unit + 8 * index + 4 * half);
      SPACE_ACTION: return 16'(16'h1000 + 8 * index + 4 * half);
      default:      return 16'(16'h0404 + 16'h0100 * unit + 16'h0010 * index + 4 * half);
    endcase
  endfunction

  function automatic int space_of(int kind);
    case (kind)
      MASK_WRITE, MASK_READ:             return SPACE_MASK;
      ACTION_HIGH_WRITE, ACTION_LOW_READ: return SPACE_ACTION;
      default:                           return SPACE_ARRAY;
    endcase
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      ARRAY_LOW_WRITE:   return "write ARRAY.LO";
      ARRAY_HIGH_WRITE:  return "write ARRAY.HI";
      ARRAY_LOW_READ:    return "read ARRAY.LO";
      ARRAY_HIGH_READ:   return "read ARRAY.HI";
      MASK_WRITE:        return "write MASK_A";
      MASK_READ:         return "read MASK_A";
      ACTION_HIGH_WRITE: return "write ACTION.HI";
      default:           return "read ACTION.LO";
    endcase
  endfunction

  function automatic bit kind_writes(int kind);
    return kind == ARRAY_LOW_WRITE || kind == ARRAY_HIGH_WRITE || kind == MASK_WRITE || kind == ACTION_HIGH_WRITE;
  endfunction

  // half of the target that the transfer names
  function automatic int kind_half(int kind);
    return (kind == ARRAY_HIGH_WRITE || kind == ARRAY_HIGH_READ || kind == ACTION_HIGH_WRITE) ? 1 : 0;
  endfunction

  function automatic string ordinal(int number);
    case (number)
      1:       return "1st";
      2:       return "2nd";
      3:       return "3rd";
      default: return $sformatf("%0dth", number);
    endcase
  endfunction

  // where presetn falls, against the first access edge A
  function automatic string fall_name(int fall_edge, int fall_ps);
    if (fall_edge < ACCESS_EDGE)
      return $sformatf("fall %0.3f ns after a pclk edge, first access edge %s after it", fall_ps / 1000.0,
                       ordinal(ACCESS_EDGE - fall_edge));
    return $sformatf("fall %0.3f ns after edge A+%0d", fall_ps / 1000.0, fall_edge - ACCESS_EDGE);
  endfunction

  function automatic string position_name(int fall_edge);
    if (fall_edge < ACCESS_EDGE)
      return $sformatf("the first access edge %s after the fall", ordinal(ACCESS_EDGE - fall_edge));
    return $sformatf("the fall after edge A+%0d", fall_edge - ACCESS_EDGE);
  endfunction

  // Give every value of a try its own try number and role, so a stale value is never mistaken for a fresh one.
  function automatic bit [31:0] value_for(int try_number, int role);
    bit [31:0] mix;
    mix = 32'(seed) * 32'h9E37_79B9 ^ 32'(try_number) * 32'h85EB_CA6B ^ 32'(role) * 32'hC2B2_AE35;
    return {4'(role + 1), 12'(try_number), mix[31:16] ^ mix[15:0]};
  endfunction

  // Sampling happens on the falling edge, where every output and drive is the value that the next rising
  // edge takes. quiet is set from the end of the transfer near the reset to the next first access edge.
  bit monitor_on = 1'b0;
  bit quiet = 1'b0;

  always @(negedge pclk) begin
    if (monitor_on) begin
      if ($isunknown(apb_pready))
        fail("apb_pready unknown");
      else if (apb_pready === 1'b1 && quiet)
        fail($sformatf("apb_pready high after the transfer near the APB reset ended (psel %b, penable %b, pslverr %b)",
                       apb_psel, apb_penable, apb_pslverr));
      else if (apb_pready === 1'b1 && !(apb_psel && apb_penable))
        fail("apb_pready high outside an access phase");
    end
  end

  // answer edges of the ordinary transfers, counted from the first access edge
  int earliest_answer = ANSWER_LIMIT + 1;
  int latest_answer = 0;
  int timeouts = 0;

  // One APB transfer with a setup cycle, started at the next pclk edge
  task automatic apb_transfer(input bit write, input bit [15:0] address, input bit [31:0] data,
                              output logic [31:0] rdata, output logic error);
    int waits;
    @(posedge pclk);
    #(1.0);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;

    @(posedge pclk);
    #(1.0);
    apb_penable = 1'b1;

    @(posedge pclk);
    quiet = 1'b0;
    waits = 0;
    forever begin
      #(1.0);
      if (apb_pready === 1'b1)
        break;
      waits++;
      if (waits > ANSWER_LIMIT) begin
        timeouts++;
        fail($sformatf("APB %s %04h not answered within %0d pclk cycles", write ? "write" : "read", address,
                       ANSWER_LIMIT));
        break;
      end
      @(posedge pclk);
    end
    rdata = apb_prdata;
    error = apb_pready === 1'b1 ? apb_pslverr : 1'bx;
    if (apb_pready === 1'b1 && waits + 1 < earliest_answer)
      earliest_answer = waits + 1;
    if (apb_pready === 1'b1 && waits + 1 > latest_answer)
      latest_answer = waits + 1;
    if (error === 1'b1 && rdata !== 32'h0)
      fail($sformatf("APB access to %04h: apb_prdata %08h with apb_pslverr", address, rdata));

    @(posedge pclk);
    #(1.0);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input bit [15:0] address, input bit [31:0] data, input string where);
    logic [31:0] rdata;
    logic        error;
    apb_transfer(1'b1, address, data, rdata, error);
    if (error !== 1'b0)
      fail($sformatf("%s: write %04h ended with pslverr %b, expected OKAY", where, address, error));
  endtask

  task automatic apb_read(input bit [15:0] address, input string where, output logic [31:0] rdata);
    logic error;
    apb_transfer(1'b0, address, 32'h0, rdata, error);
    if (error !== 1'b0)
      fail($sformatf("%s: read %04h ended with pslverr %b, expected OKAY", where, address, error));
  endtask

  task automatic apb_read_expect(input bit [15:0] address, input bit [31:0] expected, input string where);
    logic [31:0] rdata;
    apb_read(address, where, rdata);
    if (rdata !== expected)
      fail($sformatf("%s: %04h reads %08h, expected %08h", where, address, rdata, expected));
  endtask

  // Return the stretch that puts the pclk edge the given number of periods after the one just passed at
  // place_ps after a clk edge.
  function automatic real stretch_for(int place_ps, real edge_time, int periods);
    longint period_ps;
    longint offset_ps;
    longint step_ps;
    period_ps = to_ps(clk_period);
    offset_ps = (to_ps(edge_time + periods * pclk_period) - to_ps(clk_edge_time)) % period_ps;
    step_ps = (longint'(place_ps) - offset_ps + 2 * period_ps) % period_ps;
    return step_ps / 1000.0;
  endfunction

  // a pin change this close before a pclk edge may be resolved one edge late
  function automatic bit in_setup_window(real change_time);
    longint to_edge_ps;
    to_edge_ps = to_ps(pclk_edge_time + pclk_period) - to_ps(change_time);
    return to_edge_ps <= setup_window_ps;
  endfunction

  // known contents of the three words of a try, and of SNAPSHOT and the staging register
  bit [31:0] known [3][2];
  bit [31:0] snapshot;
  bit [31:0] staging;

  // details of the last try, for the group report
  longint access_phase_ps;
  int     answer_edge;

  // Put known values in the words of a try. The last transfer before the try writes the decoy word with a
  // fresh value, so a repeat of it, or its data or address leaking into the try, changes a word that is
  // read back.
  task automatic prepare(int kind, int try_number, int unit, int index [3], string where);
    int space;
    space = space_of(kind);
    for (int word = TARGET; word <= DECOY; word++)
      for (int half = 0; half < 2; half++) begin
        known[word][half] = value_for(try_number, 2 * word + half);
        apb_write(address_of(space, unit, index[word], half), known[word][half], where);
      end
    if (space == SPACE_ACTION)
      staging = known[DECOY][0];

    // load SNAPSHOT from the neighbour
    if (space != SPACE_MASK) begin
      apb_read_expect(address_of(space, unit, index[NEIGHBOUR], 0), known[NEIGHBOUR][0], where);
      snapshot = known[NEIGHBOUR][1];
    end

    // rewrite the decoy, which is the transfer just before the try
    if (space == SPACE_ACTION) begin
      known[DECOY][1] = value_for(try_number, 6);
      apb_write(address_of(space, unit, index[DECOY], 1), known[DECOY][1], where);
    end else begin
      known[DECOY][0] = value_for(try_number, 6);
      apb_write(address_of(space, unit, index[DECOY], 0), known[DECOY][0], where);
    end
  endtask

  // One transfer near an APB reset. Counting pclk edges from E0, the edge at which the stretch is set, the
  // setup phase is sampled at E3 and the first access edge is E4. presetn falls fall_ps after E(fall_edge).
  //
  // The first APB reset edge is the 3rd edge after the fall, E(fall_edge + 3), or the 4th when the fall lies
  // in the setup window of the 1st edge. An answer sampled at an edge up to and including the latest of
  // these counts as given before the first reset edge, because apb_pready comes from a register and was
  // loaded at the edge before. The master holds the transfer until it samples apb_pready or through that
  // edge, and then drops it.
  task automatic near_reset_transfer(input bit write, input bit [15:0] address, input bit [31:0] data,
                                     input int fall_edge, input int fall_ps, input int place_ps,
                                     output int outcome, output logic [31:0] rdata, output bit late_possible,
                                     output bit rise_late_possible);
    real    start_time;
    real    access_time;
    real    rise_time;
    int     last_edge;
    int     current;
    logic   error;
    bit     answered;
    @(posedge pclk);
    #(1.0);
    start_time = pclk_edge_time;
    pclk_stretch = stretch_for(place_ps, start_time, ACCESS_EDGE);
    late_possible = fall_ps >= to_ps(pclk_period) - setup_window_ps;
    last_edge = fall_edge + 3 + (late_possible ? 1 : 0);
    answered = 1'b0;
    error = 1'bx;
    rdata = 32'hx;

    fork
      // reset
      begin
        repeat (fall_edge)
          @(posedge pclk);
        #(fall_ps / 1000.0);
        presetn = 1'b0;
        #(low_ps / 1000.0);
        presetn = 1'b1;
        rise_time = $realtime;
        rise_late_possible = in_setup_window(rise_time);
      end

      // master
      begin
        repeat (2)
          @(posedge pclk);
        #(1.0);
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
        #(1.0);
        access_phase_ps = ((to_ps(access_time) - to_ps(clk_edge_time)) % to_ps(clk_period) + to_ps(clk_period)) %
                          to_ps(clk_period);

        // what is seen 1 ns after edge current is sampled at edge current + 1
        current = ACCESS_EDGE;
        while (!answered && current < last_edge) begin
          if (apb_pready === 1'b1) begin
            answered = 1'b1;
            rdata = apb_prdata;
            error = apb_pslverr;
          end
          @(posedge pclk);
          #(1.0);
          current++;
        end
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        quiet = 1'b1;
        answer_edge = answered ? current - ACCESS_EDGE : 0;
      end
    join

    if (answered && error === 1'b1 && rdata !== 32'h0)
      fail($sformatf("APB access to %04h near the reset: apb_prdata %08h with apb_pslverr", address, rdata));
    if (!answered)
      outcome = OUTCOME_CUT;
    else if (error === 1'b0)
      outcome = OUTCOME_OKAY;
    else
      outcome = OUTCOME_ERROR;
  endtask

  // tallies
  int tries = 0;
  int okay_answers = 0;
  int error_answers = 0;
  int cut_transfers = 0;
  int failed_tries = 0;
  int cut_effects = 0;
  int tries_by_kind [KINDS];
  int tries_by_position [LAST_FALL_EDGE + 1];
  int okay_by_position [LAST_FALL_EDGE + 1];
  int cut_by_position [LAST_FALL_EDGE + 1];
  int effects_by_position [LAST_FALL_EDGE + 1];
  int errors_by_position [LAST_FALL_EDGE + 1];
  int fall_offsets [$];

  // One try: known values, the transfer near the reset, the recovery and the read-back.
  task automatic reset_try(int kind, int fall_edge, int fall_ps, int place_ps, inout int okay_here,
                           inout int error_here, inout int cut_here);
    int          space;
    int          unit;
    int          half;
    int          index [3];
    int          outcome;
    int          errors_before;
    bit          write;
    bit          late_possible;
    bit          rise_late_possible;
    bit          may_take_effect;
    bit          must_take_effect;
    bit          must_answer;
    bit          effect_seen;
    bit [31:0]   value;
    bit [63:0]   old_target;
    bit [63:0]   new_target;
    logic [63:0] seen_target;
    bit [31:0]   snapshot_after;
    logic [31:0] rdata;
    logic [31:0] seen [3][2];
    logic [31:0] seen_snapshot;
    string       where;

    errors_before = error_count;
    space = space_of(kind);
    write = kind_writes(kind);
    half = kind_half(kind);
    unit = tries % 4;
    if (space == SPACE_MASK) begin
      index[TARGET] = tries % 10;
      index[NEIGHBOUR] = index[TARGET] + 1;
      index[DECOY] = index[TARGET] + 2;
    end else begin
      index[TARGET] = 8 * ((tries / 4) % 64);
      index[NEIGHBOUR] = index[TARGET] + 1;
      index[DECOY] = index[TARGET] + 4;
    end
    value = value_for(tries, 7);
    where = $sformatf("try %0d, %s %04h, %s, clk phase %0d ps", tries, kind_name(kind),
                      address_of(space, unit, index[TARGET], half), fall_name(fall_edge, fall_ps), place_ps);

    prepare(kind, tries, unit, index, where);

    near_reset_transfer(write, address_of(space, unit, index[TARGET], half), value, fall_edge, fall_ps, place_ps,
                        outcome, rdata, late_possible, rise_late_possible);
    where = $sformatf("%s (measured %0d ps)", where, access_phase_ps);

    // Recover. The first access edge of the next transfer is the first edge at which the APB side runs, the
    // 5th after presetn rises, or the 6th when the rise lies in a setup window.
    @(posedge pclk);
    repeat (1 + (rise_late_possible ? 1 : 0) + recover_edges)
      @(posedge pclk);
    #(1.0);
    apb_read(address_of(space, unit, index[NEIGHBOUR], 1), {where, ", first transfer after the reset"},
             seen[NEIGHBOUR][1]);
    if (seen[NEIGHBOUR][1] !== known[NEIGHBOUR][1])
      fail($sformatf("%s: first transfer after the reset read %08h, expected %08h", where, seen[NEIGHBOUR][1],
                     known[NEIGHBOUR][1]));

    // read back
    if (space != SPACE_MASK)
      apb_read(ADDRESS_SNAPSHOT, where, seen_snapshot);
    apb_read(address_of(space, unit, index[TARGET], 0), where, seen[TARGET][0]);
    apb_read(address_of(space, unit, index[TARGET], 1), where, seen[TARGET][1]);
    apb_read(address_of(space, unit, index[NEIGHBOUR], 0), where, seen[NEIGHBOUR][0]);
    apb_read(address_of(space, unit, index[DECOY], 0), where, seen[DECOY][0]);
    apb_read(address_of(space, unit, index[DECOY], 1), where, seen[DECOY][1]);

    // An answer is a full effect. A cut transfer whose request was never raised has none, and any other cut
    // transfer has none or its full effect once.
    must_take_effect = outcome == OUTCOME_OKAY;
    may_take_effect = outcome == OUTCOME_OKAY ||
                      (outcome == OUTCOME_CUT && (fall_edge > ACCESS_EDGE - 3 || late_possible));

    // With every slot free, a transfer ends by A+6. When the first reset edge comes at A+6 or later, the
    // answer was loaded before it, so the transfer must not be cut.
    must_answer = fall_edge + 3 >= ACCESS_EDGE + 6;

    // the answer
    tries++;
    tries_by_kind[kind]++;
    tries_by_position[fall_edge]++;
    case (outcome)
      OUTCOME_OKAY: begin
        okay_answers++;
        okay_here++;
        okay_by_position[fall_edge]++;
        if (!write && rdata !== known[TARGET][half])
          fail($sformatf("%s: OKAY at edge A+%0d with %08h, expected %08h", where, answer_edge, rdata,
                         known[TARGET][half]));
      end
      OUTCOME_ERROR: begin
        error_answers++;
        error_here++;
        errors_by_position[fall_edge]++;
        fail($sformatf("%s: answered at edge A+%0d with pslverr, expected OKAY or no answer", where, answer_edge));
      end
      default: begin
        cut_transfers++;
        cut_here++;
        cut_by_position[fall_edge]++;
        if (must_answer)
          fail($sformatf("%s: no answer by edge A+6, before the first APB reset edge, expected OKAY", where));
      end
    endcase

    // the target, old or with the full effect
    effect_seen = 1'b0;
    old_target = {known[TARGET][1], known[TARGET][0]};
    new_target = old_target;
    snapshot_after = snapshot;
    case (kind)
      ARRAY_LOW_WRITE, MASK_WRITE:     new_target[31:0] = value;
      ARRAY_HIGH_WRITE:                new_target[63:32] = value;
      ACTION_HIGH_WRITE:               new_target = {value, staging};
      ARRAY_LOW_READ, ACTION_LOW_READ: snapshot_after = known[TARGET][1];
      default: ;
    endcase
    seen_target = {seen[TARGET][1], seen[TARGET][0]};
    if (seen_target === new_target && new_target != old_target) begin
      if (!may_take_effect)
        fail($sformatf("%s: the target %016h took the effect, expected none", where, seen_target));
      else if (outcome == OUTCOME_CUT)
        effect_seen = 1'b1;
    end else if (seen_target === old_target) begin
      if (must_take_effect && new_target != old_target)
        fail($sformatf("%s: OKAY but the target kept %016h, expected %016h", where, seen_target, new_target));
    end else begin
      fail($sformatf("%s: the target reads %016h, expected %016h or %016h", where, seen_target, old_target,
                     new_target));
    end

    // SNAPSHOT, old or loaded by the try
    if (space != SPACE_MASK) begin
      if (seen_snapshot === snapshot_after && snapshot_after != snapshot) begin
        if (!may_take_effect)
          fail($sformatf("%s: SNAPSHOT %08h was loaded, expected no effect", where, seen_snapshot));
        else if (outcome == OUTCOME_CUT)
          effect_seen = 1'b1;
      end else if (seen_snapshot === snapshot) begin
        if (must_take_effect && snapshot_after != snapshot)
          fail($sformatf("%s: OKAY but SNAPSHOT kept %08h, expected %08h", where, seen_snapshot, snapshot_after));
      end else begin
        fail($sformatf("%s: SNAPSHOT reads %08h, expected %08h or %08h", where, seen_snapshot, snapshot,
                       snapshot_after));
      end
    end

    // the other words, unchanged
    if (seen[NEIGHBOUR][0] !== known[NEIGHBOUR][0])
      fail($sformatf("%s: the neighbour's low half reads %08h, expected %08h", where, seen[NEIGHBOUR][0],
                     known[NEIGHBOUR][0]));
    for (int half_index = 0; half_index < 2; half_index++)
      if (seen[DECOY][half_index] !== known[DECOY][half_index])
        fail($sformatf("%s: the decoy's half %0d reads %08h, expected %08h", where, half_index,
                       seen[DECOY][half_index], known[DECOY][half_index]));

    if (effect_seen) begin
      cut_effects++;
      effects_by_position[fall_edge]++;
    end

    if (error_count > errors_before)
      failed_tries++;
  endtask

  // Sweep the fall through the pclk cycle after each of the given edges, over every kind. The clk phase of
  // the first access edge moves by phase_step_ps from try to try.
  task automatic reset_sweep(input int fall_edges [$]);
    int  place_ps;
    int  okay_here;
    int  error_here;
    int  cut_here;
    int  failed_before;
    longint lowest_phase;
    longint highest_phase;
    foreach (fall_offsets[offset_index]) begin
      foreach (fall_edges[position]) begin
        okay_here = 0;
        error_here = 0;
        cut_here = 0;
        failed_before = failed_tries;
        lowest_phase = to_ps(clk_period);
        highest_phase = 0;
        for (int kind = 0; kind < KINDS; kind++) begin
          place_ps = (phase_ps + tries * phase_step_ps) % int'(to_ps(clk_period));
          reset_try(kind, fall_edges[position], fall_offsets[offset_index], place_ps, okay_here, error_here,
                    cut_here);
          if (access_phase_ps < lowest_phase)
            lowest_phase = access_phase_ps;
          if (access_phase_ps > highest_phase)
            highest_phase = access_phase_ps;
        end
        $display("[%0.3f ns] %s: %0d OKAY, %0d cut, %0d pslverr, %0d failed (clk phase %0d to %0d ps)",
                 $realtime, fall_name(fall_edges[position], fall_offsets[offset_index]), okay_here, cut_here,
                 error_here, failed_tries - failed_before, lowest_phase, highest_phase);

        // stop a run whose transfers hang, because each then waits for the bench's time-out
        if (timeouts >= stop_timeouts) begin
          $display("apb reset sweep: stopped after %0d transfers were not answered", timeouts);
          return;
        end
      end
    end
  endtask

  function automatic void report_position(int fall_edge);
    $display("apb reset sweep: %0d tries with %s, %0d OKAY, %0d cut (%0d of them with their effect), %0d pslverr",
             tries_by_position[fall_edge], position_name(fall_edge), okay_by_position[fall_edge],
             cut_by_position[fall_edge], effects_by_position[fall_edge], errors_by_position[fall_edge]);
  endfunction

  // power-up, set-up and sweep
  initial begin
    int period_ps;
    int okay_after_access;
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("phase_ps=%d", phase_ps));
    void'($value$plusargs("phase_step_ps=%d", phase_step_ps));
    void'($value$plusargs("fall_first_ps=%d", fall_first_ps));
    void'($value$plusargs("fall_step_ps=%d", fall_step_ps));
    void'($value$plusargs("low_ps=%d", low_ps));
    void'($value$plusargs("recover_edges=%d", recover_edges));
    void'($value$plusargs("setup_window_ps=%d", setup_window_ps));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("stop_timeouts=%d", stop_timeouts));
    settings_ready = 1'b1;

    // fall offsets, with two just after and two just before an edge
    period_ps = int'(to_ps(pclk_period));
    fall_offsets.push_back(10);
    fall_offsets.push_back(50);
    for (int offset = fall_first_ps; offset < period_ps - setup_window_ps - 50; offset += fall_step_ps)
      fall_offsets.push_back(offset);
    fall_offsets.push_back(period_ps - 50);
    fall_offsets.push_back(period_ps - 10);

    $display("apb reset sweep: clk %0.3f ns, pclk %0.1f ns, seed %0d, clk phase from %0d ps in steps of %0d ps",
             clk_period, pclk_period, seed, phase_ps, phase_step_ps);
    $display("apb reset sweep: %0d fall offsets, presetn low for %0.3f ns, next transfer %0d edges after the first running edge",
             fall_offsets.size(), low_ps / 1000.0, recover_edges);
    $display("apb reset sweep: fall with the first access edge A the 1st to 3rd edge after it, then after edges A+0 to A+%0d",
             LAST_FALL_EDGE - ACCESS_EDGE);
    if (low_ps < 4 * period_ps)
      fail($sformatf("presetn low for %0d ps, below the minimum of 4 pclk cycles", low_ps));
    if (fall_first_ps <= 50 || fall_step_ps <= 0 || setup_window_ps < 50)
      fail("fall offsets out of range");

    // assert both resets with both clocks running
    rst_n = 1'b0;
    presetn = 1'b0;
    #(4 * pclk_period);
    presetn = 1'b1;
    rst_n = 1'b1;
    repeat (8)
      @(posedge pclk);
    monitor_on = 1'b1;

    // sweep the fall before the first access edge, then after it
    reset_sweep(before_access);
    if (timeouts < stop_timeouts)
      reset_sweep(after_access);

    // Fail a run in which no transfer is answered before a reset that falls after its first access edge,
    // because the checks of such answers then pass without running.
    okay_after_access = 0;
    foreach (after_access[position])
      okay_after_access += okay_by_position[after_access[position]];
    if (okay_after_access == 0)
      fail("no transfer was answered OKAY with presetn falling after its first access edge");

    $display("apb reset sweep: %0d tries, %0d OKAY, %0d cut (%0d of them with their effect), %0d pslverr, %0d failed, %0d errors",
             tries, okay_answers, cut_transfers, cut_effects, error_answers, failed_tries, error_count);
    $display("apb reset sweep: ordinary transfers answered at edges A+%0d to A+%0d of their first access edge A",
             earliest_answer, latest_answer);
    for (int kind = 0; kind < KINDS; kind++)
      $display("apb reset sweep: %0d tries of %s", tries_by_kind[kind], kind_name(kind));
    foreach (before_access[position])
      report_position(before_access[position]);
    foreach (after_access[position])
      report_position(after_access[position]);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks of the APB reset sweep failed", error_count);
    end
    $finish;
  end

endmodule
