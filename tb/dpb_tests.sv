// Converter bank test sequences

`timescale 1ns/1ps

package dpb_tests_pkg;

  import dpb_pkg::*;
  import dpb_model_pkg::*;
  import dpb_bench_pkg::*;
  import dpb_sram_plan_pkg::*;

  typedef enum int {REQUEST_LOAD, REQUEST_BIST, REQUEST_CLEAR, REQUEST_READ} request_e;

  // Slot tables of the masks run's last steps, {EN, MASK} per slot. Slots 1, 3, 6
  // and 7 are inactive in part for one step, slots 2 and 4 for two, and slot 5
  // copies the rows of harmonic 2 with their parity error and keeps them off.
  localparam int MASK_TABLES = 5;
  localparam bit [4:0] MASK_TABLE [MASK_TABLES][SLOTS] = '{
    '{5'h1F, 5'h1F, 5'h1F, 5'h1F, 5'h1F, 5'h14, 5'h1F, 5'h1F},
    '{5'h1F, 5'h1B, 5'h1D, 5'h0F, 5'h0F, 5'h11, 5'h11, 5'h1F},
    '{5'h1F, 5'h1F, 5'h1D, 5'h1F, 5'h0F, 5'h11, 5'h1F, 5'h11},
    '{5'h1F, 5'h1F, 5'h1F, 5'h1F, 5'h1F, 5'h11, 5'h1F, 5'h1F},
    '{5'h1F, 5'h1F, 5'h1F, 5'h1F, 5'h1F, 5'h11, 5'h1F, 5'h1F}
  };

  // Slots and types of the test-mode trial of the loader run. The two steps
  // before test mode leave A current in the step record, so the first step
  // after test mode reads buffer B, the second buffer A.
  localparam int HOLD_SLOT_B = 4;
  localparam int HOLD_TYPE_B = 5;
  localparam bit [3:0] HOLD_MASK_B = 4'hF;
  localparam int HOLD_SLOT_A = 3;
  localparam int HOLD_TYPE_A = 4;
  localparam bit [3:0] HOLD_MASK_A = 4'h1;

  // Release of the resets after scan_mode falls in the step record trials
  localparam real RECORD_CORE_RELEASE_NS = 100.0;
  localparam real RECORD_APB_RELEASE_NS = 50.0;

  localparam int CORE_TRIAL_CYCLES = 14;
  localparam int APB_TRIAL_CYCLES = 28;

  // APB reset sweep: a request cut by apb_rst_n with SWEEP_SURE_EDGES or more rising
  // clk edges between its setup edge and the fall is carried out exactly once
  localparam int SWEEP_SURE_EDGES = 4;
  localparam int SWEEP_READY_EDGE = 6;
  localparam int SWEEP_POLL_LIMIT = 16;
  localparam int SWEEP_OFFSETS = 13;
  localparam int SWEEP_LOAD_PHASES = 8;
  localparam int SWEEP_SLOT_PHASES = 3;
  localparam int SWEEP_EARLY_LOADS = 8;
  localparam int SWEEP_EARLY_SLOTS = 4;
  localparam real SWEEP_EARLY_SPAN_NS = 29.0;
  localparam int SWEEP_EDGES = 10;
  localparam int SWEEP_ROWS = 20;

  // BIST makes its first SRAM access 43 cycles after the core takes START and
  // its last access to a lane buffer 9,769 cycles after. The core takes START
  // about 13 cycles before the write is answered, so a reset 64 to 9,700
  // cycles after the answer lands in the accesses of every SRAM.
  localparam int BIST_CUT_FIRST = 64;
  localparam int BIST_CUT_LAST = 9_700;

  class dpb_tests extends dpb_bench;

    function new(virtual dpb_tb_in_if io, virtual dpb_tb_out_if out, dpb_model model);
      super.new(io, out, model);
    endfunction

    task run();
      case (test)
        "workload": test_workload();
        "registers": test_registers();
        "loader": test_loader();
        "parity": test_parity();
        "missing": test_missing();
        "overrun": test_overrun();
        "link": test_link();
        "masks": test_masks();
        "bist": test_bist();
        "resets": test_resets();
        "timing": test_timing();
        "reset_sweep": test_reset_sweep();
        default: model.fail($sformatf("unknown test %s", test));
      endcase
    endtask

    // ------------------------------------------------------------------ workload

    // A type with a diagonal of about one half, so states decay from any start.
    task load_diagonal_type(int t);
      bit [31:0] value;
      write_reg(A_COEF_ADDR, {20'b0, t[2:0], 4'd0, 5'd0});
      for (int i = 0; i < STATES; i++)
        for (int n = 0; n < OPERANDS; n++) begin
          if (n == i)
            value = {random_coef_half(9), 16'h2000 + random_coef_half(9)};
          else
            value = random_coef(n < STATES ? 8 : 12);
          write_reg(A_COEF_DATA, value);
        end
    endtask

    task test_workload();
      int full_steps = 3;
      int fund_steps = 3;
      int steps = full_steps + fund_steps;
      longint first_edge;
      longint edge_cycle;
      real full_start, full_end, fund_start, fund_end, idle_start, idle_end;
      watchdog_cycles = 80_000;
      start_bench();

      $display("dpb_tb: BIST clears the SRAMs");
      run_bist();

      $display("dpb_tb: loading two converter types and initial states");
      load_rows(0, 0, STATES, 9, 12);
      load_diagonal_type(1);
      for (int lane = 0; lane < LANES; lane++) begin
        write_reg(A_STATE_ADDR, {20'b0, lane[3:0], 3'(lane), 5'd0});
        for (int j = 0; j < 4; j++)
          load_word(random_half(20), random_half(20));
      end
      for (int s = 0; s < SLOTS; s++)
        set_slot(s, 1, s % 2, 4'hF);
      set_ctrl(1);
      send_slots('1, 19);
      wait_voltages();

      // full-load steps, then fundamental-only steps with late voltages
      first_edge = cycle() + 20;
      for (int step = 0; step < steps; step++) begin
        edge_cycle = first_edge + step * STEP_LIMIT;
        strobe_at(edge_cycle);
        if (step < full_steps)
          $display("dpb_tb: full-load step %0d", step + 1);
        else
          $display("dpb_tb: fundamental-only step %0d", step + 1);
        if (step == full_steps - 1)
          for (int s = 0; s < SLOTS; s++)
            set_slot(s, 1, s % 2, 4'h1);
        if (step < full_steps)
          wait_cycles($urandom_range(300, 50));
        else
          wait_until(edge_cycle + 1_900 + $urandom_range(250));
        send_slots('1, 19);
      end
      wait_voltages();
      wait_until(edge_cycle + STEP_LIMIT);
      idle_start = $realtime;
      $display("dpb_tb: idle");
      wait_cycles(STEP_LIMIT / 2);
      idle_end = $realtime;

      full_start = start_ns[1];
      full_end = start_ns[full_steps];
      fund_start = start_ns[full_steps + 1];
      fund_end = start_ns[steps - 1] + STEP_LIMIT * period_ns;
      check_counters();
      check_reg(A_STATUS);
      if (model.full_steps != full_steps)
        model.fail($sformatf("%0d full-load steps seen, expected %0d", model.full_steps, full_steps));
      expect_no_unknown_currents();
      $display("FIGURE step_cycles %0d", model.step_cycles_max);
      $display("FIGURE full_start_ns %0.0f", full_start);
      $display("FIGURE full_end_ns %0.0f", full_end);
      $display("FIGURE fund_start_ns %0.0f", fund_start);
      $display("FIGURE fund_end_ns %0.0f", fund_end);
      $display("FIGURE idle_start_ns %0.0f", idle_start);
      $display("FIGURE idle_end_ns %0.0f", idle_end);
    endtask

    // ------------------------------------------------------------------ registers

    task test_registers();
      bit [31:0] data;
      bit [11:0] unmapped [$];
      bit [11:0] address;
      start_bench(0);

      $display("dpb_tb: reset values");
      for (bit [11:0] offset = 0; offset <= A_PARITY_INJECT; offset += 4)
        if (model.mapped(offset) && !model.write_only(offset))
          check_reg(offset);
      read_reg(A_ID, data);
      if (data != ID_VALUE)
        model.fail($sformatf("ID reads %08x", data));

      $display("dpb_tb: read-write registers with reserved bits set");
      repeat (3) begin
        write_reg(A_CTRL, $urandom);
        check_reg(A_CTRL);
        for (int s = 0; s < SLOTS; s++) begin
          write_reg(A_SLOT + 4 * s, $urandom);
          check_reg(A_SLOT + 4 * s);
        end
        data = $urandom;
        data[4:0] = $urandom_range(OPERANDS - 1);
        write_reg(A_COEF_ADDR, data);
        check_reg(A_COEF_ADDR);
        data = $urandom;
        data[4:0] = $urandom_range(OPERANDS - 1);
        write_reg(A_STATE_ADDR, data);
        check_reg(A_STATE_ADDR);
        write_reg(A_STATE_RE, $urandom);
        check_reg(A_STATE_RE);
        write_reg(A_PARITY_INJECT, $urandom);
        check_reg(A_PARITY_INJECT);
      end
      write_reg(A_PARITY_INJECT, 0);
      bank = model.bank;

      $display("dpb_tb: address bits 1 and 0 are ignored");
      write_reg(A_CTRL | 12'h3, {30'b0, bank, 1'b0});
      check_reg(A_CTRL | 12'h1);
      write_reg(A_SLOT + 12'h6, $urandom);
      check_reg(A_SLOT + 12'h4);
      check_reg(A_ID | 12'h2);

      $display("dpb_tb: unmapped addresses fail and read 0");
      unmapped = '{12'h02C, 12'h030, 12'h03C, 12'h060, 12'h07C, 12'h098, 12'h09C, 12'h0FC,
                   12'h100, 12'h7FC, 12'h800, 12'hFFC};
      repeat (6) begin
        address = {$urandom_range(12'hFFF, 12'h098) >> 2, 2'b00};
        unmapped.push_back(address);
      end
      foreach (unmapped[index]) begin
        expect_access(0, unmapped[index] | 12'($urandom_range(3)), 0, 1);
        expect_access(1, unmapped[index], $urandom, 1);
      end
      for (bit [11:0] offset = 0; offset <= A_PARITY_INJECT; offset += 4)
        if (model.mapped(offset) && !model.write_only(offset))
          check_reg(offset);

      $display("dpb_tb: write-only registers read, read-only registers written");
      check_reg(A_BIST_CTRL);
      check_reg(A_COUNT_CLEAR);
      check_reg(A_COEF_DATA);
      check_reg(A_STATE_IM);
      write_reg(A_ID, $urandom);
      write_reg(A_STATUS, $urandom);
      write_reg(A_BIST_RESULT, $urandom);
      for (int c = 0; c < COUNTERS; c++)
        write_reg(A_STEP_COUNT + 4 * c, $urandom);
      check_reg(A_ID);
      check_reg(A_STATUS);
      check_reg(A_BIST_RESULT);
      check_counters();

      $display("dpb_tb: loads and BIST need a stopped bank");
      set_ctrl(1);
      expect_access(1, A_COEF_DATA, $urandom, 1);
      expect_access(1, A_STATE_IM, $urandom, 1);
      expect_access(1, A_BIST_CTRL, 32'h1, 1);
      expect_access(1, A_BIST_CTRL, 32'h0, 0);
      expect_access(1, A_STATE_RE, $urandom, 0);
      expect_access(1, A_COEF_ADDR, {20'b0, 3'd2, 4'd1, 5'd3}, 0);
      expect_access(1, A_STATE_ADDR, {20'b0, 4'd3, 3'd1, 5'd3}, 0);
      check_reg(A_COEF_ADDR);
      check_reg(A_STATE_ADDR);
      check_reg(A_STATUS);

      // a step of unloaded memory keeps the bank busy with ENABLE low
      for (int s = 0; s < SLOTS; s++)
        set_slot(s, s == 0, 0, 4'hF);
      strobe_now();
      set_ctrl(0);
      expect_access(1, A_COEF_DATA, $urandom, 1);
      expect_access(1, A_STATE_IM, $urandom, 1);
      check_reg(A_STATUS);
      wait_step_end();
      expect_access(1, A_COEF_DATA, $urandom, 0);
      expect_access(1, A_STATE_RE, $urandom, 0);
      expect_access(1, A_STATE_IM, $urandom, 0);
      check_reg(A_COEF_ADDR);
      check_reg(A_STATE_ADDR);

      $display("dpb_tb: counters and their clear");
      for (int v = 0; v < 5; v++)
        send_voltage(!bank, v, 1, v % 4, random_phasor(22));
      for (int v = 0; v < 3; v++)
        send_voltage(bank, 8 + 3 * v, 2, 1, random_phasor(22));
      wait_voltages();
      strobe_now();
      wait_cycles(4);
      check_counters();
      check_reg(A_STATUS);
      write_reg(A_COUNT_CLEAR, 32'hFFFF_FFFE);
      check_counters();
      write_reg(A_COUNT_CLEAR, 32'h1);
      check_counters();
      for (int c = 0; c < COUNTERS; c++) begin
        read_reg(A_STEP_COUNT + 4 * c, data);
        if (data != 0)
          model.fail($sformatf("counter %0d reads %0d after the clear", c, data));
      end
    endtask

    // ------------------------------------------------------------------ loader

    task test_loader();
      bit [21:0] tie [LANES];
      start_bench();
      tie = '{22'd1, -22'sd1, 22'd3, -22'sd3, 22'h1FFFFF, 22'h200000, 22'd5, -22'sd7};

      $display("dpb_tb: coefficient address runs across rows and types");
      send_slots(8'b0100_0100, 22, 24);
      send_slots(8'b0100_0100, 22, 24);
      load_rows(2, 0, 4, 12, 12);
      check_reg(A_COEF_ADDR);
      write_reg(A_COEF_ADDR, {20'b0, 3'd2, 4'd15, 5'd16});
      for (int n = 16; n < OPERANDS; n++)
        write_reg(A_COEF_DATA, random_coef(12));
      check_reg(A_COEF_ADDR);
      // row 0 of type 3 halves state 0, which rounds the ties half up
      write_reg(A_COEF_DATA, {16'h0000, 16'h2000});
      for (int n = 1; n < OPERANDS; n++)
        write_reg(A_COEF_DATA, 0);
      for (int i = 1; i < 4; i++)
        for (int n = 0; n < OPERANDS; n++)
          write_reg(A_COEF_DATA, random_coef(n < STATES ? 12 : 13));
      check_reg(A_COEF_ADDR);

      $display("dpb_tb: state address runs across slots");
      for (int lane = 0; lane < LANES; lane++) begin
        write_reg(A_STATE_ADDR, {20'b0, lane[3:0], 3'd5, 5'd16});
        for (int n = 16; n < OPERANDS; n++)
          load_word(random_half(22), random_half(22));
        load_word(tie[lane], tie[(lane + 3) % LANES]);
        for (int n = 1; n < 4; n++)
          load_word(random_half(21), random_half(21));
        check_reg(A_STATE_ADDR);
        if (lane == 3)
          send_slots(8'b0100_0100, 22, 0);
      end

      $display("dpb_tb: states and inputs of slot 1");
      for (int lane = 0; lane < LANES; lane++) begin
        write_reg(A_STATE_ADDR, {20'b0, lane[3:0], 3'd1, 5'd0});
        for (int n = 0; n < 4; n++)
          load_word(random_half(21), random_half(21));
        write_reg(A_STATE_ADDR, {20'b0, lane[3:0], 3'd1, 5'd16});
        for (int k = 0; k < INPUTS; k++) begin
          write_reg(A_STATE_IM, {10'b0, random_half(22)});
        end
        check_reg(A_STATE_ADDR);
      end

      $display("dpb_tb: lanes 8 and up store nothing");
      for (int lane = 8; lane < 16; lane += 7) begin
        write_reg(A_STATE_ADDR, {20'b0, lane[3:0], 3'd1, 5'd0});
        for (int n = 0; n < 4; n++)
          load_word(random_half(22), random_half(22));
        write_reg(A_STATE_ADDR, {20'b0, lane[3:0], 3'd6, 5'd0});
        load_word(random_half(22), random_half(22));
        check_reg(A_STATE_ADDR);
      end
      write_reg(A_STATE_ADDR, {20'b0, 4'd9, 3'd1, 5'd16});
      write_reg(A_STATE_IM, $urandom);
      check_reg(A_STATE_ADDR);

      $display("dpb_tb: two steps on the loaded words");
      wait_voltages();
      set_slot(1, 1, 2, 4'h1);
      set_slot(6, 1, 3, 4'h1);
      set_ctrl(1);
      strobe_now();
      send_slots(8'b0100_0010, 22);
      wait_step_end();
      wait_voltages();
      run_step();
      check_counters();
      expect_no_unknown_currents();

      test_mode_hold();
    endtask

    // ------------------------------------------------------------------ test mode

    // A write in test mode, kept from the model because the SRAMs take no word
    // then. It must still complete without an error.
    task test_mode_write(bit [11:0] addr, bit [31:0] data);
      response_t response;
      apb_transfer(1, addr, data, 0, response);
      if (response.aborted || response.error)
        model.fail($sformatf("write %03x in test mode: slverr %0d, aborted %0d", addr, response.error,
                             response.aborted));
    endtask

    // Read STATUS in test mode, where the model does not follow the bank.
    task test_mode_status(output bit [31:0] status);
      response_t response;
      apb_transfer(0, A_STATUS, 0, 0, response);
      if (response.aborted || response.error)
        model.fail($sformatf("STATUS read in test mode: slverr %0d, aborted %0d", response.error,
                             response.aborted));
      status = response.rdata;
    endtask

    // Load coefficient rows of type t again, every bit inverted.
    task overwrite_rows(int t, int rows);
      test_mode_write(A_COEF_ADDR, {20'b0, t[2:0], 4'd0, 5'd0});
      for (int i = 0; i < rows; i++)
        for (int n = 0; n < OPERANDS; n++)
          test_mode_write(A_COEF_DATA, ~model.coef[t][i][n]);
    endtask

    // Load the states of slot s again in every lane, every bit inverted.
    task overwrite_states(int s, bit [3:0] mask);
      bit [WORD_W-1:0] word;
      for (int lane = 0; lane < LANES; lane++)
        for (int h = 0; h < HARMONICS; h++)
          if (mask[h]) begin
            test_mode_write(A_STATE_ADDR, {20'b0, lane[3:0], s[2:0], 5'(4 * h)});
            for (int j = 4 * h; j < 4 * h + 4; j++) begin
              word = model.mem[lane][0][SLOT_WORDS * s + j];
              test_mode_write(A_STATE_RE, {10'b0, ~word[21:0]});
              test_mode_write(A_STATE_IM, {10'b0, ~word[44:23]});
            end
          end
    endtask

    // Load two slots, then run loads, voltages, a step, BIST and a scan shift
    // in test mode, leave it, and show by two steps that both buffers and the
    // coefficients kept the words loaded before. Only the slot table, CTRL and
    // the voltages, which the resets clear, are set again.
    task test_mode_hold();
      bit [SLOTS-1:0] slots = SLOTS'(1 << HOLD_SLOT_B) | SLOTS'(1 << HOLD_SLOT_A);
      int steps_before;
      int shift_cycles;
      bit [31:0] status;

      $display("dpb_tb: coefficients and states before test mode");
      stop_bank();
      load_rows(HOLD_TYPE_B, 0, STATES, 9, 12);
      load_rows(HOLD_TYPE_A, 0, 4, 9, 12);
      load_states(HOLD_SLOT_B, HOLD_MASK_B, 20);
      load_states(HOLD_SLOT_A, HOLD_MASK_A, 20);

      // enter test mode with the link quiet for 64 cycles, between clk edges
      wait_voltages();
      wait_cycles($urandom_range(80, 64));
      #(period_ns * $urandom_range(33, 20) / 100.0);
      $display("dpb_tb: test mode entered at cycle %0d, scan_en low", cycle());
      unmodelled = 1;
      io.scan_en = 0;
      io.scan_mode = 1;

      $display("dpb_tb: other coefficients and states loaded in test mode");
      overwrite_rows(HOLD_TYPE_B, STATES);
      overwrite_rows(HOLD_TYPE_A, 4);
      overwrite_states(HOLD_SLOT_B, HOLD_MASK_B);
      overwrite_states(HOLD_SLOT_A, HOLD_MASK_A);

      $display("dpb_tb: voltages and a step in test mode");
      send_slots(slots, 22);
      test_mode_write(A_SLOT + 4 * HOLD_SLOT_B, {24'b0, HOLD_MASK_B, 3'(HOLD_TYPE_B), 1'b1});
      test_mode_write(A_SLOT + 4 * HOLD_SLOT_A, {24'b0, HOLD_MASK_A, 3'(HOLD_TYPE_A), 1'b1});
      test_mode_write(A_CTRL, {30'b0, bank, 1'b1});
      wait_voltages();
      strobe_now();
      send_slots(slots, 22);
      wait_voltages();

      // stop the bank once the step ends
      $display("dpb_tb: bank stopped and BIST started in test mode");
      test_mode_write(A_CTRL, {30'b0, bank, 1'b0});
      for (int polls = 0; polls < 200; polls++) begin
        test_mode_status(status);
        if (!status[0])
          break;
      end
      if (status[0])
        model.fail("step in test mode did not end");

      // start BIST
      test_mode_write(A_BIST_CTRL, 1);
      test_mode_status(status);
      if (!status[1])
        model.fail("BIST did not start in test mode");

      // March elements 0 and 1 write every word of every SRAM within 3,100
      // cycles, unless the hold stops them. BIST still runs when the exit's
      // resets fall, which in test mode cost no word.
      wait_cycles($urandom_range(4_000, 3_200));
      test_mode_status(status);
      if (!status[1])
        model.fail("BIST ended before the shift in test mode");

      // Shift for longer than the longest chain (1,045 flip-flops), so that
      // every flip-flop of a netlist takes a random bit.
      shift_cycles = $urandom_range(1_300, 1_100);
      $display("dpb_tb: %0d shift cycles from cycle %0d", shift_cycles, cycle());
      shift_chains(shift_cycles);

      $display("dpb_tb: leaving test mode at cycle %0d", cycle());
      leave_test_mode();
      check_all_registers();

      $display("dpb_tb: slot table, CTRL and voltages set again, two steps on the kept words");
      steps_before = model.step_serial;
      set_ctrl(0);
      set_slot(HOLD_SLOT_B, 1, HOLD_TYPE_B, HOLD_MASK_B);
      set_ctrl(1);
      send_slots(SLOTS'(1 << HOLD_SLOT_B), 21);
      wait_voltages();
      strobe_now();
      send_slots(slots, 21);
      set_slot(HOLD_SLOT_A, 1, HOLD_TYPE_A, HOLD_MASK_A);
      wait_step_end();
      wait_voltages();
      run_step();
      check_counters();
      if (model.step_serial != steps_before + 2)
        model.fail($sformatf("%0d steps after test mode, expected 2", model.step_serial - steps_before));
      expect_no_unknown_currents();
    endtask

    // ------------------------------------------------------------------ parity

    task test_parity();
      start_bench();
      load_rows(4, 0, 4, 12, 12);
      load_states(0, 4'h1, 21);
      load_states(1, 4'h1, 21);
      // give the input whose voltage is withheld later a known word in both buffers
      write_reg(A_STATE_ADDR, {20'b0, 4'd4, 3'd1, 5'd16});
      load_word(random_half(21), random_half(21));

      $display("dpb_tb: parity injection register");
      write_reg(A_PARITY_INJECT, 3);
      check_reg(A_PARITY_INJECT);
      write_reg(A_PARITY_INJECT, 1);
      send_slots(8'b0000_0011, 22);
      wait_voltages();
      check_reg(A_PARITY_INJECT);

      $display("dpb_tb: injected errors in a state and an input");
      write_reg(A_STATE_ADDR, {20'b0, 4'd2, 3'd0, 5'd1});
      load_word(random_half(21), random_half(21));
      check_reg(A_PARITY_INJECT);
      write_reg(A_PARITY_INJECT, 3);
      write_reg(A_STATE_ADDR, {20'b0, 4'd7, 3'd0, 5'd3});
      load_word(random_half(21), random_half(21));
      write_reg(A_PARITY_INJECT, 2);
      write_reg(A_STATE_ADDR, {20'b0, 4'd5, 3'd1, 5'd16});
      load_word(random_half(21), random_half(21));
      check_reg(A_PARITY_INJECT);
      set_slot(0, 1, 4, 4'h1);
      set_slot(1, 1, 4, 4'h1);
      set_ctrl(1);

      // step 1 reads the injected words; step 2 misses one voltage
      strobe_now();
      for (int s = 0; s < 2; s++)
        for (int lane = 0; lane < LANES; lane++)
          for (int k = 0; k < INPUTS; k++)
            if (!(s == 1 && lane == 4 && k == 0))
              send_voltage(bank, lane, s, k, random_phasor(22), $urandom_range(3));
      wait_step_end();
      check_counters();
      wait_voltages();
      $display("dpb_tb: poisoned rows stay flagged");
      strobe_now();
      send_slots(8'b0000_0011, 22);
      wait_step_end();
      check_counters();
      wait_voltages();

      $display("dpb_tb: a reload clears the error");
      stop_bank();
      write_reg(A_STATE_ADDR, {20'b0, 4'd2, 3'd0, 5'd0});
      for (int n = 0; n < 4; n++)
        load_word(random_half(21), random_half(21));
      write_reg(A_STATE_ADDR, {20'b0, 4'd5, 3'd1, 5'd0});
      for (int n = 0; n < 4; n++)
        load_word(random_half(21), random_half(21));
      set_ctrl(1);
      strobe_now();
      send_slots(8'b0000_0011, 22);
      wait_step_end();
      wait_voltages();
      run_step();
      check_counters();
      if (model.flagged_currents == 0)
        model.fail("no flagged current was produced");

      $display("dpb_tb: inputs with bad parity that were never received read as zero");
      // states of slot 2 with correct parity, its inputs in both buffers with an error in each
      stop_bank();
      load_states(2, 4'h1, 21);
      for (int lane = 0; lane < LANES; lane++) begin
        write_reg(A_STATE_ADDR, {20'b0, lane[3:0], 3'd2, 5'd16});
        for (int k = 0; k < INPUTS; k++) begin
          write_reg(A_PARITY_INJECT, 1 + (lane + k) % 3);
          load_word(random_half(21), random_half(21));
        end
      end
      // a step with slot 2 off clears the flags of its next buffer, and no voltage follows
      send_slots(8'b0000_0011, 22);
      wait_voltages();
      set_ctrl(1);
      strobe_now();
      send_slots(8'b0000_0011, 22);
      set_slot(2, 1, 4, 4'h1);
      wait_step_end();
      wait_voltages();
      // slot 2 reads those inputs: every current invalid, no parity error, then valid ones
      strobe_now();
      send_slots(8'b0000_0111, 22);
      wait_step_end();
      check_counters();
      wait_voltages();
      for (int step = 0; step < 2; step++) begin
        strobe_now();
        send_slots(8'b0000_0111, 22);
        wait_step_end();
        wait_voltages();
        check_counters();
      end
    endtask

    // ------------------------------------------------------------------ missing voltages

    task send_missing(bit [SLOTS-1:0] slots, int skip_slot, int skip_input);
      for (int s = 0; s < SLOTS; s++)
        if (slots[s])
          for (int lane = 0; lane < LANES; lane++)
            for (int k = 0; k < INPUTS; k++)
              if (!(s == skip_slot && (skip_input < 0 || k == skip_input)))
                send_voltage(bank, lane, s, k, random_phasor(21), $urandom_range(2));
    endtask

    task test_missing();
      start_bench();
      load_rows(6, 0, 4, 11, 12);
      load_rows(6, 8, 4, 11, 12);
      load_states(3, 4'b0101, 20);
      load_states(5, 4'b0001, 20);
      set_slot(3, 1, 6, 4'b0001);
      set_slot(5, 0, 6, 4'b0001);
      set_ctrl(1);
      send_slots(8'b0010_1000, 21);
      wait_voltages();

      $display("dpb_tb: slot 3 runs the fundamental, slot 5 is off");
      strobe_now();
      send_slots(8'b0010_1000, 21);
      wait_step_end();
      wait_voltages();

      $display("dpb_tb: harmonic 2 and slot 5 enabled with their voltages");
      strobe_now();
      set_slot(3, 1, 6, 4'b0101);
      set_slot(5, 1, 6, 4'b0001);
      send_slots(8'b0010_1000, 21);
      wait_step_end();
      wait_voltages();
      strobe_now();
      set_slot(3, 1, 6, 4'b0001);
      set_slot(5, 0, 6, 4'b0001);
      send_slots(8'b0010_1000, 21);
      wait_step_end();
      wait_voltages();
      check_counters();

      $display("dpb_tb: harmonic 2 and slot 5 enabled without their voltages");
      strobe_now();
      set_slot(3, 1, 6, 4'b0101);
      set_slot(5, 1, 6, 4'b0001);
      send_missing(8'b0000_1000, 3, 2);
      wait_step_end();
      wait_voltages();
      // two missing steps, so that both buffers are read without their voltages
      strobe_now();
      send_missing(8'b0000_1000, 3, 2);
      wait_step_end();
      wait_voltages();
      strobe_now();
      send_slots(8'b0010_1000, 21);
      wait_step_end();
      wait_voltages();
      check_counters();

      $display("dpb_tb: recovery");
      strobe_now();
      send_slots(8'b0010_1000, 21);
      wait_step_end();
      wait_voltages();
      run_step();
      check_counters();
      expect_no_unknown_currents();
    endtask

    // ------------------------------------------------------------------ strobe overruns

    task test_overrun();
      start_bench();
      load_rows(1, 0, 4, 11, 12);
      load_states(0, 4'h1, 20);
      load_states(7, 4'h1, 20);
      set_slot(0, 1, 1, 4'h1);
      set_slot(7, 1, 1, 4'h1);
      set_ctrl(1);
      send_slots(8'b1000_0001, 21);
      wait_voltages();

      $display("dpb_tb: early strobe");
      strobe_now();
      send_slots(8'b1000_0001, 21);
      wait_cycles(12);
      strobe_now();
      wait_step_end();
      wait_voltages();
      check_counters();
      check_reg(A_STATUS);

      $display("dpb_tb: double strobe");
      @(negedge io.clk);
      io.step_strobe = 1;
      @(negedge io.clk);
      io.step_strobe = 0;
      @(negedge io.clk);
      io.step_strobe = 1;
      @(negedge io.clk);
      io.step_strobe = 0;
      send_slots(8'b1000_0001, 21);
      wait_step_end();
      wait_voltages();
      check_counters();

      $display("dpb_tb: held strobe");
      @(negedge io.clk);
      io.step_strobe = 1;
      send_slots(8'b1000_0001, 21);
      wait_step_end();
      wait_voltages();
      check_reg(A_STATUS);
      wait_cycles(30);
      io.step_strobe = 0;
      wait_cycles(4);
      check_counters();
      check_reg(A_STATUS);

      $display("dpb_tb: strobe right after the end of a step");
      strobe_now();
      send_slots(8'b1000_0001, 21);
      wait_step_end();
      strobe_now();
      wait_step_end();
      wait_voltages();

      $display("dpb_tb: strobe while disabled");
      set_ctrl(0);
      strobe_now();
      wait_cycles(8);
      check_reg(A_STATUS);
      check_counters();
      set_ctrl(1);
      send_slots(8'b1000_0001, 21);
      wait_voltages();
      run_step();
      check_counters();
      expect_no_unknown_currents();
    endtask

    // ------------------------------------------------------------------ link drops

    task test_link();
      start_bench();
      load_rows(0, 0, 4, 11, 12);
      load_states(2, 4'h1, 20);
      set_slot(2, 1, 0, 4'h1);
      set_ctrl(1);
      send_slots(8'b0000_0100, 21);
      wait_voltages();
      for (int round = 0; round < 4; round++) begin
        if (round == 2) begin
          $display("dpb_tb: bank bit changed");
          bank = !bank;
          set_ctrl(1);
        end
        $display("dpb_tb: voltages mixed with wrong-bank and out-of-range lanes, round %0d", round);
        strobe_now();
        send_slots(8'b0000_0100, 21);
        for (int lane = 0; lane < LANES; lane++)
          for (int k = 0; k < INPUTS; k++) begin
            send_voltage(!bank, lane, 2, k, random_phasor(22), round % 2);
            send_voltage(bank, lane + 8, 2, k, random_phasor(22), round % 2);
          end
        for (int v = 0; v < 16; v++)
          send_voltage($urandom_range(1), $urandom_range(15, 8), $urandom_range(7), $urandom_range(3),
                       random_phasor(22));
        wait_step_end();
        wait_voltages();
        check_counters();
      end
      run_step();
      check_counters();
      expect_no_unknown_currents();
    endtask

    // ------------------------------------------------------------------ masks

    task test_masks();
      start_bench();
      run_bist();
      $display("dpb_tb: one type, full-range rows 0 to 7 and moderate rows 8 to 15");
      load_rows(5, 0, 8, 16, 16);
      load_rows(5, 8, 8, 12, 12);
      for (int lane = 0; lane < LANES; lane++) begin
        write_reg(A_STATE_ADDR, {20'b0, lane[3:0], 3'(lane), 5'd0});
        for (int j = 0; j < 4; j++)
          load_word(random_half(22), random_half(22));
      end
      // a parity error in state 9 of slot 5, lane 3, which only harmonic 2 reads
      write_reg(A_PARITY_INJECT, 1);
      write_reg(A_STATE_ADDR, {20'b0, 4'd3, 3'd5, 5'd9});
      load_word(random_half(20), random_half(20));
      set_ctrl(1);
      send_slots('1, 22);
      wait_voltages();

      $display("dpb_tb: rows inactive for one and for two steps, then active again");
      for (int step = 0; step < MASK_TABLES; step++) begin
        for (int s = 0; s < SLOTS; s++)
          set_slot(s, MASK_TABLE[step][s][4], 5, MASK_TABLE[step][s][3:0]);
        strobe_now();
        send_slots('1, 22);
        wait_step_end();
        wait_voltages();
        check_counters();
      end

      for (int s = 0; s < SLOTS; s++)
        set_slot(s, 1, 5, s);
      for (int step = 0; step < 4; step++) begin
        $display("dpb_tb: masks step %0d with a burst of 256 voltages", step + 1);
        strobe_now();
        send_slots('1, 22);
        for (int s = 0; s < SLOTS; s++)
          set_slot(s, 1, 5, (step == 0) ? s + 8 : $urandom_range(15));
        wait_step_end();
        wait_voltages();
        check_counters();
      end
      expect_no_unknown_currents();
    endtask

    // ------------------------------------------------------------------ BIST

    function bit [31:0] nonzero_coef(int bits);
      return {random_coef_half(bits) | 16'h0001, random_coef_half(bits) | 16'h0001};
    endfunction

    // Fill types first_type to 7 with nonzero coefficients. The last word of
    // type 7 is left out, because the address carry after it is not specified.
    task fill_coefficients(int first_type);
      write_reg(A_COEF_ADDR, {20'b0, first_type[2:0], 4'd0, 5'd0});
      for (int t = first_type; t < TYPES; t++)
        for (int i = 0; i < STATES; i++)
          for (int n = 0; n < OPERANDS; n++)
            if (!(t == TYPES - 1 && i == STATES - 1 && n == OPERANDS - 1))
              write_reg(A_COEF_DATA, nonzero_coef(14));
    endtask

    task fill_type(int t);
      write_reg(A_COEF_ADDR, {20'b0, t[2:0], 4'd0, 5'd0});
      for (int i = 0; i < STATES; i++)
        for (int n = 0; n < OPERANDS; n++)
          write_reg(A_COEF_DATA, nonzero_coef(14));
    endtask

    // Fill operands first to last of every slot in both buffers, without
    // input 3 of slot 7 for the same reason
    task fill_words(int first, int last);
      for (int lane = 0; lane < LANES; lane++)
        for (int s = 0; s < SLOTS; s++) begin
          write_reg(A_STATE_ADDR, {20'b0, lane[3:0], s[2:0], first[4:0]});
          write_reg(A_STATE_RE, {10'b0, random_half(21) | 22'h1});
          for (int n = first; n <= last; n++)
            if (!(s == SLOTS - 1 && n == OPERANDS - 1))
              write_reg(A_STATE_IM, {10'b0, random_half(21) | 22'h1});
        end
    endtask

    // Check that every buffer word is nonzero before BIST
    function void expect_filled();
      int empty = 0;
      int word;
      for (int lane = 0; lane < LANES; lane++)
        for (int b = 0; b < 2; b++)
          for (int s = 0; s < SLOTS; s++)
            for (int n = 0; n < OPERANDS; n++) begin
              word = SLOT_WORDS * s + n;
              if (!(s == SLOTS - 1 && n == OPERANDS - 1) &&
                  (!model.mem_known[lane][b][word] || model.mem[lane][b][word] == '0))
                empty++;
            end
      if (empty > 0)
        model.fail($sformatf("%0d buffer words are zero or unknown before BIST", empty));
    endfunction

    task expect_bist_status(bit busy, bit done);
      bit [31:0] status;
      bit failed = done && model.bist_result != '0;
      read_reg(A_STATUS, status);
      if (status[3:1] != {failed, done, busy})
        model.fail($sformatf("STATUS %02x, expected BIST_BUSY %0d, BIST_DONE %0d and BIST_FAIL %0d",
                             status[4:0], busy, done, failed));
    endtask

    // ------------------------------------------------------------------ SRAM defects

    // BIST sessions that the SRAM models have seen, and the plusargs that
    // choose their defects
    int defect_session;
    int sram_defects;

    // Check that the plan and the design agree on the SRAM sizes.
    function void expect_plan_sizes();
      if (PLAN_SRAMS != SRAMS || PLAN_LANES != LANES || BUFFER_DEPTH != WORDS || BUFFER_WIDTH != WORD_W ||
          COEF_DEPTH != 2 ** COEF_ADDR_W || COEF_WIDTH != COEF_W || PLAN_SLOTS != SLOTS ||
          PLAN_SLOT_WORDS != SLOT_WORDS || STATE_BITS != PHASOR_W + 2)
        model.fail("the SRAM defect plan does not match the design's sizes");
    endfunction

    // Expect the defects of the next BIST session from the same plan as the
    // SRAM models.
    function void expect_defects();
      defect_t defect;
      defect_session++;
      model.bist_plan = planned(seed, defect_session);
      for (int index = 0; index < SRAMS; index++) begin
        defect = plan(seed, defect_session, index);
        if (defect.kind != DEFECT_NONE)
          $display("dpb_tb: BIST %0d, SRAM %0d: %s", defect_session, index, describe(defect));
      end
    endfunction

    // Put the bits that the last BIST left into the model's words. Only lane
    // buffers may be planted so.
    function void leave_defects();
      defect_t defect;
      bit [WORD_W-1:0] word;
      int lane, buffer;
      for (int index = 0; index < SRAMS; index++) begin
        defect = plan(seed, defect_session, index);
        if (!leaves_bit(defect))
          continue;
        if (index >= 2 * LANES) begin
          model.fail($sformatf("coefficient SRAM %0d planted with a defect that BIST leaves", index - 2 * LANES));
          continue;
        end
        lane = index / 2;
        buffer = index % 2;
        word = WORD_W'(1) << defect.bit_index;
        model.mem[lane][buffer][defect.word] = word;
        model.mem_known[lane][buffer][defect.word] = 1;
        model.mem_pgood[lane][buffer][defect.word] = parity_ok(word);
      end
    endfunction

    task expect_bist_result(bit [SRAMS-1:0] failed);
      bit [31:0] result;
      read_reg(A_BIST_RESULT, result);
      $display("dpb_tb: BIST_RESULT %06x", result);
      if (result != 32'(failed))
        model.fail($sformatf("BIST_RESULT %06x, expected %06x", result, failed));
    endtask

    task set_slots(int t, bit [3:0] mask);
      for (int s = 0; s < SLOTS; s++)
        set_slot(s, 1, t, mask);
    endtask

    task test_bist();
      longint started;
      watchdog_cycles = 260_000;
      start_bench();
      // A bist run without the defects would pass on far weaker checks.
      if (!$value$plusargs("sram_defects=%d", sram_defects) || sram_defects != 1)
        model.fail("the bist run needs +sram_defects=1");
      expect_plan_sizes();
      defect_session = 0;

      $display("dpb_tb: nonzero coefficients of types 1 to 7 and nonzero words in both buffers");
      fill_coefficients(1);
      fill_words(0, OPERANDS - 1);
      expect_filled();

      // One bit of buffer B in a lane flips after the last March write, so
      // it is still there when the first step reads B.
      $display("dpb_tb: a bit flipped in one word of every SRAM");
      expect_defects();
      if (model.bist_plan != '1)
        model.fail("the first BIST is not planted with a defect in every SRAM");

      $display("dpb_tb: BIST start with link traffic");
      // back-to-back voltages, so that some are in flight when BIST starts
      send_slots(8'h7F, 22);
      wait_cycles($urandom_range(120, 60));
      write_reg(A_BIST_CTRL, 1);
      started = cycle();

      $display("dpb_tb: accesses, strobes and voltages during BIST");
      expect_bist_status(1, 0);
      check_reg(A_BIST_RESULT);
      set_ctrl(1);
      strobe_now();
      expect_access(1, A_STATE_IM, $urandom, 1);
      expect_access(1, A_COEF_DATA, $urandom, 1);
      expect_access(1, A_BIST_CTRL, 1, 1);
      check_reg(A_STATUS);
      set_ctrl(0);
      for (int v = 0; v < 8; v++)
        send_voltage(!bank, v, 3, 1, random_phasor(22));
      wait_voltages();
      check_counters();
      wait_until(started + BIST_CYCLES - 2_000);
      expect_bist_status(1, 0);

      $display("dpb_tb: BIST end with link traffic");
      for (int round = 0; round < 6; round++)
        send_slots(8'b0100_0000, 22, 8);
      wait_bist();
      wait_voltages();
      check_counters();
      expect_bist_status(0, 1);
      expect_bist_result('1);
      leave_defects();
      model.bist_plan = '0;

      // A step writes the rows it reads into the other buffer, so each BIST
      // is checked on half of the states of each buffer: states 0 to 7 of B
      // and 8 to 15 of A here, the others after the second BIST. No step
      // writes an input word, so later steps still read inputs left by BIST.
      $display("dpb_tb: buffer words are zero with their flags clear, but for the flipped bit");
      fill_type(0);
      // resend the slot 6 voltages sent across the end
      send_slots(8'b0100_0000, 22);
      // Send input 1 of the other slots without input 0, whose flag must
      // stay clear when another input of its slot is written.
      for (int lane = 0; lane < LANES; lane++)
        for (int s = 0; s < SLOTS; s++)
          if (s != 6)
            send_voltage(bank, lane, s, 1, random_phasor(22));
      wait_voltages();
      set_slots(0, 4'b0011);
      set_ctrl(1);
      run_step();
      set_slots(0, 4'b1100);
      run_step();
      run_step();
      set_slots(0, 4'b0011);
      run_step();
      check_counters();

      // run type s in slot s, then type 0 over the rows they wrote back
      $display("dpb_tb: coefficients of types 1 to 7 are zero");
      stop_bank();
      fill_words(0, STATES - 1);
      for (int s = 0; s < SLOTS; s++)
        set_slot(s, 1, s, 4'hF);
      send_slots('1, 22);
      wait_voltages();
      set_ctrl(1);
      strobe_now();
      set_slots(0, 4'hF);
      send_slots('1, 22);
      wait_step_end();
      wait_voltages();
      // leave nonzero words in both buffers
      for (int step = 0; step < 2; step++) begin
        strobe_now();
        send_slots('1, 22);
        wait_step_end();
        wait_voltages();
      end
      check_counters();
      expect_no_unknown_currents();
      expect_filled();

      // A stuck bit in a state word, which the next step reads if it is in
      // buffer A and stuck at 1
      $display("dpb_tb: a second BIST with one lane buffer and one coefficient SRAM defective");
      expect_defects();
      stop_bank();
      write_reg(A_BIST_CTRL, 1);
      expect_bist_status(1, 0);
      wait_cycles(BIST_CYCLES - 400);
      wait_bist();
      expect_bist_status(0, 1);
      expect_bist_result(model.bist_result);
      if ($countones(model.bist_result) != 2 || model.bist_result[2 * LANES - 1:0] == '0)
        model.fail("the second BIST was not planted with a lane buffer and a coefficient SRAM");
      leave_defects();
      model.bist_plan = '0;

      $display("dpb_tb: the words of both BISTs are zero, but for the stuck bit");
      // B is current, so step 8 reads A
      fill_type(0);
      set_slots(0, 4'b0011);
      set_ctrl(1);
      run_step();
      set_slots(0, 4'hF);
      run_step();
      check_counters();
      expect_no_unknown_currents();

      $display("dpb_tb: a core reset ends BIST");
      expect_defects();
      stop_bank();
      write_reg(A_BIST_CTRL, 1);
      expect_bist_status(1, 0);
      wait_cycles(500);
      assert_resets(1, 0);
      #(RESET_MIN_NS);
      release_resets(1, 0);
      wait_ready();
      expect_bist_status(0, 0);
      check_reg(A_BIST_RESULT);
      check_counters();

      $display("dpb_tb: BIST passes once the defects are gone");
      expect_defects();
      write_reg(A_BIST_CTRL, 1);
      expect_bist_status(1, 0);
      wait_cycles(BIST_CYCLES - 400);
      wait_bist();
      expect_bist_status(0, 1);
      expect_bist_result('0);
    endtask

    // ------------------------------------------------------------------ resets

    // Shared by the two branches of a reset trial.
    bit  trial_reset_seen;
    real trial_reset_ns;

    // Run one access with a reset landing at a chosen point of it.
    task reset_trial(int kind, int position);
      bit core = (kind != 1);
      bit apb = (kind != 0);
      int op = $urandom_range(2);
      bit write;
      bit [11:0] addr;
      bit [31:0] data, expected_data;
      real fraction = $urandom_range(19_000, 500) / 1000.0;
      bit [11:0] state_addr_before = model.state_addr;
      int lane_before = model.state_addr[11:8];
      int word_before = SLOT_WORDS * model.state_addr[7:5] + model.state_addr[4:0];
      bit [7:0] slot_before = model.slot[1];
      response_t response, first_response, check;

      // the access, a load, a read or a register write
      case (op)
        0: begin
          write = 1;
          addr = A_STATE_IM;
          data = {10'b0, random_half(22)};
        end
        1: begin
          write = 0;
          addr = ($urandom_range(1)) ? A_ID : A_STATE_ADDR;
          data = 0;
        end
        default: begin
          write = 1;
          addr = A_SLOT + 4;
          data = $urandom_range(255);
        end
      endcase
      expected_data = (addr == A_ID) ? ID_VALUE : {20'b0, model.state_addr};

      @(negedge io.apb_clk);
      trial_reset_seen = 0;
      trial_reset_ns = 0.0;
      fork
        begin
          apb_transfer(write, addr, data, 1, response);
          if (!response.aborted && !trial_reset_seen) begin
            if (response.error)
              model.fail($sformatf("trial %0d/%0d: access failed before the reset", kind, position));
            else if (write)
              model.apply_write(addr, data);
            else if (response.rdata != expected_data)
              model.fail($sformatf("trial %0d/%0d: read %08x, expected %08x", kind, position,
                                   response.rdata, expected_data));
          end
        end
        begin
          #(position * APB_PERIOD_NS + fraction);
          trial_reset_seen = 1;
          trial_reset_ns = $realtime;
          assert_resets(core, apb);
        end
      join

      // judge an access that ended after the reset
      if (response.finish_ns > trial_reset_ns && !response.aborted) begin
        if (apb)
          model.fail($sformatf("trial %0d/%0d: access completed during the APB reset", kind, position));
        else if (!response.error && response.finish_ns > trial_reset_ns + CORE_RESET_ANSWER_EDGES * APB_PERIOD_NS)
          model.fail($sformatf("trial %0d/%0d: access completed %0.1f ns after the core reset",
                               kind, position, response.finish_ns - trial_reset_ns));
        else if (!response.error && !write && response.rdata != expected_data)
          model.fail($sformatf("trial %0d/%0d: read %08x, expected %08x", kind, position,
                               response.rdata, expected_data));
      end

      // hold the minimum length, release, and fail the first access
      if (trial_reset_ns + reset_min_ns(core, apb) > $realtime)
        #(trial_reset_ns + reset_min_ns(core, apb) - $realtime);
      if (core && op == 0 && !(response.finish_ns < trial_reset_ns && !response.error))
        model.forget_word(lane_before, word_before);
      release_resets(core, apb);
      apb_transfer(0, A_ID, 0, 1, first_response);
      if (!first_response.error)
        model.fail($sformatf("trial %0d/%0d: access in the first cycle after the reset did not fail",
                             kind, position));
      if (first_response.rdata != 0)
        model.fail($sformatf("trial %0d/%0d: failed access read %08x", kind, position, first_response.rdata));
      wait_ready();

      // an APB reset alone leaves the write either done or not, never twice
      if (!core && write && (response.aborted || response.finish_ns >= trial_reset_ns)) begin
        apb_transfer(0, op == 0 ? A_STATE_ADDR : A_SLOT + 4, 0, 0, check);
        if (op == 0) begin
          if (check.rdata[11:0] != state_addr_before) begin
            model.apply_write(addr, data);
            if (check.rdata[11:0] != model.state_addr)
              model.fail($sformatf("trial %0d/%0d: STATE_ADDR %03x after an APB reset, was %03x",
                                   kind, position, check.rdata[11:0], state_addr_before));
          end
        end
        else if (check.rdata[7:0] == data[7:0])
          model.slot[1] = data[7:0];
        else if (check.rdata[7:0] != slot_before)
          model.fail($sformatf("trial %0d/%0d: SLOT[1] %02x after an APB reset", kind, position, check.rdata[7:0]));
      end
      check_reg(A_STATE_ADDR);
      check_reg(A_COEF_ADDR);
      check_reg(A_SLOT + 4);
      check_reg(A_STATUS);
      if (model.slot[1] != 0)
        set_slot(1, 0, 0, 4'h0);
    endtask

    function string request_name(request_e request);
      case (request)
        REQUEST_LOAD: return "load";
        REQUEST_BIST: return "BIST start";
        REQUEST_CLEAR: return "counter clear";
        default: return "read";
      endcase
    endfunction

    // Outcomes of the trials of one kind, for the progress lines
    int trial_answered;
    int trial_failed;
    int trial_abandoned;
    int trial_taken;

    // Land one reset pin alone in one cycle of a request: rst_n in apb_clk cycle
    // `position` of the transfer, apb_rst_n in clk cycle `position` after the edge
    // that samples the setup phase. The request must be carried out once or not at
    // all, and a normal answer must mean that it was carried out.
    task request_trial(bit core, request_e request, int position);
      string name = $sformatf("%s reset in cycle %0d of a %s", core ? "core" : "APB", position,
                              request_name(request));
      int lane = position % LANES;
      bit [21:0] re = random_half(21);
      bit [21:0] im = random_half(21);
      bit write = (request != REQUEST_READ);
      bit [11:0] addr;
      bit [31:0] data = 32'h1;
      bit [31:0] expected_data;
      bit [11:0] state_addr_before;
      real fraction = $urandom_range(950, 50) / 1000.0;
      real setup_ns;
      real reset_ns;
      bit done_before;
      int taken_before = trial_taken;
      response_t response, first_response, check;

      // prepare the request
      case (request)
        REQUEST_LOAD: begin
          write_reg(A_STATE_ADDR, {20'b0, lane[3:0], 3'd2, 5'd0});
          write_reg(A_STATE_RE, {10'b0, re});
          addr = A_STATE_IM;
          data = {10'b0, im};
        end
        REQUEST_BIST: addr = A_BIST_CTRL;
        REQUEST_CLEAR: begin
          // an ignored strobe makes OVERRUN_COUNT nonzero, so that a clear shows
          strobe_now();
          wait_cycles(4);
          addr = A_COUNT_CLEAR;
        end
        default: begin
          write_reg(A_STATE_ADDR, {20'b0, lane[3:0], 3'd2, 5'($urandom_range(OPERANDS - 1))});
          addr = A_STATE_ADDR;
          data = 0;
        end
      endcase
      state_addr_before = model.state_addr;
      expected_data = {20'b0, model.state_addr};
      if (request == REQUEST_BIST)
        model.bist_start_sent();

      // run the transfer with the reset landing in its cycle
      @(negedge io.apb_clk);
      setup_ns = $realtime + APB_PERIOD_NS / 2.0;
      if (core)
        reset_ns = $realtime + (position + fraction) * APB_PERIOD_NS;
      else
        reset_ns = setup_ns + (position + fraction) * period_ns;
      done_before = 0;
      fork
        begin
          apb_transfer(write, addr, data, 1, response);
          if (!response.aborted && response.finish_ns < reset_ns) begin
            done_before = 1;
            if (response.error)
              model.fail($sformatf("%s: access failed before the reset", name));
            else if (request == REQUEST_READ && response.rdata != expected_data)
              model.fail($sformatf("%s: read %08x, expected %08x", name, response.rdata, expected_data));
            else if (request == REQUEST_BIST)
              model.bist_started();
            else if (write)
              model.apply_write(addr, data);
          end
        end
        begin
          #(reset_ns - $realtime);
          assert_resets(core, !core);
        end
      join

      // judge a transfer that the reset reached
      if (done_before)
        trial_answered++;
      else if (response.aborted)
        trial_abandoned++;
      else if (!core)
        model.fail($sformatf("%s: access completed during the APB reset", name));
      else if (response.error) begin
        trial_failed++;
        if (response.rdata != 0)
          model.fail($sformatf("%s: failed access read %08x", name, response.rdata));
        if (request == REQUEST_LOAD)
          model.forget_word(lane, SLOT_WORDS * 2);
        if (request == REQUEST_BIST)
          model.forget_memories();
      end
      else begin
        // a normal answer after rst_n fell: the core carried the request out first
        trial_answered++;
        if (response.finish_ns > reset_ns + CORE_RESET_ANSWER_EDGES * APB_PERIOD_NS)
          model.fail($sformatf("%s: answered %0.1f ns after the reset", name, response.finish_ns - reset_ns));
        if (request == REQUEST_LOAD)
          model.store_word(lane, 2, 0, make_word(re, im));
        if (request == REQUEST_BIST)
          model.forget_memories();
        if (request == REQUEST_READ && response.rdata != expected_data)
          model.fail($sformatf("%s: read %08x, expected %08x", name, response.rdata, expected_data));
      end

      // hold the minimum length, release, and expect the first access to fail
      if (reset_ns + reset_min_ns(core, !core) > $realtime)
        #(reset_ns + reset_min_ns(core, !core) - $realtime);
      release_resets(core, !core);
      apb_transfer(0, A_ID, 0, 1, first_response);
      if (!first_response.error || first_response.rdata != 0)
        model.fail($sformatf("%s: first access after the release, slverr %0d data %08x", name,
                             first_response.error, first_response.rdata));
      wait_ready();

      // after apb_rst_n alone, find whether the abandoned request was carried out
      if (!core && !done_before) begin
        case (request)
          REQUEST_LOAD: begin
            apb_transfer(0, A_STATE_ADDR, 0, 0, check);
            if (check.rdata[11:0] != state_addr_before) begin
              trial_taken++;
              model.apply_write(addr, data);
            end
          end
          REQUEST_BIST: begin
            apb_transfer(0, A_STATUS, 0, 0, check);
            if (check.rdata[1]) begin
              trial_taken++;
              model.bist_started();
            end
            else
              model.bist_phase = BIST_IDLE;
          end
          REQUEST_CLEAR: begin
            apb_transfer(0, A_OVERRUN_COUNT, 0, 0, check);
            if (check.rdata == 0) begin
              trial_taken++;
              model.apply_write(A_COUNT_CLEAR, 1);
            end
          end
          default: ;
        endcase
        // a setup phase sampled three or more apb_clk edges before the fall is carried out
        if (request != REQUEST_READ && trial_taken == taken_before && reset_ns > setup_ns + 2 * APB_PERIOD_NS)
          model.fail($sformatf("%s: request sampled %0.1f ns before the reset was not carried out", name,
                               reset_ns - setup_ns));
      end

      // wait for a BIST that the APB reset left running
      if (model.bist_phase == BIST_RUNNING) begin
        wait_cycles(BIST_CYCLES - 1000);
        wait_bist();
      end
      if (core)
        set_ctrl(0);

      // a repeated load moves STATE_ADDR, a repeated BIST start shows busy
      check_reg(A_STATE_ADDR);
      check_reg(A_STATUS);
      check_counters();

      // read the loaded word back as the current of a step, after loading it again
      // where the core reset may have lost it
      if (request == REQUEST_LOAD) begin
        if (!model.mem_known[lane][0][SLOT_WORDS * 2]) begin
          write_reg(A_STATE_ADDR, {20'b0, lane[3:0], 3'd2, 5'd0});
          load_word(re, im);
        end
        set_slot(2, 1, 1, 4'h1);
        send_slots(8'b0000_0100, 21);
        wait_voltages();
        set_ctrl(1);
        run_step();
        set_ctrl(0);
      end
    endtask

    // A request in every cycle of its flight, or in every second one from first,
    // with one reset pin alone.
    task request_trials(bit core, request_e request, int first = 0, int stride = 1);
      int cycles = core ? CORE_TRIAL_CYCLES : APB_TRIAL_CYCLES;
      int trials = 0;
      trial_answered = 0;
      trial_failed = 0;
      trial_abandoned = 0;
      trial_taken = 0;
      for (int position = first; position < cycles; position += stride) begin
        request_trial(core, request, position);
        trials++;
      end
      $display("dpb_tb: %s reset in %0d cycles of a %s: %0d answered, %0d failed, %0d abandoned (%0d carried out)",
               core ? "core" : "APB", trials, request_name(request), trial_answered, trial_failed,
               trial_abandoned, trial_taken);
    endtask

    task setup_reset_slot();
      set_slot(0, 1, 0, 4'h1);
      set_ctrl(1);
    endtask

    // Run two steps of slot 0 after a core reset that cut a step, each current
    // fully predicted. The states of the cut step may be lost, so they are
    // loaded again. The coefficients of row 0 are loaded again only where the
    // reset may have cut their reads.
    task steps_after_reset();
      bit kept = 1;

      // reload what the reset may have lost
      for (int n = 0; n < OPERANDS; n++)
        if (harmonic_active(4'h1, n) && !model.coef_known[0][0][n])
          kept = 0;
      if (kept)
        $display("dpb_tb: the steps after the core reset run on the kept coefficients");
      else begin
        $display("dpb_tb: the core reset may have cut the reads of row 0, so its coefficients are loaded again");
        write_reg(A_COEF_ADDR, 0);
        for (int n = 0; n < OPERANDS; n++)
          write_reg(A_COEF_DATA, model.coef[0][0][n]);
      end
      load_states(0, 4'h1, 20);
      predicted_steps();
    endtask

    // Run two steps of slot 0 with harmonic 0, every current fully predicted.
    task predicted_steps();
      int unknown_before = model.unknown_currents;

      setup_reset_slot();
      send_slots(8'b0000_0001, 21);
      wait_voltages();
      strobe_now();
      send_slots(8'b0000_0001, 21);
      wait_step_end();
      wait_voltages();
      run_step();
      check_counters();

      if (model.unknown_currents != unknown_before)
        model.fail($sformatf("%0d currents after the core reset not fully predicted",
                             model.unknown_currents - unknown_before));
    endtask

    // Land rst_n alone in the SRAM accesses of a BIST. The SRAM wrappers take a
    // change of bist_en in the time step of a rising clk edge as made by that
    // edge, so the fall is placed a fifth to a third of a cycle after a falling
    // edge. The rise is placed the same way, so that the edge at which the core
    // leaves reset is certain.
    task core_reset_in_bist();
      int offset = $urandom_range(BIST_CUT_LAST, BIST_CUT_FIRST);
      real fall_ns = period_ns * $urandom_range(33, 20) / 100.0;
      real rise_ns = period_ns * $urandom_range(33, 20) / 100.0;

      stop_bank();
      write_reg(A_BIST_CTRL, 1);
      if (model.bist_phase != BIST_RUNNING) begin
        model.fail("BIST did not start");
        return;
      end
      $display("dpb_tb: core reset %0d cycles after the BIST start was answered", offset);
      wait_cycles(offset);
      #(fall_ns);
      assert_resets(1, 0);
      wait_cycles(2);
      expect_access(0, A_STATUS, 0, 1);
      #(CORE_RESET_MIN_NS + $urandom_range(100));
      @(negedge io.clk);
      #(rise_ns);
      release_resets(1, 0);

      // A BIST start in the first cycle after the core leaves reset must fail
      // and start nothing, which the status reads below would show.
      repeat (CORE_RELEASE_EDGE)
        @(posedge io.clk);
      @(negedge io.clk);
      expect_access(1, A_BIST_CTRL, 1, 1, 1);
      wait_ready();

      // BIST idle with its results cleared
      expect_bist_status(0, 0);
      check_reg(A_BIST_RESULT);
      check_reg(A_CTRL);
      check_counters();
    endtask

    // Every SRAM word is undefined after the cut BIST, so rows 0 to 3 of type
    // 0 are loaded again, with nonzero state columns, before the steps.
    task steps_after_bist_cut();
      load_rows(0, 0, 4, 12, 13);
      load_states(0, 4'h1, 20);
      predicted_steps();
      stop_bank();
    endtask

    // Land apb_rst_n alone in the SRAM accesses of a BIST, with a voltage in
    // every cycle. BIST must run to its end, which the drops show as in
    // run_bist, and its result must read correctly once the APB side is back.
    task apb_reset_in_bist();
      bit [31:0] count_before, count_after;
      int offset = $urandom_range(BIST_CUT_LAST, BIST_CUT_FIRST);
      longint started;
      int drops;

      read_reg(A_DROP_COUNT, count_before);
      for (int v = 0; v < BIST_CYCLES + 600; v++)
        send_voltage(bank, v % LANES, SLOTS - 1, (v / LANES) % INPUTS, random_phasor(22));
      wait_cycles(20);
      write_reg(A_BIST_CTRL, 1);
      started = cycle();
      if (model.bist_phase != BIST_RUNNING) begin
        model.fail("BIST did not start");
        return;
      end
      $display("dpb_tb: APB reset %0d cycles after the BIST start was answered", offset);
      wait_cycles(offset);
      #($urandom_range(19_000, 1_000) / 1000.0);
      assert_resets(0, 1);
      #(APB_RESET_MIN_NS);
      release_resets(0, 1);
      expect_access(0, A_STATUS, 0, 1, 1);
      wait_ready();

      // full length and a clean result
      wait_until(started + BIST_CYCLES - 400);
      wait_bist();
      wait_voltages();
      expect_bist_status(0, 1);
      read_reg(A_DROP_COUNT, count_after);
      drops = int'(count_after[15:0]) - int'(count_before[15:0]);
      $display("dpb_tb: BIST across the APB reset dropped %0d voltages sent in every cycle", drops);
      if (drops != BIST_CYCLES)
        model.fail($sformatf("BIST across the APB reset ran %0d cycles, expected %0d", drops, BIST_CYCLES));
    endtask

    // ------------------------------------------------------------------ step record

    // Type 0 adds u(h) to x(4h), so every current of a slot counts its steps.
    int  record_count [SLOTS];
    int  record_steps;
    bit  record_watching;
    int  record_wrong;
    int  record_repeats;
    bit [SLOTS-1:0] record_enabled;
    string record_label;
    bit [PHASOR_W-1:0] record_currents [bit [TAG_W-1:0]];

    // Give type 0 the rows x'(4h) = x(4h) + u(h). BIST has zeroed every other coefficient.
    task load_counting_type();
      for (int h = 0; h < HARMONICS; h++) begin
        write_reg(A_COEF_ADDR, {20'b0, 3'd0, 4'(4 * h), 5'(4 * h)});
        write_reg(A_COEF_DATA, COEF_ONE);
        write_reg(A_COEF_ADDR, {20'b0, 3'd0, 4'(4 * h), 5'(STATES + h)});
        write_reg(A_COEF_DATA, COEF_ONE);
      end
    endtask

    function bit [PHASOR_W-1:0] count_phasor(int steps);
      return {22'd0, 22'(steps)};
    endfunction

    // Take every current sent with link_out_valid high, between clk edges, and
    // name the first one of the step that is not the count of its slot.
    task watch_currents();
      record_currents.delete();
      record_wrong = 0;
      record_repeats = 0;
      record_watching = 1;
      fork
        while (record_watching) begin
          bit [TAG_W-1:0] tag;
          bit [PHASOR_W-1:0] data;
          int expected;
          @(negedge io.clk);
          if (out.link_out_valid === 1'b1) begin
            tag = out.link_out_tag;
            data = out.link_out_data;
            expected = record_count[tag[4:2]] + 1;
            if (record_currents.exists(tag))
              record_repeats++;
            record_currents[tag] = data;
            if (record_enabled[tag[4:2]] && tag[9] == bank && tag[8:5] < LANES && data != count_phasor(expected)) begin
              if (record_wrong == 0)
                model.fail($sformatf("%s: current of lane %0d slot %0d harmonic %0d is re %0d im %0d, expected re %0d im 0",
                                     record_label, tag[8:5], tag[4:2], tag[1:0], $signed(data[21:0]),
                                     $signed(data[43:22]), expected));
              record_wrong++;
            end
          end
        end
      join_none
    endtask

    // One step on a burst of unit voltages, one for every input, with the
    // given slots enabled. Every current of an enabled slot must leave valid
    // with the slot's new count.
    task counting_step(bit [SLOTS-1:0] enabled, string label);
      bit [31:0] status;
      bit [TAG_W-1:0] tag;
      int missing = 0;
      int others = 0;

      // slot table, CTRL and the burst
      for (int s = 0; s < SLOTS; s++)
        if (model.slot[s] != {4'hF, 3'd0, enabled[s]})
          set_slot(s, enabled[s], 0, 4'hF);
      set_ctrl(1);
      for (int lane = 0; lane < LANES; lane++)
        for (int s = 0; s < SLOTS; s++)
          for (int k = 0; k < INPUTS; k++)
            send_voltage(bank, lane, s, k, count_phasor(1));
      wait_voltages();
      wait_cycles($urandom_range(40, 4));

      // strobe, then poll until BUSY falls
      record_enabled = enabled;
      record_label = label;
      watch_currents();
      strobe_now();
      for (int polls = 0; polls < 200; polls++) begin
        read_reg(A_STATUS, status);
        if (!status[0])
          break;
      end
      record_watching = 0;
      wait_cycles(2);
      if (status[0])
        model.fail($sformatf("%s: BUSY still high", label));
      record_steps++;

      // every current of an enabled slot, none of a disabled one
      for (int s = 0; s < SLOTS; s++)
        if (enabled[s])
          record_count[s]++;
      for (int lane = 0; lane < LANES; lane++)
        for (int s = 0; s < SLOTS; s++)
          for (int h = 0; h < HARMONICS; h++) begin
            tag = input_tag(bank, lane, s, h);
            if (!enabled[s])
              others += record_currents.exists(tag);
            else if (!record_currents.exists(tag)) begin
              if (missing == 0)
                model.fail($sformatf("%s: current of lane %0d slot %0d harmonic %0d not sent with link_out_valid high",
                                     label, lane, s, h));
              missing++;
            end
          end
      if (record_wrong + missing + others + record_repeats > 0)
        model.fail($sformatf("%s: %0d currents wrong, %0d missing, %0d from disabled slots, %0d repeated",
                             label, record_wrong, missing, others, record_repeats));
      $display("dpb_tb: %s: step %0d, %0d currents, slot 0 at %0d, slot 1 at %0d", label, record_steps,
               record_currents.size(), record_count[0], record_count[1]);
    endtask

    // STATUS.CURRENT is 1 after an odd number of steps, also across resets.
    task expect_current_buffer(string label);
      bit [31:0] status;
      read_reg(A_STATUS, status);
      if (status[4] != record_steps[0])
        model.fail($sformatf("STATUS.CURRENT %0d %s, after %0d steps", status[4], label, record_steps));
    endtask

    // Enter test mode with both resets low, shift random bits into the chains,
    // and leave it: scan_en low, scan_mode low with the resets still low, then
    // each reset released.
    task scan_test_in_reset();
      int shift_cycles = $urandom_range(300, 100);

      // assert both resets, then raise scan_mode, between clk edges
      wait_cycles(2);
      #(period_ns * $urandom_range(33, 20) / 100.0);
      assert_resets(1, 1);
      wait_cycles(2);
      #(period_ns * $urandom_range(33, 20) / 100.0);
      unmodelled = 1;
      io.scan_mode = 1;
      wait_cycles(2);

      // shift, then hand the clocks back with scan_en low
      $display("dpb_tb: %0d shift cycles with both resets low", shift_cycles);
      shift_chains(shift_cycles);
      io.scan_en = 0;
      #(SHIFT_PERIOD_NS / 2.0);
      tester_clocks = 0;
      wait_cycles(4);

      // lower scan_mode, then release the resets
      #(period_ns * $urandom_range(33, 20) / 100.0);
      io.scan_mode = 0;
      unmodelled = 0;
      fork
        begin
          #(RECORD_CORE_RELEASE_NS + $urandom_range(60));
          release_resets(1, 0);
        end
        begin
          #(RECORD_APB_RELEASE_NS + $urandom_range(60));
          release_resets(0, 1);
        end
      join
      wait_ready();
    endtask

    // Pulse rst_n alone for its minimum length with the bank stopped.
    task core_reset_pulse();
      wait_cycles(2);
      #(period_ns * $urandom_range(33, 20) / 100.0);
      assert_resets(1, 0);
      #(CORE_RESET_MIN_NS);
      release_resets(1, 0);
      wait_ready();
    endtask

    // Steps that count in every converter, around test mode and rst_n pulses.
    // After an odd count, B holds the newest states and the first step after
    // the reset must read it. After an even count, a slot left disabled in
    // that step must be copied from the states of the last step before the reset.
    task step_record_trials();
      record_steps = 0;
      foreach (record_count[s])
        record_count[s] = 0;

      $display("dpb_tb: step record: BIST and the counting type after the power-up reset");
      expect_current_buffer("after the power-up reset");
      write_reg(A_BIST_CTRL, 1);
      wait_cycles(BIST_CYCLES - 400);
      wait_bist();
      load_counting_type();

      $display("dpb_tb: step record: one step, then test mode");
      counting_step('1, "step before test mode");
      stop_bank();
      expect_current_buffer("with the bank stopped");
      scan_test_in_reset();
      expect_current_buffer("after test mode");
      check_counters();
      counting_step('1, "first step after test mode");

      $display("dpb_tb: step record: three steps, then rst_n alone");
      counting_step('1, "step before rst_n");
      stop_bank();
      expect_current_buffer("with the bank stopped");
      core_reset_pulse();
      expect_current_buffer("after rst_n");
      check_counters();
      counting_step('1, "first step after rst_n");

      $display("dpb_tb: step record: four steps, test mode, then slot 0 disabled for one step");
      stop_bank();
      expect_current_buffer("with the bank stopped");
      scan_test_in_reset();
      expect_current_buffer("after test mode");
      check_counters();
      counting_step(8'hFE, "first step after test mode, slot 0 disabled");
      counting_step('1, "second step after test mode, slot 0 enabled");

      $display("dpb_tb: step record: six steps, rst_n alone, then slot 0 disabled for one step");
      stop_bank();
      expect_current_buffer("with the bank stopped");
      core_reset_pulse();
      expect_current_buffer("after rst_n");
      check_counters();
      counting_step(8'hFE, "first step after rst_n, slot 0 disabled");
      counting_step('1, "second step after rst_n, slot 0 enabled");
      stop_bank();
      check_counters();
      expect_no_unknown_currents();

      // leave the slot table empty, so the next step copies the rows of the last one here
      for (int s = 0; s < SLOTS; s++)
        set_slot(s, 0, 0, 4'h0);
    endtask

    task test_resets();
      bit [31:0] data;
      watchdog_cycles = 380_000;
      start_bench();

      $display("dpb_tb: the step record across test mode and core resets");
      step_record_trials();

      // state columns of type 0 are zero, so states left unknown by a cut step reach no current
      write_reg(A_COEF_ADDR, 0);
      for (int i = 0; i < 4; i++)
        for (int n = 0; n < OPERANDS; n++)
          write_reg(A_COEF_DATA, n < STATES ? 0 : random_coef(13));
      load_states(0, 4'h1, 20);
      setup_reset_slot();
      send_slots(8'b0000_0001, 21);
      wait_voltages();
      run_step();

      $display("dpb_tb: a reset in each cycle of an APB access, with link traffic");
      stop_bank();
      for (int kind = 0; kind < 3; kind++)
        for (int position = 0; position < 14; position++) begin
          for (int v = 0; v < 12; v++)
            send_voltage($urandom_range(1), $urandom_range(9), $urandom_range(7), $urandom_range(3),
                         random_phasor(22), $urandom_range(6));
          reset_trial(kind, position);
        end
      wait_voltages();
      check_counters();

      $display("dpb_tb: one reset alone in every cycle of a load, a counter clear and a read");
      // row 0 of type 1 passes state 0 through, so each load shows as a current of slot 2
      set_slot(0, 0, 0, 4'h0);
      write_reg(A_COEF_ADDR, {20'b0, 3'd1, 4'd0, 5'd0});
      for (int n = 0; n < 4 * OPERANDS; n++)
        write_reg(A_COEF_DATA, n == 0 ? COEF_ONE : 0);
      load_states(2, 4'h1, 20);
      for (int core = 1; core >= 0; core--) begin
        request_trials(core, REQUEST_LOAD);
        request_trials(core, REQUEST_CLEAR);
        request_trials(core, REQUEST_READ);
      end
      set_slot(2, 0, 0, 4'h0);

      $display("dpb_tb: core reset alone in mid-step");
      setup_reset_slot();
      send_slots(8'b0000_0001, 21);
      wait_voltages();
      strobe_now();
      send_slots(8'b0000_0001, 21);
      wait_step_end();
      wait_voltages();
      strobe_now();
      send_slots(8'b0000_0011, 21);
      // land the reset after the currents of row 0, while the later rows still run
      while (model.step_phase == RUNNING)
        @(negedge io.clk);
      wait_cycles($urandom_range(40, 1));
      assert_resets(1, 0);
      wait_cycles(2);
      expect_access(0, A_STATUS, 0, 1);
      expect_access(1, A_CTRL, 1, 1);
      #(CORE_RESET_MIN_NS + $urandom_range(200));
      release_resets(1, 0);
      expect_access(0, A_ID, 0, 1, 1);
      wait_voltages();
      wait_ready();
      check_reg(A_CTRL);
      check_reg(A_SLOT);
      check_reg(A_STATUS);
      check_counters();
      steps_after_reset();

      $display("dpb_tb: APB reset alone in mid-step");
      send_slots(8'b0000_0001, 21);
      wait_voltages();
      strobe_now();
      send_slots(8'b0000_0001, 21);
      wait_cycles($urandom_range(40, 5));
      fork
        check_reg(A_SLOT);
        begin
          #($urandom_range(60_000, 1_000) / 1000.0);
          assert_resets(0, 1);
        end
      join
      #(APB_RESET_MIN_NS);
      release_resets(0, 1);
      expect_access(0, A_ID, 0, 1, 1);
      wait_ready();
      wait_step_end();
      wait_voltages();
      check_reg(A_CTRL);
      check_reg(A_SLOT);
      check_counters();
      run_step();

      $display("dpb_tb: both resets together from a random state");
      write_reg(A_STATE_RE, $urandom);
      write_reg(A_PARITY_INJECT, $urandom_range(3));
      for (int s = 1; s < SLOTS; s++)
        set_slot(s, 0, $urandom_range(7), $urandom_range(15));
      send_slots(8'b0000_0001, 21);
      wait_voltages();
      strobe_now();
      send_slots(8'b1000_0001, 21);
      // land the resets while row 0 is in flight, before its currents leave
      wait_cycles($urandom_range(25, 5));
      fork
        check_reg(A_STATUS);
        begin
          #($urandom_range(100_000, 1_000) / 1000.0);
          assert_resets(1, 1);
        end
      join
      #(RESET_MIN_NS);
      release_resets(1, 1);
      expect_access(0, A_ID, 0, 1, 1);
      wait_ready();
      for (bit [11:0] offset = 0; offset <= A_PARITY_INJECT; offset += 4)
        if (model.mapped(offset) && !model.write_only(offset))
          check_reg(offset);

      $display("dpb_tb: normal operation after the resets");
      wait_voltages();
      steps_after_reset();

      $display("dpb_tb: exact release latencies");
      stop_bank();
      release_drops();
      ready_latency();

      $display("dpb_tb: APB reset across loads and SLOT writes, in each clk cycle after the setup edge");
      apb_reset_sweep();

      // BIST clears every SRAM, so these trials come last. Each started BIST runs
      // for 10,296 cycles, so seed 10 takes the odd and seed 12 the even cycles
      // of the APB reset.
      $display("dpb_tb: one reset alone in every cycle of a BIST start");
      request_trials(1, REQUEST_BIST);
      request_trials(0, REQUEST_BIST, (seed / 2) % 2, 2);

      $display("dpb_tb: core reset alone in the SRAM accesses of BIST");
      core_reset_in_bist();

      $display("dpb_tb: loads and steps after the cut BIST");
      steps_after_bist_cut();

      $display("dpb_tb: APB reset alone in the SRAM accesses of a new BIST");
      apb_reset_in_bist();
    endtask

    // Release rst_n half a clk cycle before a sampling edge, with a voltage for
    // a lane of 8 or more in every cycle: the core counts those it samples after leaving reset.
    task release_drops();
      bit [31:0] drops;
      @(negedge io.clk);
      assert_resets(1, 0);
      #(CORE_RESET_MIN_NS);
      @(negedge io.clk);
      release_resets(1, 0);
      link_hold = 1;
      for (int c = 0; c < RELEASE_WINDOW; c++) begin
        io.link_in_valid = 1;
        io.link_in_tag = input_tag($urandom_range(1), $urandom_range(15, LANES), $urandom_range(SLOTS - 1),
                                   $urandom_range(INPUTS - 1));
        io.link_in_data = random_phasor(22);
        @(negedge io.clk);
      end
      io.link_in_valid = 0;
      link_hold = 0;
      wait_ready();
      read_reg(A_DROP_COUNT, drops);
      $display("dpb_tb: %0d of %0d voltages after the release counted", drops, RELEASE_WINDOW);
      if (drops != RELEASE_WINDOW - CORE_RELEASE_EDGE)
        model.fail($sformatf("core left reset with %0d of %0d voltages counted, expected %0d",
                             drops, RELEASE_WINDOW, RELEASE_WINDOW - CORE_RELEASE_EDGE));
    endtask

    // Release apb_rst_n alone at a falling apb_clk edge and start a read p cycles
    // later: it fails while the core-ready flag is still clear.
    task ready_latency();
      response_t response;
      for (int p = 0; p < 6; p++) begin
        @(negedge io.apb_clk);
        assert_resets(0, 1);
        #(APB_RESET_MIN_NS);
        @(negedge io.apb_clk);
        release_resets(0, 1);
        repeat (p)
          @(negedge io.apb_clk);
        apb_transfer(0, A_ID, 0, 1, response);
        $display("dpb_tb: read started %0d apb_clk cycles after the APB reset: slverr %0d", p, response.error);
        if (response.error != (p < READY_APB_EDGE))
          model.fail($sformatf("read started %0d apb_clk cycles after the APB reset: slverr %0d", p,
                               response.error));
        wait_ready();
      end
    endtask

    // ------------------------------------------------------------------ APB reset sweep

    // edges recorded during a sweep trial
    bit  sweep_watching;
    bit  sweep_recording;
    real sweep_clk_times [$];
    real sweep_apb_times [$];
    bit [7:0] sweep_slot [SLOTS];

    // outcome table, row SWEEP_ROWS - 1 for a fall before the setup phase
    int sweep_load_trials [SWEEP_ROWS];
    int sweep_load_taken [SWEEP_ROWS];
    int sweep_slot_trials [SWEEP_ROWS];
    int sweep_slot_taken [SWEEP_ROWS];
    int sweep_answered;
    int group_loads;
    int group_load_taken;
    int group_slots;
    int group_slot_taken;
    int group_low;
    int group_high;
    int ready_failed;
    int ready_passed;
    int ready_fail_high;
    int ready_pass_low;

    task sweep_watch();
      fork
        forever begin
          @(posedge io.clk);
          if (sweep_recording)
            sweep_clk_times.push_back($realtime);
        end
        forever begin
          @(posedge io.apb_clk);
          if (sweep_recording)
            sweep_apb_times.push_back($realtime);
        end
      join_none
    endtask

    function int clk_edges_between(real after_ns, real before_ns);
      int count = 0;
      foreach (sweep_clk_times[index])
        if (sweep_clk_times[index] > after_ns && sweep_clk_times[index] < before_ns)
          count++;
      return count;
    endfunction

    function int apb_edges_through(real after_ns, real until_ns);
      int count = 0;
      foreach (sweep_apb_times[index])
        if (sweep_apb_times[index] > after_ns && sweep_apb_times[index] <= until_ns)
          count++;
      return count;
    endfunction

    function string access_kind(bit write);
      return write ? "write" : "read";
    endfunction

    function bit [11:0] coef_next(bit [11:0] address);
      bit [4:0] n = address[4:0];
      bit [3:0] i = address[8:5];
      bit [2:0] t = address[11:9];
      if (n == 5'(OPERANDS - 1)) begin
        n = 0;
        i = i + 1;
        if (i == 0)
          t = t + 1;
      end
      else
        n = n + 1;
      return {t, i, n};
    endfunction

    // Draw an address that crosses a row or type boundary in about half the
    // trials. The wrap of t past 7 is left out of the sweep.
    function bit [11:0] coef_start();
      bit [2:0] t = 3'($urandom_range(TYPES - 1));
      bit [3:0] i = 4'($urandom_range(15));
      bit [4:0] n = 5'($urandom_range(OPERANDS - 1));
      if ($urandom_range(1))
        n = 5'($urandom_range(OPERANDS - 1, OPERANDS - 2));
      if (t == 3'(TYPES - 1) && i == 4'd15 && n >= 5'(OPERANDS - 2))
        t = 3'($urandom_range(TYPES - 2));
      return {t, i, n};
    endfunction

    function int table_row(bit early, int edges);
      if (early)
        return SWEEP_ROWS - 1;
      return edges < SWEEP_ROWS - 2 ? edges : SWEEP_ROWS - 2;
    endfunction

    // Run one transfer from the next falling apb_clk edge. The bus stays as it
    // is after the answer, so polls can follow back to back.
    task sweep_access(input bit write, input bit [11:0] addr, input bit [31:0] data,
                      output bit error, output bit [31:0] rdata, output real setup_ns);
      int waits = 0;
      @(negedge io.apb_clk);
      io.apb_sel = 1;
      io.apb_enable = 0;
      io.apb_write = write;
      io.apb_addr = addr;
      io.apb_wdata = write ? data : $urandom;
      @(posedge io.apb_clk);
      setup_ns = $realtime;
      @(negedge io.apb_clk);
      io.apb_enable = 1;
      forever begin
        @(posedge io.apb_clk);
        if (out.apb_ready === 1'b1)
          break;
        waits++;
        if (waits > APB_TIMEOUT) begin
          model.fail($sformatf("sweep: %s %03x got no answer", access_kind(write), addr));
          break;
        end
      end
      error = (out.apb_slverr !== 1'b0);
      rdata = out.apb_rdata;
      if (error && rdata !== '0)
        model.fail($sformatf("sweep: failed %s %03x read %08x", access_kind(write), addr, rdata));
    endtask

    task sweep_idle();
      @(negedge io.apb_clk);
      io.apb_sel = 0;
      io.apb_enable = 0;
    endtask

    task sweep_write(bit [11:0] addr, bit [31:0] data);
      bit error;
      bit [31:0] rdata;
      real setup_ns;
      sweep_access(1, addr, data, error, rdata, setup_ns);
      if (error)
        model.fail($sformatf("sweep: write %03x failed", addr));
      else
        model.apply_write(addr, data);
    endtask

    task sweep_read(input bit [11:0] addr, output bit [31:0] rdata);
      bit error;
      real setup_ns;
      sweep_access(0, addr, 0, error, rdata, setup_ns);
      if (error)
        model.fail($sformatf("sweep: read %03x failed", addr));
    endtask

    // Poll until the core-ready flag lets an access through, with up to two
    // idle cycles before each read so that the setup phases land on every edge.
    // An access whose setup phase is sampled at one of the first five apb_clk
    // edges after release_ns must fail, and one from the sixth edge on must not.
    task sweep_poll(input bit [11:0] addr, input real release_ns, output bit [31:0] rdata);
      bit error = 1;
      real setup_ns;
      int polls = 0;
      int number;
      while (error && polls < SWEEP_POLL_LIMIT) begin
        repeat ($urandom_range(2))
          sweep_idle();
        sweep_access(0, addr, 0, error, rdata, setup_ns);
        polls++;
        number = apb_edges_through(release_ns, setup_ns);
        if (number < SWEEP_READY_EDGE && !error)
          model.fail($sformatf("sweep: read %03x at apb_clk edge %0d after the release succeeded", addr, number));
        if (number >= SWEEP_READY_EDGE && error)
          model.fail($sformatf("sweep: read %03x at apb_clk edge %0d after the release failed", addr, number));
        if (error) begin
          ready_failed++;
          if (number > ready_fail_high)
            ready_fail_high = number;
        end
        else begin
          ready_passed++;
          if (number < ready_pass_low)
            ready_pass_low = number;
        end
      end
      if (error)
        model.fail($sformatf("sweep: read %03x still failing after %0d polls", addr, polls));
    endtask

    // Write COEF_DATA or SLOT[s] with the fall of apb_rst_n offset_ns after the
    // apb_clk edge that samples the setup phase (before it when negative). The
    // rising clk edges in between are counted from the recorded clock.
    task sweep_trial(input bit load, input real offset_ns);
      bit [11:0] start_address;
      bit [11:0] addr;
      bit [31:0] data;
      bit [31:0] rdata;
      bit [31:0] again;
      bit [7:0]  old_slot;
      bit [7:0]  new_slot;
      int        s = 0;
      real       drive_ns;
      real       setup_ns = 0.0;
      real       fall_ns = 0.0;
      real       release_ns;
      real       hold_ns;
      bit        answered = 0;
      bit        answer_error = 0;
      bit        taken = 0;
      bit        early;
      int        edges;
      int        row;
      string     name;

      // set the known state
      if (load) begin
        start_address = coef_start();
        sweep_write(A_COEF_ADDR, {20'b0, start_address});
        addr = A_COEF_DATA;
        data = $urandom;
      end
      else begin
        s = $urandom_range(SLOTS - 1);
        old_slot = sweep_slot[s];
        new_slot = 8'($urandom);
        if (new_slot == old_slot)
          new_slot = ~old_slot;
        addr = A_SLOT + 12'(4 * s);
        data = {24'($urandom), new_slot};
      end
      sweep_idle();
      sweep_clk_times.delete();
      sweep_apb_times.delete();
      sweep_recording = 1;

      // drive the write and drop apb_rst_n at its time
      @(negedge io.apb_clk);
      drive_ns = $realtime + APB_PERIOD_NS;
      fork
        begin
          int waits = 0;
          @(negedge io.apb_clk);
          io.apb_sel = 1;
          io.apb_enable = 0;
          io.apb_write = 1;
          io.apb_addr = addr;
          io.apb_wdata = data;
          @(posedge io.apb_clk);
          setup_ns = $realtime;
          if (io.apb_rst_n === 1'b1) begin
            @(negedge io.apb_clk or negedge io.apb_rst_n);
            if (io.apb_rst_n === 1'b1) begin
              io.apb_enable = 1;
              forever begin
                @(posedge io.apb_clk or negedge io.apb_rst_n);
                if (io.apb_rst_n !== 1'b1)
                  break;
                if (out.apb_ready === 1'b1) begin
                  answered = 1;
                  answer_error = (out.apb_slverr !== 1'b0);
                  break;
                end
                waits++;
                if (waits > APB_TIMEOUT) begin
                  model.fail("sweep: cut write got no answer before the reset");
                  break;
                end
              end
            end
          end
          else
            @(negedge io.apb_clk);
          if (answered)
            @(negedge io.apb_clk);
          io.apb_sel = 0;
          io.apb_enable = 0;
        end
        begin
          #(drive_ns + APB_PERIOD_NS / 2.0 + offset_ns - $realtime);
          assert_resets(0, 1);
          fall_ns = $realtime;
        end
      join

      // hold the reset for a varied length, then release it between apb_clk edges
      hold_ns = APB_RESET_MIN_NS + $urandom_range(40_000) / 1000.0;
      if (fall_ns + hold_ns > $realtime)
        #(fall_ns + hold_ns - $realtime);
      @(posedge io.apb_clk);
      #($urandom_range(19_500, 500) / 1000.0);
      release_resets(0, 1);
      release_ns = $realtime;

      // read the register back once the core-ready flag is set, and again
      sweep_poll(load ? A_COEF_ADDR : addr, release_ns, rdata);
      sweep_read(load ? A_COEF_ADDR : addr, again);
      sweep_idle();
      sweep_recording = 0;

      // count the clk edges between the setup edge and the fall
      early = (fall_ns < setup_ns);
      edges = early ? 0 : clk_edges_between(setup_ns, fall_ns);
      if (load)
        name = "load";
      else
        name = $sformatf("SLOT[%0d] write", s);
      if (early)
        name = $sformatf("%s with the fall at %0.3f ns before the setup edge at %0.3f ns", name, fall_ns, setup_ns);
      else
        name = $sformatf("%s with the fall at %0.3f ns, %0d clk edges after the setup edge at %0.3f ns", name,
                         fall_ns, edges, setup_ns);
      if (again !== rdata)
        model.fail($sformatf("sweep: %s: read %08x, then %08x", name, rdata, again));

      // find whether the write was carried out, and tell the model
      if (load) begin
        if (rdata == {20'b0, start_address})
          taken = 0;
        else if (rdata == {20'b0, coef_next(start_address)})
          taken = 1;
        else if (rdata == {20'b0, coef_next(coef_next(start_address))}) begin
          taken = 1;
          model.fail($sformatf("sweep: %s: COEF_ADDR %03x went to %03x, carried out twice", name, start_address,
                               rdata));
        end
        else
          model.fail($sformatf("sweep: %s: COEF_ADDR %03x went to %08x", name, start_address, rdata));
        if (taken)
          model.apply_write(addr, data);
        model.coef_addr = rdata[11:0];
      end
      else begin
        if (rdata == {24'b0, old_slot})
          taken = 0;
        else if (rdata == {24'b0, new_slot})
          taken = 1;
        else
          model.fail($sformatf("sweep: %s: read %08x, expected %02x or %02x", name, rdata, old_slot, new_slot));
        sweep_slot[s] = rdata[7:0];
        model.slot[s] = rdata[7:0];
      end

      // judge the outcome by the edge count
      if (answered) begin
        sweep_answered++;
        if (answer_error)
          model.fail($sformatf("sweep: %s: write answered with an error before the reset", name));
        if (!taken)
          model.fail($sformatf("sweep: %s: write answered before the reset but not carried out", name));
      end
      else if (early && taken)
        model.fail($sformatf("sweep: %s: carried out although the reset fell before its setup phase", name));
      else if (!early && edges >= SWEEP_SURE_EDGES && !taken)
        model.fail($sformatf("sweep: %s: not carried out", name));

      // tally
      row = table_row(early, edges);
      if (load) begin
        sweep_load_trials[row]++;
        sweep_load_taken[row] += taken;
        group_loads++;
        group_load_taken += taken;
      end
      else begin
        sweep_slot_trials[row]++;
        sweep_slot_taken[row] += taken;
        group_slots++;
        group_slot_taken += taken;
      end
      if (!early) begin
        if (edges < group_low)
          group_low = edges;
        if (edges > group_high)
          group_high = edges;
      end
    endtask

    function void group_start();
      group_loads = 0;
      group_load_taken = 0;
      group_slots = 0;
      group_slot_taken = 0;
      group_low = 1_000;
      group_high = -1;
    endfunction

    // Sweep the fall of apb_rst_n across COEF_DATA loads and SLOT writes with
    // the bank stopped, and restore the slots afterwards.
    task apb_reset_sweep();
      bit [7:0] slots_before [SLOTS];
      real fraction;
      real offset_ns;
      int swept;

      // clear the sweep's state and watch both clocks
      sweep_recording = 0;
      sweep_answered = 0;
      ready_failed = 0;
      ready_passed = 0;
      ready_fail_high = 0;
      ready_pass_low = 1_000;
      sweep_clk_times.delete();
      sweep_apb_times.delete();
      for (int row = 0; row < SWEEP_ROWS; row++) begin
        sweep_load_trials[row] = 0;
        sweep_load_taken[row] = 0;
        sweep_slot_trials[row] = 0;
        sweep_slot_taken[row] = 0;
      end
      if (!sweep_watching)
        sweep_watch();
      sweep_watching = 1;

      // take the bus from the idle driver, and start from the model's slots
      if (!model.stopped())
        model.fail("sweep: the bank is not stopped");
      apb_claim = 1;
      for (int index = 0; index < SLOTS; index++) begin
        slots_before[index] = model.slot[index];
        sweep_slot[index] = model.slot[index];
      end
      $display("dpb_tb: APB reset sweep at clk %0.3f ns", period_ns);

      // sweep the fall over offsets and phases after the setup edge
      for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
        group_start();
        fraction = $urandom_range(999, 1) / 1000.0;
        for (int phase = 0; phase < SWEEP_LOAD_PHASES; phase++) begin
          offset_ns = (offset + (phase + fraction) / SWEEP_LOAD_PHASES) * period_ns;
          sweep_trial(1, offset_ns);
        end
        for (int phase = 0; phase < SWEEP_SLOT_PHASES; phase++) begin
          offset_ns = (offset + $urandom_range(999, 1) / 1000.0) * period_ns;
          sweep_trial(0, offset_ns);
        end
        $display("dpb_tb: sweep offset %2d: %0d to %0d clk edges, loads %0d of %0d carried out, SLOT writes %0d of %0d",
                 offset, group_low, group_high, group_load_taken, group_loads, group_slot_taken, group_slots);
      end

      // drop the reset before the setup phase is sampled
      group_start();
      fraction = $urandom_range(999, 1) / 1000.0;
      for (int index = 0; index < SWEEP_EARLY_LOADS; index++)
        sweep_trial(1, -(0.5 + (index + fraction) * SWEEP_EARLY_SPAN_NS / SWEEP_EARLY_LOADS));
      for (int index = 0; index < SWEEP_EARLY_SLOTS; index++)
        sweep_trial(0, -(0.5 + (index + fraction) * SWEEP_EARLY_SPAN_NS / SWEEP_EARLY_SLOTS));
      $display("dpb_tb: sweep before the setup edge: loads %0d of %0d carried out, SLOT writes %0d of %0d",
               group_load_taken, group_loads, group_slot_taken, group_slots);

      // print the outcome per edge count
      $display("dpb_tb: sweep %-9s %6s %12s %5s %12s %12s %5s", "clk edges", "loads", "carried out", "not",
               "SLOT writes", "carried out", "not");
      for (int row = 0; row < SWEEP_ROWS; row++)
        if (sweep_load_trials[row] + sweep_slot_trials[row] > 0)
          $display("dpb_tb: sweep %-9s %6d %12d %5d %12d %12d %5d",
                   row == SWEEP_ROWS - 1 ? "before" : (row == SWEEP_ROWS - 2 ? $sformatf("%0d+", row) :
                                                       $sformatf("%0d", row)),
                   sweep_load_trials[row], sweep_load_taken[row], sweep_load_trials[row] - sweep_load_taken[row],
                   sweep_slot_trials[row], sweep_slot_taken[row], sweep_slot_trials[row] - sweep_slot_taken[row]);
      $display("dpb_tb: sweep: after each release %0d reads failed up to apb_clk edge %0d, %0d passed from edge %0d",
               ready_failed, ready_fail_high, ready_passed, ready_pass_low);
      if (sweep_answered > 0)
        $display("dpb_tb: sweep: %0d writes were answered before the reset fell", sweep_answered);

      // check that every part of the table was tried
      swept = 0;
      for (int row = 0; row < SWEEP_SURE_EDGES; row++)
        swept += sweep_slot_trials[row];
      if (swept == 0)
        model.fail("sweep: no SLOT write at 0 to 3 clk edges");
      swept = 0;
      for (int row = SWEEP_SURE_EDGES; row < SWEEP_ROWS - 1; row++)
        swept += sweep_slot_trials[row];
      if (swept == 0)
        model.fail("sweep: no SLOT write at 4 or more clk edges");
      if (sweep_slot_trials[SWEEP_ROWS - 1] == 0)
        model.fail("sweep: no SLOT write with the fall before the setup phase");
      for (int row = 1; row <= SWEEP_EDGES; row++)
        if (sweep_load_trials[row] == 0)
          model.fail($sformatf("sweep: no load at %0d clk edges", row));
      if (sweep_load_trials[SWEEP_ROWS - 1] == 0)
        model.fail("sweep: no load with the fall before the setup phase");
      if (ready_fail_high != SWEEP_READY_EDGE - 1 || ready_pass_low != SWEEP_READY_EDGE)
        model.fail($sformatf("sweep: reads after the release reached edges %0d (failing) and %0d (passing), not %0d and %0d",
                             ready_fail_high, ready_pass_low, SWEEP_READY_EDGE - 1, SWEEP_READY_EDGE));

      // hand the bus back and restore the slots
      apb_claim = 0;
      for (int index = 0; index < SLOTS; index++)
        if (model.slot[index] != slots_before[index])
          write_reg(A_SLOT + 4 * index, {24'b0, slots_before[index]});
      check_reg(A_COEF_ADDR);
    endtask

    task test_reset_sweep();
      start_bench();
      stop_bank();
      apb_reset_sweep();
      check_all_registers();
    endtask

    // ------------------------------------------------------------------ voltage timing

    // Voltages in the cycles around a strobe edge: up to the edge they serve the starting step.
    task timing_step(ref bit skip [LANES][INPUTS]);
      voltage_t plan [int];
      voltage_t entry;
      bit later [LANES][INPUTS];
      longint edge_cycle;
      int lane, k;
      int offset;

      // every input, then a burst into the edge, then a few after it
      offset = -48;
      for (int l = 0; l < LANES; l++)
        for (int j = 0; j < INPUTS; j++)
          if (!skip[l][j]) begin
            entry.tag = input_tag(bank, l, 0, j);
            entry.data = random_phasor(21);
            plan[offset] = entry;
            offset++;
          end
      for (offset = -16; offset <= 0; offset++) begin
        entry.tag = input_tag(bank, $urandom_range(LANES - 1), 0, $urandom_range(INPUTS - 1));
        entry.data = random_phasor(21);
        plan[offset] = entry;
      end
      foreach (later[l, j])
        later[l][j] = 0;
      for (offset = 1; offset <= 8; offset++) begin
        entry = plan[0];
        if (offset > 1) begin
          entry.tag = input_tag(bank, $urandom_range(LANES - 1), 0, $urandom_range(INPUTS - 1));
        end
        entry.data = random_phasor(21);
        plan[offset] = entry;
        later[entry.tag[8:5]][entry.tag[1:0]] = 1;
      end

      // drive the plan and the strobe cycle by cycle
      link_hold = 1;
      edge_cycle = cycle() + 60;
      wait_until(edge_cycle - 50);
      for (longint c = edge_cycle - 49; c <= edge_cycle + 9; c++) begin
        offset = c - edge_cycle;
        io.step_strobe = (offset == 0);
        if (plan.exists(offset)) begin
          io.link_in_valid = 1;
          io.link_in_tag = plan[offset].tag;
          io.link_in_data = plan[offset].data;
        end
        else
          io.link_in_valid = 0;
        @(negedge io.clk);
      end
      io.link_in_valid = 0;
      link_hold = 0;
      skip = later;
      wait_step_end();
    endtask

    task test_timing();
      bit skip [LANES][INPUTS];
      start_bench();
      load_rows(7, 0, 4, 11, 13);
      load_states(0, 4'h1, 20);
      set_slot(0, 1, 7, 4'h1);
      set_ctrl(1);
      foreach (skip[l, j])
        skip[l][j] = 0;
      for (int step = 0; step < 8; step++) begin
        $display("dpb_tb: voltages around strobe edge %0d", step + 1);
        timing_step(skip);
      end
      check_counters();
      expect_no_unknown_currents();
    endtask

  endclass

endpackage
