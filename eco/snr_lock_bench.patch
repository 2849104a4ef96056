diff --git a/checks.mk b/checks.mk
index 7855496..18a8559 100644
--- a/design.json
+++ b/design.json
@@ -68,7 +68,7 @@
       "+test=relock_polarity",
       "+test=register_port",
       "+test=relock_all",
-      "+test=reset_crossing",
+      "+test=reset_crossing,snr_lock",
       "+test=tap_reload,tap_clamp",
       "+test=mirror"
     ]
diff --git a/designs/demod.json b/designs/demod.json
index e59523a..5b1e5d1 100644
--- a/designs/demod.json
+++ b/designs/demod.json
@@ -57,7 +57,7 @@
       "+test=relock_polarity",
       "+test=register_port",
       "+test=relock_all",
-      "+test=reset_crossing",
+      "+test=reset_crossing,snr_lock",
       "+test=tap_reload,tap_clamp",
       "+test=mirror"
     ]
diff --git a/tb/tcdemod_tb.sv b/tb/tcdemod_tb.sv
index 7218cae..8c892f5 100644
--- a/tb/tcdemod_tb.sv
+++ b/tb/tcdemod_tb.sv
@@ -1220,6 +1220,252 @@ module tcdemod_tb;
     fail($sformatf("no SNR estimate on channels %b after 1280 symbols", mask & ~ready));
   endtask
 
+  // SNR AGAINST LOCK
+  // The estimator takes its windows from the in-phase output after carrier
+  // and symbol lock rise and drops the first, so the first estimate follows
+  // output L + 512, where L is SYMBOL_COUNT as lock rises, and one more
+  // follows every 256 outputs. Out of lock SNR reads 0. L is read a few
+  // cycles after the lock ports rise, long before the next in-phase output.
+  localparam int SNR_WINDOW = 256;
+  localparam real SNR_TOLERANCE = 2.0;   // dB, against a spread of about 0.5 dB on the bench's channel
+
+  logic [3:0]  snr_in_lock = '0;
+  logic [3:0]  snr_exact = '0;              // lock point read before the next output
+  longint      snr_lock_symbol [CHANNELS];
+  int          snr_seen [CHANNELS];
+  logic [15:0] snr_last [CHANNELS];
+  bit          snr_late [CHANNELS];
+  bit          snr_reported [CHANNELS];    // one error for each stretch in or out of lock
+  real         snr_tolerance [CHANNELS];   // dB against the true Es/N0, 0 for none
+  real         snr_first_db [CHANNELS][3];
+
+  function automatic bit in_lock(input int ch);
+    return sts_carrier_lock[ch] && sts_symbol_lock[ch];
+  endfunction
+
+  // In-phase outputs are at least 512 cycles apart, so a lock point read
+  // within 400 cycles of the rise is exact
+  localparam int LOCK_POINT_CYCLES = 400;
+  longint lock_rise_cycle [CHANNELS];
+  logic [3:0] lock_seen = '0;
+
+  always @(negedge clk)
+    for (int ch = 0; ch < CHANNELS; ch++) begin
+      if (in_lock(ch) && !lock_seen[ch])
+        lock_rise_cycle[ch] = clk_cycle;
+      lock_seen[ch] = in_lock(ch);
+    end
+
+  // Es/N0 at the signal's own frequency. The low-pass of set_noise keeps the
+  // noise density at zero frequency and passes less of it at the carrier
+  // offset, 1.5 dB less at 60 kHz and 8 ksymbol/s.
+  function automatic real true_esn0_db(input int ch);
+    real samples_per_symbol;
+    real omega;
+    real gain;
+    if (noise_sigma[ch] <= 0.0)
+      return 99.0;
+    samples_per_symbol = 1.0 / (symbol_rate[ch] * sample_seconds());
+    omega = TWO_PI * carrier_hz[ch] * sample_seconds();
+    gain = (1.0 - noise_pole[ch]) * (1.0 - noise_pole[ch])
+           / (1.0 - 2.0 * noise_pole[ch] * $cos(omega) + noise_pole[ch] * noise_pole[ch]);
+    return 10.0 * $log10(amplitude[ch] * amplitude[ch] * samples_per_symbol
+                         / (2.0 * noise_sigma[ch] * noise_sigma[ch] * gain));
+  endfunction
+
+  task automatic snr_start(input logic [3:0] mask, input real tolerance);
+    for (int ch = 0; ch < CHANNELS; ch++)
+      if (mask[ch]) begin
+        snr_in_lock[ch] = 1'b0;
+        snr_exact[ch] = 1'b0;
+        snr_lock_symbol[ch] = -1;
+        snr_seen[ch] = 0;
+        snr_last[ch] = '0;
+        snr_late[ch] = 1'b0;
+        snr_reported[ch] = 1'b0;
+        snr_tolerance[ch] = tolerance;
+      end
+  endtask
+
+  // Lock rose: the window count starts from here
+  task automatic snr_locked(input int ch, input longint symbol);
+    snr_in_lock[ch] = 1'b1;
+    snr_exact[ch] = 1'b1;
+    snr_lock_symbol[ch] = symbol;
+    snr_seen[ch] = 0;
+    snr_last[ch] = '0;
+    snr_late[ch] = 1'b0;
+    snr_reported[ch] = 1'b0;
+    note($sformatf("channel %0d in lock from symbol %0d, first SNR estimate due after symbol %0d", ch, symbol,
+                   symbol + 2 * SNR_WINDOW));
+  endtask
+
+  task automatic snr_follow_lock(input int ch);
+    logic [31:0] data;
+    if (in_lock(ch) && !snr_in_lock[ch]) begin
+      wait_clk(16);
+      read_channel(ch, SYMBOL_COUNT, data);
+      snr_locked(ch, data);
+      if (clk_cycle - lock_rise_cycle[ch] > LOCK_POINT_CYCLES) begin
+        snr_exact[ch] = 1'b0;
+        note($sformatf("channel %0d lock point read %0d cycles after the rise, not used", ch,
+                       clk_cycle - lock_rise_cycle[ch]));
+      end
+      if (tracking_after_lock[ch]) begin
+        write_channel(ch, CARRIER_LOOP, 32'h110C);
+        write_channel(ch, TIMING_LOOP, 32'h0C06);
+        tracking_after_lock[ch] = 1'b0;
+      end
+    end else if (!in_lock(ch) && snr_in_lock[ch]) begin
+      snr_in_lock[ch] = 1'b0;
+      snr_reported[ch] = 1'b0;
+      snr_last[ch] = '0;
+      note($sformatf("channel %0d out of lock after %0d estimates", ch, snr_seen[ch]));
+    end
+  endtask
+
+  // SYMBOL_COUNT and SNR read together
+  task automatic read_snr_at(input int ch, output longint count, output logic [15:0] value);
+    logic [31:0] count_before;
+    logic [31:0] count_after;
+    logic [31:0] data;
+    do begin
+      read_channel(ch, SYMBOL_COUNT, count_before);
+      read_channel(ch, SNR, data);
+      read_channel(ch, SYMBOL_COUNT, count_after);
+    end while (count_before != count_after);
+    count = count_before;
+    value = data[15:0];
+  endtask
+
+  // One look at a channel's SNR against its lock. An estimate is due once
+  // the output that ends its window is counted, and may still be in the
+  // divide while the count stands there.
+  task automatic snr_look(input int ch);
+    longint      count;
+    longint      due;
+    logic [15:0] value;
+    int          number;
+    real         error_db;
+
+    snr_follow_lock(ch);
+    read_snr_at(ch, count, value);
+    if (in_lock(ch) != snr_in_lock[ch])
+      return;
+    if (!snr_in_lock[ch]) begin
+      if (value != 16'h0 && !snr_reported[ch])
+        fail($sformatf("channel %0d SNR %h at symbol %0d, out of lock", ch, value, count));
+      if (value != snr_last[ch])
+        note($sformatf("channel %0d SNR %h (%0.2f dB) at symbol %0d, out of lock", ch, value, decibels(value), count));
+      snr_reported[ch] = snr_reported[ch] || value != 16'h0;
+      snr_last[ch] = value;
+      return;
+    end
+    if (!snr_exact[ch]) begin
+      fail($sformatf("channel %0d lock point not read in time", ch));
+      snr_exact[ch] = 1'b1;
+    end
+    due = snr_lock_symbol[ch] + 2 * SNR_WINDOW;
+    if (count < due) begin
+      if (value != 16'h0 && !snr_reported[ch])
+        fail($sformatf("channel %0d SNR %h at symbol %0d, %0d symbols in lock, before its first estimate", ch, value,
+                       count, count - snr_lock_symbol[ch]));
+      if (value != snr_last[ch])
+        note($sformatf("channel %0d SNR %h (%0.2f dB) at symbol %0d, %0d symbols in lock", ch, value, decibels(value),
+                       count, count - snr_lock_symbol[ch]));
+      snr_reported[ch] = snr_reported[ch] || value != 16'h0;
+      snr_last[ch] = value;
+      return;
+    end
+    if (value == 16'h0) begin
+      if (count > due && !snr_late[ch]) begin
+        fail($sformatf("channel %0d SNR 0 at symbol %0d, %0d symbols in lock", ch, count, count - snr_lock_symbol[ch]));
+        snr_late[ch] = 1'b1;
+      end
+      return;
+    end
+    number = int'((count - due) / SNR_WINDOW) + 1;
+    if ((count - due) % SNR_WINDOW == 0 && value == snr_last[ch])
+      number--;
+    if (number <= snr_seen[ch])
+      return;
+    snr_seen[ch] = number;
+    snr_last[ch] = value;
+    error_db = decibels(value) - true_esn0_db(ch);
+    if (number <= 3) begin
+      snr_first_db[ch][number - 1] = decibels(value);
+      note($sformatf("channel %0d SNR estimate %0d at symbol %0d, %0d in lock: %0.2f dB against %0.2f dB, error %s%0.2f dB",
+                     ch, number, count, count - snr_lock_symbol[ch], decibels(value), true_esn0_db(ch),
+                     (error_db < 0.0) ? "" : "+", error_db));
+    end
+    if (snr_tolerance[ch] > 0.0 && magnitude(error_db) > snr_tolerance[ch])
+      fail($sformatf("channel %0d SNR estimate %0d reads %0.2f dB against a true %0.2f dB", ch, number,
+                     decibels(value), true_esn0_db(ch)));
+  endtask
+
+  // Follow the channels' lock every 16 cycles and look at each one's SNR
+  // every quarter of its symbol, for the given time or until each has given
+  // the given number of estimates
+  task automatic snr_watch(input logic [3:0] mask, input longint cycles, input int estimates = 0);
+    longint stop;
+    longint next_look [CHANNELS];
+    bit     done;
+    stop = clk_cycle + cycles;
+    for (int ch = 0; ch < CHANNELS; ch++)
+      next_look[ch] = clk_cycle;
+    done = 1'b0;
+    while (clk_cycle < stop && !done) begin
+      done = (estimates > 0);
+      for (int ch = 0; ch < CHANNELS; ch++)
+        if (mask[ch]) begin
+          snr_follow_lock(ch);
+          if (clk_cycle >= next_look[ch]) begin
+            snr_look(ch);
+            next_look[ch] = clk_cycle + symbol_cycles(symbol_rate[ch]) / 4;
+          end
+          done = done && snr_seen[ch] >= estimates;
+        end
+      wait_clk(16);
+    end
+  endtask
+
+  // Follow a mirrored group's lock while waiting, for the lock-step loops,
+  // which read the registers only at their own points. A rise that falls in
+  // a snapshot is read late on one channel, but in time on a later one.
+  task automatic wait_following_lock(input logic [3:0] group, input longint cycles);
+    longint stop;
+    stop = clk_cycle + cycles;
+    while (clk_cycle < stop) begin
+      for (int ch = 0; ch < CHANNELS; ch++)
+        if (group[ch])
+          snr_follow_lock(ch);
+      wait_clk(16);
+    end
+  endtask
+
+  // A lock-step snapshot's SNR against a channel's lock. Sets given once
+  // the estimate is due.
+  task automatic snapshot_estimate(input logic [3:0] group, input logic [31:0] count, input logic [31:0] value,
+                                   output bit given);
+    longint due;
+    int     ch;
+    given = 1'b0;
+    ch = -1;
+    for (int index = CHANNELS - 1; index >= 0; index--)
+      if (group[index] && snr_in_lock[index] && snr_exact[index])
+        ch = index;
+    if (ch < 0)
+      return;
+    due = snr_lock_symbol[ch] + 2 * SNR_WINDOW;
+    if (longint'(count) < due && value != 32'h0)
+      fail($sformatf("channel %0d SNR %h at symbol %0d, %0d symbols in lock, before its first estimate", ch, value,
+                     count, longint'(count) - snr_lock_symbol[ch]));
+    if (longint'(count) > due && value == 32'h0)
+      fail($sformatf("channel %0d SNR 0 at symbol %0d, %0d symbols in lock", ch, count,
+                     longint'(count) - snr_lock_symbol[ch]));
+    given = longint'(count) > due || value != 32'h0;
+  endtask
+
   // TESTS
   task automatic test_workload();
     logic [31:0] first_count [CHANNELS];
@@ -1729,7 +1975,6 @@ module tcdemod_tb;
   // +rates=subcarrier puts 8 ksymbol/s on a 16 kHz subcarrier on channel 3,
   // 80 Hz off. Both take minutes.
   localparam int LOCKSTEP_SPACING = 512;  // cycles between mirrored enables
-  localparam int LOCKSTEP_SYMBOLS = 544;
   localparam int LOCKSTEP_REGISTERS = 4;
   localparam int LOCKSTEP_SHIFT_SNAPSHOTS = 16;
 
@@ -1831,6 +2076,7 @@ module tcdemod_tb;
     int          first;
     int          position;
     string       rate_set;
+    bit          given;
 
     mask = 4'b1111;
     group = 4'b1110;
@@ -1919,11 +2165,14 @@ module tcdemod_tb;
       // Mirrored channels are compared every few symbols and disabled once
       // locked and past their first SNR estimate
       if (group != 4'b0000) begin
-        values[first][3] = 0;
-        while ((locked & group) != group || (values[first][3] < LOCKSTEP_SYMBOLS
-               && clk_cycle - lockstep_start < LOCK_TIMEOUT_SYMBOLS * symbol_cycles(rates[first]))) begin
+        snr_start(group, 0.0);
+        given = 1'b0;
+        while ((locked & group) != group || (!given
+               && clk_cycle - lockstep_start < (LOCK_TIMEOUT_SYMBOLS + 2 * SNR_WINDOW) * symbol_cycles(rates[first])))
+        begin
           lockstep_snapshot(group, values);
-          wait_clk(4 * symbol_cycles(rates[first]));
+          snapshot_estimate(group, values[first][3], values[first][2], given);
+          wait_following_lock(group, 4 * symbol_cycles(rates[first]));
         end
         for (int ch = 0; ch < CHANNELS; ch++)
           if (group[ch]) begin
@@ -1936,7 +2185,7 @@ module tcdemod_tb;
                              carrier_hz[first]));
             if (values[ch][1][1:0] != 2'b11 || values[ch][1][4])
               fail($sformatf("channel %0d STATUS %h, expected locks and no overrun", ch, values[ch][1]));
-            if (values[ch][3] >= LOCKSTEP_SYMBOLS && values[ch][2] == 32'h0)
+            if (values[ch][2] == 32'h0)
               fail($sformatf("channel %0d SNR 0 after %0d symbols", ch, values[ch][3]));
           end
         lockstep_write(group, 32'h0, lockstep_start + ((clk_cycle + 64 - lockstep_start) / 4) * 4);
@@ -3138,29 +3387,53 @@ module tcdemod_tb;
     end
   endtask
 
-  // The signal drops to a quarter of its level at 21 dB, and the estimate of
-  // the first SNR window wholly after the drop is compared. Its signal term
-  // is then about 1,000 and its noise term, the divisor, below 16, so the
-  // lowest bits of the dividend reach the quotient. The estimate must lie
-  // between 19 and 23 dB, which keeps the divisor at 13 or less.
-  localparam int SNR_WINDOW = 256;
+  // The signal drops to a quarter of its level at 21 dB. Carrier and symbol
+  // lock would fall there, so the thresholds are cut to a sixteenth, and the
+  // group is taken out of lock for a few symbols after the drop, so that the
+  // windows start again after it. The estimate of the second window after
+  // lock rises then holds the quarter level alone. Its signal term is about
+  // 1,000 and its noise term, the divisor, below 16, so the lowest bits of
+  // the dividend reach the quotient. The four partitions must give the same
+  // bits, after exactly 512 symbols in lock, within 2 dB of 21 dB. The bits
+  // are checked against the model's arithmetic in the estimator's own bench,
+  // because the in-phase outputs do not reach the ports.
+  localparam logic [31:0] QUARTER_THRESHOLDS = 32'h000C_0018;
 
   task automatic check_weak_signal(input logic [3:0] group);
     logic [31:0] values [CHANNELS][LOCKSTEP_REGISTERS];
-    longint      target;
+    longint      limit;
+    bit          given;
 
     set_noise(0, 21.0);
     noise_sigma[0] = noise_sigma[0] / 4.0;
     amplitude[0] = 256.0;
     amplitude_target[0] = 256.0;
-    lockstep_snapshot(group, values);
-    target = ((longint'(values[0][3]) + 2) / SNR_WINDOW + 2) * SNR_WINDOW + 4;
-    while (values[0][3] < target) begin
-      wait_clk((target - longint'(values[0][3])) * symbol_cycles(256.0e3));
-      lockstep_snapshot(group, values);
+    lockstep_config(group, LOCK_CONFIG, LOCK_HELD_OFF);
+    wait_clk(4 * symbol_cycles(256.0e3));
+    lockstep_config(group, LOCK_CONFIG, QUARTER_THRESHOLDS);
+
+    // Every channel repeats channel 0 a fixed time later, so the last
+    // channel's lock point, read as it rises, is every channel's
+    snr_start(4'b1000, 2.0);
+    limit = 4 * symbol_cycles(256.0e3);
+    while (!in_lock(3) && limit > 0) begin
+      @(negedge clk);
+      limit--;
     end
-    note($sformatf("quarter-level signal at 21 dB: SNR %h (%0.1f dB) after %0d symbols", values[0][2],
-                   decibels(values[0][2][15:0]), values[0][3]));
+    snr_follow_lock(3);
+    if (!snr_in_lock[3])
+      fail("quarter-level signal: channel 3 not back in lock");
+    snr_start(4'b0001, 2.0);
+    snr_locked(0, snr_lock_symbol[3]);
+    snr_watch(4'b0001, (2 * SNR_WINDOW + 8) * symbol_cycles(256.0e3), 1);
+    lockstep_snapshot(group, values);
+    snapshot_estimate(4'b0001, values[0][3], values[0][2], given);
+    note($sformatf("quarter-level signal at 21 dB: SNR %h (%0.2f dB against %0.2f dB) after %0d symbols, %0d in lock",
+                   values[0][2], decibels(values[0][2][15:0]), true_esn0_db(0), values[0][3],
+                   longint'(values[0][3]) - snr_lock_symbol[0]));
+    if (!given || snr_seen[0] != 1)
+      fail($sformatf("quarter-level signal: %0d estimates after %0d symbols in lock", snr_seen[0],
+                     longint'(values[0][3]) - snr_lock_symbol[0]));
     if (magnitude(decibels(values[0][2][15:0]) - 21.0) > 2.0)
       fail($sformatf("quarter-level signal at 21 dB: SNR %0.1f dB", decibels(values[0][2][15:0])));
   endtask
@@ -3176,6 +3449,7 @@ module tcdemod_tb;
     logic [31:0] data;
     logic [31:0] cic_config;
     int          restart_taps [4] = '{18, 19, 20, 53};
+    bit          given;
 
     reset_all();
     check_register_fields();
@@ -3194,11 +3468,14 @@ module tcdemod_tb;
     lockstep_start = ((clk_cycle + 64) / 4) * 4;
     lockstep_on = 1'b1;
     lockstep_write(group, 32'h3, lockstep_start);
-    values[0][3] = 0;
-    while (values[0][3] < LOCKSTEP_SYMBOLS && clk_cycle - lockstep_start < LOCK_TIMEOUT_SYMBOLS * symbol_cycles(256.0e3))
+    // Until the first estimate, 512 symbols after lock
+    snr_start(group, 0.0);
+    given = 1'b0;
+    while (!given && clk_cycle - lockstep_start < (LOCK_TIMEOUT_SYMBOLS + 2 * SNR_WINDOW) * symbol_cycles(256.0e3))
     begin
       lockstep_snapshot(group, values);
-      wait_clk(4 * symbol_cycles(256.0e3));
+      snapshot_estimate(group, values[0][3], values[0][2], given);
+      wait_following_lock(group, 4 * symbol_cycles(256.0e3));
     end
     note($sformatf("mirrored acquisition: STATUS %h FREQ_WORD %h SNR %h after %0d symbols", values[0][1], values[0][0],
                    values[0][2], values[0][3]));
@@ -3207,8 +3484,10 @@ module tcdemod_tb;
     check_squelch_level(group);
     check_weak_signal(group);
     lockstep_write(group, 32'h0, next_lockstep_start());
-    for (int ch = 0; ch < CHANNELS; ch++)
+    for (int ch = 0; ch < CHANNELS; ch++) begin
       write_channel(ch, SQUELCH_CONFIG, 32'h0000_0100);
+      write_channel(ch, LOCK_CONFIG, LOCK_THRESHOLDS);
+    end
 
     // Restarts with a filter longer than the history written since. The
     // first strobe comes with the 18th sample, so 19 taps leave one slot
@@ -3311,6 +3590,180 @@ module tcdemod_tb;
     end
   endtask
 
+  // SNR WINDOWS IN LOCK
+  // Channel 0 at 20 dB and channel 1 at 14 dB, at 256 ksymbol/s with the
+  // acquisition gains. Lock is taken from channel 0 and given back through
+  // LOCK_CONFIG, with the signal kept: thresholds out of reach clear both
+  // locks at the next in-phase output, and the detectors' averages, which
+  // run on, set them again at the next output after the thresholds return.
+  // Lock is lost 100 symbols into a window, and later on the last output of
+  // a window, whose estimate is then abandoned. While channel 0 reads 0 after
+  // it regains lock, the selection must stay on channel 1.
+  localparam int SNR_LOSS_SYMBOLS = 160;    // out of lock, past the end of the window
+
+  task automatic wait_symbol_count(input int ch, input longint target);
+    logic [31:0] data;
+    read_channel(ch, SYMBOL_COUNT, data);
+    while (longint'(data) < target) begin
+      snr_watch(4'b0011, (target - longint'(data) > 2) ? (target - longint'(data) - 1) * symbol_cycles(256.0e3)
+                                                       : symbol_cycles(256.0e3) / 8);
+      read_channel(ch, SYMBOL_COUNT, data);
+    end
+  endtask
+
+  task automatic take_lock(input int ch, input string what);
+    longint limit;
+    write_channel(ch, LOCK_CONFIG, LOCK_HELD_OFF);
+    limit = 2 * symbol_cycles(256.0e3);
+    while (limit > 0 && in_lock(ch)) begin
+      @(negedge clk);
+      limit--;
+    end
+    if (in_lock(ch))
+      fail($sformatf("%s: channel %0d kept lock at thresholds out of reach", what, ch));
+  endtask
+
+  task automatic test_snr_lock();
+    logic [31:0] data;
+    logic [15:0] held;
+    longint      count;
+    longint      loss;
+    longint      window_end;
+    logic [15:0] value;
+    bit          changed;
+
+    reset_all();
+    start_source(0, 256.0e3, 1200.0, 0.0, 20.0);
+    start_source(1, 256.0e3, -800.0, 1.4, 14.0);
+    program_channel(0, 256.0e3, MODE_ACQUISITION);
+    program_channel(1, 256.0e3, MODE_ACQUISITION);
+    slowest_rate = 256.0e3;
+    snr_start(4'b0011, SNR_TOLERANCE);
+
+    // First estimates, 512 symbols after each channel's lock
+    snr_watch(4'b0011, (LOCK_TIMEOUT_SYMBOLS + 2 * SNR_WINDOW) * symbol_cycles(256.0e3), 1);
+    if (snr_seen[0] == 0 || snr_seen[1] == 0)
+      fail($sformatf("no SNR estimates after lock: %0d and %0d", snr_seen[0], snr_seen[1]));
+    wait_clk(4 * symbol_cycles(256.0e3));
+    if (!sts_channel_valid || sts_channel != 2'd0)
+      fail($sformatf("channel %0d selected (valid %b), expected 0 at the higher SNR", sts_channel, sts_channel_valid));
+
+    // Lock lost 100 symbols into the window after the first estimate. SNR
+    // reads 0 from the loss, and the window's end, 156 symbols on, gives no
+    // estimate.
+    loss = snr_lock_symbol[0] + 2 * SNR_WINDOW + 100;
+    wait_symbol_count(0, loss);
+    held = snr_last[0];
+    take_lock(0, "loss in mid-window");
+    read_snr_at(0, count, value);
+    note($sformatf("channel 0 out of lock at symbol %0d: SNR %h, %h before", count, value, held));
+    if (value != 16'h0)
+      fail($sformatf("channel 0 SNR %h just after the loss of lock, expected 0", value));
+    snr_watch(4'b0011, SNR_LOSS_SYMBOLS * symbol_cycles(256.0e3));
+    if (!sts_channel_valid || sts_channel != 2'd1)
+      fail($sformatf("channel %0d selected (valid %b) while channel 0 is out of lock", sts_channel,
+                     sts_channel_valid));
+
+    // Back in lock: SNR reads 0, and channel 1 stays selected, until the
+    // first estimate 512 symbols on; then channel 0 takes the selection
+    write_channel(0, LOCK_CONFIG, LOCK_THRESHOLDS);
+    snr_watch(4'b0011, 4 * symbol_cycles(256.0e3));
+    if (!snr_in_lock[0])
+      fail("channel 0 not back in lock four symbols after its thresholds were restored");
+    for (int look = 0; look < 4 * (2 * SNR_WINDOW + 8) && snr_in_lock[0] && snr_seen[0] == 0 && !snr_late[0];
+         look++) begin
+      snr_watch(4'b0011, symbol_cycles(256.0e3) / 4);
+      if (sts_channel != 2'd1) begin
+        read_snr_at(0, count, value);
+        if (value == 16'h0 || count < snr_lock_symbol[0] + 2 * SNR_WINDOW)
+          fail($sformatf("channel %0d selected at symbol %0d, %0d symbols after channel 0 regained lock, with SNR %h",
+                         sts_channel, count, count - snr_lock_symbol[0], value));
+        snr_watch(4'b0011, 16);
+        break;
+      end
+    end
+    if (snr_seen[0] == 0)
+      fail("channel 0 gave no estimate after it regained lock");
+    wait_clk(4 * symbol_cycles(256.0e3));
+    if (sts_channel != 2'd0)
+      fail($sformatf("channel %0d selected after channel 0's first estimate in lock", sts_channel));
+
+    // Lock lost on the last output of a window: the estimate being computed
+    // is abandoned, so SNR goes to 0 and shows no other value
+    window_end = snr_lock_symbol[0] + 3 * SNR_WINDOW;
+    wait_symbol_count(0, window_end - 1);
+    held = snr_last[0];
+    write_channel(0, LOCK_CONFIG, LOCK_HELD_OFF);
+    read_channel(0, SYMBOL_COUNT, data);
+    if (longint'(data) != window_end - 1)
+      fail($sformatf("LOCK_CONFIG written at symbol %0d, not %0d", data, window_end - 1));
+    changed = 1'b0;
+    while (in_lock(0)) begin
+      read_channel(0, SNR, data);
+      if (data[15:0] != held && in_lock(0) && !changed) begin
+        fail($sformatf("channel 0 SNR %h before the loss of lock, %h expected", data[15:0], held));
+        changed = 1'b1;
+      end
+    end
+    changed = 1'b0;
+    repeat (40) begin
+      read_channel(0, SNR, data);
+      if (data[15:0] != 16'h0 && !changed) begin
+        fail($sformatf("channel 0 SNR %h after the loss on a window's last output", data[15:0]));
+        changed = 1'b1;
+      end
+    end
+    read_channel(0, SYMBOL_COUNT, data);
+    note($sformatf("channel 0 lost lock on symbol %0d, the last of a window; SNR 0 through symbol %0d", window_end,
+                   data));
+    if (longint'(data) < window_end)
+      fail($sformatf("channel 0 lost lock at symbol %0d, before the window's end at %0d", data, window_end));
+    write_channel(0, LOCK_CONFIG, LOCK_THRESHOLDS);
+  endtask
+
+  // SNR AFTER ACQUISITION
+  // Four channels at 8 ksymbol/s with the aid, 60 kHz off and drifting by
+  // 1 kHz/s toward zero, at 20 and 10 dB. Lock comes 900 to 2,700 symbols
+  // after the restart, so an estimator that counted its windows from the
+  // restart gave its first estimates from symbols before lock. The first
+  // three estimates of each channel are printed against its true Es/N0 and
+  // must follow the lock rules. +rates=all takes 256, 100, 32 and
+  // 8 ksymbol/s at 20 dB instead. A hand-run case of 55 to 65 million cycles.
+  task automatic test_snr_acquisition();
+    real    rates [CHANNELS] = '{8.0e3, 8.0e3, 8.0e3, 8.0e3};
+    real    offsets [CHANNELS] = '{60.0e3, -60.0e3, 60.0e3, -60.0e3};
+    real    drifts [CHANNELS] = '{-1.0e3, 1.0e3, -1.0e3, 1.0e3};
+    real    esn0 [CHANNELS] = '{20.0, 20.0, 10.0, 10.0};
+    string  rate_set;
+    string  line;
+
+    rate_set = "";
+    void'($value$plusargs("rates=%s", rate_set));
+    if (rate_set == "all") begin
+      rates = '{256.0e3, 100.0e3, 32.0e3, 8.0e3};
+      esn0 = '{20.0, 20.0, 20.0, 20.0};
+    end
+    slowest_rate = 8.0e3;
+    reset_all();
+    for (int ch = 0; ch < CHANNELS; ch++) begin
+      start_source(ch, rates[ch], offsets[ch], 0.0, esn0[ch]);
+      drift_hz_per_s[ch] = drifts[ch];
+      program_channel(ch, rates[ch], MODE_DIRECT);
+    end
+    snr_start(4'hF, SNR_TOLERANCE);
+    snr_watch(4'hF, (LOCK_TIMEOUT_SYMBOLS + 4 * SNR_WINDOW) * symbol_cycles(slowest_rate), 3);
+
+    for (int ch = 0; ch < CHANNELS; ch++) begin
+      line = "";
+      for (int number = 0; number < 3 && number < snr_seen[ch]; number++)
+        line = {line, $sformatf(" %0.2f", snr_first_db[ch][number])};
+      note($sformatf("channel %0d at %0.0f symbol/s, %0.0f Hz, true Es/N0 %0.2f dB: lock at symbol %0d, first estimates%s dB",
+                     ch, rates[ch], carrier_hz[ch], true_esn0_db(ch), snr_lock_symbol[ch], line));
+      if (snr_seen[ch] < 3)
+        fail($sformatf("channel %0d gave %0d estimates in lock, 3 expected", ch, snr_seen[ch]));
+    end
+  endtask
+
   // Tests named in one run, separated by commas
   function automatic void split_tests(input string names, ref string tests[$]);
     int first;
@@ -3334,8 +3787,11 @@ module tcdemod_tb;
       test_name = "workload";
     split_tests(test_name, tests);
     // Every test of the set takes under 10 ms of simulated time. The long
-    // runs, frame_length and doppler with +rates, take up to 200 ms.
+    // runs, frame_length and doppler with +rates, take up to 200 ms, and
+    // snr_acquisition up to 500 ms at the slowest lock it allows.
     watchdog_ns = (test_name == "frame_length" || $test$plusargs("rates=")) ? 250_000_000 : 20_000_000 * tests.size();
+    if (test_name == "snr_acquisition")
+      watchdog_ns = 600_000_000;
     if ($value$plusargs("watchdog_ms=%d", watchdog_ms))
       watchdog_ns = watchdog_ms * 1_000_000;
     fork
@@ -3368,6 +3824,8 @@ module tcdemod_tb;
         "reset_crossing": test_reset_crossing();
         "tap_clamp": test_tap_clamp();
         "mirror": test_mirror();
+        "snr_lock": test_snr_lock();
+        "snr_acquisition": test_snr_acquisition();
         default: fail($sformatf("unknown test %s", tests[index]));
       endcase
     end
