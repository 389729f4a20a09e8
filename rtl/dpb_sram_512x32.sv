// SRAM 512x32 wrapper

module dpb_sram_512x32 (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din
);

  // hold both ports disabled in test mode, so scan keeps the contents
  logic port_men;
  logic port_bist_men;

  assign port_men = men && !scan_mode;
  assign port_bist_men = bist_men && !scan_mode;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (port_men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (port_bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({32{1'b1}})
  );

  // Check the datasheet's rule that neither port is enabled at the edge
  // where A_BIST_EN changes, nor at the edge before or after it. The rule
  // holds in operation. A core reset clears the BIST collar without waiting
  // for a clock edge and may cut an access; the interface lets every word be
  // lost then (Converter bank interface, Resets), so the check skips a change
  // of bist_en that comes between clock edges, until bist_en changes again at
  // an edge. A change in the same time step as a rising clk edge counts as
  // made by that edge.
  logic enabled;
  assign enabled = port_men || port_bist_men;

`ifndef SYNTHESIS
  realtime last_edge = 0.0;
  logic cut = 1'b0;

  always @(posedge clk) last_edge = $realtime;
  always @(bist_en) cut = ($realtime != last_edge);

  assert property (@(posedge clk) disable iff (cut)
                   (bist_en != $past(bist_en)) |-> !enabled && !$past(enabled))
    else $error("SRAM enabled next to an A_BIST_EN change");

  assert property (@(posedge clk) disable iff (cut)
                   (bist_en != $past(bist_en)) |=> !enabled)
    else $error("SRAM enabled next to an A_BIST_EN change");
`endif

endmodule
