// Receive FIFO reader that assembles 64-byte cells in block RAM, four cell buffers per port.
module cell_segmenter
  import switch_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,

  // RECEIVE FIFOS
  input  logic [NUM_PORTS-1:0][9:0]     rx_words_available,
  output logic [NUM_PORTS-1:0]          rx_read,
  input  logic [NUM_PORTS-1:0][35:0]    rx_read_word,
  input  logic [NUM_PORTS-1:0]          rx_abort,

  // HEAD CELLS TO THE ARBITER
  output logic [NUM_PORTS-1:0]          cell_ready,
  output cell_tag_t [NUM_PORTS-1:0]     cell_tag,
  input  logic                          take_valid,
  input  logic [PORT_BITS-1:0]          take_port,
  output logic [BEAT_BITS-1:0]          cell_data     // beat 0 four cycles after the take
);

  localparam int LANES        = BEAT_BYTES / 4;
  localparam int LAST_INDEX   = CELL_BYTES / 4 - 1;
  localparam int BUFFERS      = 4;
  localparam int BUFFER_BITS  = 2;
  localparam int ADDRESS_BITS = PORT_BITS + BUFFER_BITS + 1;   // port, buffer, row
  localparam int GROUP_PORTS  = 4;                              // ports merged ahead of the lanes
  localparam int GROUPS       = NUM_PORTS / GROUP_PORTS;

  function automatic logic [1:0] end_status(input logic [1:0] kind);
    case (kind)
      WORD_LAST_FCS:    return END_FCS_ERROR;
      WORD_LAST_LENGTH: return END_LENGTH_ERROR;
      default:          return END_GOOD;
    endcase
  endfunction

  typedef struct packed {
    logic                   write;
    logic [BUFFER_BITS-1:0] buffer;
    logic                   row;
    logic [31:0]            data;
  } lane_entry_t;

  typedef struct packed {
    logic [6:0]             bytes;
    logic [2:0]             start;                // lane of the cell's first word
    logic                   first;
    logic                   last;
    logic [1:0]             status;
  } sideband_t;

  // LANE SCHEDULE
  // Lane L is written in cycle t by port (t - L) mod 12, so a port owns lanes
  // 0 to 7 on eight consecutive cycles and then waits four.
  logic [LANES-1:0][PORT_BITS-1:0] lane_owner;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int lane = 0; lane < LANES; lane++)
        lane_owner[lane] <= PORT_BITS'((NUM_PORTS - lane) % NUM_PORTS);
    end else begin
      lane_owner[0] <= lane_owner[0] == PORT_BITS'(NUM_PORTS - 1) ? '0 : lane_owner[0] + 1'b1;
      for (int lane = 1; lane < LANES; lane++)
        lane_owner[lane] <= lane_owner[lane-1];
    end
  end

  // READ-OUT PIPELINE
  // The first half of a taken cell is read a cycle after the take and the
  // second half a cycle later. Buffer, start lane and byte count come from
  // copies of each port's head, registered every cycle and picked with the
  // registered port, so the arbiter's pick does not run into a multiplexer.
  logic                       first_half_valid, second_half_valid;
  logic [PORT_BITS-1:0]       first_half_port, second_half_port;
  logic [BUFFER_BITS-1:0]     first_half_buffer, second_half_buffer;
  logic [2:0]                 first_half_start, second_half_start;
  logic [6:0]                 first_half_bytes, second_half_bytes;

  logic [NUM_PORTS-1:0][BUFFER_BITS-1:0] head_seen;
  logic [NUM_PORTS-1:0][2:0]             start_seen;
  logic [NUM_PORTS-1:0][6:0]             bytes_seen;

  assign first_half_buffer = head_seen[first_half_port];
  assign first_half_start  = start_seen[first_half_port];
  assign first_half_bytes  = bytes_seen[first_half_port];

  always_ff @(posedge clk) begin
    if (reset) begin
      first_half_valid  <= 1'b0;
      second_half_valid <= 1'b0;
    end else begin
      first_half_valid  <= take_valid;
      second_half_valid <= first_half_valid;
    end
    first_half_port    <= take_port;
    second_half_port   <= first_half_port;
    second_half_buffer <= first_half_buffer;
    second_half_start  <= first_half_start;
    second_half_bytes  <= first_half_bytes;
  end

  logic                    read_valid;
  logic [ADDRESS_BITS-1:0] read_address;

  assign read_valid   = first_half_valid | second_half_valid;
  assign read_address = second_half_valid ? {second_half_port, second_half_buffer, 1'b1}
                                          : {first_half_port, first_half_buffer, 1'b0};

  // PER-PORT CONTROL
  lane_entry_t [NUM_PORTS-1:0][LANES-1:0] lane_entries;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
    logic [BUFFERS-1:0]     occupied;             // complete cell, taken or not
    logic [BUFFER_BITS-1:0] fill_buffer;
    logic [BUFFER_BITS-1:0] head_buffer;
    logic [2:0]             waiting;              // complete cells not taken
    logic                   ready;                // waiting is not zero
    logic [3:0]             fill_count;           // words written into the fill buffer
    logic                   frame_open;           // a cell of this frame is complete
    logic                   abort_owed;
    logic [2:0]             reads_in_flight;      // bit 2 arrives this cycle
    logic [2:0]             requested;            // as reads_in_flight, kept through an abort, bit 0 is rx_read
    logic                   available_many;       // FIFO count, registered again on this side: 4 or more
    logic [1:0]             available_low;        // the count's low bits
    logic [NUM_PORTS-1:0]   phase_away;           // bit j clear when the port is at phase j next cycle
    logic [NUM_PORTS-1:0]   phase_next;
    logic [LANES-1:0]       next_lane;            // one-hot, lane of the word after the last one read
    logic                   zero_used;            // lane 0 read in this round
    logic                   zero_parked;          // lane 0 word waiting for the port's turn
    logic                   zero_completes;       // and it completes its cell
    logic [BUFFER_BITS-1:0] zero_buffer;
    logic                   zero_row;
    logic [31:0]            zero_data;

    sideband_t [BUFFERS-1:0] sideband;

    logic [35:0]      word;
    logic             arriving;
    logic             word_last;
    logic             cell_done;
    logic             place_abort;
    logic             parked_done;
    logic             completing;
    logic             completing_late;      // completing and parked_done, a cycle later
    logic             parked_done_late;
    logic [BUFFERS-1:0] completed_late;     // buffers that become occupied this cycle
    logic             taken;
    logic             released;

    assign word        = rx_read_word[port];
    assign arriving    = reads_in_flight[2] & ~rx_abort[port];
    assign word_last   = word[35:34] != WORD_DATA;
    assign cell_done   = arriving & (word_last | fill_count == 4'(LAST_INDEX));
    assign place_abort = abort_owed & ~occupied[fill_buffer] & ~zero_parked & ~rx_abort[port];
    assign taken       = take_valid & take_port == PORT_BITS'(port);
    assign released    = second_half_valid & second_half_port == PORT_BITS'(port);

    // Lanes
    // A word arriving now is registered for the lane that the port owns next
    // cycle and written a cycle after that, behind the group register. Words
    // for lane 0 arrive in the five cycles before the port's turn on it and
    // wait in a parking register. A read decided now arrives three cycles later.
    logic [2:0]       arrival_lane;
    logic             zero_arrival;
    logic             owns_zero;
    logic [LANES-1:0] landing_lane;

    always_comb begin
      arrival_lane = '0;
      for (int lane = 1; lane < LANES; lane++)
        if (phase_next[lane]) arrival_lane = 3'(lane);

      for (int lane = 1; lane < LANES; lane++)
        landing_lane[lane] = phase_next[(lane + NUM_PORTS - 3) % NUM_PORTS];
      landing_lane[0] = 1'b0;
      for (int phase = LANES; phase <= NUM_PORTS; phase++)
        landing_lane[0] |= phase_next[(phase + NUM_PORTS - 3) % NUM_PORTS];
    end

    assign phase_next   = ~phase_away;
    assign zero_arrival = ~|phase_next[LANES-1:1];
    assign owns_zero    = phase_next[1];
    assign parked_done  = owns_zero & zero_parked & zero_completes;
    assign completing   = cell_done ? ~zero_arrival : ~arriving & place_abort;

    // Read admission
    // Words of a cell sit in consecutive lanes, so a read continues the lane
    // sequence of the reads before it. Only a port with no word of an
    // unfinished cell written or in flight may start in any lane, and lane 0
    // takes one word per round because it has a single parking register.
    //
    // Any word still in flight may end the frame, and the word after it then
    // starts the next buffer. A read is issued only when the buffer that the
    // new word can reach is free, so no word is lost and the FIFO never has
    // to be stalled. Frames hold at least 16 words, so the words in flight
    // complete at most one full cell and one last cell.
    logic [1:0]       pending;
    logic [1:0]       unseen;               // requests the FIFO count does not show yet
    logic [1:0]       reach;                // buffers past the fill buffer that the new word can need
    logic             fresh;
    logic             in_sequence;
    logic             room;
    logic             word_waiting;
    logic             read_now;

    assign pending  = 2'(reads_in_flight[0]) + 2'(reads_in_flight[1]) + 2'(reads_in_flight[2]);
    assign unseen   = 2'(requested[0]) + 2'(requested[1]) + 2'(requested[2]);

    always_comb begin
      case (pending)
        2'd0:    reach = 2'd0;
        2'd1:    reach = 2'd1;
        2'd2:    reach = fill_count == 4'd15 ? 2'd2 : 2'd1;
        default: reach = fill_count >= 4'd14 ? 2'd2 : 2'd1;
      endcase
    end

    assign fresh       = fill_count == 4'd0 && pending == 2'd0;
    assign in_sequence = |(next_lane & landing_lane) | fresh & ~(landing_lane[0] & zero_used);
    assign room        = ~occupied[fill_buffer + reach];

    // The FIFO count is registered on both sides of the die and lags the
    // requests by three cycles, which the count of unseen requests makes up.
    // The request itself leaves from a flop.
    assign word_waiting = available_many || available_low > unseen;
    assign read_now     = in_sequence & room & ~abort_owed & ~rx_abort[port] & word_waiting;
    assign rx_read[port] = requested[0] & ~reset;

    always_ff @(posedge clk) begin
      available_many <= rx_words_available[port][9:2] != '0;
      available_low  <= rx_words_available[port][1:0];
    end

    // Lane registers
    // The word that arrived last cycle waits in one landing register, and the
    // group register of lane L takes it while the port owns that lane, which
    // is phase L + 1 of the ring by then. The lane 0 register keeps a parked
    // word until the port's turn and is gated with the ownership instead. An
    // abort cell waits for a parked word to be written, because that word can
    // belong to the discarded cell in the buffer that the abort cell takes.
    lane_entry_t landing;

    always_ff @(posedge clk) landing <= {arriving, fill_buffer, fill_count[3], word[31:0]};

    for (genvar lane = 1; lane < LANES; lane++) begin : g_entry
      assign lane_entries[port][lane] = phase_away[lane + 1] ? '0 : landing;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        zero_parked    <= 1'b0;
        zero_completes <= 1'b0;
      end else if (arriving && zero_arrival) begin
        zero_parked    <= 1'b1;
        zero_completes <= cell_done;
      end else if (owns_zero) begin
        zero_parked    <= 1'b0;
        zero_completes <= 1'b0;
      end
      if (arriving && zero_arrival) begin
        zero_buffer <= fill_buffer;
        zero_row    <= fill_count[3];
        zero_data   <= word[31:0];
      end
    end

    assign lane_entries[port][0] = owns_zero ? {zero_parked, zero_buffer, zero_row, zero_data} : '0;

    // Cell state
    // A completed cell is marked occupied and counted a cycle after its last
    // word arrives or its parked word leaves, because that word reaches the
    // lane a cycle later than the cell's own state sees it. The buffers that
    // a new word can reach never include the one being marked (it is the one
    // before the fill buffer), so the read admission is unchanged.
    always_ff @(posedge clk) begin
      if (reset) begin
        completing_late  <= 1'b0;
        parked_done_late <= 1'b0;
        completed_late   <= '0;
      end else begin
        completing_late  <= completing;
        parked_done_late <= parked_done;
        completed_late   <= (parked_done ? BUFFERS'(1) << zero_buffer : '0)
                          | (completing ? BUFFERS'(1) << fill_buffer : '0);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        occupied        <= '0;
        fill_buffer     <= '0;
        head_buffer     <= '0;
        fill_count      <= 4'd0;
        frame_open      <= 1'b0;
        abort_owed      <= 1'b0;
        reads_in_flight <= 3'b000;
        requested       <= 3'b000;
        phase_away      <= ~(NUM_PORTS'(1) << ((NUM_PORTS + 1 - port) % NUM_PORTS));
        next_lane       <= '0;
        zero_used       <= 1'b0;
      end else begin
        reads_in_flight <= {reads_in_flight[1:0], read_now};
        requested       <= {requested[1:0], read_now};
        phase_away      <= {phase_away[NUM_PORTS-2:0], phase_away[NUM_PORTS-1]};

        if (read_now) next_lane <= {landing_lane[LANES-2:0], landing_lane[LANES-1]};
        if (read_now && landing_lane[0]) zero_used <= 1'b1;
        else if (landing_lane[1])        zero_used <= 1'b0;

        // A cell whose last word is parked becomes ready once that word is written
        occupied <= occupied | completed_late;

        if (rx_abort[port]) begin
          reads_in_flight <= 3'b000;
          fill_count      <= 4'd0;
          frame_open      <= 1'b0;
          if (frame_open) abort_owed <= 1'b1;
        end else if (cell_done) begin
          fill_buffer <= fill_buffer + 1'b1;
          fill_count  <= 4'd0;
          frame_open  <= ~word_last;
        end else if (arriving) begin
          fill_count <= fill_count + 4'd1;
        end else if (place_abort) begin
          fill_buffer <= fill_buffer + 1'b1;
          abort_owed  <= 1'b0;
        end

        if (taken) head_buffer <= head_buffer + 1'b1;

        if (released) occupied[second_half_buffer] <= 1'b0;
      end
    end

    // Ready flag
    // The arbiter copies this flop for its pick rather than the occupied bit
    // of the head buffer, which takes two levels of logic.
    logic [2:0] waiting_sum;

    assign waiting_sum = waiting + 3'(completing_late) + 3'(parked_done_late);

    always_ff @(posedge clk) begin
      if (reset) begin
        waiting <= 3'd0;
        ready   <= 1'b0;
      end else begin
        waiting <= waiting_sum - 3'(taken);
        ready   <= waiting_sum >= 3'd2 || waiting_sum == 3'd1 && !taken;
      end
    end

    // Cell sideband
    // Word k of a cell sits in lane (start + k) mod 8, so the start lane
    // follows from the lane and index of the word that completes the cell.
    sideband_t completed;

    always_comb begin
      completed = '0;
      if (cell_done) begin
        completed.bytes  = word_last ? {word[33:32] == 2'd3 ? 5'(fill_count) + 5'd1 : 5'(fill_count), word[33:32] + 2'd1}
                                     : 7'(CELL_BYTES);
        completed.start  = arrival_lane - fill_count[2:0];
        completed.first  = ~frame_open;
        completed.last   = word_last;
        completed.status = word_last ? end_status(word[35:34]) : END_GOOD;
      end else begin
        completed.last   = 1'b1;
        completed.status = END_ABORTED;
      end
    end

    always_ff @(posedge clk) begin
      if (cell_done || place_abort) sideband[fill_buffer] <= completed;
    end

    cell_tag_t tag;

    always_comb begin
      tag             = '0;
      tag.valid       = ready;
      tag.port        = PORT_BITS'(port);
      tag.first_cell  = sideband[head_buffer].first;
      tag.last_cell   = sideband[head_buffer].last;
      tag.bytes       = sideband[head_buffer].bytes;
      tag.status      = sideband[head_buffer].status;
    end

    assign cell_tag[port]   = tag;
    assign cell_ready[port] = tag.valid;

    logic [BUFFER_BITS-1:0] seen_buffer;
    logic [2:0]             seen_start;
    logic [6:0]             seen_bytes;

    always_ff @(posedge clk) begin
      seen_buffer <= head_buffer;
      seen_start  <= sideband[head_buffer].start;
      seen_bytes  <= sideband[head_buffer].bytes;
    end

    assign head_seen[port]  = seen_buffer;
    assign start_seen[port] = seen_start;
    assign bytes_seen[port] = seen_bytes;

    // SIMULATION CHECKS
`ifndef SYNTHESIS
    logic [2:0] expected_lane;

    always @(posedge clk) begin
      if (!reset && arriving) begin
        if (fill_count != 4'd0 && arrival_lane != expected_lane)
          $error("cell_segmenter: port %0d word %0d arrives for lane %0d, expected %0d",
                 port, fill_count, arrival_lane, expected_lane);
        if (zero_arrival && zero_parked && !owns_zero)
          $error("cell_segmenter: port %0d parks a second word for lane 0", port);
        if (occupied[fill_buffer])
          $error("cell_segmenter: port %0d word arrives for complete buffer %0d", port, fill_buffer);
        expected_lane <= arrival_lane + 3'd1;
      end
      if (!reset && ready !== occupied[head_buffer])
        $error("cell_segmenter: port %0d ready flag differs from the head buffer", port);
      if (!reset && taken && !ready)
        $error("cell_segmenter: port %0d taken with no complete cell", port);
    end
`endif
  end

  // CELL STORAGE
  // One block RAM per lane, addressed by port, buffer and row. A beat is one
  // row of all eight lanes. A buffer is written only while it fills and read
  // only once it is complete, so a lane is never read at the row it writes.
  //
  // The lane registers of each group of four ports (0 to 3, 4 to 7, 8 to 11,
  // whose FIFOs the pin plan puts on one side of the die each) are merged into
  // a group register per lane, and the lane's write is the OR of the three
  // group registers, so three registers rather than twelve meet at each lane.
  // At most one port of a group owns a lane in any cycle. The write address
  // takes the lane's owner of the cycle before, when the group register was
  // loaded.
  logic [LANES-1:0][31:0] lane_read;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic                    write_enable;
    logic [ADDRESS_BITS-1:0] write_address;
    logic [31:0]             write_data;
    logic [PORT_BITS-1:0]    write_owner;
    lane_entry_t [GROUPS-1:0] group_entry;
    lane_entry_t [GROUPS:0]   merged;

    (* ram_style = "block", no_rw_check *) logic [31:0] words [1 << ADDRESS_BITS];

    initial begin
      for (int index = 0; index < (1 << ADDRESS_BITS); index++) words[index] = '0;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      lane_entry_t [GROUP_PORTS:0] members;

      assign members[0] = '0;
      for (genvar member = 0; member < GROUP_PORTS; member++) begin : g_member
        assign members[member+1] = members[member] | lane_entries[group * GROUP_PORTS + member][lane];
      end

      always_ff @(posedge clk) group_entry[group] <= reset ? '0 : members[GROUP_PORTS];
    end

    always_ff @(posedge clk) write_owner <= lane_owner[lane];

    assign merged[0] = '0;
    for (genvar group = 0; group < GROUPS; group++) begin : g_merge
      assign merged[group+1] = merged[group] | group_entry[group];
    end

    assign write_enable  = merged[GROUPS].write;
    assign write_address = {write_owner, merged[GROUPS].buffer, merged[GROUPS].row};
    assign write_data    = merged[GROUPS].data;

    always_ff @(posedge clk) begin
      if (write_enable) words[write_address] <= write_data;
    end

    logic [31:0] read_word;

    always_ff @(posedge clk) begin
      read_word <= words[read_address];
    end

    assign lane_read[lane] = read_word;

`ifndef SYNTHESIS
    always @(posedge clk) begin
      if (!reset && write_enable && read_valid && write_address == read_address)
        $error("cell_segmenter: lane %0d read at row %0d while it is written", lane, read_address);
    end
`endif
  end

  // BEAT ASSEMBLY
  // The block RAM output goes straight into a register because of its long
  // clock-to-out. The next stage turns the lanes by the start lane and
  // clears the bytes past the cell's count, which the buffers keep from
  // earlier cells.
  logic                   held_valid;
  logic                   held_half;
  logic [2:0]             held_start;
  logic [6:0]             held_bytes;

  always_ff @(posedge clk) begin
    held_valid <= read_valid & ~reset;
    held_half  <= second_half_valid;
    held_start <= second_half_valid ? second_half_start : first_half_start;
    held_bytes <= second_half_valid ? second_half_bytes : first_half_bytes;
  end

  // Byte mask
  // The count is split into whole words and bytes of a partial word, which
  // keeps the compares out of carry chains.
  logic [5:0]             beat_count;           // bytes of the cell in this beat, 0 to 32
  logic [LANES-1:0]       whole_words;
  logic [LANES-1:0]       partial_word;
  logic [3:0]             partial_bytes;
  logic [BEAT_BYTES-1:0]  kept;

  always_comb begin
    if (held_half) beat_count = held_bytes[6] ? 6'd32 : held_bytes[5] ? {1'b0, held_bytes[4:0]} : 6'd0;
    else           beat_count = held_bytes[6] | held_bytes[5] ? 6'd32 : {1'b0, held_bytes[4:0]};
  end

  assign whole_words   = ~({LANES{1'b1}} << beat_count[4:2]);
  assign partial_word  = LANES'(1) << beat_count[4:2];
  assign partial_bytes = ~(4'hF << beat_count[1:0]);

  for (genvar index = 0; index < BEAT_BYTES; index++) begin : g_kept
    assign kept[index] = beat_count[5] | whole_words[index / 4] | partial_word[index / 4] & partial_bytes[index % 4];
  end

  logic [LANES-1:0][31:0] beat_words;
  logic [2:0]             beat_start;
  logic [BEAT_BYTES-1:0]  beat_mask;

  always_ff @(posedge clk) begin
    beat_words <= lane_read;
    beat_start <= held_start;
    beat_mask  <= held_valid ? kept : '0;
  end

  // Rotation
  logic [LANES-1:0][31:0] turned_four, turned_two, turned_one;
  logic [BEAT_BITS-1:0]   cleared;

  for (genvar index = 0; index < LANES; index++) begin : g_turn
    assign turned_four[index] = beat_start[2] ? beat_words[(index + 4) % LANES] : beat_words[index];
    assign turned_two[index]  = beat_start[1] ? turned_four[(index + 2) % LANES] : turned_four[index];
    assign turned_one[index]  = beat_start[0] ? turned_two[(index + 1) % LANES] : turned_two[index];
  end

  for (genvar index = 0; index < BEAT_BYTES; index++) begin : g_clear
    assign cleared[8*index +: 8] = beat_mask[index] ? turned_one[index / 4][8*(index % 4) +: 8] : 8'h00;
  end

  always_ff @(posedge clk) begin
    cell_data <= cleared;
  end

endmodule
