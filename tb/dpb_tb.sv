// Converter bank testbench

`timescale 1ns/1ps

module dpb_tb;

  import dpb_pkg::*;
  import dpb_model_pkg::*;
  import dpb_bench_pkg::*;
  import dpb_tests_pkg::*;

  dpb_tb_in_if io ();
  dpb_tb_out_if out ();

  dpb dut (
    .clk            (io.clk),
    .rst_n          (io.rst_n),
    .step_strobe    (io.step_strobe),
    .link_in_valid  (io.link_in_valid),
    .link_in_tag    (io.link_in_tag),
    .link_in_data   (io.link_in_data),
    .link_out_valid (out.link_out_valid),
    .link_out_tag   (out.link_out_tag),
    .link_out_data  (out.link_out_data),
    .apb_clk        (io.apb_clk),
    .apb_rst_n      (io.apb_rst_n),
    .apb_addr       (io.apb_addr),
    .apb_sel        (io.apb_sel),
    .apb_enable     (io.apb_enable),
    .apb_write      (io.apb_write),
    .apb_wdata      (io.apb_wdata),
    .apb_rdata      (out.apb_rdata),
    .apb_ready      (out.apb_ready),
    .apb_slverr     (out.apb_slverr),
    .scan_mode      (io.scan_mode),
    .scan_en        (io.scan_en),
    .scan_in        (io.scan_in),
    .scan_out       (out.scan_out)
  );

  dpb_model model;
  dpb_tests bench;
  longint   cycle = 0;
  bit       strobe_last = 0;
  real      apb_phase_ns;

  // ------------------------------------------------------------------ start

  // Drive every input from the module at time zero. Verilator treats a signal
  // written only through a virtual interface as constant in the DUT's logic.
  initial begin
    io.clk = 0;
    io.apb_clk = 0;
    // resets inactive and scan_mode high until the power-up reset falls
    io.rst_n = 1;
    io.apb_rst_n = 1;
    io.scan_mode = 1;
    io.step_strobe = 0;
    io.link_in_valid = 0;
    io.link_in_tag = '0;
    io.link_in_data = '0;
    io.apb_addr = '0;
    io.apb_sel = 0;
    io.apb_enable = 0;
    io.apb_write = 0;
    io.apb_wdata = '0;
    io.scan_en = 0;
    io.scan_in = '0;
    model = new();
    bench = new(io, out, model);
    if (!$value$plusargs("test=%s", bench.test))
      bench.test = "workload";
    if (!$value$plusargs("seed=%d", bench.seed))
      bench.seed = 1;
    if (!$value$plusargs("period_ns=%f", bench.period_ns))
      bench.period_ns = 7.692;
    // keep every clock edge after the power-up reset
    if (bench.period_ns / 2.0 <= SCAN_MODE_LOW_NS)
      $fatal(1, "dpb_tb: clk period %0.3f ns gives an edge before the power-up reset", bench.period_ns);
    void'($urandom(bench.seed));
    apb_phase_ns = $urandom_range(19_999, 1) / 1000.0;
    $display("dpb_tb: test %s, seed %0d, clk %0.3f ns, apb_clk %0.1f ns from %0.3f ns",
             bench.test, bench.seed, bench.period_ns, APB_PERIOD_NS, apb_phase_ns);
    // Each free clock stops low while the bench drives both for scan shift,
    // and rises again half a period to a period after the bench hands it back.
    fork
      begin
        bit stopped = 0;
        forever begin
          #(bench.period_ns / 2.0);
          if (!stopped && (io.clk || !bench.tester_clocks))
            io.clk = ~io.clk;
          else
            stopped = bench.tester_clocks;
        end
      end
      begin
        bit stopped = 0;
        #(apb_phase_ns);
        forever begin
          #(APB_PERIOD_NS / 2.0);
          if (!stopped && (io.apb_clk || !bench.tester_clocks))
            io.apb_clk = ~io.apb_clk;
          else
            stopped = bench.tester_clocks;
        end
      end
    join_none
    bench.run();
    repeat (20)
      @(negedge io.clk);
    $display("dpb_tb: %0d currents checked, %0d flagged, %0d not fully known, %0d cycles",
             model.checked_currents, model.flagged_currents, model.unknown_currents, cycle);
    if (model.errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors", model.errors);
      $fatal(1, "dpb_tb failed");
    end
    $finish;
  end

  // ------------------------------------------------------------------ monitor

  always @(posedge io.clk) begin
    cycle = cycle + 1;
    model.cycle = cycle;
    if (bench.judging && !bench.unmodelled)
      check_outputs();
    model.expire();
    if (io.link_in_valid === 1'b1 && !bench.unmodelled)
      model.link_input(io.link_in_tag, io.link_in_data);
    if (io.step_strobe === 1'b1 && !strobe_last && io.rst_n === 1'b1 && !bench.unmodelled)
      sample_strobe();
    strobe_last = (io.step_strobe === 1'b1);
    if (cycle > bench.watchdog_cycles) begin
      $display("BENCH FAIL: watchdog expired at cycle %0d", cycle);
      $fatal(1, "dpb_tb watchdog");
    end
    if (model.errors > 30) begin
      $display("BENCH FAIL: too many errors");
      $fatal(1, "dpb_tb stopped");
    end
  end

  // scan_out low in functional mode
  always @(posedge io.clk)
    if (io.scan_mode === 1'b0 && out.scan_out !== '0) begin
      if (model != null)
        model.fail($sformatf("scan_out %02x with scan_mode low", out.scan_out));
      $error("scan_out not held low in functional mode");
    end

  function automatic void check_outputs();
    if ($isunknown(out.link_out_valid))
      model.fail("link_out_valid unknown");
    else if (io.rst_n !== 1'b1 || model.in_reset) begin
      if (out.link_out_valid)
        model.fail("link_out_valid high while the core is in reset");
    end
    else if (out.link_out_valid)
      model.current_valid(out.link_out_tag, out.link_out_data);
    else
      model.current_probe(out.link_out_tag, out.link_out_data);
  endfunction

  function automatic void sample_strobe();
    int serial = model.step_serial;
    model.strobe_edge();
    if (model.step_serial != serial) begin
      $display("dpb_tb: step %0d starts at cycle %0d", model.step_serial, cycle);
      bench.start_cycle.push_back(cycle);
      bench.start_ns.push_back($realtime);
    end
  endfunction

  always @(negedge io.rst_n)
    if (model != null)
      model.core_reset_assert();

  // Ignore the rise at time zero, which only sets the level before the power-up reset.
  always @(posedge io.rst_n)
    if (model != null && $realtime > 0)
      model.core_reset_release();

  // ------------------------------------------------------------------ drivers

  always @(negedge io.clk)
    bench.drive_link();

  always @(negedge io.apb_clk)
    bench.idle_apb();

endmodule
