// Channel selector: aligns the four soft-symbol streams and feeds the best one to the decoder.
module channel_select (
  input  logic             clk,
  input  logic             rst_n,

  // Partitions
  input  logic [3:0][7:0]  sym_data,
  input  logic [3:0]       sym_valid,
  input  logic [3:0]       carrier_lock,
  input  logic [3:0]       symbol_lock,
  input  logic [3:0]       squelch,
  input  logic [3:0][15:0] snr,
  input  logic [3:0]       snr_valid,

  // Configuration
  input  logic [15:0]      hysteresis,
  input  logic             manual,
  input  logic [1:0]       manual_channel,

  // Decoder
  input  logic             decoding,
  output logic             start_found,
  output logic             abandon,
  output logic             out_valid,
  output logic [7:0]       out_data,
  input  logic             out_ready,

  // Status
  output logic [1:0]       channel,
  output logic             channel_valid,
  output logic [3:0]       aligned,
  output logic [3:0]       inverted,
  output logic [3:0]       carrier_locked,
  output logic [3:0]       symbol_locked
);

  localparam logic [15:0] START_SEQUENCE = 16'hEB90;
  localparam logic [6:0]  WINDOW         = 7'd64;       // symbols between channels on one start sequence
  localparam logic [6:0]  AGE_LIMIT      = 7'd127;
  localparam int          COUNT_BITS     = 14;          // symbols of the longest CLTU

  // PARTITION PORT REGISTERS

  logic [3:0][7:0]  sym_data_q;
  logic [3:0]       sym_valid_q;
  logic [3:0]       carrier_q;
  logic [3:0]       symbol_q;
  logic [3:0]       squelch_q;
  logic [3:0][15:0] snr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid_q <= '0;
      carrier_q   <= '0;
      symbol_q    <= '0;
      squelch_q   <= '0;
      snr_q       <= '0;
    end else begin
      sym_valid_q <= sym_valid;
      carrier_q   <= carrier_lock;
      symbol_q    <= symbol_lock;
      squelch_q   <= squelch;
      for (int ch = 0; ch < 4; ch++) begin
        if (snr_valid[ch]) begin
          snr_q[ch] <= snr[ch];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    sym_data_q <= sym_data;
  end

  logic [3:0] locked;
  logic [3:0] eligible;

  assign locked   = carrier_q & symbol_q;
  assign eligible = locked & ~squelch_q;

  // START SEQUENCE SEARCH

  logic [3:0][15:0] history;
  logic [3:0][15:0] history_next;
  logic [3:0]       detect;
  logic [3:0]       detect_inverse;

  for (genvar ch = 0; ch < 4; ch++) begin : g_search
    logic hard_bit;

    assign hard_bit           = !sym_data_q[ch][7] && (sym_data_q[ch][6:0] != 7'd0);
    assign history_next[ch]   = {history[ch][14:0], hard_bit};
    assign detect_inverse[ch] = (history_next[ch] == ~START_SEQUENCE);
    assign detect[ch]         = sym_valid_q[ch] && ((history_next[ch] == START_SEQUENCE) || detect_inverse[ch]);
  end

  // ALIGNMENT RECORDS

  logic [3:0]      found;
  logic [3:0]      polarity;
  logic [3:0][7:0] start_addr;
  logic [3:0][6:0] age;
  logic [3:0]      member;
  logic [3:0]      start_ready;   // start found in the search and not yet taken
  logic [3:0][7:0] write_ptr;
  logic [3:0]      record;
  logic            window_open;
  logic            start_now;

  // Inside a CLTU a record is only taken by a channel that joins this
  // CLTU's start sequence, so data that looks like one is ignored. The
  // window counts the selected channel's symbols, so it only runs while
  // that channel is locked and delivering.
  assign window_open = (age[channel] <= WINDOW) && locked[channel];
  assign record      = detect & ({4{!decoding}} | (~member & {4{window_open}}));
  assign start_now   = channel_valid && (detect[channel] || start_ready[channel]) && !decoding;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history     <= '0;
      found       <= '0;
      polarity    <= '0;
      start_addr  <= '0;
      age         <= '0;
      member      <= '0;
      start_ready <= '0;
      start_found <= 1'b0;
    end else begin
      start_found <= start_now;

      for (int ch = 0; ch < 4; ch++) begin
        if (sym_valid_q[ch]) begin
          history[ch] <= history_next[ch];
        end

        if (record[ch]) begin
          start_addr[ch] <= write_ptr[ch] + 8'd1;
          polarity[ch]   <= detect_inverse[ch];
          age[ch]        <= '0;
        end else if (sym_valid_q[ch] && (age[ch] != AGE_LIMIT)) begin
          age[ch] <= age[ch] + 7'd1;
        end

        // A start found on a channel that is not selected stays ready for
        // the window, so a search that swaps channels as the start sequence
        // ends on each of them still takes the CLTU. A start taken clears
        // them all, in its own cycle and the next, so that the same start
        // sequence is never taken twice.
        if (!locked[ch] || decoding || start_now || start_found) begin
          start_ready[ch] <= 1'b0;
        end else if (record[ch]) begin
          start_ready[ch] <= 1'b1;
        end else if (age[ch] > WINDOW) begin
          start_ready[ch] <= 1'b0;
        end

        // Lock loss clears the alignment and polarity
        if (!locked[ch]) begin
          found[ch]  <= 1'b0;
          member[ch] <= 1'b0;
        end else begin
          if (record[ch]) begin
            found[ch] <= 1'b1;
          end
          if (start_found) begin
            member[ch] <= (found[ch] && (age[ch] <= WINDOW)) || record[ch];
          end else if (record[ch] && decoding) begin
            member[ch] <= 1'b1;
          end
        end
      end
    end
  end

  // SYMBOLS SINCE EACH START
  // Each channel's symbols after its start sequence, counted without
  // wrapping, so that a switch inside a CLTU can be held to channels
  // within the window of the read position.
  logic [3:0][COUNT_BITS-1:0] since;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since <= '0;
    end else begin
      for (int ch = 0; ch < 4; ch++) begin
        if (record[ch]) begin
          since[ch] <= '0;
        end else if (sym_valid_q[ch] && !(&since[ch])) begin
          since[ch] <= since[ch] + 1'b1;
        end
      end
    end
  end

  // WRITE SCHEDULING

  logic [3:0]      pending;
  logic [3:0][7:0] pending_data;
  logic [3:0]      grant;
  logic [1:0]      grant_channel;
  logic            write_any;

  // Symbols of one channel are at least 256 cycles apart, so a fixed
  // priority clears every pending write within four cycles.
  assign grant     = pending & (~pending + 4'd1);
  assign write_any = |pending;

  always_comb begin
    grant_channel = 2'd0;
    for (int ch = 3; ch >= 0; ch--) begin
      if (pending[ch]) begin
        grant_channel = 2'(ch);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending   <= '0;
      write_ptr <= '0;
    end else begin
      for (int ch = 0; ch < 4; ch++) begin
        if (sym_valid_q[ch]) begin
          pending[ch] <= 1'b1;
        end else if (grant[ch]) begin
          pending[ch]   <= 1'b0;
          write_ptr[ch] <= write_ptr[ch] + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int ch = 0; ch < 4; ch++) begin
      if (sym_valid_q[ch]) begin
        pending_data[ch] <= sym_data_q[ch];
      end
    end
  end

  // CHANNEL CHOICE

  logic [3:0]  candidates;
  logic        pair_low_valid;
  logic        pair_high_valid;
  logic [1:0]  pair_low;
  logic [1:0]  pair_high;
  logic        best_valid;
  logic [1:0]  best_channel;
  logic [15:0] best_snr;
  logic [16:0] current_limit;
  logic        current_ok;
  logic        better;
  logic        boundary;
  logic        may_switch;
  logic        switch_wanted;
  logic [1:0]  switch_target;
  logic        reachable;
  logic        target_allowed;
  logic        switch_now;
  logic        deselect;
  logic [COUNT_BITS-1:0] position;
  logic [3:0]  in_reach;
  logic        stranded;

  // A channel is within reach while its stream is at most the window ahead
  // of or behind the read position. Registered, so a step of one symbol late.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_reach <= '0;
    end else begin
      for (int ch = 0; ch < 4; ch++) begin
        in_reach[ch] <= ((since[ch] >= position) ? (since[ch] - position) : (position - since[ch])) <= COUNT_BITS'(WINDOW);
      end
    end
  end

  assign candidates = decoding ? (eligible & member & in_reach) : eligible;

  // Highest SNR wins, the lower channel on a tie
  assign pair_low_valid  = |candidates[1:0];
  assign pair_high_valid = |candidates[3:2];
  assign pair_low  = (candidates[1] && (!candidates[0] || (snr_q[1] > snr_q[0]))) ? 2'd1 : 2'd0;
  assign pair_high = (candidates[3] && (!candidates[2] || (snr_q[3] > snr_q[2]))) ? 2'd3 : 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid   <= 1'b0;
      best_channel <= '0;
      best_snr     <= '0;
    end else begin
      best_valid <= pair_low_valid || pair_high_valid;
      if (pair_high_valid && (!pair_low_valid || (snr_q[pair_high] > snr_q[pair_low]))) begin
        best_channel <= pair_high;
        best_snr     <= snr_q[pair_high];
      end else begin
        best_channel <= pair_low;
        best_snr     <= snr_q[pair_low];
      end
    end
  end

  assign current_limit = {1'b0, snr_q[channel]} + {1'b0, hysteresis};
  assign current_ok    = channel_valid && eligible[channel] && (!decoding || member[channel]);
  assign better        = best_valid && (!channel_valid || ((best_channel != channel)
                         && (!current_ok || ({1'b0, best_snr} > current_limit))));

  // The decision is registered to keep it off the reader's path. Its target
  // is checked again when it is taken, because the candidates change at the
  // start of a CLTU.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_wanted <= 1'b0;
      switch_target <= '0;
    end else if (manual) begin
      switch_wanted <= !channel_valid || (channel != manual_channel);
      switch_target <= manual_channel;
    end else begin
      switch_wanted <= better;
      switch_target <= best_channel;
    end
  end

  // Inside a CLTU the choice moves between codeblocks, and at any symbol
  // once the selected channel has lost lock, because a disabled channel
  // delivers no more symbols and its codeblock would never end. Around a
  // start it holds, so that the start is taken on the channel that found it.
  assign boundary       = (position[5:0] == 6'd0);
  assign may_switch     = decoding ? (boundary || !locked[channel]) : (!start_now && !start_found);
  assign reachable      = member[switch_target] && in_reach[switch_target];
  assign target_allowed = (manual || eligible[switch_target]) && (!decoding || reachable);
  assign switch_now     = may_switch && switch_wanted && target_allowed;
  assign deselect       = !manual && !decoding && !start_found && channel_valid && !eligible[channel] && !best_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel       <= '0;
      channel_valid <= 1'b0;
    end else if (switch_now) begin
      channel       <= switch_target;
      channel_valid <= 1'b1;
    end else if (deselect) begin
      channel_valid <= 1'b0;
    end
  end

  // ABANDON
  // A CLTU is abandoned when its selected channel has lost lock with no
  // channel to take over, because its polarity and alignment are void, when
  // manual mode names a channel that can't continue it, and when the
  // selected channel has delivered no symbol for 2^20 cycles, since nothing
  // else would end it, as in manual mode with the channel disabled.
  localparam int SILENT_BITS = 20;

  logic [SILENT_BITS-1:0] silent_count;
  logic                   silent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      silent_count <= '0;
    end else if (!decoding || sym_valid_q[channel] || switch_now) begin
      silent_count <= '0;
    end else if (!silent) begin
      silent_count <= silent_count + 1'b1;
    end
  end

  assign silent   = &silent_count;
  assign stranded = decoding && (manual ? (switch_wanted && !reachable) : (!locked[channel] && !(|(eligible & member & in_reach))));
  assign abandon  = silent || stranded;

  // READER

  logic [7:0]  read_addr;
  logic [7:0]  distance;
  logic        available;
  logic        issue;
  logic [2:0]  read_pipe;
  logic [1:0]  read_lane;
  logic        read_invert;
  logic [31:0] buffer_rdata;
  logic [31:0] buffer_rdata_q;
  logic [7:0]  lane_byte;
  logic [7:0]  corrected;

  // The reader follows the selected channel at a fixed offset from the
  // CLTU start, so a switch needs no pointer translation.
  assign read_addr = start_addr[channel] + position[7:0];
  assign distance  = write_ptr[channel] - read_addr;
  assign available = (distance != 8'd0) && !distance[7];
  assign issue     = decoding && !write_any && !(|read_pipe) && !out_valid && available && !switch_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position    <= '0;
      read_pipe   <= '0;
      read_lane   <= '0;
      read_invert <= 1'b0;
      out_valid   <= 1'b0;
      out_data    <= '0;
    end else begin
      read_pipe <= {read_pipe[1:0] & {2{decoding}}, issue};

      if (start_found) begin
        position <= '0;
      end else if (issue) begin
        position    <= position + 1'b1;
        read_lane   <= channel;
        read_invert <= polarity[channel];
      end

      if (!decoding) begin
        out_valid <= 1'b0;
      end else if (read_pipe[2]) begin
        out_valid <= 1'b1;
        out_data  <= corrected;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  assign lane_byte = buffer_rdata_q[8 * read_lane +: 8];
  assign corrected = !read_invert ? lane_byte : ((lane_byte == 8'h80) ? 8'h7F : (8'd0 - lane_byte));

  // ALIGNMENT BUFFER

  logic       port_en;
  logic       port_wr;
  logic [7:0] port_addr;
  logic [7:0] port_byte;
  logic [3:0] port_lanes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_en    <= 1'b0;
      port_wr    <= 1'b0;
      port_addr  <= '0;
      port_byte  <= '0;
      port_lanes <= '0;
    end else if (write_any) begin
      port_en    <= 1'b1;
      port_wr    <= 1'b1;
      port_addr  <= write_ptr[grant_channel];
      port_byte  <= pending_data[grant_channel];
      port_lanes <= grant;
    end else begin
      port_en    <= issue;
      port_wr    <= 1'b0;
      port_addr  <= read_addr;
      port_lanes <= '0;
    end
  end

  sram_1p_256x32 u_align_buffer (
    .clk     (clk),
    .en      (port_en),
    .wr      (port_wr),
    .addr    (port_addr),
    .wr_data ({4{port_byte}}),
    .wr_mask ({{8{port_lanes[3]}}, {8{port_lanes[2]}}, {8{port_lanes[1]}}, {8{port_lanes[0]}}}),
    .rd_data (buffer_rdata)
  );

  // Read data is registered at the macro pins
  always_ff @(posedge clk) begin
    buffer_rdata_q <= buffer_rdata;
  end

  // STATUS

  assign aligned        = found;
  assign inverted       = found & polarity;
  assign carrier_locked = carrier_q;
  assign symbol_locked  = symbol_q;

  // ASSERTIONS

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

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(|(sym_valid_q & pending))) else $error("a symbol arrived before the last one of its channel was written");
    end
  end

endmodule
