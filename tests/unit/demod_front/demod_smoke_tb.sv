// Closed-loop smoke testbench of one partition on clean BPSK at 256 ksymbol/s.
`timescale 1ns / 1ps

module demod_smoke_tb;

  parameter int MAC_LANES = 2;

  // CLOCK AND DUT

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

  demod #(
    .MAC_LANES (MAC_LANES)
  ) u_dut (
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

  int     errors = 0;
  longint cycle = 0;

  always @(posedge clk) begin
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
      if (cycle - issued > 4000) begin
        $error("no acknowledge for address %h", address);
        errors++;
        return;
      end
    end
    read_data = cfg_rdata;
  endtask

  task automatic cfg_write(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, address, data, unused);
  endtask

  // SIGNAL

  // Clean BPSK at complex baseband, 1024 LSB on each rail, one sample every
  // fourth cycle, with a small carrier offset and phase.
  localparam real SYMBOL_RATE = 256000.0;
  localparam real SAMPLE_RATE = 35.0e6;
  localparam real PI = 3.14159265358979323846;

  real    offset_hz = 2000.0;
  real    start_phase = 0.7;
  bit     feeding = 1'b0;
  int     countdown = 0;
  longint sample_index = 0;
  bit     symbols [0:65535];

  always @(posedge clk) begin
    smp_valid <= 1'b0;
    if (feeding) begin
      if (countdown == 0) begin
        real    time_s;
        real    phase;
        longint symbol_index;
        real    data;
        countdown <= 3;
        time_s = real'(sample_index) / SAMPLE_RATE;
        symbol_index = longint'($floor(time_s * SYMBOL_RATE));
        data = symbols[symbol_index % 65536] ? 1.0 : -1.0;
        phase = 2.0 * PI * offset_hz * time_s + start_phase;
        smp_i <= 12'(longint'($floor(1024.0 * data * $cos(phase) + 0.5)));
        smp_q <= 12'(longint'($floor(1024.0 * data * $sin(phase) + 0.5)));
        smp_valid <= 1'b1;
        sample_index <= sample_index + 1;
      end else begin
        countdown <= countdown - 1;
      end
    end
  end

  // SYMBOL MONITOR

  longint last_symbol = -1;
  longint symbols_out = 0;
  longint shortest = 1 << 30;
  longint longest = 0;
  longint spacing_sum = 0;
  longint spacing_count = 0;
  int     settle_symbols = 400;
  bit     decided [$];
  longint decided_at [$];

  always @(posedge clk) begin
    if (sym_valid) begin
      symbols_out <= symbols_out + 1;
      decided.push_back(!sym_data[7]);
      decided_at.push_back(sample_index);
      if (last_symbol >= 0 && symbols_out >= settle_symbols) begin
        longint spacing;
        spacing = cycle - last_symbol;
        spacing_sum += spacing;
        spacing_count++;
        if (spacing < shortest) shortest = spacing;
        if (spacing > longest) longest = spacing;
      end
      last_symbol <= cycle;
    end
  end

  // SEQUENCE

  int symbol_target = 2400;

  initial begin
    logic [31:0] value;
    logic [31:0] count_read;
    int          best_errors;
    int          best_delay;
    int          compared;
    real         mean_spacing;

    foreach (symbols[index]) symbols[index] = 1'($urandom);
    if ($test$plusargs("offset0")) offset_hz = 0.0;

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (6) @(posedge clk);

    // Registers for 256 ksymbol/s as the loop design gives them
    cfg_write(10'h002, 32'h0005_0004);   // CIC_CONFIG: ratio 4, shift 5
    cfg_write(10'h003, 32'd251316943);   // SYMBOL_STEP
    cfg_write(10'h004, 32'h070E_0022);   // MF_CONFIG: 34 taps, OUT_SHIFT 14, SYMBOL_SHIFT 7
    cfg_write(10'h005, 32'h0000_110C);   // CARRIER_LOOP
    cfg_write(10'h006, 32'h0000_0C06);   // TIMING_LOOP
    cfg_write(10'h007, 32'h001E_0003);   // AID_CONFIG
    cfg_write(10'h008, 32'h00C0_0180);   // LOCK_CONFIG
    cfg_write(10'h009, 32'h0000_0100);   // SQUELCH_CONFIG
    for (int tap = 0; tap < 34; tap++) begin
      cfg_write(10'h100 + 10'(tap), 32'd482);
    end
    cfg_access(1'b0, 10'h101, 32'd0, value);
    if (value !== 32'd482) begin
      $error("TAP[1] reads %0d", value);
      errors++;
    end

    feeding = 1'b1;
    repeat (20) @(posedge clk);
    cfg_write(10'h000, 32'h0000_0003);   // CTRL: ENABLE, AID_ENABLE

    wait (symbols_out >= symbol_target);

    cfg_access(1'b0, 10'h00C, 32'd0, value);
    $display("STATUS %h at %0d symbols, lock pins carrier %0d symbol %0d squelch %0d, SNR %0d",
             value, symbols_out, stat_carrier_lock, stat_symbol_lock, stat_squelch, stat_snr);
    if (value[4]) begin
      $error("OVERRUN set");
      errors++;
    end

    // Stop the input so that the count stands still, then compare
    feeding = 1'b0;
    repeat (3000) @(posedge clk);
    cfg_access(1'b0, 10'h00F, 32'd0, count_read);
    if (longint'(count_read) != symbols_out) begin
      $error("SYMBOL_COUNT %0d, %0d symbols seen", count_read, symbols_out);
      errors++;
    end

    // Symbol spacing once settled: one symbol is 546.9 cycles
    mean_spacing = real'(spacing_sum) / real'(spacing_count);
    $display("%0d symbols, spacing after %0d symbols: mean %.2f, least %0d, most %0d cycles",
             symbols_out, settle_symbols, mean_spacing, shortest, longest);
    if (spacing_count < 1000 || mean_spacing < 540.0 || mean_spacing > 554.0
        || shortest < 500 || longest > 600) begin
      $error("symbols do not come out once a symbol");
      errors++;
    end

    // Decisions against the data, either polarity, over the last 1000 symbols,
    // at the best lag in quarter symbols
    best_errors = 1 << 30;
    best_delay = 0;
    for (int step = -32; step <= 32; step++) begin
      int wrong;
      int polarity_wrong;
      wrong = 0;
      polarity_wrong = 0;
      compared = 0;
      for (int index = decided.size() - 1000; index < decided.size(); index++) begin
        longint sent;
        sent = longint'($floor(real'(decided_at[index]) / SAMPLE_RATE * SYMBOL_RATE + real'(step) / 4.0));
        if (sent < 0) continue;
        compared++;
        if (decided[index] != symbols[sent % 65536]) wrong++;
        else polarity_wrong++;
      end
      if (wrong < best_errors) begin
        best_errors = wrong;
        best_delay = step;
      end
      if (polarity_wrong < best_errors) begin
        best_errors = polarity_wrong;
        best_delay = step;
      end
    end
    $display("decisions: %0d wrong of %0d at a lag of %.2f symbols", best_errors, compared,
             real'(best_delay) / 4.0);
    if (best_errors > 0) begin
      $error("decision errors on a clean input");
      errors++;
    end

    if (errors != 0) begin
      $fatal(1, "FAIL demod smoke MAC_LANES=%0d", MAC_LANES);
    end
    $display("PASS demod smoke MAC_LANES=%0d", MAC_LANES);
    $finish;
  end

  initial begin
    #40ms;
    $fatal(1, "FAIL demod smoke: time-out");
  end

endmodule
