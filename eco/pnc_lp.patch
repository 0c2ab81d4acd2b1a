diff -ru a/rtl/pnc.sv c/rtl/pnc.sv
--- a/rtl/pnc.sv
+++ c/rtl/pnc.sv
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
diff -ru a/rtl/pnc_lane.sv c/rtl/pnc_lane.sv
--- a/rtl/pnc_lane.sv
+++ c/rtl/pnc_lane.sv
@@ -184,8 +184,12 @@
       end
     end else begin
       sample_line[0] <= unpack_valid ? sym_hold[32*unpack_lane +: 32] : 32'd0;
-      for (int i = 1; i < LINE_LENGTH; i++) begin
-        sample_line[i] <= sample_line[i-1];
+      // Hold the rest of the line in pass 1 to save power. That pass takes
+      // only the newest sample, and pass_start clears the line before pass 2.
+      if (!first_pass) begin
+        for (int i = 1; i < LINE_LENGTH; i++) begin
+          sample_line[i] <= sample_line[i-1];
+        end
       end
     end
   end
@@ -235,12 +239,53 @@
     end
   end
 
+  // Isolate the side taps' filter multipliers to save power
+  // A side tap's products are zero while the tap is zero (pass 2, after the
+  // seed), so a zero sample gives the same products. No product is taken in
+  // pass 1, when only sample_line[0] moves. Each flag is a register, so the
+  // sample's path gains one AND gate. A flag lags the taps by a cycle, which
+  // is safe because the taps load only between passes. The assertion checks
+  // that no product taken had a nonzero tap isolated.
+  localparam int SIDE_TAPS = N_TAPS - 1;
+
+  logic [N_TAPS-1:0]    tap_zero;
+  logic [SIDE_TAPS-1:0] side_zero;
+  logic [SIDE_TAPS-1:0] side_off;
+  logic [N_TAPS-1:0]    tap_off;
+  logic [31:0]          filter_sample [N_TAPS];
+
+  always_comb begin
+    for (int i = 0; i < N_TAPS; i++) begin
+      tap_zero[i] = taps[32*i +: 32] == 32'd0;
+    end
+  end
+
+  assign side_zero = {tap_zero[N_TAPS-1:LEAD+1], tap_zero[LEAD-1:0]};
+
+  always_ff @(posedge clk) begin
+    side_off <= side_zero | SIDE_TAPS'(first_pass);
+  end
+
+  assign tap_off = {side_off[SIDE_TAPS-1:LEAD], 1'b0, side_off[LEAD-1:0]};
+
+  always_comb begin
+    for (int i = 0; i < N_TAPS; i++) begin
+      filter_sample[i] = tap_off[i] ? 32'd0 : sample_line[i];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst_n && sample_valid[LEAD] && !first_pass) begin
+      assert ((tap_off & ~tap_zero) == '0);
+    end
+  end
+
   always_ff @(posedge clk) begin
     for (int i = 0; i < N_TAPS; i++) begin
-      filter_ii[i] <= mul16(tap_i[i], part_i(sample_line[i]));
-      filter_qq[i] <= mul16(tap_q[i], part_q(sample_line[i]));
-      filter_iq[i] <= mul16(tap_i[i], part_q(sample_line[i]));
-      filter_qi[i] <= mul16(tap_q[i], part_i(sample_line[i]));
+      filter_ii[i] <= mul16(tap_i[i], part_i(filter_sample[i]));
+      filter_qq[i] <= mul16(tap_q[i], part_q(filter_sample[i]));
+      filter_iq[i] <= mul16(tap_i[i], part_q(filter_sample[i]));
+      filter_qi[i] <= mul16(tap_q[i], part_i(filter_sample[i]));
     end
   end
 
@@ -523,9 +568,13 @@
     end
   end
 
+  // Load the PTRS terms only with ptrs_valid, to save power in the
+  // estimator's multipliers, which take them in no other cycle
   always_ff @(posedge clk) begin
-    ptrs_z <= {z7_q, z7_i};
-    ptrs_q <= {decided_q, decided_i};
+    if (valid7 && flag7 && first_pass) begin
+      ptrs_z <= {z7_q, z7_i};
+      ptrs_q <= {decided_q, decided_i};
+    end
   end
 
   // Stage 7: error to stage 8
@@ -535,10 +584,15 @@
   logic               valid8;
   logic               last8;
 
-  always_ff @(posedge clk) begin
-    error8_i <= sat16(48'(error_i));
-    error8_q <= sat16(48'(error_q));
-    coef8 <= coef7;
+  // Load the gradient's operands only with valid8, to save power
+  // Pass 1's gradient is never taken. With these and the line held, every
+  // gradient multiplier's inputs stay still in that pass.
+  always_ff @(posedge clk) begin
+    if (valid7 && !first_pass) begin
+      error8_i <= sat16(48'(error_i));
+      error8_q <= sat16(48'(error_q));
+      coef8 <= coef7;
+    end
   end
 
   always_ff @(posedge clk) begin
diff -ru a/rtl/pnc_sram_256x128.sv c/rtl/pnc_sram_256x128.sv
--- a/rtl/pnc_sram_256x128.sv
+++ c/rtl/pnc_sram_256x128.sv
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
 
diff -ru a/rtl/pnc_sram_256x256.sv c/rtl/pnc_sram_256x256.sv
--- a/rtl/pnc_sram_256x256.sv
+++ c/rtl/pnc_sram_256x256.sv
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
 
