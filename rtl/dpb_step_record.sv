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
  // cannot clock them. They are instantiated cells, so that a simulation
  // that starts from unknown values can give them a random start, as
  // silicon does.
  logic record_clk;

  dpb_clock_gate u_gate (
    .clk         (clk),
    .enable      (write && !scan_mode),
    .test_enable (1'b0),
    .gclk        (record_clk)
  );

  logic [4*SLOTS:0] record_in;
  logic [4*SLOTS:0] check_in;
  logic [4*SLOTS:0] record;
  logic [4*SLOTS:0] record_check;

  // The check is the complement only when the gate opens for a write, so a
  // clock edge that reaches the registers without one leaves no valid record.
  assign record_in = {cur_buf_in, rows_in};
  assign check_in = write ? ~record_in : record_in;

  for (genvar bit_index = 0; bit_index <= 4 * SLOTS; bit_index++) begin : g_bit
    dpb_hold_flop u_value (
      .clk (record_clk),
      .d   (record_in[bit_index]),
      .q   (record[bit_index])
    );

    dpb_hold_flop u_check (
      .clk (record_clk),
      .d   (check_in[bit_index]),
      .q   (record_check[bit_index])
    );
  end

  // accept the record only with its complement
  assign valid = record == ~record_check;
  assign cur_buf_out = record[4*SLOTS];
  assign rows_out = record[4*SLOTS-1:0];

endmodule
