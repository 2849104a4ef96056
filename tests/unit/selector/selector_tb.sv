`timescale 1ns / 1ps
// Selector, decoder and frame output with each channel's stream, locks, squelch and SNR set directly.
`ifndef ABANDON_PORT
`define ABANDON_PORT abandon
`endif

module selector_tb;

  localparam logic [15:0] START = 16'hEB90;
  localparam logic [63:0] TAIL  = 64'hC5C5_C5C5_C5C5_C579;
  localparam longint      SILENCE = 1 << 20;        // clk cycles
  localparam int          AT_ONCE = 32;             // clk cycles allowed for an abandon "at once"

  int period = 547;                                  // clk cycles a symbol, 256 ksymbol/s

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
`ifndef NO_ABANDON_PORT
    .`ABANDON_PORT  (abandon),
`endif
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
`ifndef NO_ABANDON_PORT
    .`ABANDON_PORT   (abandon),
`endif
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

  int    errors = 0;
  int    case_errors = 0;
  string case_name = "";

  task automatic fail(input string message);
    $error("%s: %s", case_name, message);
    errors++;
    case_errors++;
  endtask

  // UPLINK STREAM
  // Idle alternating symbols wherever no CLTU is placed. Codeblock k of CLTU
  // c carries the bytes c, k, A5 hex and four random bytes, so a frame shows
  // where each of its codeblocks came from.

  bit     stream [longint];
  longint symbol_index = 0;
  longint cycle = 0;

  function automatic bit stream_bit(input longint index);
    return stream.exists(index) ? stream[index] : index[0];
  endfunction

  function automatic logic [63:0] encode(input logic [55:0] information);
    logic [6:0] parity;
    logic       feedback;
    parity = '0;
    for (int b = 55; b >= 0; b--) begin
      feedback = parity[6] ^ information[b];
      parity = {parity[5:0], 1'b0};
      if (feedback) begin
        parity ^= 7'b100_0101;
      end
    end
    return {information, ~parity, 1'b0};
  endfunction

  typedef logic [7:0] bytes_t [$];

  bytes_t cltu_bytes [int];
  longint cltu_first [int];                          // stream index of the first codeblock symbol
  longint cltu_last [int];                           // stream index of the last tail symbol
  int     cltu_blocks [int];
  int     next_cltu = 1;

  // Places a CLTU at stream index `at` and returns its number. Data that
  // shows a start sequence anywhere but at the start is drawn again.
  function automatic int place_cltu(input longint at, input int blocks);
    int          number;
    bit          clean;
    logic [55:0] information;
    logic [63:0] block;
    longint      position;
    bytes_t      contents;

    number = next_cltu++;
    do begin
      contents.delete();
      position = at;
      for (int b = 15; b >= 0; b--) begin
        stream[position++] = START[b];
      end
      for (int k = 0; k < blocks; k++) begin
        information = {8'(number), 8'(k + 1), 8'hA5, 32'($urandom())};
        for (int index = 6; index >= 0; index--) begin
          contents.push_back(information[8 * index +: 8]);
        end
        block = encode(information);
        for (int b = 63; b >= 0; b--) begin
          stream[position++] = block[b];
        end
      end
      for (int b = 63; b >= 0; b--) begin
        stream[position++] = TAIL[b];
      end
      clean = 1'b1;
      for (longint window = at - 15; window < position; window++) begin
        logic [15:0] bits;
        for (int offset = 0; offset < 16; offset++) begin
          bits = {bits[14:0], stream_bit(window + offset)};
        end
        if (window != at && (bits == START || bits == ~START)) begin
          clean = 1'b0;
        end
      end
    end while (!clean);

    cltu_bytes[number] = contents;
    cltu_first[number] = at + 16;
    cltu_last[number] = position - 1;
    cltu_blocks[number] = blocks;
    $display("[%0t] %s: CLTU %0d of %0d codeblocks from symbol %0d to %0d", $time, case_name, number, blocks,
             at, position - 1);
    return number;
  endfunction

  // CHANNELS
  // Channel ch sends stream symbol (symbol_index - delay[ch]) in its own
  // slot of each symbol period. Locks and squelch follow `locked` and
  // `quiet` while the channel is enabled, and SNR reads 0 out of lock.

  int delay [4];
  bit polarity [4];
  bit locked [4];
  bit quiet [4];
  bit enabled [4];
  bit zero [4];
  int level [4];
  longint last_sent [4];                             // cycle of each channel's last symbol

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle % period == period - 1) begin
      symbol_index <= symbol_index + 1;
    end
  end

  for (genvar ch = 0; ch < 4; ch++) begin : g_channel
    always @(posedge clk) begin
      bit value;
      sym_valid[ch] <= 1'b0;
      snr_valid[ch] <= (cycle % period == 5);
      snr[ch] <= (locked[ch] && enabled[ch]) ? 16'(level[ch]) : 16'd0;
      carrier_lock[ch] <= locked[ch] && enabled[ch];
      symbol_lock[ch] <= locked[ch] && enabled[ch];
      squelch[ch] <= quiet[ch] && enabled[ch];
      if (cycle % period == 16 * ch + 3 && enabled[ch]) begin
        value = stream_bit(symbol_index - delay[ch]) ^ polarity[ch];
        sym_valid[ch] <= 1'b1;
        last_sent[ch] <= cycle;
        sym_data[ch] <= zero[ch] ? 8'd0 : (value ? 8'(30 + $urandom_range(90)) : 8'(-30 - $urandom_range(90)));
      end
    end
  end

  // Waits until channel ch has sent the stream symbol at `index`
  task automatic wait_sent(input int ch, input longint index);
    while (symbol_index - delay[ch] <= index) begin
      @(posedge clk);
    end
    @(posedge clk);
  endtask

  task automatic wait_symbols(input int count);
    longint target;
    target = symbol_index + count;
    while (symbol_index < target) begin
      @(posedge clk);
    end
  endtask

  // FRAMES AND EVENTS

  int     expected_frames [$];                       // CLTU numbers, in order
  bytes_t frame;
  int     frames_received;
  int     done_count;
  int     abandoned_count;
  int     oversize_count;
  int     dropped_count;
  int     corrected_count;
  int     sent_count;
  longint abandoned_at [$];

  function automatic string describe(input bytes_t contents);
    string text;
    text = $sformatf("%0d bytes, codeblocks", contents.size());
    for (int index = 0; index + 1 < contents.size(); index += 7) begin
      text = {text, $sformatf(" %0d.%0d", contents[index], contents[index + 1])};
    end
    return text;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      if (cltu_done) begin
        done_count++;
      end
      if (cltu_abandoned) begin
        abandoned_count++;
        abandoned_at.push_back(cycle);
        $display("[%0t] %s: CLTU abandoned at symbol %0d", $time, case_name, symbol_index);
      end
      if (cltu_oversize) begin
        oversize_count++;
      end
      if (start_dropped) begin
        dropped_count++;
      end
      if (block_corrected) begin
        corrected_count++;
      end
      if (frame_sent) begin
        sent_count++;
      end
      if (frm_valid) begin
        frame.push_back(frm_data);
        if (frm_last) begin
          frames_received++;
          if (expected_frames.size() == 0) begin
            fail($sformatf("frame of %s with none expected", describe(frame)));
          end else begin
            int number;
            number = expected_frames.pop_front();
            if (frame != cltu_bytes[number]) begin
              fail($sformatf("frame of %s, expected CLTU %0d whole (%s)", describe(frame), number,
                             describe(cltu_bytes[number])));
            end else begin
              $display("[%0t] %s: frame of CLTU %0d whole, %s", $time, case_name, number, describe(frame));
            end
          end
          frame.delete();
        end
      end
    end
  end

  // CASE FRAME

  int passed_cases = 0;
  int failed_cases = 0;

  task automatic begin_case(input string name);
    case_name = name;
    case_errors = 0;
    rst_n <= 1'b0;
    delay = '{0, 0, 0, 0};
    polarity = '{0, 0, 0, 0};
    locked = '{0, 0, 0, 0};
    quiet = '{0, 0, 0, 0};
    enabled = '{1, 1, 1, 1};
    zero = '{0, 0, 0, 0};
    level = '{1000, 1000, 1000, 1000};
    manual = 1'b0;
    manual_channel = 2'd0;
    repeat (4) @(posedge clk);
    expected_frames.delete();
    frame.delete();
    abandoned_at.delete();
    frames_received = 0;
    done_count = 0;
    abandoned_count = 0;
    oversize_count = 0;
    dropped_count = 0;
    corrected_count = 0;
    sent_count = 0;
    rst_n <= 1'b1;
    @(posedge clk);
  endtask

  // Waits for the decoder to leave its CLTU and the frame stream to drain,
  // then checks the case's events against the expected ones
  task automatic end_case(input int cltus, input int abandoned, input int corrected);
    longint limit;
    limit = cycle + 64 * period;
    while ((decoding || expected_frames.size() != 0 || frame.size() != 0) && cycle < limit) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (decoding) begin
      fail("the decoder is still inside a CLTU at the end");
    end
    foreach (expected_frames[index]) begin
      fail($sformatf("no frame of CLTU %0d", expected_frames[index]));
    end
    if (done_count != cltus) begin
      fail($sformatf("%0d CLTUs ended on their tail, expected %0d", done_count, cltus));
    end
    if (abandoned_count != abandoned) begin
      fail($sformatf("%0d CLTUs abandoned, expected %0d", abandoned_count, abandoned));
    end
    if (oversize_count != 0) begin
      fail($sformatf("%0d CLTUs oversize, expected none", oversize_count));
    end
    if (dropped_count != 0) begin
      fail($sformatf("%0d start sequences dropped, expected none", dropped_count));
    end
    if (corrected_count != corrected) begin
      fail($sformatf("%0d codeblocks corrected, expected %0d", corrected_count, corrected));
    end
    if (sent_count != frames_received) begin
      fail($sformatf("%0d frames counted as sent, %0d on the frame stream", sent_count, frames_received));
    end
    if (case_errors == 0) begin
      passed_cases++;
      $display("case %s passed: %0d CLTUs, %0d abandoned, %0d frames", case_name, done_count, abandoned_count,
               frames_received);
    end else begin
      failed_cases++;
      $display("case %s FAILED with %0d errors", case_name, case_errors);
    end
  endtask

  // The first abandon of the case must come within `window` cycles after `from`
  task automatic expect_abandon(input string event_name, input longint from, input longint window);
    longint limit;
    limit = from + window;
    while (abandoned_at.size() == 0 && cycle <= limit) begin
      @(posedge clk);
    end
    if (abandoned_at.size() == 0) begin
      fail($sformatf("no abandon within %0d cycles of %s", window, event_name));
    end else if (abandoned_at[0] < from) begin
      fail($sformatf("abandoned %0d cycles before %s", from - abandoned_at[0], event_name));
    end else begin
      $display("[%0t] %s: abandoned %0d cycles after %s", $time, case_name, abandoned_at[0] - from, event_name);
    end
  endtask

  task automatic expect_decoding(input string when);
    if (!decoding) begin
      fail($sformatf("the decoder left the CLTU %s", when));
    end
  endtask

  // CASES

  // Channel 0 alone is aligned. Channel 2 locks 20 symbols into the CLTU,
  // after its start sequence, and finds the next CLTU's start.
  task automatic splice_case();
    int     first;
    int     second;
    int     third;
    longint lost_at;

    begin_case("splice");
    locked = '{1, 0, 0, 0};
    level = '{3000, 1000, 2000, 1000};
    wait_symbols(40);
    first = place_cltu(symbol_index + 60, 6);
    second = place_cltu(cltu_last[first] + 51, 3);
    expected_frames.push_back(second);
    wait_sent(0, cltu_first[first] + 19);
    locked[2] = 1'b1;
    wait_sent(0, cltu_first[first] + 63);
    expect_decoding("before channel 0 was disabled");
    enabled[0] = 1'b0;
    lost_at = cycle;
    expect_abandon("channel 0's loss", lost_at, AT_ONCE);
    wait_sent(2, cltu_last[second]);
    wait_symbols(50);
    third = place_cltu(symbol_index + 20, 2);
    expected_frames.push_back(third);
    wait_sent(2, cltu_last[third]);
    end_case(2, 1, 0);
  endtask

  // Channel 1 is aligned 3 symbols behind but squelched when channel 0 is
  // lost, and released 300 symbols later
  task automatic squelched_member_case();
    int     first;
    int     second;
    longint lost_at;

    begin_case("squelched member");
    locked = '{1, 1, 0, 0};
    quiet = '{0, 1, 0, 0};
    delay = '{0, 3, 0, 0};
    level = '{3000, 1000, 1000, 1000};
    wait_symbols(40);
    first = place_cltu(symbol_index + 60, 12);
    wait_sent(0, cltu_first[first] + 63);
    if (aligned !== 4'b0011) begin
      fail($sformatf("aligned %b before the loss, expected 0011", aligned));
    end
    enabled[0] = 1'b0;
    lost_at = cycle;
    expect_abandon("channel 0's loss", lost_at, AT_ONCE);
    wait_symbols(300);
    quiet[1] = 1'b0;
    wait_sent(1, cltu_last[first]);
    wait_symbols(20);
    second = place_cltu(symbol_index + 20, 2);
    expected_frames.push_back(second);
    wait_sent(1, cltu_last[second]);
    end_case(1, 1, 0);
  endtask

  // As above in manual mode, with channel 1 not squelched and named in
  // MANUAL_CHANNEL 300 symbols after channel 0 was disabled
  task automatic manual_far_case();
    int     first;
    int     second;
    longint lost_at;
    longint written_at;

    begin_case("manual far channel");
    locked = '{1, 1, 0, 0};
    delay = '{0, 3, 0, 0};
    level = '{3000, 1000, 1000, 1000};
    manual = 1'b1;
    wait_symbols(40);
    first = place_cltu(symbol_index + 60, 12);
    wait_sent(0, cltu_first[first] + 63);
    enabled[0] = 1'b0;
    lost_at = cycle;
    wait_symbols(300);
    if (abandoned_at.size() != 0) begin
      $display("[%0t] %s: abandoned %0d cycles after channel 0's loss", $time, case_name, abandoned_at[0] - lost_at);
    end
    manual_channel = 2'd1;
    written_at = cycle;
    if (abandoned_at.size() == 0) begin
      expect_abandon("the MANUAL_CHANNEL write", written_at, period);
    end
    wait_sent(1, cltu_last[first]);
    wait_symbols(20);
    second = place_cltu(symbol_index + 20, 2);
    expected_frames.push_back(second);
    wait_sent(1, cltu_last[second]);
    end_case(1, 1, 0);
  endtask

  // Manual mode with no other channel: the silence counter ends the CLTU
  task automatic manual_silence_case();
    int     first;
    int     second;
    longint lost_at;

    begin_case("manual silence");
    locked = '{1, 0, 0, 0};
    manual = 1'b1;
    wait_symbols(40);
    first = place_cltu(symbol_index + 60, 12);
    wait_sent(0, cltu_first[first] + 63);
    enabled[0] = 1'b0;
    @(posedge clk);
    lost_at = last_sent[0];
    while (abandoned_at.size() == 0 && cycle < lost_at + SILENCE + AT_ONCE) begin
      @(posedge clk);
    end
    if (abandoned_at.size() == 0) begin
      fail($sformatf("no abandon %0d cycles after the last symbol", SILENCE + AT_ONCE));
    end else if (abandoned_at[0] < lost_at + SILENCE) begin
      fail($sformatf("abandoned %0d cycles after the last symbol, before the 2^20-cycle silence",
                     abandoned_at[0] - lost_at));
    end else begin
      $display("[%0t] %s: abandoned %0d cycles after the last symbol", $time, case_name, abandoned_at[0] - lost_at);
    end
    enabled[0] = 1'b1;
    wait_symbols(20);
    second = place_cltu(symbol_index + 20, 2);
    expected_frames.push_back(second);
    wait_sent(0, cltu_last[second]);
    end_case(1, 1, 0);
  endtask

  // Channel 1 leads channel 0 by 64 symbols and channel 2 lags it by 64.
  // Channel 0 is lost at 200, then channel 2, taken next for its SNR, at 300.
  task automatic chain_case();
    int     first;
    int     second;
    longint lost_at;

    begin_case("chain");
    locked = '{1, 1, 1, 0};
    level = '{3000, 1000, 2000, 1000};
    delay = '{64, 0, 128, 0};
    wait_symbols(40);
    first = place_cltu(symbol_index + 60, 10);
    wait_sent(0, cltu_first[first] + 199);
    if (aligned !== 4'b0111) begin
      fail($sformatf("aligned %b before the loss, expected 0111", aligned));
    end
    enabled[0] = 1'b0;
    wait_symbols(2);
    expect_decoding("at channel 0's loss");
    if (channel !== 2'd2 || channel_valid !== 1'b1) begin
      fail($sformatf("channel %0d (valid %b) selected after channel 0's loss, expected 2", channel, channel_valid));
    end
    wait_sent(2, cltu_first[first] + 299);
    expect_decoding("before channel 2 was disabled");
    enabled[2] = 1'b0;
    lost_at = cycle;
    expect_abandon("channel 2's loss", lost_at, AT_ONCE);
    wait_sent(2, cltu_last[first]);
    wait_symbols(20);
    second = place_cltu(symbol_index + 20, 2);
    expected_frames.push_back(second);
    wait_sent(1, cltu_last[second]);
    end_case(1, 1, 0);
  endtask

  // The selected channel's symbols turn to zero from its fourth codeblock,
  // with ENABLE kept, and its lock falls 107 symbols later. Channel 1 locks
  // then and carries the next CLTUs.
  task automatic zero_input_case();
    int     first;
    int     second;
    int     third;
    longint lost_at;

    begin_case("zero input");
    locked = '{1, 0, 0, 0};
    level = '{3000, 1000, 1000, 1000};
    wait_symbols(40);
    first = place_cltu(symbol_index + 60, 10);
    wait_sent(0, cltu_first[first] + 3 * 64 - 1);
    zero[0] = 1'b1;
    wait_symbols(107);
    expect_decoding("before the lock fell");
    locked[0] = 1'b0;
    locked[1] = 1'b1;
    lost_at = cycle;
    expect_abandon("channel 0's lock loss", lost_at, AT_ONCE);
    second = place_cltu(cltu_last[first] + 100, 4);
    third = place_cltu(cltu_last[second] + 300, 4);
    expected_frames.push_back(second);
    expected_frames.push_back(third);
    wait_sent(1, cltu_last[third]);
    end_case(2, 1, 1);
  endtask

  // Two aligned channels, channel 1 leading by `lead` symbols, and the
  // selected channel 0 lost after CLTU symbol `point` (from the first
  // codeblock symbol). A lagging channel that has not yet found the start
  // sequence at the loss can't take over, so that CLTU is abandoned and
  // decoded again from the lagging channel's start.
  task automatic switch_case(input int lead, input int point);
    int     first;
    bit     member;
    longint lost_at;

    begin_case($sformatf("switch lead %0d point %0d", lead, point));
    locked = '{1, 1, 0, 0};
    level = '{3000, 1000, 1000, 1000};
    if (lead >= 0) begin
      delay = '{lead, 0, 0, 0};
    end else begin
      delay = '{0, -lead, 0, 0};
    end
    member = lead >= 0 || -lead <= point + 1;
    wait_symbols(40);
    first = place_cltu(symbol_index + 100, 10);
    expected_frames.push_back(first);
    wait_sent(0, cltu_first[first] + point);
    enabled[0] = 1'b0;
    lost_at = cycle;
    if (!member) begin
      expect_abandon("channel 0's loss", lost_at, AT_ONCE);
    end
    while (!(channel === 2'd1 && channel_valid === 1'b1) && cycle <= lost_at + AT_ONCE) begin
      @(posedge clk);
    end
    if (!(channel === 2'd1 && channel_valid === 1'b1)) begin
      fail($sformatf("channel %0d (valid %b) selected %0d cycles after channel 0's loss, expected 1", channel,
                     channel_valid, AT_ONCE));
    end
    wait_sent(1, cltu_last[first]);
    end_case(1, member ? 0 : 1, 0);
  endtask

  // Leads of channel 1 over channel 0, and loss points: just after the start
  // sequence, the first codeblock's last and the second's first symbol, mid
  // codeblock, the last codeblock symbol and inside the tail
  int leads [] = '{-64, -63, -32, -1, 0, 1, 32, 63, 64};
  int points [] = '{-1, 63, 64, 100, 639, 670};

  // SEQUENCE

  initial begin
    string only;
    void'($value$plusargs("period=%d", period));
    if (!$value$plusargs("case=%s", only)) begin
      only = "all";
    end
    if (!(only inside {"all", "splice", "squelched", "manual", "silence", "chain", "zero", "sweep"})) begin
      $fatal(1, "no case named %s", only);
    end

    if (only inside {"all", "splice"}) splice_case();
    if (only inside {"all", "squelched"}) squelched_member_case();
    if (only inside {"all", "manual"}) manual_far_case();
    if (only inside {"all", "silence"}) manual_silence_case();
    if (only inside {"all", "chain"}) chain_case();
    if (only inside {"all", "zero"}) zero_input_case();
    if (only inside {"all", "sweep"}) begin
      foreach (leads[l]) begin
        foreach (points[p]) begin
          switch_case(leads[l], points[p]);
        end
      end
    end

    $display("selector cases: %0d passed, %0d failed", passed_cases, failed_cases);
    if (errors == 0 && failed_cases == 0 && passed_cases > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(1000ms);
    $error("watchdog at %0t", $time);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
