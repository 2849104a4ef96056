diff --git a/model/README.rst b/model/README.rst
index c238287..274b707 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -4,7 +4,8 @@ Demodulator model
 ``demod_model.py`` is a fixed-point model of one demodulator channel, with
 the scalings of the RTL: carrier NCO and mixer, four-stage CIC, matched
 filter, timing NCO with its clamp, Costas loop with the two-stage
-acquisition aid, lock detectors, squelch and the M2M4 SNR estimator. It also
+acquisition aid, lock detectors, squelch and the M2M4 SNR estimator, which
+takes its windows only from symbols in carrier and symbol lock. It also
 holds the test signal generator: BPSK at complex baseband, direct or on a
 subcarrier, with carrier offset and drift, symbol timing offset and clock
 error, and AWGN at a given Es/N0, quantized to 12 bits at 35 MS/s.
@@ -15,7 +16,10 @@ word held, so a loop update takes effect up to one CIC sample earlier than
 in the RTL. It matches the RTL in every numeric format, shift, saturation
 and threshold, so the RTL and the model lock at nearly the same symbol but
 their soft symbols are not compared bit for bit. The testbench compares
-decoded frames, not loop internals.
+decoded frames, not loop internals. The model takes an SNR estimate at once
+at the end of its window, so a loss of lock at the update of the window's
+last output abandons it, as in the RTL, whose square root and divide are
+then still running.
 
 The sine and cosine are rounded from the full 32-bit phase rather than taken
 from the RTL's table, and the matched filter has no strobe overrun.
diff --git a/model/demod_model.py b/model/demod_model.py
index 8cff772..8ba2ae8 100644
--- a/model/demod_model.py
+++ b/model/demod_model.py
@@ -411,6 +411,7 @@ class Demodulator:
         self.previous_inphase = (mf_i, mf_q)
 
         # lock detectors
+        counted = self.carrier_lock and self.symbol_lock
         inphase_energy = (mf_i * mf_i + mf_q * mf_q) >> 16
         difference = (mf_i * mf_i - mf_q * mf_q) >> 16
         self.carrier_average += difference - (self.carrier_average >> LOCK_AVERAGE_SHIFT)
@@ -429,6 +430,18 @@ class Demodulator:
             self.squelch = energy < self.r.squelch_threshold
 
         # snr
+        # An output counts when both locks were set before its own update. A
+        # loss of lock at that update clears the estimator, which also
+        # abandons the estimate of a window that the output completes.
+        if not (self.carrier_lock and self.symbol_lock):
+            self.snr_count = 0
+            self.snr_m2 = 0
+            self.snr_m4 = 0
+            self.snr_settled = False
+            self.snr = 0
+            return False
+        if not counted:
+            return False
         power = (mf_i * mf_i + mf_q * mf_q) >> 12
         self.snr_m2 += power
         self.snr_m4 += power * power
@@ -439,7 +452,7 @@ class Demodulator:
             self.snr_m2 = 0
             self.snr_m4 = 0
 
-            # The first window after a restart holds the pull-in and is dropped
+            # The first full window in lock holds the loops' settling and is dropped
             if not self.snr_settled:
                 self.snr_settled = True
                 return False
