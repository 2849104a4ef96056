// Carrier NCO and complex mixer that rotates each sample by minus the NCO phase.
module nco_mixer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               restart,
  input  logic [31:0]        freq_word,
  input  logic               smp_valid,
  input  logic signed [11:0] smp_i,
  input  logic signed [11:0] smp_q,
  output logic               mix_valid,
  output logic signed [15:0] mix_i,
  output logic signed [15:0] mix_q
);

  // SINE TABLE

  // Quarter-wave sine, 2047 full scale, from the top 10 phase bits. The table
  // is sampled half a step off zero so that the four quadrants mirror exactly,
  // which shifts the carrier phase by pi/1024 for the Costas loop to remove.
  // Entries are computed at elaboration by a Taylor series in 64-bit integers
  // and equal round(2047 sin((2k + 1) pi / 1024)) for every k.
  function automatic logic [10:0] quarter_sine(input int position);
    longint angle;
    longint square;
    longint term;
    longint sum;
    angle = (longint'(2 * position + 1) * 64'sd3373259426) / 1024;  // pi in Q30
    square = (angle * angle) >>> 30;
    term = angle;
    sum = angle;
    for (int order = 1; order <= 7; order++) begin
      term = -(((term * square) >>> 30) / longint'((2 * order) * (2 * order + 1)));
      sum = sum + term;
    end
    return 11'((sum * 2047 + (64'sd1 <<< 29)) >>> 30);
  endfunction

  logic [10:0] quarter_table [256];

  for (genvar position = 0; position < 256; position++) begin : g_quarter
    localparam logic [10:0] VALUE = quarter_sine(position);
    assign quarter_table[position] = VALUE;
  end

  // PHASE ACCUMULATOR

  logic [31:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (restart) begin
      phase <= '0;
    end else begin
      phase <= phase + freq_word;
    end
  end

  // SAMPLE CAPTURE

  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic [9:0]         sample_phase;
  logic [3:0]         step;  // sine lookup, cosine lookup, cosine products, sum

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i     <= '0;
      sample_q     <= '0;
      sample_phase <= '0;
      step         <= '0;
    end else if (restart) begin
      step <= '0;
    end else begin
      if (smp_valid) begin
        sample_i     <= smp_i;
        sample_q     <= smp_q;
        sample_phase <= phase[31:22];
      end
      step <= {step[2:0], smp_valid};
    end
  end

  // SINE AND COSINE

  // One table serves both: sine in the first cycle after capture, cosine in
  // the second. Samples come at most one in two cycles, so lookups never meet.
  logic        lookup_cosine;
  logic        mirrored;
  logic        negative;
  logic [7:0]  table_index;
  logic [10:0] magnitude;

  assign lookup_cosine = step[1];
  assign mirrored = sample_phase[8] ^ lookup_cosine;
  assign negative = sample_phase[9] ^ (sample_phase[8] & lookup_cosine);
  assign table_index = mirrored ? ~sample_phase[7:0] : sample_phase[7:0];
  assign magnitude = quarter_table[table_index];

  // MULTIPLIERS

  // Two multipliers take the sine products in one cycle and the cosine
  // products in the next.
  logic signed [11:0] trig;
  logic signed [11:0] operand_a;
  logic signed [11:0] operand_b;
  logic signed [23:0] product_a;
  logic signed [23:0] product_b;
  logic signed [23:0] sine_product_a;
  logic signed [23:0] sine_product_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig           <= '0;
      operand_a      <= '0;
      operand_b      <= '0;
      product_a      <= '0;
      product_b      <= '0;
      sine_product_a <= '0;
      sine_product_b <= '0;
    end else begin
      trig <= negative ? -signed'({1'b0, magnitude}) : signed'({1'b0, magnitude});

      if (step[0]) begin
        operand_a <= sample_q;
        operand_b <= sample_i;
      end else if (step[1]) begin
        operand_a <= sample_i;
        operand_b <= sample_q;
      end

      product_a <= operand_a * trig;
      product_b <= operand_b * trig;

      if (step[2]) begin
        sine_product_a <= product_a;
        sine_product_b <= product_b;
      end
    end
  end

  // ROTATION

  logic signed [24:0] sum_i;
  logic signed [24:0] sum_q;

  assign sum_i = product_a + sine_product_a;
  assign sum_q = product_b - sine_product_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_valid <= 1'b0;
      mix_i     <= '0;
      mix_q     <= '0;
    end else if (restart) begin
      mix_valid <= 1'b0;
    end else begin
      mix_valid <= step[3];
      if (step[3]) begin
        mix_i <= 16'(sum_i >>> 11);
        mix_q <= 16'(sum_q >>> 11);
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

  sample_spacing: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen || restart)
    !(smp_valid && step[0]))
    else $error("nco_mixer: samples in consecutive cycles");

endmodule
