--- a/tb/tcdemod_tb.sv
+++ b/tb/tcdemod_tb.sv
@@ -2324,6 +2324,11 @@
     int          selected;
     int          relocking;
     string       case_name;
+    logic [31:0] data;
+    logic [15:0] estimate;
+    logic [15:0] other;
+    longint      relock_count;
+    longint      count;
 
     case_name = "relock";
     void'($value$plusargs("relock_case=%s", case_name));
@@ -2365,6 +2370,35 @@
     note($sformatf("channel %0d re-locked inverted at codeblock %0d", relocking,
                    (symbol_index[relocking] - codeblock_start) / 64));
 
+    // A re-locked channel reads SNR 0 until its first estimate, 512 symbols
+    // on, and no selector would take it before then. The long case fades
+    // the selected channel only after that estimate, and checks that the
+    // re-locked channel then outranks every other one, so that only its
+    // cleared alignment keeps it out of this CLTU.
+    if (case_name == "relock_long") begin
+      read_channel(relocking, SYMBOL_COUNT, data);
+      relock_count = data;
+      do begin
+        wait_clk(16 * symbol_cycles(256.0e3));
+        read_snr_at(relocking, count, estimate);
+      end while (estimate == 16'h0 && count < relock_count + 4 * SNR_WINDOW);
+      if (estimate == 16'h0)
+        fail($sformatf("channel %0d gave no SNR estimate in %0d symbols after its re-lock", relocking, 4 * SNR_WINDOW));
+      if (count - relock_count < 2 * SNR_WINDOW)
+        fail($sformatf("channel %0d SNR %h only %0d symbols after its re-lock", relocking, estimate,
+                       count - relock_count));
+      note($sformatf("channel %0d SNR %0.2f dB at codeblock %0d, %0d symbols after its re-lock", relocking,
+                     decibels(estimate), (symbol_index[relocking] - codeblock_start) / 64, count - relock_count));
+      for (int ch = 0; ch < CHANNELS; ch++)
+        if (ch != relocking && ch != sts_channel) begin
+          read_channel(ch, SNR, data);
+          other = data[15:0];
+          if (other >= estimate)
+            fail($sformatf("channel %0d SNR %0.2f dB is not below channel %0d's %0.2f dB", ch, decibels(other),
+                           relocking, decibels(estimate)));
+        end
+    end
+
     // The selected channel drops to 0.3 of its level with its noise, so that
     // its symbols stay right until the selector leaves it at a codeblock
     // boundary, and fades out once deselected. With the noise kept it falls
