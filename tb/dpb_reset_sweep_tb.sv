// Converter bank APB reset sweep

`timescale 1ns/1ps

module dpb_reset_sweep_tb;

  import dpb_pkg::*;

  // clocks and resets
  localparam real APB_PERIOD_NS = 20.0;
  localparam real CORE_RESET_MIN_NS = 80.0;
  localparam real APB_RESET_MIN_NS = 40.0;
  localparam real RESET_EDGE_NS = 1.0;
  localparam real SCAN_MODE_LOW_NS = 2.0;
  localparam real WATCHDOG_NS = 2_000_000.0;

  // outcome rules
  localparam int SURE_EDGES = 4;
  localparam int READY_EDGE = 6;
  localparam int APB_TIMEOUT = 64;
  localparam int POLL_LIMIT = 16;

  // sweep
  localparam int OFFSETS = 13;
  localparam int LOAD_PHASES = 8;
  localparam int SLOT_PHASES = 3;
  localparam int EARLY_LOADS = 8;
  localparam int EARLY_SLOTS = 4;
  localparam real EARLY_SPAN_NS = 29.0;
  localparam int SWEPT_EDGES = 10;
  localparam int ROWS = 20;

  // registers
  localparam bit [11:0] A_ID = 12'h000;
  localparam bit [11:0] A_CTRL = 12'h004;
  localparam bit [11:0] A_STATUS = 12'h008;
  localparam bit [11:0] A_SLOT = 12'h040;
  localparam bit [11:0] A_COEF_ADDR = 12'h080;
  localparam bit [11:0] A_COEF_DATA = 12'h084;
  localparam bit [31:0] ID_VALUE = 32'h4450_1008;

  typedef enum int {LOAD, SLOT} request_e;

  logic                clk;
  logic                rst_n;
  logic                step_strobe;
  logic                link_in_valid;
  logic [TAG_W-1:0]    link_in_tag;
  logic [PHASOR_W-1:0] link_in_data;
  wire                 link_out_valid;
  wire [TAG_W-1:0]     link_out_tag;
  wire [PHASOR_W-1:0]  link_out_data;
  logic                apb_clk;
  logic                apb_rst_n;
  logic [11:0]         apb_addr;
  logic                apb_sel;
  logic                apb_enable;
  logic                apb_write;
  logic [31:0]         apb_wdata;
  wire [31:0]          apb_rdata;
  wire                 apb_ready;
  wire                 apb_slverr;
  logic                scan_mode;
  logic                scan_en;
  logic [CHAINS-1:0]   scan_in;
  wire [CHAINS-1:0]    scan_out;

  dpb dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .step_strobe    (step_strobe),
    .link_in_valid  (link_in_valid),
    .link_in_tag    (link_in_tag),
    .link_in_data   (link_in_data),
    .link_out_valid (link_out_valid),
    .link_out_tag   (link_out_tag),
    .link_out_data  (link_out_data),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .apb_addr       (apb_addr),
    .apb_sel        (apb_sel),
    .apb_enable     (apb_enable),
    .apb_write      (apb_write),
    .apb_wdata      (apb_wdata),
    .apb_rdata      (apb_rdata),
    .apb_ready      (apb_ready),
    .apb_slverr     (apb_slverr),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int        seed;
  real       period_ns;
  real       apb_phase_ns;
  int        errors;
  bit        recording;
  real       clk_times [$];
  real       apb_times [$];
  bit [7:0]  slot_value [SLOTS];

  // outcome table, row ROWS - 1 for a fall before the setup phase
  int load_trials [ROWS];
  int load_taken [ROWS];
  int slot_trials [ROWS];
  int slot_taken [ROWS];
  int answered_trials;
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

  // ------------------------------------------------------------------ edges

  always @(posedge clk)
    if (recording)
      clk_times.push_back($realtime);

  always @(posedge apb_clk)
    if (recording)
      apb_times.push_back($realtime);

  function automatic int edges_between(ref real times [$], input real after_ns, input real before_ns);
    int count = 0;
    foreach (times[index])
      if (times[index] > after_ns && times[index] < before_ns)
        count++;
    return count;
  endfunction

  function automatic int edges_through(ref real times [$], input real after_ns, input real until_ns);
    int count = 0;
    foreach (times[index])
      if (times[index] > after_ns && times[index] <= until_ns)
        count++;
    return count;
  endfunction

  // ------------------------------------------------------------------ helpers

  function automatic void fail(string text);
    errors++;
    $display("dpb_reset_sweep_tb: ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic string kind(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic bit [11:0] coef_next(bit [11:0] address);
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
  // trials. The wrap of t past 7 is left out because it is not specified.
  function automatic bit [11:0] coef_start();
    bit [2:0] t = 3'($urandom_range(TYPES - 1));
    bit [3:0] i = 4'($urandom_range(15));
    bit [4:0] n = 5'($urandom_range(OPERANDS - 1));
    if ($urandom_range(1))
      n = 5'($urandom_range(OPERANDS - 1, OPERANDS - 2));
    if (t == 3'(TYPES - 1) && i == 4'd15 && n >= 5'(OPERANDS - 2))
      t = 3'($urandom_range(TYPES - 2));
    return {t, i, n};
  endfunction

  function automatic int table_row(bit early, int edges);
    if (early)
      return ROWS - 1;
    return edges < ROWS - 2 ? edges : ROWS - 2;
  endfunction

  // ------------------------------------------------------------------ APB

  // Run one transfer from the next falling apb_clk edge. The bus stays as it
  // is after the answer, so polls can follow back to back.
  task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] data,
                            output bit error, output bit [31:0] rdata, output real setup_ns);
    int waits = 0;
    @(negedge apb_clk);
    apb_sel = 1;
    apb_enable = 0;
    apb_write = write;
    apb_addr = addr;
    apb_wdata = write ? data : $urandom;
    @(posedge apb_clk);
    setup_ns = $realtime;
    @(negedge apb_clk);
    apb_enable = 1;
    forever begin
      @(posedge apb_clk);
      if (apb_ready === 1'b1)
        break;
      waits++;
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("%s %03x got no answer", kind(write), addr));
        break;
      end
    end
    error = (apb_slverr !== 1'b0);
    rdata = apb_rdata;
    if (error && rdata !== '0)
      fail($sformatf("failed %s %03x read %08x", kind(write), addr, rdata));
  endtask

  task automatic bus_idle();
    @(negedge apb_clk);
    apb_sel = 0;
    apb_enable = 0;
  endtask

  task automatic write_checked(bit [11:0] addr, bit [31:0] data);
    bit error;
    bit [31:0] rdata;
    real setup_ns;
    apb_access(1, addr, data, error, rdata, setup_ns);
    if (error)
      fail($sformatf("write %03x failed", addr));
  endtask

  task automatic read_checked(input bit [11:0] addr, output bit [31:0] rdata);
    bit error;
    real setup_ns;
    apb_access(0, addr, 0, error, rdata, setup_ns);
    if (error)
      fail($sformatf("read %03x failed", addr));
  endtask

  // Poll until the core-ready flag lets an access through, with up to two
  // idle cycles before each read so that the setup phases land on every edge.
  // An access whose setup phase is sampled at one of the first five apb_clk
  // edges after release_ns must fail, and one from the sixth edge on must not.
  task automatic poll_read(input bit [11:0] addr, input real release_ns, input bit judge_edges,
                           output bit [31:0] rdata);
    bit error = 1;
    real setup_ns;
    int polls = 0;
    int number;
    while (error && polls < POLL_LIMIT) begin
      repeat ($urandom_range(2))
        bus_idle();
      apb_access(0, addr, 0, error, rdata, setup_ns);
      polls++;
      number = edges_through(apb_times, release_ns, setup_ns);
      if (judge_edges) begin
        if (number < READY_EDGE && !error)
          fail($sformatf("read %03x at apb_clk edge %0d after the release succeeded", addr, number));
        if (number >= READY_EDGE && error)
          fail($sformatf("read %03x at apb_clk edge %0d after the release failed", addr, number));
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
    end
    if (error)
      fail($sformatf("read %03x still failing after %0d polls", addr, polls));
  endtask

  // ------------------------------------------------------------------ trial

  // Write COEF_DATA or SLOT[s] with the fall of apb_rst_n offset_ns after the
  // apb_clk edge that samples the setup phase (before it when negative). The
  // rising clk edges in between are counted from the recorded clock.
  task automatic trial(input request_e request, input real offset_ns);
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
    if (request == LOAD) begin
      start_address = coef_start();
      write_checked(A_COEF_ADDR, {20'b0, start_address});
      addr = A_COEF_DATA;
      data = $urandom;
    end
    else begin
      s = $urandom_range(SLOTS - 1);
      old_slot = slot_value[s];
      new_slot = 8'($urandom);
      if (new_slot == old_slot)
        new_slot = ~old_slot;
      addr = A_SLOT + 12'(4 * s);
      data = {24'($urandom), new_slot};
    end
    bus_idle();
    clk_times.delete();
    apb_times.delete();
    recording = 1;

    // drive the write and drop apb_rst_n at its time
    @(negedge apb_clk);
    drive_ns = $realtime + APB_PERIOD_NS;
    fork
      begin
        int waits = 0;
        @(negedge apb_clk);
        apb_sel = 1;
        apb_enable = 0;
        apb_write = 1;
        apb_addr = addr;
        apb_wdata = data;
        @(posedge apb_clk);
        setup_ns = $realtime;
        if (apb_rst_n === 1'b1) begin
          @(negedge apb_clk or negedge apb_rst_n);
          if (apb_rst_n === 1'b1) begin
            apb_enable = 1;
            forever begin
              @(posedge apb_clk or negedge apb_rst_n);
              if (apb_rst_n !== 1'b1)
                break;
              if (apb_ready === 1'b1) begin
                answered = 1;
                answer_error = (apb_slverr !== 1'b0);
                break;
              end
              waits++;
              if (waits > APB_TIMEOUT) begin
                fail("cut write got no answer before the reset");
                break;
              end
            end
          end
        end
        else
          @(negedge apb_clk);
        if (answered)
          @(negedge apb_clk);
        apb_sel = 0;
        apb_enable = 0;
      end
      begin
        #(drive_ns + APB_PERIOD_NS / 2.0 + offset_ns - $realtime);
        apb_rst_n = 0;
        fall_ns = $realtime;
      end
    join

    // hold the reset for a varied length, then release it between apb_clk edges
    hold_ns = APB_RESET_MIN_NS + $urandom_range(40_000) / 1000.0;
    if (fall_ns + hold_ns > $realtime)
      #(fall_ns + hold_ns - $realtime);
    @(posedge apb_clk);
    #($urandom_range(19_500, 500) / 1000.0);
    apb_rst_n = 1;
    release_ns = $realtime;

    // read the register back once the core-ready flag is set, and again
    poll_read(request == LOAD ? A_COEF_ADDR : addr, release_ns, 1, rdata);
    read_checked(request == LOAD ? A_COEF_ADDR : addr, again);
    bus_idle();
    recording = 0;

    // count the clk edges between the setup edge and the fall
    early = (fall_ns < setup_ns);
    edges = early ? 0 : edges_between(clk_times, setup_ns, fall_ns);
    if (request == LOAD)
      name = "load";
    else
      name = $sformatf("SLOT[%0d] write", s);
    if (early)
      name = $sformatf("%s with the fall at %0.3f ns before the setup edge at %0.3f ns", name, fall_ns, setup_ns);
    else
      name = $sformatf("%s with the fall at %0.3f ns, %0d clk edges after the setup edge at %0.3f ns", name,
                       fall_ns, edges, setup_ns);
    if (again !== rdata)
      fail($sformatf("%s: read %08x, then %08x", name, rdata, again));

    // find whether the write was carried out
    if (request == LOAD) begin
      if (rdata == {20'b0, start_address})
        taken = 0;
      else if (rdata == {20'b0, coef_next(start_address)})
        taken = 1;
      else if (rdata == {20'b0, coef_next(coef_next(start_address))}) begin
        taken = 1;
        fail($sformatf("%s: COEF_ADDR %03x went to %03x, carried out twice", name, start_address, rdata));
      end
      else
        fail($sformatf("%s: COEF_ADDR %03x went to %08x", name, start_address, rdata));
    end
    else begin
      if (rdata == {24'b0, old_slot})
        taken = 0;
      else if (rdata == {24'b0, new_slot})
        taken = 1;
      else
        fail($sformatf("%s: read %08x, expected %02x or %02x", name, rdata, old_slot, new_slot));
      slot_value[s] = rdata[7:0];
    end

    // judge the outcome by the edge count
    if (answered) begin
      answered_trials++;
      if (answer_error)
        fail($sformatf("%s: write answered with an error before the reset", name));
      if (!taken)
        fail($sformatf("%s: write answered before the reset but not carried out", name));
    end
    else if (early && taken)
      fail($sformatf("%s: carried out although the reset fell before its setup phase", name));
    else if (!early && edges >= SURE_EDGES && !taken)
      fail($sformatf("%s: not carried out", name));

    // tally
    row = table_row(early, edges);
    if (request == LOAD) begin
      load_trials[row]++;
      load_taken[row] += taken;
      group_loads++;
      group_load_taken += taken;
    end
    else begin
      slot_trials[row]++;
      slot_taken[row] += taken;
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

  function automatic void group_start();
    group_loads = 0;
    group_load_taken = 0;
    group_slots = 0;
    group_slot_taken = 0;
    group_low = 1_000;
    group_high = -1;
  endfunction

  // ------------------------------------------------------------------ run

  initial begin
    bit [31:0] rdata;
    real fraction;
    real offset_ns;
    real core_release_ns;
    int  swept;

    // drive every input before the power-up reset
    clk = 0;
    apb_clk = 0;
    rst_n = 1;
    apb_rst_n = 1;
    scan_mode = 1;
    scan_en = 0;
    scan_in = '0;
    step_strobe = 0;
    link_in_valid = 0;
    link_in_tag = '0;
    link_in_data = '0;
    apb_addr = '0;
    apb_sel = 0;
    apb_enable = 0;
    apb_write = 0;
    apb_wdata = '0;

    // clear the bench state
    errors = 0;
    recording = 0;
    answered_trials = 0;
    ready_failed = 0;
    ready_passed = 0;
    ready_fail_high = 0;
    ready_pass_low = 1_000;
    clk_times.delete();
    apb_times.delete();
    for (int index = 0; index < SLOTS; index++)
      slot_value[index] = '0;
    for (int index = 0; index < ROWS; index++) begin
      load_trials[index] = 0;
      load_taken[index] = 0;
      slot_trials[index] = 0;
      slot_taken[index] = 0;
    end
    group_start();

    // read the plusargs
    period_ns = 0.0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("BENCH FAIL: no +period_ns");
      $fatal(1, "dpb_reset_sweep_tb: no +period_ns");
    end
    if (period_ns / 2.0 <= SCAN_MODE_LOW_NS) begin
      $display("BENCH FAIL: clk period %0.3f ns gives an edge before the power-up reset", period_ns);
      $fatal(1, "dpb_reset_sweep_tb: clk period too short");
    end
    seed = 1;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    apb_phase_ns = $urandom_range(19_999, 1) / 1000.0;
    fraction = $urandom_range(999, 1) / 1000.0;
    $display("dpb_reset_sweep_tb: seed %0d, clk %0.3f ns, apb_clk %0.1f ns from %0.3f ns, phase fraction %0.3f",
             seed, period_ns, APB_PERIOD_NS, apb_phase_ns, fraction);

    // start both clocks, apb_clk at a seed-dependent phase
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(apb_phase_ns);
        forever begin
          #(APB_PERIOD_NS / 2.0);
          apb_clk = ~apb_clk;
        end
      end
      begin
        #(WATCHDOG_NS);
        $display("BENCH FAIL: watchdog expired at %0.3f ns", $realtime);
        $fatal(1, "dpb_reset_sweep_tb watchdog");
      end
    join_none

    // Assert both resets with scan_mode still high and lower it before the
    // first clock edge. The synchronized resets then fall with the pins, also
    // from a random start in netlist simulation.
    #(RESET_EDGE_NS);
    rst_n = 0;
    apb_rst_n = 0;
    #(SCAN_MODE_LOW_NS - RESET_EDGE_NS);
    scan_mode = 0;

    // release rst_n, then apb_rst_n, each after its minimum length
    core_release_ns = RESET_EDGE_NS + CORE_RESET_MIN_NS + $urandom_range(100_000) / 1000.0;
    #(core_release_ns - $realtime);
    rst_n = 1;
    #($urandom_range(20_000) / 1000.0);
    apb_rst_n = 1;

    // wait for the core-ready flag and check the stopped bank
    recording = 1;
    poll_read(A_ID, $realtime, 0, rdata);
    recording = 0;
    apb_times.delete();
    clk_times.delete();
    if (rdata !== ID_VALUE)
      fail($sformatf("ID read %08x", rdata));
    write_checked(A_CTRL, {30'b0, 1'($urandom_range(1)), 1'b0});
    read_checked(A_STATUS, rdata);
    if (rdata[1:0] !== 2'b00)
      fail($sformatf("STATUS %08x, bank not stopped", rdata));
    bus_idle();
    $display("dpb_reset_sweep_tb: ready at %0.3f ns", $realtime);

    // sweep the fall over offsets and phases after the setup edge
    for (int offset = 0; offset < OFFSETS; offset++) begin
      group_start();
      fraction = $urandom_range(999, 1) / 1000.0;
      for (int phase = 0; phase < LOAD_PHASES; phase++) begin
        offset_ns = (offset + (phase + fraction) / LOAD_PHASES) * period_ns;
        trial(LOAD, offset_ns);
      end
      for (int phase = 0; phase < SLOT_PHASES; phase++) begin
        offset_ns = (offset + $urandom_range(999, 1) / 1000.0) * period_ns;
        trial(SLOT, offset_ns);
      end
      $display("dpb_reset_sweep_tb: offset %2d: %0d to %0d clk edges, loads %0d of %0d carried out, SLOT writes %0d of %0d",
               offset, group_low, group_high, group_load_taken, group_loads, group_slot_taken, group_slots);
    end

    // drop the reset before the setup phase is sampled
    group_start();
    fraction = $urandom_range(999, 1) / 1000.0;
    for (int index = 0; index < EARLY_LOADS; index++)
      trial(LOAD, -(0.5 + (index + fraction) * EARLY_SPAN_NS / EARLY_LOADS));
    for (int index = 0; index < EARLY_SLOTS; index++)
      trial(SLOT, -(0.5 + (index + fraction) * EARLY_SPAN_NS / EARLY_SLOTS));
    $display("dpb_reset_sweep_tb: before the setup edge: loads %0d of %0d carried out, SLOT writes %0d of %0d",
             group_load_taken, group_loads, group_slot_taken, group_slots);

    // print the outcome per edge count
    $display("dpb_reset_sweep_tb: %-9s %6s %12s %5s %12s %12s %5s", "clk edges", "loads", "carried out", "not",
             "SLOT writes", "carried out", "not");
    for (int row = 0; row < ROWS; row++)
      if (load_trials[row] + slot_trials[row] > 0)
        $display("dpb_reset_sweep_tb: %-9s %6d %12d %5d %12d %12d %5d",
                 row == ROWS - 1 ? "before" : (row == ROWS - 2 ? $sformatf("%0d+", row) : $sformatf("%0d", row)),
                 load_trials[row], load_taken[row], load_trials[row] - load_taken[row],
                 slot_trials[row], slot_taken[row], slot_trials[row] - slot_taken[row]);
    $display("dpb_reset_sweep_tb: after each release %0d reads failed up to apb_clk edge %0d, %0d passed from edge %0d",
             ready_failed, ready_fail_high, ready_passed, ready_pass_low);
    if (answered_trials > 0)
      $display("dpb_reset_sweep_tb: %0d writes were answered before the reset fell", answered_trials);

    // check that every part of the table was tried
    swept = 0;
    for (int row = 0; row < SURE_EDGES; row++)
      swept += slot_trials[row];
    if (swept == 0)
      fail("no SLOT write at 0 to 3 clk edges");
    swept = 0;
    for (int row = SURE_EDGES; row < ROWS - 1; row++)
      swept += slot_trials[row];
    if (swept == 0)
      fail("no SLOT write at 4 or more clk edges");
    if (slot_trials[ROWS - 1] == 0)
      fail("no SLOT write with the fall before the setup phase");
    for (int row = 1; row <= SWEPT_EDGES; row++)
      if (load_trials[row] == 0)
        fail($sformatf("no load at %0d clk edges", row));
    if (load_trials[ROWS - 1] == 0)
      fail("no load with the fall before the setup phase");
    if (ready_fail_high != READY_EDGE - 1 || ready_pass_low != READY_EDGE)
      fail($sformatf("reads after the release reached edges %0d (failing) and %0d (passing), not %0d and %0d",
                     ready_fail_high, ready_pass_low, READY_EDGE - 1, READY_EDGE));

    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "dpb_reset_sweep_tb failed");
    end
    $finish;
  end

endmodule
