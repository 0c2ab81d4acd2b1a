diff -ru a/rtl/pnc.sv b/rtl/pnc.sv
--- a/rtl/pnc.sv
+++ b/rtl/pnc.sv
@@ -455,6 +455,7 @@
 
   pnc_sram_256x128 u_sa0 (
     .clk   (core_clk),
+    .test_en (scan_en),
     .ce    ((packer_sym_ce[0] && sa_fill) || (lane_sym_ce[0] && sym_lane_select[0])),
     .we    (packer_sym_ce[0] && sa_fill),
     .addr  (sym_lane_select[0] ? lane_sym_addr : packer_sym_addr),
@@ -464,6 +465,7 @@
 
   pnc_sram_256x128 u_sa1 (
     .clk   (core_clk),
+    .test_en (scan_en),
     .ce    ((packer_sym_ce[1] && sa_fill) || (lane_sym_ce[1] && sym_lane_select[0])),
     .we    (packer_sym_ce[1] && sa_fill),
     .addr  (sym_lane_select[0] ? lane_sym_addr : packer_sym_addr),
@@ -480,6 +482,7 @@
 
   pnc_sram_256x128 u_sb0 (
     .clk   (core_clk),
+    .test_en (scan_en),
     .ce    ((packer_sym_ce[0] && sb_fill) || (lane_sym_ce[0] && sym_lane_select[1])),
     .we    (packer_sym_ce[0] && sb_fill),
     .addr  (sym_lane_select[1] ? lane_sym_addr : packer_sym_addr),
@@ -489,6 +492,7 @@
 
   pnc_sram_256x128 u_sb1 (
     .clk   (core_clk),
+    .test_en (scan_en),
     .ce    ((packer_sym_ce[1] && sb_fill) || (lane_sym_ce[1] && sym_lane_select[1])),
     .we    (packer_sym_ce[1] && sb_fill),
     .addr  (sym_lane_select[1] ? lane_sym_addr : packer_sym_addr),
@@ -506,6 +510,7 @@
 
   pnc_sram_256x128 u_c0 (
     .clk   (core_clk),
+    .test_en (scan_en),
     .ce    (packer_coef_ce[0] || (lane_coef_ce[0] && lane_running)),
     .we    (packer_coef_ce[0]),
     .addr  (store_valid ? lane_coef_addr : packer_coef_addr),
@@ -515,6 +520,7 @@
 
   pnc_sram_256x128 u_c1 (
     .clk   (core_clk),
+    .test_en (scan_en),
     .ce    (packer_coef_ce[1] || (lane_coef_ce[1] && lane_running)),
     .we    (packer_coef_ce[1]),
     .addr  (store_valid ? lane_coef_addr : packer_coef_addr),
@@ -528,6 +534,7 @@
 
   pnc_sram_256x256 u_o0 (
     .clk   (core_clk),
+    .test_en (scan_en),
     .ce    ((lane_out_ce && out_lane_select[0]) || (drain_ce && drain_output == 1'b0)),
     .we    (lane_out_we && out_lane_select[0]),
     .addr  (out_lane_select[0] ? lane_out_addr : drain_addr),
@@ -537,6 +544,7 @@
 
   pnc_sram_256x256 u_o1 (
     .clk   (core_clk),
+    .test_en (scan_en),
     .ce    ((lane_out_ce && out_lane_select[1]) || (drain_ce && drain_output == 1'b1)),
     .we    (lane_out_we && out_lane_select[1]),
     .addr  (out_lane_select[1] ? lane_out_addr : drain_addr),
diff -ru a/rtl/pnc_sram_256x128.sv b/rtl/pnc_sram_256x128.sv
--- a/rtl/pnc_sram_256x128.sv
+++ b/rtl/pnc_sram_256x128.sv
@@ -2,6 +2,7 @@
 
 module pnc_sram_256x128 (
   input  logic         clk,
+  input  logic         test_en,
   input  logic         ce,
   input  logic         we,
   input  logic [7:0]   addr,
@@ -9,12 +10,28 @@
   output logic [127:0] rdata
 );
 
+  logic ram_clk;
+
+  // Clock the macro only in cycles with ce high
+  // The kit's model charges its clock pin at every edge, whether ce is high
+  // or not. The gate's enable is ce itself, with no copy formed a cycle
+  // ahead, so a gated edge is exactly an edge that the macro ignores. Read
+  // data then holds where the ungated macro's is unknown; the design takes
+  // read data only in the cycle after a read. The test enable opens the
+  // gate in scan shift, as the ungated clock was.
+  pnc_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (ce),
+    .test_enable (test_en),
+    .gated_clk   (ram_clk)
+  );
+
   fakeram_256x128 u_ram (
     .rd_out  (rdata),
     .addr_in (addr),
     .we_in   (we),
     .wd_in   (wdata),
-    .clk     (clk),
+    .clk     (ram_clk),
     .ce_in   (ce)
   );
 
diff -ru a/rtl/pnc_sram_256x256.sv b/rtl/pnc_sram_256x256.sv
--- a/rtl/pnc_sram_256x256.sv
+++ b/rtl/pnc_sram_256x256.sv
@@ -2,6 +2,7 @@
 
 module pnc_sram_256x256 (
   input  logic         clk,
+  input  logic         test_en,
   input  logic         ce,
   input  logic         we,
   input  logic [7:0]   addr,
@@ -9,12 +10,28 @@
   output logic [255:0] rdata
 );
 
+  logic ram_clk;
+
+  // Clock the macro only in cycles with ce high
+  // The kit's model charges its clock pin at every edge, whether ce is high
+  // or not. The gate's enable is ce itself, with no copy formed a cycle
+  // ahead, so a gated edge is exactly an edge that the macro ignores. Read
+  // data then holds where the ungated macro's is unknown; the design takes
+  // read data only in the cycle after a read. The test enable opens the
+  // gate in scan shift, as the ungated clock was.
+  pnc_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (ce),
+    .test_enable (test_en),
+    .gated_clk   (ram_clk)
+  );
+
   fakeram7_256x256 u_ram (
     .rd_out  (rdata),
     .addr_in (addr),
     .we_in   (we),
     .wd_in   (wdata),
-    .clk     (clk),
+    .clk     (ram_clk),
     .ce_in   (ce)
   );
 
