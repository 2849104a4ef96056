// Block testbench for register-port reset pulses and channel loss inside a CLTU, at the ports of tcdemod.
`timescale 1ns / 1ps

module tcdemod_ports_tb;

  // CLOCKS
  // reg_clk rises on every other rising edge of clk. Both are set by
  // blocking assignments in the same time step, so that neither domain sees
  // the other's registers after the edge.

  localparam realtime CLK_PERIOD = 7.142;
  localparam realtime REG_PERIOD = 14.284;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  bit   reg_clk_stretch = 1'b0;            // one extra clk period low, to change the phase

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    @(posedge clk);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD / 2);
      reg_clk = 1'b0;
      #(REG_PERIOD / 2);
      if (reg_clk_stretch) begin
        #(CLK_PERIOD);
        reg_clk_stretch = 1'b0;
      end
    end
  end

  longint  reg_edges = 0;                  // read only between edges
  realtime reg_edge_time = 0.0;

  always @(posedge reg_clk) begin
    reg_edges = reg_edges + 1;
    reg_edge_time = $realtime;
  end

  function automatic longint now_cycles();
    return longint'($realtime / CLK_PERIOD);
  endfunction

  // DUT

  logic               rst_n = 1'b1;
  logic               reg_rst_n = 1'b1;
  logic signed [11:0] smp_i [4];
  logic signed [11:0] smp_q [4];
  logic               smp_valid = 1'b0;
  logic [7:0]         frm_data;
  logic               frm_valid;
  logic               frm_last;
  logic               frm_ready = 1'b1;
  logic [3:0]         sts_carrier_lock;
  logic [3:0]         sts_symbol_lock;
  logic [1:0]         sts_channel;
  logic               sts_channel_valid;
  logic               sts_decoding;
  logic               sts_frame_pending;
  logic [14:0]        s_axi_awaddr = '0;
  logic               s_axi_awvalid = 1'b0;
  logic               s_axi_awready;
  logic [31:0]        s_axi_wdata = '0;
  logic               s_axi_wvalid = 1'b0;
  logic               s_axi_wready;
  logic [1:0]         s_axi_bresp;
  logic               s_axi_bvalid;
  logic               s_axi_bready = 1'b1;
  logic [14:0]        s_axi_araddr = '0;
  logic               s_axi_arvalid = 1'b0;
  logic               s_axi_arready;
  logic [31:0]        s_axi_rdata;
  logic [1:0]         s_axi_rresp;
  logic               s_axi_rvalid;
  logic               s_axi_rready = 1'b1;
  logic [19:0]        scan_out;

  initial begin
    foreach (smp_i[channel]) begin
      smp_i[channel] = '0;
      smp_q[channel] = '0;
    end
  end

  tcdemod u_dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .smp0_i            (smp_i[0]),
    .smp0_q            (smp_q[0]),
    .smp0_valid        (smp_valid),
    .smp1_i            (smp_i[1]),
    .smp1_q            (smp_q[1]),
    .smp1_valid        (smp_valid),
    .smp2_i            (smp_i[2]),
    .smp2_q            (smp_q[2]),
    .smp2_valid        (smp_valid),
    .smp3_i            (smp_i[3]),
    .smp3_q            (smp_q[3]),
    .smp3_valid        (smp_valid),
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
    .s_axi_awprot      (3'b000),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (4'hF),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arprot      (3'b000),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (20'd0),
    .scan_out          (scan_out)
  );

  axi_lite_monitor u_monitor (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .awvalid   (s_axi_awvalid),
    .awready   (s_axi_awready),
    .wvalid    (s_axi_wvalid),
    .wready    (s_axi_wready),
    .bvalid    (s_axi_bvalid),
    .bready    (s_axi_bready),
    .bresp     (s_axi_bresp),
    .arvalid   (s_axi_arvalid),
    .arready   (s_axi_arready),
    .rvalid    (s_axi_rvalid),
    .rready    (s_axi_rready),
    .rdata     (s_axi_rdata),
    .rresp     (s_axi_rresp)
  );

  // ADDRESSES

  localparam logic [14:0] SCRATCH         = 15'h0004;
  localparam logic [14:0] CORE_STATUS     = 15'h0008;
  localparam logic [14:0] SELECT_CONFIG   = 15'h0100;
  localparam logic [14:0] SELECT_STATUS   = 15'h0104;
  localparam logic [14:0] CLTU_COUNT      = 15'h010C;
  localparam logic [14:0] ABANDONED_COUNT = 15'h0110;
  localparam logic [14:0] OVERSIZE_COUNT  = 15'h0114;
  localparam logic [14:0] DROPPED_COUNT   = 15'h0118;
  localparam logic [14:0] CORRECTED_COUNT = 15'h011C;
  localparam logic [14:0] FRAME_COUNT     = 15'h0120;

  localparam logic [14:0] CTRL           = 15'h000;
  localparam logic [14:0] CARRIER_FREQ   = 15'h004;
  localparam logic [14:0] CIC_CONFIG     = 15'h008;
  localparam logic [14:0] SYMBOL_STEP    = 15'h00C;
  localparam logic [14:0] MF_CONFIG      = 15'h010;
  localparam logic [14:0] CARRIER_LOOP   = 15'h014;
  localparam logic [14:0] TIMING_LOOP    = 15'h018;
  localparam logic [14:0] AID_CONFIG     = 15'h01C;
  localparam logic [14:0] LOCK_CONFIG    = 15'h020;
  localparam logic [14:0] SQUELCH_CONFIG = 15'h024;
  localparam logic [14:0] TAP_BASE       = 15'h400;

  function automatic logic [14:0] channel_address(input int channel, input logic [14:0] offset);
    return 15'(32'h1000 + 32'h1000 * channel) + offset;
  endfunction

  localparam logic [1:0] OKAY = 2'b00;

  // ERRORS

  int    errors = 0;
  string test = "all";

  task automatic fail(input string message);
    if (errors < 60) begin
      $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, now_cycles(), message);
    end
    errors++;
  endtask

  // AXI4-LITE DRIVER
  // Inputs change 1 ns after a reg_clk edge. Outputs are read at the edge.

  longint accepted_edge;                   // edge at which the last request was accepted
  longint accepted_cycle;                  // clk cycle of that edge

  task automatic axi_write(input logic [14:0] address, input logic [31:0] data, output logic [1:0] response);
    int waited;
    @(posedge reg_clk);
    #1;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && waited < 3000);
    #1;
    accepted_edge = reg_edges;
    accepted_cycle = now_cycles();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    response = 2'bxx;
    if (waited >= 3000) begin
      fail($sformatf("write to %h not accepted", address));
      return;
    end
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (s_axi_bvalid !== 1'b1 && waited < 2100);
    response = s_axi_bresp;
    if (waited >= 2100) begin
      fail($sformatf("write to %h got no response", address));
    end
  endtask

  task automatic axi_read(input logic [14:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    @(posedge reg_clk);
    #1;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < 3000);
    #1;
    accepted_edge = reg_edges;
    accepted_cycle = now_cycles();
    s_axi_arvalid = 1'b0;
    data = 'x;
    response = 2'bxx;
    if (waited >= 3000) begin
      fail($sformatf("read of %h not accepted", address));
      return;
    end
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (s_axi_rvalid !== 1'b1 && waited < 2100);
    data = s_axi_rdata;
    response = s_axi_rresp;
    if (waited >= 2100) begin
      fail($sformatf("read of %h got no response", address));
    end
  endtask

  task automatic write_okay(input logic [14:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response !== OKAY) begin
      fail($sformatf("write of %h to %h answered %b", data, address, response));
    end
  endtask

  task automatic read_okay(input logic [14:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY) begin
      fail($sformatf("read of %h answered %b", address, response));
    end
  endtask

  task automatic expect_register(input string name, input logic [14:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_okay(address, data);
    if (data !== expected) begin
      fail($sformatf("%s reads %0d (%h), expected %0d", name, data, data, expected));
    end
  endtask

  // RESET AT START

  task automatic start_up();
    logic [31:0] status;
    int          polls;
    #0.5;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (16) @(posedge clk);
    #1;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    polls = 0;
    do begin
      read_okay(CORE_STATUS, status);
      polls++;
    end while (status[0] !== 1'b0 && polls < 20);
    if (status[0] !== 1'b0) begin
      fail("CORE_RESET still reads 1 after the core reset");
    end
    expect_register("SCRATCH after reset", SCRATCH, 32'h0);
  endtask

  //============================================================================
  // REGISTER-PORT RESET PULSES
  //============================================================================

  // Latency of an idle port, in edges from the first edge that sees the
  // request to its acceptance (a request driven after edge k and accepted at
  // edge k + latency)
  int idle_write_latency;
  int idle_read_latency;

  // The port leaves reset on the fourth reg_clk edge after the rise and then
  // accepts as an idle port does
  localparam int LEAVE_RESET_EDGE = 4;
  localparam int WRITE_ACCEPT_EDGE = 6;

  int trials = 0;
  int failed_trials = 0;

  function automatic int all_errors();
    return errors + u_monitor.errors;
  endfunction

  // Waits for the request that the caller has presented and returns the edge
  // at which it was accepted, or -1
  task automatic wait_acceptance(input bit is_write, input longint limit_edge, output longint taken_edge);
    bit taken;
    taken_edge = -1;
    while (reg_edges < limit_edge) begin
      @(posedge reg_clk);
      taken = is_write ? (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1 && s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1)
                       : (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1);
      if (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1) begin
        fail($sformatf("response pin high before the request was accepted (bvalid %b rvalid %b)", s_axi_bvalid, s_axi_rvalid));
      end
      #0.02;
      if (taken) begin
        taken_edge = reg_edges;
        return;
      end
    end
  endtask

  task automatic measure_idle_latency();
    longint driven;
    longint taken_edge;

    repeat (4) @(posedge reg_clk);
    #1;
    driven = reg_edges;
    s_axi_awaddr = SCRATCH;
    s_axi_wdata = 32'h1D1E_0001;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    wait_acceptance(1'b1, driven + 50, taken_edge);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    idle_write_latency = int'(taken_edge - driven);
    while (s_axi_bvalid !== 1'b1) @(posedge reg_clk);

    repeat (4) @(posedge reg_clk);
    #1;
    driven = reg_edges;
    s_axi_araddr = SCRATCH;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    wait_acceptance(1'b0, driven + 50, taken_edge);
    s_axi_arvalid = 1'b0;
    idle_read_latency = int'(taken_edge - driven);
    while (s_axi_rvalid !== 1'b1) @(posedge reg_clk);
    $display("idle port: a write is accepted %0d edges and a read %0d edges after it is presented",
             idle_write_latency, idle_read_latency);
    if (taken_edge < 0 || idle_write_latency < 1 || idle_read_latency < 1) begin
      fail("idle port latency not measured");
    end
    if (LEAVE_RESET_EDGE + idle_write_latency != WRITE_ACCEPT_EDGE) begin
      fail($sformatf("an idle port accepts a write %0d edges after it is presented, so the fourth edge and the sixth disagree",
                     idle_write_latency));
    end
  endtask

  // Pulse on reg_rst_n that falls fall_offset after the last reg_clk edge
  // and lasts width. Returns the count of edges before the rise.
  task automatic pulse(input realtime fall_offset, input realtime width, output longint rise_edge);
    realtime fall_time;
    fall_time = reg_edge_time + fall_offset;
    if (fall_time <= $realtime) begin
      fail($sformatf("pulse placed %0.3f ns after an edge that is already past", fall_offset));
    end else begin
      #(fall_time - $realtime);
    end
    reg_rst_n = 1'b0;
    #(width);
    reg_rst_n = 1'b1;
    rise_edge = reg_edges;
  endtask

  // Checks the five handshake pins at every edge until the request is
  // accepted (case a) or for a fixed count of edges (case b).
  task automatic expect_quiet(input string name, input longint rise_edge, input int count);
    while (reg_edges < rise_edge + count) begin
      @(posedge reg_clk);
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 ||
          s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
        fail($sformatf("%s: handshake pins %b%b%b%b%b (aw w ar b r) at edge rise+%0d with no request presented",
                       name, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid,
                       reg_edges + 1 - rise_edge));
      end
      #0.02;
    end
  endtask

  // CASE A
  // The port idle with SCRATCH holding a value. After the pulse a request is
  // presented, either 1 ns after the first edge after the rise or at once
  // after the rise. A write must be accepted at the sixth edge after the
  // rise, answered OKAY and read back. A read must be accepted as on an idle
  // port after the fourth edge and read SCRATCH's reset value.

  task automatic idle_case(input string name, input realtime fall_offset, input realtime width, input bit at_rise,
                           input bit is_write);
    longint      rise_edge;
    longint      taken_edge;
    longint      expected_edge;
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0]  response;
    int          waited;
    string       label;
    int          errors_before;

    errors_before = all_errors();
    trials++;
    value = 32'hA500_0000 | 32'(trials);
    label = $sformatf("%s %s fall +%0.3f ns width %0.3f ns%s", name, is_write ? "write" : "read", fall_offset, width,
                      at_rise ? " presented at the rise" : "");
    write_okay(SCRATCH, ~value);
    repeat (2) @(posedge reg_clk);
    #0.05;
    pulse(fall_offset, width, rise_edge);
    if (!at_rise) begin
      @(posedge reg_clk);
      #1;
    end else begin
      #0.05;
    end
    if (is_write) begin
      s_axi_awaddr = SCRATCH;
      s_axi_wdata = value;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      s_axi_bready = 1'b1;
      expected_edge = rise_edge + WRITE_ACCEPT_EDGE;
    end else begin
      s_axi_araddr = SCRATCH;
      s_axi_arvalid = 1'b1;
      s_axi_rready = 1'b1;
      expected_edge = rise_edge + LEAVE_RESET_EDGE + idle_read_latency;
    end
    wait_acceptance(is_write, rise_edge + 60, taken_edge);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    if (taken_edge < 0) begin
      fail($sformatf("%s: not accepted within 60 edges of the rise", label));
    end else if (taken_edge != expected_edge) begin
      fail($sformatf("%s: accepted at edge rise+%0d, expected rise+%0d", label, taken_edge - rise_edge, expected_edge - rise_edge));
    end

    // Response
    waited = 0;
    while (taken_edge >= 0 && !(is_write ? s_axi_bvalid === 1'b1 : s_axi_rvalid === 1'b1) && waited < 2100) begin
      @(posedge reg_clk);
      waited++;
    end
    if (taken_edge >= 0 && waited >= 2100) begin
      fail($sformatf("%s: no response to the request accepted at edge rise+%0d", label, taken_edge - rise_edge));
    end else if (taken_edge >= 0) begin
      response = is_write ? s_axi_bresp : s_axi_rresp;
      data = s_axi_rdata;
      if (response !== OKAY) begin
        fail($sformatf("%s: answered %b", label, response));
      end
      if (!is_write && data !== 32'h0) begin
        fail($sformatf("%s: SCRATCH reads %h after the pulse, expected its reset value 0", label, data));
      end
    end

    // Read back
    if (is_write) begin
      read_okay(SCRATCH, data);
      if (data !== value) begin
        fail($sformatf("%s: SCRATCH reads %h, expected %h", label, data, value));
      end
    end
    if (all_errors() != errors_before) begin
      failed_trials++;
    end
  endtask

  // CASE B
  // A write accepted with bready low, then the pulse in the gap that starts
  // gap_edges edges after the acceptance. No response may appear for it, and
  // the handshake pins stay low for 40 edges with nothing presented, whether
  // bready rises at the rise or 20 edges later. A read then finds SCRATCH at
  // its reset value.

  task automatic stranded_case(input string name, input int gap_edges, input realtime fall_offset, input realtime width,
                               input bit ready_at_rise);
    longint      rise_edge;
    longint      taken_edge;
    logic [31:0] data;
    string       label;
    int          errors_before;

    errors_before = all_errors();
    trials++;
    label = $sformatf("%s stranded write, gap %0d after acceptance, fall +%0.3f ns width %0.3f ns, bready %s", name,
                      gap_edges, fall_offset, width, ready_at_rise ? "high at the rise" : "low for 20 edges");
    write_okay(SCRATCH, 32'h0BAD_0000 | 32'(trials));
    @(posedge reg_clk);
    #1;
    s_axi_awaddr = SCRATCH;
    s_axi_wdata = 32'h5A00_0000 | 32'(trials);
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b0;
    wait_acceptance(1'b1, reg_edges + 50, taken_edge);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (taken_edge < 0) begin
      fail($sformatf("%s: the write was not accepted", label));
      s_axi_bready = 1'b1;
      return;
    end
    while (reg_edges < taken_edge + gap_edges) begin
      @(posedge reg_clk);
      #0.02;
    end
    pulse(fall_offset, width, rise_edge);
    #0.05;
    s_axi_bready = ready_at_rise;
    expect_quiet(label, rise_edge, 20);
    s_axi_bready = 1'b1;
    expect_quiet(label, rise_edge, 40);
    read_okay(SCRATCH, data);
    if (data !== 32'h0) begin
      fail($sformatf("%s: SCRATCH reads %h after the pulse, expected its reset value 0", label, data));
    end
    if (all_errors() != errors_before) begin
      failed_trials++;
    end
  endtask

  // Fall positions as fractions of the room left in the gap
  localparam int  WIDTHS = 7;
  localparam int  PLACES = 6;
  localparam real SHORT_WIDTHS [WIDTHS] = '{0.3, 0.5, 1.0, 2.0, 3.5, 5.0, 7.0};
  localparam real PLACE_FRACTIONS [PLACES] = '{0.0, 0.2, 0.45, 0.55, 0.8, 1.0};
  localparam real GAP_MARGIN = 0.1;        // ns kept clear of each reg_clk edge

  // Trial kinds, counted for the summary of each phase
  typedef enum {IDLE_WRITE, IDLE_READ, STRANDED_WRITE} kind_t;
  int runs [2][3];
  int misses [2][3];

  // Each trial starts from a reset that holds three edges, so that a port
  // left hung by one trial does not fail the next
  task automatic clean_reset();
    @(posedge reg_clk);
    #1;
    reg_rst_n = 1'b0;
    repeat (3) @(posedge reg_clk);
    #1;
    reg_rst_n = 1'b1;
    repeat (8) @(posedge reg_clk);
  endtask

  task automatic trial(input string phase, input bit holding, input kind_t kind, input realtime fall_offset,
                       input realtime width, input bit at_rise, input int gap_edges);
    int failed_before;
    string name;
    clean_reset();
    failed_before = failed_trials;
    name = {phase, holding ? " holding edges" : " between edges"};
    case (kind)
      IDLE_WRITE: idle_case(name, fall_offset, width, at_rise, 1'b1);
      IDLE_READ: idle_case(name, fall_offset, width, at_rise, 1'b0);
      default: stranded_case(name, gap_edges, fall_offset, width, at_rise);
    endcase
    runs[holding][kind]++;
    if (failed_trials != failed_before) begin
      misses[holding][kind]++;
    end
  endtask

  task automatic pulse_trials(input string phase);
    foreach (runs[holding, kind]) begin
      runs[holding][kind] = 0;
      misses[holding][kind] = 0;
    end

    // Pulses between two edges
    for (int width_index = 0; width_index < WIDTHS; width_index++) begin
      for (int place = 0; place < PLACES; place++) begin
        realtime width;
        realtime fall_offset;
        width = SHORT_WIDTHS[width_index];
        fall_offset = GAP_MARGIN + PLACE_FRACTIONS[place] * (REG_PERIOD - 2 * GAP_MARGIN - width);
        trial(phase, 1'b0, IDLE_WRITE, fall_offset, width, (place % 3) == 2, 0);
        if (place == 1 || place == 4) begin
          trial(phase, 1'b0, IDLE_READ, fall_offset, width, 1'b0, 0);
        end
        trial(phase, 1'b0, STRANDED_WRITE, fall_offset, width, (width_index + place) % 3 == 0, (width_index + place) % 4);
      end
    end

    // Pulses that hold 1, 2 or 5 edges
    foreach (PLACE_FRACTIONS[place]) begin
      if (place % 2 == 0) begin
        for (int held_edges = 1; held_edges <= 5; held_edges += (held_edges == 2 ? 3 : 1)) begin
          realtime fall_offset;
          realtime rise_offset;
          realtime width;
          fall_offset = GAP_MARGIN + PLACE_FRACTIONS[place] * (REG_PERIOD - 2 * GAP_MARGIN);
          rise_offset = GAP_MARGIN + PLACE_FRACTIONS[(place + 2) % PLACES] * (REG_PERIOD - 2 * GAP_MARGIN);
          width = held_edges * REG_PERIOD - fall_offset + rise_offset;
          trial(phase, 1'b1, IDLE_WRITE, fall_offset, width, held_edges == 2, 0);
          trial(phase, 1'b1, IDLE_READ, fall_offset, width, 1'b0, 0);
          trial(phase, 1'b1, STRANDED_WRITE, fall_offset, width, held_edges == 1, held_edges % 3);
        end
      end
    end

    foreach (runs[holding]) begin
      $display("%s, pulses %s: idle-port write failed %0d of %0d, idle-port read %0d of %0d, stranded write %0d of %0d",
               phase, holding ? "holding edges" : "between edges", misses[holding][IDLE_WRITE], runs[holding][IDLE_WRITE],
               misses[holding][IDLE_READ], runs[holding][IDLE_READ], misses[holding][STRANDED_WRITE],
               runs[holding][STRANDED_WRITE]);
    end
  endtask

  // 0 when reg_clk rises on even rising edges of clk, counted from the first
  function automatic int clk_edge_parity();
    return int'(longint'((reg_edge_time - CLK_PERIOD / 2) / CLK_PERIOD) % 2);
  endfunction

  task automatic register_reset_test();
    int phase_before;
    measure_idle_latency();
    #1;
    phase_before = clk_edge_parity();
    pulse_trials($sformatf("reg_clk on the %s clk edges", phase_before ? "odd" : "even"));

    // Move reg_clk to the other phase of clk while the port is held in reset
    @(posedge reg_clk);
    #1;
    reg_rst_n = 1'b0;
    #(REG_PERIOD);
    reg_clk_stretch = 1'b1;
    repeat (3) @(posedge reg_clk);
    #1;
    if (clk_edge_parity() == phase_before) begin
      fail($sformatf("reg_clk kept its phase against clk (edge at %0.3f ns)", reg_edge_time));
    end
    reg_rst_n = 1'b1;
    repeat (8) @(posedge reg_clk);
    expect_register("SCRATCH after the phase change", SCRATCH, 32'h0);
    pulse_trials($sformatf("reg_clk on the %s clk edges", phase_before ? "even" : "odd"));
  endtask

  //============================================================================
  // UPLINK
  //============================================================================

  // BPSK at complex baseband, one sample every fourth clk cycle (35 MS/s).
  // Every channel takes the same symbol stream, delayed by its own number of
  // symbols, with its own carrier phase and no offset. The stream is the
  // alternating idle sequence wherever no CLTU has been placed.

  localparam real SYMBOL_RATE = 256000.0;
  localparam real SAMPLE_RATE = 35.0e6;
  localparam real CYCLES_PER_SYMBOL = 4.0 * SAMPLE_RATE / SYMBOL_RATE;
  localparam real AMPLITUDE = 1024.0;
  localparam int  STREAM_SYMBOLS = 1 << 16;

  bit     uplink [STREAM_SYMBOLS];
  bit     carrying [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  real    delay_symbols [4] = '{0.0, 6.4, 0.0, 0.0};
  real    carrier_phase [4] = '{0.7, 2.6, 0.0, 0.0};
  longint sample_index = 0;
  int     countdown = 0;

  initial begin
    foreach (uplink[index]) uplink[index] = 1'(index);
  end

  always @(posedge clk) begin
    smp_valid <= 1'b0;
    if (countdown == 0) begin
      countdown <= 3;
      for (int channel = 0; channel < 4; channel++) begin
        real    position;
        longint symbol;
        real    data;
        position = real'(sample_index) * SYMBOL_RATE / SAMPLE_RATE - delay_symbols[channel];
        symbol = longint'($floor(position));
        if (symbol < 0) begin
          symbol = 0;
        end
        data = uplink[symbol % STREAM_SYMBOLS] ? 1.0 : -1.0;
        if (carrying[channel]) begin
          smp_i[channel] <= 12'(longint'($floor(AMPLITUDE * data * $cos(carrier_phase[channel]) + 0.5)));
          smp_q[channel] <= 12'(longint'($floor(AMPLITUDE * data * $sin(carrier_phase[channel]) + 0.5)));
        end else begin
          smp_i[channel] <= '0;
          smp_q[channel] <= '0;
        end
      end
      smp_valid <= 1'b1;
      sample_index <= sample_index + 1;
    end else begin
      countdown <= countdown - 1;
    end
  end

  function automatic longint symbol_now();
    return longint'($floor(real'(sample_index) * SYMBOL_RATE / SAMPLE_RATE));
  endfunction

  // Waits until the channel has sent symbol `symbol` whole
  task automatic wait_sent(input int channel, input longint symbol);
    longint target;
    target = longint'($ceil((real'(symbol) + 1.0 + delay_symbols[channel]) * SAMPLE_RATE / SYMBOL_RATE));
    wait (sample_index >= target);
  endtask

  task automatic wait_symbols(input int count);
    repeat (int'(count * CYCLES_PER_SYMBOL)) @(posedge clk);
  endtask

  // CLTU ENCODER
  // Start sequence, BCH(63,56) codeblocks (parity complemented, filler 0)
  // and the tail sequence, sent most significant bit first.

  localparam logic [15:0] START_SEQUENCE = 16'hEB90;
  localparam logic [63:0] TAIL_SEQUENCE = 64'hC5C5_C5C5_C5C5_C579;

  function automatic logic [63:0] codeblock(input logic [55:0] information);
    logic [6:0] remainder;
    bit         feedback;
    remainder = '0;
    for (int index = 55; index >= 0; index--) begin
      feedback = information[index] ^ remainder[6];
      remainder = {remainder[5:0], 1'b0};
      if (feedback) begin
        remainder ^= 7'b100_0101;          // x^6 + x^2 + 1
      end
    end
    return {information, ~remainder, 1'b0};
  endfunction

  logic [7:0] expected_bytes [$];
  int         expected_lengths [$];

  // Places a CLTU 40 symbols ahead of the stream, so that no channel has sent
  // any of it yet, and returns the position of its first symbol. Data that
  // would show a start sequence anywhere but at the start is drawn again.
  task automatic place_cltu(input int codeblocks, input bit frame_expected, output longint first);
    logic [7:0]  information [$];
    logic [63:0] block;
    longint      position;
    bit          clean;

    first = symbol_now() + 40;
    do begin
      information.delete();
      position = first;
      for (int bit_index = 15; bit_index >= 0; bit_index--) begin
        uplink[position % STREAM_SYMBOLS] = START_SEQUENCE[bit_index];
        position++;
      end
      for (int block_index = 0; block_index < codeblocks; block_index++) begin
        logic [55:0] word;
        for (int byte_index = 0; byte_index < 7; byte_index++) begin
          logic [7:0] value;
          value = 8'($urandom);
          information.push_back(value);
          word = {word[47:0], value};
        end
        block = codeblock(word);
        for (int bit_index = 63; bit_index >= 0; bit_index--) begin
          uplink[position % STREAM_SYMBOLS] = block[bit_index];
          position++;
        end
      end
      for (int bit_index = 63; bit_index >= 0; bit_index--) begin
        uplink[position % STREAM_SYMBOLS] = TAIL_SEQUENCE[bit_index];
        position++;
      end
      clean = 1'b1;
      for (longint window = first - 16; window < position + 16; window++) begin
        logic [15:0] bits;
        for (int offset = 0; offset < 16; offset++) begin
          bits = {bits[14:0], uplink[(window + offset) % STREAM_SYMBOLS]};
        end
        if (window != first && (bits == START_SEQUENCE || bits == ~START_SEQUENCE)) begin
          clean = 1'b0;
        end
      end
    end while (!clean);
    if (frame_expected) begin
      foreach (information[index]) expected_bytes.push_back(information[index]);
      expected_lengths.push_back(information.size());
    end
  endtask

  function automatic longint cltu_end(input longint first, input int codeblocks);
    return first + 16 + 64 * codeblocks + 64;
  endfunction

  //============================================================================
  // FRAME STREAM AND STATUS
  //============================================================================

  int frames_received = 0;
  int bytes_in_frame = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (frm_valid === 1'b1 && frm_ready === 1'b1) begin
        if (expected_bytes.size() == 0) begin
          fail($sformatf("frame byte %h with no frame expected", frm_data));
        end else begin
          logic [7:0] expected;
          expected = expected_bytes.pop_front();
          if (frm_data !== expected) begin
            fail($sformatf("frame %0d byte %0d is %h, expected %h", frames_received, bytes_in_frame, frm_data, expected));
          end
        end
        bytes_in_frame++;
        if (frm_last === 1'b1) begin
          if (expected_lengths.size() == 0 || bytes_in_frame != expected_lengths[0]) begin
            fail($sformatf("frame %0d ended after %0d bytes, expected %0d", frames_received, bytes_in_frame,
                           expected_lengths.size() == 0 ? 0 : expected_lengths[0]));
          end
          if (expected_lengths.size() != 0) begin
            void'(expected_lengths.pop_front());
          end
          frames_received++;
          bytes_in_frame = 0;
        end
      end
      if (frm_last === 1'b1 && frm_valid !== 1'b1) begin
        fail("frm_last without frm_valid");
      end
    end
  end

  //============================================================================
  // CHANNELS AND COUNTERS
  //============================================================================

  // Registers of the loop design's "256 k, R1 run"
  task automatic program_channel(input int channel);
    write_okay(channel_address(channel, CARRIER_FREQ), 32'h0000_0000);
    write_okay(channel_address(channel, CIC_CONFIG), 32'h0005_0004);
    write_okay(channel_address(channel, SYMBOL_STEP), 32'h0EFA_CACF);
    write_okay(channel_address(channel, MF_CONFIG), 32'h070E_0022);
    for (int tap = 0; tap < 34; tap++) begin
      write_okay(channel_address(channel, TAP_BASE + 15'(4 * tap)), 32'd482);
    end
    write_okay(channel_address(channel, CARRIER_LOOP), 32'h0000_100C);
    write_okay(channel_address(channel, TIMING_LOOP), 32'h0000_0804);
    write_okay(channel_address(channel, AID_CONFIG), 32'h001E_0003);
    write_okay(channel_address(channel, LOCK_CONFIG), 32'h00C0_0180);
    write_okay(channel_address(channel, SQUELCH_CONFIG), 32'h0000_0100);
  endtask

  localparam int ALLOWANCE = 200;          // symbols, the R1 run's acquisition allowance

  bit     enabled [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  longint enabled_at [4];

  task automatic enable_channel(input int channel);
    write_okay(channel_address(channel, CTRL), 32'h0000_0001);
    enabled[channel] = 1'b1;
    enabled_at[channel] = now_cycles();
  endtask

  task automatic wait_lock(input int channel);
    longint limit;
    limit = enabled_at[channel] + longint'(ALLOWANCE * CYCLES_PER_SYMBOL);
    while (!(sts_carrier_lock[channel] === 1'b1 && sts_symbol_lock[channel] === 1'b1) && now_cycles() < limit) begin
      @(posedge clk);
    end
    if (!(sts_carrier_lock[channel] === 1'b1 && sts_symbol_lock[channel] === 1'b1)) begin
      fail($sformatf("channel %0d not locked %0d symbols after ENABLE", channel, ALLOWANCE));
    end else begin
      $display("channel %0d locked %0d symbols after ENABLE", channel,
               int'(real'(now_cycles() - enabled_at[channel]) / CYCLES_PER_SYMBOL));
    end
  endtask

  int cltus = 0;
  int abandoned = 0;
  int frames = 0;

  task automatic check_counters(input string name);
    expect_register({name, ": CLTU_COUNT"}, CLTU_COUNT, 32'(cltus));
    expect_register({name, ": ABANDONED_COUNT"}, ABANDONED_COUNT, 32'(abandoned));
    expect_register({name, ": OVERSIZE_COUNT"}, OVERSIZE_COUNT, 32'h0);
    expect_register({name, ": DROPPED_COUNT"}, DROPPED_COUNT, 32'h0);
    expect_register({name, ": CORRECTED_COUNT"}, CORRECTED_COUNT, 32'h0);
    expect_register({name, ": FRAME_COUNT"}, FRAME_COUNT, 32'(frames));
    if (frames_received != frames) begin
      fail($sformatf("%s: %0d frames on the frame stream, expected %0d", name, frames_received, frames));
    end
  endtask

  // Waits for the decoder to enter a CLTU, placed at `first`, on any channel
  task automatic wait_decoding(input string name, input longint first, output int channel);
    longint limit;
    limit = now_cycles() + longint'((first - symbol_now() + 16 + 20) * CYCLES_PER_SYMBOL);
    while (sts_decoding !== 1'b1 && now_cycles() < limit) @(posedge clk);
    channel = sts_channel;
    if (sts_decoding !== 1'b1) begin
      fail($sformatf("%s: the decoder did not enter the CLTU", name));
    end else if (sts_channel_valid !== 1'b1) begin
      fail($sformatf("%s: decoding with no channel selected", name));
    end
  endtask

  // Waits for the decoder to leave the CLTU within 20 symbols of its end on
  // the channel that is to finish it
  task automatic wait_search(input string name, input int channel, input longint last);
    longint limit;
    wait_sent(channel, last);
    limit = now_cycles() + longint'(20 * CYCLES_PER_SYMBOL);
    while (sts_decoding !== 1'b0 && now_cycles() < limit) @(posedge clk);
    if (sts_decoding !== 1'b0) begin
      fail($sformatf("%s: the decoder is still inside the CLTU 20 symbols after its tail", name));
    end
  endtask

  task automatic wait_frames(input string name);
    longint limit;
    limit = now_cycles() + 4000;
    while (frames_received < frames && now_cycles() < limit) @(posedge clk);
    if (frames_received < frames) begin
      fail($sformatf("%s: %0d frames received, expected %0d", name, frames_received, frames));
    end
  endtask

  // One CLTU of `codeblocks` codeblocks that must be decoded on `channel`
  task automatic decode_cltu(input string name, input int channel, input int codeblocks);
    longint first;
    int     selected;
    place_cltu(codeblocks, 1'b1, first);
    wait_decoding(name, first, selected);
    if (selected != channel) begin
      fail($sformatf("%s: decoding on channel %0d, expected channel %0d", name, selected, channel));
    end
    wait_search(name, channel, cltu_end(first, codeblocks) - 1);
    cltus++;
    frames++;
    wait_frames(name);
    check_counters(name);
    wait_symbols(40);
  endtask

  function automatic int other_channel(input int channel);
    return channel == 0 ? 1 : 0;
  endfunction

  localparam int  CLTU_CODEBLOCKS = 10;
  localparam int  DISABLE_SYMBOL = 16 + 3 * 64 + 22; // from the CLTU's first symbol
  localparam longint SILENCE = 1 << 20;    // clk cycles
  localparam longint SILENCE_TOLERANCE = 1500;

  // Sends the long CLTU, and writes CTRL of its selected channel 0 once that
  // channel has delivered the start sequence, three codeblocks and part of
  // the fourth. Returns the CLTU's first symbol, the selected channel and the
  // cycles at which the write was accepted and answered.
  task automatic disable_inside_cltu(input string name, input bit frame_expected, input bit others_aligned,
                                     output longint first, output int selected, output longint written_at,
                                     output longint disabled_at);
    logic [31:0] status;
    logic [3:0]  aligned;
    place_cltu(CLTU_CODEBLOCKS, frame_expected, first);
    wait_decoding(name, first, selected);
    wait_sent(selected, first + 16 + 2 * 64);
    read_okay(SELECT_STATUS, status);
    $display("%s: decoding on channel %0d, SELECT_STATUS %h", name, selected, status);
    aligned = 4'b0001 << selected;
    if (others_aligned) begin
      aligned = 4'b0011;
    end
    if (status[7:4] !== aligned || status[2] !== 1'b1 || status[1:0] !== 2'(selected)) begin
      fail($sformatf("%s: SELECT_STATUS %h, expected channel %0d valid and ALIGNED %b", name, status, selected, aligned));
    end
    wait_sent(selected, first + DISABLE_SYMBOL);
    if (sts_decoding !== 1'b1 || sts_channel !== 2'(selected)) begin
      fail($sformatf("%s: before the write, decoding %b on channel %0d", name, sts_decoding, sts_channel));
    end
    write_okay(channel_address(selected, CTRL), 32'h0);
    written_at = accepted_cycle;
    disabled_at = now_cycles();
    enabled[selected] = 1'b0;
    $display("%s: CTRL of channel %0d written 0, accepted at cycle %0d and answered at cycle %0d", name, selected,
             written_at, disabled_at);
  endtask

  // Watches the selection until the decoder leaves the CLTU or the limit
  // passes. The selected channel must stay `channel` throughout.
  task automatic hold_selection(input string name, input int channel, input longint limit, output longint left_at);
    bit reported = 1'b0;
    while (sts_decoding === 1'b1 && now_cycles() < limit) begin
      @(posedge clk);
      if (!reported && sts_decoding === 1'b1 && (sts_channel !== 2'(channel) || sts_channel_valid !== 1'b1)) begin
        fail($sformatf("%s: selection moved to channel %0d (valid %b) inside the CLTU, expected it to stay on %0d",
                       name, sts_channel, sts_channel_valid, channel));
        reported = 1'b1;
      end
    end
    left_at = sts_decoding === 1'b1 ? -1 : now_cycles();
  endtask

  // The decoder must leave the CLTU as abandoned after the documented
  // silence from the last symbol before the write, with no frame
  task automatic expect_abandoned(input string name, input longint disabled_at, input longint left_at);
    if (left_at < 0) begin
      fail($sformatf("%s: the decoder is still inside the CLTU %0d cycles after the selected channel was disabled",
                     name, now_cycles() - disabled_at));
    end else begin
      $display("%s: the decoder left the CLTU %0d cycles after the write", name, left_at - disabled_at);
      if (left_at - disabled_at < SILENCE - SILENCE_TOLERANCE) begin
        fail($sformatf("%s: the CLTU ended %0d cycles after the write, before the 2^20-cycle silence", name,
                       left_at - disabled_at));
      end
    end
    abandoned++;
    wait_frames(name);
    check_counters(name);
  endtask

  //============================================================================
  // CHANNEL LOSS INSIDE A CLTU
  //============================================================================

  // Two channels locked on the same uplink. The selected one is disabled
  // inside the long CLTU, the selection must move to the other at its next
  // symbol and the CLTU completes there with the whole frame. Two short
  // CLTUs then follow on the remaining channel.
  task automatic switch_test(input string name, output int selected);
    longint first;
    longint written_at;
    longint disabled_at;
    longint limit;
    int     remaining;

    disable_inside_cltu(name, 1'b1, 1'b1, first, selected, written_at, disabled_at);
    remaining = other_channel(selected);
    limit = disabled_at + longint'(8 * CYCLES_PER_SYMBOL);
    while (!(sts_channel === 2'(remaining) && sts_channel_valid === 1'b1) && now_cycles() < limit) @(posedge clk);
    if (sts_channel === 2'(remaining) && sts_channel_valid === 1'b1) begin
      $display("%s: selection moved to channel %0d %0d cycles after the write was accepted", name, remaining,
               now_cycles() - written_at);
    end else begin
      fail($sformatf("%s: selection still on channel %0d (valid %b, lock %b%b) 8 symbols after channel %0d was disabled",
                     name, sts_channel, sts_channel_valid, sts_carrier_lock[selected], sts_symbol_lock[selected],
                     selected));
    end
    if (sts_carrier_lock[selected] !== 1'b0 || sts_symbol_lock[selected] !== 1'b0) begin
      fail($sformatf("%s: channel %0d still shows lock 8 symbols after it was disabled", name, selected));
    end
    if (sts_decoding !== 1'b1) begin
      fail($sformatf("%s: the CLTU ended at the switch", name));
    end
    wait_search(name, remaining, cltu_end(first, CLTU_CODEBLOCKS) - 1);
    cltus++;
    frames++;
    wait_frames(name);
    check_counters(name);

    wait_symbols(40);
    for (int later = 1; later <= 2; later++) begin
      decode_cltu($sformatf("%s, later CLTU %0d", name, later), remaining, 2);
    end
  endtask

  // One channel carries the uplink and no other is aligned. The selected
  // channel is disabled inside the CLTU, and its locks fall with no channel to
  // take over, so the CLTU must be abandoned at once, with no frame. The
  // channel is then enabled again and decodes a new CLTU.
  localparam int LOSS_SYMBOLS = 1;         // symbols from the write to the abandon

  task automatic abandon_test(input string name);
    longint first;
    longint written_at;
    longint disabled_at;
    longint limit;
    int     selected;

    for (int channel = 0; channel < 4; channel++) begin
      if (enabled[channel] && channel != sts_channel) begin
        fail($sformatf("%s: channel %0d is enabled besides the selected one", name, channel));
      end
    end
    disable_inside_cltu(name, 1'b0, 1'b0, first, selected, written_at, disabled_at);
    limit = written_at + longint'(LOSS_SYMBOLS * CYCLES_PER_SYMBOL);
    while (sts_decoding === 1'b1 && now_cycles() < limit) @(posedge clk);
    if (sts_decoding === 1'b1) begin
      fail($sformatf("%s: the decoder is still inside the CLTU %0d cycles after the write was accepted", name,
                     now_cycles() - written_at));
    end else begin
      $display("%s: the decoder left the CLTU %0d cycles after the write was accepted", name,
               now_cycles() - written_at);
    end
    abandoned++;
    wait_frames(name);
    check_counters(name);

    enable_channel(selected);
    wait_lock(selected);
    wait_symbols(20);
    decode_cltu({name, ", after the channel is enabled again"}, selected, 2);
  endtask

  // MANUAL selects MANUAL_CHANNEL whatever its state. With it disabled inside
  // the CLTU the selection stays, although the other channel is aligned, and
  // the CLTU is abandoned after the silence. Enabled again, the manual channel
  // decodes a new CLTU.
  localparam int MANUAL_CHANNEL = 1;

  task automatic manual_test(input string name);
    longint first;
    longint written_at;
    longint disabled_at;
    longint left_at;
    int     selected;

    write_okay(SELECT_CONFIG, 32'h0001_FFFF | (32'(MANUAL_CHANNEL) << 17));
    wait_symbols(2);
    if (sts_channel !== 2'(MANUAL_CHANNEL) || sts_channel_valid !== 1'b1) begin
      fail($sformatf("%s: channel %0d (valid %b) selected with MANUAL set, expected %0d", name, sts_channel,
                     sts_channel_valid, MANUAL_CHANNEL));
    end
    disable_inside_cltu(name, 1'b0, 1'b1, first, selected, written_at, disabled_at);
    if (selected != MANUAL_CHANNEL) begin
      fail($sformatf("%s: the CLTU was decoded on channel %0d", name, selected));
    end
    hold_selection(name, MANUAL_CHANNEL, disabled_at + SILENCE + SILENCE_TOLERANCE, left_at);
    expect_abandoned(name, disabled_at, left_at);

    enable_channel(MANUAL_CHANNEL);
    wait_lock(MANUAL_CHANNEL);
    wait_symbols(20);
    decode_cltu({name, ", after the channel is enabled again"}, MANUAL_CHANNEL, 2);
    write_okay(SELECT_CONFIG, 32'h0000_FFFF);
  endtask

  // Channel 0, or channels 0 and 1, carry the uplink and are enabled. The
  // hysteresis is set to its largest value, so that the selection moves only
  // when the selected channel is no longer eligible.
  task automatic start_channels(input bit first_two);
    write_okay(SELECT_CONFIG, 32'h0000_FFFF);
    carrying[0] = 1'b1;
    carrying[1] = first_two;
    program_channel(0);
    enable_channel(0);
    if (first_two) begin
      program_channel(1);
      enable_channel(1);
    end
    wait_lock(0);
    if (first_two) begin
      wait_lock(1);
    end
    wait_symbols(20);
    if (sts_channel_valid !== 1'b1) begin
      fail("no channel selected after lock");
    end
    check_counters("after lock");
  endtask

  //============================================================================
  // SEQUENCE
  //============================================================================

  initial begin
    void'($value$plusargs("test=%s", test));
    $display("test %s", test);
    if (!(test inside {"all", "reg_reset", "switch", "abandon", "manual"})) begin
      fail($sformatf("no test named %s", test));
    end
    start_up();

    if (test == "all" || test == "reg_reset") begin
      register_reset_test();
    end

    if (test == "all" || test == "switch") begin
      int disabled;
      start_channels(1'b1);
      switch_test("switch, first", disabled);
      enable_channel(disabled);
      wait_lock(disabled);
      wait_symbols(20);
      switch_test("switch, second", disabled);
    end

    if (test == "abandon") begin
      start_channels(1'b0);
    end
    if (test == "all" || test == "abandon") begin
      abandon_test("abandon");
    end

    if (test == "manual") begin
      start_channels(1'b1);
    end
    if (test == "all" || test == "manual") begin
      for (int channel = 0; channel < 2; channel++) begin
        if (!enabled[channel]) begin
          enable_channel(channel);
          wait_lock(channel);
        end
      end
      wait_symbols(20);
      manual_test("manual");
    end

    #1;
    errors += u_monitor.errors;
    if (int'(u_monitor.outstanding) != 0) begin
      fail("a request is still outstanding at the end");
    end
    $display("AXI4-Lite monitor: %0d writes, %0d reads, %0d responses, %0d requests cut off by a reset",
             u_monitor.writes, u_monitor.reads, u_monitor.responses, u_monitor.stranded);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d errors", errors);
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    int milliseconds;
    milliseconds = 80;
    void'($value$plusargs("watchdog_ms=%d", milliseconds));
    #(milliseconds * 1ms);
    $error("watchdog at %0.3f ns", $realtime);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
