`timescale 1ns / 1ps
// Unit bench for the register file: AXI4-Lite rules, core and register-port resets.
module regfile_tb;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // CLOCKS AND RESETS

  // Both clocks change in one process, so their rising edges coincide
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always begin
    #3.571;
    clk = !clk;
    if (clk) begin
      reg_clk = !reg_clk;
    end
  end

  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic core_rst_n;
  logic port_rst_n;

  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (core_rst_n)
  );

  reset_sync u_port_reset (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (port_rst_n)
  );

  // DUT

  logic [14:0]      awaddr = '0;
  logic             awvalid = 1'b0;
  logic             awready;
  logic [31:0]      wdata = '0;
  logic             wvalid = 1'b0;
  logic             wready;
  logic [1:0]       bresp;
  logic             bvalid;
  logic             bready = 1'b0;
  logic [14:0]      araddr = '0;
  logic             arvalid = 1'b0;
  logic             arready;
  logic [31:0]      rdata;
  logic [1:0]       rresp;
  logic             rvalid;
  logic             rready = 1'b0;
  logic [3:0][9:0]  cfg_addr;
  logic [3:0][31:0] cfg_wdata;
  logic [3:0]       cfg_wr;
  logic [3:0]       cfg_rd;
  logic [3:0]       cfg_ack;
  logic [3:0][31:0] cfg_rdata;
  logic [15:0]      hysteresis;
  logic             manual;
  logic [1:0]       manual_channel;
  logic [1:0]       channel = 2'd2;
  logic             channel_valid = 1'b1;
  logic [3:0]       aligned = 4'b1010;
  logic [3:0]       inverted = 4'b0010;
  logic             decoding = 1'b1;
  logic [1:0]       buffer_full = 2'b10;
  logic [5:0]       events = '0;

  regfile dut (
    .reg_clk         (reg_clk),
    .reg_rst_n       (port_rst_n),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .s_axi_awaddr    (awaddr),
    .s_axi_awvalid   (awvalid),
    .s_axi_awready   (awready),
    .s_axi_wdata     (wdata),
    .s_axi_wvalid    (wvalid),
    .s_axi_wready    (wready),
    .s_axi_bresp     (bresp),
    .s_axi_bvalid    (bvalid),
    .s_axi_bready    (bready),
    .s_axi_araddr    (araddr),
    .s_axi_arvalid   (arvalid),
    .s_axi_arready   (arready),
    .s_axi_rdata     (rdata),
    .s_axi_rresp     (rresp),
    .s_axi_rvalid    (rvalid),
    .s_axi_rready    (rready),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_wr          (cfg_wr),
    .cfg_rd          (cfg_rd),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .hysteresis      (hysteresis),
    .manual          (manual),
    .manual_channel  (manual_channel),
    .channel         (channel),
    .channel_valid   (channel_valid),
    .aligned         (aligned),
    .inverted        (inverted),
    .decoding        (decoding),
    .buffer_full     (buffer_full),
    .cltu_done       (events[0]),
    .cltu_abandoned  (events[1]),
    .cltu_oversize   (events[2]),
    .start_dropped   (events[3]),
    .block_corrected (events[4]),
    .frame_sent      (events[5])
  );

  int errors = 0;

  task automatic fail(input string message);
    $error("%s", message);
    errors++;
  endtask

  // PARTITION MODELS

  // Registers are taken on the acknowledge; a core reset ends a request
  logic [31:0] partition_regs [4][1024];
  int          ack_delay [4] = '{3, 8, 20, 40};
  logic [3:0]  busy;
  int          countdown [4];
  logic [3:0]  is_write;
  int          partition_writes [4];

  for (genvar ch = 0; ch < 4; ch++) begin : g_partition
    always @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        busy[ch]      <= 1'b0;
        cfg_ack[ch]   <= 1'b0;
        cfg_rdata[ch] <= '0;
      end else begin
        cfg_ack[ch] <= 1'b0;
        if (cfg_wr[ch] || cfg_rd[ch]) begin
          if (busy[ch] || (cfg_wr[ch] && cfg_rd[ch])) begin
            fail($sformatf("partition %0d got a request while busy", ch));
          end
          busy[ch]      <= 1'b1;
          is_write[ch]  <= cfg_wr[ch];
          countdown[ch] <= ack_delay[ch];
        end else if (busy[ch]) begin
          if (countdown[ch] == 0) begin
            busy[ch]    <= 1'b0;
            cfg_ack[ch] <= 1'b1;
            if (is_write[ch]) begin
              partition_regs[ch][cfg_addr[ch]] <= cfg_wdata[ch];
              partition_writes[ch]++;
            end else begin
              cfg_rdata[ch] <= partition_regs[ch][cfg_addr[ch]];
            end
          end else begin
            countdown[ch] <= countdown[ch] - 1;
          end
        end
      end
    end
  end

  // AXI4-LITE MASTER

  task automatic write_access(input logic [14:0] address, input logic [31:0] data, output logic [1:0] resp,
                              input int data_delay = 0);
    int guard;
    @(posedge reg_clk);
    awaddr  <= address;
    awvalid <= 1'b1;
    if (data_delay == 0) begin
      wdata  <= data;
      wvalid <= 1'b1;
    end
    guard = 0;
    fork
      begin
        repeat (data_delay) begin
          @(posedge reg_clk);
          if (awready) fail("address accepted without data");
        end
        wdata  <= data;
        wvalid <= 1'b1;
      end
    join_none
    do begin
      @(posedge reg_clk);
      guard++;
      if (awready !== wready) fail("awready and wready differ");
    end while (!(awready && awvalid && wvalid) && (guard < 3000));
    awvalid <= 1'b0;
    wvalid  <= 1'b0;
    bready  <= 1'b1;
    do begin
      @(posedge reg_clk);
      guard++;
    end while (!bvalid && (guard < 3000));
    resp = bresp;
    bready <= 1'b0;
    if (guard >= 3000) fail($sformatf("write to %h got no response", address));
  endtask

  task automatic read_access(input logic [14:0] address, output logic [31:0] data, output logic [1:0] resp);
    int guard;
    @(posedge reg_clk);
    araddr  <= address;
    arvalid <= 1'b1;
    guard = 0;
    do begin
      @(posedge reg_clk);
      guard++;
    end while (!arready && (guard < 3000));
    arvalid <= 1'b0;
    rready  <= 1'b1;
    do begin
      @(posedge reg_clk);
      guard++;
    end while (!rvalid && (guard < 3000));
    data = rdata;
    resp = rresp;
    rready <= 1'b0;
    if (guard >= 3000) fail($sformatf("read of %h got no response", address));
  endtask

  task automatic expect_read(input logic [14:0] address, input logic [31:0] want, input logic [1:0] want_resp = OKAY);
    logic [31:0] data;
    logic [1:0]  resp;
    read_access(address, data, resp);
    if ((data !== want) || (resp !== want_resp)) begin
      fail($sformatf("read %h gave %h/%b, expected %h/%b", address, data, resp, want, want_resp));
    end
  endtask

  task automatic expect_write(input logic [14:0] address, input logic [31:0] data, input logic [1:0] want_resp = OKAY,
                              input int data_delay = 0);
    logic [1:0] resp;
    write_access(address, data, resp, data_delay);
    if (resp !== want_resp) begin
      fail($sformatf("write %h gave %b, expected %b", address, resp, want_resp));
    end
  endtask

  task automatic pulse_events(input int index, input int count);
    repeat (count) begin
      @(posedge clk);
      events[index] <= 1'b1;
      @(posedge clk);
      events[index] <= 1'b0;
    end
  endtask

  task automatic wait_core_ready();
    int guard;
    guard = 0;
    while ((dut.core_reset !== 1'b0) && (guard < 100)) begin
      @(posedge reg_clk);
      guard++;
    end
  endtask

  // Handshake outputs must stay low while the register port is in reset
  always @(posedge clk) begin
    if (!reg_rst_n && (awready || wready || arready || bvalid || rvalid)) begin
      fail("handshake high during register-port reset");
    end
  end

  // TESTS

  logic [31:0] data;
  logic [1:0]  resp;
  int          outcome_ok;
  int          outcome_slverr;

  initial begin
    foreach (partition_regs[ch, index]) begin
      partition_regs[ch][index] = '0;
    end
    repeat (6) @(posedge clk);
    rst_n     <= 1'b1;
    reg_rst_n <= 1'b1;
    repeat (10) @(posedge reg_clk);

    // Register-port registers
    expect_read(15'h0000, 32'h5443_4431);
    expect_read(15'h0004, 32'h0);
    expect_read(15'h0008, 32'h0);
    expect_write(15'h0004, 32'hCAFE_F00D);
    expect_read(15'h0004, 32'hCAFE_F00D);
    expect_write(15'h0000, 32'h1);
    expect_read(15'h0000, 32'h5443_4431);
    expect_read(15'h00FC, 32'h0);

    // Top core registers
    expect_read(15'h0100, 32'h0000_0100);
    expect_write(15'h0100, 32'hFFFF_FFFF);
    expect_read(15'h0100, 32'h0007_FFFF);
    if ((hysteresis !== 16'hFFFF) || (manual !== 1'b1) || (manual_channel !== 2'd3)) fail("SELECT_CONFIG outputs");
    expect_write(15'h0100, 32'h0002_0040);
    expect_read(15'h0100, 32'h0002_0040);
    expect_read(15'h0104, 32'h0000_02A6);
    expect_read(15'h0108, 32'h0000_0005);
    expect_write(15'h0104, 32'hFFFF_FFFF);
    expect_read(15'h0104, 32'h0000_02A6);
    expect_read(15'h0124, 32'h0);
    expect_read(15'h0FFC, 32'h0);
    expect_write(15'h0800, 32'h1234);

    // Counters and their clear
    for (int index = 0; index < 6; index++) begin
      pulse_events(index, index + 2);
    end
    for (int index = 0; index < 6; index++) begin
      expect_read(15'h010C + 15'(4 * index), 32'(index + 2));
    end
    expect_write(15'h0124, 32'h0);
    for (int index = 0; index < 6; index++) begin
      expect_read(15'h010C + 15'(4 * index), 32'h0);
    end

    // Reads racing the events never see a count that steps back
    begin
      int last_seen;
      int sent;
      last_seen = 0;
      sent      = 0;
      fork
        begin
          repeat (70000) begin
            @(posedge clk);
            events[0] <= 1'b1;
            @(posedge clk);
            events[0] <= 1'b0;
            sent++;
          end
        end
        begin
          while (sent < 70000) begin
            read_access(15'h010C, data, resp);
            if ((int'(data) < last_seen) || (int'(data) > sent)) begin
              fail($sformatf("CLTU_COUNT read %0d after %0d, with %0d events sent", data, last_seen, sent));
            end
            last_seen = int'(data);
          end
        end
      join
      repeat (4) @(posedge reg_clk);
      expect_read(15'h010C, 32'd70000);
      expect_write(15'h0124, 32'h0);
      expect_read(15'h010C, 32'h0);
    end

    // The wrap of the low half, swept over the cycles of one read
    for (int offset = 0; offset < 24; offset++) begin
      repeat (4) @(posedge clk);
      #1;
      dut.count_low[0]  = 16'hFFFF;
      dut.count_high[0] = 16'(offset);
      fork
        read_access(15'h010C, data, resp);
        begin
          @(posedge reg_clk);
          repeat (offset) @(posedge clk);
          events[0] <= 1'b1;
          @(posedge clk);
          events[0] <= 1'b0;
        end
      join
      if ((data !== {16'(offset), 16'hFFFF}) && (data !== {16'(offset + 1), 16'h0000})) begin
        fail($sformatf("CLTU_COUNT read %h across the carry", data));
      end
    end
    expect_write(15'h0124, 32'h0);

    // Channel registers through each configuration bus
    for (int ch = 0; ch < 4; ch++) begin
      expect_write(15'h1000 + 15'(ch) * 15'h1000 + 15'h0404, 32'hA000_0000 + 32'(ch));
      expect_write(15'h1000 + 15'(ch) * 15'h1000 + 15'h0FFC, 32'hB000_0000 + 32'(ch));
    end
    for (int ch = 0; ch < 4; ch++) begin
      expect_read(15'h1000 + 15'(ch) * 15'h1000 + 15'h0404, 32'hA000_0000 + 32'(ch));
      expect_read(15'h1000 + 15'(ch) * 15'h1000 + 15'h0FFC, 32'hB000_0000 + 32'(ch));
      if (partition_regs[ch][10'h101] !== 32'hA000_0000 + 32'(ch)) fail("configuration bus address");
    end

    // Addresses outside every region
    expect_read(15'h5000, 32'h0, DECERR);
    expect_read(15'h7FFC, 32'h0, DECERR);
    expect_write(15'h6000, 32'h1, DECERR);

    // Address waits for its data
    expect_write(15'h0004, 32'h0000_0055, OKAY, 5);
    expect_read(15'h0004, 32'h0000_0055);

    // A read and a write presented together: the write goes first
    @(posedge reg_clk);
    awaddr  <= 15'h0004;
    wdata   <= 32'h0000_0077;
    awvalid <= 1'b1;
    wvalid  <= 1'b1;
    araddr  <= 15'h0004;
    arvalid <= 1'b1;
    do @(posedge reg_clk); while (!awready);
    if (arready) fail("read accepted with the write");
    awvalid <= 1'b0;
    wvalid  <= 1'b0;
    bready  <= 1'b1;
    do @(posedge reg_clk); while (!bvalid);
    bready <= 1'b0;
    do @(posedge reg_clk); while (!arready);
    arvalid <= 1'b0;
    rready  <= 1'b1;
    do @(posedge reg_clk); while (!rvalid);
    rready <= 1'b0;
    if (rdata !== 32'h77) fail($sformatf("read after the write gave %h", rdata));

    // Core reset swept over an accepted partition read and write
    outcome_ok     = 0;
    outcome_slverr = 0;
    for (int delay = 0; delay < 48; delay++) begin
      for (int kind = 0; kind < 2; kind++) begin
        partition_regs[2][10'h010] = 32'h1234_0000 + 32'(delay);
        fork
          begin
            if (kind == 0) begin
              read_access(15'h3040, data, resp);
              if ((resp == OKAY) && (data !== 32'h1234_0000 + 32'(delay))) fail("read data after core reset");
              if ((resp == SLVERR) && (data !== 32'h0)) fail("SLVERR read data not zero");
            end else begin
              write_access(15'h3040, 32'h5555_0000 + 32'(delay), resp);
            end
            if (resp == OKAY) outcome_ok++;
            else if (resp == SLVERR) outcome_slverr++;
            else fail($sformatf("response %b after core reset", resp));
          end
          begin
            do @(posedge reg_clk); while (!(arready || awready));
            repeat (delay) @(posedge clk);
            #1;
            rst_n <= 1'b0;
            repeat (1 + (delay % 5)) @(posedge clk);
            #2;
            rst_n <= 1'b1;
          end
        join
        repeat (2) @(posedge reg_clk);
      end
    end
    if ((outcome_ok == 0) || (outcome_slverr == 0)) fail("core reset sweep did not reach both outcomes");
    $display("core reset sweep: %0d OKAY, %0d SLVERR", outcome_ok, outcome_slverr);

    // During a core reset core requests wait and register-port requests are served
    wait_core_ready();
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (8) @(posedge reg_clk);
    expect_read(15'h0008, 32'h1);
    expect_write(15'h0004, 32'h0000_0099);
    fork
      begin
        expect_read(15'h1040, 32'h0);
      end
      begin
        repeat (20) begin
          @(posedge reg_clk);
          if (arready) fail("core request accepted during core reset");
        end
        rst_n <= 1'b1;
      end
    join
    expect_read(15'h0100, 32'h0000_0100);

    // Access in the first cycle after a core reset ends
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (6) @(posedge reg_clk);
    rst_n <= 1'b1;
    while (dut.core_reset !== 1'b0) @(negedge reg_clk);
    expect_read(15'h0004, 32'h0000_0099);
    expect_write(15'h2008, 32'h0000_4444);
    expect_read(15'h2008, 32'h0000_4444);

    // Register-port reset with a partition write in flight
    ack_delay[3] = 300;
    fork
      begin
        write_access(15'h4010, 32'hDEAD_0001, resp);
      end
      begin
        do @(posedge reg_clk); while (!awready);
        repeat (4) @(posedge reg_clk);
        #1;
        reg_rst_n <= 1'b0;
        repeat (3) @(posedge reg_clk);
        #1;
        reg_rst_n <= 1'b1;
      end
    join_any
    disable fork;
    awvalid <= 1'b0;
    wvalid  <= 1'b0;
    bready  <= 1'b0;
    // First cycle after release
    araddr  <= 15'h4020;
    arvalid <= 1'b1;
    partition_regs[3][10'h008] = 32'h0BAD_F00D;
    rready <= 1'b1;
    do @(posedge reg_clk); while (!arready);
    arvalid <= 1'b0;
    do @(posedge reg_clk); while (!rvalid);
    rready <= 1'b0;
    if ((rdata !== 32'h0BAD_F00D) || (rresp !== OKAY)) fail($sformatf("read after register-port reset gave %h/%b", rdata, rresp));
    ack_delay[3] = 10;
    expect_read(15'h0004, 32'h0);
    expect_read(15'h4010, 32'hDEAD_0001);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
