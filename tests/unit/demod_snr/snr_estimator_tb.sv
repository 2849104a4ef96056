// SNR estimator testbench: known in-phase values and lock states against the model's window rules and arithmetic.
`timescale 1ns / 1ps

module snr_estimator_tb;

  // CLOCK AND DUT
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic restart = 1'b0;
  logic locked = 1'b1;

  always #3.571 clk = ~clk;

  logic               mf_valid = 1'b0;
  logic               mf_phase = 1'b0;
  logic signed [15:0] mf_i = '0;
  logic signed [15:0] mf_q = '0;
  logic        [15:0] snr;
  logic               snr_valid;

  snr_estimator u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .restart   (restart),
    .locked    (locked),
    .mf_valid  (mf_valid),
    .mf_phase  (mf_phase),
    .mf_i      (mf_i),
    .mf_q      (mf_q),
    .snr       (snr),
    .snr_valid (snr_valid)
  );

  localparam int    WINDOW    = 256;
  localparam int    SPACING   = 256;     // least cycles between filter outputs
  localparam int    WINDOWS   = 8;       // estimates averaged at each Es/N0
  localparam real   AMPLITUDE = 8192.0;  // nominal in-phase output
  localparam real   TWO_PI    = 6.283185307179586;
  localparam real   ACCURACY  = 0.4;     // dB, from 10 dB Es/N0 up to saturation
  localparam real   SATURATED = 24.08;   // 10 log10(65535 / 256)
  localparam int    COMPUTE   = 200;     // cycles from a window's last output to its estimate, at most
  localparam int    DECISION  = 5;       // cycles from an in-phase output to the lock detectors' decision

  int     failures = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // The first 40 errors are printed
  function automatic void error(input string text);
    failures++;
    if (failures <= 40)
      $display("ERROR %s", text);
  endfunction

  // REFERENCE
  // The model's rules and arithmetic, with wide integers. An in-phase output
  // counts when the lock input is high at its strobe. A low lock input clears
  // the window and the settled flag, and abandons an estimate not yet given.
  // The first full window after a restart or a loss of lock is dropped.
  logic [15:0] expected_queue [$];
  real         exact_queue [$];
  real         noise_queue [$];
  int          window_count = 0;
  longint      power_sum = 0;
  longint      square_sum = 0;
  real         exact_m2 = 0.0;
  real         exact_m4 = 0.0;
  bit          settled = 1'b0;
  longint      completed_cycle = 0;
  int          abandoned = 0;

  function automatic longint unsigned integer_root(input longint unsigned value);
    longint unsigned root = 0;
    longint unsigned remainder = 0;
    longint unsigned trial;
    for (int position = 19; position >= 0; position--) begin
      remainder = (remainder << 2) | ((value >> (2 * position)) & 64'd3);
      trial = (root << 2) | 64'd1;
      root = root << 1;
      if (remainder >= trial) begin
        remainder = remainder - trial;
        root = root | 64'd1;
      end
    end
    return root;
  endfunction

  function automatic logic [15:0] reference_estimate(input longint m2, input longint m4);
    longint radicand;
    longint signal;
    longint noise;
    radicand = 2 * m2 * m2 - m4;
    if (radicand <= 0)
      return 16'h0000;
    if (radicand > 64'hFF_FFFF_FFFF)
      radicand = 64'hFF_FFFF_FFFF;
    signal = longint'(integer_root(longint'(radicand)));
    noise = m2 - signal;
    if (noise <= 0 || (signal << 8) >= (noise << 16))
      return 16'hFFFF;
    return 16'((signal << 8) / noise);
  endfunction

  function automatic void clear_window();
    window_count = 0;
    power_sum = 0;
    square_sum = 0;
    exact_m2 = 0.0;
    exact_m4 = 0.0;
    settled = 1'b0;
  endfunction

  function automatic void count_output(input logic signed [15:0] value_i, input logic signed [15:0] value_q);
    longint power;
    real    exact_power;
    real    exact_signal;
    power = (longint'(value_i) * value_i + longint'(value_q) * value_q) >>> 12;
    exact_power = (real'(value_i) * value_i + real'(value_q) * value_q) / 4096.0;
    power_sum += power;
    square_sum += power * power;
    exact_m2 += exact_power / WINDOW;
    exact_m4 += exact_power * exact_power / WINDOW;
    window_count++;
    if (window_count < WINDOW)
      return;
    if (settled) begin
      expected_queue.push_back(reference_estimate(power_sum >>> 8, square_sum >>> 8));
      exact_signal = $sqrt(2.0 * exact_m2 * exact_m2 - exact_m4);
      exact_queue.push_back(exact_signal / (exact_m2 - exact_signal));
      noise_queue.push_back(exact_m2 - exact_signal);
      completed_cycle = cycle;
    end
    window_count = 0;
    power_sum = 0;
    square_sum = 0;
    exact_m2 = 0.0;
    exact_m4 = 0.0;
    settled = 1'b1;
  endfunction

  // A fall of the lock input within COMPUTE cycles of a window's end abandons
  // its estimate. Falls are placed either a few cycles after an output or
  // just before the next one, never where the estimate may be half given.
  function automatic void lose_lock();
    if (expected_queue.size() != 0) begin
      if (cycle - completed_cycle < COMPUTE) begin
        void'(expected_queue.pop_back());
        void'(exact_queue.pop_back());
        void'(noise_queue.pop_back());
        abandoned++;
      end else begin
        error($sformatf("estimate still due %0d cycles after its window ended", cycle - completed_cycle));
      end
    end
    clear_window();
  endfunction

  // STIMULUS
  // The bench draws from its own xorshift generator rather than $urandom, so
  // that every simulator sends the same values (+seed=N picks another set)
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic real uniform_open();
    return (real'(random_word()) + 0.5) / 4294967296.0;
  endfunction

  function automatic real gaussian();
    real radius;
    radius = $sqrt(-2.0 * $ln(uniform_open()));
    return radius * $cos(TWO_PI * uniform_open());
  endfunction

  function automatic logic signed [15:0] saturate(input real value);
    real rounded;
    rounded = $floor(value + 0.5);
    if (rounded > 32767.0)
      rounded = 32767.0;
    if (rounded < -32768.0)
      rounded = -32768.0;
    return 16'($rtoi(rounded));
  endfunction

  // The lock input changes at the falling edge, the given number of cycles
  // after the in-phase strobe
  task automatic set_lock(input logic value);
    if (value == locked)
      return;
    locked = value;
    if (!value)
      lose_lock();
  endtask

  // One symbol: an in-phase output, and 256 cycles later a mid-phase output,
  // which the estimator must ignore. The lock input may change at lock_after
  // cycles from the in-phase strobe (1 to 511, 0 for no change), and change
  // back at lock_back.
  task automatic send_symbol(input logic signed [15:0] value_i, input logic signed [15:0] value_q,
                             input real sigma, input int lock_after = 0, input logic lock_value = 1'b1,
                             input int lock_back = 0);
    @(negedge clk);
    mf_valid = 1'b1;
    mf_phase = 1'b0;
    mf_i     = value_i;
    mf_q     = value_q;
    if (locked)
      count_output(value_i, value_q);
    for (int offset = 1; offset < 2 * SPACING; offset++) begin
      @(negedge clk);
      mf_valid = (offset == SPACING);
      mf_phase = 1'b1;
      if (offset == SPACING) begin
        mf_i = saturate(sigma * gaussian());
        mf_q = saturate(AMPLITUDE + sigma * gaussian());
      end else begin
        mf_i = 16'(mf_i * 3 + 1);
        mf_q = 16'(mf_q * 5 - 7);
      end
      if (offset == lock_after)
        set_lock(lock_value);
      if (offset == lock_back)
        set_lock(!lock_value);
    end
  endtask

  // Random symbols at a set Es/N0 and level. Settling symbols at the start
  // stand for the loops' pull-in, with the symbol timing up to half a symbol
  // out. The lock input may change after the last symbol.
  task automatic send_symbols(input int count, input real esn0_db, input real level = AMPLITUDE,
                              input int settling = 0, input int lock_after = 0, input logic lock_value = 1'b1,
                              input int lock_back = 0);
    real sigma;
    real scale;
    real noise_i;
    real noise_q;
    sigma = level / $sqrt(2.0 * $pow(10.0, esn0_db / 10.0));
    for (int n = 0; n < count; n++) begin

      // One draw a statement, in a fixed order
      scale = (n < settling) ? 1.0 - real'(random_word() % 1001) / 1000.0 : 1.0;
      if (random_word() < 32'h8000_0000)
        scale = -scale;
      noise_i = sigma * gaussian();
      noise_q = sigma * gaussian();
      send_symbol(saturate(scale * level + noise_i), saturate(noise_q), sigma, (n == count - 1) ? lock_after : 0,
                  lock_value, (n == count - 1) ? lock_back : 0);
    end
  endtask

  // CHECKER
  // A clear, by a restart or by the lock input low at an edge, shows at the
  // next edge: snr reads 0, and snr_valid strobes once, only if snr held an
  // estimate other than 0. Otherwise snr_valid strobes only for the
  // estimates due, and snr changes only with a strobe. The outputs are
  // sampled before the edge's own update, so they show the previous edge.
  real    window_db [$];
  logic   [15:0] shown = '0;      // snr at the previous edge
  bit     cleared = 1'b0;         // a clear at the previous edge
  bit     clear_failed = 1'b0;    // one error for each stretch of clears
  bit     checking = 1'b0;
  bit     exact_check = 1'b1;

  function automatic real decibels(input real linear);
    return (linear <= 0.0) ? -99.0 : 10.0 * $log10(linear);
  endfunction

  function automatic void take_estimate();
    logic [15:0] expected;
    real         exact;
    real         allowed;
    if (expected_queue.size() == 0) begin
      error($sformatf("estimate %04h (%0.1f dB) at cycle %0d from a window that gives none", snr,
                      decibels(real'(snr) / 256.0), cycle));
      return;
    end
    expected = expected_queue.pop_front();
    exact = exact_queue.pop_front();
    window_db.push_back(decibels(real'(snr) / 256.0));
    if (snr != expected)
      error($sformatf("estimate %04h, model %04h", snr, expected));

    // Truncated powers and the integer root can move the noise term by about
    // two units, which near saturation, with a noise term of 60, is more
    // than 0.1 dB
    allowed = 10.0 * $log10(1.0 + 2.5 / noise_queue.pop_front());
    if (allowed < 0.1)
      allowed = 0.1;
    if (exact_check && snr != 16'hFFFF && decibels(exact) < SATURATED - 0.1
        && (decibels(real'(snr) / 256.0) - decibels(exact) > allowed
            || decibels(real'(snr) / 256.0) - decibels(exact) < -allowed))
      error($sformatf("estimate %0.2f dB, unquantized %0.2f dB", decibels(real'(snr) / 256.0), decibels(exact)));
  endfunction

  always @(posedge clk) begin
    if (checking) begin
      if (cleared) begin
        if ((snr != 16'h0 || snr_valid != (shown != 16'h0)) && !clear_failed) begin
          error($sformatf("cycle %0d after a clear: snr_valid %b snr %04h, expected %b and 0000", cycle, snr_valid,
                          snr, shown != 16'h0));
          clear_failed = 1'b1;
        end
      end else if (snr_valid)
        take_estimate();
      else if (snr != shown)
        error($sformatf("snr %04h at cycle %0d without a strobe, %04h before", snr, cycle, shown));
    end
    shown = snr;
    cleared = restart || !locked;
    clear_failed = clear_failed && cleared;
  end

  task automatic pulse_restart();
    @(negedge clk);
    restart = 1'b1;
    clear_window();
    expected_queue.delete();
    exact_queue.delete();
    noise_queue.delete();
    @(negedge clk);
    restart = 1'b0;
  endtask

  task automatic expect_estimates(input int count, input string where);
    repeat (COMPUTE) @(negedge clk);
    if (window_db.size() != count || expected_queue.size() != 0) begin
      error($sformatf("%s: %0d estimates, %0d expected, %0d still due", where, window_db.size(), count,
               expected_queue.size()));
    end
    expected_queue.delete();
    exact_queue.delete();
    noise_queue.delete();
    window_db.delete();
  endtask

  task automatic expect_abandoned(input int count, input string where);
    if (abandoned != count) begin
      error($sformatf("%s: %0d estimates abandoned, %0d expected", where, abandoned, count));
    end
    abandoned = 0;
  endtask

  // SWEEP
  // Each Es/N0 gets its own windows, and the mean of their estimates in dB
  // must be within the accuracy and must rise with Es/N0 until saturation.
  real sweep [] = '{10.0, 12.0, 14.0, 16.0, 18.0, 20.0, 21.0, 22.0, 23.0, 24.0, 27.0, 30.0, 40.0};

  // At a quarter of the nominal level the signal term is about 1,000 and the
  // noise term, the divisor, 5 to 13, so the lowest bits of the dividend
  // reach the quotient. The power's truncation to whole units biases these
  // estimates, so only their bits are checked.
  real quarter_sweep [] = '{19.0, 20.0, 21.0, 22.0, 23.0};

  initial begin
    real mean_db;
    real previous_db;
    real set_db;
    int  rise_offsets [4] = '{1, DECISION, 40, 300};
    int  seed;

    if ($value$plusargs("seed=%d", seed))
      random_state ^= 64'(seed) * 64'hD1B5_4A32_D192_ED03;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    pulse_restart();
    checking = 1'b1;

    // RESTARTS IN LOCK
    // Pull-in in the first window after a restart: dropped, then the next
    // window alone gives the estimate
    send_symbols(WINDOW, 30.0, AMPLITUDE, 48);
    send_symbols(WINDOW, 20.0);
    expect_estimates(1, "after a restart");

    // A restart inside a window starts both windows again
    send_symbols(WINDOW, 20.0);
    send_symbols(100, 20.0);
    pulse_restart();
    send_symbols(WINDOW, 30.0, AMPLITUDE, 48);
    send_symbols(WINDOW, 30.0);
    expect_estimates(2, "restart inside a window");

    // LOCK
    // Out of lock from a restart: nothing accumulates. Symbols at a tenth of
    // the level, which would pull any window they entered far down.
    send_symbols(10, 20.0, AMPLITUDE, 0, DECISION, 1'b0);
    pulse_restart();
    send_symbols(WINDOW + 40, 3.0, 0.1 * AMPLITUDE, 0, DECISION, 1'b1);
    send_symbols(WINDOW, 20.0, AMPLITUDE, 48);
    send_symbols(2 * WINDOW, 20.0);
    expect_estimates(2, "lock after a restart");

    // Lock lost in mid-window and regained without a restart: the partial
    // window and the symbols out of lock are left out, and the first full
    // window in lock is dropped again
    send_symbols(100, 20.0, AMPLITUDE, 0, DECISION, 1'b0);
    send_symbols(300, 3.0, 0.1 * AMPLITUDE, 0, DECISION, 1'b1);
    send_symbols(WINDOW, 20.0, AMPLITUDE, 48);
    send_symbols(WINDOW, 20.0);
    expect_estimates(1, "lock lost in mid-window");

    // The lock input rises at several points after an in-phase output, which
    // does not count, so the window starts with the next output
    foreach (rise_offsets[index]) begin
      send_symbols(17, 20.0, AMPLITUDE, 0, DECISION, 1'b0);
      send_symbols(3, 3.0, 0.1 * AMPLITUDE, 0, rise_offsets[index], 1'b1);
      send_symbols(2 * WINDOW, 20.0);
      expect_estimates(1, $sformatf("lock rising %0d cycles after an output", rise_offsets[index]));
    end

    // A loss of lock between two outputs, with none while out of lock,
    // still discards the partial window
    send_symbols(60, 20.0, AMPLITUDE, 0, 100, 1'b0, 300);
    send_symbols(2 * WINDOW, 25.0);
    expect_estimates(1, "short loss between two outputs");

    // Lock falling a few cycles after a window's last output abandons its
    // estimate. Falling just before the next output leaves it given.
    send_symbols(3 * WINDOW, 20.0, AMPLITUDE, 0, DECISION, 1'b0);
    expect_abandoned(1, "loss right after a window's last output");
    expect_estimates(2, "loss right after a window's last output");
    send_symbols(10, 20.0, AMPLITUDE, 0, DECISION, 1'b1);
    send_symbols(2 * WINDOW, 20.0, AMPLITUDE, 0, 2 * SPACING - 4, 1'b0);
    expect_abandoned(0, "loss before the output after a window");
    expect_estimates(1, "loss before the output after a window");

    // A restart out of lock keeps the estimator held, and one in lock after
    // a loss drops the first window as before
    send_symbols(20, 20.0);
    pulse_restart();
    send_symbols(20, 20.0, AMPLITUDE, 0, DECISION, 1'b1);
    send_symbols(50, 20.0);
    pulse_restart();
    send_symbols(2 * WINDOW, 20.0);
    expect_estimates(1, "restarts around a re-lock");

    // ACCURACY
    exact_check = 1'b1;
    previous_db = -99.0;
    foreach (sweep[s]) begin
      set_db = sweep[s];
      send_symbols(WINDOWS * WINDOW, set_db);
      mean_db = 0.0;
      foreach (window_db[w])
        mean_db += window_db[w] / WINDOWS;
      expect_estimates(WINDOWS, $sformatf("%0.0f dB", set_db));
      $display("Es/N0 %4.1f dB: mean estimate %5.2f dB", set_db, mean_db);
      if (set_db < SATURATED && (mean_db - set_db > ACCURACY || mean_db - set_db < -ACCURACY)) begin
        error($sformatf("mean estimate %0.2f dB at %0.1f dB Es/N0", mean_db, set_db));
      end
      if (set_db >= SATURATED + 3.0 && mean_db < SATURATED - ACCURACY) begin
        error($sformatf("mean estimate %0.2f dB at %0.1f dB Es/N0, above saturation", mean_db, set_db));
      end
      if (mean_db < previous_db - 0.05 && previous_db < SATURATED - 0.05) begin
        error($sformatf("estimate falls from %0.2f to %0.2f dB", previous_db, mean_db));
      end
      previous_db = mean_db;
    end

    // Quarter level
    exact_check = 1'b0;
    foreach (quarter_sweep[s]) begin
      set_db = quarter_sweep[s];
      send_symbols(4 * WINDOW, set_db, AMPLITUDE / 4.0);
      mean_db = 0.0;
      foreach (window_db[w])
        mean_db += window_db[w] / 4;
      expect_estimates(4, $sformatf("%0.0f dB at a quarter of the level", set_db));
      $display("Es/N0 %4.1f dB at a quarter of the level: mean estimate %5.2f dB", set_db, mean_db);
    end

    if (failures != 0)
      $fatal(1, "FAIL %0d errors", failures);
    $display("PASS");
    $finish;
  end

endmodule
