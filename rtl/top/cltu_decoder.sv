// CLTU decoder: BCH(63,56) correction, tail detection and frame buffer fill.
module cltu_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Selector
  input  logic        start_found,
  input  logic        abandon,      // from the selector: the CLTU can't go on
  input  logic        sym_valid,
  input  logic [7:0]  sym_data,
  output logic        sym_ready,
  output logic        decoding,

  // Frame output
  output logic        frame_pending,
  output logic [10:0] frame_length,
  input  logic        read_en,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data,
  input  logic        frame_taken,

  // Status and events
  output logic [1:0]  buffer_full,
  output logic        cltu_done,
  output logic        cltu_abandoned,
  output logic        cltu_oversize,
  output logic        start_dropped,
  output logic        block_corrected,
  output logic        frame_sent
);

  localparam logic [63:0] TAIL_SEQUENCE = 64'hC5C5_C5C5_C5C5_C579;
  localparam logic [6:0]  GENERATOR     = 7'b100_0101;      // x^7 + x^6 + x^2 + 1
  localparam logic [6:0]  PARITY_OFFSET = 7'b000_1110;      // syndrome of the complemented parity
  localparam logic [7:0]  MAX_BLOCKS    = 8'd147;

  // Syndrome left by a single error at transmitted bit `position` (0 is the first bit).
  function automatic logic [6:0] error_syndrome(input int position);
    logic [6:0] remainder;
    remainder = 7'd1;
    for (int step = 0; step < 69 - position; step++) begin
      remainder = {remainder[5:0], 1'b0} ^ (remainder[6] ? GENERATOR : 7'd0);
    end
    return remainder;
  endfunction

  // CLOCK GATE

  logic block_clk;

  // The codeblock datapath only runs inside a CLTU. It is left between
  // codeblocks with every register at its reset value, so no clear is needed
  // on the edge that starts the next CLTU, which the gate does not pass.
  clock_gate u_block_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (decoding),
    .scan_en (scan_en),
    .gclk    (block_clk)
  );

  // CODEBLOCK DATAPATH

  logic        sym_take;
  logic        hard_bit;
  logic [5:0]  bit_index;
  logic [6:0]  syndrome;
  logic [1:0]  tail_misses;
  logic [55:0] info;
  logic        block_end;
  logic        result_valid;
  logic [55:0] result_data;
  logic        result_clean;
  logic        result_correctable;
  logic        result_tail;
  logic        writing;
  logic [2:0]  byte_index;
  logic        store_block;

  logic abandon_now;

  assign sym_ready      = decoding && !block_end && !result_valid && !writing;
  assign sym_take       = sym_valid && sym_ready;
  assign abandon_now    = abandon && sym_ready && !sym_valid;
  assign hard_bit  = !sym_data[7] && (sym_data[6:0] != 7'd0);

  // Error pattern from the syndrome
  logic [6:0]  syndrome_fixed;
  logic [62:0] error_bits;

  assign syndrome_fixed = syndrome ^ PARITY_OFFSET;

  for (genvar position = 0; position < 63; position++) begin : g_locate
    localparam logic [6:0] SYNDROME_AT = error_syndrome(position);
    assign error_bits[62 - position] = (syndrome_fixed == SYNDROME_AT);
  end

  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_index          <= '0;
      syndrome           <= '0;
      tail_misses        <= '0;
      info               <= '0;
      block_end          <= 1'b0;
      result_valid       <= 1'b0;
      result_data        <= '0;
      result_clean       <= 1'b0;
      result_correctable <= 1'b0;
      result_tail        <= 1'b0;
      writing            <= 1'b0;
      byte_index         <= '0;
    end else if (abandon_now) begin
      // A CLTU left in mid-codeblock returns the datapath to its reset values
      bit_index   <= '0;
      syndrome    <= '0;
      tail_misses <= '0;
      info        <= '0;
    end else begin
      // Serial syndrome, tail compare and information bits
      if (sym_take) begin
        bit_index <= bit_index + 6'd1;
        if (bit_index != 6'd63) begin
          syndrome <= {syndrome[5:0], 1'b0} ^ ((syndrome[6] ^ hard_bit) ? GENERATOR : 7'd0);
          if ((hard_bit != TAIL_SEQUENCE[63 - bit_index]) && (tail_misses != 2'd2)) begin
            tail_misses <= tail_misses + 2'd1;
          end
        end
        if (bit_index < 6'd56) begin
          info <= {info[54:0], hard_bit};
        end
        if (bit_index == 6'd63) begin
          block_end <= 1'b1;
        end
      end

      // Correction
      if (block_end) begin
        block_end          <= 1'b0;
        result_valid       <= 1'b1;
        result_data        <= info ^ error_bits[62:7];
        result_clean       <= (syndrome_fixed == 7'd0);
        result_correctable <= |error_bits;
        result_tail        <= (tail_misses != 2'd2);
        syndrome           <= '0;
        tail_misses        <= '0;
      end

      if (result_valid) begin
        result_valid <= 1'b0;
        writing      <= store_block;
        byte_index   <= '0;
      end

      // Seven bytes, first byte first
      if (writing) begin
        byte_index  <= byte_index + 3'd1;
        result_data <= {result_data[47:0], 8'd0};
        if (byte_index == 3'd6) begin
          writing <= 1'b0;
        end
      end
    end
  end

  // CLTU CONTROL

  logic [1:0]       full;
  logic             fill_select;
  logic             out_select;
  logic [7:0]       block_count;
  logic [10:0]      byte_count;
  logic [1:0][10:0] length;
  logic             cltu_ends;
  logic             frame_closes;

  assign store_block = !result_tail && (block_count != MAX_BLOCKS) && (result_clean || result_correctable);
  assign cltu_ends   = result_valid && !store_block;
  assign frame_closes = result_valid && result_tail && (byte_count != 11'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoding        <= 1'b0;
      full            <= '0;
      fill_select     <= 1'b0;
      out_select      <= 1'b0;
      block_count     <= '0;
      byte_count      <= '0;
      length          <= '0;
      cltu_done       <= 1'b0;
      cltu_abandoned  <= 1'b0;
      cltu_oversize   <= 1'b0;
      start_dropped   <= 1'b0;
      block_corrected <= 1'b0;
      frame_sent      <= 1'b0;
    end else begin
      cltu_done       <= 1'b0;
      cltu_abandoned  <= 1'b0;
      cltu_oversize   <= 1'b0;
      start_dropped   <= 1'b0;
      block_corrected <= 1'b0;
      frame_sent      <= frame_taken;

      // Start of a CLTU
      if (!decoding && start_found) begin
        if (full[fill_select]) begin
          start_dropped <= 1'b1;
        end else begin
          decoding    <= 1'b1;
          block_count <= '0;
          byte_count  <= '0;
        end
      end

      // Outcome of each codeblock
      if (result_valid) begin
        if (cltu_ends) begin
          decoding <= 1'b0;
        end
        if (result_tail) begin
          cltu_done <= 1'b1;
        end else if (block_count == MAX_BLOCKS) begin
          cltu_oversize <= 1'b1;
        end else if (!store_block) begin
          cltu_abandoned <= 1'b1;
        end else begin
          block_count     <= block_count + 8'd1;
          block_corrected <= !result_clean;
        end
      end

      if (abandon_now) begin
        decoding       <= 1'b0;
        cltu_abandoned <= 1'b1;
      end

      if (writing) begin
        byte_count <= byte_count + 11'd1;
      end

      // Buffer hand-over
      if (frame_closes) begin
        full[fill_select]   <= 1'b1;
        length[fill_select] <= byte_count[10] ? 11'd1024 : byte_count;
        fill_select         <= !fill_select;
      end
      if (frame_taken) begin
        full[out_select] <= 1'b0;
        out_select       <= !out_select;
      end
    end
  end

  assign buffer_full   = full;
  assign frame_pending = full[out_select];
  assign frame_length  = length[out_select];

  // FRAME BUFFERS

  logic             byte_write;
  logic [1:0]       port_en;
  logic [1:0]       port_wr;
  logic [1:0][7:0]  port_addr;
  logic [1:0][7:0]  port_byte;
  logic [1:0][3:0]  port_lanes;
  logic [1:0][31:0] buffer_rdata;
  logic [1:0][31:0] buffer_rdata_q;

  // Bytes past the 1,024th are dropped
  assign byte_write = writing && !byte_count[10];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_en    <= '0;
      port_wr    <= '0;
      port_addr  <= '0;
      port_byte  <= '0;
      port_lanes <= '0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (byte_write && (fill_select == buffer[0])) begin
          port_en[buffer]    <= 1'b1;
          port_wr[buffer]    <= 1'b1;
          port_addr[buffer]  <= byte_count[9:2];
          port_byte[buffer]  <= result_data[55:48];
          port_lanes[buffer] <= 4'b0001 << byte_count[1:0];
        end else begin
          port_en[buffer]    <= read_en && (out_select == buffer[0]);
          port_wr[buffer]    <= 1'b0;
          port_addr[buffer]  <= read_addr;
          port_lanes[buffer] <= '0;
        end
      end
    end
  end

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    sram_1p_256x32 u_frame_buffer (
      .clk     (clk),
      .en      (port_en[buffer]),
      .wr      (port_wr[buffer]),
      .addr    (port_addr[buffer]),
      .wr_data ({4{port_byte[buffer]}}),
      .wr_mask ({{8{port_lanes[buffer][3]}}, {8{port_lanes[buffer][2]}},
                 {8{port_lanes[buffer][1]}}, {8{port_lanes[buffer][0]}}}),
      .rd_data (buffer_rdata[buffer])
    );
  end

  // Read data is registered at the macro pins, with nothing in between,
  // because the macro's clock-to-output takes most of the cycle.
  always_ff @(posedge clk) begin
    buffer_rdata_q <= buffer_rdata;
  end

  assign read_data = buffer_rdata_q[out_select];

endmodule
