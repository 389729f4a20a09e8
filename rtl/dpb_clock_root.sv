// Root clock gates

module dpb_clock_root (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic lanes_request,
  input  logic coef_request,
  input  logic ctrl_request,
  output logic clk_lanes,
  output logic clk_coef,
  output logic clk_ctrl
);

  logic lanes_enable;
  logic coef_enable;
  logic ctrl_enable;

  // Register the enables on the ungated clock beside the gates, because the
  // gates see their clock ahead of the tree and leave no time for logic.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lanes_enable <= 1'b0;
      coef_enable <= 1'b0;
      ctrl_enable <= 1'b0;
    end else begin
      lanes_enable <= lanes_request;
      coef_enable <= coef_request;
      ctrl_enable <= ctrl_request;
    end
  end

  dpb_clock_gate u_gate_lanes (
    .clk         (clk),
    .enable      (lanes_enable),
    .test_enable (scan_en),
    .gclk        (clk_lanes)
  );

  dpb_clock_gate u_gate_coef (
    .clk         (clk),
    .enable      (coef_enable),
    .test_enable (scan_en),
    .gclk        (clk_coef)
  );

  dpb_clock_gate u_gate_ctrl (
    .clk         (clk),
    .enable      (ctrl_enable),
    .test_enable (scan_en),
    .gclk        (clk_ctrl)
  );

endmodule
