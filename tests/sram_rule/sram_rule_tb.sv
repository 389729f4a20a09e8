// Check of the SRAM wrappers' A_BIST_EN rule and scan hold
//
// Drives one wrapper, dpb_sram_256x48, or dpb_sram_512x32 when SRAM_512X32 is
// defined, through one case per run. run.sh runs every case on both wrappers
// and expects the simulator's exit code given here:
//   none     legal BIST start and end at clock edges                     pass
//   edge     bist_en falls at an edge while bist_men is 1                fail
//   cutonly  bist_en and bist_men fall between edges, as a core reset
//            clears the collar in mid-access                             pass
//   cut      as cutonly, then a new BIST breaks the rule at an edge      fail
//   scan     scan_mode at 1 while the functional and BIST inputs
//            change at every edge, A_MEN and A_BIST_MEN of the macro
//            at 0 at every clock edge                                    pass
// run.sh also runs scan on copies of the wrappers with one enable not held
// in scan mode, which must fail.
`timescale 1ns/1ps
module sram_rule_tb;
`ifdef SRAM_512X32
  localparam int ADDR_BITS = 9;
  localparam int DATA_BITS = 32;
`else
  localparam int ADDR_BITS = 8;
  localparam int DATA_BITS = 48;
`endif
  localparam int SCAN_CYCLES = 400;

  logic clk = 1'b0;
  logic scan_mode = 1'b0;
  logic men = 1'b0;
  logic wen = 1'b0;
  logic ren = 1'b0;
  logic [ADDR_BITS-1:0] addr = '0;
  logic [DATA_BITS-1:0] din = '0;
  logic bist_en = 1'b0;
  logic bist_men = 1'b0;
  logic bist_wen = 1'b0;
  logic bist_ren = 1'b1;
  logic [ADDR_BITS-1:0] bist_addr = '0;
  logic [DATA_BITS-1:0] bist_din = '0;
  logic [DATA_BITS-1:0] dout;
  string which;

  always #3.846 clk = ~clk;

`ifdef SRAM_512X32
  dpb_sram_512x32 u_sram (
`else
  dpb_sram_256x48 u_sram (
`endif
    .clk(clk), .scan_mode(scan_mode), .men(men), .wen(wen), .ren(ren), .addr(addr), .din(din), .dout(dout),
    .bist_en(bist_en), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_addr(bist_addr), .bist_din(bist_din)
  );

  // check the macro's enables at both clock edges in scan mode
  int scan_edges = 0;
  int men_edges = 0;
  int bist_men_edges = 0;
  int bist_en_changes = 0;
  int enabled_edges = 0;

  always @(posedge clk or negedge clk)
    if (scan_mode) begin
      scan_edges++;
      if (men) men_edges++;
      if (bist_men) bist_men_edges++;
      if (u_sram.u_macro.A_MEN !== 1'b0 || u_sram.u_macro.A_BIST_MEN !== 1'b0) begin
        enabled_edges++;
        if (enabled_edges == 1)
          $error("SRAM enabled in scan mode at %0.3f ns: A_MEN %b, A_BIST_MEN %b",
                 $realtime, u_sram.u_macro.A_MEN, u_sram.u_macro.A_BIST_MEN);
      end
    end

  always @(bist_en)
    if (scan_mode) bist_en_changes++;

  task automatic bist_rule_case();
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
  endtask

  // Change the inputs after each rising edge, as the core's registers do, so
  // that the wrapper's own A_BIST_EN assertion stays armed in scan mode.
  task automatic scan_case();
    scan_mode = 1'b1;
    repeat (2) @(posedge clk);
    repeat (SCAN_CYCLES) begin
      {men, wen, ren, bist_en, bist_men, bist_wen, bist_ren} <= 7'($urandom);
      addr <= ADDR_BITS'($urandom);
      din <= DATA_BITS'({$urandom, $urandom});
      bist_addr <= ADDR_BITS'($urandom);
      bist_din <= DATA_BITS'({$urandom, $urandom});
      @(posedge clk);
    end
    {men, bist_men, bist_en} <= 3'b000;
    repeat (2) @(posedge clk);

    $display("sram_rule_tb: %0d clock edges in scan mode, men at 1 on %0d, bist_men at 1 on %0d, bist_en changed %0d times",
             scan_edges, men_edges, bist_men_edges, bist_en_changes);
    $display("sram_rule_tb: %0d edges with an enable at the macro not at 0", enabled_edges);
    if (men_edges == 0 || bist_men_edges == 0 || bist_en_changes == 0)
      $error("the enables did not toggle in scan mode");
  endtask

  initial begin
    if (!$value$plusargs("case=%s", which)) which = "none";
    if (which == "scan") scan_case();
    else bist_rule_case();
    $display("sram_rule_tb: case %s ended", which);
    $finish;
  end
endmodule
