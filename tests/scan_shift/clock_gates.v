// Clock gate models

// The kit's Liberty gives these cells as state tables, which the model
// generator leaves out. The latch is open while CLK is low.

module sg13g2_lgcp_1 (input CLK, input GATE, output GCLK);
  reg enabled;
  always @(CLK or GATE)
    if (!CLK) enabled = GATE;
  assign GCLK = CLK & enabled;
endmodule

module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enabled;
  always @(CLK or GATE or SCE)
    if (!CLK) enabled = GATE | SCE;
  assign GCLK = CLK & enabled;
endmodule
