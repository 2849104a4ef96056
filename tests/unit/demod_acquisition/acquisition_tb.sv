// Partition testbench for carrier acquisition at the Doppler envelope's edge and on an uplink that arrives late.
`timescale 1ns / 1ps

module acquisition_tb;

  // REGISTER VALUES
  // The loop design's table "Channel registers at the bench rates", its
  // direct columns, with the acquisition allowance in symbols from its last
  // row. Every value that the bench programs comes from here, except that
  // +aid_config=HEX replaces the AID_CONFIG column for a design whose loop
  // design gave other values.

  typedef struct {
    string       name;
    real         symbol_rate;
    logic [31:0] ctrl;
    logic [31:0] carrier_freq;
    logic [31:0] cic_config;
    logic [31:0] symbol_step;
    logic [31:0] mf_config;
    logic [15:0] tap;
    logic [31:0] carrier_loop;
    logic [31:0] timing_loop;
    logic [31:0] aid_config;
    logic [31:0] lock_config;
    logic [31:0] squelch_config;
    int          allowance;
  } rate_t;

  localparam int RATE_COUNT = 4;

  rate_t       rates [RATE_COUNT];
  logic [31:0] aid_override;

  initial begin
    //           column           rate      CTRL  CARRIER_FREQ CIC_CONFIG    SYMBOL_STEP   MF_CONFIG     TAP  CARRIER_LOOP TIMING_LOOP  AID_CONFIG    LOCK_CONFIG   SQUELCH  allowance
    rates[0] = '{"256 k direct", 256000.0, 'h3, 'h0,         'h0005_0004, 'h0EFA_CACF, 'h070E_0022, 482, 'h110C,      'h0C06,      'h001E_0003, 'h00C0_0180, 'h100,   3000};
    rates[1] = '{"100 k direct", 100000.0, 'h3, 'h0,         'h000B_000B, 'h1017_67DD, 'h070E_0020, 573, 'h120E,      'h0C06,      'h001A_0004, 'h00C0_0180, 'h100,   3000};
    rates[2] = '{"32 k direct",  32000.0,  'h3, 'h0,         'h0012_0022, 'h0FEA_777C, 'h070E_0020, 803, 'h140F,      'h0C06,      'h000D_0005, 'h00C0_0180, 'h100,   3000};
    rates[3] = '{"8 k direct",   8000.0,   'h3, 'h0,         'h001A_0089, 'h1008_6D12, 'h070E_0020, 780, 'h1611,      'h0C06,      'h000E_0007, 'h00C0_0180, 'h100,   3000};
    if ($value$plusargs("aid_config=%h", aid_override)) begin
      foreach (rates[row]) begin
        rates[row].aid_config = aid_override;
      end
    end
  end

  // Lock must hold from the acquisition to the end of a run this long, as
  // in the loop design's model runs.
  localparam int RUN_SYMBOLS = 4000;

  // AID TIMING
  // A block is 16 CIC samples. The wide stage runs for 512 blocks and is
  // followed by windows of 256 blocks, four narrow and then fine. The aid
  // tests at the end of each fine window from the second on, so a handover
  // comes 2,048 blocks after the aid starts or a whole number of windows
  // later. A start within the narrow or fine stage comes at a window's end,
  // which keeps that grid.
  // After a handover the aid starts again once 512 in-phase outputs have
  // passed without carrier lock. Once the handover has given carrier lock it
  // waits for 2,048 in a row without it instead. Either count starts again
  // when squelch is released.
  localparam int HANDOVER_EARLIEST_BLOCKS = 2048;
  localparam int WINDOW_BLOCKS = 256;
  localparam int GRID_SLACK_BLOCKS = 2;
  localparam int RESTART_TRIAL = 512;
  localparam int RESTART_UNLOCKED = 2048;

  localparam int LEAD_SYMBOLS = 64;       // signal before ENABLE rises

  // CLOCK AND DUT

  localparam real CLOCK_RATE = 140.0e6;
  localparam real SAMPLE_RATE = 35.0e6;
  localparam real AMPLITUDE = 1024.0;
  localparam real PI = 3.14159265358979323846;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.571 clk = ~clk;

  logic signed [11:0] smp_i = '0;
  logic signed [11:0] smp_q = '0;
  logic               smp_valid = 1'b0;
  logic [9:0]         cfg_addr = '0;
  logic [31:0]        cfg_wdata = '0;
  logic               cfg_wr = 1'b0;
  logic               cfg_rd = 1'b0;
  logic               cfg_ack;
  logic [31:0]        cfg_rdata;
  logic [7:0]         sym_data;
  logic               sym_valid;
  logic               stat_carrier_lock;
  logic               stat_symbol_lock;
  logic               stat_squelch;
  logic [15:0]        stat_snr;
  logic               stat_snr_valid;
  logic [3:0]         scan_out;

  demod u_dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (4'd0),
    .scan_out          (scan_out),
    .smp_i             (smp_i),
    .smp_q             (smp_q),
    .smp_valid         (smp_valid),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_wr            (cfg_wr),
    .cfg_rd            (cfg_rd),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .sym_data          (sym_data),
    .sym_valid         (sym_valid),
    .stat_carrier_lock (stat_carrier_lock),
    .stat_symbol_lock  (stat_symbol_lock),
    .stat_squelch      (stat_squelch),
    .stat_snr          (stat_snr),
    .stat_snr_valid    (stat_snr_valid)
  );

  // Word addresses of the channel registers
  localparam logic [9:0] CTRL           = 10'h000;
  localparam logic [9:0] CARRIER_FREQ   = 10'h001;
  localparam logic [9:0] CIC_CONFIG     = 10'h002;
  localparam logic [9:0] SYMBOL_STEP    = 10'h003;
  localparam logic [9:0] MF_CONFIG      = 10'h004;
  localparam logic [9:0] CARRIER_LOOP   = 10'h005;
  localparam logic [9:0] TIMING_LOOP    = 10'h006;
  localparam logic [9:0] AID_CONFIG     = 10'h007;
  localparam logic [9:0] LOCK_CONFIG    = 10'h008;
  localparam logic [9:0] SQUELCH_CONFIG = 10'h009;
  localparam logic [9:0] STATUS         = 10'h00C;
  localparam logic [9:0] FREQ_WORD      = 10'h00D;
  localparam logic [9:0] TAP_BASE       = 10'h100;

  localparam int AID_ACTIVE = 3;         // STATUS bit

  int     errors = 0;
  longint cycle = 0;

  task automatic fail(input string message);
    if (errors < 100) begin
      $error("%s", message);
    end
    errors++;
  endtask

  always @(negedge clk) begin
    cycle <= cycle + 1;
  end

  // CONFIGURATION BUS

  task automatic cfg_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    longint issued;
    @(posedge clk);
    cfg_addr <= address;
    cfg_wdata <= data;
    cfg_wr <= write;
    cfg_rd <= !write;
    issued = cycle;
    @(posedge clk);
    cfg_wr <= 1'b0;
    cfg_rd <= 1'b0;
    while (!cfg_ack) begin
      @(posedge clk);
      if (cycle - issued > 1000) begin
        fail($sformatf("no acknowledge for address %h", address));
        $display("BENCH FAIL: configuration bus time-out");
        $finish;
      end
    end
    read_data = cfg_rdata;
  endtask

  task automatic cfg_write(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, address, data, unused);
  endtask

  task automatic cfg_read(input logic [9:0] address, output logic [31:0] data);
    cfg_access(1'b0, address, '0, data);
  endtask

  // Each case starts from a partition reset, so that no state of the case
  // before it remains.
  task automatic program_channel(input rate_t values);
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    repeat (6) @(posedge clk);
    cfg_write(CTRL, 32'h0);
    cfg_write(CARRIER_FREQ, values.carrier_freq);
    cfg_write(CIC_CONFIG, values.cic_config);
    cfg_write(SYMBOL_STEP, values.symbol_step);
    cfg_write(MF_CONFIG, values.mf_config);
    cfg_write(CARRIER_LOOP, values.carrier_loop);
    cfg_write(TIMING_LOOP, values.timing_loop);
    cfg_write(AID_CONFIG, values.aid_config);
    cfg_write(LOCK_CONFIG, values.lock_config);
    cfg_write(SQUELCH_CONFIG, values.squelch_config);
    for (int tap = 0; tap < int'(values.mf_config[8:0]); tap++) begin
      cfg_write(TAP_BASE + 10'(tap), 32'(values.tap));
    end
  endtask

  // SIGNAL
  // BPSK at complex baseband, AMPLITUDE on each rail, one sample every
  // fourth cycle, with complex Gaussian noise made as the model's generator
  // makes it. Each noise value is held for round(35 MHz / (32 Rs)) samples,
  // which gives an equivalent bandwidth of about 32 symbol rates centred on
  // zero, and N0 counts both rails, so each rail's variance is
  // N0 x 35 MHz / (2 x hold). Samples are rounded and clipped to 12 bits.

  typedef enum {RANDOM, ALTERNATING} pattern_t;

  typedef struct {
    int          rate;                  // row of the register table
    real         offset_hz;             // at the signal's start
    real         drift_hz_s;
    real         es_n0_db;
    pattern_t    pattern;
    int unsigned seed;
    int          arrival;               // late uplink: symbols after ENABLE
    int          fade_at;               // fade: symbols after ENABLE
    int          fade_length;
  } case_t;

  bit          signal_on = 1'b0;
  bit          signal_restart = 1'b0;
  bit          signal_faded = 1'b0;      // noise alone
  case_t       signal_case;
  real         signal_rate;
  real         noise_sigma;
  int          noise_hold;
  real         start_phase;
  real         timing_offset;
  longint      sample_index = 0;
  longint      samples_clipped = 0;
  int          countdown = 0;

  function automatic real offset_now(input case_t setting, input longint sample);
    real time_s;
    time_s = real'(sample) / SAMPLE_RATE;
    return setting.offset_hz + setting.drift_hz_s * time_s;
  endfunction

  function automatic longint to_sample(input real value, output bit clipped);
    longint rounded;
    rounded = longint'($floor(value + 0.5));
    clipped = rounded > 2047 || rounded < -2047;
    if (rounded > 2047) begin
      rounded = 2047;
    end else if (rounded < -2048) begin
      rounded = -2048;
    end
    return rounded;
  endfunction

  always @(posedge clk) begin
    real    noise_i;
    real    noise_q;
    longint last_symbol;
    real    data;

    smp_valid <= 1'b0;
    if (signal_restart) begin
      process self;
      rate_t  values;
      real    n0;
      self = process::self();
      self.srandom(signal_case.seed);
      values = rates[signal_case.rate];
      signal_rate = values.symbol_rate;
      noise_hold = int'($floor(SAMPLE_RATE / (32.0 * signal_rate) + 0.5));
      if (noise_hold < 1) begin
        noise_hold = 1;
      end
      n0 = AMPLITUDE * AMPLITUDE / (signal_rate * (10.0 ** (signal_case.es_n0_db / 10.0)));
      noise_sigma = $sqrt(n0 * SAMPLE_RATE / noise_hold / 2.0);
      start_phase = 2.0 * PI * real'($urandom) / 4294967296.0;
      timing_offset = real'($urandom) / 4294967296.0;
      last_symbol = -1;
      sample_index <= 0;
      samples_clipped <= 0;
      countdown <= 0;
    end else if (countdown == 0) begin
      countdown <= 3;
      smp_valid <= 1'b1;
      if (signal_on) begin
        real    time_s;
        real    turns;
        real    phase;
        real    amplitude;
        longint symbol;
        bit     clip_i;
        bit     clip_q;

        time_s = real'(sample_index) / SAMPLE_RATE;
        symbol = longint'($floor(time_s * signal_rate + timing_offset));
        if (symbol != last_symbol) begin
          last_symbol = symbol;
          if (signal_case.pattern == ALTERNATING) begin
            data = symbol[0] ? 1.0 : -1.0;
          end else begin
            data = $urandom_range(1) ? 1.0 : -1.0;
          end
        end

        // Box-Muller, one value for each rail
        if (sample_index % noise_hold == 0) begin
          real radius;
          real angle;
          radius = $sqrt(-2.0 * $ln((real'($urandom) + 1.0) / 4294967296.0));
          angle = 2.0 * PI * real'($urandom) / 4294967296.0;
          noise_i = noise_sigma * radius * $cos(angle);
          noise_q = noise_sigma * radius * $sin(angle);
        end

        turns = signal_case.offset_hz * time_s + 0.5 * signal_case.drift_hz_s * time_s * time_s;
        phase = 2.0 * PI * (turns - $floor(turns)) + start_phase;
        amplitude = signal_faded ? 0.0 : AMPLITUDE * data;
        smp_i <= 12'(to_sample(amplitude * $cos(phase) + noise_i, clip_i));
        smp_q <= 12'(to_sample(amplitude * $sin(phase) + noise_q, clip_q));
        if (clip_i || clip_q) begin
          samples_clipped <= samples_clipped + 1;
        end
        sample_index <= sample_index + 1;
      end else begin
        smp_i <= '0;
        smp_q <= '0;
      end
    end else begin
      countdown <= countdown - 1;
    end
  end

  // The signal starts on a set cycle after the call, so that a case sees
  // the same samples wherever it stands in the list.
  task automatic start_signal(input case_t setting);
    @(posedge clk);
    signal_case <= setting;
    signal_on <= 1'b1;
    signal_restart <= 1'b1;
    @(posedge clk);
    signal_restart <= 1'b0;
    @(posedge clk);
  endtask

  // PORT MONITOR
  // lock_from is the symbol from which both lock pins have stayed set, or -1
  // while either is clear. unlocked_run counts the in-phase outputs in a row
  // at which carrier lock was clear. locked_output is the last output with
  // carrier lock set and released_output the output count at the last
  // release of squelch.

  int     symbols_out = 0;
  int     lock_from = -1;
  int     lock_falls = 0;
  int     unlocked_run = 0;
  int     locked_output = -1;
  int     released_output = -1;
  logic   squelch_before = 1'b1;
  bit     watching = 1'b0;

  always @(negedge clk) begin
    bit locked;
    locked = stat_carrier_lock === 1'b1 && stat_symbol_lock === 1'b1;
    if (watching && $isunknown({stat_carrier_lock, stat_symbol_lock, stat_squelch, sym_valid})) begin
      fail($sformatf("cycle %0d: unknown value on a status port", cycle));
    end
    if (sym_valid === 1'b1) begin
      symbols_out <= symbols_out + 1;
      unlocked_run <= stat_carrier_lock === 1'b1 ? 0 : unlocked_run + 1;
      if (stat_carrier_lock === 1'b1) begin
        locked_output <= symbols_out;
      end
    end
    if (squelch_before === 1'b1 && stat_squelch === 1'b0) begin
      released_output <= symbols_out;
    end
    squelch_before <= stat_squelch;
    if (!locked) begin
      if (lock_from >= 0) begin
        lock_falls <= lock_falls + 1;
      end
      lock_from <= -1;
    end else if (lock_from < 0) begin
      lock_from <= symbols_out;
    end
  end

  // STATUS POLLING
  // FREQ_WORD is read before STATUS, so a word is known to be the aid's when
  // the STATUS read that follows it still shows the aid active. At the fall
  // of the aid-active bit the words read in that way over the last
  // HANDOVER_WINDOW symbols are averaged against the offset, as the aid's
  // handover test averages its error, and the word read last is kept too.
  // Both are reported, since the documents bound the residual at 10 dB by
  // no figure. A rise of the bit after a fall is a start after a handover.

  localparam int HANDOVER_WINDOW = 128;   // 256 aid blocks

  typedef struct {
    int     count;                      // falls of the aid-active bit
    int     symbol;                     // the last fall, from the reference symbol
    longint first_cycles;               // the first fall, in cycles from ENABLE
    real    first_average_hz;           // the window's average at the first fall
    real    residual_hz;                // the last word before that fall against the offset
    real    average_hz;                 // the window's average against the offset
    bit     active_seen;
    bit     active;                     // the bit at the last read
    longint start_cycle;                // ENABLE or the last rise after a fall
    int     fall_output;                // symbols_out at the last fall
    int     lock_output;                // the first output with carrier lock after it, or -1
    int     starts;                     // rises of the bit after a fall
    int     early_starts;               // of those, before the restart rule allowed
    int     early_count;                // the counted outputs at the first of them
    int     early_limit;
    int     late_count;                 // the largest count past the limit with the aid idle
    int     late_limit;
    int     misplaced;                  // falls off the window grid of the start before them
    real    misplaced_blocks;           // the first of them, in blocks after that start
  } aid_t;

  localparam aid_t AID_IDLE = '{count: 0, symbol: -1, first_cycles: -1, first_average_hz: 0.0, residual_hz: 0.0, average_hz: 0.0,
                                active_seen: 1'b0, active: 1'b0, start_cycle: 0, fall_output: 0, lock_output: -1, starts: 0,
                                early_starts: 0, early_count: 0, early_limit: 0, late_count: 0, late_limit: 0,
                                misplaced: 0, misplaced_blocks: 0.0};

  longint enable_cycle;

  function automatic real word_hz(input logic [31:0] word);
    return real'($signed(word)) * CLOCK_RATE / 4294967296.0;
  endfunction

  function automatic longint block_cycles(input rate_t values);
    int ratio;
    ratio = int'(values.cic_config[12:0]);
    ratio = ratio < 4 ? 4 : (ratio > 4096 ? 4096 : ratio);
    return 64 * ratio;
  endfunction

  // A handover lies HANDOVER_EARLIEST_BLOCKS after the aid's start or a
  // whole number of windows later. A fall within GRID_SLACK_BLOCKS of that
  // grid counts as on it, for the CIC's phase at the start, the pipeline
  // behind the test and the polling.
  function automatic bit on_window_grid(input rate_t values, input longint since_start);
    longint earliest;
    longint grid_phase;
    earliest = (HANDOVER_EARLIEST_BLOCKS - GRID_SLACK_BLOCKS) * block_cycles(values);
    if (since_start < earliest) begin
      return 1'b0;
    end
    grid_phase = (since_start - earliest) % (WINDOW_BLOCKS * block_cycles(values));
    return grid_phase < 2 * GRID_SLACK_BLOCKS * block_cycles(values);
  endfunction

  int cycles_per_symbol;

  task automatic watch_until(input case_t setting, input int reference, input int last_symbol,
                            inout aid_t aid);
    rate_t       values;
    logic [31:0] word;
    logic [31:0] status;
    real         last_residual_hz;
    int          read_symbols [$];
    real         read_residuals [$];
    real         residual_sum;
    longint      quiet_since;
    int          seen;

    values = rates[setting.rate];
    residual_sum = 0.0;
    seen = symbols_out;
    quiet_since = cycle;
    while (symbols_out < last_symbol) begin
      longint sample;
      int     since_release;
      int     trial_count;
      int     locked_count;
      sample = sample_index;
      cfg_read(FREQ_WORD, word);
      cfg_read(STATUS, status);

      // Restart counts after a handover, each with one output of slack
      // either way, since the aid takes carrier lock as it stood before
      // each output. A lock that came within the last two outputs before a
      // start may not have been seen by the aid.
      if (aid.count > 0 && !aid.active && aid.lock_output < 0 && locked_output >= aid.fall_output - 1) begin
        aid.lock_output = locked_output;
      end
      since_release = symbols_out - released_output;
      trial_count = symbols_out - aid.fall_output;
      if (since_release < trial_count) begin
        trial_count = since_release;
      end
      locked_count = unlocked_run;
      if (since_release < locked_count) begin
        locked_count = since_release;
      end

      if (status[AID_ACTIVE]) begin
        if (!aid.active && aid.count > 0) begin
          bit after_lock;
          int counted;
          int limit;
          after_lock = aid.lock_output >= 0 && aid.lock_output < symbols_out - 2;
          counted = after_lock ? locked_count : trial_count;
          limit = after_lock ? RESTART_UNLOCKED : RESTART_TRIAL;
          aid.starts++;
          aid.start_cycle = cycle;
          if (counted < limit - 1) begin
            if (aid.early_starts == 0) begin
              aid.early_count = counted;
              aid.early_limit = limit;
            end
            aid.early_starts++;
          end
        end
        aid.active_seen = 1'b1;
        aid.active = 1'b1;
        last_residual_hz = word_hz(word) - (signal_on ? offset_now(setting, sample) : 0.0);
        read_symbols.push_back(symbols_out);
        read_residuals.push_back(last_residual_hz);
        residual_sum += last_residual_hz;
        while (read_symbols[0] <= symbols_out - HANDOVER_WINDOW) begin
          void'(read_symbols.pop_front());
          residual_sum -= read_residuals.pop_front();
        end
      end else if (aid.active) begin
        aid.active = 1'b0;
        aid.fall_output = symbols_out;
        aid.lock_output = -1;
        if (aid.count == 0) begin
          aid.first_cycles = cycle - enable_cycle;
          aid.start_cycle = enable_cycle;
        end
        if (!on_window_grid(values, cycle - aid.start_cycle)) begin
          if (aid.misplaced == 0) begin
            aid.misplaced_blocks = real'(cycle - aid.start_cycle) / real'(block_cycles(values));
          end
          aid.misplaced++;
        end
        aid.count++;
        aid.symbol = symbols_out - reference;
        aid.residual_hz = last_residual_hz;
        aid.average_hz = residual_sum / read_residuals.size();
        if (aid.count == 1) begin
          aid.first_average_hz = aid.average_hz;
        end
        read_symbols.delete();
        read_residuals.delete();
        residual_sum = 0.0;
      end else if (aid.count > 0) begin
        int counted;
        int limit;
        counted = aid.lock_output >= 0 ? locked_count : trial_count;
        limit = aid.lock_output >= 0 ? RESTART_UNLOCKED : RESTART_TRIAL;
        if (counted > limit + 1 && counted > aid.late_count) begin
          aid.late_count = counted;
          aid.late_limit = limit;
        end
      end

      if (symbols_out != seen) begin
        seen = symbols_out;
        quiet_since = cycle;
      end else if (cycle - quiet_since > 20 * cycles_per_symbol) begin
        fail($sformatf("no soft symbol for %0d cycles", cycle - quiet_since));
        $display("BENCH FAIL: symbol time-out");
        $finish;
      end
    end
  endtask

  // CASE RESULTS

  int  cases_run = 0;
  int  cases_passed = 0;
  int  cases_locked = 0;                 // lock held from within the allowance
  int  handovers = 0;                    // cases with a handover
  real largest_share = 0.0;              // largest average residual at a handover, of Rs

  function automatic string case_name(input case_t setting);
    string pattern;
    pattern = setting.pattern == ALTERNATING ? "alternating" : "random";
    return $sformatf("%s, %+0.0f Hz, %+0.0f Hz/s, %0.2f dB, %s data, seed %0d%s", rates[setting.rate].name,
                     setting.offset_hz, setting.drift_hz_s, setting.es_n0_db, pattern, setting.seed,
                     setting.fade_length > 0 ? $sformatf(", fade of %0d symbols from symbol %0d", setting.fade_length,
                                                         setting.fade_at) : "");
  endfunction

  // Symbols are counted from the reference symbol: ENABLE, or the uplink's
  // arrival. causes holds what the case found wrong before the reference.
  task automatic judge(input string label, input case_t setting, input int from, input aid_t aid,
                       input string causes);
    rate_t       values;
    int          acquired;
    string       verdict;
    string       handover;
    real         residual_share;
    real         end_offset_hz;
    logic [31:0] word;

    values = rates[setting.rate];
    end_offset_hz = offset_now(setting, sample_index);
    cfg_read(FREQ_WORD, word);
    acquired = lock_from < 0 ? -1 : (lock_from < from ? 0 : lock_from - from);
    residual_share = aid.average_hz / values.symbol_rate;
    if (acquired < 0) begin
      causes = {causes, $sformatf("; no lock at the end of the run (%0d losses of lock)", lock_falls)};
    end else if (acquired > values.allowance) begin
      causes = {causes, $sformatf("; lock held from symbol %0d, beyond the allowance of %0d", acquired,
                                  values.allowance)};
    end else begin
      cases_locked++;
    end

    if (aid.misplaced > 0) begin
      causes = {causes, $sformatf("; %0d handovers off the window grid, the first %0.1f blocks after the aid started, not %0d blocks after it or a whole number of %0d-block windows later",
                                  aid.misplaced, aid.misplaced_blocks, HANDOVER_EARLIEST_BLOCKS, WINDOW_BLOCKS)};
    end
    if (aid.early_starts > 0) begin
      causes = {causes, $sformatf("; the aid started again %0d times after a handover too soon, the first after %0d counted in-phase outputs against a limit of %0d",
                                  aid.early_starts, aid.early_count, aid.early_limit)};
    end
    if (aid.late_count > 0) begin
      causes = {causes, $sformatf("; the aid had not started again after a handover with %0d counted in-phase outputs against a limit of %0d",
                                  aid.late_count, aid.late_limit)};
    end

    cases_run++;
    if (causes == "") begin
      cases_passed++;
      verdict = "PASS";
    end else begin
      verdict = "FAIL";
      fail($sformatf("%s: %s", label, causes.substr(2, causes.len() - 1)));
    end
    if (aid.count == 0) begin
      handover = aid.active_seen ? "aid active to the end" : "aid not active";
    end else begin
      handovers++;
      if ($abs(residual_share) > largest_share) begin
        largest_share = $abs(residual_share);
      end
      if ($abs(aid.first_average_hz) / values.symbol_rate > largest_share) begin
        largest_share = $abs(aid.first_average_hz) / values.symbol_rate;
      end
      handover = $sformatf("aid handed over at symbol %0d, %+0.0f Hz off on average (%+0.2f%% of Rs), last word %+0.0f Hz off, first handover %0.2f blocks after ENABLE%s%s",
                           aid.symbol, aid.average_hz, 100.0 * residual_share, aid.residual_hz,
                           real'(aid.first_cycles) / real'(block_cycles(values)),
                           aid.count > 1 ? $sformatf(", %0d handovers, the first %+0.2f%% of Rs off", aid.count,
                                                     100.0 * aid.first_average_hz / values.symbol_rate) : "",
                           aid.starts > 0 ? $sformatf(", %0d starts after a handover", aid.starts) : "");
    end
    $display("CASE %s %s: %s | %s | lock from symbol %0d (allowance %0d), %0d losses | word at the end %+0.0f Hz off | %0.1f%% of samples clipped",
             verdict, label, case_name(setting), handover, acquired, values.allowance, lock_falls,
             word_hz(word) - end_offset_hz, 100.0 * real'(samples_clipped) / real'(sample_index));
  endtask

  // ENVELOPE CASE
  // The signal runs for LEAD_SYMBOLS before the restart, so a pattern is
  // already in place when ENABLE rises. Lock is judged over RUN_SYMBOLS from
  // ENABLE, or from the signal's return after a fade. A fade leaves the
  // noise on and must begin in lock.

  task automatic run_envelope(input string label, input case_t setting);
    rate_t values;
    aid_t  aid;
    int    enable_at;
    int    reference;
    string causes;

    values = rates[setting.rate];
    cycles_per_symbol = int'(CLOCK_RATE / values.symbol_rate);
    program_channel(values);
    start_signal(setting);
    repeat (LEAD_SYMBOLS * cycles_per_symbol) @(posedge clk);

    aid = AID_IDLE;
    cfg_write(CTRL, values.ctrl);
    enable_cycle = cycle;
    enable_at = symbols_out;
    @(negedge clk);
    lock_falls = 0;
    watching = 1'b1;
    reference = enable_at;
    causes = "";
    if (setting.fade_length > 0) begin
      watch_until(setting, enable_at, enable_at + setting.fade_at, aid);
      if (lock_from < 0) begin
        causes = {causes, $sformatf("; no lock when the fade began at symbol %0d", setting.fade_at)};
      end
      signal_faded = 1'b1;
      watch_until(setting, enable_at, enable_at + setting.fade_at + setting.fade_length, aid);
      signal_faded = 1'b0;
      reference = symbols_out;
      lock_falls = 0;
    end
    watch_until(setting, reference, reference + RUN_SYMBOLS, aid);
    watching = 1'b0;
    judge(label, setting, reference, aid, causes);
  endtask

  // LATE UPLINK CASE
  // The channel is enabled on zero samples, where it stays squelched and the
  // aid never hands over but starts again every 768 symbols. The uplink
  // arrives setting.arrival symbols after ENABLE, and lock is judged over
  // RUN_SYMBOLS from its arrival.

  task automatic run_late(input string label, input case_t setting);
    rate_t values;
    aid_t  aid;
    int    enable_at;
    int    arrival;
    string causes;

    values = rates[setting.rate];
    cycles_per_symbol = int'(CLOCK_RATE / values.symbol_rate);
    signal_on <= 1'b0;
    program_channel(values);
    repeat (LEAD_SYMBOLS * cycles_per_symbol) @(posedge clk);

    aid = AID_IDLE;
    cfg_write(CTRL, values.ctrl);
    enable_cycle = cycle;
    enable_at = symbols_out;
    @(negedge clk);
    watching = 1'b1;
    watch_until(setting, enable_at, enable_at + setting.arrival, aid);
    causes = "";
    if (!aid.active_seen) begin
      causes = {causes, "; the aid-active bit never set on zero input"};
    end else if (aid.count > 0) begin
      causes = {causes, $sformatf("; the aid-active bit cleared at symbol %0d on zero input", aid.symbol)};
    end
    if (stat_squelch !== 1'b1) begin
      causes = {causes, "; not squelched on zero input"};
    end

    start_signal(setting);
    arrival = symbols_out;
    lock_falls = 0;
    $display("%s: uplink arrives at symbol %0d, %s", label, arrival - enable_at,
             aid.count > 0 ? $sformatf("the aid having handed over at symbol %0d", aid.symbol)
                           : (aid.active ? "the aid active" : "the aid not active"));
    watch_until(setting, arrival, arrival + RUN_SYMBOLS, aid);
    watching = 1'b0;
    judge(label, setting, arrival, aid, causes);
    signal_on <= 1'b0;
  endtask

  // CASES
  // late_uplink: 20 dB from 30 to 60 kHz of either sign at 256 ksymbol/s,
  // arriving from symbol 484 to 1,500, so at points spread over the aid's
  // stages and starts on zero input (a start lasts 1,536 blocks, 719
  // symbols at this rate). Two more cases fade at 10 dB once locked, for
  // 1,000 symbols, which the Costas loop bridges, and for 3,000, in which
  // the aid starts again.
  // envelope_edge: 10 dB near the envelope's edge at 256 ksymbol/s.
  // alternating_256k: the alternating pattern at 10 to 10.5 dB and 20 to
  // 60 kHz at 256 ksymbol/s, drawn at random. The design of commit 1b07c78,
  // with its own AID_CONFIG of 0x00090003, missed the allowance in 10 of 400
  // such draws after a first handover 4 to 9% of Rs off, and those are
  // cases 1 to 10. Cases 11 and 12 locked after symbol 2,300 on it and 13 to
  // 16 before symbol 1,500.
  // envelope_rates: +-60 kHz at every direct rate (+rate=N for one row).
  // Below 256 ksymbol/s two more alternating cases drift outward from
  // 59.4 kHz, which stays within 60 kHz over an 8 ksymbol/s run.
  // one: a single case from plusargs (+rate, +offset, +drift, +es_n0,
  // +seed, +pattern=alternating, +fade_at and +fade_length).
  // The edge cases were taken from 192 acquisitions at random offsets, drifts
  // and seeds as those whose noise drew the aid furthest from the offset.
  // A seed gives the same samples only with the same $urandom generator.

  case_t cases [$];
  string test;

  task automatic add(input int rate, input real offset_hz, input real drift_hz_s, input real es_n0_db,
                     input pattern_t pattern, input int unsigned seed, input int arrival = 0,
                     input int fade_at = 0, input int fade_length = 0);
    cases.push_back('{rate, offset_hz, drift_hz_s, es_n0_db, pattern, seed, arrival, fade_at, fade_length});
  endtask

  task automatic build_cases();
    int only_rate;
    case (test)
      "late_uplink": begin
        add(0,  30000.0,     0.0, 20.0, RANDOM, 101, 484);
        add(0, -30000.0,     0.0, 20.0, RANDOM, 102, 560);
        add(0,  40000.0,  1000.0, 20.0, RANDOM, 103, 640);
        add(0, -45000.0, -1000.0, 20.0, RANDOM, 104, 720);
        add(0,  52000.0, -1000.0, 20.0, RANDOM, 105, 800);
        add(0, -55000.0,  1000.0, 20.0, RANDOM, 106, 1000);
        add(0,  60000.0, -1000.0, 20.0, RANDOM, 107, 1384);
        add(0, -60000.0,  1000.0, 20.0, RANDOM, 108, 1500);
        add(0,  45000.0, -1000.0, 10.0, RANDOM, 109, 0, 2000, 1000);
        add(0, -45000.0,  1000.0, 10.0, RANDOM, 110, 0, 2000, 3000);
      end
      "envelope_edge": begin
        add(0, -22518.0,  1000.0, 10.0, ALTERNATING, 1001);
        add(0, -59941.0, -1000.0, 10.0, ALTERNATING, 1042);
        add(0, -45320.0,  1000.0, 10.0, ALTERNATING, 1064);
        add(0,  59249.0, -1000.0, 10.0, ALTERNATING, 2074);
        add(0,  42985.0,  1000.0, 10.0, ALTERNATING, 2001);
        add(0, -59699.0,  1000.0, 10.0, ALTERNATING, 2082);
        add(0,  28873.0,  1000.0, 10.0, ALTERNATING, 1002);
        add(0, -40038.0,  1000.0, 10.0, ALTERNATING, 1074);
        add(0, -59050.0, -1000.0, 10.0, ALTERNATING, 2000);
        add(0,  59999.0,  1000.0, 10.0, ALTERNATING, 2012);
        add(0, -59924.0,  1000.0, 10.0, RANDOM,      1039);
        add(0,  30547.0, -1000.0, 10.0, RANDOM,      1046);
        add(0,  55570.0, -1000.0, 10.0, RANDOM,      1034);
        add(0, -27322.0, -1000.0, 10.0, RANDOM,      1004);
      end
      "alternating_256k": begin
        add(0,   41925.0, -1000.0, 10.14, ALTERNATING, 5029);
        add(0,   45579.0, -1000.0, 10.03, ALTERNATING, 5038);
        add(0,  -32312.0,  1000.0, 10.40, ALTERNATING, 5060);
        add(0,   51965.0,  1000.0, 10.41, ALTERNATING, 5077);
        add(0,   37931.0, -1000.0, 10.36, ALTERNATING, 5144);
        add(0,  -36418.0,  1000.0, 10.09, ALTERNATING, 5279);
        add(0,  -56991.0, -1000.0, 10.21, ALTERNATING, 5334);
        add(0,  -54887.0,  1000.0, 10.12, ALTERNATING, 5348);
        add(0,   45781.0, -1000.0, 10.37, ALTERNATING, 5384);
        add(0,   24828.0, -1000.0, 10.00, ALTERNATING, 5397);
        add(0,   39672.0,  1000.0, 10.35, ALTERNATING, 5286);
        add(0,   34933.0,  1000.0, 10.47, ALTERNATING, 5192);
        add(0,   58413.0,  1000.0, 10.12, ALTERNATING, 5217);
        add(0,   58714.0, -1000.0, 10.35, ALTERNATING, 5177);
        add(0,  -58642.0, -1000.0, 10.22, ALTERNATING, 5266);
        add(0,  -20673.0, -1000.0, 10.04, ALTERNATING, 5165);
      end
      "envelope_rates": begin
        if (!$value$plusargs("rate=%d", only_rate)) begin
          only_rate = -1;
        end
        for (int rate = 0; rate < RATE_COUNT; rate++) begin
          if (only_rate < 0 || only_rate == rate) begin
            add(rate,  60000.0, -1000.0, 10.0, RANDOM,      11 + 10 * rate);
            add(rate, -60000.0,  1000.0, 10.0, RANDOM,      12 + 10 * rate);
            add(rate,  60000.0, -1000.0, 10.0, ALTERNATING, 13 + 10 * rate);
            add(rate, -60000.0,  1000.0, 10.0, ALTERNATING, 14 + 10 * rate);
            if (rate > 0) begin
              add(rate,  59400.0,  1000.0, 10.0, ALTERNATING, 15 + 10 * rate);
              add(rate, -59400.0, -1000.0, 10.0, ALTERNATING, 16 + 10 * rate);
            end
          end
        end
      end
      "one": begin
        case_t setting;
        string pattern;
        setting = '{0, 0.0, 0.0, 10.0, RANDOM, 1, 0, 0, 0};
        void'($value$plusargs("rate=%d", setting.rate));
        void'($value$plusargs("offset=%f", setting.offset_hz));
        void'($value$plusargs("drift=%f", setting.drift_hz_s));
        void'($value$plusargs("es_n0=%f", setting.es_n0_db));
        void'($value$plusargs("seed=%d", setting.seed));
        void'($value$plusargs("fade_at=%d", setting.fade_at));
        void'($value$plusargs("fade_length=%d", setting.fade_length));
        if ($value$plusargs("pattern=%s", pattern) && pattern == "alternating") begin
          setting.pattern = ALTERNATING;
        end
        cases.push_back(setting);
      end
      default: begin
        $display("BENCH FAIL: unknown test '%s'", test);
        $finish;
      end
    endcase
  endtask

  // SEQUENCE

  initial begin
    real budget_ns;

    if (!$value$plusargs("test=%s", test)) begin
      test = "envelope_edge";
    end
    #1;
    build_cases();

    // Watchdog: twice the cases' nominal length
    budget_ns = 0.0;
    foreach (cases[index]) begin
      budget_ns += 2.0 * (LEAD_SYMBOLS + cases[index].arrival + cases[index].fade_at + cases[index].fade_length + RUN_SYMBOLS)
                   * 1.0e9 / rates[cases[index].rate].symbol_rate;
    end
    fork
      begin
        #(budget_ns);
        $error("watchdog after %0.0f ns", budget_ns);
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none

    foreach (cases[index]) begin
      string label;
      label = $sformatf("%s %0d", test, index + 1);
      if (cases[index].arrival > 0) begin
        run_late(label, cases[index]);
      end else begin
        run_envelope(label, cases[index]);
      end
    end

    $display("BENCH SUMMARY: %s, %0d of %0d cases passed, %0d locked within the allowance, %0d handed over%s", test,
             cases_passed, cases_run, cases_locked, handovers,
             handovers > 0 ? $sformatf(", largest average residual at a handover %0.2f%% of Rs", 100.0 * largest_share)
                           : "");
    if (errors == 0 && cases_run > 0 && cases_passed == cases_run) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, %0d of %0d cases failed", errors, cases_run - cases_passed, cases_run);
    end
    $finish;
  end

endmodule
