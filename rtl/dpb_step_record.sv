// Step record

module dpb_step_record
  import dpb_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_mode,
  input  logic                 write,
  input  logic                 cur_buf_in,
  input  logic [4*SLOTS-1:0]   rows_in,
  output logic                 valid,
  output logic                 cur_buf_out,
  output logic [4*SLOTS-1:0]   rows_out
);

  // These registers have no reset and are left off the scan chains, so that
  // the record outlasts rst_n and test mode. Their gate stays shut while
  // scan_mode is 1, and its test enable is tied low so that scan shift
  // cannot clock them.
  logic record_clk;

  dpb_clock_gate u_gate (
    .clk         (clk),
    .enable      (write && !scan_mode),
    .test_enable (1'b0),
    .gclk        (record_clk)
  );

  logic [4*SLOTS:0] record;
  logic [4*SLOTS:0] record_check;

  always_ff @(posedge record_clk) begin
    record <= {cur_buf_in, rows_in};
    record_check <= ~{cur_buf_in, rows_in};
  end

  // accept the record only with its complement
  assign valid = record == ~record_check;
  assign cur_buf_out = record[4*SLOTS];
  assign rows_out = record[4*SLOTS-1:0];

endmodule
