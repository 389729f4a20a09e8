// Solver link input and distribution bus

module dpb_link_in
  import dpb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // pins
  input  logic                  link_in_valid,
  input  logic [TAG_W-1:0]      link_in_tag,
  input  logic [PHASOR_W-1:0]   link_in_data,

  // control
  input  logic                  cfg_bank,
  input  logic                  bist_busy,
  input  logic                  bist_hold,
  input  logic                  cur_buf,
  input  logic                  bus_reserve,
  output logic                  current_pending,
  output logic                  count_drop,
  output logic                  lanes_request,

  // state words from the loader
  input  logic                  state_valid,
  input  logic [3:0]            state_lane,
  input  logic [BUF_ADDR_W-1:0] state_addr,
  input  logic [WORD_W-1:0]     state_word,
  output logic                  state_ready,

  // distribution bus
  output logic                  dist_valid,
  output logic [3:0]            dist_lane,
  output logic [BUF_ADDR_W-1:0] dist_addr,
  output logic                  dist_buf,
  output logic                  dist_both,
  output logic [WORD_W-1:0]     dist_word
);

  // Size the queue for a back-to-back burst of one voltage per input of
  // every lane, B = 32 * LANES. The queue drains every cycle but the
  // write-back cycles. Any n write-backs span at least 20(n - 1) - 3 cycles,
  // because frames are 20 cycles and a row's last operand moves by at most 3
  // positions at a slot change. A burst therefore meets at most
  // n = (B + 2) / 20 + 1 write-backs (13 for eight lanes) and the queue peaks
  // at n + 1 entries (14). Two entries above that give 16.
  localparam int BURST = 32 * LANES;
  localparam int PEAK = (BURST + 2) / 20 + 2;
  localparam int DEPTH = PEAK + 2;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  // edge registers by the pins
  logic                in_valid;
  logic [TAG_W-1:0]    in_tag;
  logic [PHASOR_W-1:0] in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= link_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_tag <= link_in_tag;
    in_data <= link_in_data;
  end

  // check the drop rules
  logic [COUNT_W-1:0] count;
  logic               queue_full;
  logic               queue_empty;
  logic               push;
  logic               pop;

  assign queue_full = count == COUNT_W'(DEPTH);
  assign queue_empty = count == '0;
  assign push = in_valid && (in_tag[9] == cfg_bank) && (in_tag[8:5] < 4'(LANES))
                && !queue_full && !bist_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_drop <= 1'b0;
    end else begin
      count_drop <= in_valid && !push;
    end
  end

  // form the memory word
  logic [HALF_W-1:0] in_re;
  logic [HALF_W-1:0] in_im;
  logic [WORD_W-1:0] in_word;

  assign in_re = in_data[HALF_W-1:0];
  assign in_im = in_data[PHASOR_W-1:HALF_W];
  assign in_word = {2'b00, ^in_im, in_im, ^in_re, in_re};

  // Queue entries keep the buffer that is next in the cycle of the sample,
  // so a voltage sampled with the strobe's rising edge goes to the buffer
  // that the strobe makes current.
  logic [WORD_W-1:0]    entry_word [DEPTH];
  logic [3:0]           entry_lane [DEPTH];
  logic [4:0]           entry_input [DEPTH];
  logic                 entry_buf [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;

  // Clock the entries only in cycles with a sampled voltage, so that their
  // leaf gates stay still while the link is quiet.
  logic clk_queue;

  dpb_clock_gate u_gate_queue (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (clk_queue)
  );

  always_ff @(posedge clk_queue) begin
    if (push) begin
      entry_word[write_pointer] <= in_word;
      entry_lane[write_pointer] <= in_tag[8:5];
      entry_input[write_pointer] <= in_tag[4:0];
      entry_buf[write_pointer] <= !cur_buf;
    end
  end

  // drain one entry a cycle, leaving the loader the cycles without one
  logic launch;

  assign launch = !bus_reserve && !bist_hold;
  assign pop = !queue_empty && launch;
  assign state_ready = queue_empty && launch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  // Entries are in arrival order, and at a strobe every entry is for the
  // buffer that becomes current, so the head tells whether any remains.
  assign current_pending = !queue_empty && (entry_buf[read_pointer] == cur_buf);

  // distribution bus register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dist_valid <= 1'b0;
      dist_lane <= '0;
      dist_addr <= '0;
      dist_buf <= 1'b0;
      dist_both <= 1'b0;
      dist_word <= '0;
    end else begin
      dist_valid <= pop || (state_valid && state_ready);
      if (pop) begin
        dist_lane <= entry_lane[read_pointer];
        dist_addr <= {entry_input[read_pointer][4:2], 3'b100, entry_input[read_pointer][1:0]};
        dist_buf <= entry_buf[read_pointer];
        dist_both <= 1'b0;
        dist_word <= entry_word[read_pointer];
      end else if (state_valid && state_ready) begin
        dist_lane <= state_lane;
        dist_addr <= state_addr;
        dist_buf <= 1'b0;
        dist_both <= 1'b1;
        dist_word <= state_word;
      end
    end
  end

  // Keep the lanes' root gate open one cycle ahead of the bus: the register
  // is set while the queue holds an entry or the bus a word.
  logic next_occupied;

  assign next_occupied = (count + COUNT_W'(push) - COUNT_W'(pop) != '0) || pop || (state_valid && state_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lanes_request <= 1'b0;
    end else begin
      lanes_request <= next_occupied;
    end
  end

  // Check that the queue fills only past the sized burst or after a BIST
  // hold. A stretch is the run of cycles with the queue not empty.
  localparam int STRETCH_W = $clog2(BURST + 2);

  logic [STRETCH_W-1:0] stretch_pushes;
  logic                 stretch_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stretch_pushes <= '0;
      stretch_held <= 1'b0;
    end else if (queue_empty && !push) begin
      stretch_pushes <= '0;
      stretch_held <= 1'b0;
    end else begin
      if (push && (stretch_pushes <= STRETCH_W'(BURST))) begin
        stretch_pushes <= stretch_pushes + 1'b1;
      end
      if (bist_hold) begin
        stretch_held <= 1'b1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
      queue_full |-> (stretch_pushes > STRETCH_W'(BURST)) || stretch_held || bist_hold)
    else $error("input queue full within a burst of one voltage per input");

endmodule
