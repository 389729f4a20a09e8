// Solver link output

module dpb_link_out
  import dpb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // output chain
  input  logic                  cfg_bank,
  input  logic                  out_shift,
  input  logic [2:0]            out_slot,
  input  logic [1:0]            out_harmonic,
  input  logic [PHASOR_W+1:0]   chain_out,
  output logic                  count_invalid,

  // pins
  output logic                  link_out_valid,
  output logic [TAG_W-1:0]      link_out_tag,
  output logic [PHASOR_W-1:0]   link_out_data
);

  // chain_out carries {parity flag, missing flag, phasor}
  logic       flagged;
  logic [3:0] lane;

  assign flagged = chain_out[PHASOR_W+1] || chain_out[PHASOR_W];

  // count the lanes in the order the chain delivers them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane <= '0;
      count_invalid <= 1'b0;
    end else begin
      lane <= out_shift ? lane + 4'd1 : 4'd0;
      count_invalid <= out_shift && flagged;
    end
  end

  // Load the edge registers by the pins at every edge, so that they stay
  // on the free clock. Tag and data are undefined while valid is low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_out_valid <= 1'b0;
      link_out_tag <= '0;
      link_out_data <= '0;
    end else begin
      link_out_valid <= out_shift && !flagged;
      link_out_tag <= {cfg_bank, lane, out_slot, out_harmonic};
      link_out_data <= chain_out[PHASOR_W-1:0];
    end
  end

endmodule
