`timescale 1ns / 1ps
// AXI4-Lite protocol checker for the register port, passive.
module axi_lite_checker #(
  parameter int RESPONSE_LIMIT = 2000   // reg_clk cycles from acceptance to response
) (
  input  logic        clk,              // core clock, samples mid-cycle
  input  logic        reg_clk,
  input  logic        rst_n,            // register-port reset at the pin
  input  logic [14:0] awaddr,
  input  logic        awvalid,
  input  logic        awready,
  input  logic [31:0] wdata,
  input  logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  input  logic        bready,
  input  logic [14:0] araddr,
  input  logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  input  logic        rready,
  output int          errors,
  output int          accepted,
  output int          responses,
  output int          dropped_by_reset, // accepted requests cut off by rst_n
  output logic        outstanding
);

  typedef enum logic [1:0] {NONE, WRITE, READ} kind_t;

  kind_t       pending;
  int          pending_cycles;
  logic        held_b;
  logic        held_r;
  logic [1:0]  last_bresp;
  logic [1:0]  last_rresp;
  logic [31:0] last_rdata;
  logic        held_aw;
  logic        held_w;
  logic        held_ar;
  logic [14:0] last_awaddr;
  logic [31:0] last_wdata;
  logic [14:0] last_araddr;

  assign outstanding = (pending != NONE);

  initial begin
    errors = 0;
    accepted = 0;
    responses = 0;
    dropped_by_reset = 0;
    pending = NONE;
    pending_cycles = 0;
    held_b = 0;
    held_r = 0;
    held_aw = 0;
    held_w = 0;
    held_ar = 0;
  end

  task automatic fail(input string message);
    errors++;
    $display("BENCH ERROR %t axi: %s", $realtime, message);
  endtask

  // Signals are sampled at the falling edge of clk inside the high phase of
  // reg_clk, where every register-port signal is settled for the cycle. A
  // valid and ready seen together there transfer at the next reg_clk edge.
  always @(negedge clk) if (reg_clk) begin
    if (!rst_n) begin
      // Slave quiet in reset
      if (awready || wready || arready || bvalid || rvalid)
        fail($sformatf("handshake high in register-port reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                       awready, wready, arready, bvalid, rvalid));
      if (pending != NONE)
        dropped_by_reset++;
      pending = NONE;
      pending_cycles = 0;
      held_b = 0;
      held_r = 0;
    end else begin

      // Write address and data accepted together
      if (awready != wready)
        fail($sformatf("awready %b and wready %b differ", awready, wready));
      if (awready && !(awvalid && wvalid))
        fail($sformatf("write accepted without both valids: awvalid %b wvalid %b", awvalid, wvalid));

      // One request at a time
      if ((awvalid && awready) && (arvalid && arready))
        fail("write and read accepted in the same cycle");
      if (((awvalid && awready) || (arvalid && arready)) && pending != NONE)
        fail($sformatf("request accepted while a %s is still unanswered", pending.name()));

      // Responses against requests
      if (bvalid && pending != WRITE)
        fail($sformatf("write response with no write outstanding (pending %s)", pending.name()));
      if (rvalid && pending != READ)
        fail($sformatf("read response with no read outstanding (pending %s)", pending.name()));
      if (bvalid && rvalid)
        fail("write and read responses together");
      if (held_b && !bvalid)
        fail("bvalid dropped before bready");
      if (held_b && bvalid && bresp != last_bresp)
        fail($sformatf("bresp changed from %0d to %0d while waiting for bready", last_bresp, bresp));
      if (held_r && !rvalid)
        fail("rvalid dropped before rready");
      if (held_r && rvalid && (rresp != last_rresp || rdata != last_rdata))
        fail($sformatf("read response changed while waiting for rready: %0d/%h to %0d/%h",
                       last_rresp, last_rdata, rresp, rdata));
      if (rvalid && rresp != 2'b00 && rdata != 32'd0)
        fail($sformatf("read response %0d with data %h, expected 0", rresp, rdata));

      // Response deadline
      if (pending != NONE && !(bvalid || rvalid)) begin
        pending_cycles++;
        if (pending_cycles == RESPONSE_LIMIT + 1)
          fail($sformatf("no response %0d cycles after a %s was accepted", RESPONSE_LIMIT, pending.name()));
      end

      // Master keeps its requests
      if (held_aw && !(awvalid && awaddr == last_awaddr))
        fail("awvalid or awaddr changed before awready");
      if (held_w && !(wvalid && wdata == last_wdata))
        fail("wvalid or wdata changed before wready");
      if (held_ar && !(arvalid && araddr == last_araddr))
        fail("arvalid or araddr changed before arready");

      // Next state
      if (bvalid && bready) begin
        responses++;
        pending = NONE;
      end
      if (rvalid && rready) begin
        responses++;
        pending = NONE;
      end
      if (awvalid && awready) begin
        accepted++;
        pending = WRITE;
        pending_cycles = 0;
      end
      if (arvalid && arready) begin
        accepted++;
        pending = READ;
        pending_cycles = 0;
      end
      held_b = bvalid && !bready;
      held_r = rvalid && !rready;
    end

    held_aw = rst_n && awvalid && !awready;
    held_w = rst_n && wvalid && !wready;
    held_ar = rst_n && arvalid && !arready;
    last_bresp = bresp;
    last_rresp = rresp;
    last_rdata = rdata;
    last_awaddr = awaddr;
    last_wdata = wdata;
    last_araddr = araddr;
  end

endmodule
