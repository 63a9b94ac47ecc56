--- a/tb/README.rst
+++ b/tb/README.rst
@@ -643,3 +643,88 @@
 release 2.1, so ``salu_tb`` alone catches 29 of 30. Survivor 93, a control-plane read that writes its
 word back, changes no port and is left to the pin monitors, as in release 2.1. The top catches 29 of
 30 and 19 of 20, with release 2.1's survivors 12 and 91 (run 047).
+
+ECO 2 compare change: strict greater-than
+-----------------------------------------
+
+ECO 2 also planned to give compare operators 6 and 7 the strict greater-than, a > b signed for 6 and
+unsigned for 7, in both compares of every unit. The partition's metal-only layout of that change
+could not be routed with M4 and above held, so it is not part of release 2.2. Its RTL and bench
+changes stay in ``eco/eco2_compare_rtl.patch`` and ``eco/eco2_compare_bench.patch``, which apply
+after release 2.2's patches. ``make function-eco-compare`` builds a tree of its own with all four
+patches and runs the compare run and the four random runs on it, which keeps the change's function
+checked.
+
+With the compare bench:
+
+* The model gives a > b for operators 6 and 7. It counts the compares that use operator 6 or 7 and
+  those that held, and the random and compare runs print both counts. The random runs draw every
+  operator in both compares, as in release 2.1, so a quarter of their compares now use 6 or 7 (13,641
+  with 5,849 held in ``+test=random +seed=1``).
+* The slots whose compare 1 must never hold keep both sources zero with operator 6, because 0 > 0 is
+  false.
+* ``+case=NAME`` runs one case of ``+test=compare_bounds`` alone, as for ``+test=snapshot_write``.
+
+Compare run
+~~~~~~~~~~~
+
+``+test=compare_bounds`` keeps each operand pair (x, y) in an action word of its own, as imm.lo = x
+and imm.hi = y. In every unit, slot 0 loads a word with lo = imm.lo = x and hi = B = y. Slot 1 + k
+runs operator k in compare 0 and operator 7 - k in compare 1, so every operator runs in both
+compares. A match of compare 0 sets lo to A, which is steered to the word and never equals x, and the
+result is the new lo, so compare 0 shows in ``res_data``. The predicate table is 1100, so compare 1
+shows in ``res_pred``.
+
+Each compare takes x from old.lo or imm.lo and y from old.hi, B or imm.hi, which gives six
+placements, and six more with y as a and x as b. Each unit has its own placement in each compare, and
+the run rewrites the ``COND`` registers twice, so each compare runs all twelve placements in three
+rounds. The pairs are:
+
+* 14 boundary pairs: equal (random, with the sign bit set, all ones and zero), one apart in each
+  direction (positive and both negative), the sign bit set in x alone and in y alone, 0x7FFF_FFFF
+  with 0x8000_0000 and 0 with 0xFFFF_FFFF in both orders.
+* 64 pairs that agree above bit k and differ at bit k, for every k and in both orders, so that each
+  merge of both compare trees decides in some case.
+
+The signed and unsigned order of each pair is written into the case, and the bench fails when the
+model's compares disagree with it. The packet that compares follows its loader on the same word at
+one of these distances:
+
+================ ===============================================================================
+``+case=``       Old word
+================ ===============================================================================
+``distance1``    From the packet before, through the update register
+``distance2``    From two packets before, with another word or an idle packet between
+``distance3``    From three packets before, with other words or idle packets between, through the
+                 write-back register in place of the array
+``array``        From the array, 4 packets after its loader with other words between, or 6 with idle
+                 packets between
+``written``      From the array, written over the control plane (first round, two slots a pair)
+``bits``         The 64 bit pairs, each at one of the packet distances above, in turn
+================ ===============================================================================
+
+The boundary pairs run at every distance, and the words between lie alternately in the same bank as
+the compared word and in others. A run holds 3,916 cases in 53,541 cycles.
+
+Compare results
+~~~~~~~~~~~~~~~
+
+Every case was run alone in the four-state simulator on the tree with all four patches, where each
+passes, and on release 2.1's RTL with both bench patches, where each fails with ``res_pred`` 0 where
+compare 1 (operator 7) must hold:
+
+============================ =============
+Plusargs                     Release 2.1
+============================ =============
+``+case=distance1``          240 errors
+``+case=distance2``          480 errors
+``+case=distance3``          480 errors
+``+case=array``              480 errors
+``+case=written``            20 errors
+``+case=bits``               1,536 errors
+``+test=compare_bounds``     3,236 errors
+============================ =============
+
+Two broken copies of the compare RTL fail too. Operators 6 and 7 decoded without exchanging the
+sources (a < b) fail ``+test=compare_bounds`` with 6,472 errors, and the signed flag given to
+operator 7 in place of 6 fails it with 2,136.
--- a/tb/salu_model.sv
+++ b/tb/salu_model.sv
@@ -81,7 +81,8 @@
   localparam bit [2:0] CMP_SGE = 3'd3;
   localparam bit [2:0] CMP_ULT = 3'd4;
   localparam bit [2:0] CMP_UGE = 3'd5;
-  localparam bit [2:0] CMP_FALSE = 3'd6;
+  localparam bit [2:0] CMP_SGT = 3'd6;
+  localparam bit [2:0] CMP_UGT = 3'd7;
 
   localparam bit [3:0] OP_ADD = 4'd0;
   localparam bit [3:0] OP_SUB = 4'd1;
@@ -172,6 +173,8 @@
       CMP_SGE: return $signed(x) >= $signed(y);
       CMP_ULT: return x < y;
       CMP_UGE: return x >= y;
+      CMP_SGT: return $signed(x) > $signed(y);
+      CMP_UGT: return x > y;
       default: return 1'b0;
     endcase
   endfunction
@@ -363,9 +366,15 @@
     int        saturating_updates;
     int        saturated_updates;
 
+    // greater-than compares that packets evaluated, and how many of them held
+    int        greater_compares;
+    int        greater_held;
+
     function new();
       saturating_updates = 0;
       saturated_updates = 0;
+      greater_compares = 0;
+      greater_held = 0;
       for (int value = 0; value < WORDS; value++)
         index_source[crc9({23'b0, 9'(value), 32'b0})] = 9'(value);
       for (int u = 0; u < UNITS; u++) begin
@@ -486,6 +495,17 @@
       end
     endfunction
 
+    // Count the compares of one packet that use operator 6 or 7, and those that hold.
+    function void count_greater(bit [31:0] condition, bit [1:0] c);
+      for (int k = 0; k < 2; k++) begin
+        if (condition[9 * k + 7 +: 2] == 2'b11) begin
+          greater_compares++;
+          if (c[k])
+            greater_held++;
+        end
+      end
+    endfunction
+
     function result_t packet(input packet_t p, output change_t change);
       result_t   r;
       bit [31:0] a;
@@ -509,6 +529,7 @@
           execute(cond[u][slot], update_lo[u][slot], update_hi[u][slot], old_word, a, b, action[p.addr],
                   new_word, result, pred);
           count_saturation(cond[u][slot], update_lo[u][slot], update_hi[u][slot], old_word, a, b, action[p.addr]);
+          count_greater(cond[u][slot], conditions(cond[u][slot], old_word, a, b, action[p.addr]));
           change.wrote[u] = 1'b1;
           change.index[u] = index;
           change.old_word[u] = old_word;
--- a/tb/salu_tb.sv
+++ b/tb/salu_tb.sv
@@ -1490,6 +1490,8 @@
                    window_changes));
     note($sformatf("%0d saturating updates, %0d of them saturated", model.saturating_updates,
                    model.saturated_updates));
+    note($sformatf("%0d compares with operator 6 or 7, %0d of them held", model.greater_compares,
+                   model.greater_held));
     note("reading back");
     apb_read(16'h0000, rdata);
     for (int i = 0; i < 16; i++)
@@ -1751,7 +1753,7 @@
     int        word;
     word = 77;
     note("R4: counter in the low half while the high half is written");
-    configure_index_slot(0, 1, cond_word(SRC_A, SRC_A, CMP_EQ, SRC_ZERO, SRC_ZERO, CMP_FALSE, RESULT_NEW_LO, 4'hF),
+    configure_index_slot(0, 1, cond_word(SRC_A, SRC_A, CMP_EQ, SRC_ZERO, SRC_ZERO, CMP_SGT, RESULT_NEW_LO, 4'hF),
                          update_word(update_field(OP_ADD, OPERAND_IMM_LO, 4'hF), 16'h0), 32'h0);
     write_array(0, word, {32'hAAAA_0000, 32'h0});
     sparse_unit = 0;
@@ -1786,7 +1788,7 @@
     bit done;
     word = 300;
     note("S2: low-half write while a packet adds 1 to the high half");
-    configure_index_slot(1, 2, cond_word(SRC_A, SRC_A, CMP_EQ, SRC_ZERO, SRC_ZERO, CMP_FALSE, RESULT_NEW_HI, 4'hF),
+    configure_index_slot(1, 2, cond_word(SRC_A, SRC_A, CMP_EQ, SRC_ZERO, SRC_ZERO, CMP_SGT, RESULT_NEW_HI, 4'hF),
                          32'h0, update_word(update_field(OP_ADD, OPERAND_IMM_LO, 4'hF), 16'h0));
     for (int offset = 0; offset <= 24; offset += 2) begin
       write_array(1, word, {32'd5, 32'd0});
@@ -2452,7 +2454,7 @@
     for (int u = 0; u < UNITS; u++) begin
       words[u] = 9'(rng.below(WORDS));
       for (int s = 0; s < SLOT_COUNT; s++)
-        configure_index_slot(u, s, cond_word(SRC_A, SRC_A, CMP_EQ, SRC_ZERO, SRC_ZERO, CMP_FALSE, RESULT_NEW_LO,
+        configure_index_slot(u, s, cond_word(SRC_A, SRC_A, CMP_EQ, SRC_ZERO, SRC_ZERO, CMP_SGT, RESULT_NEW_LO,
                                              4'hF),
                              update_word(update_field(OP_ADD, OPERAND_IMM_LO, 4'hF), 16'h0),
                              update_word(update_field(OP_XOR, OPERAND_IMM_HI, 4'hF), 16'h0));
@@ -2670,7 +2672,7 @@
       name = $sformatf("code %0d in the %s half as op1 behind code %0d turned off, code %0d in the other half", code,
                        half_name(half), sibling, sibling);
     end
-    condition = cond_word(SRC_A, SRC_A, CMP_EQ, SRC_ZERO, SRC_ZERO, CMP_FALSE,
+    condition = cond_word(SRC_A, SRC_A, CMP_EQ, SRC_ZERO, SRC_ZERO, CMP_SGT,
                           (half == 1) ? RESULT_NEW_HI : RESULT_NEW_LO, 4'b0010);
   endfunction
 
@@ -2766,21 +2768,21 @@
     // returns the count and predicts old.hi = 0. Slot 3 adds B to the low half and subtracts it from the high half,
     // and slot 4 does the same with saturation.
     for (int u = 0; u < UNITS; u++) begin
-      configure_index_slot(u, 0, cond_word(SRC_A, SRC_A, CMP_EQ, SRC_ZERO, SRC_ZERO, CMP_FALSE, RESULT_NEW_LO, 4'b0010),
+      configure_index_slot(u, 0, cond_word(SRC_A, SRC_A, CMP_EQ, SRC_ZERO, SRC_ZERO, CMP_SGT, RESULT_NEW_LO, 4'b0010),
                            update_word(update_field(OP_SET, OPERAND_B, 4'hF), 16'h0),
                            update_word(update_field(OP_SET, OPERAND_B, 4'hF), 16'h0));
-      configure_index_slot(u, 1, cond_word(SRC_OLD_LO, SRC_IMM_HI, CMP_EQ, SRC_ZERO, SRC_ZERO, CMP_FALSE, RESULT_NEW_HI,
+      configure_index_slot(u, 1, cond_word(SRC_OLD_LO, SRC_IMM_HI, CMP_EQ, SRC_ZERO, SRC_ZERO, CMP_SGT, RESULT_NEW_HI,
                                            4'b1010),
                            update_word(update_field(OP_SATURATING_ADD, OPERAND_B, 4'hF), 16'h0),
                            update_word(update_field(OP_ADD, OPERAND_IMM_LO, 4'hF), 16'h0));
-      configure_index_slot(u, 2, cond_word(SRC_OLD_HI, SRC_ZERO, CMP_EQ, SRC_ZERO, SRC_ZERO, CMP_FALSE, RESULT_NEW_LO,
+      configure_index_slot(u, 2, cond_word(SRC_OLD_HI, SRC_ZERO, CMP_EQ, SRC_ZERO, SRC_ZERO, CMP_SGT, RESULT_NEW_LO,
                                            4'b1010),
                            update_word(update_field(OP_ADD, OPERAND_IMM_LO, 4'hF), 16'h0),
                            update_word(update_field(OP_SATURATING_SUBTRACT, OPERAND_B, 4'hF), 16'h0));
-      configure_index_slot(u, 3, cond_word(SRC_A, SRC_A, CMP_EQ, SRC_ZERO, SRC_ZERO, CMP_FALSE, RESULT_NEW_LO, 4'b0010),
+      configure_index_slot(u, 3, cond_word(SRC_A, SRC_A, CMP_EQ, SRC_ZERO, SRC_ZERO, CMP_SGT, RESULT_NEW_LO, 4'b0010),
                            update_word(update_field(OP_ADD, OPERAND_B, 4'hF), 16'h0),
                            update_word(update_field(OP_SUB, OPERAND_B, 4'hF), 16'h0));
-      configure_index_slot(u, 4, cond_word(SRC_A, SRC_A, CMP_EQ, SRC_ZERO, SRC_ZERO, CMP_FALSE, RESULT_NEW_HI, 4'b0010),
+      configure_index_slot(u, 4, cond_word(SRC_A, SRC_A, CMP_EQ, SRC_ZERO, SRC_ZERO, CMP_SGT, RESULT_NEW_HI, 4'b0010),
                            update_word(update_field(OP_SATURATING_ADD, OPERAND_B, 4'hF), 16'h0),
                            update_word(update_field(OP_SATURATING_SUBTRACT, OPERAND_B, 4'hF), 16'h0));
     end
@@ -2910,7 +2912,7 @@
       if (step == 0) begin
         note($sformatf("slot %0d of every unit with code %0d", slot, step_code[step]));
         for (int u = 0; u < UNITS; u++)
-          configure_index_slot(u, slot, cond_word(SRC_A, SRC_A, CMP_EQ, SRC_ZERO, SRC_ZERO, CMP_FALSE,
+          configure_index_slot(u, slot, cond_word(SRC_A, SRC_A, CMP_EQ, SRC_ZERO, SRC_ZERO, CMP_SGT,
                                                   (u % 2 == 1) ? RESULT_NEW_HI : RESULT_NEW_LO, 4'b0010),
                                (u % 2 == 0) ? update : 32'h0, (u % 2 == 1) ? update : 32'h0);
       end else begin
@@ -2994,9 +2996,9 @@
     update_low = update_word(update_field(OP_SATURATING_ADD, OPERAND_IMM_HI, 4'hF), 16'h0);
     update_high = update_word(update_field(OP_SATURATING_SUBTRACT, OPERAND_IMM_HI, 4'hF), 16'h0);
     for (int k = 0; k < UNITS; k++) begin
-      configure_index_slot(k, 1, cond_word(SRC_A, SRC_A, CMP_EQ, SRC_ZERO, SRC_ZERO, CMP_FALSE, RESULT_NEW_LO, 4'b0010),
+      configure_index_slot(k, 1, cond_word(SRC_A, SRC_A, CMP_EQ, SRC_ZERO, SRC_ZERO, CMP_SGT, RESULT_NEW_LO, 4'b0010),
                            update_low, update_high);
-      configure_index_slot(k, 2, cond_word(SRC_OLD_HI, SRC_ZERO, CMP_EQ, SRC_ZERO, SRC_ZERO, CMP_FALSE, RESULT_OLD_LO,
+      configure_index_slot(k, 2, cond_word(SRC_OLD_HI, SRC_ZERO, CMP_EQ, SRC_ZERO, SRC_ZERO, CMP_SGT, RESULT_OLD_LO,
                                            4'b1010), update_low, update_high);
     end
 
@@ -3229,6 +3231,307 @@
     random_slot_limit = 16;
   endtask
 
+  // compare run
+  // Action words from COMPARE_ACTION on hold each pair as imm.lo = x and imm.hi = y.
+  localparam int COMPARE_ACTION = 64;
+  localparam int BOUNDARY_PAIRS = 14;
+  localparam int PLACEMENTS = 12;
+  localparam int COMPARE_ROUNDS = 3;
+  localparam int VARIANTS = 8;
+
+  // one operand pair, with its order written by hand: -1 for x below y, 0 for equal, 1 for x above y
+  typedef struct {
+    string     name;
+    bit [31:0] x;
+    bit [31:0] y;
+    int        signed_order;
+    int        unsigned_order;
+  } compare_pair_t;
+
+  compare_pair_t compare_pairs [$];
+  int            compare_cases = 0;
+
+  // Draw the boundary pairs, then two pairs for each bit that first differ at that bit.
+  function automatic void make_compare_pairs();
+    bit [31:0] first;
+    bit [31:0] second;
+    bit [31:0] positive;
+    bit [31:0] negative;
+    bit [31:0] below;
+    compare_pair_t entry;
+    first = rng.next32();
+    second = rng.next32();
+    positive = (first & 32'h7FFF_FFFE) | 32'h0000_0100;
+    negative = (second | 32'h8000_0000) & 32'hFFFF_FFFE;
+    compare_pairs.delete();
+    compare_pairs.push_back('{"equal", first, first, 0, 0});
+    compare_pairs.push_back('{"equal with the sign bit set", negative, negative, 0, 0});
+    compare_pairs.push_back('{"equal, all ones", 32'hFFFF_FFFF, 32'hFFFF_FFFF, 0, 0});
+    compare_pairs.push_back('{"equal, zero", 32'h0, 32'h0, 0, 0});
+    compare_pairs.push_back('{"one apart, x below", positive, positive + 32'h1, -1, -1});
+    compare_pairs.push_back('{"one apart, x above", positive + 32'h1, positive, 1, 1});
+    compare_pairs.push_back('{"one apart, both negative, x below", negative, negative + 32'h1, -1, -1});
+    compare_pairs.push_back('{"one apart, both negative, x above", negative + 32'h1, negative, 1, 1});
+    compare_pairs.push_back('{"sign bit set in y alone", positive, negative, 1, -1});
+    compare_pairs.push_back('{"sign bit set in x alone", negative, positive, -1, 1});
+    compare_pairs.push_back('{"0x7FFF_FFFF with 0x8000_0000", 32'h7FFF_FFFF, 32'h8000_0000, 1, -1});
+    compare_pairs.push_back('{"0x8000_0000 with 0x7FFF_FFFF", 32'h8000_0000, 32'h7FFF_FFFF, -1, 1});
+    compare_pairs.push_back('{"0 with 0xFFFF_FFFF", 32'h0, 32'hFFFF_FFFF, 1, -1});
+    compare_pairs.push_back('{"0xFFFF_FFFF with 0", 32'hFFFF_FFFF, 32'h0, -1, 1});
+
+    // Bits above k are equal and x has 0 at bit k, so x is below y, except in signed order at the sign bit.
+    for (int k = 0; k < 32; k++) begin
+      below = (32'h1 << k) - 32'h1;
+      first = rng.next32();
+      entry.x = (first & ~below & ~(32'h1 << k)) | (rng.next32() & below);
+      entry.y = (first & ~below) | (32'h1 << k) | (rng.next32() & below);
+      entry.unsigned_order = -1;
+      entry.signed_order = (k == 31) ? 1 : -1;
+      entry.name = $sformatf("first difference at bit %0d, x below", k);
+      compare_pairs.push_back(entry);
+      entry.name = $sformatf("first difference at bit %0d, x above", k);
+      {entry.x, entry.y} = {entry.y, entry.x};
+      entry.unsigned_order = 1;
+      entry.signed_order = (k == 31) ? -1 : 1;
+      compare_pairs.push_back(entry);
+    end
+  endfunction
+
+  // Sources of x and y for one compare. Placements 1, 3, 5 and so on take y as a and x as b.
+  function automatic void placement(int index, output bit [2:0] source_a, output bit [2:0] source_b,
+                                    output bit swapped);
+    bit [2:0] x_source [6];
+    bit [2:0] y_source [6];
+    x_source = '{SRC_OLD_LO, SRC_OLD_LO, SRC_IMM_LO, SRC_OLD_LO, SRC_IMM_LO, SRC_IMM_LO};
+    y_source = '{SRC_OLD_HI, SRC_B, SRC_OLD_HI, SRC_IMM_HI, SRC_B, SRC_IMM_HI};
+    swapped = index % 2 == 1;
+    source_a = swapped ? y_source[index / 2] : x_source[index / 2];
+    source_b = swapped ? x_source[index / 2] : y_source[index / 2];
+  endfunction
+
+  // Compare slot 1 + k runs operator k in compare 0 and operator 7 - k in compare 1. Compare 0 is seen in the
+  // result, because a match sets lo to A, and compare 1 in the predicate.
+  function automatic bit [31:0] compare_condition(int unit, int slot, int round);
+    bit [2:0] source_a [2];
+    bit [2:0] source_b [2];
+    bit       swapped;
+    placement((4 * round + unit) % PLACEMENTS, source_a[0], source_b[0], swapped);
+    placement((4 * round + unit + 6) % PLACEMENTS, source_a[1], source_b[1], swapped);
+    return cond_word(source_a[0], source_b[0], 3'(slot - 1), source_a[1], source_b[1], 3'(8 - slot), RESULT_NEW_LO,
+                     4'b1100);
+  endfunction
+
+  function automatic bit compare_outcome(bit [2:0] operator, int signed_order, int unsigned_order);
+    case (operator)
+      CMP_EQ:  return unsigned_order == 0;
+      CMP_NE:  return unsigned_order != 0;
+      CMP_SLT: return signed_order < 0;
+      CMP_SGE: return signed_order >= 0;
+      CMP_ULT: return unsigned_order < 0;
+      CMP_UGE: return unsigned_order >= 0;
+      CMP_SGT: return signed_order > 0;
+      default: return unsigned_order > 0;
+    endcase
+  endfunction
+
+  // Check that the model gives both compares of a slot the outcome that the pair's order calls for.
+  function automatic void check_compare_model(int pair, int slot, int round);
+    compare_pair_t entry;
+    bit [1:0]      seen;
+    bit [1:0]      want;
+    bit [2:0]      source_a;
+    bit [2:0]      source_b;
+    bit            swapped;
+    int            sign;
+    entry = compare_pairs[pair];
+    for (int u = 0; u < UNITS; u++) begin
+      seen = conditions(model.cond[u][slot], {entry.y, entry.x}, 32'h0, entry.y, {entry.y, entry.x});
+      for (int k = 0; k < 2; k++) begin
+        placement((4 * round + u + 6 * k) % PLACEMENTS, source_a, source_b, swapped);
+        sign = swapped ? -1 : 1;
+        want[k] = compare_outcome(model.cond[u][slot][9 * k + 6 +: 3], sign * entry.signed_order,
+                                  sign * entry.unsigned_order);
+      end
+      if (seen != want)
+        fail($sformatf("bench: %s, slot %0d of unit %0d: model gives c1 c0 = %b, the pair calls for %b", entry.name,
+                       slot, u, seen, want));
+    end
+  endfunction
+
+  // Packet of one case: A steers each unit to its word and carries a marker that differs from x, B carries y.
+  function automatic packet_t compare_packet(int pair, int slot, bit [3:0][8:0] words);
+    packet_t   p;
+    bit [31:0] marker;
+    p = stimulus.index_packet(4'hF, {4{4'(slot)}}, words, 9'(COMPARE_ACTION + pair));
+    for (int u = 0; u < UNITS; u++) begin
+      p.data[32 * (4 + u) +: 32] = compare_pairs[pair].y;
+      marker = p.data[32 * u +: 32];
+      if (marker == compare_pairs[pair].x)
+        p.data[32 * u + 31] = ~marker[31];
+    end
+    compare_cases++;
+    return p;
+  endfunction
+
+  function automatic string variant_name(int variant);
+    case (variant)
+      0:       return "distance 1";
+      1:       return "distance 2, another word between";
+      2:       return "distance 2, an idle packet between";
+      3:       return "distance 3, other words between";
+      4:       return "distance 3, idle packets between";
+      5:       return "distance 4 from the array, other words between";
+      6:       return "distance 6 from the array, idle packets between";
+      default: return "written over the control plane";
+    endcase
+  endfunction
+
+  function automatic string variant_case(int variant);
+    case (variant)
+      0:       return "distance1";
+      1, 2:    return "distance2";
+      3, 4:    return "distance3";
+      5, 6:    return "array";
+      default: return "written";
+    endcase
+  endfunction
+
+  // Run the compare slots on one pair. A loader packet in slot 0 sets lo = x and hi = y, and the compare packet
+  // on the same word follows it at the variant's distance. The loaders of a group go first, then any idle
+  // packets, then the compares in the same order, so each compare has the other cases' packets between. Words
+  // written over the control plane take two slots a pair, in turn, to keep the run short.
+  task automatic compare_group(int pair, int variant);
+    bit [3:0][8:0] words [8];
+    packet_t       p;
+    packet_t       loaders [$];
+    packet_t       compares [$];
+    int            count;
+    int            group;
+    int            idles;
+    bit            fresh;
+    count = (variant == 7) ? 2 : 8;
+    case (variant)
+      1:       group = 2;
+      3:       group = 3;
+      5:       group = 4;
+      7:       group = 8;
+      default: group = 1;
+    endcase
+    case (variant)
+      2:       idles = 1;
+      4:       idles = 2;
+      6:       idles = 5;
+      default: idles = 0;
+    endcase
+
+    // Draw a word per case, distinct within a group, alternately in the first case's bank and in others.
+    for (int i = 0; i < count; i++) begin
+      for (int u = 0; u < UNITS; u++) begin
+        if (i % group == 0) begin
+          words[i][u] = 9'(rng.below(WORDS));
+        end else begin
+          fresh = 1'b0;
+          while (!fresh) begin
+            words[i][u] = ((i / group) % 2 == 0) ? same_bank(words[i - i % group][u]) :
+                          other_bank(words[i - i % group][u]);
+            fresh = 1'b1;
+            for (int k = i - i % group; k < i; k++) begin
+              if (words[k][u] == words[i][u])
+                fresh = 1'b0;
+            end
+          end
+        end
+      end
+    end
+
+    // Write the words over the control plane, or queue the loaders.
+    if (variant == 7) begin
+      for (int i = 0; i < count; i++) begin
+        for (int u = 0; u < UNITS; u++)
+          write_array(u, int'(words[i][u]), {compare_pairs[pair].y, compare_pairs[pair].x});
+      end
+    end
+    for (int start = 0; start < count; start += group) begin
+      loaders.delete();
+      compares.delete();
+      for (int i = start; i < start + group && i < count; i++) begin
+        p = compare_packet(pair, 1 + ((variant == 7) ? (2 * pair + i) % 8 : i), words[i]);
+        compares.push_back(p);
+        p.slots = 16'h0;
+        loaders.push_back(p);
+      end
+      if (variant != 7) begin
+        foreach (loaders[i])
+          push_packet(loaders[i]);
+        push_idle(idles + group - loaders.size());
+      end
+      foreach (compares[i])
+        push_packet(compares[i]);
+    end
+    drain();
+  endtask
+
+  task automatic test_compare_bounds();
+    int variant;
+    void'($value$plusargs("case=%s", case_name));
+    note("both resets");
+    reset_both(24, 4);
+    fill_memory();
+    make_compare_pairs();
+    note($sformatf("%0d operand pairs in action words %0d on", compare_pairs.size(), COMPARE_ACTION));
+    foreach (compare_pairs[i])
+      write_action(COMPARE_ACTION + i, {compare_pairs[i].y, compare_pairs[i].x});
+    action_pool.delete();
+    action_pool.push_back(9'(COMPARE_ACTION));
+
+    // Slot 0 loads lo = imm.lo = x and hi = B = y, and slots 1 to 8 compare with the word kept in hi.
+    note("configuring the loader in slot 0 and the compares in slots 1 to 8 of every unit");
+    for (int u = 0; u < UNITS; u++) begin
+      apb_write(address_seed(u), 32'(rng.below(WORDS)));
+      configure_index_slot(u, 0, cond_word(SRC_A, SRC_A, CMP_EQ, SRC_B, SRC_B, CMP_EQ, RESULT_NEW_HI, 4'b1000),
+                           update_word(update_field(OP_SET, OPERAND_IMM_LO, 4'hF), 16'h0),
+                           update_word(update_field(OP_SET, OPERAND_B, 4'hF), 16'h0));
+      for (int s = 1; s <= 8; s++)
+        configure_index_slot(u, s, compare_condition(u, s, 0),
+                             update_word(update_field(OP_SET, OPERAND_A, 4'b1010), 16'h0), 32'h0);
+    end
+
+    for (int round = 0; round < COMPARE_ROUNDS; round++) begin
+      if (round > 0) begin
+        note($sformatf("round %0d: compare sources moved to the next units", round));
+        for (int u = 0; u < UNITS; u++) begin
+          for (int s = 1; s <= 8; s++)
+            apb_write(address_instruction(u, s, 0), compare_condition(u, s, round));
+        end
+      end
+      foreach (compare_pairs[pair]) begin
+        for (int s = 1; s <= 8; s++)
+          check_compare_model(pair, s, round);
+      end
+
+      // Every boundary pair at every distance, the written words in the first round alone.
+      for (int pair = 0; pair < BOUNDARY_PAIRS; pair++) begin
+        for (variant = 0; variant < VARIANTS; variant++) begin
+          if (!case_selected(variant_case(variant)) || (variant == 7 && round > 0))
+            continue;
+          note($sformatf("round %0d, %s, %s", round, compare_pairs[pair].name, variant_name(variant)));
+          compare_group(pair, variant);
+        end
+      end
+
+      // The pairs that first differ at each bit, each at one distance, so every merge of both trees decides.
+      if (case_selected("bits")) begin
+        note($sformatf("round %0d, pairs that first differ at each bit", round));
+        for (int pair = BOUNDARY_PAIRS; pair < compare_pairs.size(); pair++)
+          compare_group(pair, (pair + round) % 7);
+      end
+    end
+    note($sformatf("%0d compare cases, %0d compares with operator 6 or 7, %0d of them held", compare_cases,
+                   model.greater_compares, model.greater_held));
+    if (compare_cases == 0)
+      fail($sformatf("no compare case is named %s", case_name));
+  endtask
+
   // four-state start run
   task automatic test_xprop();
     packet_t   p;
@@ -3331,6 +3634,8 @@
         fork test_xprop(); join
       else if (test_name == "saturate")
         fork test_saturate(); join
+      else if (test_name == "compare_bounds")
+        fork test_compare_bounds(); join
       else if (test_name == "snapshot_write")
         fork test_snapshot_write(); join
       else
