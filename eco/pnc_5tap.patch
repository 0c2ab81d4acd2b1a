Release 1.6, the five-tap derivative: applied after eco/pnc_eco1.patch and
eco/pnc_lp.patch to a copy of rtl/ (eco/five_tap.mk).

N_TAPS_DEFAULT = 5 gives the tap offsets -2 to +2. The lane, the tap update
and the register file size their windows, products, gradients and TAPS from
it. Every other change that the five-tap build needs follows below, each with
the failing path that is its reason.

diff --git a/rtl/pnc_pkg.sv b/rtl/pnc_pkg.sv
--- a/rtl/pnc_pkg.sv
+++ b/rtl/pnc_pkg.sv
@@ -2,7 +2,7 @@
 package pnc_pkg;
 
   // ICI taps
-  parameter int N_TAPS_DEFAULT = 3;
+  parameter int N_TAPS_DEFAULT = 5;
 
   // Symbol geometry
   localparam logic [10:0] LAST_SUBCARRIER = 11'd1583;
diff --git a/rtl/pnc_lane.sv b/rtl/pnc_lane.sv
--- a/rtl/pnc_lane.sv
+++ b/rtl/pnc_lane.sv
@@ -631,10 +631,14 @@ module pnc_lane
   end
 
   // Stage 9: w_k, round and clamp
+  // One copy of w_k for each tap. At five taps one register's Booth-encoded
+  // nets reached the ten gradient multipliers of a component, 160 pins, and
+  // its paths missed setup by 35 ps at SS after the tree (runs/5tap-01.rst).
+  // Each copy drives its own tap's two multipliers, as at three taps.
   logic signed [32:0] factor_round_i;
   logic signed [32:0] factor_round_q;
-  logic signed [15:0] w10_i;
-  logic signed [15:0] w10_q;
+  logic signed [15:0] w10_i [N_TAPS];
+  logic signed [15:0] w10_q [N_TAPS];
   logic               valid10;
   logic               last10;
 
@@ -644,8 +648,10 @@ module pnc_lane
   end
 
   always_ff @(posedge clk) begin
-    w10_i <= sat16(48'(factor_round_i));
-    w10_q <= sat16(48'(factor_round_q));
+    for (int i = 0; i < N_TAPS; i++) begin
+      w10_i[i] <= sat16(48'(factor_round_i));
+      w10_q[i] <= sat16(48'(factor_round_q));
+    end
   end
 
   always_ff @(posedge clk) begin
@@ -677,10 +683,10 @@ module pnc_lane
 
   always_ff @(posedge clk) begin
     for (int i = 0; i < N_TAPS; i++) begin
-      gradient_ii[i] <= mul16(w10_i, regressor_i[i]);
-      gradient_qq[i] <= mul16(w10_q, regressor_q[i]);
-      gradient_qi[i] <= mul16(w10_q, regressor_i[i]);
-      gradient_iq[i] <= mul16(w10_i, regressor_q[i]);
+      gradient_ii[i] <= mul16(w10_i[i], regressor_i[i]);
+      gradient_qq[i] <= mul16(w10_q[i], regressor_q[i]);
+      gradient_qi[i] <= mul16(w10_q[i], regressor_i[i]);
+      gradient_iq[i] <= mul16(w10_i[i], regressor_q[i]);
     end
   end
 
