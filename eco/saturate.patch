diff -ruN a/rtl/salu_pkg.sv b/rtl/salu_pkg.sv
--- a/rtl/salu_pkg.sv
+++ b/rtl/salu_pkg.sv
@@ -41,6 +41,8 @@
   localparam logic [3:0] UPDATE_OR = 4'd7;
   localparam logic [3:0] UPDATE_XOR = 4'd8;
   localparam logic [3:0] UPDATE_SET = 4'd9;
+  localparam logic [3:0] UPDATE_SATURATING_ADD = 4'd10;
+  localparam logic [3:0] UPDATE_SATURATING_SUBTRACT = 4'd11;
 
   // Update operands
   localparam logic [1:0] OPERAND_A = 2'd0;
diff -ruN a/rtl/salu_unit.sv b/rtl/salu_unit.sv
--- a/rtl/salu_unit.sv
+++ b/rtl/salu_unit.sv
@@ -60,6 +60,7 @@
   logic [31:0] read_b;
   logic [63:0] read_immediate;
   instruction_t read_instruction;
+  logic [3:0] read_saturate;
 
   // Update and write-back stages
   logic update_control;
@@ -163,7 +164,8 @@
     .read_a              (read_a),
     .read_b              (read_b),
     .read_immediate      (read_immediate),
-    .read_instruction    (read_instruction)
+    .read_instruction    (read_instruction),
+    .read_saturate       (read_saturate)
   );
 
   salu_unit_update u_update (
@@ -181,6 +183,7 @@
     .read_b              (read_b),
     .read_immediate      (read_immediate),
     .read_instruction    (read_instruction),
+    .read_saturate       (read_saturate),
     .update_control      (update_control),
     .update_write        (update_write),
     .update_index        (update_index),
diff -ruN a/rtl/salu_unit_alu.sv b/rtl/salu_unit_alu.sv
--- a/rtl/salu_unit_alu.sv
+++ b/rtl/salu_unit_alu.sv
@@ -3,6 +3,7 @@
   import salu_pkg::*;
 (
   input  instruction_t instruction,
+  input  logic [3:0]   saturate,
   input  logic [63:0]  old_word,
   input  logic [31:0]  operand_a,
   input  logic [31:0]  operand_b,
@@ -55,8 +56,9 @@
   endfunction
 
   // Apply one update
-  // One adder serves add, subtract and the min and max compare. Its carry out is the compare.
-  function automatic logic [31:0] apply(operation_t operation, logic [31:0] held, logic [3:0][31:0] values);
+  // One adder serves add, subtract, the min and max compare and the saturation. Its carry out is the
+  // compare, the overflow of a saturating add and, inverted, the underflow of a saturating subtract.
+  function automatic logic [31:0] apply(operation_t operation, logic clamp, logic [31:0] held, logic [3:0][31:0] values);
     logic [31:0] operand;
     logic [31:0] flip;
     logic invert;
@@ -64,6 +66,8 @@
     logic below;
     logic take_held;
     logic take_operand;
+    logic fill_ones;
+    logic fill_zeros;
     operand = pick_operand(operation.operand, values);
     flip = {operation.signed_compare, 31'b0};
     invert = operation.subtract | operation.minimum | operation.maximum;
@@ -71,7 +75,10 @@
     below = ~total[32];
     take_held = operation.keep | (operation.minimum & below) | (operation.maximum & ~below);
     take_operand = operation.set | (operation.minimum & ~below) | (operation.maximum & below);
-    return ({32{operation.add | operation.subtract}} & total[31:0])
+    fill_ones = clamp & operation.add & total[32];
+    fill_zeros = clamp & operation.subtract & below;
+    return ({32{(operation.add | operation.subtract) & ~fill_zeros}} & total[31:0])
+         | {32{fill_ones}}
          | ({32{take_held}} & held)
          | ({32{take_operand}} & operand)
          | ({32{operation.bitwise_and}} & (held & operand))
@@ -80,13 +87,13 @@
   endfunction
 
   // Update one half
-  function automatic logic [31:0] update_half(operation_t [1:0] operations, logic [1:0] condition_bits, logic [31:0] held, logic [3:0][31:0] values);
+  function automatic logic [31:0] update_half(operation_t [1:0] operations, logic [1:0] clamps, logic [1:0] condition_bits, logic [31:0] held, logic [3:0][31:0] values);
     logic first;
     logic second;
     first = operations[0].enable_table[condition_bits];
     second = operations[1].enable_table[condition_bits];
-    return ({32{first}} & apply(operations[0], held, values))
-         | ({32{~first & second}} & apply(operations[1], held, values))
+    return ({32{first}} & apply(operations[0], clamps[0], held, values))
+         | ({32{~first & second}} & apply(operations[1], clamps[1], held, values))
          | ({32{~first & ~second}} & held);
   endfunction
 
@@ -95,8 +102,8 @@
   assign conditions[1] = evaluate(instruction.compare[1], sources);
 
   // Update both halves
-  assign new_word[31:0] = update_half(instruction.low, conditions, old_word[31:0], operands);
-  assign new_word[63:32] = update_half(instruction.high, conditions, old_word[63:32], operands);
+  assign new_word[31:0] = update_half(instruction.low, saturate[1:0], conditions, old_word[31:0], operands);
+  assign new_word[63:32] = update_half(instruction.high, saturate[3:2], conditions, old_word[63:32], operands);
 
   // Predicate and result
   // The new halves are added to the result after the update edge, so they stay off the same-index loop.
diff -ruN a/rtl/salu_unit_decode.sv b/rtl/salu_unit_decode.sv
--- a/rtl/salu_unit_decode.sv
+++ b/rtl/salu_unit_decode.sv
@@ -7,7 +7,8 @@
   input  condition_word_t slot_condition,
   input  update_word_t    slot_update_low,
   input  update_word_t    slot_update_high,
-  output instruction_t    instruction
+  output instruction_t    instruction,
+  output logic [3:0]      saturate
 );
 
   function automatic logic [5:0] source_decode(logic [2:0] source);
@@ -37,18 +38,22 @@
       decoded.operand[index] = (field.operand_select == 2'(index));
     end
     decoded.signed_compare = (field.operation == UPDATE_SIGNED_MIN) | (field.operation == UPDATE_SIGNED_MAX);
-    decoded.add = (field.operation == UPDATE_ADD);
-    decoded.subtract = (field.operation == UPDATE_SUBTRACT);
+    decoded.add = (field.operation == UPDATE_ADD) | (field.operation == UPDATE_SATURATING_ADD);
+    decoded.subtract = (field.operation == UPDATE_SUBTRACT) | (field.operation == UPDATE_SATURATING_SUBTRACT);
     decoded.minimum = (field.operation == UPDATE_SIGNED_MIN) | (field.operation == UPDATE_UNSIGNED_MIN);
     decoded.maximum = (field.operation == UPDATE_SIGNED_MAX) | (field.operation == UPDATE_UNSIGNED_MAX);
     decoded.bitwise_and = (field.operation == UPDATE_AND);
     decoded.bitwise_or = (field.operation == UPDATE_OR);
     decoded.bitwise_xor = (field.operation == UPDATE_XOR);
     decoded.set = (field.operation == UPDATE_SET);
-    decoded.keep = (field.operation > UPDATE_SET);
+    decoded.keep = (field.operation > UPDATE_SATURATING_SUBTRACT);
     return decoded;
   endfunction
 
+  function automatic logic saturate_decode(update_field_t field);
+    return (field.operation == UPDATE_SATURATING_ADD) | (field.operation == UPDATE_SATURATING_SUBTRACT);
+  endfunction
+
   // A control-plane write sets each chosen half from the immediate, which carries the write data.
   function automatic operation_t control_set(logic enable, logic [3:0] operand);
     operation_t decoded;
@@ -82,11 +87,16 @@
       instruction.low[1] = '0;
       instruction.high[0] = control_set(control_half_write[1], 4'b1000);
       instruction.high[1] = '0;
+      saturate = '0;
     end else begin
       instruction.low[0] = operation_decode(slot_update_low[0]);
       instruction.low[1] = operation_decode(slot_update_low[1]);
       instruction.high[0] = operation_decode(slot_update_high[0]);
       instruction.high[1] = operation_decode(slot_update_high[1]);
+      saturate[0] = saturate_decode(slot_update_low[0]);
+      saturate[1] = saturate_decode(slot_update_low[1]);
+      saturate[2] = saturate_decode(slot_update_high[0]);
+      saturate[3] = saturate_decode(slot_update_high[1]);
     end
   end
 
diff -ruN a/rtl/salu_unit_read.sv b/rtl/salu_unit_read.sv
--- a/rtl/salu_unit_read.sv
+++ b/rtl/salu_unit_read.sv
@@ -34,7 +34,8 @@
   output logic [31:0]      read_a,
   output logic [31:0]      read_b,
   output logic [63:0]      read_immediate,
-  output instruction_t     read_instruction
+  output instruction_t     read_instruction,
+  output logic [3:0]       read_saturate
 );
 
   logic port_array;
@@ -47,6 +48,7 @@
   logic [63:0] bypass_word;
   logic [63:0] entering_word;
   instruction_t instruction;
+  logic [3:0] saturate;
 
   // Classify the access
   assign port_array = port_packet | (port_control & ~port_space);
@@ -78,7 +80,8 @@
     .slot_condition     (slot_condition),
     .slot_update_low    (slot_update_low),
     .slot_update_high   (slot_update_high),
-    .instruction        (instruction)
+    .instruction        (instruction),
+    .saturate           (saturate)
   );
 
   // Register the valids
@@ -106,6 +109,7 @@
     read_b <= port_b;
     read_immediate <= port_immediate;
     read_instruction <= instruction;
+    read_saturate <= saturate;
   end
 
 endmodule
diff -ruN a/rtl/salu_unit_update.sv b/rtl/salu_unit_update.sv
--- a/rtl/salu_unit_update.sv
+++ b/rtl/salu_unit_update.sv
@@ -16,6 +16,7 @@
   input  logic [31:0]  read_b,
   input  logic [63:0]  read_immediate,
   input  instruction_t read_instruction,
+  input  logic [3:0]   read_saturate,
   output logic         update_control,
   output logic         update_write,
   output logic [8:0]   update_index,
@@ -49,6 +50,7 @@
   // Compute the new word
   salu_unit_alu u_alu (
     .instruction (read_instruction),
+    .saturate    (read_saturate),
     .old_word    (old_word),
     .operand_a   (read_a),
     .operand_b   (read_b),
diff -ruN a/tb/salu_model.sv b/tb/salu_model.sv
--- a/tb/salu_model.sv
+++ b/tb/salu_model.sv
@@ -93,7 +93,9 @@
   localparam bit [3:0] OP_OR = 4'd7;
   localparam bit [3:0] OP_XOR = 4'd8;
   localparam bit [3:0] OP_SET = 4'd9;
-  localparam bit [3:0] OP_KEEP = 4'd10;
+  localparam bit [3:0] OP_SATURATING_ADD = 4'd10;
+  localparam bit [3:0] OP_SATURATING_SUBTRACT = 4'd11;
+  localparam bit [3:0] OP_KEEP = 4'd12;
 
   localparam bit [1:0] OPERAND_A = 2'd0;
   localparam bit [1:0] OPERAND_B = 2'd1;
@@ -174,19 +176,32 @@
     endcase
   endfunction
 
+  // Tell whether an unsigned saturating update clamps: the sum carries out of 32 bits, or x is above h.
+  function automatic bit saturates(bit [3:0] op, bit [31:0] h, bit [31:0] x);
+    bit [32:0] sum;
+    sum = {1'b0, h} + {1'b0, x};
+    case (op)
+      OP_SATURATING_ADD:      return sum[32];
+      OP_SATURATING_SUBTRACT: return x > h;
+      default:                return 1'b0;
+    endcase
+  endfunction
+
   function automatic bit [31:0] update_op(bit [3:0] op, bit [31:0] h, bit [31:0] x);
     case (op)
-      OP_ADD:  return h + x;
-      OP_SUB:  return h - x;
-      OP_SMIN: return ($signed(h) < $signed(x)) ? h : x;
-      OP_SMAX: return ($signed(h) > $signed(x)) ? h : x;
-      OP_UMIN: return (h < x) ? h : x;
-      OP_UMAX: return (h > x) ? h : x;
-      OP_AND:  return h & x;
-      OP_OR:   return h | x;
-      OP_XOR:  return h ^ x;
-      OP_SET:  return x;
-      default: return h;
+      OP_ADD:                 return h + x;
+      OP_SUB:                 return h - x;
+      OP_SMIN:                return ($signed(h) < $signed(x)) ? h : x;
+      OP_SMAX:                return ($signed(h) > $signed(x)) ? h : x;
+      OP_UMIN:                return (h < x) ? h : x;
+      OP_UMAX:                return (h > x) ? h : x;
+      OP_AND:                 return h & x;
+      OP_OR:                  return h | x;
+      OP_XOR:                 return h ^ x;
+      OP_SET:                 return x;
+      OP_SATURATING_ADD:      return saturates(op, h, x) ? 32'hFFFF_FFFF : h + x;
+      OP_SATURATING_SUBTRACT: return saturates(op, h, x) ? 32'h0 : h - x;
+      default:                return h;
     endcase
   endfunction
 
@@ -344,7 +359,13 @@
     // hash inverse for a 9-bit mask over A with mask B clear
     bit [8:0]  index_source [WORDS];
 
+    // saturating updates that packets applied, and how many of them clamped
+    int        saturating_updates;
+    int        saturated_updates;
+
     function new();
+      saturating_updates = 0;
+      saturated_updates = 0;
       for (int value = 0; value < WORDS; value++)
         index_source[crc9({23'b0, 9'(value), 32'b0})] = 9'(value);
       for (int u = 0; u < UNITS; u++) begin
@@ -443,6 +464,28 @@
                                   action[p.addr]);
     endfunction
 
+    // Count the saturating updates of one packet in one unit, and those that clamp.
+    function void count_saturation(bit [31:0] condition, bit [31:0] low_update, bit [31:0] high_update,
+                                   bit [63:0] old_word, bit [31:0] a, bit [31:0] b, bit [63:0] imm);
+      bit [1:0]  c;
+      bit [31:0] update;
+      bit [15:0] field;
+      int        k;
+      c = conditions(condition, old_word, a, b, imm);
+      for (int half = 0; half < 2; half++) begin
+        update = (half == 0) ? low_update : high_update;
+        k = applied_update(update, c);
+        if (k >= 0) begin
+          field = update[16 * k +: 16];
+          if (field[3:0] == OP_SATURATING_ADD || field[3:0] == OP_SATURATING_SUBTRACT) begin
+            saturating_updates++;
+            if (saturates(field[3:0], old_word[32 * half +: 32], operand(field[5:4], a, b, imm)))
+              saturated_updates++;
+          end
+        end
+      end
+    endfunction
+
     function result_t packet(input packet_t p, output change_t change);
       result_t   r;
       bit [31:0] a;
@@ -465,6 +508,7 @@
           old_word = array[u][index];
           execute(cond[u][slot], update_lo[u][slot], update_hi[u][slot], old_word, a, b, action[p.addr],
                   new_word, result, pred);
+          count_saturation(cond[u][slot], update_lo[u][slot], update_hi[u][slot], old_word, a, b, action[p.addr]);
           change.wrote[u] = 1'b1;
           change.index[u] = index;
           change.old_word[u] = old_word;
diff -ruN a/tb/salu_tb.sv b/tb/salu_tb.sv
--- a/tb/salu_tb.sv
+++ b/tb/salu_tb.sv
@@ -442,6 +442,16 @@
       return p;
     endfunction
 
+    // packet for every unit through one index slot, each unit on its own word with its own operand B
+    function packet_t operand_packet(int slot, bit [3:0][8:0] words, bit [3:0][31:0] operands_b, bit [8:0] address,
+                                     bit [3:0] enable = 4'hF);
+      packet_t p;
+      p = index_packet(enable, {4{4'(slot)}}, words, address);
+      for (int u = 0; u < UNITS; u++)
+        p.data[32 * (4 + u) +: 32] = operands_b[u];
+      return p;
+    endfunction
+
     // packet for one unit on a word through an index slot, other units idle
     function packet_t unit_packet(int unit, int slot, bit [8:0] index);
       bit [3:0]      enable;
@@ -461,9 +471,17 @@
                        3'(rng.below(8)), 3'(rng.below(8)), 4'(rng.below(16))) | (rng.next32() & ~COND_BITS);
     endfunction
 
+    // Draw codes 0 to 9, the saturating codes 10 and 11, and the codes 12 to 15 that keep the half.
     function bit [15:0] random_update_field();
       bit [3:0] op;
-      op = rng.chance(85) ? 4'(rng.below(10)) : 4'(rng.range(10, 15));
+      int       pick;
+      pick = rng.below(100);
+      if (pick < 70)
+        op = 4'(rng.below(10));
+      else if (pick < 90)
+        op = 4'(rng.range(10, 11));
+      else
+        op = 4'(rng.range(12, 15));
       return update_field(op, 2'(rng.below(4)), 4'(rng.below(16)));
     endfunction
 
@@ -1237,6 +1255,8 @@
     int            window;
     real           start_ns;
     real           end_ns;
+    int            saturating_before;
+    int            saturated_before;
     logic [63:0] value;
     window = 3000;
     note("both resets");
@@ -1249,9 +1269,10 @@
       configure_index_slot(u, 0,
                            cond_word(SRC_OLD_LO, SRC_IMM_HI, CMP_ULT, SRC_OLD_HI, SRC_B, CMP_SLT, RESULT_NEW_LO,
                                      4'b1001),
-                           update_word(update_field(OP_ADD, OPERAND_IMM_LO, 4'hF), 16'h0),
+                           update_word(update_field(OP_ADD, OPERAND_IMM_LO, 4'b0101),
+                                       update_field(OP_SATURATING_ADD, OPERAND_IMM_LO, 4'b1010)),
                            update_word(update_field(OP_SMAX, OPERAND_B, 4'b1100),
-                                       update_field(OP_XOR, OPERAND_A, 4'b0011)));
+                                       update_field(OP_SATURATING_SUBTRACT, OPERAND_A, 4'b0011)));
       for (int s = 1; s < 4; s++)
         configure_random_slot(u, s, 100);
     end
@@ -1272,9 +1293,13 @@
     count_first = edge_count + 1;
     count_last = count_first + window - 1;
     start_ns = $realtime;
+    saturating_before = model.saturating_updates;
+    saturated_before = model.saturated_updates;
     cycles(window);
     end_ns = $realtime;
     traffic = TRAFFIC_IDLE;
+    note($sformatf("%0d saturating updates in the window, %0d of them saturated",
+                   model.saturating_updates - saturating_before, model.saturated_updates - saturated_before));
     drain();
     $display("FIGURE updates_per_kcycle %0d", updates_counted * 1000 / window);
     $display("FIGURE workload_start_ns %0d", longint'(start_ns));
@@ -1459,6 +1484,8 @@
     random_phase(length);
     note($sformatf("%0d array reads under traffic, %0d of them while packets changed the word", window_reads,
                    window_changes));
+    note($sformatf("%0d saturating updates, %0d of them saturated", model.saturating_updates,
+                   model.saturated_updates));
     note("reading back");
     apb_read(16'h0000, rdata);
     for (int i = 0; i < 16; i++)
@@ -2554,6 +2581,491 @@
     test_mode_reset();
   endtask
 
+  // saturate run
+  // Action word 1 holds imm.lo = 1, which counts, and imm.hi = 0xFFFF_FFFF, which saturates every saturating add or
+  // subtract of it.
+  localparam int SATURATE_ACTION = 1;
+  localparam int SATURATE_CASES = 8;
+
+  // one directed case, with the outcome of the saturating code and of the plain one
+  typedef struct {
+    string     name;
+    bit [31:0] h;
+    bit [31:0] x;
+    bit [31:0] saturated;
+    bit [31:0] wrapped;
+  } saturate_case_t;
+
+  // Draw case i of the adding list (codes 10 and 0) or of the subtracting list (codes 11 and 1).
+  function automatic saturate_case_t saturate_case(bit adding, int i);
+    saturate_case_t entry;
+    bit [31:0]      first;
+    bit [31:0]      second;
+    bit [31:0]      low;
+    bit [31:0]      high;
+    first = rng.next32();
+    second = rng.next32();
+    low = first >> 1;
+    high = first | 32'h8000_0000;
+    if (adding) begin
+      case (i)
+        0:       entry = '{"h + x = 0xFFFF_FFFF", first, ~first, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
+        1:       entry = '{"h + x = 2^32", first | 32'h1, ~(first | 32'h1) + 32'h1, 32'hFFFF_FFFF, 32'h0};
+        2:       entry = '{"h = 0xFFFF_FFFF, x = 0", 32'hFFFF_FFFF, 32'h0, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
+        3:       entry = '{"x = 0", first, 32'h0, first, first};
+        4:       entry = '{"h = 0xFFFF_FFFF, x = 1", 32'hFFFF_FFFF, 32'h1, 32'hFFFF_FFFF, 32'h0};
+        5:       entry = '{"h + x above 2^32", high, second | 32'h8000_0000, 32'hFFFF_FFFF,
+                           high + (second | 32'h8000_0000)};
+        6:       entry = '{"h + x below 2^32", low, second >> 1, low + (second >> 1), low + (second >> 1)};
+        default: entry = '{"h = 0, x = 0xFFFF_FFFF", 32'h0, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
+      endcase
+    end else begin
+      case (i)
+        0:       entry = '{"x = h", first, first, 32'h0, 32'h0};
+        1:       entry = '{"x = h + 1", first & 32'hFFFF_FFFE, (first & 32'hFFFF_FFFE) + 32'h1, 32'h0, 32'hFFFF_FFFF};
+        2:       entry = '{"x = 0", first, 32'h0, first, first};
+        3:       entry = '{"h = 0xFFFF_FFFF, x = 0", 32'hFFFF_FFFF, 32'h0, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
+        4:       entry = '{"h = 0, x = 1", 32'h0, 32'h1, 32'h0, 32'hFFFF_FFFF};
+        5:       entry = '{"x above h", low, low + 32'h1 + (second >> 1), 32'h0, ~(second >> 1)};
+        6:       entry = '{"x below h", high, second >> 1, high - (second >> 1), high - (second >> 1)};
+        default: entry = '{"h = 0, x = 0xFFFF_FFFF", 32'h0, 32'hFFFF_FFFF, 32'h0, 32'h1};
+      endcase
+    end
+    return entry;
+  endfunction
+
+  // Give configuration k of the case sweep. Below 8: code 10 or 11 (k / 4) in the low or high half (k / 2 % 2), as op0
+  // or as op1 behind an op0 that its enable table turns off (k % 2), with the other half kept. From 8 on: the plain
+  // add or subtract as op1 behind its saturating code turned off, with the other half saturating on imm.hi.
+  // Compare 0 is A = A and compare 1 never holds, so every packet takes bit 1 of the enable tables.
+  function automatic void case_configuration(input int k, output bit [31:0] condition,
+                                             output bit [31:0] tested_update, output bit [31:0] other_update,
+                                             output int half, output bit adding, output bit plain,
+                                             output string name);
+    bit [3:0] code;
+    bit [3:0] sibling;
+    plain = k >= 8;
+    if (!plain) begin
+      adding = k < 4;
+      half = (k / 2) % 2;
+      code = adding ? OP_SATURATING_ADD : OP_SATURATING_SUBTRACT;
+      sibling = adding ? OP_ADD : OP_SUB;
+      if (k % 2 == 0)
+        tested_update = update_word(update_field(code, OPERAND_B, 4'b0010), update_field(OP_SET, OPERAND_A, 4'b0010));
+      else
+        tested_update = update_word(update_field(sibling, OPERAND_B, 4'b1101), update_field(code, OPERAND_B, 4'b0010));
+      other_update = 32'h0;
+      name = $sformatf("code %0d in the %s half as op%0d", code, half_name(half), k % 2);
+    end else begin
+      adding = k < 10;
+      half = k % 2;
+      code = adding ? OP_ADD : OP_SUB;
+      sibling = adding ? OP_SATURATING_ADD : OP_SATURATING_SUBTRACT;
+      tested_update = update_word(update_field(sibling, OPERAND_B, 4'b1101), update_field(code, OPERAND_B, 4'b0010));
+      other_update = update_word(update_field(sibling, OPERAND_IMM_HI, 4'hF), 16'h0);
+      name = $sformatf("code %0d in the %s half as op1 behind code %0d turned off, code %0d in the other half", code,
+                       half_name(half), sibling, sibling);
+    end
+    condition = cond_word(SRC_A, SRC_A, CMP_EQ, SRC_ZERO, SRC_ZERO, CMP_FALSE,
+                          (half == 1) ? RESULT_NEW_HI : RESULT_NEW_LO, 4'b0010);
+  endfunction
+
+  function automatic string half_name(int half);
+    if (half == 1)
+      return "high";
+    return "low";
+  endfunction
+
+  task automatic expect_half(int unit, int word, int half, bit [31:0] value, string name);
+    logic [31:0] data;
+    apb_read(address_array(unit, word, half), data);
+    if (data !== value)
+      fail($sformatf("%s: unit %0d word %0d %s half %08h, expected %08h", name, unit, word, half_name(half), data,
+                     value));
+  endtask
+
+  // Run every case in every unit through every configuration, configuration k in slot k
+  task automatic saturate_cases();
+    saturate_case_t cases [SATURATE_CASES][UNITS];
+    bit [3:0][8:0]  words [SATURATE_CASES];
+    bit [3:0][31:0] operands_b;
+    bit [31:0]      other_before [SATURATE_CASES][UNITS];
+    bit [31:0]      condition;
+    bit [31:0]      tested_update;
+    bit [31:0]      other_update;
+    bit [31:0]      want;
+    bit [31:0]      other_want;
+    int             half;
+    int             slot;
+    bit             adding;
+    bit             plain;
+    string          name;
+    for (int k = 0; k < 12; k++) begin
+      case_configuration(k, condition, tested_update, other_update, half, adding, plain, name);
+      slot = k % SLOT_COUNT;
+      note($sformatf("%s, slot %0d of every unit", name, slot));
+      for (int u = 0; u < UNITS; u++)
+        configure_index_slot(u, slot, condition, (half == 0) ? tested_update : other_update,
+                             (half == 1) ? tested_update : other_update);
+
+      // Set the half of a word of its own for each case, then send the cases back to back.
+      for (int i = 0; i < SATURATE_CASES; i++) begin
+        for (int u = 0; u < UNITS; u++) begin
+          cases[i][u] = saturate_case(adding, i);
+          words[i][u] = 9'(16 + SATURATE_CASES * k + i);
+          apb_write(address_array(u, int'(words[i][u]), half), cases[i][u].h);
+          other_before[i][u] = model.array[u][words[i][u]][32 * (1 - half) +: 32];
+        end
+      end
+      for (int i = 0; i < SATURATE_CASES; i++) begin
+        for (int u = 0; u < UNITS; u++)
+          operands_b[u] = cases[i][u].x;
+        push_packet(stimulus.operand_packet(slot, words[i], operands_b, 9'(SATURATE_ACTION)));
+      end
+      drain();
+
+      // Check that the model gives each case's own outcome, then read the outcome back.
+      for (int i = 0; i < SATURATE_CASES; i++) begin
+        for (int u = 0; u < UNITS; u++) begin
+          want = plain ? cases[i][u].wrapped : cases[i][u].saturated;
+          if (!plain)
+            other_want = other_before[i][u];
+          else
+            other_want = adding ? 32'hFFFF_FFFF : 32'h0;
+          if (model.array[u][words[i][u]] != (half == 1 ? {want, other_want} : {other_want, want}))
+            fail($sformatf("bench: %s, %s, unit %0d: model word %016h, expected %08h in the tested half", name,
+                           cases[i][u].name, u, model.array[u][words[i][u]], want));
+          expect_half(u, int'(words[i][u]), half, want, $sformatf("%s, %s (h %08h, x %08h)", name, cases[i][u].name,
+                                                                   cases[i][u].h, cases[i][u].x));
+          if (plain || i == (k + u) % SATURATE_CASES)
+            expect_half(u, int'(words[i][u]), 1 - half, other_want, $sformatf("%s, %s, other half", name,
+                                                                             cases[i][u].name));
+        end
+      end
+    end
+  endtask
+
+  // Saturate one word twice, 1 to 4 packets apart: the update register, the write-back register and the write-back
+  // register in place of the array serve distances 1 to 3, and the array distance 4.
+  task automatic saturate_forwarding();
+    bit [3:0][8:0]  words;
+    bit [3:0][8:0]  others;
+    bit [3:0][31:0] operands_b;
+    bit [3:0][31:0] start;
+    bit [63:0]      want;
+    int             chain_slot;
+    string          between [3];
+    between = '{"packets between in the same bank", "packets between in another bank", "idle packets between"};
+
+    // Slot 0 loads both halves with B. Slot 1 saturates the low half on B and counts in the high half, returns the
+    // count and predicts old.lo = 0xFFFF_FFFF. Slot 2 saturates the high half on B and counts in the low half,
+    // returns the count and predicts old.hi = 0. Slot 3 adds B to the low half and subtracts it from the high half,
+    // and slot 4 does the same with saturation.
+    for (int u = 0; u < UNITS; u++) begin
+      configure_index_slot(u, 0, cond_word(SRC_A, SRC_A, CMP_EQ, SRC_ZERO, SRC_ZERO, CMP_FALSE, RESULT_NEW_LO, 4'b0010),
+                           update_word(update_field(OP_SET, OPERAND_B, 4'hF), 16'h0),
+                           update_word(update_field(OP_SET, OPERAND_B, 4'hF), 16'h0));
+      configure_index_slot(u, 1, cond_word(SRC_OLD_LO, SRC_IMM_HI, CMP_EQ, SRC_ZERO, SRC_ZERO, CMP_FALSE, RESULT_NEW_HI,
+                                           4'b1010),
+                           update_word(update_field(OP_SATURATING_ADD, OPERAND_B, 4'hF), 16'h0),
+                           update_word(update_field(OP_ADD, OPERAND_IMM_LO, 4'hF), 16'h0));
+      configure_index_slot(u, 2, cond_word(SRC_OLD_HI, SRC_ZERO, CMP_EQ, SRC_ZERO, SRC_ZERO, CMP_FALSE, RESULT_NEW_LO,
+                                           4'b1010),
+                           update_word(update_field(OP_ADD, OPERAND_IMM_LO, 4'hF), 16'h0),
+                           update_word(update_field(OP_SATURATING_SUBTRACT, OPERAND_B, 4'hF), 16'h0));
+      configure_index_slot(u, 3, cond_word(SRC_A, SRC_A, CMP_EQ, SRC_ZERO, SRC_ZERO, CMP_FALSE, RESULT_NEW_LO, 4'b0010),
+                           update_word(update_field(OP_ADD, OPERAND_B, 4'hF), 16'h0),
+                           update_word(update_field(OP_SUB, OPERAND_B, 4'hF), 16'h0));
+      configure_index_slot(u, 4, cond_word(SRC_A, SRC_A, CMP_EQ, SRC_ZERO, SRC_ZERO, CMP_FALSE, RESULT_NEW_HI, 4'b0010),
+                           update_word(update_field(OP_SATURATING_ADD, OPERAND_B, 4'hF), 16'h0),
+                           update_word(update_field(OP_SATURATING_SUBTRACT, OPERAND_B, 4'hF), 16'h0));
+    end
+
+    for (int chain = 0; chain < 2; chain++) begin
+      chain_slot = 1 + chain;
+      for (int distance = 1; distance <= 4; distance++) begin
+        for (int kind = 0; kind < 3; kind++) begin
+          note($sformatf("%s half saturated twice on one word %0d packets apart, %s",
+                         half_name(chain), distance, between[kind]));
+          for (int u = 0; u < UNITS; u++) begin
+            words[u] = 9'(rng.below(WORDS));
+            start[u] = 32'h1000_0000 + 32'(rng.below(65536));
+          end
+
+          // Load both halves far enough ahead for the first saturating packet to read the array.
+          push_packet(stimulus.operand_packet(0, words, start, 9'(SATURATE_ACTION)));
+          push_idle(4);
+
+          // The first packet saturates from the loaded word, the second from the saturated word.
+          for (int u = 0; u < UNITS; u++)
+            operands_b[u] = 32'hF000_0000;
+          push_packet(stimulus.operand_packet(chain_slot, words, operands_b, 9'(SATURATE_ACTION)));
+          for (int k = 1; k < distance; k++) begin
+            if (kind == 2) begin
+              push_idle(1);
+            end else begin
+              for (int u = 0; u < UNITS; u++) begin
+                others[u] = (kind == 0) ? same_bank(words[u]) : other_bank(words[u]);
+                operands_b[u] = rng.next32();
+              end
+              push_packet(stimulus.operand_packet(chain_slot, others, operands_b, 9'(SATURATE_ACTION)));
+            end
+          end
+          for (int u = 0; u < UNITS; u++)
+            operands_b[u] = 32'(rng.range(1, 255));
+          push_packet(stimulus.operand_packet(chain_slot, words, operands_b, 9'(SATURATE_ACTION)));
+          drain();
+
+          for (int u = 0; u < UNITS; u++) begin
+            want = (chain == 0) ? {start[u] + 32'd2, 32'hFFFF_FFFF} : {32'h0, start[u] + 32'd2};
+            if (model.array[u][words[u]] != want)
+              fail($sformatf("bench: unit %0d word %0d: model word %016h, expected %016h", u, words[u],
+                             model.array[u][words[u]], want));
+            if (distance == 4 && kind == 0) begin
+              expect_half(u, int'(words[u]), 0, want[31:0], "saturated twice");
+              expect_half(u, int'(words[u]), 1, want[63:32], "saturated twice");
+            end
+          end
+        end
+      end
+
+      note($sformatf("eight packets back to back on one word, each saturating the %s half", half_name(chain)));
+      for (int u = 0; u < UNITS; u++) begin
+        words[u] = 9'(rng.below(WORDS));
+        start[u] = 32'h1000_0000 + 32'(rng.below(65536));
+      end
+      push_packet(stimulus.operand_packet(0, words, start, 9'(SATURATE_ACTION)));
+      push_idle(4);
+      for (int k = 0; k < 8; k++) begin
+        for (int u = 0; u < UNITS; u++)
+          operands_b[u] = (k == 0) ? 32'hF000_0000 : (rng.next32() | 32'h1);
+        push_packet(stimulus.operand_packet(chain_slot, words, operands_b, 9'(SATURATE_ACTION)));
+      end
+      drain();
+      for (int u = 0; u < UNITS; u++) begin
+        want = (chain == 0) ? {start[u] + 32'd8, 32'hFFFF_FFFF} : {32'h0, start[u] + 32'd8};
+        expect_half(u, int'(words[u]), 0, want[31:0], "eight saturating packets");
+        expect_half(u, int'(words[u]), 1, want[63:32], "eight saturating packets");
+      end
+    end
+
+    // A saturate flag that stayed with the wrong packet would clamp a plain update or let a saturating one wrap.
+    note("saturating and plain packets alternating back to back on one word");
+    for (int round = 0; round < 2; round++) begin
+      if (round == 1)
+        note("saturating and plain packets alternating back to back, each on a word of its own");
+      for (int u = 0; u < UNITS; u++)
+        words[u] = 9'(rng.below(WORDS));
+      for (int k = 0; k < 24; k++) begin
+        for (int u = 0; u < UNITS; u++) begin
+          if (round == 1)
+            words[u] = 9'(rng.below(WORDS));
+          operands_b[u] = rng.next32() | 32'h8000_0000;
+        end
+        push_packet(stimulus.operand_packet((k % 2 == 0) ? 4 : 3, words, operands_b, 9'(SATURATE_ACTION)));
+      end
+      drain();
+      for (int u = 0; u < UNITS; u++)
+        read_array_check(u, int'(words[u]));
+    end
+  endtask
+
+  // Change a slot from code 0 to code 10, rewrite it with code 10, change it to 11, to 1 and back to 0. The
+  // interface lets a slot's instruction words change only while its enable bit is clear, and leaves the outcome of
+  // a packet undefined otherwise, so each change follows that sequence: disable the slot while its last packets are
+  // still in the pipeline, rewrite the update word while packets that select the disabled slot are in flight, and
+  // enable the slot again. Units 0 and 2 update the low half, units 1 and 3 the high half.
+  task automatic saturate_reconfigure();
+    localparam int slot = 5;
+    localparam int steps = 6;
+    localparam int count = 10;
+    bit [3:0]       step_code [steps];
+    bit [3:0]       step_enable [steps];
+    int             case_step [count];
+    bit [31:0]      case_h [count];
+    bit [31:0]      case_x [count];
+    bit [31:0]      case_want [count];
+    bit [3:0][8:0]  words;
+    bit [3:0][31:0] operands_b;
+    bit [31:0]      update;
+    int             first;
+    int             last;
+    bit             done;
+    step_code = '{OP_ADD, OP_SATURATING_ADD, OP_SATURATING_ADD, OP_SATURATING_SUBTRACT, OP_SUB, OP_ADD};
+    step_enable = '{4'hF, 4'hF, 4'b0011, 4'hF, 4'hF, 4'hF};
+    case_step = '{0, 1, 2, 2, 2, 3, 3, 3, 4, 5};
+    case_h = '{32'hFFFF_FFF0, 32'hFFFF_FFF0, 32'hFFFF_FFE0, 32'h0000_0010, 32'hFFFF_FFEF, 32'h0000_0010,
+               32'h0000_0020, 32'h0000_0010, 32'h0000_0010, 32'hFFFF_FFF0};
+    case_x = '{32'h0000_0020, 32'h0000_0020, 32'h0000_0010, 32'h0000_0010, 32'h0000_0010, 32'h0000_0020,
+               32'h0000_0010, 32'h0000_0010, 32'h0000_0020, 32'h0000_0020};
+    case_want = '{32'h0000_0010, 32'hFFFF_FFFF, 32'hFFFF_FFF0, 32'h0000_0020, 32'hFFFF_FFFF, 32'h0000_0000,
+                  32'h0000_0010, 32'h0000_0000, 32'hFFFF_FFF0, 32'h0000_0010};
+    last = -1;
+    for (int step = 0; step < steps; step++) begin
+      update = update_word(update_field(step_code[step], OPERAND_B, step_enable[step]), 16'h0);
+      if (step == 0) begin
+        note($sformatf("slot %0d of every unit with code %0d", slot, step_code[step]));
+        for (int u = 0; u < UNITS; u++)
+          configure_index_slot(u, slot, cond_word(SRC_A, SRC_A, CMP_EQ, SRC_ZERO, SRC_ZERO, CMP_FALSE,
+                                                  (u % 2 == 1) ? RESULT_NEW_HI : RESULT_NEW_LO, 4'b0010),
+                               (u % 2 == 0) ? update : 32'h0, (u % 2 == 1) ? update : 32'h0);
+      end else begin
+        note($sformatf("slot %0d disabled with packets on it in flight, rewritten with code %0d, enabled", slot,
+                       step_code[step]));
+        // Disable the slot in each unit while a packet that leaves the words as they are is still in the pipeline.
+        for (int u = 0; u < UNITS; u++) begin
+          for (int k = 0; k < UNITS; k++)
+            operands_b[k] = 32'h0;
+          push_packet(stimulus.operand_packet(slot, words, operands_b, 9'(SATURATE_ACTION)));
+          while (directed.size() != 0)
+            @(negedge clk);
+          apb_write(address_select(u, slot, 0), select_word(1'b0, 4'(u), 4'(4 + u)));
+        end
+
+        // Rewrite the update word while packets on the disabled slot come every cycle. They must leave every unit
+        // idle and the words as they are.
+        done = 1'b0;
+        fork
+          begin
+            for (int u = 0; u < UNITS; u++)
+              apb_write(address_instruction(u, slot, 1 + u % 2), update);
+            done = 1'b1;
+          end
+        join_none
+        while (!done) begin
+          for (int u = 0; u < UNITS; u++)
+            operands_b[u] = rng.next32() | 32'h1;
+          push_packet(stimulus.operand_packet(slot, words, operands_b, 9'(SATURATE_ACTION)));
+          @(negedge clk);
+        end
+        while (directed.size() != 0)
+          @(negedge clk);
+        for (int u = 0; u < UNITS; u++)
+          apb_write(address_select(u, slot, 0), select_word(1'b1, 4'(u), 4'(4 + u)));
+      end
+
+      // Send the cases of this step, each on a word of its own, and leave them in flight.
+      first = last + 1;
+      while (last + 1 < count && case_step[last + 1] == step)
+        last++;
+      for (int i = first; i <= last; i++) begin
+        for (int u = 0; u < UNITS; u++)
+          apb_write(address_array(u, 200 + i, u % 2), case_h[i]);
+      end
+      for (int i = first; i <= last; i++) begin
+        for (int u = 0; u < UNITS; u++) begin
+          words[u] = 9'(200 + i);
+          operands_b[u] = case_x[i];
+        end
+        push_packet(stimulus.operand_packet(slot, words, operands_b, 9'(SATURATE_ACTION)));
+      end
+    end
+    drain();
+
+    for (int i = 0; i < count; i++) begin
+      for (int u = 0; u < UNITS; u++) begin
+        if (model.array[u][200 + i][32 * (u % 2) +: 32] != case_want[i])
+          fail($sformatf("bench: unit %0d word %0d: model half %08h, expected %08h", u, 200 + i,
+                         model.array[u][200 + i][32 * (u % 2) +: 32], case_want[i]));
+        expect_half(u, 200 + i, u % 2, case_want[i], $sformatf("code %0d after a rewrite (h %08h, x %08h)",
+                                                              step_code[case_step[i]], case_h[i], case_x[i]));
+      end
+    end
+  endtask
+
+  // Read and write saturated words from the control plane, at rest and in a set slot between packets on the word
+  task automatic saturate_control_plane();
+    bit [3:0][8:0]  words;
+    bit [3:0][31:0] operands_b;
+    bit [8:0]       target;
+    bit [31:0]      update_low;
+    bit [31:0]      update_high;
+    logic [31:0]    data;
+    int             u;
+    int             half;
+    int             gap_after;
+
+    // Slots 1 and 2 saturate both halves on imm.hi, the low half to 0xFFFF_FFFF and the high half to 0. Slot 2
+    // returns old.lo and predicts old.hi = 0. Slot 1 serves the packets around a set slot.
+    update_low = update_word(update_field(OP_SATURATING_ADD, OPERAND_IMM_HI, 4'hF), 16'h0);
+    update_high = update_word(update_field(OP_SATURATING_SUBTRACT, OPERAND_IMM_HI, 4'hF), 16'h0);
+    for (int k = 0; k < UNITS; k++) begin
+      configure_index_slot(k, 1, cond_word(SRC_A, SRC_A, CMP_EQ, SRC_ZERO, SRC_ZERO, CMP_FALSE, RESULT_NEW_LO, 4'b0010),
+                           update_low, update_high);
+      configure_index_slot(k, 2, cond_word(SRC_OLD_HI, SRC_ZERO, CMP_EQ, SRC_ZERO, SRC_ZERO, CMP_FALSE, RESULT_OLD_LO,
+                                           4'b1010), update_low, update_high);
+    end
+
+    note("reading and writing a saturated word at rest");
+    for (int k = 0; k < UNITS; k++) begin
+      words[k] = 9'(rng.below(WORDS));
+      operands_b[k] = rng.next32();
+      write_array(k, int'(words[k]), {32'h0000_0005, 32'h1000_0000});
+    end
+    push_packet(stimulus.operand_packet(2, words, operands_b, 9'(SATURATE_ACTION)));
+    drain();
+    for (int k = 0; k < UNITS; k++) begin
+      expect_half(k, int'(words[k]), 0, 32'hFFFF_FFFF, "saturated word at rest");
+      apb_read(16'h0000, data);
+      if (data !== 32'h0)
+        fail($sformatf("saturated word at rest: SNAPSHOT %08h after reading unit %0d word %0d lo, expected 0", data, k,
+                       words[k]));
+      expect_half(k, int'(words[k]), 1, 32'h0, "saturated word at rest");
+      apb_write(address_array(k, int'(words[k]), 0), 32'hFFFF_FFF0);
+      apb_write(address_array(k, int'(words[k]), 1), 32'hFFFF_FFFF);
+    end
+    // The next packet sees the written word: it returns 0xFFFF_FFF0, the low half saturates and the high half
+    // reaches 0 exactly.
+    push_packet(stimulus.operand_packet(2, words, operands_b, 9'(SATURATE_ACTION)));
+    drain();
+    for (int k = 0; k < UNITS; k++) begin
+      expect_half(k, int'(words[k]), 0, 32'hFFFF_FFFF, "written saturated word");
+      expect_half(k, int'(words[k]), 1, 32'h0, "written saturated word");
+    end
+
+    note("array reads and writes in a set slot 1 to 4 slots after the packet that saturated the word");
+    for (int gap_before = 1; gap_before <= 4; gap_before++) begin
+      for (int kind = 0; kind < 3; kind++) begin
+        u = (gap_before + kind) % UNITS;
+        target = 9'(rng.below(WORDS));
+        gap_after = 1 + (gap_before + 2 * kind) % 4;
+        write_array(u, int'(target), {32'h0000_0005, 32'h1000_0000});
+        case (kind)
+          0: begin
+            half = gap_before % 2;
+            slot_access(u, 1'b0, address_array(u, int'(target), half), 32'h0, 2, target, gap_before, gap_after,
+                        rng.chance(50));
+            if (slot_cp_response.data != ((half == 1) ? 32'h0 : 32'hFFFF_FFFF))
+              fail($sformatf("bench: read of unit %0d word %0d half %0d in a set slot: model gives %08h", u, target,
+                             half, slot_cp_response.data));
+          end
+          1: slot_access(u, 1'b1, address_array(u, int'(target), 0), rng.next32(), 2, target, gap_before, gap_after,
+                         rng.chance(50));
+          default: slot_access(u, 1'b1, address_array(u, int'(target), 1), rng.next32() | 32'h1, 2, target, gap_before,
+                               gap_after, rng.chance(50));
+        endcase
+        expect_half(u, int'(target), 0, 32'hFFFF_FFFF, "saturated word after an access in a set slot");
+        expect_half(u, int'(target), 1, 32'h0, "saturated word after an access in a set slot");
+        apb_read_check(16'h0000);
+      end
+    end
+  endtask
+
+  task automatic test_saturate();
+    note("both resets");
+    reset_both(24, 4);
+    fill_memory();
+    write_action(SATURATE_ACTION, {32'hFFFF_FFFF, 32'h0000_0001});
+    action_pool.delete();
+    action_pool.push_back(9'(SATURATE_ACTION));
+    saturate_cases();
+    saturate_forwarding();
+    saturate_reconfigure();
+    saturate_control_plane();
+    note($sformatf("%0d saturating updates, %0d of them saturated", model.saturating_updates,
+                   model.saturated_updates));
+  endtask
+
   // four-state start run
   task automatic test_xprop();
     packet_t   p;
@@ -2626,6 +3138,8 @@
       fork test_configuration(); join
     else if (test_name == "xprop")
       fork test_xprop(); join
+    else if (test_name == "saturate")
+      fork test_saturate(); join
     else
       fail($sformatf("unknown test %s", test_name));
     finish_bench();
