// Converter bank four-state check

`timescale 1ns/1ps

module four_state_tb;

  import dpb_pkg::*;

  logic                clk = 0;
  logic                apb_clk = 0;
  logic                rst_n = 0;
  logic                apb_rst_n = 0;
  logic                step_strobe = 0;
  logic                link_in_valid = 0;
  logic [TAG_W-1:0]    link_in_tag = '0;
  logic [PHASOR_W-1:0] link_in_data = '0;
  logic                link_out_valid;
  logic [TAG_W-1:0]    link_out_tag;
  logic [PHASOR_W-1:0] link_out_data;
  logic [11:0]         apb_addr = '0;
  logic                apb_sel = 0;
  logic                apb_enable = 0;
  logic                apb_write = 0;
  logic [31:0]         apb_wdata = '0;
  logic [31:0]         apb_rdata;
  logic                apb_ready;
  logic                apb_slverr;
  logic                scan_mode = 0;
  logic                scan_en = 0;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;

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

  always #3.846 clk = ~clk;

  initial begin
    #7.3;
    forever #10 apb_clk = ~apb_clk;
  end

  int unknown_valid = 0;
  int unknown_ready = 0;
  int unknown_slverr = 0;
  int unknown_scan = 0;
  bit checking = 0;

  // Count unknown control outputs at every edge once the reset has acted.
  always @(posedge clk)
    if (checking) begin
      if ($isunknown(link_out_valid))
        unknown_valid++;
      if ($isunknown(scan_out))
        unknown_scan++;
    end

  always @(posedge apb_clk)
    if (checking) begin
      if ($isunknown(apb_ready))
        unknown_ready++;
      if ($isunknown(apb_slverr))
        unknown_slverr++;
    end

  task automatic apb_read(input logic [11:0] addr);
    @(negedge apb_clk);
    apb_sel = 1;
    apb_enable = 0;
    apb_write = 0;
    apb_addr = addr;
    @(negedge apb_clk);
    apb_enable = 1;
    for (int waits = 0; waits < 32; waits++) begin
      @(posedge apb_clk);
      if (apb_ready === 1'b1)
        break;
    end
    @(negedge apb_clk);
    apb_sel = 0;
    apb_enable = 0;
  endtask

  task automatic report(string name, int count);
    if (count == 0)
      $display("four_state: %s known", name);
    else
      $display("four_state: %s unknown in %0d cycles", name, count);
  endtask

  // Hold both resets, release them, then run a few accesses and voltages.
  initial begin
    bit no_reset;
    no_reset = $test$plusargs("no_reset");
    $display("four_state_tb: resets %s", no_reset ? "never asserted" : "held for 200 ns");
    if (no_reset) begin
      rst_n = 1;
      apb_rst_n = 1;
    end
    #100;
    checking = 1;
    #100;
    rst_n = 1;
    apb_rst_n = 1;
    repeat (20)
      @(posedge apb_clk);
    apb_read(12'h000);
    apb_read(12'h008);
    apb_read(12'h02C);
    repeat (8) begin
      @(negedge clk);
      link_in_valid = 1;
      link_in_tag = {1'b0, 4'd1, 3'd2, 2'd0};
      link_in_data = '0;
    end
    @(negedge clk);
    link_in_valid = 0;
    @(negedge clk);
    step_strobe = 1;
    @(negedge clk);
    step_strobe = 0;
    repeat (200)
      @(posedge clk);
    report("link_out_valid", unknown_valid);
    report("apb_ready", unknown_ready);
    report("apb_slverr", unknown_slverr);
    report("scan_out", unknown_scan);
    $finish;
  end

endmodule
