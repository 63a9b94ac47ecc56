--- a/rtl/salu_pkg.sv
+++ b/rtl/salu_pkg.sv
@@ -29,6 +29,8 @@
   localparam logic [2:0] COMPARE_SIGNED_GREATER_EQUAL = 3'd3;
   localparam logic [2:0] COMPARE_UNSIGNED_LESS = 3'd4;
   localparam logic [2:0] COMPARE_UNSIGNED_GREATER_EQUAL = 3'd5;
+  localparam logic [2:0] COMPARE_SIGNED_GREATER = 3'd6;
+  localparam logic [2:0] COMPARE_UNSIGNED_GREATER = 3'd7;
 
   // Update operations
   localparam logic [3:0] UPDATE_ADD = 4'd0;
--- a/rtl/salu_unit_decode.sv
+++ b/rtl/salu_unit_decode.sv
@@ -21,13 +21,18 @@
 
   function automatic compare_t compare_decode(compare_field_t field);
     compare_t decoded;
-    decoded.source_a = source_decode(field.source_a);
-    decoded.source_b = source_decode(field.source_b);
+    logic greater;
+    // ECO 2: a > b is b < a, so operators 6 and 7 take the less-than test with the two source fields
+    // exchanged, signed for 6 and unsigned for 7. The update stage is unchanged.
+    greater = (field.operation == COMPARE_SIGNED_GREATER) | (field.operation == COMPARE_UNSIGNED_GREATER);
+    decoded.source_a = source_decode(greater ? field.source_b : field.source_a);
+    decoded.source_b = source_decode(greater ? field.source_a : field.source_b);
     decoded.test_equal = (field.operation == COMPARE_EQUAL);
     decoded.test_not_equal = (field.operation == COMPARE_NOT_EQUAL);
-    decoded.test_less = (field.operation == COMPARE_SIGNED_LESS) | (field.operation == COMPARE_UNSIGNED_LESS);
+    decoded.test_less = (field.operation == COMPARE_SIGNED_LESS) | (field.operation == COMPARE_UNSIGNED_LESS) | greater;
     decoded.test_greater_equal = (field.operation == COMPARE_SIGNED_GREATER_EQUAL) | (field.operation == COMPARE_UNSIGNED_GREATER_EQUAL);
-    decoded.signed_compare = (field.operation == COMPARE_SIGNED_LESS) | (field.operation == COMPARE_SIGNED_GREATER_EQUAL);
+    decoded.signed_compare = (field.operation == COMPARE_SIGNED_LESS) | (field.operation == COMPARE_SIGNED_GREATER_EQUAL)
+                           | (field.operation == COMPARE_SIGNED_GREATER);
     return decoded;
   endfunction
 
