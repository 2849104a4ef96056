// Costas loop testbench: loop filter arithmetic and the update latency check.
`timescale 1ns / 1ps

module costas_loop_tb;

  // CLOCK AND DUT
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic restart = 1'b0;

  always #3.571 clk = ~clk;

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
    .carrier_freq   (32'd1000),
    .kp_shift       (5'd12),
    .ki_shift       (5'd17),
    .aid_enable     (1'b0),
    .aid_gain_shift (5'd3),
    .aid_handover   (16'd30),
    .carrier_lock   (1'b0),
    .squelch        (1'b0),
    .cic_valid      (1'b0),
    .cic_i          (16'sd0),
    .cic_q          (16'sd0),
    .mf_valid       (mf_valid),
    .mf_phase       (mf_phase),
    .mf_i           (mf_i),
    .mf_q           (mf_q),
    .freq_word      (freq_word),
    .aid_active     (aid_active)
  );

  // STIMULUS
  // Expected words follow the model's loop filter: P = (e << 16) >>> 12 and
  // the integrator adds (e << 32) >>> 17 with 16 fraction bits.
  int failures = 0;

  task automatic output_pulse(input logic signed [15:0] in_phase, input logic signed [15:0] quadrature,
                              input logic [31:0] expected);
    @(negedge clk);
    mf_valid = 1'b1;
    mf_phase = 1'b0;
    mf_i     = in_phase;
    mf_q     = quadrature;
    @(negedge clk);
    mf_valid = 1'b0;
    repeat (8) @(negedge clk);
    if (freq_word != expected) begin
      $display("MISMATCH freq_word %0d expected %0d", freq_word, expected);
      failures = failures + 1;
    end
  endtask

  initial begin
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    restart = 1'b1;
    @(negedge clk);
    restart = 1'b0;
    if ($test$plusargs("break_update")) begin
      force u_dut.integrate_valid = 1'b0;
    end
    output_pulse(16'sd8192, 16'sd1000, 32'd17500);
    output_pulse(16'sd8192, 16'sd1000, 32'd18000);
    output_pulse(-16'sd8192, 16'sd1000, 32'd1000 - 32'd16000 + 32'd500);
    output_pulse(-16'sd8192, -16'sd32768, 32'd542155);
    if (failures != 0) begin
      $fatal(1, "FAIL %0d mismatches", failures);
    end
    $display("PASS");
    $finish;
  end

endmodule
