--- a/tb/README.rst
+++ b/tb/README.rst
@@ -573,3 +573,73 @@
 all ones on any carry) each fail ``+test=saturate``. The sign-off command's mutant check of the ECO
 configuration runs on the patched RTL: 30 of 30 over all modules and 19 of 20 in control logic, with
 the same survivor 92 as release 1.1's partition, which ``make eco-monitors`` catches (run 032).
+
+ECO 2: a read-only SNAPSHOT
+---------------------------
+
+In release 2.2 a write to ``SNAPSHOT`` ends with ``apb_pslverr``, zero ``apb_prdata`` and no effect,
+as at an unmapped address. Compare operators 6 and 7 never match, as in release 2.1. The model's and
+the bench's change is ``eco/eco2_bench.patch``, which ``make eco2-tree`` applies after the RTL patch
+to a copy of the sources. The ECO configurations (``designs/salu_unit_eco.json``,
+``designs/salu_eco.json``) run the bench from that copy. The bench in ``tb/`` stays release 2.1's,
+for which a ``SNAPSHOT`` write ends ``OKAY``.
+
+In the patched bench:
+
+* The model answers a ``SNAPSHOT`` write as it answers an unmapped address.
+* ``+test=`` takes a list of tests, such as ``+test=saturate,snapshot_write``, which run one after
+  the other in one simulation, each from both resets. The sign-off command takes twelve runs at most,
+  so the ECO configurations run the new test behind ``+test=saturate`` in that entry.
+* ``+case=NAME`` runs one case of ``+test=snapshot_write`` alone. A name that the test does not know
+  fails the run.
+
+SNAPSHOT write run
+~~~~~~~~~~~~~~~~~~
+
+``+test=snapshot_write`` checks every write of ``SNAPSHOT`` for ``apb_pslverr`` and zero
+``apb_prdata``, and reads ``SNAPSHOT`` after it. Slots 0 to 3 of every unit are drawn as in the random
+runs and give the traffic.
+
+================ ===============================================================================
+``+case=``       Contents
+================ ===============================================================================
+``traffic``      Under random traffic, twelve times: a low-half read of a word whose high half is not
+                 zero loads ``SNAPSHOT``, a write of ``SNAPSHOT`` (address 0, and 1 to 3 in the last
+                 three) follows, and a read must return the loaded value.
+``apb_reset``    ``presetn`` low for 4 ``pclk`` cycles while the core runs, then a ``SNAPSHOT`` write as
+                 the first access and another, each followed by a read that returns the value loaded
+                 before the reset. Four times.
+``core_reset``   ``rst_n`` low for its minimum under traffic, then a ``SNAPSHOT`` write whose first
+                 access edge is the 5th, 6th or 7th ``pclk`` edge after ``rst_n`` rises, where
+                 release 2.1 already serves accesses. ``SNAPSHOT`` must then read 0, and a value loaded
+                 afterwards must outlast another write.
+================ ===============================================================================
+
+An access in the first ``pclk`` cycles after a core reset ends with ``apb_pslverr`` in release 2.1
+too, so it stays in the resets run and is not a case here.
+
+Results
+~~~~~~~
+
+Every case was run alone in the four-state simulator on the patched RTL, where each passes, and on
+release 2.1's RTL with the patched bench, where each fails:
+
+============================ ============= ==================================================================
+Plusargs                     Release 2.1   First failure on release 2.1
+============================ ============= ==================================================================
+``+case=traffic``            12 errors     ``OKAY`` with ``apb_prdata`` = the value in ``SNAPSHOT``
+``+case=apb_reset``          8 errors      the same, on the first access after the APB reset
+``+case=core_reset``         6 errors      ``OKAY`` at the 5th ``pclk`` edge after ``rst_n`` rises
+============================ ============= ==================================================================
+
+A broken copy of the patched RTL, in which a ``SNAPSHOT`` write ends with ``apb_pslverr`` while the
+read-data select still takes ``SNAPSHOT``, fails ``+test=snapshot_write`` with 46 errors, the first
+of them ``apb_prdata`` equal to the value in ``SNAPSHOT`` with ``apb_pslverr``.
+
+The sign-off command's function checks of both ECO configurations pass, with 100% of lines and
+branches (182 and 32 in the partition, 379 and 104 at the top). In the partition the mutant check
+catches 30 of 30 over all modules and 19 of 20 in control logic. Candidate 7, a merge of compare 1's
+less tree whose lower group never decides, is caught only by the partition's compare bench, as in
+release 2.1, so ``salu_tb`` alone catches 29 of 30. Survivor 93, a control-plane read that writes its
+word back, changes no port and is left to the pin monitors, as in release 2.1. The top catches 29 of
+30 and 19 of 20, with release 2.1's survivors 12 and 91 (run 047).
--- a/tb/salu_model.sv
+++ b/tb/salu_model.sv
@@ -602,7 +602,7 @@
       r.known = 1'b0;
       case (t.space)
         SPACE_UNMAPPED:  r.error = 1'b1;
-        SPACE_SNAPSHOT:  ;
+        SPACE_SNAPSHOT:  r.error = 1'b1;
         SPACE_SEED:      seed[t.unit] = data[8:0];
         SPACE_SELECT:    select[t.unit][t.slot] = data & SELECT_BITS;
         SPACE_MASK_A:    mask_a[t.unit][t.slot] = data;
--- a/tb/salu_tb.sv
+++ b/tb/salu_tb.sv
@@ -3070,6 +3070,165 @@
                    model.saturated_updates));
   endtask
 
+  // snapshot write run
+  string case_name = "all";
+
+  function automatic bit case_selected(string name);
+    return case_name == "all" || case_name == name;
+  endfunction
+
+  // Write SNAPSHOT, which must end with apb_pslverr and zero apb_prdata and leave the register as it was.
+  task automatic write_snapshot(bit [15:0] address, bit [31:0] data, string name, input bit immediate = 1'b0);
+    logic [31:0] rdata;
+    logic        error;
+    response_t   want;
+    apb_transfer(1'b1, address, data, rdata, error, immediate);
+    want = model.write(address, data);
+    apb_checks++;
+    if (!want.error)
+      fail($sformatf("bench: the model takes a write of %04h without an error", address));
+    if (error !== 1'b1 || rdata !== 32'h0)
+      fail($sformatf("%s: SNAPSHOT write %04h = %08h ended with pslverr %b and prdata %08h, expected 1 and 0", name,
+                     address, data, error, rdata));
+    note($sformatf("%s: SNAPSHOT write %04h = %08h, pslverr %b, prdata %08h", name, address, data, error, rdata));
+  endtask
+
+  task automatic expect_snapshot(bit [31:0] value, string name);
+    logic [31:0] data;
+    apb_read(16'h0000, data);
+    if (data !== value)
+      fail($sformatf("%s: SNAPSHOT reads %08h, expected %08h", name, data, value));
+  endtask
+
+  // Read the low half of a word whose high half is not zero, and return what SNAPSHOT then holds. The lock keeps
+  // packets off the word while the read is in flight.
+  task automatic load_snapshot(output bit [31:0] value);
+    int          u;
+    int          w;
+    logic [31:0] data;
+    value = 32'h0;
+    while (value == 32'h0) begin
+      u = rng.below(UNITS);
+      w = rng.below(WORDS);
+      write_array(u, w, {rng.next32() | 32'h0001_0000, rng.next32()});
+      apb_read(address_array(u, w, 0), data);
+      value = model.snapshot;
+    end
+  endtask
+
+  // SNAPSHOT loaded by a low-half read under random traffic, then written and read back
+  task automatic snapshot_under_traffic();
+    bit [31:0] value;
+    bit [15:0] address;
+    note("SNAPSHOT writes under random traffic");
+    traffic = TRAFFIC_RANDOM;
+    cycles(40);
+    for (int i = 0; i < 12; i++) begin
+      load_snapshot(value);
+      note($sformatf("SNAPSHOT holds %08h", value));
+      cycles(rng.below(8));
+      address = (i < 8) ? 16'h0000 : 16'(i - 8);
+      write_snapshot(address, (i % 2 == 0) ? ~value : rng.next32(), "under traffic");
+      cycles(rng.below(8));
+      expect_snapshot(value, "under traffic, after the write");
+      if (rng.chance(30))
+        set_pclk_phase(random_phase_fraction());
+    end
+    traffic = TRAFFIC_IDLE;
+    drain();
+  endtask
+
+  // SNAPSHOT written as the first access after an APB reset alone, and again later, with the core running
+  task automatic snapshot_after_apb_reset();
+    bit [31:0] value;
+    note("SNAPSHOT writes after an APB reset alone");
+    traffic = TRAFFIC_RANDOM;
+    for (int i = 0; i < 4; i++) begin
+      cycles(30);
+      load_snapshot(value);
+      set_pclk_phase(random_phase_fraction());
+      @(posedge pclk);
+      #(1.0 + 2.0 * rng.below(100) / 100.0);
+      presetn = 1'b0;
+      #(apb_reset_minimum * pclk_period);
+      presetn = 1'b1;
+      wait_apb_first_access();
+      write_snapshot(16'h0000, ~value, "first access after an APB reset", 1'b1);
+      expect_snapshot(value, "after an APB reset and a write");
+      write_snapshot(16'h0000, rng.next32(), "after an APB reset");
+      expect_snapshot(value, "after an APB reset and two writes");
+    end
+    traffic = TRAFFIC_IDLE;
+    drain();
+  endtask
+
+  // SNAPSHOT written with its first access edge the fifth to seventh pclk edge after rst_n rises. From the fifth
+  // edge on, release 2.1 already serves the access, so only the decode of the write gives the error.
+  task automatic snapshot_after_core_reset();
+    bit [31:0] value;
+    for (int access_edge = 5; access_edge <= 7; access_edge++) begin
+      note($sformatf("SNAPSHOT write at pclk edge %0d after a core reset under traffic", access_edge));
+      traffic = TRAFFIC_RANDOM;
+      value = rng.next32() | 32'h1;
+      cycles(40 + rng.below(10));
+      @(posedge clk);
+      #((0.2 + 0.6 * rng.below(100) / 100.0) * clk_period);
+      wait_clear_of_edges();
+      touched.delete();
+      rst_n = 1'b0;
+      #(core_reset_minimum * clk_period);
+      rst_n = 1'b1;
+      repeat (access_edge - 2)
+        @(posedge pclk);
+      #(1.0);
+      write_snapshot(16'h0000, value, $sformatf("pclk edge %0d after rst_n rose", access_edge), 1'b1);
+      wait_core_ready();
+      expect_snapshot(32'h0, "after a core reset and a write");
+      check_touched();
+      for (int u = 0; u < UNITS; u++) begin
+        for (int s = 0; s < 2; s++)
+          configure_random_slot(u, s, 100);
+      end
+      load_snapshot(value);
+      write_snapshot(16'h0000, ~value, "after a core reset, SNAPSHOT loaded again");
+      expect_snapshot(value, "after a core reset, SNAPSHOT loaded again and written");
+    end
+    traffic = TRAFFIC_IDLE;
+    drain();
+  endtask
+
+  task automatic test_snapshot_write();
+    int runs;
+    void'($value$plusargs("case=%s", case_name));
+    note("both resets");
+    reset_both(24, 4);
+    fill_memory();
+    fill_action_pool(16);
+    note("random configuration of slots 0 to 3 in every unit");
+    for (int u = 0; u < UNITS; u++) begin
+      apb_write(address_seed(u), rng.next32());
+      for (int s = 0; s < 4; s++)
+        configure_random_slot(u, s, 100);
+    end
+    random_slot_limit = 4;
+    runs = 0;
+    if (case_selected("traffic")) begin
+      snapshot_under_traffic();
+      runs++;
+    end
+    if (case_selected("apb_reset")) begin
+      snapshot_after_apb_reset();
+      runs++;
+    end
+    if (case_selected("core_reset")) begin
+      snapshot_after_core_reset();
+      runs++;
+    end
+    if (runs == 0)
+      fail($sformatf("no SNAPSHOT case is named %s", case_name));
+    random_slot_limit = 16;
+  endtask
+
   // four-state start run
   task automatic test_xprop();
     packet_t   p;
@@ -3119,33 +3278,65 @@
     random_phase(800);
   endtask
 
+  // Leave the bench as a test expects to find it, for the next test of a list.
+  task automatic next_test();
+    traffic = TRAFFIC_IDLE;
+    drain();
+    busy_units = 4'b0;
+    random_slot_limit = 16;
+    lock.active = 1'b0;
+    action_pool.delete();
+    action_pool.push_back(9'd0);
+  endtask
+
   initial begin
+    string tests [$];
+    string list;
+    int    start;
     read_settings();
     settings_ready = 1'b1;
     note($sformatf("seed %0d, clk %0.3f ns, pclk %0.3f ns at phase %0.3f ns", seed_value, clk_period,
                    pclk_period, pclk_phase));
     cycles_running = 1'b1;
 
+    // Split a list such as +test=saturate,snapshot_write into tests that run one after the other.
+    list = test_name;
+    start = 0;
+    for (int i = 0; i <= list.len(); i++) begin
+      if (i == list.len() || list[i] == ",") begin
+        tests.push_back(list.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+
     // Run each test in a fork of its own, which Verilator compiles as a separate function. One function that
     // held every test took minutes to compile.
-    if (test_name == "workload")
-      fork test_workload(); join
-    else if (test_name == "random")
-      fork test_random(); join
-    else if (test_name == "hazards")
-      fork test_hazards(); join
-    else if (test_name == "control")
-      fork test_control(); join
-    else if (test_name == "resets")
-      fork test_resets(); join
-    else if (test_name == "configuration")
-      fork test_configuration(); join
-    else if (test_name == "xprop")
-      fork test_xprop(); join
-    else if (test_name == "saturate")
-      fork test_saturate(); join
-    else
-      fail($sformatf("unknown test %s", test_name));
+    foreach (tests[i]) begin
+      test_name = tests[i];
+      if (i > 0)
+        next_test();
+      if (test_name == "workload")
+        fork test_workload(); join
+      else if (test_name == "random")
+        fork test_random(); join
+      else if (test_name == "hazards")
+        fork test_hazards(); join
+      else if (test_name == "control")
+        fork test_control(); join
+      else if (test_name == "resets")
+        fork test_resets(); join
+      else if (test_name == "configuration")
+        fork test_configuration(); join
+      else if (test_name == "xprop")
+        fork test_xprop(); join
+      else if (test_name == "saturate")
+        fork test_saturate(); join
+      else if (test_name == "snapshot_write")
+        fork test_snapshot_write(); join
+      else
+        fail($sformatf("unknown test %s", test_name));
+    end
+    test_name = list;
     finish_bench();
   end
 
