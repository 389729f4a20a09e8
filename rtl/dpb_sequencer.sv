// Step sequencer

module dpb_sequencer
  import dpb_pkg::*;
(
  input  logic                        clk,
  input  logic                        clk_ctrl,
  input  logic                        rst_n,
  input  logic                        scan_mode,

  // strobe and configuration
  input  logic                        step_strobe,
  input  logic                        cfg_enable,
  input  logic [8*SLOTS-1:0]          slot_table,
  input  logic                        bist_busy,

  // status and counters
  output logic                        busy,
  output logic                        cur_buf,
  output logic                        count_step,
  output logic                        count_overrun,

  // input queue
  input  logic                        current_pending,
  output logic                        bus_reserve,

  // coefficient read
  output logic                        coef_read,
  output logic [2:0]                  coef_sram,
  output logic [COEF_ADDR_W-1:0]      coef_addr,

  // lane commands
  output logic [LANES-1:0]            lane_cmd_read,
  output logic [LANES*BUF_ADDR_W-1:0] lane_cmd_addr,
  output logic [LANES-1:0]            lane_cmd_first,
  output logic [LANES-1:0]            lane_cmd_last,
  output logic [LANES*4-1:0]          lane_cmd_row,
  output logic [LANES-1:0]            lane_cmd_copy,
  output logic                        lane_cur_buf,
  output logic                        lane_swap,

  // output chain
  output logic                        out_shift,
  output logic [2:0]                  out_slot,
  output logic [1:0]                  out_harmonic,

  // clock requests
  output logic                        lanes_request,
  output logic                        coef_request,
  output logic                        ctrl_request
);

  localparam int PAIRS = (LANES + 1) / 2;

  // Stage 1 drives the coefficient read, which reaches the lanes through
  // five more registers (pin register, SRAM, two-cycle read register, root,
  // channel). The commands take seven stages, the last two being the
  // broadcast root and the channel registers, so that both arrive together.
  localparam int CMD_STAGES = 7;

  // edges from a walk cycle to the lanes' write-back edge of that operand
  localparam int WB_OFFSET = CMD_STAGES + 1 + LANE_WB_LATENCY;
  localparam int END_STAGES = WB_OFFSET - 1;

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    WALK,
    TAIL
  } state_t;

  state_t state;

  // strobe edge register
  logic strobe_sample;
  logic strobe_prev;
  logic strobe_rise;
  logic start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_sample <= 1'b0;
      strobe_prev <= 1'b0;
    end else begin
      strobe_sample <= step_strobe;
      strobe_prev <= strobe_sample;
    end
  end

  assign strobe_rise = strobe_sample && !strobe_prev;
  assign start = strobe_rise && (state == IDLE) && cfg_enable && !bist_busy;

  // shadow slot table, with the enables and masks of the previous step
  logic [SLOTS-1:0]   shadow_enable;
  logic [2:0]         shadow_type [SLOTS];
  logic [3:0]         shadow_mask [SLOTS];
  logic [SLOTS-1:0]   previous_enable;
  logic [3:0]         previous_mask [SLOTS];

  // step record, kept through rst_n and test mode
  logic               restored;
  logic               restore;
  logic               step_done;
  logic               record_write;
  logic               record_cur_buf_in;
  logic [4*SLOTS-1:0] record_rows_in;
  logic               record_valid;
  logic               record_cur_buf;
  logic [4*SLOTS-1:0] record_rows;

  dpb_step_record u_record (
    .clk         (clk),
    .scan_mode   (scan_mode),
    .write       (record_write),
    .cur_buf_in  (record_cur_buf_in),
    .rows_in     (record_rows_in),
    .valid       (record_valid),
    .cur_buf_out (record_cur_buf),
    .rows_out    (record_rows)
  );

  // restore the record at the first edge out of reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restored <= 1'b0;
    end else begin
      restored <= 1'b1;
    end
  end

  assign restore = !restored && record_valid;

  // The shadow takes the record's rows as if they were the last step's
  // enables and masks, so that the first step copies them where they are
  // inactive now.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_enable <= '0;
      previous_enable <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        shadow_type[s] <= '0;
        shadow_mask[s] <= '0;
        previous_mask[s] <= '0;
      end
    end else if (restore) begin
      for (int s = 0; s < SLOTS; s++) begin
        shadow_enable[s] <= record_rows[4*s +: 4] != 4'd0;
        shadow_mask[s] <= record_rows[4*s +: 4];
      end
    end else if (start) begin
      previous_enable <= shadow_enable;
      for (int s = 0; s < SLOTS; s++) begin
        shadow_enable[s] <= slot_table[8*s];
        shadow_type[s] <= slot_table[8*s+1 +: 3];
        shadow_mask[s] <= slot_table[8*s+4 +: 4];
        previous_mask[s] <= shadow_mask[s];
      end
    end
  end

  // Walk the active harmonics of each slot, and copy those that were active
  // in the previous step and are not now.
  logic [3:0]       active_mask [SLOTS];
  logic [3:0]       copy_mask [SLOTS];
  logic [3:0]       row_mask [SLOTS];
  logic [SLOTS-1:0] slot_walked;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      active_mask[s] = {4{shadow_enable[s]}} & shadow_mask[s];
      copy_mask[s] = {4{previous_enable[s]}} & previous_mask[s] & ~active_mask[s];
      row_mask[s] = active_mask[s] | copy_mask[s];
      slot_walked[s] = row_mask[s] != 4'd0;
    end
  end

  // walk registers
  logic [2:0] walk_slot;
  logic [3:0] walk_row;
  logic [4:0] walk_position;
  logic [2:0] walk_sram;
  logic [1:0] walk_group;
  logic [3:0] walk_mask;
  logic [3:0] walk_active;
  logic [3:0] walk_copy;
  logic [2:0] walk_type;
  logic       walking;

  // find the first active slot, and the next one after the walked slot
  logic       first_slot_found;
  logic [2:0] first_slot;
  logic       next_slot_found;
  logic [2:0] next_slot;

  always_comb begin
    first_slot_found = 1'b0;
    first_slot = '0;
    next_slot_found = 1'b0;
    next_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_walked[s]) begin
        first_slot_found = 1'b1;
        first_slot = 3'(s);
      end
      if (slot_walked[s] && (s > int'(walk_slot))) begin
        next_slot_found = 1'b1;
        next_slot = 3'(s);
      end
    end
  end

  // lowest and highest active harmonic of a mask
  function automatic logic [1:0] lowest_harmonic(input logic [3:0] mask);
    lowest_harmonic = 2'd0;
    for (int h = 3; h >= 0; h--) begin
      if (mask[h]) begin
        lowest_harmonic = 2'(h);
      end
    end
  endfunction

  function automatic logic [1:0] highest_harmonic(input logic [3:0] mask);
    highest_harmonic = 2'd0;
    for (int h = 0; h < 4; h++) begin
      if (mask[h]) begin
        highest_harmonic = 2'(h);
      end
    end
  endfunction

  // find the next active row of the walked slot
  logic       next_row_found;
  logic [3:0] next_row;

  always_comb begin
    next_row_found = 1'b0;
    next_row = walk_row + 4'd1;
    if (walk_row[1:0] != 2'd3) begin
      next_row_found = 1'b1;
    end else begin
      for (int h = 3; h >= 0; h--) begin
        if (walk_mask[h] && (h > int'(walk_row[3:2]))) begin
          next_row_found = 1'b1;
          next_row = {2'(h), 2'd0};
        end
      end
    end
  end

  // advance the walk
  logic       frame_end;
  logic [3:0] first_slot_mask;
  logic [3:0] next_slot_mask;

  assign frame_end = walk_position == 5'(OPERANDS - 1);
  assign first_slot_mask = row_mask[first_slot];
  assign next_slot_mask = row_mask[next_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking <= 1'b0;
      walk_slot <= '0;
      walk_row <= '0;
      walk_position <= '0;
      walk_sram <= '0;
      walk_group <= '0;
      walk_mask <= '0;
      walk_active <= '0;
      walk_copy <= '0;
      walk_type <= '0;
    end else if ((state == DRAIN) && !current_pending) begin
      walking <= first_slot_found;
      walk_slot <= first_slot;
      walk_row <= {lowest_harmonic(first_slot_mask), 2'd0};
      walk_position <= '0;
      walk_sram <= '0;
      walk_group <= '0;
      walk_mask <= first_slot_mask;
      walk_active <= active_mask[first_slot];
      walk_copy <= copy_mask[first_slot];
      walk_type <= shadow_type[first_slot];
    end else if (walking) begin
      if (walk_sram == 3'(COEF_SRAMS - 1)) begin
        walk_sram <= '0;
        walk_group <= walk_group + 2'd1;
      end else begin
        walk_sram <= walk_sram + 3'd1;
      end
      walk_position <= walk_position + 5'd1;
      if (frame_end) begin
        walk_position <= '0;
        walk_sram <= '0;
        walk_group <= '0;
        if (next_row_found) begin
          walk_row <= next_row;
        end else if (next_slot_found) begin
          walk_slot <= next_slot;
          walk_row <= {lowest_harmonic(next_slot_mask), 2'd0};
          walk_mask <= next_slot_mask;
          walk_active <= active_mask[next_slot];
          walk_copy <= copy_mask[next_slot];
          walk_type <= shadow_type[next_slot];
        end else begin
          walking <= 1'b0;
        end
      end
    end
  end

  // decode the walked operand position
  logic row_copy;
  logic column_active;
  logic operand_active;
  logic operand_first;
  logic operand_last;

  assign row_copy = walk_copy[walk_row[3:2]];

  // A copied row reads only its own state, at the position of the last input,
  // so that its write-back keeps the timing of a full row.
  always_comb begin
    if (walk_position[4]) begin
      column_active = walk_active[walk_position[1:0]];
    end else begin
      column_active = walk_active[walk_position[3:2]];
    end
    if (row_copy) begin
      operand_active = frame_end;
      operand_first = frame_end;
      operand_last = frame_end;
    end else begin
      operand_active = column_active;
      operand_first = column_active && (walk_position == {1'b0, lowest_harmonic(walk_active), 2'd0});
      operand_last = column_active && (walk_position == {3'b100, highest_harmonic(walk_active)});
    end
  end

  // command pipeline, stage 1 also drives the coefficient read
  logic                  stage_read [CMD_STAGES-1];
  logic [BUF_ADDR_W-1:0] stage_addr [CMD_STAGES-1];
  logic                  stage_first [CMD_STAGES-1];
  logic                  stage_last [CMD_STAGES-1];
  logic [3:0]            stage_row [CMD_STAGES-1];
  logic                  stage_copy [CMD_STAGES-1];

  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      coef_read <= 1'b0;
      coef_sram <= '0;
      coef_addr <= '0;
      for (int k = 0; k < CMD_STAGES - 1; k++) begin
        stage_read[k] <= 1'b0;
        stage_addr[k] <= '0;
        stage_first[k] <= 1'b0;
        stage_last[k] <= 1'b0;
        stage_row[k] <= '0;
        stage_copy[k] <= 1'b0;
      end
    end else begin
      coef_read <= walking && operand_active && !row_copy;
      coef_sram <= walk_sram;
      coef_addr <= {walk_type, walk_row, walk_group};
      stage_read[0] <= walking && operand_active;
      stage_addr[0] <= row_copy ? {walk_slot, 1'b0, walk_row} : {walk_slot, walk_position};
      stage_first[0] <= walking && operand_first;
      stage_last[0] <= walking && operand_last;
      stage_row[0] <= walk_row;
      stage_copy[0] <= row_copy;
      for (int k = 1; k < CMD_STAGES - 1; k++) begin
        stage_read[k] <= stage_read[k-1];
        stage_addr[k] <= stage_addr[k-1];
        stage_first[k] <= stage_first[k-1];
        stage_last[k] <= stage_last[k-1];
        stage_row[k] <= stage_row[k-1];
        stage_copy[k] <= stage_copy[k-1];
      end
    end
  end

  // channel registers, one per lane pair
  // The copies are packed, because readers of the text name an unpacked
  // array's elements in opposite orders, and copies equal in function can
  // only be paired by name when the netlist is compared with the RTL.
  logic [PAIRS-1:0]                 channel_read;
  logic [PAIRS-1:0][BUF_ADDR_W-1:0] channel_addr;
  logic [PAIRS-1:0]                 channel_first;
  logic [PAIRS-1:0]                 channel_last;
  logic [PAIRS-1:0][3:0]            channel_row;
  logic [PAIRS-1:0]                 channel_copy;

  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PAIRS; p++) begin
        channel_read[p] <= 1'b0;
        channel_addr[p] <= '0;
        channel_first[p] <= 1'b0;
        channel_last[p] <= 1'b0;
        channel_row[p] <= '0;
        channel_copy[p] <= 1'b0;
      end
    end else begin
      for (int p = 0; p < PAIRS; p++) begin
        channel_read[p] <= stage_read[CMD_STAGES-2];
        channel_addr[p] <= stage_addr[CMD_STAGES-2];
        channel_first[p] <= stage_first[CMD_STAGES-2];
        channel_last[p] <= stage_last[CMD_STAGES-2];
        channel_row[p] <= stage_row[CMD_STAGES-2];
        channel_copy[p] <= stage_copy[CMD_STAGES-2];
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_cmd_read[lane] = channel_read[lane/2];
    assign lane_cmd_addr[lane*BUF_ADDR_W +: BUF_ADDR_W] = channel_addr[lane/2];
    assign lane_cmd_first[lane] = channel_first[lane/2];
    assign lane_cmd_last[lane] = channel_last[lane/2];
    assign lane_cmd_row[lane*4 +: 4] = channel_row[lane/2];
    assign lane_cmd_copy[lane] = channel_copy[lane/2];
  end

  // Follow every row's last read to its write-back. Bit k is set in the
  // cycle k+1 after the walk cycle of the row's last operand.
  logic [END_STAGES-1:0] row_end;
  logic                  tag_current;
  logic [2:0]            tag_slot;
  logic [1:0]            tag_harmonic;

  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      row_end <= '0;
      tag_current <= 1'b0;
      tag_slot <= '0;
      tag_harmonic <= '0;
    end else begin
      row_end <= {row_end[END_STAGES-2:0], walking && operand_last};
      if (walking && operand_last) begin
        tag_current <= (walk_row[1:0] == 2'd0) && !row_copy;
        tag_slot <= walk_slot;
        tag_harmonic <= walk_row[3:2];
      end
    end
  end

  // Hold the distribution bus off the edge before the write-back edge:
  // bus_reserve is high three cycles before the write-back, so link_in
  // launches no word at the next edge and the lanes sample none just before
  // they write.
  assign bus_reserve = row_end[WB_OFFSET-4];

  // shift the lanes' currents out after a current row's write-back
  logic [3:0] shift_count;
  logic       writeback_due;

  assign writeback_due = row_end[WB_OFFSET-2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_shift <= 1'b0;
      shift_count <= '0;
      out_slot <= '0;
      out_harmonic <= '0;
    end else if (writeback_due && tag_current) begin
      out_shift <= 1'b1;
      shift_count <= 4'(LANES - 1);
      out_slot <= tag_slot;
      out_harmonic <= tag_harmonic;
    end else if (shift_count != 4'd0) begin
      shift_count <= shift_count - 4'd1;
    end else begin
      out_shift <= 1'b0;
    end
  end

  // step state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!current_pending) begin
            state <= first_slot_found ? WALK : TAIL;
          end
        end
        WALK: begin
          if (!walking) begin
            state <= TAIL;
          end
        end
        default: begin
          if ((row_end == '0) && !out_shift) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign busy = state != IDLE;

  // swap the buffers, the lanes two edges after the sequencer
  logic swap_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_buf <= 1'b0;
      count_step <= 1'b0;
      count_overrun <= 1'b0;
      swap_pending <= 1'b0;
      lane_swap <= 1'b0;
      lane_cur_buf <= 1'b0;
    end else begin
      count_step <= start;
      count_overrun <= strobe_rise && !start;
      if (restore) begin
        cur_buf <= record_cur_buf;
      end else if (start) begin
        cur_buf <= !cur_buf;
      end
      swap_pending <= start;
      lane_swap <= swap_pending;
      if (restore) begin
        lane_cur_buf <= record_cur_buf;
      end else if (lane_swap) begin
        lane_cur_buf <= cur_buf;
      end
    end
  end

  // flag the edge after the step's end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_done <= 1'b0;
    end else begin
      step_done <= (state == TAIL) && (row_end == '0) && !out_shift;
    end
  end

  // Write the record in the cycle after a step starts, with the buffer
  // that the step reads as the newest and the rows of both steps, and again
  // after the step ends, with its own buffer and rows. A step cut by rst_n
  // then counts as not run, and its rows are copied back.
  logic [4*SLOTS-1:0] previous_rows;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      previous_rows[4*s +: 4] = {4{previous_enable[s]}} & previous_mask[s];
      record_rows_in[4*s +: 4] = active_mask[s] | (step_done ? 4'd0 : previous_rows[4*s +: 4]);
    end
  end

  assign record_write = count_step || step_done;
  assign record_cur_buf_in = step_done ? cur_buf : !cur_buf;

  // The root gates add one cycle, and every gated register of the step is
  // first clocked two edges after busy rises and last clocked two edges after
  // it falls.
  assign lanes_request = busy;
  assign coef_request = busy;
  assign ctrl_request = busy;

  // Check that every write-back lands within 8 edges of the edge at which
  // the lanes take the row's last read, and that write-backs are at least
  // 17 edges apart, which the input queue depth relies on.
  logic       last_open;
  logic [3:0] last_age;
  logic [4:0] writeback_gap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_open <= 1'b0;
      last_age <= '0;
      writeback_gap <= '1;
    end else begin
      if (channel_last[0]) begin
        last_open <= 1'b1;
        last_age <= '0;
      end else if (writeback_due) begin
        last_open <= 1'b0;
      end else if (last_open) begin
        last_age <= last_age + 4'd1;
      end
      if (writeback_due) begin
        writeback_gap <= '0;
      end else if (writeback_gap != '1) begin
        writeback_gap <= writeback_gap + 5'd1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) writeback_due |-> last_open && (last_age < 4'd8))
    else $error("write-back more than 8 cycles after the row's last read");

  assert property (@(posedge clk) disable iff (!rst_n) last_open |-> last_age < 4'd8)
    else $error("row without write-back");

  assert property (@(posedge clk) disable iff (!rst_n) writeback_due |-> writeback_gap >= 5'd16)
    else $error("write-backs less than 17 cycles apart");

endmodule
