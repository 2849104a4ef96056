// Unit testbench of the CIC decimator against its impulse response.
`timescale 1ns / 1ps

module cic_decimator_tb;

  // CLOCK AND DUT

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic restart = 1'b0;

  always #3.571 clk = ~clk;

  logic [12:0]        ratio = 13'd4;
  logic [5:0]         shift = 6'd8;
  logic               mix_valid = 1'b0;
  logic signed [15:0] mix_i = '0;
  logic signed [15:0] mix_q = '0;
  logic               cic_valid;
  logic signed [15:0] cic_i;
  logic signed [15:0] cic_q;

  cic_decimator u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .restart   (restart),
    .ratio     (ratio),
    .shift     (shift),
    .mix_valid (mix_valid),
    .mix_i     (mix_i),
    .mix_q     (mix_q),
    .cic_valid (cic_valid),
    .cic_i     (cic_i),
    .cic_q     (cic_q)
  );

  int errors = 0;

  // REFERENCE

  // Four cascaded boxcars of length R, applied at the full rate. Each output
  // is compared with this filter's output a fixed number of samples before
  // the sample presented a fixed number of cycles earlier. Both are found once
  // on the first random run at R = 4, whose irregular sample spacing leaves
  // only one alignment that matches.
  longint response [];
  longint input_i [$];
  longint input_q [$];
  int     effective_ratio;

  function automatic void build_response(input int length);
    longint next [];
    longint running_sum;
    response = new[1];
    response[0] = 1;
    for (int stage = 0; stage < 4; stage++) begin
      next = new[response.size() + length - 1];
      running_sum = 0;
      foreach (next[k]) begin
        if (k < response.size()) running_sum += response[k];
        if (k - length >= 0) running_sum -= response[k - length];
        next[k] = running_sum;
      end
      response = next;
    end
  endfunction

  function automatic longint filtered(ref longint samples [$], input int newest);
    longint sum;
    sum = 0;
    foreach (response[k]) begin
      if (newest - k >= 0) begin
        sum += response[k] * samples[newest - k];
      end
    end
    return sum;
  endfunction

  function automatic logic signed [15:0] scale(input longint value, input int amount);
    longint shifted;
    shifted = value >>> amount;
    if (shifted > 32767) return 16'sd32767;
    if (shifted < -32768) return -16'sd32768;
    return 16'(shifted);
  endfunction

  // STIMULUS

  int     spacing = 4;            // cycles between samples, 0 for 2 to 5 at random
  bit     running = 1'b0;
  int     kind = 0;           // 0 constant, 1 random
  longint constant_i = 0;
  longint constant_q = 0;
  int     countdown = 0;
  int     last_taken = 0;
  int     first_checked = -1;         // first output of a case checked against the reference
  bit     candidate [12][12] = '{default: '{default: 1'b1}};
  int     outputs = 0;
  int     offset = -1;
  int     presented [$];          // sample index presented in each cycle, or -1
  int     checked = 0;
  int     warmup = 5;
  int     take_latency = 0;

  always @(posedge clk) begin
    mix_valid <= 1'b0;
    presented.push_back((running && countdown == 0) ? input_i.size() : -1);
    if (running) begin
      if (countdown == 0) begin
        longint value_i;
        longint value_q;
        countdown <= (spacing == 0) ? $urandom_range(4, 1) : spacing - 1;
        if (kind == 0) begin
          value_i = constant_i;
          value_q = constant_q;
        end else begin
          value_i = longint'($urandom_range(8190)) - 4095;
          value_q = longint'($urandom_range(8190)) - 4095;
        end
        mix_valid <= 1'b1;
        mix_i <= 16'(value_i);
        mix_q <= 16'(value_q);
        input_i.push_back(value_i);
        input_q.push_back(value_q);
      end else begin
        countdown <= countdown - 1;
      end
    end
  end

  // OUTPUT CHECK

  // Checked at the falling edge, when the queues hold every sample presented
  // up to and including the current cycle.
  always @(negedge clk) begin
    if (rst_n && cic_valid) begin
      outputs <= outputs + 1;
      if (offset < 0 && outputs >= warmup && outputs < warmup + 16) begin
        for (int latency = 0; latency < 12; latency++) begin
          for (int delay = 0; delay < 12; delay++) begin
            int taken;
            taken = presented[presented.size() - 1 - latency];
            if (taken < 0
                || scale(filtered(input_i, taken - delay), shift) != cic_i
                || scale(filtered(input_q, taken - delay), shift) != cic_q) begin
              candidate[latency][delay] = 1'b0;
            end
          end
        end
      end
      if (offset < 0 && outputs == warmup + 15) begin
        int found;
        found = 0;
        foreach (candidate[latency, delay]) begin
          if (candidate[latency][delay]) begin
            found++;
            take_latency = latency;
            offset = delay;
          end
        end
        if (found != 1) begin
          $error("%0d alignments with the reference", found);
          errors++;
          offset = -1;
        end
      end else if (outputs >= warmup && offset >= 0) begin
        int taken;
        logic signed [15:0] want_i;
        logic signed [15:0] want_q;
        if (first_checked < 0) begin
          first_checked = outputs;
        end
        taken = presented[presented.size() - 1 - take_latency];
        checked <= checked + 1;
        if (taken < 0) begin
          $error("output %0d: no sample taken %0d cycles earlier", outputs, take_latency);
          errors++;
        end else begin
          want_i = scale(filtered(input_i, taken - offset), shift);
          want_q = scale(filtered(input_q, taken - offset), shift);
          if (cic_i !== want_i || cic_q !== want_q) begin
            $error("output %0d: got %0d %0d, want %0d %0d", outputs, cic_i, cic_q, want_i, want_q);
            errors++;
          end
          if (outputs > first_checked && taken - last_taken != effective_ratio) begin
            $error("output %0d taken %0d samples after the last, ratio %0d", outputs,
                   taken - last_taken, effective_ratio);
            errors++;
          end
          last_taken <= taken;
        end
      end
    end
  end

  // SEQUENCES

  task automatic run_case(input int ratio_value, input int shift_value, input int input_kind,
                          input longint value_i, input longint value_q, input int count,
                          input int sample_spacing);
    running = 1'b0;
    repeat (20) @(posedge clk);
    ratio = 13'(ratio_value);
    shift = 6'(shift_value);
    effective_ratio = (ratio_value < 4) ? 4 : (ratio_value > 4096) ? 4096 : ratio_value;
    build_response(effective_ratio);
    input_i.delete();
    input_q.delete();
    presented.delete();
    kind = input_kind;
    constant_i = value_i;
    constant_q = value_q;
    spacing = sample_spacing;
    @(posedge clk);
    restart <= 1'b1;
    @(posedge clk);
    restart <= 1'b0;
    outputs = 0;
    first_checked = -1;
    countdown = 0;
    @(posedge clk);
    running = 1'b1;
    wait (outputs >= warmup + count);
    running = 1'b0;
    $display("ratio %0d shift %0d spacing %0d: %0d outputs, last %0d %0d",
             ratio_value, shift_value, sample_spacing, outputs, cic_i, cic_q);
  endtask

  task automatic expect_dc(input logic signed [15:0] want_i, input logic signed [15:0] want_q);
    if (cic_i !== want_i || cic_q !== want_q) begin
      $error("DC output %0d %0d, want %0d %0d", cic_i, cic_q, want_i, want_q);
      errors++;
    end
  endtask

  initial begin
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    // Random input against the reference, the fastest input rate included
    run_case(4, 8, 1, 0, 0, 200, 0);
    run_case(4, 8, 1, 0, 0, 200, 2);
    run_case(4, 2, 1, 0, 0, 100, 4);
    run_case(17, 17, 1, 0, 0, 50, 4);
    run_case(333, 34, 1, 0, 0, 8, 3);
    run_case(4096, 48, 1, 0, 0, 3, 2);

    // DC gain is R^4 / 2^SHIFT
    run_case(4, 8, 0, 1000, -2000, 4, 4);
    expect_dc(16'sd1000, -16'sd2000);
    run_case(32, 20, 0, -2896, 2896, 4, 4);
    expect_dc(-16'sd2896, 16'sd2896);
    run_case(4096, 48, 0, 2896, -1, 2, 4);
    expect_dc(16'sd2896, -16'sd1);
    run_case(1000, 40, 0, 2000, -2000, 3, 4);
    expect_dc(16'sd1818, -16'sd1819);
    run_case(64, 20, 0, 2896, -2896, 3, 4);
    expect_dc(16'sd32767, -16'sd32768);

    // Shifts beyond the growth leave the sign
    run_case(4, 62, 1, 0, 0, 20, 4);
    run_case(4, 63, 1, 0, 0, 20, 4);

    // Out-of-range ratios are clamped
    run_case(2, 8, 1, 0, 0, 20, 2);
    run_case(5000, 48, 1, 0, 0, 2, 2);

    $display("checked %0d outputs, errors %0d, output %0d cycles after the take, %0d samples behind",
             checked, errors, take_latency, offset);
    if (errors != 0 || checked == 0) begin
      $fatal(1, "FAIL cic_decimator");
    end
    $display("PASS cic_decimator");
    $finish;
  end

endmodule
