// SRAM defect plan

// The package is listed with the SRAM models and with the testbench, and
// the sign-off build reads both lists, so a second copy is skipped.
`ifndef DPB_SRAM_PLAN_PKG_SV
`define DPB_SRAM_PLAN_PKG_SV

`timescale 1ns/1ps

// Only constants and pure functions live here. The SRAM models and the
// testbench each call the same functions with the same plusargs, so both
// arrive at the same defects without sharing any state.
package dpb_sram_plan_pkg;

  // BIST_RESULT bit of each SRAM: 2L lane L buffer A, 2L+1 buffer B, 16+n coefficient SRAM n
  localparam int PLAN_SRAMS = 21;
  localparam int PLAN_LANES = 8;
  localparam int PLAN_BUFFERS = 2 * PLAN_LANES;
  localparam int PLAN_COEF_SRAMS = PLAN_SRAMS - PLAN_BUFFERS;
  localparam int BUFFER_DEPTH = 256;
  localparam int BUFFER_WIDTH = 48;
  localparam int COEF_DEPTH = 512;
  localparam int COEF_WIDTH = 32;
  localparam int MARCH_WRITES = 5;

  // States 0 to 7 of a slot, which the first step after BIST reads, and the
  // bits of a state word that carry the phasor and its two parity bits.
  localparam int PLAN_SLOTS = 8;
  localparam int PLAN_SLOT_WORDS = 32;
  localparam int READ_STATES = 8;
  localparam int STATE_BITS = 46;

  typedef enum int {DEFECT_NONE, DEFECT_FLIP, DEFECT_STUCK} defect_kind_e;

  typedef struct packed {
    defect_kind_e kind;
    int           word;
    int           bit_index;
    int           after_write;
    bit           value;
  } defect_t;

  // scramble a 32-bit value
  function automatic int unsigned mix(int unsigned x);
    x ^= x >> 16;
    x *= 32'h7feb352d;
    x ^= x >> 15;
    x *= 32'h846ca68b;
    x ^= x >> 16;
    return x;
  endfunction

  // Draw a number below range from the seed, the BIST session, an SRAM (or
  // PLAN_SRAMS for a choice that covers the whole session) and a field number.
  function automatic int draw(int seed, int session, int index, int field, int range);
    int unsigned hash = mix(mix(mix(mix(seed) ^ session) ^ index) ^ field);
    return int'(hash % range);
  endfunction

  function automatic int sram_depth(int index);
    return index < PLAN_BUFFERS ? BUFFER_DEPTH : COEF_DEPTH;
  endfunction

  function automatic int sram_width(int index);
    return index < PLAN_BUFFERS ? BUFFER_WIDTH : COEF_WIDTH;
  endfunction

  // A flip after one of the first four March writes, which a later write clears
  function automatic defect_t passing_flip(int seed, int session, int index);
    return '{DEFECT_FLIP, draw(seed, session, index, 1, sram_depth(index)),
             draw(seed, session, index, 2, sram_width(index)),
             1 + draw(seed, session, index, 3, MARCH_WRITES - 1), 1'b0};
  endfunction

  function automatic int state_word(int seed, int session, int index);
    return PLAN_SLOT_WORDS * draw(seed, session, index, 4, PLAN_SLOTS) + draw(seed, session, index, 5, READ_STATES);
  endfunction

  // The defect of one SRAM in one BIST session. Session 1 flips a bit in
  // every SRAM, in one buffer B after the last March write so that the bit
  // is left behind. Session 2 holds a bit of one lane buffer stuck and flips
  // a bit in one coefficient SRAM. Later sessions have no defect.
  function automatic defect_t plan(int seed, int session, int index);
    defect_t none = '{DEFECT_NONE, 0, 0, 0, 1'b0};
    int late, stuck, coef;
    if (index < 0 || index >= PLAN_SRAMS)
      return none;
    case (session)
      1: begin
        late = 2 * draw(seed, session, PLAN_SRAMS, 0, PLAN_LANES) + 1;
        if (index == late)
          return '{DEFECT_FLIP, state_word(seed, session, index), draw(seed, session, index, 2, STATE_BITS),
                   MARCH_WRITES, 1'b0};
        return passing_flip(seed, session, index);
      end
      2: begin
        stuck = draw(seed, session, PLAN_SRAMS, 0, PLAN_BUFFERS);
        coef = PLAN_BUFFERS + draw(seed, session, PLAN_SRAMS, 1, PLAN_COEF_SRAMS);
        if (index == stuck)
          return '{DEFECT_STUCK, state_word(seed, session, index), draw(seed, session, index, 2, STATE_BITS),
                   0, 1'(draw(seed, session, index, 6, 2))};
        if (index == coef)
          return passing_flip(seed, session, index);
        return none;
      end
      default: return none;
    endcase
  endfunction

  // the SRAMs that a session plants with a defect
  function automatic bit [PLAN_SRAMS-1:0] planned(int seed, int session);
    bit [PLAN_SRAMS-1:0] result = '0;
    for (int index = 0; index < PLAN_SRAMS; index++)
      result[index] = plan(seed, session, index).kind != DEFECT_NONE;
    return result;
  endfunction

  // A defect that BIST leaves in its word: March C- writes 0 last, so a bit
  // flipped after that write, or stuck at 1, stays set.
  function automatic bit leaves_bit(defect_t defect);
    return (defect.kind == DEFECT_FLIP && defect.after_write == MARCH_WRITES) ||
           (defect.kind == DEFECT_STUCK && defect.value);
  endfunction

  function automatic string describe(defect_t defect);
    if (defect.kind == DEFECT_FLIP)
      return $sformatf("word %0d bit %0d flips after March write %0d", defect.word, defect.bit_index,
                       defect.after_write);
    if (defect.kind == DEFECT_STUCK)
      return $sformatf("word %0d bit %0d stuck at %0d", defect.word, defect.bit_index, defect.value);
    return "no defect";
  endfunction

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
      return PLAN_BUFFERS + coef;
    if (lane >= 0 && find(path, "u_buf_a") >= 0)
      return 2 * lane;
    if (lane >= 0 && find(path, "u_buf_b") >= 0)
      return 2 * lane + 1;
    return -1;
  endfunction

endpackage

`endif
