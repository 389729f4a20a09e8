// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam real HALF_PERIOD = 20.0;

  logic clock = 1'b0;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `include "scan_shift_dut.svh"

  int length [CHAINS];
  int pattern = 256;
  int seed = 1;
  int longest = 0;
  int errors [CHAINS];
  int first_known [CHAINS];
  bit started_unknown [CHAINS];
  logic [CHAINS-1:0] sent [$];
  string name;
  string activity;

  initial begin
    // read the expected chain lengths
    for (int k = 0; k < CHAINS; k++) begin
      name = $sformatf("length%0d=%%d", k);
      if (!$value$plusargs(name, length[k])) $fatal(1, "no +length%0d given", k);
      if (length[k] > longest) longest = length[k];
      errors[k] = 0;
      first_known[k] = -1;
    end
    void'($value$plusargs("pattern=%d", pattern));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("activity=%s", activity));
    void'($urandom(seed));
    #1;
    for (int k = 0; k < CHAINS; k++) started_unknown[k] = $isunknown(scan_out[k]);
    $display("scan shift: %0d chains, longest %0d flops, %0d pattern bits", CHAINS, longest, pattern);

    // Drive a new bit on each falling edge and look at scan_out after each
    // rising edge: the bit sent before edge t arrives after edge t + length.
    for (int t = 0; t < longest + pattern; t++) begin
      // Dump the netlist's nets from the edge that fills the longest chain to
      // the end, so that the file holds only steady shifting of random data.
      if (t == longest && activity != "") begin
        $display("scan shift: activity of %0d shift cycles into %s from %0d ns", pattern, activity, $time);
        $dumpfile(activity);
        $dumpvars(2, dut);
      end
      scan_in = CHAINS'($urandom);
      sent.push_back(scan_in);
      #(HALF_PERIOD) clock = 1'b1;
      #(HALF_PERIOD) clock = 1'b0;
      for (int k = 0; k < CHAINS; k++) begin
        if (first_known[k] < 0 && !$isunknown(scan_out[k])) first_known[k] = t + 1;
        if (t + 1 >= length[k] && t + 1 - length[k] < pattern) begin
          if (scan_out[k] !== sent[t + 1 - length[k]][k]) begin
            if (errors[k] == 0)
              $display("chain %0d: after edge %0d scan_out is %b, expected %b", k, t + 1, scan_out[k], sent[t + 1 - length[k]][k]);
            errors[k]++;
          end
        end
      end
    end

    // A four-state start shows X until the first bit arrives.
    for (int k = 0; k < CHAINS; k++) begin
      if (started_unknown[k] && first_known[k] != length[k]) begin
        $display("chain %0d: first known output after edge %0d, expected %0d", k, first_known[k], length[k]);
        errors[k]++;
      end
      if (started_unknown[k])
        $display("chain %0d: %0d flops, first known output after edge %0d, %0d mismatches", k, length[k], first_known[k], errors[k]);
      else
        $display("chain %0d: %0d flops, %0d mismatches", k, length[k], errors[k]);
    end

    if (errors.sum() != 0) $error("SCAN SHIFT FAIL");
    else $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
