// Clock gate cell model

// The Liberty gives this cell as a state table, which the generated models
// leave out. The latch is open while CLK is low.
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enabled;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enabled = GATE | SCE;
  assign GCLK = CLK & enabled;
endmodule
