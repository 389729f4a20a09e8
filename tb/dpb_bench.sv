// Converter bank bench procedures

`timescale 1ns/1ps

package dpb_bench_pkg;

  import dpb_pkg::*;
  import dpb_model_pkg::*;

  localparam real APB_PERIOD_NS = 20.0;
  localparam real CORE_RESET_MIN_NS = 80.0;
  localparam real APB_RESET_MIN_NS = 40.0;
  localparam real RESET_MIN_NS = CORE_RESET_MIN_NS;
  localparam real RESET_EDGE_NS = 1.0;
  localparam real SCAN_MODE_LOW_NS = 2.0;
  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam int READY_APB_CYCLES = 6;
  localparam int APB_TIMEOUT = 64;
  localparam int BIST_CYCLES = 10_296;
  localparam int BIST_SLACK = 0;
  localparam int RELEASE_WINDOW = 32;
  localparam int CORE_RELEASE_EDGE = 2;
  localparam int READY_APB_EDGE = 5;
  localparam int CORE_RESET_ANSWER_EDGES = 5;

  typedef struct {
    bit [TAG_W-1:0]    tag;
    bit [PHASOR_W-1:0] data;
    int                gap;
  } voltage_t;

  typedef struct {
    bit [31:0] rdata;
    bit        error;
    bit        aborted;
    int        waits;
    real       finish_ns;
  } response_t;

  class dpb_bench;

    virtual dpb_tb_in_if io;
    virtual dpb_tb_out_if out;
    dpb_model model;

    // run settings
    string  test;
    int     seed;
    real    period_ns;
    longint watchdog_cycles;

    // bench state
    bit       judging;
    // set in test mode, whose loads, voltages and steps the model is not told of
    bit       unmodelled;
    // set while the bench drives clk and apb_clk with one waveform for scan shift
    bit       tester_clocks;
    bit       link_hold;
    bit       apb_claim;
    bit       bank;
    real      ready_ns;
    voltage_t voltage_queue [$];
    longint   start_cycle [$];
    real      start_ns [$];
    response_t last;

    function new(virtual dpb_tb_in_if io, virtual dpb_tb_out_if out, dpb_model model);
      this.io = io;
      this.out = out;
      this.model = model;
      judging = 0;
      unmodelled = 0;
      tester_clocks = 0;
      link_hold = 0;
      apb_claim = 0;
      bank = 0;
      ready_ns = 0.0;
      watchdog_cycles = 120_000;
    endfunction

    function longint cycle();
      return model.cycle;
    endfunction

    // ---------------------------------------------------------------- solver

    function bit [HALF_W-1:0] random_half(int bits);
      bit [63:0] value = {$urandom, $urandom};
      if (bits >= HALF_W)
        return value[HALF_W-1:0];
      return HALF_W'($signed(value[HALF_W-1:0] << (HALF_W - bits)) >>> (HALF_W - bits));
    endfunction

    function bit [PHASOR_W-1:0] random_phasor(int bits);
      return {random_half(bits), random_half(bits)};
    endfunction

    function bit [TAG_W-1:0] input_tag(bit tag_bank, int lane, int s, int k);
      return {tag_bank, lane[3:0], s[2:0], k[1:0]};
    endfunction

    function void send_voltage(bit tag_bank, int lane, int s, int k, bit [PHASOR_W-1:0] data, int gap = 0);
      voltage_t entry;
      entry.tag = input_tag(tag_bank, lane, s, k);
      entry.data = data;
      entry.gap = gap;
      voltage_queue.push_back(entry);
    endfunction

    // Queue every input of the given slots in a random order.
    function void send_slots(bit [SLOTS-1:0] slots, int bits, int gap_max = 0);
      voltage_t batch [$];
      voltage_t entry;
      for (int s = 0; s < SLOTS; s++)
        if (slots[s])
          for (int lane = 0; lane < LANES; lane++)
            for (int k = 0; k < INPUTS; k++) begin
              entry.tag = input_tag(bank, lane, s, k);
              entry.data = random_phasor(bits);
              entry.gap = (gap_max > 0) ? $urandom_range(gap_max) : 0;
              batch.push_back(entry);
            end
      batch.shuffle();
      foreach (batch[index])
        voltage_queue.push_back(batch[index]);
    endfunction

    // Drive the next queued voltage, honouring its gap of idle cycles.
    function void drive_link();
      if (link_hold)
        return;
      if (voltage_queue.size() > 0 && voltage_queue[0].gap == 0) begin
        io.link_in_valid = 1;
        io.link_in_tag = voltage_queue[0].tag;
        io.link_in_data = voltage_queue[0].data;
        void'(voltage_queue.pop_front());
      end
      else begin
        if (voltage_queue.size() > 0)
          voltage_queue[0].gap--;
        io.link_in_valid = 0;
        io.link_in_tag = $urandom;
        io.link_in_data = {$urandom, $urandom};
      end
    endfunction

    task wait_voltages();
      while (voltage_queue.size() > 0)
        @(negedge io.clk);
      @(negedge io.clk);
    endtask

    task wait_cycles(int count);
      repeat (count)
        @(negedge io.clk);
    endtask

    task wait_until(longint edge_cycle);
      @(negedge io.clk);
      while (cycle() < edge_cycle)
        @(negedge io.clk);
    endtask

    // ---------------------------------------------------------------- strobe and steps

    // Raise the strobe so that the edge numbered edge_cycle samples it.
    task strobe_at(longint edge_cycle, int high = 1);
      @(negedge io.clk);
      if (cycle() >= edge_cycle)
        model.fail($sformatf("strobe for edge %0d came late", edge_cycle));
      while (cycle() < edge_cycle - 1)
        @(negedge io.clk);
      io.step_strobe = 1;
      repeat (high)
        @(negedge io.clk);
      io.step_strobe = 0;
    endtask

    task strobe_now(int high = 1);
      strobe_at(cycle() + 2, high);
    endtask

    // Wait for the step's currents, then for BUSY to fall. Rows that the step
    // copies may come after its last current, so BUSY is polled up to the step limit.
    task wait_step_end();
      bit [31:0] status;
      longint limit = cycle() + STEP_LIMIT + 100;
      while (model.step_phase == RUNNING && cycle() < limit)
        @(negedge io.clk);
      while (model.step_phase != IDLE && cycle() < limit)
        read_reg(A_STATUS, status);
      if (model.step_phase != IDLE)
        model.fail("step did not end");
    endtask

    task run_step();
      strobe_now();
      wait_step_end();
    endtask

    // ---------------------------------------------------------------- APB

    // One APB3 transfer; with now set the setup phase starts at once.
    task apb_transfer(bit write, bit [11:0] addr, bit [31:0] data, bit now, output response_t response);
      response.rdata = '0;
      response.error = 0;
      response.aborted = 0;
      response.waits = 0;
      if (!now)
        @(negedge io.apb_clk);
      apb_claim = 1;
      io.apb_sel = 1;
      io.apb_enable = 0;
      io.apb_write = write;
      io.apb_addr = addr;
      io.apb_wdata = write ? data : $urandom;
      @(posedge io.apb_clk or negedge io.apb_rst_n);
      if (io.apb_rst_n === 1'b1) begin
        @(negedge io.apb_clk or negedge io.apb_rst_n);
        if (io.apb_rst_n === 1'b1) begin
          io.apb_enable = 1;
          forever begin
            @(posedge io.apb_clk or negedge io.apb_rst_n);
            if (io.apb_rst_n !== 1'b1)
              break;
            if ($isunknown(out.apb_ready))
              model.fail("apb_ready unknown");
            if (out.apb_ready === 1'b1)
              break;
            response.waits++;
            if (response.waits > APB_TIMEOUT) begin
              model.fail($sformatf("APB access to %03x got no response", addr));
              break;
            end
          end
        end
      end
      if (io.apb_rst_n !== 1'b1) begin
        response.aborted = 1;
        io.apb_sel = 0;
        io.apb_enable = 0;
      end
      else begin
        if ($isunknown(out.apb_slverr) || (!write && out.apb_slverr === 1'b0 && $isunknown(out.apb_rdata)))
          model.fail($sformatf("APB response to %03x unknown", addr));
        response.rdata = out.apb_rdata;
        response.error = out.apb_slverr;
      end
      response.finish_ns = $realtime;
      apb_claim = 0;
    endtask

    // Keep the bus idle between transfers; called at each falling apb_clk edge.
    function void idle_apb();
      if (!apb_claim) begin
        io.apb_sel = 0;
        io.apb_enable = 0;
      end
    endfunction

    function bit is_config(bit write, bit [11:0] addr);
      bit [11:0] offset = {addr[11:2], 2'b00};
      return write && (offset == A_CTRL || (offset >= A_SLOT && offset < A_SLOT + 4 * SLOTS));
    endfunction

    // Run one access and judge it against the model.
    task access(bit write, bit [11:0] addr, bit [31:0] data, bit now = 0);
      snapshot_t first, after;
      int expected, expected_after;
      bit [11:0] offset = {addr[11:2], 2'b00};
      bit bist_start = write && offset == A_BIST_CTRL && data[0];
      bit not_ready = $realtime < ready_ns;
      first = model.snapshot();
      expected = model.expect_error(write, addr, data, first);
      if (not_ready && expected == 0)
        expected = -1;
      bist_start = bist_start && expected != 1;
      if (bist_start)
        model.bist_start_sent();
      if (is_config(write, addr))
        model.config_pending = 1;
      apb_transfer(write, addr, data, now, last);
      model.config_pending = 0;
      after = model.snapshot();
      if (last.aborted || after.reset_serial != first.reset_serial) begin
        if (bist_start && model.bist_phase == BIST_STARTING)
          model.bist_phase = BIST_IDLE;
        return;
      end
      if (!bist_start) begin
        expected_after = model.expect_error(write, addr, data, after);
        if (expected_after != expected)
          expected = -1;
      end
      if (after.in_reset && expected == 0)
        expected = -1;
      if (expected >= 0 && last.error != expected[0])
        model.fail($sformatf("%s %03x: slverr %0d, expected %0d", write ? "write" : "read", addr,
                             last.error, expected));
      if (last.waits == 0 && !(last.error && (first.in_reset || not_ready)))
        model.fail($sformatf("%s %03x had no wait state", write ? "write" : "read", addr));
      if (last.error) begin
        if (last.rdata != 0)
          model.fail($sformatf("failed read of %03x returned %08x", addr, last.rdata));
        if (bist_start)
          model.bist_phase = BIST_IDLE;
        return;
      end
      if (write) begin
        if (offset == A_COUNT_CLEAR && data[0])
          model.clear_counters(first);
        else
          model.apply_write(addr, data);
        return;
      end
      model.check_read(addr, last.rdata, first, after);
      if (offset == A_STATUS) begin
        if (!last.rdata[0] && first.step_phase != IDLE && first.step_serial == after.step_serial)
          model.step_idle_seen();
        if (model.bist_phase == BIST_RUNNING) begin
          if (last.rdata[1])
            model.bist_running_at(first.cycle);
          else if (last.rdata[2])
            model.bist_ended_by(after.cycle);
        end
      end
    endtask

    task write_reg(bit [11:0] addr, bit [31:0] data);
      access(1, addr, data);
    endtask

    task read_reg(input bit [11:0] addr, output bit [31:0] data);
      access(0, addr, 0);
      data = last.rdata;
    endtask

    task check_reg(bit [11:0] addr);
      access(0, addr, 0);
    endtask

    // Access that must fail, or must succeed, whatever the model expects.
    task expect_access(bit write, bit [11:0] addr, bit [31:0] data, bit fails, bit now = 0);
      access(write, addr, data, now);
      if (!last.aborted && last.error != fails)
        model.fail($sformatf("%s %03x: slverr %0d, must be %0d", write ? "write" : "read", addr, last.error, fails));
    endtask

    task check_counters();
      for (int c = 0; c < COUNTERS; c++)
        check_reg(A_STEP_COUNT + 4 * c);
    endtask

    task check_all_registers();
      for (bit [11:0] offset = 0; offset <= A_PARITY_INJECT; offset += 4)
        if (model.mapped(offset) && !model.write_only(offset))
          check_reg(offset);
    endtask

    // ---------------------------------------------------------------- resets

    function void assert_resets(bit core, bit apb);
      if (core)
        io.rst_n = 0;
      if (apb)
        io.apb_rst_n = 0;
    endfunction

    function real reset_min_ns(bit core, bit apb);
      return core ? CORE_RESET_MIN_NS : APB_RESET_MIN_NS;
    endfunction

    function void release_resets(bit core, bit apb);
      if (core)
        io.rst_n = 1;
      if (apb)
        io.apb_rst_n = 1;
      ready_ns = $realtime + READY_APB_CYCLES * APB_PERIOD_NS + APB_PERIOD_NS;
    endfunction

    // Poll ID until the APB side has its core-ready flag again.
    task wait_ready();
      for (int tries = 0; tries < 40; tries++) begin
        access(0, A_ID, 0);
        if (!last.error && !last.aborted)
          return;
      end
      model.fail("core-ready never rose");
    endtask

    // Shift random bits into the eight chains, with clk and apb_clk driven by
    // one waveform as in scan test. The shift ends with both clocks low and
    // scan_en still 1, which the exit from test mode then lowers.
    task shift_chains(int cycles);
      // stop the free clocks
      tester_clocks = 1;
      #(2 * APB_PERIOD_NS);

      // shift at the tester's rate
      io.scan_en = 1;
      for (int c = 0; c < cycles; c++) begin
        io.scan_in = CHAINS'($urandom);
        #(SHIFT_PERIOD_NS / 2.0);
        io.clk = 1;
        io.apb_clk = 1;
        #(SHIFT_PERIOD_NS / 2.0);
        io.clk = 0;
        io.apb_clk = 0;
      end
    endtask

    // Leave test mode in the order of the interface (SRAMs in test mode):
    // shifting stopped, both resets asserted, scan_mode lowered while both are
    // low, then each reset released after its minimum length. The model sees
    // the resets, and from their fall on it judges the ports again.
    task leave_test_mode();
      real asserted_ns, scan_low_ns;
      real core_ns = CORE_RESET_MIN_NS + $urandom_range(100);
      real apb_ns = APB_RESET_MIN_NS + $urandom_range(100);

      // stop shifting, then let the clocks run free again
      io.scan_en = 0;
      if (tester_clocks) begin
        #(SHIFT_PERIOD_NS / 2.0);
        tester_clocks = 0;
      end
      wait_cycles(4);

      // assert both resets in test mode
      #(period_ns * $urandom_range(33, 20) / 100.0);
      assert_resets(1, 1);
      asserted_ns = $realtime;
      unmodelled = 0;

      // lower scan_mode between clk edges
      wait_cycles(2);
      #(period_ns * $urandom_range(33, 20) / 100.0);
      io.scan_mode = 0;
      scan_low_ns = $realtime;
      $display("dpb_tb: resets asserted at %0.3f ns, scan_mode low at %0.3f ns", asserted_ns, scan_low_ns);

      // release each reset after its minimum length and after scan_mode fell
      if (asserted_ns + core_ns < scan_low_ns + RESET_EDGE_NS)
        core_ns = scan_low_ns + RESET_EDGE_NS - asserted_ns;
      if (asserted_ns + apb_ns < scan_low_ns + RESET_EDGE_NS)
        apb_ns = scan_low_ns + RESET_EDGE_NS - asserted_ns;
      fork
        begin
          #(asserted_ns + core_ns - $realtime);
          release_resets(1, 0);
        end
        begin
          #(asserted_ns + apb_ns - $realtime);
          release_resets(0, 1);
        end
      join
      wait_ready();
    endtask

    // Both resets from power-up, then the bank bit once ready.
    task start_bench(bit set_bank = 1);
      real judge_ns;
      bank = $urandom_range(1);
      judge_ns = RESET_EDGE_NS + RESET_MIN_NS + $urandom_range(100);

      // Assert both resets just after time zero, with scan_mode still high so that the
      // synchronized resets fall with the pins. Models that reset only at an edge then also
      // reset the flip-flops behind clock gates. The releases keep their times.
      #(RESET_EDGE_NS);
      assert_resets(1, 1);
      #(SCAN_MODE_LOW_NS - RESET_EDGE_NS);
      io.scan_mode = 0;
      #(judge_ns - SCAN_MODE_LOW_NS);
      judging = 1;
      #($urandom_range(20_000) / 1000.0);
      release_resets(1, 0);
      #($urandom_range(20_000) / 1000.0);
      release_resets(0, 1);
      wait_ready();
      if (set_bank)
        set_ctrl(0);
    endtask

    // ---------------------------------------------------------------- loading

    function bit [15:0] random_coef_half(int bits);
      bit [31:0] value = $urandom;
      if (bits >= 16)
        return value[15:0];
      return 16'($signed(value[15:0] << (16 - bits)) >>> (16 - bits));
    endfunction

    function bit [31:0] random_coef(int bits);
      if (bits <= 0)
        return '0;
      return {random_coef_half(bits), random_coef_half(bits)};
    endfunction

    // Load rows of one type, with separate magnitudes for state and input columns.
    task load_rows(int t, int first_row, int rows, int a_bits, int b_bits);
      write_reg(A_COEF_ADDR, {20'b0, t[2:0], first_row[3:0], 5'd0});
      for (int i = 0; i < rows; i++)
        for (int n = 0; n < OPERANDS; n++)
          write_reg(A_COEF_DATA, random_coef(n < STATES ? a_bits : b_bits));
    endtask

    task load_word(bit [21:0] re, bit [21:0] im);
      write_reg(A_STATE_RE, {10'b0, re});
      write_reg(A_STATE_IM, {10'b0, im});
    endtask

    // Load the states of the active harmonics of one slot in every lane.
    task load_states(int s, bit [3:0] mask, int bits);
      for (int lane = 0; lane < LANES; lane++)
        for (int h = 0; h < HARMONICS; h++)
          if (mask[h]) begin
            write_reg(A_STATE_ADDR, {20'b0, lane[3:0], s[2:0], 5'(4 * h)});
            for (int j = 0; j < 4; j++)
              load_word(random_half(bits), random_half(bits));
          end
    endtask

    task set_slot(int s, bit en, int t, bit [3:0] mask);
      write_reg(A_SLOT + 4 * s, {24'b0, mask, t[2:0], en});
    endtask

    task set_ctrl(bit enable);
      write_reg(A_CTRL, {30'b0, bank, enable});
    endtask

    // Stop the bank and wait for any step to end.
    task stop_bank();
      set_ctrl(0);
      if (model.step_phase != IDLE)
        wait_step_end();
    endtask

    // ---------------------------------------------------------------- BIST

    // Run BIST under a valid voltage in every cycle. BIST drops each one, so
    // DROP_COUNT grows by the number of cycles from the core taking START to
    // BIST ending. The voltages go to slot s, which the caller sends again.
    task run_bist(int s = SLOTS - 1);
      bit [31:0] count_before, count_after;
      int drops;
      read_reg(A_DROP_COUNT, count_before);
      for (int v = 0; v < BIST_CYCLES + 600; v++)
        send_voltage(bank, v % LANES, s, (v / LANES) % INPUTS, random_phasor(22));
      wait_cycles(20);
      write_reg(A_BIST_CTRL, 1);
      if (model.bist_phase != BIST_RUNNING) begin
        model.fail("BIST did not start");
        return;
      end
      wait_cycles(BIST_CYCLES - 400);
      wait_bist();
      wait_voltages();
      read_reg(A_DROP_COUNT, count_after);
      drops = int'(count_after[15:0]) - int'(count_before[15:0]);
      $display("dpb_tb: BIST dropped %0d voltages sent in every cycle", drops);
      if (drops < BIST_CYCLES - BIST_SLACK || drops > BIST_CYCLES + BIST_SLACK)
        model.fail($sformatf("BIST ran %0d cycles, expected %0d", drops, BIST_CYCLES));
    endtask

    task wait_bist();
      bit [31:0] status;
      for (int polls = 0; polls < 400 && model.bist_phase == BIST_RUNNING; polls++)
        read_reg(A_STATUS, status);
      if (model.bist_phase == BIST_RUNNING)
        model.fail("BIST did not end");
      else
        $display("dpb_tb: BIST done by cycle %0d", cycle());
      check_reg(A_BIST_RESULT);
    endtask

    task expect_no_unknown_currents();
      if (model.unknown_currents != 0)
        model.fail($sformatf("%0d currents were not fully predicted", model.unknown_currents));
    endtask

  endclass

endpackage
