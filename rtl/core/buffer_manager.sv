// Shared cell buffer with ECC, free list, cell links, read counts and ingress accounting.
module buffer_manager
  import switch_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  output logic                                  init_done,
  output logic                                  slot_phase,

  input  cell_tag_t                             stream_tag,
  input  logic [BEAT_BITS-1:0]                  stream_data,

  input  logic                                  decision_valid,
  input  forward_decision_t                     decision,
  input  switch_config_t                        switch_config,
  output logic                                  frame_event_valid,
  output frame_event_t                          frame_event,

  // egress queues
  input  logic                                  frame_available,
  input  logic [FRAME_BITS-1:0]                 frame_next,
  input  logic [FRAME_BITS:0]                   free_frame_count,
  input  logic [NUM_PORTS-1:0][CELL_BITS-1:0]   queue_cells,
  input  logic [NUM_PORTS-1:0][FRAME_BITS:0]    queue_frames,
  output logic                                  enqueue_valid,
  output frame_descriptor_t                     enqueue_descriptor,
  output logic [NUM_PORTS-1:0]                  enqueue_destinations,

  // egress scheduler
  input  logic                                  buffer_read_enable,
  input  logic [CELL_BITS:0]                    buffer_read_address,
  output logic [287:0]                          buffer_read_data,
  input  logic                                  copy_valid,
  input  logic [CELL_BITS-1:0]                  copy_cell,
  input  logic [PORT_BITS-1:0]                  copy_destination_count,
  input  logic [PORT_BITS-1:0]                  copy_source_port,
  input  logic                                  copy_last_cell,
  input  logic [FRAME_BITS-1:0]                 copy_frame,
  output logic [CELL_BITS-1:0]                  copy_next_cell,
  output logic                                  frame_release_valid,
  output logic [FRAME_BITS-1:0]                 frame_release,

  // accounting
  output logic [CELL_BITS-1:0]                  free_cell_count,
  output logic [NUM_PORTS-1:0][CELL_BITS-1:0]   port_cell_count,
  output logic [CELL_BITS-1:0]                  shared_free_count,
  output logic [4:0]                            error_flags
);

  localparam int DECISION_WAIT = 32;
  localparam int CHAIN_DEPTH   = 512;   // one DP16KD, against a bound of 204 chains
  localparam int LINK_BITS     = CELL_BITS + PORT_BITS;

  typedef struct packed {
    logic [CELL_BITS-1:0] next;
    logic [PORT_BITS-1:0] count;
  } link_word_t;

  typedef struct packed {
    logic [PORT_BITS-1:0]   port;
    logic [CELL_BITS-1:0]   head_cell;
    logic [5:0]             cell_count;  // cells held in the buffer
    logic [LENGTH_BITS-1:0] length;
    logic [1:0]             status;
    logic                   cut;
  } ended_frame_t;

  typedef struct packed {
    logic [PORT_BITS-1:0]   port;
    logic [CELL_BITS-1:0]   head_cell;
    logic [5:0]             cell_count;
  } chain_t;

  // SLOT PHASE
  // Link RAM accesses are split by phase. Phase 0 carries the copy read and
  // the read-count write, phase 1 the chain read and the allocation link
  // write. Frees are chosen the same way, egress frees in phase 0 and chain
  // frees in phase 1, and reach the free list one cycle later.
  always_ff @(posedge clk) begin
    if (reset) slot_phase <= 1'b0;
    else       slot_phase <= ~slot_phase;
  end

  // LINK INITIALISATION
  logic                 link_filling;
  logic [CELL_BITS-1:0] link_fill_cell;
  logic                 cell_list_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      link_filling   <= 1'b1;
      link_fill_cell <= '0;
    end else if (link_filling) begin
      link_fill_cell <= link_fill_cell + 1'b1;
      if (link_fill_cell == CELL_BITS'(NUM_CELLS - 1)) link_filling <= 1'b0;
    end
  end

  assign init_done = cell_list_ready && !link_filling;

  // FREE LIST
  logic                 free_push;
  logic [CELL_BITS-1:0] free_push_cell;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PORT_BITS-1:0] free_push_port;  // observed by the top-level testbench
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 allocate;
  logic                 free_head_valid;
  logic [CELL_BITS-1:0] free_head_cell;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CELL_BITS:0]   free_list_count; // never above NUM_CELLS
  /* verilator lint_on UNUSEDSIGNAL */

  buffer_free_list #(.WIDTH(CELL_BITS), .ENTRIES(NUM_CELLS), .DEPTH(2048)) cell_list (
    .clk,
    .reset,
    .init_done  (cell_list_ready),
    .push       (free_push),
    .push_value (free_push_cell),
    .pop        (allocate),
    .head_valid (free_head_valid),
    .head_value (free_head_cell),
    .count      (free_list_count)
  );

  assign free_cell_count = free_list_count[CELL_BITS-1:0];

  // INPUT REGISTERS
  cell_tag_t            in_tag;
  logic [BEAT_BITS-1:0] in_data;

  always_ff @(posedge clk) begin
    if (reset) in_tag <= '0;
    else       in_tag <= stream_tag;
    in_data <= stream_data;
  end

  // INGRESS FRAME STATE
  logic [NUM_PORTS-1:0][CELL_BITS-1:0] frame_head;
  logic [NUM_PORTS-1:0][CELL_BITS-1:0] frame_tail;
  logic [NUM_PORTS-1:0][5:0]           frame_cells;
  logic [NUM_PORTS-1:0][5:0]           frame_seen;
  logic [NUM_PORTS-1:0]                frame_cut;
  logic [NUM_PORTS-1:0]                frame_open;
  logic [NUM_PORTS-1:0][5:0]           reserved_used;

  // PORT LOOKUP
  // The port's state is fetched one cycle ahead of the allocation. Cells of
  // one port are at least two cycles apart, so the lookup already sees the
  // previous cell's update. A cell that finds no frame open on its port
  // starts one, so an abort sent between frames holds no cells.
  /* verilator lint_off UNUSEDSIGNAL */
  cell_tag_t            look_tag;        // buffer_cell is not used here
  /* verilator lint_on UNUSEDSIGNAL */
  logic [BEAT_BITS-1:0] look_data;
  logic [31:0]          look_check;
  logic [5:0]           look_cells;
  logic [5:0]           look_seen;
  logic                 look_cut;
  logic [CELL_BITS-1:0] look_head;
  logic [CELL_BITS-1:0] look_tail;
  logic                 look_pool_room;
  logic                 look_reserve_room;
  logic                 look_wants;      // a first beat with bytes, frame not cut
  logic                 look_ready;      // init_done in the lookup cycle
  logic                 look_allowed;    // wants a cell and has room for it
  logic                 look_linked;     // the frame already holds a cell
  logic [NUM_PORTS-1:0] look_port;       // in_port decoded
  logic                 in_fresh;
  logic                 in_wants;
  logic                 pool_room;
  logic                 reserve_room;

  assign in_fresh     = in_tag.first_cell || !frame_open[in_tag.port];
  assign in_wants     = in_tag.valid && !in_tag.second && in_tag.bytes != 0
                     && !(!in_fresh && frame_cut[in_tag.port]);
  assign pool_room    = shared_free_count != 0;
  assign reserve_room = reserved_used[in_tag.port] < 6'(RESERVED_CELLS);

  always_ff @(posedge clk) begin
    if (reset) begin
      look_tag     <= '0;
      look_ready   <= 1'b0;
      look_allowed <= 1'b0;
    end else begin
      look_tag     <= in_tag;
      look_ready   <= init_done;
      look_allowed <= in_wants && init_done && (pool_room || reserve_room);
    end
    look_data <= in_data;
    for (int word = 0; word < 4; word++)
      look_check[8*word +: 8] <= ecc_pkg::check_bits(in_data[64*word +: 64]);
    look_cells        <= in_fresh ? 6'd0 : frame_cells[in_tag.port];
    look_seen         <= in_fresh ? 6'd0 : frame_seen[in_tag.port];
    look_cut          <= !in_fresh && frame_cut[in_tag.port];
    look_head         <= frame_head[in_tag.port];
    look_tail         <= frame_tail[in_tag.port];
    look_linked       <= !in_fresh && frame_cells[in_tag.port] != 0;
    look_pool_room    <= pool_room;
    look_reserve_room <= reserve_room;
    look_wants        <= in_wants;
    for (int port = 0; port < NUM_PORTS; port++)
      look_port[port] <= in_tag.port == PORT_BITS'(port);
  end

  // ALLOCATION
  // Between the lookup and this stage the pool and the reservation can only
  // gain cells, so a cell allowed by the lookup can always be charged.
  // init_done is taken in the lookup cycle as well, because it reaches every
  // allocation enable. The core is not ready before it, so no cell is there.
  logic                 beat_zero;
  logic [PORT_BITS-1:0] in_port;
  logic                 wants_cell;
  logic                 charge_shared;
  logic                 charge_reserved;
  logic                 cut_now;
  logic [CELL_BITS-1:0] head_after;
  logic [5:0]           cells_after;

  assign beat_zero       = look_tag.valid && !look_tag.second && look_ready;
  assign in_port         = look_tag.port;
  assign wants_cell      = look_wants && look_ready;
  assign charge_shared   = look_pool_room;
  assign charge_reserved = !look_pool_room && look_reserve_room;
  assign allocate        = look_allowed && free_head_valid;
  assign cut_now         = wants_cell && !allocate;
  assign head_after      = (allocate && look_cells == 0) ? free_head_cell : look_head;
  assign cells_after     = look_cells + 6'(allocate);

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_cells <= '0;
      frame_seen  <= '0;
      frame_cut   <= '0;
      frame_open  <= '0;
    end else if (beat_zero) begin
      frame_open[in_port]  <= !look_tag.last_cell;
      frame_head[in_port]  <= head_after;
      frame_cells[in_port] <= cells_after;
      frame_seen[in_port]  <= look_seen + 1'b1;
      frame_cut[in_port]   <= look_cut || cut_now;
      if (allocate) frame_tail[in_port] <= free_head_cell;
    end
  end

  // CELL BUFFER WRITE
  // Beat 1 always follows beat 0 of the same cell in the next cycle.
  logic                 cell_write;
  logic [CELL_BITS-1:0] cell_current;
  logic                 buffer_write;
  logic [CELL_BITS:0]   buffer_write_address;
  logic [287:0]         buffer_write_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      cell_write   <= 1'b0;
      buffer_write <= 1'b0;
    end else begin
      if (beat_zero) cell_write <= allocate;
      buffer_write <= look_tag.valid && (look_tag.second ? cell_write : allocate);
    end
    if (allocate) cell_current <= free_head_cell;
    buffer_write_address <= {look_tag.second ? cell_current : free_head_cell, look_tag.second};
    buffer_write_data    <= {look_check, look_data};
  end

  // CELL BUFFER BANKS
  // Three banks of 1,024 beats. Each bank's output is registered before the
  // bank select, because the block RAM output comes late in the cycle and the
  // three banks that hold one bit can be placed far apart. The read data is
  // therefore valid two cycles after the read, not one.
  localparam int BANK_BEATS = 1024;
  localparam int BANKS      = 2 * NUM_CELLS / BANK_BEATS;

  logic [BANKS-1:0][287:0] bank_read_data;
  logic [BANKS-1:0][287:0] bank_word;
  logic [1:0]              read_bank;
  logic [1:0]              word_bank;

  // A beat is never read in the cycle it is written, since a cell is queued
  // only after its frame has ended and is freed only after its last read. The
  // banks are therefore written out here without the read-during-write check
  // of ram_1r1w, which would add a register and a select to every bit.
  for (genvar bank = 0; bank < BANKS; bank++) begin : cell_buffer
    (* no_rw_check *) logic [287:0] storage [BANK_BEATS];

    always_ff @(posedge clk) begin
      if (buffer_write && buffer_write_address[CELL_BITS -: 2] == 2'(bank))
        storage[buffer_write_address[9:0]] <= buffer_write_data;
    end

    always_ff @(posedge clk) begin
      if (buffer_read_enable && buffer_read_address[CELL_BITS -: 2] == 2'(bank))
        bank_read_data[bank] <= storage[buffer_read_address[9:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_read_enable) read_bank <= buffer_read_address[CELL_BITS -: 2];
    word_bank <= read_bank;
    bank_word <= bank_read_data;
  end

  assign buffer_read_data = bank_word[word_bank];

  // ALLOCATION LINK WRITE
  // The previous cell of the frame is linked to the new one with a read count
  // of zero. The write goes out in the next phase 1 cycle, at the latest in
  // the cycle of the next allocation, which then takes the register over.
  logic                 link_pending;
  logic [CELL_BITS-1:0] link_pending_cell;
  logic [CELL_BITS-1:0] link_pending_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      link_pending <= 1'b0;
    end else if (allocate && look_linked) begin
      link_pending      <= 1'b1;
      link_pending_cell <= look_tail;
      link_pending_next <= free_head_cell;
    end else if (slot_phase) begin
      link_pending <= 1'b0;
    end
  end

  // CUT CHAIN
  // A cut frame's cells go back at once so that the port's next frame finds
  // its reservation. The chain is pushed in the next phase 1 cycle.
  logic   cut_pending;
  chain_t cut_chain;

  always_ff @(posedge clk) begin
    if (reset) begin
      cut_pending <= 1'b0;
    end else if (cut_now && look_cells != 0) begin
      cut_pending <= 1'b1;
      cut_chain   <= {in_port, look_head, look_cells};
    end else if (slot_phase) begin
      cut_pending <= 1'b0;
    end
  end

  // DECISION WAIT
  ended_frame_t           ended_push_value;
  logic [LENGTH_BITS-1:0] ended_length;
  logic                   ended_pop;
  logic                   ended_valid;
  ended_frame_t           ended_head;
  logic                   ended_overflow;

  assign ended_length     = {look_seen[4:0], 6'd0} + LENGTH_BITS'(look_tag.bytes);
  assign ended_push_value = {in_port, head_after, cells_after, ended_length, look_tag.status,
                             look_cut || cut_now};

  buffer_queue #(.WIDTH($bits(ended_frame_t)), .DEPTH(DECISION_WAIT)) ended_queue (
    .clk,
    .reset,
    .push       (beat_zero && look_tag.last_cell),
    .push_value (ended_push_value),
    .pop        (ended_pop),
    .head_valid (ended_valid),
    .head_value (ended_head),
    .overflow   (ended_overflow)
  );

  logic              decision_pop;
  logic              decision_waiting;
  forward_decision_t decision_head;
  logic              decision_overflow;

  buffer_queue #(.WIDTH($bits(forward_decision_t)), .DEPTH(4)) decision_queue (
    .clk,
    .reset,
    .push       (decision_valid && init_done),
    .push_value (decision),
    .pop        (decision_pop),
    .head_valid (decision_waiting),
    .head_value (decision_head),
    .overflow   (decision_overflow)
  );

  // QUEUE LIMITS
  // A destination is kept while its queue plus the frame stays within the
  // pool's free cells and the free frame numbers, each scaled by the factor.
  // The frame limit is registered from the next frame number count, so it is
  // exact. The cell limit lags the pool count by one cycle, because the
  // allocation is too late in the cycle to reach it, and so it can miss a
  // cell taken or freed just before the decision. The frame's own cells come
  // off the cell limit as it is registered, taken from the ended queue head
  // that stage 1 loads next, so stage 1 compares each count with a register.
  logic signed [14:0]  cell_room;        // cell limit less the frame, can be negative
  logic [13:0]         frame_limit;
  logic [FRAME_BITS:0] frame_count_next;

  function automatic logic [13:0] scaled(input logic [10:0] value, input logic signed [2:0] shift);
    if (shift >= 0) return 14'(value) << shift;
    else            return 14'(value) >> (-shift);
  endfunction

  assign frame_count_next = free_frame_count + (FRAME_BITS+1)'(frame_release_valid)
                          - (FRAME_BITS+1)'(enqueue_valid);

  always_ff @(posedge clk) begin
    cell_room   <= $signed({1'b0, scaled(shared_free_count, switch_config.threshold_shift)})
                 - $signed(15'(ended_head.cell_count));
    frame_limit <= scaled(frame_count_next, switch_config.threshold_shift);
  end

  // DECISION STAGE 0
  // One decision per slot, taken in phase 0, so that the queue counts and
  // the frame number used by one decision are settled before the next.
  logic              take_decision;
  logic [2:0]        unmatched_wait;
  logic              unmatched_decision;
  logic              d1_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  forward_decision_t d1_decision;        // mask, priority and action only
  /* verilator lint_on UNUSEDSIGNAL */
  ended_frame_t      d1_frame;
  logic              d1_unusable;        // bad end, no destination or no cells
  logic              d1_limited;         // taken, and only the limits can drop it
  logic              d1_droppable;       // taken, not cut, and holds cells

  assign take_decision = !slot_phase && decision_waiting && ended_valid;
  assign decision_pop  = take_decision;
  assign ended_pop     = take_decision;

  // A decision may arrive a few cycles before its frame's end is recorded.
  // One that still finds no frame after eight cycles has none.
  always_ff @(posedge clk) begin
    if (reset) begin
      d1_valid           <= 1'b0;
      d1_limited         <= 1'b0;
      d1_droppable       <= 1'b0;
      unmatched_wait     <= '0;
      unmatched_decision <= 1'b0;
    end else begin
      d1_valid       <= take_decision;
      d1_limited     <= take_decision && !ended_head.cut && ended_head.status == END_GOOD
                     && decision_head.destinations != 0 && ended_head.cell_count != 0;
      d1_droppable   <= take_decision && !ended_head.cut
                     && ended_head.cell_count != 0;
      unmatched_wait <= (decision_waiting && !ended_valid) ? unmatched_wait + 1'b1 : '0;
      if (unmatched_wait == 3'd7) unmatched_decision <= 1'b1;
    end
    d1_decision <= decision_head;
    d1_frame    <= ended_head;
    d1_unusable <= ended_head.status != END_GOOD || decision_head.destinations == 0
                || ended_head.cell_count == 0;
  end

  // DECISION STAGE 1
  // Only the queue limit waits for the compares. The other outcomes are
  // settled in stage 0, so each flag that leaves this stage is the OR of the
  // kept ports and at most two other inputs. The kept ports themselves are
  // registered without that OR, because a frame that keeps none is queued
  // nowhere and its mask is zero either way.
  logic [NUM_PORTS-1:0] wanted;
  logic [NUM_PORTS-1:0] kept;
  logic                 any_kept;
  logic                 limit_applies;   // d1_limited with a frame number
  logic                 queued;          // with d1_valid
  logic [2:0]           kind;

  always_comb begin
    wanted = d1_decision.destinations;
    for (int port = 0; port < NUM_PORTS; port++) begin
      kept[port] = wanted[port] && !cell_room[14]
                && 14'(queue_cells[port]) <= 14'(cell_room)
                && 14'(queue_frames[port]) < frame_limit;
    end
    any_kept      = kept != 0;
    limit_applies = d1_limited && frame_available;
    queued        = limit_applies && any_kept;

    if (d1_frame.cut)
      kind = EVENT_CUT;
    else if (d1_unusable)
      kind = EVENT_NO_DESTINATION;
    else if (!frame_available)
      kind = EVENT_NO_FRAME_NUMBER;
    else if (!any_kept)
      kind = EVENT_QUEUE_LIMIT;
    else
      kind = EVENT_QUEUED;
  end

  logic                 d2_valid;
  logic                 d2_queued;       // enqueue_valid
  logic                 d2_drop;         // cells go back as a chain
  logic [2:0]           d2_kind;
  logic [NUM_PORTS-1:0] d2_kept;         // enqueue_destinations
  logic [PORT_BITS-1:0] d2_kept_count;
  logic [1:0]           d2_priority;
  logic [2:0]           d2_action;
  logic [NUM_PORTS-1:0] d2_limited;
  /* verilator lint_off UNUSEDSIGNAL */
  ended_frame_t         d2_frame;        // cut is settled in stage 1
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (reset) begin
      d2_valid  <= 1'b0;
      d2_queued <= 1'b0;
      d2_kept   <= '0;
      d2_drop   <= 1'b0;
    end else begin
      d2_valid  <= d1_valid;
      d2_queued <= queued;
      d2_kept   <= limit_applies ? kept : '0;
      d2_drop   <= d1_droppable && !queued;
    end
    d2_kind       <= kind;
    d2_priority   <= d1_decision.egress_priority;
    d2_action     <= d1_decision.action;
    d2_limited    <= limit_applies ? wanted & ~kept : '0;
    d2_frame      <= d1_frame;
  end

  // DECISION STAGE 2
  always_comb begin
    d2_kept_count = '0;
    for (int port = 0; port < NUM_PORTS; port++)
      d2_kept_count += PORT_BITS'(d2_kept[port]);
  end

  assign enqueue_valid        = d2_queued;
  assign enqueue_destinations = d2_kept;
  assign enqueue_descriptor   = {d2_frame.head_cell, d2_frame.length, d2_frame.cell_count,
                                 d2_kept_count, d2_frame.port, d2_priority};

  always_ff @(posedge clk) begin
    if (reset) frame_event_valid <= 1'b0;
    else       frame_event_valid <= d2_valid;
    frame_event <= {d2_frame.port, d2_kind, enqueue_valid ? frame_next : FRAME_BITS'(0),
                    d2_frame.cell_count, enqueue_destinations, d2_frame.status, d2_action,
                    d2_frame.length, d2_limited};
  end

  // CHAIN QUEUE
  // Dropped frames push in phase 0, cut frames in phase 1. The walk takes as
  // many slots as a chain has cells, so short dropped frames queue up behind
  // long ones, and the depth is set by that bound rather than by the walk rate.
  logic   chain_push;
  chain_t chain_push_value;
  logic   chain_pop;
  logic   chain_waiting;
  chain_t chain_head;
  logic   chain_overflow;

  assign chain_push       = slot_phase ? cut_pending : d2_drop;
  assign chain_push_value = slot_phase ? cut_chain
                                       : {d2_frame.port, d2_frame.head_cell, d2_frame.cell_count};

  buffer_queue #(.WIDTH($bits(chain_t)), .DEPTH(CHAIN_DEPTH)) chain_queue (
    .clk,
    .reset,
    .push       (chain_push),
    .push_value (chain_push_value),
    .pop        (chain_pop),
    .head_valid (chain_waiting),
    .head_value (chain_head),
    .overflow   (chain_overflow)
  );

  // CHAIN WALK
  // In phase 1 the current cell is freed and, if more follow, its link is
  // read. The next cell arrives in phase 0. The walk frees one cell per slot
  // without a gap between chains.
  logic                 walk_active;
  logic [PORT_BITS-1:0] walk_port;
  logic [CELL_BITS-1:0] walk_cell;
  logic [5:0]           walk_left;
  logic                 walk_read;
  logic                 walk_returned;
  link_word_t           link_read_word;
  link_word_t           copy_link_word;

  assign chain_pop = !slot_phase && !walk_active && chain_waiting;
  assign walk_read = slot_phase && walk_active && walk_left != 1;

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_active   <= 1'b0;
      walk_returned <= 1'b0;
    end else begin
      walk_returned <= walk_read;
      if (chain_pop) begin
        walk_active <= 1'b1;
        walk_port   <= chain_head.port;
        walk_cell   <= chain_head.head_cell;
        walk_left   <= chain_head.cell_count;
      end else if (slot_phase && walk_active) begin
        walk_left <= walk_left - 1'b1;
        if (walk_left == 1) walk_active <= 1'b0;
      end else if (walk_returned) begin
        walk_cell <= link_read_word.next;
      end
    end
  end

  // READ COUNT PIPELINE
  // The copy read is issued in stage 0, the word is at the RAM output in
  // stage 1 and registered in stage 2, the count is incremented in stage 3
  // and written back in stage 4. A write in stage 4 is forwarded into every
  // later read of the same cell that has not yet passed stage 3, the
  // youngest writer last, since one cell can be read for eleven ports in
  // consecutive slots. A cell is written back with count zero when its last
  // copy is read, so every free cell holds zero for its next allocation.
  typedef struct packed {
    logic                  valid;
    logic [CELL_BITS-1:0]  cell_number;
    logic [PORT_BITS-1:0]  destinations;
    logic [PORT_BITS-1:0]  source;
    logic                  last;
    logic [FRAME_BITS-1:0] frame;
    logic                  forwarded;
    logic [PORT_BITS-1:0]  forward_count;
  } count_slot_t;

  count_slot_t          count_issue;
  count_slot_t          count_returned;
  count_slot_t          count_ready;
  count_slot_t          count_consume;
  link_word_t           ready_word;
  link_word_t           consume_word;
  logic                 write_valid;
  logic [CELL_BITS-1:0] write_cell;
  link_word_t           write_word;
  logic                 write_free;
  logic [PORT_BITS-1:0] write_source;
  logic                 write_last;
  logic [FRAME_BITS-1:0] write_frame;
  logic                 last_write_valid; // the write of the cycle before
  logic [CELL_BITS-1:0] last_write_cell;
  link_word_t           last_write_word;
  logic [PORT_BITS-1:0] entry_count;
  logic [PORT_BITS-1:0] incremented;
  logic                 last_copy;
  logic                 count_write;

  function automatic count_slot_t forward(input count_slot_t slot, input logic writing,
                                          input logic [CELL_BITS-1:0] written_cell,
                                          input logic [PORT_BITS-1:0] written_count);
    count_slot_t result;
    result = slot;
    if (writing && slot.valid && slot.cell_number == written_cell) begin
      result.forwarded     = 1'b1;
      result.forward_count = written_count;
    end
    return result;
  endfunction

  assign copy_next_cell = copy_link_word.next;
  assign count_issue    = {copy_valid && !slot_phase, copy_cell, copy_destination_count,
                           copy_source_port, copy_last_cell, copy_frame, 1'b0, PORT_BITS'(0)};

  // Reads and writes both come in phase 0. A read issued beside a write
  // takes it from a copy of the write one stage later, so that no compare
  // follows the scheduler's cell select in the issue cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      count_returned   <= '0;
      count_ready      <= '0;
      count_consume    <= '0;
      last_write_valid <= 1'b0;
    end else begin
      count_returned   <= count_issue;
      count_ready      <= forward(count_returned, last_write_valid, last_write_cell, last_write_word.count);
      count_consume    <= forward(count_ready, write_valid, write_cell, write_word.count);
      last_write_valid <= write_valid;
    end
    last_write_cell <= write_cell;
    last_write_word <= write_word;
    ready_word      <= copy_link_word;
    consume_word    <= ready_word;
  end

  // Copy reads are issued in phase 0 only, so the write stage is empty
  // whenever the consume stage holds a read, and the consume stage needs no
  // compare against the write. A write to the same cell two slots earlier has
  // reached the slot by forwarding.
  always_comb begin
    entry_count = count_consume.forwarded ? count_consume.forward_count : consume_word.count;
    incremented = entry_count + 1'b1;
    last_copy   = incremented == count_consume.destinations;
  end

  always_ff @(posedge clk) begin
    if (reset) write_valid <= 1'b0;
    else       write_valid <= count_consume.valid;
    write_cell   <= count_consume.cell_number;
    write_word   <= {consume_word.next, last_copy ? PORT_BITS'(0) : incremented};
    write_free   <= last_copy;
    write_source <= count_consume.source;
    write_last   <= count_consume.last;
    write_frame  <= count_consume.frame;
  end

  assign count_write = write_valid;

  always_ff @(posedge clk) begin
    if (reset) frame_release_valid <= 1'b0;
    else       frame_release_valid <= count_write && write_free && write_last;
    frame_release <= write_frame;
  end

  // LINK RAM
  logic                 link_write;
  logic [CELL_BITS-1:0] link_write_cell;
  link_word_t           link_write_word;
  logic                 link_read;
  logic [CELL_BITS-1:0] link_read_cell;

  always_comb begin
    link_write      = 1'b0;
    link_write_cell = write_cell;
    link_write_word = write_word;
    if (link_filling) begin
      link_write      = 1'b1;
      link_write_cell = link_fill_cell;
      link_write_word = '0;
    end else if (slot_phase) begin
      link_write      = link_pending;
      link_write_cell = link_pending_cell;
      link_write_word = {link_pending_next, PORT_BITS'(0)};
    end else begin
      link_write = count_write;
    end
  end

  assign link_read      = slot_phase ? walk_read : copy_valid;
  assign link_read_cell = slot_phase ? walk_cell : copy_cell;

  // The RAM is built without read-during-write logic, because the walk takes
  // its next cell straight from the RAM output and the RAM can be placed far
  // off. A walk read in phase 1 never meets the allocation link write, since
  // the one cell is dead and the other is held by a frame in progress. A copy
  // read in phase 0 does meet the count write of the same cell when a cell is
  // read for ports two slots apart. Its count is forwarded by the pipeline,
  // and its next cell is taken here from the write, which keeps the link.
  // The compare is made from registers in the cycle after the read, beside
  // the RAM's own clock-to-out.
  logic copy_collided;

  assign copy_collided = count_returned.valid && last_write_valid
                      && count_returned.cell_number == last_write_cell;

  always_comb begin
    copy_link_word = link_read_word;
    if (copy_collided) copy_link_word.next = last_write_word.next;
  end

  ram_1r1w #(.WIDTH(LINK_BITS), .DEPTH(2048), .UNDEFINED_COLLISION(1'b1)) link_ram (
    .clk,
    .write_enable  (link_write),
    .write_address (link_write_cell),
    .write_data    (link_write_word),
    .read_enable   (link_read),
    .read_address  (link_read_cell),
    .read_data     (link_read_word)
  );

  // FREES
  // The free reaches the list and the accounting one cycle after the count
  // write, so a cell is never handed out before its zero count is stored.
  logic [NUM_PORTS-1:0] given;            // free_push decoded by port

  always_ff @(posedge clk) begin
    if (reset) begin
      free_push <= 1'b0;
      given     <= '0;
    end else begin
      free_push <= slot_phase ? walk_active : count_write && write_free;
      for (int port = 0; port < NUM_PORTS; port++)
        given[port] <= slot_phase ? walk_active && walk_port == PORT_BITS'(port)
                                  : count_write && write_free && write_source == PORT_BITS'(port);
    end
    free_push_cell <= slot_phase ? walk_cell : write_cell;
    free_push_port <= slot_phase ? walk_port : write_source;
  end

  // ACCOUNTING
  // A cell is charged to the shared pool while it has room, otherwise to the
  // port's reservation. A freed cell returns to the reservation first.
  // The allocation and the free are late in the cycle, so each count selects
  // between its neighbours, and an empty reservation is kept as a flag of its
  // own rather than decoded from the count.
  logic                 shared_up;
  logic                 shared_down;
  logic [CELL_BITS-1:0] shared_next;
  logic [NUM_PORTS-1:0] reserved_empty;
  logic [NUM_PORTS-1:0] taken;

  always_comb begin
    shared_up   = (given & reserved_empty) != 0;
    shared_down = allocate && charge_shared;
    if (shared_up && !shared_down)      shared_next = shared_free_count + 1'b1;
    else if (shared_down && !shared_up) shared_next = shared_free_count - 1'b1;
    else                                shared_next = shared_free_count;
  end

  assign taken = allocate ? look_port : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      shared_free_count <= CELL_BITS'(SHARED_CELLS);
      port_cell_count   <= '0;
      reserved_used     <= '0;
      reserved_empty    <= '1;
    end else begin
      shared_free_count <= shared_next;
      for (int port = 0; port < NUM_PORTS; port++) begin
        logic reserved_up;
        logic reserved_down;
        reserved_up   = taken[port] && !charge_shared;
        reserved_down = given[port] && !reserved_empty[port];
        if (taken[port] && !given[port])      port_cell_count[port] <= port_cell_count[port] + 1'b1;
        else if (given[port] && !taken[port]) port_cell_count[port] <= port_cell_count[port] - 1'b1;
        if (reserved_up && !reserved_down) begin
          reserved_used[port]  <= reserved_used[port] + 1'b1;
          reserved_empty[port] <= 1'b0;
        end else if (reserved_down && !reserved_up) begin
          reserved_used[port]  <= reserved_used[port] - 1'b1;
          reserved_empty[port] <= reserved_used[port] == 6'd1;
        end
      end
    end
  end

  // ERRORS
  logic allocation_failed;

  always_ff @(posedge clk) begin
    if (reset) allocation_failed <= 1'b0;
    else if (wants_cell && (charge_shared || charge_reserved) && !free_head_valid)
      allocation_failed <= 1'b1;
  end

  // Sticky, each one a broken sizing assumption or a broken contract
  assign error_flags = {allocation_failed, unmatched_decision, decision_overflow,
                        chain_overflow, ended_overflow};

  // SIMULATION CHECKS
`ifndef SYNTHESIS
  logic                 copy_returned;
  logic [CELL_BITS-1:0] copy_returned_cell;

  always @(posedge clk) begin
    if (!reset && slot_phase && link_read && link_write && link_read_cell == link_write_cell)
      $error("buffer_manager: walk read of cell %0d meets its link write", link_read_cell);
    if (!reset && write_valid && count_consume.valid)
      $error("buffer_manager: count of cell %0d consumed beside the write of cell %0d",
             count_consume.cell_number, write_cell);
    copy_returned      <= !reset && !slot_phase && copy_valid;
    copy_returned_cell <= copy_cell;
    if (copy_returned
        && copy_link_word.next !== link_ram.g_undefined.storage[copy_returned_cell][PORT_BITS +: CELL_BITS])
      $error("buffer_manager: copy read of cell %0d returned next cell %0d, the link holds %0d",
             copy_returned_cell, copy_link_word.next,
             link_ram.g_undefined.storage[copy_returned_cell][PORT_BITS +: CELL_BITS]);
  end
`endif

endmodule
