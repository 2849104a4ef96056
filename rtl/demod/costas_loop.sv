// Polarity-type Costas loop with a three-stage frequency-locked acquisition aid.
module costas_loop (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               restart,
  input  logic        [31:0] carrier_freq,
  input  logic        [4:0]  kp_shift,
  input  logic        [4:0]  ki_shift,
  input  logic               aid_enable,
  input  logic        [4:0]  aid_gain_shift,
  input  logic        [15:0] aid_handover,
  input  logic               carrier_lock,
  input  logic               squelch,
  input  logic               cic_valid,
  input  logic signed [15:0] cic_i,
  input  logic signed [15:0] cic_q,
  input  logic               mf_valid,
  input  logic               mf_phase,
  input  logic signed [15:0] mf_i,
  input  logic signed [15:0] mf_q,
  output logic        [31:0] freq_word,
  output logic               aid_active
);

  localparam int WIDE_BLOCKS    = 512;
  localparam int NARROW_WINDOWS = 4;     // windows of 256 blocks before the fine stage
  localparam int WINDOW_LIMIT   = 16;    // windows before the aid starts again
  localparam int QUIET_WINDOWS  = 4;     // windows in a row that end with squelch asserted
  localparam int TRIAL_LIMIT    = 512;   // in-phase outputs without carrier lock after a handover
  localparam int UNLOCKED_LIMIT = 2048;  // in-phase outputs in a row without carrier lock once locked
  localparam int WIDE_SCALE     = 16;
  localparam int NARROW_SCALE   = 23;
  localparam int FINE_SCALE     = 25;

  // AID STATE
  logic               aid_narrow;         // narrow or fine stage
  logic               aid_fine;
  logic signed [23:0] error_hold;
  logic signed [48:0] error_scaled;
  logic signed [47:0] aid_step;
  logic signed [47:0] aid_integrator;     // 16 fraction bits
  logic        [9:0]  wide_blocks;
  logic        [7:0]  window_blocks;
  logic signed [31:0] window_sum;
  logic signed [31:0] window_last;
  logic signed [31:0] window_final;
  logic signed [32:0] pair_now;
  logic signed [32:0] pair_limit;
  logic               pair_small;         // the last two windows' sum below the limit
  logic        [4:0]  narrow_windows;
  logic        [2:0]  quiet_windows;
  logic               window_squelched;
  logic               window_end;
  logic               window_closed;
  logic               pair_ready;
  logic               pair_settled;
  logic               stage_change;
  logic               fine_change;
  logic               aid_updated;
  logic               handover;
  logic               narrow_timeout;
  logic        [10:0] unlocked_outputs;
  logic        [10:0] unlocked_limit;
  logic               trial;              // handed over, no carrier lock seen since
  logic               squelch_seen;       // squelch at the previous in-phase output
  logic               rearm;
  logic               aid_again;          // the aid starts again without a restart

  // COSTAS ERROR
  logic               costas_start;
  logic               error_valid;
  logic signed [15:0] error;
  logic signed [15:0] error_next;

  assign unlocked_limit = trial ? 11'(TRIAL_LIMIT - 1) : 11'(UNLOCKED_LIMIT - 1);
  assign rearm        = mf_valid && !mf_phase && aid_enable && !aid_active && !carrier_lock
                        && (unlocked_outputs == unlocked_limit);
  assign aid_again    = rearm || narrow_timeout;
  assign costas_start = mf_valid && !mf_phase && !aid_active && !rearm;

  always_comb begin
    if (mf_i >= 16'sd0) begin
      error_next = mf_q;
    end else if (mf_q == -16'sd32768) begin
      error_next = 16'sd32767;
    end else begin
      error_next = -mf_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      error       <= '0;
    end else if (restart) begin
      error_valid <= 1'b0;
      error       <= '0;
    end else begin
      error_valid <= costas_start;
      if (costas_start) begin
        error <= error_next;
      end
    end
  end

  // LOOP FILTER
  logic signed [31:0] error_wide;
  logic signed [47:0] error_high;
  logic               shift_valid;
  logic signed [31:0] proportional_next;
  logic signed [47:0] increment;
  logic               integrate_valid;
  logic signed [31:0] proportional;       // held until the next update
  logic signed [47:0] integrator;         // 16 fraction bits
  logic               word_valid;

  assign error_wide = {error, 16'd0};
  assign error_high = {error, 32'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_valid       <= 1'b0;
      proportional_next <= '0;
      increment         <= '0;
    end else if (restart) begin
      shift_valid       <= 1'b0;
      proportional_next <= '0;
      increment         <= '0;
    end else begin
      shift_valid <= error_valid;
      if (error_valid) begin
        proportional_next <= error_wide >>> kp_shift;
        increment         <= error_high >>> ki_shift;
      end
    end
  end

  // AID SAMPLE PIPELINE
  // Every stage sums CIC samples in dumps: one sample in the wide stage, a
  // quarter symbol (8) in the narrow stage and a block (16) in the fine
  // stage. The dump just closed is held for the products.
  logic        [3:0]  block_count;      // CIC samples in the current block
  logic signed [19:0] dump_i;
  logic signed [19:0] dump_q;
  logic signed [19:0] closed_dump_i;
  logic signed [19:0] closed_dump_q;
  logic signed [19:0] previous_dump_i;
  logic signed [19:0] previous_dump_q;
  logic signed [19:0] older_dump_i;     // fine stage: the dump a symbol back
  logic signed [19:0] older_dump_q;
  logic               sample_taken;
  logic               products_first;
  logic               products_second;
  logic               products_third;
  logic               products_fourth;
  logic               product_ready;
  logic               difference_ready;
  logic               block_end;
  logic               sample_block_end;
  logic               dump_end;

  always_comb begin
    if (!aid_narrow) begin
      dump_end = 1'b1;
    end else if (aid_fine) begin
      dump_end = block_count == 4'd15;
    end else begin
      dump_end = block_count[2:0] == 3'd7;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_taken     <= 1'b0;
      sample_block_end <= 1'b0;
      block_count      <= '0;
      dump_i           <= '0;
      dump_q           <= '0;
      closed_dump_i    <= '0;
      closed_dump_q    <= '0;
    end else if (restart || aid_again) begin
      sample_taken     <= 1'b0;
      sample_block_end <= 1'b0;
      block_count      <= '0;
      dump_i           <= '0;
      dump_q           <= '0;
      closed_dump_i    <= '0;
      closed_dump_q    <= '0;
    end else begin
      sample_taken     <= 1'b0;
      sample_block_end <= 1'b0;
      if (cic_valid && aid_active) begin
        block_count      <= block_count + 4'd1;
        sample_block_end <= block_count == 4'd15;
        sample_taken     <= dump_end;
        dump_i           <= dump_end ? '0 : dump_i + 20'(cic_i);
        dump_q           <= dump_end ? '0 : dump_q + 20'(cic_q);
        closed_dump_i    <= dump_i + 20'(cic_i);
        closed_dump_q    <= dump_q + 20'(cic_q);
      end
    end
  end

  // PRODUCTS
  // One 20x20 multiplier, split in two 10-bit halves of the second operand
  // and summed in the next cycle, forms the products of a dump with an
  // earlier one, in turn. The wide and narrow stages take the cross product
  // with the dump before. The fine stage first takes the dot product with
  // the dump a symbol back, whose sign is that of the data between the two,
  // and then the cross product with that sign.
  logic signed [19:0] multiplier_a;
  logic signed [19:0] multiplier_b;
  logic signed [10:0] multiplier_low;
  logic signed [9:0]  multiplier_high;
  logic signed [30:0] partial_low;
  logic signed [29:0] partial_high;
  logic signed [39:0] product;
  logic               partial_valid;
  logic               partial_second;   // second of a pair
  logic               partial_cross;
  logic               product_second;
  logic               product_cross;

  assign multiplier_low  = {1'b0, multiplier_b[9:0]};
  assign multiplier_high = multiplier_b[19:10];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      products_first  <= 1'b0;
      products_second <= 1'b0;
      products_third  <= 1'b0;
      products_fourth <= 1'b0;
      multiplier_a    <= '0;
      multiplier_b    <= '0;
      previous_dump_i <= '0;
      previous_dump_q <= '0;
      older_dump_i    <= '0;
      older_dump_q    <= '0;
    end else if (restart || aid_again) begin
      products_first  <= 1'b0;
      products_second <= 1'b0;
      products_third  <= 1'b0;
      products_fourth <= 1'b0;
      multiplier_a    <= '0;
      multiplier_b    <= '0;
      previous_dump_i <= '0;
      previous_dump_q <= '0;
      older_dump_i    <= '0;
      older_dump_q    <= '0;
    end else begin
      products_first  <= sample_taken;
      products_second <= products_first;
      products_third  <= products_second && aid_fine;
      products_fourth <= products_third;
      if (sample_taken) begin
        multiplier_a <= aid_fine ? older_dump_i : previous_dump_i;
        multiplier_b <= aid_fine ? closed_dump_i : closed_dump_q;
      end else if (products_first) begin
        multiplier_a <= aid_fine ? older_dump_q : previous_dump_q;
        multiplier_b <= aid_fine ? closed_dump_q : closed_dump_i;
        if (!aid_fine) begin
          previous_dump_i <= closed_dump_i;
          previous_dump_q <= closed_dump_q;
        end
      end else if (products_second && aid_fine) begin
        multiplier_a <= older_dump_i;
        multiplier_b <= closed_dump_q;
      end else if (products_third) begin
        multiplier_a    <= older_dump_q;
        multiplier_b    <= closed_dump_i;
        older_dump_i    <= previous_dump_i;
        older_dump_q    <= previous_dump_q;
        previous_dump_i <= closed_dump_i;
        previous_dump_q <= closed_dump_q;
      end
      if (stage_change || fine_change) begin
        previous_dump_i <= '0;
        previous_dump_q <= '0;
        older_dump_i    <= '0;
        older_dump_q    <= '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid  <= 1'b0;
      partial_second <= 1'b0;
      partial_cross  <= 1'b0;
      partial_low    <= '0;
      partial_high   <= '0;
      product_ready  <= 1'b0;
      product_second <= 1'b0;
      product_cross  <= 1'b0;
      product        <= '0;
    end else if (restart || aid_again) begin
      partial_valid  <= 1'b0;
      partial_second <= 1'b0;
      partial_cross  <= 1'b0;
      partial_low    <= '0;
      partial_high   <= '0;
      product_ready  <= 1'b0;
      product_second <= 1'b0;
      product_cross  <= 1'b0;
      product        <= '0;
    end else begin
      partial_valid  <= products_first || products_second || products_third || products_fourth;
      partial_second <= products_second || products_fourth;
      partial_cross  <= !aid_fine || products_third || products_fourth;
      partial_low    <= multiplier_a * multiplier_low;
      partial_high   <= multiplier_a * multiplier_high;
      product_ready  <= partial_valid;
      product_second <= partial_second;
      product_cross  <= partial_cross;
      product        <= (40'(partial_high) <<< 10) + 40'(partial_low);
    end
  end

  // BLOCK SUM AND FREQUENCY ERROR
  logic signed [41:0] block_sum;
  logic signed [41:0] block_scaled;
  logic signed [41:0] dot_sum;
  logic               dot_negative;     // fine stage: the cross product is subtracted
  logic signed [23:0] frequency_error;
  logic               error_ready;
  logic               block_pending;

  assign dot_sum = block_sum + 42'(product);

  always_comb begin
    if (aid_fine) begin
      block_scaled = block_sum >>> FINE_SCALE;
    end else if (aid_narrow) begin
      block_scaled = block_sum >>> NARROW_SCALE;
    end else begin
      block_scaled = block_sum >>> WIDE_SCALE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_sum        <= '0;
      dot_negative     <= 1'b0;
      block_pending    <= 1'b0;
      difference_ready <= 1'b0;
      block_end        <= 1'b0;
    end else if (restart || aid_again) begin
      block_sum        <= '0;
      dot_negative     <= 1'b0;
      block_pending    <= 1'b0;
      difference_ready <= 1'b0;
      block_end        <= 1'b0;
    end else begin
      difference_ready <= product_ready && product_second;
      block_end        <= 1'b0;
      if (sample_block_end) begin
        block_pending <= 1'b1;
      end
      if (product_ready && !product_cross && !product_second) begin
        block_sum <= dot_sum;
      end else if (product_ready && !product_cross) begin
        block_sum    <= '0;
        dot_negative <= dot_sum < 42'sd0;
      end else if (product_ready && (product_second != dot_negative)) begin
        block_sum <= block_sum - 42'(product);
      end else if (product_ready) begin
        block_sum <= block_sum + 42'(product);
      end
      if (block_end) begin
        block_sum    <= '0;
        dot_negative <= 1'b0;
      end
      // a block ends once its last products are in
      if (block_pending && !sample_taken && !products_first && !products_second && !products_third
          && !products_fourth && !partial_valid && !product_ready && !difference_ready && !block_end) begin
        block_pending <= 1'b0;
        block_end     <= 1'b1;
      end
    end
  end

  always_comb begin
    if (block_scaled > 42'sd8388607) begin
      frequency_error = 24'sd8388607;
    end else if (block_scaled < -42'sd8388608) begin
      frequency_error = -24'sd8388608;
    end else begin
      frequency_error = block_scaled[23:0];
    end
  end

  // AID INTEGRATOR
  // steps of twice the wide gain a unit of d in the narrow stage, half in the fine stage
  assign aid_fine     = aid_narrow && (narrow_windows >= 5'(NARROW_WINDOWS));

  always_comb begin
    if (aid_fine) begin
      error_scaled = {{2{error_hold[23]}}, error_hold, 23'd0};
    end else if (aid_narrow) begin
      error_scaled = {error_hold, 25'd0};
    end else begin
      error_scaled = {error_hold[23], error_hold, 24'd0};
    end
  end

  assign aid_step     = 48'(error_scaled >>> aid_gain_shift);
  assign stage_change = aid_updated && !aid_narrow && (wide_blocks == 10'(WIDE_BLOCKS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_ready <= 1'b0;
      error_hold  <= '0;
    end else if (restart || aid_again) begin
      error_ready <= 1'b0;
      error_hold  <= '0;
    end else begin
      error_ready <= block_end;
      if (block_end) begin
        error_hold <= frequency_error;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aid_active     <= 1'b0;
      aid_narrow     <= 1'b0;
      aid_integrator <= '0;
      wide_blocks    <= '0;
      aid_updated    <= 1'b0;
    end else if (restart || aid_again) begin
      aid_active     <= aid_enable;
      aid_narrow     <= 1'b0;
      aid_integrator <= '0;
      wide_blocks    <= '0;
      aid_updated    <= 1'b0;
    end else begin
      aid_updated <= error_ready;
      if (error_ready) begin
        aid_integrator <= aid_integrator + aid_step;
      end
      if (aid_updated && !aid_narrow) begin
        wide_blocks <= wide_blocks + 10'd1;
      end
      if (stage_change) begin
        aid_narrow <= 1'b1;
      end
      if (handover) begin
        aid_active <= 1'b0;
      end
    end
  end

  // HANDOVER TEST
  // d is summed over windows of 256 blocks from the end of the wide stage.
  // From the second fine window on, the Costas loop takes over once the last
  // two windows together average below HANDOVER while squelch is released.
  // Whole sums carry no start-up bias toward zero.
  assign window_end     = error_ready && aid_narrow && (window_blocks == 8'd255);
  assign fine_change    = window_end && (narrow_windows == 5'(NARROW_WINDOWS - 1));
  assign pair_limit     = {8'd0, aid_handover, 9'd0};
  assign window_final   = window_sum + 32'(error_hold);
  assign pair_now       = 33'(window_final) + 33'(window_last);
  assign pair_settled   = (narrow_windows >= 5'(NARROW_WINDOWS + 2)) && !window_squelched && pair_small;
  assign handover       = pair_ready && pair_settled;
  assign narrow_timeout = pair_ready && !pair_settled
                          && ((narrow_windows == 5'(WINDOW_LIMIT)) || (quiet_windows == 3'(QUIET_WINDOWS)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_blocks    <= '0;
      window_sum       <= '0;
      window_last      <= '0;
      window_closed    <= 1'b0;
      pair_small       <= 1'b0;
      pair_ready       <= 1'b0;
      narrow_windows   <= '0;
      quiet_windows    <= '0;
      window_squelched <= 1'b0;
    end else if (restart || aid_again) begin
      window_blocks    <= '0;
      window_sum       <= '0;
      window_last      <= '0;
      window_closed    <= 1'b0;
      pair_small       <= 1'b0;
      pair_ready       <= 1'b0;
      narrow_windows   <= '0;
      quiet_windows    <= '0;
      window_squelched <= 1'b0;
    end else begin
      window_closed <= window_end;
      pair_ready    <= window_closed;
      if (error_ready && aid_narrow) begin
        window_blocks <= window_blocks + 8'd1;
        window_sum    <= window_sum + 32'(error_hold);
      end
      if (window_end) begin
        window_sum       <= '0;
        window_last      <= window_final;
        pair_small       <= (pair_now < pair_limit) && (pair_now > -pair_limit);
        narrow_windows   <= narrow_windows + 5'd1;
        quiet_windows    <= squelch ? quiet_windows + 3'd1 : 3'd0;
        window_squelched <= squelch;
      end
    end
  end

  // REARM
  // After a handover the aid starts again from CARRIER_FREQ once 512
  // in-phase outputs have passed without carrier lock, or 2,048 in a row once
  // the handover has given a lock, taking the lock as it stood before each
  // output. The count starts again when squelch is released, so that a
  // signal back from a fade gets the whole run to pull in.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      squelch_seen <= 1'b1;
    end else if (restart) begin
      squelch_seen <= 1'b1;
    end else if (mf_valid && !mf_phase) begin
      squelch_seen <= squelch;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trial <= 1'b0;
    end else if (restart || aid_again) begin
      trial <= 1'b0;
    end else if (handover) begin
      trial <= 1'b1;
    end else if (mf_valid && !mf_phase && carrier_lock) begin
      trial <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unlocked_outputs <= '0;
    end else if (restart || aid_active || rearm || !aid_enable) begin
      unlocked_outputs <= '0;
    end else if (mf_valid && !mf_phase) begin
      unlocked_outputs <= (carrier_lock || (squelch_seen && !squelch)) ? 11'd0 : unlocked_outputs + 11'd1;
    end
  end

  // INTEGRATOR AND FREQUENCY WORD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrate_valid <= 1'b0;
      proportional    <= '0;
      integrator      <= '0;
    end else if (restart || aid_again) begin
      integrate_valid <= 1'b0;
      proportional    <= '0;
      integrator      <= '0;
    end else begin
      integrate_valid <= shift_valid;
      if (shift_valid) begin
        proportional <= proportional_next;
        integrator   <= integrator + increment;
      end
      if (handover) begin
        integrator <= aid_integrator;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_word  <= '0;
      word_valid <= 1'b0;
    end else if (restart || aid_again) begin
      freq_word  <= carrier_freq;
      word_valid <= 1'b0;
    end else begin
      word_valid <= integrate_valid;
      if (aid_updated && aid_active) begin
        freq_word <= carrier_freq + aid_integrator[47:16];
      end else if (integrate_valid) begin
        freq_word <= carrier_freq + proportional + integrator[47:16];
      end
    end
  end

  // UPDATE LATENCY CHECK
  // Counts cycles from an in-phase output to the word load; assertion only.
  // Checks start once reset has acted, so that a random state before the
  // first reset is not judged.
  bit         reset_seen = 1'b0;
  logic [3:0] latency;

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
        else $error("costas_loop: frequency word not updated within 7 cycles of the filter output");
      if (restart || word_valid) begin
        latency <= '0;
      end else if (costas_start || latency != 4'd0) begin
        latency <= latency + 4'd1;
      end
    end
  end

endmodule
