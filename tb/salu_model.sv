// Surat-SALU reference model
`timescale 1ns / 1ps

package salu_model_pkg;

  import salu_pkg::SLOT_COUNT;

  localparam int UNITS = 4;
  localparam int WORDS = 512;
  localparam int CONTAINERS = 16;

  // address map spaces
  typedef enum int {
    SPACE_UNMAPPED,
    SPACE_SNAPSHOT,
    SPACE_SEED,
    SPACE_SELECT,
    SPACE_MASK_A,
    SPACE_MASK_B,
    SPACE_ACTION,
    SPACE_COND,
    SPACE_UPDATE_LO,
    SPACE_UPDATE_HI,
    SPACE_ARRAY
  } space_t;

  typedef struct {
    space_t space;
    int     unit;
    int     slot;
    int     word;
    int     half;
  } target_t;

  typedef struct {
    bit        error;
    bit [31:0] data;
    bit        known;
  } response_t;

  typedef struct packed {
    bit [3:0]   valid;
    bit [127:0] data;
    bit [3:0]   pred;
  } result_t;

  typedef struct {
    bit         valid;
    bit [511:0] data;
    bit [8:0]   addr;
    bit [3:0]   enable;
    bit [15:0]  slots;
  } packet_t;

  // array words a packet changed, for undoing a dropped packet
  typedef struct {
    bit [3:0]  wrote;
    bit [8:0]  index [UNITS];
    bit [63:0] old_word [UNITS];
    bit [1:0]  old_known [UNITS];
  } change_t;

  // register masks
  localparam bit [31:0] SEED_BITS = 32'h0000_01FF;
  localparam bit [31:0] SELECT_BITS = 32'h8000_00FF;
  localparam bit [31:0] COND_BITS = 32'h0F1F_FFFF;
  localparam bit [31:0] UPDATE_BITS = 32'h0F3F_0F3F;

  // operation codes
  localparam bit [2:0] SRC_OLD_LO = 3'd0;
  localparam bit [2:0] SRC_OLD_HI = 3'd1;
  localparam bit [2:0] SRC_A = 3'd2;
  localparam bit [2:0] SRC_B = 3'd3;
  localparam bit [2:0] SRC_IMM_LO = 3'd4;
  localparam bit [2:0] SRC_IMM_HI = 3'd5;
  localparam bit [2:0] SRC_ZERO = 3'd6;

  localparam bit [2:0] CMP_EQ = 3'd0;
  localparam bit [2:0] CMP_NE = 3'd1;
  localparam bit [2:0] CMP_SLT = 3'd2;
  localparam bit [2:0] CMP_SGE = 3'd3;
  localparam bit [2:0] CMP_ULT = 3'd4;
  localparam bit [2:0] CMP_UGE = 3'd5;
  localparam bit [2:0] CMP_FALSE = 3'd6;

  localparam bit [3:0] OP_ADD = 4'd0;
  localparam bit [3:0] OP_SUB = 4'd1;
  localparam bit [3:0] OP_SMIN = 4'd2;
  localparam bit [3:0] OP_SMAX = 4'd3;
  localparam bit [3:0] OP_UMIN = 4'd4;
  localparam bit [3:0] OP_UMAX = 4'd5;
  localparam bit [3:0] OP_AND = 4'd6;
  localparam bit [3:0] OP_OR = 4'd7;
  localparam bit [3:0] OP_XOR = 4'd8;
  localparam bit [3:0] OP_SET = 4'd9;
  localparam bit [3:0] OP_SATURATING_ADD = 4'd10;
  localparam bit [3:0] OP_SATURATING_SUBTRACT = 4'd11;
  localparam bit [3:0] OP_KEEP = 4'd12;

  localparam bit [1:0] OPERAND_A = 2'd0;
  localparam bit [1:0] OPERAND_B = 2'd1;
  localparam bit [1:0] OPERAND_IMM_LO = 2'd2;
  localparam bit [1:0] OPERAND_IMM_HI = 2'd3;

  localparam bit [2:0] RESULT_OLD_LO = 3'd0;
  localparam bit [2:0] RESULT_OLD_HI = 3'd1;
  localparam bit [2:0] RESULT_NEW_LO = 3'd2;
  localparam bit [2:0] RESULT_NEW_HI = 3'd3;
  localparam bit [2:0] RESULT_A = 3'd4;
  localparam bit [2:0] RESULT_B = 3'd5;
  localparam bit [2:0] RESULT_IMM_LO = 3'd6;
  localparam bit [2:0] RESULT_IMM_HI = 3'd7;

  // addresses
  function automatic bit [15:0] address_seed(int unit);
    return 16'h0010 + 16'(4 * unit);
  endfunction

  function automatic bit [15:0] address_select(int unit, int slot, int register);
    return 16'h0400 + 16'(16'h100 * unit) + 16'(16'h10 * slot) + 16'(4 * register);
  endfunction

  function automatic bit [15:0] address_action(int word, int half);
    return 16'h1000 + 16'(8 * word) + 16'(4 * half);
  endfunction

  function automatic bit [15:0] address_instruction(int unit, int slot, int register);
    return 16'h2000 + 16'(16'h100 * unit) + 16'(16'h10 * slot) + 16'(4 * register);
  endfunction

  function automatic bit [15:0] address_array(int unit, int word, int half);
    return 16'h4000 + 16'(16'h1000 * unit) + 16'(8 * word) + 16'(4 * half);
  endfunction

  // instruction fields
  function automatic bit [31:0] cond_word(bit [2:0] c0_a, bit [2:0] c0_b, bit [2:0] c0_op,
                                          bit [2:0] c1_a, bit [2:0] c1_b, bit [2:0] c1_op,
                                          bit [2:0] result_sel, bit [3:0] pred_table);
    return {4'b0, pred_table, 3'b0, result_sel, c1_op, c1_b, c1_a, c0_op, c0_b, c0_a};
  endfunction

  function automatic bit [15:0] update_field(bit [3:0] op, bit [1:0] operand, bit [3:0] enable_table);
    return {4'b0, enable_table, 2'b0, operand, op};
  endfunction

  function automatic bit [31:0] update_word(bit [15:0] first, bit [15:0] second);
    return {second, first};
  endfunction

  function automatic bit [31:0] select_word(bit enable, bit [3:0] sel_a, bit [3:0] sel_b);
    return {enable, 23'b0, sel_b, sel_a};
  endfunction

  // hash
  function automatic bit [8:0] crc9(bit [63:0] d);
    bit [8:0] crc;
    bit       feedback;
    crc = 9'h000;
    for (int i = 63; i >= 0; i--) begin
      feedback = crc[8] ^ d[i];
      crc = {crc[7:0], 1'b0} ^ (feedback ? 9'h119 : 9'h000);
    end
    return crc;
  endfunction

  // ALU
  function automatic bit compare(bit [2:0] op, bit [31:0] x, bit [31:0] y);
    case (op)
      CMP_EQ:  return x == y;
      CMP_NE:  return x != y;
      CMP_SLT: return $signed(x) < $signed(y);
      CMP_SGE: return $signed(x) >= $signed(y);
      CMP_ULT: return x < y;
      CMP_UGE: return x >= y;
      default: return 1'b0;
    endcase
  endfunction

  // Tell whether an unsigned saturating update clamps: the sum carries out of 32 bits, or x is above h.
  function automatic bit saturates(bit [3:0] op, bit [31:0] h, bit [31:0] x);
    bit [32:0] sum;
    sum = {1'b0, h} + {1'b0, x};
    case (op)
      OP_SATURATING_ADD:      return sum[32];
      OP_SATURATING_SUBTRACT: return x > h;
      default:                return 1'b0;
    endcase
  endfunction

  function automatic bit [31:0] update_op(bit [3:0] op, bit [31:0] h, bit [31:0] x);
    case (op)
      OP_ADD:                 return h + x;
      OP_SUB:                 return h - x;
      OP_SMIN:                return ($signed(h) < $signed(x)) ? h : x;
      OP_SMAX:                return ($signed(h) > $signed(x)) ? h : x;
      OP_UMIN:                return (h < x) ? h : x;
      OP_UMAX:                return (h > x) ? h : x;
      OP_AND:                 return h & x;
      OP_OR:                  return h | x;
      OP_XOR:                 return h ^ x;
      OP_SET:                 return x;
      OP_SATURATING_ADD:      return saturates(op, h, x) ? 32'hFFFF_FFFF : h + x;
      OP_SATURATING_SUBTRACT: return saturates(op, h, x) ? 32'h0 : h - x;
      default:                return h;
    endcase
  endfunction

  function automatic bit [31:0] operand(bit [1:0] sel, bit [31:0] a, bit [31:0] b, bit [63:0] imm);
    case (sel)
      OPERAND_A:      return a;
      OPERAND_B:      return b;
      OPERAND_IMM_LO: return imm[31:0];
      default:        return imm[63:32];
    endcase
  endfunction

  function automatic bit [31:0] source(bit [2:0] sel, bit [63:0] old_word, bit [31:0] a, bit [31:0] b,
                                       bit [63:0] imm);
    case (sel)
      SRC_OLD_LO: return old_word[31:0];
      SRC_OLD_HI: return old_word[63:32];
      SRC_A:      return a;
      SRC_B:      return b;
      SRC_IMM_LO: return imm[31:0];
      SRC_IMM_HI: return imm[63:32];
      default:    return 32'h0;
    endcase
  endfunction

  // index of the applied update of one half, or -1 when the half keeps its value
  function automatic int applied_update(bit [31:0] update, bit [1:0] conditions);
    for (int k = 0; k < 2; k++) begin
      if (update[16 * k + 8 + conditions])
        return k;
    end
    return -1;
  endfunction

  function automatic bit [31:0] update_half(bit [31:0] update, bit [1:0] conditions, bit [31:0] h,
                                            bit [31:0] a, bit [31:0] b, bit [63:0] imm);
    int        k;
    bit [15:0] field;
    k = applied_update(update, conditions);
    if (k < 0)
      return h;
    field = update[16 * k +: 16];
    return update_op(field[3:0], h, operand(field[5:4], a, b, imm));
  endfunction

  function automatic bit [1:0] conditions(bit [31:0] cond, bit [63:0] old_word, bit [31:0] a, bit [31:0] b,
                                          bit [63:0] imm);
    bit c0;
    bit c1;
    c0 = compare(cond[8:6], source(cond[2:0], old_word, a, b, imm), source(cond[5:3], old_word, a, b, imm));
    c1 = compare(cond[17:15], source(cond[11:9], old_word, a, b, imm), source(cond[14:12], old_word, a, b, imm));
    return {c1, c0};
  endfunction

  function automatic void execute(input bit [31:0] cond, input bit [31:0] update_lo, input bit [31:0] update_hi,
                                  input bit [63:0] old_word, input bit [31:0] a, input bit [31:0] b,
                                  input bit [63:0] imm, output bit [63:0] new_word, output bit [31:0] result,
                                  output bit pred);
    bit [1:0] c;
    c = conditions(cond, old_word, a, b, imm);
    new_word[31:0] = update_half(update_lo, c, old_word[31:0], a, b, imm);
    new_word[63:32] = update_half(update_hi, c, old_word[63:32], a, b, imm);
    case (cond[20:18])
      RESULT_OLD_LO: result = old_word[31:0];
      RESULT_OLD_HI: result = old_word[63:32];
      RESULT_NEW_LO: result = new_word[31:0];
      RESULT_NEW_HI: result = new_word[63:32];
      RESULT_A:      result = a;
      RESULT_B:      result = b;
      RESULT_IMM_LO: result = imm[31:0];
      default:       result = imm[63:32];
    endcase
    pred = cond[24 + c];
  endfunction

  // Tell whether a packet's outcome does not depend on the old word, which lets it start from unknown memory.
  function automatic bit outcome_ignores_word(bit [31:0] cond, bit [31:0] update_lo, bit [31:0] update_hi,
                                              bit [31:0] a, bit [31:0] b, bit [63:0] imm);
    bit [1:0] c;
    int       k;
    if (cond[2:1] == 2'b00 || cond[5:4] == 2'b00 || cond[11:10] == 2'b00 || cond[14:13] == 2'b00)
      return 1'b0;
    if (cond[20:19] == 2'b00)
      return 1'b0;
    c = conditions(cond, 64'h0, a, b, imm);
    k = applied_update(update_lo, c);
    if (k < 0 || update_lo[16 * k +: 4] != OP_SET)
      return 1'b0;
    k = applied_update(update_hi, c);
    if (k < 0 || update_hi[16 * k +: 4] != OP_SET)
      return 1'b0;
    return 1'b1;
  endfunction

  // random numbers, identical in every simulator
  class salu_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 64'h0)
        state = 64'h1;
      void'(next32());
      void'(next32());
    endfunction

    function bit [31:0] next32();
      bit [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function bit [63:0] next64();
      return {next32(), next32()};
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next32() % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  class salu_model;

    // configuration
    bit [8:0]  seed [UNITS];
    bit [31:0] select [UNITS][SLOT_COUNT];
    bit [31:0] mask_a [UNITS][SLOT_COUNT];
    bit [31:0] mask_b [UNITS][SLOT_COUNT];
    bit [31:0] cond [UNITS][SLOT_COUNT];
    bit [31:0] update_lo [UNITS][SLOT_COUNT];
    bit [31:0] update_hi [UNITS][SLOT_COUNT];
    bit [31:0] snapshot;
    bit        snapshot_known;
    bit [31:0] staged_lo;

    // memories, with a known flag for each half ({hi, lo})
    bit [63:0] array [UNITS][WORDS];
    bit [1:0]  array_known [UNITS][WORDS];
    bit [63:0] action [WORDS];
    bit [1:0]  action_known [WORDS];

    // hash inverse for a 9-bit mask over A with mask B clear
    bit [8:0]  index_source [WORDS];

    // saturating updates that packets applied, and how many of them clamped
    int        saturating_updates;
    int        saturated_updates;

    function new();
      saturating_updates = 0;
      saturated_updates = 0;
      for (int value = 0; value < WORDS; value++)
        index_source[crc9({23'b0, 9'(value), 32'b0})] = 9'(value);
      for (int u = 0; u < UNITS; u++) begin
        for (int w = 0; w < WORDS; w++) begin
          array[u][w] = 64'h0;
          array_known[u][w] = 2'b00;
        end
      end
      for (int w = 0; w < WORDS; w++) begin
        action[w] = 64'h0;
        action_known[w] = 2'b00;
      end
      reset_core();
    endfunction

    // core reset keeps memories
    function void reset_core();
      for (int u = 0; u < UNITS; u++) begin
        seed[u] = 9'h0;
        for (int s = 0; s < SLOT_COUNT; s++) begin
          select[u][s] = 32'h0;
          mask_a[u][s] = 32'h0;
          mask_b[u][s] = 32'h0;
          cond[u][s] = 32'h0;
          update_lo[u][s] = 32'h0;
          update_hi[u][s] = 32'h0;
        end
      end
      snapshot = 32'h0;
      snapshot_known = 1'b1;
      staged_lo = 32'h0;
    endfunction

    // packet path
    function int unit_slot(packet_t p, int unit);
      return int'(p.slots[4 * unit +: 4]);
    endfunction

    function bit uses(packet_t p, int unit);
      int slot;
      slot = unit_slot(p, unit);
      if (!p.valid || !p.enable[unit] || slot >= SLOT_COUNT)
        return 1'b0;
      return select[unit][slot][31];
    endfunction

    function bit uses_any(packet_t p);
      for (int u = 0; u < UNITS; u++) begin
        if (uses(p, u))
          return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit [31:0] container(bit [511:0] data, int c);
      return data[32 * c +: 32];
    endfunction

    function void operands(input packet_t p, input int unit, output bit [31:0] a, output bit [31:0] b,
                           output bit [8:0] index);
      int slot;
      slot = unit_slot(p, unit);
      a = container(p.data, int'(select[unit][slot][3:0]));
      b = container(p.data, int'(select[unit][slot][7:4]));
      index = crc9({a & mask_a[unit][slot], b & mask_b[unit][slot]}) ^ seed[unit];
    endfunction

    function bit [8:0] index_of(packet_t p, int unit);
      bit [31:0] a;
      bit [31:0] b;
      bit [8:0]  index;
      operands(p, unit, a, b, index);
      return index;
    endfunction

    // A value that sends a packet to the given word, for a slot hashing A[8:0] alone
    function bit [8:0] source_for_index(int unit, bit [8:0] index);
      return index_source[index ^ seed[unit]];
    endfunction

    // true when every output of this unit can be predicted
    function bit predictable(packet_t p, int unit);
      bit [31:0] a;
      bit [31:0] b;
      bit [8:0]  index;
      int        slot;
      if (!uses(p, unit))
        return 1'b1;
      if (action_known[p.addr] != 2'b11)
        return 1'b0;
      operands(p, unit, a, b, index);
      if (array_known[unit][index] == 2'b11)
        return 1'b1;
      slot = unit_slot(p, unit);
      return outcome_ignores_word(cond[unit][slot], update_lo[unit][slot], update_hi[unit][slot], a, b,
                                  action[p.addr]);
    endfunction

    // Count the saturating updates of one packet in one unit, and those that clamp.
    function void count_saturation(bit [31:0] condition, bit [31:0] low_update, bit [31:0] high_update,
                                   bit [63:0] old_word, bit [31:0] a, bit [31:0] b, bit [63:0] imm);
      bit [1:0]  c;
      bit [31:0] update;
      bit [15:0] field;
      int        k;
      c = conditions(condition, old_word, a, b, imm);
      for (int half = 0; half < 2; half++) begin
        update = (half == 0) ? low_update : high_update;
        k = applied_update(update, c);
        if (k >= 0) begin
          field = update[16 * k +: 16];
          if (field[3:0] == OP_SATURATING_ADD || field[3:0] == OP_SATURATING_SUBTRACT) begin
            saturating_updates++;
            if (saturates(field[3:0], old_word[32 * half +: 32], operand(field[5:4], a, b, imm)))
              saturated_updates++;
          end
        end
      end
    endfunction

    function result_t packet(input packet_t p, output change_t change);
      result_t   r;
      bit [31:0] a;
      bit [31:0] b;
      bit [8:0]  index;
      bit [63:0] old_word;
      bit [63:0] new_word;
      bit [31:0] result;
      bit        pred;
      int        slot;
      r = '0;
      change.wrote = 4'b0;
      for (int u = 0; u < UNITS; u++) begin
        change.index[u] = 9'h0;
        change.old_word[u] = 64'h0;
        change.old_known[u] = 2'b00;
        if (uses(p, u)) begin
          slot = unit_slot(p, u);
          operands(p, u, a, b, index);
          old_word = array[u][index];
          execute(cond[u][slot], update_lo[u][slot], update_hi[u][slot], old_word, a, b, action[p.addr],
                  new_word, result, pred);
          count_saturation(cond[u][slot], update_lo[u][slot], update_hi[u][slot], old_word, a, b, action[p.addr]);
          change.wrote[u] = 1'b1;
          change.index[u] = index;
          change.old_word[u] = old_word;
          change.old_known[u] = array_known[u][index];
          if (array_known[u][index] != 2'b11 &&
              outcome_ignores_word(cond[u][slot], update_lo[u][slot], update_hi[u][slot], a, b, action[p.addr]))
            array_known[u][index] = 2'b11;
          array[u][index] = new_word;
          r.valid[u] = 1'b1;
          r.data[32 * u +: 32] = result;
          r.pred[u] = pred;
        end
      end
      return r;
    endfunction

    function void undo(change_t change);
      for (int u = 0; u < UNITS; u++) begin
        if (change.wrote[u]) begin
          array[u][change.index[u]] = change.old_word[u];
          array_known[u][change.index[u]] = change.old_known[u];
        end
      end
    endfunction

    // control plane
    function target_t decode(bit [15:0] address);
      target_t t;
      t.space = SPACE_UNMAPPED;
      t.unit = 0;
      t.slot = 0;
      t.word = 0;
      t.half = 0;
      if (address[15:2] == 14'h0) begin
        t.space = SPACE_SNAPSHOT;
      end else if (address[15:4] == 12'h001) begin
        t.space = SPACE_SEED;
        t.unit = int'(address[3:2]);
      end else if (address[15:10] == 6'b000001) begin
        t.unit = int'(address[9:8]);
        t.slot = int'(address[7:4]);
        if (t.slot < SLOT_COUNT) begin
          case (address[3:2])
            2'd0:    t.space = SPACE_SELECT;
            2'd1:    t.space = SPACE_MASK_A;
            2'd2:    t.space = SPACE_MASK_B;
            default: t.space = SPACE_UNMAPPED;
          endcase
        end
      end else if (address[15:12] == 4'h1) begin
        t.space = SPACE_ACTION;
        t.word = int'(address[11:3]);
        t.half = int'(address[2]);
      end else if (address[15:10] == 6'b001000) begin
        t.unit = int'(address[9:8]);
        t.slot = int'(address[7:4]);
        if (t.slot < SLOT_COUNT) begin
          case (address[3:2])
            2'd0:    t.space = SPACE_COND;
            2'd1:    t.space = SPACE_UPDATE_LO;
            2'd2:    t.space = SPACE_UPDATE_HI;
            default: t.space = SPACE_UNMAPPED;
          endcase
        end
      end else if (address[15:14] == 2'b01) begin
        t.space = SPACE_ARRAY;
        t.unit = int'(address[13:12]);
        t.word = int'(address[11:3]);
        t.half = int'(address[2]);
      end
      return t;
    endfunction

    // true for accesses that need a free slot of a unit or of the action RAM
    function bit needs_slot(bit write, bit [15:0] address);
      target_t t;
      t = decode(address);
      case (t.space)
        SPACE_COND, SPACE_UPDATE_LO, SPACE_UPDATE_HI, SPACE_ARRAY: return 1'b1;
        SPACE_ACTION: return !(write && t.half == 0);
        default: return 1'b0;
      endcase
    endfunction

    function response_t write(bit [15:0] address, bit [31:0] data);
      target_t   t;
      response_t r;
      t = decode(address);
      r.error = 1'b0;
      r.data = 32'h0;
      r.known = 1'b0;
      case (t.space)
        SPACE_UNMAPPED:  r.error = 1'b1;
        SPACE_SNAPSHOT:  ;
        SPACE_SEED:      seed[t.unit] = data[8:0];
        SPACE_SELECT:    select[t.unit][t.slot] = data & SELECT_BITS;
        SPACE_MASK_A:    mask_a[t.unit][t.slot] = data;
        SPACE_MASK_B:    mask_b[t.unit][t.slot] = data;
        SPACE_COND:      cond[t.unit][t.slot] = data & COND_BITS;
        SPACE_UPDATE_LO: update_lo[t.unit][t.slot] = data & UPDATE_BITS;
        SPACE_UPDATE_HI: update_hi[t.unit][t.slot] = data & UPDATE_BITS;
        SPACE_ACTION: begin
          if (t.half == 0) begin
            staged_lo = data;
          end else begin
            action[t.word] = {data, staged_lo};
            action_known[t.word] = 2'b11;
          end
        end
        SPACE_ARRAY: begin
          array[t.unit][t.word][32 * t.half +: 32] = data;
          array_known[t.unit][t.word][t.half] = 1'b1;
        end
        default: ;
      endcase
      return r;
    endfunction

    function response_t read(bit [15:0] address);
      target_t   t;
      response_t r;
      t = decode(address);
      r.error = 1'b0;
      r.data = 32'h0;
      r.known = 1'b1;
      case (t.space)
        SPACE_UNMAPPED:  r.error = 1'b1;
        SPACE_SNAPSHOT: begin
          r.data = snapshot;
          r.known = snapshot_known;
        end
        SPACE_SEED:      r.data = {23'b0, seed[t.unit]};
        SPACE_SELECT:    r.data = select[t.unit][t.slot];
        SPACE_MASK_A:    r.data = mask_a[t.unit][t.slot];
        SPACE_MASK_B:    r.data = mask_b[t.unit][t.slot];
        SPACE_COND:      r.data = cond[t.unit][t.slot];
        SPACE_UPDATE_LO: r.data = update_lo[t.unit][t.slot];
        SPACE_UPDATE_HI: r.data = update_hi[t.unit][t.slot];
        SPACE_ACTION: begin
          r.data = action[t.word][32 * t.half +: 32];
          r.known = action_known[t.word][t.half];
          if (t.half == 0) begin
            snapshot = action[t.word][63:32];
            snapshot_known = action_known[t.word][1];
          end
        end
        SPACE_ARRAY: begin
          r.data = array[t.unit][t.word][32 * t.half +: 32];
          r.known = array_known[t.unit][t.word][t.half];
          if (t.half == 0) begin
            snapshot = array[t.unit][t.word][63:32];
            snapshot_known = array_known[t.unit][t.word][1];
          end
        end
        default: ;
      endcase
      return r;
    endfunction

  endclass

endpackage
