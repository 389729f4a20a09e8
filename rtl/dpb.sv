// Converter bank top

module dpb
  import dpb_pkg::*;
(
  // core clock and reset
  input  logic                 clk,
  input  logic                 rst_n,

  // time base
  input  logic                 step_strobe,

  // solver link
  input  logic                 link_in_valid,
  input  logic [TAG_W-1:0]     link_in_tag,
  input  logic [PHASOR_W-1:0]  link_in_data,
  output logic                 link_out_valid,
  output logic [TAG_W-1:0]     link_out_tag,
  output logic [PHASOR_W-1:0]  link_out_data,

  // APB
  input  logic                 apb_clk,
  input  logic                 apb_rst_n,
  input  logic [11:0]          apb_addr,
  input  logic                 apb_sel,
  input  logic                 apb_enable,
  input  logic                 apb_write,
  input  logic [31:0]          apb_wdata,
  output logic [31:0]          apb_rdata,
  output logic                 apb_ready,
  output logic                 apb_slverr,

  // test
  input  logic                 scan_mode,
  input  logic                 scan_en,
  input  logic [CHAINS-1:0]    scan_in,
  output logic [CHAINS-1:0]    scan_out
);


  // own and peer reset synchronizers of each domain, on the free clocks
  logic core_rst_n;
  logic core_peer_up;
  logic core_crossing_rst_n;
  logic apb_side_rst_n;
  logic apb_peer_up;
  logic apb_crossing_rst_n;

  dpb_reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_n)
  );

  dpb_peer_reset u_core_peer_reset (
    .clk            (clk),
    .own_pin_n      (rst_n),
    .own_rst_n      (core_rst_n),
    .peer_pin_n     (apb_rst_n),
    .scan_mode      (scan_mode),
    .peer_up        (core_peer_up),
    .crossing_rst_n (core_crossing_rst_n)
  );

  dpb_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .arst_n    (apb_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (apb_side_rst_n)
  );

  dpb_peer_reset u_apb_peer_reset (
    .clk            (apb_clk),
    .own_pin_n      (apb_rst_n),
    .own_rst_n      (apb_side_rst_n),
    .peer_pin_n     (rst_n),
    .scan_mode      (scan_mode),
    .peer_up        (apb_peer_up),
    .crossing_rst_n (apb_crossing_rst_n)
  );

  // clock root
  logic clk_lanes;
  logic clk_coef;
  logic clk_ctrl;
  logic lanes_request;
  logic coef_request;
  logic ctrl_request;

  dpb_clock_root u_clock_root (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .lanes_request (lanes_request),
    .coef_request  (coef_request),
    .ctrl_request  (ctrl_request),
    .clk_lanes     (clk_lanes),
    .clk_coef      (clk_coef),
    .clk_ctrl      (clk_ctrl)
  );

  // APB slave and crossings
  logic        req_valid;
  logic        req_write;
  logic [11:2] req_addr;
  logic [31:0] req_wdata;
  logic        rsp_valid;
  logic [31:0] rsp_rdata;
  logic        rsp_error;

  dpb_apb u_apb (
    .apb_clk             (apb_clk),
    .apb_side_rst_n      (apb_side_rst_n),
    .apb_peer_up         (apb_peer_up),
    .apb_crossing_rst_n  (apb_crossing_rst_n),
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .core_peer_up        (core_peer_up),
    .core_crossing_rst_n (core_crossing_rst_n),
    .apb_addr            (apb_addr),
    .apb_sel             (apb_sel),
    .apb_enable          (apb_enable),
    .apb_write           (apb_write),
    .apb_wdata           (apb_wdata),
    .apb_rdata           (apb_rdata),
    .apb_ready           (apb_ready),
    .apb_slverr          (apb_slverr),
    .req_valid           (req_valid),
    .req_write           (req_write),
    .req_addr            (req_addr),
    .req_wdata           (req_wdata),
    .rsp_valid           (rsp_valid),
    .rsp_rdata           (rsp_rdata),
    .rsp_error           (rsp_error)
  );

  // registers
  logic                cfg_enable;
  logic                cfg_bank;
  logic [8*SLOTS-1:0]  slot_table;
  logic                load_valid;
  logic                load_state;
  logic [11:0]         load_coef_index;
  logic [COEF_W-1:0]   load_coef_data;
  logic [3:0]          load_lane;
  logic [2:0]          load_slot;
  logic [4:0]          load_index;
  logic [HALF_W-1:0]   load_re;
  logic [HALF_W-1:0]   load_im;
  logic [1:0]          load_inject;
  logic                load_done;
  logic                bist_start;
  logic                bist_busy;
  logic                bist_done;
  logic [SRAMS-1:0]    bist_result;
  logic                seq_busy;
  logic                cur_buf;
  logic                count_step;
  logic                count_overrun;
  logic                count_drop;
  logic                count_invalid;
  logic [LANES-1:0]    count_parity;
  logic                regs_ctrl_request;

  dpb_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .rsp_valid       (rsp_valid),
    .rsp_rdata       (rsp_rdata),
    .rsp_error       (rsp_error),
    .cfg_enable      (cfg_enable),
    .cfg_bank        (cfg_bank),
    .slot_table      (slot_table),
    .load_valid      (load_valid),
    .load_state      (load_state),
    .load_coef_index (load_coef_index),
    .load_coef_data  (load_coef_data),
    .load_lane       (load_lane),
    .load_slot       (load_slot),
    .load_index      (load_index),
    .load_re         (load_re),
    .load_im         (load_im),
    .load_inject     (load_inject),
    .load_done       (load_done),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_result     (bist_result),
    .seq_busy        (seq_busy),
    .cur_buf         (cur_buf),
    .count_step      (count_step),
    .count_overrun   (count_overrun),
    .count_drop      (count_drop),
    .count_invalid   (count_invalid),
    .count_parity    (count_parity),
    .ctrl_request    (regs_ctrl_request)
  );

  // memory BIST
  logic             bist_hold;
  logic             flags_clear;
  logic             bist_en;
  logic             bist_op_valid;
  logic             bist_op_write;
  logic             bist_op_read;
  logic [8:0]       bist_addr;
  logic             bist_value;
  logic             bist_clear;
  logic [SRAMS-1:0] bist_fail;

  dpb_bist u_bist (
    .clk           (clk_ctrl),
    .rst_n         (core_rst_n),
    .start         (bist_start),
    .fail          (bist_fail),
    .busy          (bist_busy),
    .done          (bist_done),
    .result        (bist_result),
    .hold          (bist_hold),
    .flags_clear   (flags_clear),
    .bist_en       (bist_en),
    .bist_op_valid (bist_op_valid),
    .bist_op_write (bist_op_write),
    .bist_op_read  (bist_op_read),
    .bist_addr     (bist_addr),
    .bist_value    (bist_value),
    .bist_clear    (bist_clear)
  );

  // loader
  logic                   loader_busy;
  logic                   coef_load_valid;
  logic [2:0]             coef_load_sram;
  logic [COEF_ADDR_W-1:0] coef_load_addr;
  logic [COEF_W-1:0]      coef_load_data;
  logic                   state_valid;
  logic [3:0]             state_lane;
  logic [BUF_ADDR_W-1:0]  state_addr;
  logic [WORD_W-1:0]      state_word;
  logic                   state_ready;

  dpb_loader u_loader (
    .clk             (clk_ctrl),
    .rst_n           (core_rst_n),
    .load_valid      (load_valid),
    .load_state      (load_state),
    .load_coef_index (load_coef_index),
    .load_coef_data  (load_coef_data),
    .load_lane       (load_lane),
    .load_slot       (load_slot),
    .load_index      (load_index),
    .load_re         (load_re),
    .load_im         (load_im),
    .load_inject     (load_inject),
    .load_done       (load_done),
    .bist_hold       (bist_hold),
    .busy            (loader_busy),
    .coef_load_valid (coef_load_valid),
    .coef_load_sram  (coef_load_sram),
    .coef_load_addr  (coef_load_addr),
    .coef_load_data  (coef_load_data),
    .state_valid     (state_valid),
    .state_lane      (state_lane),
    .state_addr      (state_addr),
    .state_word      (state_word),
    .state_ready     (state_ready)
  );

  // step sequencer
  logic                        current_pending;
  logic                        bus_reserve;
  logic                        coef_read;
  logic [2:0]                  coef_sram;
  logic [COEF_ADDR_W-1:0]      coef_addr;
  logic [LANES-1:0]            lane_cmd_read;
  logic [LANES*BUF_ADDR_W-1:0] lane_cmd_addr;
  logic [LANES-1:0]            lane_cmd_first;
  logic [LANES-1:0]            lane_cmd_last;
  logic [LANES*4-1:0]          lane_cmd_row;
  logic [LANES-1:0]            lane_cmd_copy;
  logic                        lane_cur_buf;
  logic                        lane_swap;
  logic                        out_shift;
  logic [2:0]                  out_slot;
  logic [1:0]                  out_harmonic;
  logic                        seq_lanes_request;
  logic                        seq_coef_request;
  logic                        seq_ctrl_request;

  dpb_sequencer u_sequencer (
    .clk             (clk),
    .clk_ctrl        (clk_ctrl),
    .rst_n           (core_rst_n),
    .scan_mode       (scan_mode),
    .step_strobe     (step_strobe),
    .cfg_enable      (cfg_enable),
    .slot_table      (slot_table),
    .bist_busy       (bist_busy),
    .busy            (seq_busy),
    .cur_buf         (cur_buf),
    .count_step      (count_step),
    .count_overrun   (count_overrun),
    .current_pending (current_pending),
    .bus_reserve     (bus_reserve),
    .coef_read       (coef_read),
    .coef_sram       (coef_sram),
    .coef_addr       (coef_addr),
    .lane_cmd_read   (lane_cmd_read),
    .lane_cmd_addr   (lane_cmd_addr),
    .lane_cmd_first  (lane_cmd_first),
    .lane_cmd_last   (lane_cmd_last),
    .lane_cmd_row    (lane_cmd_row),
    .lane_cmd_copy   (lane_cmd_copy),
    .lane_cur_buf    (lane_cur_buf),
    .lane_swap       (lane_swap),
    .out_shift       (out_shift),
    .out_slot        (out_slot),
    .out_harmonic    (out_harmonic),
    .lanes_request   (seq_lanes_request),
    .coef_request    (seq_coef_request),
    .ctrl_request    (seq_ctrl_request)
  );

  // coefficient store
  logic [LANES*COEF_W-1:0] lane_coef;

  dpb_coef_store u_coef_store (
    .clk             (clk_coef),
    .rst_n           (core_rst_n),
    .scan_mode       (scan_mode),
    .coef_read       (coef_read),
    .coef_sram       (coef_sram),
    .coef_addr       (coef_addr),
    .coef_load_valid (coef_load_valid),
    .coef_load_sram  (coef_load_sram),
    .coef_load_addr  (coef_load_addr),
    .coef_load_data  (coef_load_data),
    .bist_en         (bist_en),
    .bist_op_valid   (bist_op_valid),
    .bist_op_write   (bist_op_write),
    .bist_op_read    (bist_op_read),
    .bist_addr       (bist_addr),
    .bist_value      (bist_value),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[2*LANES +: COEF_SRAMS]),
    .lane_coef       (lane_coef)
  );

  // solver link input and distribution bus
  logic                  link_lanes_request;
  logic                  dist_valid;
  logic [3:0]            dist_lane;
  logic [BUF_ADDR_W-1:0] dist_addr;
  logic                  dist_buf;
  logic                  dist_both;
  logic [WORD_W-1:0]     dist_word;

  dpb_link_in u_link_in (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .link_in_valid   (link_in_valid),
    .link_in_tag     (link_in_tag),
    .link_in_data    (link_in_data),
    .cfg_bank        (cfg_bank),
    .bist_busy       (bist_busy),
    .bist_hold       (bist_hold),
    .cur_buf         (cur_buf),
    .bus_reserve     (bus_reserve),
    .current_pending (current_pending),
    .count_drop      (count_drop),
    .lanes_request   (link_lanes_request),
    .state_valid     (state_valid),
    .state_lane      (state_lane),
    .state_addr      (state_addr),
    .state_word      (state_word),
    .state_ready     (state_ready),
    .dist_valid      (dist_valid),
    .dist_lane       (dist_lane),
    .dist_addr       (dist_addr),
    .dist_buf        (dist_buf),
    .dist_both       (dist_both),
    .dist_word       (dist_word)
  );

  // lanes, chained from the last lane to lane 0
  logic [PHASOR_W+1:0] chain [LANES+1];

  assign chain[LANES] = '0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    dpb_lane #(
      .LANE_ID (lane)
    ) u_lane (
      .clk           (clk_lanes),
      .rst_n         (core_rst_n),
      .scan_mode     (scan_mode),
      .scan_en       (scan_en),
      .cmd_read      (lane_cmd_read[lane]),
      .cmd_addr      (lane_cmd_addr[lane*BUF_ADDR_W +: BUF_ADDR_W]),
      .cmd_first     (lane_cmd_first[lane]),
      .cmd_last      (lane_cmd_last[lane]),
      .cmd_row       (lane_cmd_row[lane*4 +: 4]),
      .cmd_copy      (lane_cmd_copy[lane]),
      .cur_buf       (lane_cur_buf),
      .swap          (lane_swap),
      .coef          (lane_coef[lane*COEF_W +: COEF_W]),
      .dist_valid    (dist_valid),
      .dist_lane     (dist_lane),
      .dist_addr     (dist_addr),
      .dist_buf      (dist_buf),
      .dist_both     (dist_both),
      .dist_word     (dist_word),
      .flags_clear   (flags_clear),
      .out_shift     (out_shift),
      .chain_in      (chain[lane+1]),
      .chain_out     (chain[lane]),
      .parity_row    (count_parity[lane]),
      .bist_en       (bist_en),
      .bist_op_valid (bist_op_valid),
      .bist_op_write (bist_op_write),
      .bist_op_read  (bist_op_read),
      .bist_addr     (bist_addr),
      .bist_value    (bist_value),
      .bist_clear    (bist_clear),
      .bist_fail_a   (bist_fail[2*lane]),
      .bist_fail_b   (bist_fail[2*lane+1])
    );
  end

  // solver link output
  dpb_link_out u_link_out (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cfg_bank       (cfg_bank),
    .out_shift      (out_shift),
    .out_slot       (out_slot),
    .out_harmonic   (out_harmonic),
    .chain_out      (chain[0]),
    .count_invalid  (count_invalid),
    .link_out_valid (link_out_valid),
    .link_out_tag   (link_out_tag),
    .link_out_data  (link_out_data)
  );

  // clock requests
  assign lanes_request = seq_lanes_request || link_lanes_request || loader_busy || bist_busy || bist_start;
  assign coef_request = seq_coef_request || loader_busy || bist_busy || bist_start;
  assign ctrl_request = seq_ctrl_request || regs_ctrl_request || bist_busy;

  // Tie the chain ends low until the chains are stitched after placement.
  dpb_scan_out u_scan_out (
    .scan_mode (scan_mode),
    .chain_end ('0),
    .scan_out  (scan_out)
  );

endmodule
