// Unit testbench of the buffer manager, egress queues and egress scheduler.
`timescale 1ns / 1ps

module buffer_tb;
  import switch_pkg::*;

  localparam int MAX_FRAMES = 4096;
  localparam int TIMEOUT    = 400000;
  localparam int CHAIN_BOUND = 204;  // waiting chains, from the derivation in the specification

  // DUT
  logic                      clk = 1'b0;
  logic                      reset = 1'b1;
  logic                      init_done;
  cell_tag_t                 stream_tag;
  logic [BEAT_BITS-1:0]      stream_data;
  logic                      decision_valid;
  forward_decision_t         decision;
  switch_config_t            switch_config;
  logic                      frame_event_valid;
  frame_event_t              frame_event;
  logic [NUM_PORTS-1:0]      tx_write;
  logic [BEAT_BITS-1:0]      tx_write_data;
  tx_beat_t                  tx_write_beat;
  logic [NUM_PORTS-1:0][2:0] tx_cells_drained;
  logic [NUM_PORTS-1:0]      tx_open;
  logic                      ecc_corrected;
  logic                      ecc_uncorrectable;
  logic [4:0]                error_flags;
  logic [CELL_BITS-1:0]      free_cell_count;
  logic [NUM_PORTS-1:0][CELL_BITS-1:0] port_cell_count;
  logic [CELL_BITS-1:0]      shared_free_count;
  logic [FRAME_BITS:0]       free_frame_count;

  always #6.4 clk = ~clk;

  buffer_egress dut (.*);

  // CHECKS
  int passed = 0;
  int failed = 0;
  bit verbose = 0;
  int cycle  = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  // FRAMES
  int frame_count;
  int frame_port        [MAX_FRAMES];
  int frame_length      [MAX_FRAMES];
  int frame_kind        [MAX_FRAMES];  // event kind, -1 before the event
  int frame_event_cells [MAX_FRAMES];
  int frame_number      [MAX_FRAMES];  // from the event of a queued frame
  int ended_ids [$];

  function automatic logic [7:0] frame_byte(input int id, input int index);
    return 8'((id * 29) + (index * 13) + (index >> 7) + 5);
  endfunction

  // DECISIONS
  // Each ended frame gets one decision, in order, no earlier than its release
  // cycle. A release of -1 holds it (and every later one) until released.
  int decision_ids      [$];
  int decision_release  [$];
  int decision_mask     [$];
  int decision_priority [$];
  int decision_action   [$];
  int last_decision_cycle = 0;

  always @(negedge clk) begin
    decision_valid <= 1'b0;
    if (!reset && decision_ids.size() != 0 && decision_release[0] >= 0
        && cycle >= decision_release[0] && cycle >= last_decision_cycle + 2) begin
      decision_valid                 <= 1'b1;
      decision                       <= '0;
      decision.port                  <= PORT_BITS'(frame_port[decision_ids[0]]);
      decision.destinations          <= NUM_PORTS'(decision_mask[0]);
      decision.egress_priority       <= 2'(decision_priority[0]);
      decision.action                <= 3'(decision_action[0]);
      last_decision_cycle            = cycle;
      void'(decision_ids.pop_front());
      void'(decision_release.pop_front());
      void'(decision_mask.pop_front());
      void'(decision_priority.pop_front());
      void'(decision_action.pop_front());
    end
  end

  task automatic release_held();
    for (int index = 0; index < decision_release.size(); index++)
      if (decision_release[index] < 0) decision_release[index] = cycle;
  endtask

  // CELL STREAM
  function automatic int new_frame(input int port, input int length);
    int id;
    id                    = frame_count;
    frame_count           = frame_count + 1;
    frame_port[id]        = port;
    frame_length[id]      = length;
    frame_kind[id]        = -1;
    frame_event_cells[id] = -1;
    frame_number[id]      = -1;
    return id;
  endfunction

  task automatic frame_ended(input int id, input int delay, input int mask, input int level,
                             input int action = -1);
    ended_ids.push_back(id);
    decision_ids.push_back(id);
    decision_release.push_back(delay < 0 ? -1 : cycle + delay);
    decision_mask.push_back(mask);
    decision_priority.push_back(level);
    decision_action.push_back(action >= 0 ? action : mask != 0 ? ACTION_FLOOD : ACTION_FILTERED);
  endtask

  // One cell in two beats, bytes past its count zero. Beat 0 is driven at
  // once, so that a caller can place a cell on an exact cycle. No idle cycle
  // is left behind the cell.
  task automatic drive_cell(input int port, input bit first, input bit last, input logic [1:0] status,
                            input int id, input int cell_number, input int bytes = 64);
    for (int beat = 0; beat < 2; beat++) begin
      if (beat != 0) @(negedge clk);
      stream_tag            <= '0;
      stream_tag.valid      <= 1'b1;
      stream_tag.second     <= beat[0];
      stream_tag.port       <= PORT_BITS'(port);
      stream_tag.first_cell <= first;
      stream_tag.last_cell  <= last;
      stream_tag.bytes      <= 7'(bytes);
      stream_tag.status     <= status;
      for (int index = 0; index < BEAT_BYTES; index++)
        stream_data[8*index +: 8] <= 32 * beat + index < bytes
            ? frame_byte(id, 64 * cell_number + 32 * beat + index) : 8'h00;
    end
  endtask

  task automatic send_cell(input int port, input bit first, input bit last, input logic [1:0] status,
                           input int id, input int cell_number, input int bytes = 64);
    @(negedge clk);
    drive_cell(port, first, last, status, id, cell_number, bytes);
  endtask

  // Cells go one per slot. The gap cycle after each cell is dropped so that
  // a frame's cells follow back to back.
  task automatic send_frame(input int port, input int length, input int mask,
                            input int delay = 20, input int level = 0,
                            input logic [1:0] status = END_GOOD, output int id);
    int cells;
    id    = new_frame(port, length);
    cells = (length + 63) / 64;
    for (int cell_number = 0; cell_number < cells; cell_number++) begin
      int bytes;
      bytes = cell_number == cells - 1 ? length - 64 * cell_number : 64;
      send_cell(port, cell_number == 0, cell_number == cells - 1, status, id, cell_number, bytes);
    end
    @(negedge clk);
    stream_tag <= '0;
    frame_ended(id, delay, mask, level);
  endtask

  // Frames of several ports with their cells interleaved one per slot.
  task automatic send_interleaved(input int count, input int ports [4], input int lengths [4],
                                  input int masks [4], input int delay);
    int ids  [4];
    int sent [4];
    int left;
    for (int frame = 0; frame < count; frame++) begin
      ids[frame]  = new_frame(ports[frame], lengths[frame]);
      sent[frame] = 0;
    end
    left = count;
    while (left != 0) begin
      for (int frame = 0; frame < count; frame++) begin
        int cells;
        int bytes;
        cells = (lengths[frame] + 63) / 64;
        if (sent[frame] < cells) begin
          bytes = sent[frame] == cells - 1 ? lengths[frame] - 64 * sent[frame] : 64;
          send_cell(ports[frame], sent[frame] == 0, sent[frame] == cells - 1, END_GOOD, ids[frame],
                    sent[frame], bytes);
          sent[frame]++;
          if (sent[frame] == cells) begin
            @(negedge clk);
            stream_tag <= '0;
            frame_ended(ids[frame], delay, masks[frame], 0);
            left--;
          end
        end
      end
    end
    @(negedge clk);
    stream_tag <= '0;
  endtask

  task automatic send_abort(input int port, input int delay = 20);
    int id;
    id = new_frame(port, 0);
    @(negedge clk);
    stream_tag            <= '0;
    stream_tag.valid      <= 1'b1;
    stream_tag.port       <= PORT_BITS'(port);
    stream_tag.last_cell  <= 1'b1;
    stream_tag.status     <= END_ABORTED;
    stream_data           <= '0;
    @(negedge clk);
    stream_tag.second <= 1'b1;
    @(negedge clk);
    stream_tag <= '0;
    frame_ended(id, delay, 0, 0);
  endtask

  // PACED STREAM
  // A port's cells enter no faster than its wire delivers them, a full cell
  // 64 byte times after the previous one and a frame's first cell 84 byte
  // times after the previous frame ends (preamble and gap). Time counts in
  // tenths of a byte time, so a slot is 32 units. Ports that are ready are
  // served round robin, one cell per slot. An aborted frame sends its full
  // cells and then an abort cell, and the port sends nothing after it.
  localparam int PACED_FRAMES = 256;

  int paced_count  [NUM_PORTS];
  int paced_length [NUM_PORTS][PACED_FRAMES];
  int paced_mask   [NUM_PORTS][PACED_FRAMES];
  int paced_delay  [NUM_PORTS][PACED_FRAMES];
  int paced_status [NUM_PORTS][PACED_FRAMES];

  task automatic add_paced(input int port, input int length, input int mask,
                           input int delay = 20, input int status = END_GOOD);
    paced_length[port][paced_count[port]] = length;
    paced_mask[port][paced_count[port]]   = mask;
    paced_delay[port][paced_count[port]]  = delay;
    paced_status[port][paced_count[port]] = status;
    paced_count[port]++;
  endtask

  task automatic send_paced();
    int now;
    int ready [NUM_PORTS];
    int frame [NUM_PORTS];   // next of the port's frames
    int sent  [NUM_PORTS];   // cells of that frame
    int id    [NUM_PORTS];
    int next_port;
    int left;
    now       = 0;
    next_port = 0;
    left      = 0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      ready[port] = 840;
      frame[port] = 0;
      sent[port]  = 0;
      left       += paced_count[port];
    end
    while (left != 0) begin
      int chosen;
      chosen = -1;
      for (int offset = 0; offset < NUM_PORTS && chosen < 0; offset++) begin
        int port;
        port = (next_port + offset) % NUM_PORTS;
        if (frame[port] < paced_count[port] && ready[port] <= now) chosen = port;
      end
      if (chosen < 0) begin
        @(negedge clk);
        stream_tag <= '0;
        @(negedge clk);
      end else begin
        int number;
        int length;
        int cells;
        int bytes;
        logic aborted;
        number    = frame[chosen];
        length    = paced_length[chosen][number];
        aborted   = paced_status[chosen][number] == END_ABORTED;
        cells     = aborted ? length / 64 + 1 : (length + 63) / 64;
        bytes     = aborted && sent[chosen] == cells - 1 ? 0
                  : (sent[chosen] == cells - 1 ? length - 64 * sent[chosen] : 64);
        next_port = (chosen + 1) % NUM_PORTS;
        if (sent[chosen] == 0) id[chosen] = new_frame(chosen, length);
        send_cell(chosen, sent[chosen] == 0 && bytes != 0, sent[chosen] == cells - 1,
                  2'(paced_status[chosen][number]), id[chosen], sent[chosen], bytes);
        sent[chosen]++;
        if (sent[chosen] < cells) begin
          ready[chosen] += aborted && sent[chosen] == cells - 1 ? 0
                         : 10 * (sent[chosen] == cells - 1 ? length - 64 * sent[chosen] : 64);
        end else begin
          frame_ended(id[chosen], paced_delay[chosen][number], paced_mask[chosen][number], 0);
          frame[chosen]++;
          sent[chosen] = 0;
          left--;
          if (frame[chosen] < paced_count[chosen])
            ready[chosen] += 200 + 10 * (paced_length[chosen][number + 1] < 64
                                         ? paced_length[chosen][number + 1] : 64);
        end
      end
      now += 32;
    end
    for (int port = 0; port < NUM_PORTS; port++) paced_count[port] = 0;
    @(negedge clk);
    stream_tag <= '0;
  endtask

  // CHAIN QUEUE DEPTH
  int chain_peak;

  always @(posedge clk)
    if (!reset && int'(dut.buffer_manager.chain_queue.entries) > chain_peak)
      chain_peak = int'(dut.buffer_manager.chain_queue.entries);

  // FRAME EVENTS
  int expected_ids  [NUM_PORTS][MAX_FRAMES];
  int expected_head [NUM_PORTS];
  int expected_tail [NUM_PORTS];

  function automatic int expected_count(input int port);
    return expected_tail[port] - expected_head[port];
  endfunction

  task automatic expect_frame(input int port, input int id);
    expected_ids[port][expected_tail[port] % MAX_FRAMES] = id;
    expected_tail[port]++;
  endtask

  task automatic forget_expected(input int port);
    expected_head[port] = expected_tail[port];
  endtask
  int event_count [8];

  always @(posedge clk) begin
    if (!reset && frame_event_valid) begin
      int id;
      if (ended_ids.size() == 0) begin
        check(0, "frame event without an ended frame");
      end else begin
        id = ended_ids.pop_front();
        if (verbose)
          $display("%0d: frame %0d port %0d event %0d number %0d cells %0d to %b, %0d shared free",
                   cycle, id, frame_event.port, frame_event.kind, frame_event.frame,
                   frame_event.cell_count, frame_event.destinations, shared_free_count);
        frame_kind[id]        = frame_event.kind;
        frame_event_cells[id] = frame_event.cell_count;
        if (frame_event.kind == EVENT_QUEUED) frame_number[id] = int'(frame_event.frame);
        event_count[frame_event.kind]++;
        if (frame_event.port != PORT_BITS'(frame_port[id]))
          check(0, $sformatf("event port %0d for frame %0d of port %0d",
                             frame_event.port, id, frame_port[id]));
        if (frame_event.kind == EVENT_QUEUED)
          for (int port = 0; port < NUM_PORTS; port++)
            if (frame_event.destinations[port] && !loose[port]) expect_frame(port, id);
      end
    end
  end

  // TRANSMIT FIFO MODELS
  // A FIFO holds eight beats and drops what is written while it is closed.
  // The drain count reaches the scheduler four cycles late, like a Gray
  // count through a synchronizer.
  int  drain_period [NUM_PORTS];
  int  drain_timer  [NUM_PORTS];
  int  fifo_beats   [NUM_PORTS];
  int  fifo_peak    [NUM_PORTS];
  int  drained      [NUM_PORTS];
  logic [2:0] drained_delay [NUM_PORTS][3];
  int  received_bytes [NUM_PORTS];
  int  received_id    [NUM_PORTS];
  bit  receiving      [NUM_PORTS];
  bit  receive_bad    [NUM_PORTS];
  int  received_frames;
  int  received_order [256]; // frame ids in arrival order, loose ports only
  int  received_loose;
  int  received_errors;
  bit  loose        [NUM_PORTS];  // frames named by their first byte, none expected
  int  wrong_bytes;
  int  error_beats;
  int  frames_checked;
  int  headless_cells;
  int  overfull;

  // LINE-RATE TRANSMIT MACS
  // Time counts in tenths of a byte time, 16 to a core cycle. A MAC starts a
  // frame once both beats of its first cell are in the FIFO and the 12-byte
  // gap has passed, sends the preamble and then the bytes, and returns a
  // cell's credit as it reads the cell's last beat. A cell that is not in the
  // FIFO when the cell before it has been sent is an underrun. Cells are kept
  // in rings of eight, twice the FIFO's four.
  bit     line_rate    [NUM_PORTS];
  int     cell_bytes   [NUM_PORTS][8];
  bit     cell_last    [NUM_PORTS][8];
  longint cell_time    [NUM_PORTS][8];   // both beats in the FIFO
  longint return_time  [NUM_PORTS][8];
  int     cells_written  [NUM_PORTS];
  int     cells_started  [NUM_PORTS];
  int     cells_returned [NUM_PORTS];
  longint mac_free     [NUM_PORTS];      // last byte sent, or the gap after a frame passed
  bit     mac_in_frame [NUM_PORTS];
  longint mac_busy     [NUM_PORTS];      // tenths of byte times on preamble, bytes and gap
  int     underruns;

  task automatic clear_mac(input int port);
    cells_written[port]  = 0;
    cells_started[port]  = 0;
    cells_returned[port] = 0;
    mac_in_frame[port]   = 0;
  endtask

  task automatic note_cell(input int port);
    int slot;
    slot = cells_written[port] % 8;
    cell_bytes[port][slot] = int'(tx_write_beat.bytes);
    cell_last[port][slot]  = tx_write_beat.last_cell;
    cell_time[port][slot]  = 16 * longint'(cycle + 1);
    cells_written[port]++;
  endtask

  task automatic mac_step(input int port);
    longint now;
    int     slot;
    longint start;
    now = 16 * longint'(cycle + 1);
    while (cells_started[port] < cells_written[port] && mac_free[port] <= now) begin
      slot = cells_started[port] % 8;
      if (mac_in_frame[port]) begin
        if (cell_time[port][slot] > mac_free[port]) underruns++;
        start = cell_time[port][slot] > mac_free[port] ? cell_time[port][slot] : mac_free[port];
      end else begin
        start = (cell_time[port][slot] > mac_free[port] ? cell_time[port][slot] : mac_free[port]) + 80;
        mac_busy[port] += 80;
      end
      return_time[port][slot] = start + (cell_bytes[port][slot] > 32 ? 320 : 0);
      mac_free[port]     = start + 10 * cell_bytes[port][slot] + (cell_last[port][slot] ? 120 : 0);
      mac_busy[port]    += 10 * cell_bytes[port][slot] + (cell_last[port][slot] ? 120 : 0);
      mac_in_frame[port] = !cell_last[port][slot];
      cells_started[port]++;
    end
    while (cells_returned[port] < cells_started[port] && return_time[port][cells_returned[port] % 8] <= now) begin
      cells_returned[port]++;
      fifo_beats[port] -= 2;
      drained[port]++;
    end
  endtask

  always @(posedge clk) begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      drained_delay[port][2] <= drained_delay[port][1];
      drained_delay[port][1] <= drained_delay[port][0];
      drained_delay[port][0] <= 3'(drained[port]);
      tx_cells_drained[port] <= drained_delay[port][2];

      if (!tx_open[port]) begin
        fifo_beats[port] = 0;
        drained[port]    = 0;
        receiving[port]  = 0;
        clear_mac(port);
      end else begin
        if (tx_write[port]) begin
          fifo_beats[port]++;
          if (fifo_beats[port] > fifo_peak[port]) fifo_peak[port] = fifo_beats[port];
          if (fifo_beats[port] > 8) begin
            overfull++;
            if (verbose) $display("%0d: port %0d FIFO at %0d beats", cycle, port, fifo_beats[port]);
          end
          if (tx_write_beat.second) note_cell(port);
          receive_beat(port);
        end
        if (line_rate[port]) begin
          mac_step(port);
        end else if (drain_period[port] != 0 && fifo_beats[port] >= 2) begin
          drain_timer[port]++;
          if (drain_timer[port] >= drain_period[port]) begin
            drain_timer[port] = 0;
            fifo_beats[port] -= 2;
            drained[port]++;
          end
        end
      end
    end
  end

  task automatic receive_beat(input int port);
    int valid;
    if (!tx_write_beat.second && tx_write_beat.first_cell) begin
      if (receiving[port]) check(0, $sformatf("port %0d: frame restarted", port));
      receiving[port]      = 1;
      receive_bad[port]    = 0;
      received_bytes[port] = 0;
      if (loose[port]) begin
        received_id[port] = ((int'(tx_write_data[7:0]) - 5) * 53) & 255;
      end else if (expected_count(port) == 0) begin
        check(0, $sformatf("port %0d: frame not expected", port));
        received_id[port] = -1;
      end else begin
        received_id[port] = expected_ids[port][expected_head[port] % MAX_FRAMES];
        expected_head[port]++;
      end
    end
    if (!receiving[port]) begin
      headless_cells++;
      return;
    end
    if (tx_write_beat.error) error_beats++;
    valid = tx_write_beat.second ? int'(tx_write_beat.bytes) - 32 : int'(tx_write_beat.bytes);
    if (valid > 32) valid = 32;
    for (int index = 0; index < valid; index++) begin
      if (received_id[port] >= 0
          && tx_write_data[8*index +: 8] != frame_byte(received_id[port], received_bytes[port])) begin
        receive_bad[port] = 1;
        wrong_bytes++;
      end
      received_bytes[port]++;
    end
    if (tx_write_beat.second && tx_write_beat.last_cell) begin
      receiving[port] = 0;
      received_frames++;
      if (loose[port] && received_loose < 256) begin
        received_order[received_loose] = received_id[port];
        received_loose++;
      end
      if (received_id[port] >= 0) begin
        frames_checked++;
        if (verbose)
          $display("%0d: port %0d received frame %0d, %0d bytes%s", cycle, port, received_id[port],
                   received_bytes[port], receive_bad[port] ? ", data wrong" : "");
        if (receive_bad[port] || received_bytes[port] != frame_length[received_id[port]])
          received_errors++;
      end
    end
  endtask

  // DECISION WAIT DEPTH
  int ended_peak;

  always @(posedge clk)
    if (!reset && ended_ids.size() > ended_peak) ended_peak = ended_ids.size();

  // CELL OWNERSHIP
  // Every allocation must take a free cell and every free must return a
  // cell in use, which catches a double free that a count alone would miss.
  bit cell_used [NUM_CELLS];
  int ownership_errors;

  always @(posedge clk) begin
    if (!reset && init_done) begin
      if (dut.buffer_manager.free_push) begin
        if (!cell_used[dut.buffer_manager.free_push_cell]) ownership_errors++;
        cell_used[dut.buffer_manager.free_push_cell] = 0;
      end
      if (dut.buffer_manager.allocate) begin
        if (cell_used[dut.buffer_manager.free_head_cell]) ownership_errors++;
        cell_used[dut.buffer_manager.free_head_cell] = 1;
      end
    end
  end

  // STORED HEAD CELLS
  // Taken from the descriptor record as it is written, so that a test can
  // follow a queued frame's cells without knowing how the record is packed.
  int stored_head [NUM_FRAMES];

  always @(posedge clk)
    if (!reset && dut.egress_queues.enqueue_valid)
      stored_head[dut.egress_queues.frame_next] = int'(dut.egress_queues.descriptor_write.head_cell);

  // SLOT ACCOUNTING
  // The scheduler is followed slot by slot with the rules of the
  // specification. A pick is made in the second cycle of a slot (t), and
  // pick_valid shows it in t + 1. A port has work at t when it holds a
  // credit and either is in the middle of a frame that it did not start at
  // t - 2, or has no frame open and a frame linked at t - 4 or earlier, and
  // did not start a frame at t - 2. The credit counts every pick up to t - 2
  // and the cells that tx_cells_drained showed up to t - 3, one cycle for the
  // scheduler's input register and one for the credit flop. A new frame is
  // the oldest of the highest priority linked at t - 2 or earlier.
  localparam int LINK_TO_PICK   = 4;  // a link four cycles before the frame can first be picked
  localparam int LINK_TO_TOP    = 2;  // a link at t - 2 is counted in t - 1
  localparam int RETURN_TO_PICK = 3;

  typedef struct {
    int frame;
    int link;
    int level;
  } linked_t;

  localparam int LINKED_DEPTH = 512;  // frames not yet started, per port, oldest first

  bit         slot_watch;
  int         watch_port = -1;           // port whose new-frame picks are listed
  linked_t    linked        [NUM_PORTS][LINKED_DEPTH];
  int         linked_count  [NUM_PORTS];
  int         frame_cells   [NUM_FRAMES];
  int         cells_left    [NUM_PORTS];
  int         frame_start   [NUM_PORTS];
  int         charged       [NUM_PORTS];
  int         returned      [NUM_PORTS][5];   // returns shown by cycle c - index
  logic [2:0] drained_shown [NUM_PORTS];
  int         watched_slots, picked_slots, lost_slots, early_picks, skipped_continuations;
  int         odd_links;                  // links outside the second cycle of a slot
  int         expected_frames [$];        // as the rules give them
  int         pick_cycles   [$];
  int         reordered;                  // new picks that passed an older frame
  int         all_levels;                 // new picks with frames of all four priorities waiting
  int         link_cycles   [NUM_FRAMES];

  task automatic clear_slot_watch();
    slot_watch = 0;
    watch_port = -1;
    watched_slots = 0;
    picked_slots  = 0;
    lost_slots    = 0;
    early_picks   = 0;
    skipped_continuations = 0;
    odd_links     = 0;
    reordered     = 0;
    all_levels    = 0;
    expected_frames.delete();
    pick_cycles.delete();
    for (int port = 0; port < NUM_PORTS; port++) begin
      linked_count[port] = 0;
      cells_left[port]    = 0;
      frame_start[port]   = -100;
      charged[port]       = 0;
      drained_shown[port] = 0;
      for (int age = 0; age < 5; age++) returned[port][age] = 0;
    end
  endtask

  function automatic bit credit_at(input int port);
    return 4 - charged[port] + returned[port][RETURN_TO_PICK + 1] > 0;
  endfunction

  // Index of the frame that a new pick at t must take, -1 if none
  function automatic int top_frame(input int port, input int t);
    int best;
    best = -1;
    for (int index = 0; index < linked_count[port]; index++)
      if (linked[port][index].link <= t - LINK_TO_TOP
          && (best < 0 || linked[port][index].level > linked[port][best].level))
        best = index;
    return best;
  endfunction

  task automatic remove_linked(input int port, input int position);
    for (int index = position; index < linked_count[port] - 1; index++)
      linked[port][index] = linked[port][index + 1];
    linked_count[port]--;
  endtask

  function automatic bit work_at(input int port, input int t);
    bit open_frame;
    bit new_frame;
    open_frame = cells_left[port] > 0 && frame_start[port] <= t - 4;
    new_frame  = 0;
    if (cells_left[port] == 0 && frame_start[port] != t - 2 && linked_count[port] != 0)
      new_frame = linked[port][0].link <= t - LINK_TO_PICK;
    return credit_at(port) && (open_frame || new_frame);
  endfunction

  always @(posedge clk) begin
    if (!reset && init_done && dut.egress_queues.enqueue_valid)
      frame_cells[dut.egress_queues.frame_next] = int'(dut.egress_queues.enqueue_descriptor.cell_count);
    if (!reset && slot_watch) begin
      int  t;
      bit  any_work;
      bit  any_open;
      int  port;

      // Credits returned
      for (int index = 0; index < NUM_PORTS; index++) begin
        for (int age = 4; age > 0; age--) returned[index][age] = returned[index][age - 1];
        returned[index][0] += int'(3'(tx_cells_drained[index] - drained_shown[index]));
        drained_shown[index] = tx_cells_drained[index];
      end

      // Links
      if (dut.egress_queues.link_valid) begin
        if (!dut.slot_phase) odd_links++;
        link_cycles[dut.egress_queues.link_frame] = cycle;
        for (int index = 0; index < NUM_PORTS; index++)
          if (dut.egress_queues.link_destinations[index]) begin
            if (linked_count[index] == LINKED_DEPTH)
              $fatal(1, "slot accounting: more than %0d frames linked to port %0d", LINKED_DEPTH, index);
            linked[index][linked_count[index]] = '{int'(dut.egress_queues.link_frame), cycle,
                                                   int'(dut.egress_queues.link_priority)};
            linked_count[index]++;
          end
      end

      // The pick slot that ended one cycle ago
      if (!dut.slot_phase) begin
        t = cycle - 1;
        any_work = 0;
        any_open = 0;
        for (int index = 0; index < NUM_PORTS; index++) begin
          any_work |= work_at(index, t);
          any_open |= work_at(index, t) && cells_left[index] > 0;
        end
        watched_slots++;
        if (dut.egress_scheduler.pick_valid) begin
          port = int'(dut.egress_scheduler.pick_port);
          picked_slots++;
          if (!work_at(port, t)) begin
            early_picks++;
            if (verbose || early_picks <= 3)
              $display("%0d: port %0d picked without a credit or a frame it may take", t, port);
          end
          if (dut.egress_scheduler.pick_new && any_open) skipped_continuations++;
          charged[port]++;
          if (dut.egress_scheduler.pick_new) begin
            int chosen;
            chosen = top_frame(port, t);
            if (chosen >= 0) begin
              bit [3:0] levels;
              levels = 0;
              for (int index = 0; index < linked_count[port]; index++)
                if (linked[port][index].link <= t - LINK_TO_TOP) levels[linked[port][index].level] = 1;
              if (levels == 4'b1111) all_levels++;
              if (chosen != 0 && linked[port][0].link <= t - LINK_TO_TOP) reordered += port == watch_port;
              if (port == watch_port) begin
                expected_frames.push_back(linked[port][chosen].frame);
                pick_cycles.push_back(t);
              end
              cells_left[port] = frame_cells[linked[port][chosen].frame] - 1;
              remove_linked(port, chosen);
            end else begin
              cells_left[port] = 0;
              if (port == watch_port) begin
                expected_frames.push_back(-1);
                pick_cycles.push_back(t);
              end
            end
            frame_start[port] = t;
          end else if (cells_left[port] > 0) begin
            cells_left[port]--;
          end
        end else if (any_work) begin
          lost_slots++;
          if (verbose || lost_slots <= 3) begin
            $display("%0d: no pick while a port had a cell and a credit", t);
            for (int index = 0; index < NUM_PORTS; index++)
              if (work_at(index, t))
                $display("  port %0d: %0d picked, %0d returned, %0d cells left, frame started at %0d, %0d linked from %0d",
                         index, charged[index], returned[index][RETURN_TO_PICK + 1], cells_left[index],
                         frame_start[index], linked_count[index],
                         linked_count[index] != 0 ? linked[index][0].link : -1);
          end
        end
      end
    end
  end

  // SET-UP
  task automatic start_test(input string name);
    $display("-- %s", name);
    @(negedge clk);
    reset          <= 1'b1;
    stream_tag     <= '0;
    stream_data    <= '0;
    switch_config  <= '0;
    tx_open        <= '1;
    frame_count     = 0;
    received_frames = 0;
    received_loose  = 0;
    received_errors = 0;
    wrong_bytes     = 0;
    error_beats     = 0;
    frames_checked  = 0;
    headless_cells  = 0;
    overfull        = 0;
    ended_ids.delete();
    decision_ids.delete();
    decision_release.delete();
    decision_mask.delete();
    decision_priority.delete();
    decision_action.delete();
    for (int kind = 0; kind < 8; kind++) event_count[kind] = 0;
    for (int cell_number = 0; cell_number < NUM_CELLS; cell_number++) cell_used[cell_number] = 0;
    ownership_errors = 0;
    underruns        = 0;
    clear_slot_watch();
    ended_peak       = 0;
    chain_peak       = 0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      expected_head[port] = 0;
      expected_tail[port] = 0;
      drain_period[port] = 40;
      loose[port]        = 0;
      drain_timer[port]  = 0;
      fifo_beats[port]   = 0;
      fifo_peak[port]    = 0;
      drained[port]      = 0;
      paced_count[port]  = 0;
      receiving[port]    = 0;
      line_rate[port]    = 0;
      mac_free[port]     = 0;
      mac_busy[port]     = 0;
      clear_mac(port);
      for (int stage = 0; stage < 3; stage++) drained_delay[port][stage] = '0;
    end
    repeat (4) @(negedge clk);
    reset <= 1'b0;
    wait (init_done);
    @(negedge clk);
  endtask

  function automatic bit quiet();
    bit empty;
    empty = ended_ids.size() == 0 && decision_ids.size() == 0;
    for (int port = 0; port < NUM_PORTS; port++)
      empty &= expected_count(port) == 0 && !receiving[port] && fifo_beats[port] == 0;
    return empty && free_cell_count == CELL_BITS'(NUM_CELLS)
        && free_frame_count == (FRAME_BITS+1)'(NUM_FRAMES);
  endfunction

  task automatic wait_quiet(input string name);
    int waited;
    waited = 0;
    while (!quiet() && waited < TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    check(waited < TIMEOUT, {name, ": buffer did not return to idle"});
    repeat (20) @(negedge clk);
  endtask

  function automatic int read_count_sum();
    int sum;
    sum = 0;
    for (int cell_number = 0; cell_number < NUM_CELLS; cell_number++)
      sum += int'(dut.buffer_manager.link_ram.g_undefined.storage[cell_number][PORT_BITS-1:0]);
    return sum;
  endfunction

  task automatic check_idle(input string name);
    bit ports_clear;
    ports_clear = 1;
    for (int port = 0; port < NUM_PORTS; port++)
      ports_clear &= port_cell_count[port] == 0;
    check(free_cell_count == CELL_BITS'(NUM_CELLS),
          $sformatf("%s: %0d free cells", name, free_cell_count));
    check(shared_free_count == CELL_BITS'(SHARED_CELLS),
          $sformatf("%s: %0d shared cells free", name, shared_free_count));
    check(free_frame_count == (FRAME_BITS+1)'(NUM_FRAMES),
          $sformatf("%s: %0d free frame numbers", name, free_frame_count));
    check(ports_clear, {name, ": cells still charged to a port"});
    check(read_count_sum() == 0, $sformatf("%s: read counts sum to %0d", name, read_count_sum()));
    check(error_flags == 0, $sformatf("%s: error flags %b", name, error_flags));
    check(ownership_errors == 0, $sformatf("%s: %0d cells allocated or freed twice", name,
                                           ownership_errors));
    check(overfull == 0, $sformatf("%s: transmit FIFO above four cells %0d times", name, overfull));
    check(headless_cells == 0, {name, ": cells without a frame start"});
    check(received_errors == 0, $sformatf("%s: %0d frames received wrong", name, received_errors));
  endtask

  function automatic int all_but(input int port);
    return ((1 << NUM_PORTS) - 1) & ~(1 << port);
  endfunction

  // TESTS
  task automatic test_broadcast();
    int id;
    int peak;
    int lengths [8];
    start_test("broadcast to eleven idle ports");
    lengths = '{64, 65, 127, 128, 129, 700, 1517, 2004};
    for (int frame = 0; frame < 4; frame++) send_frame(0, 1518, all_but(0), 20, 0, END_GOOD, id);
    for (int frame = 0; frame < 8; frame++)
      send_frame(frame, lengths[frame], all_but(frame), 20, 0, END_GOOD, id);
    wait_quiet("broadcast");
    check_idle("broadcast");
    check(frames_checked == 132, $sformatf("broadcast: %0d of 132 copies received", frames_checked));
    peak = 0;
    for (int port = 0; port < NUM_PORTS; port++) if (fifo_peak[port] > peak) peak = fifo_peak[port];
    check(peak == 8, $sformatf("broadcast: FIFO peak %0d beats, 8 expected", peak));
  endtask

  task automatic test_threshold(input int shift, input int admitted);
    int id;
    string name;
    name = $sformatf("queue limit, threshold shift %0d", shift);
    start_test(name);
    switch_config.threshold_shift <= 3'(shift);
    drain_period[1] = 0;
    // Each decision is taken before the next frame takes cells from the pool.
    for (int frame = 0; frame < admitted + 2; frame++) begin
      send_frame(0, 1518, 1 << 1, 20, 0, END_GOOD, id);
      repeat (40) @(negedge clk);
    end
    repeat (100) @(negedge clk);
    for (int frame = 0; frame < admitted + 2; frame++)
      check(frame_kind[frame] == (frame < admitted ? EVENT_QUEUED : EVENT_QUEUE_LIMIT),
            $sformatf("%s: frame %0d has event %0d", name, frame, frame_kind[frame]));
    drain_period[1] = 4;
    wait_quiet(name);
    check_idle(name);
    check(frames_checked == admitted, $sformatf("%s: %0d frames received", name, frames_checked));
  endtask

  task automatic test_frame_threshold();
    int id;
    int first_limited;
    start_test("frame number limit");
    drain_period[1] = 0;
    for (int frame = 0; frame < 520; frame++) send_frame(2, 64, 1 << 1, 20, 0, END_GOOD, id);
    repeat (100) @(negedge clk);
    first_limited = -1;
    for (int frame = 519; frame >= 0; frame--)
      if (frame_kind[frame] != EVENT_QUEUED) first_limited = frame;
    check(first_limited == 516, $sformatf("frame number limit: first drop at frame %0d, 516 expected",
                                          first_limited));
    check(frame_kind[519] == EVENT_QUEUE_LIMIT, "frame number limit: last frame not limited");
    drain_period[1] = 2;
    wait_quiet("frame number limit");
    check_idle("frame number limit");
  endtask

  task automatic test_cut();
    int id;
    int held;
    int cut;
    int pool;
    start_test("cut frame");
    switch_config.threshold_shift <= 3'sd3;
    for (int port = 1; port <= 6; port++) drain_period[port] = 0;

    // Fill the shared pool with frames queued to six stalled ports.
    for (int frame = 0; frame < 120 && shared_free_count >= 32; frame++) begin
      send_frame(0, 1518, 1 << (1 + frame % 6), 10, 0, END_GOOD, id);
      repeat (80) @(negedge clk);
    end
    pool = shared_free_count;
    check(pool < 32, $sformatf("cut: shared pool still has %0d cells", pool));

    // A held frame takes the rest of the pool and part of port 7's
    // reservation, so the next frame of port 7 is cut.
    send_frame(7, 2004, 0, -1, 0, END_GOOD, held);
    repeat (4) @(negedge clk);
    check(port_cell_count[7] == 32, $sformatf("cut: port 7 holds %0d cells", port_cell_count[7]));
    send_frame(7, 2004, 1 << 8, 10, 0, END_GOOD, cut);
    repeat (100) @(negedge clk);
    check(port_cell_count[7] == 32,
          $sformatf("cut: port 7 holds %0d cells after the cut", port_cell_count[7]));
    release_held();
    repeat (100) @(negedge clk);
    check(frame_kind[held] == EVENT_NO_DESTINATION, "cut: held frame not dropped");
    check(frame_kind[cut] == EVENT_CUT, $sformatf("cut: event %0d", frame_kind[cut]));
    check(frame_event_cells[cut] == pool,
          $sformatf("cut: %0d cells before the cut, %0d expected", frame_event_cells[cut], pool));
    for (int port = 1; port <= 6; port++) drain_period[port] = 4;
    wait_quiet("cut");
    check_idle("cut");
  endtask

  task automatic test_stream_alone();
    int id;
    start_test("one port streaming alone");
    for (int frame = 0; frame < 6; frame++) begin
      send_frame(4, 1518, 1 << 3, 20, 0, END_GOOD, id);
      send_frame(4, 64, 1 << 3, 20, 0, END_GOOD, id);
      send_frame(4, 65, 1 << 3, 20, 0, END_GOOD, id);
    end
    wait_quiet("stream alone");
    check_idle("stream alone");
    check(fifo_peak[3] == 8, $sformatf("stream alone: FIFO peak %0d beats", fifo_peak[3]));
    check(frames_checked == 18, $sformatf("stream alone: %0d frames received", frames_checked));
  endtask

  task automatic test_closed_port();
    int id;
    start_test("transmit FIFO closed in mid-frame");
    // The FIFO reopens while the cut frame still has cells to read, which
    // must then be read and freed without taking credits.
    drain_period[5] = 200;
    send_frame(0, 1518, 1 << 5, 20, 0, END_GOOD, id);
    repeat (300) @(negedge clk);
    tx_open[5] <= 1'b0;
    forget_expected(5);
    repeat (20) @(negedge clk);
    tx_open[5] <= 1'b1;
    repeat (100) @(negedge clk);
    drain_period[5] = 40;
    send_frame(0, 1518, (1 << 5) | (1 << 6), 20, 0, END_GOOD, id);
    send_frame(1, 700, 1 << 5, 20, 0, END_GOOD, id);
    wait_quiet("closed port");
    check_idle("closed port");
    check(frames_checked == 3, $sformatf("closed port: %0d whole frames, 3 expected", frames_checked));
  endtask

  // Short closes at random times on one port. Whatever is written to it must
  // be whole frames within four cells, and the other port loses nothing.
  task automatic test_close_toggle();
    int id;
    int sent;
    start_test("transmit FIFO closed briefly at random times");
    loose[5] = 1;
    drain_period[5] = 150;
    sent = 0;
    fork
      begin
        for (int frame = 0; frame < 150; frame++) begin
          send_frame(0, 64 + (frame % 5 == 0 ? $urandom_range(0, 1454) : $urandom_range(0, 200)),
                     (1 << 5) | (1 << 6), 20, 0, END_GOOD, id);
          sent++;
        end
      end
      begin
        while (sent < 150) begin
          repeat ($urandom_range(20, 120)) @(negedge clk);
          // The FIFO stays closed until its reset drain count has crossed.
          tx_open[5] <= 1'b0;
          if (verbose) $display("%0d: port 5 closed", cycle);
          repeat ($urandom_range(6, 10)) @(negedge clk);
          tx_open[5] <= 1'b1;
          if (verbose) $display("%0d: port 5 open", cycle);
        end
      end
    join
    wait_quiet("close toggle");
    check_idle("close toggle");
    check(frames_checked >= 150, $sformatf("close toggle: %0d frames received", frames_checked));
  endtask

  // CLOSE BETWEEN PICK AND SELECT
  // The first new-frame pick of window_port after arming, the first cycle
  // from that pick on in which its FIFO was closed, and the cell select of
  // the pick. A cycle is numbered by the count at the edge that ends it.
  int window_port = -1;
  int window_pick;
  int window_close;
  int window_select;
  bit window_open_at_select;
  bit window_was_closed;
  bit window_seen_closed;    // the scheduler's own copy of tx_open, one edge later
  int closed_credit_errors;  // credit counts other than four after a closed cycle

  always @(posedge clk) begin
    if (!reset && window_port >= 0) begin
      if (window_seen_closed && dut.egress_scheduler.credit[window_port] != 3'd4) closed_credit_errors++;
      window_seen_closed = window_was_closed;
      window_was_closed  = !tx_open[window_port];

      if (window_pick < 0 && dut.egress_scheduler.choose && dut.egress_scheduler.grant[window_port]
          && dut.egress_scheduler.candidates_new)
        window_pick = cycle;
      if (window_pick >= 0 && window_close < 0 && !tx_open[window_port]) window_close = cycle;
      if (window_pick >= 0 && window_select < 0 && dut.egress_scheduler.select
          && dut.egress_scheduler.pick_new && int'(dut.egress_scheduler.pick_port) == window_port) begin
        window_select         = cycle;
        window_open_at_select = tx_open[window_port];
      end
    end
  end

  // The close is driven from the pick as the scheduler makes it (choose) or
  // as it leaves on pick_valid one cycle later.
  task automatic close_in_window(input int port, input bit at_pick, input int closed_cycles,
                                 input int lost);
    int waited;
    waited = 0;
    @(negedge clk);
    while (waited < 2000
           && !(at_pick ? dut.egress_scheduler.choose && dut.egress_scheduler.grant[port]
                          && dut.egress_scheduler.candidates_new
                        : dut.egress_scheduler.pick_valid && dut.egress_scheduler.pick_new
                          && int'(dut.egress_scheduler.pick_port) == port)) begin
      @(negedge clk);
      waited++;
    end
    check(waited < 2000, $sformatf("close after pick: no new frame picked for port %0d", port));
    tx_open[port] <= 1'b0;
    if (verbose) $display("%0d: port %0d closed, %0d-cycle close", cycle, port, closed_cycles);

    // The lost frame leaves the expected list before any beat of it could arrive
    if (expected_count(port) != 0 && expected_ids[port][expected_head[port] % MAX_FRAMES] == lost)
      expected_head[port]++;
    else
      check(0, $sformatf("close after pick: frame %0d is not next for port %0d", lost, port));

    repeat (closed_cycles) @(negedge clk);
    tx_open[port] <= 1'b1;
  endtask

  // Two frames are queued for port 5 and its FIFO closes after the first
  // one's first cell is picked but before that cell is selected. The first
  // frame is lost with its cells read and freed, and the second one is sent
  // whole. Closes of one or two cycles never come from the FIFO reset, which
  // holds tx_open low for at least five cycles, but they are the only ones
  // that reopen before the select. Each case therefore starts with an idle
  // close of eight cycles, so that the drain count is zero and a short close
  // cannot hand the scheduler a stale one.
  task automatic test_close_after_pick();
    bit at_pick       [5];
    int closed_cycles [5];
    int lost_length   [5];
    start_test("transmit FIFO closed between a pick and its cell select");
    at_pick       = '{1, 0, 1, 1, 0};
    closed_cycles = '{6, 6, 2, 1, 1};
    lost_length   = '{300, 64, 300, 130, 300};
    closed_credit_errors = 0;
    window_port = 5;

    for (int case_number = 0; case_number < 5; case_number++) begin
      int    lost;
      int    kept;
      int    received_before;
      bit    reopens;
      string closed_from;
      string name;
      closed_from = at_pick[case_number] ? "the pick" : "the cycle after the pick";
      name        = $sformatf("close after pick, %0d-cycle close from %s", closed_cycles[case_number],
                              closed_from);
      reopens     = closed_cycles[case_number] + (at_pick[case_number] ? 0 : 1) <= 2;

      // Idle close
      @(negedge clk);
      tx_open[5] <= 1'b0;
      repeat (8) @(negedge clk);
      tx_open[5] <= 1'b1;
      repeat (8) @(negedge clk);

      // Two frames held, then released together
      received_before = frames_checked;
      send_frame(0, lost_length[case_number], 1 << 5, -1, 0, END_GOOD, lost);
      send_frame(1, 200, 1 << 5, -1, 0, END_GOOD, kept);
      window_pick   = -1;
      window_close  = -1;
      window_select = -1;
      fork
        close_in_window(5, at_pick[case_number], closed_cycles[case_number], lost);
        release_held();
      join
      wait_quiet(name);
      check_idle(name);

      // Window hit
      if (verbose)
        $display("%s: pick at %0d, closed from %0d, select at %0d", name, window_pick, window_close,
                 window_select);
      check(window_pick >= 0 && window_close == window_pick + (at_pick[case_number] ? 0 : 1)
            && window_select == window_pick + 2 && window_open_at_select == reopens,
            $sformatf("%s: pick at %0d, closed from %0d, select at %0d, open at the select %0b", name,
                      window_pick, window_close, window_select, window_open_at_select));

      // Outcome
      check(frame_kind[lost] == EVENT_QUEUED && frame_kind[kept] == EVENT_QUEUED,
            $sformatf("%s: events %0d and %0d", name, frame_kind[lost], frame_kind[kept]));
      check(frames_checked == received_before + 1,
            $sformatf("%s: %0d frames received, only the second one expected", name,
                      frames_checked - received_before));
      check(dut.egress_scheduler.credit[5] == 3'd4,
            $sformatf("%s: %0d credits once idle", name, dut.egress_scheduler.credit[5]));
    end

    check(closed_credit_errors == 0,
          $sformatf("close after pick: credits other than four %0d times while closed", closed_credit_errors));
    window_port = -1;
  endtask

  // Short frames of four ports interleaved, with every decision as late as
  // allowed, fill the decision wait as far as the stream can.
  task automatic test_decision_wait();
    int ports   [4];
    int lengths [4];
    int masks   [4];
    start_test("late decisions on interleaved short frames");
    for (int round = 0; round < 60; round++) begin
      for (int frame = 0; frame < 4; frame++) begin
        ports[frame]   = (round + 3 * frame) % NUM_PORTS;
        lengths[frame] = 64 + ((round * 7 + frame * 13) % 3) * 40;
        masks[frame]   = 1 << ((ports[frame] + 1 + frame) % NUM_PORTS);
      end
      send_interleaved(4, ports, lengths, masks, 47);
    end
    wait_quiet("decision wait");
    check_idle("decision wait");
    check(frames_checked == 240, $sformatf("decision wait: %0d frames received", frames_checked));
    check(ended_peak <= 32, $sformatf("decision wait: %0d frames waited", ended_peak));
    $display("decision wait: at most %0d ended frames waited", ended_peak);
  endtask

  // LINE RATE
  // Twelve ports deliver 65-byte frames at line rate, 90.4 % of the cell
  // slots. Ingress port p sends frame n to port (p + 1 + n mod 11) mod 12,
  // so every egress port gets line rate, and every sixteenth frame also goes
  // to the next port other than its own. The transmit MACs drain at line
  // rate, so those copies build a backlog that drains after the stream. Every
  // frame must be queued and leave whole without an underrun, and no pick
  // slot may pass while a port has a cell and a credit.
  localparam int RATE_FRAMES = 200;

  task automatic test_line_rate();
    int start_cycle;
    int cells_in;
    int copies;
    int slots;
    int picks;
    real busy_share;
    start_test("twelve ports at line rate, 65-byte frames");
    copies = 0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      line_rate[port] = 1;
      for (int frame = 0; frame < RATE_FRAMES; frame++) begin
        int destination;
        int mask;
        destination = (port + 1 + frame % 11) % NUM_PORTS;
        mask        = 1 << destination;
        if (frame % 16 == 15) mask |= 1 << ((destination + 1) % NUM_PORTS == port ? (destination + 2) % NUM_PORTS
                                                                               : (destination + 1) % NUM_PORTS);
        add_paced(port, 65, mask);
        copies += $countones(mask);
      end
    end
    slot_watch = 1;
    start_cycle = cycle;
    cells_in    = 0;
    fork
      send_paced();
      while (slot_watch) begin
        @(negedge clk);
        if (stream_tag.valid && !stream_tag.second) cells_in++;
      end
      begin
        wait (frame_count == NUM_PORTS * RATE_FRAMES && ended_ids.size() == 0 && decision_ids.size() == 0);
        slots = watched_slots;
        picks = picked_slots;
        wait_quiet("line rate");
        slot_watch = 0;
      end
    join
    check_idle("line rate");
    check(event_count[EVENT_QUEUED] == NUM_PORTS * RATE_FRAMES,
          $sformatf("line rate: %0d of %0d frames queued", event_count[EVENT_QUEUED], NUM_PORTS * RATE_FRAMES));
    check(frames_checked == copies, $sformatf("line rate: %0d of %0d copies received", frames_checked, copies));
    check(underruns == 0, $sformatf("line rate: %0d transmit underruns", underruns));
    check(lost_slots == 0, $sformatf("line rate: %0d pick slots lost while a port had a cell and a credit",
                                     lost_slots));
    check(early_picks == 0, $sformatf("line rate: %0d picks of a port without a credit or a frame it may take",
                                      early_picks));
    check(skipped_continuations == 0,
          $sformatf("line rate: %0d new frames picked while a port in mid-frame waited", skipped_continuations));
    check(odd_links == 0, $sformatf("line rate: %0d links in the first cycle of a slot", odd_links));
    busy_share = 0.0;
    for (int port = 0; port < NUM_PORTS; port++)
      busy_share += real'(mac_busy[port]) / (16.0 * real'(cycle - start_cycle)) / NUM_PORTS;
    $display("line rate: %0d cells in over %0d slots (%.1f %% of the slots), %0d cells of %0d copies to send (%.1f %%), %0d picks in those slots (%.1f %%)",
             cells_in, slots, 100.0 * cells_in / slots, 2 * copies, copies, 200.0 * copies / slots, picks,
             100.0 * picks / slots);
    $display("line rate: %0d slots watched to idle, %0d picks, %0d idle, %0d lost with work waiting, %0d underruns, transmit MACs %.1f %% busy",
             watched_slots, picked_slots, watched_slots - picked_slots, lost_slots, underruns, 100.0 * busy_share);
  endtask

  // PRIORITY AT THE FRAME BOUNDARY
  // Port 9 starts frame A (five cells, priority 0) and drains slowly, so its
  // next frame starts at a boundary P set by the credits. Frame B (priority
  // 1) is linked after A has started, and frame H (priority 3) is released
  // so that its link falls at every cycle from eleven before P to four after
  // it. A link of cycle P - 2 is counted in P - 1, so H must then go first.
  // A link of cycle P is counted in neither, so B goes first and H follows
  // it whole. A link never falls in P - 1, the first cycle of a slot. With
  // nothing queued behind A, H must start at P, or four cycles after its
  // link when that is later.
  task automatic priority_case(input bit with_lower, input int release_after, output int first_start,
                               output int boundary, output int released, output int high_link,
                               output int order);
    int first;
    int lower;
    int high;
    int waited;
    start_test($sformatf("priority at the boundary, %s, H released %0d cycles after A starts",
                         with_lower ? "B queued" : "nothing queued", release_after));
    loose[9]        = 1;
    drain_period[9] = 40;
    watch_port      = 9;
    slot_watch      = 1;
    send_frame(0, 320, 1 << 9, 0, 0, END_GOOD, first);
    if (with_lower) send_frame(1, 64, 1 << 9, 30, 1, END_GOOD, lower);
    send_frame(2, 128, 1 << 9, -1, 3, END_GOOD, high);
    waited = 0;
    while (pick_cycles.size() == 0 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    first_start = pick_cycles.size() != 0 ? pick_cycles[0] : 0;
    while (cycle < first_start + release_after) @(negedge clk);
    released = cycle;
    release_held();
    wait_quiet("priority at the boundary");
    check_idle("priority at the boundary");
    slot_watch = 0;
    boundary  = pick_cycles.size() >= 2 ? pick_cycles[1] : -1;
    high_link = frame_number[high] >= 0 ? link_cycles[frame_number[high]] : -1;
    order     = -1;
    if (received_loose == (with_lower ? 3 : 2) && received_order[0] == first)
      order = received_order[1] == high ? 1 : 0;
    check(order >= 0, $sformatf("priority at the boundary: %0d frames received, A first expected", received_loose));
    check(early_picks == 0 && lost_slots == 0 && odd_links == 0,
          $sformatf("priority at the boundary: %0d early picks, %0d lost slots, %0d odd links", early_picks,
                    lost_slots, odd_links));
  endtask

  function automatic string from_boundary(input int distance);
    if (distance == 0) return "P";
    return distance < 0 ? $sformatf("P - %0d", -distance) : $sformatf("P + %0d", distance);
  endfunction

  task automatic test_priority_window();
    int first_start;
    int boundary;
    int released;
    int high_link;
    int order;
    int boundary_after;   // P less the start of A
    int link_after;       // H's link less its release
    bit offsets_seen [int];

    // Calibration with H released long after the boundary
    priority_case(1, 600, first_start, boundary, released, high_link, order);
    boundary_after = boundary - first_start;
    link_after     = high_link - released;
    check(boundary > first_start && high_link > boundary && order == 0,
          $sformatf("priority window: calibration boundary %0d, A started %0d, H linked %0d", boundary,
                    first_start, high_link));
    $display("priority window: P is %0d cycles after A starts, H is linked %0d cycles after its release",
             boundary_after, link_after);

    for (int variant = 0; variant < 2; variant++)
      for (int offset = -11; offset <= 4; offset++) begin
        int distance;
        priority_case(variant == 0, boundary_after - link_after + offset, first_start, boundary, released,
                      high_link, order);
        if (variant == 0) begin
          distance = high_link - boundary;
          offsets_seen[distance] = 1;
          $display("priority window: H linked at %s, %s first", from_boundary(distance), order == 1 ? "H" : "B");
          check(boundary == first_start + boundary_after,
                $sformatf("priority window: boundary at A + %0d, A + %0d expected", boundary - first_start,
                          boundary_after));
          check(distance % 2 == 0, $sformatf("priority window: H linked at %s, in the first cycle of a slot",
                                             from_boundary(distance)));
          if (distance <= -LINK_TO_TOP)
            check(order == 1, $sformatf("priority window: H linked at %s but B went first", from_boundary(distance)));
          else if (distance >= 0)
            check(order == 0, $sformatf("priority window: H linked at %s but went first", from_boundary(distance)));
        end else begin
          int expected_start;
          expected_start = high_link + LINK_TO_PICK > first_start + boundary_after
                         ? high_link + LINK_TO_PICK : first_start + boundary_after;
          distance = high_link - (first_start + boundary_after);
          $display("priority window, nothing queued: H linked at %s, started at %s", from_boundary(distance),
                   from_boundary(boundary - (first_start + boundary_after)));
          check(boundary == expected_start,
                $sformatf("priority window: H linked at %s started at %s, %s expected", from_boundary(distance),
                          from_boundary(boundary - (first_start + boundary_after)),
                          from_boundary(expected_start - (first_start + boundary_after))));
        end
      end
    check(offsets_seen.exists(-4) && offsets_seen.exists(-2) && offsets_seen.exists(0) && offsets_seen.exists(2),
          "priority window: the links did not fall at P - 4, P - 2, P and P + 2");
  endtask

  // Frames of all four priorities from eleven ports queue for port 9 while
  // it drains, some linked in the very slots of its frame boundaries. Every
  // new frame must be the oldest of the highest priority linked two cycles
  // before its pick or earlier.
  localparam int MIX_FRAMES = 200;

  task automatic test_priority_mix();
    int id;
    int mismatches;
    int first_mismatch;
    start_test("four priorities into one port");
    loose[9]        = 1;
    drain_period[9] = 40;
    watch_port      = 9;
    slot_watch      = 1;
    for (int frame = 0; frame < MIX_FRAMES; frame++) begin
      int source;
      source = $urandom_range(0, NUM_PORTS - 2);
      if (source >= 9) source++;
      send_frame(source, $urandom_range(64, 256), 1 << 9, $urandom_range(0, 60), $urandom_range(0, 3),
                 END_GOOD, id);
      repeat ($urandom_range(20, 130)) @(negedge clk);
    end
    wait_quiet("priority mix");
    check_idle("priority mix");
    slot_watch = 0;
    check(received_loose == MIX_FRAMES && expected_frames.size() == MIX_FRAMES,
          $sformatf("priority mix: %0d frames received, %0d boundaries, %0d expected", received_loose,
                    expected_frames.size(), MIX_FRAMES));
    mismatches     = 0;
    first_mismatch = -1;
    for (int position = 0; position < received_loose && position < expected_frames.size(); position++)
      if (frame_number[received_order[position]] != expected_frames[position]) begin
        mismatches++;
        if (first_mismatch < 0) first_mismatch = position;
      end
    check(mismatches == 0, $sformatf("priority mix: %0d frames out of priority order, the first at boundary %0d",
                                     mismatches, first_mismatch));
    check(early_picks == 0 && lost_slots == 0 && odd_links == 0,
          $sformatf("priority mix: %0d early picks, %0d lost slots, %0d odd links", early_picks, lost_slots,
                    odd_links));
    check(reordered >= 20 && all_levels >= 1,
          $sformatf("priority mix: only %0d boundaries passed an older frame, %0d with all four priorities waiting",
                    reordered, all_levels));
    $display("priority mix: %0d boundaries, %0d passed an older frame, %0d with all four priorities waiting",
             expected_frames.size(), reordered, all_levels);
  endtask

  // Frames queued behind a stalled port leave in strict priority order.
  task automatic test_priority();
    int ids [5];
    int levels [5];
    int order [5];
    start_test("strict priority");
    levels = '{0, 0, 3, 1, 3};
    order  = '{0, 2, 4, 3, 1};
    loose[9] = 1;
    drain_period[9] = 0;
    for (int frame = 0; frame < 5; frame++) begin
      send_frame(1, 1518, 1 << 9, 10, levels[frame], END_GOOD, ids[frame]);
      repeat (40) @(negedge clk);
    end
    drain_period[9] = 40;
    wait_quiet("priority");
    check_idle("priority");
    check(received_loose == 5, $sformatf("priority: %0d frames received", received_loose));
    for (int position = 0; position < 5; position++)
      check(received_order[position] == ids[order[position]],
            $sformatf("priority: frame %0d arrived in place %0d", received_order[position], position));
  endtask

  task automatic test_drops();
    int id;
    start_test("32-cell frames dropped back to back");
    for (int frame = 0; frame < 64; frame++)
      send_frame(frame % NUM_PORTS, 2004, 0, 40, 0, END_GOOD, id);
    send_abort(3);
    send_frame(5, 300, all_but(5), 20, 0, END_FCS_ERROR, id);
    wait_quiet("drops");
    check_idle("drops");
    check(event_count[EVENT_NO_DESTINATION] == 66,
          $sformatf("drops: %0d frames dropped", event_count[EVENT_NO_DESTINATION]));
  endtask

  // Every port drops a 32-cell frame, the twelve ending together, and then
  // drops 64-byte frames at line rate. The walk needs 384 slots for the long
  // chains, and the short ones queue behind them.
  task automatic test_chain_backlog();
    int frames;
    start_test("dropped long frames followed by short ones on every port");
    for (int port = 0; port < NUM_PORTS; port++) begin
      add_paced(port, 2004, 0);
      for (int frame = 0; frame < 16; frame++) add_paced(port, 64, 0);
    end
    send_paced();
    wait_quiet("chain backlog");
    check_idle("chain backlog");
    frames = NUM_PORTS * 17;
    check(event_count[EVENT_NO_DESTINATION] == frames,
          $sformatf("chain backlog: %0d of %0d frames dropped", event_count[EVENT_NO_DESTINATION], frames));
    check(chain_peak > 32 && chain_peak <= CHAIN_BOUND,
          $sformatf("chain backlog: %0d chains waited, 33 to %0d expected", chain_peak, CHAIN_BOUND));
    $display("chain backlog: at most %0d chains waited", chain_peak);
  endtask

  // The pool is filled by frames queued to stalled ports. Ports 0 to 5 then
  // each end a frame that the queue limit drops, ports 6 to 11 a frame whose
  // decision is held, and every port opens a 31-cell frame. Every decision
  // waits behind the held ones, so no reservation is back in time and all
  // twelve open frames are cut before the twelve receive clocks are lost.
  task automatic test_lost_clocks();
    int id;
    start_test("twelve receive clocks lost at once with cuts and queue-limit drops");
    switch_config.threshold_shift <= 3'sd3;
    for (int port = 1; port <= 6; port++) drain_period[port] = 0;
    for (int frame = 0; frame < 120 && shared_free_count >= 32; frame++) begin
      send_frame(0, 1518, 1 << (1 + frame % 6), 10, 0, END_GOOD, id);
      repeat (80) @(negedge clk);
    end
    switch_config.threshold_shift <= 3'sd0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (port < 6) add_paced(port, 2004, 1 << (1 + port));
      else          add_paced(port, 1000, 0, -1);
      add_paced(port, 31 * 64, 0, 20, END_ABORTED);
    end
    send_paced();
    repeat (200) @(negedge clk);
    release_held();
    repeat (2000) @(negedge clk);
    for (int port = 1; port <= 6; port++) drain_period[port] = 4;
    wait_quiet("lost clocks");
    check_idle("lost clocks");
    check(event_count[EVENT_QUEUE_LIMIT] == 6,
          $sformatf("lost clocks: %0d queue-limit drops, 6 expected", event_count[EVENT_QUEUE_LIMIT]));
    check(event_count[EVENT_CUT] == NUM_PORTS,
          $sformatf("lost clocks: %0d cut frames, 12 expected", event_count[EVENT_CUT]));
    check(chain_peak <= CHAIN_BOUND, $sformatf("lost clocks: %0d chains waited", chain_peak));
    $display("lost clocks: at most %0d chains waited", chain_peak);
  endtask

  // MURPHI REPLAYS
  // Port 1 takes a shared cell for a first cell and is then aborted. The
  // aborted frame keeps its cell until its decision drops it.
  task automatic test_replay_abort();
    int id;
    string name;
    name = "murphi_abort_keeps_cells";
    start_test({"replay ", name});
    id = new_frame(1, 0);
    @(negedge clk);
    stream_tag            <= '0;
    stream_tag.valid      <= 1'b1;
    stream_tag.port       <= PORT_BITS'(1);
    stream_tag.first_cell <= 1'b1;
    stream_tag.bytes      <= 7'd64;
    @(negedge clk);
    stream_tag.second <= 1'b1;
    @(negedge clk);
    stream_tag <= '0;
    repeat (6) @(negedge clk);
    check(port_cell_count[1] == 1 && shared_free_count == CELL_BITS'(SHARED_CELLS - 1),
          $sformatf("%s: port 1 holds %0d cells after its first cell", name, port_cell_count[1]));
    @(negedge clk);
    stream_tag           <= '0;
    stream_tag.valid     <= 1'b1;
    stream_tag.port      <= PORT_BITS'(1);
    stream_tag.last_cell <= 1'b1;
    stream_tag.status    <= END_ABORTED;
    @(negedge clk);
    stream_tag.second <= 1'b1;
    @(negedge clk);
    stream_tag <= '0;
    frame_ended(id, 20, 0, 0);
    wait_quiet(name);
    check_idle(name);
    check(frame_kind[id] == EVENT_NO_DESTINATION && frame_event_cells[id] == 1,
          $sformatf("%s: event %0d with %0d cells", name, frame_kind[id], frame_event_cells[id]));
  endtask

  // A one-cell frame to two idle ports is read in consecutive slots, so the
  // second increment must take the first one's count by forwarding.
  int trace_start;
  int trace_cell;
  int trace_copies  [$];
  int trace_entries [$];  // cycle * 16 + count
  int trace_writes  [$];  // cycle * 16 + count, plus 1000000 for a free
  int trace_frees   [$];

  always @(posedge clk) begin
    if (!reset && trace_cell >= 0) begin
      if (dut.buffer_manager.copy_valid && !dut.buffer_manager.slot_phase
          && int'(dut.buffer_manager.copy_cell) == trace_cell) begin
        if (trace_start < 0) trace_start = cycle;
        trace_copies.push_back(cycle - trace_start);
      end
      if (dut.buffer_manager.count_consume.valid
          && int'(dut.buffer_manager.count_consume.cell_number) == trace_cell)
        trace_entries.push_back(16 * (cycle - trace_start) + int'(dut.buffer_manager.entry_count));
      if (dut.buffer_manager.write_valid && int'(dut.buffer_manager.write_cell) == trace_cell)
        trace_writes.push_back(16 * (cycle - trace_start) + int'(dut.buffer_manager.write_word.count)
                               + (dut.buffer_manager.write_free ? 1000000 : 0));
      if (dut.buffer_manager.free_push && int'(dut.buffer_manager.free_push_cell) == trace_cell)
        trace_frees.push_back(cycle - trace_start);
    end
  end

  task automatic test_replay_read_count();
    int id;
    string name;
    name = "murphi_read_count_back_to_back";
    start_test({"replay ", name});
    trace_start = -1;
    trace_cell  = int'(dut.buffer_manager.free_head_cell);
    trace_copies.delete();
    trace_entries.delete();
    trace_writes.delete();
    trace_frees.delete();
    send_frame(0, 64, (1 << 2) | (1 << 3), 20, 0, END_GOOD, id);
    wait_quiet(name);
    check_idle(name);
    check(trace_copies.size() == 2 && trace_copies[0] == 0 && trace_copies[1] == 2,
          $sformatf("%s: copies at %p, 0 and 2 expected", name, trace_copies));
    check(trace_entries.size() == 2 && trace_entries[0] == 16 * 3 + 0 && trace_entries[1] == 16 * 5 + 1,
          $sformatf("%s: entries %p, count 0 at 3 and count 1 at 5 expected", name, trace_entries));
    check(trace_writes.size() == 2 && trace_writes[0] == 16 * 4 + 1
          && trace_writes[1] == 1000000 + 16 * 6 + 0,
          $sformatf("%s: count writes %p, count 1 at 4 and count 0 with the free at 6 expected",
                    name, trace_writes));
    check(trace_frees.size() == 1 && trace_frees[0] == 7,
          $sformatf("%s: frees at %p, one at 7 expected", name, trace_frees));
    trace_cell = -1;
  endtask

  // Each first cell starts a new frame on its port, and the frame before it
  // is forgotten with its cell, which then stays allocated until the next reset.
  task automatic hold_cells(input int port, input int count);
    for (int index = 0; index < count; index++) send_cell(port, 1'b1, 1'b0, END_GOOD, 0, 0);
  endtask

  function automatic logic [255:0] stored_beat(input int beat);
    case (beat / 1024)
      0:       return dut.buffer_manager.cell_buffer[0].storage[beat % 1024][255:0];
      1:       return dut.buffer_manager.cell_buffer[1].storage[beat % 1024][255:0];
      default: return dut.buffer_manager.cell_buffer[2].storage[beat % 1024][255:0];
    endcase
  endfunction

  function automatic bit cell_holds(input int cell_number, input int id, input int frame_cell);
    bit same;
    same = 1;
    for (int beat = 0; beat < 2; beat++) begin
      logic [255:0] word;
      word = stored_beat(2 * cell_number + beat);
      for (int index = 0; index < BEAT_BYTES; index++)
        same &= word[8*index +: 8] == frame_byte(id, 64 * frame_cell + 32 * beat + index);
    end
    return same;
  endfunction

  // WALK TRACE
  typedef struct {
    int cycle;
    int cell_number;
    int port;
  } cell_event_t;

  bit          walk_tracing;
  int          walk_head;       // chain whose pop is noted
  int          walk_started;    // cycle of that pop
  cell_event_t walk_reads  [$];
  cell_event_t walk_pushes [$]; // walk frees as they reach the free list
  cell_event_t allocations [$];

  // Link reads in phase 1 are the walk's own, and frees that reach the list
  // in phase 0 were chosen by the walk in the cycle before.
  always @(posedge clk) begin
    if (!reset && walk_tracing) begin
      if (dut.buffer_manager.chain_pop && int'(dut.buffer_manager.chain_head.head_cell) == walk_head)
        walk_started = cycle;
      if (dut.buffer_manager.slot_phase && dut.buffer_manager.link_read)
        walk_reads.push_back('{cycle, int'(dut.buffer_manager.link_read_cell),
                               int'(dut.buffer_manager.walk_port)});
      if (!dut.buffer_manager.slot_phase && dut.buffer_manager.free_push)
        walk_pushes.push_back('{cycle, int'(dut.buffer_manager.free_push_cell),
                                int'(dut.buffer_manager.free_push_port)});
      if (dut.buffer_manager.allocate)
        allocations.push_back('{cycle, int'(dut.buffer_manager.free_head_cell),
                                int'(dut.buffer_manager.in_port)});
    end
  end

  function automatic string trace_text(input cell_event_t events [$]);
    string text;
    text = "";
    foreach (events[index])
      text = {text, $sformatf(" %0d@%0d", events[index].cell_number, events[index].cycle - walk_started)};
    return text;
  endfunction

  // All but three cells are held by frames that never end. Port 1 ends a bad
  // two-cell frame (A, C) around a first cell of port 0 (B), the walk frees A,
  // and the next first cell of port 1 takes A back at the earliest cycle, while
  // the walk is freeing C. The walk reads the link of A in the cycle that frees
  // it, so it still finds C, and A is not handed out before that read returns.
  task automatic test_replay_walk_link();
    int    dropped;
    int    open_frame;
    int    reused;
    int    waited;
    int    cell_a, cell_b, cell_c;
    int    read_a, push_a, push_c, taken_again;
    string name;
    string trace;
    name = "murphi_walk_link_late";
    start_test({"replay ", name});

    // Hold all but three cells
    hold_cells(2, SHARED_CELLS);
    for (int port = 2; port < NUM_PORTS; port++) hold_cells(port, RESERVED_CELLS);
    hold_cells(0, RESERVED_CELLS - 1);
    hold_cells(1, RESERVED_CELLS - 2);
    @(negedge clk);
    stream_tag <= '0;
    repeat (10) @(negedge clk);
    check(free_cell_count == 3 && shared_free_count == 0,
          $sformatf("%s: %0d cells and %0d shared cells free after the set-up, 3 and 0 expected", name,
                    free_cell_count, shared_free_count));

    // Events of the case
    walk_reads.delete();
    walk_pushes.delete();
    allocations.delete();
    walk_head    = -1;
    walk_started = -1;
    walk_tracing = 1;
    dropped    = new_frame(1, 128);
    open_frame = new_frame(0, 64);
    send_cell(1, 1'b1, 1'b0, END_GOOD, dropped, 0);
    send_cell(0, 1'b1, 1'b0, END_GOOD, open_frame, 0);
    send_cell(1, 1'b0, 1'b1, END_FCS_ERROR, dropped, 1);
    @(negedge clk);
    stream_tag <= '0;
    repeat (4) @(negedge clk);
    if (allocations.size() != 3) begin
      check(0, $sformatf("%s: %0d cells taken by the first three cells", name, allocations.size()));
      walk_tracing = 0;
      return;
    end
    cell_a    = allocations[0].cell_number;
    cell_b    = allocations[1].cell_number;
    cell_c    = allocations[2].cell_number;
    walk_head = cell_a;
    frame_ended(dropped, 0, 0, 0, ACTION_BAD_FRAME);

    // The chain is popped in the cycle before the walk frees A. Port 1 has
    // room again only once the free of A is back in its reservation, and its
    // lookup a cycle ahead of the allocation must see that room. The first
    // cell is therefore placed to reach the allocation three cycles after the
    // walk frees A, the earliest that port 1 can take it, which is also the
    // cycle in which C reaches the free list.
    reused = new_frame(1, 64);
    waited = 0;
    while (walk_started < 0 && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    check(walk_started >= 0, {name, ": the dropped chain never reached the walk"});
    @(negedge clk);
    drive_cell(1, 1'b1, 1'b0, END_GOOD, reused, 0);
    @(negedge clk);
    stream_tag <= '0;
    repeat (40) @(negedge clk);
    walk_tracing = 0;

    // Expected end state
    trace = $sformatf("walk reads%s, walk frees at the list%s, allocations%s (cell@cycle after the chain pop)",
                      trace_text(walk_reads), trace_text(walk_pushes), trace_text(allocations));
    if (verbose) $display("%s: A=%0d B=%0d C=%0d, %s", name, cell_a, cell_b, cell_c, trace);
    check(frame_kind[dropped] == EVENT_NO_DESTINATION && frame_event_cells[dropped] == 2,
          $sformatf("%s: event %0d with %0d cells", name, frame_kind[dropped], frame_event_cells[dropped]));
    check(walk_pushes.size() == 2 && walk_pushes[0].cell_number == cell_a && walk_pushes[1].cell_number == cell_c
          && walk_pushes[0].port == 1 && walk_pushes[1].port == 1,
          $sformatf("%s: walk frees A then C of port 1 expected, %s", name, trace));
    check(walk_reads.size() == 1 && walk_reads[0].cell_number == cell_a,
          $sformatf("%s: one walk read, of the link of A, expected, %s", name, trace));
    check(allocations.size() == 4 && allocations[3].cell_number == cell_a && allocations[3].port == 1,
          $sformatf("%s: port 1 must take A again, %s", name, trace));
    if (walk_pushes.size() == 2 && walk_reads.size() == 1 && allocations.size() == 4) begin
      read_a      = walk_reads[0].cycle;
      push_a      = walk_pushes[0].cycle;
      push_c      = walk_pushes[1].cycle;
      taken_again = allocations[3].cycle;
      check(taken_again == push_a + 2 && taken_again <= push_c,
            $sformatf("%s: port 1 must take A at its first chance, before C can be taken, %s", name, trace));
      check(read_a == push_a - 1,
            $sformatf("%s: link of A read %0d cycles after the cycle that freed it, %s", name,
                      read_a - (push_a - 1), trace));
      check(taken_again > read_a,
            $sformatf("%s: A taken again %0d cycles before its link read returned, %s", name,
                      read_a + 1 - taken_again, trace));
    end

    check(dut.buffer_manager.frame_open[0] && int'(dut.buffer_manager.frame_head[0]) == cell_b
          && dut.buffer_manager.frame_cells[0] == 6'd1,
          $sformatf("%s: port 0 holds %0d cells from cell %0d, B (%0d) expected", name,
                    dut.buffer_manager.frame_cells[0], dut.buffer_manager.frame_head[0], cell_b));
    check(dut.buffer_manager.frame_open[1] && int'(dut.buffer_manager.frame_head[1]) == cell_a
          && dut.buffer_manager.frame_cells[1] == 6'd1,
          $sformatf("%s: port 1 holds %0d cells from cell %0d, A (%0d) expected", name,
                    dut.buffer_manager.frame_cells[1], dut.buffer_manager.frame_head[1], cell_a));
    check(free_cell_count == 1 && dut.buffer_manager.free_head_valid
          && int'(dut.buffer_manager.free_head_cell) == cell_c,
          $sformatf("%s: %0d cells free with %0d at the head, C (%0d) alone expected", name, free_cell_count,
                    dut.buffer_manager.free_head_cell, cell_c));
    check(port_cell_count[0] == CELL_BITS'(RESERVED_CELLS) && port_cell_count[1] == CELL_BITS'(RESERVED_CELLS - 1)
          && shared_free_count == 0,
          $sformatf("%s: ports 0 and 1 charged %0d and %0d cells, %0d shared free", name, port_cell_count[0],
                    port_cell_count[1], shared_free_count));
    check(cell_holds(cell_a, reused, 0) && cell_holds(cell_b, open_frame, 0),
          $sformatf("%s: A or B does not hold the bytes of its new frame", name));
    check(dut.buffer_manager.link_ram.g_undefined.storage[cell_a][PORT_BITS-1:0] == 0
          && dut.buffer_manager.link_ram.g_undefined.storage[cell_c][PORT_BITS-1:0] == 0,
          $sformatf("%s: read count of A or C not zero", name));
    check(!dut.buffer_manager.walk_active && !dut.buffer_manager.chain_waiting,
          $sformatf("%s: walk still busy", name));
    check(ownership_errors == 0, $sformatf("%s: %0d cells allocated or freed twice", name, ownership_errors));
    check(error_flags == 0, $sformatf("%s: error flags %b", name, error_flags));
  endtask

  // Beats are kept in banks of 1,024, each its own RAM.
  task automatic flip_bits(input int beat, input int first, input int second);
    logic [287:0] word;
    int           index;
    index = beat % 1024;
    case (beat / 1024)
      0:       word = dut.buffer_manager.cell_buffer[0].storage[index];
      1:       word = dut.buffer_manager.cell_buffer[1].storage[index];
      default: word = dut.buffer_manager.cell_buffer[2].storage[index];
    endcase
    word[first]  = ~word[first];
    word[second] = ~word[second];
    case (beat / 1024)
      0:       dut.buffer_manager.cell_buffer[0].storage[index] = word;
      1:       dut.buffer_manager.cell_buffer[1].storage[index] = word;
      default: dut.buffer_manager.cell_buffer[2].storage[index] = word;
    endcase
  endtask

  // A single-bit and a double-bit error are written into stored cells of a
  // frame that waits behind a stalled port.
  task automatic test_ecc();
    int id;
    int cell_number;
    int corrected_seen;
    start_test("ECC correction and detection in the cell buffer");
    drain_period[2] = 0;
    send_frame(0, 600, 1 << 2, 20, 0, END_GOOD, id);
    repeat (100) @(negedge clk);
    check(frame_number[id] >= 0, "ECC: frame not queued");
    cell_number = frame_number[id] >= 0 ? stored_head[frame_number[id]] : 0;
    for (int step = 0; step < 6; step++)
      cell_number = int'(dut.buffer_manager.link_ram.g_undefined.storage[cell_number][PORT_BITS +: CELL_BITS]);
    flip_bits(2 * cell_number, 17, 267);
    flip_bits(2 * cell_number + 1, 70, 100);
    corrected_seen = 0;
    drain_period[2] = 40;
    while (frames_checked + received_errors == 0) begin
      @(negedge clk);
      if (ecc_corrected) corrected_seen++;
    end
    check(corrected_seen == 1, $sformatf("ECC: %0d corrected beats, 1 expected", corrected_seen));
    check(error_beats == 1, $sformatf("ECC: %0d beats flagged, 1 expected", error_beats));
    check(wrong_bytes == 2, $sformatf("ECC: %0d bytes wrong, 2 expected", wrong_bytes));
    received_errors = 0;
    wait_quiet("ECC");
    check_idle("ECC");
  endtask

  initial begin
    string only;
    stream_tag     = '0;
    stream_data    = '0;
    decision_valid = 1'b0;
    decision       = '0;
    switch_config  = '0;
    tx_open        = '1;
    trace_cell     = -1;
    walk_tracing   = 0;
    if (!$value$plusargs("test=%s", only)) only = "all";
    verbose = $test$plusargs("verbose");
    if (only == "all" || only == "broadcast") test_broadcast();
    if (only == "all" || only == "stream")    test_stream_alone();
    if (only == "all" || only == "threshold") begin
      test_threshold(0, 24);
      test_threshold(-1, 16);
      test_threshold(1, 32);
    end
    if (only == "all" || only == "frames")    test_frame_threshold();
    if (only == "all" || only == "cut")       test_cut();
    if (only == "all" || only == "drops")     test_drops();
    if (only == "all" || only == "closed")    test_closed_port();
    if (only == "all" || only == "toggle")    test_close_toggle();
    if (only == "all" || only == "pickclose") test_close_after_pick();
    if (only == "all" || only == "wait")      test_decision_wait();
    if (only == "all" || only == "priority")  test_priority();
    if (only == "all" || only == "ecc")       test_ecc();
    if (only == "all" || only == "abort")     test_replay_abort();
    if (only == "all" || only == "readcount") test_replay_read_count();
    if (only == "all" || only == "walklink")  test_replay_walk_link();
    if (only == "all" || only == "backlog")   test_chain_backlog();
    if (only == "all" || only == "lost")      test_lost_clocks();
    if (only == "all" || only == "linerate")  test_line_rate();
    if (only == "all" || only == "window")    test_priority_window();
    if (only == "all" || only == "mix")       test_priority_mix();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "buffer unit tests failed");
    $finish;
  end

endmodule
