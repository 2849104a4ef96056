// Second- and fourth-moment SNR estimator with bit-serial square root and divide.
module snr_estimator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               restart,
  input  logic               locked,
  input  logic               mf_valid,
  input  logic               mf_phase,
  input  logic signed [15:0] mf_i,
  input  logic signed [15:0] mf_q,
  output logic        [15:0] snr,
  output logic               snr_valid
);

  // Out of lock the estimator is held as at a restart, so that a window
  // holds only symbols in lock and a partial one is discarded.
  logic clear;

  assign clear = restart || !locked;

  typedef enum logic [1:0] {
    IDLE,
    ROOT,
    SETUP,
    DIVIDE
  } state_t;

  // SEQUENCE
  // Each in-phase output runs the steps below once; the estimate follows
  // the 256th. Outputs are at least 256 cycles apart, so steps never overlap.
  logic        [3:0]  step;
  logic        [15:0] magnitude_i;
  logic        [15:0] magnitude_q;

  // MULTIPLIER
  // 20x20 unsigned, split into two 20x10 halves summed in the next cycle.
  logic        [19:0] multiplier_a;
  logic        [19:0] multiplier_b;
  logic        [29:0] partial_low;
  logic        [29:0] partial_high;
  logic        [39:0] product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_low  <= '0;
      partial_high <= '0;
      product      <= '0;
    end else begin
      partial_low  <= multiplier_a * multiplier_b[9:0];
      partial_high <= multiplier_a * multiplier_b[19:10];
      product      <= {partial_high, 10'd0} + {10'd0, partial_low};
    end
  end

  // MOMENTS
  logic        [31:0] square_i;
  logic        [19:0] power;
  logic        [27:0] power_sum;
  logic        [47:0] square_sum;
  logic        [7:0]  count;
  logic        [19:0] second_moment;
  logic        [39:0] fourth_moment;
  logic signed [41:0] radicand;
  logic               settled;        // first window after a restart is done

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step          <= '0;
      magnitude_i   <= '0;
      magnitude_q   <= '0;
      multiplier_a  <= '0;
      multiplier_b  <= '0;
      square_i      <= '0;
      power         <= '0;
      power_sum     <= '0;
      square_sum    <= '0;
      count         <= '0;
      second_moment <= '0;
      fourth_moment <= '0;
      radicand      <= '0;
      settled       <= 1'b0;
    end else if (clear) begin
      step          <= '0;
      magnitude_i   <= '0;
      magnitude_q   <= '0;
      multiplier_a  <= '0;
      multiplier_b  <= '0;
      square_i      <= '0;
      power         <= '0;
      power_sum     <= '0;
      square_sum    <= '0;
      count         <= '0;
      second_moment <= '0;
      fourth_moment <= '0;
      radicand      <= '0;
      settled       <= 1'b0;
    end else begin
      if (step != 4'd0) begin
        step <= step + 4'd1;
      end
      case (step)
        4'd0: begin
          if (mf_valid && !mf_phase) begin
            magnitude_i <= mf_i[15] ? 16'(-mf_i) : mf_i;
            magnitude_q <= mf_q[15] ? 16'(-mf_q) : mf_q;
            step        <= 4'd1;
          end
        end
        4'd1: begin
          multiplier_a <= {4'd0, magnitude_i};
          multiplier_b <= {4'd0, magnitude_i};
        end
        4'd2: begin
          multiplier_a <= {4'd0, magnitude_q};
          multiplier_b <= {4'd0, magnitude_q};
        end
        4'd4: begin
          square_i <= product[31:0];
        end
        4'd5: begin
          power <= 20'(({1'b0, square_i} + {1'b0, product[31:0]}) >> 12);
        end
        4'd6: begin
          multiplier_a <= power;
          multiplier_b <= power;
        end
        4'd9: begin
          power_sum    <= power_sum + 28'(power);
          square_sum   <= square_sum + 48'(product);
          count        <= count + 8'd1;
          if (count != 8'd255) begin
            step <= 4'd0;
          end
        end
        4'd10: begin
          second_moment <= power_sum[27:8];
          fourth_moment <= square_sum[47:8];
          multiplier_a  <= power_sum[27:8];
          multiplier_b  <= power_sum[27:8];
          power_sum     <= '0;
          square_sum    <= '0;
        end
        4'd13: begin
          radicand <= {1'b0, product, 1'b0} - {2'b00, fourth_moment};
          settled  <= 1'b1;
          step     <= 4'd0;
        end
        default: begin
        end
      endcase
    end
  end

  // SQUARE ROOT AND DIVIDE
  state_t             state;
  logic               radicand_ready;
  logic        [4:0]  iteration;
  logic        [39:0] root_input;
  logic        [21:0] remainder;
  logic        [19:0] root;
  logic        [23:0] remainder_shifted;
  logic        [23:0] trial;
  logic signed [20:0] noise;
  logic        [27:0] numerator;
  logic        [20:0] division_remainder;
  logic        [21:0] division_shifted;
  logic               quotient_bit;
  logic        [14:0] quotient;

  assign remainder_shifted = {remainder, root_input[39:38]};
  assign trial             = {2'b00, root, 2'b01};
  assign division_shifted  = {division_remainder, numerator[27]};
  assign quotient_bit      = division_shifted >= 22'(noise);

  // The first window after a restart or a loss of lock holds the end of the
  // loops' pull-in, which reads as amplitude noise and pulls the estimate
  // down. It is dropped, so the first estimate follows the 512th in-phase
  // output in lock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      radicand_ready <= 1'b0;
    end else if (clear) begin
      radicand_ready <= 1'b0;
    end else begin
      radicand_ready <= (step == 4'd13) && settled;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state              <= IDLE;
      iteration          <= '0;
      root_input         <= '0;
      remainder          <= '0;
      root               <= '0;
      noise              <= '0;
      numerator          <= '0;
      division_remainder <= '0;
      quotient           <= '0;
      snr                <= '0;
      snr_valid          <= 1'b0;
    end else if (clear) begin
      state              <= IDLE;
      iteration          <= '0;
      root_input         <= '0;
      remainder          <= '0;
      root               <= '0;
      noise              <= '0;
      numerator          <= '0;
      division_remainder <= '0;
      quotient           <= '0;
      snr                <= '0;
      snr_valid          <= snr != 16'd0;    // renews the selector's copy to 0
    end else begin
      snr_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (radicand_ready) begin
            if (radicand <= 42'sd0) begin
              snr       <= '0;
              snr_valid <= 1'b1;
            end else begin
              root_input <= radicand > 42'sd1099511627775 ? 40'hFF_FFFF_FFFF : radicand[39:0];
              remainder  <= '0;
              root       <= '0;
              iteration  <= 5'd19;
              state      <= ROOT;
            end
          end
        end

        ROOT: begin
          root_input <= {root_input[37:0], 2'b00};
          if (remainder_shifted >= trial) begin
            remainder <= 22'(remainder_shifted - trial);
            root      <= {root[18:0], 1'b1};
          end else begin
            remainder <= remainder_shifted[21:0];
            root      <= {root[18:0], 1'b0};
          end
          iteration <= iteration - 5'd1;
          if (iteration == 5'd0) begin
            state <= SETUP;
          end
        end

        SETUP: begin
          noise              <= 21'({1'b0, second_moment}) - 21'({1'b0, root});
          numerator          <= {root, 8'd0};
          division_remainder <= '0;
          quotient           <= '0;
          iteration          <= 5'd27;
          state              <= DIVIDE;
        end

        DIVIDE: begin
          if (iteration == 5'd27 && (noise <= 21'sd0 || {8'd0, root, 8'd0} >= {noise[19:0], 16'd0})) begin
            snr       <= 16'hFFFF;
            snr_valid <= 1'b1;
            state     <= IDLE;
          end else begin
            numerator <= {numerator[26:0], 1'b0};
            if (quotient_bit) begin
              division_remainder <= 21'(division_shifted - 22'(noise));
            end else begin
              division_remainder <= division_shifted[20:0];
            end
            quotient  <= {quotient[13:0], quotient_bit};
            iteration <= iteration - 5'd1;
            if (iteration == 5'd0) begin
              snr       <= {quotient[14:0], quotient_bit};
              snr_valid <= 1'b1;
              state     <= IDLE;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
