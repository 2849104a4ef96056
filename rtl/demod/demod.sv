// Demodulator partition: one receiver input from complex samples to soft symbols.
module demod #(
  parameter int MAC_LANES = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               scan_en,
  input  logic [3:0]         scan_in,
  output logic [3:0]         scan_out,

  input  logic signed [11:0] smp_i,
  input  logic signed [11:0] smp_q,
  input  logic               smp_valid,

  input  logic [9:0]         cfg_addr,
  input  logic [31:0]        cfg_wdata,
  input  logic               cfg_wr,
  input  logic               cfg_rd,
  output logic               cfg_ack,
  output logic [31:0]        cfg_rdata,

  output logic [7:0]         sym_data,
  output logic               sym_valid,

  output logic               stat_carrier_lock,
  output logic               stat_symbol_lock,
  output logic               stat_squelch,
  output logic [15:0]        stat_snr,
  output logic               stat_snr_valid
);

  // Chains are stitched after placement.
  assign scan_out = '0;

  // CLOCK AND RESET

  logic reset_n;
  logic datapath_clk;
  logic enable;
  logic tap_busy;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (reset_n)
  );

  // The datapath runs while the channel is enabled or a tap access is open.
  // The registers, the port registers and the counters stay on clk.
  clock_gate u_datapath_gate (
    .clk     (clk),
    .rst_n   (reset_n),
    .enable  (enable || tap_busy),
    .scan_en (scan_en),
    .gclk    (datapath_clk)
  );

  // INPUT PORT REGISTERS

  logic signed [11:0] port_smp_i;
  logic signed [11:0] port_smp_q;
  logic               port_smp_valid;
  logic [9:0]         port_cfg_addr;
  logic [31:0]        port_cfg_wdata;
  logic               port_cfg_wr;
  logic               port_cfg_rd;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      port_smp_i     <= '0;
      port_smp_q     <= '0;
      port_smp_valid <= 1'b0;
      port_cfg_addr  <= '0;
      port_cfg_wdata <= '0;
      port_cfg_wr    <= 1'b0;
      port_cfg_rd    <= 1'b0;
    end else begin
      port_smp_i     <= smp_i;
      port_smp_q     <= smp_q;
      port_smp_valid <= smp_valid;
      port_cfg_addr  <= cfg_addr;
      port_cfg_wdata <= cfg_wdata;
      port_cfg_wr    <= cfg_wr;
      port_cfg_rd    <= cfg_rd;
    end
  end

  // CHANNEL REGISTERS

  logic        restart;
  logic        aid_enable;
  logic [31:0] carrier_freq;
  logic [12:0] cic_ratio;
  logic [5:0]  cic_shift;
  logic [31:0] symbol_step;
  logic [8:0]  tap_count;
  logic [4:0]  out_shift;
  logic [4:0]  symbol_shift;
  logic [4:0]  carrier_kp_shift;
  logic [4:0]  carrier_ki_shift;
  logic [4:0]  timing_kp_shift;
  logic [4:0]  timing_ki_shift;
  logic [4:0]  aid_gain_shift;
  logic [15:0] aid_handover;
  logic [15:0] carrier_threshold;
  logic [15:0] symbol_threshold;
  logic [15:0] squelch_threshold;
  logic        tap_req;
  logic        tap_wr;
  logic [7:0]  tap_addr;
  logic [15:0] tap_wdata;
  logic        tap_ack;
  logic [15:0] tap_rdata;
  logic        regs_cfg_ack;
  logic [31:0] regs_cfg_rdata;

  logic        carrier_lock;
  logic        symbol_lock;
  logic        squelch;
  logic        aid_active;
  logic        overrun;
  logic [31:0] freq_word;
  logic [15:0] snr;
  logic        snr_valid;
  logic        mf_sym_valid;
  logic [7:0]  mf_sym_data;

  demod_regs u_regs (
    .clk               (clk),
    .rst_n             (reset_n),
    .cfg_addr          (port_cfg_addr),
    .cfg_wdata         (port_cfg_wdata),
    .cfg_wr            (port_cfg_wr),
    .cfg_rd            (port_cfg_rd),
    .cfg_ack           (regs_cfg_ack),
    .cfg_rdata         (regs_cfg_rdata),
    .enable            (enable),
    .restart           (restart),
    .aid_enable        (aid_enable),
    .carrier_freq      (carrier_freq),
    .cic_ratio         (cic_ratio),
    .cic_shift         (cic_shift),
    .symbol_step       (symbol_step),
    .tap_count         (tap_count),
    .out_shift         (out_shift),
    .symbol_shift      (symbol_shift),
    .carrier_kp_shift  (carrier_kp_shift),
    .carrier_ki_shift  (carrier_ki_shift),
    .timing_kp_shift   (timing_kp_shift),
    .timing_ki_shift   (timing_ki_shift),
    .aid_gain_shift    (aid_gain_shift),
    .aid_handover      (aid_handover),
    .carrier_threshold (carrier_threshold),
    .symbol_threshold  (symbol_threshold),
    .squelch_threshold (squelch_threshold),
    .tap_req           (tap_req),
    .tap_wr            (tap_wr),
    .tap_addr          (tap_addr),
    .tap_wdata         (tap_wdata),
    .tap_busy          (tap_busy),
    .tap_ack           (tap_ack),
    .tap_rdata         (tap_rdata),
    .carrier_lock      (carrier_lock),
    .symbol_lock       (symbol_lock),
    .squelch           (squelch),
    .aid_active        (aid_active),
    .overrun           (overrun),
    .sym_valid         (mf_sym_valid),
    .freq_word         (freq_word),
    .snr               (snr)
  );

  // FRONT END

  logic               mix_valid;
  logic signed [15:0] mix_i;
  logic signed [15:0] mix_q;
  logic               cic_valid;
  logic signed [15:0] cic_i;
  logic signed [15:0] cic_q;

  // Samples that arrive while the channel is disabled are dropped here,
  // because a tap access can run the datapath clock.
  nco_mixer u_nco_mixer (
    .clk       (datapath_clk),
    .rst_n     (reset_n),
    .restart   (restart),
    .freq_word (freq_word),
    .smp_valid (port_smp_valid && enable),
    .smp_i     (port_smp_i),
    .smp_q     (port_smp_q),
    .mix_valid (mix_valid),
    .mix_i     (mix_i),
    .mix_q     (mix_q)
  );

  cic_decimator u_cic (
    .clk       (datapath_clk),
    .rst_n     (reset_n),
    .restart   (restart),
    .ratio     (cic_ratio),
    .shift     (cic_shift),
    .mix_valid (mix_valid),
    .mix_i     (mix_i),
    .mix_q     (mix_q),
    .cic_valid (cic_valid),
    .cic_i     (cic_i),
    .cic_q     (cic_q)
  );

  // MATCHED FILTER

  logic               mf_strobe;
  logic               mf_strobe_phase;
  logic               mf_valid;
  logic               mf_phase;
  logic signed [15:0] mf_i;
  logic signed [15:0] mf_q;

  matched_filter #(
    .MAC_LANES (MAC_LANES)
  ) u_matched_filter (
    .clk             (datapath_clk),
    .rst_n           (reset_n),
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
    .sym_valid       (mf_sym_valid),
    .sym_data        (mf_sym_data),
    .overrun         (overrun)
  );

  // LOOPS

  costas_loop u_costas_loop (
    .clk            (datapath_clk),
    .rst_n          (reset_n),
    .restart        (restart),
    .carrier_freq   (carrier_freq),
    .kp_shift       (carrier_kp_shift),
    .ki_shift       (carrier_ki_shift),
    .aid_enable     (aid_enable),
    .aid_gain_shift (aid_gain_shift),
    .aid_handover   (aid_handover),
    .carrier_lock   (carrier_lock),
    .squelch        (squelch),
    .cic_valid      (cic_valid),
    .cic_i          (cic_i),
    .cic_q          (cic_q),
    .mf_valid       (mf_valid),
    .mf_phase       (mf_phase),
    .mf_i           (mf_i),
    .mf_q           (mf_q),
    .freq_word      (freq_word),
    .aid_active     (aid_active)
  );

  timing_loop u_timing_loop (
    .clk             (datapath_clk),
    .rst_n           (reset_n),
    .restart         (restart),
    .symbol_step     (symbol_step),
    .kp_shift        (timing_kp_shift),
    .ki_shift        (timing_ki_shift),
    .cic_ratio       (cic_ratio),
    .cic_valid       (cic_valid),
    .mf_valid        (mf_valid),
    .mf_phase        (mf_phase),
    .mf_i            (mf_i),
    .mf_q            (mf_q),
    .mf_strobe       (mf_strobe),
    .mf_strobe_phase (mf_strobe_phase)
  );

  // LOCK AND SNR

  lock_detect u_lock_detect (
    .clk               (datapath_clk),
    .rst_n             (reset_n),
    .restart           (restart),
    .carrier_threshold (carrier_threshold),
    .symbol_threshold  (symbol_threshold),
    .squelch_threshold (squelch_threshold),
    .mf_valid          (mf_valid),
    .mf_phase          (mf_phase),
    .mf_i              (mf_i),
    .mf_q              (mf_q),
    .carrier_lock      (carrier_lock),
    .symbol_lock       (symbol_lock),
    .squelch           (squelch)
  );

  snr_estimator u_snr_estimator (
    .clk       (datapath_clk),
    .rst_n     (reset_n),
    .restart   (restart),
    .locked    (carrier_lock && symbol_lock),
    .mf_valid  (mf_valid),
    .mf_phase  (mf_phase),
    .mf_i      (mf_i),
    .mf_q      (mf_q),
    .snr       (snr),
    .snr_valid (snr_valid)
  );

  // OUTPUT PORT REGISTERS

  // Outputs stay low while the channel is disabled and in the restart cycle,
  // when the stopped datapath may still hold values from before.
  logic live;

  assign live = enable && !restart;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cfg_ack           <= 1'b0;
      cfg_rdata         <= '0;
      sym_valid         <= 1'b0;
      sym_data          <= '0;
      stat_carrier_lock <= 1'b0;
      stat_symbol_lock  <= 1'b0;
      stat_squelch      <= 1'b0;
      stat_snr          <= '0;
      stat_snr_valid    <= 1'b0;
    end else begin
      cfg_ack           <= regs_cfg_ack;
      cfg_rdata         <= regs_cfg_rdata;
      sym_valid         <= live && mf_sym_valid;
      sym_data          <= mf_sym_data;
      stat_carrier_lock <= live && carrier_lock;
      stat_symbol_lock  <= live && symbol_lock;
      stat_squelch      <= live && squelch;
      stat_snr          <= live ? snr : '0;
      stat_snr_valid    <= live && snr_valid;
    end
  end

endmodule
