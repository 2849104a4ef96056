// Matched filter: complex sample history in SRAM swept oldest first against real taps.
module matched_filter #(
  parameter int MAC_LANES = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               restart,
  input  logic [8:0]         tap_count,
  input  logic [4:0]         out_shift,
  input  logic [4:0]         symbol_shift,
  input  logic               cic_valid,
  input  logic signed [15:0] cic_i,
  input  logic signed [15:0] cic_q,
  input  logic               mf_strobe,
  input  logic               mf_strobe_phase,
  input  logic               tap_req,
  input  logic               tap_wr,
  input  logic [7:0]         tap_addr,
  input  logic [15:0]        tap_wdata,
  output logic               tap_ack,
  output logic [15:0]        tap_rdata,
  output logic               mf_valid,
  output logic               mf_phase,
  output logic signed [15:0] mf_i,
  output logic signed [15:0] mf_q,
  output logic               sym_valid,
  output logic signed [7:0]  sym_data,
  output logic               overrun
);

  // With one lane each tap takes two cycles, the in-phase product first.
  localparam bit SINGLE_LANE = (MAC_LANES == 1);

  // INPUT STAGE

  logic        in_valid;
  logic        in_strobe;
  logic        in_phase;
  logic [31:0] in_sample;
  logic [9:0]  write_sequence;  // [7:0] is the history slot, [9:8] only for checks
  logic        history_full;    // 256 samples written since restart

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid       <= 1'b0;
      in_strobe      <= 1'b0;
      in_phase       <= 1'b0;
      in_sample      <= '0;
      write_sequence <= '0;
      history_full   <= 1'b0;
    end else if (restart) begin
      in_valid       <= 1'b0;
      in_strobe      <= 1'b0;
      write_sequence <= '0;
      history_full   <= 1'b0;
    end else begin
      in_valid  <= cic_valid;
      in_strobe <= mf_strobe;
      in_phase  <= mf_strobe_phase;
      if (cic_valid) begin
        in_sample <= {cic_q, cic_i};
      end
      if (in_valid) begin
        write_sequence <= write_sequence + 10'd1;
        if (write_sequence[7:0] == 8'd255) begin
          history_full <= 1'b1;
        end
      end
    end
  end

  // SAMPLE HISTORY

  logic        history_read;
  logic [7:0]  history_read_slot;
  logic [31:0] history_data;

  sram_2p_256x32 u_history (
    .clk     (clk),
    .wr_en   (in_valid),
    .wr_addr (write_sequence[7:0]),
    .wr_data (in_sample),
    .rd_en   (history_read),
    .rd_addr (history_read_slot),
    .rd_data (history_data)
  );

  // PENDING STROBE

  // The strobe's own sample is the newest of its output, so the sweep starts
  // TAP_COUNT - 1 slots before the slot written with it. Slots not written
  // since restart are taken as zero, so that outputs after a restart do not
  // depend on what the SRAM held before.
  logic [8:0] taps;
  logic [8:0] available;
  logic [7:0] blank;
  logic [7:0] pending_blank;
  logic       pending_valid;
  logic [7:0] pending_start;
  logic [7:0] pending_last;
  logic       pending_phase;
  logic [9:0] pending_newest;
  logic       pending_take;
  logic       strobe_lost;

  always_comb begin
    if (tap_count == 9'd0) begin
      taps = 9'd1;
    end else if (tap_count > 9'd256) begin
      taps = 9'd256;
    end else begin
      taps = tap_count;
    end
  end

  assign available = history_full ? 9'd256 : 9'(write_sequence[7:0]) + 9'd1;
  assign blank = (taps > available) ? 8'(taps - available) : 8'd0;
  assign strobe_lost = in_strobe && pending_valid && !pending_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid  <= 1'b0;
      pending_start  <= '0;
      pending_last   <= '0;
      pending_blank  <= '0;
      pending_phase  <= 1'b0;
      pending_newest <= '0;
      overrun        <= 1'b0;
    end else if (restart) begin
      pending_valid <= 1'b0;
      overrun       <= 1'b0;
    end else begin
      overrun <= strobe_lost;
      if (in_strobe && !strobe_lost) begin
        pending_valid  <= 1'b1;
        pending_start  <= 8'(write_sequence[7:0] + 9'd1 - taps);
        pending_last   <= 8'(taps - 9'd1);
        pending_blank  <= blank;
        pending_phase  <= in_phase;
        pending_newest <= write_sequence;
      end else if (pending_take) begin
        pending_valid <= 1'b0;
      end
    end
  end

  // SWEEP CONTROL

  // The registers hold the step issued in this cycle. A sweep that ends with
  // a strobe pending starts the next one in the following cycle, so sweeps of
  // 256 cycles can run back to back.
  logic       sweep_active;
  logic       sweep_half;
  logic [7:0] tap_index;
  logic [7:0] slot_index;
  logic [7:0] sweep_last;
  logic [7:0] sweep_blank;
  logic       sweep_phase;
  logic [9:0] sweep_newest;
  logic       step_read;
  logic       step_final;

  logic       next_active;
  logic       next_half;
  logic [7:0] next_tap_index;
  logic [7:0] next_slot_index;
  logic       next_read;

  assign step_read = sweep_active && !sweep_half;
  assign step_final = sweep_active && (tap_index == sweep_last) && (!SINGLE_LANE || sweep_half);
  assign pending_take = pending_valid && (!sweep_active || step_final);

  always_comb begin
    next_active = sweep_active;
    next_half = 1'b0;
    next_tap_index = tap_index;
    next_slot_index = slot_index;
    if (pending_take) begin
      next_active = 1'b1;
      next_tap_index = '0;
      next_slot_index = pending_start;
    end else if (step_final) begin
      next_active = 1'b0;
    end else if (sweep_active) begin
      next_half = SINGLE_LANE && !sweep_half;
      if (!next_half) begin
        next_tap_index = tap_index + 8'd1;
        next_slot_index = slot_index + 8'd1;
      end
    end
    next_read = next_active && !next_half;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_half   <= 1'b0;
      tap_index    <= '0;
      slot_index   <= '0;
      sweep_last   <= '0;
      sweep_blank  <= '0;
      sweep_phase  <= 1'b0;
      sweep_newest <= '0;
    end else if (restart) begin
      sweep_active <= 1'b0;
      sweep_half   <= 1'b0;
    end else begin
      sweep_active <= next_active;
      sweep_half   <= next_half;
      tap_index    <= next_tap_index;
      slot_index   <= next_slot_index;
      if (pending_take) begin
        sweep_last   <= pending_last;
        sweep_blank  <= pending_blank;
        sweep_phase  <= pending_phase;
        sweep_newest <= pending_newest;
      end
    end
  end

  // HOST TAP ACCESS

  // A host access takes the tap SRAM in a cycle that the sweep leaves idle.
  // It is acknowledged three cycles later, after the write or with the read
  // data from the pin register. Restart leaves it alone.
  logic        host_waiting;
  logic        host_write;
  logic [7:0]  host_addr;
  logic [15:0] host_wdata;
  logic        host_grant;
  logic [1:0]  host_flight;

  assign host_grant = host_waiting && !(next_read && !restart);

  // TAP TABLE

  logic        tap_mem_en;
  logic        tap_mem_wr;
  logic [7:0]  tap_mem_addr;
  logic [15:0] tap_mem_wdata;
  logic [15:0] tap_mem_rdata;
  logic [15:0] tap_pin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_waiting  <= 1'b0;
      host_write    <= 1'b0;
      host_addr     <= '0;
      host_wdata    <= '0;
      host_flight   <= '0;
      tap_ack       <= 1'b0;
      tap_rdata     <= '0;
      tap_mem_en    <= 1'b0;
      tap_mem_wr    <= 1'b0;
      tap_mem_addr  <= '0;
      tap_mem_wdata <= '0;
    end else begin
      if (tap_req) begin
        host_waiting <= 1'b1;
        host_write   <= tap_wr;
        host_addr    <= tap_addr;
        host_wdata   <= tap_wdata;
      end else if (host_grant) begin
        host_waiting <= 1'b0;
      end
      host_flight <= {host_flight[0], tap_mem_en && !step_read};
      tap_ack     <= host_flight[1];
      if (host_flight[1]) begin
        tap_rdata <= tap_pin;
      end

      tap_mem_en    <= (next_read && !restart) || host_grant;
      tap_mem_wr    <= host_grant && host_write;
      tap_mem_addr  <= (next_read && !restart) ? next_tap_index : host_addr;
      tap_mem_wdata <= host_wdata;
    end
  end

  sram_1p_256x16 u_taps (
    .clk     (clk),
    .en      (tap_mem_en),
    .wr      (tap_mem_wr),
    .addr    (tap_mem_addr),
    .wr_data (tap_mem_wdata),
    .wr_mask ({16{1'b1}}),
    .rd_data (tap_mem_rdata)
  );

  // STEP PIPELINE

  // Flags of each step follow it from the tap read (stage 0) to the
  // accumulators (stage 6).
  logic [6:1] valid_stage;
  logic [3:1] read_stage;
  logic [6:1] first_stage;
  logic [6:1] last_stage;
  logic [6:1] half_stage;
  logic [6:1] phase_stage;
  logic [4:1] blank_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
      read_stage  <= '0;
      first_stage <= '0;
      last_stage  <= '0;
      half_stage  <= '0;
      phase_stage <= '0;
      blank_stage <= '0;
    end else if (restart) begin
      valid_stage <= '0;
      read_stage  <= '0;
      last_stage  <= '0;
    end else begin
      valid_stage <= {valid_stage[5:1], sweep_active};
      read_stage  <= {read_stage[2:1], step_read};
      first_stage <= {first_stage[5:1], tap_index == 8'd0};
      last_stage  <= {last_stage[5:1], step_final};
      half_stage  <= {half_stage[5:1], sweep_half};
      phase_stage <= {phase_stage[5:1], sweep_phase};
      blank_stage <= {blank_stage[3:1], tap_index < sweep_blank};
    end
  end

  // READ PIPELINES

  // The tap SRAM is far from the lanes: its read data is registered at the
  // macro pins and taken down in two more stages. The history read is issued
  // two cycles after the tap read to meet it at the lanes.
  logic [15:0] tap_middle;
  logic [15:0] tap_lane;
  logic [31:0] history_pin;
  logic        history_command;
  logic [7:0]  history_command_slot;
  logic [9:0]  history_command_newest;  // only for checks
  logic [9:0]  history_read_newest;     // only for checks

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_pin                <= '0;
      tap_middle             <= '0;
      tap_lane               <= '0;
      history_pin            <= '0;
      history_command        <= 1'b0;
      history_command_slot   <= '0;
      history_command_newest <= '0;
      history_read           <= 1'b0;
      history_read_slot      <= '0;
      history_read_newest    <= '0;
    end else begin
      tap_pin     <= tap_mem_rdata;
      history_pin <= history_data;

      history_command        <= step_read && !restart;
      history_command_slot   <= slot_index;
      history_command_newest <= sweep_newest;
      history_read           <= history_command && !restart;
      history_read_slot      <= history_command_slot;
      history_read_newest    <= history_command_newest;

      if (read_stage[2]) begin
        tap_middle <= tap_pin;
      end
      if (read_stage[3]) begin
        tap_lane <= tap_middle;
      end
    end
  end

  // MAC LANES

  // Each 16x16 product takes two cycles: the sample times the tap's low and
  // high bytes, then their sum.
  for (genvar lane = 0; lane < MAC_LANES; lane++) begin : g_lane
    logic signed [15:0] sample;
    logic signed [24:0] partial_low;
    logic signed [23:0] partial_high;
    logic signed [31:0] product;

    if (SINGLE_LANE) begin : g_shared
      assign sample = blank_stage[4] ? 16'sd0
                    : half_stage[4] ? history_pin[31:16] : history_pin[15:0];
    end else begin : g_split
      assign sample = blank_stage[4] ? 16'sd0 : history_pin[16*lane +: 16];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        partial_low  <= '0;
        partial_high <= '0;
        product      <= '0;
      end else begin
        partial_low  <= sample * signed'({1'b0, tap_lane[7:0]});
        partial_high <= sample * signed'(tap_lane[15:8]);
        product      <= (32'(partial_high) <<< 8) + 32'(partial_low);
      end
    end
  end

  // ACCUMULATORS

  logic signed [39:0] acc_i;
  logic signed [39:0] acc_q;
  logic signed [39:0] addend_i;
  logic signed [39:0] addend_q;
  logic signed [39:0] next_acc_i;
  logic signed [39:0] next_acc_q;
  logic               use_i;
  logic               use_q;
  logic signed [39:0] result_i;
  logic signed [39:0] result_q;
  logic               result_valid;
  logic               result_phase;

  assign addend_i = 40'(g_lane[0].product);
  assign addend_q = 40'(g_lane[MAC_LANES-1].product);
  assign next_acc_i = first_stage[6] ? addend_i : acc_i + addend_i;
  assign next_acc_q = first_stage[6] ? addend_q : acc_q + addend_q;
  assign use_i = valid_stage[6] && !(SINGLE_LANE && half_stage[6]);
  assign use_q = valid_stage[6] && !(SINGLE_LANE && !half_stage[6]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i        <= '0;
      acc_q        <= '0;
      result_i     <= '0;
      result_q     <= '0;
      result_valid <= 1'b0;
      result_phase <= 1'b0;
    end else if (restart) begin
      result_valid <= 1'b0;
    end else begin
      if (use_i) begin
        acc_i <= next_acc_i;
      end
      if (use_q) begin
        acc_q <= next_acc_q;
      end
      result_valid <= last_stage[6];
      if (last_stage[6]) begin
        result_i     <= use_i ? next_acc_i : acc_i;
        result_q     <= use_q ? next_acc_q : acc_q;
        result_phase <= phase_stage[6];
      end
    end
  end

  // OUTPUT SCALING

  function automatic logic signed [15:0] saturate_16(input logic signed [39:0] value);
    if (value > 40'sd32767) begin
      return 16'sd32767;
    end else if (value < -40'sd32768) begin
      return -16'sd32768;
    end else begin
      return value[15:0];
    end
  endfunction

  function automatic logic signed [7:0] saturate_8(input logic signed [15:0] value);
    if (value > 16'sd127) begin
      return 8'sd127;
    end else if (value < -16'sd128) begin
      return -8'sd128;
    end else begin
      return value[7:0];
    end
  endfunction

  logic signed [39:0] scaled_i;
  logic signed [39:0] scaled_q;
  logic signed [15:0] scaled_symbol;

  assign scaled_i = result_i >>> out_shift;
  assign scaled_q = result_q >>> out_shift;
  assign scaled_symbol = mf_i >>> symbol_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mf_valid  <= 1'b0;
      mf_phase  <= 1'b0;
      mf_i      <= '0;
      mf_q      <= '0;
      sym_valid <= 1'b0;
      sym_data  <= '0;
    end else if (restart) begin
      mf_valid  <= 1'b0;
      sym_valid <= 1'b0;
    end else begin
      mf_valid  <= result_valid;
      sym_valid <= mf_valid && !mf_phase;
      if (result_valid) begin
        mf_phase <= result_phase;
        mf_i     <= saturate_16(scaled_i);
        mf_q     <= saturate_16(scaled_q);
      end
      if (mf_valid && !mf_phase) begin
        sym_data <= saturate_8(scaled_symbol);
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

  // A history read of a slot written again since the sweep's strobe, or in
  // the same cycle, reads the wrong sample. The slot's distance after the
  // newest sample tells how many writes it can take.
  logic [9:0] writes_since_strobe;
  logic [8:0] writes_allowed;

  assign writes_since_strobe = write_sequence - history_read_newest + 10'(in_valid) - 10'd1;
  assign writes_allowed = 9'(8'(history_read_slot - history_read_newest[7:0] - 8'd1)) + 9'd1;

  history_read_in_time: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen || restart)
    history_read |-> (writes_since_strobe < 10'(writes_allowed)))
    else $error("matched_filter: history slot %0d overwritten before its read", history_read_slot);

  no_strobe_lost: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen || restart)
    !strobe_lost)
    else $error("matched_filter: strobe lost while another was pending");

  strobe_with_sample: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen || restart)
    mf_strobe |-> cic_valid)
    else $error("matched_filter: strobe without a sample");

endmodule
