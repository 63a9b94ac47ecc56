--- a/rtl/salu_control.sv
+++ b/rtl/salu_control.sv
@@ -96,7 +96,8 @@
   logic [1:0] target_unit;
 
   assign slot_mapped = (address[7:4] < 4'(SLOT_COUNT)) & (address[3:2] != 2'b11);
-  assign hit_snapshot = address[15:2] == 14'd0;
+  // ECO 2: SNAPSHOT is read-only. A write to it ends with an error and no effect, as at an unmapped address.
+  assign hit_snapshot = (address[15:2] == 14'd0) & ~write;
   assign hit_seed = address[15:4] == 12'h001;
   assign hit_table = (address[15:10] == 6'b000001) & slot_mapped;
   assign hit_action = address[15:12] == 4'b0001;
