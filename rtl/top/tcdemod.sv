// Four-input PCM/PSK telecommand demodulator with channel selection and CLTU decoding.
module tcdemod (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // Receiver inputs
  input  logic [11:0] smp0_i,
  input  logic [11:0] smp0_q,
  input  logic        smp0_valid,
  input  logic [11:0] smp1_i,
  input  logic [11:0] smp1_q,
  input  logic        smp1_valid,
  input  logic [11:0] smp2_i,
  input  logic [11:0] smp2_q,
  input  logic        smp2_valid,
  input  logic [11:0] smp3_i,
  input  logic [11:0] smp3_q,
  input  logic        smp3_valid,

  // Frame stream
  output logic [7:0]  frm_data,
  output logic        frm_valid,
  output logic        frm_last,
  input  logic        frm_ready,

  // Status
  output logic [3:0]  sts_carrier_lock,
  output logic [3:0]  sts_symbol_lock,
  output logic [1:0]  sts_channel,
  output logic        sts_channel_valid,
  output logic        sts_decoding,
  output logic        sts_frame_pending,

  // AXI4-Lite
  input  logic [14:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [14:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // Scan
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // RESETS

  // The core reset is sampled and applied on clock edges. The register
  // port stops taking core-domain requests when rst_n is seen, and the
  // partitions and the top's core logic enter reset two cycles later, after
  // the last request that the port could still accept. The top's core logic
  // leaves reset with the partitions, two cycles after their pins.
  logic core_stop_n;
  logic partition_rst_n;
  logic core_rst_n;

  sync_reset #(
    .DELAY (2),
    .HOLD  (2)
  ) u_core_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (),
    .rst_stop_n  (core_stop_n),
    .rst_delay_n (partition_rst_n),
    .rst_hold_n  (core_rst_n)
  );

  // The register port's handshakes drop as soon as reg_rst_n is asserted.
  // Its registers, the requests to the core among them, are cleared on
  // reg_clk edges only.
  logic port_rst_n;
  logic port_clear_n;

  reset_sync u_port_reset (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (port_rst_n)
  );

  sync_reset #(
    .DELAY (2),
    .HOLD  (0)
  ) u_port_clear (
    .clk         (reg_clk),
    .rst_n       (port_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (port_clear_n),
    .rst_stop_n  (),
    .rst_delay_n (),
    .rst_hold_n  ()
  );

  // PARTITIONS

  logic [3:0][11:0] smp_i;
  logic [3:0][11:0] smp_q;
  logic [3:0]       smp_valid;
  logic [3:0][9:0]  cfg_addr;
  logic [3:0][31:0] cfg_wdata;
  logic [3:0]       cfg_wr;
  logic [3:0]       cfg_rd;
  logic [3:0]       cfg_ack;
  logic [3:0][31:0] cfg_rdata;
  logic [3:0][7:0]  sym_data;
  logic [3:0]       sym_valid;
  logic [3:0]       carrier_lock;
  logic [3:0]       symbol_lock;
  logic [3:0]       squelch;
  logic [3:0][15:0] snr;
  logic [3:0]       snr_valid;
  logic [3:0][3:0]  partition_scan_out;

  assign smp_i     = {smp3_i, smp2_i, smp1_i, smp0_i};
  assign smp_q     = {smp3_q, smp2_q, smp1_q, smp0_q};
  assign smp_valid = {smp3_valid, smp2_valid, smp1_valid, smp0_valid};

  demod u_demod0 (
    .clk               (clk),
    .rst_n             (partition_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (partition_scan_out[0]),
    .smp_i             (smp_i[0]),
    .smp_q             (smp_q[0]),
    .smp_valid         (smp_valid[0]),
    .cfg_addr          (cfg_addr[0]),
    .cfg_wdata         (cfg_wdata[0]),
    .cfg_wr            (cfg_wr[0]),
    .cfg_rd            (cfg_rd[0]),
    .cfg_ack           (cfg_ack[0]),
    .cfg_rdata         (cfg_rdata[0]),
    .sym_data          (sym_data[0]),
    .sym_valid         (sym_valid[0]),
    .stat_carrier_lock (carrier_lock[0]),
    .stat_symbol_lock  (symbol_lock[0]),
    .stat_squelch      (squelch[0]),
    .stat_snr          (snr[0]),
    .stat_snr_valid    (snr_valid[0])
  );

  demod u_demod1 (
    .clk               (clk),
    .rst_n             (partition_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (partition_scan_out[1]),
    .smp_i             (smp_i[1]),
    .smp_q             (smp_q[1]),
    .smp_valid         (smp_valid[1]),
    .cfg_addr          (cfg_addr[1]),
    .cfg_wdata         (cfg_wdata[1]),
    .cfg_wr            (cfg_wr[1]),
    .cfg_rd            (cfg_rd[1]),
    .cfg_ack           (cfg_ack[1]),
    .cfg_rdata         (cfg_rdata[1]),
    .sym_data          (sym_data[1]),
    .sym_valid         (sym_valid[1]),
    .stat_carrier_lock (carrier_lock[1]),
    .stat_symbol_lock  (symbol_lock[1]),
    .stat_squelch      (squelch[1]),
    .stat_snr          (snr[1]),
    .stat_snr_valid    (snr_valid[1])
  );

  demod u_demod2 (
    .clk               (clk),
    .rst_n             (partition_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (partition_scan_out[2]),
    .smp_i             (smp_i[2]),
    .smp_q             (smp_q[2]),
    .smp_valid         (smp_valid[2]),
    .cfg_addr          (cfg_addr[2]),
    .cfg_wdata         (cfg_wdata[2]),
    .cfg_wr            (cfg_wr[2]),
    .cfg_rd            (cfg_rd[2]),
    .cfg_ack           (cfg_ack[2]),
    .cfg_rdata         (cfg_rdata[2]),
    .sym_data          (sym_data[2]),
    .sym_valid         (sym_valid[2]),
    .stat_carrier_lock (carrier_lock[2]),
    .stat_symbol_lock  (symbol_lock[2]),
    .stat_squelch      (squelch[2]),
    .stat_snr          (snr[2]),
    .stat_snr_valid    (snr_valid[2])
  );

  demod u_demod3 (
    .clk               (clk),
    .rst_n             (partition_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (partition_scan_out[3]),
    .smp_i             (smp_i[3]),
    .smp_q             (smp_q[3]),
    .smp_valid         (smp_valid[3]),
    .cfg_addr          (cfg_addr[3]),
    .cfg_wdata         (cfg_wdata[3]),
    .cfg_wr            (cfg_wr[3]),
    .cfg_rd            (cfg_rd[3]),
    .cfg_ack           (cfg_ack[3]),
    .cfg_rdata         (cfg_rdata[3]),
    .sym_data          (sym_data[3]),
    .sym_valid         (sym_valid[3]),
    .stat_carrier_lock (carrier_lock[3]),
    .stat_symbol_lock  (symbol_lock[3]),
    .stat_squelch      (squelch[3]),
    .stat_snr          (snr[3]),
    .stat_snr_valid    (snr_valid[3])
  );

  // The top's own chains are stitched after placement
  assign scan_out = {4'd0, partition_scan_out[3], partition_scan_out[2],
                     partition_scan_out[1], partition_scan_out[0]};

  // REGISTER FILE

  logic [15:0] hysteresis;
  logic        manual;
  logic [1:0]  manual_channel;
  logic [1:0]  channel;
  logic        channel_valid;
  logic [3:0]  aligned;
  logic [3:0]  inverted;
  logic [3:0]  carrier_locked;
  logic [3:0]  symbol_locked;
  logic        decoding;
  logic [1:0]  buffer_full;
  logic        cltu_done;
  logic        cltu_abandoned;
  logic        cltu_oversize;
  logic        start_dropped;
  logic        block_corrected;
  logic        frame_sent;

  regfile u_regfile (
    .reg_clk         (reg_clk),
    .reg_rst_n       (port_rst_n),
    .reg_clear_n     (port_clear_n),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .core_stop_n      (core_stop_n),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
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
    .cltu_done       (cltu_done),
    .cltu_abandoned  (cltu_abandoned),
    .cltu_oversize   (cltu_oversize),
    .start_dropped   (start_dropped),
    .block_corrected (block_corrected),
    .frame_sent      (frame_sent)
  );

  // CHANNEL SELECTOR

  logic       start_found;
  logic       channel_abandon;
  logic       symbol_valid;
  logic [7:0] symbol_data;
  logic       symbol_ready;

  channel_select u_channel_select (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .sym_data       (sym_data),
    .sym_valid      (sym_valid),
    .carrier_lock   (carrier_lock),
    .symbol_lock    (symbol_lock),
    .squelch        (squelch),
    .snr            (snr),
    .snr_valid      (snr_valid),
    .hysteresis     (hysteresis),
    .manual         (manual),
    .manual_channel (manual_channel),
    .decoding       (decoding),
    .start_found    (start_found),
    .abandon        (channel_abandon),
    .out_valid      (symbol_valid),
    .out_data       (symbol_data),
    .out_ready      (symbol_ready),
    .channel        (channel),
    .channel_valid  (channel_valid),
    .aligned        (aligned),
    .inverted       (inverted),
    .carrier_locked (carrier_locked),
    .symbol_locked  (symbol_locked)
  );

  // DECODER AND FRAME OUTPUT

  logic        frame_pending;
  logic [10:0] frame_length;
  logic        read_en;
  logic [7:0]  read_addr;
  logic [31:0] read_data;
  logic        frame_taken;

  cltu_decoder u_cltu_decoder (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .start_found     (start_found),
    .abandon         (channel_abandon),
    .sym_valid       (symbol_valid),
    .sym_data        (symbol_data),
    .sym_ready       (symbol_ready),
    .decoding        (decoding),
    .frame_pending   (frame_pending),
    .frame_length    (frame_length),
    .read_en         (read_en),
    .read_addr       (read_addr),
    .read_data       (read_data),
    .frame_taken     (frame_taken),
    .buffer_full     (buffer_full),
    .cltu_done       (cltu_done),
    .cltu_abandoned  (cltu_abandoned),
    .cltu_oversize   (cltu_oversize),
    .start_dropped   (start_dropped),
    .block_corrected (block_corrected),
    .frame_sent      (frame_sent)
  );

  frame_output u_frame_output (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .frame_pending (frame_pending),
    .frame_length  (frame_length),
    .read_en       (read_en),
    .read_addr     (read_addr),
    .read_data     (read_data),
    .frame_taken   (frame_taken),
    .frm_data      (frm_data),
    .frm_valid     (frm_valid),
    .frm_last      (frm_last),
    .frm_ready     (frm_ready)
  );

  // STATUS OUTPUTS

  // Cleared through the D inputs, so the pins change within their budget
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sts_carrier_lock  <= '0;
      sts_symbol_lock   <= '0;
      sts_channel       <= '0;
      sts_channel_valid <= 1'b0;
      sts_decoding      <= 1'b0;
      sts_frame_pending <= 1'b0;
    end else begin
      sts_carrier_lock  <= carrier_locked;
      sts_symbol_lock   <= symbol_locked;
      sts_channel       <= channel;
      sts_channel_valid <= channel_valid;
      sts_decoding      <= decoding;
      sts_frame_pending <= |buffer_full;
    end
  end

endmodule
