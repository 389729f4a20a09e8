diff --git a/tb/dpb_bench.sv b/tb/dpb_bench.sv
index e641db6..a69d41a 100644
--- a/tb/dpb_bench.sv
+++ b/tb/dpb_bench.sv
@@ -13,6 +13,7 @@ package dpb_bench_pkg;
   localparam real RESET_MIN_NS = CORE_RESET_MIN_NS;
   localparam real RESET_EDGE_NS = 1.0;
   localparam real SCAN_MODE_LOW_NS = 2.0;
+  localparam real SHIFT_PERIOD_NS = 40.0;
   localparam int READY_APB_CYCLES = 6;
   localparam int APB_TIMEOUT = 64;
   localparam int BIST_CYCLES = 10_296;
@@ -50,6 +51,10 @@ package dpb_bench_pkg;
 
     // bench state
     bit       judging;
+    // set in test mode, whose loads, voltages and steps the model is not told of
+    bit       unmodelled;
+    // set while the bench drives clk and apb_clk with one waveform for scan shift
+    bit       tester_clocks;
     bit       link_hold;
     bit       apb_claim;
     bit       bank;
@@ -64,6 +69,8 @@ package dpb_bench_pkg;
       this.out = out;
       this.model = model;
       judging = 0;
+      unmodelled = 0;
+      tester_clocks = 0;
       link_hold = 0;
       apb_claim = 0;
       bank = 0;
@@ -383,6 +390,75 @@ package dpb_bench_pkg;
       model.fail("core-ready never rose");
     endtask
 
+    // Shift random bits into the eight chains, with clk and apb_clk driven by
+    // one waveform as in scan test. The shift ends with both clocks low and
+    // scan_en still 1, which the exit from test mode then lowers.
+    task shift_chains(int cycles);
+      // stop the free clocks
+      tester_clocks = 1;
+      #(2 * APB_PERIOD_NS);
+
+      // shift at the tester's rate
+      io.scan_en = 1;
+      for (int c = 0; c < cycles; c++) begin
+        io.scan_in = CHAINS'($urandom);
+        #(SHIFT_PERIOD_NS / 2.0);
+        io.clk = 1;
+        io.apb_clk = 1;
+        #(SHIFT_PERIOD_NS / 2.0);
+        io.clk = 0;
+        io.apb_clk = 0;
+      end
+    endtask
+
+    // Leave test mode in the order of the interface (SRAMs in test mode):
+    // shifting stopped, both resets asserted, scan_mode lowered while both are
+    // low, then each reset released after its minimum length. The model sees
+    // the resets, and from their fall on it judges the ports again.
+    task leave_test_mode();
+      real asserted_ns, scan_low_ns;
+      real core_ns = CORE_RESET_MIN_NS + $urandom_range(100);
+      real apb_ns = APB_RESET_MIN_NS + $urandom_range(100);
+
+      // stop shifting, then let the clocks run free again
+      io.scan_en = 0;
+      if (tester_clocks) begin
+        #(SHIFT_PERIOD_NS / 2.0);
+        tester_clocks = 0;
+      end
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
index 9b1808f..19c242c 100644
--- a/tb/dpb_tb.sv
+++ b/tb/dpb_tb.sv
@@ -81,11 +81,29 @@ module dpb_tb;
     apb_phase_ns = $urandom_range(19_999, 1) / 1000.0;
     $display("dpb_tb: test %s, seed %0d, clk %0.3f ns, apb_clk %0.1f ns from %0.3f ns",
              bench.test, bench.seed, bench.period_ns, APB_PERIOD_NS, apb_phase_ns);
+    // Each free clock stops low while the bench drives both for scan shift,
+    // and rises again half a period to a period after the bench hands it back.
     fork
-      forever #(bench.period_ns / 2.0) io.clk = ~io.clk;
       begin
+        bit stopped = 0;
+        forever begin
+          #(bench.period_ns / 2.0);
+          if (!stopped && (io.clk || !bench.tester_clocks))
+            io.clk = ~io.clk;
+          else
+            stopped = bench.tester_clocks;
+        end
+      end
+      begin
+        bit stopped = 0;
         #(apb_phase_ns);
-        forever #(APB_PERIOD_NS / 2.0) io.apb_clk = ~io.apb_clk;
+        forever begin
+          #(APB_PERIOD_NS / 2.0);
+          if (!stopped && (io.apb_clk || !bench.tester_clocks))
+            io.apb_clk = ~io.apb_clk;
+          else
+            stopped = bench.tester_clocks;
+        end
       end
     join_none
     bench.run();
@@ -107,12 +125,12 @@ module dpb_tb;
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
index b330384..6820bbf 100644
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
 
@@ -343,6 +352,149 @@ package dpb_tests_pkg;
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
+    // Read STATUS in test mode, where the model does not follow the bank.
+    task test_mode_status(output bit [31:0] status);
+      response_t response;
+      apb_transfer(0, A_STATUS, 0, 0, response);
+      if (response.aborted || response.error)
+        model.fail($sformatf("STATUS read in test mode: slverr %0d, aborted %0d", response.error,
+                             response.aborted));
+      status = response.rdata;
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
+    // Load two slots, then run loads, voltages, a step, BIST and a scan shift
+    // in test mode, leave it, and show by two steps that both buffers and the
+    // coefficients kept the words loaded before. Only the slot table, CTRL and
+    // the voltages, which the resets clear, are set again.
+    task test_mode_hold();
+      bit [SLOTS-1:0] slots = SLOTS'(1 << HOLD_SLOT_B) | SLOTS'(1 << HOLD_SLOT_A);
+      int steps_before;
+      int shift_cycles;
+      bit [31:0] status;
+
+      $display("dpb_tb: coefficients and states before test mode");
+      stop_bank();
+      load_rows(HOLD_TYPE_B, 0, STATES, 9, 12);
+      load_rows(HOLD_TYPE_A, 0, 4, 9, 12);
+      load_states(HOLD_SLOT_B, HOLD_MASK_B, 20);
+      load_states(HOLD_SLOT_A, HOLD_MASK_A, 20);
+
+      // enter test mode with the link quiet for 64 cycles, between clk edges
+      wait_voltages();
+      wait_cycles($urandom_range(80, 64));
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
+
+      // stop the bank once the step ends
+      $display("dpb_tb: bank stopped and BIST started in test mode");
+      test_mode_write(A_CTRL, {30'b0, bank, 1'b0});
+      for (int polls = 0; polls < 200; polls++) begin
+        test_mode_status(status);
+        if (!status[0])
+          break;
+      end
+      if (status[0])
+        model.fail("step in test mode did not end");
+
+      // start BIST
+      test_mode_write(A_BIST_CTRL, 1);
+      test_mode_status(status);
+      if (!status[1])
+        model.fail("BIST did not start in test mode");
+
+      // March elements 0 and 1 write every word of every SRAM within 3,100
+      // cycles, unless the hold stops them. BIST still runs when the exit's
+      // resets fall, which in test mode cost no word.
+      wait_cycles($urandom_range(4_000, 3_200));
+      test_mode_status(status);
+      if (!status[1])
+        model.fail("BIST ended before the shift in test mode");
+
+      // Shift for longer than the longest chain (1,045 flip-flops), so that
+      // every flip-flop of a netlist takes a random bit.
+      shift_cycles = $urandom_range(1_300, 1_100);
+      $display("dpb_tb: %0d shift cycles from cycle %0d", shift_cycles, cycle());
+      shift_chains(shift_cycles);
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
