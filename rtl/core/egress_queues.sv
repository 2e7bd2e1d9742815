// Four strict-priority queues per port as linked lists of frame numbers.
module egress_queues
  import switch_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  output logic                                init_done,

  // from the buffer manager
  input  logic                                enqueue_valid,
  input  frame_descriptor_t                   enqueue_descriptor,
  input  logic [NUM_PORTS-1:0]                enqueue_destinations,
  input  logic                                frame_release_valid,
  input  logic [FRAME_BITS-1:0]               frame_release,
  output logic                                frame_available,
  output logic [FRAME_BITS-1:0]               frame_next,
  output logic [FRAME_BITS:0]                 free_frame_count,
  output logic [NUM_PORTS-1:0][CELL_BITS-1:0] queue_cells,
  output logic [NUM_PORTS-1:0][FRAME_BITS:0]  queue_frames,

  // to and from the scheduler
  output logic [NUM_PORTS-1:0]                queue_ready,
  input  logic                                pick_valid,
  input  logic [NUM_PORTS-1:0]                pick_ports,          // one-hot, with pick_valid
  input  logic [PORT_BITS-1:0]                pick_port,
  input  logic                                pick_new,
  input  logic [NUM_PORTS-1:0]                pick_next_ports,     // one-hot, the port a pick now takes
  output logic [FRAME_BITS-1:0]               dequeue_frame,
  output frame_descriptor_t                   dequeue_descriptor,  // length and priority read zero
  output logic [6:0]                          dequeue_last_bytes,
  output logic                                dequeue_single
);

  localparam int COUNT_BITS = FRAME_BITS + 1;

  // The descriptor RAM keeps the record without the priority, which the queue
  // that holds the frame already gives. In place of the length it keeps what
  // the scheduler needs from it, decoded before the write, because the RAM's
  // read is already late in the scheduler's select cycle.
  typedef struct packed {
    logic [CELL_BITS-1:0]   head_cell;
    logic [6:0]             last_bytes;  // bytes in the last cell, 1 to 64
    logic                   single;      // one cell
    logic [5:0]             cell_count;
    logic [PORT_BITS-1:0]   destination_count;
    logic [PORT_BITS-1:0]   source_port;
  } stored_descriptor_t;

  // FREE FRAME NUMBERS
  logic frame_list_ready;

  buffer_free_list #(.WIDTH(FRAME_BITS), .ENTRIES(NUM_FRAMES), .DEPTH(NUM_FRAMES)) frame_list (
    .clk,
    .reset,
    .init_done  (frame_list_ready),
    .push       (frame_release_valid),
    .push_value (frame_release),
    .pop        (enqueue_valid),
    .head_valid (frame_available),
    .head_value (frame_next),
    .count      (free_frame_count)
  );

  assign init_done = frame_list_ready;

  // DESCRIPTORS
  logic                  link_valid;
  logic [FRAME_BITS-1:0] link_frame;
  logic [NUM_PORTS-1:0]  link_destinations;
  logic [1:0]            link_priority;
  stored_descriptor_t    descriptor_read;
  stored_descriptor_t    descriptor_write;
  stored_descriptor_t    stored_descriptor;
  logic                  dequeue;
  logic [FRAME_BITS-1:0] dequeue_head;

  assign descriptor_write.head_cell         = enqueue_descriptor.head_cell;
  assign descriptor_write.last_bytes        = {enqueue_descriptor.length[5:0] == 6'd0,
                                               enqueue_descriptor.length[5:0]};
  assign descriptor_write.single            = enqueue_descriptor.cell_count == 6'd1;
  assign descriptor_write.cell_count        = enqueue_descriptor.cell_count;
  assign descriptor_write.destination_count = enqueue_descriptor.destination_count;
  assign descriptor_write.source_port       = enqueue_descriptor.source_port;

  // The write is registered and goes out with the links, because the
  // destination count comes from a popcount of the kept ports and the RAM can
  // be placed far off. That is still four cycles before the frame can first
  // be picked. It goes to a frame number that is in no queue yet and the read
  // to the head of a queue, so the two never meet and no read-during-write
  // logic is built.
  always_ff @(posedge clk) stored_descriptor <= descriptor_write;

  ram_1r1w #(.WIDTH($bits(stored_descriptor_t)), .DEPTH(NUM_FRAMES),
             .UNDEFINED_COLLISION(1'b1)) descriptor_ram (
    .clk,
    .write_enable  (link_valid),
    .write_address (link_frame),
    .write_data    (stored_descriptor),
    .read_enable   (dequeue),
    .read_address  (dequeue_head),
    .read_data     (descriptor_read)
  );

  assign dequeue_descriptor = {descriptor_read.head_cell, LENGTH_BITS'(0), descriptor_read.cell_count,
                               descriptor_read.destination_count, descriptor_read.source_port, 2'b00};
  assign dequeue_last_bytes = descriptor_read.last_bytes;
  assign dequeue_single     = descriptor_read.single;

  // LINK STAGE
  // Links are written with the descriptor, and a frame number is counted in
  // its queues from the cycle after, so it is never visible in a queue before
  // its descriptor.
  always_ff @(posedge clk) begin
    if (reset) link_valid <= 1'b0;
    else       link_valid <= enqueue_valid;
    link_frame        <= frame_next;
    link_destinations <= enqueue_destinations;
    link_priority     <= enqueue_descriptor.egress_priority;
  end

  // DEQUEUE
  // The scheduler's pick is one cycle old here, and a port is not picked
  // again in the slot after a new frame, so the snapshot of the top queue
  // cannot be overtaken by a dequeue of the same port.
  // The descriptor address is registered in the pick cycle from the grant,
  // so that no port select lies before the RAM. The picked port's counts do
  // not change in the cycle before a pick, so its top_priority is already
  // current then, and the head it selects is the one top_head takes next.
  logic [NUM_PORTS-1:0][1:0]            top_priority;
  logic [NUM_PORTS-1:0][FRAME_BITS-1:0] top_head;
  logic [NUM_PORTS-1:0][FRAME_BITS-1:0] next_top_head;
  logic [FRAME_BITS-1:0]                granted_head;

  assign dequeue = pick_valid && pick_new;

  always_comb begin
    granted_head = '0;
    for (int port = 0; port < NUM_PORTS; port++)
      granted_head |= pick_next_ports[port] ? next_top_head[port] : FRAME_BITS'(0);
  end

  always_ff @(posedge clk) begin
    dequeue_head  <= granted_head;
    dequeue_frame <= dequeue_head;
  end

  // QUEUES OF EACH PORT
  // Links are added in phase 1 and frames removed in phase 0. A dequeue that
  // leaves its queue empty does not move the head, so the head is never
  // written twice in one cycle.
  for (genvar port = 0; port < NUM_PORTS; port++) begin : port_queues
    logic [NUM_PRIORITIES-1:0][FRAME_BITS-1:0] head;
    logic [NUM_PRIORITIES-1:0][FRAME_BITS-1:0] tail;
    logic [NUM_PRIORITIES-1:0][COUNT_BITS-1:0] count;
    logic                                      joined;
    logic                                      leaving;
    logic                                      head_wanted;
    logic [1:0]                                head_wanted_priority;
    logic                                      head_update;
    logic [1:0]                                head_update_priority;
    logic [FRAME_BITS-1:0]                     next_frame;
    logic [FRAME_BITS-1:0]                     next_read;
    logic [1:0]                                top;
    logic [COUNT_BITS-1:0]                     queued;  // frames in all four queues

    assign joined  = link_valid && link_destinations[port];
    assign leaving = pick_ports[port] && pick_new;
    assign next_top_head[port] = head[top_priority[port]];

    // NEXT FRAME LINKS
    // Links are written in phase 1 and read in phase 0, never in one cycle,
    // so the read-during-write check of ram_1r1w is left out. The port's own
    // snapshot is the dequeued head whenever it is leaving, so the read takes
    // it directly rather than through the pick select.
    (* no_rw_check *) logic [FRAME_BITS-1:0] next_storage [NUM_FRAMES];

    always_ff @(posedge clk) begin
      if (joined && count[link_priority] != 0) next_storage[tail[link_priority]] <= link_frame;
    end

    always_ff @(posedge clk) begin
      if (leaving) next_read <= next_storage[top_head[port]];
    end

    // The port's own snapshot of its top queue is the one the dequeue uses.
    // The next frame is registered straight from the block RAM and written to
    // the head one cycle later, in phase 0 again. The snapshot then follows in
    // the next phase 1, just in time for the port's next dequeue two slots on.
    always_ff @(posedge clk) begin
      if (reset) begin
        head_wanted <= 1'b0;
        head_update <= 1'b0;
      end else begin
        head_wanted <= leaving && count[top_priority[port]] > COUNT_BITS'(1);
        head_update <= head_wanted;
      end
      head_wanted_priority <= top_priority[port];
      head_update_priority <= head_wanted_priority;
      next_frame           <= next_read;
    end

    // The dequeue is late in the cycle, so each count selects between its
    // neighbours, which come from the register alone.
    always_ff @(posedge clk) begin
      if (reset) begin
        count <= '0;
      end else begin
        for (int level = 0; level < NUM_PRIORITIES; level++) begin
          logic up;
          logic down;
          up   = joined && link_priority == 2'(level);
          down = leaving && top_priority[port] == 2'(level);
          if (up && !down)      count[level] <= count[level] + 1'b1;
          else if (down && !up) count[level] <= count[level] - 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (joined) begin
        tail[link_priority] <= link_frame;
        if (count[link_priority] == 0) head[link_priority] <= link_frame;
      end
      if (head_update) head[head_update_priority] <= next_frame;
    end

    // TOP QUEUE SNAPSHOT
    always_comb begin
      top = 2'd0;
      for (int level = 0; level < NUM_PRIORITIES; level++)
        if (count[level] != 0) top = 2'(level);
    end

    always_ff @(posedge clk) begin
      top_priority[port] <= top;
      top_head[port]     <= head[top];
    end

    // READY FLAG
    // The scheduler registers queue_ready again before its grant, so the flag
    // is loaded from the counts after this cycle's link and dequeue, and it
    // matches the counts in every cycle.
    always_ff @(posedge clk) begin
      if (reset) begin
        queued            <= '0;
        queue_ready[port] <= 1'b0;
      end else begin
        queued            <= queued + COUNT_BITS'(joined) - COUNT_BITS'(leaving);
        queue_ready[port] <= joined || (queued != 0 && !(leaving && queued == COUNT_BITS'(1)));
      end
    end

`ifndef SYNTHESIS
    always @(posedge clk) begin
      if (!reset && queue_ready[port] != (count != '0))
        $error("egress_queues: port %0d ready flag %0b with counts %p", port, queue_ready[port], count);
    end
`endif
  end

  // THRESHOLD COUNTS
  // As in the queues, the pick only selects between sums formed without it.
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_cells  <= '0;
      queue_frames <= '0;
    end else begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        logic                 joined;
        logic                 picked;
        logic [CELL_BITS-1:0] cells_joined;
        logic [CELL_BITS-1:0] cells_joined_picked;
        joined              = enqueue_valid && enqueue_destinations[port];
        picked              = pick_ports[port];
        cells_joined        = queue_cells[port] + CELL_BITS'(enqueue_descriptor.cell_count);
        cells_joined_picked = cells_joined - 1'b1;
        case ({joined, picked})
          2'b10:   queue_cells[port] <= cells_joined;
          2'b11:   queue_cells[port] <= cells_joined_picked;
          2'b01:   queue_cells[port] <= queue_cells[port] - 1'b1;
          default: queue_cells[port] <= queue_cells[port];
        endcase
        if (joined && !(picked && pick_new))      queue_frames[port] <= queue_frames[port] + 1'b1;
        else if (picked && pick_new && !joined)   queue_frames[port] <= queue_frames[port] - 1'b1;
      end
    end
  end

  // SIMULATION CHECKS
`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!reset && dequeue && dequeue_head !== top_head[pick_port])
      $error("egress_queues: dequeue of frame %0d, but the head of port %0d is %0d",
             dequeue_head, pick_port, top_head[pick_port]);
  end
`endif

endmodule
