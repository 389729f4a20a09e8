// Memory BIST collar

module dpb_bist_collar #(
  parameter int ADDR_W = 8,
  parameter int DATA_W = 48,
  parameter int READ_LATENCY = 1
) (
  input  logic              clk,
  input  logic              rst_n,

  // bus from the controller
  input  logic              bist_en,
  input  logic              bist_op_valid,
  input  logic              bist_op_write,
  input  logic              bist_op_read,
  input  logic [8:0]        bist_addr,
  input  logic              bist_value,
  input  logic              bist_clear,

  // SRAM BIST port
  output logic              sram_bist_en,
  output logic              sram_bist_men,
  output logic              sram_bist_wen,
  output logic              sram_bist_ren,
  output logic [ADDR_W-1:0] sram_bist_addr,
  output logic [DATA_W-1:0] sram_bist_din,

  // the unit's read register
  input  logic [DATA_W-1:0] read_data,
  output logic              fail
);

  logic                    in_range;
  logic                    value;
  logic [READ_LATENCY:0]   check;
  logic [READ_LATENCY:0]   expected;
  logic                    mismatch;

  // skip addresses beyond this SRAM
  if (ADDR_W < 9) begin : g_short
    assign in_range = bist_addr[8:ADDR_W] == '0;
  end else begin : g_full
    assign in_range = 1'b1;
  end

  // register the bus beside the SRAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_bist_en <= 1'b0;
      sram_bist_men <= 1'b0;
      sram_bist_wen <= 1'b0;
      sram_bist_ren <= 1'b0;
    end else begin
      sram_bist_en <= bist_en;
      sram_bist_men <= bist_op_valid && in_range;
      sram_bist_wen <= bist_op_valid && bist_op_write;
      sram_bist_ren <= bist_op_valid && bist_op_read;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_bist_addr <= '0;
      value <= 1'b0;
    end else if (bist_op_valid) begin
      sram_bist_addr <= bist_addr[ADDR_W-1:0];
      value <= bist_value;
    end
  end

  assign sram_bist_din = {DATA_W{value}};

  // Follow each read to the edge at which the unit's read register holds
  // its data: one edge for the SRAM, then READ_LATENCY edges.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check <= '0;
      expected <= '0;
    end else begin
      check <= {check[READ_LATENCY-1:0], sram_bist_men && sram_bist_ren};
      expected <= {expected[READ_LATENCY-1:0], value};
    end
  end

  assign mismatch = read_data != {DATA_W{expected[READ_LATENCY]}};

  // keep the first failure
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (bist_clear) begin
      fail <= 1'b0;
    end else if (check[READ_LATENCY] && mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
