// Testbench of the channel registers at the partition ports.
`timescale 1ns / 1ps

module demod_regs_tb;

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

  int     errors = 0;
  longint cycle = 0;
  int     requests = 0;
  int     acks = 0;
  longint symbols_seen = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cfg_ack) acks <= acks + 1;
    if (sym_valid) symbols_seen <= symbols_seen + 1;
    if (rst_n && scan_out !== 4'd0) begin
      $error("scan_out %b", scan_out);
      errors++;
    end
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
    requests++;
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

  task automatic write_register(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, address, data, unused);
  endtask

  task automatic expect_register(input logic [9:0] address, input logic [31:0] want, input string what);
    logic [31:0] value;
    cfg_access(1'b0, address, 32'd0, value);
    if (value !== want) begin
      $error("%s: offset %h reads %h, want %h", what, {address, 2'b00}, value, want);
      errors++;
    end
  endtask

  // SIGNAL

  // BPSK at 256 ksymbol/s with a fixed data pattern and a 2 kHz carrier offset
  bit  feeding = 1'b0;
  int  countdown = 0;
  longint sample_index = 0;

  always @(posedge clk) begin
    smp_valid <= 1'b0;
    if (feeding) begin
      if (countdown == 0) begin
        real data;
        real phase;
        countdown <= 3;
        data = ((sample_index * 256000 / 35000000) % 3 == 1) ? -1.0 : 1.0;
        phase = 2.0 * 3.14159265358979 * 2000.0 * real'(sample_index) / 35.0e6 + 0.3;
        smp_i <= 12'(longint'($floor(1024.0 * data * $cos(phase) + 0.5)));
        smp_q <= 12'(longint'($floor(1024.0 * data * $sin(phase) + 0.5)));
        smp_valid <= 1'b1;
        sample_index <= sample_index + 1;
      end else begin
        countdown <= countdown - 1;
      end
    end
  end

  task automatic configure_channel();
    write_register(10'h001, 32'd0);
    write_register(10'h002, 32'h0005_0004);
    write_register(10'h003, 32'd251316943);
    write_register(10'h004, 32'h070E_0022);
    write_register(10'h005, 32'h0000_110C);
    write_register(10'h006, 32'h0000_0C06);
    write_register(10'h007, 32'h001E_0003);
    write_register(10'h008, 32'h00C0_0180);
    write_register(10'h009, 32'h0000_0100);
    for (int tap = 0; tap < 34; tap++) begin
      write_register(10'h100 + 10'(tap), 32'd482);
    end
  endtask

  // SEQUENCE

  localparam logic [9:0] RW_ADDRESS [10] = '{10'h000, 10'h001, 10'h002, 10'h003, 10'h004,
                                             10'h005, 10'h006, 10'h007, 10'h008, 10'h009};
  localparam logic [31:0] RW_MASK [10] = '{32'h0000_0003, 32'hFFFF_FFFF, 32'h003F_1FFF,
                                           32'hFFFF_FFFF, 32'h1F1F_01FF, 32'h0000_1F1F,
                                           32'h0000_1F1F, 32'hFFFF_001F, 32'hFFFF_FFFF,
                                           32'h0000_FFFF};
  localparam logic [31:0] RW_RESET [10] = '{32'd0, 32'd0, 32'h0008_0004, 32'd0, 32'h0000_0020,
                                            32'd0, 32'd0, 32'd0, 32'd0, 32'd0};

  initial begin
    logic [31:0] value;
    logic [31:0] count;
    logic [15:0] tap_values [256];

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // Reset values
    foreach (RW_ADDRESS[index]) begin
      expect_register(RW_ADDRESS[index], RW_RESET[index], "reset value");
    end
    for (int address = 10'h00C; address <= 10'h00F; address++) begin
      expect_register(10'(address), 32'd0, "status at reset");
    end

    // Read-write fields; CTRL is left out so that the channel stays disabled
    for (int index = 1; index < 10; index++) begin
      write_register(RW_ADDRESS[index], 32'hFFFF_FFFF);
      expect_register(RW_ADDRESS[index], RW_MASK[index], "all ones");
      write_register(RW_ADDRESS[index], 32'hA5C3_5A3C);
      expect_register(RW_ADDRESS[index], 32'hA5C3_5A3C & RW_MASK[index], "pattern");
    end

    // Read-only and unused offsets
    for (int address = 10'h00A; address <= 10'h00F; address++) begin
      write_register(10'(address), 32'hFFFF_FFFF);
      expect_register(10'(address), 32'd0, "read-only or unused");
    end
    foreach (RW_ADDRESS[index]) begin
      if (index > 0) expect_register(RW_ADDRESS[index], 32'hA5C3_5A3C & RW_MASK[index], "kept");
    end
    for (int address = 10'h010; address < 10'h100; address += 37) begin
      write_register(10'(address), 32'hFFFF_FFFF);
      expect_register(10'(address), 32'd0, "unused below the taps");
    end
    for (int address = 10'h200; address <= 10'h3FF; address += 61) begin
      write_register(10'(address), 32'hFFFF_FFFF);
      expect_register(10'(address), 32'd0, "unused above the taps");
    end
    expect_register(10'h3FF, 32'd0, "last offset");

    // Taps while the channel is disabled: the datapath clock runs for each access
    foreach (tap_values[index]) tap_values[index] = 16'($urandom);
    foreach (tap_values[index]) write_register(10'h100 + 10'(index), {16'hFFFF, tap_values[index]});
    foreach (tap_values[index]) begin
      expect_register(10'h100 + 10'(index), {16'd0, tap_values[index]}, "tap");
    end

    // Channel running
    configure_channel();
    feeding = 1'b1;
    repeat (20) @(posedge clk);
    write_register(10'h000, 32'h0000_0003);
    expect_register(10'h000, 32'h0000_0003, "CTRL");
    wait (symbols_seen >= 1500);
    cfg_access(1'b0, 10'h00C, 32'd0, value);
    $display("running: STATUS %h after %0d symbols", value, symbols_seen);
    if (value[1:0] !== 2'b11 || value[4] !== 1'b0) begin
      $error("STATUS %h while running on a clean input", value);
      errors++;
    end
    cfg_access(1'b0, 10'h00D, 32'd0, value);
    if (value === 32'd0) begin
      $error("FREQ_WORD reads 0 while running");
      errors++;
    end

    // A tap read while the filter is sweeping
    expect_register(10'h100 + 10'd5, 32'd482, "tap while running");

    // Disabled: no symbols, status reads 0, the count holds
    write_register(10'h000, 32'h0000_0002);
    repeat (20) @(posedge clk);
    count = 32'(symbols_seen);
    repeat (3000) @(posedge clk);
    if (symbols_seen != longint'(count)) begin
      $error("%0d symbols while disabled", symbols_seen - longint'(count));
      errors++;
    end
    if (stat_carrier_lock || stat_symbol_lock || stat_squelch || stat_snr != 16'd0) begin
      $error("status pins set while disabled");
      errors++;
    end
    expect_register(10'h00C, 32'd0, "STATUS while disabled");
    expect_register(10'h00D, 32'd0, "FREQ_WORD while disabled");
    expect_register(10'h00E, 32'd0, "SNR while disabled");
    expect_register(10'h00F, count, "SYMBOL_COUNT held while disabled");
    expect_register(10'h100 + 10'd7, 32'd482, "tap while disabled");

    // Enabled again: restart clears the count, symbols resume
    write_register(10'h000, 32'h0000_0003);
    repeat (2) @(posedge clk);
    cfg_access(1'b0, 10'h00F, 32'd0, value);
    if (value > 32'd2) begin
      $error("SYMBOL_COUNT %0d just after restart", value);
      errors++;
    end
    count = 32'(symbols_seen);
    wait (symbols_seen >= longint'(count) + 200);
    feeding = 1'b0;
    repeat (3000) @(posedge clk);
    expect_register(10'h00F, 32'(symbols_seen - longint'(count)), "SYMBOL_COUNT after restart");

    // Writing ENABLE again while set does not restart
    write_register(10'h000, 32'h0000_0003);
    expect_register(10'h00F, 32'(symbols_seen - longint'(count)), "SYMBOL_COUNT after a second ENABLE");

    // Every request acknowledged once
    repeat (10) @(posedge clk);
    if (acks != requests) begin
      $error("%0d requests, %0d acknowledges", requests, acks);
      errors++;
    end

    // Core reset during a tap access ends it without an acknowledge
    @(posedge clk);
    cfg_addr <= 10'h100 + 10'd9;
    cfg_wdata <= 32'h1234;
    cfg_wr <= 1'b1;
    @(posedge clk);
    cfg_wr <= 1'b0;
    @(posedge clk);
    rst_n <= 1'b0;
    acks = 0;
    repeat (20) @(posedge clk);
    if (acks != 0) begin
      $error("acknowledge during or after reset for a request before it");
      errors++;
    end
    rst_n <= 1'b1;

    // First cycle after the partition leaves reset: the synchronizer takes two edges
    @(posedge u_dut.reset_n);
    cfg_access(1'b0, 10'h002, 32'd0, value);
    if (value !== 32'h0008_0004) begin
      $error("first access after reset reads %h", value);
      errors++;
    end
    expect_register(10'h100 + 10'd5, 32'd482, "tap kept through reset");
    expect_register(10'h000, 32'd0, "CTRL after reset");

    $display("requests %0d, errors %0d", requests, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL demod_regs");
    end
    $display("PASS demod_regs");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL demod_regs: time-out");
  end

endmodule
