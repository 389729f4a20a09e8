diff --git a/tb/dpb_bench.sv b/tb/dpb_bench.sv
index e641db6..5506ff0 100644
--- a/tb/dpb_bench.sv
+++ b/tb/dpb_bench.sv
@@ -50,6 +50,8 @@ package dpb_bench_pkg;
 
     // bench state
     bit       judging;
+    // set in test mode, whose loads, voltages and steps the model is not told of
+    bit       unmodelled;
     bit       link_hold;
     bit       apb_claim;
     bit       bank;
@@ -64,6 +66,7 @@ package dpb_bench_pkg;
       this.out = out;
       this.model = model;
       judging = 0;
+      unmodelled = 0;
       link_hold = 0;
       apb_claim = 0;
       bank = 0;
@@ -383,6 +386,50 @@ package dpb_bench_pkg;
       model.fail("core-ready never rose");
     endtask
 
+    // Leave test mode in the order of the interface (SRAMs in test mode):
+    // shifting stopped, both resets asserted, scan_mode lowered while both are
+    // low, then each reset released after its minimum length. The model sees
+    // the resets, and from their fall on it judges the ports again.
+    task leave_test_mode();
+      real asserted_ns, scan_low_ns;
+      real core_ns = CORE_RESET_MIN_NS + $urandom_range(100);
+      real apb_ns = APB_RESET_MIN_NS + $urandom_range(100);
+
+      // stop shifting
+      io.scan_en = 0;
+      wait_cycles(4);
+
+      // assert both resets in test mode
+      #(period_ns * $urandom_range(33, 20) / 100.0);
+      assert_resets(1, 1);
+      asserted_ns = $realtime;
+      unmodelled = 0;
+
+      // lower scan_mode between clk edges
+      wait_cycles(2);
+      #(period_ns * $urandom_range(33, 20) / 100.0);
+      io.scan_mode = 0;
+      scan_low_ns = $realtime;
+      $display("dpb_tb: resets asserted at %0.3f ns, scan_mode low at %0.3f ns", asserted_ns, scan_low_ns);
+
+      // release each reset after its minimum length and after scan_mode fell
+      if (asserted_ns + core_ns < scan_low_ns + RESET_EDGE_NS)
+        core_ns = scan_low_ns + RESET_EDGE_NS - asserted_ns;
+      if (asserted_ns + apb_ns < scan_low_ns + RESET_EDGE_NS)
+        apb_ns = scan_low_ns + RESET_EDGE_NS - asserted_ns;
+      fork
+        begin
+          #(asserted_ns + core_ns - $realtime);
+          release_resets(1, 0);
+        end
+        begin
+          #(asserted_ns + apb_ns - $realtime);
+          release_resets(0, 1);
+        end
+      join
+      wait_ready();
+    endtask
+
     // Both resets from power-up, then the bank bit once ready.
     task start_bench(bit set_bank = 1);
       real judge_ns;
diff --git a/tb/dpb_tb.sv b/tb/dpb_tb.sv
index 9b1808f..f62c2a3 100644
--- a/tb/dpb_tb.sv
+++ b/tb/dpb_tb.sv
@@ -107,12 +107,12 @@ module dpb_tb;
   always @(posedge io.clk) begin
     cycle = cycle + 1;
     model.cycle = cycle;
-    if (bench.judging)
+    if (bench.judging && !bench.unmodelled)
       check_outputs();
     model.expire();
-    if (io.link_in_valid === 1'b1)
+    if (io.link_in_valid === 1'b1 && !bench.unmodelled)
       model.link_input(io.link_in_tag, io.link_in_data);
-    if (io.step_strobe === 1'b1 && !strobe_last && io.rst_n === 1'b1)
+    if (io.step_strobe === 1'b1 && !strobe_last && io.rst_n === 1'b1 && !bench.unmodelled)
       sample_strobe();
     strobe_last = (io.step_strobe === 1'b1);
     if (cycle > bench.watchdog_cycles) begin
diff --git a/tb/dpb_tests.sv b/tb/dpb_tests.sv
index b330384..64ec095 100644
--- a/tb/dpb_tests.sv
+++ b/tb/dpb_tests.sv
@@ -23,6 +23,15 @@ package dpb_tests_pkg;
     '{5'h1F, 5'h1F, 5'h1F, 5'h1F, 5'h1F, 5'h11, 5'h1F, 5'h1F}
   };
 
+  // Slots and types of the test-mode trial of the loader run. The first step
+  // after test mode reads buffer B, the second buffer A.
+  localparam int HOLD_SLOT_B = 4;
+  localparam int HOLD_TYPE_B = 5;
+  localparam bit [3:0] HOLD_MASK_B = 4'hF;
+  localparam int HOLD_SLOT_A = 3;
+  localparam int HOLD_TYPE_A = 4;
+  localparam bit [3:0] HOLD_MASK_A = 4'h1;
+
   localparam int CORE_TRIAL_CYCLES = 14;
   localparam int APB_TRIAL_CYCLES = 28;
 
@@ -343,6 +352,107 @@ package dpb_tests_pkg;
       run_step();
       check_counters();
       expect_no_unknown_currents();
+
+      test_mode_hold();
+    endtask
+
+    // ------------------------------------------------------------------ test mode
+
+    // A write in test mode, kept from the model because the SRAMs take no word
+    // then. It must still complete without an error.
+    task test_mode_write(bit [11:0] addr, bit [31:0] data);
+      response_t response;
+      apb_transfer(1, addr, data, 0, response);
+      if (response.aborted || response.error)
+        model.fail($sformatf("write %03x in test mode: slverr %0d, aborted %0d", addr, response.error,
+                             response.aborted));
+    endtask
+
+    // Load coefficient rows of type t again, every bit inverted.
+    task overwrite_rows(int t, int rows);
+      test_mode_write(A_COEF_ADDR, {20'b0, t[2:0], 4'd0, 5'd0});
+      for (int i = 0; i < rows; i++)
+        for (int n = 0; n < OPERANDS; n++)
+          test_mode_write(A_COEF_DATA, ~model.coef[t][i][n]);
+    endtask
+
+    // Load the states of slot s again in every lane, every bit inverted.
+    task overwrite_states(int s, bit [3:0] mask);
+      bit [WORD_W-1:0] word;
+      for (int lane = 0; lane < LANES; lane++)
+        for (int h = 0; h < HARMONICS; h++)
+          if (mask[h]) begin
+            test_mode_write(A_STATE_ADDR, {20'b0, lane[3:0], s[2:0], 5'(4 * h)});
+            for (int j = 4 * h; j < 4 * h + 4; j++) begin
+              word = model.mem[lane][0][SLOT_WORDS * s + j];
+              test_mode_write(A_STATE_RE, {10'b0, ~word[21:0]});
+              test_mode_write(A_STATE_IM, {10'b0, ~word[44:23]});
+            end
+          end
+    endtask
+
+    // Load two slots, run loads, voltages and a step in test mode, leave it,
+    // and show by two steps that both buffers and the coefficients kept the
+    // words loaded before. Only the slot table, CTRL and the voltages, which
+    // the resets clear, are set again.
+    task test_mode_hold();
+      bit [SLOTS-1:0] slots = SLOTS'(1 << HOLD_SLOT_B) | SLOTS'(1 << HOLD_SLOT_A);
+      int steps_before;
+
+      $display("dpb_tb: coefficients and states before test mode");
+      stop_bank();
+      load_rows(HOLD_TYPE_B, 0, STATES, 9, 12);
+      load_rows(HOLD_TYPE_A, 0, 4, 9, 12);
+      load_states(HOLD_SLOT_B, HOLD_MASK_B, 20);
+      load_states(HOLD_SLOT_A, HOLD_MASK_A, 20);
+
+      // enter test mode with no step, load or voltage in flight, between clk edges
+      wait_voltages();
+      wait_cycles($urandom_range(20, 4));
+      #(period_ns * $urandom_range(33, 20) / 100.0);
+      $display("dpb_tb: test mode entered at cycle %0d, scan_en low", cycle());
+      unmodelled = 1;
+      io.scan_en = 0;
+      io.scan_mode = 1;
+
+      $display("dpb_tb: other coefficients and states loaded in test mode");
+      overwrite_rows(HOLD_TYPE_B, STATES);
+      overwrite_rows(HOLD_TYPE_A, 4);
+      overwrite_states(HOLD_SLOT_B, HOLD_MASK_B);
+      overwrite_states(HOLD_SLOT_A, HOLD_MASK_A);
+
+      $display("dpb_tb: voltages and a step in test mode");
+      send_slots(slots, 22);
+      test_mode_write(A_SLOT + 4 * HOLD_SLOT_B, {24'b0, HOLD_MASK_B, 3'(HOLD_TYPE_B), 1'b1});
+      test_mode_write(A_SLOT + 4 * HOLD_SLOT_A, {24'b0, HOLD_MASK_A, 3'(HOLD_TYPE_A), 1'b1});
+      test_mode_write(A_CTRL, {30'b0, bank, 1'b1});
+      wait_voltages();
+      strobe_now();
+      send_slots(slots, 22);
+      wait_voltages();
+      wait_cycles($urandom_range(300, 20));
+
+      $display("dpb_tb: leaving test mode at cycle %0d", cycle());
+      leave_test_mode();
+      check_all_registers();
+
+      $display("dpb_tb: slot table, CTRL and voltages set again, two steps on the kept words");
+      steps_before = model.step_serial;
+      set_ctrl(0);
+      set_slot(HOLD_SLOT_B, 1, HOLD_TYPE_B, HOLD_MASK_B);
+      set_ctrl(1);
+      send_slots(SLOTS'(1 << HOLD_SLOT_B), 21);
+      wait_voltages();
+      strobe_now();
+      send_slots(slots, 21);
+      set_slot(HOLD_SLOT_A, 1, HOLD_TYPE_A, HOLD_MASK_A);
+      wait_step_end();
+      wait_voltages();
+      run_step();
+      check_counters();
+      if (model.step_serial != steps_before + 2)
+        model.fail($sformatf("%0d steps after test mode, expected 2", model.step_serial - steps_before));
+      expect_no_unknown_currents();
     endtask
 
     // ------------------------------------------------------------------ parity
