// Unit test of one transmit port from core-side beat writes to the RGMII pins.
`timescale 1ns / 1ps
module tb_tx_port;
  import switch_pkg::*;

  localparam realtime TX_HALF        = 4.0;    // 125 MHz
  localparam realtime CORE_HALF      = 6.4;    // 78.125 MHz
  localparam int      CREDITS        = 4;      // cells the scheduler may have in the FIFO
  localparam int      TX_PERIOD_PS   = int'(2 * TX_HALF * 1000);
  localparam int      CORE_PERIOD_PS = int'(2 * CORE_HALF * 1000);
  localparam int      PREAMBLE_BYTES = 8;      // SFD included
  localparam int      GAP_BYTES      = 12;
  localparam int      RESET_ATTEMPTS = 8;      // frames tried for each timed transmit reset

  // Bytes that the pins carry of a frame of 70 bytes, preamble and SFD included,
  // before a transmit reset cuts it
  int timed_reset_bytes[9] = '{4, 8, 9, 40, 76, 77, 78, 79, 85};

  // CLOCKS AND DUT
  logic                 tx_clk = 1'b0;
  logic                 core_clk = 1'b0;
  logic                 core_reset = 1'b1;
  logic                 tx_reset = 1'b1;
  logic                 write_enable = 1'b0;
  logic [BEAT_BITS-1:0] write_data = '0;
  tx_beat_t             write_beat = '0;
  logic                 open;
  logic [2:0]           cells_drained;
  logic                 rgmii_txc;
  logic [3:0]           rgmii_txd;
  logic                 rgmii_tx_ctl;
  logic [15:0]          frame_count_gray;
  logic [15:0]          octet_count_gray;
  logic [15:0]          error_count_gray;

  always #(TX_HALF) tx_clk = !tx_clk;
  always #(CORE_HALF) core_clk = !core_clk;

  tx_port dut (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .write_enable  (write_enable),
    .write_data    (write_data),
    .write_beat    (write_beat),
    .open          (open),
    .cells_drained (cells_drained),
    .tx_clk        (tx_clk),
    .tx_reset      (tx_reset),
    .rgmii_txc     (rgmii_txc),
    .rgmii_txd     (rgmii_txd),
    .rgmii_tx_ctl  (rgmii_tx_ctl),
    .frame_count_gray (frame_count_gray),
    .octet_count_gray (octet_count_gray),
    .error_count_gray (error_count_gray)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL tb_tx_port: %s (at %0t)", message, $time);
  endtask

  // EXPECTED FRAMES
  logic [7:0] expected_bytes[$];
  int         expected_lengths[$];
  int         expected_error_at[$];   // first byte with TX_ER, -1 for none

  // CORE-SIDE WRITER WITH CREDITS
  int         credits = CREDITS;
  logic [2:0] drained_seen = '0;

  always @(posedge core_clk) begin
    if (!open) begin
      credits      = CREDITS;
      drained_seen = cells_drained;
    end else if (cells_drained != drained_seen) begin
      credits      = credits + 1;
      drained_seen = drained_seen + 1'b1;
    end
  end

  logic [7:0] frame_data[$];

  // The beat bus is shared by every port, so it carries other beats while
  // this port's write_enable is low.
  task automatic random_beat();
    for (int word = 0; word < BEAT_BITS / 32; word++) write_data[32 * word +: 32] = $urandom;
    write_beat = tx_beat_t'($urandom);
  endtask

  task automatic bus_idle();
    write_enable = 1'b0;
    random_beat();
  endtask

  int cells_written = 0;

  task automatic write_cell(input int first, input int bytes,
                            input bit first_cell, input bit last_cell, input bit error_beat = 1'b0);
    while (credits == 0) @(posedge core_clk);
    credits = credits - 1;
    for (int beat = 0; beat < 2; beat++) begin
      @(negedge core_clk);
      write_enable = 1'b1;
      write_data   = '0;
      for (int i = 0; i < 32; i++)
        if (32 * beat + i < bytes) write_data[8 * i +: 8] = frame_data[first + 32 * beat + i];
      write_beat.second     = beat[0];
      write_beat.first_cell = first_cell;
      write_beat.last_cell  = last_cell;
      write_beat.bytes      = 7'(bytes);
      write_beat.error      = error_beat && beat == 1;
    end
    @(negedge core_clk);
    bus_idle();
    cells_written++;
  endtask

  // Writes a whole frame. error_cell >= 0 marks that cell's second beat.
  task automatic send_frame(input int length, input int seed, input int error_cell = -1,
                            input int pause_after_cell = -1, input int pause_cycles = 0);
    int cells;
    int error_at;
    frame_data = {};
    for (int i = 0; i < length; i++) frame_data.push_back(8'(i * 11 + seed));
    cells    = (length + 63) / 64;
    error_at = -1;
    if (error_cell >= 0) error_at = 64 * error_cell + 32;
    for (int i = 0; i < length; i++) expected_bytes.push_back(frame_data[i]);
    expected_lengths.push_back(length);
    expected_error_at.push_back(error_at);
    for (int cell_index = 0; cell_index < cells; cell_index++) begin
      int bytes;
      bytes = cell_index == cells - 1 ? length - 64 * cell_index : 64;
      write_cell(64 * cell_index, bytes, cell_index == 0, cell_index == cells - 1, cell_index == error_cell);
      if (cell_index == pause_after_cell) repeat (pause_cycles) @(posedge core_clk);
    end
  endtask

  // RGMII MONITOR
  // Samples a quarter period after each TXC edge, where clock and data leave
  // edge aligned.
  int   received_frames = 0;
  int   gap_bytes = 0;
  int   min_gap = 1000;
  int   byte_index = 0;
  int   first_error = -1;
  int   truncated_frames = 0;
  int   sent_good = 0;                  // frames seen at the pins without TX_ER
  int   sent_bad = 0;                   // with TX_ER, or cut by a transmit reset
  int   sent_octets = 0;
  bit   reset_cut_allowed = 1'b0;       // the next short frame without TX_ER was cut by a reset
  int   error_bytes = 0;                // TX_ER bytes of the frame on the pins
  int   last_carried = 0;               // bytes of the last frame on the pins, preamble and SFD included
  int   last_error_bytes = 0;
  logic in_frame = 1'b0;
  logic [7:0] preamble[$];

  always @(posedge rgmii_txc) begin
    logic [3:0] low;
    logic       enable;
    logic       error;
    logic [7:0] value;
    #(TX_HALF / 2);
    low    = rgmii_txd;
    enable = rgmii_tx_ctl;
    @(negedge rgmii_txc);
    #(TX_HALF / 2);
    value = {rgmii_txd, low};
    error = enable ^ rgmii_tx_ctl;
    if (enable) begin
      if (!in_frame) begin
        if (received_frames > 0 && gap_bytes < min_gap) min_gap = gap_bytes;
        in_frame    = 1'b1;
        byte_index  = -8;
        first_error = -1;
        error_bytes = 0;
        preamble    = {};
      end
      if (byte_index < 0) begin
        if (value != (byte_index == -1 ? 8'hD5 : 8'h55))
          fail($sformatf("preamble byte %0d is %h", byte_index + 8, value));
      end else if (expected_bytes.size() == 0) begin
        fail("byte sent with no frame expected");
      end else begin
        logic [7:0] want;
        want = expected_bytes.pop_front();
        if (value !== want && !error)
          fail($sformatf("frame %0d byte %0d is %h, expected %h", received_frames, byte_index, value, want));
      end
      if (error && first_error < 0) first_error = byte_index;
      if (error) error_bytes++;
      byte_index++;
    end else if (in_frame) begin
      int length;
      int error_at;
      int carried;                      // frame bytes after the SFD
      in_frame  = 1'b0;
      gap_bytes = 1;
      length    = expected_lengths.pop_front();
      error_at  = expected_error_at.pop_front();
      carried   = byte_index > 0 ? byte_index : 0;
      last_carried     = byte_index + 8;
      last_error_bytes = error_bytes;
      sent_octets += carried;
      if (first_error >= 0 || byte_index < length) sent_bad++;
      else                                         sent_good++;
      if (byte_index < length && first_error < 0 && reset_cut_allowed) begin
        repeat (length - carried) void'(expected_bytes.pop_front());
        reset_cut_allowed = 1'b0;
        truncated_frames++;
      end else if (byte_index < length) begin
        // An underrun or a core reset cuts the frame with one TX_ER byte, and
        // its remaining bytes are never sent
        repeat (length - carried) void'(expected_bytes.pop_front());
        if (first_error != byte_index - 1 || error_bytes != 1)
          fail($sformatf("cut frame has %0d TX_ER bytes, first at %0d of %0d, expected one, the last",
                         error_bytes, first_error, byte_index));
        truncated_frames++;
      end else begin
        if (byte_index != length)
          fail($sformatf("frame %0d has %0d bytes, expected %0d", received_frames, byte_index, length));
        if (first_error != error_at)
          fail($sformatf("frame %0d first TX_ER at %0d, expected %0d", received_frames, first_error, error_at));
      end
      received_frames++;
    end else begin
      gap_bytes++;
    end
  end

  // FRAME STARTS ON THE PINS
  longint frame_start_ps = 0;           // tx_clk edge that took the first preamble byte
  logic   tx_ctl_before  = 1'b0;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  always @(posedge tx_clk) begin
    longint edge_ps;
    edge_ps = now_ps();
    #1;
    if (rgmii_tx_ctl === 1'b1 && !tx_ctl_before) frame_start_ps = edge_ps;
    tx_ctl_before = rgmii_tx_ctl === 1'b1;
  end

  // TRANSMIT RESET LATENCY
  // Counted in tx_clk edges from the edge that drives tx_reset high to the
  // first edge at which the MAC takes its reset, and kept by the phase of the
  // pulse edge against core_clk. The request goes to the FIFO's write side and
  // back before it reaches the MAC, so the count depends on that phase.
  longint core_edge_ps = 0;
  int     reset_delay[CORE_PERIOD_PS];  // by ps from the last core_clk edge, -1 if not seen
  int     delay_phases = 0;
  longint pulse_ps;
  int     pulse_phase;
  bit     pulse_pending = 1'b0;
  longint mac_reset_ps = 0;             // edge at which the MAC last took a reset
  int     delay_min = 1000;
  int     delay_max = 0;
  int     delay_measures = 0;

  initial foreach (reset_delay[phase]) reset_delay[phase] = -1;

  always @(posedge core_clk) core_edge_ps = now_ps();

  function automatic int tx_phase();
    return int'(now_ps() - core_edge_ps);
  endfunction

  // Sampled before the edge updates, so a high value means the MAC takes its
  // reset at this edge
  always @(posedge tx_clk) begin
    if (pulse_pending && dut.mac_reset) begin
      int delay;
      delay = int'((now_ps() - pulse_ps) / TX_PERIOD_PS);
      if (reset_delay[pulse_phase] < 0) delay_phases++;
      reset_delay[pulse_phase] = delay;
      mac_reset_ps  = now_ps();
      pulse_pending = 1'b0;
      delay_measures++;
      if (delay < delay_min) delay_min = delay;
      if (delay > delay_max) delay_max = delay;
    end
  end

  // A FIFO reset empties the head on a tx_clk edge, and fifo_open must be low
  // from that edge on. A MAC left in DRAIN or FINISH by a core reset would
  // otherwise wait for a beat and take it from the next frame.
  logic head_cleared = 1'b0;

  always @(posedge tx_clk) begin
    if (head_cleared && dut.fifo_open) fail("transmit FIFO reset emptied the head with fifo_open still high");
    head_cleared = dut.u_tx_fifo.read_reset && dut.fifo_valid;
  end

  // R11: the FIFO never holds more than four cells
  always @(posedge core_clk) begin
    if (dut.u_tx_fifo.fill_level > 4'd8) fail("transmit FIFO above eight beats");
  end

  // WRITE STAGE
  // Sampled at each core edge, before the DUT's flops update. Nothing may drive
  // the port's inputs on the rising edge itself.
  logic                 started = 1'b0;              // low until the first edge has reset the stage
  logic                 offered = 1'b0;              // beat taken with open high at the last edge
  logic [BEAT_BITS-1:0] offered_data;
  tx_beat_t             offered_beat;
  logic                 open_before = 1'b0;
  logic                 enable_before = 1'b0;
  logic                 closed_offer_before = 1'b0;
  logic                 write_reset_before = 1'b1;
  logic [BEAT_BITS-1:0] staged_data_before;
  tx_beat_t             staged_beat_before;
  int                   fifo_writes = 0;
  int                   closing_discards = 0;        // beat staged in the last cycle before a close
  int                   closed_offers = 0;           // beats offered while open was low
  int                   last_closed_offers = 0;      // in the cycle before open rose
  int                   first_open_offers = 0;       // in the first cycle with open high
  int                   release_checks = 0;          // first cycles after the write side left reset
  int                   refused_in_mac_reset = 0;    // FIFO writes refused while the MAC was in reset

  // MAC RESET SEEN FROM THE CORE SIDE
  // mac_reset is sampled 1 ps after each tx_clk edge, once it has settled, and
  // the core side counts it for every core cycle in which it was high at any
  // time. The two clocks keep fixed periods here and their edges never come
  // closer than 0.8 ns, so no sample falls on a core edge.
  logic mac_reset_in_cycle = 1'b1;

  always @(posedge tx_clk) begin
    #1;
    if (dut.mac_reset) mac_reset_in_cycle = 1'b1;
  end

  always @(posedge core_clk) begin
    logic accepted;
    accepted = dut.u_tx_fifo.write_accept;

    // Written one edge after the offer
    if (started && accepted !== (offered && open)) begin
      if (accepted) fail("FIFO written with no beat offered at the edge before");
      else          fail("beat offered at the edge before was not written");
    end
    if (accepted && (dut.u_tx_fifo.write_data !== offered_data || dut.u_tx_fifo.write_beat !== offered_beat))
      fail("FIFO written with a beat other than the one offered");
    if (accepted) fifo_writes++;
    if (offered && !open) closing_discards++;

    // No beat enters the FIFO while the logic behind it is in reset
    if (mac_reset_in_cycle && accepted) fail("beat written into the FIFO in a core cycle with the MAC in reset");
    if (mac_reset_in_cycle && dut.u_tx_fifo.write_enable && !accepted) refused_in_mac_reset++;
    mac_reset_in_cycle = dut.mac_reset;

    // Stage loads only on the port's own write
    if (!enable_before && (dut.staged_data !== staged_data_before || dut.staged_beat !== staged_beat_before))
      fail("write stage loaded without write_enable");

    // Offers around a close
    if (write_enable && !open) closed_offers++;
    if (closed_offer_before && open) last_closed_offers++;
    if (write_enable && open && !open_before) first_open_offers++;

    // First cycle after the write side leaves reset
    if (write_reset_before && !dut.u_tx_fifo.write_reset) begin
      release_checks++;
      if (open) fail("open high in the first cycle after the write side left reset");
      if (dut.staged_enable !== 1'b0) fail("write stage holds a beat in the first cycle after the write side left reset");
      if (accepted || dut.u_tx_fifo.write_pointer != '0)
        fail("beat written in the first cycle after the write side left reset");
    end

    offered             = write_enable && open;
    offered_data        = write_data;
    offered_beat        = write_beat;
    open_before         = open;
    enable_before       = write_enable;
    closed_offer_before = write_enable && !open;
    write_reset_before  = dut.u_tx_fifo.write_reset;
    staged_data_before  = dut.staged_data;
    staged_beat_before  = dut.staged_beat;
    started             = 1'b1;
  end

  // STATISTICS COUNTERS
  function automatic logic [15:0] from_gray(input logic [15:0] gray);
    logic [15:0] value;
    value[15] = gray[15];
    for (int i = 14; i >= 0; i--) value[i] = value[i + 1] ^ gray[i];
    return value;
  endfunction

  // Each Gray output moves by at most one step per tx_clk cycle
  logic [2:0][15:0] counters_previous;

  always @(posedge tx_clk) begin
    logic [2:0][15:0] counters;
    counters = {error_count_gray, octet_count_gray, frame_count_gray};
    for (int i = 0; i < 3; i++) begin
      logic [15:0] change;
      change = counters[i] ^ counters_previous[i];
      if ((change & (change - 1'b1)) != '0 || from_gray(counters[i]) - from_gray(counters_previous[i]) > 16'd1)
        fail($sformatf("counter %0d moved from %h to %h", i, counters_previous[i], counters[i]));
    end
    counters_previous <= counters;
  end

  // The three counters must equal what the pins carried, exactly
  task automatic check_counters(input string step);
    repeat (4) @(posedge tx_clk);
    if (from_gray(frame_count_gray) != 16'(sent_good))
      fail($sformatf("%s: TX_FRAMES %0d, expected %0d", step, from_gray(frame_count_gray), sent_good));
    if (from_gray(error_count_gray) != 16'(sent_bad))
      fail($sformatf("%s: TX_ERRORS %0d, expected %0d", step, from_gray(error_count_gray), sent_bad));
    if (from_gray(octet_count_gray) != 16'(sent_octets))
      fail($sformatf("%s: TX_OCTETS %0d, expected %0d", step, from_gray(octet_count_gray), sent_octets));
  endtask

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 100) begin
      @(posedge tx_clk);
      if (!in_frame && dut.u_tx_fifo.beats_available == '0) quiet++;
      else quiet = 0;
    end
  endtask

  // Resets in the middle of a frame. A transmit reset cuts the frame on the pins.
  task automatic pulse_core_reset();
    @(negedge core_clk);
    core_reset = 1'b1;
    repeat (3) @(negedge core_clk);
    core_reset = 1'b0;
  endtask

  // tx_reset comes from a flop on tx_clk, so it is driven just after an edge.
  // Called at a tx_clk edge.
  task automatic assert_tx_reset();
    reset_cut_allowed = 1'b1;
    if (!dut.mac_reset && !pulse_pending) begin
      pulse_ps      = now_ps();
      pulse_phase   = tx_phase();
      pulse_pending = 1'b1;
    end
    tx_reset <= 1'b1;
    repeat (3) @(posedge tx_clk);
    tx_reset <= 1'b0;
  endtask

  task automatic pulse_tx_reset();
    @(posedge tx_clk);
    assert_tx_reset();
  endtask

  task automatic wait_mac_reset(input string step);
    for (int cycle = 0; cycle < 200 && pulse_pending; cycle++) @(posedge tx_clk);
    if (pulse_pending) fail($sformatf("%s: the MAC did not take the transmit reset", step));
    pulse_pending = 1'b0;
  endtask

  // Offers a beat of no frame at every core edge while open is low, and
  // returns just after the edge at which open rises.
  task automatic offer_while_closed();
    @(negedge core_clk);
    while (!open) begin
      write_enable = 1'b1;
      random_beat();
      @(posedge core_clk);
      #1;
    end
    bus_idle();
  endtask

  // Offers a beat of no frame at every core edge until open has fallen and
  // risen again, and returns just after the edge at which it rises
  task automatic offer_across_close();
    bit closed;
    closed = 1'b0;
    @(negedge core_clk);
    while (!closed || !open) begin
      write_enable = 1'b1;
      random_beat();
      @(posedge core_clk);
      #1;
      if (!open) closed = 1'b1;
    end
    bus_idle();
  endtask

  // Closes the FIFO from one side in a frame in progress with a beat offered in
  // the last open cycle, offers beats until it reopens and starts a frame in the
  // first open cycle.
  task automatic close_after_beat(input bit transmit_side, input int seed);
    string step;
    int    frames_before;
    int    cut_before;
    int    discards_before;
    int    last_closed_before;
    int    first_open_before;
    int    releases_before;

    step               = transmit_side ? "transmit reset after a beat" : "core reset after a beat";
    frames_before      = received_frames;
    cut_before         = truncated_frames;
    discards_before    = closing_discards;
    last_closed_before = last_closed_offers;
    first_open_before  = first_open_offers;
    releases_before    = release_checks;

    if (transmit_side) begin
      // The write side closes two to four core cycles after tx_reset, so beats
      // are offered at every core edge from the reset to the reopen. The writer
      // stops after six cells, and the reset waits until one cell is left in
      // the FIFO, so that the beats offered before the close find room and the
      // frame is still on the pins when the reset arrives.
      int written_before;
      written_before = cells_written;
      fork
        send_frame(1000, seed, -1, 5, 100000);
        begin
          wait (cells_written == written_before + 6);
          wait (credits >= CREDITS - 1);
          fork
            pulse_tx_reset();
            begin
              wait (tx_reset);
              offer_across_close();
            end
          join
        end
      join_any
      disable fork;
    end else begin
      fork
        send_frame(1000, seed);
        begin
          repeat (300) @(posedge tx_clk);
          do @(posedge core_clk); while (!(write_enable && open));
          pulse_core_reset();
        end
      join_any
      disable fork;
      offer_while_closed();
    end
    send_frame(70, seed + 1);
    wait_idle();

    if (closing_discards != discards_before + 1) fail($sformatf("%s: no beat staged in the last open cycle", step));
    if (last_closed_offers != last_closed_before + 1) fail($sformatf("%s: no beat offered in the last closed cycle", step));
    if (first_open_offers != first_open_before + 1) fail($sformatf("%s: no beat offered in the first open cycle", step));
    if (release_checks != releases_before + 1) fail($sformatf("%s: write side did not leave reset once", step));
    if (reset_cut_allowed) fail($sformatf("%s: no frame was cut", step));
    if (truncated_frames != cut_before + 1 || received_frames != frames_before + 2)
      fail($sformatf("%s: %0d frames and %0d cut, expected 2 and 1", step,
                     received_frames - frames_before, truncated_frames - cut_before));
    if (expected_lengths.size() != 0) fail($sformatf("%s: %0d frames never sent", step, expected_lengths.size()));
    check_counters(step);
  endtask

  // Transmit resets on an idle port, each a few cycles later after the reopen
  // than the one before, until eight in a row find no new phase of tx_clk
  // against core_clk. They fill the latency table that timed resets rely on.
  task automatic reset_idle_port();
    string step;
    int    frames_before;
    int    no_new_phase;

    step          = "transmit resets on an idle port";
    frames_before = received_frames;
    no_new_phase  = 0;
    for (int pulse = 0; pulse < 40 && no_new_phase < 8; pulse++) begin
      int phases_before;
      phases_before = delay_phases;
      wait (open);
      repeat (pulse) @(posedge tx_clk);
      pulse_tx_reset();
      wait_mac_reset(step);
      no_new_phase = delay_phases > phases_before ? 0 : no_new_phase + 1;
    end
    reset_cut_allowed = 1'b0;
    wait (open);

    if (no_new_phase < 8) fail($sformatf("%s: new phases still found after 40 resets", step));
    if (received_frames != frames_before) fail($sformatf("%s: %0d frames on the pins", step, received_frames - frames_before));
    check_counters(step);
  endtask

  // Transmit reset that the pins must show after a given number of bytes of a
  // frame, preamble and SFD included. The pins carry the bytes from edge S,
  // which takes the first preamble byte, to edge M, at which the MAC takes its
  // reset, because the output registers take the byte loaded on the edge
  // before M. The frame follows a filler frame back to back, so S is known
  // ahead and the pulse can go in before it. The pulse goes on the first edge
  // whose measured latency lands M, and when no edge does, or the reset lands
  // elsewhere, the pair is sent again behind a filler one byte longer.
  task automatic transmit_reset_at(input int length, input int seed, input int carried);
    string step;
    bit    landed;

    step   = $sformatf("transmit reset after %0d of %0d bytes", carried, length + PREAMBLE_BYTES);
    landed = 1'b0;
    for (int attempt = 0; attempt < RESET_ATTEMPTS && !landed; attempt++) begin
      int     filler;
      longint start_ps;
      longint target_ps;
      bit     pulsed;
      int     reset_carried;
      int     expected_carried;
      bit     whole;
      int     frames_before;
      int     good_before;
      int     bad_before;
      int     octets_before;

      filler        = MIN_FRAME_BYTES + attempt;
      pulsed        = 1'b0;
      reset_carried = 0;
      frames_before = received_frames;
      good_before   = sent_good;
      bad_before    = sent_bad;
      octets_before = sent_octets;
      wait (open);
      repeat (4) @(posedge core_clk);

      fork
        begin
          send_frame(filler, seed + 100);
          send_frame(length, seed);
        end
        begin
          do begin
            @(posedge tx_clk);
            start_ps = now_ps();
            #1;
          end while (rgmii_tx_ctl !== 1'b1);
          start_ps  = start_ps + longint'(PREAMBLE_BYTES + filler + GAP_BYTES) * TX_PERIOD_PS;
          target_ps = start_ps + longint'(carried - 1) * TX_PERIOD_PS;
          forever begin
            @(posedge tx_clk);
            if (now_ps() + longint'(delay_min) * TX_PERIOD_PS > target_ps) break;
            if (reset_delay[tx_phase()] >= 0 &&
                now_ps() + longint'(reset_delay[tx_phase()]) * TX_PERIOD_PS == target_ps) begin
              pulsed = 1'b1;
              assert_tx_reset();
              break;
            end
          end
        end
      join
      if (pulsed) wait_mac_reset(step);
      wait_idle();
      reset_cut_allowed = 1'b0;

      // Where the reset landed, from the edges
      if (received_frames != frames_before + 2) begin
        fail($sformatf("%s: %0d frames on the pins, expected 2", step, received_frames - frames_before));
        break;
      end
      if (frame_start_ps != start_ps)
        $display("tb_tx_port: %s, attempt %0d: frame started %0d cycles after the expected edge", step, attempt,
                 (frame_start_ps - start_ps) / TX_PERIOD_PS);
      if (pulsed) reset_carried = int'((mac_reset_ps - frame_start_ps) / TX_PERIOD_PS) + 1;
      landed = pulsed && reset_carried == carried;
      if (!landed && pulsed)
        $display("tb_tx_port: %s, attempt %0d: reset landed after %0d bytes", step, attempt, reset_carried);
      else if (!landed)
        $display("tb_tx_port: %s, attempt %0d: no edge lands the reset", step, attempt);

      // What the pins carried for that reset
      expected_carried = pulsed && reset_carried < length + PREAMBLE_BYTES ? reset_carried : length + PREAMBLE_BYTES;
      whole            = expected_carried == length + PREAMBLE_BYTES;
      if (last_carried != expected_carried)
        fail($sformatf("%s: the pins carried %0d bytes, expected %0d", step, last_carried, expected_carried));
      if (last_error_bytes != 0) fail($sformatf("%s: %0d TX_ER bytes", step, last_error_bytes));
      if (sent_good != good_before + 1 + int'(whole) || sent_bad != bad_before + int'(!whole))
        fail($sformatf("%s: %0d whole and %0d failed frames, expected %0d and %0d", step,
                       sent_good - good_before, sent_bad - bad_before, 1 + int'(whole), !whole));
      if (sent_octets - octets_before - filler != (expected_carried > PREAMBLE_BYTES ? expected_carried - PREAMBLE_BYTES : 0))
        fail($sformatf("%s: %0d octets after the SFD", step, sent_octets - octets_before - filler));
      if (expected_lengths.size() != 0) fail($sformatf("%s: %0d frames never sent", step, expected_lengths.size()));
      check_counters(step);
    end
    if (!landed) fail($sformatf("%s: no attempt of %0d landed the reset", step, RESET_ATTEMPTS));
    wait (open);
  endtask

  // SEQUENCE
  initial begin
    int frames_before;
    int good_before;
    int bad_before;

    repeat (4) @(posedge core_clk);
    core_reset = 1'b0;
    tx_reset   = 1'b0;
    wait (open);
    repeat (10) @(posedge core_clk);

    // Lengths around the beat and cell boundaries, back to back
    for (int length = 64; length <= 70; length++) send_frame(length, length);
    send_frame(95, 1);
    send_frame(96, 2);
    send_frame(97, 3);
    send_frame(127, 4);
    send_frame(128, 5);
    send_frame(129, 6);
    send_frame(1518, 7);
    send_frame(2000, 8);
    for (int i = 0; i < 20; i++) send_frame(64, 9 + i);
    wait_idle();
    if (received_frames != 35) fail($sformatf("%0d frames sent, expected 35", received_frames));
    if (min_gap != 12) fail($sformatf("smallest gap %0d bytes, expected 12", min_gap));
    check_counters("back to back");

    // TX_ER on a beat with its error flag set
    send_frame(300, 30, 2);
    send_frame(64, 31, 0);
    wait_idle();

    // A frame starts only when its whole first cell is stored
    @(negedge core_clk);
    begin
      frame_data = {};
      for (int i = 0; i < 64; i++) frame_data.push_back(8'(i + 100));
      for (int i = 0; i < 64; i++) expected_bytes.push_back(frame_data[i]);
      expected_lengths.push_back(64);
      expected_error_at.push_back(-1);
      credits = credits - 1;
      write_enable          = 1'b1;
      write_beat            = '0;
      write_beat.first_cell = 1'b1;
      write_beat.last_cell  = 1'b1;
      write_beat.bytes      = 7'd64;
      for (int i = 0; i < 32; i++) write_data[8 * i +: 8] = frame_data[i];
      @(negedge core_clk);
      write_enable = 1'b0;
      frames_before = received_frames;
      repeat (200) @(posedge tx_clk);
      if (in_frame || received_frames != frames_before) fail("frame started before its first cell was stored");
      @(negedge core_clk);
      write_enable      = 1'b1;
      write_beat.second = 1'b1;
      for (int i = 0; i < 32; i++) write_data[8 * i +: 8] = frame_data[32 + i];
      @(negedge core_clk);
      write_enable = 1'b0;
    end
    wait_idle();

    // Underrun: the frame is cut with TX_ER and the late cells are dropped
    send_frame(640, 40, -1, 1, 400);
    send_frame(64, 41);
    wait_idle();
    if (truncated_frames != 1) fail($sformatf("%0d frames cut, expected 1", truncated_frames));
    check_counters("underrun");

    // Core reset in the middle of a frame. The MAC ends it with one TX_ER byte,
    // which TX_OCTETS and TX_ERRORS count, and sends the next frame whole.
    frames_before = received_frames;
    good_before   = sent_good;
    bad_before    = sent_bad;
    fork
      send_frame(1000, 50);
      begin
        repeat (300) @(posedge tx_clk);
        pulse_core_reset();
      end
    join_any
    disable fork;
    bus_idle();
    wait_idle();
    if (received_frames != frames_before + 1 || sent_bad != bad_before + 1 || sent_good != good_before)
      fail($sformatf("core reset: %0d frames, %0d failed, expected 1 and 1", received_frames - frames_before,
                     sent_bad - bad_before));
    if (last_error_bytes != 1) fail($sformatf("core reset: cut frame has %0d TX_ER bytes", last_error_bytes));
    if (expected_lengths.size() != 0) fail("core reset: frames left over");
    check_counters("core reset");
    wait (open);
    repeat (4) @(posedge core_clk);
    send_frame(66, 51);
    wait_idle();
    if (received_frames != frames_before + 2 || sent_good != good_before + 1 || last_carried != 66 + 8)
      fail("frame after the core reset was not sent whole");
    check_counters("after core reset");

    // Transmit reset in the middle of a frame. The frame stops without TX_ER
    // and counts as an error, and the counters keep their values.
    frames_before = received_frames;
    bad_before    = sent_bad;
    fork
      send_frame(1000, 52);
      begin
        repeat (300) @(posedge tx_clk);
        pulse_tx_reset();
      end
    join_any
    disable fork;
    bus_idle();
    wait_idle();
    if (reset_cut_allowed) fail("no frame was cut by the transmit reset");
    reset_cut_allowed = 1'b0;
    if (received_frames != frames_before + 1 || sent_bad != bad_before + 1 || last_error_bytes != 0)
      fail("transmit reset: the frame on the pins was not cut without TX_ER");
    if (expected_lengths.size() != 0) fail("transmit reset: frames left over");
    check_counters("transmit reset");
    wait (open);
    repeat (4) @(posedge core_clk);
    frames_before = received_frames;
    send_frame(67, 53);
    wait_idle();
    if (received_frames != frames_before + 1) fail("frame after the transmit reset was not sent alone");
    check_counters("after transmit reset");

    // Transmit resets alone on an idle port
    reset_idle_port();

    // Transmit resets in the preamble, at the SFD, in mid-frame and around the
    // last byte of a frame of 70 bytes (78 on the pins), then a frame of 64
    // bytes that loses only its last byte and one whose last byte gets out
    foreach (timed_reset_bytes[i]) transmit_reset_at(70, 70 + i, timed_reset_bytes[i]);
    transmit_reset_at(64, 90, 71);
    transmit_reset_at(64, 91, 72);

    // A beat in the last cycle before a close, beats while closed, a frame in
    // the first cycle after the reopen
    close_after_beat(1'b0, 60);
    close_after_beat(1'b1, 62);
    if (fifo_writes == 0 || closed_offers == 0) fail("write stage checks never ran");
    if (refused_in_mac_reset == 0) fail("no beat was offered to the FIFO while the MAC was in reset");

    $display("tb_tx_port: the MAC took a transmit reset %0d to %0d tx_clk cycles after tx_reset rose (%0d resets, %0d phases)",
             delay_min, delay_max, delay_measures, delay_phases);
    // The specification's six to eight cycles: the copy, the write side's answer through two
    // core_clk stages and back through two tx_clk stages, and the read side's applied flop
    if (delay_min < 6 || delay_max > 8)
      fail($sformatf("transmit reset reached the MAC after %0d to %0d tx_clk cycles, outside 6 to 8", delay_min, delay_max));

    if (errors == 0) $display("PASS tb_tx_port: %0d frames sent", received_frames);
    else             $display("FAIL tb_tx_port: %0d errors", errors);
    $finish;
  end

  initial begin
    #(5ms);
    $display("FAIL tb_tx_port: time-out");
    $finish;
  end

endmodule
