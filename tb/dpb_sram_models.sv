// SRAM simulation models

`timescale 1ns/1ps

// The kit's behavioural core, connected as the kit's FUNCTIONAL models do,
// with BIST defects that +sram_defects=1 turns on. Without that plusarg the
// model behaves exactly as the kit's.
module dpb_sram_model #(
  parameter int WIDTH = 48,
  parameter int ADDR_BITS = 8
) (
  input              A_CLK,
  input              A_MEN,
  input              A_WEN,
  input              A_REN,
  input  [ADDR_BITS-1:0] A_ADDR,
  input  [WIDTH-1:0] A_DIN,
  input              A_DLY,
  output [WIDTH-1:0] A_DOUT,
  input  [WIDTH-1:0] A_BM,
  input              A_BIST_CLK,
  input              A_BIST_EN,
  input              A_BIST_MEN,
  input              A_BIST_WEN,
  input              A_BIST_REN,
  input  [ADDR_BITS-1:0] A_BIST_ADDR,
  input  [WIDTH-1:0] A_BIST_DIN,
  input  [WIDTH-1:0] A_BIST_BM
);

  import dpb_sram_plan_pkg::*;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (WIDTH),
    .P_ADDR_WIDTH (ADDR_BITS)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  int      enabled = 0;
  int      seed = 1;
  int      index = -1;
  int      session = 0;
  bit      active = 0;
  bit      last_bist_en = 1;
  defect_t defect = '{DEFECT_NONE, 0, 0, 0, 1'b0};
  int      writes = 0;
  bit      flip_due = 0;
  int      flips = 0;
  int      overrides = 0;
  logic [WIDTH-1:0] bit_mask;

  assign bit_mask = WIDTH'(1) << defect.bit_index;

  // read the plusargs and find which SRAM this is
  initial begin
    if (!$value$plusargs("sram_defects=%d", enabled))
      enabled = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (enabled != 0) begin
      index = sram_index($sformatf("%m"));
      if (index < 0)
        $error("SRAM model: no SRAM number in %m");
    end
  end

  // Start a session where A_BIST_EN is seen rising at a clock edge. The
  // first sample counts as high, so a start state that powers up with
  // A_BIST_EN high is not taken for a BIST.
  always @(posedge A_BIST_CLK) begin
    if (index >= 0) begin
      if (A_BIST_EN === 1'b1 && last_bist_en === 1'b0 && !active) begin
        session++;
        active = 1;
        defect = plan(seed, session, index);
        writes = 0;
        flips = 0;
        overrides = 0;
        if (index == 0)
          $display("SRAM model: BIST session %0d starts", session);
        if (defect.kind != DEFECT_NONE)
          $display("SRAM model: SRAM %0d session %0d: %s", index, session, describe(defect));
      end
      last_bist_en = A_BIST_EN;

      // count the BIST writes of the chosen word
      if (active && A_BIST_EN === 1'b1 && defect.kind == DEFECT_FLIP && A_BIST_MEN === 1'b1 &&
          A_BIST_WEN === 1'b1 && int'(A_BIST_ADDR) == defect.word) begin
        writes++;
        if (writes == defect.after_write)
          flip_due = 1;
      end
    end
  end

  // Change the array between a write and the next read of the word. A stuck
  // bit counts only where it overrides what a write stored.
  always @(negedge A_BIST_CLK) begin
    if (active && A_BIST_EN === 1'b1) begin
      if (flip_due) begin
        flip_due = 0;
        u_core.memory[defect.word] <= u_core.memory[defect.word] ^ bit_mask;
        flips++;
      end
      if (defect.kind == DEFECT_STUCK && u_core.memory[defect.word][defect.bit_index] !== defect.value) begin
        u_core.memory[defect.word] <= defect.value ? u_core.memory[defect.word] | bit_mask
                                                   : u_core.memory[defect.word] & ~bit_mask;
        overrides++;
      end
    end
  end

  // check at the end of the session that the planned defect acted
  always @(negedge A_BIST_EN) begin
    if (active) begin
      active = 0;
      flip_due = 0;
      last_bist_en = 0;
      if (defect.kind == DEFECT_FLIP && flips != 1)
        $error("SRAM model: SRAM %0d session %0d: planned flip of word %0d bit %0d made %0d times, expected once",
               index, session, defect.word, defect.bit_index, flips);
      if (defect.kind == DEFECT_STUCK && overrides == 0)
        $error("SRAM model: SRAM %0d session %0d: stuck bit %0d of word %0d never had to be held",
               index, session, defect.bit_index, defect.word);
      if (defect.kind == DEFECT_STUCK && overrides > 0)
        $display("SRAM model: SRAM %0d session %0d: stuck bit held against %0d writes", index, session, overrides);
    end
  end

endmodule

module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [47:0] A_DIN,
  input         A_DLY,
  output [47:0] A_DOUT,
  input  [47:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [47:0] A_BIST_DIN,
  input  [47:0] A_BIST_BM
);

  dpb_sram_model #(
    .WIDTH     (48),
    .ADDR_BITS (8)
  ) u_model (.*);

endmodule

module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM
);

  dpb_sram_model #(
    .WIDTH     (32),
    .ADDR_BITS (9)
  ) u_model (.*);

endmodule
