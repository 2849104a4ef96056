diff -ru a/rtl/demod/demod.sv b/rtl/demod/demod.sv
--- a/rtl/demod/demod.sv
+++ b/rtl/demod/demod.sv
@@ -310,6 +310,7 @@
     .clk       (datapath_clk),
     .rst_n     (reset_n),
     .restart   (restart),
+    .locked    (carrier_lock && symbol_lock),
     .mf_valid  (mf_valid),
     .mf_phase  (mf_phase),
     .mf_i      (mf_i),
diff -ru a/rtl/demod/snr_estimator.sv b/rtl/demod/snr_estimator.sv
--- a/rtl/demod/snr_estimator.sv
+++ b/rtl/demod/snr_estimator.sv
@@ -3,6 +3,7 @@
   input  logic               clk,
   input  logic               rst_n,
   input  logic               restart,
+  input  logic               locked,
   input  logic               mf_valid,
   input  logic               mf_phase,
   input  logic signed [15:0] mf_i,
@@ -11,6 +12,12 @@
   output logic               snr_valid
 );
 
+  // Out of lock the estimator is held as at a restart, so that a window
+  // holds only symbols in lock and a partial one is discarded.
+  logic clear;
+
+  assign clear = restart || !locked;
+
   typedef enum logic [1:0] {
     IDLE,
     ROOT,
@@ -72,7 +79,7 @@
       fourth_moment <= '0;
       radicand      <= '0;
       settled       <= 1'b0;
-    end else if (restart) begin
+    end else if (clear) begin
       step          <= '0;
       magnitude_i   <= '0;
       magnitude_q   <= '0;
@@ -165,14 +172,14 @@
   assign division_shifted  = {division_remainder, numerator[27]};
   assign quotient_bit      = division_shifted >= 22'(noise);
 
-  // The first window after a restart holds the loops' pull-in and the
-  // filter's empty history, which read as amplitude noise and pull the
-  // estimate far down. It is dropped, so the first estimate follows the
-  // 512th in-phase output.
+  // The first window after a restart or a loss of lock holds the end of the
+  // loops' pull-in, which reads as amplitude noise and pulls the estimate
+  // down. It is dropped, so the first estimate follows the 512th in-phase
+  // output in lock.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       radicand_ready <= 1'b0;
-    end else if (restart) begin
+    end else if (clear) begin
       radicand_ready <= 1'b0;
     end else begin
       radicand_ready <= (step == 4'd13) && settled;
@@ -192,7 +199,7 @@
       quotient           <= '0;
       snr                <= '0;
       snr_valid          <= 1'b0;
-    end else if (restart) begin
+    end else if (clear) begin
       state              <= IDLE;
       iteration          <= '0;
       root_input         <= '0;
@@ -203,7 +210,7 @@
       division_remainder <= '0;
       quotient           <= '0;
       snr                <= '0;
-      snr_valid          <= 1'b0;
+      snr_valid          <= snr != 16'd0;    // renews the selector's copy to 0
     end else begin
       snr_valid <= 1'b0;
       case (state)
