// Carrier and symbol lock detectors and squelch on the matched-filter output.
module lock_detect (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               restart,
  input  logic        [15:0] carrier_threshold,
  input  logic        [15:0] symbol_threshold,
  input  logic        [15:0] squelch_threshold,
  input  logic               mf_valid,
  input  logic               mf_phase,
  input  logic signed [15:0] mf_i,
  input  logic signed [15:0] mf_q,
  output logic               carrier_lock,
  output logic               symbol_lock,
  output logic               squelch
);

  localparam int AVERAGE_SHIFT = 6;

  // SQUARES
  // One multiplier squares both rails of an output in consecutive cycles.
  logic signed [15:0] rail_q;
  logic signed [15:0] square_operand;
  logic        [31:0] square;
  logic        [31:0] square_i;
  logic               output_phase;
  logic               first_square;
  logic               second_square;
  logic               squares_ready;
  logic               have_midphase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rail_q         <= '0;
      output_phase   <= 1'b0;
      square_operand <= '0;
      first_square   <= 1'b0;
      second_square  <= 1'b0;
      squares_ready  <= 1'b0;
      square         <= '0;
      square_i       <= '0;
    end else if (restart) begin
      rail_q         <= '0;
      output_phase   <= 1'b0;
      square_operand <= '0;
      first_square   <= 1'b0;
      second_square  <= 1'b0;
      squares_ready  <= 1'b0;
      square         <= '0;
      square_i       <= '0;
    end else begin
      first_square  <= mf_valid;
      second_square <= first_square;
      squares_ready <= second_square;
      if (mf_valid) begin
        rail_q         <= mf_q;
        output_phase   <= mf_phase;
        square_operand <= mf_i;
      end
      if (first_square) begin
        square_operand <= rail_q;
      end
      square <= square_operand * square_operand;
      if (second_square) begin
        square_i <= square;
      end
    end
  end

  // DETECTOR INPUTS
  logic        [16:0] energy;
  logic signed [16:0] difference;
  logic        [16:0] midphase_energy;
  logic signed [17:0] transition;
  logic signed [32:0] square_difference;

  assign energy            = 17'(({1'b0, square_i} + {1'b0, square}) >> 16);
  assign square_difference = {1'b0, square_i} - {1'b0, square};
  assign difference        = 17'(square_difference >>> 16);
  assign transition        = 18'(energy) - 18'(midphase_energy);

  // AVERAGES
  logic signed [23:0] carrier_average;    // 6 fraction bits
  logic signed [23:0] symbol_average;     // 6 fraction bits
  logic        [22:0] energy_average;     // 6 fraction bits
  logic               averages_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_average <= '0;
      symbol_average  <= '0;
      energy_average  <= '0;
      midphase_energy <= '0;
      have_midphase   <= 1'b0;
      averages_ready  <= 1'b0;
    end else if (restart) begin
      carrier_average <= '0;
      symbol_average  <= '0;
      energy_average  <= '0;
      midphase_energy <= '0;
      have_midphase   <= 1'b0;
      averages_ready  <= 1'b0;
    end else begin
      averages_ready <= squares_ready && !output_phase;
      if (squares_ready && output_phase) begin
        midphase_energy <= energy;
        have_midphase   <= 1'b1;
      end
      if (squares_ready && !output_phase) begin
        carrier_average <= carrier_average + 24'(difference) - (carrier_average >>> AVERAGE_SHIFT);
        energy_average  <= energy_average + 23'(energy) - (energy_average >> AVERAGE_SHIFT);
        if (have_midphase) begin
          symbol_average <= symbol_average + 24'(transition) - (symbol_average >>> AVERAGE_SHIFT);
        end
      end
    end
  end

  // THRESHOLDS
  logic signed [17:0] carrier_level;
  logic signed [17:0] symbol_level;
  logic        [16:0] energy_level;
  logic signed [17:0] carrier_on;
  logic signed [17:0] carrier_off;
  logic signed [17:0] symbol_on;
  logic signed [17:0] symbol_off;

  assign carrier_level = 18'(carrier_average >>> AVERAGE_SHIFT);
  assign symbol_level  = 18'(symbol_average >>> AVERAGE_SHIFT);
  assign energy_level  = 17'(energy_average >> AVERAGE_SHIFT);
  assign carrier_on    = {2'b00, carrier_threshold};
  assign carrier_off   = {3'b000, carrier_threshold[15:1]};
  assign symbol_on     = {2'b00, symbol_threshold};
  assign symbol_off    = {3'b000, symbol_threshold[15:1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_lock <= 1'b0;
      symbol_lock  <= 1'b0;
      squelch      <= 1'b1;
    end else if (restart) begin
      carrier_lock <= 1'b0;
      symbol_lock  <= 1'b0;
      squelch      <= 1'b1;
    end else if (averages_ready) begin
      carrier_lock <= carrier_lock ? (carrier_level >= carrier_off) : (carrier_level >= carrier_on);
      symbol_lock  <= symbol_lock ? (symbol_level >= symbol_off) : (symbol_level >= symbol_on);
      squelch      <= squelch ? (energy_level < {squelch_threshold, 1'b0})
                              : (energy_level < {1'b0, squelch_threshold});
    end
  end

endmodule
