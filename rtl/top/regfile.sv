// Register file: AXI4-Lite slave on reg_clk, top core registers and partition configuration buses on clk.
module regfile (
  input  logic             reg_clk,
  input  logic             reg_rst_n,
  input  logic             reg_clear_n,  // reg_rst_n on reg_clk edges only
  input  logic             clk,
  input  logic             rst_n,
  input  logic             core_stop_n,  // core reset seen, not yet applied

  // AXI4-Lite
  input  logic [14:0]      s_axi_awaddr,
  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  input  logic [31:0]      s_axi_wdata,
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  output logic [1:0]       s_axi_bresp,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  input  logic [14:0]      s_axi_araddr,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,

  // Partition configuration buses
  output logic [3:0][9:0]  cfg_addr,
  output logic [3:0][31:0] cfg_wdata,
  output logic [3:0]       cfg_wr,
  output logic [3:0]       cfg_rd,
  input  logic [3:0]       cfg_ack,
  input  logic [3:0][31:0] cfg_rdata,

  // Selector
  output logic [15:0]      hysteresis,
  output logic             manual,
  output logic [1:0]       manual_channel,
  input  logic [1:0]       channel,
  input  logic             channel_valid,
  input  logic [3:0]       aligned,
  input  logic [3:0]       inverted,

  // Decoder
  input  logic             decoding,
  input  logic [1:0]       buffer_full,
  input  logic             cltu_done,
  input  logic             cltu_abandoned,
  input  logic             cltu_oversize,
  input  logic             start_dropped,
  input  logic             block_corrected,
  input  logic             frame_sent
);

  localparam logic [31:0] BLOCK_ID    = 32'h5443_4431;
  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;
  localparam logic [1:0]  RESP_DECERR = 2'b11;

  // REGISTER PORT (reg_clk)

  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_WRITE,
    PORT_READ,
    PORT_CORE,
    PORT_WRITE_RESP,
    PORT_READ_RESP
  } port_state_t;

  port_state_t port_state;
  logic        core_reset;
  logic        core_held;
  logic        core_busy;
  logic        core_busy_q;
  logic        resp_valid;
  logic        resp_valid_q;
  logic [31:0] resp_rdata;
  logic        req_valid;
  logic        req_write;
  logic [14:2] req_addr;
  logic [31:0] req_wdata;
  logic [31:0] scratch;
  logic        aw_local;
  logic        ar_local;
  logic        write_go;
  logic        read_go;
  logic [14:2] access_addr;
  logic        access_local;
  logic        access_none;
  logic [31:0] local_rdata;

  // Core reset state. Its sources change on clk edges only, so the port
  // reads them directly. A core reset is seen here two cycles before it
  // is applied, and stays seen until the core side is released.
  assign core_reset = !core_stop_n || !rst_n || core_held;

  // Core-domain addresses wait while the core is in reset
  assign aw_local = (s_axi_awaddr[14:8] == 7'd0);
  assign ar_local = (s_axi_araddr[14:8] == 7'd0);
  assign write_go = s_axi_awvalid && s_axi_wvalid && (aw_local || !core_reset);
  assign read_go  = s_axi_arvalid && (ar_local || !core_reset) && !write_go;

  // Address in the accepting cycle
  assign access_addr  = (port_state == PORT_WRITE) ? s_axi_awaddr[14:2] : s_axi_araddr[14:2];
  assign access_local = (access_addr[14:8] == 7'd0);
  assign access_none  = (access_addr[14:12] > 3'd4);

  always_comb begin
    case (access_addr[7:2])
      6'h00:   local_rdata = BLOCK_ID;
      6'h01:   local_rdata = scratch;
      6'h02:   local_rdata = {31'd0, core_reset};
      default: local_rdata = '0;
    endcase
  end

  // Every register of the port is cleared through its D input on a reg_clk
  // edge. Only the handshake outputs see reg_rst_n at once, through a gate
  // at the pins, so no register that feeds the core can be caught in the
  // middle of an asynchronous clear. The gate stays closed until the clear
  // has acted, because a pulse between two reg_clk edges releases
  // reg_rst_n before the first clearing edge.
  logic awready_q;
  logic wready_q;
  logic arready_q;
  logic bvalid_q;
  logic rvalid_q;

  assign s_axi_awready = awready_q && reg_rst_n && reg_clear_n;
  assign s_axi_wready  = wready_q && reg_rst_n && reg_clear_n;
  assign s_axi_arready = arready_q && reg_rst_n && reg_clear_n;
  assign s_axi_bvalid  = bvalid_q && reg_rst_n && reg_clear_n;
  assign s_axi_rvalid  = rvalid_q && reg_rst_n && reg_clear_n;

  always_ff @(posedge reg_clk) begin
    if (!reg_clear_n) begin
      port_state   <= PORT_IDLE;
      awready_q    <= 1'b0;
      wready_q     <= 1'b0;
      arready_q    <= 1'b0;
      bvalid_q     <= 1'b0;
      s_axi_bresp  <= RESP_OKAY;
      rvalid_q     <= 1'b0;
      s_axi_rresp  <= RESP_OKAY;
      s_axi_rdata  <= '0;
      scratch      <= '0;
      core_busy_q  <= 1'b1;
      resp_valid_q <= 1'b1;
    end else begin
      core_busy_q  <= core_busy;
      resp_valid_q <= resp_valid;

      case (port_state)
        PORT_IDLE: begin
          if (write_go) begin
            port_state <= PORT_WRITE;
            awready_q  <= 1'b1;
            wready_q   <= 1'b1;
          end else if (read_go) begin
            port_state <= PORT_READ;
            arready_q  <= 1'b1;
          end
        end

        // Handshake cycle: address and data are taken here. A request that
        // a reset master has withdrawn is dropped.
        PORT_WRITE: begin
          awready_q <= 1'b0;
          wready_q  <= 1'b0;
          if (!(s_axi_awvalid && s_axi_wvalid)) begin
            port_state <= PORT_IDLE;
          end else if (access_local) begin
            if (access_addr[7:2] == 6'h01) begin
              scratch <= s_axi_wdata;
            end
            port_state  <= PORT_WRITE_RESP;
            bvalid_q    <= 1'b1;
            s_axi_bresp <= RESP_OKAY;
          end else if (access_none) begin
            port_state  <= PORT_WRITE_RESP;
            bvalid_q    <= 1'b1;
            s_axi_bresp <= RESP_DECERR;
          end else begin
            port_state <= PORT_CORE;
          end
        end

        PORT_READ: begin
          arready_q <= 1'b0;
          if (!s_axi_arvalid) begin
            port_state <= PORT_IDLE;
          end else if (access_local) begin
            port_state  <= PORT_READ_RESP;
            rvalid_q    <= 1'b1;
            s_axi_rresp <= RESP_OKAY;
            s_axi_rdata <= local_rdata;
          end else if (access_none) begin
            port_state  <= PORT_READ_RESP;
            rvalid_q    <= 1'b1;
            s_axi_rresp <= RESP_DECERR;
            s_axi_rdata <= '0;
          end else begin
            port_state <= PORT_CORE;
          end
        end

        // A request stranded by a core reset ends with SLVERR. A response
        // already on its way wins.
        PORT_CORE: begin
          if (req_valid ? (resp_valid_q || core_reset) : core_reset) begin
            if (req_write) begin
              port_state  <= PORT_WRITE_RESP;
              bvalid_q    <= 1'b1;
              s_axi_bresp <= (req_valid && resp_valid_q) ? RESP_OKAY : RESP_SLVERR;
            end else begin
              port_state  <= PORT_READ_RESP;
              rvalid_q    <= 1'b1;
              s_axi_rresp <= (req_valid && resp_valid_q) ? RESP_OKAY : RESP_SLVERR;
              s_axi_rdata <= (req_valid && resp_valid_q) ? resp_rdata : 32'd0;
            end
          end
        end

        PORT_WRITE_RESP: begin
          if (s_axi_bready) begin
            port_state <= PORT_IDLE;
            bvalid_q   <= 1'b0;
          end
        end

        PORT_READ_RESP: begin
          if (s_axi_rready) begin
            port_state <= PORT_IDLE;
            rvalid_q   <= 1'b0;
          end
        end

        default: port_state <= PORT_IDLE;
      endcase
    end
  end

  // REQUEST TO THE CORE (reg_clk)

  // The level is raised once the core side is idle and dropped with the
  // response. The payload is only loaded when a request is taken.
  logic req_raise;
  logic req_drop;

  assign req_raise = (port_state == PORT_CORE) && !req_valid && !core_reset && !core_busy_q && !resp_valid_q;
  assign req_drop  = (port_state == PORT_CORE) && (req_valid ? (resp_valid_q || core_reset) : core_reset);

  always_ff @(posedge reg_clk) begin
    if (!reg_clear_n) begin
      req_valid <= 1'b0;
    end else if (req_raise) begin
      req_valid <= 1'b1;
    end else if (req_drop) begin
      req_valid <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (port_state == PORT_WRITE) begin
      req_write <= 1'b1;
      req_addr  <= s_axi_awaddr[14:2];
      req_wdata <= s_axi_wdata;
    end else if (port_state == PORT_READ) begin
      req_write <= 1'b0;
      req_addr  <= s_axi_araddr[14:2];
    end
  end

  // CORE REQUEST HAND-OFF (clk)

  // After a core reset the core side stays held until it has seen the
  // request level low, so a request already answered with SLVERR is never
  // run late. No request starts once the core reset has been seen.
  logic       req_valid_q;
  logic       start;
  logic       start_top;
  logic [1:0] target;
  logic       target_write;
  logic [3:0] cfg_ack_q;
  logic [3:0][31:0] cfg_rdata_q;
  logic [31:0] core_rdata;
  logic [9:0]  word;
  logic [5:0]  count_carry;

  assign start     = core_stop_n && !core_held && req_valid_q && !core_busy && !resp_valid && !(start_top && |count_carry);
  assign start_top = (req_addr[14:12] == 3'd0);
  assign word      = req_addr[11:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid_q  <= 1'b1;
      target       <= '0;
      target_write <= 1'b0;
      cfg_wr       <= '0;
      cfg_rd       <= '0;
      cfg_addr     <= '0;
      cfg_wdata    <= '0;
      cfg_ack_q    <= '0;
    end else begin
      req_valid_q <= req_valid;
      cfg_ack_q   <= cfg_ack;
      cfg_wr      <= '0;
      cfg_rd      <= '0;

      if (start && !start_top) begin
        target                            <= 2'(req_addr[14:12] - 3'd1);
        target_write                      <= req_write;
        cfg_wr[req_addr[13:12] - 2'd1]    <= req_write;
        cfg_rd[req_addr[13:12] - 2'd1]    <= !req_write;
        cfg_addr[req_addr[13:12] - 2'd1]  <= word;
        cfg_wdata[req_addr[13:12] - 2'd1] <= req_wdata;
      end
    end
  end

  // Request state read by the register port. It is cleared through the D
  // inputs, so it changes on clk edges only.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_held  <= 1'b1;
      core_busy  <= 1'b0;
      resp_valid <= 1'b0;
    end else begin
      if (!req_valid_q) begin
        core_held  <= 1'b0;
        resp_valid <= 1'b0;
      end

      if (start && start_top) begin
        resp_valid <= 1'b1;
      end

      if (start && !start_top) begin
        core_busy <= 1'b1;
      end

      if (core_busy && cfg_ack_q[target]) begin
        core_busy  <= 1'b0;
        resp_valid <= 1'b1;
      end
    end
  end

  // Response data
  always_ff @(posedge clk) begin
    cfg_rdata_q <= cfg_rdata;
    if (start && start_top) begin
      resp_rdata <= req_write ? 32'd0 : core_rdata;
    end else if (core_busy && cfg_ack_q[target]) begin
      resp_rdata <= target_write ? 32'd0 : cfg_rdata_q[target];
    end
  end

  // TOP CORE REGISTERS (clk)

  logic             config_write;
  logic             counter_clear;
  logic [5:0]       events;
  logic [5:0][15:0] count_low;
  logic [5:0][15:0] count_high;

  assign config_write  = start && start_top && req_write && (word == 10'h040);
  assign counter_clear = start && start_top && req_write && (word == 10'h049);
  assign events        = {frame_sent, block_corrected, start_dropped, cltu_oversize, cltu_abandoned, cltu_done};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hysteresis     <= 16'h0100;
      manual         <= 1'b0;
      manual_channel <= '0;
      count_low      <= '0;
      count_high     <= '0;
      count_carry    <= '0;
    end else begin
      if (config_write) begin
        hysteresis     <= req_wdata[15:0];
        manual         <= req_wdata[16];
        manual_channel <= req_wdata[18:17];
      end

      // Counters count in two halves with the carry registered between
      // them. A read waits while a carry is pending, so it never sees a
      // half-updated count. An event in the clearing cycle is counted after
      // the clear.
      for (int index = 0; index < 6; index++) begin
        count_carry[index] <= events[index] && (count_low[index] == 16'hFFFF) && !counter_clear;
        if (counter_clear) begin
          count_low[index]  <= {15'd0, events[index]};
          count_high[index] <= '0;
        end else begin
          if (events[index]) begin
            count_low[index] <= count_low[index] + 16'd1;
          end
          if (count_carry[index]) begin
            count_high[index] <= count_high[index] + 16'd1;
          end
        end
      end
    end
  end

  always_comb begin
    case (word)
      10'h040: core_rdata = {13'd0, manual_channel, manual, hysteresis};
      10'h041: core_rdata = {20'd0, inverted, aligned, 1'b0, channel_valid, channel};
      10'h042: core_rdata = {29'd0, buffer_full, decoding};
      10'h043: core_rdata = {count_high[0], count_low[0]};
      10'h044: core_rdata = {count_high[1], count_low[1]};
      10'h045: core_rdata = {count_high[2], count_low[2]};
      10'h046: core_rdata = {count_high[3], count_low[3]};
      10'h047: core_rdata = {count_high[4], count_low[4]};
      10'h048: core_rdata = {count_high[5], count_low[5]};
      default: core_rdata = '0;
    endcase
  end

  // ASSERTIONS

  // Every accepted request gets exactly one response. The bound is 2,000
  // cycles, twice the response limit, because a request left running in the
  // core by a register-port reset can delay the next one.
  logic        request_open;
  logic [11:0] open_cycles;
  logic        accept;
  logic        response;

  logic        accept_core;

  assign accept   = (s_axi_awvalid && s_axi_awready) || (s_axi_arvalid && s_axi_arready);
  assign response = (s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready);
  assign accept_core = (s_axi_awvalid && s_axi_awready && !aw_local) || (s_axi_arvalid && s_axi_arready && !ar_local);

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request_open <= 1'b0;
      open_cycles  <= '0;
    end else begin
      assert (!(accept && request_open)) else $error("request accepted while another is open");
      assert (!(response && !request_open)) else $error("response without an accepted request");
      assert (!(s_axi_bvalid && s_axi_rvalid)) else $error("two responses at once");
      assert (open_cycles < 12'd2000) else $error("request open for 2,000 cycles");
      assert (!(accept_core && !rst_n)) else $error("core-domain request accepted while the core is in reset");

      if (accept) begin
        request_open <= 1'b1;
        open_cycles  <= '0;
      end else if (response) begin
        request_open <= 1'b0;
      end else if (request_open && (open_cycles != 12'hFFF)) begin
        open_cycles <= open_cycles + 12'd1;
      end
    end
  end

endmodule
