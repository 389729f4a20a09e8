// SRAM contents through scan test, on a netlist of the block
//
// Loads coefficients of one type and the states of slot 0 in every lane, enters test mode as
// the interface allows (bank stopped, link quiet, scan_en at 0), shifts random data through
// every chain, leaves test mode by the exit order (shifting stopped with scan_mode at 1, both
// resets asserted, scan_mode lowered while both are low, then the resets released), and runs
// two steps from the ports. It then loads the same words again, resets the block the same way
// without test mode, and runs the same two steps. Both pairs of steps must return the same
// 64 currents, all with link_out_valid at 1, and no step may count a parity error or an
// invalid current. scan_hold_monitor.svh checks that no SRAM enable is 1 at any edge of clk,
// apb_clk or an SRAM clock while scan_mode is 1.
//
// A third pass checks the step record through scan test: it loads the same words, runs the first
// step, goes through test mode the same way four times and runs the second step. The record must
// give the second step the states that the first one wrote, so both currents must again equal
// those of pass 1, and STATUS.CURRENT must read the same before and after each test mode. Four
// rounds are run because a record that scan shift overwrote can still come out right by chance,
// with a probability of about one in four.

`timescale 1ns/1ps

module scan_hold_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int LANES = 8;
  localparam int HARMONICS = 4;
  localparam int CURRENTS = LANES * HARMONICS;   // one slot of each lane, every harmonic
  localparam real CLK_NS = 7.692;
  localparam real APB_NS = 20.0;
  localparam real SHIFT_HALF_NS = 20.0;
  localparam int TYPE = 5;
  localparam int APB_TIMEOUT = 64;

  // clocks: free-running in functional operation, one shared waveform in scan shift
  bit clk_run = 0, apb_run = 0;
  logic clk_free = 0, apb_free = 0, shift_clock = 0;
  wire clk = clk_free | shift_clock;
  wire apb_clk = apb_free | shift_clock;

  logic rst_n = 1, apb_rst_n = 1;
  logic scan_mode = 0, scan_en = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic step_strobe = 0;
  logic link_in_valid = 0;
  logic [9:0] link_in_tag = '0;
  logic [43:0] link_in_data = '0;
  wire link_out_valid;
  wire [9:0] link_out_tag;
  wire [43:0] link_out_data;
  logic [11:0] apb_addr = '0;
  logic apb_sel = 0, apb_enable = 0, apb_write = 0;
  logic [31:0] apb_wdata = '0;
  wire [31:0] apb_rdata;
  wire apb_ready, apb_slverr;

  dpb dut (.*);

  int errors = 0;
  int longest = 0;
  int shift_cycles = 0;
  int seed = 1;
  int enable_edges = 0;      // edges of clk, apb_clk and SRAM clocks checked with scan_mode at 1
  int enable_errors = 0;     // edges with an enable not at 0
  int enable_ones = 0;       // edges with an enable at 1
  bit collecting = 0;
  int current_step = 0;
  bit [43:0] seen [int];     // current data by step and tag
  bit [43:0] held [int];     // currents of the steps after test mode
  bit [43:0] reference [int];
  bit [43:0] resumed [int];  // currents of the third pass

  // SRAMS, sram_enable (A_MEN and A_BIST_MEN of every SRAM) and sram_clock (A_CLK and
  // A_BIST_CLK of every SRAM), written from the netlist
  `include "scan_hold_monitor.svh"

  function automatic void check_enables(string edge_name);
    enable_edges++;
    if (sram_enable !== '0) begin
      enable_errors++;
      for (int i = 0; i < 2 * SRAMS; i++)
        if (sram_enable[i] === 1'b1) begin
          enable_ones++;
          break;
        end
      if (enable_errors <= 10)
        $display("scan hold: error at %0.3f ns: SRAM enables %b at an edge of %s with scan_mode at 1",
                 $realtime, sram_enable, edge_name);
    end
  endfunction

  always @(posedge clk) if (scan_mode === 1'b1) check_enables("clk");
  always @(posedge apb_clk) if (scan_mode === 1'b1) check_enables("apb_clk");
  for (genvar g = 0; g < 2 * SRAMS; g++) begin : g_sram_edge
    always @(posedge sram_clock[g]) if (scan_mode === 1'b1) check_enables($sformatf("SRAM clock %0d", g));
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("scan hold: error at %0.3f ns: %s", $realtime, message);
  endfunction

  // words loaded: the same for both loads, from the seed
  function automatic bit [31:0] mix(int a, int b);
    bit [31:0] x = 32'h9E3779B9 * (a + 1) ^ 32'h85EBCA6B * (b + 7) ^ 32'hC2B2AE35 * (seed + 3);
    x ^= x >> 15;
    x *= 32'h2C1B3C6D;
    x ^= x >> 12;
    return x;
  endfunction

  // ---------------------------------------------------------------- clocks

  initial forever begin
    #(CLK_NS / 2.0);
    clk_free = clk_run ? ~clk_free : 1'b0;
  end

  initial begin
    #3.1;
    forever begin
      #(APB_NS / 2.0);
      apb_free = apb_run ? ~apb_free : 1'b0;
    end
  end

  // ---------------------------------------------------------------- APB

  task automatic apb(bit write, bit [11:0] addr, bit [31:0] data, output bit [31:0] rdata);
    int waits = 0;
    @(negedge apb_clk);
    apb_sel = 1;
    apb_enable = 0;
    apb_write = write;
    apb_addr = addr;
    apb_wdata = data;
    @(negedge apb_clk);
    apb_enable = 1;
    forever begin
      @(posedge apb_clk);
      if (apb_ready === 1'b1) break;
      if (apb_ready !== 1'b0) fail($sformatf("apb_ready is %b in an access to %03x", apb_ready, addr));
      if (++waits > APB_TIMEOUT) begin
        fail($sformatf("no APB response to %03x", addr));
        break;
      end
    end
    if (apb_slverr !== 1'b0) fail($sformatf("APB access to %03x ended with apb_slverr %b", addr, apb_slverr));
    rdata = apb_rdata;
    @(negedge apb_clk);
    apb_sel = 0;
    apb_enable = 0;
  endtask

  task automatic write_reg(bit [11:0] addr, bit [31:0] data);
    bit [31:0] unused;
    apb(1, addr, data, unused);
  endtask

  task automatic read_reg(bit [11:0] addr, output bit [31:0] data);
    apb(0, addr, '0, data);
  endtask

  // ---------------------------------------------------------------- sequences

  // Coefficients of every row and operand of one type, so that all five coefficient SRAMs
  // are read, and states 0 to 15 of slot 0 in both buffers of every lane.
  task automatic load_words();
    write_reg(12'h080, TYPE << 9);
    for (int i = 0; i < 16; i++)
      for (int n = 0; n < 20; n++) begin
        bit [31:0] word = mix(i, n);
        // coefficients of about a quarter of unity, so that sums stay well inside 22 bits
        write_reg(12'h084, {{4{word[27]}}, word[27:16], {4{word[11]}}, word[11:0]});
      end
    for (int lane = 0; lane < LANES; lane++) begin
      write_reg(12'h088, lane << 8);
      for (int n = 0; n < 16; n++) begin
        bit [31:0] word = mix(100 + lane, n);
        write_reg(12'h08C, {{15{word[16]}}, word[16:0]});
        write_reg(12'h090, {{15{word[31]}}, word[31:15]});
      end
    end
  endtask

  // Resets as the exit order gives them: both low, scan_mode lowered while both are low, then
  // released after their minimum lengths. Both clocks run.
  task automatic reset_block();
    @(negedge clk);
    rst_n = 0;
    apb_rst_n = 0;
    #(5 * APB_NS);
    @(negedge clk);
    scan_mode = 0;
    #(5 * APB_NS);
    apb_rst_n = 1;
    #(APB_NS);
    rst_n = 1;
    repeat (12) @(posedge apb_clk);
  endtask

  // Steps of slot 0 in every lane with every harmonic, each with new voltages for inputs 0 to 3.
  // The counters count from the last reset.
  task automatic run_steps(int pass, int first = 0, int last = 1);
    bit [31:0] value;
    write_reg(12'h040, 32'((4'hF << 4) | (TYPE << 1) | 1));
    write_reg(12'h004, 32'h1);
    if (first == 0)
      seen.delete();
    for (int step = first; step <= last; step++) begin
      current_step = step;
      @(negedge clk);
      for (int lane = 0; lane < LANES; lane++)
        for (int k = 0; k < 4; k++) begin
          bit [31:0] word = mix(200 + 10 * step + lane, k);
          link_in_valid = 1;
          link_in_tag = {1'b0, 4'(lane), 3'd0, 2'(k)};
          // halves of 14 bits, sign-extended to 22
          link_in_data = {22'($signed(word[29:16])), 22'($signed(word[13:0]))};
          @(negedge clk);
        end
      link_in_valid = 0;
      repeat (4) @(negedge clk);
      collecting = 1;
      step_strobe = 1;
      repeat (2) @(negedge clk);
      step_strobe = 0;
      repeat (2700) @(negedge clk);
      collecting = 0;
      read_reg(12'h008, value);
      if (value[0] !== 1'b0) fail($sformatf("pass %0d step %0d: STATUS 0x%08x, still busy", pass, step, value));
      count_step(pass, step);
    end
    read_reg(12'h014, value);
    if (value[15:0] != last - first + 1)
      fail($sformatf("pass %0d: STEP_COUNT %0d, expected %0d", pass, value[15:0], last - first + 1));
    read_reg(12'h020, value);
    if (value[15:0] != 0) fail($sformatf("pass %0d: PARITY_COUNT %0d, expected 0", pass, value[15:0]));
    read_reg(12'h024, value);
    if (value[15:0] != 0) fail($sformatf("pass %0d: INVALID_COUNT %0d, expected 0", pass, value[15:0]));
    write_reg(12'h004, 32'h0);
  endtask

  // Enter test mode with the bank stopped and the link quiet, shift random data through every
  // chain, and stop shifting with scan_mode still at 1.
  task automatic scan_test();
    repeat (80) @(negedge clk);            // link quiet for 80 cycles, bank stopped
    #(CLK_NS / 4.0);
    scan_mode = 1;
    repeat (4) @(negedge clk);
    clk_run = 0;
    apb_run = 0;
    #(4 * APB_NS);
    scan_en = 1;
    for (int t = 0; t < shift_cycles; t++) begin
      scan_in = CHAINS'($urandom);
      #(SHIFT_HALF_NS) shift_clock = 1;
      #(SHIFT_HALF_NS) shift_clock = 0;
    end
    #(SHIFT_HALF_NS);
    scan_en = 0;                           // shifting stops with scan_mode still at 1
    scan_in = '0;
    #(SHIFT_HALF_NS);
    clk_run = 1;
    apb_run = 1;
    repeat (4) @(negedge apb_clk);
  endtask

  function automatic void count_step(int pass, int step);
    int found = 0;
    foreach (seen[key])
      if (key / 1024 == step) found++;
    $display("scan hold: pass %0d step %0d: %0d currents with link_out_valid at 1", pass, step, found);
    if (found != CURRENTS) fail($sformatf("pass %0d step %0d: %0d currents, expected %0d", pass, step, found, CURRENTS));
  endfunction

  // currents, keyed by step and tag
  always @(posedge clk) begin
    if (rst_n === 1'b1 && scan_mode === 1'b0 && $isunknown(link_out_valid)) fail("link_out_valid unknown");
    if (collecting && link_out_valid === 1'b1) begin
      automatic int key = current_step * 1024 + int'(link_out_tag);
      if (seen.exists(key)) fail($sformatf("current %03x sent twice in one step", link_out_tag));
      if ($isunknown(link_out_data)) fail($sformatf("current %03x has unknown data", link_out_tag));
      seen[key] = link_out_data;
    end
  end

  // ---------------------------------------------------------------- run

  initial begin
    bit [31:0] value;
    bit current_before;
    bit current_after;
    static int differ = 0;
    static int nonzero = 0;
    static int record_differ = 0;
    if (!$value$plusargs("longest=%d", longest)) $fatal(1, "no +longest given");
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    shift_cycles = longest + 256;
    $display("scan hold: %0d chains, longest %0d flops, %0d shift cycles, %0d SRAMs watched", CHAINS, longest, shift_cycles, SRAMS);

    // power-up reset in functional mode
    rst_n = 0;
    apb_rst_n = 0;
    #1;
    clk_run = 1;
    apb_run = 1;
    reset_block();
    read_reg(12'h000, value);
    if (value !== 32'h44501008) fail($sformatf("ID reads 0x%08x", value));

    // pass 0: load, test mode with random shifting, exit, two steps
    load_words();
    $display("scan hold: pass 0 loaded at %0.1f ns", $realtime);
    scan_test();
    $display("scan hold: pass 0 shifted %0d cycles, leaving test mode at %0.1f ns", shift_cycles, $realtime);
    reset_block();
    run_steps(0);
    held = seen;

    // pass 1: the same load and steps without test mode
    load_words();
    $display("scan hold: pass 1 loaded at %0.1f ns", $realtime);
    repeat (80) @(negedge clk);
    reset_block();
    run_steps(1);
    reference = seen;

    // pass 2: the same load, the first step, test mode, then the second step
    load_words();
    $display("scan hold: pass 2 loaded at %0.1f ns", $realtime);
    repeat (80) @(negedge clk);
    reset_block();
    run_steps(2, 0, 0);
    read_reg(12'h008, value);
    current_before = value[4];
    current_after = current_before;
    for (int round = 0; round < 4; round++) begin
      scan_test();
      $display("scan hold: pass 2 round %0d shifted %0d cycles, leaving test mode at %0.1f ns", round, shift_cycles, $realtime);
      reset_block();
      read_reg(12'h008, value);
      if (value[4] !== current_before) current_after = value[4];
    end
    run_steps(2, 1, 1);
    resumed = seen;

    foreach (reference[key]) begin
      if (reference[key] != 0) nonzero++;
      if (!held.exists(key)) begin
        differ++;
        if (differ <= 10) $display("scan hold: step %0d current %03x missing after test mode", key / 1024, key % 1024);
      end
      else if (held[key] != reference[key]) begin
        differ++;
        if (differ <= 10)
          $display("scan hold: step %0d current %03x is %011x after test mode, %011x without", key / 1024, key % 1024, held[key], reference[key]);
      end
    end
    foreach (held[key])
      if (!reference.exists(key)) differ++;
    if (differ != 0) fail($sformatf("%0d currents differ between the steps after test mode and those without", differ));
    foreach (reference[key])
      if (!resumed.exists(key) || resumed[key] != reference[key]) begin
        record_differ++;
        if (record_differ <= 10)
          $display("scan hold: pass 2 step %0d current %03x differs from pass 1", key / 1024, key % 1024);
      end
    foreach (resumed[key])
      if (!reference.exists(key)) record_differ++;
    $display("scan hold: record: CURRENT %0d before test mode and %0d after, %0d currents of pass 2 differ from pass 1",
             current_before, current_after, record_differ);
    if (current_before !== current_after)
      fail($sformatf("STATUS.CURRENT reads %0d after test mode, %0d before", current_after, current_before));
    if (record_differ != 0) fail($sformatf("%0d currents of the steps around test mode differ from those without", record_differ));
    if (nonzero < CURRENTS) fail($sformatf("only %0d of the reference currents are nonzero", nonzero));
    $display("scan hold: %0d edges checked with scan_mode at 1, %0d with an SRAM enable not at 0, %0d with one at 1",
             enable_edges, enable_errors, enable_ones);
    if (enable_edges == 0) fail("no edge was checked with scan_mode at 1");
    if (enable_errors != 0) fail($sformatf("%0d edges with an SRAM enable not at 0 while scan_mode was 1", enable_errors));
    $display("scan hold: %0d currents compared, %0d differ, %0d errors", reference.num(), differ, errors);
    if (errors == 0) $display("SCAN HOLD PASS");
    else $display("SCAN HOLD FAIL");
    $finish;
  end

  initial begin
    #5ms;
    $display("scan hold: error: time-out");
    $display("SCAN HOLD FAIL");
    $finish;
  end

endmodule
