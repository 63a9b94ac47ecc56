--- a/rtl/salu.sv
+++ b/rtl/salu.sv
@@ -66,7 +66,6 @@
 
   salu_apb u_apb (
     .pclk            (pclk),
-    .presetn         (presetn),
     .reset           (apb_reset),
     .apb_psel        (apb_psel),
     .apb_penable     (apb_penable),
--- a/rtl/salu_apb.sv
+++ b/rtl/salu_apb.sv
@@ -1,7 +1,6 @@
 // APB slave and pclk side of the bridge
 module salu_apb (
   input  logic        pclk,
-  input  logic        presetn,
   input  logic        reset,
   input  logic        apb_psel,
   input  logic        apb_penable,
@@ -22,8 +21,10 @@
 );
 
   // Synchronize the acknowledge and the core reset flag
-  // The acknowledge synchronizer ignores presetn, so after an APB reset no request is raised until the
-  // core side has finished its last access.
+  // Neither synchronizer is cleared by presetn. The acknowledge's keeps an APB reset from raising a
+  // request before the core side has finished its last access. The flag's keeps every register below
+  // on signals that change only at pclk edges, so the synchronized APB reset reaches them all on one
+  // edge and no access is refused before it.
   logic ack_level;
   logic core_running;
   logic core_in_reset;
@@ -37,7 +38,7 @@
 
   salu_sync u_core_reset_sync (
     .clock   (pclk),
-    .clear_n (presetn),
+    .clear_n (1'b1),
     .d       (core_reset_n),
     .q       (core_running)
   );
