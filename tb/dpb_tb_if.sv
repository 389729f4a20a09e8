// Converter bank bench signals

// The bench drives one interface and reads the other. With both in one
// interface, Verilator's scheduling of virtual interface writes did not converge.

interface dpb_tb_in_if;

  import dpb_pkg::*;

  // clocks and resets
  logic clk;
  logic apb_clk;
  logic rst_n;
  logic apb_rst_n;

  // time base and solver link
  logic                step_strobe;
  logic                link_in_valid;
  logic [TAG_W-1:0]    link_in_tag;
  logic [PHASOR_W-1:0] link_in_data;

  // APB
  logic [11:0] apb_addr;
  logic        apb_sel;
  logic        apb_enable;
  logic        apb_write;
  logic [31:0] apb_wdata;

  // test
  logic              scan_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;

endinterface

interface dpb_tb_out_if;

  import dpb_pkg::*;

  logic                link_out_valid;
  logic [TAG_W-1:0]    link_out_tag;
  logic [PHASOR_W-1:0] link_out_data;
  logic [31:0]         apb_rdata;
  logic                apb_ready;
  logic                apb_slverr;
  logic [CHAINS-1:0]   scan_out;

endinterface
