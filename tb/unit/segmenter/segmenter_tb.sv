// Line-rate testbench for the cell segmenter and the port arbiter.
module segmenter_tb;
  import switch_pkg::*;

  localparam int  MAX_FRAMES  = 4000;
  localparam int  FIFO_WORDS  = 512;
  localparam real CORE_PERIOD = 12.8;

  logic clk   = 1'b0;
  logic reset = 1'b1;
  always #(CORE_PERIOD / 2) clk = ~clk;

  // DUT
  logic [NUM_PORTS-1:0][9:0]   rx_words_available;
  logic [NUM_PORTS-1:0]        rx_read;
  logic [NUM_PORTS-1:0][35:0]  rx_read_word;
  logic [NUM_PORTS-1:0]        rx_abort;
  logic [NUM_PORTS-1:0]        cell_ready;
  cell_tag_t [NUM_PORTS-1:0]   cell_tag;
  logic                        take_valid;
  logic [PORT_BITS-1:0]        take_port;
  logic [BEAT_BITS-1:0]        cell_data;
  logic                        announce_valid;
  logic [PORT_BITS-1:0]        announce_port;
  cell_tag_t                   stream_tag;
  logic [BEAT_BITS-1:0]        stream_data;

  cell_segmenter segmenter (.*);
  port_arbiter   arbiter (.*);

  // SCENARIO
  string scenario;
  int    frames_per_port;
  bit    port_active [NUM_PORTS];
  real   byte_rate [NUM_PORTS];          // wire byte times per core cycle
  int    fixed_length;                   // 0 for random lengths
  bit    random_status;
  bit    random_gap;
  int    abort_chance;                   // per port and cycle, in parts per million
  int    minimum_back_to_back;
  int    minimum_full_resets;            // resets that end with a frame in every FIFO
  int    peak_limit;
  int    drain_limit;                    // cycles from the last wire byte to the last cell, 0 for none
  int    burst_frames;                   // frames at the start sent five times faster
  bit    one_word_tails;                 // lengths of 64 k + 1 to 64 k + 4 bytes only
  int    minimum_second_steps;           // reads held by the second buffer step alone
  int    reset_period;                   // cycles between core resets, 0 for none
  int    paced_frames;                   // frames under random fill patterns, ahead of a line-rate run
  int    line_peak_limit;                // FIFO words during that line-rate run
  int    wait_limit;                     // cycles a ready head cell may wait for its take, 0 for none
  int    held_limit;                     // cell buffers a port may hold, 0 for none

  int        frame_length [NUM_PORTS][MAX_FRAMES];
  logic [1:0] frame_kind  [NUM_PORTS][MAX_FRAMES];
  int        frame_gap    [NUM_PORTS][MAX_FRAMES];
  bit        frame_cut    [NUM_PORTS][MAX_FRAMES];
  bit        frame_partial[NUM_PORTS][MAX_FRAMES];
  int        partial_bytes[NUM_PORTS][MAX_FRAMES];   // bytes of a cut frame read before the close

  function automatic logic [7:0] frame_byte(input int port, input int frame, input int index);
    logic [31:0] mix;
    if (index == 0) return frame[7:0];
    if (index == 1) return frame[15:8];
    if (index == 2) return 8'(port);
    mix = (port * 32'h0100_0193) ^ (frame * 32'h9E37_79B1) ^ (index * 32'h85EB_CA6B);
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B_3C6D;
    mix = mix ^ (mix >> 13);
    return mix[31:24];
  endfunction

  function automatic int pick_length();
    int choice;
    if (fixed_length != 0) return fixed_length;
    choice = $urandom_range(99);
    if (choice < 50) return $urandom_range(127, 64);
    if (choice < 80) return $urandom_range(600, 128);
    return $urandom_range(MAX_STORED_BYTES, 601);
  endfunction

  function automatic logic [1:0] pick_kind();
    int choice;
    if (!random_status) return WORD_LAST_GOOD;
    choice = $urandom_range(99);
    if (choice < 85) return WORD_LAST_GOOD;
    if (choice < 95) return WORD_LAST_FCS;
    return WORD_LAST_LENGTH;
  endfunction

  // RECEIVE FIFO MODELS
  // Each port puts frames on the wire at its own byte rate, packs them into
  // 36-bit words and publishes the words of a frame from its 16th word on.
  real         credit         [NUM_PORTS];
  int          wire_frame     [NUM_PORTS];
  int          wire_phase     [NUM_PORTS];   // 0 preamble, 1 frame bytes, 2 gap
  int          wire_count     [NUM_PORTS];
  logic [31:0] wire_word      [NUM_PORTS];
  logic [35:0] fifo_word      [NUM_PORTS][FIFO_WORDS];
  int          fifo_frame     [NUM_PORTS][FIFO_WORDS];
  int          fifo_offset    [NUM_PORTS][FIFO_WORDS];   // frame byte of the word's first byte
  int          fifo_written   [NUM_PORTS];
  int          fifo_published [NUM_PORTS];
  int          fifo_read      [NUM_PORTS];
  int          peak_level     [NUM_PORTS];
  int          abort_left     [NUM_PORTS];
  int          line_peak      [NUM_PORTS];   // peak level of the line-rate run after the fill patterns
  longint      line_start = -1;
  int          closed_left    [NUM_PORTS];   // cycles from the close to the abort
  logic [35:0] read_delay     [NUM_PORTS];

  int errors;
  longint cycle;

  // Slot waits, counted below
  int cells_begun  [NUM_PORTS];
  int cells_taken  [NUM_PORTS];
  int head_wait    [NUM_PORTS];
  int longest_wait [NUM_PORTS];
  int most_held    [NUM_PORTS];
  int waits_over;

  function automatic int last_cell_words(input int length);
    return ((length - 1) % 64) / 4 + 1;
  endfunction

  // FILL PATTERNS
  // Fast bursts run the wire at four times line rate, 1.6 words per core
  // cycle, which is as fast as a FIFO publishes a backlog. They put a frame
  // end and the start of the next frame in the FIFO together. A fast burst
  // never follows another or starts above 64 words, to keep the FIFO model
  // from overflowing when all ports burst at once.
  localparam int PACE_LINE    = 0;
  localparam int PACE_FAST    = 1;
  localparam int PACE_TRICKLE = 2;
  localparam int PACE_IDLE    = 3;

  int        pace_mode  [NUM_PORTS];
  int        pace_left  [NUM_PORTS];   // words, or cycles when idle
  longint    pace_next  [NUM_PORTS];   // cycle of the next single word
  int        pace_count [NUM_PORTS][4];
  bit [12:1] gaps_seen  [NUM_PORTS];
  longint    wire_start [NUM_PORTS];
  int        wire_limit [NUM_PORTS];   // frames released to the wire

  task automatic pick_pace(input int port);
    int choice;
    choice = $urandom_range(99);
    if (choice < 25 && pace_mode[port] != PACE_FAST && fifo_written[port] - fifo_read[port] < 64) begin
      pace_mode[port] = PACE_FAST;
      pace_left[port] = $urandom_range(160, 32);
    end else if (choice < 55) begin
      pace_mode[port] = PACE_LINE;
      pace_left[port] = $urandom_range(300, 16);
    end else if (choice < 85) begin
      pace_mode[port] = PACE_TRICKLE;
      pace_left[port] = $urandom_range(64, 8);
      pace_next[port] = cycle;
    end else begin
      pace_mode[port] = PACE_IDLE;
      pace_left[port] = $urandom_range(2000, 200);
    end
    pace_count[port][pace_mode[port]]++;
  endtask

  task automatic pace_step(input int port);
    int written;
    int gap;
    written = fifo_written[port];
    case (pace_mode[port])
      PACE_LINE, PACE_FAST: begin
        credit[port] += pace_mode[port] == PACE_FAST ? 4.0 * byte_rate[port] : byte_rate[port];
        while (credit[port] >= 1.0 && wire_frame[port] < wire_limit[port]) begin
          credit[port] -= 1.0;
          wire_step(port);
        end
      end
      // One word, with preamble and gap skipped
      PACE_TRICKLE:
        if (cycle >= pace_next[port]) begin
          gap = $urandom_range(12, 1);
          gaps_seen[port][gap] = 1'b1;
          pace_next[port] = cycle + gap;
          for (int step = 0; step < 100 && fifo_written[port] == written &&
                             wire_frame[port] < wire_limit[port]; step++)
            wire_step(port);
        end
      default:
        pace_left[port]--;
    endcase
    if (pace_mode[port] != PACE_IDLE) pace_left[port] -= fifo_written[port] - written;
    if (pace_left[port] <= 0) pick_pace(port);
  endtask

  // FIFO COVERAGE
  // Core cycle modulo 12 at which each frame start, later cell start and
  // frame end is published, and frame ends whose next frame was already
  // requested when the last word arrived
  bit [11:0] start_phases    [NUM_PORTS];
  bit [11:0] cell_phases     [NUM_PORTS];
  bit [11:0] end_phases      [NUM_PORTS];
  int        end_frame       [NUM_PORTS];
  longint    end_cycle       [NUM_PORTS];
  int        ends_in_flight  [NUM_PORTS];
  bit [16:1] in_flight_fills;                 // last-cell words of those frames, all ports

  task automatic note_publish(input int port, input int word, input bit frame_end);
    int phase;
    phase = int'(cycle % 12);
    if (word == 15) start_phases[port][phase] = 1'b1;
    if (word > 15 && word % 16 == 0) cell_phases[port][phase] = 1'b1;
    if (frame_end) end_phases[port][phase] = 1'b1;
  endtask

  task automatic note_read(input int port, input int index);
    int frame;
    frame = fifo_frame[port][index];

    // The last word arrives two cycles after its read
    if (frame == end_frame[port] + 1 && cycle - end_cycle[port] <= 2) begin
      ends_in_flight[port]++;
      in_flight_fills[last_cell_words(frame_length[port][end_frame[port]])] = 1'b1;
      end_cycle[port] = -100;
    end
    if (fifo_word[port][index][35:34] != WORD_DATA) begin
      end_frame[port] = frame;
      end_cycle[port] = cycle;
    end
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic push_word(input int port, input logic [35:0] value, input bit frame_end);
    int index;
    index = fifo_written[port] % FIFO_WORDS;
    if (fifo_written[port] - fifo_read[port] >= FIFO_WORDS)
      fail($sformatf("receive FIFO of port %0d overflows", port));
    fifo_word[port][index]   = value;
    fifo_frame[port][index]  = wire_frame[port];
    fifo_offset[port][index] = 4 * ((wire_count[port] - 1) / 4);
    fifo_written[port]++;
    if (frame_end || wire_count[port] >= 64) fifo_published[port] = fifo_written[port];
    note_publish(port, (wire_count[port] - 1) / 4, frame_end);
  endtask

  task automatic wire_step(input int port);
    int frame;
    int length;
    frame  = wire_frame[port];
    if (frame >= frames_per_port) return;
    length = frame_length[port][frame];
    wire_count[port]++;
    case (wire_phase[port])
      0: if (wire_count[port] == 8) begin
           wire_phase[port] = 1;
           wire_count[port] = 0;
         end
      1: begin
           wire_word[port][8*((wire_count[port]-1)%4) +: 8] = frame_byte(port, frame, wire_count[port] - 1);
           if (wire_count[port] == length)
             push_word(port, {frame_kind[port][frame], 2'((length - 1) % 4), wire_word[port]}, 1'b1);
           else if (wire_count[port] % 4 == 0)
             push_word(port, {WORD_DATA, 2'b00, wire_word[port]}, 1'b0);
           if (wire_count[port] == length) begin
             wire_phase[port] = 2;
             wire_count[port] = 0;
             wire_frame[port]++;
           end
         end
      default:
         if (wire_count[port] >= 12 + frame_gap[port][frame - 1]) begin
           wire_phase[port] = 0;
           wire_count[port] = 0;
         end
    endcase
  endtask

  // Lost-clock abort, as the clock monitor gives it: the FIFO closes and is
  // emptied, and the abort follows up to eight cycles later. The delay is
  // drawn so that some aborts still find reads in flight. Requests that reach
  // the closed FIFO return data words of no meaning, so a cut frame is
  // checked only up to the bytes read before the close.
  localparam int CLOSE_TO_ABORT = 8;

  task automatic start_close(input int port, input int words_read_now);
    int first_unread;
    int cut_from;
    int last_cut;
    closed_left[port] = $urandom_range(CLOSE_TO_ABORT, 1);

    // A word read in the cycle of the close arrives two cycles later. After a
    // one-cycle close that is the first abort cycle, and the segmenter drops
    // the word, so it counts as unread. Without this a frame whose last word
    // is dropped there looks whole.
    first_unread = fifo_read[port] - (closed_left[port] == 1 ? words_read_now : 0);
    if (first_unread < fifo_written[port]) cut_from = fifo_frame[port][first_unread % FIFO_WORDS];
    else                                   cut_from = wire_frame[port];
    last_cut = (wire_phase[port] == 2) ? wire_frame[port] - 1 : wire_frame[port];
    for (int frame = cut_from; frame <= last_cut && frame < frames_per_port; frame++)
      frame_cut[port][frame] = 1'b1;
    if (cut_from < frames_per_port && cut_from <= last_cut) begin
      frame_partial[port][cut_from] = 1'b1;
      partial_bytes[port][cut_from] = 0;
      if (first_unread > 0 && fifo_frame[port][(first_unread - 1) % FIFO_WORDS] == cut_from)
        partial_bytes[port][cut_from] = fifo_offset[port][(first_unread - 1) % FIFO_WORDS] + 4;
    end
    if (wire_phase[port] != 2 && wire_frame[port] < frames_per_port) begin
      wire_phase[port] = 2;
      wire_count[port] = 0;
      wire_frame[port]++;
    end
    fifo_read[port]      = fifo_written[port];
    fifo_published[port] = fifo_written[port];
  endtask

  always @(posedge clk) begin
    cycle++;
    if (!reset) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        logic [35:0] value;
        int          read_before;
        int          level;

        // Reads, two cycles of latency. The count leaves out the reads of
        // this cycle, as the FIFO's own registered count does.
        read_before = fifo_read[port];
        value  = {WORD_DATA, 2'($urandom), $urandom};
        if (rx_read[port] && closed_left[port] == 0 && abort_left[port] == 0) begin
          if (fifo_published[port] - fifo_read[port] <= 0)
            fail($sformatf("port %0d read with no word available", port));
          value = fifo_word[port][fifo_read[port] % FIFO_WORDS];
          note_read(port, fifo_read[port] % FIFO_WORDS);
          if (fifo_offset[port][fifo_read[port] % FIFO_WORDS] % 64 == 0) cells_begun[port]++;
          fifo_read[port]++;
        end
        read_delay[port]   <= value;
        rx_read_word[port] <= read_delay[port];

        // Close, then abort
        if (closed_left[port] > 0) begin
          closed_left[port]--;
          if (closed_left[port] == 0) abort_left[port] = $urandom_range(4, 1);
        end else if (abort_left[port] > 0) begin
          abort_left[port]--;
        end else if (port_active[port] && abort_chance > 0 &&
                     $urandom_range(999_999) < abort_chance) begin
          start_close(port, fifo_read[port] - read_before);
        end
        rx_abort[port] <= abort_left[port] > 0;

        // Wire
        if (port_active[port] && closed_left[port] == 0 && abort_left[port] == 0 &&
            cycle >= wire_start[port] && wire_frame[port] < wire_limit[port]) begin
          if (wire_frame[port] < paced_frames) begin
            pace_step(port);
          end else begin
            credit[port] += wire_frame[port] < burst_frames ? 5.0 * byte_rate[port] : byte_rate[port];
            while (credit[port] >= 1.0 && wire_frame[port] < wire_limit[port]) begin
              credit[port] -= 1.0;
              wire_step(port);
            end
          end
        end

        level = fifo_written[port] - fifo_read[port];
        if (level > peak_level[port]) peak_level[port] = level;
        if (line_start >= 0 && level > line_peak[port]) line_peak[port] = level;
        if (closed_left[port] > 0 || abort_left[port] > 0) rx_words_available[port] <= '0;
        else rx_words_available[port] <= 10'(fifo_published[port] - read_before);
      end
    end
  end

  // ADMISSION COVERAGE
  // Decisions that only the second buffer step of the read admission holds.
  // Two cells of the port wait, a full cell completes in flight and the
  // newest word in flight is a one-word last cell, so the next word would
  // start the buffer after that cell, which still waits. Sampled mid-cycle,
  // when the FIFO model has served every request but the one leaving now.
  int second_steps [NUM_PORTS];

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_admission
    always @(negedge clk) begin
      int          newest;
      logic [1:0]  fill_buffer;
      logic [3:0]  fill_count;
      logic [1:0]  pending;
      logic [3:0]  occupied;
      if (!reset && !rx_abort[port] && closed_left[port] == 0 && abort_left[port] == 0) begin
        fill_buffer = segmenter.g_port[port].fill_buffer;
        fill_count  = segmenter.g_port[port].fill_count;
        pending     = segmenter.g_port[port].pending;
        occupied    = segmenter.g_port[port].occupied;
        newest      = (fifo_read[port] + FIFO_WORDS - 1 + int'(rx_read[port])) % FIFO_WORDS;
        if ((pending == 2'd2 && fill_count == 4'd15 || pending == 2'd3 && fill_count == 4'd14) &&
            !occupied[fill_buffer + 2'd1] && occupied[fill_buffer + 2'd2] &&
            segmenter.g_port[port].in_sequence && segmenter.g_port[port].word_waiting &&
            !segmenter.g_port[port].abort_owed &&
            fifo_word[port][newest][35:34] != WORD_DATA && fifo_offset[port][newest] % 64 == 0)
          second_steps[port]++;
      end
    end
  end

  // STREAM CHECKS
  longint      last_announce;
  longint      beat_due [$];
  int          beat_port [$];
  longint      first_beat_cycle;
  logic [BEAT_BITS-1:0] first_beat;
  cell_tag_t   first_tag;
  int          check_frame [NUM_PORTS];
  int          check_cell  [NUM_PORTS];
  int          cells_seen;
  int          abort_cells;
  int          past_close_cells;
  int          back_to_back;
  int          last_port_announced;
  bit          slot_owed;
  bit          ready_before;                 // a flag of cell_ready the cycle before

  // DELIVERY COVERAGE
  bit [3:0] fills_seen    [NUM_PORTS][16];   // last-cell words by last-word bytes
  bit       lengths_seen  [NUM_PORTS][MAX_STORED_BYTES / 4 + 1];   // in words
  int       shortest_seen [NUM_PORTS];
  int       longest_seen  [NUM_PORTS];

  task automatic note_delivery(input int port, input int length);
    fills_seen[port][last_cell_words(length) - 1][(length - 1) % 4] = 1'b1;
    lengths_seen[port][(length + 3) / 4] = 1'b1;
    if (shortest_seen[port] == 0 || length < shortest_seen[port]) shortest_seen[port] = length;
    if (length > longest_seen[port]) longest_seen[port] = length;
  endtask

  task automatic check_cell_contents(input cell_tag_t tag, input logic [2*BEAT_BITS-1:0] data);
    int port, frame, index, remaining, bytes;
    port = tag.port;
    if (tag.buffer_cell != '0) fail("buffer_cell not zero");

    // Aborts close a frame that already has a cell out
    if (tag.status == END_ABORTED) begin
      abort_cells++;
      frame = check_frame[port];
      if (check_cell[port] == 0) fail($sformatf("port %0d abort cell outside a frame", port));
      else if (!frame_partial[port][frame]) fail($sformatf("port %0d abort for uncut frame %0d", port, frame));
      if (tag.bytes != 0 || !tag.last_cell || tag.first_cell) fail("abort cell sideband");
      if (data != '0) fail("abort cell carries data");
      check_frame[port]++;
      check_cell[port] = 0;
      return;
    end

    // A first cell names its frame, cut frames read_before it may be missing
    if (check_cell[port] == 0) begin
      frame = {data[15:8], data[7:0]};
      if (!tag.first_cell) fail($sformatf("port %0d frame start without first_cell", port));
      if (frame < check_frame[port] || frame >= frames_per_port) begin
        fail($sformatf("port %0d unexpected frame %0d", port, frame));
        return;
      end
      for (int skipped = check_frame[port]; skipped < frame; skipped++)
        if (!frame_cut[port][skipped]) fail($sformatf("port %0d frame %0d lost", port, skipped));
      check_frame[port] = frame;
      if (frame_cut[port][frame] && !frame_partial[port][frame])
        fail($sformatf("port %0d frame %0d should have been dropped whole", port, frame));
    end else if (tag.first_cell) begin
      fail($sformatf("port %0d first_cell inside a frame", port));
    end

    frame     = check_frame[port];
    remaining = frame_length[port][frame] - 64 * check_cell[port];
    bytes     = remaining > 64 ? 64 : remaining;

    // A cell of a cut frame that reaches past the bytes read before the
    // close was completed by meaningless words, so it must be a full cell
    // that leaves the frame open for its abort
    if (frame_partial[port][frame] && 64 * (check_cell[port] + 1) > partial_bytes[port][frame]) begin
      past_close_cells++;
      if (tag.bytes != 64 || tag.last_cell)
        fail($sformatf("port %0d cut frame %0d cell %0d ends the frame", port, frame, check_cell[port]));
      for (index = 0; index < partial_bytes[port][frame] - 64 * check_cell[port]; index++)
        if (data[8*index +: 8] != frame_byte(port, frame, 64 * check_cell[port] + index)) begin
          fail($sformatf("port %0d cut frame %0d cell %0d byte %0d differs", port, frame, check_cell[port], index));
          break;
        end
      check_cell[port]++;
      return;
    end

    if (tag.bytes != bytes) fail($sformatf("port %0d frame %0d cell %0d has %0d bytes, expected %0d",
                                           port, frame, check_cell[port], tag.bytes, bytes));
    if (tag.last_cell != (remaining <= 64)) fail($sformatf("port %0d frame %0d last_cell wrong", port, frame));
    for (index = 0; index < 64; index++) begin
      logic [7:0] expected;
      expected = index < bytes ? frame_byte(port, frame, 64 * check_cell[port] + index) : 8'h00;
      if (data[8*index +: 8] != expected) begin
        fail($sformatf("port %0d frame %0d cell %0d byte %0d is %02h, expected %02h",
                       port, frame, check_cell[port], index, data[8*index +: 8], expected));
        break;
      end
    end

    if (tag.last_cell) begin
      logic [1:0] status;
      case (frame_kind[port][frame])
        WORD_LAST_FCS:    status = END_FCS_ERROR;
        WORD_LAST_LENGTH: status = END_LENGTH_ERROR;
        default:          status = END_GOOD;
      endcase
      if (tag.status != status) fail($sformatf("port %0d frame %0d status wrong", port, frame));
      if (frame_cut[port][frame]) fail($sformatf("port %0d cut frame %0d arrived whole", port, frame));
      if (frame < paced_frames) note_delivery(port, frame_length[port][frame]);
      check_frame[port]++;
      check_cell[port] = 0;
    end else begin
      check_cell[port]++;
    end
  endtask

  always @(posedge clk) begin
    if (!reset) begin
      // Work conservation: a cell flagged ready is announced two cycles
      // later unless a slot is in use, because the arbiter registers the flags
      if (slot_owed && !announce_valid) fail("ready cell left waiting in a free slot");
      slot_owed = ready_before && !announce_valid;

      if (announce_valid) begin
        if (cycle - last_announce < 2) fail("announces closer than two cycles");
        if (announce_port == PORT_BITS'(last_port_announced) && cycle - last_announce == 2)
          back_to_back++;
        last_announce       = cycle;
        last_port_announced = announce_port;
        beat_due.push_back(cycle + ANNOUNCE_LEAD);
        beat_port.push_back(announce_port);
      end

      if (stream_tag.valid && !stream_tag.second) begin
        if (beat_due.size() == 0 || beat_due[0] != cycle) fail("beat 0 not four cycles after its announce");
        else if (stream_tag.port != PORT_BITS'(beat_port[0])) fail("beat port differs from the announce");
        if (beat_due.size() != 0) begin
          void'(beat_due.pop_front());
          void'(beat_port.pop_front());
        end
        first_beat_cycle = cycle;
        first_beat       = stream_data;
        first_tag        = stream_tag;
      end else if (stream_tag.valid) begin
        if (cycle != first_beat_cycle + 1) fail("beat 1 not right after beat 0");
        if (stream_tag.port != first_tag.port || stream_tag.bytes != first_tag.bytes ||
            stream_tag.status != first_tag.status || stream_tag.last_cell != first_tag.last_cell)
          fail("beat 1 sideband differs from beat 0");
        cells_seen++;
        check_cell_contents(first_tag, {stream_data, first_beat});
      end else if (beat_due.size() != 0 && beat_due[0] <= cycle) begin
        fail("announced cell never came");
        void'(beat_due.pop_front());
        void'(beat_port.pop_front());
      end
    end
    ready_before = |cell_ready && !reset;
  end

  // SLOT WAITS
  // A head cell's wait counts the cycles in which cell_ready stays high
  // before its take. The specification serves a port with a full cell
  // within twelve slots, 24 cycles. A port holds a cell buffer from the read
  // of the cell's first word until the take, and at line rate a port of
  // 65-byte frames holds at most three of its four.
  always @(posedge clk) begin
    if (reset) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        head_wait[port]   = 0;
        cells_begun[port] = 0;
        cells_taken[port] = 0;
      end
    end else begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (take_valid && take_port == PORT_BITS'(port)) begin
          cells_taken[port]++;
          head_wait[port] = 0;
        end else if (cell_ready[port]) begin
          head_wait[port]++;
          if (head_wait[port] > longest_wait[port]) longest_wait[port] = head_wait[port];
          if (wait_limit != 0 && head_wait[port] == wait_limit + 1) begin
            waits_over++;
            fail($sformatf("port %0d: ready cell not taken within %0d cycles", port, wait_limit));
          end
        end
        if (cells_begun[port] - cells_taken[port] > most_held[port])
          most_held[port] = cells_begun[port] - cells_taken[port];
      end
    end
  end

  // CORE RESETS
  // A core reset empties every receive FIFO and drops the frames on the wire
  // and any frame partly delivered, without an abort cell. One frame is
  // waiting in the FIFO of each port that has frames left when the reset
  // ends, so exactly those ports must read in the first cycle after it.
  int  reset_cycles;
  int  resets_done;
  int  full_resets;                        // resets that ended with a frame in every FIFO
  bit  first_after_reset;
  int  samples_after_reset;
  logic [NUM_PORTS-1:0] preloaded;

  task automatic start_core_reset();
    rx_words_available = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      int last_cut;
      last_cut = (wire_phase[port] == 2) ? wire_frame[port] - 1 : wire_frame[port];
      for (int frame = check_frame[port]; frame <= last_cut && frame < frames_per_port; frame++) begin
        frame_cut[port][frame]     = 1'b1;
        frame_partial[port][frame] = 1'b1;
        partial_bytes[port][frame] = MAX_STORED_BYTES + 64;
      end
      if (wire_phase[port] != 2 && wire_frame[port] < frames_per_port) begin
        wire_phase[port] = 2;
        wire_count[port] = 0;
        wire_frame[port]++;
      end
      fifo_read[port]      = fifo_written[port];
      fifo_published[port] = fifo_written[port];
      check_cell[port]     = 0;
    end
    beat_due.delete();
    beat_port.delete();
    slot_owed = 1'b0;
  endtask

  task automatic preload_frames();
    preloaded = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      int frame;
      frame = wire_frame[port];
      if (frame >= frames_per_port) continue;
      wire_phase[port] = 0;
      wire_count[port] = 0;
      while (wire_frame[port] == frame) wire_step(port);
      rx_words_available[port] = 10'(fifo_published[port] - fifo_read[port]);
      preloaded[port] = 1'b1;
    end
    if (preloaded == '1) full_resets++;
  endtask

  // A reset that has begun is always released, even if it dropped the last
  // frame on every wire.
  always @(negedge clk) begin
    if (reset_period != 0 && cycle > 100) begin
      if (!reset && !wire_done() && cycle % reset_period == 0) begin
        start_core_reset();
        resets_done++;
        reset        = 1'b1;
        reset_cycles = 0;
      end else if (reset) begin
        reset_cycles++;
        if (reset_cycles == 8) begin
          preload_frames();
          reset               = 1'b0;
          first_after_reset   = 1'b1;
          samples_after_reset = 0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (reset && rx_read != '0) fail("receive FIFO read during reset");
    if (reset && reset_cycles > 0 && (announce_valid || stream_tag.valid)) fail("stream active during reset");
    // The first cycle after reset decides a read of every port from the
    // preloaded count, and the request leaves from its flop a cycle later
    if (!reset && first_after_reset) begin
      samples_after_reset++;
      if (samples_after_reset < 3 && rx_read != '0)
        fail($sformatf("reads %03h before the first decision after reset", rx_read));
      if (samples_after_reset == 3) begin
        if (rx_read != preloaded)
          fail($sformatf("reads %03h from the first decision after reset, frames waiting in %03h", rx_read, preloaded));
        first_after_reset = 1'b0;
      end
    end
  end

  // SCENARIOS
  task automatic configure();
    real line_rate;
    // Receive clocks 100 ppm fast against a core clock 100 ppm slow. The
    // overspeed case runs the wire 8 % fast, 97.6 % of the slots.
    line_rate = 1.6 * 1.0002;
    frames_per_port      = 400;
    fixed_length         = 0;
    random_status        = 1'b0;
    random_gap           = 1'b0;
    abort_chance         = 0;
    minimum_back_to_back = 0;
    minimum_full_resets  = 0;
    peak_limit           = 128;
    drain_limit          = 0;
    burst_frames         = 0;
    one_word_tails       = 1'b0;
    minimum_second_steps = 0;
    reset_period         = 0;
    paced_frames         = 0;
    line_peak_limit      = 0;
    wait_limit           = 24;
    held_limit           = 0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      port_active[port] = 1'b1;
      byte_rate[port]   = line_rate;
    end
    case (scenario)
      "line_rate_65": begin
        fixed_length    = 65;
        frames_per_port = 2500;
        peak_limit      = 24;
        drain_limit     = 100;
        held_limit      = 3;
      end
      // Receive clocks spread evenly from 100 ppm slow to 100 ppm fast, so
      // that the ports' word phases drift against each other, with the core
      // clock 100 ppm slow.
      "offsets_65": begin
        fixed_length    = 65;
        frames_per_port = 2500;
        peak_limit      = 24;
        drain_limit     = 100;
        held_limit      = 3;
        for (int port = 0; port < NUM_PORTS; port++)
          byte_rate[port] = 1.6 * (1.0 + (-100.0 + 200.0 * port / (NUM_PORTS - 1)) * 1.0e-6) / (1.0 - 100.0e-6);
      end
      "overspeed_65": begin
        fixed_length    = 65;
        frames_per_port = 2500;
        peak_limit      = 24;
        drain_limit     = 100;
        for (int port = 0; port < NUM_PORTS; port++) byte_rate[port] = 1.6 * 1.08;
      end
      "line_rate_64": begin
        fixed_length    = 64;
        frames_per_port = 2500;
        peak_limit      = 24;
        drain_limit     = 100;
      end
      "line_rate_1518": begin
        fixed_length    = 1518;
        frames_per_port = 120;
        peak_limit      = 24;
        drain_limit     = 100;
      end
      "mixed": begin
        random_status = 1'b1;
        random_gap    = 1'b1;
      end
      "backlog": begin
        random_status   = 1'b1;
        burst_frames    = 10;
        frames_per_port = 300;
        peak_limit      = FIFO_WORDS;
      end
      "back_to_back": begin
        fixed_length         = 65;
        frames_per_port      = 1000;
        minimum_back_to_back = 100;
        for (int port = 0; port < NUM_PORTS; port++) port_active[port] = port == 5;
      end
      "core_reset": begin
        random_status       = 1'b1;
        random_gap          = 1'b1;
        reset_period        = 20_011;
        peak_limit          = FIFO_WORDS;
        minimum_full_resets = 4;
      end
      "second_step": begin
        random_status        = 1'b1;
        one_word_tails       = 1'b1;
        burst_frames         = 12;
        frames_per_port      = 300;
        peak_limit           = FIFO_WORDS;
        minimum_second_steps = 40;
      end
      "aborts": begin
        random_status = 1'b1;
        random_gap    = 1'b1;
        abort_chance  = 300;
        peak_limit    = FIFO_WORDS;
      end
      "alignments": begin
        random_status   = 1'b1;
        paced_frames    = ALIGNMENT_FRAMES;
        frames_per_port = ALIGNMENT_FRAMES + LINE_FRAMES;
        peak_limit      = FIFO_WORDS;
        drain_limit     = 100;
        // A 65-byte frame peaks at 17 words. A port served more slowly than
        // its words arrive would gain the shortfall over the whole line-rate
        // run, so 24 words limits it to 7 of the 14,450 words per port.
        line_peak_limit = 24;
      end
      default: begin
        $display("unknown scenario %s", scenario);
        $display("RESULT FAIL %s", scenario);
        $finish;
      end
    endcase
    for (int port = 0; port < NUM_PORTS; port++)
      for (int frame = 0; frame < MAX_FRAMES; frame++) begin
        if (one_word_tails)            frame_length[port][frame] = 64 * $urandom_range(3, 1) + $urandom_range(4, 1);
        else if (frame < burst_frames) frame_length[port][frame] = $urandom_range(128, 64);
        else                           frame_length[port][frame] = pick_length();
        frame_kind[port][frame]   = pick_kind();
        frame_gap[port][frame]    = random_gap ? $urandom_range(40) : 0;
      end
    if (paced_frames != 0)
      for (int port = 0; port < NUM_PORTS; port++) plan_alignments(port);
  endtask

  // ALIGNMENTS
  // Every port gets its own shuffle of one frame for each fill of the last
  // cell (65 to 128 bytes), the 16- and 33-word lengths, one longer frame for
  // each fill, 1,518 bytes and the over-length frames up to the longest
  // stored, topped up with random lengths. A run of 65-byte frames at line
  // rate follows once every fill-pattern frame is out.
  localparam int ALIGNMENT_FRAMES = 400;
  localparam int LINE_FRAMES      = 850;   // 20,400 cells over the twelve ports
  localparam int LINE_CELLS       = 20_000;

  task automatic plan_alignments(input int port);
    int lengths [$];
    lengths.push_back(MIN_FRAME_BYTES);
    for (int length = 65; length <= 132; length++) lengths.push_back(length);
    for (int fill = 1; fill <= 64; fill++)
      lengths.push_back(64 * $urandom_range(fill <= MAX_STORED_BYTES % 64 ? 31 : 30, 2) + fill);
    lengths.push_back(1518);
    for (int length = MAX_FRAME_BYTES + 1; length <= MAX_STORED_BYTES; length++) lengths.push_back(length);
    while (lengths.size() < ALIGNMENT_FRAMES) lengths.push_back(pick_length());

    lengths.shuffle();

    for (int frame = 0; frame < frames_per_port; frame++) begin
      frame_gap[port][frame] = 0;
      if (frame < ALIGNMENT_FRAMES) begin
        frame_length[port][frame] = lengths[frame];
        if (lengths[frame] > MAX_FRAME_BYTES) frame_kind[port][frame] = WORD_LAST_LENGTH;
      end else begin
        frame_length[port][frame] = 65;
        frame_kind[port][frame]   = WORD_LAST_GOOD;
      end
    end
  endtask

  // Ports start in twelve different phases of a 12-cycle schedule
  task automatic stagger_starts();
    int order [NUM_PORTS];
    for (int port = 0; port < NUM_PORTS; port++) order[port] = port;
    order.shuffle();
    for (int port = 0; port < NUM_PORTS; port++)
      wire_start[port] = cycle + 12 * $urandom_range(20) + order[port];
  endtask

  function automatic bit delivered(input int frames);
    for (int port = 0; port < NUM_PORTS; port++)
      if (check_frame[port] < frames) return 1'b0;
    return 1'b1;
  endfunction

  task automatic check_alignments(input int line_cells);
    int lengths [6] = '{16, 17, 24, 31, 32, 33};

    // Last-cell fills, lengths and schedule phases
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int words = 1; words <= 16; words++)
        if (fills_seen[port][words - 1] != 4'b1111)
          fail($sformatf("port %0d delivered last cells of %0d words with last-word bytes %04b only",
                         port, words, fills_seen[port][words - 1]));
      foreach (lengths[index])
        if (!lengths_seen[port][lengths[index]])
          fail($sformatf("port %0d delivered no frame of %0d words", port, lengths[index]));
      if (shortest_seen[port] != MIN_FRAME_BYTES || longest_seen[port] < 1518)
        fail($sformatf("port %0d frames only from %0d to %0d bytes", port, shortest_seen[port], longest_seen[port]));
      if (start_phases[port] != '1 || cell_phases[port] != '1 || end_phases[port] != '1)
        fail($sformatf("port %0d phases of frame starts %03h, cell starts %03h, frame ends %03h",
                       port, start_phases[port], cell_phases[port], end_phases[port]));

      // Fill patterns
      if (gaps_seen[port] != '1) fail($sformatf("port %0d single-word gaps %03h", port, gaps_seen[port]));
      for (int mode = PACE_LINE; mode <= PACE_IDLE; mode++)
        if (pace_count[port][mode] == 0) fail($sformatf("port %0d never in fill pattern %0d", port, mode));
      if (ends_in_flight[port] == 0) fail($sformatf("port %0d never read past a frame end", port));

      // Line-rate run
      if (line_peak[port] > line_peak_limit)
        fail($sformatf("port %0d FIFO reached %0d words at line rate, limit %0d",
                       port, line_peak[port], line_peak_limit));
    end
    // A one-word last cell is left out because the full cell before it may
    // still wait for its slot, and admission may then hold every read
    if (in_flight_fills[16:2] != '1)
      fail($sformatf("reads past a frame end only after last cells of words %04h", in_flight_fills));
    if (line_cells < LINE_CELLS)
      fail($sformatf("only %0d cells at line rate", line_cells));
  endtask

  int drain_cycles;

  initial begin
    int seed;
    bit seeded;
    bit drained;
    int line_cells;
    int second_step_total;
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "line_rate_65";
    seeded = $value$plusargs("seed=%d", seed);
    if (!seeded && scenario == "alignments") begin
      seed   = 1;
      seeded = 1'b1;
    end
    if (seeded) begin
      void'($urandom(seed));
      $display("scenario %s seed %0d", scenario, seed);
    end
    configure();

    rx_words_available = '0;
    rx_read_word       = '0;
    rx_abort           = '0;
    last_announce      = -10;
    last_port_announced = -1;
    for (int port = 0; port < NUM_PORTS; port++) begin
      credit[port]      = $urandom_range(99) / 100.0;
      closed_left[port] = 0;
      abort_left[port]  = 0;
      wire_limit[port]  = paced_frames != 0 ? paced_frames : frames_per_port;
      end_frame[port]   = -2;
    end

    repeat (10) @(negedge clk);
    reset = 1'b0;

    // Fill patterns, then 65-byte frames at line rate from empty FIFOs
    if (paced_frames != 0) begin
      stagger_starts();
      for (int port = 0; port < NUM_PORTS; port++) pick_pace(port);
      while (!delivered(paced_frames)) @(posedge clk);
      @(negedge clk);
      line_start = cycle;
      line_cells = cells_seen;
      stagger_starts();
      for (int port = 0; port < NUM_PORTS; port++) wire_limit[port] = frames_per_port;
      $display("fill patterns done at cycle %0d, %0d cells", cycle, cells_seen);
    end

    // Run until every frame is on the wire, then until the stream drains
    while (!wire_done()) @(posedge clk);
    drained = 1'b0;
    for (drain_cycles = 0; drain_cycles < 200_000 && !drained; drain_cycles++) begin
      @(posedge clk);
      drained = all_checked();
    end
    repeat (20) @(posedge clk);

    for (int port = 0; port < NUM_PORTS; port++) begin
      int frame;
      frame = check_frame[port];
      while (frame < frames_per_port && frame_cut[port][frame] && check_cell[port] == 0) frame++;
      if (port_active[port] && frame != frames_per_port)
        fail($sformatf("port %0d delivered %0d of %0d frames", port, frame, frames_per_port));
      if (peak_level[port] > peak_limit)
        fail($sformatf("port %0d FIFO peaked at %0d words, limit %0d", port, peak_level[port], peak_limit));
    end
    // A slot lost at line rate leaves a backlog that shows as a long drain
    if (drain_limit != 0 && drain_cycles > drain_limit)
      fail($sformatf("stream took %0d cycles to drain after the wire, limit %0d", drain_cycles, drain_limit));
    if (back_to_back < minimum_back_to_back)
      fail($sformatf("only %0d same-port back-to-back cells", back_to_back));
    second_step_total = 0;
    for (int port = 0; port < NUM_PORTS; port++) second_step_total += second_steps[port];
    if (second_step_total < minimum_second_steps)
      fail($sformatf("the second buffer step held %0d reads, at least %0d expected",
                     second_step_total, minimum_second_steps));
    for (int port = 0; port < NUM_PORTS; port++)
      if (held_limit != 0 && most_held[port] > held_limit)
        fail($sformatf("port %0d held %0d cell buffers, limit %0d", port, most_held[port], held_limit));
    if (full_resets < minimum_full_resets)
      fail($sformatf("only %0d core resets ended with a frame in every FIFO", full_resets));
    if (paced_frames != 0) begin
      line_cells = cells_seen - line_cells;
      check_alignments(line_cells);
    end

    $display("scenario %s: %0d cells, %0d abort cells, %0d same-port back-to-back, %0d core resets (%0d with a frame in every FIFO), %0d cycles, drained in %0d, %0d cut cells past the close",
             scenario, cells_seen, abort_cells, back_to_back, resets_done, full_resets, cycle, drain_cycles, past_close_cells);
    $display("  %0d reads held by the second buffer step", second_step_total);
    begin
      int wait_worst;
      int held_worst;
      wait_worst = 0;
      held_worst = 0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (longest_wait[port] > wait_worst) wait_worst = longest_wait[port];
        if (most_held[port] > held_worst) held_worst = most_held[port];
      end
      $display("  longest wait of a ready head cell %0d cycles (%0d slots), limit %0d, most cell buffers held %0d, limit %0d",
               wait_worst, (wait_worst + 1) / 2, wait_limit, held_worst, held_limit);
    end
    for (int port = 0; port < NUM_PORTS; port++)
      if (!port_active[port])
        continue;
      else if (paced_frames == 0)
        $display("  port %0d peak FIFO level %0d words, longest head wait %0d cycles, %0d buffers held", port,
                 peak_level[port], longest_wait[port], most_held[port]);
      else
        $display("  port %0d peak FIFO level %0d words, %0d at line rate, %0d frame ends read past, patterns line %0d fast %0d single %0d idle %0d",
                 port, peak_level[port], line_peak[port], ends_in_flight[port], pace_count[port][PACE_LINE],
                 pace_count[port][PACE_FAST], pace_count[port][PACE_TRICKLE], pace_count[port][PACE_IDLE]);
    if (paced_frames != 0)
      $display("  %0d cells at line rate, limit %0d FIFO words, reads past frame ends after last cells of words %04h",
               line_cells, line_peak_limit, in_flight_fills);
    if (errors == 0) $display("RESULT PASS %s", scenario);
    else             $display("RESULT FAIL %s errors=%0d", scenario, errors);
    $finish;
  end

  function automatic bit wire_done();
    for (int port = 0; port < NUM_PORTS; port++)
      if (port_active[port] && wire_frame[port] < frames_per_port) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit all_checked();
    for (int port = 0; port < NUM_PORTS; port++) begin
      int frame;
      frame = check_frame[port];
      while (frame < frames_per_port && frame_cut[port][frame] && check_cell[port] == 0) frame++;
      if (port_active[port] && frame < frames_per_port) return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    #(CORE_PERIOD * 3_000_000);
    $display("RESULT FAIL %s time-out", scenario);
    $finish;
  end

endmodule
