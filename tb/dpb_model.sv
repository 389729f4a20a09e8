// Converter bank reference model

package dpb_model_pkg;

  import dpb_pkg::*;

  localparam int WORDS = 256;
  localparam int SLOT_WORDS = 32;
  localparam int STEP_LIMIT = 2600;
  localparam int COUNT_MAX = 16'hFFFF;
  localparam bit [31:0] ID_VALUE = 32'h4450_1000 | LANES;
  localparam bit [31:0] COEF_ONE = 32'h0000_4000;

  // register offsets
  localparam bit [11:0] A_ID = 12'h000;
  localparam bit [11:0] A_CTRL = 12'h004;
  localparam bit [11:0] A_STATUS = 12'h008;
  localparam bit [11:0] A_BIST_CTRL = 12'h00C;
  localparam bit [11:0] A_BIST_RESULT = 12'h010;
  localparam bit [11:0] A_STEP_COUNT = 12'h014;
  localparam bit [11:0] A_OVERRUN_COUNT = 12'h018;
  localparam bit [11:0] A_DROP_COUNT = 12'h01C;
  localparam bit [11:0] A_PARITY_COUNT = 12'h020;
  localparam bit [11:0] A_INVALID_COUNT = 12'h024;
  localparam bit [11:0] A_COUNT_CLEAR = 12'h028;
  localparam bit [11:0] A_SLOT = 12'h040;
  localparam bit [11:0] A_COEF_ADDR = 12'h080;
  localparam bit [11:0] A_COEF_DATA = 12'h084;
  localparam bit [11:0] A_STATE_ADDR = 12'h088;
  localparam bit [11:0] A_STATE_RE = 12'h08C;
  localparam bit [11:0] A_STATE_IM = 12'h090;
  localparam bit [11:0] A_PARITY_INJECT = 12'h094;

  // counters in register order
  localparam int C_STEP = 0;
  localparam int C_OVERRUN = 1;
  localparam int C_DROP = 2;
  localparam int C_PARITY = 3;
  localparam int C_INVALID = 4;
  localparam int COUNTERS = 5;

  // what the bench can know of the sequencer and of BIST
  typedef enum int {IDLE, RUNNING, UNSURE} phase_e;
  typedef enum int {BIST_IDLE, BIST_STARTING, BIST_RUNNING, BIST_ENDING} bist_e;

  typedef struct {
    bit [TAG_W-1:0]    tag;
    bit [PHASOR_W-1:0] data;
    bit                valid;
    bit                data_known;
    bit                valid_known;
    bit                seen;
    bit                seen_valid;
    longint            cycle;
  } current_t;

  typedef struct {
    int     lane;
    int     buffer;
    int     word;
    bit     old_pgood;
    longint cycle;
  } write_t;

  typedef struct {
    bit [TAG_W-1:0]    tag;
    bit [PHASOR_W-1:0] data;
    longint            cycle;
  } input_t;

  // One content of the step record: the buffer current in its step and the
  // harmonics that the step made active, bit 4s + h for slot s. A record that
  // fails its check acts as {0, 0}.
  typedef struct {
    int                         current;
    bit [SLOTS*HARMONICS-1:0]   rows;
  } record_t;

  // register-visible state at one moment, for reads that overlap activity
  typedef struct {
    phase_e    step_phase;
    bist_e     bist_phase;
    bit        bist_done;
    int        current;
    bit        current_known;
    bit        in_reset;
    longint    cycle;
    int        step_serial;
    int        reset_serial;
    int        count_lo [COUNTERS];
    int        count_hi [COUNTERS];
  } snapshot_t;

  function automatic bit [WORD_W-1:0] make_word(bit [HALF_W-1:0] re, bit [HALF_W-1:0] im);
    return {2'b00, ^im, im, ^re, re};
  endfunction

  function automatic bit parity_ok(bit [WORD_W-1:0] word);
    return (^word[22:0] == 1'b0) && (^word[45:23] == 1'b0);
  endfunction

  function automatic bit [HALF_W-1:0] round_saturate(longint acc);
    longint value;
    value = (acc + 64'sd8192) >>> 14;
    if (value > 64'sd2097151)
      value = 64'sd2097151;
    if (value < -64'sd2097152)
      value = -64'sd2097152;
    return value[HALF_W-1:0];
  endfunction

  function automatic bit harmonic_active(bit [3:0] mask, int operand);
    if (operand < STATES)
      return mask[operand / 4];
    return mask[operand - STATES];
  endfunction

  class dpb_model;

    // coefficient store
    bit [COEF_W-1:0] coef [TYPES][STATES][OPERANDS];
    bit              coef_known [TYPES][STATES][OPERANDS];

    // lane buffers; pgood says the word has correct parity even where its value is unknown
    bit [WORD_W-1:0] mem [LANES][2][WORDS];
    bit              mem_known [LANES][2][WORDS];
    bit              mem_pgood [LANES][2][WORDS];
    bit              flag [LANES][2][SLOTS][INPUTS];
    bit              flag_known [LANES][2][SLOTS][INPUTS];
    int              current;
    bit              current_known;

    // step record, as every content that it may hold after the resets seen;
    // one entry unless a reset cut a step
    record_t                  records [$];
    record_t                  step_from [$];
    bit [SLOTS*HARMONICS-1:0] step_rows;

    // registers
    bit        enable;
    bit        bank;
    bit [7:0]  slot [SLOTS];
    bit [11:0] coef_addr;
    bit [11:0] state_addr;
    bit [21:0] state_re;
    bit [1:0]  parity_inject;

    // counters as bounds, because some events have an uncertain outcome
    int count_lo [COUNTERS];
    int count_hi [COUNTERS];

    // sequencer
    phase_e   step_phase;
    longint   step_start;
    bit [7:0] shadow [SLOTS];
    bit       step_bank;
    bit       full_load;
    current_t currents [$];
    int       current_index [bit [TAG_W-1:0]];
    write_t   write_backs [$];
    int       unseen;
    longint   last_current;
    int       step_serial;
    int       step_cycles_max;
    int       full_steps;

    // BIST, reset and link history
    bist_e    bist_phase;
    bit       bist_done;
    bit [SRAMS-1:0] bist_plan;
    bit [SRAMS-1:0] bist_result;
    longint   bist_end_margin;
    input_t   bist_inputs [$];
    bit       in_reset;
    int       reset_serial;
    longint   reset_release;
    write_t   recent_inputs [$];

    // bench bookkeeping
    longint cycle;
    bit     config_pending;
    int     errors;
    int     unknown_currents;
    int     flagged_currents;
    int     checked_currents;

    function new();
      errors = 0;
      cycle = 0;
      bist_plan = '0;
      bist_result = '0;
      power_up();
      in_reset = 1;
    endfunction

    function void fail(string message);
      errors++;
      $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    endfunction

    // Memories and flags start unknown; registers are set by the first reset.
    // The record fails its check, so A is current and no row is copied.
    function void power_up();
      records.delete();
      records.push_back('{0, '0});
      foreach (mem[l, b, w]) begin
        mem[l][b][w] = '0;
        mem_known[l][b][w] = 0;
        mem_pgood[l][b][w] = 0;
      end
      foreach (coef[t, i, n]) begin
        coef[t][i][n] = '0;
        coef_known[t][i][n] = 0;
      end
      forget_flags();
      reset_registers();
    endfunction

    function void forget_flags();
      foreach (flag[l, b, s, k]) begin
        flag[l][b][s][k] = 0;
        flag_known[l][b][s][k] = 0;
      end
    endfunction

    function void reset_registers();
      enable = 0;
      bank = 0;
      foreach (slot[s]) begin
        slot[s] = '0;
        shadow[s] = '0;
      end
      coef_addr = '0;
      state_addr = '0;
      state_re = '0;
      parity_inject = '0;
      foreach (count_lo[c]) begin
        count_lo[c] = 0;
        count_hi[c] = 0;
      end
      step_phase = IDLE;
      bist_phase = BIST_IDLE;
      bist_done = 0;
      bist_inputs.delete();
      currents.delete();
      current_index.delete();
      write_backs.delete();
      unseen = 0;
      config_pending = 0;
      take_record();
    endfunction

    function void count(int which, int lo = 1, int hi = 1);
      count_lo[which] = (count_lo[which] + lo > COUNT_MAX) ? COUNT_MAX : count_lo[which] + lo;
      count_hi[which] = (count_hi[which] + hi > COUNT_MAX) ? COUNT_MAX : count_hi[which] + hi;
    endfunction

    function snapshot_t snapshot();
      snapshot_t snap;
      snap.step_phase = step_phase;
      snap.bist_phase = bist_phase;
      snap.bist_done = bist_done;
      snap.current = current;
      snap.current_known = current_known;
      snap.in_reset = in_reset || (cycle < reset_release);
      snap.cycle = cycle;
      snap.step_serial = step_serial;
      snap.reset_serial = reset_serial;
      snap.count_lo = count_lo;
      snap.count_hi = count_hi;
      snap.count_hi[C_DROP] += bist_inputs.size();
      if (snap.count_hi[C_DROP] > COUNT_MAX)
        snap.count_hi[C_DROP] = COUNT_MAX;
      return snap;
    endfunction

    function bit stopped();
      return !enable && step_phase == IDLE && bist_phase == BIST_IDLE;
    endfunction

    // Advance time-based knowledge: every step ends within the step limit.
    function void expire();
      if (step_phase != IDLE && cycle >= step_start + STEP_LIMIT)
        close_step();
      if (bist_phase == BIST_ENDING && cycle > bist_end_margin)
        bist_phase = BIST_IDLE;
      while (recent_inputs.size() > 0 && recent_inputs[0].cycle + 64 < cycle)
        void'(recent_inputs.pop_front());
    endfunction

    // ---------------------------------------------------------------- loader

    function void write_coef(bit [31:0] data);
      int t = coef_addr[11:9];
      int i = coef_addr[8:5];
      int n = coef_addr[4:0];
      if (n >= OPERANDS) begin
        fail($sformatf("bench wrote COEF_DATA at operand %0d", n));
        return;
      end
      coef[t][i][n] = data;
      coef_known[t][i][n] = 1;
      if (n < OPERANDS - 1)
        n++;
      else begin
        n = 0;
        if (i < STATES - 1)
          i++;
        else begin
          i = 0;
          t = (t + 1) % TYPES;
        end
      end
      coef_addr = {t[2:0], i[3:0], n[4:0]};
    endfunction

    function void write_state(bit [21:0] im);
      int lane = state_addr[11:8];
      int s = state_addr[7:5];
      int n = state_addr[4:0];
      bit [WORD_W-1:0] word;
      if (n >= OPERANDS || (s == SLOTS - 1 && n == OPERANDS - 1))
        fail($sformatf("bench wrote STATE_IM at an unspecified address %03x", state_addr));
      if (lane < LANES) begin
        word = make_word(state_re, im);
        word[22] ^= parity_inject[0];
        word[45] ^= parity_inject[1];
        parity_inject = '0;
        store_word(lane, s, n, word);
      end
      if (n < OPERANDS - 1)
        n++;
      else begin
        n = 0;
        s++;
      end
      state_addr = {lane[3:0], s[2:0], n[4:0]};
    endfunction

    // Store a loaded word in both buffers.
    function void store_word(int lane, int s, int n, bit [WORD_W-1:0] word);
      for (int b = 0; b < 2; b++) begin
        mem[lane][b][SLOT_WORDS * s + n] = word;
        mem_known[lane][b][SLOT_WORDS * s + n] = 1;
        mem_pgood[lane][b][SLOT_WORDS * s + n] = parity_ok(word);
        if (n >= STATES) begin
          flag[lane][b][s][n - STATES] = 1;
          flag_known[lane][b][s][n - STATES] = 1;
        end
      end
    endfunction

    // A load cut by a core reset may be the access that the reset loses, so
    // its word can be left with either parity.
    function void forget_word(int lane, int word);
      if (lane >= LANES)
        return;
      for (int b = 0; b < 2; b++) begin
        mem_known[lane][b][word] = 0;
        mem_pgood[lane][b][word] = 0;
        if (word % SLOT_WORDS >= STATES)
          flag_known[lane][b][word / SLOT_WORDS][word % SLOT_WORDS - STATES] = 0;
      end
    endfunction

    // ---------------------------------------------------------------- link

    function void write_input(int lane, int s, int k, bit [PHASOR_W-1:0] data, bit sure);
      int word = SLOT_WORDS * s + STATES + k;
      write_t entry;
      for (int b = 0; b < 2; b++) begin
        if (current_known && b == current)
          continue;
        entry.lane = lane;
        entry.buffer = b;
        entry.word = word;
        entry.old_pgood = mem_pgood[lane][b][word];
        entry.cycle = cycle;
        recent_inputs.push_back(entry);
        // until STATUS shows the roles after a reset, either buffer may be next
        if (!current_known) begin
          mem_known[lane][b][word] = 0;
          flag_known[lane][b][s][k] = 0;
          continue;
        end
        mem[lane][b][word] = make_word(data[HALF_W-1:0], data[PHASOR_W-1:HALF_W]);
        mem_known[lane][b][word] = sure;
        mem_pgood[lane][b][word] = sure ? 1'b1 : mem_pgood[lane][b][word];
        flag[lane][b][s][k] = 1;
        flag_known[lane][b][s][k] = sure;
      end
    endfunction

    function void link_input(bit [TAG_W-1:0] tag, bit [PHASOR_W-1:0] data);
      int lane = tag[8:5];
      int s = tag[4:2];
      int k = tag[1:0];
      input_t entry;
      if (in_reset)
        return;
      // the core leaves reset a few cycles after rst_n rises
      if (cycle < reset_release) begin
        if (tag[9] != bank || lane >= LANES)
          count(C_DROP, 0, 1);
        else
          write_input(lane, s, k, data, 0);
        return;
      end
      if (tag[9] != bank || lane >= LANES) begin
        count(C_DROP);
        return;
      end
      case (bist_phase)
        BIST_STARTING: count(C_DROP, 0, 1);
        BIST_RUNNING: begin
          entry.tag = tag;
          entry.data = data;
          entry.cycle = cycle;
          bist_inputs.push_back(entry);
        end
        BIST_ENDING: begin
          count(C_DROP, 0, 1);
          write_input(lane, s, k, data, 0);
        end
        default: write_input(lane, s, k, data, 1);
      endcase
    endfunction

    // ---------------------------------------------------------------- BIST

    function void bist_start_sent();
      bist_phase = BIST_STARTING;
    endfunction

    // BIST zeroes everything before any read can follow, so the model applies it at once.
    function void bist_started();
      bist_phase = BIST_RUNNING;
      bist_done = 0;
      bist_result = bist_plan;
      foreach (mem[l, b, w]) begin
        mem[l][b][w] = '0;
        mem_known[l][b][w] = 1;
        mem_pgood[l][b][w] = 1;
      end
      foreach (coef[t, i, n]) begin
        coef[t][i][n] = '0;
        coef_known[t][i][n] = 1;
      end
      foreach (flag[l, b, s, k]) begin
        flag[l][b][s][k] = 0;
        flag_known[l][b][s][k] = 1;
      end
    endfunction

    // A status read that began at the given cycle still saw BIST running.
    function void bist_running_at(longint start);
      while (bist_inputs.size() > 0 && bist_inputs[0].cycle < start) begin
        void'(bist_inputs.pop_front());
        count(C_DROP);
      end
    endfunction

    // A status read that ended at the given cycle saw BIST done.
    function void bist_ended_by(longint finish);
      input_t entry;
      while (bist_inputs.size() > 0) begin
        entry = bist_inputs.pop_front();
        count(C_DROP, 0, 1);
        write_input(entry.tag[8:5], entry.tag[4:2], entry.tag[1:0], entry.data, 0);
      end
      bist_done = 1;
      bist_phase = BIST_ENDING;
      bist_end_margin = finish + 4;
    endfunction

    // ---------------------------------------------------------------- step

    function void strobe_edge();
      if (in_reset)
        return;
      if (cycle < reset_release || config_pending || step_phase == UNSURE ||
          bist_phase == BIST_STARTING || bist_phase == BIST_ENDING) begin
        fail("bench raised the strobe at a moment whose outcome is not defined");
        return;
      end
      if (enable && step_phase == IDLE && bist_phase == BIST_IDLE)
        start_step();
      else
        count(C_OVERRUN);
    endfunction

    function void start_step();
      int next;
      bit [SLOTS*HARMONICS-1:0] copy_all = '1;
      bit [SLOTS*HARMONICS-1:0] copy_any = '0;
      close_step();
      if (!current_known)
        fail("a step started before STATUS showed the buffers' roles after the reset");

      // rows that the record holds as active are copied if inactive now
      foreach (records[index]) begin
        copy_all &= records[index].rows;
        copy_any |= records[index].rows;
      end
      step_from = records;
      foreach (slot[s])
        shadow[s] = slot[s];
      step_rows = table_rows(shadow);

      current ^= 1;
      next = current ^ 1;
      foreach (flag[l, b, s, k])
        if (b == next) begin
          flag[l][b][s][k] = 0;
          flag_known[l][b][s][k] = 1;
        end
      count(C_STEP);
      step_serial++;
      currents.delete();
      current_index.delete();
      write_backs.delete();
      step_bank = bank;
      step_start = cycle;
      last_current = cycle;
      full_load = 1;
      for (int s = 0; s < SLOTS; s++) begin
        if (!shadow[s][0] || shadow[s][7:4] != 4'hF)
          full_load = 0;
        for (int l = 0; l < LANES; l++)
          for (int i = 0; i < STATES; i++)
            if (row_active(shadow[s], i))
              compute_row(l, s, i, 0);
            else if (copy_all[HARMONICS * s + i / 4])
              compute_row(l, s, i, 1);
            else if (copy_any[HARMONICS * s + i / 4])
              copy_row_maybe(l, s, i);
      end
      unseen = currents.size();
      step_phase = (unseen > 0) ? RUNNING : UNSURE;
    endfunction

    function bit [SLOTS*HARMONICS-1:0] table_rows(bit [7:0] entries [SLOTS]);
      bit [SLOTS*HARMONICS-1:0] rows = '0;
      foreach (entries[s])
        if (entries[s][0])
          rows[HARMONICS * s +: HARMONICS] = entries[s][7:4];
      return rows;
    endfunction

    function bit row_active(bit [7:0] entry, int i);
      return entry[0] && entry[4 + i / 4];
    endfunction

    // An active row, or a row that went inactive this step and is copied
    // through a coefficient of 1.0 on its own state, with no input and no current.
    function void compute_row(int lane, int s, int i, bit copy);
      int t = shadow[s][3:1];
      bit [3:0] mask = shadow[s][7:4];
      bit [31:0] coefficient;
      bit coefficient_known;
      bit maybe_zero;
      int cur = current;
      int next = current ^ 1;
      int word;
      longint acc_re = 0;
      longint acc_im = 0;
      longint a, b, c, d;
      bit value_known = 1;
      bit parity_flag = 0;
      bit parity_unknown = 0;
      bit missing_flag = 0;
      bit missing_unknown = 0;
      bit [HALF_W-1:0] re, im;
      bit [WORD_W-1:0] result;
      bit flag_sure;
      current_t out;
      write_t entry;

      // read the active operands; a missing input reads as zero, unchecked
      for (int n = 0; n < OPERANDS; n++) begin
        maybe_zero = 0;
        if (copy ? n != i : !harmonic_active(mask, n))
          continue;
        word = SLOT_WORDS * s + n;
        if (n >= STATES) begin
          if (flag_known[lane][cur][s][n - STATES]) begin
            if (!flag[lane][cur][s][n - STATES]) begin
              missing_flag = 1;
              continue;
            end
          end
          else begin
            missing_unknown = 1;
            maybe_zero = 1;
          end
        end
        if (mem_known[lane][cur][word]) begin
          if (!parity_ok(mem[lane][cur][word])) begin
            if (maybe_zero)
              parity_unknown = 1;
            else
              parity_flag = 1;
          end
        end
        else if (!mem_pgood[lane][cur][word])
          parity_unknown = 1;
        coefficient = copy ? COEF_ONE : coef[t][i][n];
        coefficient_known = copy || coef_known[t][i][n];
        if (coefficient_known && coefficient == '0)
          continue;
        if (!coefficient_known || !mem_known[lane][cur][word] || maybe_zero) begin
          value_known = 0;
          continue;
        end
        a = longint'($signed(coefficient[15:0]));
        b = longint'($signed(coefficient[31:16]));
        c = longint'($signed(mem[lane][cur][word][21:0]));
        d = longint'($signed(mem[lane][cur][word][44:23]));
        acc_re += a * c - b * d;
        acc_im += a * d + b * c;
      end

      // write back with the parity flag applied
      re = round_saturate(acc_re);
      im = round_saturate(acc_im);
      result = make_word(re, im);
      if (parity_flag) begin
        result[22] = ~result[22];
        result[45] = ~result[45];
      end
      word = SLOT_WORDS * s + i;
      entry.lane = lane;
      entry.buffer = next;
      entry.word = word;
      entry.old_pgood = mem_known[lane][next][word] ? parity_ok(mem[lane][next][word]) : mem_pgood[lane][next][word];
      entry.cycle = cycle;
      write_backs.push_back(entry);
      mem[lane][next][word] = result;
      mem_known[lane][next][word] = value_known && (parity_flag || !parity_unknown);
      mem_pgood[lane][next][word] = !parity_flag && !parity_unknown;
      if (parity_flag)
        count(C_PARITY);
      else if (parity_unknown)
        count(C_PARITY, 0, 1);

      // expect the current of a harmonic's first row
      if (copy || i % 4 != 0)
        return;
      flag_sure = parity_flag || missing_flag;
      out.tag = {step_bank, lane[3:0], s[2:0], i[3:2]};
      out.data = {im, re};
      out.valid = !flag_sure;
      out.valid_known = flag_sure || (!parity_unknown && !missing_unknown);
      out.data_known = value_known;
      out.seen = 0;
      out.seen_valid = 0;
      out.cycle = 0;
      if (flag_sure)
        count(C_INVALID);
      else if (!out.valid_known)
        count(C_INVALID, 0, 1);
      if (!out.data_known || !out.valid_known)
        unknown_currents++;
      if (out.valid_known && !out.valid)
        flagged_currents++;
      current_index[out.tag] = currents.size();
      currents.push_back(out);
    endfunction

    // A row that only some contents of the record hold as active is either
    // copied or left alone, so its next word is known only where both agree.
    function void copy_row_maybe(int lane, int s, int i);
      int cur = current;
      int next = current ^ 1;
      int word = SLOT_WORDS * s + i;
      bit read_good = mem_known[lane][cur][word] ? parity_ok(mem[lane][cur][word]) : mem_pgood[lane][cur][word];
      bit kept_good = mem_known[lane][next][word] ? parity_ok(mem[lane][next][word]) : mem_pgood[lane][next][word];
      write_t entry;
      if (!read_good)
        count(C_PARITY, 0, 1);
      if (read_good && mem_known[lane][cur][word] && mem_known[lane][next][word] &&
          mem[lane][cur][word] == mem[lane][next][word])
        return;
      entry.lane = lane;
      entry.buffer = next;
      entry.word = word;
      entry.old_pgood = kept_good;
      entry.cycle = cycle;
      write_backs.push_back(entry);
      mem_known[lane][next][word] = 0;
      mem_pgood[lane][next][word] = read_good && kept_good;
    endfunction

    // A current sampled with link_out_valid high.
    function void current_valid(bit [TAG_W-1:0] tag, bit [PHASOR_W-1:0] data);
      int index;
      if (!current_index.exists(tag)) begin
        fail($sformatf("unexpected current, tag %03x data %011x", tag, data));
        return;
      end
      index = current_index[tag];
      if (currents[index].seen_valid) begin
        fail($sformatf("current sent twice, tag %03x", tag));
        return;
      end
      currents[index].seen_valid = 1;
      // a current not fully predicted may have matched an idle cycle already
      if (currents[index].seen) begin
        if (currents[index].valid_known)
          fail($sformatf("current %03x sent valid after being driven flagged", tag));
        return;
      end
      if (currents[index].valid_known && !currents[index].valid)
        fail($sformatf("flagged current sent valid, tag %03x", tag));
      else if (currents[index].data_known && currents[index].data != data)
        fail($sformatf("current %03x is re %0d im %0d, expected re %0d im %0d", tag,
                       $signed(data[21:0]), $signed(data[43:22]),
                       $signed(currents[index].data[21:0]), $signed(currents[index].data[43:22])));
      else
        checked_currents++;
      mark_seen(index);
    endfunction

    // A cycle with link_out_valid low may carry a flagged current with its tag and data.
    function void current_probe(bit [TAG_W-1:0] tag, bit [PHASOR_W-1:0] data);
      int index;
      if (!current_index.exists(tag))
        return;
      index = current_index[tag];
      if (currents[index].seen || (currents[index].valid_known && currents[index].valid))
        return;
      if (currents[index].data_known && currents[index].data != data)
        return;
      mark_seen(index);
    endfunction

    function void mark_seen(int index);
      currents[index].seen = 1;
      currents[index].cycle = cycle;
      last_current = cycle;
      unseen--;
      if (unseen == 0 && step_phase == RUNNING)
        step_phase = UNSURE;
    endfunction

    // The step has ended: every current must have left.
    function void close_step();
      if (step_phase == IDLE)
        return;
      foreach (currents[index])
        if (!currents[index].seen) begin
          if (currents[index].valid_known && !currents[index].valid)
            fail($sformatf("flagged current %03x never driven with its tag and data", currents[index].tag));
          else
            fail($sformatf("current %03x missing at the end of the step", currents[index].tag));
        end
      if (full_load && currents.size() > 0) begin
        full_steps++;
        if (last_current - step_start > step_cycles_max)
          step_cycles_max = last_current - step_start;
        if (last_current - step_start > STEP_LIMIT)
          fail($sformatf("full-load step took %0d cycles", last_current - step_start));
      end
      currents.delete();
      current_index.delete();
      write_backs.delete();
      unseen = 0;
      step_phase = IDLE;
      records.delete();
      records.push_back('{current, step_rows});
    endfunction

    // A status read that began after the step started saw BUSY low.
    function void step_idle_seen();
      close_step();
    endfunction

    // ---------------------------------------------------------------- resets

    // The current of row 4h has left in this lane, so the row's reads and its
    // write-back are over.
    function bit row_done(int lane, int s, int i);
      bit [TAG_W-1:0] tag = {step_bank, lane[3:0], s[2:0], i[3:2]};
      if (i % 4 != 0 || !row_active(shadow[s], i) || !current_index.exists(tag))
        return 0;
      return currents[current_index[tag]].seen_valid;
    endfunction

    // Row i of type t has sent its current in every lane of every slot that reads it.
    function bit coef_done(int t, int i);
      for (int s = 0; s < SLOTS; s++)
        if (row_active(shadow[s], i) && shadow[s][3:1] == t)
          for (int lane = 0; lane < LANES; lane++)
            if (!row_done(lane, s, i))
              return 0;
      return 1;
    endfunction

    function void lose_word(int lane, int buffer, int word);
      mem_known[lane][buffer][word] = 0;
      mem_pgood[lane][buffer][word] = 0;
    endfunction

    // A core reset loses the word that a running step accesses as rst_n falls.
    // The model cannot tell which word that is, so it takes every word of the
    // step as lost, except the coefficients and the write-back of a row 4h
    // whose current has left. States are read by every row of their slot, so
    // none of them is ever safe.
    function void forget_cut_step();
      write_t entry;
      int cur = current;
      int t;
      bit [3:0] mask;

      // write-backs and the states that the rows read
      foreach (write_backs[index]) begin
        entry = write_backs[index];
        if (row_done(entry.lane, entry.word / SLOT_WORDS, entry.word % SLOT_WORDS)) begin
          mem_pgood[entry.lane][entry.buffer][entry.word] =
            entry.old_pgood && mem_pgood[entry.lane][entry.buffer][entry.word];
          mem_known[entry.lane][entry.buffer][entry.word] = 0;
        end
        else
          lose_word(entry.lane, entry.buffer, entry.word);
        lose_word(entry.lane, cur, entry.word);
      end

      // inputs and coefficients of the active rows
      for (int s = 0; s < SLOTS; s++) begin
        if (!shadow[s][0])
          continue;
        t = shadow[s][3:1];
        mask = shadow[s][7:4];
        for (int k = 0; k < INPUTS; k++)
          if (mask[k])
            for (int lane = 0; lane < LANES; lane++)
              lose_word(lane, cur, SLOT_WORDS * s + STATES + k);
        for (int i = 0; i < STATES; i++)
          if (row_active(shadow[s], i) && !coef_done(t, i))
            for (int n = 0; n < OPERANDS; n++)
              if (harmonic_active(mask, n))
                coef_known[t][i][n] = 0;
      end
    endfunction

    function void core_reset_assert();
      write_t entry;
      if (in_reset)
        return;
      if (step_phase != IDLE) begin
        forget_cut_step();
        cut_record();
      end
      // voltages still queued may be lost
      foreach (recent_inputs[index]) begin
        entry = recent_inputs[index];
        mem_pgood[entry.lane][entry.buffer][entry.word] =
          entry.old_pgood && mem_pgood[entry.lane][entry.buffer][entry.word];
        mem_known[entry.lane][entry.buffer][entry.word] = 0;
      end
      recent_inputs.delete();
      if (bist_phase != BIST_IDLE)
        forget_memories();
      foreach (flag[l, b, s, k]) begin
        flag[l][b][s][k] = 0;
        flag_known[l][b][s][k] = 1;
      end
      reset_registers();
      in_reset = 1;
      reset_serial++;
    endfunction

    // A step cut by rst_n counts as not run: the record keeps the roles from
    // before it and adds the rows that it made active. A reset in the cycle
    // before an edge that writes the record may instead leave the earlier
    // content or one that fails its check. The step may also have ended
    // unseen while the model waits for BUSY to fall.
    function void cut_record();
      records.delete();
      foreach (step_from[index])
        keep_record(current ^ 1, step_from[index].rows | step_rows);
      if (cycle <= step_start + 2) begin
        foreach (step_from[index])
          keep_record(step_from[index].current, step_from[index].rows);
        keep_record(0, '0);
      end
      if (step_phase == UNSURE) begin
        keep_record(current, step_rows);
        keep_record(0, '0);
      end
    endfunction

    function void keep_record(int role, bit [SLOTS*HARMONICS-1:0] rows);
      foreach (records[index])
        if (records[index].current == role && records[index].rows == rows)
          return;
      records.push_back('{role, rows});
    endfunction

    // Take the roles of the buffers from the record after a reset.
    function void take_record();
      current = records[0].current;
      current_known = 1;
      foreach (records[index])
        if (records[index].current != current)
          current_known = 0;
    endfunction

    // STATUS.CURRENT after a reset that left the record uncertain keeps the
    // contents that agree with it.
    function void record_role_seen(int role);
      record_t options [$] = records;
      records.delete();
      foreach (options[index])
        if (options[index].current == role)
          records.push_back(options[index]);
      if (records.size() == 0) begin
        fail($sformatf("STATUS.CURRENT reads %0d after the reset, which no content of the step record gives", role));
        foreach (options[index])
          records.push_back('{role, options[index].rows});
      end
      take_record();
    endfunction

    // A BIST cut by a reset leaves every SRAM unknown.
    function void forget_memories();
      foreach (mem_known[l, b, w]) begin
        mem_known[l][b][w] = 0;
        mem_pgood[l][b][w] = 0;
      end
      foreach (coef_known[t, i, n])
        coef_known[t][i][n] = 0;
    endfunction

    function void core_reset_release();
      in_reset = 0;
      reset_release = cycle + 16;
    endfunction

    // ---------------------------------------------------------------- registers

    // Check a read against the state at its start and at its end.
    function void check_read(bit [11:0] addr, bit [31:0] data, snapshot_t first, snapshot_t last);
      bit [11:0] offset = {addr[11:2], 2'b00};
      int which;
      bit [31:0] expected;
      bit [31:0] care;
      care = '1;
      case (offset)
        A_ID: expected = ID_VALUE;
        A_CTRL: expected = {30'b0, bank, enable};
        A_STATUS: begin
          expected = '0;
          care = 32'h1F;
          if (first.step_phase == RUNNING && last.step_phase == RUNNING)
            expected[0] = 1;
          else if (!(first.step_phase == IDLE && last.step_phase == IDLE))
            care[0] = 0;
          if (first.bist_phase == BIST_IDLE && last.bist_phase == BIST_IDLE) begin
            expected[2] = last.bist_done;
            expected[3] = last.bist_done && (bist_result != '0);
          end
          else begin
            care[3:1] = 3'b000;
            if (data[2:1] == 2'b11 || (data[2:1] == 2'b00 && first.bist_phase != BIST_STARTING))
              fail($sformatf("STATUS %02x shows BIST neither busy nor done", data[4:0]));
            // the result may show in the last cycles before BIST_DONE
            if ((data[2] && data[3] != (bist_result != '0)) || (data[3] && bist_result == '0))
              fail($sformatf("STATUS %02x, BIST_FAIL wrong for result %06x", data[4:0], bist_result));
          end
          if (!first.current_known || !last.current_known) begin
            care[4] = 0;
            if (!first.current_known && !last.current_known)
              record_role_seen(data[4]);
          end
          else if (first.current == last.current)
            expected[4] = last.current[0];
          else
            care[4] = 0;
        end
        A_BIST_RESULT: begin
          expected = last.bist_done ? 32'(bist_result) : '0;
          // while BIST starts or ends, either value may show
          if (!(first.bist_phase == BIST_IDLE && last.bist_phase == BIST_IDLE) && (data == '0 || data == 32'(bist_result)))
            expected = data;
        end
        A_STEP_COUNT, A_OVERRUN_COUNT, A_DROP_COUNT, A_PARITY_COUNT, A_INVALID_COUNT: begin
          which = (offset - A_STEP_COUNT) / 4;
          if (data > last.count_hi[which] || data < first.count_lo[which])
            fail($sformatf("counter %03x reads %0d, expected %0d to %0d", offset, data,
                           first.count_lo[which], last.count_hi[which]));
          return;
        end
        A_COEF_ADDR: expected = {20'b0, coef_addr};
        A_STATE_ADDR: expected = {20'b0, state_addr};
        A_STATE_RE: expected = {10'b0, state_re};
        A_PARITY_INJECT: expected = {30'b0, parity_inject};
        default: begin
          if (offset >= A_SLOT && offset < A_SLOT + 4 * SLOTS)
            expected = {24'b0, slot[(offset - A_SLOT) / 4]};
          else
            expected = '0;
        end
      endcase
      if ((data & care) != (expected & care))
        fail($sformatf("register %03x reads %08x, expected %08x (mask %08x)", offset, data, expected, care));
    endfunction

    // Apply a write that completed without error.
    function void apply_write(bit [11:0] addr, bit [31:0] data);
      bit [11:0] offset = {addr[11:2], 2'b00};
      case (offset)
        A_CTRL: begin
          enable = data[0];
          bank = data[1];
        end
        A_BIST_CTRL: if (data[0]) bist_started();
        A_COUNT_CLEAR:
          if (data[0])
            foreach (count_lo[c]) begin
              count_lo[c] = 0;
              count_hi[c] = 0;
            end
        A_COEF_ADDR: coef_addr = data[11:0];
        A_COEF_DATA: write_coef(data);
        A_STATE_ADDR: state_addr = data[11:0];
        A_STATE_RE: state_re = data[21:0];
        A_STATE_IM: write_state(data[21:0]);
        A_PARITY_INJECT: parity_inject = data[1:0];
        default:
          if (offset >= A_SLOT && offset < A_SLOT + 4 * SLOTS)
            slot[(offset - A_SLOT) / 4] = data[7:0];
      endcase
    endfunction

    // A clear lands at an unknown cycle of its access, so events during the access may count.
    function void clear_counters(snapshot_t first);
      foreach (count_lo[c]) begin
        count_hi[c] = count_hi[c] - first.count_hi[c];
        count_lo[c] = 0;
      end
    endfunction

    // Whether an access must fail; -1 where the bench cannot tell.
    function int expect_error(bit write, bit [11:0] addr, bit [31:0] data, snapshot_t first);
      bit [11:0] offset = {addr[11:2], 2'b00};
      if (first.in_reset)
        return 1;
      if (!mapped(offset))
        return 1;
      if (write && (offset == A_COEF_DATA || offset == A_STATE_IM || (offset == A_BIST_CTRL && data[0]))) begin
        if (step_phase == UNSURE || bist_phase == BIST_ENDING)
          return -1;
        return stopped() ? 0 : 1;
      end
      if (write && read_only(offset))
        return -1;
      if (!write && write_only(offset))
        return -1;
      return 0;
    endfunction

    function bit mapped(bit [11:0] offset);
      if (offset <= A_COUNT_CLEAR)
        return 1;
      if (offset >= A_SLOT && offset < A_SLOT + 4 * SLOTS)
        return 1;
      return offset >= A_COEF_ADDR && offset <= A_PARITY_INJECT;
    endfunction

    function bit read_only(bit [11:0] offset);
      return offset == A_ID || offset == A_STATUS || (offset >= A_BIST_RESULT && offset <= A_INVALID_COUNT);
    endfunction

    function bit write_only(bit [11:0] offset);
      return offset == A_BIST_CTRL || offset == A_COUNT_CLEAR || offset == A_COEF_DATA || offset == A_STATE_IM;
    endfunction

  endclass

endpackage
