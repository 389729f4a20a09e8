// Converter lane

module dpb_lane
  import dpb_pkg::*;
#(
  parameter int LANE_ID = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_mode,
  input  logic                  scan_en,

  // operand command and its coefficient
  input  logic                  cmd_read,
  input  logic [BUF_ADDR_W-1:0] cmd_addr,
  input  logic                  cmd_first,
  input  logic                  cmd_last,
  input  logic [3:0]            cmd_row,
  input  logic                  cmd_copy,
  input  logic                  cur_buf,
  input  logic                  swap,
  input  logic [COEF_W-1:0]     coef,

  // distribution bus
  input  logic                  dist_valid,
  input  logic [3:0]            dist_lane,
  input  logic [BUF_ADDR_W-1:0] dist_addr,
  input  logic                  dist_buf,
  input  logic                  dist_both,
  input  logic [WORD_W-1:0]     dist_word,
  input  logic                  flags_clear,

  // output chain of currents
  input  logic                  out_shift,
  input  logic [PHASOR_W+1:0]   chain_in,
  output logic [PHASOR_W+1:0]   chain_out,

  // status
  output logic                  parity_row,

  // memory BIST
  input  logic                  bist_en,
  input  logic                  bist_op_valid,
  input  logic                  bist_op_write,
  input  logic                  bist_op_read,
  input  logic [8:0]            bist_addr,
  input  logic                  bist_value,
  input  logic                  bist_clear,
  output logic                  bist_fail_a,
  output logic                  bist_fail_b
);

  // Stages, counted in edges from the edge that samples a command (0):
  // 1 buffer read, 2 read register, 3 product, 4 accumulate, 5 result,
  // 6 write register, 7 buffer write and output register load.

  logic read_command;
  logic read_a;
  logic read_b;
  logic write_a;
  logic write_b;
  logic writeback_write;
  logic result_valid;
  logic mac_busy;
  logic fetch_valid;
  logic operand_valid;
  logic dist_hit;

  assign dist_hit = dist_valid && (dist_lane == 4'(LANE_ID));

  // gate the MAC pipeline
  logic clk_mac;
  logic mac_enable;

  assign mac_enable = cmd_read || read_command || fetch_valid || operand_valid || mac_busy;

  dpb_clock_gate u_gate_mac (
    .clk         (clk),
    .enable      (mac_enable),
    .test_enable (scan_en),
    .gclk        (clk_mac)
  );

  // register the command
  logic [BUF_ADDR_W-1:0] command_addr;
  logic                  command_first;
  logic                  command_last;
  logic                  command_copy;
  logic                  command_buf;
  logic [COEF_W-1:0]     command_coef;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_command <= 1'b0;
    end else begin
      read_command <= cmd_read;
    end
  end

  // Command and coefficient fields have no reset, because read_command
  // qualifies them.
  always_ff @(posedge clk_mac) begin
    command_addr <= cmd_addr;
    command_first <= cmd_first;
    command_last <= cmd_last;
    command_copy <= cmd_copy;
    command_buf <= cur_buf;
    command_coef <= coef;
  end

  // hold the write-back address of the row
  logic [2:0] writeback_slot;
  logic [3:0] writeback_row;
  logic       writeback_next;

  always_ff @(posedge clk_mac) begin
    if (cmd_read && cmd_last) begin
      writeback_slot <= cmd_addr[7:5];
      writeback_row <= cmd_row;
      writeback_next <= !cur_buf;
    end
  end

  // look up the received flag of an input operand
  logic [SLOTS-1:0][INPUTS-1:0] received_a;
  logic [SLOTS-1:0][INPUTS-1:0] received_b;
  logic                         command_input;
  logic                         command_received;
  logic                         command_missing;

  assign command_input = command_addr[4] && (command_addr[3:2] == 2'b00);
  assign command_received = command_buf ? received_b[command_addr[7:5]][command_addr[1:0]]
                                        : received_a[command_addr[7:5]][command_addr[1:0]];
  assign command_missing = command_input && !command_received;

  // fetch stage, beside the buffer read
  logic              fetch_first;
  logic              fetch_last;
  logic              fetch_buf;
  logic              fetch_missing;
  logic [COEF_W-1:0] fetch_coef;

  always_ff @(posedge clk_mac or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= read_command;
    end
  end

  // Multiply a copied row's state by 1.0 (16384 + 0j in Q2.14) in place of
  // the broadcast coefficient, which is not read for it.
  localparam logic [COEF_W-1:0] UNIT_COEF = {16'd0, 16'd16384};

  always_ff @(posedge clk_mac) begin
    fetch_first <= command_first;
    fetch_last <= command_last;
    fetch_buf <= command_buf;
    fetch_missing <= command_missing;
    fetch_coef <= command_copy ? UNIT_COEF : command_coef;
  end

  // operand stage, beside the read registers
  logic              operand_first;
  logic              operand_last;
  logic              operand_buf;
  logic              operand_missing;
  logic [COEF_W-1:0] operand_coef;

  always_ff @(posedge clk_mac or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= fetch_valid;
    end
  end

  // Take a missing input as zero by zeroing its coefficient, which keeps the
  // multiplier's inputs free of extra logic. The MAC skips its parity check.
  always_ff @(posedge clk_mac) begin
    operand_first <= fetch_first;
    operand_last <= fetch_last;
    operand_buf <= fetch_buf;
    operand_missing <= fetch_missing;
    operand_coef <= fetch_missing ? '0 : fetch_coef;
  end

  // drive the buffers
  logic [BUF_ADDR_W-1:0] write_addr;
  logic [WORD_W-3:0]     write_word;
  logic [BUF_ADDR_W-1:0] sram_addr_a;
  logic [BUF_ADDR_W-1:0] sram_addr_b;
  logic                  sram_men_a;
  logic                  sram_men_b;
  logic [WORD_W-1:0]     sram_din;
  logic [WORD_W-1:0]     sram_dout_a;
  logic [WORD_W-1:0]     sram_dout_b;

  assign read_a = read_command && !command_buf;
  assign read_b = read_command && command_buf;
  assign sram_men_a = read_a || write_a;
  assign sram_men_b = read_b || write_b;
  assign sram_addr_a = read_a ? command_addr : write_addr;
  assign sram_addr_b = read_b ? command_addr : write_addr;
  assign sram_din = {2'b00, write_word};

  // BIST port of each buffer
  logic                  clk_collar;
  logic [1:0]            bist_tail;
  logic                  collar_enable;
  logic                  bist_en_a;
  logic                  bist_men_a;
  logic                  bist_wen_a;
  logic                  bist_ren_a;
  logic [BUF_ADDR_W-1:0] bist_addr_a;
  logic [WORD_W-1:0]     bist_din_a;
  logic                  bist_en_b;
  logic                  bist_men_b;
  logic                  bist_wen_b;
  logic                  bist_ren_b;
  logic [BUF_ADDR_W-1:0] bist_addr_b;
  logic [WORD_W-1:0]     bist_din_b;
  logic [WORD_W-1:0]     read_data_a;
  logic [WORD_W-1:0]     read_data_b;

  // Keep the collars clocked for two edges after the BIST bus goes quiet, so
  // that they register the fall of bist_en and compare the last read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_tail <= 2'b00;
    end else begin
      bist_tail <= {bist_tail[0], bist_en || bist_clear};
    end
  end

  assign collar_enable = bist_en || bist_clear || (bist_tail != 2'b00);

  dpb_clock_gate u_gate_collar (
    .clk         (clk),
    .enable      (collar_enable),
    .test_enable (scan_en),
    .gclk        (clk_collar)
  );

  dpb_bist_collar #(
    .ADDR_W       (BUF_ADDR_W),
    .DATA_W       (WORD_W),
    .READ_LATENCY (1)
  ) u_collar_a (
    .clk            (clk_collar),
    .rst_n          (rst_n),
    .bist_en        (bist_en),
    .bist_op_valid  (bist_op_valid),
    .bist_op_write  (bist_op_write),
    .bist_op_read   (bist_op_read),
    .bist_addr      (bist_addr),
    .bist_value     (bist_value),
    .bist_clear     (bist_clear),
    .sram_bist_en   (bist_en_a),
    .sram_bist_men  (bist_men_a),
    .sram_bist_wen  (bist_wen_a),
    .sram_bist_ren  (bist_ren_a),
    .sram_bist_addr (bist_addr_a),
    .sram_bist_din  (bist_din_a),
    .read_data      (read_data_a),
    .fail           (bist_fail_a)
  );

  dpb_bist_collar #(
    .ADDR_W       (BUF_ADDR_W),
    .DATA_W       (WORD_W),
    .READ_LATENCY (1)
  ) u_collar_b (
    .clk            (clk_collar),
    .rst_n          (rst_n),
    .bist_en        (bist_en),
    .bist_op_valid  (bist_op_valid),
    .bist_op_write  (bist_op_write),
    .bist_op_read   (bist_op_read),
    .bist_addr      (bist_addr),
    .bist_value     (bist_value),
    .bist_clear     (bist_clear),
    .sram_bist_en   (bist_en_b),
    .sram_bist_men  (bist_men_b),
    .sram_bist_wen  (bist_wen_b),
    .sram_bist_ren  (bist_ren_b),
    .sram_bist_addr (bist_addr_b),
    .sram_bist_din  (bist_din_b),
    .read_data      (read_data_b),
    .fail           (bist_fail_b)
  );

  // buffers A and B
  dpb_sram_256x48 u_buf_a (
    .clk       (clk),
    .scan_mode (scan_mode),
    .men       (sram_men_a),
    .wen       (write_a),
    .ren       (read_a),
    .addr      (sram_addr_a),
    .din       (sram_din),
    .dout      (sram_dout_a),
    .bist_en   (bist_en_a),
    .bist_men  (bist_men_a),
    .bist_wen  (bist_wen_a),
    .bist_ren  (bist_ren_a),
    .bist_addr (bist_addr_a),
    .bist_din  (bist_din_a)
  );

  dpb_sram_256x48 u_buf_b (
    .clk       (clk),
    .scan_mode (scan_mode),
    .men       (sram_men_b),
    .wen       (write_b),
    .ren       (read_b),
    .addr      (sram_addr_b),
    .din       (sram_din),
    .dout      (sram_dout_b),
    .bist_en   (bist_en_b),
    .bist_men  (bist_men_b),
    .bist_wen  (bist_wen_b),
    .bist_ren  (bist_ren_b),
    .bist_addr (bist_addr_b),
    .bist_din  (bist_din_b)
  );

  // capture read data after functional and BIST reads
  logic read_pending_a;
  logic read_pending_b;
  logic clk_read_a;
  logic clk_read_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending_a <= 1'b0;
      read_pending_b <= 1'b0;
    end else begin
      read_pending_a <= read_a || (bist_men_a && bist_ren_a);
      read_pending_b <= read_b || (bist_men_b && bist_ren_b);
    end
  end

  dpb_clock_gate u_gate_read_a (
    .clk         (clk),
    .enable      (read_pending_a),
    .test_enable (scan_en),
    .gclk        (clk_read_a)
  );

  dpb_clock_gate u_gate_read_b (
    .clk         (clk),
    .enable      (read_pending_b),
    .test_enable (scan_en),
    .gclk        (clk_read_b)
  );

  always_ff @(posedge clk_read_a) begin
    read_data_a <= sram_dout_a;
  end

  always_ff @(posedge clk_read_b) begin
    read_data_b <= sram_dout_b;
  end

  // multiply-accumulate
  logic [WORD_W-3:0] operand_word;
  logic [WORD_W-3:0] result_word;
  logic              result_parity;
  logic              result_missing;

  assign operand_word = operand_buf ? read_data_b[WORD_W-3:0] : read_data_a[WORD_W-3:0];

  dpb_lane_mac u_mac (
    .clk             (clk_mac),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .operand_valid   (operand_valid),
    .operand_first   (operand_first),
    .operand_last    (operand_last),
    .operand_missing (operand_missing),
    .operand_word    (operand_word),
    .operand_coef    (operand_coef),
    .busy            (mac_busy),
    .result_valid    (result_valid),
    .result_word     (result_word),
    .result_parity   (result_parity),
    .result_missing  (result_missing)
  );

  // write register, shared by write-backs and the distribution bus
  logic clk_write;
  logic write_parity;
  logic write_missing;

  dpb_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (result_valid || dist_hit),
    .test_enable (scan_en),
    .gclk        (clk_write)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_a <= 1'b0;
      write_b <= 1'b0;
      writeback_write <= 1'b0;
    end else if (result_valid) begin
      write_a <= !writeback_next;
      write_b <= writeback_next;
      writeback_write <= 1'b1;
    end else begin
      write_a <= dist_hit && (dist_both || !dist_buf);
      write_b <= dist_hit && (dist_both || dist_buf);
      writeback_write <= 1'b0;
    end
  end

  always_ff @(posedge clk_write) begin
    if (result_valid) begin
      write_addr <= {writeback_slot, 1'b0, writeback_row};
      write_word <= result_word;
    end else begin
      write_addr <= dist_addr;
      write_word <= dist_word[WORD_W-3:0];
    end
    write_parity <= result_parity;
    write_missing <= result_missing;
  end

  assign parity_row = writeback_write && write_parity;

  // set received flags on input writes, clear them when a buffer becomes next
  logic                         write_input;
  logic [SLOTS-1:0][INPUTS-1:0] write_hit;
  logic                         clear_a;
  logic                         clear_b;

  assign write_input = write_addr[4] && (write_addr[3:2] == 2'b00);
  assign clear_a = flags_clear || (swap && !cur_buf);
  assign clear_b = flags_clear || (swap && cur_buf);

  always_comb begin
    write_hit = '0;
    write_hit[write_addr[7:5]][write_addr[1:0]] = write_input;
  end

  // A write that lands at the clearing edge keeps its flag, because the word
  // is already in the buffer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      received_a <= '0;
      received_b <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (clear_a || (write_a && (write_hit[slot] != '0))) begin
          received_a[slot] <= (clear_a ? '0 : received_a[slot]) | (write_a ? write_hit[slot] : '0);
        end
        if (clear_b || (write_b && (write_hit[slot] != '0))) begin
          received_b[slot] <= (clear_b ? '0 : received_b[slot]) | (write_b ? write_hit[slot] : '0);
        end
      end
    end
  end

  // output register, loaded at the write-back of a current row
  logic clk_output;
  logic output_load;

  assign output_load = writeback_write && (write_addr[1:0] == 2'b00);

  dpb_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (out_shift || output_load),
    .test_enable (scan_en),
    .gclk        (clk_output)
  );

  always_ff @(posedge clk_output or negedge rst_n) begin
    if (!rst_n) begin
      chain_out <= '0;
    end else if (output_load) begin
      chain_out <= {write_parity, write_missing, write_word[2*HALF_W:HALF_W+1], write_word[HALF_W-1:0]};
    end else begin
      chain_out <= chain_in;
    end
  end

  // check the contract with the sequencer and the distribution bus
  // Check only that a write-back has its row, because a core reset in
  // mid-row clears the pipeline and leaves a row without its write-back.
  assert property (@(posedge clk) disable iff (!rst_n)
                   writeback_write |-> $past(cmd_read && cmd_last, LANE_WB_LATENCY))
    else $error("write-back not at its fixed latency");

  // The last read of a row is at the edge after its command is sampled, so
  // the write-back follows it by 6 edges, inside the bound of 8.
  assert property (@(posedge clk) disable iff (!rst_n)
                   writeback_write |-> $past(read_command && command_last, LANE_WB_LATENCY - 1))
    else $error("write-back not 6 cycles after the last read of its row");

  for (genvar gap = 1; gap < LANE_WB_LATENCY - 1; gap++) begin : g_row_gap
    assert property (@(posedge clk) disable iff (!rst_n)
                     (cmd_read && cmd_last) |-> !$past(cmd_read && cmd_last, gap))
      else $error("rows too close for the write-back address register");
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(result_valid && dist_hit))
    else $error("write-back and distribution word meet at the write register");

  assert property (@(posedge clk) disable iff (!rst_n) dist_hit |-> (dist_word[WORD_W-1:WORD_W-2] == 2'b00))
    else $error("distribution word with its two spare bits set");

  assert property (@(posedge clk) disable iff (!rst_n) !(read_a && write_a) && !(read_b && write_b))
    else $error("read and write of one buffer in one cycle");

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(bist_en_a && sram_men_a) && !(bist_en_b && sram_men_b))
    else $error("functional access while BIST owns a buffer");

  assert property (@(posedge clk) disable iff (!rst_n) !(out_shift && output_load))
    else $error("output chain shifts at a load");

  assert property (@(posedge clk) disable iff (!rst_n) swap |=> (cur_buf != $past(cur_buf)))
    else $error("cur_buf does not change at the edge after swap");

endmodule
