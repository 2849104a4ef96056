// SNR estimator testbench: known in-phase values at set Es/N0 against the model's arithmetic.
`timescale 1ns / 1ps

module snr_estimator_tb;

  // CLOCK AND DUT
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic restart = 1'b0;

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

  int failures = 0;

  // REFERENCE
  // Same steps and widths as the estimator, with wide integers
  logic [15:0] expected_queue [$];
  real         exact_queue [$];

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

  // STIMULUS
  function automatic real gaussian();
    real radius;
    radius = $sqrt(-2.0 * $ln((real'($urandom) + 0.5) / 4294967296.0));
    return radius * $cos(TWO_PI * (real'($urandom) + 0.5) / 4294967296.0);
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

  task automatic filter_output(input logic phase, input logic signed [15:0] value_i, input logic signed [15:0] value_q);
    @(negedge clk);
    mf_valid = 1'b1;
    mf_phase = phase;
    mf_i     = value_i;
    mf_q     = value_q;
    @(negedge clk);
    mf_valid = 1'b0;
    mf_i     = 16'(value_i * 3 + 1);
    mf_q     = 16'(value_q * 5 - 7);
    repeat (SPACING - 2) @(negedge clk);
  endtask

  // One window of in-phase outputs with mid-phase outputs between them, which
  // the estimator must ignore. The model's estimate of the same values and
  // the unquantized M2M4 estimate are queued before the window is sent,
  // unless the window is the first after a restart. Settling outputs at the
  // start of a window stand for the loops' pull-in, with the symbol timing
  // up to half a symbol out.
  task automatic send_window(input real esn0_db, input int settling, input bit published, input int stop_after);
    real                sigma;
    longint             power;
    longint             power_sum = 0;
    longint             square_sum = 0;
    real                exact_m2 = 0.0;
    real                exact_m4 = 0.0;
    real                exact_power;
    real                exact_signal;
    logic signed [15:0] value_i [WINDOW];
    logic signed [15:0] value_q [WINDOW];
    real                level;

    sigma = AMPLITUDE / $sqrt(2.0 * $pow(10.0, esn0_db / 10.0));
    for (int n = 0; n < WINDOW; n++) begin
      level = (n < settling) ? 1.0 - real'($urandom_range(1000)) / 1000.0 : 1.0;
      value_i[n] = saturate(($urandom_range(1) != 0 ? level : -level) * AMPLITUDE + sigma * gaussian());
      value_q[n] = saturate(sigma * gaussian());
      power = (longint'(value_i[n]) * value_i[n] + longint'(value_q[n]) * value_q[n]) >>> 12;
      power_sum += power;
      square_sum += power * power;
      exact_power = (real'(value_i[n]) * value_i[n] + real'(value_q[n]) * value_q[n]) / 4096.0;
      exact_m2 += exact_power / WINDOW;
      exact_m4 += exact_power * exact_power / WINDOW;
    end
    if (published) begin
      expected_queue.push_back(reference_estimate(power_sum >>> 8, square_sum >>> 8));
      exact_signal = $sqrt(2.0 * exact_m2 * exact_m2 - exact_m4);
      exact_queue.push_back(exact_signal / (exact_m2 - exact_signal));
    end

    for (int n = 0; n < stop_after; n++) begin
      filter_output(1'b0, value_i[n], value_q[n]);
      filter_output(1'b1, saturate(sigma * gaussian()), saturate(AMPLITUDE + sigma * gaussian()));
    end
  endtask

  // CHECKER
  real window_db [$];

  function automatic real decibels(input real linear);
    return (linear <= 0.0) ? -99.0 : 10.0 * $log10(linear);
  endfunction

  always @(posedge clk) begin
    if (snr_valid) begin
      logic [15:0] expected;
      real         exact;
      if (expected_queue.size() == 0) begin
        $display("ERROR estimate %04h (%0.1f dB) from a window that gives none", snr, decibels(real'(snr) / 256.0));
        failures++;
      end else begin
        expected = expected_queue.pop_front();
        exact = exact_queue.pop_front();
        window_db.push_back(decibels(real'(snr) / 256.0));
        if (snr != expected) begin
          $display("MISMATCH estimate %04h, model %04h", snr, expected);
          failures++;
        end
        if (snr != 16'hFFFF && decibels(exact) < SATURATED - 0.1
            && (decibels(real'(snr) / 256.0) - decibels(exact) > 0.1
                || decibels(real'(snr) / 256.0) - decibels(exact) < -0.1)) begin
          $display("ERROR estimate %0.2f dB, unquantized %0.2f dB", decibels(real'(snr) / 256.0), decibels(exact));
          failures++;
        end
      end
    end
  end

  task automatic pulse_restart();
    @(negedge clk);
    restart = 1'b1;
    @(negedge clk);
    restart = 1'b0;
  endtask

  task automatic expect_estimates(input int count, input string where);
    repeat (200) @(negedge clk);
    if (window_db.size() != count || expected_queue.size() != 0) begin
      $display("ERROR %s: %0d estimates, %0d expected, %0d still due", where, window_db.size(), count,
               expected_queue.size());
      failures++;
    end
    expected_queue.delete();
    exact_queue.delete();
  endtask

  // SWEEP
  // Each Es/N0 gets its own windows, and the mean of their estimates in dB
  // must be within the accuracy and must rise with Es/N0 until saturation.
  real sweep [] = '{10.0, 12.0, 14.0, 16.0, 18.0, 20.0, 21.0, 22.0, 23.0, 24.0, 27.0, 30.0, 40.0};

  initial begin
    real mean_db;
    real previous_db;
    real set_db;

    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    pulse_restart();

    // Pull-in in the first window after a restart: dropped, then the next
    // window alone gives the estimate
    window_db.delete();
    send_window(30.0, 48, 1'b0, WINDOW);
    send_window(20.0, 0, 1'b1, WINDOW);
    expect_estimates(1, "after a restart");

    // A restart inside a window starts both windows again
    window_db.delete();
    send_window(20.0, 0, 1'b1, WINDOW);
    send_window(20.0, 0, 1'b0, 100);
    pulse_restart();
    send_window(30.0, 48, 1'b0, WINDOW);
    send_window(30.0, 0, 1'b1, WINDOW);
    expect_estimates(2, "restart inside a window");

    previous_db = -99.0;
    foreach (sweep[s]) begin
      set_db = sweep[s];
      window_db.delete();
      for (int w = 0; w < WINDOWS; w++)
        send_window(set_db, 0, 1'b1, WINDOW);
      expect_estimates(WINDOWS, $sformatf("%0.0f dB", set_db));
      mean_db = 0.0;
      foreach (window_db[w])
        mean_db += window_db[w] / WINDOWS;
      $display("Es/N0 %4.1f dB: mean estimate %5.2f dB", set_db, mean_db);
      if (set_db < SATURATED && (mean_db - set_db > ACCURACY || mean_db - set_db < -ACCURACY)) begin
        $display("ERROR mean estimate %0.2f dB at %0.1f dB Es/N0", mean_db, set_db);
        failures++;
      end
      if (set_db >= SATURATED + 3.0 && mean_db < SATURATED - ACCURACY) begin
        $display("ERROR mean estimate %0.2f dB at %0.1f dB Es/N0, above saturation", mean_db, set_db);
        failures++;
      end
      if (mean_db < previous_db - 0.05 && previous_db < SATURATED - 0.05) begin
        $display("ERROR estimate falls from %0.2f to %0.2f dB", previous_db, mean_db);
        failures++;
      end
      previous_db = mean_db;
    end

    if (failures != 0)
      $fatal(1, "FAIL %0d errors", failures);
    $display("PASS");
    $finish;
  end

endmodule
