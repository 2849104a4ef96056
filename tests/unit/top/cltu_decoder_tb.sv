`timescale 1ns / 1ps
// Unit bench for the CLTU decoder and the frame output.
module cltu_decoder_tb;

  localparam logic [63:0] TAIL = 64'hC5C5_C5C5_C5C5_C579;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start_found = 1'b0;
  logic        sym_valid = 1'b0;
  logic [7:0]  sym_data = '0;
  logic        sym_ready;
  logic        decoding;
  logic        frame_pending;
  logic [10:0] frame_length;
  logic        read_en;
  logic [7:0]  read_addr;
  logic [31:0] read_data;
  logic        frame_taken;
  logic [1:0]  buffer_full;
  logic        cltu_done;
  logic        cltu_abandoned;
  logic        cltu_oversize;
  logic        start_dropped;
  logic        block_corrected;
  logic        frame_sent;
  logic [7:0]  frm_data;
  logic        frm_valid;
  logic        frm_last;
  logic        frm_ready = 1'b1;

  always #3.571 clk = !clk;

  cltu_decoder dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .start_found     (start_found),
    .abandon         (1'b0),
    .sym_valid       (sym_valid),
    .sym_data        (sym_data),
    .sym_ready       (sym_ready),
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

  frame_output out (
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
    .frm_ready     (frm_ready)
  );

  // REFERENCE ENCODER

  // Systematic encoding by division with x^7 + x^6 + x^2 + 1, parity complemented, filler 0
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

  // COUNTERS AND FRAME MONITOR

  int cltu_count;
  int abandoned_count;
  int oversize_count;
  int dropped_count;
  int corrected_count;
  int frame_count;
  int errors;
  int ready_percent = 100;
  bit monitor_on = 1'b1;

  byte expected[$];
  int  expected_ends[$];
  int  received_in_frame;

  always @(posedge clk) begin
    if (rst_n) begin
      cltu_count      += cltu_done;
      abandoned_count += cltu_abandoned;
      oversize_count  += cltu_oversize;
      dropped_count   += start_dropped;
      corrected_count += block_corrected;
      frame_count     += frame_sent;
    end
  end

  always @(posedge clk) begin
    if (rst_n && monitor_on && frm_valid && frm_ready) begin
      if (expected.size() == 0) begin
        $error("unexpected frame byte %02h", frm_data);
        errors++;
      end else begin
        byte want;
        want = expected.pop_front();
        received_in_frame++;
        if (frm_data !== want) begin
          $error("frame byte %0d is %02h, expected %02h", received_in_frame - 1, frm_data, want);
          errors++;
        end
        if (frm_last !== (received_in_frame == expected_ends[0])) begin
          $error("frm_last %0b at byte %0d of a %0d-byte frame", frm_last, received_in_frame - 1, expected_ends[0]);
          errors++;
        end
        if (frm_last) begin
          void'(expected_ends.pop_front());
          received_in_frame = 0;
        end
      end
    end
  end

  // Hold checks on the frame stream
  logic [7:0] held_data;
  logic       held_last;
  logic       was_stalled;

  always @(posedge clk) begin
    if (rst_n && was_stalled && ((frm_data !== held_data) || (frm_last !== held_last) || !frm_valid)) begin
      $error("frame stream changed while stalled");
      errors++;
    end
    was_stalled <= frm_valid && !frm_ready;
    held_data   <= frm_data;
    held_last   <= frm_last;
  end

  always @(negedge clk) begin
    frm_ready <= ($urandom_range(99) < ready_percent);
  end

  // DRIVER

  task automatic send_symbol(input logic bit_value);
    sym_valid <= 1'b1;
    sym_data  <= bit_value ? 8'sd40 + 8'($urandom_range(60)) : -8'sd40 - 8'($urandom_range(60));
    // Symbols after an abandoned codeblock are not taken
    do @(posedge clk); while (!sym_ready && decoding);
    sym_valid <= 1'b0;
    repeat ($urandom_range(3)) @(posedge clk);
  endtask

  task automatic send_block(input logic [63:0] block);
    for (int bit_number = 63; bit_number >= 0; bit_number--) begin
      send_symbol(block[bit_number]);
    end
  endtask

  task automatic start_cltu();
    @(posedge clk);
    while (decoding) @(posedge clk);
    start_found <= 1'b1;
    @(posedge clk);
    start_found <= 1'b0;
    @(posedge clk);
  endtask

  task automatic expect_frame(input logic [55:0] blocks[$], input int keep);
    int total;
    total = 0;
    foreach (blocks[index]) begin
      for (int byte_number = 0; byte_number < 7; byte_number++) begin
        if (total < keep) begin
          expected.push_back(blocks[index][55 - 8 * byte_number -: 8]);
          total++;
        end
      end
    end
    if (total > 0) begin
      expected_ends.push_back(total);
    end
  endtask

  task automatic wait_idle();
    int guard;
    guard = 0;
    while ((decoding || frame_pending || (expected.size() != 0)) && (guard < 200000)) begin
      @(posedge clk);
      guard++;
    end
    if (guard == 200000) begin
      $error("decoder did not go idle");
      errors++;
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic check_count(input string name, input int value, input int want);
    if (value != want) begin
      $error("%s is %0d, expected %0d", name, value, want);
      errors++;
    end
  endtask

  // Sends a CLTU of the given information words with one codeblock changed by `flips`
  task automatic run_cltu(input logic [55:0] blocks[$], input int changed, input logic [63:0] flips,
                          input logic [63:0] tail_flips);
    start_cltu();
    foreach (blocks[index]) begin
      send_block(encode(blocks[index]) ^ ((index == changed) ? flips : 64'd0));
    end
    send_block(TAIL ^ tail_flips);
  endtask

  // TESTS

  logic [55:0] blocks[$];
  int          count_before;

  initial begin
    errors = 0;
    received_in_frame = 0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    // Clean CLTU of three codeblocks
    blocks = '{56'h0123456789ABCD, 56'hFEDCBA98765432, 56'h00000000000000};
    expect_frame(blocks, 1024);
    run_cltu(blocks, -1, 64'd0, 64'd0);
    wait_idle();
    check_count("CLTU count", cltu_count, 1);
    check_count("frame count", frame_count, 1);
    check_count("corrected count", corrected_count, 0);

    // Every single error in a codeblock, filler bit included
    ready_percent = 70;
    for (int position = 0; position < 64; position++) begin
      blocks = '{56'($urandom()) << 24 | 56'($urandom()), 56'h5A5A5A5A5A5A5A};
      count_before = corrected_count;
      expect_frame(blocks, 1024);
      run_cltu(blocks, 0, 64'd1 << position, 64'd0);
      wait_idle();
      check_count($sformatf("corrections for error at bit %0d", position), corrected_count - count_before,
                  (position == 0) ? 0 : 1);
    end
    check_count("CLTU count", cltu_count, 65);
    check_count("abandoned count", abandoned_count, 0);

    // Double errors abandon the CLTU, on the first and on a later codeblock
    for (int trial = 0; trial < 120; trial++) begin
      int first;
      int second;
      first  = 1 + $urandom_range(62);
      second = 1 + $urandom_range(62);
      while (second == first) begin
        second = 1 + $urandom_range(62);
      end
      blocks = '{56'($urandom()), 56'($urandom()) << 20};
      run_cltu(blocks, trial % 2, (64'd1 << first) | (64'd1 << second), 64'd0);
      wait_idle();
    end
    check_count("abandoned count", abandoned_count, 120);
    check_count("CLTU count", cltu_count, 65);

    // Tail with one error still ends the CLTU
    for (int position = 1; position < 64; position += 5) begin
      blocks = '{56'h1122334455667 + 56'(position)};
      expect_frame(blocks, 1024);
      run_cltu(blocks, -1, 64'd0, 64'd1 << position);
      wait_idle();
    end
    check_count("CLTU count", cltu_count, 78);
    check_count("abandoned count", abandoned_count, 120);

    // CLTU with no codeblock gives no frame
    count_before = frame_count;
    run_cltu('{}, -1, 64'd0, 64'd0);
    wait_idle();
    check_count("frames from an empty CLTU", frame_count - count_before, 0);

    // Longest normal CLTU keeps 1,024 of its 1,029 bytes
    ready_percent = 100;
    blocks = '{};
    for (int index = 0; index < 147; index++) begin
      blocks.push_back({8'(index), 48'($urandom()) << 16 | 48'($urandom())});
    end
    expect_frame(blocks, 1024);
    run_cltu(blocks, -1, 64'd0, 64'd0);
    wait_idle();
    check_count("oversize count", oversize_count, 0);

    // The 148th codeblock is oversize
    count_before = frame_count;
    blocks.push_back(56'hABCDEF01234567);
    run_cltu(blocks, -1, 64'd0, 64'd0);
    wait_idle();
    check_count("oversize count", oversize_count, 1);
    check_count("frames from an oversize CLTU", frame_count - count_before, 0);

    // Two frames wait, a third start is dropped, then both leave in order
    ready_percent = 0;
    blocks = '{56'h11111111111111};
    expect_frame(blocks, 1024);
    run_cltu(blocks, -1, 64'd0, 64'd0);
    blocks = '{56'h22222222222222, 56'h33333333333333};
    expect_frame(blocks, 1024);
    run_cltu(blocks, -1, 64'd0, 64'd0);
    repeat (20) @(posedge clk);
    if (buffer_full !== 2'b11) begin
      $error("both buffers should be full, buffer_full is %b", buffer_full);
      errors++;
    end
    start_cltu();
    repeat (200) @(posedge clk);
    check_count("dropped count", dropped_count, 1);
    if (decoding) begin
      $error("a start was taken with both buffers full");
      errors++;
    end
    ready_percent = 50;
    wait_idle();

    // Reset while a frame is being sent
    ready_percent = 100;
    monitor_on = 1'b0;
    blocks = '{56'h44444444444444, 56'h55555555555555};
    run_cltu(blocks, -1, 64'd0, 64'd0);
    repeat (3) @(posedge clk);
    while (!frm_valid) @(posedge clk);
    repeat (3) @(posedge clk);
    rst_n <= 1'b0;
    #1;
    if (frm_valid || decoding || (buffer_full != 2'b00)) begin
      $error("frame stream or decoder active in reset");
      errors++;
    end
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    monitor_on = 1'b1;
    blocks = '{56'h66666666666666};
    expect_frame(blocks, 1024);
    run_cltu(blocks, -1, 64'd0, 64'd0);
    wait_idle();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #40ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
