// Unit test of one receive port from the RGMII pins to the core-side FIFO reads.
`timescale 1ns / 1ps
module tb_rx_port;
  import switch_pkg::*;

  localparam realtime RX_HALF   = 4.0;    // 125 MHz
  localparam realtime CORE_HALF = 6.4;    // 78.125 MHz

  // CLOCKS AND DUT
  logic        rx_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        rx_reset_request = 1'b1;
  logic        core_reset = 1'b1;
  logic        core_ready = 1'b0;
  logic [3:0]  rgmii_rxd = '0;
  logic        rgmii_rx_ctl = 1'b0;
  logic        read_request;
  logic [35:0] read_word;
  logic [9:0]  words_available;
  logic        reader_enable = 1'b1;
  logic        ignore_words = 1'b0;     // words of a frame cut by a reset
  logic        force_read = 1'b0;       // a request the reader's count does not allow
  logic        expect_data_kind = 1'b0;
  logic [15:0] runt_count_gray;
  logic [15:0] discard_count_gray;

  always #(RX_HALF) rx_clk = !rx_clk;
  always #(CORE_HALF) core_clk = !core_clk;

  rx_port dut (
    .rx_clk           (rx_clk),
    .rx_reset_request (rx_reset_request),
    .rgmii_rxd        (rgmii_rxd),
    .rgmii_rx_ctl     (rgmii_rx_ctl),
    .runt_count_gray    (runt_count_gray),
    .discard_count_gray (discard_count_gray),
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .core_ready       (core_ready),
    .read_request     (read_request),
    .read_word        (read_word),
    .words_available  (words_available)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL tb_rx_port: %s (at %0t)", message, $time);
  endtask

  // CRC-32 OF THE FCS
  logic [7:0] frame[$];               // the frame being built and sent

  function automatic logic [31:0] crc32(input int count);
    logic [31:0] value;
    logic [7:0]  data;
    value = 32'hFFFFFFFF;
    for (int i = 0; i < count; i++) begin
      data = frame[i];
      for (int k = 0; k < 8; k++)
        value = (value >> 1) ^ ((value[0] ^ data[k]) ? 32'hEDB88320 : 32'h0);
    end
    return ~value;
  endfunction

  // EXPECTED FRAMES
  logic [7:0] expected_bytes[$];     // every stored byte, frames back to back
  int         expected_lengths[$];
  logic [1:0] expected_kinds[$];

  task automatic expect_frame(input int stored, input logic [1:0] kind);
    for (int i = 0; i < stored; i++) expected_bytes.push_back(frame[i]);
    expected_lengths.push_back(stored);
    expected_kinds.push_back(kind);
  endtask

  // RGMII DRIVER
  // Data is changed a quarter period before each edge, as from a PHY that
  // delays its own clock.
  task automatic drive_byte(input logic [7:0] value, input logic dv, input logic er);
    @(negedge rx_clk);
    #(RX_HALF / 2);
    rgmii_rxd    = value[3:0];
    rgmii_rx_ctl = dv;
    @(posedge rx_clk);
    #(RX_HALF / 2);
    rgmii_rxd    = value[7:4];
    rgmii_rx_ctl = dv ^ er;
  endtask

  task automatic idle(input int bytes);
    repeat (bytes) drive_byte(8'h00, 1'b0, 1'b0);
  endtask

  // Sends preamble, SFD and the frame. error_at >= 0 asserts RX_ER on that byte.
  task automatic send_frame(input int error_at = -1);
    int length;
    length = frame.size();
    repeat (7) drive_byte(8'h55, 1'b1, 1'b0);
    drive_byte(8'hD5, 1'b1, 1'b0);
    for (int i = 0; i < length; i++) drive_byte(frame[i], 1'b1, i == error_at);
    idle(12);
  endtask

  task automatic make_frame(input int length, input int seed, input bit good_fcs = 1'b1);
    logic [31:0] fcs;
    frame = {};
    for (int i = 0; i < length - 4; i++) frame.push_back(8'((i * 7 + seed * 13 + (i >> 8)) ^ seed));
    fcs = crc32(length - 4);
    if (!good_fcs) fcs = fcs ^ 32'h00010000;
    for (int i = 0; i < 4; i++) frame.push_back(fcs[8 * i +: 8]);
  endtask

  // CORE-SIDE READER
  // The count does not yet show the request of the previous cycle.
  logic [1:0] read_pipe;
  int         received_frames = 0;
  int         received_bytes[$];
  int         frame_byte_count = 0;
  int         max_available = 0;

  assign read_request = force_read || (reader_enable && words_available > 10'(read_pipe[0]) && !core_reset);

  always @(posedge core_clk) begin
    read_pipe <= {read_pipe[0], read_request};
    if (words_available > max_available) max_available = words_available;
  end

  always @(posedge core_clk) begin
    if (read_pipe[1] && ignore_words) begin
      if (expect_data_kind && read_word[35:34] != WORD_DATA)
        fail($sformatf("a request to a closed FIFO returned word kind %0d", read_word[35:34]));
      frame_byte_count = 0;
    end else if (read_pipe[1]) begin
      logic [1:0] kind;
      int         valid;
      kind  = read_word[35:34];
      valid = kind == WORD_DATA ? 4 : int'(read_word[33:32]) + 1;
      for (int i = 0; i < valid; i++) begin
        if (expected_bytes.size() == 0) begin
          fail("word read with no frame expected");
        end else begin
          logic [7:0] want;
          want = expected_bytes.pop_front();
          if (read_word[8 * i +: 8] !== want)
            fail($sformatf("frame %0d byte %0d is %h, expected %h", received_frames,
                           frame_byte_count, read_word[8 * i +: 8], want));
        end
        frame_byte_count++;
      end
      if (kind != WORD_DATA) begin
        if (expected_lengths.size() == 0) begin
          fail("frame end with no frame expected");
        end else begin
          int         length;
          logic [1:0] want_kind;
          length    = expected_lengths.pop_front();
          want_kind = expected_kinds.pop_front();
          if (length != frame_byte_count)
            fail($sformatf("frame %0d has %0d bytes, expected %0d", received_frames, frame_byte_count, length));
          if (kind != want_kind)
            fail($sformatf("frame %0d ends with kind %0d, expected %0d", received_frames, kind, want_kind));
        end
        received_frames++;
        frame_byte_count = 0;
      end
    end
  end

  task automatic wait_drained();
    int quiet;
    quiet = 0;
    while (quiet < 200) begin
      @(posedge core_clk);
      if (words_available == '0 && read_pipe == '0) quiet++;
      else quiet = 0;
    end
  endtask

  task automatic check_all_received(input string step);
    wait_drained();
    if (expected_lengths.size() != 0)
      fail($sformatf("%s: %0d frames never arrived", step, expected_lengths.size()));
    expected_bytes   = {};
    expected_lengths = {};
    expected_kinds   = {};
  endtask

  // STATISTICS COUNTERS
  // Every change of a Gray output is one step of one bit, in rx_clk.
  logic [15:0] runt_gray_previous;
  logic [15:0] discard_gray_previous;

  function automatic logic [15:0] from_gray(input logic [15:0] gray);
    logic [15:0] value;
    value[15] = gray[15];
    for (int i = 14; i >= 0; i--) value[i] = value[i + 1] ^ gray[i];
    return value;
  endfunction

  always @(posedge rx_clk) begin
    logic [15:0] step;
    step = from_gray(runt_count_gray) - from_gray(runt_gray_previous);
    if (step > 1 || (runt_count_gray ^ runt_gray_previous) & ((runt_count_gray ^ runt_gray_previous) - 1'b1))
      fail($sformatf("runt counter moved from %h to %h", runt_gray_previous, runt_count_gray));
    step = from_gray(discard_count_gray) - from_gray(discard_gray_previous);
    if (step > 1 || (discard_count_gray ^ discard_gray_previous) & ((discard_count_gray ^ discard_gray_previous) - 1'b1))
      fail($sformatf("discard counter moved from %h to %h", discard_gray_previous, discard_count_gray));
    runt_gray_previous    <= runt_count_gray;
    discard_gray_previous <= discard_count_gray;
  end

  task automatic check_counters(input string step, input int runts, input int discards);
    repeat (4) @(posedge rx_clk);
    if (from_gray(runt_count_gray) != 16'(runts))
      fail($sformatf("%s: runt count %0d, expected %0d", step, from_gray(runt_count_gray), runts));
    if (from_gray(discard_count_gray) != 16'(discards))
      fail($sformatf("%s: discard count %0d, expected %0d", step, from_gray(discard_count_gray), discards));
  endtask

  // Runt frames must never make a word visible to the core
  logic runt_window = 1'b0;

  always @(posedge core_clk) begin
    if (runt_window && words_available != '0) fail("a runt frame made words visible");
  end

  // SEQUENCE
  initial begin
    int frames_before;

    idle(4);
    rx_reset_request = 1'b0;
    repeat (4) @(posedge core_clk);
    core_reset = 1'b0;
    repeat (20) @(posedge core_clk);
    core_ready = 1'b1;
    idle(20);

    // Good frames of every word alignment
    for (int length = 64; length <= 72; length++) begin
      make_frame(length, length);
      expect_frame(length, WORD_LAST_GOOD);
      send_frame();
    end
    make_frame(1518, 3);
    expect_frame(1518, WORD_LAST_GOOD);
    send_frame();
    make_frame(2000, 4);
    expect_frame(2000, WORD_LAST_GOOD);
    send_frame();
    check_all_received("good frames");

    // Runts are erased and never published
    runt_window = 1'b1;
    for (int length = 1; length < 64; length += 7) begin
      make_frame(length < 4 ? 4 : length, length);
      while (frame.size() > length) void'(frame.pop_back());
      send_frame();
    end
    make_frame(63, 5);
    send_frame();
    repeat (40) @(posedge core_clk);
    runt_window = 1'b0;
    make_frame(64, 6);
    expect_frame(64, WORD_LAST_GOOD);
    send_frame();
    check_all_received("runts");
    check_counters("runts", 10, 0);

    // FCS errors
    make_frame(64, 7, 1'b0);
    expect_frame(64, WORD_LAST_FCS);
    send_frame();
    make_frame(301, 8, 1'b0);
    expect_frame(301, WORD_LAST_FCS);
    send_frame();
    check_all_received("FCS errors");

    // RX_ER ends a frame as an FCS error, or erases it before byte 64
    make_frame(200, 9);
    expect_frame(150, WORD_LAST_FCS);
    send_frame(150);
    make_frame(200, 10);
    send_frame(40);
    make_frame(100, 11);
    expect_frame(100, WORD_LAST_GOOD);
    send_frame();
    check_all_received("RX_ER");
    check_counters("RX_ER", 11, 0);

    // Over-length frames keep one more word
    make_frame(2001, 12);
    expect_frame(2001, WORD_LAST_LENGTH);
    send_frame();
    make_frame(2004, 13);
    expect_frame(2004, WORD_LAST_LENGTH);
    send_frame();
    make_frame(2400, 14);
    expect_frame(2004, WORD_LAST_LENGTH);
    send_frame();
    make_frame(80, 15);
    expect_frame(80, WORD_LAST_GOOD);
    send_frame();
    check_all_received("over-length");

    // Core not ready: whole frames are discarded
    core_ready = 1'b0;
    idle(10);
    make_frame(300, 16);
    send_frame();
    core_ready = 1'b1;
    idle(10);
    make_frame(90, 17);
    expect_frame(90, WORD_LAST_GOOD);
    send_frame();
    check_all_received("core not ready");
    check_counters("core not ready", 11, 1);

    // Overflow: an unpublished frame is dropped, a published one ends as an error
    reader_enable = 1'b0;
    make_frame(1900, 18);
    expect_frame(1900, WORD_LAST_GOOD);
    send_frame();
    make_frame(400, 19);
    expect_frame(148, WORD_LAST_FCS);
    send_frame();
    make_frame(100, 20);
    send_frame();
    repeat (20) @(posedge core_clk);
    if (max_available != 512) fail($sformatf("FIFO filled to %0d words, expected 512", max_available));
    reader_enable = 1'b1;
    check_all_received("overflow");
    if (dut.u_rx_mac.count_overflow != 2)
      fail($sformatf("overflow count %0d, expected 2", dut.u_rx_mac.count_overflow));
    make_frame(1000, 21);
    expect_frame(1000, WORD_LAST_GOOD);
    send_frame();
    check_all_received("after overflow");

    // Core reset in the middle of a frame, then a frame right after. The
    // words read before the reset belong to a frame the core will abort.
    ignore_words = 1'b1;
    fork
      begin
        make_frame(600, 22);
        send_frame();
      end
      begin
        repeat (300) @(posedge rx_clk);
        @(posedge core_clk);
        core_reset = 1'b1;
        rx_reset_request = 1'b1;
        repeat (3) @(posedge core_clk);
        core_reset = 1'b0;
        rx_reset_request = 1'b0;
      end
    join
    expected_bytes   = {};
    expected_lengths = {};
    expected_kinds   = {};
    wait_drained();
    ignore_words  = 1'b0;
    frames_before = received_frames;
    make_frame(70, 23);
    expect_frame(70, WORD_LAST_GOOD);
    send_frame();
    check_all_received("after core reset");
    if (received_frames != frames_before + 1) fail("frame after the core reset did not arrive alone");
    check_counters("after core reset", 11, 1);

    // Receive-side reset alone while the core reads on
    ignore_words = 1'b1;
    fork
      begin
        make_frame(600, 24);
        send_frame();
      end
      begin
        repeat (200) @(posedge rx_clk);
        rx_reset_request = 1'b1;
        repeat (2) @(posedge rx_clk);
        rx_reset_request = 1'b0;
      end
    join
    expected_bytes   = {};
    expected_lengths = {};
    expected_kinds   = {};
    wait_drained();
    ignore_words = 1'b0;
    make_frame(77, 25);
    expect_frame(77, WORD_LAST_GOOD);
    send_frame();
    check_all_received("after receive reset");
    check_counters("after receive reset", 11, 1);

    // A request that reaches a closed FIFO returns a data word, even though
    // the last word read was a frame end
    ignore_words     = 1'b1;
    expect_data_kind = 1'b1;
    rx_reset_request = 1'b1;
    repeat (3) @(posedge core_clk);
    @(negedge core_clk);
    force_read = 1'b1;
    @(negedge core_clk);
    force_read = 1'b0;
    repeat (4) @(posedge core_clk);
    rx_reset_request = 1'b0;
    expect_data_kind = 1'b0;
    ignore_words     = 1'b0;
    idle(20);

    // A core-side reset alone closes the FIFO under a waiting MAC, whose
    // next SFD is then refused and counted
    fork
      begin
        make_frame(120, 26);
        send_frame();
      end
      begin
        @(posedge core_clk);
        core_reset = 1'b1;
        repeat (3) @(posedge core_clk);
        core_reset = 1'b0;
      end
    join
    make_frame(81, 27);
    expect_frame(81, WORD_LAST_GOOD);
    send_frame();
    check_all_received("closed at the SFD");
    check_counters("closed at the SFD", 11, 2);

    if (errors == 0) $display("PASS tb_rx_port: %0d frames received", received_frames);
    else             $display("FAIL tb_rx_port: %0d errors", errors);
    $finish;
  end

  initial begin
    #(20ms);
    $display("FAIL tb_rx_port: time-out");
    $finish;
  end

endmodule
