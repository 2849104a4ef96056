// Partition testbench for the SNR clear at a loss of lock, seen at the status ports.
`timescale 1ns / 1ps

module snr_clear_tb;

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

  localparam logic [9:0] CTRL           = 10'h000;
  localparam logic [9:0] CIC_CONFIG     = 10'h002;
  localparam logic [9:0] SYMBOL_STEP    = 10'h003;
  localparam logic [9:0] MF_CONFIG      = 10'h004;
  localparam logic [9:0] CARRIER_LOOP   = 10'h005;
  localparam logic [9:0] TIMING_LOOP    = 10'h006;
  localparam logic [9:0] AID_CONFIG     = 10'h007;
  localparam logic [9:0] LOCK_CONFIG    = 10'h008;
  localparam logic [9:0] SQUELCH_CONFIG = 10'h009;
  localparam logic [9:0] STATUS         = 10'h00C;
  localparam logic [9:0] TAP_BASE       = 10'h100;

  // A threshold of 0xFFFF takes that lock away at the next decision with
  // the signal kept, and leaves the other lock as it is.
  localparam logic [31:0] LOCK_THRESHOLDS  = 32'h00C0_0180;
  localparam logic [31:0] CARRIER_HELD_OFF = 32'h00C0_FFFF;
  localparam logic [31:0] SYMBOL_HELD_OFF  = 32'hFFFF_0180;

  int     errors = 0;
  longint cycle = 0;

  // Only the first 50 errors are printed, because a strobe held high
  // fails in every cycle.
  task automatic fail(input string message);
    if (errors < 50) begin
      $error("%s", message);
    end
    errors++;
  endtask

  // PORT SAMPLES
  // Outputs are read at the falling edge, so cycle N holds what the ports
  // show after rising edge N.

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
    read_data = '0;
    while (!cfg_ack) begin
      @(posedge clk);
      if (cycle - issued > 1000) begin
        fail($sformatf("no acknowledge for address %h", address));
        return;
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

  // SIGNAL
  // Clean BPSK at complex baseband, 1024 LSB on each rail, one sample every
  // fourth cycle, with a small carrier offset. Clearing signal_on sends
  // zero samples at the same rate, so the detectors go on deciding.

  localparam real SYMBOL_RATE = 256000.0;
  localparam real SAMPLE_RATE = 35.0e6;
  localparam real PI = 3.14159265358979323846;
  localparam real OFFSET_HZ = 2000.0;

  bit     feeding = 1'b0;
  bit     signal_on = 1'b1;
  int     countdown = 0;
  longint sample_index = 0;
  bit     symbols [0:4095];

  always @(posedge clk) begin
    smp_valid <= 1'b0;
    if (feeding) begin
      if (countdown == 0) begin
        real    time_s;
        real    phase;
        real    data;
        longint symbol_index;
        countdown <= 3;
        time_s = real'(sample_index) / SAMPLE_RATE;
        symbol_index = longint'($floor(time_s * SYMBOL_RATE));
        data = symbols[symbol_index % 4096] ? 1.0 : -1.0;
        phase = 2.0 * PI * OFFSET_HZ * time_s + 0.7;
        if (signal_on) begin
          smp_i <= 12'(longint'($floor(1024.0 * data * $cos(phase) + 0.5)));
          smp_q <= 12'(longint'($floor(1024.0 * data * $sin(phase) + 0.5)));
        end else begin
          smp_i <= '0;
          smp_q <= '0;
        end
        smp_valid <= 1'b1;
        sample_index <= sample_index + 1;
      end else begin
        countdown <= countdown - 1;
      end
    end
  end

  // PORT MONITOR
  // Checked in every cycle once the channel is enabled:
  // - stat_snr changes only with stat_snr_valid;
  // - stat_snr is 0 in the cycle after either lock pin reads 0;
  // - stat_snr_valid is a single-cycle pulse and never comes while a lock
  //   pin has read 0 for two cycles.

  bit          watching = 1'b0;
  logic        last_locked = 1'b0;
  logic        locked_before_last = 1'b0;
  logic [15:0] last_snr = '0;
  logic        last_valid = 1'b0;
  int          symbols_out = 0;
  int          symbols_in_lock = 0;
  int          estimates = 0;
  int          estimate_at = 0;            // symbols in lock at the last strobe
  logic [15:0] estimate = '0;

  always @(negedge clk) begin
    logic locked;
    locked = stat_carrier_lock && stat_symbol_lock;
    if (watching) begin
      if (stat_snr !== last_snr && stat_snr_valid !== 1'b1) begin
        fail($sformatf("cycle %0d: stat_snr went from %h to %h without stat_snr_valid", cycle, last_snr, stat_snr));
      end
      if (!last_locked && stat_snr !== 16'h0) begin
        fail($sformatf("cycle %0d: stat_snr %h in the cycle after a lock pin read 0", cycle, stat_snr));
      end
      if (stat_snr_valid === 1'b1 && last_valid === 1'b1) begin
        fail($sformatf("cycle %0d: stat_snr_valid high for a second cycle", cycle));
      end
      if (stat_snr_valid === 1'b1 && !last_locked && !locked_before_last) begin
        fail($sformatf("cycle %0d: stat_snr_valid with stat_snr %h out of lock", cycle, stat_snr));
      end
      if ($isunknown({stat_carrier_lock, stat_symbol_lock, stat_snr, stat_snr_valid})) begin
        fail($sformatf("cycle %0d: unknown value on a status port", cycle));
      end
    end

    if (stat_snr_valid === 1'b1 && locked) begin
      estimates <= estimates + 1;
      estimate <= stat_snr;
      estimate_at <= symbols_in_lock;
    end
    if (!locked) begin
      symbols_in_lock <= 0;
    end else if (sym_valid) begin
      symbols_in_lock <= symbols_in_lock + 1;
    end
    if (sym_valid) begin
      symbols_out <= symbols_out + 1;
    end

    locked_before_last <= last_locked;
    last_locked <= locked;
    last_snr <= stat_snr;
    last_valid <= stat_snr_valid;
  end

  // WAITS

  task automatic wait_symbols(input int count);
    int target;
    target = symbols_out + count;
    while (symbols_out < target) @(negedge clk);
  endtask

  // The aid holds the Costas loop until it hands over, so a lock that comes
  // before the handover can drop again. STATUS bit 3 is the aid's.
  task automatic wait_handover(input int limit);
    logic [31:0] status;
    int          start;
    start = symbols_out;
    status = 32'h8;
    while (status[3]) begin
      cfg_read(STATUS, status);
      if (symbols_out - start > limit) begin
        fail($sformatf("no handover within %0d symbols", limit));
        return;
      end
    end
    $display("handover: STATUS bit 3 clear at cycle %0d, symbol %0d", cycle, symbols_out);
  endtask

  task automatic wait_lock(input string name, input int limit);
    int start;
    start = symbols_out;
    while (!(stat_carrier_lock && stat_symbol_lock)) begin
      @(negedge clk);
      if (symbols_out - start > limit) begin
        fail($sformatf("%s: no lock within %0d symbols", name, limit));
        return;
      end
    end
    $display("%s: lock pins set at cycle %0d, symbol %0d", name, cycle, symbols_out);
  endtask

  // The first estimate follows 512 in-phase outputs in lock, each of which
  // gives one soft symbol. It is expected before the 513th soft symbol.
  task automatic wait_estimate(input string name);
    int count;
    count = estimates;
    while (estimates == count) begin
      @(negedge clk);
      if (!(stat_carrier_lock && stat_symbol_lock)) begin
        fail($sformatf("%s: lock lost at cycle %0d while waiting for an estimate", name, cycle));
        return;
      end
      if (symbols_in_lock > 520) begin
        fail($sformatf("%s: no estimate after %0d symbols in lock", name, symbols_in_lock));
        return;
      end
    end
    @(negedge clk);
    $display("%s: estimate %h at cycle %0d, %0d symbols in lock", name, estimate, cycle, estimate_at);
    if (estimate_at != 512) begin
      fail($sformatf("%s: first estimate after %0d symbols in lock, expected 512", name, estimate_at));
    end
    if (estimate == 16'h0) begin
      fail($sformatf("%s: estimate 0 on a clean signal, so the clear would not strobe", name));
    end
  endtask

  // CLEAR CYCLE
  // Cycle P is the first in which a lock pin reads 0. With an estimate
  // held, the estimate stays on stat_snr in cycle P, and stat_snr_valid
  // pulses in cycle P + 1 with stat_snr at 0. Without one, nothing strobes.
  // Both then stay at 0 for the rest of the window checked.

  localparam int CHECK_CYCLES = 1200;       // a little over two symbols

  typedef enum {CARRIER_ALONE, SYMBOL_ALONE, EITHER} loss_t;

  task automatic check_clear(input string name, input loss_t loss, input int limit, output int outputs_in_lock);
    logic [15:0] held;
    longint      fell;
    bit          expect_pulse;
    int          start;
    string       which;

    if (!(stat_carrier_lock && stat_symbol_lock)) begin
      fail($sformatf("%s: a lock pin was already clear at cycle %0d", name, cycle));
      return;
    end
    start = symbols_out;
    held = stat_snr;
    while (stat_carrier_lock && stat_symbol_lock) begin
      held = stat_snr;
      @(negedge clk);
      if (symbols_out - start > limit) begin
        fail($sformatf("%s: lock pins still set %0d symbols on", name, limit));
        return;
      end
    end
    fell = cycle;
    outputs_in_lock = symbols_in_lock;
    expect_pulse = held != 16'h0;
    which = !stat_carrier_lock && !stat_symbol_lock ? "both lock pins" : (!stat_carrier_lock ? "carrier lock" : "symbol lock");
    $display("%s: %s fell at cycle %0d, symbol %0d, %0d symbols in lock, with stat_snr %h held", name, which, fell,
             symbols_out, outputs_in_lock, held);

    for (int offset = 0; offset <= CHECK_CYCLES; offset++) begin
      logic        valid_expected;
      logic [15:0] snr_expected;
      valid_expected = (offset == 1) && expect_pulse;
      snr_expected = offset == 0 ? held : 16'h0;
      if (offset <= 3) begin
        $display("%s: cycle P+%0d carrier %b symbol %b stat_snr_valid %b stat_snr %h", name, offset,
                 stat_carrier_lock, stat_symbol_lock, stat_snr_valid, stat_snr);
      end
      if (stat_snr_valid !== valid_expected || stat_snr !== snr_expected) begin
        fail($sformatf("%s: cycle P+%0d stat_snr_valid %b stat_snr %h, expected %b and %h", name, offset,
                       stat_snr_valid, stat_snr, valid_expected, snr_expected));
      end
      if (loss == CARRIER_ALONE && stat_symbol_lock !== 1'b1 && offset <= 1) begin
        fail($sformatf("%s: symbol lock clear in cycle P+%0d", name, offset));
      end
      if (loss == SYMBOL_ALONE && stat_carrier_lock !== 1'b1 && offset <= 1) begin
        fail($sformatf("%s: carrier lock clear in cycle P+%0d", name, offset));
      end
      @(negedge clk);
    end
  endtask

  // SEQUENCE

  initial begin
    int outputs;
    int estimates_before;

    foreach (symbols[index]) symbols[index] = 1'($urandom);

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (6) @(posedge clk);

    // 256 ksymbol/s direct, as the loop design gives it
    cfg_write(CIC_CONFIG, 32'h0005_0004);
    cfg_write(SYMBOL_STEP, 32'h0EFA_CACF);
    cfg_write(MF_CONFIG, 32'h070E_0022);
    cfg_write(CARRIER_LOOP, 32'h0000_110C);
    cfg_write(TIMING_LOOP, 32'h0000_0C06);
    cfg_write(AID_CONFIG, 32'h001E_0003);
    cfg_write(LOCK_CONFIG, LOCK_THRESHOLDS);
    cfg_write(SQUELCH_CONFIG, 32'h0000_0100);
    for (int tap = 0; tap < 34; tap++) begin
      cfg_write(TAP_BASE + 10'(tap), 32'd482);
    end

    feeding = 1'b1;
    repeat (20) @(posedge clk);
    cfg_write(CTRL, 32'h0000_0003);
    @(negedge clk);
    watching = 1'b1;

    // Carrier lock alone, mid-window
    wait_handover(1500);
    wait_lock("acquisition", 200);
    wait_estimate("acquisition");
    wait_symbols(100);
    cfg_write(LOCK_CONFIG, CARRIER_HELD_OFF);
    check_clear("carrier lock", CARRIER_ALONE, 4, outputs);

    // Symbol lock alone with no estimate held since the re-lock
    cfg_write(LOCK_CONFIG, LOCK_THRESHOLDS);
    wait_lock("carrier re-lock", 4);
    wait_symbols(20);
    cfg_write(LOCK_CONFIG, SYMBOL_HELD_OFF);
    check_clear("no estimate held", SYMBOL_ALONE, 4, outputs);

    // Symbol lock alone, mid-window
    cfg_write(LOCK_CONFIG, LOCK_THRESHOLDS);
    wait_lock("symbol re-lock", 4);
    wait_estimate("symbol re-lock");
    wait_symbols(100);
    cfg_write(LOCK_CONFIG, SYMBOL_HELD_OFF);
    check_clear("symbol lock", SYMBOL_ALONE, 4, outputs);

    // Carrier lock cleared by the decision on a window's 256th output. The
    // threshold is written half a symbol after the window's 255th output, so
    // that it is in place for that decision alone. The window then gives no
    // estimate.
    cfg_write(LOCK_CONFIG, LOCK_THRESHOLDS);
    wait_lock("re-lock before the window's end", 4);
    wait_estimate("re-lock before the window's end");
    while (symbols_in_lock < 767) @(negedge clk);
    repeat (270) @(negedge clk);
    estimates_before = estimates;
    cfg_write(LOCK_CONFIG, CARRIER_HELD_OFF);
    check_clear("window's end", CARRIER_ALONE, 4, outputs);
    if (outputs != 768) begin
      fail($sformatf("window's end: carrier lock fell after %0d symbols in lock, not 768", outputs));
    end
    if (estimates != estimates_before) begin
      fail("window's end: the window that lost lock on its 256th output gave an estimate");
    end

    // Signal removed, mid-window
    cfg_write(LOCK_CONFIG, LOCK_THRESHOLDS);
    wait_lock("re-lock before the fade", 4);
    wait_estimate("re-lock before the fade");
    wait_symbols(20);
    signal_on = 1'b0;
    check_clear("signal removed", EITHER, 300, outputs);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #25ms;
    $error("watchdog");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
