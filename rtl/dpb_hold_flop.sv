// Register cell without reset

module dpb_hold_flop (
  input  logic clk,
  input  logic d,
  output logic q
);

  sg13g2_dfrbp_1 u_cell (
    .CLK     (clk),
    .D       (d),
    .RESET_B (1'b1),
    .Q       (q),
    .Q_N     ()
  );

endmodule
