// Unit testbench of the carrier NCO and mixer.
`timescale 1ns / 1ps

module nco_mixer_tb;

  // CLOCK AND DUT

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic restart = 1'b0;

  always #3.571 clk = ~clk;

  logic [31:0]        freq_word = '0;
  logic               smp_valid = 1'b0;
  logic signed [11:0] smp_i = '0;
  logic signed [11:0] smp_q = '0;
  logic               mix_valid;
  logic signed [15:0] mix_i;
  logic signed [15:0] mix_q;

  nco_mixer u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .restart   (restart),
    .freq_word (freq_word),
    .smp_valid (smp_valid),
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .mix_valid (mix_valid),
    .mix_i     (mix_i),
    .mix_q     (mix_q)
  );

  int errors = 0;
  int checked = 0;

  // REFERENCE

  // The phase used for a sample is the accumulator in the cycle the sample is
  // presented. Sine and cosine are taken at the centre of its 1/1024 step.
  function automatic int trig_value(input int index, input bit cosine);
    real angle;
    angle = 2.0 * 3.14159265358979323846 * (real'(index) + 0.5) / 1024.0;
    return cosine ? int'($floor(2047.0 * $cos(angle) + 0.5)) : int'($floor(2047.0 * $sin(angle) + 0.5));
  endfunction

  logic [31:0] model_phase = '0;
  int          expect_i [$];
  int          expect_q [$];
  int          spacing = 4;
  bit          running = 1'b0;
  int          countdown = 0;
  int          phases_seen [1024];

  logic [31:0] next_phase;

  always @(posedge clk) begin
    smp_valid <= 1'b0;
    next_phase = restart ? 32'd0 : model_phase + freq_word;
    if (rst_n) begin
      model_phase <= next_phase;
      if (!restart && u_dut.phase !== model_phase) begin
        $error("phase %h, want %h", u_dut.phase, model_phase);
        errors++;
      end
    end
    if (running) begin
      if (countdown == 0) begin
        logic signed [11:0] value_i;
        logic signed [11:0] value_q;
        int index;
        int cosine;
        int sine;
        countdown <= spacing - 1;
        value_i = 12'($urandom);
        value_q = 12'($urandom);
        smp_valid <= 1'b1;
        smp_i <= value_i;
        smp_q <= value_q;
        // presented in the next cycle, after this cycle's accumulate
        index = int'(next_phase >> 22);
        phases_seen[index]++;
        cosine = trig_value(index, 1'b1);
        sine = trig_value(index, 1'b0);
        expect_i.push_back((int'(value_i) * cosine + int'(value_q) * sine) >>> 11);
        expect_q.push_back((int'(value_q) * cosine - int'(value_i) * sine) >>> 11);
      end else begin
        countdown <= countdown - 1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && mix_valid) begin
      if (expect_i.size() == 0) begin
        $error("output without a sample");
        errors++;
      end else begin
        int want_i;
        int want_q;
        want_i = expect_i.pop_front();
        want_q = expect_q.pop_front();
        checked++;
        if (int'(mix_i) != want_i || int'(mix_q) != want_q) begin
          $error("mix %0d %0d, want %0d %0d", mix_i, mix_q, want_i, want_q);
          errors++;
        end
      end
    end
  end

  // TABLE

  // Every table entry against the exact value, through the DUT's own lookup
  task automatic check_table();
    for (int index = 0; index < 256; index++) begin
      int want;
      want = trig_value(index, 1'b0);
      if (int'(u_dut.quarter_table[index]) != want) begin
        $error("table %0d is %0d, want %0d", index, u_dut.quarter_table[index], want);
        errors++;
      end
    end
  endtask

  // SEQUENCES

  task automatic run_case(input logic [31:0] word, input int sample_spacing, input int count);
    running = 1'b0;
    repeat (10) @(posedge clk);
    freq_word <= word;
    spacing = sample_spacing;
    @(posedge clk);
    restart <= 1'b1;
    @(posedge clk);
    restart <= 1'b0;
    countdown = 0;
    running = 1'b1;
    repeat (count * sample_spacing) @(posedge clk);
    running = 1'b0;
    repeat (10) @(posedge clk);
  endtask

  initial begin
    int missing;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    check_table();
    run_case(32'h0040_0000 + 32'd12345, 4, 3000);  // about one table step a cycle
    run_case(32'hFFC0_0000 - 32'd777, 2, 3000);    // negative, samples one in two
    run_case(32'h1234_5678, 3, 2000);
    run_case(32'd0, 4, 50);
    missing = 0;
    foreach (phases_seen[index]) begin
      if (phases_seen[index] == 0) missing++;
    end
    $display("checked %0d samples, %0d of 1024 phase steps not visited, errors %0d",
             checked, missing, errors);
    if (errors != 0 || checked == 0 || expect_i.size() != 0) begin
      $fatal(1, "FAIL nco_mixer");
    end
    $display("PASS nco_mixer");
    $finish;
  end

endmodule
