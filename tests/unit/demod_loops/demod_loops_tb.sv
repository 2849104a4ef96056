// Closed-loop partition testbench: model samples in, carrier and symbol lock out.
`timescale 1ns / 1ps

module demod_loops_tb;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.571 clk = ~clk;

  // DUT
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

  // CASE FILES
  string folder;
  int    register_file;
  int    sample_file;
  int    trace_file;
  int    allowance;
  int    samples;
  int    fields;

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case=FOLDER given");
    end
    if (!$value$plusargs("allowance=%d", allowance)) begin
      $fatal(1, "no +allowance=SYMBOLS given");
    end
    if (!$value$plusargs("samples=%d", samples)) begin
      $fatal(1, "no +samples=COUNT given");
    end
    register_file = $fopen({folder, "/registers.hex"}, "r");
    sample_file = $fopen({folder, "/samples.hex"}, "r");
    trace_file = $fopen({folder, "/rtl_trace.txt"}, "w");
    if (register_file == 0 || sample_file == 0 || trace_file == 0) begin
      $fatal(1, "cannot open the case files in %s", folder);
    end
  end

  // CONFIGURATION
  task automatic write_register(input logic [9:0] address, input logic [31:0] data);
    @(negedge clk);
    cfg_addr  = address;
    cfg_wdata = data;
    cfg_wr    = 1'b1;
    @(negedge clk);
    cfg_wr = 1'b0;
    while (!cfg_ack) begin
      @(negedge clk);
    end
  endtask

  task automatic read_register(input logic [9:0] address, output logic [31:0] data);
    @(negedge clk);
    cfg_addr = address;
    cfg_rd   = 1'b1;
    @(negedge clk);
    cfg_rd = 1'b0;
    while (!cfg_ack) begin
      @(negedge clk);
    end
    data = cfg_rdata;
  endtask

  // SAMPLE FEED
  // One sample every fourth cycle from the file, without stall.
  logic feeding = 1'b0;
  int   fed = 0;
  int   phase = 0;
  int   sample_i;
  int   sample_q;

  always @(posedge clk) begin
    smp_valid <= 1'b0;
    if (feeding) begin
      phase <= (phase + 1) % 4;
      if (phase == 0 && fed < samples) begin
        fields = $fscanf(sample_file, "%h %h\n", sample_i, sample_q);
        if (fields != 2) begin
          $fatal(1, "sample file ends at sample %0d", fed);
        end
        smp_i     <= 12'(sample_i);
        smp_q     <= 12'(sample_q);
        smp_valid <= 1'b1;
        fed       <= fed + 1;
      end
    end
  end

  // SYMBOL RECORD
  int symbols = 0;
  int lock_symbol = -1;
  int lost_after_allowance = 0;

  always @(posedge clk) begin
    if (sym_valid) begin
      $fwrite(trace_file, "%0d %0d %0d %0d %0d %08x\n", symbols, $signed(sym_data), stat_carrier_lock,
              stat_symbol_lock, stat_squelch, u_dut.u_costas_loop.freq_word);
      if (stat_carrier_lock && stat_symbol_lock) begin
        if (lock_symbol < 0) begin
          lock_symbol = symbols;
        end
      end else begin
        lock_symbol = -1;
        if (symbols >= allowance) begin
          lost_after_allowance = lost_after_allowance + 1;
        end
      end
      symbols = symbols + 1;
    end
    if (stat_snr_valid) begin
      $fwrite(trace_file, "snr %0d %0d\n", symbols, stat_snr);
    end
  end

  // SEQUENCE
  logic [9:0]  address;
  logic [31:0] data;
  logic [31:0] status;
  logic [31:0] word;

  initial begin
    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
    while ($fscanf(register_file, "%h %h\n", address, data) == 2) begin
      if (address == 10'h000) begin
        feeding = 1'b1;
      end
      write_register(address, data);
    end
    wait (fed == samples);
    repeat (2000) @(posedge clk);
    read_register(10'h00C, status);
    read_register(10'h00D, word);
    $display("RESULT symbols %0d lock_symbol %0d status %08x freq_word %08x", symbols, lock_symbol, status, word);
    $fclose(trace_file);
    if (lock_symbol < 0 || lock_symbol > allowance || lost_after_allowance != 0) begin
      $fatal(1, "FAIL carrier and symbol lock not held from symbol %0d (lock from %0d)", allowance, lock_symbol);
    end
    if (status[4]) begin
      $fatal(1, "FAIL matched-filter overrun");
    end
    $display("PASS lock from symbol %0d within %0d", lock_symbol, allowance);
    $finish;
  end

endmodule
