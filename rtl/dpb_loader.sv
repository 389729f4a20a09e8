// Coefficient and state loader

module dpb_loader
  import dpb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // request from the registers
  input  logic                   load_valid,
  input  logic                   load_state,
  input  logic [11:0]            load_coef_index,
  input  logic [COEF_W-1:0]      load_coef_data,
  input  logic [3:0]             load_lane,
  input  logic [2:0]             load_slot,
  input  logic [4:0]             load_index,
  input  logic [HALF_W-1:0]      load_re,
  input  logic [HALF_W-1:0]      load_im,
  input  logic [1:0]             load_inject,
  output logic                   load_done,
  input  logic                   bist_hold,
  output logic                   busy,

  // coefficient write
  output logic                   coef_load_valid,
  output logic [2:0]             coef_load_sram,
  output logic [COEF_ADDR_W-1:0] coef_load_addr,
  output logic [COEF_W-1:0]      coef_load_data,

  // state word to the distribution bus
  output logic                   state_valid,
  output logic [3:0]             state_lane,
  output logic [BUF_ADDR_W-1:0]  state_addr,
  output logic [WORD_W-1:0]      state_word,
  input  logic                   state_ready
);

  // split operand n into its SRAM (n mod 5) and word offset (n div 5)
  logic [4:0] operand;
  logic [2:0] operand_sram;
  logic [1:0] operand_group;

  assign operand = load_coef_index[4:0];

  always_comb begin
    operand_group = 2'd0;
    for (int g = 1; g < 4; g++) begin
      if (operand >= 5'(COEF_SRAMS * g)) begin
        operand_group = 2'(g);
      end
    end
    operand_sram = 3'(operand - 5'(COEF_SRAMS) * 5'(operand_group));
  end

  // form the state word with parity and injected errors
  logic              re_parity;
  logic              im_parity;
  logic [WORD_W-1:0] word;

  assign re_parity = ^load_re ^ load_inject[0];
  assign im_parity = ^load_im ^ load_inject[1];
  assign word = {2'b00, im_parity, load_im, re_parity, load_re};

  // Take a request only when no done pulse is out, because load_valid stays
  // high until the registers have seen load_done.
  logic take;

  assign take = load_valid && !load_done && !state_valid && !bist_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_done <= 1'b0;
      coef_load_valid <= 1'b0;
      coef_load_sram <= '0;
      coef_load_addr <= '0;
      coef_load_data <= '0;
      state_valid <= 1'b0;
      state_lane <= '0;
      state_addr <= '0;
      state_word <= '0;
    end else begin
      load_done <= 1'b0;
      coef_load_valid <= 1'b0;
      if (take && !load_state) begin
        coef_load_valid <= 1'b1;
        coef_load_sram <= operand_sram;
        coef_load_addr <= {load_coef_index[11:9], load_coef_index[8:5], operand_group};
        coef_load_data <= load_coef_data;
        load_done <= 1'b1;
      end
      if (take && load_state) begin
        if (load_lane < 4'(LANES)) begin
          state_valid <= 1'b1;
          state_lane <= load_lane;
          state_addr <= {load_slot, load_index};
          state_word <= word;
        end else begin
          load_done <= 1'b1;
        end
      end
      if (state_valid && state_ready) begin
        state_valid <= 1'b0;
        load_done <= 1'b1;
      end
    end
  end

  // Raise the clock request with the level from the registers, a cycle
  // before the coefficient store or the lanes first need their clock.
  assign busy = load_valid || coef_load_valid || state_valid;

endmodule
