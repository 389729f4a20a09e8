// Lane complex multiply-accumulate

module dpb_lane_mac
  import dpb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // operand from the read registers, with its coefficient
  input  logic                operand_valid,
  input  logic                operand_first,
  input  logic                operand_last,
  input  logic                operand_missing,
  input  logic [45:0]         operand_word,
  input  logic [COEF_W-1:0]   operand_coef,

  // row result, valid for one cycle
  output logic                busy,
  output logic                result_valid,
  output logic [45:0]         result_word,
  output logic                result_parity,
  output logic                result_missing
);

  localparam int PRODUCT_W = COEF_HALF_W + HALF_W;
  localparam int ROUND_W = ACC_W - 13;

  // operand halves
  logic signed [COEF_HALF_W-1:0] coef_re;
  logic signed [COEF_HALF_W-1:0] coef_im;
  logic signed [HALF_W-1:0]      state_re;
  logic signed [HALF_W-1:0]      state_im;
  logic                          parity_error;

  assign coef_re = operand_coef[COEF_HALF_W-1:0];
  assign coef_im = operand_coef[COEF_W-1:COEF_HALF_W];
  assign state_re = operand_word[HALF_W-1:0];
  assign state_im = operand_word[2*HALF_W:HALF_W+1];

  // check each half with its parity bit, except in a missing input
  assign parity_error = ((^operand_word[HALF_W:0]) || (^operand_word[2*HALF_W+1:HALF_W+1])) && !operand_missing;

  // multiply: four real products and the parity check
  logic                        product_valid;
  logic                        product_first;
  logic                        product_last;
  logic                        product_missing;
  logic                        product_error;
  logic signed [PRODUCT_W-1:0] product_re_re;
  logic signed [PRODUCT_W-1:0] product_im_im;
  logic signed [PRODUCT_W-1:0] product_re_im;
  logic signed [PRODUCT_W-1:0] product_im_re;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  // Datapath registers below have no reset, because every use is qualified by
  // a valid bit that follows them down the pipeline.
  always_ff @(posedge clk) begin
    product_first <= operand_first;
    product_last <= operand_last;
    product_missing <= operand_missing;
    product_error <= parity_error;
    product_re_re <= coef_re * state_re;
    product_im_im <= coef_im * state_im;
    product_re_im <= coef_re * state_im;
    product_im_re <= coef_im * state_re;
  end

  // accumulate the complex product and merge the row flags
  logic                    row_done;
  logic                    row_parity;
  logic                    row_missing;
  logic signed [ACC_W-1:0] acc_re;
  logic signed [ACC_W-1:0] acc_im;
  logic signed [ACC_W-1:0] acc_re_base;
  logic signed [ACC_W-1:0] acc_im_base;

  assign acc_re_base = product_first ? '0 : acc_re;
  assign acc_im_base = product_first ? '0 : acc_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_done <= 1'b0;
    end else begin
      row_done <= product_valid && product_last;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      acc_re <= acc_re_base + ACC_W'(product_re_re) - ACC_W'(product_im_im);
      acc_im <= acc_im_base + ACC_W'(product_re_im) + ACC_W'(product_im_re);
      row_parity <= (row_parity && !product_first) || product_error;
      row_missing <= (row_missing && !product_first) || product_missing;
    end
  end

  // round half up at bit 14
  logic signed [ROUND_W-1:0] round_re;
  logic signed [ROUND_W-1:0] round_im;

  assign round_re = {acc_re[ACC_W-1], acc_re[ACC_W-1:14]} + ROUND_W'(acc_re[13]);
  assign round_im = {acc_im[ACC_W-1], acc_im[ACC_W-1:14]} + ROUND_W'(acc_im[13]);

  // saturate to the half width
  logic [HALF_W-1:0] state_next_re;
  logic [HALF_W-1:0] state_next_im;
  logic              overflow_re;
  logic              overflow_im;

  assign overflow_re = (round_re[ROUND_W-1:HALF_W-1] != '0) && (round_re[ROUND_W-1:HALF_W-1] != '1);
  assign overflow_im = (round_im[ROUND_W-1:HALF_W-1] != '0) && (round_im[ROUND_W-1:HALF_W-1] != '1);

  always_comb begin
    state_next_re = round_re[HALF_W-1:0];
    if (overflow_re) begin
      state_next_re = {round_re[ROUND_W-1], {(HALF_W-1){!round_re[ROUND_W-1]}}};
    end
  end

  always_comb begin
    state_next_im = round_im[HALF_W-1:0];
    if (overflow_im) begin
      state_next_im = {round_im[ROUND_W-1], {(HALF_W-1){!round_im[ROUND_W-1]}}};
    end
  end

  // form parity, inverted for a flagged row
  logic parity_re;
  logic parity_im;

  assign parity_re = (^state_next_re) ^ row_parity;
  assign parity_im = (^state_next_im) ^ row_parity;

  // result register on its own gate
  logic clk_writeback;

  dpb_clock_gate u_gate_writeback (
    .clk         (clk),
    .enable      (row_done),
    .test_enable (scan_en),
    .gclk        (clk_writeback)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= row_done;
    end
  end

  always_ff @(posedge clk_writeback) begin
    result_word <= {parity_im, state_next_im, parity_re, state_next_re};
    result_parity <= row_parity;
    result_missing <= row_missing;
  end

  assign busy = product_valid || row_done || result_valid;

endmodule
