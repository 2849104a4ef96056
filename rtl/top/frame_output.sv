// Frame output: sends each completed frame buffer as a byte stream.
module frame_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Frame buffers
  input  logic        frame_pending,
  input  logic [10:0] frame_length,
  output logic        read_en,
  output logic [7:0]  read_addr,
  input  logic [31:0] read_data,
  output logic        frame_taken,

  // Frame stream
  output logic [7:0]  frm_data,
  output logic        frm_valid,
  output logic        frm_last,
  input  logic        frm_ready
);

  // CLOCK GATE

  logic out_clk;

  // The unit only runs while a frame waits. The edge that takes the last
  // byte is still passed, because the buffer is released on that edge.
  clock_gate u_out_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (frame_pending),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  // WORD FETCH

  logic [8:0]       word_total;
  logic [8:0]       fetch_addr;
  logic [2:0]       fetch_pipe;
  logic [1:0]       queued;
  logic [1:0][31:0] queue;
  logic             queue_head;
  logic             queue_tail;
  logic             word_done;
  logic [1:0]       byte_lane;
  logic [10:0]      sent_count;
  logic             load_byte;
  logic             last_byte;
  logic [2:0]       words_ahead;

  assign word_total  = 9'(({1'b0, frame_length} + 12'd3) >> 2);
  assign words_ahead = 3'(queued) + 3'(fetch_pipe[0]) + 3'(fetch_pipe[1]) + 3'(fetch_pipe[2]);

  // Two words are held at most, counting those in the read pipeline
  assign read_en   = frame_pending && (fetch_addr != word_total) && (words_ahead < 3'd2);
  assign read_addr = fetch_addr[7:0];

  // BYTE OUTPUT

  assign load_byte   = (queued != 2'd0) && (!frm_valid || frm_ready);
  assign last_byte   = (sent_count == frame_length - 11'd1);
  assign word_done   = load_byte && ((byte_lane == 2'd3) || last_byte);
  assign frame_taken = frm_valid && frm_ready && frm_last;

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_addr <= '0;
      fetch_pipe <= '0;
      queued     <= '0;
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
      byte_lane  <= '0;
      sent_count <= '0;
    end else begin
      // Read data reaches the queue three cycles after the request
      fetch_pipe <= {fetch_pipe[1:0], read_en};
      if (read_en) begin
        fetch_addr <= fetch_addr + 9'd1;
      end

      if (fetch_pipe[2]) begin
        queue_tail <= !queue_tail;
      end

      case ({fetch_pipe[2], word_done})
        2'b10:   queued <= queued + 2'd1;
        2'b01:   queued <= queued - 2'd1;
        default: queued <= queued;
      endcase

      if (load_byte && !frame_taken) begin
        byte_lane  <= byte_lane + 2'd1;
        sent_count <= sent_count + 11'd1;
      end

      if (word_done) begin
        queue_head <= !queue_head;
      end

      // Ready for the next frame once the last byte is taken
      if (frame_taken) begin
        fetch_addr <= '0;
        queue_head <= 1'b0;
        queue_tail <= 1'b0;
        byte_lane  <= '0;
        sent_count <= '0;
      end
    end
  end

  // OUTPUT REGISTER
  // The pins are cleared through the D inputs, on the edge after the core
  // reset is applied, so they change within their output budget. The gate
  // is open while the reset is asserted.
  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      frm_valid <= 1'b0;
      frm_last  <= 1'b0;
      frm_data  <= '0;
    end else if (frame_taken) begin
      frm_valid <= 1'b0;
      frm_last  <= 1'b0;
    end else if (load_byte) begin
      frm_valid <= 1'b1;
      frm_last  <= last_byte;
      frm_data  <= queue[queue_head][8 * byte_lane +: 8];
    end else if (frm_ready) begin
      frm_valid <= 1'b0;
    end
  end

  always_ff @(posedge out_clk) begin
    if (fetch_pipe[2]) begin
      queue[queue_tail] <= read_data;
    end
  end

endmodule
