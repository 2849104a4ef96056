`timescale 1ns / 1ps
// Self-checking testbench of the four-input telecommand demodulator.
module tcdemod_tb;

  // SIZES
  localparam int CHANNELS = 4;
  localparam int TX_BITS = 1 << 19;
  localparam int CASE_WORDS = 1 << 14;
  localparam int CASE_CLTUS = 16;
  localparam int EXPECT_BYTES = 1 << 16;
  localparam int FRAME_BYTES = 1024;
  localparam real TWO_PI = 6.283185307179586;

  // REGISTER MAP
  localparam logic [14:0] ID_ADDR = 15'h0000;
  localparam logic [14:0] SCRATCH_ADDR = 15'h0004;
  localparam logic [14:0] CORE_STATUS_ADDR = 15'h0008;
  localparam logic [14:0] SELECT_CONFIG_ADDR = 15'h0100;
  localparam logic [14:0] SELECT_STATUS_ADDR = 15'h0104;
  localparam logic [14:0] DECODER_STATUS_ADDR = 15'h0108;
  localparam logic [14:0] CLTU_COUNT_ADDR = 15'h010C;
  localparam logic [14:0] ABANDONED_COUNT_ADDR = 15'h0110;
  localparam logic [14:0] OVERSIZE_COUNT_ADDR = 15'h0114;
  localparam logic [14:0] DROPPED_COUNT_ADDR = 15'h0118;
  localparam logic [14:0] CORRECTED_COUNT_ADDR = 15'h011C;
  localparam logic [14:0] FRAME_COUNT_ADDR = 15'h0120;
  localparam logic [14:0] COUNTER_CLEAR_ADDR = 15'h0124;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] CARRIER_FREQ = 12'h004;
  localparam logic [11:0] CIC_CONFIG = 12'h008;
  localparam logic [11:0] SYMBOL_STEP = 12'h00C;
  localparam logic [11:0] MF_CONFIG = 12'h010;
  localparam logic [11:0] CARRIER_LOOP = 12'h014;
  localparam logic [11:0] TIMING_LOOP = 12'h018;
  localparam logic [11:0] AID_CONFIG = 12'h01C;
  localparam logic [11:0] LOCK_CONFIG = 12'h020;
  localparam logic [11:0] SQUELCH_CONFIG = 12'h024;
  localparam logic [11:0] STATUS = 12'h030;
  localparam logic [11:0] FREQ_WORD = 12'h034;
  localparam logic [11:0] SNR = 12'h038;
  localparam logic [11:0] SYMBOL_COUNT = 12'h03C;
  localparam logic [11:0] TAP_BASE = 12'h400;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int DECERR = 3;
  localparam int NO_RESPONSE = -1;
  localparam int TIMED_OUT = -2;

  localparam logic [31:0] ID_VALUE = 32'h5443_4431;

  // Decoder outcomes in the case files
  localparam int OUTCOME_FRAME = 0;
  localparam int OUTCOME_ABANDONED = 1;
  localparam int OUTCOME_OVERSIZE = 2;

  // LOOP SETTINGS
  localparam int LOCK_TIMEOUT_SYMBOLS = 3000;  // acquisition allowance after enable
  localparam int CLTU_PREAMBLE_SYMBOLS = 32;  // idle before each later CLTU
  localparam int RELOCK_SYMBOLS = 600;        // lock loss or re-lock after a fade

  // CLOCKS AND RESETS
  real   period_ns = 7.142;
  string test_name = "";
  logic  clk = 1'b0;
  logic  reg_clk = 1'b0;
  logic  rst_n = 1'b1;
  logic  reg_rst_n = 1'b1;
  longint clk_cycle = 0;

  // Both resets fall before the first clock edge, so that flops with an
  // asynchronous reset see an edge even from a random start
  initial begin
    #(period_ns / 4.0);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      $display("BENCH NOTE no +period_ns, using %0.3f ns", period_ns);
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      reg_clk = !reg_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) clk_cycle <= clk_cycle + 1;

  // DUT PORTS
  logic [11:0] smp_i [CHANNELS];
  logic [11:0] smp_q [CHANNELS];
  logic        smp_valid [CHANNELS];

  logic [7:0]  frm_data;
  logic        frm_valid;
  logic        frm_last;
  logic        frm_ready = 1'b1;

  logic [3:0]  sts_carrier_lock;
  logic [3:0]  sts_symbol_lock;
  logic [1:0]  sts_channel;
  logic        sts_channel_valid;
  logic        sts_decoding;
  logic        sts_frame_pending;

  logic [14:0] s_axi_awaddr = '0;
  logic [2:0]  s_axi_awprot = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = 4'hF;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [14:0] s_axi_araddr = '0;
  logic [2:0]  s_axi_arprot = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;

  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  initial begin
    for (int ch = 0; ch < CHANNELS; ch++) begin
      smp_i[ch] = '0;
      smp_q[ch] = '0;
      smp_valid[ch] = 1'b0;
    end
  end

  tcdemod dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .smp0_i            (smp_i[0]),
    .smp0_q            (smp_q[0]),
    .smp0_valid        (smp_valid[0]),
    .smp1_i            (smp_i[1]),
    .smp1_q            (smp_q[1]),
    .smp1_valid        (smp_valid[1]),
    .smp2_i            (smp_i[2]),
    .smp2_q            (smp_q[2]),
    .smp2_valid        (smp_valid[2]),
    .smp3_i            (smp_i[3]),
    .smp3_q            (smp_q[3]),
    .smp3_valid        (smp_valid[3]),
    .frm_data          (frm_data),
    .frm_valid         (frm_valid),
    .frm_last          (frm_last),
    .frm_ready         (frm_ready),
    .sts_carrier_lock  (sts_carrier_lock),
    .sts_symbol_lock   (sts_symbol_lock),
    .sts_channel       (sts_channel),
    .sts_channel_valid (sts_channel_valid),
    .sts_decoding      (sts_decoding),
    .sts_frame_pending (sts_frame_pending),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awprot      (s_axi_awprot),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arprot      (s_axi_arprot),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ERRORS
  int errors = 0;
  int axi_errors;
  int axi_accepted;
  int axi_responses;
  int axi_dropped_by_reset;
  logic axi_outstanding;

  task automatic fail(input string message);
    errors++;
    $display("BENCH ERROR %t %s: %s", $realtime, test_name, message);
  endtask

  task automatic note(input string message);
    $display("BENCH NOTE %t %s: %s", $realtime, test_name, message);
  endtask

  axi_lite_checker u_axi_checker (
    .clk              (clk),
    .reg_clk          (reg_clk),
    .rst_n            (reg_rst_n),
    .awaddr           (s_axi_awaddr),
    .awvalid          (s_axi_awvalid),
    .awready          (s_axi_awready),
    .wdata            (s_axi_wdata),
    .wvalid           (s_axi_wvalid),
    .wready           (s_axi_wready),
    .bresp            (s_axi_bresp),
    .bvalid           (s_axi_bvalid),
    .bready           (s_axi_bready),
    .araddr           (s_axi_araddr),
    .arvalid          (s_axi_arvalid),
    .arready          (s_axi_arready),
    .rdata            (s_axi_rdata),
    .rresp            (s_axi_rresp),
    .rvalid           (s_axi_rvalid),
    .rready           (s_axi_rready),
    .errors           (axi_errors),
    .accepted         (axi_accepted),
    .responses        (axi_responses),
    .dropped_by_reset (axi_dropped_by_reset),
    .outstanding      (axi_outstanding)
  );

  // TRANSMITTED BIT STREAM
  // Every channel reads the same stream at its own rate and delay. Positions
  // not yet written carry the idle pattern 0x55, a zero on even positions.
  bit     tx_bits [TX_BITS];
  longint tx_length = 0;

  function automatic bit stream_bit(input longint index);
    if (index >= 0 && index < tx_length)
      return tx_bits[index];
    return index[0];
  endfunction

  // SAMPLE SOURCES
  bit     source_on [CHANNELS];
  real    symbol_rate [CHANNELS];
  real    symbol_position [CHANNELS];
  longint symbol_index [CHANNELS];
  real    carrier_hz [CHANNELS];
  real    drift_hz_per_s [CHANNELS];
  real    carrier_cycles [CHANNELS];
  bit     flipped [CHANNELS];
  real    amplitude [CHANNELS];
  real    amplitude_target [CHANNELS];
  real    amplitude_step [CHANNELS];
  real    noise_sigma [CHANNELS];
  real    noise_pole [CHANNELS];
  real    noise_i [CHANNELS];
  real    noise_q [CHANNELS];
  int     sample_phase = 0;

  // A mirrored channel takes the samples of another, a whole number of
  // samples later, so that two partitions can be compared bit for bit
  localparam int HISTORY_SAMPLES = 1024;
  int          mirror_source [CHANNELS] = '{default: -1};
  int          mirror_lag [CHANNELS] = '{default: 0};
  logic [11:0] history_i [CHANNELS][HISTORY_SAMPLES];
  logic [11:0] history_q [CHANNELS][HISTORY_SAMPLES];
  longint      sample_count = 0;

  initial begin
    for (int ch = 0; ch < CHANNELS; ch++) begin
      source_on[ch] = 1'b0;
      symbol_rate[ch] = 256.0e3;
      symbol_position[ch] = 0.0;
      symbol_index[ch] = 0;
      carrier_hz[ch] = 0.0;
      drift_hz_per_s[ch] = 0.0;
      carrier_cycles[ch] = 0.0;
      flipped[ch] = 1'b0;
      amplitude[ch] = 1024.0;
      amplitude_target[ch] = 1024.0;
      amplitude_step[ch] = 0.0;
      noise_sigma[ch] = 0.0;
      noise_pole[ch] = 0.0;
      noise_i[ch] = 0.0;
      noise_q[ch] = 0.0;
    end
  end

  function automatic real magnitude(input real value);
    return (value < 0.0) ? -value : value;
  endfunction

  // Tables keep the per-sample cost down: a sine over 4096 points and 65536
  // unit Gaussian values from Box-Muller, drawn by 16-bit random index
  localparam int SINE_POINTS = 4096;
  real sine_table [SINE_POINTS];
  real gauss_table [65536];

  initial begin
    real radius;
    real theta;
    for (int index = 0; index < SINE_POINTS; index++)
      sine_table[index] = $sin(TWO_PI * index / SINE_POINTS);
    for (int index = 0; index < 65536; index += 2) begin
      radius = $sqrt(-2.0 * $ln(uniform_open()));
      theta = TWO_PI * uniform_open();
      gauss_table[index] = radius * $cos(theta);
      gauss_table[index + 1] = radius * $sin(theta);
    end
  end

  function automatic real uniform_open();
    return (real'($urandom) + 0.5) / 4294967296.0;
  endfunction

  function automatic logic [11:0] quantize(input real value);
    real rounded;
    rounded = $floor(value + 0.5);
    if (rounded > 2047.0)
      rounded = 2047.0;
    if (rounded < -2048.0)
      rounded = -2048.0;
    return 12'($rtoi(rounded));
  endfunction

  function automatic real sample_seconds();
    return 4.0 * period_ns * 1.0e-9;
  endfunction

  // One complex sample every fourth clk cycle on every input, driven at the
  // falling edge like every other input
  always @(negedge clk) begin
    real dt;
    real level;
    int  angle_index;
    real value_i;
    real value_q;
    logic [31:0] random_word;
    int  slot;

    dt = sample_seconds();
    sample_phase <= (sample_phase + 1) % 4;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      smp_valid[ch] <= (sample_phase == 0) && source_on[ch];
      if (sample_phase == 0 && source_on[ch]) begin

        // Data symbol
        symbol_position[ch] += symbol_rate[ch] * dt;
        symbol_index[ch] = longint'($floor(symbol_position[ch]));
        level = stream_bit(symbol_index[ch]) ? 1.0 : -1.0;

        // Fade ramp
        if (amplitude[ch] != amplitude_target[ch]) begin
          if (magnitude(amplitude_target[ch] - amplitude[ch]) <= amplitude_step[ch])
            amplitude[ch] = amplitude_target[ch];
          else if (amplitude_target[ch] > amplitude[ch])
            amplitude[ch] += amplitude_step[ch];
          else
            amplitude[ch] -= amplitude_step[ch];
        end

        // Carrier offset and drift
        drift_step(ch, dt);
        angle_index = int'((carrier_cycles[ch] + (flipped[ch] ? 0.5 : 0.0)) * SINE_POINTS) % SINE_POINTS;
        value_i = amplitude[ch] * level * sine_table[(angle_index + SINE_POINTS / 4) % SINE_POINTS];
        value_q = amplitude[ch] * level * sine_table[angle_index];

        // Gaussian noise through the front end's low-pass
        if (noise_sigma[ch] > 0.0) begin
          random_word = $urandom;
          noise_i[ch] = noise_pole[ch] * noise_i[ch]
                        + (1.0 - noise_pole[ch]) * noise_sigma[ch] * gauss_table[random_word[15:0]];
          noise_q[ch] = noise_pole[ch] * noise_q[ch]
                        + (1.0 - noise_pole[ch]) * noise_sigma[ch] * gauss_table[random_word[31:16]];
          value_i += noise_i[ch];
          value_q += noise_q[ch];
        end

        slot = int'(sample_count % HISTORY_SAMPLES);
        history_i[ch][slot] = quantize(value_i);
        history_q[ch][slot] = quantize(value_q);
        if (mirror_source[ch] >= 0)
          slot = int'((sample_count - mirror_lag[ch]) & (HISTORY_SAMPLES - 1));
        smp_i[ch] <= history_i[(mirror_source[ch] >= 0) ? mirror_source[ch] : ch][slot];
        smp_q[ch] <= history_q[(mirror_source[ch] >= 0) ? mirror_source[ch] : ch][slot];
      end
    end
    if (sample_phase == 0)
      sample_count++;
  end

  function automatic void drift_step(input int ch, input real dt);
    carrier_hz[ch] += drift_hz_per_s[ch] * dt;
    carrier_cycles[ch] += carrier_hz[ch] * dt;
    carrier_cycles[ch] -= $floor(carrier_cycles[ch]);
  endfunction

  // Es/N0 refers to the noise density near zero frequency. The one-pole
  // low-pass keeps that density and cuts the wideband noise, standing for the
  // receiver's channel filter, so the 12-bit samples do not clip.
  task automatic set_noise(input int ch, input real esn0_db);
    real samples_per_symbol;
    real corner_hz;
    samples_per_symbol = 1.0 / (symbol_rate[ch] * sample_seconds());
    noise_sigma[ch] = $sqrt(1024.0 * 1024.0 * samples_per_symbol / (2.0 * $pow(10.0, esn0_db / 10.0)));
    corner_hz = 4.0 * symbol_rate[ch] + magnitude(carrier_hz[ch]);
    noise_pole[ch] = $exp(-TWO_PI * corner_hz * sample_seconds());
  endtask

  task automatic start_source(input int ch, input real rate, input real offset_hz, input real delay_symbols,
                              input real esn0_db);
    symbol_rate[ch] = rate;
    carrier_hz[ch] = offset_hz;
    drift_hz_per_s[ch] = 0.0;
    carrier_cycles[ch] = 0.13 * ch;
    flipped[ch] = 1'b0;
    amplitude[ch] = 1024.0;
    amplitude_target[ch] = 1024.0;
    set_noise(ch, esn0_db);
    symbol_position[ch] = lead_position() - delay_symbols;
    symbol_index[ch] = longint'($floor(symbol_position[ch]));
    source_on[ch] = 1'b1;
  endtask

  // Ramp to a new amplitude over the given number of symbols, 0 for a step
  task automatic fade(input int ch, input real level, input real symbols);
    real samples;
    samples = symbols / (symbol_rate[ch] * sample_seconds());
    amplitude_step[ch] = (samples < 1.0) ? 1.0e9 : magnitude(level - amplitude[ch]) / samples;
    amplitude_target[ch] = level;
  endtask

  function automatic real lead_position();
    real lead;
    lead = 0.0;
    for (int ch = 0; ch < CHANNELS; ch++)
      if (source_on[ch] && symbol_position[ch] > lead)
        lead = symbol_position[ch];
    return lead;
  endfunction

  // A waiting task is woken once a cycle only for its last few cycles
  task automatic wait_symbol(input int ch, input longint index);
    real cycles;
    cycles = (real'(index) - symbol_position[ch]) * 4.0 / (symbol_rate[ch] * sample_seconds());
    if (source_on[ch] && cycles > 64.0)
      wait_clk(longint'(cycles) - 16);
    while (symbol_index[ch] < index)
      @(negedge clk);
  endtask

  task automatic wait_all_symbols(input longint index);
    for (int ch = 0; ch < CHANNELS; ch++)
      if (source_on[ch])
        wait_symbol(ch, index);
  endtask

  // A long wait sleeps from one falling edge to the middle of the cycle
  // before its last, timed by the measured clock period
  real clk_period_seen = 0.0;
  real last_fall = 0.0;

  always @(negedge clk) begin
    clk_period_seen = $realtime - last_fall;
    last_fall = $realtime;
  end

  task automatic wait_clk(input longint cycles);
    if (cycles > 8 && clk_period_seen > 0.0) begin
      @(negedge clk);
      #((real'(cycles) - 1.5) * clk_period_seen);
      @(negedge clk);
    end else
      repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_until_cycle(input longint cycle);
    while (clk_cycle < cycle)
      @(negedge clk);
  endtask

  function automatic longint symbol_cycles(input real rate);
    return longint'(1.0e9 / (rate * period_ns));
  endfunction

  // CASE FILES
  logic [15:0] case_words [CASE_WORDS];
  int          case_count = 0;
  int          case_outcome [CASE_CLTUS];
  int          case_corrected [CASE_CLTUS];
  int          case_cltu_offset [CASE_CLTUS];
  int          case_cltu_length [CASE_CLTUS];
  int          case_frame_offset [CASE_CLTUS];
  int          case_frame_length [CASE_CLTUS];

  task automatic load_case(input string name);
    string path;
    int position;
    path = {"tests/cases/", name, ".hex"};
    for (int index = 0; index < CASE_WORDS; index++)
      case_words[index] = 16'hFFFF;
    $readmemh(path, case_words);
    case_count = int'(case_words[0]);
    if (case_count < 1 || case_count > CASE_CLTUS) begin
      fail($sformatf("case file %s unreadable (count word %h)", path, case_words[0]));
      case_count = 0;
      return;
    end
    position = 1;
    for (int k = 0; k < case_count; k++) begin
      case_outcome[k] = int'(case_words[position]);
      case_corrected[k] = int'(case_words[position + 1]);
      case_cltu_length[k] = int'(case_words[position + 2]);
      case_frame_length[k] = int'(case_words[position + 3]);
      case_cltu_offset[k] = position + 4;
      case_frame_offset[k] = position + 4 + case_cltu_length[k];
      position = case_frame_offset[k] + case_frame_length[k];
      if (case_outcome[k] > OUTCOME_OVERSIZE || case_cltu_length[k] < 10 || case_frame_length[k] > FRAME_BYTES
          || position >= CASE_WORDS) begin
        fail($sformatf("case file %s: CLTU %0d header is malformed", path, k));
        case_count = 0;
        return;
      end
      for (int index = case_cltu_offset[k]; index < position; index++)
        if (case_words[index] > 16'h00FF) begin
          fail($sformatf("case file %s: CLTU %0d byte %0d is %h", path, k, index, case_words[index]));
          case_count = 0;
          return;
        end
    end
    if (case_words[position] != 16'hFFFF)
      fail($sformatf("case file %s holds more than its %0d CLTUs", path, case_count));
    note($sformatf("case %s: %0d CLTUs", name, case_count));
  endtask

  // EXPECTED FRAMES
  typedef struct {
    int number;
    int offset;
    int length;
    bit required;
  } expectation_t;

  expectation_t expected_frames [$];
  logic [7:0]   expect_bytes [EXPECT_BYTES];
  int           expect_used = 0;
  int           cltus_sent = 0;
  int           sent_ended = 0;    // CLTUs ended on their tail
  int           sent_frames = 0;
  int           sent_abandoned = 0;
  int           sent_oversize = 0;
  int           sent_corrected = 0;
  int           sent_dropped = 0;
  longint       cltu_start [256];
  longint       cltu_end [256];

  // How a sent CLTU is expected to come out
  localparam int REQUIRED = 0;
  localparam int DROPPED = 1;   // start sequence found while both frame buffers are full

  // Append case CLTU k to the stream after at least gap idle symbols, ahead of
  // every channel. Returns its number in this run.
  task automatic send_cltu(input int k, input int gap_symbols, input int mode, output int number);
    longint start;
    longint position;
    expectation_t entry;

    start = tx_length + gap_symbols;
    if (start < longint'(lead_position()) + gap_symbols)
      start = longint'(lead_position()) + gap_symbols;
    start += start[0];
    for (position = tx_length; position < start; position++)
      tx_bits[position] = position[0];
    for (int index = 0; index < case_cltu_length[k]; index++)
      for (int bit_number = 7; bit_number >= 0; bit_number--) begin
        tx_bits[position] = case_words[case_cltu_offset[k] + index][bit_number];
        position++;
      end
    tx_length = position;

    number = cltus_sent;
    note($sformatf("CLTU %0d (case CLTU %0d) sent at symbols %0d to %0d", number, k, start, position));
    cltu_start[number % 256] = start;
    cltu_end[number % 256] = position;
    cltus_sent++;
    if (mode == DROPPED) begin
      sent_dropped++;
      return;
    end
    sent_corrected += case_corrected[k];
    case (case_outcome[k])
      OUTCOME_FRAME: begin
        sent_ended++;
        if (case_frame_length[k] == 0)
          return;
        sent_frames++;
        entry.number = number;
        entry.offset = expect_used;
        entry.length = case_frame_length[k];
        entry.required = 1'b1;
        for (int index = 0; index < entry.length; index++)
          expect_bytes[(expect_used + index) % EXPECT_BYTES] = case_words[case_frame_offset[k] + index][7:0];
        expect_used += entry.length;
        expected_frames.push_back(entry);
      end
      OUTCOME_ABANDONED: sent_abandoned++;
      default: sent_oversize++;
    endcase
  endtask

  task automatic send_case(input int first, input int last, input int gap_symbols);
    int number;
    for (int k = first; k <= last; k++)
      send_cltu(k, gap_symbols, REQUIRED, number);
  endtask

  // End the stream at the leading channel, so that no CLTU sent before a core
  // reset is decoded after it
  task automatic cut_stream();
    if (tx_length > longint'(lead_position()))
      tx_length = longint'(lead_position());
  endtask

  // Treat every expected frame not yet received as optional
  task automatic clear_tallies();
    sent_ended = 0;
    sent_frames = 0;
    sent_abandoned = 0;
    sent_oversize = 0;
    sent_corrected = 0;
    sent_dropped = 0;
  endtask

  task automatic forgive_expected();
    for (int index = 0; index < expected_frames.size(); index++)
      expected_frames[index].required = 1'b0;
  endtask

  // FRAME STREAM MONITOR
  logic [7:0] rx_bytes [2 * FRAME_BYTES];
  int         rx_length = 0;
  int         frames_received = 0;
  int         frames_matched = 0;
  logic       held_valid = 1'b0;
  logic [7:0] held_data;
  logic       held_last;

  function automatic bit frame_matches(input expectation_t entry);
    if (entry.length != rx_length)
      return 1'b0;
    for (int index = 0; index < rx_length; index++)
      if (rx_bytes[index] != expect_bytes[(entry.offset + index) % EXPECT_BYTES])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic report_mismatch(input expectation_t entry);
    int first;
    first = -1;
    for (int index = 0; index < rx_length && index < entry.length; index++)
      if (first < 0 && rx_bytes[index] != expect_bytes[(entry.offset + index) % EXPECT_BYTES])
        first = index;
    if (first < 0)
      first = (rx_length < entry.length) ? rx_length : entry.length;
    fail($sformatf("frame %0d does not match CLTU %0d: %0d bytes against %0d, first difference at byte %0d (%h against %h)",
                   frames_received, entry.number, rx_length, entry.length, first,
                   (first < rx_length) ? rx_bytes[first] : 8'h00,
                   (first < entry.length) ? expect_bytes[(entry.offset + first) % EXPECT_BYTES] : 8'h00));
  endtask

  task automatic check_frame();
    int found;
    found = -1;
    for (int index = 0; index < expected_frames.size() && found < 0; index++)
      if (frame_matches(expected_frames[index]))
        found = index;
    if (found < 0) begin
      if (expected_frames.size() == 0)
        fail($sformatf("unexpected frame of %0d bytes, first bytes %h %h %h %h", rx_length,
                       rx_bytes[0], rx_bytes[1], rx_bytes[2], rx_bytes[3]));
      else
        report_mismatch(expected_frames[0]);
      return;
    end
    for (int index = 0; index < found; index++)
      if (expected_frames[0].required) begin
        fail($sformatf("frame of CLTU %0d missing, the next frame is CLTU %0d's",
                       expected_frames[0].number, expected_frames[found - index].number));
        void'(expected_frames.pop_front());
      end else begin
        note($sformatf("optional frame of CLTU %0d not delivered", expected_frames[0].number));
        void'(expected_frames.pop_front());
      end
    note($sformatf("frame of CLTU %0d received, %0d bytes", expected_frames[0].number, rx_length));
    void'(expected_frames.pop_front());
    frames_matched++;
  endtask

  // Frame readiness: 0 always ready, 1 random stalls, 2 held low
  int ready_mode = 0;

  // The core is reset four clk edges after rst_n falls and clears the frame
  // pins on the fifth, so frm_valid is judged from then on
  int reset_edges = 0;

  always @(posedge clk)
    reset_edges <= rst_n ? 0 : reset_edges + 1;

  // Sampled mid-cycle: a valid and ready seen together transfer at the next
  // edge. frm_ready is set first, so the monitor sees what the design samples.
  always @(negedge clk) begin
    case (ready_mode)
      0: frm_ready = 1'b1;
      1: frm_ready = ($urandom % 4) != 0;
      default: frm_ready = 1'b0;
    endcase
    if (!rst_n) begin
      if (frm_valid && reset_edges >= 5)
        fail("frm_valid high during core reset");
      if (rx_length != 0)
        note($sformatf("core reset cut a frame after %0d bytes", rx_length));
      rx_length = 0;
      held_valid = 1'b0;
    end else begin
      if (held_valid && !(frm_valid && frm_data == held_data && frm_last == held_last))
        fail($sformatf("frame stream changed while frm_ready was low: valid %b data %h last %b, held %h %b",
                       frm_valid, frm_data, frm_last, held_data, held_last));
      if (frm_valid && frm_ready) begin
        if (rx_length < 2 * FRAME_BYTES)
          rx_bytes[rx_length] = frm_data;
        rx_length++;
        if (frm_last) begin
          frames_received++;
          if (rx_length > FRAME_BYTES)
            fail($sformatf("frame of %0d bytes, more than a frame buffer", rx_length));
          else
            check_frame();
          rx_length = 0;
        end
      end
      held_valid = frm_valid && !frm_ready;
      held_data = frm_data;
      held_last = frm_last;
    end
  end

  // STATUS CHECKER
  bit     check_selection = 1'b1;
  real    slowest_rate = 256.0e3;
  longint unlocked_cycles = 0;
  logic [3:0] last_carrier_lock = '0;
  logic [3:0] last_symbol_lock = '0;
  logic [1:0] last_channel = '0;
  logic       last_channel_valid = 1'b0;
  logic       last_decoding = 1'b0;
  longint pending_idle_cycles = 0;
  bit     seen_channel [CHANNELS] = '{default: 1'b0};
  bit     record_channels = 1'b0;

  always @(negedge clk) begin
    if (rst_n) begin

      // A frame on the stream is still pending
      if (frm_valid && !sts_frame_pending)
        fail("frm_valid high while sts_frame_pending is low");
      if (sts_frame_pending && !frm_valid && frm_ready)
        pending_idle_cycles++;
      else
        pending_idle_cycles = 0;
      if (pending_idle_cycles == 4000)
        fail("sts_frame_pending high for 4000 cycles with no frame on the stream");

      // Between CLTUs the selection follows the eligible channels. Inside a
      // CLTU it may hold a channel that lost lock, so that is not checked here.
      if (check_selection && !sts_decoding && sts_channel_valid
          && !(sts_carrier_lock[sts_channel] && sts_symbol_lock[sts_channel]))
        unlocked_cycles++;
      else
        unlocked_cycles = 0;
      if (unlocked_cycles == 8 * symbol_cycles(slowest_rate))
        fail($sformatf("channel %0d selected between CLTUs for 8 symbols without carrier and symbol lock (locks %b %b)",
                       sts_channel, sts_carrier_lock, sts_symbol_lock));

      // Lock and selection changes, for diagnosis
      if (sts_carrier_lock != last_carrier_lock || sts_symbol_lock != last_symbol_lock
          || sts_channel != last_channel || sts_channel_valid != last_channel_valid
          || sts_decoding != last_decoding)
        note($sformatf("carrier lock %b, symbol lock %b, channel %0d valid %b, decoding %b, channel 0 at symbol %0d",
                       sts_carrier_lock, sts_symbol_lock, sts_channel, sts_channel_valid, sts_decoding,
                       symbol_index[0]));
      last_carrier_lock = sts_carrier_lock;
      last_symbol_lock = sts_symbol_lock;
      last_channel = sts_channel;
      last_channel_valid = sts_channel_valid;
      last_decoding = sts_decoding;

      if (record_channels && sts_decoding && sts_channel_valid)
        seen_channel[sts_channel] = 1'b1;
    end
  end

  task automatic clear_seen_channels();
    for (int ch = 0; ch < CHANNELS; ch++)
      seen_channel[ch] = 1'b0;
  endtask

  function automatic string seen_channels();
    string text;
    text = "";
    for (int ch = 0; ch < CHANNELS; ch++)
      if (seen_channel[ch])
        text = {text, $sformatf(" %0d", ch)};
    return (text == "") ? " none" : text;
  endfunction

  // AXI4-LITE MASTER
  int     ready_delay = 0;       // cycles before bready or rready rises
  int     last_accept_latency = 0;   // reg_clk edges from request to acceptance
  int     last_response_latency = 0; // reg_clk cycles from acceptance to response
  event   accept_event;              // raised in the cycle before the accepting edge
  localparam int ACCEPT_LIMIT = 20000;
  localparam int RESPONSE_WAIT = 2100;

  // Requests are driven and responses sampled at the falling edge of clk in
  // the high phase of reg_clk, half a core cycle clear of every edge the
  // design samples on. A valid and ready seen together there transfer at the
  // next reg_clk edge.
  task automatic reg_step();
    @(posedge reg_clk);
    @(negedge clk);
  endtask

  task automatic execute_write(input logic [14:0] address, input logic [31:0] data, output int response,
                               input logic [3:0] strobe);
    int cycles;
    reg_step();
    s_axi_awaddr = address;
    s_axi_awprot = 3'($urandom);
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    cycles = 1;
    while (!(s_axi_awready && s_axi_wready) && reg_rst_n && cycles < ACCEPT_LIMIT) begin
      reg_step();
      cycles++;
    end
    last_accept_latency = cycles;
    if (reg_rst_n && cycles < ACCEPT_LIMIT)
      -> accept_event;
    reg_step();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (!reg_rst_n) begin
      response = NO_RESPONSE;
      return;
    end
    if (cycles >= ACCEPT_LIMIT) begin
      fail($sformatf("write to %h not accepted in %0d cycles", address, ACCEPT_LIMIT));
      response = TIMED_OUT;
      return;
    end
    cycles = 0;
    s_axi_bready = (ready_delay == 0);
    while (!(s_axi_bvalid && s_axi_bready) && reg_rst_n && cycles < RESPONSE_WAIT) begin
      reg_step();
      cycles++;
      if (s_axi_bvalid && cycles > ready_delay)
        s_axi_bready = 1'b1;
    end
    response = int'(s_axi_bresp);
    if (!reg_rst_n)
      response = NO_RESPONSE;
    else if (cycles >= RESPONSE_WAIT) begin
      fail($sformatf("no write response from %h", address));
      response = TIMED_OUT;
    end
    last_response_latency = cycles;
    reg_step();
    s_axi_bready = 1'b0;
  endtask

  task automatic execute_read(input logic [14:0] address, output logic [31:0] data, output int response);
    int cycles;
    reg_step();
    s_axi_araddr = address;
    s_axi_arprot = 3'($urandom);
    s_axi_arvalid = 1'b1;
    cycles = 1;
    while (!s_axi_arready && reg_rst_n && cycles < ACCEPT_LIMIT) begin
      reg_step();
      cycles++;
    end
    last_accept_latency = cycles;
    if (reg_rst_n && cycles < ACCEPT_LIMIT)
      -> accept_event;
    reg_step();
    s_axi_arvalid = 1'b0;
    data = '0;
    if (!reg_rst_n) begin
      response = NO_RESPONSE;
      return;
    end
    if (cycles >= ACCEPT_LIMIT) begin
      fail($sformatf("read of %h not accepted in %0d cycles", address, ACCEPT_LIMIT));
      response = TIMED_OUT;
      return;
    end
    cycles = 0;
    s_axi_rready = (ready_delay == 0);
    while (!(s_axi_rvalid && s_axi_rready) && reg_rst_n && cycles < RESPONSE_WAIT) begin
      reg_step();
      cycles++;
      if (s_axi_rvalid && cycles > ready_delay)
        s_axi_rready = 1'b1;
    end
    response = int'(s_axi_rresp);
    data = s_axi_rdata;
    if (!reg_rst_n) begin
      response = NO_RESPONSE;
      data = '0;
    end else if (cycles >= RESPONSE_WAIT) begin
      fail($sformatf("no read response from %h", address));
      response = TIMED_OUT;
    end
    last_response_latency = cycles;
    reg_step();
    s_axi_rready = 1'b0;
  endtask

  // Every request runs through one process, so that the protocol code is
  // compiled once rather than at each call
  logic [14:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [3:0]  request_strobe = 4'hF;
  bit          request_write = 1'b0;
  bit          request_pending = 1'b0;
  int          request_response = 0;

  initial
    forever begin
      wait (request_pending);
      if (request_write)
        execute_write(request_address, request_data, request_response, request_strobe);
      else
        execute_read(request_address, request_data, request_response);
      request_pending = 1'b0;
    end

  task automatic axi_write(input logic [14:0] address, input logic [31:0] data, output int response,
                           input logic [3:0] strobe = 4'hF);
    request_address = address;
    request_data = data;
    request_strobe = strobe;
    request_write = 1'b1;
    request_pending = 1'b1;
    wait (!request_pending);
    response = request_response;
  endtask

  task automatic axi_read(input logic [14:0] address, output logic [31:0] data, output int response);
    request_address = address;
    request_write = 1'b0;
    request_pending = 1'b1;
    wait (!request_pending);
    data = request_data;
    response = request_response;
  endtask

  task automatic write_register(input logic [14:0] address, input logic [31:0] data);
    int response;
    axi_write(address, data, response);
    if (response != OKAY)
      fail($sformatf("write %h to %h: response %0d, expected OKAY", data, address, response));
  endtask

  task automatic read_register(input logic [14:0] address, output logic [31:0] data);
    int response;
    axi_read(address, data, response);
    if (response != OKAY)
      fail($sformatf("read of %h: response %0d, expected OKAY", address, response));
  endtask

  task automatic expect_register(input logic [14:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask = 32'hFFFF_FFFF, input string name = "");
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s (%h) reads %h, expected %h under mask %h", name, address, data, expected, mask));
  endtask

  function automatic logic [14:0] channel_address(input int ch, input logic [11:0] offset);
    return 15'(32'h1000 * (ch + 1) + offset);
  endfunction

  task automatic write_channel(input int ch, input logic [11:0] offset, input logic [31:0] data);
    write_register(channel_address(ch, offset), data);
  endtask

  task automatic read_channel(input int ch, input logic [11:0] offset, output logic [31:0] data);
    read_register(channel_address(ch, offset), data);
  endtask

  // CHANNEL SET-UP
  int           tap_count [CHANNELS];
  logic [15:0]  tap_value [CHANNELS][256];
  logic [31:0]  symbol_step_value [CHANNELS];

  // Registers take words of the nominal 140 MHz clock
  function automatic logic [31:0] frequency_word(input real hz);
    real word;
    word = $floor(hz * 4294967296.0 / 140.0e6 + 0.5);
    if (word < 0.0)
      word += 4294967296.0;
    return 32'(longint'(word));
  endfunction

  function automatic real word_to_hz(input logic [31:0] word);
    return real'(signed'(word)) / (4294967296.0 * period_ns * 1.0e-9);
  endfunction

  // Channel settings of the loop design at the bench rates. The CIC, timing
  // and filter values follow its formulas, the loop gains its table.
  localparam int MODE_DIRECT = 0;
  localparam int MODE_ACQUISITION = 1;   // aid off, acquisition gains until lock (the R1 settings)
  localparam int MODE_SUBCARRIER = 2;    // 16 kHz subcarrier, aid off

  bit tracking_after_lock [CHANNELS] = '{default: 1'b0};

  task automatic program_channel(input int ch, input real rate, input int mode, input bit enable = 1'b1);
    real         nominal_hz;
    int          ratio;
    int          shift;
    int          taps;
    real         gain;
    logic [31:0] carrier_loop;
    logic [31:0] aid_config;
    logic [15:0] tap;

    nominal_hz = 35.0e6;
    ratio = int'(nominal_hz / (32.0 * rate));
    if (ratio < 4)
      ratio = 4;
    if (ratio > 4096)
      ratio = 4096;
    shift = int'($ceil(4.0 * $ln(real'(ratio)) / $ln(2.0) - 1.0e-9)) - 3;
    taps = int'(nominal_hz / (ratio * rate));
    if (taps > 256)
      taps = 256;
    gain = $pow(real'(ratio), 4.0) / $pow(2.0, real'(shift));
    tap = 16'(int'(131072.0 / (gain * taps)));
    tap_count[ch] = taps;
    symbol_step_value[ch] = 32'(longint'($floor(8589934592.0 * ratio * rate / nominal_hz + 0.5)));
    if (rate > 200.0e3) begin
      carrier_loop = 32'h110C;
      aid_config = 32'h001E_0003;
    end else if (rate > 50.0e3) begin
      carrier_loop = 32'h120E;
      aid_config = 32'h001A_0004;
    end else if (rate > 16.0e3) begin
      carrier_loop = 32'h140F;
      aid_config = 32'h000D_0005;
    end else begin
      carrier_loop = 32'h1611;
      aid_config = 32'h000E_0007;
    end
    if (mode == MODE_ACQUISITION)
      carrier_loop = 32'h100C;
    if (mode == MODE_SUBCARRIER) begin
      carrier_loop = 32'h1712;
      aid_config = 32'h0;
    end

    write_channel(ch, CTRL, 32'h0);
    write_channel(ch, CARRIER_FREQ, (mode == MODE_SUBCARRIER) ? frequency_word(16.0e3) : 32'h0);
    write_channel(ch, CIC_CONFIG, (32'(shift) << 16) | 32'(ratio));
    write_channel(ch, SYMBOL_STEP, symbol_step_value[ch]);
    write_channel(ch, MF_CONFIG, (32'd7 << 24) | (32'd14 << 16) | 32'(taps));
    write_channel(ch, CARRIER_LOOP, carrier_loop);
    write_channel(ch, TIMING_LOOP, (mode == MODE_ACQUISITION) ? 32'h0804 : 32'h0C06);
    write_channel(ch, AID_CONFIG, aid_config);
    write_channel(ch, LOCK_CONFIG, 32'h00C0_0180);
    write_channel(ch, SQUELCH_CONFIG, 32'h0000_0100);
    for (int index = 0; index < taps; index++) begin
      tap_value[ch][index] = tap;
      write_channel(ch, TAP_BASE + 12'(4 * index), {16'h0, tap});
    end
    if (enable)
      write_channel(ch, CTRL, (mode == MODE_DIRECT) ? 32'h3 : 32'h1);
    tracking_after_lock[ch] = (mode == MODE_ACQUISITION);
  endtask

  // Channels set up with acquisition gains get the tracking gains of the
  // loop design once locked. Their offsets are inside the Costas loop's
  // pull-in, so the aid is left off and the runs spend their time on traffic.
  task automatic wait_lock(input logic [3:0] mask, input real rate, input string what);
    longint limit;
    limit = LOCK_TIMEOUT_SYMBOLS * symbol_cycles(rate);
    for (longint cycle = 0; cycle < limit; cycle++) begin
      if ((sts_carrier_lock & sts_symbol_lock & mask) == mask) begin
        note($sformatf("%s: channels %b locked after %0d cycles", what, mask, cycle));
        for (int ch = 0; ch < CHANNELS; ch++)
          if (mask[ch] && tracking_after_lock[ch]) begin
            write_channel(ch, CARRIER_LOOP, 32'h110C);
            write_channel(ch, TIMING_LOOP, 32'h0C06);
            tracking_after_lock[ch] = 1'b0;
          end
        return;
      end
      @(negedge clk);
    end
    fail($sformatf("%s: channels %b not locked after %0d symbols (carrier %b symbol %b)", what, mask,
                   LOCK_TIMEOUT_SYMBOLS, sts_carrier_lock, sts_symbol_lock));
  endtask

  task automatic check_no_overrun(input logic [3:0] mask);
    logic [31:0] data;
    for (int ch = 0; ch < CHANNELS; ch++)
      if (mask[ch]) begin
        read_channel(ch, STATUS, data);
        if (data[4])
          fail($sformatf("channel %0d STATUS.OVERRUN set (STATUS %h)", ch, data));
      end
  endtask

  // Wait until every channel has passed the stream's end and the frames are out
  task automatic drain(input string what);
    longint limit;
    wait_all_symbols(tx_length + 16);
    limit = 20000;
    while (limit > 0 && (expected_frames.size() != 0 || frm_valid || sts_frame_pending)) begin
      @(negedge clk);
      limit--;
    end
    for (int index = 0; index < expected_frames.size(); index++)
      if (expected_frames[index].required)
        fail($sformatf("%s: frame of CLTU %0d never received", what, expected_frames[index].number));
    expected_frames.delete();
  endtask

  task automatic check_counters(input int cltus, input int abandoned, input int oversize, input int dropped,
                                input int corrected, input int frames);
    expect_register(CLTU_COUNT_ADDR, cltus, '1, "CLTU_COUNT");
    expect_register(ABANDONED_COUNT_ADDR, abandoned, '1, "ABANDONED_COUNT");
    expect_register(OVERSIZE_COUNT_ADDR, oversize, '1, "OVERSIZE_COUNT");
    expect_register(DROPPED_COUNT_ADDR, dropped, '1, "DROPPED_COUNT");
    expect_register(CORRECTED_COUNT_ADDR, corrected, '1, "CORRECTED_COUNT");
    expect_register(FRAME_COUNT_ADDR, frames, '1, "FRAME_COUNT");
  endtask

  // RESETS
  task automatic reset_all();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_clk(20);
    #1;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_core_ready();
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    int response;
    for (int attempt = 0; attempt < 100; attempt++) begin
      axi_read(CORE_STATUS_ADDR, data, response);
      if (response == OKAY && data[0] == 1'b0)
        return;
    end
    fail("CORE_STATUS.CORE_RESET still set 100 reads after reset");
  endtask

  task automatic start_all(input logic [3:0] mask, input real rate, input real esn0_db, input int mode);
    real offsets [CHANNELS] = '{1200.0, -800.0, 500.0, -2000.0};
    real delays [CHANNELS] = '{0.0, 1.4, 2.7, 4.3};
    for (int ch = 0; ch < CHANNELS; ch++)
      if (mask[ch]) begin
        start_source(ch, rate, offsets[ch], delays[ch], esn0_db);
        program_channel(ch, rate, mode);
      end
    slowest_rate = rate;
  endtask

  function automatic real decibels(input logic [15:0] snr);
    return (snr == 16'h0) ? -99.0 : 10.0 * $log10(real'(snr) / 256.0);
  endfunction

  // The SNR estimate is renewed every 256 symbols, so selection by SNR
  // waits for the first one
  task automatic wait_snr(input logic [3:0] mask, output logic [15:0] snr_value [CHANNELS]);
    logic [31:0] data;
    logic [3:0]  ready;
    for (int attempt = 0; attempt < 40; attempt++) begin
      ready = '0;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        snr_value[ch] = '0;
        if (mask[ch]) begin
          read_channel(ch, SNR, data);
          snr_value[ch] = data[15:0];
          ready[ch] = (data[15:0] != 16'h0);
        end
      end
      if (ready == mask) begin
        note($sformatf("SNR %0.1f, %0.1f, %0.1f and %0.1f dB", decibels(snr_value[0]), decibels(snr_value[1]),
                       decibels(snr_value[2]), decibels(snr_value[3])));
        return;
      end
      wait_clk(32 * symbol_cycles(slowest_rate));
    end
    fail($sformatf("no SNR estimate on channels %b after 1280 symbols", mask & ~ready));
  endtask

  // SNR AGAINST LOCK
  // The estimator takes its windows from the in-phase output after carrier
  // and symbol lock rise and drops the first, so the first estimate follows
  // output L + 512, where L is SYMBOL_COUNT as lock rises, and one more
  // follows every 256 outputs. Out of lock SNR reads 0. L is read a few
  // cycles after the lock ports rise, long before the next in-phase output.
  localparam int SNR_WINDOW = 256;
  localparam real SNR_TOLERANCE = 2.0;   // dB, against a spread of about 0.5 dB on the bench's channel

  logic [3:0]  snr_in_lock = '0;
  logic [3:0]  snr_exact = '0;              // lock point read before the next output
  longint      snr_lock_symbol [CHANNELS];
  int          snr_seen [CHANNELS];
  logic [15:0] snr_last [CHANNELS];
  bit          snr_late [CHANNELS];
  bit          snr_reported [CHANNELS];    // one error for each stretch in or out of lock
  real         snr_tolerance [CHANNELS];   // dB against the true Es/N0, 0 for none
  real         snr_first_db [CHANNELS][3];

  function automatic bit in_lock(input int ch);
    return sts_carrier_lock[ch] && sts_symbol_lock[ch];
  endfunction

  // In-phase outputs are at least 512 cycles apart, so a lock point read
  // within 400 cycles of the rise is exact
  localparam int LOCK_POINT_CYCLES = 400;
  longint lock_rise_cycle [CHANNELS];
  logic [3:0] lock_seen = '0;

  always @(negedge clk)
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (in_lock(ch) && !lock_seen[ch])
        lock_rise_cycle[ch] = clk_cycle;
      lock_seen[ch] = in_lock(ch);
    end

  // Es/N0 at the signal's own frequency. The low-pass of set_noise keeps the
  // noise density at zero frequency and passes less of it at the carrier
  // offset, 1.5 dB less at 60 kHz and 8 ksymbol/s.
  function automatic real true_esn0_db(input int ch);
    real samples_per_symbol;
    real omega;
    real gain;
    if (noise_sigma[ch] <= 0.0)
      return 99.0;
    samples_per_symbol = 1.0 / (symbol_rate[ch] * sample_seconds());
    omega = TWO_PI * carrier_hz[ch] * sample_seconds();
    gain = (1.0 - noise_pole[ch]) * (1.0 - noise_pole[ch])
           / (1.0 - 2.0 * noise_pole[ch] * $cos(omega) + noise_pole[ch] * noise_pole[ch]);
    return 10.0 * $log10(amplitude[ch] * amplitude[ch] * samples_per_symbol
                         / (2.0 * noise_sigma[ch] * noise_sigma[ch] * gain));
  endfunction

  task automatic snr_start(input logic [3:0] mask, input real tolerance);
    for (int ch = 0; ch < CHANNELS; ch++)
      if (mask[ch]) begin
        snr_in_lock[ch] = 1'b0;
        snr_exact[ch] = 1'b0;
        snr_lock_symbol[ch] = -1;
        snr_seen[ch] = 0;
        snr_last[ch] = '0;
        snr_late[ch] = 1'b0;
        snr_reported[ch] = 1'b0;
        snr_tolerance[ch] = tolerance;
      end
  endtask

  // Lock rose: the window count starts from here
  task automatic snr_locked(input int ch, input longint symbol);
    snr_in_lock[ch] = 1'b1;
    snr_exact[ch] = 1'b1;
    snr_lock_symbol[ch] = symbol;
    snr_seen[ch] = 0;
    snr_last[ch] = '0;
    snr_late[ch] = 1'b0;
    snr_reported[ch] = 1'b0;
    note($sformatf("channel %0d in lock from symbol %0d, first SNR estimate due after symbol %0d", ch, symbol,
                   symbol + 2 * SNR_WINDOW));
  endtask

  task automatic snr_follow_lock(input int ch);
    logic [31:0] data;
    if (in_lock(ch) && !snr_in_lock[ch]) begin
      wait_clk(16);
      read_channel(ch, SYMBOL_COUNT, data);
      snr_locked(ch, data);
      if (clk_cycle - lock_rise_cycle[ch] > LOCK_POINT_CYCLES) begin
        snr_exact[ch] = 1'b0;
        note($sformatf("channel %0d lock point read %0d cycles after the rise, not used", ch,
                       clk_cycle - lock_rise_cycle[ch]));
      end
      if (tracking_after_lock[ch]) begin
        write_channel(ch, CARRIER_LOOP, 32'h110C);
        write_channel(ch, TIMING_LOOP, 32'h0C06);
        tracking_after_lock[ch] = 1'b0;
      end
    end else if (!in_lock(ch) && snr_in_lock[ch]) begin
      snr_in_lock[ch] = 1'b0;
      snr_reported[ch] = 1'b0;
      snr_last[ch] = '0;
      note($sformatf("channel %0d out of lock after %0d estimates", ch, snr_seen[ch]));
    end
  endtask

  // SYMBOL_COUNT and SNR read together
  task automatic read_snr_at(input int ch, output longint count, output logic [15:0] value);
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] data;
    do begin
      read_channel(ch, SYMBOL_COUNT, count_before);
      read_channel(ch, SNR, data);
      read_channel(ch, SYMBOL_COUNT, count_after);
    end while (count_before != count_after);
    count = count_before;
    value = data[15:0];
  endtask

  // One look at a channel's SNR against its lock. An estimate is due once
  // the output that ends its window is counted, and may still be in the
  // divide while the count stands there.
  task automatic snr_look(input int ch);
    longint      count;
    longint      due;
    logic [15:0] value;
    int          number;
    real         error_db;

    snr_follow_lock(ch);
    read_snr_at(ch, count, value);
    if (in_lock(ch) != snr_in_lock[ch])
      return;
    if (!snr_in_lock[ch]) begin
      if (value != 16'h0 && !snr_reported[ch])
        fail($sformatf("channel %0d SNR %h at symbol %0d, out of lock", ch, value, count));
      if (value != snr_last[ch])
        note($sformatf("channel %0d SNR %h (%0.2f dB) at symbol %0d, out of lock", ch, value, decibels(value), count));
      snr_reported[ch] = snr_reported[ch] || value != 16'h0;
      snr_last[ch] = value;
      return;
    end
    if (!snr_exact[ch]) begin
      fail($sformatf("channel %0d lock point not read in time", ch));
      snr_exact[ch] = 1'b1;
    end
    due = snr_lock_symbol[ch] + 2 * SNR_WINDOW;
    if (count < due) begin
      if (value != 16'h0 && !snr_reported[ch])
        fail($sformatf("channel %0d SNR %h at symbol %0d, %0d symbols in lock, before its first estimate", ch, value,
                       count, count - snr_lock_symbol[ch]));
      if (value != snr_last[ch])
        note($sformatf("channel %0d SNR %h (%0.2f dB) at symbol %0d, %0d symbols in lock", ch, value, decibels(value),
                       count, count - snr_lock_symbol[ch]));
      snr_reported[ch] = snr_reported[ch] || value != 16'h0;
      snr_last[ch] = value;
      return;
    end
    if (value == 16'h0) begin
      if (count > due && !snr_late[ch]) begin
        fail($sformatf("channel %0d SNR 0 at symbol %0d, %0d symbols in lock", ch, count, count - snr_lock_symbol[ch]));
        snr_late[ch] = 1'b1;
      end
      return;
    end
    number = int'((count - due) / SNR_WINDOW) + 1;
    if ((count - due) % SNR_WINDOW == 0 && value == snr_last[ch])
      number--;
    if (number <= snr_seen[ch])
      return;
    snr_seen[ch] = number;
    snr_last[ch] = value;
    error_db = decibels(value) - true_esn0_db(ch);
    if (number <= 3) begin
      snr_first_db[ch][number - 1] = decibels(value);
      note($sformatf("channel %0d SNR estimate %0d at symbol %0d, %0d in lock: %0.2f dB against %0.2f dB, error %s%0.2f dB",
                     ch, number, count, count - snr_lock_symbol[ch], decibels(value), true_esn0_db(ch),
                     (error_db < 0.0) ? "" : "+", error_db));
    end
    if (snr_tolerance[ch] > 0.0 && magnitude(error_db) > snr_tolerance[ch])
      fail($sformatf("channel %0d SNR estimate %0d reads %0.2f dB against a true %0.2f dB", ch, number,
                     decibels(value), true_esn0_db(ch)));
  endtask

  // Follow the channels' lock every 16 cycles and look at each one's SNR
  // every quarter of its symbol, for the given time or until each has given
  // the given number of estimates
  task automatic snr_watch(input logic [3:0] mask, input longint cycles, input int estimates = 0);
    longint stop;
    longint next_look [CHANNELS];
    bit     done;
    stop = clk_cycle + cycles;
    for (int ch = 0; ch < CHANNELS; ch++)
      next_look[ch] = clk_cycle;
    done = 1'b0;
    while (clk_cycle < stop && !done) begin
      done = (estimates > 0);
      for (int ch = 0; ch < CHANNELS; ch++)
        if (mask[ch]) begin
          snr_follow_lock(ch);
          if (clk_cycle >= next_look[ch]) begin
            snr_look(ch);
            next_look[ch] = clk_cycle + symbol_cycles(symbol_rate[ch]) / 4;
          end
          done = done && snr_seen[ch] >= estimates;
        end
      wait_clk(16);
    end
  endtask

  // Follow a mirrored group's lock while waiting, for the lock-step loops,
  // which read the registers only at their own points. A rise that falls in
  // a snapshot is read late on one channel, but in time on a later one.
  task automatic wait_following_lock(input logic [3:0] group, input longint cycles);
    longint stop;
    stop = clk_cycle + cycles;
    while (clk_cycle < stop) begin
      for (int ch = 0; ch < CHANNELS; ch++)
        if (group[ch])
          snr_follow_lock(ch);
      wait_clk(16);
    end
  endtask

  // A lock-step snapshot's SNR against a channel's lock. Sets given once
  // the estimate is due.
  task automatic snapshot_estimate(input logic [3:0] group, input logic [31:0] count, input logic [31:0] value,
                                   output bit given);
    longint due;
    int     ch;
    given = 1'b0;
    ch = -1;
    for (int index = CHANNELS - 1; index >= 0; index--)
      if (group[index] && snr_in_lock[index] && snr_exact[index])
        ch = index;
    if (ch < 0)
      return;
    due = snr_lock_symbol[ch] + 2 * SNR_WINDOW;
    if (longint'(count) < due && value != 32'h0)
      fail($sformatf("channel %0d SNR %h at symbol %0d, %0d symbols in lock, before its first estimate", ch, value,
                     count, longint'(count) - snr_lock_symbol[ch]));
    if (longint'(count) > due && value == 32'h0)
      fail($sformatf("channel %0d SNR 0 at symbol %0d, %0d symbols in lock", ch, count,
                     longint'(count) - snr_lock_symbol[ch]));
    given = longint'(count) > due || value != 32'h0;
  endtask

  // TESTS
  task automatic test_workload();
    logic [31:0] first_count [CHANNELS];
    logic [31:0] last_count [CHANNELS];
    longint      first_cycle [CHANNELS];
    longint      last_cycle [CHANNELS];
    real         rate;
    real         least;

    load_case("workload");
    reset_all();
    ready_mode = 1;

    start_all(4'hF, 256.0e3, 20.0, MODE_ACQUISITION);
    wait_lock(4'hF, 256.0e3, "workload");
    send_case(0, case_count - 1, 16);

    // Throughput over 520 symbols, where one symbol is 0.19%
    for (int ch = 0; ch < CHANNELS; ch++) begin
      read_channel(ch, SYMBOL_COUNT, first_count[ch]);
      first_cycle[ch] = clk_cycle;
    end
    wait_clk(520 * symbol_cycles(256.0e3));
    least = 1.0e9;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      read_channel(ch, SYMBOL_COUNT, last_count[ch]);
      last_cycle[ch] = clk_cycle;
      rate = real'(last_count[ch] - first_count[ch]) / (real'(last_cycle[ch] - first_cycle[ch]) * period_ns * 1.0e-6);
      note($sformatf("channel %0d delivered %0d symbols in %0d cycles, %0.2f ksymbol/s", ch,
                     last_count[ch] - first_count[ch], last_cycle[ch] - first_cycle[ch], rate));
      if (magnitude(rate - 256.0) > 0.005 * 256.0)
        fail($sformatf("channel %0d delivers %0.2f ksymbol/s against 256", ch, rate));
      if (rate < least)
        least = rate;
    end
    $display("FIGURE ksym_per_s %0.2f", least);

    drain("workload");
    check_no_overrun(4'hF);
    check_counters(sent_ended, sent_abandoned, sent_oversize, 0, sent_corrected, sent_frames);
  endtask

  task automatic wait_cltu_middle(input int number);
    wait_symbol(0, (cltu_start[number % 256] + cltu_end[number % 256]) / 2);
  endtask

  task automatic assert_core_reset();
    #(period_ns * 0.3);
    rst_n = 1'b0;
  endtask

  // Hold the core reset for a few cycles, release it between edges and wait
  // until the register port reports the core out of reset
  task automatic release_core_reset();
    wait_clk(8);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    wait_core_ready();
  endtask

  // R6: assert rst_n in each core cycle of an accepted request
  task automatic sweep_core_reset(input bit write_access);
    logic [14:0] address;
    logic [31:0] data;
    int          response;
    int          base_latency;
    int          points;
    int          responses_before;
    string       outcomes;
    logic [31:0] pattern;

    address = channel_address(3, CARRIER_FREQ);
    write_channel(3, CARRIER_FREQ, 32'h1234_5678);
    if (write_access)
      axi_write(address, 32'h1234_5679, response);
    else
      axi_read(address, data, response);
    base_latency = last_response_latency;
    points = 2 * base_latency + 4;
    outcomes = "";
    for (int k = 0; k < points; k++) begin
      pattern = 32'hA500_0000 | k;
      write_channel(3, CARRIER_FREQ, pattern);
      responses_before = axi_responses;
      fork
        begin
          @(accept_event);
          @(posedge reg_clk);
          repeat (k) @(posedge clk);
          assert_core_reset();
        end
        begin
          if (write_access)
            axi_write(address, ~pattern, response);
          else
            axi_read(address, data, response);
        end
      join
      wait_clk(4);
      if (axi_responses != responses_before + 1)
        fail($sformatf("core reset %0d cycles after acceptance: %0d responses", k, axi_responses - responses_before));
      if (response != OKAY && response != SLVERR)
        fail($sformatf("core reset %0d cycles after acceptance: response %0d", k, response));
      if (response == OKAY && !write_access && data != pattern)
        fail($sformatf("core reset %0d cycles after acceptance: OKAY with data %h, expected %h", k, data, pattern));
      // Three register cycles before the normal response, the core cannot
      // have answered yet
      if (response != SLVERR && k < 2 * base_latency - 6)
        fail($sformatf("core reset %0d cycles after acceptance, %0d before the normal response: response %0d, expected SLVERR",
                       k, 2 * base_latency - k, response));
      outcomes = {outcomes, (response == SLVERR) ? "S" : (response == OKAY) ? "O" : "?"};
      release_core_reset();
    end
    note($sformatf("%s sweep over %0d core cycles, normal response after %0d register cycles: %s",
                   write_access ? "write" : "read", points, base_latency, outcomes));
  endtask

  // A core reset in each core cycle of an accepted tap write. The tap table
  // keeps its contents through the reset, so whether the write took effect
  // shows the edge at which the partition entered reset. Every partition
  // enters reset at the same edge and is reached in the same number of
  // cycles, so the outcomes must agree across channels.
  task automatic sweep_core_reset_tap(input int ch, output string outcomes);
    logic [14:0] address;
    logic [31:0] data;
    logic [15:0] value;
    int          response;
    int          points;

    address = channel_address(ch, TAP_BASE + 12'(4 * 5));
    write_register(address, 32'h0000_1111);
    points = 2 * last_response_latency + 4;
    outcomes = "";
    for (int k = 0; k < points; k++) begin
      value = 16'h2200 + 16'(k);
      write_register(address, 32'h0000_1111);
      fork
        begin
          @(accept_event);
          @(posedge reg_clk);
          repeat (k) @(posedge clk);
          assert_core_reset();
        end
        axi_write(address, {16'h0, value}, response);
      join
      wait_clk(4);
      if (response != OKAY && response != SLVERR)
        fail($sformatf("core reset %0d cycles into a tap write: response %0d", k, response));
      release_core_reset();
      read_register(address, data);
      if (data[15:0] != value && data[15:0] != 16'h1111)
        fail($sformatf("core reset %0d cycles into a tap write: TAP[5] of channel %0d reads %h, expected %h or 1111",
                       k, ch, data[15:0], value));
      if (response == OKAY && data[15:0] != value)
        fail($sformatf("core reset %0d cycles into a tap write answered OKAY: TAP[5] of channel %0d reads %h",
                       k, ch, data[15:0]));
      outcomes = {outcomes, (data[15:0] == value) ? "W" : "-"};
    end
    note($sformatf("channel %0d tap write cut by a core reset over %0d core cycles: %s", ch, points, outcomes));
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    int          response;
    int          read_latency;
    int          write_latency;
    int          cycles;
    string       first_outcomes;
    string       last_outcomes;

    load_case("short");
    reset_all();
    write_register(SCRATCH_ADDR, 32'hC0DE_5A5A);
    start_all(4'hF, 256.0e3, 20.0, MODE_ACQUISITION);
    wait_lock(4'hF, 256.0e3, "core_reset");
    send_case(0, 1, 16);

    // Normal acceptance latency of a core-domain access on an idle port
    read_channel(1, CARRIER_FREQ, data);
    read_latency = last_accept_latency;
    write_channel(1, CARRIER_FREQ, data);
    write_latency = last_accept_latency;

    // Core reset in the middle of CLTU 1
    wait_cltu_middle(1);
    forgive_expected();
    cut_stream();
    assert_core_reset();
    for (cycles = 0; cycles < 3; cycles++) begin
      read_register(CORE_STATUS_ADDR, data);
      if (data[0])
        break;
    end
    if (!data[0])
      fail("CORE_STATUS.CORE_RESET not set 3 reads into a core reset");
    expect_register(SCRATCH_ADDR, 32'hC0DE_5A5A, '1, "SCRATCH in core reset");
    expect_register(ID_ADDR, ID_VALUE, '1, "ID in core reset");

    // A core-domain request waits for the end of the core reset
    reg_step();
    s_axi_araddr = channel_address(1, MF_CONFIG);
    s_axi_arvalid = 1'b1;
    for (cycles = 0; cycles < 40; cycles++) begin
      if (s_axi_arready)
        fail("core-domain read accepted during core reset");
      reg_step();
    end
    #(period_ns * 0.3);
    rst_n = 1'b1;
    for (cycles = 0; cycles < 200 && !s_axi_arready; cycles++)
      reg_step();
    reg_step();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    for (int wait_cycles = 0; wait_cycles < RESPONSE_WAIT && !s_axi_rvalid; wait_cycles++)
      reg_step();
    if (!s_axi_rvalid || s_axi_rresp != 2'b00 || s_axi_rdata != 32'h0000_0020)
      fail($sformatf("read held over the core reset: valid %b response %0d data %h, expected OKAY 00000020",
                     s_axi_rvalid, s_axi_rresp, s_axi_rdata));
    reg_step();
    s_axi_rready = 1'b0;
    note($sformatf("read held over the core reset accepted %0d register cycles after release", cycles));

    // Register state after the core reset
    wait_core_ready();
    clear_tallies();
    expect_register(SCRATCH_ADDR, 32'hC0DE_5A5A, '1, "SCRATCH after core reset");
    expect_register(SELECT_CONFIG_ADDR, 32'h0000_0100, '1, "SELECT_CONFIG after core reset");
    check_counters(0, 0, 0, 0, 0, 0);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      expect_register(channel_address(ch, CTRL), 32'h0, '1, "CTRL after core reset");
      expect_register(channel_address(ch, CIC_CONFIG), 32'h0008_0004, '1, "CIC_CONFIG after core reset");
      expect_register(channel_address(ch, STATUS), 32'h0, '1, "STATUS after core reset");
      for (int index = 0; index < tap_count[ch]; index += 11)
        expect_register(channel_address(ch, TAP_BASE + 12'(4 * index)), {16'h0, tap_value[ch][index]}, 32'hFFFF,
                        $sformatf("channel %0d TAP[%0d] kept through core reset", ch, index));
    end

    // Accesses in the first cycle after CORE_STATUS shows the end of reset
    for (int access = 0; access < 2; access++) begin
      assert_core_reset();
      wait_clk(8);
      #(period_ns * 0.3);
      rst_n = 1'b1;
      do
        read_register(CORE_STATUS_ADDR, data);
      while (data[0]);
      if (access == 0) begin
        axi_read(channel_address(2, CIC_CONFIG), data, response);
        if (response != OKAY || data != 32'h0008_0004)
          fail($sformatf("first read after core reset: response %0d data %h", response, data));
        if (last_accept_latency != read_latency)
          fail($sformatf("first read after core reset accepted after %0d cycles, normally %0d",
                         last_accept_latency, read_latency));
      end else begin
        axi_write(channel_address(2, CARRIER_FREQ), 32'h0BAD_F00D, response);
        if (response != OKAY)
          fail($sformatf("first write after core reset: response %0d", response));
        if (last_accept_latency != write_latency)
          fail($sformatf("first write after core reset accepted after %0d cycles, normally %0d",
                         last_accept_latency, write_latency));
        expect_register(channel_address(2, CARRIER_FREQ), 32'h0BAD_F00D, '1, "CARRIER_FREQ written first");
      end
    end

    // R6 sweeps
    sweep_core_reset(1'b0);
    sweep_core_reset(1'b1);

    // Partitions 0 and 3 enter reset in the same cycle
    sweep_core_reset_tap(0, first_outcomes);
    sweep_core_reset_tap(3, last_outcomes);
    if (last_outcomes != first_outcomes)
      fail($sformatf("a core reset cuts a tap write at another cycle in channel 3 (%s) than in channel 0 (%s)",
                     last_outcomes, first_outcomes));
    if (first_outcomes.len() == 0 || first_outcomes[0] != "-" || first_outcomes[first_outcomes.len() - 1] != "W")
      fail($sformatf("tap write sweep does not span the write: %s", first_outcomes));

    // Recovery after reprogramming
    clear_tallies();
    start_all(4'hF, 256.0e3, 20.0, MODE_ACQUISITION);
    wait_lock(4'hF, 256.0e3, "core_reset recovery");
    send_case(2, 2, 16);
    drain("core_reset");
    expect_register(SCRATCH_ADDR, 32'hC0DE_5A5A, '1, "SCRATCH at the end");
    check_counters(sent_ended, sent_abandoned, sent_oversize, 0, sent_corrected, sent_frames);
    check_no_overrun(4'hF);
  endtask

  task automatic test_reg_reset();
    logic [31:0] data;
    int          response;
    int          latency;

    load_case("short");
    reset_all();
    write_register(SCRATCH_ADDR, 32'h1234_ABCD);
    start_all(4'hF, 256.0e3, 20.0, MODE_ACQUISITION);
    wait_lock(4'hF, 256.0e3, "reg_reset");
    send_case(0, 1, 16);
    read_register(SCRATCH_ADDR, data);
    latency = last_accept_latency;

    // A read accepted just before the register-port reset gets no response
    wait_cltu_middle(0);
    fork
      begin
        @(accept_event);
        @(posedge reg_clk);
        #(period_ns * 0.3);
        reg_rst_n = 1'b0;
      end
      axi_read(SCRATCH_ADDR, data, response);
    join
    wait_clk(4);
    if (response != NO_RESPONSE || axi_dropped_by_reset != 1)
      fail($sformatf("read cut by the register-port reset: response %0d, %0d requests cut", response,
                     axi_dropped_by_reset));

    // Requests presented during the reset are not taken
    reg_step();
    s_axi_araddr = ID_ADDR;
    s_axi_arvalid = 1'b1;
    s_axi_awaddr = SCRATCH_ADDR;
    s_axi_wdata = 32'hFFFF_FFFF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    repeat (12) reg_step();
    s_axi_arvalid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    repeat (4) reg_step();

    // First cycle after the reset ends
    reg_rst_n = 1'b1;
    axi_read(SCRATCH_ADDR, data, response);
    if (response != OKAY || data != 32'h0)
      fail($sformatf("first read after register-port reset: response %0d data %h, expected OKAY 0", response, data));
    // The port's two release synchronizers may hold the first request four cycles
    if (last_accept_latency > latency + 4)
      fail($sformatf("first read after register-port reset accepted after %0d cycles, normally %0d",
                     last_accept_latency, latency));
    write_register(SCRATCH_ADDR, 32'h5555_AAAA);
    expect_register(SCRATCH_ADDR, 32'h5555_AAAA, '1, "SCRATCH after register-port reset");

    // The core domain went on
    for (int ch = 0; ch < CHANNELS; ch++)
      expect_register(channel_address(ch, SYMBOL_STEP), symbol_step_value[ch], '1, "SYMBOL_STEP kept");
    drain("reg_reset");
    check_counters(sent_ended, sent_abandoned, sent_oversize, 0, sent_corrected, sent_frames);
    check_no_overrun(4'hF);
  endtask

  // R1: symbol transitions on the in-phase strobes after enable
  task automatic test_timing_acq();
    real offsets [CHANNELS] = '{0.5, 0.47, 0.53, 0.5};

    load_case("short");
    reset_all();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      start_source(ch, 256.0e3, 150.0 * ch, 0.0, 20.0);
      program_channel(ch, 256.0e3, MODE_ACQUISITION);
      // The timing NCO starts at zero on enable, so its first in-phase strobe
      // comes half a symbol later. Symbols starting now put that strobe, and
      // every one after it, half a symbol out of timing.
      symbol_position[ch] = $ceil(symbol_position[ch]) + offsets[ch] - 0.5;
    end
    slowest_rate = 256.0e3;
    wait_lock(4'hF, 256.0e3, "timing_acq");
    check_no_overrun(4'hF);
    send_case(0, 1, 16);
    drain("timing_acq");
    check_no_overrun(4'hF);
    check_counters(sent_ended, sent_abandoned, sent_oversize, 0, sent_corrected, sent_frames);
    check_strobe_clamp();
  endtask

  // Lock from on-time symbols. The idle pattern has a transition at every
  // symbol, so the mid-phase outputs are near zero and the carrier detector
  // sets the pace. Its average of 64 in-phase outputs must reach
  // CARRIER_THRESHOLD (384). Strobes fall on CIC samples, up to half a sample
  // of 34 off the symbol, so the in-phase energy is taken at 85% of the
  // nominal 1,024, which needs 37 outputs. The first comes half a symbol after
  // ENABLE, and one symbol is left for the first output's half history and
  // the pipeline. Outputs taken in the wrong phase start the tracking loop
  // on its unstable point, half a symbol out, where the in-phase energy of
  // the idle pattern is near zero.
  localparam real ON_TIME_LEVEL = 0.85 * 1024.0;

  task automatic test_timing_lock();
    real    offsets [CHANNELS] = '{0.0, 0.02, -0.02, 0.0};
    longint enabled_cycle [CHANNELS];
    longint lock_cycle [CHANNELS];
    real    symbols;
    real    bound;

    bound = $ceil($ln(1.0 - 384.0 / ON_TIME_LEVEL) / $ln(1.0 - 1.0 / 64.0)) - 0.5 + 1.0;
    reset_all();
    check_selection = 1'b0;
    slowest_rate = 256.0e3;

    // Tracking gains, so that a loop started half a symbol out is slow to
    // leave, and the symbols set when the enable is accepted
    for (int ch = 0; ch < CHANNELS; ch++) begin
      start_source(ch, 256.0e3, 0.0, 0.0, 30.0);
      carrier_cycles[ch] = 0.0;
      program_channel(ch, 256.0e3, MODE_ACQUISITION, 1'b0);
      write_channel(ch, CARRIER_LOOP, 32'h110C);
      write_channel(ch, TIMING_LOOP, 32'h0C06);
      fork
        begin
          @(accept_event);
          enabled_cycle[ch] = clk_cycle;
          symbol_position[ch] = $ceil(symbol_position[ch]) + offsets[ch] - 0.5;
        end
        write_channel(ch, CTRL, 32'h1);
      join
      lock_cycle[ch] = 0;
    end

    while (clk_cycle - enabled_cycle[CHANNELS - 1] < longint'(2.0 * bound) * symbol_cycles(256.0e3)) begin
      for (int ch = 0; ch < CHANNELS; ch++)
        if (lock_cycle[ch] == 0 && sts_carrier_lock[ch] && sts_symbol_lock[ch])
          lock_cycle[ch] = clk_cycle;
      @(negedge clk);
    end
    for (int ch = 0; ch < CHANNELS; ch++) begin
      symbols = real'(lock_cycle[ch] - enabled_cycle[ch]) / symbol_cycles(256.0e3);
      if (lock_cycle[ch] == 0)
        fail($sformatf("channel %0d on time by %0.2f symbol: no lock within %0.0f symbols", ch, offsets[ch],
                       2.0 * bound));
      else if (symbols > bound)
        fail($sformatf("channel %0d on time by %0.2f symbol: lock after %0.1f symbols, bound %0.1f", ch,
                       offsets[ch], symbols, bound));
      else
        note($sformatf("channel %0d on time by %0.2f symbol: lock after %0.1f symbols, bound %0.1f", ch,
                       offsets[ch], symbols, bound));
    end
    check_no_overrun(4'hF);
  endtask

  // Strobe clamp at every step of M = ceil(64 / RATIO). With no signal the
  // timing loop adds nothing, so a SYMBOL_STEP of all ones runs the timing
  // NCO at the clamp: one strobe every M CIC samples, one symbol every 2 M.
  // A RATIO below 4 is used as 4. Each channel takes every ratio in turn.
  task automatic check_strobe_clamp();
    int          ratios [13] = '{1, 4, 5, 6, 7, 8, 10, 11, 13, 16, 22, 32, 64};
    int          ratio [CHANNELS];
    real         period [CHANNELS];
    real         longest;
    real         expected;
    logic [31:0] data;
    logic [31:0] first_count [CHANNELS];
    logic [31:0] last_count;
    longint      first_cycle [CHANNELS];
    int          least;

    for (int ch = 0; ch < CHANNELS; ch++) begin
      amplitude[ch] = 0.0;
      amplitude_target[ch] = 0.0;
      noise_sigma[ch] = 0.0;
      write_channel(ch, MF_CONFIG, 32'h070E_0010);
    end
    foreach (ratios[index]) begin
      longest = 0.0;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        ratio[ch] = ratios[(index + 3 * ch) % 13];
        least = (ratio[ch] < 4) ? 16 : (64 + ratio[ch] - 1) / ratio[ch];
        period[ch] = 8.0 * least * ((ratio[ch] < 4) ? 4 : ratio[ch]);
        if (period[ch] > longest)
          longest = period[ch];
        write_channel(ch, CTRL, 32'h0);
        write_channel(ch, CIC_CONFIG, 32'h0008_0000 | 32'(ratio[ch]));
        write_channel(ch, SYMBOL_STEP, 32'hFFFF_FFFF);
        write_channel(ch, CTRL, 32'h1);

        // The timing NCO restarts from zero, so no strobe and no symbol
        // come in the first 256 cycles
        read_channel(ch, SYMBOL_COUNT, data);
        if (data != 32'h0)
          fail($sformatf("channel %0d SYMBOL_COUNT %0d just after restart", ch, data));
      end
      wait_clk(longint'(2.0 * longest));
      for (int ch = 0; ch < CHANNELS; ch++) begin
        read_channel(ch, SYMBOL_COUNT, first_count[ch]);
        first_cycle[ch] = clk_cycle;
      end
      wait_clk(longint'(12.0 * longest));
      for (int ch = 0; ch < CHANNELS; ch++) begin
        read_channel(ch, SYMBOL_COUNT, last_count);
        expected = real'(clk_cycle - first_cycle[ch]) / period[ch];
        if (magnitude(real'(last_count - first_count[ch]) - expected) > 1.0)
          fail($sformatf("channel %0d at RATIO %0d: %0d symbols in %0d cycles, expected %0.1f at the clamp",
                         ch, ratio[ch], last_count - first_count[ch], clk_cycle - first_cycle[ch], expected));
      end
    end
    check_no_overrun(4'hF);
  endtask

  // R2: carrier acquisition across the Doppler range. Channel 0 takes
  // 100 ksymbol/s, the fastest rate whose filter output cannot show the
  // offset. Channels 1 to 3 take one 256 ksymbol/s signal with the opposite
  // offset, each a fixed number of samples after the one before and enabled
  // that much later, so their partitions must agree bit for bit. They are
  // compared until past the first SNR estimate, then disabled. +rates=all
  // gives channels 1 to 3 their own rates of 256, 32 and 8 ksymbol/s, and
  // +rates=subcarrier puts 8 ksymbol/s on a 16 kHz subcarrier on channel 3,
  // 80 Hz off. Both take minutes.
  localparam int LOCKSTEP_SPACING = 512;  // cycles between mirrored enables
  localparam int LOCKSTEP_REGISTERS = 4;
  localparam int LOCKSTEP_SHIFT_SNAPSHOTS = 16;

  bit     lockstep_on = 1'b0;
  longint lockstep_start = 0;

  // One register of each channel in the group, written LOCKSTEP_SPACING
  // cycles apart from start
  task automatic lockstep_register(input logic [3:0] group, input logic [11:0] offset, input logic [31:0] data,
                                   input longint start);
    int position;
    position = 0;
    for (int ch = 0; ch < CHANNELS; ch++)
      if (group[ch]) begin
        wait_until_cycle(start + position * LOCKSTEP_SPACING);
        if (clk_cycle != start + position * LOCKSTEP_SPACING)
          fail($sformatf("channel %0d: lockstep write %0d cycles late", ch,
                         clk_cycle - start - position * LOCKSTEP_SPACING));
        write_channel(ch, offset, data);
        position++;
      end
  endtask

  task automatic lockstep_write(input logic [3:0] group, input logic [31:0] data, input longint start);
    lockstep_register(group, CTRL, data, start);
  endtask

  // Reads at the same point after each channel's enable
  task automatic lockstep_snapshot(input logic [3:0] group, output logic [31:0] values [CHANNELS][LOCKSTEP_REGISTERS]);
    logic [11:0] offsets [LOCKSTEP_REGISTERS] = '{FREQ_WORD, STATUS, SNR, SYMBOL_COUNT};
    string       names [LOCKSTEP_REGISTERS] = '{"FREQ_WORD", "STATUS", "SNR", "SYMBOL_COUNT"};
    longint      start;
    int          position;
    int          first;

    start = lockstep_start + ((clk_cycle + 64 - lockstep_start) / 4) * 4;
    position = 0;
    first = -1;
    for (int ch = 0; ch < CHANNELS; ch++)
      if (group[ch]) begin
        wait_until_cycle(start + position * LOCKSTEP_SPACING);
        if (clk_cycle != start + position * LOCKSTEP_SPACING)
          fail($sformatf("channel %0d: lockstep read %0d cycles late", ch,
                         clk_cycle - start - position * LOCKSTEP_SPACING));
        for (int index = 0; index < LOCKSTEP_REGISTERS; index++)
          read_channel(ch, offsets[index], values[ch][index]);
        if (first < 0)
          first = ch;
        else
          for (int index = 0; index < LOCKSTEP_REGISTERS; index++)
            if (values[ch][index] != values[first][index])
              fail($sformatf("channel %0d %s %h, channel %0d read %h at the same point after enable", ch,
                             names[index], values[ch][index], first, values[first][index]));
        position++;
      end
  endtask

  // Lock outputs of a mirrored channel repeat those of its source
  localparam int LOCK_HISTORY_CYCLES = 4096;
  logic [1:0] lock_history [CHANNELS][LOCK_HISTORY_CYCLES];
  bit         lockstep_failed = 1'b0;

  always @(negedge clk) begin
    int slot;
    int earlier;
    int source;
    if (lockstep_on) begin
      slot = int'(clk_cycle % LOCK_HISTORY_CYCLES);
      for (int ch = 0; ch < CHANNELS; ch++)
        lock_history[ch][slot] = {sts_carrier_lock[ch], sts_symbol_lock[ch]};
      for (int ch = 0; ch < CHANNELS; ch++) begin
        source = mirror_source[ch];
        earlier = int'((clk_cycle - 4 * mirror_lag[ch]) & (LOCK_HISTORY_CYCLES - 1));
        if (source >= 0 && !lockstep_failed && clk_cycle >= lockstep_start + 4 * mirror_lag[ch]
            && lock_history[ch][slot] != lock_history[source][earlier]) begin
          lockstep_failed = 1'b1;
          fail($sformatf("channel %0d carrier and symbol lock %b, channel %0d had %b at the same point", ch,
                         lock_history[ch][slot], source, lock_history[source][earlier]));
        end
      end
    end
  end

  task automatic test_doppler();
    real         rates [CHANNELS] = '{100.0e3, 256.0e3, 256.0e3, 256.0e3};
    real         offsets [CHANNELS] = '{60.0e3, -60.0e3, -60.0e3, -60.0e3};
    real         drifts [CHANNELS] = '{-1.0e3, 1.0e3, 1.0e3, 1.0e3};
    int          modes [CHANNELS] = '{MODE_DIRECT, MODE_DIRECT, MODE_DIRECT, MODE_DIRECT};
    logic [3:0]  mask;
    logic [3:0]  group;
    logic [31:0] data;
    logic [31:0] values [CHANNELS][LOCKSTEP_REGISTERS];
    real         measured;
    real         tolerance;
    real         slowest;
    longint      enabled_cycle [CHANNELS];
    longint      lock_cycle [CHANNELS];
    logic [3:0]  locked;
    int          first;
    int          position;
    string       rate_set;
    bit          given;

    mask = 4'b1111;
    group = 4'b1110;
    rate_set = "";
    void'($value$plusargs("rates=%s", rate_set));
    if (rate_set == "all") begin
      group = 4'b0000;
      rates[2] = 32.0e3;
      rates[3] = 8.0e3;
      offsets[3] = 60.0e3;
      drifts[3] = -1.0e3;
    end
    if (rate_set == "subcarrier") begin
      mask = 4'b1001;
      group = 4'b0000;
      rates[3] = 8.0e3;
      offsets[3] = 16.0e3 + 80.0;
      drifts[3] = 0.0;
      modes[3] = MODE_SUBCARRIER;
    end
    reset_all();
    check_selection = 1'b0;
    slowest = 1.0e9;
    first = -1;
    for (int ch = 0; ch < CHANNELS; ch++)
      if (mask[ch]) begin
        start_source(ch, rates[ch], offsets[ch], 0.0, 20.0);
        drift_hz_per_s[ch] = drifts[ch];
        program_channel(ch, rates[ch], modes[ch], !group[ch]);
        enabled_cycle[ch] = clk_cycle;
        if (rates[ch] < slowest)
          slowest = rates[ch];
      end
    slowest_rate = slowest;

    // Mirrored enables on a sample boundary
    if (group != 4'b0000) begin
      lockstep_start = ((clk_cycle + 64) / 4) * 4;
      position = 0;
      for (int ch = 0; ch < CHANNELS; ch++)
        if (group[ch]) begin
          if (first < 0)
            first = ch;
          else begin
            mirror_source[ch] = first;
            mirror_lag[ch] = position * LOCKSTEP_SPACING / 4;
          end
          enabled_cycle[ch] = lockstep_start + position * LOCKSTEP_SPACING;
          position++;
        end
      lockstep_on = 1'b1;
      lockstep_write(group, 32'h3, lockstep_start);
    end

    // Lock counts from the start of a period of 32 symbols without a drop,
    // which must begin within the allowance. A lock that drops sooner, while
    // the aid is still pulling in, is only noted.
    locked = '0;
    for (int ch = 0; ch < CHANNELS; ch++)
      lock_cycle[ch] = 0;
    fork
      while ((locked & mask) != mask) begin
        for (int ch = 0; ch < CHANNELS; ch++)
          if (mask[ch] && !locked[ch]) begin
            if (!(sts_carrier_lock[ch] && sts_symbol_lock[ch])) begin
              if (lock_cycle[ch] != 0)
                note($sformatf("channel %0d dropped lock after %0.1f symbols", ch,
                               real'(clk_cycle - lock_cycle[ch]) / symbol_cycles(rates[ch])));
              lock_cycle[ch] = 0;
            end else if (lock_cycle[ch] == 0)
              lock_cycle[ch] = clk_cycle;
            if (lock_cycle[ch] != 0 && clk_cycle - lock_cycle[ch] >= 32 * symbol_cycles(rates[ch])) begin
              locked[ch] = 1'b1;
              note($sformatf("channel %0d at %0.0f symbol/s, %0.0f Hz: lock after %0.1f symbols", ch, rates[ch],
                             carrier_hz[ch], real'(lock_cycle[ch] - enabled_cycle[ch]) / symbol_cycles(rates[ch])));
            end else if (lock_cycle[ch] == 0
                         && clk_cycle - enabled_cycle[ch] > LOCK_TIMEOUT_SYMBOLS * symbol_cycles(rates[ch])) begin
              fail($sformatf("channel %0d at %0.0f symbol/s, %0.0f Hz: no lock within %0d symbols", ch, rates[ch],
                             carrier_hz[ch], LOCK_TIMEOUT_SYMBOLS));
              locked[ch] = 1'b1;
            end
          end
        wait_clk(64);
      end

      // Mirrored channels are compared every few symbols and disabled once
      // locked and past their first SNR estimate
      if (group != 4'b0000) begin
        snr_start(group, 0.0);
        given = 1'b0;
        while ((locked & group) != group || (!given
               && clk_cycle - lockstep_start < (LOCK_TIMEOUT_SYMBOLS + 2 * SNR_WINDOW) * symbol_cycles(rates[first])))
        begin
          lockstep_snapshot(group, values);
          snapshot_estimate(group, values[first][3], values[first][2], given);
          wait_following_lock(group, 4 * symbol_cycles(rates[first]));
        end
        for (int ch = 0; ch < CHANNELS; ch++)
          if (group[ch]) begin
            measured = word_to_hz(values[ch][0]);
            tolerance = 0.02 * rates[ch];
            note($sformatf("channel %0d FREQ_WORD %h, %0.1f Hz against %0.1f Hz, SNR %0.1f dB after %0d symbols", ch,
                           values[ch][0], measured, carrier_hz[first], decibels(values[ch][2][15:0]), values[ch][3]));
            if (magnitude(measured - carrier_hz[first]) > tolerance)
              fail($sformatf("channel %0d FREQ_WORD gives %0.1f Hz, offset is %0.1f Hz", ch, measured,
                             carrier_hz[first]));
            if (values[ch][1][1:0] != 2'b11 || values[ch][1][4])
              fail($sformatf("channel %0d STATUS %h, expected locks and no overrun", ch, values[ch][1]));
            if (values[ch][2] == 32'h0)
              fail($sformatf("channel %0d SNR 0 after %0d symbols", ch, values[ch][3]));
          end
        lockstep_write(group, 32'h0, lockstep_start + ((clk_cycle + 64 - lockstep_start) / 4) * 4);

        // With SHIFT 0 and a 32 LSB input the CIC output keeps its nominal
        // level, and its low bits, dropped at SHIFT 5, reach the aid
        amplitude[first] = 32.0;
        amplitude_target[first] = 32.0;
        noise_sigma[first] = noise_sigma[first] / 32.0;
        for (int ch = 0; ch < CHANNELS; ch++)
          if (group[ch])
            write_channel(ch, CIC_CONFIG, 32'h0000_0004);
        lockstep_start = lockstep_start + ((clk_cycle + 64 - lockstep_start) / 4) * 4;
        lockstep_write(group, 32'h3, lockstep_start);
        for (int snapshot = 0; snapshot < LOCKSTEP_SHIFT_SNAPSHOTS; snapshot++) begin
          wait_clk(4 * symbol_cycles(rates[first]));
          lockstep_snapshot(group, values);
        end
        note($sformatf("channels %b at CIC SHIFT 0: FREQ_WORD %h after %0d symbols", group, values[first][0],
                       values[first][3]));
        lockstep_write(group, 32'h0, lockstep_start + ((clk_cycle + 64 - lockstep_start) / 4) * 4);
        wait_clk(64);
        lockstep_on = 1'b0;
        for (int ch = 0; ch < CHANNELS; ch++)
          mirror_source[ch] = -1;
      end
    join

    // The loop must sit on the true offset, not on an alias
    for (int ch = 0; ch < CHANNELS; ch++)
      if (mask[ch] && !group[ch]) begin
        if (!(sts_carrier_lock[ch] && sts_symbol_lock[ch]))
          fail($sformatf("channel %0d not locked at the end", ch));
        read_channel(ch, FREQ_WORD, data);
        measured = word_to_hz(data);
        tolerance = (0.02 * rates[ch] > 200.0) ? 0.02 * rates[ch] : 200.0;
        note($sformatf("channel %0d FREQ_WORD %h, %0.1f Hz against %0.1f Hz", ch, data, measured, carrier_hz[ch]));
        if (magnitude(measured - carrier_hz[ch]) > tolerance)
          fail($sformatf("channel %0d FREQ_WORD gives %0.1f Hz, offset is %0.1f Hz", ch, measured, carrier_hz[ch]));
      end
    check_no_overrun(mask & ~group);
  endtask

  // R3: frames of 1,022 to 1,024 octets and an oversize CLTU on one channel.
  // +first and +last pick some of the four CLTUs.
  task automatic test_frame_length();
    int first;
    int last;
    load_case("frame_length");
    reset_all();
    start_all(4'b0001, 256.0e3, 20.0, MODE_ACQUISITION);
    first = 0;
    last = case_count - 1;
    void'($value$plusargs("first=%d", first));
    void'($value$plusargs("last=%d", last));
    wait_lock(4'b0001, 256.0e3, "frame_length");
    send_case(first, last, 64);
    drain("frame_length");
    check_counters(sent_ended, sent_abandoned, sent_oversize, 0, sent_corrected, sent_frames);
    check_no_overrun(4'b0001);
  endtask

  // R4: the selected channel dies between two CLTUs
  task automatic test_dead_channel();
    real         esn0 [CHANNELS] = '{20.0, 17.0, 14.0, 12.0};
    logic [15:0] snr_value [CHANNELS];
    logic [31:0] data;
    int          selected;
    int          next_best;
    int          number;
    longint      limit;

    load_case("short");
    reset_all();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      start_source(ch, 256.0e3, 400.0 * ch - 700.0, 0.9 * ch, esn0[ch]);
      program_channel(ch, 256.0e3, MODE_ACQUISITION);
    end
    slowest_rate = 256.0e3;

    // First CLTU after reset
    wait_lock(4'hF, 256.0e3, "dead_channel");
    clear_seen_channels();
    record_channels = 1'b1;
    send_cltu(0, CLTU_PREAMBLE_SYMBOLS, REQUIRED, number);
    wait_all_symbols(cltu_end[number] + 16);
    record_channels = 1'b0;
    note($sformatf("first CLTU decoded from channels%s", seen_channels()));
    wait_snr(4'hF, snr_value);
    selected = sts_channel;

    // Selection needs estimates that rank the channels. The loop design
    // gives 0.4 dB from 10 dB up; 1.5 dB allows for the bench's noise shape.
    for (int ch = 0; ch < CHANNELS; ch++)
      if (magnitude(decibels(snr_value[ch]) - esn0[ch]) > 1.5)
        fail($sformatf("channel %0d at %0.0f dB Es/N0 reads SNR %0.1f dB", ch, esn0[ch], decibels(snr_value[ch])));

    // Squelch the selected channel in the gap
    next_best = (selected == 0) ? 1 : 0;
    for (int ch = 0; ch < CHANNELS; ch++)
      if (ch != selected && snr_value[ch] > snr_value[next_best])
        next_best = ch;
    fade(selected, 0.0, 0.0);
    limit = RELOCK_SYMBOLS * symbol_cycles(256.0e3);
    while (limit > 0 && sts_carrier_lock[selected] && sts_symbol_lock[selected]) begin
      @(negedge clk);
      limit--;
    end
    read_channel(selected, STATUS, data);
    note($sformatf("channel %0d faded: STATUS %h, next best %0d", selected, data, next_best));
    if (sts_carrier_lock[selected] && sts_symbol_lock[selected] && !data[2])
      fail($sformatf("channel %0d kept lock with no signal", selected));

    // Second CLTU from the next-best channel
    clear_seen_channels();
    record_channels = 1'b1;
    send_cltu(1, CLTU_PREAMBLE_SYMBOLS, REQUIRED, number);
    wait_all_symbols(cltu_end[number] + 16);
    record_channels = 1'b0;
    if (seen_channels() != $sformatf(" %0d", next_best))
      fail($sformatf("second CLTU decoded from channels%s, expected %0d", seen_channels(), next_best));
    drain("dead_channel");
    check_counters(sent_ended, sent_abandoned, sent_oversize, 0, sent_corrected, sent_frames);
  endtask

  // R7: a channel re-locks inverted inside a CLTU, then the selected channel
  // fades. The re-locking channel is the best one not selected (channel 2
  // unless it is the selected one), so that a selector that kept its stale
  // polarity would pick it. The CLTU has 10 codeblocks, or the review's 40
  // with +relock_case=relock_long.
  task automatic test_relock_polarity();
    real         esn0 [CHANNELS] = '{14.0, 20.0, 17.0, 12.0};
    longint      codeblock_start;
    longint      limit;
    int          number;
    int          selected;
    int          relocking;
    string       case_name;
    logic [31:0] data;
    logic [15:0] estimate;
    logic [15:0] other;
    longint      relock_count;
    longint      count;

    case_name = "relock";
    void'($value$plusargs("relock_case=%s", case_name));
    load_case(case_name);
    reset_all();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      start_source(ch, 256.0e3, 500.0 - 300.0 * ch, 0.6 * ch, esn0[ch]);
      program_channel(ch, 256.0e3, MODE_ACQUISITION);
    end
    slowest_rate = 256.0e3;
    wait_lock(4'hF, 256.0e3, "relock_polarity");
    send_cltu(0, CLTU_PREAMBLE_SYMBOLS, REQUIRED, number);
    codeblock_start = cltu_start[number] + 16;

    // A channel fades in codeblock 3 and comes back rotated by 180 degrees
    wait_symbol(0, codeblock_start + 64 * 3 + 8);
    selected = sts_channel;
    relocking = (selected == 2) ? 1 : 2;
    note($sformatf("codeblock 3 decoded from channel %0d, channel %0d fades", selected, relocking));
    if (!sts_decoding)
      fail("not decoding at codeblock 3");
    fade(relocking, 0.0, 0.0);
    limit = RELOCK_SYMBOLS * symbol_cycles(256.0e3);
    while (limit > 0 && sts_carrier_lock[relocking] && sts_symbol_lock[relocking]) begin
      @(negedge clk);
      limit--;
    end
    if (sts_carrier_lock[relocking] && sts_symbol_lock[relocking])
      fail($sformatf("channel %0d kept lock through its fade", relocking));
    flipped[relocking] = 1'b1;
    fade(relocking, 1024.0, 0.0);
    limit = RELOCK_SYMBOLS * symbol_cycles(256.0e3);
    while (limit > 0 && !(sts_carrier_lock[relocking] && sts_symbol_lock[relocking])) begin
      @(negedge clk);
      limit--;
    end
    if (!(sts_carrier_lock[relocking] && sts_symbol_lock[relocking]))
      fail($sformatf("channel %0d did not re-lock", relocking));
    note($sformatf("channel %0d re-locked inverted at codeblock %0d", relocking,
                   (symbol_index[relocking] - codeblock_start) / 64));

    // A re-locked channel reads SNR 0 until its first estimate, 512 symbols
    // on, and no selector would take it before then. The long case fades
    // the selected channel only after that estimate, and checks that the
    // re-locked channel then outranks every other one, so that only its
    // cleared alignment keeps it out of this CLTU.
    if (case_name == "relock_long") begin
      read_channel(relocking, SYMBOL_COUNT, data);
      relock_count = data;
      do begin
        wait_clk(16 * symbol_cycles(256.0e3));
        read_snr_at(relocking, count, estimate);
      end while (estimate == 16'h0 && count < relock_count + 4 * SNR_WINDOW);
      if (estimate == 16'h0)
        fail($sformatf("channel %0d gave no SNR estimate in %0d symbols after its re-lock", relocking, 4 * SNR_WINDOW));
      if (count - relock_count < 2 * SNR_WINDOW)
        fail($sformatf("channel %0d SNR %h only %0d symbols after its re-lock", relocking, estimate,
                       count - relock_count));
      note($sformatf("channel %0d SNR %0.2f dB at codeblock %0d, %0d symbols after its re-lock", relocking,
                     decibels(estimate), (symbol_index[relocking] - codeblock_start) / 64, count - relock_count));
      for (int ch = 0; ch < CHANNELS; ch++)
        if (ch != relocking && ch != sts_channel) begin
          read_channel(ch, SNR, data);
          other = data[15:0];
          if (other >= estimate)
            fail($sformatf("channel %0d SNR %0.2f dB is not below channel %0d's %0.2f dB", ch, decibels(other),
                           relocking, decibels(estimate)));
        end
    end

    // The selected channel drops to 0.3 of its level with its noise, so that
    // its symbols stay right until the selector leaves it at a codeblock
    // boundary, and fades out once deselected. With the noise kept it falls
    // to 3.5 dB, and a codeblock with two errors can come before the switch.
    selected = sts_channel;
    clear_seen_channels();
    record_channels = 1'b1;
    noise_sigma[selected] = 0.3 * noise_sigma[selected];
    fade(selected, 0.3 * 1024.0, 16.0);
    limit = RELOCK_SYMBOLS * symbol_cycles(256.0e3);
    while (limit > 0 && sts_channel == selected) begin
      @(negedge clk);
      limit--;
    end
    if (sts_channel == selected)
      fail($sformatf("channel %0d still selected %0d symbols after it lost its level", selected, RELOCK_SYMBOLS));
    note($sformatf("switched from channel %0d to %0d at codeblock %0d", selected, sts_channel,
                   (symbol_index[selected] - codeblock_start) / 64));
    fade(selected, 0.0, 0.0);
    if (symbol_index[selected] + 64 > cltu_end[number])
      fail($sformatf("the switch came at symbol %0d, too late in the CLTU", symbol_index[selected] - codeblock_start));
    wait_all_symbols(cltu_end[number] + 16);
    record_channels = 1'b0;
    seen_channel[selected] = 1'b0;
    note($sformatf("after the fade the CLTU came from channels%s", seen_channels()));
    if (seen_channel[relocking])
      fail($sformatf("channel %0d selected with its stale polarity inside the CLTU", relocking));
    if (seen_channels() == " none")
      fail("no channel took over from the faded one");
    drain("relock_polarity");
    check_counters(sent_ended, sent_abandoned, sent_oversize, 0, sent_corrected, sent_frames);
  endtask

  // R5: reload the whole tap table of a channel under traffic
  task automatic test_tap_reload();
    logic [31:0] status_before;
    logic [31:0] status_after;
    logic [31:0] data;
    logic [15:0] new_taps [256];
    int          number;
    longint      last_response;

    load_case("short");
    reset_all();
    check_selection = 1'b0;
    write_register(SELECT_CONFIG_ADDR, 32'h0001_0100);   // manual, channel 0
    start_all(4'hF, 256.0e3, 20.0, MODE_ACQUISITION);
    wait_lock(4'hF, 256.0e3, "tap_reload");
    send_case(0, 0, 16);

    // Polarity of each stream on CLTU 0
    wait_all_symbols(cltu_start[0] + 64);
    read_register(SELECT_STATUS_ADDR, status_before);
    note($sformatf("SELECT_STATUS on CLTU 0: %h", status_before));
    if (status_before[7:4] != 4'hF || status_before[2:0] != 3'b100)
      fail($sformatf("SELECT_STATUS %h on CLTU 0, expected channel 0 and all aligned", status_before));

    // Negated taps in use, a pattern beyond TAP_COUNT, written back to back
    for (int index = 0; index < 256; index++)
      new_taps[index] = (index < tap_count[2]) ? -tap_value[2][index] : 16'h5A00 + 16'(index);
    for (int index = 0; index < 256; index++)
      write_channel(2, TAP_BASE + 12'(4 * index), {16'h0, new_taps[index]});
    last_response = symbol_index[2];
    for (int index = 0; index < 256; index++) begin
      read_channel(2, TAP_BASE + 12'(4 * index), data);
      if (data[15:0] != new_taps[index])
        fail($sformatf("channel 2 TAP[%0d] reads %h, written %h", index, data[15:0], new_taps[index]));
    end
    for (int index = 0; index < tap_count[2]; index++)
      tap_value[2][index] = new_taps[index];

    // The next CLTU shows channel 2 inverted
    send_cltu(1, CLTU_PREAMBLE_SYMBOLS, REQUIRED, number);
    if (cltu_start[number] < last_response + 64)
      fail("CLTU 1 starts too close to the last tap write");
    wait_all_symbols(cltu_start[number] + 64);
    read_register(SELECT_STATUS_ADDR, status_after);
    note($sformatf("SELECT_STATUS on CLTU 1: %h", status_after));
    if (status_after[7:4] != 4'hF)
      fail($sformatf("CLTU 1 aligned on channels %b, expected all", status_after[7:4]));
    if (status_after[11:8] != (status_before[11:8] ^ 4'b0100))
      fail($sformatf("INVERTED went from %b to %b, expected only channel 2 to change",
                     status_before[11:8], status_after[11:8]));
    drain("tap_reload");
    check_no_overrun(4'hF);
    check_counters(sent_ended, sent_abandoned, sent_oversize, 0, sent_corrected, sent_frames);
  endtask

  task automatic expect_response(input bit write_access, input logic [14:0] address, input logic [31:0] value,
                                 input int expected, input string what);
    logic [31:0] data;
    int          response;
    if (write_access)
      axi_write(address, value, response);
    else
      axi_read(address, data, response);
    if (response != expected)
      fail($sformatf("%s %h: response %0d, expected %0d", what, address, response, expected));
    if (!write_access && response == OKAY && data != value)
      fail($sformatf("%s %h: data %h, expected %h", what, address, data, value));
  endtask

  task automatic test_register_port();
    logic [31:0] data;
    int          response;
    int          number;
    int          accept_order;
    bit          write_taken;
    bit          read_taken;
    logic [14:0] unused [6] = '{15'h000C, 15'h00FC, 15'h0128, 15'h0FFC, 15'h1040, 15'h2800};
    logic [14:0] decerr [3] = '{15'h5000, 15'h6ABC, 15'h7FFC};
    logic [31:0] masks [10] = '{32'h3, 32'hFFFF_FFFF, 32'h003F_1FFF, 32'hFFFF_FFFF, 32'h1F1F_01FF,
                                32'h1F1F, 32'h1F1F, 32'hFFFF_001F, 32'hFFFF_FFFF, 32'hFFFF};

    load_case("errors");
    reset_all();

    // Register-port registers
    expect_register(ID_ADDR, ID_VALUE, '1, "ID");
    expect_register(SCRATCH_ADDR, 32'h0, '1, "SCRATCH at reset");
    expect_register(CORE_STATUS_ADDR, 32'h0, 32'h1, "CORE_STATUS");
    axi_write(SCRATCH_ADDR, 32'hDEAD_BEEF, response, 4'h0);
    if (response != OKAY)
      fail($sformatf("SCRATCH write with no strobes: response %0d", response));
    expect_register(SCRATCH_ADDR, 32'hDEAD_BEEF, '1, "SCRATCH written with no strobes");

    // Read-only registers ignore writes
    expect_response(1'b1, ID_ADDR, 32'h0, OKAY, "write to ID");
    expect_register(ID_ADDR, ID_VALUE, '1, "ID after write");
    expect_response(1'b1, CORE_STATUS_ADDR, 32'hFFFF_FFFF, OKAY, "write to CORE_STATUS");
    expect_register(CORE_STATUS_ADDR, 32'h0, 32'h1, "CORE_STATUS after write");
    expect_response(1'b1, SELECT_STATUS_ADDR, 32'hFFFF_FFFF, OKAY, "write to SELECT_STATUS");
    expect_response(1'b1, CLTU_COUNT_ADDR, 32'h55, OKAY, "write to CLTU_COUNT");
    expect_register(CLTU_COUNT_ADDR, 32'h0, '1, "CLTU_COUNT after write");
    expect_response(1'b1, channel_address(1, SYMBOL_COUNT), 32'h77, OKAY, "write to SYMBOL_COUNT");
    expect_register(channel_address(1, SYMBOL_COUNT), 32'h0, '1, "SYMBOL_COUNT after write");

    // Unused offsets and addresses outside every region
    foreach (unused[index]) begin
      expect_response(1'b1, unused[index], 32'hFFFF_FFFF, OKAY, "write to unused offset");
      expect_response(1'b0, unused[index], 32'h0, OKAY, "read of unused offset");
    end
    foreach (decerr[index]) begin
      expect_response(1'b1, decerr[index], 32'h1234_5678, DECERR, "write outside the regions");
      axi_read(decerr[index], data, response);
      if (response != DECERR || data != 32'h0)
        fail($sformatf("read of %h: response %0d data %h, expected DECERR 0", decerr[index], response, data));
    end

    // Reset values and a disabled channel's status
    expect_register(SELECT_CONFIG_ADDR, 32'h0000_0100, '1, "SELECT_CONFIG at reset");
    expect_register(COUNTER_CLEAR_ADDR, 32'h0, '1, "COUNTER_CLEAR");
    for (int ch = 0; ch < CHANNELS; ch++) begin
      expect_register(channel_address(ch, CIC_CONFIG), 32'h0008_0004, '1, "CIC_CONFIG at reset");
      expect_register(channel_address(ch, MF_CONFIG), 32'h0000_0020, '1, "MF_CONFIG at reset");
      expect_register(channel_address(ch, STATUS), 32'h0, '1, "STATUS of a disabled channel");
      expect_register(channel_address(ch, SNR), 32'h0, '1, "SNR of a disabled channel");
    end

    // Configuration registers hold their fields
    for (int ch = 1; ch < CHANNELS; ch++)
      for (int index = 1; index < 10; index++) begin
        data = $urandom & masks[index];
        write_channel(ch, 12'(4 * index), data);
        expect_register(channel_address(ch, 12'(4 * index)), data, masks[index],
                        $sformatf("channel %0d register %h", ch, 4 * index));
      end

    // Address and data wait for each other, in either order
    for (int order = 0; order < 2; order++) begin
      reg_step();
      s_axi_awaddr = SCRATCH_ADDR;
      s_axi_wdata = 32'h0F0F_0F0F + order;
      if (order == 0)
        s_axi_awvalid = 1'b1;
      else
        s_axi_wvalid = 1'b1;
      repeat (6) begin
        if (s_axi_awready || s_axi_wready)
          fail($sformatf("write accepted with its %s alone", order == 0 ? "address" : "data"));
        reg_step();
      end
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      while (!(s_axi_awready && s_axi_wready))
        reg_step();
      reg_step();
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = 1'b1;
      while (!s_axi_bvalid)
        reg_step();
      reg_step();
      s_axi_bready = 1'b0;
      expect_register(SCRATCH_ADDR, 32'h0F0F_0F0F + order, '1, "SCRATCH written by parts");
    end

    // A read and a write together on an idle port: the write goes first
    reg_step();
    s_axi_awaddr = SCRATCH_ADDR;
    s_axi_wdata = 32'hA1B2_C3D4;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_araddr = SCRATCH_ADDR;
    s_axi_arvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    accept_order = 0;
    data = '0;
    for (int cycles = 0; cycles < 400 && accept_order < 3; cycles++) begin
      write_taken = s_axi_awvalid && s_axi_awready && s_axi_wready;
      read_taken = s_axi_arvalid && s_axi_arready;
      if (read_taken && accept_order == 0)
        fail("read accepted before the write presented with it");
      if (write_taken)
        accept_order = 1;
      if (read_taken)
        accept_order = (accept_order == 0) ? 2 : 3;
      if (s_axi_rvalid)
        data = s_axi_rdata;
      reg_step();
      if (write_taken) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      if (read_taken)
        s_axi_arvalid = 1'b0;
    end
    while (!s_axi_rvalid && accept_order == 3)
      reg_step();
    data = s_axi_rdata;
    reg_step();
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    if (accept_order != 3 || data != 32'hA1B2_C3D4)
      fail($sformatf("read and write together: order %0d, read gave %h, expected the written A1B2C3D4",
                     accept_order, data));

    // Responses held while ready is low
    ready_delay = 5;
    expect_register(ID_ADDR, ID_VALUE, '1, "ID with a late rready");
    write_register(SCRATCH_ADDR, 32'h1357_9BDF);
    expect_register(channel_address(0, CIC_CONFIG), 32'h0008_0004, '1, "CIC_CONFIG with a late rready");
    ready_delay = 0;

    // Traffic on channel 0, sent as one stream: three corrected codeblocks,
    // two frames that fill both buffers while frm_ready is held low, a CLTU
    // dropped for that, a double error, a tail with one error and a lone tail.
    // The channel has no noise, so its SNR estimate saturates.
    start_all(4'b0001, 256.0e3, 20.0, MODE_ACQUISITION);
    noise_sigma[0] = 0.0;
    wait_lock(4'b0001, 256.0e3, "register_port");
    send_case(0, 2, 16);
    send_cltu(3, 16, DROPPED, number);
    send_case(4, 6, 64);
    while (frames_received == 0 && symbol_index[0] < cltu_start[1])
      @(negedge clk);
    ready_mode = 2;
    if (frames_received != 1)
      fail("frame of CLTU 0 not out before CLTU 1 began");
    expect_register(CORRECTED_COUNT_ADDR, case_corrected[0], '1, "CORRECTED_COUNT");
    wait_symbol(0, cltu_end[3] + 8);
    read_register(DECODER_STATUS_ADDR, data);
    if (data[2:1] != 2'b11)
      fail($sformatf("DECODER_STATUS %h, expected both buffers full", data));
    if (!sts_frame_pending || !frm_valid)
      fail($sformatf("both buffers full: sts_frame_pending %b frm_valid %b", sts_frame_pending, frm_valid));
    expect_register(DROPPED_COUNT_ADDR, 32'd1, '1, "DROPPED_COUNT");
    ready_mode = 0;
    if (symbol_index[0] + 16 > cltu_start[4])
      fail("CLTU 4 began before the buffers were released");
    drain("register_port");
    check_counters(sent_ended, sent_abandoned, sent_oversize, sent_dropped, sent_corrected, sent_frames);

    // Counter clear
    write_register(COUNTER_CLEAR_ADDR, 32'h1);
    check_counters(0, 0, 0, 0, 0, 0);
    expect_register(COUNTER_CLEAR_ADDR, 32'h0, '1, "COUNTER_CLEAR after clear");

    check_disable(0);
  endtask

  // ENABLE falling and rising on a locked channel that is the only one
  task automatic check_disable(input int ch);
    logic [31:0] data;
    logic [31:0] held_count;
    logic [31:0] status;

    // Running state
    read_channel(ch, STATUS, status);
    if (status[1:0] != 2'b11 || status[4:2] != 3'b000)
      fail($sformatf("channel %0d STATUS %h while locked", ch, status));
    read_channel(ch, FREQ_WORD, data);
    if (data == 32'h0)
      fail($sformatf("channel %0d FREQ_WORD 0 with a %0.0f Hz offset", ch, carrier_hz[ch]));
    expect_register(channel_address(ch, SNR), 32'h0000_FFFF, '1, "SNR of a channel without noise");
    if (sts_carrier_lock != 4'(1 << ch) || sts_symbol_lock != 4'(1 << ch))
      fail($sformatf("locks %b %b with only channel %0d enabled", sts_carrier_lock, sts_symbol_lock, ch));
    read_register(SELECT_STATUS_ADDR, data);
    if (data[2:0] != {1'b1, 2'(ch)} || !data[4 + ch])
      fail($sformatf("SELECT_STATUS %h, expected channel %0d selected and aligned", data, ch));

    // Disabled: status reads 0 and the symbol count holds
    write_channel(ch, CTRL, 32'h0);
    expect_register(channel_address(ch, STATUS), 32'h0, '1, "STATUS of a disabled channel");
    expect_register(channel_address(ch, FREQ_WORD), 32'h0, '1, "FREQ_WORD of a disabled channel");
    expect_register(channel_address(ch, SNR), 32'h0, '1, "SNR of a disabled channel");
    read_channel(ch, SYMBOL_COUNT, held_count);
    if (held_count == 32'd0)
      fail($sformatf("channel %0d SYMBOL_COUNT 0 after the whole run", ch));
    wait_clk(8 * symbol_cycles(256.0e3));
    expect_register(channel_address(ch, SYMBOL_COUNT), held_count, '1, "SYMBOL_COUNT held while disabled");

    // No eligible channel left, so none is selected, and the lock loss
    // cleared the alignment
    if (sts_channel_valid || sts_carrier_lock != 4'h0 || sts_symbol_lock != 4'h0)
      fail($sformatf("every channel disabled: channel valid %b, locks %b %b", sts_channel_valid,
                     sts_carrier_lock, sts_symbol_lock));
    read_register(SELECT_STATUS_ADDR, data);
    if (data[2] || data[11:4] != 8'h0)
      fail($sformatf("SELECT_STATUS %h with every channel disabled, expected none valid or aligned", data));

    // MANUAL selects its channel whatever its state (channels 0 and 3)
    for (int manual_channel = 0; manual_channel < CHANNELS; manual_channel += 3) begin
      data = 32'h0001_0000 | (32'(manual_channel) << 17) | 32'h0000_1234;
      write_register(SELECT_CONFIG_ADDR, data);
      expect_register(SELECT_CONFIG_ADDR, data, '1, "SELECT_CONFIG in manual");
      wait_clk(8);
      if (!sts_channel_valid || sts_channel != 2'(manual_channel))
        fail($sformatf("MANUAL_CHANNEL %0d: sts_channel %0d valid %b", manual_channel, sts_channel, sts_channel_valid));
      read_register(SELECT_STATUS_ADDR, data);
      if (data[2:0] != {1'b1, 2'(manual_channel)})
        fail($sformatf("SELECT_STATUS %h with MANUAL_CHANNEL %0d", data, manual_channel));
    end
    write_register(SELECT_CONFIG_ADDR, 32'h0000_0100);
    wait_clk(8);
    if (sts_channel_valid)
      fail("a channel stays selected after MANUAL is cleared with none eligible");

    // ENABLE rising restarts the channel
    write_channel(ch, CARRIER_FREQ, 32'h0012_3456);
    write_channel(ch, CTRL, 32'h1);
    expect_register(channel_address(ch, FREQ_WORD), 32'h0012_3456, '1, "FREQ_WORD after restart");
    expect_register(channel_address(ch, STATUS), 32'h4, '1, "STATUS after restart");
    expect_register(channel_address(ch, SNR), 32'h0, '1, "SNR after restart");
    expect_register(channel_address(ch, SYMBOL_COUNT), 32'h0, '1, "SYMBOL_COUNT just after restart");
  endtask

  // EVERY CHANNEL RE-LOCKS AHEAD OF A CLTU

  // Late lock is placed by holding the lock thresholds out of reach while
  // the loops re-acquire, then restoring them a few symbols before the start
  // sequence ends. The detectors take one in-phase output to follow.
  localparam logic [31:0] LOCK_THRESHOLDS = 32'h00C0_0180;
  localparam logic [31:0] LOCK_HELD_OFF = 32'h7FFF_7FFF;
  localparam int RELOCK_GAP_SYMBOLS = 96;       // signals back to the start sequence
  localparam int LATE_LOCK_SYMBOLS = 4;         // thresholds restored before the start sequence ends

  longint relock_symbol [CHANNELS];
  bit     relock_watch = 1'b0;
  longint relock_reference = 0;

  // Symbol of each channel's input, counted from the end of the start
  // sequence, at which carrier and symbol lock came back
  always @(negedge clk)
    if (relock_watch)
      for (int ch = 0; ch < CHANNELS; ch++)
        if (relock_symbol[ch] == longint'(-1_000_000) && sts_carrier_lock[ch] && sts_symbol_lock[ch])
          relock_symbol[ch] = symbol_index[ch] - relock_reference;

  task automatic lose_all_signals(input string what);
    longint limit;
    for (int ch = 0; ch < CHANNELS; ch++)
      fade(ch, 0.0, 0.0);
    limit = RELOCK_SYMBOLS * symbol_cycles(256.0e3);
    while (limit > 0 && (sts_carrier_lock | sts_symbol_lock) != 4'h0) begin
      @(negedge clk);
      limit--;
    end
    if ((sts_carrier_lock | sts_symbol_lock) != 4'h0)
      fail($sformatf("%s: locks %b %b kept with no signal", what, sts_carrier_lock, sts_symbol_lock));
    else
      note($sformatf("%s: every channel lost carrier and symbol lock", what));
  endtask

  // Every channel comes back rotated by 180 degrees
  task automatic restore_signals();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      flipped[ch] = !flipped[ch];
      fade(ch, 1024.0, 0.0);
    end
  endtask

  task automatic start_relock_watch(input longint reference);
    relock_reference = reference;
    for (int ch = 0; ch < CHANNELS; ch++)
      relock_symbol[ch] = -1_000_000;
    relock_watch = 1'b1;
  endtask

  // Decode one CLTU while the channels re-lock and report which channels
  // carried it and how each stream's polarity was found
  task automatic decode_after_relock(input int number, input int frames_before, inout logic [31:0] status_before,
                                     input bit need_inverted, input string what);
    logic [31:0] status;
    string       relocks;

    wait_all_symbols(cltu_start[number % 256] + 64);
    read_register(SELECT_STATUS_ADDR, status);
    wait_all_symbols(cltu_end[number % 256] + 16);
    record_channels = 1'b0;
    relock_watch = 1'b0;
    relocks = "";
    for (int ch = 0; ch < CHANNELS; ch++)
      relocks = {relocks, $sformatf(" %0d", relock_symbol[ch])};
    note($sformatf("%s: lock back at symbols%s from the end of the start sequence, CLTU from channels%s, SELECT_STATUS %h (before %h)",
                   what, relocks, seen_channels(), status, status_before));
    drain(what);
    if (frames_received != frames_before + 1)
      fail($sformatf("%s: %0d frames for one CLTU", what, frames_received - frames_before));

    // The case needs the decoding channel's polarity to be found again.
    // Stream polarity follows the carrier NCO's phase, which holds through
    // the outage, so the rotation inverts it.
    for (int ch = 0; ch < CHANNELS; ch++)
      if (seen_channel[ch] && !(status[4 + ch] && status[8 + ch] != status_before[8 + ch]
                                && (status[8 + ch] || !need_inverted)))
        fail($sformatf("%s: CLTU decoded from channel %0d without its polarity found again%s (SELECT_STATUS %h, before %h)",
                       what, ch, need_inverted ? string'(" as inverted") : string'(""), status, status_before));
    status_before = status;
  endtask

  task automatic test_relock_all();
    real         esn0 [CHANNELS] = '{17.0, 20.0, 15.0, 12.0};
    logic [31:0] status;
    int          number;
    int          frames_before;

    load_case("short");
    reset_all();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      start_source(ch, 256.0e3, 500.0 - 300.0 * ch, 0.6 * ch, esn0[ch]);
      program_channel(ch, 256.0e3, MODE_ACQUISITION);
    end
    slowest_rate = 256.0e3;
    wait_lock(4'hF, 256.0e3, "relock_all");
    send_cltu(0, CLTU_PREAMBLE_SYMBOLS, REQUIRED, number);
    wait_all_symbols(cltu_start[number] + 64);
    read_register(SELECT_STATUS_ADDR, status);
    drain("relock_all first CLTU");

    // Streams found inverted are turned upright, which a Costas loop cannot
    // see, so that every stream comes back inverted after the outage
    for (int ch = 0; ch < CHANNELS; ch++)
      if (status[8 + ch]) begin
        flipped[ch] = !flipped[ch];
        status[8 + ch] = 1'b0;
      end

    // Signals return during the acquisition sequence, well ahead of the start
    lose_all_signals("relock_all");
    restore_signals();
    frames_before = frames_received;
    send_cltu(1, RELOCK_GAP_SYMBOLS, REQUIRED, number);
    start_relock_watch(cltu_start[number] + 16);
    clear_seen_channels();
    record_channels = 1'b1;
    decode_after_relock(number, frames_before, status, 1'b1, "relock_all early lock");
    for (int ch = 0; ch < CHANNELS; ch++)
      if (relock_symbol[ch] > -16)
        fail($sformatf("channel %0d locked at symbol %0d, not during the acquisition sequence", ch, relock_symbol[ch]));

    // Lock held off until the start sequence is nearly over
    lose_all_signals("relock_all late");
    for (int ch = 0; ch < CHANNELS; ch++)
      write_channel(ch, LOCK_CONFIG, LOCK_HELD_OFF);
    restore_signals();
    frames_before = frames_received;
    send_cltu(2, RELOCK_GAP_SYMBOLS, REQUIRED, number);
    start_relock_watch(cltu_start[number] + 16);
    clear_seen_channels();
    record_channels = 1'b1;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      wait_symbol(ch, cltu_start[number] + 16 - LATE_LOCK_SYMBOLS);
      write_channel(ch, LOCK_CONFIG, LOCK_THRESHOLDS);
    end
    decode_after_relock(number, frames_before, status, 1'b0, "relock_all late lock");
    for (int ch = 0; ch < CHANNELS; ch++)
      if (relock_symbol[ch] < -LATE_LOCK_SYMBOLS || relock_symbol[ch] > 0)
        fail($sformatf("channel %0d locked at symbol %0d, outside the last %0d symbols of the start sequence", ch,
                       relock_symbol[ch], LATE_LOCK_SYMBOLS));

    check_counters(sent_ended, sent_abandoned, sent_oversize, 0, sent_corrected, sent_frames);
    check_no_overrun(4'hF);
  endtask

  // RESETS AGAINST THE REGISTER CROSSING

  localparam int KNOWN_LIMIT = 80;
  localparam int KNOWN_TAPS = 8;

  logic [14:0] known_address [KNOWN_LIMIT];
  logic [31:0] known_value [KNOWN_LIMIT];
  logic [31:0] known_mask [KNOWN_LIMIT];
  int          known_count = 0;

  task automatic know_register(input logic [14:0] address, input logic [31:0] value, input logic [31:0] mask);
    write_register(address, value & mask);
    known_address[known_count] = address;
    known_value[known_count] = value & mask;
    known_mask[known_count] = mask;
    known_count++;
  endtask

  function automatic int known_index(input logic [14:0] address);
    for (int index = 0; index < known_count; index++)
      if (known_address[index] == address)
        return index;
    return -1;
  endfunction

  // Read back every known register. The target may hold its old or its new
  // value, and is then known by what it reads.
  task automatic check_known(input int target, input logic [31:0] new_value, input string what);
    logic [31:0] data;
    for (int index = 0; index < known_count; index++) begin
      read_register(known_address[index], data);
      data = data & known_mask[index];
      if (index == target && data == (new_value & known_mask[index]))
        known_value[index] = data;
      else if (data != known_value[index])
        fail($sformatf("%s: %h reads %h, expected %h%s", what, known_address[index], data, known_value[index],
                       (index == target) ? $sformatf(" or %h", new_value & known_mask[index]) : ""));
    end
  endtask

  // A register-port reset in each core cycle of a write crossing to clk, in
  // the middle of the cycle and just before its closing edge
  task automatic sweep_port_reset(input int target, input string name);
    real         phases [2] = '{0.3, 0.95};
    logic [31:0] value;
    int          response;
    int          points;
    int          taken;

    value = $urandom & known_mask[target];
    axi_write(known_address[target], value, response);
    if (response != OKAY)
      fail($sformatf("%s: write response %0d", name, response));
    known_value[target] = value;
    points = 2 * last_response_latency + 4;
    taken = 0;
    foreach (phases[phase])
      for (int k = 0; k < points; k++) begin
        value = ($urandom & known_mask[target]) ^ 32'h1;
        write_register(SCRATCH_ADDR, 32'h600D_0000 | k);
        fork
          begin
            @(accept_event);
            @(posedge reg_clk);
            repeat (k) @(posedge clk);
            #(period_ns * phases[phase]);
            reg_rst_n = 1'b0;
          end
          axi_write(known_address[target], value, response);
        join
        if (response != OKAY && response != NO_RESPONSE)
          fail($sformatf("%s: register-port reset %0d cycles into the write, response %0d", name, k, response));
        repeat (4) @(posedge reg_clk);
        #(period_ns * 0.3);
        reg_rst_n = 1'b1;
        expect_register(SCRATCH_ADDR, 32'h0, '1, "SCRATCH after a register-port reset");
        check_known(target, value, $sformatf("%s, reset %0d cycles into the write at %0.2f", name, k, phases[phase]));
        if (known_value[target] == (value & known_mask[target]))
          taken++;
      end
    note($sformatf("%s: %0d register-port resets over %0d core cycles, the write took effect in %0d", name,
                   2 * points, points, taken));
  endtask

  // Core-domain requests back to back, each checked against the values that
  // a core reset leaves in place
  bit traffic_on = 1'b0;
  bit traffic_done = 1'b0;
  int traffic_okay = 0;
  int traffic_slverr = 0;

  task automatic core_traffic();
    logic [31:0] data;
    int          response;
    int          kind;
    logic [14:0] address;
    logic [31:0] expected;

    kind = 0;
    traffic_done = 1'b0;
    while (traffic_on) begin
      case (kind % 4)
        0: begin
          address = channel_address(1, CIC_CONFIG);
          expected = 32'h0008_0004;
        end
        1: begin
          address = channel_address(2, CARRIER_FREQ);
          expected = 32'h0;
        end
        2: begin
          address = SELECT_CONFIG_ADDR;
          expected = 32'h0000_0100;
        end
        default: begin
          address = SELECT_CONFIG_ADDR;
          expected = 32'h0000_0100;
        end
      endcase
      if (kind % 2 == 0)
        axi_read(address, data, response);
      else
        axi_write(address, expected, response);
      if (response == SLVERR)
        traffic_slverr++;
      else if (response == OKAY)
        traffic_okay++;
      else
        fail($sformatf("request %0d to %h in core-reset traffic: response %0d", kind, address, response));
      if (kind % 2 == 0 && response == OKAY && data != expected)
        fail($sformatf("read of %h in core-reset traffic: %h, expected %h", address, data, expected));
      kind++;
    end
    traffic_done = 1'b1;
  endtask

  task automatic test_reset_crossing();
    logic [31:0] masks [10] = '{32'h3, 32'hFFFF_FFFF, 32'h003F_1FFF, 32'hFFFF_FFFF, 32'h1F1F_01FF,
                                32'h1F1F, 32'h1F1F, 32'hFFFF_001F, 32'hFFFF_FFFF, 32'hFFFF};
    real         phases [4];
    logic [31:0] data;
    int          response;
    int          read_accept;
    int          resets;

    load_case("short");
    reset_all();

    // Every writable core-domain register gets a value of its own
    know_register(SELECT_CONFIG_ADDR, 32'h0006_0000 | $urandom, 32'h0006_FFFF);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      know_register(channel_address(ch, CTRL), 32'h0, masks[0]);
      for (int index = 1; index < 10; index++)
        know_register(channel_address(ch, 12'(4 * index)), $urandom, masks[index]);
      for (int index = 0; index < KNOWN_TAPS; index++)
        know_register(channel_address(ch, TAP_BASE + 12'(4 * index)), $urandom, 32'hFFFF);
    end
    check_known(-1, 32'h0, "registers as written");

    // Register-port reset alone while a write crosses: a channel register,
    // a top core register and a tap
    sweep_port_reset(known_index(channel_address(1, CARRIER_FREQ)), "CARRIER_FREQ of channel 1");
    sweep_port_reset(known_index(SELECT_CONFIG_ADDR), "SELECT_CONFIG");
    sweep_port_reset(known_index(channel_address(2, TAP_BASE + 12'(4 * 3))), "TAP[3] of channel 2");

    // A core-domain access presented in the first cycle after rst_n rises,
    // at each phase of reg_clk
    phases = '{0.1, 0.5 * period_ns, period_ns + 0.1, 1.5 * period_ns};
    read_channel(1, MF_CONFIG, data);
    read_accept = last_accept_latency;
    foreach (phases[phase]) begin
      rst_n = 1'b0;
      wait_clk(8);
      @(posedge reg_clk);
      #(phases[phase]);
      rst_n = 1'b1;
      axi_read(channel_address(1, MF_CONFIG), data, response);
      if (response != OKAY || data != 32'h0000_0020)
        fail($sformatf("read in the first cycle after the core reset (phase %0.1f ns): response %0d data %h", phases[phase],
                       response, data));
      note($sformatf("read in the first cycle after the core reset (phase %0.1f ns) accepted after %0d cycles, normally %0d",
                     phases[phase], last_accept_latency, read_accept));
      axi_write(channel_address(2, SYMBOL_STEP), 32'h0F00_0000 | phase, response);
      if (response != OKAY)
        fail($sformatf("write after the core reset (phase %0.1f ns): response %0d", phases[phase], response));
      expect_register(channel_address(2, SYMBOL_STEP), 32'h0F00_0000 | phase, '1, "SYMBOL_STEP after the core reset");
    end
    write_channel(2, SYMBOL_STEP, 32'h0);

    // Core reset just after a reg_clk edge, in every register cycle of
    // back-to-back core-domain requests and at each phase
    traffic_on = 1'b1;
    traffic_okay = 0;
    traffic_slverr = 0;
    resets = 0;
    fork
      core_traffic();
    join_none
    for (int cycle = 0; cycle < 16; cycle++)
      foreach (phases[phase]) begin
        @(accept_event);
        repeat (cycle) @(posedge reg_clk);
        @(posedge reg_clk);
        #(phases[phase]);
        rst_n = 1'b0;
        resets++;
        wait_clk(6);
        #(period_ns * 0.3);
        rst_n = 1'b1;
        wait_clk(64);
      end
    traffic_on = 1'b0;
    wait (traffic_done);
    note($sformatf("%0d core resets against back-to-back requests: %0d OKAY and %0d SLVERR responses", resets,
                   traffic_okay, traffic_slverr));
    if (traffic_slverr == 0)
      fail("no request was stranded by the core resets, so the sweep missed the crossing");
    if (axi_accepted != axi_responses + axi_dropped_by_reset)
      fail($sformatf("%0d requests accepted, %0d answered and %0d cut by register-port resets", axi_accepted,
                     axi_responses, axi_dropped_by_reset));
  endtask

  // TAP TABLE AT THE STROBE CLAMP

  // The frozen design has one MAC lane, so TAP_COUNT is at most 128 at
  // ratio 4, and a sweep of 256 cycles needs a tap in at most half of its
  // cycles. A held tap access therefore finds the table idle within one
  // strobe interval (256 cycles, 128 register cycles) on top of the normal
  // response time of a channel register.
  localparam int MAC_LANES = 1;
  localparam int CLAMP_TAPS = 128 * MAC_LANES;
  localparam int STROBE_INTERVAL_REGISTER_CYCLES = 128;

  int tap_response_bound = 0;
  int tap_response_longest = 0;

  task automatic timed_tap(input int ch, input int index, input bit write_access, input logic [15:0] value);
    logic [31:0] data;
    int          response;
    string       access;
    access = write_access ? string'("write") : string'("read");
    if (write_access)
      axi_write(channel_address(ch, TAP_BASE + 12'(4 * index)), {16'h0, value}, response);
    else
      axi_read(channel_address(ch, TAP_BASE + 12'(4 * index)), data, response);
    if (response != OKAY)
      fail($sformatf("tap %0d %s at the clamp: response %0d", index, access, response));
    if (!write_access && data[15:0] != value)
      fail($sformatf("TAP[%0d] of channel %0d reads %h at the clamp, written %h", index, ch, data[15:0], value));
    if (last_response_latency > tap_response_longest)
      tap_response_longest = last_response_latency;
    if (last_response_latency > tap_response_bound)
      fail($sformatf("tap %0d %s at the clamp answered after %0d register cycles, bound %0d", index,
                     access, last_response_latency, tap_response_bound));
  endtask

  // Symbols over 64 clamp periods of 512 cycles, and no lost strobe
  task automatic check_at_clamp(input int ch, input string what);
    logic [31:0] first_count;
    logic [31:0] last_count;
    longint      first_cycle;
    real         expected;
    wait_clk(8 * 512);
    read_channel(ch, SYMBOL_COUNT, first_count);
    first_cycle = clk_cycle;
    wait_clk(64 * 512);
    read_channel(ch, SYMBOL_COUNT, last_count);
    expected = real'(clk_cycle - first_cycle) / 512.0;
    note($sformatf("%s: %0d symbols in %0d cycles, %0.1f at the clamp", what, last_count - first_count,
                   clk_cycle - first_cycle, expected));
    if (magnitude(real'(last_count - first_count) - expected) > 1.0)
      fail($sformatf("%s: channel %0d not at the strobe clamp", what, ch));
    check_no_overrun(4'(1 << ch));
  endtask

  task automatic test_tap_clamp();
    logic [31:0] data;
    logic [15:0] new_taps [256];
    int          response;
    int          register_latency;
    int          read_accept;
    int          write_latency;
    int          points;
    int          index;
    int          number;
    logic [31:0] mf_config;
    logic [31:0] cic_config;
    string       point;

    load_case("short");
    reset_all();
    start_all(4'hF, 256.0e3, 20.0, MODE_ACQUISITION);
    wait_lock(4'hF, 256.0e3, "tap_clamp");
    read_channel(0, CIC_CONFIG, cic_config);
    register_latency = last_response_latency;
    read_accept = last_accept_latency;
    tap_response_bound = register_latency + STROBE_INTERVAL_REGISTER_CYCLES;

    // Channel 0 at ratio 4 with the step at its clamp and the most taps
    if (cic_config[12:0] != 13'd4)
      fail($sformatf("channel 0 CIC_CONFIG %h, expected ratio 4", cic_config));
    mf_config = (32'd7 << 24) | (32'd14 << 16) | 32'(CLAMP_TAPS);
    write_channel(0, MF_CONFIG, mf_config);
    write_channel(0, SYMBOL_STEP, 32'hFFFF_FFFF);
    check_at_clamp(0, "tap_clamp before the reload");

    // Whole table written and read back, every response within the bound
    for (index = 0; index < 256; index++)
      new_taps[index] = 16'(index * 40503 + 7);
    for (index = 0; index < 256; index++)
      timed_tap(0, index, 1'b1, new_taps[index]);
    for (index = 0; index < 256; index++)
      timed_tap(0, index, 1'b0, new_taps[index]);
    note($sformatf("tap accesses at the clamp answered within %0d register cycles, bound %0d (channel register %0d)",
                   tap_response_longest, tap_response_bound, register_latency));
    check_at_clamp(0, "tap_clamp after the reload");

    // Register-port reset for four register cycles while a tap write is held,
    // swept over every core cycle of the write. The next reads must not take
    // the held write's acknowledge.
    axi_write(channel_address(0, TAP_BASE + 12'(4 * 9)), 32'h0000_1111, response);
    write_latency = last_response_latency;
    new_taps[9] = 16'h1111;
    points = 2 * write_latency + 4;
    for (int k = 0; k < 2 * points; k++) begin
      index = 9 + k % 7;
      point = $sformatf("register-port reset %0d cycles into a tap write at %0.2f", k % points, (k < points) ? 0.3 : 0.95);
      fork
        begin
          @(accept_event);
          @(posedge reg_clk);
          repeat (k % points) @(posedge clk);
          #(period_ns * ((k < points) ? 0.3 : 0.95));
          reg_rst_n = 1'b0;
        end
        axi_write(channel_address(0, TAP_BASE + 12'(4 * index)), 32'h0000_A000 | k, response);
      join
      if (response != OKAY && response != NO_RESPONSE)
        fail($sformatf("%s: write response %0d", point, response));
      repeat (4) @(posedge reg_clk);
      #(period_ns * 0.3);
      reg_rst_n = 1'b1;
      axi_read(channel_address(0, MF_CONFIG), data, response);
      if (response != OKAY || data != mf_config)
        fail($sformatf("%s: MF_CONFIG read gives response %0d data %h, expected OKAY %h", point, response, data,
                       mf_config));

      // CORE_RESET restarts at 1 with the port, so a core-domain request also
      // waits for the two stages of its synchronizer
      if (last_accept_latency > read_accept + 4)
        fail($sformatf("%s: first read accepted after %0d cycles, normally %0d", point, last_accept_latency,
                       read_accept));
      expect_response(1'b0, channel_address(0, CIC_CONFIG), cic_config, OKAY, {point, ": CIC_CONFIG"});
      axi_read(channel_address(0, TAP_BASE + 12'(4 * index)), data, response);
      if (response != OKAY || (data[15:0] != new_taps[index] && data[15:0] != (16'hA000 | 16'(k))))
        fail($sformatf("%s: TAP[%0d] gives response %0d data %h", point, index, response, data));
      new_taps[index] = data[15:0];
    end
    note($sformatf("register-port reset swept twice over %0d core cycles of a tap write taking %0d register cycles",
                   points, write_latency));

    // Nominal rate again: the channel restarts, re-locks and still answers
    program_channel(0, 256.0e3, MODE_ACQUISITION);
    wait_lock(4'h1, 256.0e3, "tap_clamp after the clamp");
    expect_register(channel_address(0, SYMBOL_STEP), symbol_step_value[0], '1, "SYMBOL_STEP after the clamp");
    for (index = 0; index < tap_count[0]; index += 5)
      timed_tap(0, index, 1'b0, tap_value[0][index]);
    for (index = tap_count[0]; index < 256; index += 37)
      timed_tap(0, index, 1'b0, new_taps[index]);
    send_cltu(0, CLTU_PREAMBLE_SYMBOLS, REQUIRED, number);
    drain("tap_clamp");
    check_no_overrun(4'hF);
    check_counters(sent_ended, sent_abandoned, sent_oversize, 0, sent_corrected, sent_frames);
  endtask

  // MIRRORED CHANNELS AND REGISTER FIELDS

  localparam int CHANNEL_REGISTERS = 10;

  // Every configuration field of every channel. Each register is read twice
  // after a write elsewhere has changed the data on its bus, because a decode
  // fault that also loads the field on a read shows only in the second read.
  task automatic check_register_fields();
    logic [31:0] masks [CHANNEL_REGISTERS] = '{32'h3, 32'hFFFF_FFFF, 32'h003F_1FFF, 32'hFFFF_FFFF, 32'h1F1F_01FF,
                                               32'h1F1F, 32'h1F1F, 32'hFFFF_001F, 32'hFFFF_FFFF, 32'hFFFF};
    logic [31:0] resets [CHANNEL_REGISTERS] = '{32'h0, 32'h0, 32'h0008_0004, 32'h0, 32'h0000_0020,
                                                32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    logic [31:0] values [CHANNELS][CHANNEL_REGISTERS];

    for (int ch = 0; ch < CHANNELS; ch++)
      for (int index = 0; index < CHANNEL_REGISTERS; index++) begin
        values[ch][index] = (index == 0) ? 32'h2 : ($urandom & masks[index]);
        write_channel(ch, 12'(4 * index), values[ch][index]);
      end
    for (int ch = 0; ch < CHANNELS; ch++)
      for (int index = 0; index < CHANNEL_REGISTERS; index++) begin
        write_register(SCRATCH_ADDR, ~values[ch][index]);
        for (int pass = 1; pass <= 2; pass++)
          expect_register(channel_address(ch, 12'(4 * index)), values[ch][index], masks[index],
                          $sformatf("channel %0d register %h, read %0d after other write data", ch, 4 * index, pass));
      end

    // Reset values, after every field held something else
    reset_all();
    for (int ch = 0; ch < CHANNELS; ch++)
      for (int index = 0; index < CHANNEL_REGISTERS; index++)
        expect_register(channel_address(ch, 12'(4 * index)), resets[index], '1,
                        $sformatf("channel %0d register %h after reset", ch, 4 * index));
  endtask

  // Take a snapshot of the group every few symbols for the given time
  task automatic compare_group(input logic [3:0] group, input int symbols,
                               output logic [31:0] values [CHANNELS][LOCKSTEP_REGISTERS]);
    for (int count = 0; count < symbols; count += 4) begin
      lockstep_snapshot(group, values);
      wait_clk(4 * symbol_cycles(256.0e3));
    end
  endtask

  // Enable the group in lock-step with ctrl and compare it for the given
  // number of symbols
  task automatic lockstep_enable(input logic [3:0] group, input logic [31:0] ctrl, input int symbols,
                                 output logic [31:0] values [CHANNELS][LOCKSTEP_REGISTERS]);
    lockstep_start = next_lockstep_start();
    lockstep_on = 1'b1;
    lockstep_write(group, ctrl, lockstep_start);
    compare_group(group, symbols, values);
  endtask

  function automatic longint next_lockstep_start();
    return lockstep_start + ((clk_cycle + 64 - lockstep_start) / 4) * 4;
  endfunction

  task automatic watch_symbol_lock(input int symbols);
    repeat (symbols * symbol_cycles(256.0e3)) begin
      @(negedge clk);
      if (sts_symbol_lock != 4'h0) begin
        fail($sformatf("symbol lock %b on an unmodulated carrier", sts_symbol_lock));
        break;
      end
    end
  endtask

  // Each channel on its own signal for a while, enabled and then disabled.
  // Channel 3 has noise alone.
  task automatic own_signals(input int symbols);
    lockstep_on = 1'b0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      mirror_source[ch] = -1;
      start_source(ch, 256.0e3, 900.0 * ch - 1500.0, 0.3 * ch, 12.0 + 2.0 * ch);
      write_channel(ch, CTRL, 32'h3);
    end
    amplitude[3] = 0.0;
    amplitude_target[3] = 0.0;
    repeat (symbols * symbol_cycles(256.0e3)) begin
      @(negedge clk);
      if (sts_symbol_lock[3]) begin
        fail("symbol lock on channel 3, which has noise alone");
        break;
      end
    end
    for (int ch = 0; ch < CHANNELS; ch++)
      write_channel(ch, CTRL, 32'h0);
  endtask

  // Channel 0's signal on every channel, repeated 128 samples later by each
  // of channels 1 to 3
  task automatic mirror_group(input real offset_hz, input real drift);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      start_source(ch, 256.0e3, offset_hz, 0.0, 20.0);
      drift_hz_per_s[ch] = drift;
      if (ch > 0) begin
        mirror_source[ch] = 0;
        mirror_lag[ch] = ch * LOCKSTEP_SPACING / 4;
      end
    end
  endtask

  // One register of each channel in the group written at the same point
  // after that channel's enable
  task automatic lockstep_config(input logic [3:0] group, input logic [11:0] offset, input logic [31:0] data);
    lockstep_register(group, offset, data, next_lockstep_start());
  endtask

  // Squelch thresholds at the energy level of the signal. The highest
  // threshold that channel 0 does not squelch at is found first. The mirrored
  // channels then take thresholds just below it, and release thresholds just
  // above it, at the same points, so that a level off by a few LSB in one
  // channel shows in its STATUS.
  task automatic check_squelch_level(input logic [3:0] group);
    logic [31:0] values [CHANNELS][LOCKSTEP_REGISTERS];
    logic [31:0] data;
    int          low;
    int          high;
    int          middle;

    low = 256;
    high = 2048;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      write_channel(0, SQUELCH_CONFIG, 32'(middle));
      wait_clk(6 * symbol_cycles(256.0e3));
      read_channel(0, STATUS, data);
      if (data[2]) begin
        high = middle;
        write_channel(0, SQUELCH_CONFIG, 32'h1);
        wait_clk(2 * symbol_cycles(256.0e3));
      end else
        low = middle;
    end
    note($sformatf("channel 0 squelches at a threshold of %0d", high));

    lockstep_config(group, SQUELCH_CONFIG, 32'h1);
    wait_clk(4 * symbol_cycles(256.0e3));
    for (int below = 3; below >= 0; below--) begin
      lockstep_config(group, SQUELCH_CONFIG, 32'(low - below));
      compare_group(group, 8, values);
    end
    lockstep_config(group, SQUELCH_CONFIG, 32'hFFFF);
    compare_group(group, 4, values);
    for (int above = 4; above >= 0; above--) begin
      lockstep_config(group, SQUELCH_CONFIG, 32'((low + above + 1) / 2));
      compare_group(group, 8, values);
    end
  endtask

  // The signal drops to a quarter of its level at 21 dB. Carrier and symbol
  // lock would fall there, so the thresholds are cut to a sixteenth, and the
  // group is taken out of lock for a few symbols after the drop, so that the
  // windows start again after it. The estimate of the second window after
  // lock rises then holds the quarter level alone. Its signal term is about
  // 1,000 and its noise term, the divisor, below 16, so the lowest bits of
  // the dividend reach the quotient. The four partitions must give the same
  // bits, after exactly 512 symbols in lock, within 2 dB of 21 dB. The bits
  // are checked against the model's arithmetic in the estimator's own bench,
  // because the in-phase outputs do not reach the ports.
  localparam logic [31:0] QUARTER_THRESHOLDS = 32'h000C_0018;

  task automatic check_weak_signal(input logic [3:0] group);
    logic [31:0] values [CHANNELS][LOCKSTEP_REGISTERS];
    longint      limit;
    bit          given;

    set_noise(0, 21.0);
    noise_sigma[0] = noise_sigma[0] / 4.0;
    amplitude[0] = 256.0;
    amplitude_target[0] = 256.0;
    lockstep_config(group, LOCK_CONFIG, LOCK_HELD_OFF);
    wait_clk(4 * symbol_cycles(256.0e3));
    lockstep_config(group, LOCK_CONFIG, QUARTER_THRESHOLDS);

    // Every channel repeats channel 0 a fixed time later, so the last
    // channel's lock point, read as it rises, is every channel's
    snr_start(4'b1000, 2.0);
    limit = 4 * symbol_cycles(256.0e3);
    while (!in_lock(3) && limit > 0) begin
      @(negedge clk);
      limit--;
    end
    snr_follow_lock(3);
    if (!snr_in_lock[3])
      fail("quarter-level signal: channel 3 not back in lock");
    snr_start(4'b0001, 2.0);
    snr_locked(0, snr_lock_symbol[3]);
    snr_watch(4'b0001, (2 * SNR_WINDOW + 8) * symbol_cycles(256.0e3), 1);
    lockstep_snapshot(group, values);
    snapshot_estimate(4'b0001, values[0][3], values[0][2], given);
    note($sformatf("quarter-level signal at 21 dB: SNR %h (%0.2f dB against %0.2f dB) after %0d symbols, %0d in lock",
                   values[0][2], decibels(values[0][2][15:0]), true_esn0_db(0), values[0][3],
                   longint'(values[0][3]) - snr_lock_symbol[0]));
    if (!given || snr_seen[0] != 1)
      fail($sformatf("quarter-level signal: %0d estimates after %0d symbols in lock", snr_seen[0],
                     longint'(values[0][3]) - snr_lock_symbol[0]));
    if (magnitude(decibels(values[0][2][15:0]) - 21.0) > 2.0)
      fail($sformatf("quarter-level signal at 21 dB: SNR %0.1f dB", decibels(values[0][2][15:0])));
  endtask

  // Channels 1 to 3 repeat channel 0's samples, each 128 samples later and
  // enabled that much later, so that all four partitions must agree bit for
  // bit through acquisition, squelch thresholds at the signal level,
  // restarts with a short filter and CIC SHIFT 0. Faults common to all four
  // are left to the register, noise, saturation and carrier checks.
  task automatic test_mirror();
    logic [3:0]  group;
    logic [31:0] values [CHANNELS][LOCKSTEP_REGISTERS];
    logic [31:0] data;
    logic [31:0] cic_config;
    int          restart_taps [4] = '{18, 19, 20, 53};
    bit          given;

    reset_all();
    check_register_fields();
    check_selection = 1'b0;
    slowest_rate = 256.0e3;
    group = 4'hF;

    // Own signals first. Channel 3 gets noise alone and must never show
    // symbol lock.
    for (int ch = 0; ch < CHANNELS; ch++)
      program_channel(ch, 256.0e3, MODE_DIRECT, 1'b0);
    own_signals(40);

    // Acquisition with the aid from -60 kHz
    mirror_group(-60.0e3, 1.0e3);
    lockstep_start = ((clk_cycle + 64) / 4) * 4;
    lockstep_on = 1'b1;
    lockstep_write(group, 32'h3, lockstep_start);
    // Until the first estimate, 512 symbols after lock
    snr_start(group, 0.0);
    given = 1'b0;
    while (!given && clk_cycle - lockstep_start < (LOCK_TIMEOUT_SYMBOLS + 2 * SNR_WINDOW) * symbol_cycles(256.0e3))
    begin
      lockstep_snapshot(group, values);
      snapshot_estimate(group, values[0][3], values[0][2], given);
      wait_following_lock(group, 4 * symbol_cycles(256.0e3));
    end
    note($sformatf("mirrored acquisition: STATUS %h FREQ_WORD %h SNR %h after %0d symbols", values[0][1], values[0][0],
                   values[0][2], values[0][3]));
    if (values[0][1][1:0] != 2'b11 || values[0][2] == 32'h0)
      fail($sformatf("mirrored channels not locked with an SNR estimate: STATUS %h SNR %h", values[0][1], values[0][2]));
    check_squelch_level(group);
    check_weak_signal(group);
    lockstep_write(group, 32'h0, next_lockstep_start());
    for (int ch = 0; ch < CHANNELS; ch++) begin
      write_channel(ch, SQUELCH_CONFIG, 32'h0000_0100);
      write_channel(ch, LOCK_CONFIG, LOCK_THRESHOLDS);
    end

    // Restarts with a filter longer than the history written since. The
    // first strobe comes with the 18th sample, so 19 taps leave one slot
    // that must count as zero. Each follows own signals at eight times the
    // level, so that what the histories held before differs between the
    // channels and would dominate the first output. The aid is off, so that
    // the carrier loop takes that output. Taps beyond the programmed filter,
    // up to the 53 of the longest, are written first, because the tap SRAMs
    // may start with different contents.
    for (int ch = 0; ch < CHANNELS; ch++)
      for (int index = tap_count[ch]; index < 53; index++) begin
        tap_value[ch][index] = tap_value[ch][0];
        write_channel(ch, TAP_BASE + 12'(4 * index), {16'h0, tap_value[ch][index]});
      end
    foreach (restart_taps[index]) begin
      own_signals(20);
      for (int ch = 0; ch < CHANNELS; ch++)
        write_channel(ch, MF_CONFIG, (32'd7 << 24) | (32'd14 << 16) | 32'(restart_taps[index]));
      mirror_group(-2.0e3, 0.0);
      amplitude[0] = 128.0;
      amplitude_target[0] = 128.0;
      lockstep_enable(group, 32'h1, 24, values);
      lockstep_write(group, 32'h0, next_lockstep_start());
    end
    for (int ch = 0; ch < CHANNELS; ch++)
      write_channel(ch, MF_CONFIG, (32'd7 << 24) | (32'd14 << 16) | 32'(tap_count[ch]));

    // CIC SHIFT 0 at 32 LSB, where the low bits reach the aid
    read_channel(0, CIC_CONFIG, cic_config);
    amplitude[0] = 32.0;
    amplitude_target[0] = 32.0;
    set_noise(0, 20.0);
    noise_sigma[0] = noise_sigma[0] / 32.0;
    for (int ch = 0; ch < CHANNELS; ch++)
      write_channel(ch, CIC_CONFIG, 32'h0000_0004);
    lockstep_enable(group, 32'h3, 64, values);
    lockstep_write(group, 32'h0, next_lockstep_start());

    // CIC SHIFT 0 at full level without noise. The CIC output saturates on
    // both signs, and the hard-limited signal keeps its sign, so it must
    // still lock.
    amplitude[0] = 1024.0;
    amplitude_target[0] = 1024.0;
    noise_sigma[0] = 0.0;
    lockstep_enable(group, 32'h1, 100, values);
    if (values[0][1][1:0] != 2'b11)
      fail($sformatf("saturated CIC output: STATUS %h after %0d symbols, expected locks", values[0][1], values[0][3]));
    lockstep_write(group, 32'h0, next_lockstep_start());

    // Unmodulated carrier. In-phase and mid-phase energies are equal, so
    // symbol lock must stay low even at a threshold of 8. The filter is cut
    // to 16 taps, so that its first output already has a full history, and
    // OUT_SHIFT 12 puts one stray update of the in-phase energy (about
    // 3,600) far above the threshold. The channels are restarted at several
    // offsets to the samples.
    lockstep_on = 1'b0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      mirror_source[ch] = -1;
      start_source(ch, 1.0, -2.0e3 + 300.0 * ch, 0.0, 20.0);
      noise_sigma[ch] = 0.0;
      write_channel(ch, CIC_CONFIG, cic_config);
      write_channel(ch, MF_CONFIG, (32'd7 << 24) | (32'd12 << 16) | 32'd16);
      write_channel(ch, LOCK_CONFIG, 32'h0008_0180);
    end
    for (int offset = 0; offset < 4; offset++) begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        write_channel(ch, CTRL, 32'h0);
        wait_clk(offset);
        write_channel(ch, CTRL, 32'h1);
      end
      watch_symbol_lock(24);
    end
    if (sts_carrier_lock != 4'hF)
      fail($sformatf("carrier lock %b on an unmodulated carrier, expected all", sts_carrier_lock));
    for (int ch = 0; ch < CHANNELS; ch++)
      write_channel(ch, CTRL, 32'h0);

    // No samples and thresholds of 0. Without a filter output no lock
    // decision is taken, so both locks stay low.
    for (int ch = 0; ch < CHANNELS; ch++) begin
      source_on[ch] = 1'b0;
      write_channel(ch, LOCK_CONFIG, 32'h0);
      write_channel(ch, CTRL, 32'h1);
    end
    repeat (2000) begin
      @(negedge clk);
      if (sts_carrier_lock != 4'h0 || sts_symbol_lock != 4'h0) begin
        fail($sformatf("locks %b %b on channels without samples", sts_carrier_lock, sts_symbol_lock));
        break;
      end
    end
    for (int ch = 0; ch < CHANNELS; ch++)
      write_channel(ch, CTRL, 32'h0);

    wait_clk(64);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      read_channel(ch, STATUS, data);
      if (data != 32'h0)
        fail($sformatf("channel %0d STATUS %h while disabled", ch, data));
    end
  endtask

  // SNR WINDOWS IN LOCK
  // Channel 0 at 20 dB and channel 1 at 14 dB, at 256 ksymbol/s with the
  // acquisition gains. Lock is taken from channel 0 and given back through
  // LOCK_CONFIG, with the signal kept: thresholds out of reach clear both
  // locks at the next in-phase output, and the detectors' averages, which
  // run on, set them again at the next output after the thresholds return.
  // Lock is lost 100 symbols into a window, and later on the last output of
  // a window, whose estimate is then abandoned. While channel 0 reads 0 after
  // it regains lock, the selection must stay on channel 1.
  localparam int SNR_LOSS_SYMBOLS = 160;    // out of lock, past the end of the window

  task automatic wait_symbol_count(input int ch, input longint target);
    logic [31:0] data;
    read_channel(ch, SYMBOL_COUNT, data);
    while (longint'(data) < target) begin
      snr_watch(4'b0011, (target - longint'(data) > 2) ? (target - longint'(data) - 1) * symbol_cycles(256.0e3)
                                                       : symbol_cycles(256.0e3) / 8);
      read_channel(ch, SYMBOL_COUNT, data);
    end
  endtask

  task automatic take_lock(input int ch, input string what);
    longint limit;
    write_channel(ch, LOCK_CONFIG, LOCK_HELD_OFF);
    limit = 2 * symbol_cycles(256.0e3);
    while (limit > 0 && in_lock(ch)) begin
      @(negedge clk);
      limit--;
    end
    if (in_lock(ch))
      fail($sformatf("%s: channel %0d kept lock at thresholds out of reach", what, ch));
  endtask

  task automatic test_snr_lock();
    logic [31:0] data;
    logic [15:0] held;
    longint      count;
    longint      loss;
    longint      window_end;
    logic [15:0] value;
    bit          changed;

    reset_all();
    start_source(0, 256.0e3, 1200.0, 0.0, 20.0);
    start_source(1, 256.0e3, -800.0, 1.4, 14.0);
    program_channel(0, 256.0e3, MODE_ACQUISITION);
    program_channel(1, 256.0e3, MODE_ACQUISITION);
    slowest_rate = 256.0e3;
    snr_start(4'b0011, SNR_TOLERANCE);

    // First estimates, 512 symbols after each channel's lock
    snr_watch(4'b0011, (LOCK_TIMEOUT_SYMBOLS + 2 * SNR_WINDOW) * symbol_cycles(256.0e3), 1);
    if (snr_seen[0] == 0 || snr_seen[1] == 0)
      fail($sformatf("no SNR estimates after lock: %0d and %0d", snr_seen[0], snr_seen[1]));
    wait_clk(4 * symbol_cycles(256.0e3));
    if (!sts_channel_valid || sts_channel != 2'd0)
      fail($sformatf("channel %0d selected (valid %b), expected 0 at the higher SNR", sts_channel, sts_channel_valid));

    // Lock lost 100 symbols into the window after the first estimate. SNR
    // reads 0 from the loss, and the window's end, 156 symbols on, gives no
    // estimate.
    loss = snr_lock_symbol[0] + 2 * SNR_WINDOW + 100;
    wait_symbol_count(0, loss);
    held = snr_last[0];
    take_lock(0, "loss in mid-window");
    read_snr_at(0, count, value);
    note($sformatf("channel 0 out of lock at symbol %0d: SNR %h, %h before", count, value, held));
    if (value != 16'h0)
      fail($sformatf("channel 0 SNR %h just after the loss of lock, expected 0", value));
    snr_watch(4'b0011, SNR_LOSS_SYMBOLS * symbol_cycles(256.0e3));
    if (!sts_channel_valid || sts_channel != 2'd1)
      fail($sformatf("channel %0d selected (valid %b) while channel 0 is out of lock", sts_channel,
                     sts_channel_valid));

    // Back in lock: SNR reads 0, and channel 1 stays selected, until the
    // first estimate 512 symbols on; then channel 0 takes the selection
    write_channel(0, LOCK_CONFIG, LOCK_THRESHOLDS);
    snr_watch(4'b0011, 4 * symbol_cycles(256.0e3));
    if (!snr_in_lock[0])
      fail("channel 0 not back in lock four symbols after its thresholds were restored");
    for (int look = 0; look < 4 * (2 * SNR_WINDOW + 8) && snr_in_lock[0] && snr_seen[0] == 0 && !snr_late[0];
         look++) begin
      snr_watch(4'b0011, symbol_cycles(256.0e3) / 4);
      if (sts_channel != 2'd1) begin
        read_snr_at(0, count, value);
        if (value == 16'h0 || count < snr_lock_symbol[0] + 2 * SNR_WINDOW)
          fail($sformatf("channel %0d selected at symbol %0d, %0d symbols after channel 0 regained lock, with SNR %h",
                         sts_channel, count, count - snr_lock_symbol[0], value));
        snr_watch(4'b0011, 16);
        break;
      end
    end
    if (snr_seen[0] == 0)
      fail("channel 0 gave no estimate after it regained lock");
    wait_clk(4 * symbol_cycles(256.0e3));
    if (sts_channel != 2'd0)
      fail($sformatf("channel %0d selected after channel 0's first estimate in lock", sts_channel));

    // Lock lost on the last output of a window: the estimate being computed
    // is abandoned, so SNR goes to 0 and shows no other value
    window_end = snr_lock_symbol[0] + 3 * SNR_WINDOW;
    wait_symbol_count(0, window_end - 1);
    held = snr_last[0];
    write_channel(0, LOCK_CONFIG, LOCK_HELD_OFF);
    read_channel(0, SYMBOL_COUNT, data);
    if (longint'(data) != window_end - 1)
      fail($sformatf("LOCK_CONFIG written at symbol %0d, not %0d", data, window_end - 1));
    changed = 1'b0;
    while (in_lock(0)) begin
      read_channel(0, SNR, data);
      if (data[15:0] != held && in_lock(0) && !changed) begin
        fail($sformatf("channel 0 SNR %h before the loss of lock, %h expected", data[15:0], held));
        changed = 1'b1;
      end
    end
    changed = 1'b0;
    repeat (40) begin
      read_channel(0, SNR, data);
      if (data[15:0] != 16'h0 && !changed) begin
        fail($sformatf("channel 0 SNR %h after the loss on a window's last output", data[15:0]));
        changed = 1'b1;
      end
    end
    read_channel(0, SYMBOL_COUNT, data);
    note($sformatf("channel 0 lost lock on symbol %0d, the last of a window; SNR 0 through symbol %0d", window_end,
                   data));
    if (longint'(data) < window_end)
      fail($sformatf("channel 0 lost lock at symbol %0d, before the window's end at %0d", data, window_end));
    write_channel(0, LOCK_CONFIG, LOCK_THRESHOLDS);
  endtask

  // SNR AFTER ACQUISITION
  // Four channels at 8 ksymbol/s with the aid, 60 kHz off and drifting by
  // 1 kHz/s toward zero, at 20 and 10 dB. Lock comes 900 to 2,700 symbols
  // after the restart, so an estimator that counted its windows from the
  // restart gave its first estimates from symbols before lock. The first
  // three estimates of each channel are printed against its true Es/N0 and
  // must follow the lock rules. +rates=all takes 256, 100, 32 and
  // 8 ksymbol/s at 20 dB instead. A hand-run case of 55 to 65 million cycles.
  task automatic test_snr_acquisition();
    real    rates [CHANNELS] = '{8.0e3, 8.0e3, 8.0e3, 8.0e3};
    real    offsets [CHANNELS] = '{60.0e3, -60.0e3, 60.0e3, -60.0e3};
    real    drifts [CHANNELS] = '{-1.0e3, 1.0e3, -1.0e3, 1.0e3};
    real    esn0 [CHANNELS] = '{20.0, 20.0, 10.0, 10.0};
    string  rate_set;
    string  line;

    rate_set = "";
    void'($value$plusargs("rates=%s", rate_set));
    if (rate_set == "all") begin
      rates = '{256.0e3, 100.0e3, 32.0e3, 8.0e3};
      esn0 = '{20.0, 20.0, 20.0, 20.0};
    end
    slowest_rate = 8.0e3;
    reset_all();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      start_source(ch, rates[ch], offsets[ch], 0.0, esn0[ch]);
      drift_hz_per_s[ch] = drifts[ch];
      program_channel(ch, rates[ch], MODE_DIRECT);
    end
    snr_start(4'hF, SNR_TOLERANCE);
    snr_watch(4'hF, (LOCK_TIMEOUT_SYMBOLS + 4 * SNR_WINDOW) * symbol_cycles(slowest_rate), 3);

    for (int ch = 0; ch < CHANNELS; ch++) begin
      line = "";
      for (int number = 0; number < 3 && number < snr_seen[ch]; number++)
        line = {line, $sformatf(" %0.2f", snr_first_db[ch][number])};
      note($sformatf("channel %0d at %0.0f symbol/s, %0.0f Hz, true Es/N0 %0.2f dB: lock at symbol %0d, first estimates%s dB",
                     ch, rates[ch], carrier_hz[ch], true_esn0_db(ch), snr_lock_symbol[ch], line));
      if (snr_seen[ch] < 3)
        fail($sformatf("channel %0d gave %0d estimates in lock, 3 expected", ch, snr_seen[ch]));
    end
  endtask

  // Tests named in one run, separated by commas
  function automatic void split_tests(input string names, ref string tests[$]);
    int first;
    first = 0;
    for (int index = 0; index <= names.len(); index++)
      if (index == names.len() || names[index] == ",") begin
        tests.push_back(names.substr(first, index - 1));
        first = index + 1;
      end
  endfunction

  // RUN
  // A run may chain tests (+test=tap_reload,tap_clamp), because the
  // sign-off takes twelve runs at most
  initial begin
    longint watchdog_ns;
    longint watchdog_ms;
    string  tests[$];
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    split_tests(test_name, tests);
    // Every test of the set takes under 10 ms of simulated time. The long
    // runs, frame_length and doppler with +rates, take up to 200 ms, and
    // snr_acquisition up to 500 ms at the slowest lock it allows.
    watchdog_ns = (test_name == "frame_length" || $test$plusargs("rates=")) ? 250_000_000 : 20_000_000 * tests.size();
    if (test_name == "snr_acquisition")
      watchdog_ns = 600_000_000;
    if ($value$plusargs("watchdog_ms=%d", watchdog_ms))
      watchdog_ns = watchdog_ms * 1_000_000;
    fork
      begin
        #(real'(watchdog_ns));
        fail($sformatf("watchdog at %0d ns: %0d frames received, %0d expected still queued, tx at %0d of %0d",
                       watchdog_ns, frames_received, expected_frames.size(), longint'(lead_position()), tx_length));
        finish();
      end
    join_none

    note($sformatf("clk period %0.3f ns", period_ns));
    foreach (tests[index]) begin
      // Each chained test counts from its own reset
      if (index != 0)
        clear_tallies();
      case (tests[index])
        "workload": test_workload();
        "core_reset": test_core_reset();
        "reg_reset": test_reg_reset();
        "timing_acq": test_timing_acq();
        "timing_lock": test_timing_lock();
        "doppler": test_doppler();
        "frame_length": test_frame_length();
        "dead_channel": test_dead_channel();
        "relock_polarity": test_relock_polarity();
        "tap_reload": test_tap_reload();
        "register_port": test_register_port();
        "relock_all": test_relock_all();
        "reset_crossing": test_reset_crossing();
        "tap_clamp": test_tap_clamp();
        "mirror": test_mirror();
        "snr_lock": test_snr_lock();
        "snr_acquisition": test_snr_acquisition();
        default: fail($sformatf("unknown test %s", tests[index]));
      endcase
    end
    finish();
  end

  task automatic finish();
    wait_clk(16);
    if (axi_outstanding)
      fail("a register request is still unanswered at the end");
    errors += axi_errors;
    $display("BENCH SUMMARY %s: %0d CLTUs sent, %0d frames received, %0d matched, %0d register requests, %0d errors",
             test_name, cltus_sent, frames_received, frames_matched, axi_accepted, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

endmodule
