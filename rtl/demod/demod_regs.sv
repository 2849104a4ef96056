// Channel registers of the demodulator partition on the configuration bus.
module demod_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        cfg_wr,
  input  logic        cfg_rd,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        enable,
  output logic        restart,
  output logic        aid_enable,
  output logic [31:0] carrier_freq,
  output logic [12:0] cic_ratio,
  output logic [5:0]  cic_shift,
  output logic [31:0] symbol_step,
  output logic [8:0]  tap_count,
  output logic [4:0]  out_shift,
  output logic [4:0]  symbol_shift,
  output logic [4:0]  carrier_kp_shift,
  output logic [4:0]  carrier_ki_shift,
  output logic [4:0]  timing_kp_shift,
  output logic [4:0]  timing_ki_shift,
  output logic [4:0]  aid_gain_shift,
  output logic [15:0] aid_handover,
  output logic [15:0] carrier_threshold,
  output logic [15:0] symbol_threshold,
  output logic [15:0] squelch_threshold,

  output logic        tap_req,
  output logic        tap_wr,
  output logic [7:0]  tap_addr,
  output logic [15:0] tap_wdata,
  output logic        tap_busy,  // from tap_req until tap_ack
  input  logic        tap_ack,
  input  logic [15:0] tap_rdata,

  input  logic        carrier_lock,
  input  logic        symbol_lock,
  input  logic        squelch,
  input  logic        aid_active,
  input  logic        overrun,
  input  logic        sym_valid,
  input  logic [31:0] freq_word,
  input  logic [15:0] snr
);

  // REGISTER MAP (word addresses)

  localparam logic [9:0] ADDR_CTRL           = 10'h000;
  localparam logic [9:0] ADDR_CARRIER_FREQ   = 10'h001;
  localparam logic [9:0] ADDR_CIC_CONFIG     = 10'h002;
  localparam logic [9:0] ADDR_SYMBOL_STEP    = 10'h003;
  localparam logic [9:0] ADDR_MF_CONFIG      = 10'h004;
  localparam logic [9:0] ADDR_CARRIER_LOOP   = 10'h005;
  localparam logic [9:0] ADDR_TIMING_LOOP    = 10'h006;
  localparam logic [9:0] ADDR_AID_CONFIG     = 10'h007;
  localparam logic [9:0] ADDR_LOCK_CONFIG    = 10'h008;
  localparam logic [9:0] ADDR_SQUELCH_CONFIG = 10'h009;
  localparam logic [9:0] ADDR_STATUS         = 10'h00C;
  localparam logic [9:0] ADDR_FREQ_WORD      = 10'h00D;
  localparam logic [9:0] ADDR_SNR            = 10'h00E;
  localparam logic [9:0] ADDR_SYMBOL_COUNT   = 10'h00F;

  logic tap_select;
  logic register_write;
  logic register_read;

  assign tap_select = (cfg_addr[9:8] == 2'b01);
  assign register_write = cfg_wr && !tap_select;
  assign register_read = cfg_rd && !tap_select;

  // CONFIGURATION REGISTERS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable            <= 1'b0;
      restart           <= 1'b0;
      aid_enable        <= 1'b0;
      carrier_freq      <= '0;
      cic_ratio         <= 13'd4;
      cic_shift         <= 6'd8;
      symbol_step       <= '0;
      tap_count         <= 9'd32;
      out_shift         <= '0;
      symbol_shift      <= '0;
      carrier_kp_shift  <= '0;
      carrier_ki_shift  <= '0;
      timing_kp_shift   <= '0;
      timing_ki_shift   <= '0;
      aid_gain_shift    <= '0;
      aid_handover      <= '0;
      carrier_threshold <= '0;
      symbol_threshold  <= '0;
      squelch_threshold <= '0;
    end else begin
      restart <= register_write && (cfg_addr == ADDR_CTRL) && cfg_wdata[0] && !enable;
      if (register_write) begin
        case (cfg_addr)
          ADDR_CTRL: begin
            enable     <= cfg_wdata[0];
            aid_enable <= cfg_wdata[1];
          end
          ADDR_CARRIER_FREQ: begin
            carrier_freq <= cfg_wdata;
          end
          ADDR_CIC_CONFIG: begin
            cic_ratio <= cfg_wdata[12:0];
            cic_shift <= cfg_wdata[21:16];
          end
          ADDR_SYMBOL_STEP: begin
            symbol_step <= cfg_wdata;
          end
          ADDR_MF_CONFIG: begin
            tap_count    <= cfg_wdata[8:0];
            out_shift    <= cfg_wdata[20:16];
            symbol_shift <= cfg_wdata[28:24];
          end
          ADDR_CARRIER_LOOP: begin
            carrier_kp_shift <= cfg_wdata[4:0];
            carrier_ki_shift <= cfg_wdata[12:8];
          end
          ADDR_TIMING_LOOP: begin
            timing_kp_shift <= cfg_wdata[4:0];
            timing_ki_shift <= cfg_wdata[12:8];
          end
          ADDR_AID_CONFIG: begin
            aid_gain_shift <= cfg_wdata[4:0];
            aid_handover   <= cfg_wdata[31:16];
          end
          ADDR_LOCK_CONFIG: begin
            carrier_threshold <= cfg_wdata[15:0];
            symbol_threshold  <= cfg_wdata[31:16];
          end
          ADDR_SQUELCH_CONFIG: begin
            squelch_threshold <= cfg_wdata[15:0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // STATUS AND COUNTERS

  // The restart cycle takes priority, so a symbol or overrun left in the
  // stopped datapath from before ENABLE fell is not counted.
  logic        overrun_seen;
  logic [31:0] symbol_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_seen <= 1'b0;
      symbol_count <= '0;
    end else if (restart) begin
      overrun_seen <= 1'b0;
      symbol_count <= '0;
    end else if (enable) begin
      overrun_seen <= overrun_seen || overrun;
      symbol_count <= symbol_count + 32'(sym_valid);
    end
  end

  // READ DATA

  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (cfg_addr)
      ADDR_CTRL:           read_data = {30'd0, aid_enable, enable};
      ADDR_CARRIER_FREQ:   read_data = carrier_freq;
      ADDR_CIC_CONFIG:     read_data = {10'd0, cic_shift, 3'd0, cic_ratio};
      ADDR_SYMBOL_STEP:    read_data = symbol_step;
      ADDR_MF_CONFIG:      read_data = {3'd0, symbol_shift, 3'd0, out_shift, 7'd0, tap_count};
      ADDR_CARRIER_LOOP:   read_data = {19'd0, carrier_ki_shift, 3'd0, carrier_kp_shift};
      ADDR_TIMING_LOOP:    read_data = {19'd0, timing_ki_shift, 3'd0, timing_kp_shift};
      ADDR_AID_CONFIG:     read_data = {aid_handover, 11'd0, aid_gain_shift};
      ADDR_LOCK_CONFIG:    read_data = {symbol_threshold, carrier_threshold};
      ADDR_SQUELCH_CONFIG: read_data = {16'd0, squelch_threshold};
      ADDR_STATUS:         read_data = enable ? {27'd0, overrun_seen, aid_active, squelch, symbol_lock, carrier_lock} : '0;
      ADDR_FREQ_WORD:      read_data = enable ? freq_word : '0;
      ADDR_SNR:            read_data = enable ? {16'd0, snr} : '0;
      ADDR_SYMBOL_COUNT:   read_data = symbol_count;
      default:             read_data = '0;
    endcase
  end

  // BUS RESPONSE

  // Register requests are acknowledged in the next cycle. A tap request goes
  // to the matched filter as a one-cycle tap_req and is acknowledged with
  // its tap_ack. The bus holds the address and data until then.
  logic tap_write;

  assign tap_addr = cfg_addr[7:0];
  assign tap_wdata = cfg_wdata[15:0];
  assign tap_wr = tap_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;
      tap_req   <= 1'b0;
      tap_write <= 1'b0;
      tap_busy  <= 1'b0;
    end else begin
      tap_req <= (cfg_wr || cfg_rd) && tap_select;
      if ((cfg_wr || cfg_rd) && tap_select) begin
        tap_write <= cfg_wr;
        tap_busy  <= 1'b1;
      end else if (tap_ack) begin
        tap_busy <= 1'b0;
      end

      cfg_ack <= register_write || register_read || (tap_ack && tap_busy);
      if (register_read) begin
        cfg_rdata <= read_data;
      end else if (tap_ack && tap_busy) begin
        cfg_rdata <= tap_write ? '0 : {16'd0, tap_rdata};
      end else if (register_write) begin
        cfg_rdata <= '0;
      end
    end
  end

  // CHECKS

  // Checks start once reset has acted. The flag is kept for the assertions
  // alone, so that a random state before the first reset is not judged.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  one_strobe: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(cfg_wr && cfg_rd))
    else $error("demod_regs: write and read strobes together");

  one_request: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (cfg_wr || cfg_rd) |-> !tap_busy)
    else $error("demod_regs: request while a tap access is open");

endmodule
