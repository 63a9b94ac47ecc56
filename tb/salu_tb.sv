// Surat-SALU testbench
`timescale 1ns / 1ps

// Pin activity that the traffic explains, for the pin monitors
package salu_pins_pkg;

  import salu_pkg::UNIT_COUNT;

  localparam int BANKS = 4;

  // Set at each falling clk edge for the rising edge that follows
  bit             armed = 1'b0;
  bit [BANKS-1:0] read_explained [UNIT_COUNT];
  bit [BANKS-1:0] write_explained [UNIT_COUNT];
  bit             load_explained = 1'b0;

  // Reads, writes and loads that the control-plane transfer in progress may add
  int read_allowance [UNIT_COUNT][BANKS];
  int write_allowance [UNIT_COUNT][BANKS];
  int load_allowance = 0;

endpackage

module salu_tb;

  import salu_pkg::SLOT_COUNT;
  import salu_pkg::SCAN_CHAINS;
  import salu_model_pkg::*;
  import salu_pins_pkg::*;

  typedef enum int {
    TRAFFIC_IDLE,
    TRAFFIC_RANDOM,
    TRAFFIC_FULL,
    TRAFFIC_BUSY,
    TRAFFIC_SPARSE
  } traffic_t;

  typedef struct {
    packet_t packet;
    bit      cp_here;
    bit      probe;
  } directed_t;

  typedef struct {
    bit     active;
    space_t space;
    int     unit;
    int     slot;
    int     word;
  } lock_t;

  // run settings
  string test_name = "workload";
  int    seed_value = 1;
  real   clk_period = 1.0;
  real   pclk_period = 5.0;
  real   pclk_phase = 1.37;

  // minimum reset lengths, from the specification's reset section
  int    core_reset_minimum = 12;
  localparam int apb_reset_minimum = 4;
  int    watchdog_us = 0;
  int    max_errors = 40;
  bit    settings_ready = 1'b0;

  salu_model  model;
  salu_random rng;

  // design ports
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic         test_mode = 1'b0;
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
    .test_mode    (test_mode),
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

  // A stretch delays every later pclk edge once, as drift between the asynchronous clocks would.
  real pclk_stretch = 0.0;

  initial begin
    real half;
    wait (settings_ready);
    #(pclk_phase);
    forever begin
      half = pclk_period / 2.0 + pclk_stretch;
      pclk_stretch = 0.0;
      #(half);
      pclk = ~pclk;
    end
  end

  longint edge_count = 0;
  always @(posedge clk) edge_count = edge_count + 1;

  // Copy the reset structure of both domains (two-flop synchronizer, then two plain flops), so the bench
  // knows which edges the design treats as in reset.
  logic core_sync_1 = 1'b1;
  logic core_sync_2 = 1'b1;
  logic core_hold_1 = 1'b1;
  logic core_hold_2 = 1'b1;
  logic apb_sync_1 = 1'b1;
  logic apb_sync_2 = 1'b1;
  logic apb_hold_1 = 1'b1;
  logic apb_hold_2 = 1'b1;
  logic apb_reset_sampled = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_sync_1 <= 1'b0;
      core_sync_2 <= 1'b0;
    end else begin
      core_sync_1 <= 1'b1;
      core_sync_2 <= core_sync_1;
    end
  end

  always @(posedge clk) begin
    core_hold_1 <= core_sync_2;
    core_hold_2 <= core_hold_1;
  end

  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_sync_1 <= 1'b0;
      apb_sync_2 <= 1'b0;
    end else begin
      apb_sync_1 <= 1'b1;
      apb_sync_2 <= apb_sync_1;
    end
  end

  always @(posedge pclk) begin
    apb_hold_1 <= apb_sync_2;
    apb_hold_2 <= apb_hold_1;
    apb_reset_sampled <= !apb_hold_2;
  end

  // error reporting
  int error_count = 0;
  int output_checks = 0;
  int results_seen = 0;
  int apb_checks = 0;
  int packets_sent = 0;
  int apb_accesses = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= max_errors)
      $display("[%t] ERROR %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%t] %s: %s", $realtime, test_name, message);
  endfunction

  // expected outputs, indexed by the edge after which they show
  result_t   expected [16];
  change_t   changes [16];
  directed_t directed [$];
  traffic_t  traffic = TRAFFIC_IDLE;
  bit        checking = 1'b0;
  bit        x_checking = 1'b0;
  bit        apb_checking = 1'b0;
  bit        core_was_in_reset = 1'b0;
  int        core_resets_seen = 0;

  // traffic settings
  bit [3:0]       busy_units = 4'b0;
  int             busy_slot [UNITS];
  bit [8:0]       busy_index [UNITS];
  int             sparse_unit = 0;
  int             sparse_slot = 1;
  bit [8:0]       sparse_index = 9'h0;
  int             sparse_percent = 75;
  int             sparse_count = 0;
  longint         busy_gap_edge = -1;
  bit [8:0]       action_pool [$];
  bit [8:0]       recent [UNITS][4];
  int             random_valid_percent = 85;
  int             random_enable_percent = 75;
  int             random_slot_limit = 16;
  bit [31:0]      value_pool [8];
  lock_t          lock;

  longint lock_release_edge = -1;
  bit     cycles_running = 1'b0;

  // words written by packets around the last core reset
  typedef struct {
    int unit;
    int word;
  } place_t;

  place_t touched [$];

  // slot-placed control-plane access
  bit        slot_cp_pending = 1'b0;
  bit        slot_cp_taken = 1'b0;
  bit        slot_cp_write = 1'b0;
  bit [15:0] slot_cp_address = 16'h0;
  bit [31:0] slot_cp_data = 32'h0;
  response_t slot_cp_response;

  // values of the word under a read that packets may change
  bit        watch_active = 1'b0;
  int        watch_unit = 0;
  int        watch_word = 0;
  bit [63:0] watch_values [$];
  int        window_reads = 0;
  int        window_changes = 0;

  // Array reads and writes and action-word loads that the packets explain, by edge
  bit [3:0] read_plan [16][UNITS];
  bit [3:0] write_plan [16][UNITS];
  bit       load_plan [16];
  bit       pins_armed = 1'b0;
  int       first_reset_edges = 0;

  // packets served by each slot, from the results seen
  int served [UNITS][16];
  int expected_slot [16][UNITS];

  // figures
  longint probe_edge = -1;
  int     latency_seen = -1;
  longint count_first = -1;
  longint count_last = -1;
  longint updates_counted = 0;

  // Packet and instruction generators. They are methods of a class, which Verilator compiles once, because a
  // module function is copied into each of its calls.
  class stimulus_generator;

    function bit [511:0] random_header();
      bit [511:0] data;
      for (int c = 0; c < CONTAINERS; c++) begin
        if (rng.chance(40))
          data[32 * c +: 32] = value_pool[rng.below(8)];
        else
          data[32 * c +: 32] = rng.next32();
      end
      return data;
    endfunction

    function bit [8:0] pick_action_word();
      bit [8:0] word;
      for (int tries = 0; tries < 8; tries++) begin
        word = action_pool[rng.below(action_pool.size())];
        if (!(lock.active && lock.space == SPACE_ACTION && lock.word == int'(word)))
          return word;
      end
      return action_pool[0];
    endfunction

    // Steer a unit to a word through A, which works for slots that hash A[8:0] alone.
    function void steer(inout packet_t p, input int unit, input bit [8:0] index);
      int slot;
      int sel_a;
      slot = model.unit_slot(p, unit);
      if (slot >= SLOT_COUNT)
        return;
      if (model.mask_a[unit][slot] != 32'h1FF || model.mask_b[unit][slot] != 32'h0)
        return;
      sel_a = int'(model.select[unit][slot][3:0]);
      p.data[32 * sel_a +: 9] = model.source_for_index(unit, index);
    endfunction

    function packet_t index_packet(bit [3:0] enable, bit [15:0] slots, bit [3:0][8:0] indices,
                                             bit [8:0] address);
      packet_t p;
      p.valid = 1'b1;
      p.data = random_header();
      p.addr = address;
      p.enable = enable;
      p.slots = slots;
      for (int u = 0; u < UNITS; u++) begin
        if (enable[u])
          steer(p, u, indices[u]);
      end
      for (int u = 0; u < UNITS; u++) begin
        if (model.uses(p, u) && model.index_of(p, u) != indices[u])
          fail($sformatf("bench: unit %0d could not be steered to word %0d", u, indices[u]));
      end
      return p;
    endfunction

    function packet_t idle_packet();
      packet_t p;
      p.valid = 1'b0;
      p.data = rng.chance(50) ? random_header() : '0;
      p.addr = 9'(rng.next32());
      p.enable = 4'(rng.next32());
      p.slots = 16'(rng.next32());
      return p;
    endfunction

    function packet_t random_packet();
      packet_t p;
      p.valid = rng.chance(random_valid_percent);
      p.data = random_header();
      p.addr = pick_action_word();
      p.enable = 4'b0;
      for (int u = 0; u < UNITS; u++) begin
        p.enable[u] = rng.chance(random_enable_percent);
        if (rng.chance(85))
          p.slots[4 * u +: 4] = 4'(rng.below(random_slot_limit < SLOT_COUNT ? random_slot_limit : SLOT_COUNT));
        else
          p.slots[4 * u +: 4] = 4'(rng.below(16));
      end
      return p;
    endfunction

    function packet_t full_packet();
      packet_t p;
      bit [8:0] index;
      p.valid = 1'b1;
      p.data = random_header();
      p.addr = pick_action_word();
      p.enable = 4'hF;
      for (int u = 0; u < UNITS; u++) begin
        if (rng.chance(70)) begin
          p.slots[4 * u +: 4] = 4'd0;
          index = rng.chance(60) ? recent[u][rng.below(4)] : 9'(rng.next32());
          steer(p, u, index);
        end else begin
          p.slots[4 * u +: 4] = 4'(rng.range(1, 3));
        end
      end
      return p;
    endfunction

    function packet_t busy_packet();
      packet_t p;
      p.valid = 1'b1;
      p.data = random_header();
      p.addr = pick_action_word();
      p.enable = busy_units;
      p.slots = 16'h0;
      for (int u = 0; u < UNITS; u++)
        p.slots[4 * u +: 4] = 4'(busy_slot[u]);
      for (int u = 0; u < UNITS; u++) begin
        if (busy_units[u])
          steer(p, u, busy_index[u]);
      end
      return p;
    endfunction

    function packet_t sparse_packet();
      packet_t p;
      p.valid = 1'b1;
      p.data = random_header();
      p.addr = pick_action_word();
      p.enable = 4'b0;
      p.slots = 16'h0;
      p.slots[4 * sparse_unit +: 4] = 4'(sparse_slot);
      if (rng.chance(sparse_percent)) begin
        p.enable[sparse_unit] = 1'b1;
        steer(p, sparse_unit, sparse_index);
      end
      return p;
    endfunction

    function bit config_locked(int unit, int slot);
      if (!lock.active)
        return 1'b0;
      case (lock.space)
        SPACE_SEED: return lock.unit == unit;
        SPACE_SELECT, SPACE_MASK_A, SPACE_MASK_B, SPACE_COND, SPACE_UPDATE_LO, SPACE_UPDATE_HI:
          return lock.unit == unit && lock.slot == slot;
        default: return 1'b0;
      endcase
    endfunction

    // Keep generated packets off whatever the control plane is changing, and off unknown memory.
    function packet_t keep_clear(packet_t p);
      if (!p.valid)
        return p;
      if (action_pool.size() > 0 && lock.active && lock.space == SPACE_ACTION && lock.word == int'(p.addr))
        p.addr = pick_action_word();
      for (int u = 0; u < UNITS; u++) begin
        if (p.enable[u]) begin
          if (config_locked(u, model.unit_slot(p, u))) begin
            p.enable[u] = 1'b0;
          end else if (model.uses(p, u)) begin
            if (lock.active && lock.space == SPACE_ARRAY && lock.unit == u && lock.word == int'(model.index_of(p, u)))
              p.enable[u] = 1'b0;
            else if (!model.predictable(p, u))
              p.enable[u] = 1'b0;
          end
        end
      end
      return p;
    endfunction

    // packet for every unit through one index slot, each unit on its own word with its own operand B
    function packet_t operand_packet(int slot, bit [3:0][8:0] words, bit [3:0][31:0] operands_b, bit [8:0] address,
                                     bit [3:0] enable = 4'hF);
      packet_t p;
      p = index_packet(enable, {4{4'(slot)}}, words, address);
      for (int u = 0; u < UNITS; u++)
        p.data[32 * (4 + u) +: 32] = operands_b[u];
      return p;
    endfunction

    // packet for one unit on a word through an index slot, other units idle
    function packet_t unit_packet(int unit, int slot, bit [8:0] index);
      bit [3:0]      enable;
      bit [15:0]     slots;
      bit [3:0][8:0] indices;
      enable = 4'b0;
      enable[unit] = 1'b1;
      slots = 16'h0;
      slots[4 * unit +: 4] = 4'(slot);
      indices = '0;
      indices[unit] = index;
      return index_packet(enable, slots, indices, pick_action_word());
    endfunction

    function bit [31:0] random_cond();
      return cond_word(3'(rng.below(8)), 3'(rng.below(8)), 3'(rng.below(8)), 3'(rng.below(8)), 3'(rng.below(8)),
                       3'(rng.below(8)), 3'(rng.below(8)), 4'(rng.below(16))) | (rng.next32() & ~COND_BITS);
    endfunction

    // Draw codes 0 to 9, the saturating codes 10 and 11, and the codes 12 to 15 that keep the half.
    function bit [15:0] random_update_field();
      bit [3:0] op;
      int       pick;
      pick = rng.below(100);
      if (pick < 70)
        op = 4'(rng.below(10));
      else if (pick < 90)
        op = 4'(rng.range(10, 11));
      else
        op = 4'(rng.range(12, 15));
      return update_field(op, 2'(rng.below(4)), 4'(rng.below(16)));
    endfunction

    function bit [31:0] random_update();
      return update_word(random_update_field(), random_update_field()) | (rng.next32() & ~UPDATE_BITS);
    endfunction

    function bit [31:0] random_mask();
      bit [31:0] mask;
      mask = 32'h0;
      repeat (rng.range(1, 3))
        mask[rng.below(32)] = 1'b1;
      return mask;
    endfunction

    function bit [15:0] unmapped_address();
      bit [15:0] address;
      int        u;
      u = rng.below(UNITS);
      case (rng.below(9))
        0: address = 16'h0004 + 16'(4 * rng.below(3));
        1: address = 16'h0020 + 16'(4 * rng.below(248));
        2: address = address_select(u, rng.below(SLOT_COUNT), 3);
        3: address = (SLOT_COUNT < 16) ? address_select(u, rng.range(SLOT_COUNT, 15), rng.below(4)) : 16'h0800;
        4: address = 16'h0800 + 16'(4 * rng.below(512));
        5: address = address_instruction(u, rng.below(SLOT_COUNT), 3);
        6: address = (SLOT_COUNT < 16) ? address_instruction(u, rng.range(SLOT_COUNT, 15), rng.below(4)) : 16'h2400;
        7: address = 16'h2400 + 16'(4 * rng.below(16'h700));
        default: address = 16'h8000 + 16'(4 * rng.below(16'h2000));
      endcase
      return address | 16'(rng.below(4));
    endfunction

    function int some_slot();
      if (SLOT_COUNT < 16 && rng.chance(8))
        return rng.range(SLOT_COUNT, 15);
      return rng.below(SLOT_COUNT);
    endfunction

    function int some_word(int unit);
      if (rng.chance(60))
        return int'(recent[unit][rng.below(4)]);
      return rng.below(WORDS);
    endfunction

  endclass

  stimulus_generator stimulus = new();

  function automatic void apply_slot_cp();
    if (!slot_cp_pending)
      return;
    if (slot_cp_write)
      slot_cp_response = model.write(slot_cp_address, slot_cp_data);
    else
      slot_cp_response = model.read(slot_cp_address);
    slot_cp_pending = 1'b0;
    slot_cp_taken = 1'b1;
  endfunction

  function automatic void on_core_reset(longint first_edge);
    longint k;
    model.reset_core();
    core_resets_seen++;
    for (k = first_edge - 8; k < first_edge; k++) begin
      for (int u = 0; u < UNITS; u++) begin
        if (changes[int'(k % 16)].wrote[u]) begin
          place_t place;
          place.unit = u;
          place.word = int'(changes[int'(k % 16)].index[u]);
          touched.push_back(place);
        end
      end
    end
    // Undo the packets whose edge 7 comes after the first reset edge, youngest first. The packet whose edge 7
    // is the reset edge itself keeps its write.
    for (k = first_edge - 1; k >= first_edge - 5; k--)
      model.undo(changes[int'(k % 16)]);
    for (int i = 0; i < 16; i++)
      changes[i].wrote = 4'b0;

    // Drop the array reads and writes planned after the first reset edge, because the reset clears the edge-3
    // valids and the update stage.
    for (k = first_edge + 1; k <= first_edge + 6; k++) begin
      for (int u = 0; u < UNITS; u++) begin
        read_plan[int'(k % 16)][u] = 4'b0;
        write_plan[int'(k % 16)][u] = 4'b0;
      end
    end
  endfunction

  function automatic void check_outputs(longint edge_number);
    result_t want;
    want = expected[int'(edge_number % 16)];
    output_checks++;
    results_seen += $countones(want.valid);
    for (int u = 0; u < UNITS; u++) begin
      if (res_valid[u] !== want.valid[u] || res_pred[u] !== want.pred[u] ||
          res_data[32 * u +: 32] !== want.data[32 * u +: 32])
        fail($sformatf("edge %0d unit %0d: res_valid/res_pred/res_data expected %b/%b/%08h, seen %b/%b/%08h",
                       edge_number, u, want.valid[u], want.pred[u], want.data[32 * u +: 32], res_valid[u],
                       res_pred[u], res_data[32 * u +: 32]));
      else if (want.valid[u])
        served[u][expected_slot[int'(edge_number % 16)][u]]++;
    end
  endfunction

  // Publish what the traffic explains at the coming edge, and free its plan entry
  function automatic void publish_pins(longint edge_number);
    int entry;
    entry = int'(edge_number % 16);
    armed = pins_armed;
    for (int u = 0; u < UNITS; u++) begin
      read_explained[u] = read_plan[entry][u];
      write_explained[u] = write_plan[entry][u];
      read_plan[entry][u] = 4'b0;
      write_plan[entry][u] = 4'b0;
    end
    load_explained = load_plan[entry];
    load_plan[entry] = 1'b0;
  endfunction

  function automatic void count_figures(longint edge_number);
    if (probe_edge >= 0 && latency_seen < 0 && edge_number > probe_edge && res_valid != 4'b0)
      latency_seen = int'(edge_number - probe_edge + 1);
    if (count_first >= 0 && edge_number >= count_first && edge_number <= count_last)
      updates_counted += $countones(res_valid);
  endfunction

  // work of one clk cycle, at its falling edge
  function automatic void cycle_work();
    longint    edge_now;
    longint    edge_next;
    bit        in_reset;
    packet_t   p;
    directed_t d;
    change_t   change;
    bit        probe;
    edge_now = edge_count;
    edge_next = edge_now + 1;

    // check the last edge
    if (checking)
      check_outputs(edge_now);
    if (x_checking && ($isunknown(res_valid) || $isunknown(res_pred)))
      fail($sformatf("edge %0d: res_valid %b res_pred %b unknown", edge_now, res_valid, res_pred));
    count_figures(edge_now);

    if (lock.active && lock_release_edge >= 0 && edge_now >= lock_release_edge) begin
      lock.active = 1'b0;
      lock_release_edge = -1;
    end

    // track the core reset
    in_reset = !core_hold_2;
    if (in_reset) begin
      if (!core_was_in_reset)
        on_core_reset(edge_next);
      // The state before the first core reset is unknown, so the pins are judged from its fifth edge on.
      if (!pins_armed) begin
        first_reset_edges++;
        pins_armed = first_reset_edges > 4;
      end
      for (int k = 0; k < 7; k++)
        expected[int'((edge_next + k) % 16)] = '0;
      checking = 1'b1;
    end
    core_was_in_reset = in_reset;

    // pick the next packet
    probe = 1'b0;
    if (directed.size() > 0) begin
      d = directed.pop_front();
      p = d.packet;
      probe = d.probe;
      if (d.cp_here && !in_reset)
        apply_slot_cp();
      for (int u = 0; u < UNITS; u++) begin
        if (!in_reset && !model.predictable(p, u))
          fail($sformatf("bench: directed packet for unit %0d reads unknown memory", u));
      end
    end else begin
      case (traffic)
        TRAFFIC_RANDOM: p = stimulus.keep_clear(stimulus.random_packet());
        TRAFFIC_FULL:   p = stimulus.keep_clear(stimulus.full_packet());
        TRAFFIC_BUSY: begin
          p = stimulus.keep_clear(stimulus.busy_packet());
          if (edge_next == busy_gap_edge)
            p.enable = 4'b0;
          else if (!in_reset && !lock.active && (p.enable & busy_units) != busy_units)
            fail("bench: a busy unit was left idle");
        end
        TRAFFIC_SPARSE: p = stimulus.sparse_packet();
        default:        p = stimulus.idle_packet();
      endcase
    end

    // drive it and predict its results
    hdr_valid = p.valid;
    hdr_data = p.data;
    match_addr = p.addr;
    match_enable = p.enable;
    match_slot = p.slots;

    if (in_reset) begin
      expected[int'((edge_next + 7) % 16)] = '0;
      changes[int'(edge_next % 16)].wrote = 4'b0;
    end else begin
      expected[int'((edge_next + 7) % 16)] = model.packet(p, change);
      changes[int'(edge_next % 16)] = change;
      load_plan[int'((edge_next + 2) % 16)] = expected[int'((edge_next + 7) % 16)].valid != 4'b0;
      for (int u = 0; u < UNITS; u++) begin
        expected_slot[int'((edge_next + 7) % 16)][u] = model.unit_slot(p, u);
        if (change.wrote[u]) begin
          read_plan[int'((edge_next + 3) % 16)][u][change.index[u][1:0]] = 1'b1;
          write_plan[int'((edge_next + 6) % 16)][u][change.index[u][1:0]] = 1'b1;
        end
      end
      if (p.valid)
        packets_sent++;
      if (probe)
        probe_edge = edge_next;
      for (int u = 0; u < UNITS; u++) begin
        if (change.wrote[u]) begin
          recent[u][3] = recent[u][2];
          recent[u][2] = recent[u][1];
          recent[u][1] = recent[u][0];
          recent[u][0] = change.index[u];
        end
      end
      if (traffic == TRAFFIC_SPARSE && directed.size() == 0 && change.wrote[sparse_unit])
        sparse_count++;
      if (watch_active && change.wrote[watch_unit] && int'(change.index[watch_unit]) == watch_word)
        watch_values.push_back(model.array[watch_unit][watch_word]);
    end

    publish_pins(edge_next);
  endfunction

  always @(negedge clk) begin
    if (cycles_running)
      cycle_work();
  end

  // APB monitor
  always @(negedge pclk) begin
    if (apb_checking) begin
      if (apb_reset_sampled && apb_pready !== 1'b0)
        fail($sformatf("apb_pready %b during an APB reset", apb_pready));
      // the bench master drops psel as soon as presetn falls, while the slave resets a few edges later
      if (apb_pready === 1'b1 && !(apb_psel && apb_penable) && presetn && apb_sync_2 && apb_hold_2)
        fail("apb_pready high outside an access phase");
    end
    if (x_checking && ($isunknown(apb_pready) || $isunknown(apb_pslverr)))
      fail($sformatf("apb_pready %b apb_pslverr %b unknown", apb_pready, apb_pslverr));
  end

  // APB master
  bit  apb_abort = 1'b0;
  bit  apb_busy = 1'b0;
  real apb_setup_time = 0.0;
  real apb_access_time = 0.0;
  real apb_end_time = 0.0;
  int  apb_wait_cycles = 0;
  bit  apb_aborted = 1'b0;
  bit  apb_access_begun = 1'b0;

  // clk edge count at the first access edge
  longint apb_access_edge = 0;

  bit transfer_reset_seen = 1'b0;

  always @(posedge pclk) begin
    if (apb_busy && (rst_n !== 1'b1 || presetn !== 1'b1 || core_hold_2 !== 1'b1))
      transfer_reset_seen = 1'b1;
  end

  typedef enum int {
    PHASE_IDLE,
    PHASE_START,
    PHASE_SETUP,
    PHASE_ACCESS,
    PHASE_END
  } phase_t;

  // A module task with timing controls is copied by Verilator into every caller, and the bench makes several
  // hundred APB accesses. The transfer is therefore kept in the methods of this class, which are compiled
  // once. The caller still waits for each rising pclk edge and the 1 ns after it, and drives the ports,
  // because the design does not see port changes made inside a class method.
  class apb_master;
    phase_t      phase = PHASE_IDLE;
    bit          psel = 1'b0;
    bit          penable = 1'b0;
    bit          pwrite = 1'b0;
    bit [15:0]   paddr = 16'h0;
    bit [31:0]   pwdata = 32'h0;
    bit          write;
    bit [15:0]   address;
    bit [31:0]   data;
    logic [31:0] rdata;
    logic        error;

    function void start(bit write_in, bit [15:0] address_in, bit [31:0] data_in, bit immediate);
      write = write_in;
      address = address_in;
      data = data_in;
      transfer_reset_seen = 1'b0;
      rdata = 32'h0;
      error = 1'b0;
      apb_aborted = 1'b0;
      apb_access_begun = 1'b0;
      apb_wait_cycles = 0;
      apb_busy = 1'b1;
      apb_accesses++;
      allow_pins();
      phase = PHASE_START;
      if (immediate)
        drive_setup();
    endfunction

    function void drive_setup();
      psel = 1'b1;
      penable = 1'b0;
      pwrite = write;
      paddr = address;
      pwdata = write ? data : rng.next32();
      apb_setup_time = $realtime;
      phase = PHASE_SETUP;
    endfunction

    function void sample();
      rdata = apb_prdata;
      error = apb_pslverr;
      phase = PHASE_END;
    endfunction

    function void finish();
      psel = 1'b0;
      penable = 1'b0;
      pwrite = 1'b0;
      apb_busy = 1'b0;
      phase = PHASE_IDLE;
      if (!apb_aborted)
        clear_pin_allowances();
    endfunction

    // An array access may read its bank once, and a write may also write it once. An action read may load
    // the action word once.
    function void allow_pins();
      target_t t;
      t = model.decode(address);
      if (t.space == SPACE_ARRAY) begin
        read_allowance[t.unit][t.word % BANKS]++;
        if (write)
          write_allowance[t.unit][t.word % BANKS]++;
      end else if (t.space == SPACE_ACTION && !write) begin
        load_allowance++;
      end
    endfunction

    // A transfer that ended normally leaves no access in the core side, the one cut by an APB reset included,
    // so nothing more may use the pins.
    function void clear_pin_allowances();
      for (int u = 0; u < UNITS; u++) begin
        for (int b = 0; b < BANKS; b++) begin
          read_allowance[u][b] = 0;
          write_allowance[u][b] = 0;
        end
      end
      load_allowance = 0;
    endfunction

    // at a rising pclk edge
    function void edge_seen();
      if (phase == PHASE_ACCESS && !apb_access_begun) begin
        apb_access_time = $realtime;
        apb_access_edge = edge_count;
        apb_access_begun = 1'b1;
      end else if (phase == PHASE_END) begin
        apb_end_time = $realtime;
      end
    endfunction

    // 1 ns after a rising pclk edge
    function void after_edge();
      case (phase)
        PHASE_START: drive_setup();
        PHASE_SETUP: begin
          if (apb_abort) begin
            apb_aborted = 1'b1;
            finish();
          end else begin
            penable = 1'b1;
            phase = PHASE_ACCESS;
          end
        end
        PHASE_ACCESS: begin
          if (apb_abort) begin
            apb_aborted = 1'b1;
            finish();
          end else if (apb_pready === 1'b1) begin
            sample();
          end else begin
            apb_wait_cycles++;
            if (apb_wait_cycles > 4000) begin
              fail($sformatf("APB access to %04h never ended", address));
              sample();
            end
          end
        end
        PHASE_END: begin
          if (error === 1'b1 && rdata !== 32'h0)
            fail($sformatf("APB access to %04h: apb_prdata %08h with apb_pslverr", address, rdata));
          if (!transfer_reset_seen && apb_end_time - apb_access_time > 60 * pclk_period)
            fail($sformatf("APB access to %04h took %0.1f ns from its first access edge, more than 60 pclk cycles",
                           address, apb_end_time - apb_access_time));
          finish();
        end
        default: ;
      endcase
    endfunction

    // Hold packets off the target while the access can take effect.
    function void take_lock(bit write_in, bit [15:0] address_in, bit use_lock);
      target_t t;
      t = model.decode(address_in);
      if (use_lock && (write_in || t.space == SPACE_ARRAY)) begin
        lock.active = 1'b1;
        lock.space = t.space;
        lock.unit = t.unit;
        lock.slot = t.slot;
        lock.word = t.word;
        lock_release_edge = -1;
      end
    endfunction

    // an access that needs no slot, or finds one at once with no traffic, ends within 6 pclk cycles
    function void check_quick();
      if ((!model.needs_slot(write, address) || traffic == TRAFFIC_IDLE) && !transfer_reset_seen &&
          apb_end_time - apb_access_time > 6 * pclk_period)
        fail($sformatf("APB access to %04h took %0.1f ns from its first access edge, more than 6 pclk cycles",
                       address, apb_end_time - apb_access_time));
    endfunction

    // Release the lock two cycles from now, apply the access to the model and compare the response.
    function void check_access();
      response_t want;
      if (lock.active)
        lock_release_edge = edge_count + 2;
      apb_checks++;
      if (write) begin
        want = model.write(address, data);
        check_quick();
        if (error !== want.error)
          fail($sformatf("APB write %04h = %08h: pslverr expected %b, seen %b", address, data, want.error, error));
      end else begin
        want = model.read(address);
        check_quick();
        if (error !== want.error)
          fail($sformatf("APB read %04h: pslverr expected %b, seen %b", address, want.error, error));
        else if (want.known && rdata !== want.data)
          fail($sformatf("APB read %04h: prdata expected %08h, seen %08h", address, want.data, rdata));
      end
    endfunction
  endclass

  apb_master apb = new();

  function automatic void drive_bus();
    apb_psel = apb.psel;
    apb_penable = apb.penable;
    apb_pwrite = apb.pwrite;
    apb_paddr = apb.paddr;
    apb_pwdata = apb.pwdata;
  endfunction

  task automatic apb_transfer(input bit write, input bit [15:0] address, input bit [31:0] data,
                              output logic [31:0] rdata, output logic error, input bit immediate = 1'b0);
    apb.start(write, address, data, immediate);
    drive_bus();
    while (apb.phase != PHASE_IDLE) begin
      @(posedge pclk);
      apb.edge_seen();
      #(1.0);
      apb.after_edge();
      drive_bus();
    end
    rdata = apb.rdata;
    error = apb.error;
  endtask

  task automatic apb_write(input bit [15:0] address, input bit [31:0] data, input bit use_lock = 1'b1);
    logic [31:0] rdata;
    logic        error;
    apb.take_lock(1'b1, address, use_lock);
    apb_transfer(1'b1, address, data, rdata, error);
    apb.check_access();
  endtask

  task automatic apb_read(input bit [15:0] address, output logic [31:0] data, input bit use_lock = 1'b1);
    logic error;
    apb.take_lock(1'b0, address, use_lock);
    apb_transfer(1'b0, address, 32'h0, data, error);
    apb.check_access();
  endtask

  task automatic apb_read_check(input bit [15:0] address);
    logic [31:0] data;
    apb_read(address, data);
  endtask

  // Move the rising edges of pclk to the given fraction of a clk cycle after a rising clk edge.
  task automatic set_pclk_phase(real fraction);
    real offset;
    real step;
    @(posedge pclk);
    offset = $realtime - 0.5 * clk_period;
    offset = offset - clk_period * $floor(offset / clk_period);
    step = fraction * clk_period - offset;
    if (step < 0.0)
      step = step + clk_period;
    pclk_stretch = step;
    repeat (2)
      @(posedge pclk);
  endtask

  function automatic real random_phase_fraction();
    return 0.06 + 0.88 * rng.below(1000) / 1000.0;
  endfunction

  // common steps
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drain();
    while (directed.size() != 0)
      @(negedge clk);
    cycles(12);
  endtask

  task automatic wait_core_ready();
    while (rst_n !== 1'b1 || core_hold_2 !== 1'b1)
      @(negedge clk);
  endtask

  // Return just after the pclk edge before the first one at which the APB side runs, so that a transfer set up
  // now has that edge as its first access edge.
  task automatic wait_apb_first_access();
    forever begin
      @(posedge pclk);
      #(1.0);
      if (presetn === 1'b1 && apb_hold_1 === 1'b1)
        break;
    end
  endtask

  // returns just after the first pclk edge that samples the APB side out of reset
  task automatic wait_apb_ready();
    forever begin
      @(posedge pclk);
      #(1.0);
      if (presetn === 1'b1 && apb_hold_2 === 1'b1)
        break;
    end
  endtask

  task automatic reset_both(int core_cycles, int apb_cycles);
    @(posedge clk);
    #(0.3 * clk_period);
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        #(core_cycles * clk_period);
        rst_n = 1'b1;
      end
      begin
        #(apb_cycles * pclk_period);
        presetn = 1'b1;
      end
    join
    wait_core_ready();
    wait_apb_ready();
    apb_checking = 1'b1;
  endtask

  task automatic write_action(int word, bit [63:0] value);
    for (int half = 0; half < 2; half++)
      apb_write(address_action(word, half), value[32 * half +: 32]);
  endtask

  task automatic write_array(int unit, int word, bit [63:0] value);
    for (int half = 0; half < 2; half++)
      apb_write(address_array(unit, word, half), value[32 * half +: 32]);
  endtask

  task automatic read_array(int unit, int word, output logic [63:0] value);
    logic [31:0] data;
    for (int half = 0; half < 2; half++) begin
      apb_read(address_array(unit, word, half), data);
      value[32 * half +: 32] = data;
    end
  endtask

  task automatic read_array_check(int unit, int word);
    logic [63:0] value;
    read_array(unit, word, value);
  endtask

  // Write the six registers of a slot with its enable bit clear, then set the enable last.
  task automatic configure_slot(int unit, int slot, bit [31:0] select, bit [31:0] mask_a, bit [31:0] mask_b,
                                bit [31:0] cond, bit [31:0] update_lo, bit [31:0] update_hi);
    bit [15:0] addresses [$];
    bit [31:0] values [$];
    addresses = {address_select(unit, slot, 0), address_select(unit, slot, 1), address_select(unit, slot, 2),
                 address_instruction(unit, slot, 0), address_instruction(unit, slot, 1),
                 address_instruction(unit, slot, 2)};
    values = {select & 32'h7FFF_FFFF, mask_a, mask_b, cond, update_lo, update_hi};
    if (select[31]) begin
      addresses.push_back(address_select(unit, slot, 0));
      values.push_back(select);
    end
    foreach (addresses[i])
      apb_write(addresses[i], values[i]);
  endtask

  // slot that hashes A[8:0] alone, so the bench can pick the word
  task automatic configure_index_slot(int unit, int slot, bit [31:0] cond, bit [31:0] update_lo,
                                      bit [31:0] update_hi);
    configure_slot(unit, slot, select_word(1'b1, 4'(unit), 4'(4 + unit)), 32'h1FF, 32'h0, cond, update_lo,
                   update_hi);
  endtask

  task automatic configure_random_slot(int unit, int slot, int enable_percent);
    bit [31:0] mask_a;
    bit [31:0] mask_b;
    int        kind;
    kind = rng.below(10);
    if (kind < 3) begin
      mask_a = 32'h1FF;
      mask_b = 32'h0;
    end else if (kind < 7) begin
      mask_a = stimulus.random_mask();
      mask_b = stimulus.random_mask();
    end else if (kind < 9) begin
      mask_a = 32'h0;
      mask_b = rng.chance(50) ? 32'h0 : stimulus.random_mask();
    end else begin
      mask_a = rng.next32();
      mask_b = rng.next32();
    end
    configure_slot(unit, slot, select_word(rng.chance(enable_percent), 4'(rng.below(16)), 4'(rng.below(16))) |
                   (rng.next32() & ~SELECT_BITS), mask_a, mask_b, stimulus.random_cond(), stimulus.random_update(), stimulus.random_update());
  endtask

  task automatic fill_action_pool(int count);
    bit [8:0] word;
    action_pool.delete();
    action_pool.push_back(9'd0);
    while (action_pool.size() < count) begin
      word = 9'(rng.next32());
      if (model.action_known[word] != 2'b11) begin
        write_action(int'(word), rng.next64());
        action_pool.push_back(word);
      end
    end
  endtask

  // Write every array word with packets, through slot 0 of each unit set to lo = A and hi = B.
  task automatic fill_memory();
    bit [3:0][8:0] indices;
    directed_t     d;
    note("filling the register arrays");
    write_action(0, rng.next64());
    for (int u = 0; u < UNITS; u++) begin
      apb_write(address_seed(u), 32'h0);
      configure_index_slot(u, 0, cond_word(SRC_A, SRC_B, CMP_EQ, SRC_A, SRC_B, CMP_ULT, RESULT_NEW_LO, 4'b0110),
                           update_word(update_field(OP_SET, OPERAND_A, 4'hF), 16'h0),
                           update_word(update_field(OP_SET, OPERAND_B, 4'hF), 16'h0));
    end
    for (int w = 0; w < WORDS; w++) begin
      for (int u = 0; u < UNITS; u++)
        indices[u] = 9'((w + 128 * u) % WORDS);
      d.packet = stimulus.index_packet(4'hF, 16'h0, indices, 9'd0);
      d.cp_here = 1'b0;
      d.probe = 1'b0;
      directed.push_back(d);
    end
    drain();
    for (int u = 0; u < UNITS; u++) begin
      for (int w = 0; w < WORDS; w++) begin
        if (model.array_known[u][w] != 2'b11)
          fail($sformatf("bench: unit %0d word %0d not filled", u, w));
      end
    end
  endtask

  task automatic push_packet(packet_t p, bit cp_here = 1'b0, bit probe = 1'b0);
    directed_t d;
    d.packet = p;
    d.cp_here = cp_here;
    d.probe = probe;
    directed.push_back(d);
  endtask

  task automatic push_idle(int count);
    packet_t p;
    repeat (count) begin
      p = stimulus.idle_packet();
      push_packet(p);
    end
  endtask

  // run settings from plusargs
  task automatic read_settings();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed_value));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    void'($value$plusargs("max_errors=%d", max_errors));

    // Derive the core reset length from both clocks, because it must outlast 2 pclk and 3 clk periods.
    core_reset_minimum = int'($ceil((2.0 * pclk_period + 3.0 * clk_period) / clk_period)) - 1;

    rng = new(64'(seed_value) * 64'h1000_0001 + 64'h5A5A);
    model = new();
    pclk_phase = 1.13 + 0.29 * (seed_value % 11);
    for (int i = 0; i < 8; i++)
      value_pool[i] = rng.next32();
    value_pool[0] = 32'h0;
    value_pool[1] = 32'hFFFF_FFFF;
    value_pool[2] = 32'h8000_0000;
    value_pool[3] = 32'h7FFF_FFFF;
    for (int i = 0; i < 16; i++) begin
      expected[i] = '0;
      changes[i].wrote = 4'b0;
    end
    for (int u = 0; u < UNITS; u++) begin
      busy_slot[u] = 0;
      busy_index[u] = 9'h0;
      for (int d = 0; d < 4; d++)
        recent[u][d] = 9'h0;
    end
    lock.active = 1'b0;
    lock.space = SPACE_UNMAPPED;
    lock.unit = 0;
    lock.slot = 0;
    lock.word = 0;
    action_pool.push_back(9'd0);
    if (watchdog_us == 0)
      watchdog_us = 400;
    $timeformat(-9, 2, " ns", 12);
  endtask

  task automatic finish_bench();
    traffic = TRAFFIC_IDLE;
    cycles(12);
    $display("%s: %0d cycles checked with %0d unit results, %0d APB checks, %0d packets, %0d APB accesses, %0d core resets, %0d errors",
             test_name, output_checks, results_seen, apb_checks, packets_sent, apb_accesses, core_resets_seen,
             error_count);
    $display("FIGURE cycles %0d", edge_count);
    if (error_count == 0 && output_checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed in test %s", error_count, test_name);
    end
    $finish;
  endtask

  // workload run
  task automatic test_workload();
    bit [3:0][8:0] indices;
    int            window;
    real           start_ns;
    real           end_ns;
    int            saturating_before;
    int            saturated_before;
    logic [63:0] value;
    window = 3000;
    note("both resets");
    reset_both(24, 4);
    fill_memory();
    fill_action_pool(16);
    note("configuring four slots in every unit");
    for (int u = 0; u < UNITS; u++) begin
      apb_write(address_seed(u), 32'(rng.below(WORDS)));
      configure_index_slot(u, 0,
                           cond_word(SRC_OLD_LO, SRC_IMM_HI, CMP_ULT, SRC_OLD_HI, SRC_B, CMP_SLT, RESULT_NEW_LO,
                                     4'b1001),
                           update_word(update_field(OP_ADD, OPERAND_IMM_LO, 4'b0101),
                                       update_field(OP_SATURATING_ADD, OPERAND_IMM_LO, 4'b1010)),
                           update_word(update_field(OP_SMAX, OPERAND_B, 4'b1100),
                                       update_field(OP_SATURATING_SUBTRACT, OPERAND_A, 4'b0011)));
      for (int s = 1; s < 4; s++)
        configure_random_slot(u, s, 100);
    end

    note("latency probe");
    cycles(12);
    for (int u = 0; u < UNITS; u++)
      indices[u] = 9'(rng.below(WORDS));
    push_packet(stimulus.index_packet(4'hF, 16'h0, indices, stimulus.pick_action_word()), 1'b0, 1'b1);
    drain();
    if (latency_seen != 8)
      fail($sformatf("latency %0d cycles, expected 8", latency_seen));
    $display("FIGURE latency_cycles %0d", latency_seen);

    note($sformatf("full traffic on every unit, %0d-cycle window", window));
    traffic = TRAFFIC_FULL;
    cycles(20);
    count_first = edge_count + 1;
    count_last = count_first + window - 1;
    start_ns = $realtime;
    saturating_before = model.saturating_updates;
    saturated_before = model.saturated_updates;
    cycles(window);
    end_ns = $realtime;
    traffic = TRAFFIC_IDLE;
    note($sformatf("%0d saturating updates in the window, %0d of them saturated",
                   model.saturating_updates - saturating_before, model.saturated_updates - saturated_before));
    drain();
    $display("FIGURE updates_per_kcycle %0d", updates_counted * 1000 / window);
    $display("FIGURE workload_start_ns %0d", longint'(start_ns));
    $display("FIGURE workload_end_ns %0d", longint'(end_ns));
    if (updates_counted * 1000 / window < 4000)
      fail($sformatf("%0d updates in %0d cycles, expected 4 a cycle", updates_counted, window));

    note("reading back recently used words");
    for (int u = 0; u < UNITS; u++) begin
      for (int d = 0; d < 4; d++)
        read_array(u, int'(recent[u][d]), value);
    end
  endtask

  // random run
  function automatic bit in_action_pool(bit [8:0] word);
    foreach (action_pool[i]) begin
      if (action_pool[i] == word)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Read an array word while packets may update it. The value must be one that the word held during the
  // transfer, and a low-half read leaves the high half of that same value in SNAPSHOT.
  task automatic window_read(int unit, int word, int half);
    logic [31:0] data;
    logic        error;
    bit          found;
    bit          snapshot_set;
    bit          snapshot_known;
    bit [31:0]   snapshot;
    if (model.array_known[unit][word] != 2'b11) begin
      apb_read(address_array(unit, word, half), data);
      return;
    end
    watch_unit = unit;
    watch_word = word;
    watch_values.delete();
    watch_values.push_back(model.array[unit][word]);
    watch_active = 1'b1;
    apb_transfer(1'b0, address_array(unit, word, half), 32'h0, data, error);
    watch_active = 1'b0;
    apb_checks++;
    window_reads++;
    if (watch_values.size() > 1)
      window_changes++;
    found = 1'b0;
    snapshot_set = 1'b0;
    snapshot = 32'h0;
    snapshot_known = 1'b1;
    foreach (watch_values[i]) begin
      if (data === watch_values[i][32 * half +: 32]) begin
        found = 1'b1;
        if (snapshot_set && snapshot != watch_values[i][63:32])
          snapshot_known = 1'b0;
        snapshot = watch_values[i][63:32];
        snapshot_set = 1'b1;
      end
    end
    if (error !== 1'b0 || !found)
      fail($sformatf("read of unit %0d word %0d half %0d under traffic gave %08h (pslverr %b), not a value the word held",
                     unit, word, half, data, error));
    // Only a low-half read changes SNAPSHOT
    if (half == 0) begin
      model.snapshot = snapshot;
      model.snapshot_known = snapshot_known;
    end
  endtask

  task automatic random_access();
    int        u;
    int        s;
    int        w;
    int        half;
    int        choice;
    logic [31:0] data;
    logic [31:0] rdata;
    bit [31:0] mask;
    u = rng.below(UNITS);
    s = stimulus.some_slot();
    half = rng.below(2);
    choice = rng.below(100);
    if (choice < 8) begin
      if (rng.chance(50))
        apb_write(address_seed(u), rng.next32());
      else
        apb_read(address_seed(u), rdata);
    end else if (choice < 22) begin
      if (rng.chance(50)) begin
        case (rng.below(4))
          0: apb_write(address_select(u, s, 0), select_word(rng.chance(80), 4'(rng.below(16)), 4'(rng.below(16))) |
                       (rng.next32() & ~SELECT_BITS));
          1: apb_write(address_select(u, s, 1), rng.chance(40) ? 32'h1FF : stimulus.random_mask());
          2: apb_write(address_select(u, s, 2), rng.chance(40) ? 32'h0 : stimulus.random_mask());
          default: apb_write(address_select(u, s, 3), rng.next32());
        endcase
      end else begin
        apb_read(address_select(u, s, rng.below(4)), rdata);
      end
    end else if (choice < 36) begin
      if (rng.chance(50)) begin
        case (rng.below(4))
          0: apb_write(address_instruction(u, s, 0), stimulus.random_cond());
          1: apb_write(address_instruction(u, s, 1), stimulus.random_update());
          2: apb_write(address_instruction(u, s, 2), stimulus.random_update());
          default: apb_write(address_instruction(u, s, 3), rng.next32());
        endcase
      end else begin
        apb_read(address_instruction(u, s, rng.below(4)), rdata);
      end
    end else if (choice < 50) begin
      w = rng.chance(70) ? int'(action_pool[rng.below(action_pool.size())]) : rng.below(WORDS);
      if (rng.chance(50)) begin
        apb_write(address_action(w, 0), rng.next32());
        if (rng.chance(80)) begin
          apb_write(address_action(w, 1), rng.next32());
          if (action_pool.size() < 40 && !in_action_pool(9'(w)))
            action_pool.push_back(9'(w));
        end
      end else begin
        apb_read(address_action(w, half), rdata);
      end
    end else if (choice < 88) begin
      w = stimulus.some_word(u);
      if (rng.chance(50))
        apb_write(address_array(u, w, half), rng.chance(20) ? value_pool[rng.below(8)] : rng.next32());
      else if (rng.chance(40))
        window_read(u, int'(recent[u][rng.below(2)]), half);
      else
        apb_read(address_array(u, w, half), rdata);
    end else if (choice < 93) begin
      if (rng.chance(20))
        apb_write(16'h0000, rng.next32());
      else
        apb_read(16'h0000, rdata);
    end else begin
      if (rng.chance(50))
        apb_write(stimulus.unmapped_address(), rng.next32());
      else
        apb_read(stimulus.unmapped_address(), rdata);
    end
    if (rng.chance(3))
      set_pclk_phase(random_phase_fraction());
    cycles(rng.below(6));
  endtask

  task automatic random_phase(int length);
    bit stop;
    stop = 1'b0;
    traffic = TRAFFIC_RANDOM;
    fork
      begin
        cycles(length);
        stop = 1'b1;
      end
      begin
        while (!stop)
          random_access();
      end
    join
    traffic = TRAFFIC_IDLE;
    drain();
  endtask

  task automatic test_random();
    int        length;
    logic [31:0] rdata;
    length = 12000;
    void'($value$plusargs("cycles=%d", length));
    note("both resets");
    reset_both(24, 4);
    fill_memory();
    fill_action_pool(24);
    note("random configuration of every slot");
    for (int u = 0; u < UNITS; u++) begin
      apb_write(address_seed(u), rng.next32());
      for (int s = 0; s < SLOT_COUNT; s++)
        configure_random_slot(u, s, 80);
    end
    note($sformatf("%0d cycles of random traffic and control-plane accesses", length));
    random_phase(length);
    note($sformatf("%0d array reads under traffic, %0d of them while packets changed the word", window_reads,
                   window_changes));
    note($sformatf("%0d saturating updates, %0d of them saturated", model.saturating_updates,
                   model.saturated_updates));
    note("reading back");
    apb_read(16'h0000, rdata);
    for (int i = 0; i < 16; i++)
      read_array_check(rng.below(UNITS), stimulus.some_word(rng.below(UNITS)));
  endtask

  // hazards run
  function automatic bit [8:0] same_bank(bit [8:0] index);
    return index ^ {7'(rng.range(1, 127)), 2'b00};
  endfunction

  function automatic bit [8:0] other_bank(bit [8:0] index);
    return {7'(rng.next32()), index[1:0] ^ 2'(rng.range(1, 3))};
  endfunction

  task automatic expect_low(int unit, int word, bit [31:0] value, string name);
    logic [31:0] data;
    apb_read(address_array(unit, word, 0), data);
    if (data !== value)
      fail($sformatf("%s: unit %0d word %0d lo = %0d, expected %0d", name, unit, word, data, value));
  endtask

  // all four units at once, each on its own word
  task automatic push_all(int slot, bit [3:0][8:0] indices, bit [3:0] enable = 4'hF);
    bit [15:0] slots;
    for (int u = 0; u < UNITS; u++)
      slots[4 * u +: 4] = 4'(slot);
    push_packet(stimulus.index_packet(enable, slots, indices, stimulus.pick_action_word()));
  endtask

  // Place one access in a known slot. Keep the unit busy until the request is surely pending, then leave
  // exactly one slot free between packets on the target word.
  task automatic slot_access(int unit, bit write, bit [15:0] address, bit [31:0] data, int slot, bit [8:0] target,
                             int gap_before, int gap_after, bit cross_bank);
    bit [8:0]  filler;
    logic [31:0] rdata;
    logic        error;
    bit        done;
    packet_t   p;
    filler = cross_bank ? other_bank(target) : same_bank(target);
    busy_units = 4'b0;
    busy_units[unit] = 1'b1;
    busy_slot[unit] = 1;
    busy_index[unit] = filler;
    traffic = TRAFFIC_BUSY;
    cycles(2);
    slot_cp_write = write;
    slot_cp_address = address;
    slot_cp_data = data;
    slot_cp_taken = 1'b0;
    slot_cp_pending = 1'b1;
    done = 1'b0;
    fork
      begin
        apb_transfer(write, address, data, rdata, error);
        done = 1'b1;
      end
    join_none
    cycles(40);
    push_packet(stimulus.unit_packet(unit, slot, target));
    repeat (gap_before - 1)
      push_packet(stimulus.unit_packet(unit, 1, filler));
    p = stimulus.idle_packet();
    push_packet(p, 1'b1);
    repeat (gap_after - 1)
      push_packet(stimulus.unit_packet(unit, 1, filler));
    push_packet(stimulus.unit_packet(unit, slot, target));
    traffic = TRAFFIC_IDLE;
    while (!done)
      @(negedge clk);
    drain();
    apb_checks++;
    if (!slot_cp_taken)
      fail($sformatf("access %04h: bench never reached its slot", address));
    else if (error !== slot_cp_response.error)
      fail($sformatf("access %04h in a set slot: pslverr expected %b, seen %b", address, slot_cp_response.error,
                     error));
    else if (!write && rdata !== slot_cp_response.data)
      fail($sformatf("read %04h in a set slot (%0d slots after and %0d before packets on word %0d): expected %08h, seen %08h",
                     address, gap_before, gap_after, target, slot_cp_response.data, rdata));
    slot_cp_pending = 1'b0;
  endtask

  task automatic test_hazards();
    bit [3:0][8:0] x;
    bit [3:0][8:0] y;
    bit [3:0][8:0] words;
    bit [31:0]     before_low [UNITS];
    logic [63:0] value;
    int            kind;
    note("both resets");
    reset_both(24, 4);
    fill_memory();
    write_action(1, {32'h0000_0100, 32'h0000_0001});
    action_pool.delete();
    action_pool.push_back(9'd1);
    note("configuring index slots 1 to 3 in every unit");
    for (int u = 0; u < UNITS; u++) begin
      apb_write(address_seed(u), 32'(rng.below(WORDS)));
      configure_index_slot(u, 1,
                           cond_word(SRC_OLD_LO, SRC_IMM_HI, CMP_ULT, SRC_OLD_HI, SRC_A, CMP_EQ, RESULT_NEW_LO,
                                     4'b1010),
                           update_word(update_field(OP_ADD, OPERAND_IMM_LO, 4'hF), 16'h0),
                           update_word(update_field(OP_ADD, OPERAND_B, 4'b1100), 16'h0));
      configure_index_slot(u, 2,
                           cond_word(SRC_OLD_LO, SRC_B, CMP_SLT, SRC_OLD_HI, SRC_IMM_LO, CMP_UGE, RESULT_NEW_HI,
                                     4'b0110),
                           update_word(update_field(OP_ADD, OPERAND_A, 4'b1010),
                                       update_field(OP_XOR, OPERAND_IMM_HI, 4'hF)),
                           update_word(update_field(OP_UMAX, OPERAND_B, 4'b1100),
                                       update_field(OP_SUB, OPERAND_IMM_LO, 4'b0011)));
      configure_index_slot(u, 3, stimulus.random_cond(), stimulus.random_update(), stimulus.random_update());
    end

    note("R1: two adds on word 5 back to back");
    for (int u = 0; u < UNITS; u++) begin
      write_array(u, 5, {32'h0, 32'd10});
      x[u] = 9'd5;
      y[u] = 9'd9;
    end
    push_all(1, x);
    push_all(1, x);
    drain();
    for (int u = 0; u < UNITS; u++)
      expect_low(u, 5, 32'd12, "R1 back to back");
    note("R1: word 5, word 9, word 5");
    for (int u = 0; u < UNITS; u++)
      before_low[u] = model.array[u][9][31:0];
    push_all(1, x);
    push_all(1, y);
    push_all(1, x);
    drain();
    for (int u = 0; u < UNITS; u++) begin
      expect_low(u, 5, 32'd14, "R1 with a packet between");
      expect_low(u, 9, before_low[u] + 32'd1, "R1 with a packet between");
    end

    note("R9: same word three slots apart");
    for (int u = 0; u < UNITS; u++) begin
      x[u] = 9'(rng.below(WORDS));
      write_array(u, int'(x[u]), {32'h0, 32'd20});
    end
    push_all(1, x);
    for (int k = 0; k < 2; k++) begin
      for (int u = 0; u < UNITS; u++)
        y[u] = (k == 0) ? same_bank(x[u]) : other_bank(x[u]);
      push_all(1, y);
    end
    push_all(1, x);
    drain();
    for (int u = 0; u < UNITS; u++)
      expect_low(u, int'(x[u]), 32'd22, "R9 three apart");

    note("same word 1 to 4 slots apart, in one bank and across banks");
    for (int slot = 1; slot <= 3; slot++) begin
      for (int distance = 1; distance <= 4; distance++) begin
        for (kind = 0; kind < 3; kind++) begin
          for (int u = 0; u < UNITS; u++)
            x[u] = 9'(rng.below(WORDS));
          push_all(slot, x);
          for (int k = 1; k < distance; k++) begin
            for (int u = 0; u < UNITS; u++)
              y[u] = (kind == 0) ? same_bank(x[u]) : other_bank(x[u]);
            push_all(rng.range(1, 3), y, (kind == 2) ? 4'h0 : 4'hF);
          end
          push_all(slot, x);
          if (rng.chance(50))
            push_idle(rng.range(1, 3));
        end
      end
    end
    drain();
    for (int u = 0; u < UNITS; u++)
      read_array_check(u, int'(x[u]));

    note("runs of one word");
    for (int u = 0; u < UNITS; u++)
      x[u] = 9'(rng.below(WORDS));
    repeat (8)
      push_all(rng.range(1, 3), x);
    drain();

    note("bursts over four words");
    for (int u = 0; u < UNITS; u++)
      words[u] = 9'(rng.below(WORDS));
    repeat (600) begin
      for (int u = 0; u < UNITS; u++) begin
        case (rng.below(4))
          0: y[u] = words[u];
          1: y[u] = words[u] ^ 9'h004;
          2: y[u] = words[u] ^ 9'h001;
          default: y[u] = words[u] ^ 9'h100;
        endcase
      end
      push_all(rng.range(1, 3), y, 4'(rng.next32()) | 4'(rng.next32()));
    end
    drain();
    for (int u = 0; u < UNITS; u++) begin
      read_array_check(u, int'(words[u]));
      read_array_check(u, int'(words[u] ^ 9'h004));
    end

    note("array accesses in a set slot between packets on the same word");
    for (int gap_before = 1; gap_before <= 4; gap_before++) begin
      for (int gap_after = 1; gap_after <= 4; gap_after++) begin
        for (kind = 0; kind < 3; kind++) begin
          int       u;
          bit [8:0] target;
          u = rng.below(UNITS);
          target = 9'(rng.below(WORDS));
          case (kind)
            0: slot_access(u, 1'b1, address_array(u, int'(target), 0), rng.next32(), rng.range(1, 2), target, gap_before,
                           gap_after, rng.chance(50));
            1: slot_access(u, 1'b1, address_array(u, int'(target), 1), rng.next32(), rng.range(1, 2), target, gap_before,
                           gap_after, rng.chance(50));
            default: slot_access(u, 1'b0, address_array(u, int'(target), rng.below(2)), 32'h0, rng.range(1, 2),
                                 target, gap_before, gap_after, rng.chance(50));
          endcase
          read_array_check(u, int'(target));
          apb_read_check(16'h0000);
        end
      end
    end

    note("instruction writes in a set slot");
    for (int k = 0; k < 4; k++) begin
      int       u;
      bit [8:0] target;
      u = rng.below(UNITS);
      target = 9'(rng.below(WORDS));
      slot_access(u, 1'b1, address_instruction(u, 3, rng.below(3)),
                  (k % 2 == 0) ? stimulus.random_cond() : stimulus.random_update(), 3, target, rng.range(1, 2), rng.range(1, 3), 1'b0);
      read_array_check(u, int'(target));
    end
  endtask

  // control run
  task automatic expect_error_access(bit write, bit [15:0] address, bit [31:0] data, bit timed_out, string name);
    logic [31:0] rdata;
    logic        error;
    real       duration;
    apb_transfer(write, address, data, rdata, error);
    duration = apb_end_time - apb_access_time;
    apb_checks++;
    if (error !== 1'b1)
      fail($sformatf("%s: pslverr expected, seen %b", name, error));
    if (timed_out && (duration < 256.0 * clk_period || duration > 60 * pclk_period))
      fail($sformatf("%s: ended %0.1f ns after its first access edge, expected 256 clk to 60 pclk cycles", name,
                     duration));
    note($sformatf("%s: pslverr after %0.1f ns", name, duration));
  endtask

  task automatic r4_counter();
    logic [31:0] data;
    bit [31:0] low_before;
    bit [31:0] low_after;
    logic [31:0] rdata;
    logic        error;
    int        word;
    word = 77;
    note("R4: counter in the low half while the high half is written");
    configure_index_slot(0, 1, cond_word(SRC_A, SRC_A, CMP_EQ, SRC_ZERO, SRC_ZERO, CMP_FALSE, RESULT_NEW_LO, 4'hF),
                         update_word(update_field(OP_ADD, OPERAND_IMM_LO, 4'hF), 16'h0), 32'h0);
    write_array(0, word, {32'hAAAA_0000, 32'h0});
    sparse_unit = 0;
    sparse_slot = 1;
    sparse_index = 9'(word);
    sparse_percent = 70;
    sparse_count = 0;
    traffic = TRAFFIC_SPARSE;
    for (int i = 0; i < 8; i++) begin
      apb_write(address_array(0, word, 1), rng.next32(), 1'b0);
      low_before = model.array[0][word][31:0];
      apb_transfer(1'b0, address_array(0, word, 0), 32'h0, rdata, error);
      low_after = model.array[0][word][31:0];
      apb_checks++;
      if (error !== 1'b0 || $isunknown(rdata) || rdata < low_before || rdata > low_after)
        fail($sformatf("R4: low half read %0d (pslverr %b) under traffic, expected %0d to %0d", rdata, error,
                       low_before, low_after));
      model.snapshot = model.array[0][word][63:32];
      model.snapshot_known = 1'b1;
      apb_read(16'h0000, data);
      cycles(rng.below(20));
    end
    traffic = TRAFFIC_IDLE;
    drain();
    expect_low(0, word, 32'(sparse_count), "R4 packet count");
    read_array_check(0, word);
    note($sformatf("R4: %0d packets counted", sparse_count));
  endtask

  task automatic review_half_write();
    int word;
    bit done;
    word = 300;
    note("S2: low-half write while a packet adds 1 to the high half");
    configure_index_slot(1, 2, cond_word(SRC_A, SRC_A, CMP_EQ, SRC_ZERO, SRC_ZERO, CMP_FALSE, RESULT_NEW_HI, 4'hF),
                         32'h0, update_word(update_field(OP_ADD, OPERAND_IMM_LO, 4'hF), 16'h0));
    for (int offset = 0; offset <= 24; offset += 2) begin
      write_array(1, word, {32'd5, 32'd0});
      done = 1'b0;
      fork
        begin
          apb_write(address_array(1, word, 0), 32'd9, 1'b0);
          done = 1'b1;
        end
      join_none
      cycles(offset);
      push_packet(stimulus.unit_packet(1, 2, 9'(word)));
      while (!done)
        @(negedge clk);
      drain();
      expect_low(1, word, 32'd9, "half write");
      begin
        logic [31:0] high;
        apb_read(address_array(1, word, 1), high);
        if (high !== 32'd6)
          fail($sformatf("half write: high half %0d, expected 6", high));
      end
    end
  endtask

  task automatic r3_slot_rewrite();
    bit [31:0] select;
    note("R3: disable, rewrite and enable slot 1 of unit 2 under traffic");
    apb_write(address_select(2, 0, 0), 32'h0);
    configure_index_slot(2, 1, stimulus.random_cond(), stimulus.random_update(), stimulus.random_update());
    configure_index_slot(2, 2, stimulus.random_cond(), stimulus.random_update(), stimulus.random_update());
    random_slot_limit = 3;
    traffic = TRAFFIC_RANDOM;
    cycles(100);
    select = model.select[2][1];
    apb_write(address_select(2, 1, 0), select & ~32'h8000_0000);
    cycles(60);
    apb_write(address_select(2, 1, 0), select_word(1'b0, 4'd9, 4'd10), 1'b0);
    apb_write(address_select(2, 1, 1), stimulus.random_mask(), 1'b0);
    apb_write(address_select(2, 1, 2), stimulus.random_mask(), 1'b0);
    apb_write(address_instruction(2, 1, 0), stimulus.random_cond(), 1'b0);
    apb_write(address_instruction(2, 1, 1), stimulus.random_update(), 1'b0);
    apb_write(address_instruction(2, 1, 2), stimulus.random_update(), 1'b0);
    cycles(60);
    apb_write(address_select(2, 1, 0), select_word(1'b1, 4'd9, 4'd10));
    cycles(200);
    select = model.select[2][2];
    apb_write(address_select(2, 2, 0), select & ~32'h8000_0000);
    cycles(60);
    apb_write(address_select(2, 2, 0), select);
    cycles(100);
    traffic = TRAFFIC_IDLE;
    random_slot_limit = 16;
    drain();
  endtask

  task automatic r2_starvation();
    logic [31:0] rdata;
    logic [63:0] value;
    real       duration;
    note("R2: every packet uses unit 0");
    write_action(3, rng.next64());
    write_array(0, 200, rng.next64());
    busy_units = 4'b0001;
    busy_slot[0] = 1;
    busy_index[0] = 9'd12;
    traffic = TRAFFIC_BUSY;
    cycles(10);
    apb_write(address_array(2, 100, 0), rng.next32());
    duration = apb_end_time - apb_access_time;
    if (duration > 6 * pclk_period)
      fail($sformatf("R2: unit 2 write took %0.1f ns under traffic on unit 0", duration));
    apb_read(address_array(2, 100, 0), rdata);
    apb_read(address_array(2, 100, 1), rdata);
    apb_write(address_seed(3), rng.next32());
    apb_read(address_seed(3), rdata);
    apb_write(address_action(3, 0), rng.next32());
    expect_error_access(1'b1, address_action(3, 1), rng.next32(), 1'b1, "R2 action write");
    expect_error_access(1'b0, address_action(3, 0), 32'h0, 1'b1, "R2 action read");
    expect_error_access(1'b1, address_array(0, 200, 0), rng.next32(), 1'b1, "R2 unit 0 array write");
    expect_error_access(1'b0, address_array(0, 200, 1), 32'h0, 1'b1, "R2 unit 0 array read");
    expect_error_access(1'b0, address_instruction(0, 1, 0), 32'h0, 1'b1, "R2 unit 0 instruction read");
    traffic = TRAFFIC_IDLE;
    drain();
    read_array(0, 200, value);
    apb_read(address_action(3, 0), rdata);
    apb_read(address_action(3, 1), rdata);
    read_array(0, 12, value);
    timeout_boundary(255);
    timeout_boundary(256);
  endtask

  // R2: the 256-cycle bound, with unit 0 kept busy and exactly one slot left free for it. The core side accepts
  // the request on the third clk edge after the first access edge (two synchronizer flops, then the edge
  // register), and the packets loaded on that edge and the 255 after it are the 256 slots of the bound. A free
  // slot at the last of them must serve the write, and one just after it must leave the time-out.
  task automatic timeout_boundary(int offset);
    int          word;
    bit [31:0]   value;
    logic [31:0] rdata;
    logic        error;
    word = 201;
    value = ~model.array[0][word][31:0];
    note($sformatf("R2: one free slot %0d cycles after acceptance", offset));
    busy_units = 4'b0001;
    busy_slot[0] = 1;
    busy_index[0] = 9'd12;
    traffic = TRAFFIC_BUSY;
    cycles(4);
    apb_access_begun = 1'b0;
    fork
      apb_transfer(1'b1, address_array(0, word, 0), value, rdata, error);
      begin
        while (!apb_access_begun)
          @(negedge clk);
        busy_gap_edge = apb_access_edge + 3 + offset;
      end
    join
    traffic = TRAFFIC_IDLE;
    busy_gap_edge = -1;
    apb_checks++;
    if (offset <= 255 && error !== 1'b0)
      fail($sformatf("R2: free slot %0d cycles after acceptance, pslverr %b, expected OKAY", offset, error));
    if (offset > 255 && error !== 1'b1)
      fail($sformatf("R2: free slot %0d cycles after acceptance, pslverr %b, expected a time-out", offset, error));
    if (error === 1'b0)
      void'(model.write(address_array(0, word, 0), value));
    drain();
    expect_low(0, word, model.array[0][word][31:0], "R2 free slot at the bound");
  endtask

  task automatic unmapped_addresses();
    bit [15:0] fixed [$];
    logic [31:0] rdata;
    note("unmapped addresses");
    fixed = {16'h0004, 16'h0008, 16'h000C, 16'h0020, 16'h03FC, 16'h040C, 16'h07FC, 16'h0800, 16'h0FFC, 16'h200C,
             16'h23FC, 16'h2400, 16'h3FFC, 16'h8000, 16'hC000, 16'hFFFC};
    if (SLOT_COUNT < 16) begin
      fixed.push_back(address_select(0, SLOT_COUNT, 0));
      fixed.push_back(address_select(3, 15, 1));
      fixed.push_back(address_instruction(1, SLOT_COUNT, 0));
      fixed.push_back(address_instruction(2, 15, 2));
    end
    repeat (24)
      fixed.push_back(stimulus.unmapped_address());
    foreach (fixed[i]) begin
      apb_write(fixed[i], rng.next32());
      apb_read(fixed[i], rdata);
    end
    note("address bits 1 and 0 are ignored");
    apb_write(address_seed(1) | 16'h3, rng.next32());
    apb_read(address_seed(1) | 16'h2, rdata);
    apb_write(address_array(3, 5, 1) | 16'h1, rng.next32());
    apb_read(address_array(3, 5, 1), rdata);
    apb_write(16'h0000, rng.next32());
    apb_read(16'h0003, rdata);
    note("reading configuration back");
    for (int u = 0; u < UNITS; u++) begin
      apb_read(address_seed(u), rdata);
      for (int s = 0; s < 3; s++) begin
        for (int r = 0; r < 3; r++) begin
          apb_read(address_select(u, s, r), rdata);
          apb_read(address_instruction(u, s, r), rdata);
        end
      end
    end
  endtask

  task automatic test_control();
    note("both resets");
    reset_both(24, 4);
    fill_memory();
    write_action(1, {32'h0000_0001, 32'h0000_0001});
    action_pool.delete();
    action_pool.push_back(9'd1);
    r4_counter();
    review_half_write();
    r3_slot_rewrite();
    r2_starvation();
    unmapped_addresses();
  endtask

  // resets run
  task automatic check_touched();
    logic [63:0] value;
    foreach (touched[i]) begin
      if (model.array_known[touched[i].unit][touched[i].word] == 2'b11)
        read_array(touched[i].unit, touched[i].word, value);
      else
        write_array(touched[i].unit, touched[i].word, rng.next64());
    end
    touched.delete();
  endtask

  task automatic configure_reset_slots();
    for (int u = 0; u < UNITS; u++) begin
      configure_index_slot(u, 1,
                           cond_word(SRC_OLD_LO, SRC_IMM_HI, CMP_ULT, SRC_OLD_HI, SRC_A, CMP_EQ, RESULT_NEW_LO,
                                     4'b1010),
                           update_word(update_field(OP_ADD, OPERAND_IMM_LO, 4'hF), 16'h0),
                           update_word(update_field(OP_XOR, OPERAND_A, 4'b0101), 16'h0));
      configure_random_slot(u, 2, 100);
    end
  endtask

  // Start an array write whose first access edge is the given pclk edge after rst_n rose, just now. From the
  // fifth edge on it must be served; earlier it may still see the reset and end with pslverr and no effect.
  task automatic access_after_core_reset(int unit, int word, int access_edge, string name);
    logic [31:0] rdata;
    bit [31:0]   old_low;
    bit [31:0]   value;
    logic [31:0] seen;
    logic        error;
    old_low = model.array[unit][word][31:0];
    value = ~old_low;
    repeat (access_edge - 2)
      @(posedge pclk);
    #(1.0);
    apb_transfer(1'b1, address_array(unit, word, 0), value, rdata, error, 1'b1);
    if (error === 1'b0)
      void'(model.write(address_array(unit, word, 0), value));
    wait_core_ready();
    repeat (8)
      @(posedge pclk);
    apb_read(address_array(unit, word, 0), seen);
    apb_checks++;
    if (error === 1'b0 && seen !== value)
      fail($sformatf("%s: OKAY but the word reads %08h, expected %08h", name, seen, value));
    if (error === 1'b1 && seen !== old_low)
      fail($sformatf("%s: pslverr but the word changed to %08h", name, seen));
    if (error !== 1'b0 && access_edge >= 5)
      fail($sformatf("%s: first access edge %0d pclk edges after rst_n rose, pslverr %b", name, access_edge, error));
    note($sformatf("%s: first access edge %0d pclk edges after rst_n rose, pslverr %b", name, access_edge, error));
  endtask

  // keep an asynchronous reset edge clear of both clocks
  real last_pclk_edge = 0.0;
  always @(posedge pclk) last_pclk_edge = $realtime;

  task automatic wait_clear_of_edges();
    real offset;
    forever begin
      offset = $realtime - 0.5 * clk_period;
      offset = offset - clk_period * $floor(offset / clk_period);
      if (offset > 0.1 * clk_period && offset < 0.9 * clk_period && $realtime - last_pclk_edge > 0.3 &&
          $realtime - last_pclk_edge < pclk_period - 0.3)
        break;
      #(0.05);
    end
  endtask

  task automatic core_reset_alone();
    for (int access_edge = 3; access_edge <= 7; access_edge++) begin
      note($sformatf("core reset alone under traffic, access at pclk edge %0d after it", access_edge));
      traffic = TRAFFIC_RANDOM;
      cycles(60 + rng.below(10));
      @(posedge clk);
      #((0.2 + 0.6 * rng.below(100) / 100.0) * clk_period);
      wait_clear_of_edges();
      touched.delete();
      rst_n = 1'b0;
      #(core_reset_minimum * clk_period);
      rst_n = 1'b1;
      access_after_core_reset(3, 400 + access_edge, access_edge, "core reset alone");
      check_touched();
      configure_reset_slots();
    end
    traffic = TRAFFIC_IDLE;
    drain();
  endtask

  // R5: APB reset at its minimum length in each pclk cycle of a write that waits for a free slot
  task automatic apb_reset_sweep();
    int        word_a;
    int        word_b;
    bit [31:0] old_low;
    logic [31:0] value;
    logic [31:0] rdata;
    logic [31:0] seen;
    logic        error;
    bit        done;
    bit        busy_done;
    real       reset_time;
    real       busy_end;
    bit        completed;
    word_a = 40;
    word_b = 41;
    write_array(1, word_b, {32'h1234_5678, 32'h0BAD_CAFE});
    for (int k = 0; k <= 15; k++) begin
      note($sformatf("R5: APB reset %0d pclk cycles into a write", k));
      set_pclk_phase(random_phase_fraction());
      old_low = model.array[1][word_a][31:0];
      value = 32'hA500_0000 + 32'(k);
      for (int u = 0; u < UNITS; u++) begin
        busy_slot[u] = 1;
        busy_index[u] = 9'd42;
      end
      busy_units = 4'hF;
      traffic = TRAFFIC_BUSY;
      done = 1'b0;
      busy_done = 1'b0;
      @(posedge pclk);
      #(1.0);
      fork
        begin
          apb_transfer(1'b1, address_array(1, word_a, 0), value, rdata, error, 1'b1);
          done = 1'b1;
        end
        begin
          cycles(45);
          traffic = TRAFFIC_IDLE;
          busy_end = $realtime;
          busy_done = 1'b1;
        end
        begin
          #(k * pclk_period + 1.5 + 2.0 * rng.below(100) / 100.0);
          reset_time = $realtime;
          presetn = 1'b0;
          apb_abort = 1'b1;
          #(apb_reset_minimum * pclk_period);
          presetn = 1'b1;
        end
      join
      completed = !apb_aborted;
      wait_apb_first_access();
      apb_abort = 1'b0;
      apb_transfer(1'b0, address_array(1, word_b, 0), 32'h0, rdata, error, 1'b1);
      apb_checks++;
      if (error !== 1'b0 || rdata !== model.array[1][word_b][31:0])
        fail($sformatf("R5 %0d: read of another word after the APB reset gave %08h (pslverr %b), expected %08h",
                       k, rdata, error, model.array[1][word_b][31:0]));
      drain();
      apb_transfer(1'b0, address_array(1, word_a, 0), 32'h0, seen, error);
      apb_checks++;
      if (error !== 1'b0)
        fail($sformatf("R5 %0d: read back got pslverr", k));
      if (seen !== old_low && seen !== value)
        fail($sformatf("R5 %0d: word reads %08h, neither old %08h nor new %08h", k, seen, old_low, value));
      if (completed && seen !== value)
        fail($sformatf("R5 %0d: write ended before the reset but the word reads %08h", k, seen));
      if (!completed && reset_time + 4 * pclk_period + 4 * clk_period < busy_end && seen !== old_low)
        fail($sformatf("R5 %0d: write dropped by the reset before any free slot, but the word changed", k));
      model.array[1][word_a][31:0] = seen;
      model.snapshot = model.array[1][word_a][63:32];
    end
  endtask

  task automatic both_resets();
    note("both resets together under traffic, at minimum length");
    traffic = TRAFFIC_RANDOM;
    cycles(50);
    @(posedge clk);
    #(0.4 * clk_period);
    wait_clear_of_edges();
    touched.delete();
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        #(apb_reset_minimum * pclk_period);
        presetn = 1'b1;
      end
      begin
        #(core_reset_minimum * clk_period);
        rst_n = 1'b1;
      end
    join
    access_after_core_reset(2, 450, 5, "both resets");
    check_touched();
    configure_reset_slots();
    traffic = TRAFFIC_IDLE;
    drain();
  endtask

  task automatic access_during_core_reset();
    logic [31:0] rdata;
    logic        error;
    int        word;
    word = 460;
    note("access that starts while the core is in reset");
    traffic = TRAFFIC_RANDOM;
    cycles(20);
    @(posedge clk);
    #(0.5 * clk_period);
    wait_clear_of_edges();
    touched.delete();
    rst_n = 1'b0;
    #(30.0);
    apb_transfer(1'b1, address_array(0, word, 0), ~model.array[0][word][31:0], rdata, error);
    apb_checks++;
    if (error !== 1'b1 || apb_wait_cycles != 0)
      fail($sformatf("access during a core reset: pslverr %b after %0d wait cycles, expected pslverr at once",
                     error, apb_wait_cycles));
    apb_transfer(1'b0, address_seed(0), 32'h0, rdata, error);
    if (error !== 1'b1 || apb_wait_cycles != 0)
      fail($sformatf("read during a core reset: pslverr %b after %0d wait cycles", error, apb_wait_cycles));
    #(30.0);
    rst_n = 1'b1;
    wait_core_ready();
    repeat (8)
      @(posedge pclk);
    read_array_check(0, word);
    check_touched();
    configure_reset_slots();
    traffic = TRAFFIC_IDLE;
    drain();
  endtask

  // wait until the given fraction of a clk cycle after its rising edge
  task automatic align_to_cycle(real fraction);
    real offset;
    real delay;
    offset = $realtime - 0.5 * clk_period;
    offset = offset - clk_period * $floor(offset / clk_period);
    delay = fraction * clk_period - offset;
    if (delay < 0.0)
      delay = delay + clk_period;
    #(delay);
  endtask

  // keep an asynchronous edge off the clk edges
  task automatic avoid_clock_edge();
    real offset;
    offset = $realtime - 0.5 * clk_period;
    offset = offset - clk_period * $floor(offset / clk_period);
    if (offset < 0.03 * clk_period || offset > 0.97 * clk_period)
      #(0.06 * clk_period);
  endtask

  // One array write with a core reset falling a given time after its setup phase, at the given fraction of a
  // clk cycle, or anywhere off the edges for a negative fraction.
  task automatic write_with_core_reset(int unit, int word, real fall_after, real fraction, int length, string name,
                                       inout int okay_count, inout int error_count_local, input bit must_fail = 1'b0,
                                       input int busy_cycles = 0);
    bit [31:0] old_low;
    bit [31:0] old_high;
    logic [31:0] value;
    logic [31:0] rdata;
    logic [31:0] seen;
    logic [31:0] seen_high;
    logic        error;
    logic        read_error;
    real       start_time;
    real       fall_time;
    old_low = model.array[unit][word][31:0];
    old_high = model.array[unit][word][63:32];
    value = old_low + 32'h0101_0101;
    @(posedge pclk);
    #(1.0);
    start_time = $realtime;
    if (busy_cycles > 0)
      traffic = TRAFFIC_BUSY;
    fork
      begin
        if (busy_cycles > 0) begin
          cycles(busy_cycles);
          traffic = TRAFFIC_IDLE;
        end
      end
      apb_transfer(1'b1, address_array(unit, word, 0), value, rdata, error, 1'b1);
      begin
        #(fall_after);
        if (fraction >= 0.0)
          align_to_cycle(fraction);
        else
          avoid_clock_edge();
        fall_time = $realtime - start_time;
        rst_n = 1'b0;
        #(length * clk_period);
        rst_n = 1'b1;
      end
    join
    wait_core_ready();
    repeat (8)
      @(posedge pclk);
    apb_transfer(1'b0, address_array(unit, word, 0), 32'h0, seen, read_error);
    apb_transfer(1'b0, address_array(unit, word, 1), 32'h0, seen_high, read_error);
    apb_checks++;
    if (error === 1'b0) begin
      okay_count++;
      if (seen !== value)
        fail($sformatf("%s at %0.2f ns after setup: OKAY but the word reads %08h, expected %08h", name, fall_time, seen, value));
      if (must_fail)
        fail($sformatf("%s at %0.2f ns after setup: OKAY, expected pslverr", name, fall_time));
      model.array[unit][word][31:0] = value;
    end else if (error === 1'b1) begin
      error_count_local++;
      if (seen !== old_low)
        fail($sformatf("%s at %0.2f ns after setup: pslverr but the word changed from %08h to %08h", name, fall_time, old_low,
                       seen));
    end else begin
      fail($sformatf("%s at %0.2f ns after setup: pslverr %b", name, fall_time, error));
    end
    if (seen_high !== old_high)
      fail($sformatf("%s at %0.2f ns after setup: high half changed from %08h to %08h", name, fall_time, old_high, seen_high));
    model.snapshot = model.array[unit][word][63:32];
  endtask

  // R6: core reset falling in each clk cycle from the request to the acknowledge
  task automatic core_reset_sweep();
    int  okay_count;
    int  error_count_local;
    int  first_okay;
    real length;
    real phases [5];
    phases = '{0.12, 0.45, 0.62, 0.82, 0.94};
    okay_count = 0;
    error_count_local = 0;
    note("R6: measuring an undisturbed array write");
    @(posedge pclk);
    #(1.0);
    begin
      logic [31:0] rdata;
      logic        error;
      apb_transfer(1'b1, address_array(2, 60, 0), 32'h6060_6060, rdata, error, 1'b1);
      void'(model.write(address_array(2, 60, 0), 32'h6060_6060));
    end
    length = apb_end_time - apb_setup_time;
    note($sformatf("R6: write takes %0.1f ns from its setup phase", length));
    first_okay = -1;
    for (int k = 6; k <= int'(length / clk_period) + 8; k++) begin
      set_pclk_phase(phases[k % 5]);
      write_with_core_reset(2, 60, k * clk_period, 0.3, 20, "R6 sweep", okay_count, error_count_local);
      if (first_okay < 0 && okay_count > 0)
        first_okay = k;
    end
    note($sformatf("R6: %0d writes ended OKAY, %0d with pslverr, first OKAY at %0d cycles", okay_count,
                   error_count_local, first_okay));
    if (okay_count == 0 || error_count_local == 0)
      fail("R6: the sweep did not cross the commit edge");

    note($sformatf("R6: rst_n low for %0d clk cycles, the shortest the interface allows", core_reset_minimum));
    for (int k = 6; k <= int'(length / clk_period) + 8; k++) begin
      set_pclk_phase(phases[(k + 2) % 5]);
      write_with_core_reset(2, 60, k * clk_period, 0.3, core_reset_minimum, "R6 sweep at the minimum", okay_count,
                            error_count_local);
    end

    // An acknowledge cleared soon after the commit is lost only when no pclk edge falls between the two, so
    // also move the commit through a whole pclk cycle by holding the unit busy for 0 to 4 more cycles.
    busy_units = 4'b0100;
    busy_slot[2] = 1;
    busy_index[2] = 9'd0;
    for (int shift = 0; shift < 5; shift++) begin
      note($sformatf("R6: commit delayed by %0d busy cycles", shift));
      for (int k = first_okay + shift - 2; k <= first_okay + shift + 16; k++) begin
        apb_write(address_select(2, 1, 0), select_word(1'b1, 4'd0, 4'd0));
        set_pclk_phase(phases[(k + shift) % 5]);
        touched.delete();
        write_with_core_reset(2, 60, k * clk_period, 0.3, 20, "R6 sweep", okay_count, error_count_local, 1'b0,
                              18 + shift);
        check_touched();
      end
    end
    note($sformatf("R6: %0d writes ended OKAY, %0d with pslverr in all", okay_count, error_count_local));
  endtask

  // S1: core reset at random times inside a cycle
  task automatic core_reset_random();
    int  okay_count;
    int  error_count_local;
    real fall;
    okay_count = 0;
    error_count_local = 0;
    note("S1: core reset at random times inside a cycle during an array write");
    for (int i = 0; i < 16; i++) begin
      fall = 8.0 + rng.below(24) + rng.below(1000) / 1000.0;
      set_pclk_phase(random_phase_fraction());
      write_with_core_reset(2, 61, fall, -1.0, 20, "reset inside a cycle", okay_count, error_count_local);
    end
    note($sformatf("S1: %0d writes ended OKAY, %0d with pslverr", okay_count, error_count_local));
  endtask

  // S3: timed-out write, then a core reset around its acknowledge
  task automatic timeout_then_reset();
    int okay_count;
    int error_count_local;
    okay_count = 0;
    error_count_local = 0;
    for (int delta = -3; delta <= 8; delta++) begin
      note($sformatf("S3: timed-out write, core reset %0d ns after 256 cycles", delta));
      configure_index_slot(3, 1, cond_word(SRC_A, SRC_B, CMP_ULT, SRC_A, SRC_B, CMP_EQ, RESULT_NEW_LO, 4'b1010),
                           update_word(update_field(OP_ADD, OPERAND_A, 4'hF), 16'h0), 32'h0);
      busy_units = 4'b1000;
      busy_slot[3] = 1;
      busy_index[3] = 9'd71;
      traffic = TRAFFIC_BUSY;
      cycles(5);
      touched.delete();
      write_with_core_reset(3, 70, 9.0 + (256 + delta) * clk_period, 0.3, 20, "timed-out write", okay_count,
                            error_count_local, 1'b1);
      traffic = TRAFFIC_IDLE;
      check_touched();
    end
    drain();
  endtask

  task automatic test_resets();
    logic [63:0] value;
    note("both resets together at minimum length");
    reset_both(core_reset_minimum, apb_reset_minimum);
    fill_memory();
    fill_action_pool(8);
    random_slot_limit = 3;
    configure_reset_slots();
    core_reset_alone();
    apb_reset_sweep();
    both_resets();
    access_during_core_reset();
    core_reset_sweep();
    core_reset_random();
    timeout_then_reset();
    note("reading back");
    for (int u = 0; u < UNITS; u++)
      read_array(u, 5, value);
  endtask

  // configuration run
  // Send packets through every slot of every unit three times: with both masks full, with the selects
  // complemented, and with both masks clear. A stuck select or mask bit moves a packet to another word, which
  // shows in the old half that the slot returns.
  task automatic slot_lookup();
    bit [3:0]  select_a [UNITS];
    bit [3:0]  select_b [UNITS];
    bit [3:0]  sel_a;
    bit [3:0]  sel_b;
    bit [31:0] mask;
    packet_t   p;
    for (int s = 0; s < SLOT_COUNT; s++) begin
      note($sformatf("packets through slot %0d of every unit", s));
      for (int u = 0; u < UNITS; u++) begin
        select_a[u] = 4'(rng.below(16));
        select_b[u] = 4'(rng.below(16));
      end
      for (int pass = 0; pass < 3; pass++) begin
        mask = (pass == 2) ? 32'h0 : 32'hFFFF_FFFF;
        for (int u = 0; u < UNITS; u++) begin
          sel_a = (pass == 1) ? ~select_a[u] : select_a[u];
          sel_b = (pass == 1) ? ~select_b[u] : select_b[u];
          configure_slot(u, s, select_word(1'b1, sel_a, sel_b), mask, mask,
                         cond_word(SRC_A, SRC_B, CMP_EQ, SRC_OLD_LO, SRC_OLD_HI, CMP_ULT,
                                   (pass == 1) ? RESULT_OLD_HI : RESULT_OLD_LO, 4'b1001), 32'h0, 32'h0);
        end
        repeat (16) begin
          p.valid = 1'b1;
          p.data = stimulus.random_header();
          p.addr = stimulus.pick_action_word();
          p.enable = 4'hF;
          p.slots = {4{4'(s)}};
          push_packet(p);
        end
        drain();
      end
    end
  endtask

  // Packets whose select is SLOT_COUNT or above leave every unit idle. Every slot counts on one word per unit
  // meanwhile, so a select that reached any slot would change the word or return a result.
  task automatic idle_selects();
    bit [3:0][8:0] words;
    packet_t       p;
    note($sformatf("packets on selects %0d to 15, with every slot counting on one word", SLOT_COUNT));
    for (int u = 0; u < UNITS; u++) begin
      words[u] = 9'(rng.below(WORDS));
      for (int s = 0; s < SLOT_COUNT; s++)
        configure_index_slot(u, s, cond_word(SRC_A, SRC_A, CMP_EQ, SRC_ZERO, SRC_ZERO, CMP_FALSE, RESULT_NEW_LO,
                                             4'hF),
                             update_word(update_field(OP_ADD, OPERAND_IMM_LO, 4'hF), 16'h0),
                             update_word(update_field(OP_XOR, OPERAND_IMM_HI, 4'hF), 16'h0));
    end
    for (int s = SLOT_COUNT; s < 16; s++) begin
      repeat (4) begin
        p = stimulus.index_packet(4'hF, 16'h0, words, stimulus.pick_action_word());
        p.slots = {4{4'(s)}};
        push_packet(p);
      end
    end
    drain();
    for (int u = 0; u < UNITS; u++)
      read_array_check(u, int'(words[u]));

    note("the same words through the last slot of every unit");
    push_packet(stimulus.index_packet(4'hF, {4{4'(SLOT_COUNT - 1)}}, words, stimulus.pick_action_word()));
    drain();
    for (int u = 0; u < UNITS; u++)
      read_array_check(u, int'(words[u]));
  endtask

  // Fail the run if a slot of a unit served no packet
  function automatic void check_slots_served();
    string counts;
    for (int u = 0; u < UNITS; u++) begin
      counts = "";
      for (int s = 0; s < SLOT_COUNT; s++) begin
        counts = {counts, $sformatf(" %0d", served[u][s])};
        if (served[u][s] == 0)
          fail($sformatf("slot %0d of unit %0d served no packet", s, u));
      end
      note($sformatf("unit %0d, packets served by slots 0 to %0d:%s", u, SLOT_COUNT - 1, counts));
    end
  endfunction

  function automatic void add_configuration(ref bit [15:0] addresses [$]);
    for (int u = 0; u < UNITS; u++) begin
      addresses.push_back(address_seed(u));
      for (int s = 0; s < SLOT_COUNT; s++) begin
        for (int r = 0; r < 3; r++) begin
          addresses.push_back(address_select(u, s, r));
          addresses.push_back(address_instruction(u, s, r));
        end
      end
    end
  endfunction

  // Write every register with a value and then with its complement, and read each back after both writes.
  task automatic register_walk(bit [15:0] addresses [$]);
    bit [31:0]   value;
    logic [31:0] rdata;
    note($sformatf("writing and reading back %0d seed, select, mask and instruction registers", addresses.size()));
    foreach (addresses[i]) begin
      value = rng.next32();
      apb_write(addresses[i], value);
      apb_read(addresses[i], rdata);
      apb_write(addresses[i], ~value);
      apb_read(addresses[i], rdata);
    end
  endtask

  // Every register holds a written value. After a core reset each must read 0, and so must SNAPSHOT and the
  // staging register, which a write of ACTION.HI alone shows.
  task automatic reset_clears_configuration(bit [15:0] addresses [$]);
    logic [31:0] rdata;
    note("core reset with every register written");
    read_array_check(1, 77);
    apb_write(address_action(5, 0), rng.next32() | 32'h1);
    @(posedge clk);
    #(0.3 * clk_period);
    rst_n = 1'b0;
    #(core_reset_minimum * clk_period);
    rst_n = 1'b1;
    wait_core_ready();
    repeat (8)
      @(posedge pclk);
    note("reading every register back after the reset");
    apb_read(16'h0000, rdata);
    foreach (addresses[i])
      apb_read(addresses[i], rdata);
    apb_write(address_action(6, 1), rng.next32());
    apb_read(address_action(6, 0), rdata);
    apb_read(address_action(6, 1), rdata);
  endtask

  // In test_mode rst_n reaches the core without its synchronizer. The clock gates are forced on too, so the
  // slot tables load on every edge: test_mode is left while rst_n is still low, and the reset clears them.
  task automatic test_mode_reset();
    logic [31:0] rdata;
    logic        error;
    note("test_mode: rst_n high, the core runs");
    @(negedge clk);
    test_mode = 1'b1;
    apb_read(16'h0000, rdata);
    note("test_mode: rst_n low, an access ends with pslverr at once");
    wait_clear_of_edges();
    rst_n = 1'b0;
    #(30.0);
    apb_transfer(1'b0, 16'h0000, 32'h0, rdata, error);
    apb_checks++;
    if (error !== 1'b1 || apb_wait_cycles != 0)
      fail($sformatf("test_mode with rst_n low: pslverr %b after %0d wait cycles, expected pslverr at once", error,
                     apb_wait_cycles));
    @(negedge clk);
    test_mode = 1'b0;
    #(core_reset_minimum * clk_period);
    wait_clear_of_edges();
    rst_n = 1'b1;
    wait_core_ready();
    repeat (8)
      @(posedge pclk);
    apb_read(16'h0000, rdata);
    apb_read(address_select(2, 3, 1), rdata);
  endtask

  task automatic test_configuration();
    bit [15:0] addresses [$];
    note("both resets");
    reset_both(24, 4);
    fill_memory();
    fill_action_pool(8);
    slot_lookup();
    if (SLOT_COUNT < 16)
      idle_selects();
    check_slots_served();
    add_configuration(addresses);
    register_walk(addresses);
    reset_clears_configuration(addresses);
    test_mode_reset();
  endtask

  // saturate run
  // Action word 1 holds imm.lo = 1, which counts, and imm.hi = 0xFFFF_FFFF, which saturates every saturating add or
  // subtract of it.
  localparam int SATURATE_ACTION = 1;
  localparam int SATURATE_CASES = 8;

  // one directed case, with the outcome of the saturating code and of the plain one
  typedef struct {
    string     name;
    bit [31:0] h;
    bit [31:0] x;
    bit [31:0] saturated;
    bit [31:0] wrapped;
  } saturate_case_t;

  // Draw case i of the adding list (codes 10 and 0) or of the subtracting list (codes 11 and 1).
  function automatic saturate_case_t saturate_case(bit adding, int i);
    saturate_case_t entry;
    bit [31:0]      first;
    bit [31:0]      second;
    bit [31:0]      low;
    bit [31:0]      high;
    first = rng.next32();
    second = rng.next32();
    low = first >> 1;
    high = first | 32'h8000_0000;
    if (adding) begin
      case (i)
        0:       entry = '{"h + x = 0xFFFF_FFFF", first, ~first, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
        1:       entry = '{"h + x = 2^32", first | 32'h1, ~(first | 32'h1) + 32'h1, 32'hFFFF_FFFF, 32'h0};
        2:       entry = '{"h = 0xFFFF_FFFF, x = 0", 32'hFFFF_FFFF, 32'h0, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
        3:       entry = '{"x = 0", first, 32'h0, first, first};
        4:       entry = '{"h = 0xFFFF_FFFF, x = 1", 32'hFFFF_FFFF, 32'h1, 32'hFFFF_FFFF, 32'h0};
        5:       entry = '{"h + x above 2^32", high, second | 32'h8000_0000, 32'hFFFF_FFFF,
                           high + (second | 32'h8000_0000)};
        6:       entry = '{"h + x below 2^32", low, second >> 1, low + (second >> 1), low + (second >> 1)};
        default: entry = '{"h = 0, x = 0xFFFF_FFFF", 32'h0, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
      endcase
    end else begin
      case (i)
        0:       entry = '{"x = h", first, first, 32'h0, 32'h0};
        1:       entry = '{"x = h + 1", first & 32'hFFFF_FFFE, (first & 32'hFFFF_FFFE) + 32'h1, 32'h0, 32'hFFFF_FFFF};
        2:       entry = '{"x = 0", first, 32'h0, first, first};
        3:       entry = '{"h = 0xFFFF_FFFF, x = 0", 32'hFFFF_FFFF, 32'h0, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
        4:       entry = '{"h = 0, x = 1", 32'h0, 32'h1, 32'h0, 32'hFFFF_FFFF};
        5:       entry = '{"x above h", low, low + 32'h1 + (second >> 1), 32'h0, ~(second >> 1)};
        6:       entry = '{"x below h", high, second >> 1, high - (second >> 1), high - (second >> 1)};
        default: entry = '{"h = 0, x = 0xFFFF_FFFF", 32'h0, 32'hFFFF_FFFF, 32'h0, 32'h1};
      endcase
    end
    return entry;
  endfunction

  // Give configuration k of the case sweep. Below 8: code 10 or 11 (k / 4) in the low or high half (k / 2 % 2), as op0
  // or as op1 behind an op0 that its enable table turns off (k % 2), with the other half kept. From 8 on: the plain
  // add or subtract as op1 behind its saturating code turned off, with the other half saturating on imm.hi.
  // Compare 0 is A = A and compare 1 never holds, so every packet takes bit 1 of the enable tables.
  function automatic void case_configuration(input int k, output bit [31:0] condition,
                                             output bit [31:0] tested_update, output bit [31:0] other_update,
                                             output int half, output bit adding, output bit plain,
                                             output string name);
    bit [3:0] code;
    bit [3:0] sibling;
    plain = k >= 8;
    if (!plain) begin
      adding = k < 4;
      half = (k / 2) % 2;
      code = adding ? OP_SATURATING_ADD : OP_SATURATING_SUBTRACT;
      sibling = adding ? OP_ADD : OP_SUB;
      if (k % 2 == 0)
        tested_update = update_word(update_field(code, OPERAND_B, 4'b0010), update_field(OP_SET, OPERAND_A, 4'b0010));
      else
        tested_update = update_word(update_field(sibling, OPERAND_B, 4'b1101), update_field(code, OPERAND_B, 4'b0010));
      other_update = 32'h0;
      name = $sformatf("code %0d in the %s half as op%0d", code, half_name(half), k % 2);
    end else begin
      adding = k < 10;
      half = k % 2;
      code = adding ? OP_ADD : OP_SUB;
      sibling = adding ? OP_SATURATING_ADD : OP_SATURATING_SUBTRACT;
      tested_update = update_word(update_field(sibling, OPERAND_B, 4'b1101), update_field(code, OPERAND_B, 4'b0010));
      other_update = update_word(update_field(sibling, OPERAND_IMM_HI, 4'hF), 16'h0);
      name = $sformatf("code %0d in the %s half as op1 behind code %0d turned off, code %0d in the other half", code,
                       half_name(half), sibling, sibling);
    end
    condition = cond_word(SRC_A, SRC_A, CMP_EQ, SRC_ZERO, SRC_ZERO, CMP_FALSE,
                          (half == 1) ? RESULT_NEW_HI : RESULT_NEW_LO, 4'b0010);
  endfunction

  function automatic string half_name(int half);
    if (half == 1)
      return "high";
    return "low";
  endfunction

  task automatic expect_half(int unit, int word, int half, bit [31:0] value, string name);
    logic [31:0] data;
    apb_read(address_array(unit, word, half), data);
    if (data !== value)
      fail($sformatf("%s: unit %0d word %0d %s half %08h, expected %08h", name, unit, word, half_name(half), data,
                     value));
  endtask

  // Run every case in every unit through every configuration, configuration k in slot k
  task automatic saturate_cases();
    saturate_case_t cases [SATURATE_CASES][UNITS];
    bit [3:0][8:0]  words [SATURATE_CASES];
    bit [3:0][31:0] operands_b;
    bit [31:0]      other_before [SATURATE_CASES][UNITS];
    bit [31:0]      condition;
    bit [31:0]      tested_update;
    bit [31:0]      other_update;
    bit [31:0]      want;
    bit [31:0]      other_want;
    int             half;
    int             slot;
    bit             adding;
    bit             plain;
    string          name;
    for (int k = 0; k < 12; k++) begin
      case_configuration(k, condition, tested_update, other_update, half, adding, plain, name);
      slot = k % SLOT_COUNT;
      note($sformatf("%s, slot %0d of every unit", name, slot));
      for (int u = 0; u < UNITS; u++)
        configure_index_slot(u, slot, condition, (half == 0) ? tested_update : other_update,
                             (half == 1) ? tested_update : other_update);

      // Set the half of a word of its own for each case, then send the cases back to back.
      for (int i = 0; i < SATURATE_CASES; i++) begin
        for (int u = 0; u < UNITS; u++) begin
          cases[i][u] = saturate_case(adding, i);
          words[i][u] = 9'(16 + SATURATE_CASES * k + i);
          apb_write(address_array(u, int'(words[i][u]), half), cases[i][u].h);
          other_before[i][u] = model.array[u][words[i][u]][32 * (1 - half) +: 32];
        end
      end
      for (int i = 0; i < SATURATE_CASES; i++) begin
        for (int u = 0; u < UNITS; u++)
          operands_b[u] = cases[i][u].x;
        push_packet(stimulus.operand_packet(slot, words[i], operands_b, 9'(SATURATE_ACTION)));
      end
      drain();

      // Check that the model gives each case's own outcome, then read the outcome back.
      for (int i = 0; i < SATURATE_CASES; i++) begin
        for (int u = 0; u < UNITS; u++) begin
          want = plain ? cases[i][u].wrapped : cases[i][u].saturated;
          if (!plain)
            other_want = other_before[i][u];
          else
            other_want = adding ? 32'hFFFF_FFFF : 32'h0;
          if (model.array[u][words[i][u]] != (half == 1 ? {want, other_want} : {other_want, want}))
            fail($sformatf("bench: %s, %s, unit %0d: model word %016h, expected %08h in the tested half", name,
                           cases[i][u].name, u, model.array[u][words[i][u]], want));
          expect_half(u, int'(words[i][u]), half, want, $sformatf("%s, %s (h %08h, x %08h)", name, cases[i][u].name,
                                                                   cases[i][u].h, cases[i][u].x));
          if (plain || i == (k + u) % SATURATE_CASES)
            expect_half(u, int'(words[i][u]), 1 - half, other_want, $sformatf("%s, %s, other half", name,
                                                                             cases[i][u].name));
        end
      end
    end
  endtask

  // Saturate one word twice, 1 to 4 packets apart: the update register, the write-back register and the write-back
  // register in place of the array serve distances 1 to 3, and the array distance 4.
  task automatic saturate_forwarding();
    bit [3:0][8:0]  words;
    bit [3:0][8:0]  others;
    bit [3:0][31:0] operands_b;
    bit [3:0][31:0] start;
    bit [63:0]      want;
    int             chain_slot;
    string          between [3];
    between = '{"packets between in the same bank", "packets between in another bank", "idle packets between"};

    // Slot 0 loads both halves with B. Slot 1 saturates the low half on B and counts in the high half, returns the
    // count and predicts old.lo = 0xFFFF_FFFF. Slot 2 saturates the high half on B and counts in the low half,
    // returns the count and predicts old.hi = 0. Slot 3 adds B to the low half and subtracts it from the high half,
    // and slot 4 does the same with saturation.
    for (int u = 0; u < UNITS; u++) begin
      configure_index_slot(u, 0, cond_word(SRC_A, SRC_A, CMP_EQ, SRC_ZERO, SRC_ZERO, CMP_FALSE, RESULT_NEW_LO, 4'b0010),
                           update_word(update_field(OP_SET, OPERAND_B, 4'hF), 16'h0),
                           update_word(update_field(OP_SET, OPERAND_B, 4'hF), 16'h0));
      configure_index_slot(u, 1, cond_word(SRC_OLD_LO, SRC_IMM_HI, CMP_EQ, SRC_ZERO, SRC_ZERO, CMP_FALSE, RESULT_NEW_HI,
                                           4'b1010),
                           update_word(update_field(OP_SATURATING_ADD, OPERAND_B, 4'hF), 16'h0),
                           update_word(update_field(OP_ADD, OPERAND_IMM_LO, 4'hF), 16'h0));
      configure_index_slot(u, 2, cond_word(SRC_OLD_HI, SRC_ZERO, CMP_EQ, SRC_ZERO, SRC_ZERO, CMP_FALSE, RESULT_NEW_LO,
                                           4'b1010),
                           update_word(update_field(OP_ADD, OPERAND_IMM_LO, 4'hF), 16'h0),
                           update_word(update_field(OP_SATURATING_SUBTRACT, OPERAND_B, 4'hF), 16'h0));
      configure_index_slot(u, 3, cond_word(SRC_A, SRC_A, CMP_EQ, SRC_ZERO, SRC_ZERO, CMP_FALSE, RESULT_NEW_LO, 4'b0010),
                           update_word(update_field(OP_ADD, OPERAND_B, 4'hF), 16'h0),
                           update_word(update_field(OP_SUB, OPERAND_B, 4'hF), 16'h0));
      configure_index_slot(u, 4, cond_word(SRC_A, SRC_A, CMP_EQ, SRC_ZERO, SRC_ZERO, CMP_FALSE, RESULT_NEW_HI, 4'b0010),
                           update_word(update_field(OP_SATURATING_ADD, OPERAND_B, 4'hF), 16'h0),
                           update_word(update_field(OP_SATURATING_SUBTRACT, OPERAND_B, 4'hF), 16'h0));
    end

    for (int chain = 0; chain < 2; chain++) begin
      chain_slot = 1 + chain;
      for (int distance = 1; distance <= 4; distance++) begin
        for (int kind = 0; kind < 3; kind++) begin
          note($sformatf("%s half saturated twice on one word %0d packets apart, %s",
                         half_name(chain), distance, between[kind]));
          for (int u = 0; u < UNITS; u++) begin
            words[u] = 9'(rng.below(WORDS));
            start[u] = 32'h1000_0000 + 32'(rng.below(65536));
          end

          // Load both halves far enough ahead for the first saturating packet to read the array.
          push_packet(stimulus.operand_packet(0, words, start, 9'(SATURATE_ACTION)));
          push_idle(4);

          // The first packet saturates from the loaded word, the second from the saturated word.
          for (int u = 0; u < UNITS; u++)
            operands_b[u] = 32'hF000_0000;
          push_packet(stimulus.operand_packet(chain_slot, words, operands_b, 9'(SATURATE_ACTION)));
          for (int k = 1; k < distance; k++) begin
            if (kind == 2) begin
              push_idle(1);
            end else begin
              for (int u = 0; u < UNITS; u++) begin
                others[u] = (kind == 0) ? same_bank(words[u]) : other_bank(words[u]);
                operands_b[u] = rng.next32();
              end
              push_packet(stimulus.operand_packet(chain_slot, others, operands_b, 9'(SATURATE_ACTION)));
            end
          end
          for (int u = 0; u < UNITS; u++)
            operands_b[u] = 32'(rng.range(1, 255));
          push_packet(stimulus.operand_packet(chain_slot, words, operands_b, 9'(SATURATE_ACTION)));
          drain();

          for (int u = 0; u < UNITS; u++) begin
            want = (chain == 0) ? {start[u] + 32'd2, 32'hFFFF_FFFF} : {32'h0, start[u] + 32'd2};
            if (model.array[u][words[u]] != want)
              fail($sformatf("bench: unit %0d word %0d: model word %016h, expected %016h", u, words[u],
                             model.array[u][words[u]], want));
            if (distance == 4 && kind == 0) begin
              expect_half(u, int'(words[u]), 0, want[31:0], "saturated twice");
              expect_half(u, int'(words[u]), 1, want[63:32], "saturated twice");
            end
          end
        end
      end

      note($sformatf("eight packets back to back on one word, each saturating the %s half", half_name(chain)));
      for (int u = 0; u < UNITS; u++) begin
        words[u] = 9'(rng.below(WORDS));
        start[u] = 32'h1000_0000 + 32'(rng.below(65536));
      end
      push_packet(stimulus.operand_packet(0, words, start, 9'(SATURATE_ACTION)));
      push_idle(4);
      for (int k = 0; k < 8; k++) begin
        for (int u = 0; u < UNITS; u++)
          operands_b[u] = (k == 0) ? 32'hF000_0000 : (rng.next32() | 32'h1);
        push_packet(stimulus.operand_packet(chain_slot, words, operands_b, 9'(SATURATE_ACTION)));
      end
      drain();
      for (int u = 0; u < UNITS; u++) begin
        want = (chain == 0) ? {start[u] + 32'd8, 32'hFFFF_FFFF} : {32'h0, start[u] + 32'd8};
        expect_half(u, int'(words[u]), 0, want[31:0], "eight saturating packets");
        expect_half(u, int'(words[u]), 1, want[63:32], "eight saturating packets");
      end
    end

    // A saturate flag that stayed with the wrong packet would clamp a plain update or let a saturating one wrap.
    note("saturating and plain packets alternating back to back on one word");
    for (int round = 0; round < 2; round++) begin
      if (round == 1)
        note("saturating and plain packets alternating back to back, each on a word of its own");
      for (int u = 0; u < UNITS; u++)
        words[u] = 9'(rng.below(WORDS));
      for (int k = 0; k < 24; k++) begin
        for (int u = 0; u < UNITS; u++) begin
          if (round == 1)
            words[u] = 9'(rng.below(WORDS));
          operands_b[u] = rng.next32() | 32'h8000_0000;
        end
        push_packet(stimulus.operand_packet((k % 2 == 0) ? 4 : 3, words, operands_b, 9'(SATURATE_ACTION)));
      end
      drain();
      for (int u = 0; u < UNITS; u++)
        read_array_check(u, int'(words[u]));
    end
  endtask

  // Change a slot from code 0 to code 10, rewrite it with code 10, change it to 11, to 1 and back to 0. The
  // interface lets a slot's instruction words change only while its enable bit is clear, and leaves the outcome of
  // a packet undefined otherwise, so each change follows that sequence: disable the slot while its last packets are
  // still in the pipeline, rewrite the update word while packets that select the disabled slot are in flight, and
  // enable the slot again. Units 0 and 2 update the low half, units 1 and 3 the high half.
  task automatic saturate_reconfigure();
    localparam int slot = 5;
    localparam int steps = 6;
    localparam int count = 10;
    bit [3:0]       step_code [steps];
    bit [3:0]       step_enable [steps];
    int             case_step [count];
    bit [31:0]      case_h [count];
    bit [31:0]      case_x [count];
    bit [31:0]      case_want [count];
    bit [3:0][8:0]  words;
    bit [3:0][31:0] operands_b;
    bit [31:0]      update;
    int             first;
    int             last;
    bit             done;
    step_code = '{OP_ADD, OP_SATURATING_ADD, OP_SATURATING_ADD, OP_SATURATING_SUBTRACT, OP_SUB, OP_ADD};
    step_enable = '{4'hF, 4'hF, 4'b0011, 4'hF, 4'hF, 4'hF};
    case_step = '{0, 1, 2, 2, 2, 3, 3, 3, 4, 5};
    case_h = '{32'hFFFF_FFF0, 32'hFFFF_FFF0, 32'hFFFF_FFE0, 32'h0000_0010, 32'hFFFF_FFEF, 32'h0000_0010,
               32'h0000_0020, 32'h0000_0010, 32'h0000_0010, 32'hFFFF_FFF0};
    case_x = '{32'h0000_0020, 32'h0000_0020, 32'h0000_0010, 32'h0000_0010, 32'h0000_0010, 32'h0000_0020,
               32'h0000_0010, 32'h0000_0010, 32'h0000_0020, 32'h0000_0020};
    case_want = '{32'h0000_0010, 32'hFFFF_FFFF, 32'hFFFF_FFF0, 32'h0000_0020, 32'hFFFF_FFFF, 32'h0000_0000,
                  32'h0000_0010, 32'h0000_0000, 32'hFFFF_FFF0, 32'h0000_0010};
    last = -1;
    for (int step = 0; step < steps; step++) begin
      update = update_word(update_field(step_code[step], OPERAND_B, step_enable[step]), 16'h0);
      if (step == 0) begin
        note($sformatf("slot %0d of every unit with code %0d", slot, step_code[step]));
        for (int u = 0; u < UNITS; u++)
          configure_index_slot(u, slot, cond_word(SRC_A, SRC_A, CMP_EQ, SRC_ZERO, SRC_ZERO, CMP_FALSE,
                                                  (u % 2 == 1) ? RESULT_NEW_HI : RESULT_NEW_LO, 4'b0010),
                               (u % 2 == 0) ? update : 32'h0, (u % 2 == 1) ? update : 32'h0);
      end else begin
        note($sformatf("slot %0d disabled with packets on it in flight, rewritten with code %0d, enabled", slot,
                       step_code[step]));
        // Disable the slot in each unit while a packet that leaves the words as they are is still in the pipeline.
        for (int u = 0; u < UNITS; u++) begin
          for (int k = 0; k < UNITS; k++)
            operands_b[k] = 32'h0;
          push_packet(stimulus.operand_packet(slot, words, operands_b, 9'(SATURATE_ACTION)));
          while (directed.size() != 0)
            @(negedge clk);
          apb_write(address_select(u, slot, 0), select_word(1'b0, 4'(u), 4'(4 + u)));
        end

        // Rewrite the update word while packets on the disabled slot come every cycle. They must leave every unit
        // idle and the words as they are.
        done = 1'b0;
        fork
          begin
            for (int u = 0; u < UNITS; u++)
              apb_write(address_instruction(u, slot, 1 + u % 2), update);
            done = 1'b1;
          end
        join_none
        while (!done) begin
          for (int u = 0; u < UNITS; u++)
            operands_b[u] = rng.next32() | 32'h1;
          push_packet(stimulus.operand_packet(slot, words, operands_b, 9'(SATURATE_ACTION)));
          @(negedge clk);
        end
        while (directed.size() != 0)
          @(negedge clk);
        for (int u = 0; u < UNITS; u++)
          apb_write(address_select(u, slot, 0), select_word(1'b1, 4'(u), 4'(4 + u)));
      end

      // Send the cases of this step, each on a word of its own, and leave them in flight.
      first = last + 1;
      while (last + 1 < count && case_step[last + 1] == step)
        last++;
      for (int i = first; i <= last; i++) begin
        for (int u = 0; u < UNITS; u++)
          apb_write(address_array(u, 200 + i, u % 2), case_h[i]);
      end
      for (int i = first; i <= last; i++) begin
        for (int u = 0; u < UNITS; u++) begin
          words[u] = 9'(200 + i);
          operands_b[u] = case_x[i];
        end
        push_packet(stimulus.operand_packet(slot, words, operands_b, 9'(SATURATE_ACTION)));
      end
    end
    drain();

    for (int i = 0; i < count; i++) begin
      for (int u = 0; u < UNITS; u++) begin
        if (model.array[u][200 + i][32 * (u % 2) +: 32] != case_want[i])
          fail($sformatf("bench: unit %0d word %0d: model half %08h, expected %08h", u, 200 + i,
                         model.array[u][200 + i][32 * (u % 2) +: 32], case_want[i]));
        expect_half(u, 200 + i, u % 2, case_want[i], $sformatf("code %0d after a rewrite (h %08h, x %08h)",
                                                              step_code[case_step[i]], case_h[i], case_x[i]));
      end
    end
  endtask

  // Read and write saturated words from the control plane, at rest and in a set slot between packets on the word
  task automatic saturate_control_plane();
    bit [3:0][8:0]  words;
    bit [3:0][31:0] operands_b;
    bit [8:0]       target;
    bit [31:0]      update_low;
    bit [31:0]      update_high;
    logic [31:0]    data;
    int             u;
    int             half;
    int             gap_after;

    // Slots 1 and 2 saturate both halves on imm.hi, the low half to 0xFFFF_FFFF and the high half to 0. Slot 2
    // returns old.lo and predicts old.hi = 0. Slot 1 serves the packets around a set slot.
    update_low = update_word(update_field(OP_SATURATING_ADD, OPERAND_IMM_HI, 4'hF), 16'h0);
    update_high = update_word(update_field(OP_SATURATING_SUBTRACT, OPERAND_IMM_HI, 4'hF), 16'h0);
    for (int k = 0; k < UNITS; k++) begin
      configure_index_slot(k, 1, cond_word(SRC_A, SRC_A, CMP_EQ, SRC_ZERO, SRC_ZERO, CMP_FALSE, RESULT_NEW_LO, 4'b0010),
                           update_low, update_high);
      configure_index_slot(k, 2, cond_word(SRC_OLD_HI, SRC_ZERO, CMP_EQ, SRC_ZERO, SRC_ZERO, CMP_FALSE, RESULT_OLD_LO,
                                           4'b1010), update_low, update_high);
    end

    note("reading and writing a saturated word at rest");
    for (int k = 0; k < UNITS; k++) begin
      words[k] = 9'(rng.below(WORDS));
      operands_b[k] = rng.next32();
      write_array(k, int'(words[k]), {32'h0000_0005, 32'h1000_0000});
    end
    push_packet(stimulus.operand_packet(2, words, operands_b, 9'(SATURATE_ACTION)));
    drain();
    for (int k = 0; k < UNITS; k++) begin
      expect_half(k, int'(words[k]), 0, 32'hFFFF_FFFF, "saturated word at rest");
      apb_read(16'h0000, data);
      if (data !== 32'h0)
        fail($sformatf("saturated word at rest: SNAPSHOT %08h after reading unit %0d word %0d lo, expected 0", data, k,
                       words[k]));
      expect_half(k, int'(words[k]), 1, 32'h0, "saturated word at rest");
      apb_write(address_array(k, int'(words[k]), 0), 32'hFFFF_FFF0);
      apb_write(address_array(k, int'(words[k]), 1), 32'hFFFF_FFFF);
    end
    // The next packet sees the written word: it returns 0xFFFF_FFF0, the low half saturates and the high half
    // reaches 0 exactly.
    push_packet(stimulus.operand_packet(2, words, operands_b, 9'(SATURATE_ACTION)));
    drain();
    for (int k = 0; k < UNITS; k++) begin
      expect_half(k, int'(words[k]), 0, 32'hFFFF_FFFF, "written saturated word");
      expect_half(k, int'(words[k]), 1, 32'h0, "written saturated word");
    end

    note("array reads and writes in a set slot 1 to 4 slots after the packet that saturated the word");
    for (int gap_before = 1; gap_before <= 4; gap_before++) begin
      for (int kind = 0; kind < 3; kind++) begin
        u = (gap_before + kind) % UNITS;
        target = 9'(rng.below(WORDS));
        gap_after = 1 + (gap_before + 2 * kind) % 4;
        write_array(u, int'(target), {32'h0000_0005, 32'h1000_0000});
        case (kind)
          0: begin
            half = gap_before % 2;
            slot_access(u, 1'b0, address_array(u, int'(target), half), 32'h0, 2, target, gap_before, gap_after,
                        rng.chance(50));
            if (slot_cp_response.data != ((half == 1) ? 32'h0 : 32'hFFFF_FFFF))
              fail($sformatf("bench: read of unit %0d word %0d half %0d in a set slot: model gives %08h", u, target,
                             half, slot_cp_response.data));
          end
          1: slot_access(u, 1'b1, address_array(u, int'(target), 0), rng.next32(), 2, target, gap_before, gap_after,
                         rng.chance(50));
          default: slot_access(u, 1'b1, address_array(u, int'(target), 1), rng.next32() | 32'h1, 2, target, gap_before,
                               gap_after, rng.chance(50));
        endcase
        expect_half(u, int'(target), 0, 32'hFFFF_FFFF, "saturated word after an access in a set slot");
        expect_half(u, int'(target), 1, 32'h0, "saturated word after an access in a set slot");
        apb_read_check(16'h0000);
      end
    end
  endtask

  task automatic test_saturate();
    note("both resets");
    reset_both(24, 4);
    fill_memory();
    write_action(SATURATE_ACTION, {32'hFFFF_FFFF, 32'h0000_0001});
    action_pool.delete();
    action_pool.push_back(9'(SATURATE_ACTION));
    saturate_cases();
    saturate_forwarding();
    saturate_reconfigure();
    saturate_control_plane();
    note($sformatf("%0d saturating updates, %0d of them saturated", model.saturating_updates,
                   model.saturated_updates));
  endtask

  // four-state start run
  task automatic test_xprop();
    packet_t   p;
    logic [31:0] rdata;
    bit        done;
    note("running from an unknown state");
    cycles(6);
    note($sformatf("before the resets: res_valid %b res_pred %b apb_pready %b apb_pslverr %b", res_valid, res_pred,
                   apb_pready, apb_pslverr));
    reset_both(24, 5);
    x_checking = 1'b1;
    note("packets on every slot with the configuration cleared");
    for (int i = 0; i < 64; i++) begin
      p = stimulus.random_packet();
      p.valid = 1'b1;
      for (int u = 0; u < UNITS; u++)
        p.slots[4 * u +: 4] = 4'((i + 5 * u) % 16);
      push_packet(p);
    end
    done = 1'b0;
    fork
      begin
        apb_read(address_seed(1), rdata);
        apb_read(address_select(2, 0, 0), rdata);
        apb_read(address_instruction(3, 1, 0), rdata);
        apb_read(address_array(0, 17, 0), rdata);
        note($sformatf("unwritten array word reads %h", rdata));
        apb_read(address_action(9, 1), rdata);
        apb_read(16'h0000, rdata);
        apb_write(address_seed(2), rng.next32());
        apb_write(address_instruction(1, 2, 0), stimulus.random_cond());
        apb_read(stimulus.unmapped_address(), rdata);
        done = 1'b1;
      end
    join_none
    drain();
    while (!done)
      @(negedge clk);
    fill_memory();
    fill_action_pool(8);
    note("random slots and traffic");
    for (int u = 0; u < UNITS; u++) begin
      for (int s = 1; s < 4; s++)
        configure_random_slot(u, s, 100);
    end
    random_slot_limit = 16;
    random_phase(800);
  endtask

  initial begin
    read_settings();
    settings_ready = 1'b1;
    note($sformatf("seed %0d, clk %0.3f ns, pclk %0.3f ns at phase %0.3f ns", seed_value, clk_period,
                   pclk_period, pclk_phase));
    cycles_running = 1'b1;

    // Run each test in a fork of its own, which Verilator compiles as a separate function. One function that
    // held every test took minutes to compile.
    if (test_name == "workload")
      fork test_workload(); join
    else if (test_name == "random")
      fork test_random(); join
    else if (test_name == "hazards")
      fork test_hazards(); join
    else if (test_name == "control")
      fork test_control(); join
    else if (test_name == "resets")
      fork test_resets(); join
    else if (test_name == "configuration")
      fork test_configuration(); join
    else if (test_name == "xprop")
      fork test_xprop(); join
    else if (test_name == "saturate")
      fork test_saturate(); join
    else
      fail($sformatf("unknown test %s", test_name));
    finish_bench();
  end

  initial begin
    wait (settings_ready);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0d us", test_name, watchdog_us));
    $display("BENCH FAIL");
    $error("watchdog expired");
    $finish;
  end

endmodule
