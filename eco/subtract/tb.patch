--- a/tb/bench_reference.sv
+++ b/tb/bench_reference.sv
@@ -15,6 +15,17 @@
     return a_wide * b_wide;
   endfunction
 
+  // CASCADE ADDEND
+  // Code 3 inverts bit 31 of a valid word only in FP. In integer mode it adds the word as code 2 does.
+  function automatic logic [63:0] cascade_addend(input logic fp, input int code, input logic valid,
+                                                 input logic [63:0] word);
+    if (!valid)
+      return fp ? 64'(NEGATIVE_ZERO) : 64'h0;
+    if (!fp)
+      return word;
+    return {32'h0, word[31] ^ (code == 3), word[30:0]};
+  endfunction
+
   // FP FIELDS
   function automatic logic fp_is_nan(input logic [31:0] x);
     return x[30:23] == 8'hff && x[22:0] != 0;
--- a/tb/dsp_segment_tb.sv
+++ b/tb/dsp_segment_tb.sv
@@ -18,6 +18,8 @@
 
   // REGISTER MAP
   localparam logic [31:0] ID_VALUE = 32'h4453_0802;
+  localparam logic [7:0] REVISION_ADDRESS = 8'h01;
+  localparam logic [31:0] REVISION_VALUE = 32'h1;
   localparam int OFFSET_FEED = 4;
   localparam int OFFSET_CTRL = 5;
   localparam int OFFSET_STATUS = 6;
@@ -27,6 +29,13 @@
   localparam int ADDEND_ZERO = 0;
   localparam int ADDEND_C = 1;
   localparam int ADDEND_CASCADE = 2;
+  localparam int ADDEND_SUBTRACT = 3;
+
+  // FP VALUES
+  localparam logic [31:0] FP_ONE = 32'h3f80_0000;
+  localparam logic [31:0] FP_TWO = 32'h4000_0000;
+  localparam logic [31:0] FP_THREE = 32'h4040_0000;
+  localparam logic [31:0] FP_INFINITY = 32'h7f80_0000;
 
   // OWNERSHIP AS SEEN BY THE WRITE PORT
   localparam int HALF_FREE = 0;
@@ -232,6 +241,28 @@
   int hold_after_ack = 0;                // fabric cycles reg_req stays high after reg_ack
   int hold_through_reset = 0;            // fabric cycles reg_req stays high after a fabric reset
 
+  // RESULT LOG
+  bit log_results = 1'b0;                // keep checked results and casc_out words in order
+  logic [31:0] result_log [SLICES][$];
+  logic [63:0] casc_log [$];
+
+  // MODE WRITE IN FLIGHT
+  // An operation on switch_slice during its MODE write can be captured with the old or the new value. Both
+  // results and cascade words are kept in its slot and are checked by check_switch_result and check_switch_cascade.
+  localparam int SWITCH_NONE = 0;
+  localparam int SWITCH_OLD = 1;
+  localparam int SWITCH_NEW = 2;
+  int switch_slice = -1;
+  logic [4:0] switch_value = '0;
+  int switch_slot_slice [RING];
+  logic [31:0] switch_slot_old [RING];
+  logic [31:0] switch_slot_new [RING];
+  logic [63:0] switch_casc_old [RING];
+  logic [63:0] switch_casc_new [RING];
+  int switch_slot_seen [RING];
+  int switch_old_results = 0;
+  int switch_new_results = 0;
+
   // ERRORS AND END OF RUN
   function automatic void fail(string message);
     errors++;
@@ -326,6 +357,51 @@
     end
   endtask
 
+  // The result must come from the old or the new MODE value, and no old result may follow a new one.
+  function automatic void check_switch_result(int index);
+    int slice;
+    logic [31:0] value;
+    slice = switch_slot_slice[index];
+    switch_slot_seen[index] = SWITCH_NONE;
+    if (fab_result_valid[slice] !== 1'b1 || switch_slot_old[index] === switch_slot_new[index])
+      return;
+    value = fab_result[32*slice +: 32];
+    checks++;
+    if (value === switch_slot_new[index]) begin
+      switch_new_results++;
+      switch_slot_seen[index] = SWITCH_NEW;
+    end else if (value === switch_slot_old[index]) begin
+      switch_old_results++;
+      switch_slot_seen[index] = SWITCH_OLD;
+      if (switch_new_results > 0)
+        fail($sformatf("cycle %0d slice %0d: fab_result %h of the old MODE after a result of the new one", cycle,
+                       slice, value));
+    end else begin
+      fail($sformatf("cycle %0d slice %0d: fab_result %h, expected %h (old MODE) or %h (new MODE)", cycle, slice,
+                     value, switch_slot_old[index], switch_slot_new[index]));
+    end
+  endfunction
+
+  // The casc_out word of the top slice follows its result by one cycle and must come from the same MODE value.
+  function automatic void check_switch_cascade(int index);
+    int seen;
+    if (switch_slot_slice[index] != SLICES - 1 || casc_out_valid !== 1'b1 || switch_casc_old[index] === switch_casc_new[index])
+      return;
+    checks++;
+    if (casc_out_data === switch_casc_new[index])
+      seen = SWITCH_NEW;
+    else if (casc_out_data === switch_casc_old[index])
+      seen = SWITCH_OLD;
+    else begin
+      fail($sformatf("cycle %0d: casc_out_data %h, expected %h (old MODE) or %h (new MODE)", cycle, casc_out_data,
+                     switch_casc_old[index], switch_casc_new[index]));
+      return;
+    end
+    if (switch_slot_seen[index] != SWITCH_NONE && seen != switch_slot_seen[index])
+      fail($sformatf("cycle %0d: casc_out_data %h and the result before it come from different MODE values", cycle,
+                     casc_out_data));
+  endfunction
+
   // MAIN DOMAIN OUTPUT CHECKS
   function automatic void check_main_outputs();
     expect_t entry;
@@ -348,6 +424,8 @@
             fail($sformatf("cycle %0d slice %0d: fab_result %h, expected %h", cycle, slice, fab_result[32*slice +: 32], entry.data));
           held_result[slice] = fab_result[32*slice +: 32];
           held_result_known[slice] = 1'b1;
+          if (log_results)
+            result_log[slice].push_back(fab_result[32*slice +: 32]);
         end
       end else begin
         if (fab_result_valid[slice] !== 1'b0)
@@ -359,6 +437,8 @@
         end
       end
     end
+    if (switch_slot_slice[cycle % RING] >= 0)
+      check_switch_result(cycle % RING);
 
     // The launch register loads the top slice's output of the previous cycle.
     entry = expected[SLICES-1][(cycle - 1) % RING];
@@ -371,7 +451,11 @@
           fail($sformatf("cycle %0d: casc_out_data %h, expected %h", cycle, casc_out_data, entry.casc_data));
         held_casc = casc_out_data;
         held_casc_known = 1'b1;
+        if (log_results)
+          casc_log.push_back(casc_out_data);
       end
+      if (switch_slot_slice[(cycle - 1) % RING] >= 0)
+        check_switch_cascade((cycle - 1) % RING);
     end else begin
       if (casc_out_valid !== 1'b0)
         fail($sformatf("cycle %0d: casc_out_valid high, expected none", cycle));
@@ -380,6 +464,7 @@
         held_casc = casc_out_data;
       end
     end
+    switch_slot_slice[(cycle - 1) % RING] = -1;
   endfunction
 
   // ROW DRIVER PORTS
@@ -461,8 +546,13 @@
     int k;
     logic [31:0] addend;
     bit addend_known;
+    logic [31:0] other;
+    int slot;
+    bit switching;
 
     fp = mode[slice][0];
+    slot = (cycle + LATENCY) % RING;
+    switching = 1'b0;
     cascade_word(slice, word_valid, word, word_known);
     entry = '{valid: 1'b0, known: 1'b1, data: '0, casc_valid: 1'b0, casc_known: 1'b1, casc_data: '0};
 
@@ -477,10 +567,7 @@
         fresh_known = 1'b1;
       end
       default: begin
-        if (!word_valid)
-          fresh = fp ? 64'(NEGATIVE_ZERO) : 64'h0;
-        else
-          fresh = fp ? 64'(word[31:0]) : word;
+        fresh = cascade_addend(fp, int'(mode[slice][3:2]), word_valid, word);
         fresh_known = word_known;
       end
     endcase
@@ -506,6 +593,22 @@
         entry.data = channel[slice][k];
         entry.known = channel_known[slice][k];
         entry.casc_data = {32'h0, channel[slice][k]};
+
+        // Only FP codes 2 and 3 without accumulate are switched, with or without pass-through. The channel is
+        // unknown where the old and the new result differ.
+        if (slice == switch_slice) begin
+          other = restart ? fp_fma(a, b, 32'(cascade_addend(1'b1, int'(switch_value[3:2]), word_valid, word))) : entry.data;
+          switch_slot_slice[slot] = slice;
+          switch_slot_old[slot] = entry.data;
+          switch_slot_new[slot] = other;
+          switch_casc_old[slot] = mode[slice][4] ? word : {32'h0, entry.data};
+          switch_casc_new[slot] = switch_value[4] ? word : {32'h0, other};
+          switching = 1'b1;
+          if (other !== entry.data) begin
+            channel_known[slice][k] = 1'b0;
+            entry.known = 1'b0;
+          end
+        end
       end
       entry.valid = 1'b1;
       op_count[slice] = op_count[slice] + 1;
@@ -533,6 +636,8 @@
       entry.casc_valid = entry.valid;
       entry.casc_known = entry.known;
     end
+    if (switching && switch_casc_old[slot] !== switch_casc_new[slot])
+      entry.casc_known = 1'b0;
     expected[slice][(cycle + LATENCY) % RING] = entry;
     if (slice == trace_slice && (a_valid || c_valid || entry.casc_valid))
       $display("trace cycle %0d slice %0d mode %b: a %b %h c %b %h b %b %h cascade %b %b %h -> result %b %b %h, cascade %b %b %h",
@@ -981,6 +1086,24 @@
       fail($sformatf("%s (%h) reads %h, expected %h under mask %h", name, address, data, value, care));
   endtask
 
+  // DIRECTED RESULTS
+  function automatic void start_log();
+    for (int slice = 0; slice < SLICES; slice++)
+      result_log[slice].delete();
+    casc_log.delete();
+    log_results = 1'b1;
+  endfunction
+
+  function automatic void check_log(int slice, string name, logic [31:0] values [$]);
+    checks++;
+    if (result_log[slice].size() != values.size())
+      fail($sformatf("%s: slice %0d gave %0d results, expected %0d", name, slice, result_log[slice].size(), values.size()));
+    for (int index = 0; index < values.size() && index < result_log[slice].size(); index++)
+      if (result_log[slice][index] !== values[index])
+        fail($sformatf("%s: result %0d of slice %0d is %h, expected %h", name, index, slice, result_log[slice][index],
+                       values[index]));
+  endfunction
+
   function automatic logic [31:0] status_value(int tile);
     logic [1:0] owned;
     owned = owned_halves(tile);
@@ -1153,6 +1276,7 @@
 
   task automatic check_registers_reset();
     register_check(8'h00, ID_VALUE, '1, "ID");
+    register_check(REVISION_ADDRESS, REVISION_VALUE, '1, "REVISION");
     for (int tile = 0; tile < TILES; tile++) begin
       register_check(tile_address(tile, 0), '0, '1, "MODE");
       register_check(tile_address(tile, 1), '0, '1, "MODE");
@@ -1418,6 +1542,121 @@
       half = 1 - half;
     end
     idle(LATENCY);
+    fp_subtract(total);
+  endtask
+
+  // FP SUBTRACT
+  // Slice 0 takes its words from casc_in, and slice 1 subtracts the result of slice 0 five cycles later.
+  typedef struct packed {
+    logic [31:0] a;
+    logic [31:0] b;
+    logic valid;
+    logic [63:0] word;
+    logic [31:0] result;
+  } subtract_case_t;
+  subtract_case_t subtract_cases [$];
+
+  function automatic void subtract_case(logic [31:0] a, logic [31:0] b, logic valid, logic [63:0] word,
+                                        logic [31:0] result);
+    subtract_cases.push_back('{a: a, b: b, valid: valid, word: word, result: result});
+  endfunction
+
+  task automatic fp_subtract(int total);
+    logic [31:0] values [$];
+    int half;
+    int words;
+    int index;
+
+    // operand classes on both sides
+    subtract_case(FP_THREE, FP_TWO, 1'b1, 64'h3f80_0000, 32'h40a0_0000);                // 3 x 2 - 1
+    subtract_case(FP_ONE, FP_ONE, 1'b1, 64'h4040_0000, 32'hc000_0000);                  // 1 - 3
+    subtract_case(32'hc000_0000, 32'h3fc0_0000, 1'b1, 64'hbf80_0000, 32'hc000_0000);    // -3 - (-1)
+    subtract_case(32'h3fc0_0000, FP_TWO, 1'b1, 64'h4040_0000, 32'h0000_0000);           // 3 - 3 is +0
+    subtract_case(32'hbfc0_0000, FP_TWO, 1'b1, 64'hc040_0000, 32'h0000_0000);           // -3 - (-3) is +0
+    subtract_case(32'h00c0_0000, FP_ONE, 1'b1, 64'h0080_0000, 32'h0000_0000);           // 2^-127 flushes
+    subtract_case(32'h0080_0000, FP_ONE, 1'b1, 64'h00c0_0000, 32'h8000_0000);           // -2^-127 flushes
+    subtract_case(32'h8080_0000, 32'h3f00_0000, 1'b1, 64'h0000_0000, 32'h8000_0000);    // -2^-127 - (+0)
+    subtract_case(32'h7f7f_ffff, FP_ONE, 1'b1, 64'hff7f_ffff, FP_INFINITY);             // overflow
+    subtract_case(32'hff7f_ffff, FP_ONE, 1'b1, 64'h7f7f_ffff, 32'hff80_0000);
+    subtract_case(32'h7f00_0000, FP_TWO, 1'b1, 64'h7f7f_ffff, 32'h7380_0000);           // 2^128 - largest
+    subtract_case(32'h0080_0000, 32'h0080_0000, 1'b1, 64'h3f80_0000, 32'hbf80_0000);    // 2^-252 - 1
+    subtract_case(FP_ONE, FP_ONE, 1'b1, 64'h7f80_0000, 32'hff80_0000);                  // 1 - inf
+    subtract_case(FP_ONE, FP_ONE, 1'b1, 64'hff80_0000, FP_INFINITY);                    // 1 - (-inf)
+    subtract_case(FP_INFINITY, FP_ONE, 1'b1, 64'h7f80_0000, CANONICAL_NAN);             // inf - inf
+    subtract_case(32'hff80_0000, FP_ONE, 1'b1, 64'hff80_0000, CANONICAL_NAN);           // -inf - (-inf)
+    subtract_case(FP_INFINITY, FP_ONE, 1'b1, 64'hff80_0000, FP_INFINITY);               // inf - (-inf)
+    subtract_case(FP_INFINITY, FP_ONE, 1'b1, 64'h3f80_0000, FP_INFINITY);               // inf - 1
+    subtract_case(FP_ONE, FP_ONE, 1'b1, 64'h7fc0_0001, CANONICAL_NAN);                  // NaN word
+    subtract_case(FP_ONE, FP_ONE, 1'b1, 64'h5a5a_5a5a_ffff_ffff, CANONICAL_NAN);
+    subtract_case(32'h7f80_0001, FP_ONE, 1'b1, 64'h3f80_0000, CANONICAL_NAN);           // NaN product
+    subtract_case(FP_INFINITY, 32'h0000_0000, 1'b1, 64'h3f80_0000, CANONICAL_NAN);      // inf x 0
+    subtract_case(32'h0000_0000, FP_ONE, 1'b1, 64'h3f80_0000, 32'hbf80_0000);           // 0 - 1
+    subtract_case(NEGATIVE_ZERO, FP_ONE, 1'b0, 64'h0, NEGATIVE_ZERO);                   // -0, invalid word
+    subtract_case(NEGATIVE_ZERO, FP_ONE, 1'b1, 64'h0000_0000, NEGATIVE_ZERO);           // -0 - (+0)
+    subtract_case(NEGATIVE_ZERO, FP_ONE, 1'b1, 64'h8000_0000, 32'h0000_0000);           // -0 - (-0)
+    subtract_case(FP_ONE, NEGATIVE_ZERO, 1'b1, 64'h0000_0000, NEGATIVE_ZERO);           // 1 x -0 - (+0)
+    subtract_case(32'h0000_0000, FP_ONE, 1'b1, 64'h0000_0000, 32'h0000_0000);           // +0 - (+0)
+    subtract_case(32'h0000_0000, FP_ONE, 1'b1, 64'h8000_0000, 32'h0000_0000);           // +0 - (-0)
+    subtract_case(32'h0000_0000, FP_ONE, 1'b0, 64'h0, 32'h0000_0000);                   // +0, invalid word
+    subtract_case(NEGATIVE_ZERO, FP_ONE, 1'b1, 64'h0000_0001, NEGATIVE_ZERO);           // subnormal words
+    subtract_case(NEGATIVE_ZERO, FP_ONE, 1'b1, 64'h8000_0001, 32'h0000_0000);
+    subtract_case(32'h8000_0001, FP_ONE, 1'b1, 64'h0000_0000, NEGATIVE_ZERO);           // subnormal A
+    subtract_case(FP_THREE, FP_ONE, 1'b1, 64'h807f_ffff, FP_THREE);
+    subtract_case(FP_THREE, FP_TWO, 1'b0, 64'h0, 32'h40c0_0000);                        // invalid word
+    subtract_case(FP_ONE, FP_ONE, 1'b1, 64'hffff_ffff_3f80_0000, 32'h0000_0000);        // bits 63:32 unread
+
+    // window with B in lane 0 and 1.0 in lane 1
+    stop_feeder(0);
+    foreach (subtract_cases[k])
+      push_write(0, k, {FP_ONE, subtract_cases[k].b}, 8'hff);
+    drain_writes();
+    set_mode(0, mode_of(1'b1, 1'b0, ADDEND_SUBTRACT, 1'b0));
+    set_mode(1, mode_of(1'b1, 1'b0, ADDEND_SUBTRACT, 1'b0));
+    set_feed(0, 0, 1, subtract_cases.size());
+    start_feeder(0);
+    casc_in_junk = 1'b1;
+    start_log();
+    foreach (subtract_cases[k]) begin
+      next_cycle();
+      stage_op(0, subtract_cases[k].a, 1'b1, $urandom);
+      stage_cascade(subtract_cases[k].valid, subtract_cases[k].word);
+      idle(4);
+      next_cycle();
+      stage_op(1, FP_ONE, 1'b1, $urandom);
+      values.push_back(subtract_cases[k].result);
+    end
+    idle(LATENCY + 2);
+    log_results = 1'b0;
+    casc_in_junk = 1'b0;
+    check_log(0, "FP code 3", values);
+
+    // The FMA cases run again on slice 0 with the cascade word -C, because A x B - (-C) must give the result of
+    // A x B + C. Slice 1 runs its own cases and subtracts the results of slice 0.
+    half = 1;
+    push_fma_words(0, 0, half, total);
+    drain_writes();
+    for (int first = 0; first < total; first += 64) begin
+      words = total - first < 64 ? total - first : 64;
+      set_feed(0, half * 64, 1, words);
+      start_feeder(0);
+      if (first + 64 < total)
+        push_fma_words(0, first + 64, 1 - half, total);
+      for (int step = 0; step < words + 5; step++) begin
+        next_cycle();
+        if (step < words) begin
+          index = fma_case(0, first + step, total);
+          stage_op(0, fma_operand(index, 0), 1'b1, $urandom);
+          stage_cascade(1'b1, {$urandom, fma_operand(index, 2) ^ NEGATIVE_ZERO});
+        end
+        if (step >= 5) begin
+          index = fma_case(1, first + step - 5, total);
+          stage_op(1, fma_operand(index, 0), 1'b1, $urandom);
+        end
+      end
+      drain_writes();
+      half = 1 - half;
+    end
+    idle(LATENCY);
   endtask
 
   // INTEGER MULTIPLY-ACCUMULATE
@@ -1516,6 +1755,61 @@
       end
     end
     idle(LATENCY);
+    integer_cascade_codes();
+  endtask
+
+  // INTEGER CODE 3
+  // In integer mode code 3 adds the cascade word as code 2 does, whatever its bit 31. B stays at the first word
+  // of the window. Each step on slice 0 contains a restart that adds the word (invalid in the last step), an
+  // accumulating operation whose valid word must not count, and a read of ACC[63:32].
+  task automatic integer_cascade_codes();
+    logic [63:0] words [6] = '{64'h0000_0000_8000_0000, 64'hffff_ffff_8000_0001, 64'h8000_0000_8000_0000,
+                               64'h1234_5678_9abc_def0, 64'h0000_0000_7fff_ffff, 64'hffff_ffff_ffff_ffff};
+    logic [31:0] a [6][2];
+    logic [31:0] b;
+    logic [63:0] total;
+    logic [31:0] values [$];
+    logic [31:0] added [$];
+
+    for (int k = 0; k < 6; k++) begin
+      a[k][0] = $urandom;
+      a[k][1] = $urandom;
+    end
+    set_feed(0, 0, 0, 1);
+    start_feeder(0);
+    b = sram[0][0][31:0];
+    for (int k = 0; k < 6; k++) begin
+      total = (k < 5 ? words[k] : 64'h0) + int_product(a[k][0], b);
+      values.push_back(total[31:0]);
+      total = total + int_product(a[k][1], b);
+      values.push_back(total[31:0]);
+      values.push_back(total[63:32]);
+    end
+    for (int code = ADDEND_CASCADE; code <= ADDEND_SUBTRACT; code++) begin
+      set_mode(0, mode_of(1'b0, 1'b1, code, 1'b0));
+      start_log();
+      for (int k = 0; k < 6; k++) begin
+        next_cycle();
+        stage_op(0, a[k][0], 1'b1, $urandom);
+        stage_cascade(k < 5, words[k]);
+        next_cycle();
+        stage_op(0, a[k][1], 1'b0, $urandom);
+        stage_cascade(1'b1, words[(k + 1) % 6]);
+        next_cycle();
+        stage_read(0);
+      end
+      idle(LATENCY + 2);
+      log_results = 1'b0;
+      check_log(0, $sformatf("integer code %0d", code), values);
+      if (code == ADDEND_CASCADE) begin
+        added = result_log[0];
+      end else begin
+        checks++;
+        for (int index = 0; index < added.size() && index < result_log[0].size(); index++)
+          if (result_log[0][index] !== added[index])
+            fail($sformatf("integer code 3: result %0d is %h, code 2 gave %h", index, result_log[0][index], added[index]));
+      end
+    end
   endtask
 
   // FP MULTIPLY-ACCUMULATE
@@ -1584,6 +1878,44 @@
       end
     end
     idle(LATENCY);
+    fp_accumulate_subtract();
+  endtask
+
+  // FP ACCUMULATE WITH CODE 3
+  // Operations on slice 0 run back to back with B = 1.0. A restart subtracts the casc_in word, or adds -0 for an
+  // invalid word. Accumulating operations take no fresh addend, and their words must not count.
+  task automatic fp_accumulate_subtract();
+    logic [31:0] a [9] = '{FP_ONE, FP_ONE, FP_TWO, FP_TWO, FP_ONE, 32'hc040_0000, FP_ONE, FP_ONE, 32'hc000_0000};
+    bit restart [9] = '{1, 1, 1, 0, 0, 0, 1, 0, 0};
+    bit valid [9] = '{1, 0, 1, 1, 1, 1, 1, 1, 0};
+    logic [31:0] word [9] = '{FP_THREE, FP_ONE, 32'hbf80_0000, 32'h40a0_0000, CANONICAL_NAN, FP_INFINITY, FP_ONE,
+                              FP_ONE, FP_ONE};
+    logic [31:0] after [9] = '{32'hc000_0000, FP_ONE, FP_THREE, 32'h0000_0000, FP_TWO, 32'h0000_0000,
+                               32'h0000_0000, FP_THREE, 32'hc000_0000};
+    logic [31:0] values [$];
+    int first;
+
+    push_write(0, 64, {FP_ONE, FP_ONE}, 8'hff);
+    drain_writes();
+    set_feed(0, 64, 0, 1);
+    start_feeder(0);
+    set_mode(0, mode_of(1'b1, 1'b1, ADDEND_SUBTRACT, 1'b0));
+    first = op_count[0] % 3;
+    start_log();
+    for (int k = 0; k < 9; k++) begin
+      next_cycle();
+      stage_op(0, a[k], restart[k], $urandom);
+      stage_cascade(valid[k], {$urandom, word[k]});
+      values.push_back(after[k]);
+    end
+    for (int k = 0; k < 3; k++) begin
+      next_cycle();
+      stage_read(0);
+      values.push_back(after[6 + (k - first + 3) % 3]);
+    end
+    idle(LATENCY + 2);
+    log_results = 1'b0;
+    check_log(0, "FP accumulate with code 3", values);
   endtask
 
   // CASCADE
@@ -1639,6 +1971,110 @@
     random_traffic(200, '1, 60, 15, 30);
     casc_in_junk = 1'b0;
     idle(LATENCY);
+
+    // code 3 chains, adding in integer mode and subtracting in FP
+    set_modes('1, mode_of(1'b0, 1'b0, ADDEND_SUBTRACT, 1'b0));
+    run_chains(160, chains, 1'b0, 1'b0);
+    set_modes('1, mode_of(1'b1, 1'b0, ADDEND_SUBTRACT, 1'b0));
+    run_chains(130, chains, 1'b0, 1'b1);
+    run_chains(100, chains, 1'b1, 1'b1);
+
+    // codes 2 and 3 mixed, slice 1 of odd tiles passing
+    for (int slice = 0; slice < SLICES; slice++)
+      set_mode(slice, mode_of(1'b1, 1'b0, slice % 3 == 1 ? ADDEND_CASCADE : ADDEND_SUBTRACT,
+                              tile_of(slice) % 2 == 1 && slice % SLICES_PER_TILE == 1));
+    run_chains(130, chains, 1'b0, 1'b1);
+    run_chains(100, chains, 1'b1, 1'b1);
+
+    // random modes with codes 2 and 3, junk on invalid words
+    casc_in_junk = 1'b1;
+    for (int slice = 0; slice < SLICES; slice++)
+      set_mode(slice, mode_of(1'($urandom), 1'($urandom), ADDEND_CASCADE + $urandom_range(1), $urandom_range(3) == 0));
+    random_traffic(200, '1, 60, 15, 30);
+    casc_in_junk = 1'b0;
+    idle(LATENCY);
+
+    cascade_subtract_pass();
+    mode_switches();
+  endtask
+
+  // PASS-THROUGH WITH CODE 3
+  // The feeders of tiles 0 and 7 are stopped, so B is 0 and each result equals its addend. Slices 0 and 15
+  // subtract their words but must pass them on as they arrived. Slice 14 adds -0 for the invalid word of slice 13.
+  task automatic cascade_subtract_pass();
+    logic [31:0] values [$];
+    stop_feeder(0);
+    stop_feeder(7);
+    set_mode(0, mode_of(1'b1, 1'b0, ADDEND_SUBTRACT, 1'b1));
+    set_mode(1, mode_of(1'b1, 1'b0, ADDEND_CASCADE, 1'b0));
+    set_mode(13, mode_of(1'b1, 1'b0, ADDEND_ZERO, 1'b0));
+    set_mode(14, mode_of(1'b1, 1'b0, ADDEND_SUBTRACT, 1'b0));
+    set_mode(15, mode_of(1'b1, 1'b0, ADDEND_SUBTRACT, 1'b1));
+    idle(LATENCY);
+    start_log();
+    for (int k = 0; k < 2; k++) begin
+      next_cycle();
+      stage_op(0, FP_ONE, 1'b1, $urandom);
+      stage_op(14, 32'hbf80_0000, 1'b1, $urandom);
+      stage_cascade(1'b1, k == 0 ? 64'h1234_5678_4040_0000 : 64'hffff_ffff_c0a0_0000);
+      idle(4);
+      next_cycle();
+      stage_op(1, FP_ONE, 1'b1, $urandom);
+      stage_op(15, FP_ONE, 1'b1, $urandom);
+    end
+    idle(LATENCY + 2);
+    log_results = 1'b0;
+    values = '{32'hc040_0000, 32'h40a0_0000};
+    check_log(0, "code 3 passing through", values);
+    values = '{FP_THREE, 32'hc0a0_0000};
+    check_log(1, "code 2 above a pass-through slice", values);
+    values = '{NEGATIVE_ZERO, NEGATIVE_ZERO};
+    check_log(14, "code 3 with an invalid word", values);
+    values = '{32'h0000_0000, 32'h0000_0000};
+    check_log(15, "code 3 passing through", values);
+    checks++;
+    if (casc_log.size() != 2 || casc_log[0] !== 64'h0000_0000_8000_0000 || casc_log[1] !== 64'h0000_0000_8000_0000)
+      fail($sformatf("casc_out gave %0d words (%p), expected two of 0000000080000000", casc_log.size(), casc_log));
+  endtask
+
+  // MODE WRITES BETWEEN BACK-TO-BACK OPERATIONS
+  // Slice 15 operates in every cycle while its MODE is switched between FP code 2 and FP code 3 with
+  // pass-through. Each operation must take the old or the new value whole, and the results must switch once.
+  task automatic mode_switches();
+    bit done;
+    logic [4:0] value;
+    for (int slice = 0; slice < SLICES - 1; slice++)
+      set_mode(slice, mode_of(1'b1, 1'b0, ADDEND_SUBTRACT, 1'b1));
+    set_mode(SLICES - 1, mode_of(1'b1, 1'b0, ADDEND_CASCADE, 1'b0));
+    start_feeder(7);
+    for (int round = 0; round < 4; round++) begin
+      value = mode_of(1'b1, 1'b0, round % 2 == 0 ? ADDEND_SUBTRACT : ADDEND_CASCADE, round % 2 == 0);
+      done = 1'b0;
+      switch_old_results = 0;
+      switch_new_results = 0;
+      fork
+        begin
+          // valid words all the way up the column first
+          idle(100);
+          switch_value = value;
+          switch_slice = SLICES - 1;
+          set_mode(SLICES - 1, value);
+          switch_slice = -1;
+          done = 1'b1;
+        end
+        while (!done) begin
+          next_cycle();
+          stage_op(SLICES - 1, random_fp(120, 134), 1'b1, $urandom);
+          stage_cascade(1'b1, {$urandom, random_fp(120, 134)});
+        end
+      join
+      idle(LATENCY + 2);
+      $display("MODE write %0d: %0d results of the old value, then %0d of the new", round, switch_old_results,
+               switch_new_results);
+      checks++;
+      if (switch_old_results == 0 || switch_new_results == 0)
+        fail($sformatf("MODE write %0d: the results did not switch within the write", round));
+    end
   endtask
 
   // FEEDER
@@ -1874,6 +2310,7 @@
   task automatic test_regport();
     logic [7:0] unmapped [10] = '{8'h01, 8'h0f, 8'h12, 8'h13, 8'h17, 8'h1f, 8'h82, 8'h8f, 8'h90, 8'hff};
     register_check(8'h00, ID_VALUE, '1, "ID");
+    register_check(REVISION_ADDRESS, REVISION_VALUE, '1, "REVISION");
 
     // reg_req held after reg_ack
     hold_after_ack = 90;
@@ -1887,14 +2324,18 @@
     for (int tile = 0; tile < TILES; tile++)
       set_feed(tile, $urandom_range(127), $urandom_range(127), $urandom_range(127));
 
-    // unmapped writes
+    // unmapped writes and writes to the read-only ID and REVISION (0x01 is mapped from release 1.4)
     foreach (unmapped[index])
       register_write(unmapped[index], $urandom);
     register_write(tile_address(4, OFFSET_STATUS), 32'hffff_ffff);
+    register_write(8'h00, 32'h0);
+    register_write(REVISION_ADDRESS, 32'h0);
+    register_write(REVISION_ADDRESS, 32'hffff_fffe);
 
     // register map
     for (int address = 0; address < 16; address++)
-      register_check(8'(address), address == 0 ? ID_VALUE : 32'h0, '1, "low address");
+      register_check(8'(address), address == 0 ? ID_VALUE : address == int'(REVISION_ADDRESS) ? REVISION_VALUE : 32'h0,
+                     '1, "low address");
     check_tile_registers(0, 15);
     check_tile_registers(7, 15);
     for (int tile = 1; tile < 7; tile++)
@@ -1968,6 +2409,7 @@
     join
     drain_writes();
     register_check(8'h00, ID_VALUE, '1, "ID");
+    register_check(REVISION_ADDRESS, REVISION_VALUE, '1, "REVISION after the main reset");
     for (int tile = 0; tile < 4; tile++)
       check_tile_registers(tile, OFFSET_STATUS);
     scan_words(5, 0, 32, 1'b0);
@@ -2235,6 +2677,8 @@
     join
     drain_writes();
     scan_words(5, 0, 24, 1'b0);
+    register_check(REVISION_ADDRESS, REVISION_VALUE, '1, "REVISION after fabric resets");
+    register_check(8'h00, ID_VALUE, '1, "ID after fabric resets");
   endtask
 
   // BOTH RESETS
@@ -2351,7 +2795,7 @@
     // exercised at walking phases.
     case (test_name)
       "workload":        begin fabric_scale = 1.000; fabric_phase = 0.37; end
-      "fp_arith":        begin fabric_scale = 1.000; fabric_phase = 0.91; watchdog_cycles = 120000; end
+      "fp_arith":        begin fabric_scale = 1.000; fabric_phase = 0.91; watchdog_cycles = 160000; end
       "int_mac":         begin fabric_scale = 1.004; fabric_phase = 0.13; end
       "fp_mac":          begin fabric_scale = 0.996; fabric_phase = 1.47; end
       "cascade":         begin fabric_scale = 1.000; fabric_phase = 1.83; end
@@ -2378,6 +2822,8 @@
       for (int index = 0; index < RING; index++)
         expected[slice][index] = '{valid: 1'b0, known: 1'b1, data: '0, casc_valid: 1'b0, casc_known: 1'b1, casc_data: '0};
     end
+    for (int index = 0; index < RING; index++)
+      switch_slot_slice[index] = -1;
     for (int tile = 0; tile < TILES; tile++) begin
       feed_running[tile] = 1'b0;
       overflow[tile] = 1'b0;
