// Unit testbench of the matched filter against a direct computation.
`timescale 1ns / 1ps

module matched_filter_tb;

  parameter int MAC_LANES = 2;

  // CLOCK AND DUT

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic restart = 1'b0;

  always #3.571 clk = ~clk;

  logic [8:0]         tap_count = 9'd32;
  logic [4:0]         out_shift = '0;
  logic [4:0]         symbol_shift = '0;
  logic               cic_valid = 1'b0;
  logic signed [15:0] cic_i = '0;
  logic signed [15:0] cic_q = '0;
  logic               mf_strobe = 1'b0;
  logic               mf_strobe_phase = 1'b0;
  logic               tap_req = 1'b0;
  logic               tap_wr = 1'b0;
  logic [7:0]         tap_addr = '0;
  logic [15:0]        tap_wdata = '0;
  logic               tap_ack;
  logic [15:0]        tap_rdata;
  logic               mf_valid;
  logic               mf_phase;
  logic signed [15:0] mf_i;
  logic signed [15:0] mf_q;
  logic               sym_valid;
  logic signed [7:0]  sym_data;
  logic               overrun;

  matched_filter #(
    .MAC_LANES (MAC_LANES)
  ) u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .restart         (restart),
    .tap_count       (tap_count),
    .out_shift       (out_shift),
    .symbol_shift    (symbol_shift),
    .cic_valid       (cic_valid),
    .cic_i           (cic_i),
    .cic_q           (cic_q),
    .mf_strobe       (mf_strobe),
    .mf_strobe_phase (mf_strobe_phase),
    .tap_req         (tap_req),
    .tap_wr          (tap_wr),
    .tap_addr        (tap_addr),
    .tap_wdata       (tap_wdata),
    .tap_ack         (tap_ack),
    .tap_rdata       (tap_rdata),
    .mf_valid        (mf_valid),
    .mf_phase        (mf_phase),
    .mf_i            (mf_i),
    .mf_q            (mf_q),
    .sym_valid       (sym_valid),
    .sym_data        (sym_data),
    .overrun         (overrun)
  );

  // BOOKKEEPING

  longint cycle = 0;
  int     errors = 0;
  int     checked = 0;
  int     mixed = 0;
  int     overruns = 0;
  int     pended = 0;        // strobes that waited for a running sweep
  int     host_in_sweep = 0; // host accesses between reads of one sweep

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Samples since the last restart, oldest first
  logic signed [15:0] sample_i [$];
  logic signed [15:0] sample_q [$];

  // Tap table as written into the SRAM, observed at its write port
  logic signed [15:0] tap_model [256];
  longint             last_tap_write = -1;

  typedef struct {
    int     newest;
    int     taps;
    bit     phase;
  } strobe_t;

  typedef struct {
    longint             start;
    logic signed [15:0] taps [256];
  } sweep_t;

  strobe_t strobes [$];
  sweep_t  sweeps [$];

  // STIMULUS

  int     sample_spacing = 16;   // cycles between filter input samples
  int     strobe_interval = 16;  // samples between strobes, when fixed
  bit     fractional = 1'b0;     // strobes from a phase accumulator
  longint strobe_step = 0;       // accumulator step per sample, 2^32 full scale
  bit     impulse_only = 1'b0;
  int     strobe_after = 256;    // samples after restart before the first strobe
  bit     running = 1'b0;
  bit     strobing = 1'b0;
  int     countdown = 0;
  int     since_strobe = 0;
  longint strobe_phase_acc = 0;
  bit     next_phase = 1'b0;
  int     samples_since_restart = 0;
  int     strobes_sent = 0;
  int     outputs_seen = 0;

  always @(posedge clk) begin
    cic_valid <= 1'b0;
    mf_strobe <= 1'b0;
    if (running) begin
      if (countdown == 0) begin
        logic signed [15:0] value_i;
        logic signed [15:0] value_q;
        bit strobe_now;
        countdown <= sample_spacing - 1;
        if (impulse_only) begin
          value_i = (samples_since_restart == 300) ? 16'sd20000 : 16'sd0;
          value_q = (samples_since_restart == 300) ? -16'sd12000 : 16'sd0;
        end else begin
          value_i = 16'($urandom);
          value_q = 16'($urandom);
        end
        cic_valid <= 1'b1;
        cic_i <= value_i;
        cic_q <= value_q;
        sample_i.push_back(value_i);
        sample_q.push_back(value_q);
        samples_since_restart <= samples_since_restart + 1;

        strobe_now = 1'b0;
        if (strobing && samples_since_restart >= strobe_after) begin
          if (fractional) begin
            strobe_now = (strobe_phase_acc + strobe_step) >= 64'h1_0000_0000;
            strobe_phase_acc <= (strobe_phase_acc + strobe_step) % 64'h1_0000_0000;
          end else begin
            strobe_now = (since_strobe + 1 >= strobe_interval);
          end
        end
        since_strobe <= strobe_now ? 0 : since_strobe + 1;
        if (strobe_now) begin
          strobe_t entry;
          entry.newest = sample_i.size() - 1;
          entry.taps = (tap_count == 0) ? 1 : (tap_count > 256) ? 256 : int'(tap_count);
          entry.phase = next_phase;
          strobes.push_back(entry);
          mf_strobe <= 1'b1;
          mf_strobe_phase <= next_phase;
          next_phase <= !next_phase;
          strobes_sent <= strobes_sent + 1;
        end
      end else begin
        countdown <= countdown - 1;
      end
    end
  end

  // OBSERVATION OF THE DUT

  // Sweep starts and tap writes are taken from inside the filter so that each
  // output is checked against the table it must have used.
  always @(posedge clk) begin
    if (rst_n && !restart && u_dut.pending_take) begin
      sweep_t entry;
      entry.start = cycle;
      entry.taps = tap_model;
      sweeps.push_back(entry);
    end
    if (u_dut.tap_mem_en && u_dut.tap_mem_wr) begin
      tap_model[u_dut.tap_mem_addr] <= u_dut.tap_mem_wdata;
      last_tap_write <= cycle;
    end
    if (u_dut.tap_mem_wr && u_dut.step_read) begin
      $error("tap write in a sweep read cycle at %0d", cycle);
      errors <= errors + 1;
    end
    if (overrun) begin
      overruns <= overruns + 1;
    end
    if (u_dut.in_strobe && u_dut.sweep_active && !u_dut.step_final) begin
      pended <= pended + 1;
    end
    if (u_dut.tap_mem_en && !u_dut.step_read && u_dut.sweep_active) begin
      host_in_sweep <= host_in_sweep + 1;
    end
  end

  // OUTPUT CHECK

  function automatic logic signed [15:0] saturate_16(input longint value);
    if (value > 32767) return 16'sd32767;
    if (value < -32768) return -16'sd32768;
    return 16'(value);
  endfunction

  function automatic logic signed [7:0] saturate_8(input longint value);
    if (value > 127) return 8'sd127;
    if (value < -128) return -8'sd128;
    return 8'(value);
  endfunction

  logic signed [15:0] expected_mf_i;
  logic        expect_symbol = 1'b0;

  always @(posedge clk) begin
    expect_symbol <= 1'b0;
    if (rst_n && mf_valid) begin
      strobe_t strobe;
      sweep_t  sweep;
      longint  acc_i;
      longint  acc_q;
      logic signed [15:0] want_i;
      logic signed [15:0] want_q;
      outputs_seen <= outputs_seen + 1;
      if (strobes.size() == 0 || sweeps.size() == 0) begin
        $error("output at %0d without a strobe", cycle);
        errors <= errors + 1;
      end else begin
        strobe = strobes.pop_front();
        sweep = sweeps.pop_front();
        if (last_tap_write >= sweep.start) begin
          mixed <= mixed + 1;
        end else begin
          acc_i = 0;
          acc_q = 0;
          for (int k = 0; k < strobe.taps; k++) begin
            int index;
            index = strobe.newest - strobe.taps + 1 + k;
            // samples from before the restart count as zero
            if (index >= 0) begin
              acc_i += longint'(sweep.taps[k]) * longint'(sample_i[index]);
              acc_q += longint'(sweep.taps[k]) * longint'(sample_q[index]);
            end
          end
          want_i = saturate_16(acc_i >>> out_shift);
          want_q = saturate_16(acc_q >>> out_shift);
          checked <= checked + 1;
          if (mf_i !== want_i || mf_q !== want_q || mf_phase !== strobe.phase) begin
            $error("output %0d at %0d: got %0d %0d phase %0d, want %0d %0d phase %0d",
                   outputs_seen, cycle, mf_i, mf_q, mf_phase, want_i, want_q, strobe.phase);
            errors <= errors + 1;
          end
        end
      end
      expect_symbol <= !mf_phase;
      expected_mf_i <= mf_i;
    end
    if (rst_n && (sym_valid !== expect_symbol)) begin
      $error("sym_valid %0d at %0d, want %0d", sym_valid, cycle, expect_symbol);
      errors <= errors + 1;
    end
    if (rst_n && expect_symbol && sym_data !== saturate_8(longint'(expected_mf_i) >>> symbol_shift)) begin
      $error("sym_data %0d at %0d", sym_data, cycle);
      errors <= errors + 1;
    end
  end

  // HOST TAP ACCESS

  longint ack_cycle;

  task automatic tap_access(input bit write, input int index, input logic [15:0] data,
                            output logic [15:0] read_data);
    longint issued;
    @(posedge clk);
    tap_req <= 1'b1;
    tap_wr <= write;
    tap_addr <= 8'(index);
    tap_wdata <= data;
    issued = cycle;
    @(posedge clk);
    tap_req <= 1'b0;
    while (!tap_ack) begin
      @(posedge clk);
      if (cycle - issued > 2000) begin
        $error("tap access %0d not acknowledged", index);
        errors++;
        return;
      end
    end
    read_data = tap_rdata;
    ack_cycle = cycle;
    if (write && last_tap_write >= cycle) begin
      $error("tap %0d acknowledged before it was written", index);
      errors++;
    end
  endtask

  task automatic load_taps(input int kind);
    logic [15:0] unused;
    for (int index = 0; index < 256; index++) begin
      logic [15:0] value;
      case (kind)
        0: value = 16'($urandom);
        1: value = 16'(index * 97 - 9000);
        default: value = 16'(-index * 53 + 4000);
      endcase
      tap_access(1'b1, index, value, unused);
    end
  endtask

  task automatic read_back_taps();
    logic [15:0] value;
    for (int index = 0; index < 256; index++) begin
      tap_access(1'b0, index, 16'd0, value);
      if (value !== tap_model[index]) begin
        $error("tap %0d reads %h, want %h", index, value, tap_model[index]);
        errors++;
      end
    end
  endtask

  // SEQUENCES

  task automatic restart_channel();
    running = 1'b0;
    strobing = 1'b0;
    repeat (300) @(posedge clk);
    if (strobes.size() != 0 || sweeps.size() != 0) begin
      $error("%0d strobes and %0d sweeps left over", strobes.size(), sweeps.size());
      errors++;
    end
    strobes.delete();
    sweeps.delete();
    sample_i.delete();
    sample_q.delete();
    @(posedge clk);
    restart <= 1'b1;
    @(posedge clk);
    restart <= 1'b0;
    samples_since_restart = 0;
    since_strobe = 0;
    strobe_phase_acc = 0;
    next_phase = 1'b0;
    countdown = 0;
  endtask

  task automatic run_strobes(input int count);
    int target;
    target = strobes_sent + count;
    running = 1'b1;
    strobing = 1'b1;
    wait (strobes_sent >= target);
    strobing = 1'b0;
    repeat (700) @(posedge clk);
  endtask

  string test_name;
  int    full_taps;

  initial begin
    logic [15:0] unused;
    if (!$value$plusargs("test=%s", test_name)) test_name = "all";
    full_taps = (MAC_LANES == 2) ? 256 : 128;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    // Taps loaded with the filter idle
    load_taps(0);
    read_back_taps();

    if (test_name == "all" || test_name == "impulse") begin
      $display("impulse: one sample against a ramp of 64 taps");
      restart_channel();
      load_taps(1);
      tap_count = 9'd64;
      out_shift = 5'd12;
      symbol_shift = 5'd4;
      impulse_only = 1'b1;
      strobe_interval = 9;
      run_strobes(30);
      impulse_only = 1'b0;
    end

    if (test_name == "all" || test_name == "known") begin
      $display("known: random samples and taps, spaced strobes, 1 to %0d taps", full_taps);
      restart_channel();
      load_taps(0);
      fractional = 1'b1;
      strobe_step = 64'd251_000_000;  // about 17.1 samples a strobe
      for (int round = 0; round < 6; round++) begin
        case (round)
          0: tap_count = 9'd1;
          1: tap_count = 9'd7;
          2: tap_count = 9'(full_taps);
          3: tap_count = 9'd0;     // clamped to 1
          4: tap_count = 9'd300;   // clamped to 256
          default: tap_count = 9'd100;
        endcase
        if (MAC_LANES == 1 && tap_count > 9'd128) begin
          strobe_step = 64'd120_000_000;
        end else begin
          strobe_step = 64'd251_000_000;
        end
        out_shift = (tap_count > 9'd8) ? 5'd20 : 5'd10;
        symbol_shift = 5'd8;
        run_strobes(12);
      end
      // Small shifts saturate both outputs and symbols
      tap_count = 9'd64;
      out_shift = 5'd0;
      symbol_shift = 5'd0;
      run_strobes(8);
      fractional = 1'b0;
    end

    if (test_name == "all" || test_name == "after_restart") begin
      $display("after_restart: strobes from the first sample, history holding older samples");
      restart_channel();
      tap_count = 9'(full_taps);
      out_shift = 5'd20;
      symbol_shift = 5'd6;
      strobe_after = 0;
      strobe_interval = 17;
      run_strobes(20);
      strobe_after = 256;
    end

    if (test_name == "all" || test_name == "back_to_back") begin
      $display("back_to_back: strobes every 256 cycles with %0d taps", full_taps);
      restart_channel();
      tap_count = 9'(full_taps);
      out_shift = 5'd22;
      symbol_shift = 5'd6;
      strobe_interval = 16;
      sample_spacing = 16;
      run_strobes(40);
      if (pended == 0) begin
        $error("no strobe arrived during a sweep");
        errors++;
      end
    end

    if (test_name == "all" || test_name == "reload") begin
      $display("reload: all taps rewritten and read back during sweeps at the top rate");
      restart_channel();
      tap_count = 9'(full_taps);
      out_shift = 5'd22;
      fractional = 1'b1;
      strobe_step = 64'd251_000_000;
      running = 1'b1;
      strobing = 1'b1;
      load_taps(2);
      read_back_taps();
      load_taps(0);
      run_strobes(10);
      fractional = 1'b0;
    end

    if (test_name == "close_strobes") begin
      // Strobes 15 samples apart break the spacing rule; the checks must fire.
      $display("close_strobes: strobes every 240 cycles with %0d taps", full_taps);
      restart_channel();
      tap_count = 9'(full_taps);
      out_shift = 5'd22;
      strobe_interval = 15;
      run_strobes(40);
    end

    running = 1'b0;
    repeat (400) @(posedge clk);
    $display("strobes %0d, outputs %0d, checked %0d, during reload %0d, overruns %0d, errors %0d",
             strobes_sent, outputs_seen, checked, mixed, overruns, errors);
    $display("strobes pending behind a sweep %0d, host accesses inside a sweep %0d",
             pended, host_in_sweep);
    if (outputs_seen != strobes_sent || overruns != 0) begin
      $error("strobes and outputs differ or overrun seen");
      errors++;
    end
    if (errors != 0 || checked == 0) begin
      $fatal(1, "FAIL matched_filter MAC_LANES=%0d", MAC_LANES);
    end
    $display("PASS matched_filter MAC_LANES=%0d", MAC_LANES);
    $finish;
  end

endmodule
