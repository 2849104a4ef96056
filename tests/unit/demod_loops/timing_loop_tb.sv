// Timing loop testbench: a detector held late drives the step into its clamp.
`timescale 1ns / 1ps

module timing_loop_tb;

  // CLOCK AND DUT
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic restart = 1'b0;

  always #3.571 clk = ~clk;

  logic               cic_valid = 1'b0;
  logic               mf_valid = 1'b0;
  logic               mf_phase = 1'b0;
  logic signed [15:0] mf_i = '0;
  logic signed [15:0] mf_q = '0;
  logic               mf_strobe;
  logic               mf_strobe_phase;

  timing_loop u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .restart         (restart),
    .symbol_step     (32'h0EFACACF),
    .kp_shift        (5'd4),
    .ki_shift        (5'd8),
    .cic_ratio       (13'd4),
    .cic_valid       (cic_valid),
    .mf_valid        (mf_valid),
    .mf_phase        (mf_phase),
    .mf_i            (mf_i),
    .mf_q            (mf_q),
    .mf_strobe       (mf_strobe),
    .mf_strobe_phase (mf_strobe_phase)
  );

  // CIC SAMPLES
  // Every 16 cycles (R = 4); +sample_spacing=N gives a faster, out-of-contract feed.
  int sample_spacing = 16;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    cic_valid <= rst_n && (cycle % sample_spacing == 0);
  end

  // FILTER OUTPUTS
  // Each output follows its strobe by 40 cycles. Symbols alternate, and each
  // mid-phase output carries the sign of the next symbol, which reads as late.
  int   countdown = 0;
  logic pending_phase;
  logic symbol_positive = 1'b0;

  always @(posedge clk) begin
    mf_valid <= 1'b0;
    if (mf_strobe) begin
      countdown     <= 40;
      pending_phase <= mf_strobe_phase;
    end else if (countdown > 1) begin
      countdown <= countdown - 1;
    end else if (countdown == 1) begin
      countdown <= 0;
      mf_valid  <= 1'b1;
      mf_phase  <= pending_phase;
      if (pending_phase) begin
        mf_i <= symbol_positive ? -16'sd12000 : 16'sd12000;
        mf_q <= '0;
      end else begin
        symbol_positive <= !symbol_positive;
        mf_i <= symbol_positive ? -16'sd8192 : 16'sd8192;
        mf_q <= 16'sd100;
      end
    end
  end

  // CHECKS
  int last_strobe = -1;
  int least_spacing = 1 << 30;
  int strobes = 0;
  int clamped = 0;

  always @(posedge clk) begin
    if (mf_strobe) begin
      if (last_strobe >= 0 && cycle - last_strobe < least_spacing) begin
        least_spacing = cycle - last_strobe;
      end
      last_strobe = cycle;
      strobes = strobes + 1;
    end
    if (u_dut.step == u_dut.step_limit) begin
      clamped = clamped + 1;
    end
  end

  initial begin
    void'($value$plusargs("sample_spacing=%d", sample_spacing));
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    restart = 1'b1;
    @(posedge clk);
    restart = 1'b0;
    if ($test$plusargs("break_update")) begin
      force u_dut.correction_valid = 1'b0;
    end
    repeat (200000) @(posedge clk);
    $display("RESULT strobes %0d least spacing %0d cycles, clamped for %0d cycles, step %0d limit %0d",
             strobes, least_spacing, clamped, u_dut.step, u_dut.step_limit);
    if (strobes < 500 || clamped == 0 || least_spacing < 256) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
