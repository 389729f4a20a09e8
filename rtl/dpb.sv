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

endmodule
