// Acquisition aid testbench: the frequency word, aid_active and stage on every CIC sample against the model.
`timescale 1ns / 1ps

module costas_aid_tb;

  // CLOCK AND DUT
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic restart = 1'b0;

  always #3.571 clk = ~clk;

  logic        [31:0] carrier_freq;
  logic        [4:0]  kp_shift;
  logic        [4:0]  ki_shift;
  logic        [4:0]  aid_gain_shift;
  logic        [15:0] aid_handover;
  logic               carrier_lock = 1'b0;
  logic               squelch = 1'b1;
  logic               cic_valid = 1'b0;
  logic signed [15:0] cic_i = '0;
  logic signed [15:0] cic_q = '0;
  logic               mf_valid = 1'b0;
  logic               mf_phase = 1'b0;
  logic signed [15:0] mf_i = '0;
  logic signed [15:0] mf_q = '0;
  logic        [31:0] freq_word;
  logic               aid_active;

  costas_loop u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .restart        (restart),
    .carrier_freq   (carrier_freq),
    .kp_shift       (kp_shift),
    .ki_shift       (ki_shift),
    .aid_enable     (1'b1),
    .aid_gain_shift (aid_gain_shift),
    .aid_handover   (aid_handover),
    .carrier_lock   (carrier_lock),
    .squelch        (squelch),
    .cic_valid      (cic_valid),
    .cic_i          (cic_i),
    .cic_q          (cic_q),
    .mf_valid       (mf_valid),
    .mf_phase       (mf_phase),
    .mf_i           (mf_i),
    .mf_q           (mf_q),
    .freq_word      (freq_word),
    .aid_active     (aid_active)
  );

  // STAGE
  // 0 Costas loop, 1 wide, 2 narrow, 3 fine
  logic [1:0] stage;

  always_comb begin
    if (!aid_active) begin
      stage = 2'd0;
    end else if (!u_dut.aid_narrow) begin
      stage = 2'd1;
    end else if (u_dut.aid_fine) begin
      stage = 2'd3;
    end else begin
      stage = 2'd2;
    end
  end

  // FILES
  string folder;
  int    stimulus_file;
  int    expected_file;
  int    samples;
  int    failures = 0;
  int    checked = 0;
  int    starts = 0;

  task automatic compare(input int sample);
    logic [31:0] expected_word;
    int          expected_active;
    int          expected_stage;
    int          expected_starts;
    int          segment;
    void'($fscanf(expected_file, "%h %d %d %d %d\n", expected_word, expected_active, expected_stage,
                  expected_starts, segment));
    checked = checked + 1;
    starts  = expected_starts;
    if (freq_word !== expected_word || aid_active !== expected_active[0] || stage !== expected_stage[1:0]) begin
      failures = failures + 1;
      if (failures <= 10) begin
        $display("MISMATCH sample %0d start %0d segment %0d: freq_word %h aid_active %0d stage %0d, expected %h %0d %0d",
                 sample, expected_starts, segment, freq_word, aid_active, stage, expected_word,
                 expected_active, expected_stage);
      end
    end
  endtask

  initial begin
    int value_i;
    int value_q;
    int squelch_value;
    int lock_value;
    int strobe;
    int output_i;
    int output_q;
    int config_file;
    int kp;
    int ki;
    int gain;
    int limit;

    if (!$value$plusargs("dir=%s", folder)) begin
      folder = ".";
    end
    config_file = $fopen({folder, "/config.txt"}, "r");
    stimulus_file = $fopen({folder, "/stimulus.txt"}, "r");
    expected_file = $fopen({folder, "/expected.txt"}, "r");
    if (config_file == 0 || stimulus_file == 0 || expected_file == 0) begin
      $fatal(1, "FAIL cannot open the files in %s", folder);
    end
    void'($fscanf(config_file, "%h %d %d %d %d %d\n", carrier_freq, kp, ki, gain, limit, samples));
    kp_shift       = kp[4:0];
    ki_shift       = ki[4:0];
    aid_gain_shift = gain[4:0];
    aid_handover   = limit[15:0];

    // reset, then a restart starts the aid
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    restart = 1'b1;
    @(negedge clk);
    restart = 1'b0;

    // One CIC sample a slot of 16 cycles. The aid's block pipeline settles
    // by cycle 14, so a strobe on cycle 15 follows the sample as in the
    // model, and the word is compared on cycle 8 of the next slot, after
    // the Costas update and before the next block's.
    for (int sample = 0; sample < samples; sample++) begin
      void'($fscanf(stimulus_file, "%d %d %d %d %d %d %d\n", value_i, value_q, squelch_value, lock_value,
                    strobe, output_i, output_q));
      @(negedge clk);
      mf_valid     = 1'b0;
      cic_valid    = 1'b1;
      cic_i        = value_i[15:0];
      cic_q        = value_q[15:0];
      squelch      = squelch_value[0];
      carrier_lock = lock_value[0];
      @(negedge clk);
      cic_valid = 1'b0;
      repeat (7) @(negedge clk);
      if (sample > 0) begin
        compare(sample - 1);
      end
      repeat (7) @(negedge clk);
      mf_valid = strobe != 0;
      mf_phase = strobe == 2;
      mf_i     = output_i[15:0];
      mf_q     = output_q[15:0];
    end
    @(negedge clk);
    mf_valid = 1'b0;
    repeat (8) @(negedge clk);
    compare(samples - 1);

    if (failures != 0) begin
      $fatal(1, "FAIL %0d of %0d samples mismatched", failures, checked);
    end
    $display("PASS %0d samples, %0d aid starts", checked, starts);
    $finish;
  end

endmodule
