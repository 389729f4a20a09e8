// SRAM defects for BIST

`timescale 1ns/1ps

package dpb_defect_pkg;

  // BIST_RESULT bit of each SRAM: 2L lane L buffer A, 2L+1 buffer B, 16+n coefficient SRAM n
  localparam int DEFECT_SRAMS = 21;
  localparam int MARCH_WRITES = 5;

  typedef enum int {DEFECT_NONE, DEFECT_FLIP, DEFECT_STUCK} defect_e;

  typedef struct {
    defect_e kind;
    int      word;
    int      bit_index;
    int      after_write;
    bit      value;
  } defect_t;

  defect_t defect [DEFECT_SRAMS] = '{default: defect_t'{DEFECT_NONE, 0, 0, 0, 1'b0}};
  int      instances [DEFECT_SRAMS] = '{default: 0};
  int      flips [DEFECT_SRAMS] = '{default: 0};
  int      stuck_edges [DEFECT_SRAMS] = '{default: 0};

  function automatic int find(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return i;
    return -1;
  endfunction

  function automatic int number_after(string text, string part);
    int at = find(text, part);
    int value = 0;
    if (at < 0)
      return -1;
    for (int i = at + part.len(); i < text.len() && text[i] >= "0" && text[i] <= "9"; i++)
      value = 10 * value + (text[i] - "0");
    return value;
  endfunction

  // Map an instance path to its BIST_RESULT bit. The RTL path has generate
  // scopes (g_lane[3].u_lane.u_buf_a) and the netlists one escaped name with
  // the same text, so the path is searched for the scope names only.
  function automatic int sram_index(string path);
    int lane = number_after(path, "g_lane[");
    int coef = number_after(path, "g_sram[");
    if (coef >= 0 && find(path, "u_coef_store") >= 0)
      return 16 + coef;
    if (lane >= 0 && find(path, "u_buf_a") >= 0)
      return 2 * lane;
    if (lane >= 0 && find(path, "u_buf_b") >= 0)
      return 2 * lane + 1;
    return -1;
  endfunction

endpackage

// Bound into the kit's SRAM core. It counts the BIST writes of the chosen
// word, flips the bit at the falling edge after the chosen write, and for a
// stuck bit forces the bit at every falling edge while A_BIST_EN is high.
module dpb_sram_defect #(
  parameter int WIDTH = 48,
  parameter int ADDR_BITS = 8
) (
  input wire                 clock,
  input wire                 bist_en,
  input wire                 bist_men,
  input wire                 bist_wen,
  input wire [ADDR_BITS-1:0] bist_addr
);

  import dpb_defect_pkg::*;

  int index = -1;
  int writes = 0;
  bit flip_due = 0;

  // find which SRAM this is
  initial begin
    index = sram_index($sformatf("%m"));
    if (index < 0)
      $error("dpb_sram_defect: no SRAM number in %m");
    else
      instances[index]++;
  end

  // count BIST writes of the chosen word
  always @(posedge clock) begin
    if (index >= 0) begin
      if (bist_en !== 1'b1 || defect[index].kind == DEFECT_NONE) begin
        writes = 0;
      end else if (bist_men === 1'b1 && bist_wen === 1'b1 && int'(bist_addr) == defect[index].word) begin
        writes++;
        if (defect[index].kind == DEFECT_FLIP && writes == defect[index].after_write)
          flip_due = 1;
      end
    end
  end

  // change the array between the write and the next read
  always @(negedge clock) begin
    if (index >= 0) begin
      if (flip_due) begin
        flip_due = 0;
        SRAM_1P_behavioral_bm_bist.memory[defect[index].word] <=
          SRAM_1P_behavioral_bm_bist.memory[defect[index].word] ^ (WIDTH'(1) << defect[index].bit_index);
        flips[index]++;
      end
      if (defect[index].kind == DEFECT_STUCK && bist_en === 1'b1) begin
        if (defect[index].value)
          SRAM_1P_behavioral_bm_bist.memory[defect[index].word] <=
            SRAM_1P_behavioral_bm_bist.memory[defect[index].word] | (WIDTH'(1) << defect[index].bit_index);
        else
          SRAM_1P_behavioral_bm_bist.memory[defect[index].word] <=
            SRAM_1P_behavioral_bm_bist.memory[defect[index].word] & ~(WIDTH'(1) << defect[index].bit_index);
        stuck_edges[index]++;
      end
    end
  end

endmodule

bind SRAM_1P_behavioral_bm_bist dpb_sram_defect #(
  .WIDTH     (P_DATA_WIDTH),
  .ADDR_BITS (P_ADDR_WIDTH)
) u_defect (
  .clock     (A_BIST_CLK),
  .bist_en   (A_BIST_EN),
  .bist_men  (A_BIST_MEN),
  .bist_wen  (A_BIST_WEN),
  .bist_addr (A_BIST_ADDR)
);
