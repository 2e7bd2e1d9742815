// Receive FIFO reader that assembles 64-byte cells, two cell buffers per port.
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
  output logic [BEAT_BITS-1:0]          cell_data     // beat 0 three cycles after the take
);

  localparam int LANES        = BEAT_BYTES / 4;
  localparam int LAST_INDEX   = CELL_BYTES / 4 - 1;

  function automatic logic [1:0] end_status(input logic [1:0] kind);
    case (kind)
      WORD_LAST_FCS:    return END_FCS_ERROR;
      WORD_LAST_LENGTH: return END_LENGTH_ERROR;
      default:          return END_GOOD;
    endcase
  endfunction

  // READ-OUT PIPELINE
  // A taken cell is read half by half on the two cycles after the take and
  // its buffer is released after the second half. Its buffer and byte count
  // are picked with the registered port a cycle after the take, so the
  // arbiter's pick does not run into a wide multiplexer. The head buffer has
  // flipped by then and the taken buffer is the other one.
  logic                       first_half_valid, second_half_valid;
  logic [PORT_BITS-1:0]       first_half_port, second_half_port;
  logic                       first_half_buffer, second_half_buffer;
  logic [6:0]                 first_half_bytes, second_half_bytes;
  logic [NUM_PORTS-1:0]       head_buffers;
  logic [NUM_PORTS-1:0][1:0][6:0] port_buffer_bytes;

  assign first_half_buffer = ~head_buffers[first_half_port];
  logic [1:0][6:0]            first_half_pair;

  assign first_half_pair   = port_buffer_bytes[first_half_port];
  assign first_half_bytes  = first_half_pair[first_half_buffer];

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
    second_half_bytes  <= first_half_bytes;
  end

  logic                       read_active;
  logic [6:0]                 read_bytes;

  assign read_active = first_half_valid | second_half_valid;
  assign read_bytes  = second_half_valid ? second_half_bytes : first_half_bytes;

  // PER-PORT BUFFERS
  logic [NUM_PORTS-1:0][BEAT_BITS-1:0] port_beats;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
    logic [1:0]       occupied;             // complete cell, taken or not
    logic [1:0]       sending;              // taken, being read out
    logic             fill_buffer;
    logic             head_buffer;
    logic [3:0]       fill_count;           // words written into the fill buffer
    logic             frame_open;           // a cell of this frame is complete
    logic             abort_owed;
    logic [2:0]       reads_in_flight;      // bit 2 arrives this cycle
    logic [2:0]       requested;            // as reads_in_flight, kept through an abort, bit 0 is rx_read
    logic             available_many;       // FIFO count, registered again on this side: 4 or more
    logic [1:0]       available_low;        // the count's low bits

    logic [1:0][6:0]  buffer_bytes;
    logic [1:0]       buffer_first;
    logic [1:0]       buffer_last;
    logic [1:0][1:0]  buffer_status;

    logic [35:0]      word;
    logic             arriving;
    logic             word_last;
    logic             cell_done;
    logic             place_abort;
    logic             taken;
    logic             released;

    assign word        = rx_read_word[port];
    assign arriving    = reads_in_flight[2] & ~rx_abort[port];
    assign word_last   = word[35:34] != WORD_DATA;
    assign cell_done   = arriving & (word_last | fill_count == 4'(LAST_INDEX));
    assign place_abort = abort_owed & ~occupied[fill_buffer] & ~rx_abort[port];
    assign taken       = take_valid & take_port == PORT_BITS'(port);
    assign released    = second_half_valid & second_half_port == PORT_BITS'(port);

    // Read admission
    // Any word still in flight may end the frame, and the word after it then
    // needs the other buffer. A read is issued only when every word already
    // in flight and the new one are sure to find room, so no word is lost
    // and the FIFO never has to be stalled. Frames hold at least 16 words.
    // The sums are small, so they are written as compares of the fill count
    // against a limit picked by the words in flight, which keeps carry chains
    // out of the read decision.
    logic [1:0]       pending;
    logic [1:0]       unseen;               // requests the FIFO count does not show yet
    logic             room;
    logic             word_waiting;
    logic             read_now;

    assign pending  = 2'(reads_in_flight[0]) + 2'(reads_in_flight[1]) + 2'(reads_in_flight[2]);
    assign unseen   = 2'(requested[0]) + 2'(requested[1]) + 2'(requested[2]);

    always_comb begin
      if (!occupied[~fill_buffer])
        room = pending < 2'd2 || fill_count <= 4'(16 - pending);
      else if (!frame_open)
        room = fill_count <= 4'(15 - pending);
      else
        room = pending == 2'd0;
    end

    // The FIFO count is registered on both sides of the die and lags the
    // requests by three cycles, which the count of unseen requests makes up.
    // The request itself leaves from a flop.
    assign word_waiting = available_many || available_low > unseen;
    assign read_now     = room & ~occupied[fill_buffer] & ~abort_owed & ~rx_abort[port] & word_waiting;
    assign rx_read[port] = requested[0] & ~reset;

    always_ff @(posedge clk) begin
      available_many <= rx_words_available[port][9:2] != '0;
      available_low  <= rx_words_available[port][1:0];
    end

    // Cell state
    always_ff @(posedge clk) begin
      if (reset) begin
        occupied        <= 2'b00;
        sending         <= 2'b00;
        fill_buffer     <= 1'b0;
        head_buffer     <= 1'b0;
        fill_count      <= 4'd0;
        frame_open      <= 1'b0;
        abort_owed      <= 1'b0;
        reads_in_flight <= 3'b000;
        requested       <= 3'b000;
      end else begin
        reads_in_flight <= {reads_in_flight[1:0], read_now};
        requested       <= {requested[1:0], read_now};

        if (rx_abort[port]) begin
          reads_in_flight <= 3'b000;
          fill_count      <= 4'd0;
          frame_open      <= 1'b0;
          if (frame_open) abort_owed <= 1'b1;
        end else if (cell_done) begin
          occupied[fill_buffer] <= 1'b1;
          fill_buffer           <= ~fill_buffer;
          fill_count            <= 4'd0;
          frame_open            <= ~word_last;
        end else if (arriving) begin
          fill_count <= fill_count + 4'd1;
        end else if (place_abort) begin
          occupied[fill_buffer] <= 1'b1;
          fill_buffer           <= ~fill_buffer;
          abort_owed            <= 1'b0;
        end

        if (taken) begin
          sending[head_buffer] <= 1'b1;
          head_buffer          <= ~head_buffer;
        end

        if (released) begin
          occupied[second_half_buffer] <= 1'b0;
          sending[second_half_buffer]  <= 1'b0;
        end
      end
    end

    // Cell sideband
    always_ff @(posedge clk) begin
      if (cell_done) begin
        buffer_bytes[fill_buffer]  <= word_last ? {fill_count, 2'b00} + 7'(word[33:32]) + 7'd1
                                                : 7'(CELL_BYTES);
        buffer_first[fill_buffer]  <= ~frame_open;
        buffer_last[fill_buffer]   <= word_last;
        buffer_status[fill_buffer] <= word_last ? end_status(word[35:34]) : END_GOOD;
      end else if (place_abort) begin
        buffer_bytes[fill_buffer]  <= 7'd0;
        buffer_first[fill_buffer]  <= 1'b0;
        buffer_last[fill_buffer]   <= 1'b1;
        buffer_status[fill_buffer] <= END_ABORTED;
      end
    end

    cell_tag_t tag;

    always_comb begin
      tag             = '0;
      tag.valid       = occupied[head_buffer] & ~sending[head_buffer];
      tag.port        = PORT_BITS'(port);
      tag.first_cell  = buffer_first[head_buffer];
      tag.last_cell   = buffer_last[head_buffer];
      tag.bytes       = buffer_bytes[head_buffer];
      tag.status      = buffer_status[head_buffer];
    end

    assign cell_tag[port]          = tag;
    assign cell_ready[port]        = tag.valid;
    assign head_buffers[port]      = head_buffer;
    assign port_buffer_bytes[port] = buffer_bytes;

    // Cell storage
    // Word k of a cell goes to lane k mod 8 at address {buffer, k / 8}, so
    // one read of all eight lanes gives a whole beat. A port that is not
    // being read points at address 4, which is never written and holds zero,
    // so the output multiplexer reduces to an OR of the twelve ports.
    logic [2:0] read_address;

    always_ff @(posedge clk) begin
      if (taken)
        read_address <= {1'b0, head_buffer, 1'b0};
      else if (first_half_valid && first_half_port == PORT_BITS'(port))
        read_address <= {1'b0, ~head_buffer, 1'b1};
      else
        read_address <= 3'b100;
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic [31:0] words [8];

      initial for (int index = 0; index < 8; index++) words[index] = '0;

      always_ff @(posedge clk) begin
        if (arriving && fill_count[2:0] == 3'(lane))
          words[{1'b0, fill_buffer, fill_count[3]}] <= word[31:0];
      end

      assign port_beats[port][32*lane +: 32] = words[read_address];
    end
  end

  // OUTPUT MULTIPLEXER
  logic [BEAT_BITS-1:0] selected_beat;
  logic [BEAT_BITS-1:0] held_beat;
  logic                 held_valid;
  logic                 held_half;
  logic [6:0]           held_bytes;

  always_comb begin
    selected_beat = '0;
    for (int port = 0; port < NUM_PORTS; port++) selected_beat |= port_beats[port];
  end

  always_ff @(posedge clk) begin
    held_valid <= read_active & ~reset;
    held_beat  <= selected_beat;
    held_half  <= second_half_valid;
    held_bytes <= read_bytes;
  end

  // Bytes past the cell's count are cleared here, because the buffers keep
  // whatever the previous cell left in them.
  always_ff @(posedge clk) begin
    for (int index = 0; index < BEAT_BYTES; index++) begin
      if (held_valid && 7'({held_half, 5'(index)}) < held_bytes)
        cell_data[8*index +: 8] <= held_beat[8*index +: 8];
      else
        cell_data[8*index +: 8] <= 8'h00;
    end
  end

endmodule
