// In-phase/mid-phase data-transition tracking loop and timing NCO.
module timing_loop (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               restart,
  input  logic        [31:0] symbol_step,
  input  logic        [4:0]  kp_shift,
  input  logic        [4:0]  ki_shift,
  input  logic        [12:0] cic_ratio,
  input  logic               cic_valid,
  input  logic               mf_valid,
  input  logic               mf_phase,
  input  logic signed [15:0] mf_i,
  input  logic signed [15:0] mf_q,
  output logic               mf_strobe,
  output logic               mf_strobe_phase
);

  // STEP LIMIT
  // The least number of CIC samples between strobes is ceil(64 / ratio), so
  // that strobes are never closer than 256 cycles at 4 cycles a sample.
  logic [4:0]  least_samples;
  logic [31:0] step_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      least_samples <= 5'd16;
    end else if (cic_ratio >= 13'd64) begin
      least_samples <= 5'd1;
    end else if (cic_ratio >= 13'd32) begin
      least_samples <= 5'd2;
    end else if (cic_ratio >= 13'd22) begin
      least_samples <= 5'd3;
    end else if (cic_ratio >= 13'd16) begin
      least_samples <= 5'd4;
    end else if (cic_ratio >= 13'd13) begin
      least_samples <= 5'd5;
    end else if (cic_ratio >= 13'd11) begin
      least_samples <= 5'd6;
    end else if (cic_ratio >= 13'd10) begin
      least_samples <= 5'd7;
    end else if (cic_ratio >= 13'd8) begin
      least_samples <= 5'd8;
    end else if (cic_ratio >= 13'd7) begin
      least_samples <= 5'd10;
    end else if (cic_ratio >= 13'd6) begin
      least_samples <= 5'd11;
    end else if (cic_ratio >= 13'd5) begin
      least_samples <= 5'd13;
    end else begin
      least_samples <= 5'd16;
    end
  end

  // floor((2^32 - 1) / least_samples)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_limit <= 32'd268435455;
    end else begin
      case (least_samples)
        5'd1:    step_limit <= 32'd4294967295;
        5'd2:    step_limit <= 32'd2147483647;
        5'd3:    step_limit <= 32'd1431655765;
        5'd4:    step_limit <= 32'd1073741823;
        5'd5:    step_limit <= 32'd858993459;
        5'd6:    step_limit <= 32'd715827882;
        5'd7:    step_limit <= 32'd613566756;
        5'd8:    step_limit <= 32'd536870911;
        5'd10:   step_limit <= 32'd429496729;
        5'd11:   step_limit <= 32'd390451572;
        5'd13:   step_limit <= 32'd330382099;
        default: step_limit <= 32'd268435455;
      endcase
    end
  end

  // TIMING NCO
  logic [31:0] accumulator;
  logic [31:0] step;
  logic [32:0] accumulator_next;

  assign accumulator_next = {1'b0, accumulator} + {1'b0, step};
  assign mf_strobe        = cic_valid && accumulator_next[32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator     <= '0;
      mf_strobe_phase <= 1'b0;
    end else if (restart) begin
      accumulator     <= '0;
      mf_strobe_phase <= 1'b0;
    end else if (cic_valid) begin
      accumulator <= accumulator_next[31:0];
      if (accumulator_next[32]) begin
        mf_strobe_phase <= !mf_strobe_phase;
      end
    end
  end

  // DTTL ERROR
  logic               have_inphase;
  logic               have_midphase;
  logic               inphase_positive_i;
  logic               inphase_positive_q;
  logic signed [15:0] midphase_i;
  logic signed [15:0] midphase_q;
  logic signed [16:0] term_i;
  logic signed [16:0] term_q;
  logic               positive_i;
  logic               positive_q;
  logic               update_start;
  logic               error_valid;
  logic signed [16:0] error;

  assign positive_i   = mf_i >= 16'sd0;
  assign positive_q   = mf_q >= 16'sd0;
  assign update_start = mf_valid && !mf_phase && have_inphase && have_midphase;

  always_comb begin
    term_i = '0;
    term_q = '0;
    if (positive_i != inphase_positive_i) begin
      term_i = positive_i ? 17'(midphase_i) : -17'(midphase_i);
    end
    if (positive_q != inphase_positive_q) begin
      term_q = positive_q ? 17'(midphase_q) : -17'(midphase_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_inphase       <= 1'b0;
      have_midphase      <= 1'b0;
      inphase_positive_i <= 1'b0;
      inphase_positive_q <= 1'b0;
      midphase_i         <= '0;
      midphase_q         <= '0;
      error_valid        <= 1'b0;
      error              <= '0;
    end else if (restart) begin
      have_inphase       <= 1'b0;
      have_midphase      <= 1'b0;
      inphase_positive_i <= 1'b0;
      inphase_positive_q <= 1'b0;
      midphase_i         <= '0;
      midphase_q         <= '0;
      error_valid        <= 1'b0;
      error              <= '0;
    end else begin
      error_valid <= update_start;
      if (update_start) begin
        error <= term_i + term_q;
      end
      if (mf_valid && mf_phase) begin
        have_midphase <= 1'b1;
        midphase_i    <= mf_i;
        midphase_q    <= mf_q;
      end
      if (mf_valid && !mf_phase) begin
        have_inphase       <= 1'b1;
        inphase_positive_i <= positive_i;
        inphase_positive_q <= positive_q;
      end
    end
  end

  // LOOP FILTER
  logic signed [32:0] error_wide;
  logic signed [48:0] error_high;
  logic               shift_valid;
  logic signed [32:0] proportional_next;
  logic signed [48:0] increment;
  logic               integrate_valid;
  logic signed [32:0] proportional;
  logic signed [48:0] integrator;         // 16 fraction bits
  logic               correction_valid;
  logic signed [33:0] correction;
  logic signed [34:0] step_sum;
  logic               step_valid;
  logic signed [34:0] limit_wide;

  assign error_wide = {error, 16'd0};
  assign error_high = {error, 32'd0};
  assign step_sum   = 35'(correction) + 35'({1'b0, symbol_step});
  assign limit_wide = {3'b000, step_limit};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_valid       <= 1'b0;
      proportional_next <= '0;
      increment         <= '0;
      integrate_valid   <= 1'b0;
      proportional      <= '0;
      integrator        <= '0;
      correction_valid  <= 1'b0;
      correction        <= '0;
    end else if (restart) begin
      shift_valid       <= 1'b0;
      proportional_next <= '0;
      increment         <= '0;
      integrate_valid   <= 1'b0;
      proportional      <= '0;
      integrator        <= '0;
      correction_valid  <= 1'b0;
      correction        <= '0;
    end else begin
      shift_valid      <= error_valid;
      integrate_valid  <= shift_valid;
      correction_valid <= integrate_valid;
      if (error_valid) begin
        proportional_next <= error_wide >>> kp_shift;
        increment         <= error_high >>> ki_shift;
      end
      if (shift_valid) begin
        proportional <= proportional_next;
        integrator   <= integrator + increment;
      end
      if (integrate_valid) begin
        correction <= 34'(proportional) + 34'(integrator >>> 16);
      end
    end
  end

  // CLAMPED STEP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step       <= 32'd1;
      step_valid <= 1'b0;
    end else begin
      step_valid <= correction_valid;
      if (step_sum > limit_wide) begin
        step <= step_limit;
      end else if (step_sum < 35'sd1) begin
        step <= 32'd1;
      end else begin
        step <= step_sum[31:0];
      end
    end
  end

  // UPDATE LATENCY AND STROBE SPACING CHECKS
  // Cycle counters for the assertions only. Checks start once reset has
  // acted, so that a random state before the first reset is not judged.
  bit         reset_seen = 1'b0;
  logic [3:0] latency;
  logic [8:0] since_strobe;
  logic       strobe_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency <= '0;
    end else begin
      assert (!reset_seen || $isunknown(latency) || latency <= 4'd7)
        else $error("timing_loop: step not updated within 7 cycles of the filter output");
      if (restart || step_valid) begin
        latency <= '0;
      end else if (update_start || latency != 4'd0) begin
        latency <= latency + 4'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_strobe <= '0;
      strobe_seen  <= 1'b0;
    end else begin
      assert (!reset_seen || $isunknown({mf_strobe, strobe_seen, since_strobe}) || !(mf_strobe && strobe_seen && since_strobe < 9'd256))
        else $error("timing_loop: strobes %0d cycles apart", since_strobe);
      if (restart) begin
        since_strobe <= '0;
        strobe_seen  <= 1'b0;
      end else if (mf_strobe) begin
        since_strobe <= 9'd1;
        strobe_seen  <= 1'b1;
      end else if (since_strobe != 9'd511) begin
        since_strobe <= since_strobe + 9'd1;
      end
    end
  end

endmodule
