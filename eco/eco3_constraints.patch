--- a/constraints/salu.func.sdc
+++ b/constraints/salu.func.sdc
@@ -110,12 +110,13 @@
 
 # Asynchronous resets
 set core_reset_sync [get_cells u_core_reset.u_sync.*]
-set apb_reset_sync [get_cells {u_apb_reset.u_sync.* u_apb.u_core_reset_sync.*}]
+set apb_reset_sync [get_cells u_apb_reset.u_sync.*]
 # rst_n is asserted at any time and released through its synchronizer, so only its wire to the clear pins is bounded, to one core period.
 set_max_delay 800 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_sync
 # The reset synchronizer takes the release on its own clock, so rst_n has no removal check.
 set_false_path -hold -from [get_ports rst_n] -to $core_reset_sync
-# presetn is asserted at any time and released through its synchronizers, so only its wire to the clear pins is bounded, to one core period.
+# presetn is asserted at any time and released through its synchronizer, so only its wire to the clear pins is bounded, to one core period.
+# It clears nothing else: the core-in-reset synchronizer has no clear, and every APB register takes the reset from the plain flops behind the synchronizer.
 set_max_delay 800 -ignore_clock_latency -from [get_ports presetn] -to $apb_reset_sync
-# The reset synchronizers take the release on their own clock, so presetn has no removal check.
+# The reset synchronizer takes the release on its own clock, so presetn has no removal check.
 set_false_path -hold -from [get_ports presetn] -to $apb_reset_sync
