// Check of the SRAM wrappers' rule on A_BIST_EN changes
//
// Drives one 256x48 wrapper through four cases and is run once for each by
// run.sh, which expects the simulator's exit code given here:
//   none     legal BIST start and end at clock edges                     pass
//   edge     bist_en falls at an edge while bist_men is 1                fail
//   cutonly  bist_en and bist_men fall between edges, as a core reset
//            clears the collar in mid-access                             pass
//   cut      as cutonly, then a new BIST breaks the rule at an edge      fail
`timescale 1ns/1ps
module sram_rule_tb;
  logic clk = 1'b0;
  logic bist_en = 1'b0;
  logic bist_men = 1'b0;
  logic [47:0] dout;
  string which;

  always #3.846 clk = ~clk;

  dpb_sram_256x48 u_sram (
    .clk(clk), .scan_mode(1'b0), .men(1'b0), .wen(1'b0), .ren(1'b0), .addr(8'd0), .din('0), .dout(dout),
    .bist_en(bist_en), .bist_men(bist_men), .bist_wen(1'b0), .bist_ren(1'b1),
    .bist_addr(8'd0), .bist_din('0)
  );

  initial begin
    if (!$value$plusargs("case=%s", which)) which = "none";
    repeat (3) @(posedge clk);
    bist_en <= 1'b1;
    repeat (3) @(posedge clk);
    bist_men <= 1'b1;
    repeat (3) @(posedge clk);
    if (which == "edge") bist_en <= 1'b0;
    if (which == "cut" || which == "cutonly") begin
      #1.0;
      bist_en = 1'b0;
      bist_men = 1'b0;
    end
    if (which == "none") bist_men <= 1'b0;
    repeat (4) @(posedge clk);
    bist_men <= 1'b0;
    repeat (3) @(posedge clk);
    if (which == "none") bist_en <= 1'b0;
    if (which == "cut") begin
      bist_en <= 1'b1;
      repeat (2) @(posedge clk);
      bist_men <= 1'b1;
      @(posedge clk);
      bist_en <= 1'b0;
    end
    repeat (3) @(posedge clk);
    $display("sram_rule_tb: case %s ended", which);
    $finish;
  end
endmodule
