`timescale 1ns / 1ps

module axi_lite_monitor #(
  parameter int RESPONSE_LIMIT = 2000         // reg_clk cycles from acceptance
) (
  input logic        reg_clk,
  input logic        reg_rst_n,
  input logic        awvalid,
  input logic        awready,
  input logic        wvalid,
  input logic        wready,
  input logic        bvalid,
  input logic        bready,
  input logic [1:0]  bresp,
  input logic        arvalid,
  input logic        arready,
  input logic        rvalid,
  input logic        rready,
  input logic [31:0] rdata,
  input logic [1:0]  rresp
);

  typedef enum {NONE, WRITE, READ} request_t;

  request_t    outstanding = NONE;
  int          waited = 0;
  int          errors = 0;
  int          writes = 0;
  int          reads = 0;
  int          responses = 0;
  int          stranded = 0;               // accepted, then cut off by a reset
  bit          armed = 1'b0;               // set once reg_rst_n has been seen low
  logic        held_bvalid = 1'b0;
  logic        held_rvalid = 1'b0;
  logic [1:0]  held_bresp = '0;
  logic [1:0]  held_rresp = '0;
  logic [31:0] held_rdata = '0;

  task automatic fail(input string message);
    if (errors < 40) begin
      $display("ERROR AXI4-Lite monitor at %0.3f ns: %s", $realtime, message);
    end
    errors++;
  endtask

  function automatic bit handshake_pins();
    return awready === 1'b1 || wready === 1'b1 || arready === 1'b1 || bvalid === 1'b1 || rvalid === 1'b1;
  endfunction

  // RESET
  // A request outstanding at the fall is stranded, and any response that
  // follows is one too many.

  always @(negedge reg_rst_n) begin
    armed = 1'b1;
    if (outstanding != NONE) begin
      stranded++;
    end
    outstanding = NONE;
    waited = 0;
    held_bvalid = 1'b0;
    held_rvalid = 1'b0;
    #0.001;
    if (!reg_rst_n && handshake_pins()) begin
      fail("a handshake pin is high 1 ps after reg_rst_n fell");
    end
  end

  always @(posedge reg_rst_n) begin
    armed = 1'b1;
  end

  always @(posedge awready or posedge wready or posedge arready or posedge bvalid or posedge rvalid) begin
    #0.001;
    if (armed && reg_rst_n === 1'b0 && handshake_pins()) begin
      fail("a handshake pin rose while reg_rst_n is low");
    end
  end

  // HANDSHAKES AT EACH EDGE

  always @(posedge reg_clk) begin
    bit write_taken;
    bit read_taken;
    if (armed && reg_rst_n === 1'b1) begin
      if ($isunknown({awready, wready, arready, bvalid, rvalid})) begin
        fail("unknown value on a handshake pin");
      end

      // Stability of a response not yet taken
      if (held_bvalid && (bvalid !== 1'b1 || bresp !== held_bresp)) begin
        fail($sformatf("write response withdrawn or changed before it was taken (bvalid %b bresp %b)", bvalid, bresp));
      end
      if (held_rvalid && (rvalid !== 1'b1 || rresp !== held_rresp || rdata !== held_rdata)) begin
        fail($sformatf("read response withdrawn or changed before it was taken (rvalid %b rresp %b)", rvalid, rresp));
      end

      // Responses
      if (bvalid === 1'b1 && outstanding != WRITE) begin
        fail($sformatf("bvalid with no write outstanding (bresp %b)", bresp));
      end
      if (rvalid === 1'b1 && outstanding != READ) begin
        fail($sformatf("rvalid with no read outstanding (rresp %b)", rresp));
      end
      if (bvalid === 1'b1 && rvalid === 1'b1) begin
        fail("bvalid and rvalid together");
      end
      if ((bvalid === 1'b1 && bready === 1'b1 && outstanding == WRITE) ||
          (rvalid === 1'b1 && rready === 1'b1 && outstanding == READ)) begin
        outstanding = NONE;
        waited = 0;
        responses++;
      end
      held_bvalid = bvalid === 1'b1 && bready !== 1'b1;
      held_rvalid = rvalid === 1'b1 && rready !== 1'b1;
      held_bresp = bresp;
      held_rresp = rresp;
      held_rdata = rdata;

      // Acceptance
      if (awready !== wready) begin
        fail($sformatf("awready %b and wready %b apart", awready, wready));
      end
      if (awready === 1'b1 && !(awvalid === 1'b1 && wvalid === 1'b1)) begin
        fail("awready and wready high without a write presented");
      end
      if (arready === 1'b1 && arvalid !== 1'b1) begin
        fail("arready high without a read presented");
      end
      write_taken = awvalid === 1'b1 && wvalid === 1'b1 && awready === 1'b1 && wready === 1'b1;
      read_taken = arvalid === 1'b1 && arready === 1'b1;
      if (write_taken && read_taken) begin
        fail("a write and a read accepted at one edge");
      end
      if ((write_taken || read_taken) && outstanding != NONE) begin
        fail("a request accepted while another was outstanding");
      end
      if (write_taken) begin
        outstanding = WRITE;
        waited = 0;
        writes++;
      end else if (read_taken) begin
        outstanding = READ;
        waited = 0;
        reads++;
      end else if (outstanding != NONE) begin
        waited++;
        if (waited == RESPONSE_LIMIT + 1) begin
          fail($sformatf("no response %0d reg_clk cycles after a %s was accepted", RESPONSE_LIMIT,
                         outstanding == WRITE ? "write" : "read"));
        end
      end
    end
  end

endmodule
