// Four-stage complex CIC decimator with the two rails sharing each adder.
module cic_decimator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               restart,
  input  logic [12:0]        ratio,
  input  logic [5:0]         shift,
  input  logic               mix_valid,
  input  logic signed [15:0] mix_i,
  input  logic signed [15:0] mix_q,
  output logic               cic_valid,
  output logic signed [15:0] cic_i,
  output logic signed [15:0] cic_q
);

  // The mixer output stays within 13 bits (at most 2,896), and 13 bits grown
  // by 4096^4 fit 61 bits exactly. Wrap-around in the integrators is intended
  // and cancels in the combs.
  localparam int WIDTH = 61;
  localparam int STAGES = 4;

  // INTEGRATORS

  // Each stage has one adder for both rails. The in-phase rail is updated in
  // the sample's cycle and the quadrature rail in the next. The two states of
  // a stage swap registers at every update, so the adder always reads the
  // front register and writes the back one. Samples come at most one in two
  // cycles, so the pair is back in order before the next sample.
  logic signed [WIDTH-1:0] front [STAGES];  // in-phase when idle
  logic signed [WIDTH-1:0] back [STAGES];   // quadrature when idle
  logic signed [15:0]      held_q;
  logic                    second;
  logic signed [WIDTH-1:0] addend;

  assign addend = second ? WIDTH'(held_q) : WIDTH'(mix_i);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_q <= '0;
      second <= 1'b0;
      for (int stage = 0; stage < STAGES; stage++) begin
        front[stage] <= '0;
        back[stage]  <= '0;
      end
    end else if (restart) begin
      second <= 1'b0;
      for (int stage = 0; stage < STAGES; stage++) begin
        front[stage] <= '0;
        back[stage]  <= '0;
      end
    end else begin
      second <= mix_valid;
      if (mix_valid) begin
        held_q <= mix_q;
      end
      if (mix_valid || second) begin
        back[0] <= front[0] + addend;
        for (int stage = 1; stage < STAGES; stage++) begin
          back[stage] <= front[stage] + front[stage-1];
        end
        for (int stage = 0; stage < STAGES; stage++) begin
          front[stage] <= back[stage];
        end
      end
    end
  end

  // DECIMATION

  // Ratios outside 4 to 4,096 are clamped: below 4 the combs could not finish
  // between outputs, and above 4,096 the growth would overflow WIDTH.
  logic [12:0] ratio_last;
  logic [12:0] sample_count;
  logic        take;

  always_comb begin
    if (ratio < 13'd4) begin
      ratio_last = 13'd3;
    end else if (ratio > 13'd4096) begin
      ratio_last = 13'd4095;
    end else begin
      ratio_last = ratio - 13'd1;
    end
  end

  assign take = mix_valid && (sample_count >= ratio_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
    end else if (restart) begin
      sample_count <= '0;
    end else if (mix_valid) begin
      sample_count <= take ? 13'd0 : sample_count + 13'd1;
    end
  end

  // COMBS

  // One subtractor a rail runs the four comb stages in four cycles. Outputs
  // are at least eight cycles apart, four samples at one in two cycles. The
  // delays rotate by one stage at each step, so the subtractor always reads
  // the head of the line and the line is back in order after four steps.
  logic signed [WIDTH-1:0] comb_i;
  logic signed [WIDTH-1:0] comb_q;
  logic signed [WIDTH-1:0] delay_i [STAGES];
  logic signed [WIDTH-1:0] delay_q [STAGES];
  logic                    comb_busy;
  logic [1:0]              comb_stage;
  logic                    scale_i;
  logic                    scale_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_i     <= '0;
      comb_q     <= '0;
      comb_busy  <= 1'b0;
      comb_stage <= '0;
      for (int stage = 0; stage < STAGES; stage++) begin
        delay_i[stage] <= '0;
        delay_q[stage] <= '0;
      end
    end else if (restart) begin
      comb_busy  <= 1'b0;
      comb_stage <= '0;
      for (int stage = 0; stage < STAGES; stage++) begin
        delay_i[stage] <= '0;
        delay_q[stage] <= '0;
      end
    end else begin
      if (take) begin
        comb_i     <= front[STAGES-1];
        comb_q     <= back[STAGES-1];
        comb_busy  <= 1'b1;
        comb_stage <= '0;
      end else if (comb_busy) begin
        comb_i <= comb_i - delay_i[0];
        comb_q <= comb_q - delay_q[0];
        for (int stage = 0; stage < STAGES - 1; stage++) begin
          delay_i[stage] <= delay_i[stage+1];
          delay_q[stage] <= delay_q[stage+1];
        end
        delay_i[STAGES-1] <= comb_i;
        delay_q[STAGES-1] <= comb_q;
        comb_stage        <= comb_stage + 2'd1;
        comb_busy         <= (comb_stage != 2'd3);
      end
    end
  end

  // SCALING

  // One scaler serves both rails, in-phase first. Only the 16 result bits are
  // shifted out, and the bits from SHIFT + 15 up are checked against the sign
  // for saturation.
  logic signed [WIDTH-1:0]    scale_in;
  logic [WIDTH-1:0]           beyond_sign;
  logic [WIDTH-1:0]           outside;
  logic signed [WIDTH+17:0]   extended;
  logic signed [15:0]         window;
  logic                       overflow;
  logic signed [15:0]         scaled;

  assign scale_in = scale_q ? comb_q : comb_i;
  assign beyond_sign = scale_in ^ {WIDTH{scale_in[WIDTH-1]}};
  assign outside = {WIDTH{1'b1}} << (7'(shift) + 7'd15);
  assign overflow = |(beyond_sign & outside);
  assign extended = {{18{scale_in[WIDTH-1]}}, scale_in};  // SHIFT up to 63
  assign window = extended[7'(shift) +: 16];
  assign scaled = overflow ? (scale_in[WIDTH-1] ? -16'sd32768 : 16'sd32767) : window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_i   <= 1'b0;
      scale_q   <= 1'b0;
      cic_valid <= 1'b0;
      cic_i     <= '0;
      cic_q     <= '0;
    end else if (restart) begin
      scale_i   <= 1'b0;
      scale_q   <= 1'b0;
      cic_valid <= 1'b0;
    end else begin
      scale_i   <= comb_busy && (comb_stage == 2'd3);
      scale_q   <= scale_i;
      cic_valid <= scale_q;
      if (scale_i) begin
        cic_i <= scaled;
      end
      if (scale_q) begin
        cic_q <= scaled;
      end
    end
  end

  // CHECKS

  // Checks start once reset has acted. The flag is kept for the assertions
  // alone, so that a random state before the first reset is not judged.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  input_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen || restart)
    mix_valid |-> (mix_i >= -16'sd4096 && mix_i < 16'sd4096 && mix_q >= -16'sd4096 && mix_q < 16'sd4096))
    else $error("cic_decimator: input beyond 13 bits");

  comb_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen || restart)
    take |-> !(comb_busy || scale_i || scale_q))
    else $error("cic_decimator: output due while the combs are busy");

endmodule
