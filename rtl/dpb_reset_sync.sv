// Reset synchronizer

module dpb_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic stage;
  logic released;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage <= 1'b0;
      released <= 1'b0;
    end else begin
      stage <= 1'b1;
      released <= stage;
    end
  end

  // Bypass in test mode so that the tester holds the reset directly.
  assign rst_n = scan_mode ? arst_n : released;

endmodule
