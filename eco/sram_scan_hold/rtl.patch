diff --git a/rtl/dpb.sv b/rtl/dpb.sv
index c9d7e3e..3b1737e 100644
--- a/rtl/dpb.sv
+++ b/rtl/dpb.sv
@@ -331,6 +331,7 @@ module dpb
   dpb_coef_store u_coef_store (
     .clk             (clk_coef),
     .rst_n           (core_rst_n),
+    .scan_mode       (scan_mode),
     .coef_read       (coef_read),
     .coef_sram       (coef_sram),
     .coef_addr       (coef_addr),
@@ -397,6 +398,7 @@ module dpb
     ) u_lane (
       .clk           (clk_lanes),
       .rst_n         (core_rst_n),
+      .scan_mode     (scan_mode),
       .scan_en       (scan_en),
       .cmd_read      (lane_cmd_read[lane]),
       .cmd_addr      (lane_cmd_addr[lane*BUF_ADDR_W +: BUF_ADDR_W]),
diff --git a/rtl/dpb_coef_store.sv b/rtl/dpb_coef_store.sv
index cdd5337..3e2e443 100644
--- a/rtl/dpb_coef_store.sv
+++ b/rtl/dpb_coef_store.sv
@@ -5,6 +5,7 @@ module dpb_coef_store
 (
   input  logic                   clk,
   input  logic                   rst_n,
+  input  logic                   scan_mode,
 
   // read from the sequencer
   input  logic                   coef_read,
@@ -114,6 +115,7 @@ module dpb_coef_store
 
     dpb_sram_512x32 u_sram (
       .clk       (clk),
+      .scan_mode (scan_mode),
       .men       (men),
       .wen       (wen),
       .ren       (ren),
diff --git a/rtl/dpb_lane.sv b/rtl/dpb_lane.sv
index 54c9db8..e004b88 100644
--- a/rtl/dpb_lane.sv
+++ b/rtl/dpb_lane.sv
@@ -7,6 +7,7 @@ module dpb_lane
 ) (
   input  logic                  clk,
   input  logic                  rst_n,
+  input  logic                  scan_mode,
   input  logic                  scan_en,
 
   // operand command and its coefficient
@@ -292,6 +293,7 @@ module dpb_lane
   // buffers A and B
   dpb_sram_256x48 u_buf_a (
     .clk       (clk),
+    .scan_mode (scan_mode),
     .men       (sram_men_a),
     .wen       (write_a),
     .ren       (read_a),
@@ -308,6 +310,7 @@ module dpb_lane
 
   dpb_sram_256x48 u_buf_b (
     .clk       (clk),
+    .scan_mode (scan_mode),
     .men       (sram_men_b),
     .wen       (write_b),
     .ren       (read_b),
diff --git a/rtl/dpb_sram_256x48.sv b/rtl/dpb_sram_256x48.sv
index 76cf74f..833444f 100644
--- a/rtl/dpb_sram_256x48.sv
+++ b/rtl/dpb_sram_256x48.sv
@@ -2,6 +2,7 @@
 
 module dpb_sram_256x48 (
   input  logic        clk,
+  input  logic        scan_mode,
   input  logic        men,
   input  logic        wen,
   input  logic        ren,
@@ -16,9 +17,16 @@ module dpb_sram_256x48 (
   input  logic [47:0] bist_din
 );
 
+  // hold both ports disabled in test mode, so scan keeps the contents
+  logic port_men;
+  logic port_bist_men;
+
+  assign port_men = men && !scan_mode;
+  assign port_bist_men = bist_men && !scan_mode;
+
   RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
     .A_CLK       (clk),
-    .A_MEN       (men),
+    .A_MEN       (port_men),
     .A_WEN       (wen),
     .A_REN       (ren),
     .A_ADDR      (addr),
@@ -28,7 +36,7 @@ module dpb_sram_256x48 (
     .A_BM        ({48{1'b1}}),
     .A_BIST_CLK  (clk),
     .A_BIST_EN   (bist_en),
-    .A_BIST_MEN  (bist_men),
+    .A_BIST_MEN  (port_bist_men),
     .A_BIST_WEN  (bist_wen),
     .A_BIST_REN  (bist_ren),
     .A_BIST_ADDR (bist_addr),
@@ -45,7 +53,7 @@ module dpb_sram_256x48 (
   // an edge. A change in the same time step as a rising clk edge counts as
   // made by that edge.
   logic enabled;
-  assign enabled = men || bist_men;
+  assign enabled = port_men || port_bist_men;
 
 `ifndef SYNTHESIS
   realtime last_edge = 0.0;
diff --git a/rtl/dpb_sram_512x32.sv b/rtl/dpb_sram_512x32.sv
index 81a50f1..23129b2 100644
--- a/rtl/dpb_sram_512x32.sv
+++ b/rtl/dpb_sram_512x32.sv
@@ -2,6 +2,7 @@
 
 module dpb_sram_512x32 (
   input  logic        clk,
+  input  logic        scan_mode,
   input  logic        men,
   input  logic        wen,
   input  logic        ren,
@@ -16,9 +17,16 @@ module dpb_sram_512x32 (
   input  logic [31:0] bist_din
 );
 
+  // hold both ports disabled in test mode, so scan keeps the contents
+  logic port_men;
+  logic port_bist_men;
+
+  assign port_men = men && !scan_mode;
+  assign port_bist_men = bist_men && !scan_mode;
+
   RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
     .A_CLK       (clk),
-    .A_MEN       (men),
+    .A_MEN       (port_men),
     .A_WEN       (wen),
     .A_REN       (ren),
     .A_ADDR      (addr),
@@ -28,7 +36,7 @@ module dpb_sram_512x32 (
     .A_BM        ({32{1'b1}}),
     .A_BIST_CLK  (clk),
     .A_BIST_EN   (bist_en),
-    .A_BIST_MEN  (bist_men),
+    .A_BIST_MEN  (port_bist_men),
     .A_BIST_WEN  (bist_wen),
     .A_BIST_REN  (bist_ren),
     .A_BIST_ADDR (bist_addr),
@@ -45,7 +53,7 @@ module dpb_sram_512x32 (
   // an edge. A change in the same time step as a rising clk edge counts as
   // made by that edge.
   logic enabled;
-  assign enabled = men || bist_men;
+  assign enabled = port_men || port_bist_men;
 
 `ifndef SYNTHESIS
   realtime last_edge = 0.0;
