// Egress scheduler that reads one cell per slot into the transmit FIFOs.
module egress_scheduler
  import switch_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                slot_phase,

  // queues
  input  logic [NUM_PORTS-1:0]                queue_ready,
  output logic                                pick_valid,
  output logic [NUM_PORTS-1:0]                pick_ports,      // one-hot, with pick_valid
  output logic [PORT_BITS-1:0]                pick_port,
  output logic                                pick_new,
  output logic [NUM_PORTS-1:0]                pick_next_ports, // one-hot, the port a pick in this cycle takes
  input  logic [FRAME_BITS-1:0]               dequeue_frame,
  /* verilator lint_off UNUSEDSIGNAL */
  input  frame_descriptor_t                   dequeue_descriptor,  // length and priority not stored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [6:0]                          dequeue_last_bytes,
  input  logic                                dequeue_single,

  // buffer manager
  output logic                                buffer_read_enable,
  output logic [CELL_BITS:0]                  buffer_read_address,
  input  logic [287:0]                        buffer_read_data,
  output logic                                copy_valid,
  output logic [CELL_BITS-1:0]                copy_cell,
  output logic [PORT_BITS-1:0]                copy_destination_count,
  output logic [PORT_BITS-1:0]                copy_source_port,
  output logic                                copy_last_cell,
  output logic [FRAME_BITS-1:0]               copy_frame,
  input  logic [CELL_BITS-1:0]                copy_next_cell,

  // transmit FIFOs
  output logic [NUM_PORTS-1:0]                tx_write,
  output logic [BEAT_BITS-1:0]                tx_write_data,
  output tx_beat_t                            tx_write_beat,
  input  logic [NUM_PORTS-1:0][2:0]           tx_cells_drained,
  input  logic [NUM_PORTS-1:0]                tx_open,

  output logic                                ecc_corrected,
  output logic                                ecc_uncorrectable
);

  localparam int CREDITS = 4;

  // TRANSMIT FIFO STATE
  // The FIFOs' write sides sit at the die edge beside their ports. Their flags
  // are registered once here, and only these copies are used below, so every
  // close and reopen is seen one cycle late and as a whole.
  logic [NUM_PORTS-1:0]      fifo_open;
  logic [NUM_PORTS-1:0][2:0] fifo_drained;

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_open    <= '0;
      fifo_drained <= '0;
    end else begin
      fifo_open    <= tx_open;
      fifo_drained <= tx_cells_drained;
    end
  end

  // QUEUE STATE
  // Each port's queue logic can be placed far from here, so its ready flag is
  // registered before the grant. The queues give the flag a cycle ahead, so
  // this copy lags the counts by one cycle, as the flag itself used to.
  logic [NUM_PORTS-1:0] frames_waiting;

  always_ff @(posedge clk) begin
    if (reset) frames_waiting <= '0;
    else       frames_waiting <= queue_ready;
  end

  // PORT STATE
  logic [NUM_PORTS-1:0][2:0]             credit;
  logic [NUM_PORTS-1:0][2:0]             drained_seen;
  logic [NUM_PORTS-1:0]                  busy;
  logic [NUM_PORTS-1:0]                  blocked;
  logic [NUM_PORTS-1:0]                  discard;
  logic [NUM_PORTS-1:0][5:0]             cells_picked;   // of the frame in progress
  logic [NUM_PORTS-1:0][5:0]             frame_cells;
  logic [NUM_PORTS-1:0][CELL_BITS-1:0]   next_cell;
  logic [NUM_PORTS-1:0][FRAME_BITS-1:0]  frame;
  logic [NUM_PORTS-1:0][6:0]             last_bytes;
  logic [NUM_PORTS-1:0][PORT_BITS-1:0]   destination_count;
  logic [NUM_PORTS-1:0][PORT_BITS-1:0]   source_port;

  // ARBITRATION
  // The grant is registered in phase 0 and the pick is made in phase 1. In
  // between, credits and queues can only gain, so a registered grant is
  // never stale in the unsafe direction. Ports in the middle of a frame go
  // first, and each group is served round robin from the port after the
  // last pick.
  logic [NUM_PORTS-1:0] continuing;
  logic [NUM_PORTS-1:0] starting;
  logic [NUM_PORTS-1:0] upper_continuing;
  logic [NUM_PORTS-1:0] upper_starting;
  logic [NUM_PORTS-1:0] next_grant;
  logic                 candidates_new;  // no port is in the middle of a frame
  logic [NUM_PORTS-1:0] ending;          // one cell left in the frame
  logic [NUM_PORTS-1:0] above_last;      // ports after the last pick
  logic [NUM_PORTS-1:0] grant;
  logic                 granted;
  logic                 choose;
  logic [PORT_BITS-1:0] chosen;

  function automatic logic [NUM_PORTS-1:0] lowest(input logic [NUM_PORTS-1:0] ports);
    logic [NUM_PORTS-1:0] result;
    logic                 below;
    result = '0;
    below  = 1'b0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      result[port] = ports[port] && !below;
      below        = below || ports[port];
    end
    return result;
  endfunction

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      continuing[port] = busy[port] && credit[port] != 0 && !blocked[port];
      // A closed FIFO starts no frame, so frames queued during a transmit reset stay queued.
      starting[port]   = !busy[port] && frames_waiting[port] && credit[port] != 0 && !blocked[port]
                      && fifo_open[port];
    end
    upper_continuing = continuing & above_last;
    upper_starting   = starting & above_last;

    // The four round-robin choices are found side by side, and only the
    // choice among them waits for the request flags.
    if (upper_continuing != 0)    next_grant = lowest(upper_continuing);
    else if (continuing != 0)     next_grant = lowest(continuing);
    else if (upper_starting != 0) next_grant = lowest(upper_starting);
    else                          next_grant = lowest(starting);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      grant   <= '0;
      granted <= 1'b0;
    end else if (!slot_phase) begin
      grant   <= next_grant;
      granted <= (continuing | starting) != 0;
    end
    if (!slot_phase) begin
      candidates_new <= continuing == 0;
      for (int port = 0; port < NUM_PORTS; port++)
        ending[port] <= cells_picked[port] + 6'd1 == frame_cells[port];
    end
  end

  always_comb begin
    choose = slot_phase && granted;
    chosen = '0;
    for (int port = 0; port < NUM_PORTS; port++)
      if (grant[port]) chosen |= PORT_BITS'(port);
  end

  assign pick_next_ports = grant;

  // PICK REGISTER, held in the two cycles after the pick
  // pick_valid and pick_ports are flops of their own, because the queues
  // decode them in every port and slot_phase reaches the whole core.
  logic                 pick_held;
  logic                 pick_last;
  logic [NUM_PORTS-1:0] pick_held_ports;  // one-hot copy of pick_port

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_held  <= 1'b0;
      pick_valid <= 1'b0;
      pick_ports <= '0;
      above_last <= '1;
    end else begin
      pick_valid <= choose;
      pick_ports <= choose ? grant : '0;
      if (slot_phase) begin
        pick_held <= choose;
        if (choose)
          for (int port = 0; port < NUM_PORTS; port++)
            above_last[port] <= (grant & ((NUM_PORTS'(1) << port) - 1'b1)) != 0;
      end
    end
    if (slot_phase) begin
      pick_port       <= chosen;
      pick_held_ports <= grant;
      pick_new        <= candidates_new;
      pick_last       <= (grant & ending) != 0;
    end
  end

  // A FIFO that closes at any time between the pick and the cell select
  // loses the credit of that pick, so the cell must not be written.
  // The port's discard flag is taken in the cycle after the pick. It can
  // only rise before the select, and then the cancel is set as well.
  logic [NUM_PORTS-1:0] open_at_pick;
  logic                 pick_cancel;
  logic                 pick_discard;
  logic [NUM_PORTS-1:0] select_starts;    // select of a new frame, by port

  always_ff @(posedge clk) begin
    if (slot_phase) open_at_pick <= fifo_open;
    if (pick_valid) begin
      pick_cancel  <= !open_at_pick[pick_port] || !fifo_open[pick_port];
      pick_discard <= discard[pick_port];
    end
    if (reset) select_starts <= '0;
    else       select_starts <= !slot_phase && pick_held && pick_new ? pick_held_ports : '0;
  end

  // CELL SELECT, in the second cycle after the pick
  // A port picked in consecutive slots needs the next cell of the previous
  // pick, which is returned from the link RAM only at the end of the select.
  logic                  op_valid;
  logic [PORT_BITS-1:0]  op_port;
  logic [CELL_BITS-1:0]  op_cell;
  logic                  op_from_copy;
  logic [CELL_BITS-1:0]  op_head_cell;
  logic [CELL_BITS-1:0]  op_held_cell;
  logic                  op_first;
  logic                  op_last;
  logic [6:0]            op_last_bytes;
  logic [6:0]            op_bytes;
  logic [FRAME_BITS-1:0] op_frame;
  logic [PORT_BITS-1:0]  op_destination_count;
  logic [PORT_BITS-1:0]  op_source_port;
  logic                  op_write;
  logic                  select;
  logic                  select_write;
  logic [6:0]            descriptor_last_bytes;
  logic                  descriptor_last;

  assign select                = pick_held && slot_phase;
  assign select_write          = (pick_held_ports & fifo_open) != 0 && !pick_cancel
                              && (pick_new || !pick_discard);
  assign descriptor_last_bytes = dequeue_last_bytes;
  assign descriptor_last       = dequeue_single;

  // RETURNED NEXT CELL
  // The link RAM can be placed far off and its output is late, so the next
  // cell of each copy read is registered once here, at the end of the op's
  // phase 1 cycle, and held through the next op. Only this copy is used below.
  logic                 returned_valid;
  logic [PORT_BITS-1:0] returned_port;
  logic [CELL_BITS-1:0] returned_next;

  always_ff @(posedge clk) begin
    if (reset) returned_valid <= 1'b0;
    else       returned_valid <= op_valid && slot_phase;
    if (op_valid && slot_phase) begin
      returned_port <= op_port;
      returned_next <= copy_next_cell;
    end
  end

  // The descriptor RAM output arrives late in the select cycle, so each
  // candidate cell is registered as it is and the choice is made after the
  // registers. The choice and the held next cell are taken in the cycle
  // before, when the pick and the previous cell select are already settled.
  // The port's next cell is written from the returned copy in that same
  // cycle, so a port picked two slots after its last cell takes the copy.
  // A port picked in consecutive slots reads the copy while its op runs.
  logic                 choose_copy;
  logic [CELL_BITS-1:0] held_next_cell;

  always_ff @(posedge clk) begin
    if (!slot_phase) begin
      choose_copy    <= op_valid && op_port == pick_port;
      held_next_cell <= returned_valid && returned_port == pick_port ? returned_next
                                                                     : next_cell[pick_port];
    end
  end

  always_comb begin
    if (op_first)          op_cell = op_head_cell;
    else if (op_from_copy) op_cell = returned_next;
    else                   op_cell = op_held_cell;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      op_valid <= 1'b0;
    end else if (slot_phase) begin
      op_valid <= select;
    end
    if (select) begin
      op_port      <= pick_port;
      op_from_copy <= choose_copy;
      op_head_cell <= dequeue_descriptor.head_cell;
      op_held_cell <= held_next_cell;
      op_first     <= pick_new;
      op_write     <= select_write;
      if (pick_new) begin
        op_last              <= descriptor_last;
        op_last_bytes        <= descriptor_last_bytes;
        op_frame             <= dequeue_frame;
        op_destination_count <= dequeue_descriptor.destination_count;
        op_source_port       <= dequeue_descriptor.source_port;
      end else begin
        op_last              <= pick_last;
        op_last_bytes        <= last_bytes[pick_port];
        op_frame             <= frame[pick_port];
        op_destination_count <= destination_count[pick_port];
        op_source_port       <= source_port[pick_port];
      end
    end
  end

  // PER-PORT UPDATES
  always_ff @(posedge clk) begin
    if (reset) begin
      credit       <= {NUM_PORTS{3'(CREDITS)}};
      drained_seen <= '0;
      busy         <= '0;
      blocked      <= '0;
      discard      <= '0;
    end else begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        logic taken;
        logic charged;
        taken   = choose && grant[port];
        charged = taken && !(!candidates_new && discard[port]);

        // Credits follow the transmit FIFO. A closed FIFO discards writes and
        // restarts empty, so its credits and drain count restart too. The
        // rest of a frame cut by the close is read without credits, because
        // those cells are never written.
        drained_seen[port] <= fifo_drained[port];
        if (!fifo_open[port])
          credit[port] <= 3'(CREDITS);
        else
          credit[port] <= credit[port] + (fifo_drained[port] - drained_seen[port])
                        - 3'(charged);

        if (!fifo_open[port])
          discard[port] <= 1'b1;
        else if (select_starts[port] && !pick_cancel)
          discard[port] <= 1'b0;

        if (slot_phase) blocked[port] <= taken && candidates_new;

        if (taken) begin
          if (candidates_new) begin
            busy[port] <= 1'b1;
          end else begin
            busy[port]         <= !ending[port];
            cells_picked[port] <= cells_picked[port] + 1'b1;
          end
        end

        if (select_starts[port]) begin
          busy[port]              <= !descriptor_last;
          cells_picked[port]      <= 6'd1;
          frame_cells[port]       <= dequeue_descriptor.cell_count;
          frame[port]             <= dequeue_frame;
          last_bytes[port]        <= descriptor_last_bytes;
          destination_count[port] <= dequeue_descriptor.destination_count;
          source_port[port]       <= dequeue_descriptor.source_port;
        end

        if (returned_valid && returned_port == PORT_BITS'(port))
          next_cell[port] <= returned_next;
      end
    end
  end

  // The byte count is chosen after the register, because the descriptor
  // RAM's output is already late in the select cycle.
  assign op_bytes = op_last ? op_last_bytes : 7'd64;

  // READS
  // Beat 0 and the copy read go out in phase 0, beat 1 in phase 1.
  assign buffer_read_enable     = op_valid;
  assign buffer_read_address    = {op_cell, slot_phase};
  assign copy_valid             = op_valid && !slot_phase;
  assign copy_cell              = op_cell;
  assign copy_destination_count = op_destination_count;
  assign copy_source_port       = op_source_port;
  assign copy_last_cell         = op_last;
  assign copy_frame             = op_frame;

  // BEAT PIPELINE
  typedef struct packed {
    logic                 valid;
    logic [PORT_BITS-1:0] port;
    logic                 write;
    tx_beat_t             beat;
  } beat_info_t;

  beat_info_t                read_info;
  beat_info_t                data_info;
  beat_info_t                check_info;
  logic [BEAT_BITS-1:0]      check_data;
  logic [31:0]               check_syndrome;

  assign read_info = {op_valid, op_port, op_write, slot_phase, op_first, op_last, op_bytes, 1'b0};

  // A beat for a port whose FIFO closes on the way is dropped.
  function automatic beat_info_t still_open(input beat_info_t info, input logic [NUM_PORTS-1:0] open);
    beat_info_t result;
    result       = info;
    result.write = info.write && open[info.port];
    return result;
  endfunction

  beat_info_t info_returned;

  always_ff @(posedge clk) begin
    if (reset) begin
      info_returned <= '0;
      data_info     <= '0;
      check_info    <= '0;
    end else begin
      info_returned <= still_open(read_info, fifo_open);
      data_info     <= still_open(info_returned, fifo_open);
      check_info    <= still_open(data_info, fifo_open);
    end
  end

  // SYNDROME
  // The buffer manager registers the read word itself, two cycles after the read.
  always_ff @(posedge clk) begin
    check_data <= buffer_read_data[BEAT_BITS-1:0];
    for (int word = 0; word < 4; word++)
      check_syndrome[8*word +: 8] <= ecc_pkg::syndrome(buffer_read_data[64*word +: 64],
                                                       buffer_read_data[BEAT_BITS + 8*word +: 8]);
  end

  // CORRECTION
  // The syndrome decode and the correction take a stage of their own, ahead of
  // the output registers, because the decode alone is several LUT levels deep.
  beat_info_t           fixed_info;
  logic [BEAT_BITS-1:0] fixed_data;
  logic [3:0]           word_bad;
  logic [3:0]           word_fixed;

  always_ff @(posedge clk) begin
    if (reset) fixed_info <= '0;
    else       fixed_info <= still_open(check_info, fifo_open);
    for (int word = 0; word < 4; word++) begin
      fixed_data[64*word +: 64] <= ecc_pkg::corrected(check_data[64*word +: 64],
                                                      check_syndrome[8*word +: 8]);
      word_bad[word]   <= ecc_pkg::uncorrectable(check_syndrome[8*word +: 8]);
      word_fixed[word] <= check_syndrome[8*word +: 8] != 0
                       && !ecc_pkg::uncorrectable(check_syndrome[8*word +: 8]);
    end
  end

  // OUTPUT
  tx_beat_t checked_beat;

  always_comb begin
    checked_beat       = fixed_info.beat;
    checked_beat.error = word_bad != 0;
  end

  always_ff @(posedge clk) begin
    tx_write_data <= fixed_data;
    tx_write_beat <= checked_beat;
    if (reset) begin
      tx_write          <= '0;
      ecc_corrected     <= 1'b0;
      ecc_uncorrectable <= 1'b0;
    end else begin
      for (int port = 0; port < NUM_PORTS; port++)
        tx_write[port] <= fixed_info.valid && fixed_info.write && fifo_open[port]
                       && fixed_info.port == PORT_BITS'(port);
      ecc_corrected     <= fixed_info.valid && word_fixed != 0;
      ecc_uncorrectable <= fixed_info.valid && word_bad != 0;
    end
  end

endmodule
