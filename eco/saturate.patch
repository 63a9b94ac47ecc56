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
