`timescale 1ns / 1ps
// Unit bench for the channel selector, run into the decoder and the frame output.
module channel_select_tb;

  localparam int          PERIOD = 64;                 // cycles a symbol, shortened for the bench
  localparam logic [15:0] START  = 16'hEB90;
  localparam logic [63:0] TAIL   = 64'hC5C5_C5C5_C5C5_C579;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.571 clk = !clk;

  // DUT

  logic [3:0][7:0]  sym_data;
  logic [3:0]       sym_valid;
  logic [3:0]       carrier_lock;
  logic [3:0]       symbol_lock;
  logic [3:0]       squelch;
  logic [3:0][15:0] snr;
  logic [3:0]       snr_valid;
  logic [15:0]      hysteresis = 16'd256;
  logic             manual = 1'b0;
  logic [1:0]       manual_channel = 2'd0;
  logic             decoding;
  logic             start_found;
  logic             abandon;
  logic             symbol_valid;
  logic [7:0]       symbol_data;
  logic             symbol_ready;
  logic [1:0]       channel;
  logic             channel_valid;
  logic [3:0]       aligned;
  logic [3:0]       inverted;
  logic [3:0]       carrier_locked;
  logic [3:0]       symbol_locked;
  logic             frame_pending;
  logic [10:0]      frame_length;
  logic             read_en;
  logic [7:0]       read_addr;
  logic [31:0]      read_data;
  logic             frame_taken;
  logic [1:0]       buffer_full;
  logic             cltu_done;
  logic             cltu_abandoned;
  logic             cltu_oversize;
  logic             start_dropped;
  logic             block_corrected;
  logic             frame_sent;
  logic [7:0]       frm_data;
  logic             frm_valid;
  logic             frm_last;

  channel_select u_select (
    .clk            (clk),
    .rst_n          (rst_n),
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
    .abandon        (abandon),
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

  cltu_decoder u_decoder (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .start_found     (start_found),
    .abandon         (abandon),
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

  frame_output u_output (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .frame_pending (frame_pending),
    .frame_length  (frame_length),
    .read_en       (read_en),
    .read_addr     (read_addr),
    .read_data     (read_data),
    .frame_taken   (frame_taken),
    .frm_data      (frm_data),
    .frm_valid     (frm_valid),
    .frm_last      (frm_last),
    .frm_ready     (1'b1)
  );

  int errors = 0;

  task automatic fail(input string message);
    $error("%s", message);
    errors++;
  endtask

  // TRANSMITTED STREAM

  // One bit stream for all channels; idle bits alternate
  bit stream [int];
  int symbol_index = 0;                               // next symbol of a channel with no delay

  function automatic bit stream_bit(input int index);
    return stream.exists(index) ? stream[index] : index[0];
  endfunction

  function automatic logic [63:0] encode(input logic [55:0] info);
    logic [6:0] parity;
    logic       feedback;
    parity = '0;
    for (int bit_number = 55; bit_number >= 0; bit_number--) begin
      feedback = parity[6] ^ info[bit_number];
      parity   = {parity[5:0], 1'b0};
      if (feedback) begin
        parity = parity ^ 7'b100_0101;
      end
    end
    return {info, ~parity, 1'b0};
  endfunction

  byte expected[$];
  int  frames_expected = 0;

  // Places a CLTU a little ahead of every channel and returns its end
  function automatic int queue_cltu(input int blocks);
    int          position;
    logic [55:0] info;
    logic [63:0] block;
    position = symbol_index + 24;
    for (int bit_number = 15; bit_number >= 0; bit_number--) begin
      stream[position++] = START[bit_number];
    end
    for (int index = 0; index < blocks; index++) begin
      info  = {24'($urandom()), 32'($urandom())};
      block = encode(info);
      for (int bit_number = 63; bit_number >= 0; bit_number--) begin
        stream[position++] = block[bit_number];
      end
      for (int byte_number = 0; byte_number < 7; byte_number++) begin
        expected.push_back(info[55 - 8 * byte_number -: 8]);
      end
    end
    for (int bit_number = 63; bit_number >= 0; bit_number--) begin
      stream[position++] = TAIL[bit_number];
    end
    frames_expected++;
    return position;
  endfunction

  // CHANNELS

  int delay [4]    = '{0, 10, 30, 60};
  bit polarity [4] = '{0, 1, 0, 1};
  bit locked [4]   = '{1, 1, 1, 1};
  bit quiet [4]    = '{0, 0, 0, 0};
  int level [4]    = '{1000, 2000, 3000, 1500};

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle % PERIOD == PERIOD - 1) begin
      symbol_index <= symbol_index + 1;
    end
  end

  for (genvar ch = 0; ch < 4; ch++) begin : g_channel
    bit value;

    always @(posedge clk) begin
      sym_valid[ch] <= 1'b0;
      snr_valid[ch] <= (cycle % PERIOD == 5);
      snr[ch]       <= 16'(level[ch]);
      carrier_lock[ch] <= locked[ch];
      symbol_lock[ch]  <= locked[ch];
      squelch[ch]      <= quiet[ch];
      if (cycle % PERIOD == 16 * ch + 3) begin
        value = stream_bit(symbol_index - delay[ch]) ^ polarity[ch];
        sym_valid[ch] <= 1'b1;
        sym_data[ch]  <= value ? 8'(30 + $urandom_range(90)) : 8'(-30 - $urandom_range(90));
      end
    end
  end

  // MONITORS

  int cltu_count = 0;
  int abandoned_count = 0;

  always @(posedge clk) begin
    cltu_count      += cltu_done;
    abandoned_count += cltu_abandoned;
    if (frm_valid) begin
      if (expected.size() == 0) begin
        fail($sformatf("unexpected frame byte %02h", frm_data));
      end else begin
        byte want;
        want = expected.pop_front();
        if (frm_data !== want) fail($sformatf("frame byte %02h, expected %02h", frm_data, want));
      end
    end
  end

  // Each codeblock must be read from one channel
  int  issued = 0;
  logic [1:0] block_channel;

  always @(posedge clk) begin
    if (start_found) begin
      issued = 0;
    end else if (u_select.issue) begin
      if ((issued % 64 != 0) && (u_select.channel != block_channel)) begin
        fail($sformatf("channel changed inside a codeblock at symbol %0d", issued));
      end
      block_channel = u_select.channel;
      issued++;
    end
  end

  // One start for each start sequence taken
  logic start_before = 1'b0;

  always @(posedge clk) begin
    if (start_found && (start_before || decoding)) fail("start taken twice");
    start_before <= start_found;
  end

  // Channel selected as each of channels 0 and 1 finds a start sequence
  bit       watch_starts = 1'b0;
  bit [1:0] found_while_selected = '0;
  bit [1:0] found_elsewhere = '0;

  always @(posedge clk) begin
    for (int ch = 0; ch < 2; ch++) begin
      if (watch_starts && u_select.detect[ch]) begin
        if (channel_valid && channel == 2'(ch)) found_while_selected[ch] = 1'b1;
        else found_elsewhere[ch] = 1'b1;
      end
    end
  end

  task automatic wait_symbols(input int count);
    repeat (count * PERIOD) @(posedge clk);
  endtask

  task automatic wait_until_symbol(input int index);
    while (symbol_index < index) @(posedge clk);
  endtask

  task automatic expect_channel(input int want, input string where);
    if (!channel_valid || (channel != 2'(want))) begin
      fail($sformatf("%s: channel %0d (valid %0b), expected %0d", where, channel, channel_valid, want));
    end
  endtask

  // TESTS

  int cltu_end;
  int start_last;
  bit used_channel2;
  logic [1:0] last_channel;

  initial begin
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    wait_symbols(40);
    expect_channel(2, "highest SNR");

    // Four channels, spread over 60 symbols, two of them inverted
    cltu_end = queue_cltu(5);
    wait_until_symbol(cltu_end + 80);
    if (aligned !== 4'b1111) fail($sformatf("aligned %b after the first CLTU", aligned));
    if (inverted !== 4'b1010) fail($sformatf("inverted %b after the first CLTU", inverted));
    expect_channel(2, "first CLTU");

    // Selected channel squelched between CLTUs: the next best takes over
    quiet[2] = 1'b1;
    wait_symbols(4);
    expect_channel(1, "after squelch");
    cltu_end = queue_cltu(4);
    wait_until_symbol(cltu_end + 80);

    // Inside a CLTU a better channel within the hysteresis is not taken
    cltu_end = queue_cltu(12);
    wait_until_symbol(cltu_end - 600);
    level[3] = 2200;
    wait_symbols(150);
    expect_channel(1, "within hysteresis");
    level[3] = 2400;
    wait_symbols(100);
    expect_channel(3, "beyond hysteresis");
    wait_until_symbol(cltu_end + 80);

    // Channel 2 re-locks inverted inside a CLTU, then the selected channel fades
    quiet[2] = 1'b0;
    level    = '{1000, 3000, 2000, 1500};
    wait_symbols(10);
    expect_channel(1, "before the re-lock case");
    cltu_end = queue_cltu(40);
    wait_until_symbol(cltu_end - 40 * 64 + 300);
    locked[2] = 1'b0;
    wait_symbols(20);
    polarity[2] = 1'b1;
    locked[2]   = 1'b1;
    level[2]    = 4000;
    wait_symbols(200);
    if (aligned[2]) fail("re-locked channel kept its alignment");
    quiet[1] = 1'b1;
    used_channel2 = 1'b0;
    while (decoding) begin
      last_channel = channel;
      @(posedge clk);
      if (decoding && channel_valid && (channel == 2'd2)) used_channel2 = 1'b1;
    end
    if (used_channel2) fail("a channel without this CLTU's alignment was selected");
    if (last_channel != 2'd3) fail($sformatf("CLTU ended on channel %0d, expected 3", last_channel));
    wait_until_symbol(cltu_end + 80);

    // Between CLTUs the re-locked channel is best and finds its own start
    expect_channel(2, "re-locked channel between CLTUs");
    cltu_end = queue_cltu(3);
    wait_until_symbol(cltu_end + 80);
    if (inverted[2] !== 1'b1) fail("re-locked channel polarity");

    // Manual choice
    quiet[1]       = 1'b0;
    manual         = 1'b1;
    manual_channel = 2'd0;
    wait_symbols(2);
    expect_channel(0, "manual");
    cltu_end = queue_cltu(3);
    wait_until_symbol(cltu_end + 80);
    manual = 1'b0;

    // The search swaps 1 to 0 to 1 while the start sequence ends on channel 0
    // and then on channel 1, so each channel finds it while the other one is
    // selected
    quiet      = '{0, 0, 1, 1};
    delay      = '{0, 1, 30, 60};
    hysteresis = 16'd0;
    level      = '{2000, 2001, 0, 0};
    wait_symbols(4);
    expect_channel(1, "before the swap case");
    cltu_end = queue_cltu(3);
    start_last = cltu_end - 3 * 64 - 64 - 1;
    watch_starts = 1'b1;
    wait_until_symbol(start_last + delay[0]);
    level = '{2001, 2000, 0, 0};
    wait_until_symbol(start_last + delay[1] + 1);
    watch_starts = 1'b0;
    level = '{2000, 2001, 0, 0};
    wait_until_symbol(cltu_end + 80);
    if (found_while_selected != 2'b00 || found_elsewhere != 2'b11) begin
      fail($sformatf("swap case not reached: found on %b while selected, on %b while not", found_while_selected,
                     found_elsewhere));
    end
    if (cltu_count != frames_expected) fail("CLTU lost while the search swapped channels");
    hysteresis = 16'd256;

    wait_symbols(20);
    if (cltu_count != frames_expected) fail($sformatf("%0d CLTUs ended, %0d sent", cltu_count, frames_expected));
    if (abandoned_count != 0) fail($sformatf("%0d CLTUs abandoned", abandoned_count));
    if (expected.size() != 0) fail($sformatf("%0d frame bytes missing", expected.size()));

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #60ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
