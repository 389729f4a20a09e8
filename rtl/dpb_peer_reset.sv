// Peer reset synchronizer

module dpb_peer_reset (
  input  logic clk,
  input  logic own_pin_n,
  input  logic own_rst_n,
  input  logic peer_pin_n,
  input  logic scan_mode,
  output logic peer_up,
  output logic crossing_rst_n
);

  logic crossing_live;

  // sample the other domain's pin, cleared at once by the own pin
  dpb_sync u_sync (
    .clk   (clk),
    .rst_n (own_pin_n),
    .d     (peer_pin_n),
    .q     (peer_up)
  );

  // Clear the crossing flops one edge after peer_up falls, so that the
  // decision registers are already blocked when the toggles clear. The own
  // reset clears them at once, and it releases before peer_up can rise.
  always_ff @(posedge clk or negedge own_rst_n) begin
    if (!own_rst_n) begin
      crossing_live <= 1'b0;
    end else begin
      crossing_live <= peer_up;
    end
  end

  // Bypass in test mode so that the tester holds both pins directly.
  assign crossing_rst_n = scan_mode ? (own_pin_n && peer_pin_n) : crossing_live;

endmodule
