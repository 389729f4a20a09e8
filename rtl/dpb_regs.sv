// Control and status registers

module dpb_regs
  import dpb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // request from the APB crossing
  input  logic                  req_valid,
  input  logic                  req_write,
  input  logic [11:2]           req_addr,
  input  logic [31:0]           req_wdata,
  output logic                  rsp_valid,
  output logic [31:0]           rsp_rdata,
  output logic                  rsp_error,

  // configuration
  output logic                  cfg_enable,
  output logic                  cfg_bank,
  output logic [8*SLOTS-1:0]    slot_table,

  // loader
  output logic                  load_valid,
  output logic                  load_state,
  output logic [11:0]           load_coef_index,
  output logic [31:0]           load_coef_data,
  output logic [3:0]            load_lane,
  output logic [2:0]            load_slot,
  output logic [4:0]            load_index,
  output logic [HALF_W-1:0]     load_re,
  output logic [HALF_W-1:0]     load_im,
  output logic [1:0]            load_inject,
  input  logic                  load_done,

  // memory BIST
  output logic                  bist_start,
  input  logic                  bist_busy,
  input  logic                  bist_done,
  input  logic [SRAMS-1:0]      bist_result,

  // status and events
  input  logic                  seq_busy,
  input  logic                  cur_buf,
  input  logic                  count_step,
  input  logic                  count_overrun,
  input  logic                  count_drop,
  input  logic                  count_invalid,
  input  logic [LANES-1:0]      count_parity,

  output logic                  ctrl_request
);

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_BIST_CTRL = 10'h003;
  localparam logic [9:0] ADDR_BIST_RESULT = 10'h004;
  localparam logic [9:0] ADDR_STEP_COUNT = 10'h005;
  localparam logic [9:0] ADDR_OVERRUN_COUNT = 10'h006;
  localparam logic [9:0] ADDR_DROP_COUNT = 10'h007;
  localparam logic [9:0] ADDR_PARITY_COUNT = 10'h008;
  localparam logic [9:0] ADDR_INVALID_COUNT = 10'h009;
  localparam logic [9:0] ADDR_COUNT_CLEAR = 10'h00A;
  localparam logic [6:0] ADDR_SLOT = 7'h02;
  localparam logic [9:0] ADDR_COEF_ADDR = 10'h020;
  localparam logic [9:0] ADDR_COEF_DATA = 10'h021;
  localparam logic [9:0] ADDR_STATE_ADDR = 10'h022;
  localparam logic [9:0] ADDR_STATE_RE = 10'h023;
  localparam logic [9:0] ADDR_STATE_IM = 10'h024;
  localparam logic [9:0] ADDR_PARITY_INJECT = 10'h025;

  localparam logic [31:0] ID_VALUE = {16'h4450, 8'h10, 8'(LANES)};
  localparam logic [4:0] LAST_OPERAND = 5'(OPERANDS - 1);

  // counter order
  localparam int STEP = 0;
  localparam int OVERRUN = 1;
  localparam int DROP = 2;
  localparam int PARITY = 3;
  localparam int INVALID = 4;
  localparam int COUNTERS = 5;

  logic                         ctrl_enable;
  logic                         ctrl_bank;
  logic [SLOTS-1:0][7:0]        slots;
  logic [11:0]                  coef_addr;
  logic [11:0]                  state_addr;
  logic [HALF_W-1:0]            state_re;
  logic [1:0]                   parity_inject;
  logic [31:0]                  load_word;
  logic [COUNTERS-1:0][15:0]    counts;
  logic [COUNTERS-1:0][3:0]     increments;
  logic [3:0]                   parity_rows;
  logic [3:0]                   parity_sum;

  logic [9:0]                   word;
  logic                         slot_hit;
  logic [2:0]                   slot_index;
  logic                         mapped;
  logic                         stopped;
  logic                         guarded;
  logic                         error;
  logic                         write;
  logic                         coef_write;
  logic                         state_write;
  logic                         coef_store;
  logic                         state_store;
  logic                         issue;
  logic                         taken;
  logic                         count_clear;
  logic                         bist_busy_view;
  logic                         bist_done_view;
  logic [SRAMS-1:0]             bist_result_view;
  logic [31:0]                  read_value;

  // advance the coefficient address in row-major order
  function automatic logic [11:0] next_coef(input logic [11:0] address);
    logic [2:0] t;
    logic [3:0] i;
    logic [4:0] n;
    {t, i, n} = address;
    if (n < LAST_OPERAND) begin
      n = n + 5'd1;
    end else begin
      n = 5'd0;
      {t, i} = {t, i} + 7'd1;
    end
    return {t, i, n};
  endfunction

  // advance the state address, carrying from slot into lane
  function automatic logic [11:0] next_state(input logic [11:0] address);
    logic [6:0] lane_slot;
    logic [4:0] n;
    {lane_slot, n} = address;
    if (n < LAST_OPERAND) begin
      n = n + 5'd1;
    end else begin
      n = 5'd0;
      lane_slot = lane_slot + 7'd1;
    end
    return {lane_slot, n};
  endfunction

  // add to a counter, holding at its top
  function automatic logic [15:0] saturate(input logic [15:0] count, input logic [3:0] increment);
    logic [16:0] sum;
    sum = {1'b0, count} + {13'd0, increment};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // decode the request
  assign word = req_addr;
  assign slot_hit = word[9:3] == ADDR_SLOT;
  assign slot_index = word[2:0];
  assign mapped = (word <= ADDR_COUNT_CLEAR) || slot_hit || ((word >= ADDR_COEF_ADDR) && (word <= ADDR_PARITY_INJECT));
  assign stopped = !ctrl_enable && !seq_busy && !bist_busy && !bist_start;
  assign guarded = (word == ADDR_COEF_DATA) || (word == ADDR_STATE_IM) || ((word == ADDR_BIST_CTRL) && req_wdata[0]);
  assign error = !mapped || (req_write && guarded && !stopped);
  assign write = req_valid && req_write && !error;

  // Store nothing for an operand index above 19 or a lane above the last,
  // but still answer and advance the address.
  assign coef_write = write && (word == ADDR_COEF_DATA);
  assign state_write = write && (word == ADDR_STATE_IM);
  assign coef_store = coef_write && (coef_addr[4:0] <= LAST_OPERAND);
  assign state_store = state_write && (state_addr[4:0] <= LAST_OPERAND) && (state_addr[11:8] < 4'(LANES));
  assign issue = coef_store || state_store;
  assign taken = load_valid && load_done;
  assign count_clear = write && (word == ADDR_COUNT_CLEAR) && req_wdata[0];

  // control and slot table
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      ctrl_bank <= 1'b0;
      slots <= '0;
    end else if (write) begin
      if (word == ADDR_CTRL) begin
        ctrl_enable <= req_wdata[0];
        ctrl_bank <= req_wdata[1];
      end
      if (slot_hit) begin
        slots[slot_index] <= req_wdata[7:0];
      end
    end
  end

  assign cfg_enable = ctrl_enable;
  assign cfg_bank = ctrl_bank;
  assign slot_table = slots;

  // load addresses and held words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_addr <= '0;
      state_addr <= '0;
      state_re <= '0;
      parity_inject <= '0;
    end else begin
      if (write && (word == ADDR_COEF_ADDR)) begin
        coef_addr <= req_wdata[11:0];
      end
      if ((coef_write && !coef_store) || (taken && !load_state)) begin
        coef_addr <= next_coef(coef_addr);
      end
      if (write && (word == ADDR_STATE_ADDR)) begin
        state_addr <= req_wdata[11:0];
      end
      if ((state_write && !state_store) || (taken && load_state)) begin
        state_addr <= next_state(state_addr);
      end
      if (write && (word == ADDR_STATE_RE)) begin
        state_re <= req_wdata[HALF_W-1:0];
      end
      if (write && (word == ADDR_PARITY_INJECT)) begin
        parity_inject <= req_wdata[1:0];
      end
      if (taken && load_state) begin
        parity_inject <= 2'b00;
      end
    end
  end

  // Hand a word to the loader. The address registers and the held real half
  // drive the loader directly and move on only when it takes the word, while
  // the write data is kept here, because after a reset of the APB side alone
  // the crossing may already hold the next request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else if (issue) begin
      load_valid <= 1'b1;
    end else if (taken) begin
      load_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      load_state <= state_store;
      load_word <= req_wdata;
    end
  end

  assign load_coef_index = coef_addr;
  assign load_coef_data = load_word;
  assign load_lane = state_addr[11:8];
  assign load_slot = state_addr[7:5];
  assign load_index = state_addr[4:0];
  assign load_re = state_re;
  assign load_im = load_word[HALF_W-1:0];
  assign load_inject = parity_inject;

  // Hold the BIST start until the controller reports busy.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else if (write && (word == ADDR_BIST_CTRL) && req_wdata[0]) begin
      bist_start <= 1'b1;
    end else if (bist_busy) begin
      bist_start <= 1'b0;
    end
  end

  assign ctrl_request = load_valid || bist_start;

  // Register the sum of the lanes' parity pulses, because they come from
  // every lane row and would otherwise reach the adder in the same cycle.
  always_comb begin
    parity_rows = 4'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      parity_rows = parity_rows + {3'd0, count_parity[lane]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_sum <= 4'd0;
    end else begin
      parity_sum <= parity_rows;
    end
  end

  // count events
  assign increments[STEP] = {3'd0, count_step};
  assign increments[OVERRUN] = {3'd0, count_overrun};
  assign increments[DROP] = {3'd0, count_drop};
  assign increments[PARITY] = parity_sum;
  assign increments[INVALID] = {3'd0, count_invalid};

  // A clear wins over an event in the same cycle, which is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counts <= '0;
    end else begin
      for (int counter = 0; counter < COUNTERS; counter++) begin
        if (count_clear) begin
          counts[counter] <= 16'd0;
        end else if (increments[counter] != 4'd0) begin
          counts[counter] <= saturate(counts[counter], increments[counter]);
        end
      end
    end
  end

  // Show a pending BIST start as busy, so that a read right after START
  // never sees the old result.
  assign bist_busy_view = bist_busy || bist_start;
  assign bist_done_view = bist_done && !bist_start;
  assign bist_result_view = bist_start ? '0 : bist_result;

  // read the register map
  always_comb begin
    read_value = 32'd0;
    if (slot_hit) begin
      read_value[7:0] = slots[slot_index];
    end
    case (word)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value[1:0] = {ctrl_bank, ctrl_enable};
      ADDR_STATUS: read_value[4:0] = {cur_buf, |bist_result_view, bist_done_view, bist_busy_view, seq_busy};
      ADDR_BIST_RESULT: read_value[SRAMS-1:0] = bist_result_view;
      ADDR_STEP_COUNT: read_value[15:0] = counts[STEP];
      ADDR_OVERRUN_COUNT: read_value[15:0] = counts[OVERRUN];
      ADDR_DROP_COUNT: read_value[15:0] = counts[DROP];
      ADDR_PARITY_COUNT: read_value[15:0] = counts[PARITY];
      ADDR_INVALID_COUNT: read_value[15:0] = counts[INVALID];
      ADDR_COEF_ADDR: read_value[11:0] = coef_addr;
      ADDR_STATE_ADDR: read_value[11:0] = state_addr;
      ADDR_STATE_RE: read_value[HALF_W-1:0] = state_re;
      ADDR_PARITY_INJECT: read_value[1:0] = parity_inject;
      default: ;
    endcase
  end

  // Answer in the cycle of the request, except that a load answers when the
  // loader takes it. The crossing holds the answer.
  assign rsp_valid = (req_valid && !issue) || taken;
  assign rsp_error = req_valid && error;
  assign rsp_rdata = (req_valid && !req_write && !error) ? read_value : 32'd0;

endmodule
