// Scan output gating

module dpb_scan_out
  import dpb_pkg::*;
(
  input  logic              scan_mode,
  input  logic [CHAINS-1:0] chain_end,
  output logic [CHAINS-1:0] scan_out
);

  // Keep one kit gate per chain, so that stitching after placement only
  // reconnects its second input.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    sg13g2_and2_1 u_gate (
      .A (scan_mode),
      .B (chain_end[chain]),
      .X (scan_out[chain])
    );
  end

endmodule
