// Coefficient store

module dpb_coef_store
  import dpb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_mode,

  // read from the sequencer
  input  logic                   coef_read,
  input  logic [2:0]             coef_sram,
  input  logic [COEF_ADDR_W-1:0] coef_addr,

  // write from the loader
  input  logic                   coef_load_valid,
  input  logic [2:0]             coef_load_sram,
  input  logic [COEF_ADDR_W-1:0] coef_load_addr,
  input  logic [COEF_W-1:0]      coef_load_data,

  // BIST bus
  input  logic                   bist_en,
  input  logic                   bist_op_valid,
  input  logic                   bist_op_write,
  input  logic                   bist_op_read,
  input  logic [8:0]             bist_addr,
  input  logic                   bist_value,
  input  logic                   bist_clear,
  output logic [COEF_SRAMS-1:0]  bist_fail,

  // broadcast to the lanes
  output logic [LANES*COEF_W-1:0] lane_coef
);

  localparam int PAIRS = (LANES + 1) / 2;

  // shared write data and read selection
  logic [COEF_W-1:0] write_data;
  logic              select_valid [4];
  logic [2:0]        select_sram [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
    end else if (coef_load_valid) begin
      write_data <= coef_load_data;
    end
  end

  // Follow each functional read from the pin registers (stage 0) to the
  // cycle in which its data sits in the SRAM's read register (stage 3).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        select_valid[k] <= 1'b0;
        select_sram[k] <= '0;
      end
    end else begin
      select_valid[0] <= coef_read;
      select_sram[0] <= coef_sram;
      for (int k = 1; k < 4; k++) begin
        select_valid[k] <= select_valid[k-1];
        select_sram[k] <= select_sram[k-1];
      end
    end
  end

  logic [COEF_W-1:0]     read_data [COEF_SRAMS];
  logic [COEF_SRAMS-1:0] functional_reads;
  logic [COEF_SRAMS-1:0] all_reads;
  logic [COEF_SRAMS-1:0] first_reads;
  logic [COEF_SRAMS-1:0] second_reads;

  for (genvar n = 0; n < COEF_SRAMS; n++) begin : g_sram
    logic                   read_hit;
    logic                   write_hit;
    logic                   men;
    logic                   wen;
    logic                   ren;
    logic [COEF_ADDR_W-1:0] addr;
    logic [COEF_W-1:0]      dout;
    logic                   sram_bist_en;
    logic                   sram_bist_men;
    logic                   sram_bist_wen;
    logic                   sram_bist_ren;
    logic [COEF_ADDR_W-1:0] sram_bist_addr;
    logic [COEF_W-1:0]      sram_bist_din;
    logic                   read_issued;
    logic                   functional_read;
    logic                   read_first;
    logic                   read_second;
    logic [COEF_W-1:0]      read_register;

    assign read_hit = coef_read && (coef_sram == 3'(n));
    assign write_hit = coef_load_valid && (coef_load_sram == 3'(n));

    // pin registers beside the macro
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        men <= 1'b0;
        wen <= 1'b0;
        ren <= 1'b0;
        addr <= '0;
      end else begin
        men <= read_hit || write_hit;
        wen <= write_hit;
        ren <= read_hit;
        if (write_hit) begin
          addr <= coef_load_addr;
        end else if (read_hit) begin
          addr <= coef_addr;
        end
      end
    end

    dpb_sram_512x32 u_sram (
      .clk       (clk),
      .scan_mode (scan_mode),
      .men       (men),
      .wen       (wen),
      .ren       (ren),
      .addr      (addr),
      .din       (write_data),
      .dout      (dout),
      .bist_en   (sram_bist_en),
      .bist_men  (sram_bist_men),
      .bist_wen  (sram_bist_wen),
      .bist_ren  (sram_bist_ren),
      .bist_addr (sram_bist_addr),
      .bist_din  (sram_bist_din)
    );

    dpb_bist_collar #(
      .ADDR_W       (COEF_ADDR_W),
      .DATA_W       (COEF_W),
      .READ_LATENCY (2)
    ) u_collar (
      .clk            (clk),
      .rst_n          (rst_n),
      .bist_en        (bist_en),
      .bist_op_valid  (bist_op_valid),
      .bist_op_write  (bist_op_write),
      .bist_op_read   (bist_op_read),
      .bist_addr      (bist_addr),
      .bist_value     (bist_value),
      .bist_clear     (bist_clear),
      .sram_bist_en   (sram_bist_en),
      .sram_bist_men  (sram_bist_men),
      .sram_bist_wen  (sram_bist_wen),
      .sram_bist_ren  (sram_bist_ren),
      .sram_bist_addr (sram_bist_addr),
      .sram_bist_din  (sram_bist_din),
      .read_data      (read_register),
      .fail           (bist_fail[n])
    );

    // Take the read data two edges after the read edge. The path from the
    // macro's output to read_register is a multicycle path of two, which
    // holds because no read of this SRAM follows within the next edge
    // (checked below).
    assign functional_read = men && ren;
    assign read_issued = functional_read || (sram_bist_men && sram_bist_ren);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_first <= 1'b0;
        read_second <= 1'b0;
      end else begin
        read_first <= read_issued;
        read_second <= read_first;
      end
    end

    always_ff @(posedge clk) begin
      if (read_second) begin
        read_register <= dout;
      end
    end

    assign read_data[n] = read_register;
    assign functional_reads[n] = functional_read;
    assign all_reads[n] = read_issued;
    assign first_reads[n] = read_first;
    assign second_reads[n] = read_second;
  end

  // Check the read spacing that the multicycle path needs: no read of either
  // port comes at the edge after a read of the same SRAM, and no functional
  // read within two edges of one. The history is the read pipeline itself,
  // which the reset clears, so a read that a reset cut short does not count.
  assert property (@(posedge clk) disable iff (!rst_n) (functional_reads & (first_reads | second_reads)) == '0)
    else $error("coefficient SRAM read twice within three edges");

  assert property (@(posedge clk) disable iff (!rst_n) (all_reads & first_reads) == '0)
    else $error("coefficient SRAM read at consecutive edges");

  // select and broadcast root
  logic              root_valid;
  logic [COEF_W-1:0] root;
  logic [COEF_W-1:0] selected;

  always_comb begin
    selected = '0;
    for (int n = 0; n < COEF_SRAMS; n++) begin
      if (select_sram[3] == 3'(n)) begin
        selected = read_data[n];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_valid <= 1'b0;
      root <= '0;
    end else begin
      root_valid <= select_valid[3];
      if (select_valid[3]) begin
        root <= selected;
      end
    end
  end

  // channel registers in the strip gaps, one per lane pair
  // Packed for the reason given at the sequencer's channel registers.
  logic [PAIRS-1:0][COEF_W-1:0] channel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PAIRS; p++) begin
        channel[p] <= '0;
      end
    end else if (root_valid) begin
      for (int p = 0; p < PAIRS; p++) begin
        channel[p] <= root;
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_coef[lane*COEF_W +: COEF_W] = channel[lane/2];
  end

endmodule
