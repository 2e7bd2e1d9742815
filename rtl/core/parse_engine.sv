// Shared header parser that follows the cell stream with a context per port.
module parse_engine
  import switch_pkg::*;
  import parse_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

  input  logic                 announce_valid,
  input  logic [PORT_BITS-1:0] announce_port,
  input  cell_tag_t            stream_tag,
  input  logic [BEAT_BITS-1:0] stream_data,

  output logic                 result_valid,
  output parse_result_t        result
);

  // Pipeline stages count cycles from the announce; the beats come in 4 and 5.
  localparam int LOOP_STAGE       = 12;               // entry state meets the walk table
  localparam int STATE_READ_STAGE = LOOP_STAGE - 4;
  localparam int FIELD_READ_STAGE = LOOP_STAGE - 2;
  localparam int MERGE_STAGE      = LOOP_STAGE + 2;
  localparam int RESULT_STAGE     = LOOP_STAGE + 3;

  // Cycles from the second beat of a last cell to its result.
  /* verilator lint_off UNUSEDPARAM */
  localparam int PARSE_LATENCY = RESULT_STAGE + 1 - 5;
  /* verilator lint_on UNUSEDPARAM */

  // ANNOUNCE PIPELINE
  logic [RESULT_STAGE:1]                    announced;
  logic [FIELD_READ_STAGE:1][PORT_BITS-1:0] announced_port;

  always_ff @(posedge clk) begin
    if (reset) announced <= '0;
    else       announced <= {announced[RESULT_STAGE-1:1], announce_valid};
    announced_port <= {announced_port[FIELD_READ_STAGE-1:1], announce_port};
  end

  // BEAT CAPTURE
  logic                 first_beat, second_beat;
  logic [BEAT_BITS-1:0] low_data, high_data;
  /* verilator lint_off UNUSEDSIGNAL */
  cell_tag_t            low_tag;    // valid, second and buffer_cell are not needed
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 low_valid, cell_valid;

  assign first_beat  = stream_tag.valid && !stream_tag.second;
  assign second_beat = stream_tag.valid && stream_tag.second;

  always_ff @(posedge clk) begin
    if (first_beat) begin
      low_data <= stream_data;
      low_tag  <= stream_tag;
    end
    if (second_beat) high_data <= stream_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      low_valid  <= 1'b0;
      cell_valid <= 1'b0;
    end else begin
      low_valid  <= first_beat;
      cell_valid <= low_valid;
    end
  end

  // FIRST CELL HEADERS, stage 5
  /* verilator lint_off UNUSEDSIGNAL */
  field_context_t header_fields;   // the GRE state is zero
  /* verilator lint_on UNUSEDSIGNAL */
  walk_state_t    header_walk;
  logic           header_phase_two, header_ipv4_l4;
  logic [7:0]     header_ipv4_offset;

  parse_ethernet ethernet (
    .beat        (low_data),
    .fields      (header_fields),
    .walk        (header_walk),
    .phase_two   (header_phase_two),
    .ipv4_l4     (header_ipv4_l4),
    .ipv4_offset (header_ipv4_offset)
  );

  // PER-PORT FRAME TRACKING
  // Written in stage 5 and read by the next cell of the port in its own
  // stage 5, at least two cycles later, so no forwarding is needed.
  logic [NUM_PORTS-1:0][5:0] cell_count;
  logic [NUM_PORTS-1:0]      phase_register;
  logic [NUM_PORTS-1:0]      ipv4_l4_register;
  logic [NUM_PORTS-1:0][7:0] ipv4_offset_register;

  logic [5:0] cells_before;
  assign cells_before = low_tag.first_cell ? 6'd0 : cell_count[low_tag.port];

  always_ff @(posedge clk) begin
    if (reset) begin
      cell_count       <= '0;
      phase_register   <= '0;
      ipv4_l4_register <= '0;
    end else if (low_valid) begin
      cell_count[low_tag.port] <= cells_before == 6'd63 ? 6'd63 : cells_before + 6'd1;
      if (low_tag.first_cell) begin
        phase_register[low_tag.port]   <= header_phase_two;
        ipv4_l4_register[low_tag.port] <= header_ipv4_l4;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (low_valid && low_tag.first_cell) ipv4_offset_register[low_tag.port] <= header_ipv4_offset;
  end

  // CELL REGISTERS, stage 6
  cell_info_t     info_6;
  logic [FRESH_BITS-1:0] fresh_fields_6;   // the GRE state of a fresh frame is zero
  walk_state_t    fresh_walk_6;
  logic           ipv4_l4_6;
  logic [7:0]     ipv4_offset_6;

  always_ff @(posedge clk) begin
    if (low_valid) begin
      fresh_fields_6 <= header_fields[$bits(field_context_t)-1 -: FRESH_BITS];
      fresh_walk_6   <= header_walk;
      ipv4_l4_6      <= low_tag.first_cell ? header_ipv4_l4 : ipv4_l4_register[low_tag.port];
      ipv4_offset_6  <= low_tag.first_cell ? header_ipv4_offset : ipv4_offset_register[low_tag.port];

      info_6.port         <= low_tag.port;
      info_6.first_cell   <= low_tag.first_cell;
      info_6.last_cell    <= low_tag.last_cell;
      info_6.bytes        <= low_tag.bytes;
      info_6.status       <= low_tag.status;
      info_6.cells_before <= cells_before;
      info_6.index        <= cells_before > 6'd4 ? 3'd4 : cells_before[2:0];
      info_6.phase_two    <= low_tag.first_cell ? header_phase_two : phase_register[low_tag.port];
    end
  end

  // CARRIED BYTES
  // The last six bytes of each cell are kept for the slot that straddles the
  // next cell boundary. Written in stage 6, read by the next cell in stage 5.
  logic [CARRIED_BYTES*8-1:0] carried_read, carried;

  parse_context_ram #(.WIDTH(CARRIED_BYTES * 8)) carry_bank (
    .clk           (clk),
    .write_enable  (cell_valid),
    .write_address (info_6.port),
    .write_data    (high_data[BEAT_BITS-1 -: CARRIED_BYTES*8]),
    .read_address  (low_tag.port),
    .read_data     (carried_read)
  );

  assign carried = info_6.first_cell ? '0 : carried_read;

  // CELL WINDOW, stage 6
  // Window byte k is frame byte k - 8 of the cell, so the two lowest bytes
  // are padding that no slot reads.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WINDOW_BYTES-1:0][7:0] window;
  /* verilator lint_on UNUSEDSIGNAL */
  assign window = {16'd0, high_data, low_data, carried, 16'd0};

  // Slot words, first byte of the slot in 31:24.
  logic [NUM_SLOTS-1:0][31:0] slot_words;

  for (genvar slot = 0; slot < NUM_SLOTS; slot++) begin : slot_word
    assign slot_words[slot] = info_6.phase_two
      ? {window[2 + 8 * slot], window[3 + 8 * slot], window[4 + 8 * slot], window[5 + 8 * slot]}
      : {window[6 + 8 * slot], window[7 + 8 * slot], window[8 + 8 * slot], window[9 + 8 * slot]};
  end

  // WINDOW WORDS
  // Word i starts at window byte 2 + 4i, so every slot of either phase and every
  // IPv4 L4 offset starts a word. Word 17 holds only window bytes 70 and 71.
  localparam int WINDOW_STORE_BITS = 32 * (WINDOW_WORDS - 1) + 16;

  logic [WINDOW_WORDS-1:0][31:0] window_words;

  for (genvar word = 0; word < WINDOW_WORDS; word++) begin : window_word
    assign window_words[word] = {window[2 + 4 * word], window[3 + 4 * word],
                                 window[4 + 4 * word], window[5 + 4 * word]};
  end

  // IPv4 L4 words that end by byte 61 are taken from cell 0, the rest from cell 1
  // through its carried bytes. The offset is always 2 mod 4.
  logic       ipv4_capture;
  logic [4:0] ipv4_index;

  always_comb begin
    if (info_6.first_cell) begin
      ipv4_capture = ipv4_l4_6 && ipv4_offset_6 <= 8'd58;
      ipv4_index   = 5'((ipv4_offset_6 + 8'd6) >> 2);
    end else begin
      ipv4_capture = ipv4_l4_6 && info_6.index == 3'd1 && ipv4_offset_6 >= 8'd62;
      ipv4_index   = 5'((ipv4_offset_6 - 8'd58) >> 2);
    end
  end

  // A needed byte at or past the limit stops the walk: the frame end in a
  // last cell, the window end in cell 3.
  logic [6:0] limit;
  logic       final_walk;

  always_comb begin
    logic [6:0] window_limit;
    window_limit = info_6.index == 3'd3 ? 7'd8 : 7'd127;
    limit = window_limit;
    if (info_6.last_cell && info_6.bytes + 7'd4 < window_limit) limit = info_6.bytes + 7'd4;
    final_walk = info_6.last_cell || info_6.index >= 3'd3;
  end

  // STAGE 7 REGISTERS
  typedef struct packed {
    logic [FRESH_BITS-1:0] fresh_fields;
    logic                  ipv4_capture;
    logic [4:0]            ipv4_index;
  } cell_data_t;

  cell_data_t                 cell_data_7;
  logic [NUM_SLOTS-1:0][31:0] slot_words_7;
  logic [NUM_SLOTS-1:0][8:0]  slot_targets, slot_targets_7;

  // The slot that an extension header points to is added up a stage early, to
  // keep one carry chain out of the walk table's decode.
  for (genvar slot = 0; slot < NUM_SLOTS; slot++) begin : slot_target
    assign slot_targets[slot] = 9'(slot + 1) + {1'b0, slot_words[slot][23:16]};
  end
  logic [6:0]                 limit_7;
  logic                       final_walk_7;

  always_ff @(posedge clk) begin
    cell_data_7.fresh_fields <= fresh_fields_6;
    cell_data_7.ipv4_capture <= ipv4_capture;
    cell_data_7.ipv4_index   <= ipv4_index;
    slot_words_7             <= slot_words;
    slot_targets_7           <= slot_targets;
    limit_7                  <= limit;
    final_walk_7             <= final_walk;
  end

  // CELL PIPELINE
  // Each stage reads only some attributes of its cell.
  /* verilator lint_off UNUSEDSIGNAL */
  cell_info_t  [RESULT_STAGE:7] info_pipe;
  cell_info_t                   info_loop, info_exit, info_merge, info_result;
  /* verilator lint_on UNUSEDSIGNAL */
  walk_state_t [LOOP_STAGE-1:7] fresh_walk_pipe;

  assign info_loop   = info_pipe[LOOP_STAGE];
  assign info_exit   = info_pipe[LOOP_STAGE+1];
  assign info_merge  = info_pipe[MERGE_STAGE];
  assign info_result = info_pipe[RESULT_STAGE];

  always_ff @(posedge clk) begin
    info_pipe[7]       <= info_6;
    fresh_walk_pipe[7] <= fresh_walk_6;
    for (int stage = 8; stage <= RESULT_STAGE; stage++) info_pipe[stage] <= info_pipe[stage - 1];
    for (int stage = 8; stage < LOOP_STAGE; stage++) fresh_walk_pipe[stage] <= fresh_walk_pipe[stage - 1];
  end

  // WALK TABLE, stages 7 to LOOP_STAGE - 1
  outcome_table_t outcomes;

  parse_walk_table walk_table (
    .clk          (clk),
    .reset        (reset),
    .cell_valid   (announced[7]),
    .slot_words   (slot_words_7),
    .slot_targets (slot_targets_7),
    .phase_two    (info_pipe[7].phase_two),
    .index        (info_pipe[7].index[1:0]),
    .last_cell    (info_pipe[7].last_cell),
    .limit        (limit_7),
    .final_walk   (final_walk_7),
    .outcomes     (outcomes)
  );

  // Wide cell data waits in LUT RAM until the field merge.
  cell_data_t cell_data_fresh;

  parse_delay_line #(.WIDTH($bits(cell_data_t)), .DELAY(MERGE_STAGE - 8)) cell_data_delay (
    .clk         (clk),
    .reset       (reset),
    .data_in     (cell_data_7),
    .read_enable (1'b1),
    .data_out    (cell_data_fresh)
  );

  // The window words are read out for stage 14 and held through stage 15, when
  // the GRE key is taken. The next cell reaches stage 13 two cycles later at the
  // earliest.
  logic [WINDOW_STORE_BITS-1:0]  window_stored;
  logic [WINDOW_WORDS*32-1:0]    merge_words;   // flat for an indexed part-select

  parse_delay_line #(.WIDTH(WINDOW_STORE_BITS), .DELAY(MERGE_STAGE - 6)) window_delay (
    .clk         (clk),
    .reset       (reset),
    .data_in     ({window_words[WINDOW_WORDS-1][31:16], window_words[WINDOW_WORDS-2:0]}),
    .read_enable (announced[MERGE_STAGE-1]),
    .data_out    (window_stored)
  );

  assign merge_words = {window_stored[WINDOW_STORE_BITS-1 -: 16], 16'd0,
                        window_stored[WINDOW_STORE_BITS-17:0]};

  // STATE BANK
  walk_state_t state_entry, state_stored;

  parse_context_bank #(.WIDTH($bits(walk_state_t))) state_bank (
    .clk         (clk),
    .reset       (reset),
    .read_valid  (announced[STATE_READ_STAGE]),
    .read_port   (announced_port[STATE_READ_STAGE]),
    .fresh_valid (announced[LOOP_STAGE-1] && info_pipe[LOOP_STAGE-1].first_cell),
    .fresh_data  (fresh_walk_pipe[LOOP_STAGE-1]),
    .entry_data  (state_entry),
    .write_data  (state_stored)
  );

  // LOOP FIRST STAGE
  // Selects the outcome of the entry slot. The entry comes straight from the
  // previous cell's write-back when that cell is two cycles ahead.
  typedef struct packed {
    logic [1:0] kind;
    logic [4:0] headers;
    logic [4:0] slot;
    logic       fragment;
  } loop_outcome_t;

  logic          walking_loop, in_low_loop, in_eight_loop;
  loop_outcome_t low_loop, eight_loop;

  always_comb begin
    /* verilator lint_off UNUSEDSIGNAL */
    walk_outcome_t low, eight;   // the path fields are read in the next stage
    /* verilator lint_on UNUSEDSIGNAL */
    walking_loop  = state_entry.mode == MODE_WALK;
    in_low_loop   = walking_loop && !info_loop.index[2] && state_entry.slot[4:3] == info_loop.index[1:0];
    in_eight_loop = walking_loop && info_loop.last_cell && info_loop.index <= 3'd2
                    && state_entry.slot == {info_loop.index[1:0] + 2'd1, 3'd0};
    low   = outcomes[{state_entry.slot[2:0], state_entry.fragment}];
    eight = outcomes[{4'd8, state_entry.fragment}];
    low_loop   = {low.kind, low.headers, low.slot, low.fragment};
    eight_loop = {eight.kind, eight.headers, eight.slot, eight.fragment};
  end

  walk_state_t   entry;
  logic          in_low, in_eight;
  loop_outcome_t low_outcome, eight_outcome;

  always_ff @(posedge clk) begin
    entry         <= state_entry;
    in_low        <= in_low_loop;
    in_eight      <= in_eight_loop;
    low_outcome   <= low_loop;
    eight_outcome <= eight_loop;
  end

  // LOOP SECOND STAGE
  loop_outcome_t chosen;
  walk_state_t   walk_exit;
  logic          walking, entered, pending, limit_hit, last_walk, malformed_code, stop_pending;
  logic [2:0]    walked;

  always_comb begin
    walking = entry.mode == MODE_WALK;
    entered = in_low || in_eight;
    chosen  = in_low ? low_outcome : eight_outcome;
    pending = chosen.kind == KIND_EXIT || chosen.kind == KIND_STOP_PENDING;

    // the fifth extension header is never walked
    case (entry.count[1:0])
      2'd0:    limit_hit = chosen.headers[4] || (chosen.headers[3] && pending);
      2'd1:    limit_hit = chosen.headers[3] || (chosen.headers[2] && pending);
      2'd2:    limit_hit = chosen.headers[2] || (chosen.headers[1] && pending);
      default: limit_hit = chosen.headers[1] || (chosen.headers[0] && pending);
    endcase

    walked = 3'(chosen.headers[0]) + 3'(chosen.headers[1]) + 3'(chosen.headers[2]) + 3'(chosen.headers[3]);

    last_walk      = info_exit.last_cell || info_exit.index >= 3'd3;
    malformed_code = info_exit.last_cell
                     && (info_exit.index <= 3'd2 || (info_exit.index == 3'd3 && info_exit.bytes <= 7'd4));

    walk_exit = entry;
    if (walking && entered) begin
      walk_exit = '0;
      if (limit_hit) begin
        walk_exit.mode  = MODE_STOPPED;
        walk_exit.count = 3'd4;
      end else begin
        walk_exit.count = entry.count + walked;
        case (chosen.kind)
          KIND_EXIT: begin
            walk_exit.mode     = MODE_WALK;
            walk_exit.fragment = chosen.fragment;
            walk_exit.slot     = chosen.slot;
          end
          KIND_END: begin
            walk_exit.mode = MODE_ENDED;
            walk_exit.slot = chosen.slot;
          end
          default: walk_exit.mode = MODE_STOPPED;
        endcase
      end
    end else if (walking && last_walk) begin
      walk_exit       = '0;
      walk_exit.mode  = MODE_STOPPED;
      walk_exit.count = entry.count;
    end

    stop_pending = walking && ((entered && !limit_hit && chosen.kind == KIND_STOP_PENDING)
                               || (!entered && last_walk));
  end

  // Slot whose next-header byte becomes the protocol, off the loop path.
  logic [3:0] entry_slot;
  logic       type_valid;
  logic [3:0] type_slot;

  assign entry_slot = in_low ? {1'b0, entry.slot[2:0]} : 4'd8;

  always_comb begin
    /* verilator lint_off UNUSEDSIGNAL */
    walk_outcome_t node;   // only the path fields
    /* verilator lint_on UNUSEDSIGNAL */
    node = outcomes[{entry_slot, entry.fragment}];
    type_valid = walking && entered && (limit_hit || chosen.headers[0]);
    type_slot  = node.last;
    if (limit_hit) begin
      case (entry.count[1:0])
        2'd0:    type_slot = node.later[2];
        2'd1:    type_slot = node.later[1];
        2'd2:    type_slot = node.later[0];
        default: type_slot = entry_slot;
      endcase
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  walk_state_t merge_exit;      // the fragment bit has no use after the loop
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]  merge_flags;   // incomplete, fragment, malformed
  logic        merge_type_valid;
  logic [3:0]  merge_type_slot;

  always_ff @(posedge clk) begin
    state_stored     <= info_exit.last_cell ? '0 : walk_exit;
    merge_exit       <= walk_exit;
    merge_flags      <= {walking && entered && limit_hit || stop_pending && !malformed_code,
                         walking && entered && !limit_hit && chosen.kind == KIND_STOP_FRAGMENT,
                         stop_pending && malformed_code};
    merge_type_valid <= type_valid;
    merge_type_slot  <= type_slot;
  end

  // HEADER WORD SELECT, stage 13
  // Formed beside the exit state from the same registers, so that the word
  // multiplexer in stage 14 starts from a register.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [WINDOW_WORDS-1:0] slot_word_select(input logic [4:0] slot,
                                                               input cell_info_t info);
  /* verilator lint_on UNUSEDSIGNAL */
    logic [WINDOW_WORDS-1:0] select;
    select = '0;
    if (!info.index[2] && slot[4:3] == info.index[1:0]) begin
      select[{1'b0, slot[2:0], !info.phase_two}] = 1'b1;
    end else if (info.last_cell && info.index <= 3'd2 && slot == {info.index[1:0] + 2'd1, 3'd0}) begin
      select[{4'd8, !info.phase_two}] = 1'b1;
    end
    return select;
  endfunction

  logic [WINDOW_WORDS-1:0] header_select_next, header_select;

  always_comb begin
    // A walk entered at slot 8 of a last cell ends past that cell, so only the
    // low entry can end on a word of this cell.
    header_select_next = '0;
    if (walking && in_low && !limit_hit && low_outcome.kind == KIND_END) begin
      header_select_next = slot_word_select(low_outcome.slot, info_exit);
    end else if (entry.mode == MODE_ENDED) begin
      header_select_next = slot_word_select(entry.slot, info_exit);
    end
    if (cell_data_fresh.ipv4_capture) header_select_next[cell_data_fresh.ipv4_index] = 1'b1;
  end

  always_ff @(posedge clk) begin
    header_select <= announced[LOOP_STAGE+1] ? header_select_next : '0;
  end

  // FIELD BANK
  field_context_t field_entry, field_stored;

  parse_context_bank #(.WIDTH($bits(field_context_t))) field_bank (
    .clk         (clk),
    .reset       (reset),
    .read_valid  (announced[FIELD_READ_STAGE]),
    .read_port   (announced_port[FIELD_READ_STAGE]),
    .fresh_valid (announced[MERGE_STAGE-1] && info_pipe[MERGE_STAGE-1].first_cell),
    .fresh_data  ({cell_data_fresh.fresh_fields, gre_context_t'('0)}),
    .entry_data  (field_entry),
    .write_data  (field_stored)
  );

  // WORD SELECT
  // One multiplexer takes the L4 word in stage 14 and the GRE key in stage 15.
  // Both selects are registered and zero without a cell in their stage, and
  // cells are at least two cycles apart, so at most one of them is set.
  logic [WINDOW_WORDS-1:0] key_select, word_select;
  logic [31:0]             selected_word;

  assign word_select = header_select | key_select;

  always_comb begin
    selected_word = '0;
    for (int word = 0; word < WINDOW_WORDS; word++) begin
      if (word_select[word]) selected_word |= merge_words[32 * word +: 32];
    end
  end

  // FIELD MERGE, stage 14
  field_context_t merged;
  logic           capture;
  logic [7:0]     type_byte;

  assign capture = |header_select;

  assign type_byte = merge_words[32 * {merge_type_slot, !info_merge.phase_two} + 24 +: 8];

  always_comb begin
    merged = field_entry;
    if (merge_type_valid) merged.ip_protocol = type_byte;
    merged.flags[CONTEXT_INCOMPLETE] |= merge_flags[2];
    merged.flags[CONTEXT_FRAGMENT]   |= merge_flags[1];
    merged.flags[CONTEXT_MALFORMED]  |= merge_flags[0];
    if (merge_exit.mode == MODE_ENDED) begin
      merged.l4_found  = 1'b1;
      merged.l4_offset = slot_position(info_merge.phase_two, merge_exit.slot);
    end
    if (capture) merged.l4_word = selected_word;
  end

  // The key is one word past the header, two with C, and is taken in stage 15
  // whether or not the header turns out to be GRE. A waiting key is at word 1 or 2.
  logic [WINDOW_WORDS-1:0] key_select_next;

  always_comb begin
    key_select_next = '0;
    if (capture) begin
      key_select_next[WINDOW_WORDS-2:0] = selected_word[31] ? {header_select[WINDOW_WORDS-4:0], 2'b00}
                                                            : {header_select[WINDOW_WORDS-3:0], 1'b0};
    end else if (field_entry.gre.key_wait != 2'd0) begin
      key_select_next[{3'd0, field_entry.gre.key_wait}] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    key_select <= announced[MERGE_STAGE] ? key_select_next : '0;
  end

  // L4 LIMITS
  // A needed L4 byte at or past the frame end is malformed, past the window it
  // is outside, and the frame end wins when it comes first. The length is formed
  // in stage 12 and each limit in stage 13 from it alone, with the offset of the
  // last needed byte folded into the constant.
  logic [LENGTH_BITS-1:0] exit_length;

  always_ff @(posedge clk) begin
    exit_length <= {info_loop.cells_before[4:0], 6'd0} + LENGTH_BITS'(info_loop.bytes);
  end

  function automatic logic signed [12:0] needed_limit(input logic [LENGTH_BITS-1:0] length,
                                                      input int needed);
    logic signed [12:0] frame_limit;
    frame_limit = $signed({2'b00, length}) - 13'(4 + needed);
    return length <= LENGTH_BITS'(196) ? frame_limit : 13'(192 - needed);
  endfunction

  logic [LENGTH_BITS-1:0] merge_length;
  logic                   merge_short;
  logic signed [12:0]     merge_limit_single, merge_limit_pair, merge_limit_eight, merge_limit_twelve;

  always_ff @(posedge clk) begin
    merge_length       <= exit_length;
    merge_short        <= exit_length <= LENGTH_BITS'(196);
    merge_limit_single <= needed_limit(exit_length, 0);
    merge_limit_pair   <= needed_limit(exit_length, 3);
    merge_limit_eight  <= needed_limit(exit_length, 7);
    merge_limit_twelve <= needed_limit(exit_length, 11);
  end

  field_context_t          final_fields;
  logic [2:0]              extension_count;
  logic [LENGTH_BITS-1:0]  length;
  logic                    frame_short, port_pair, icmp, beyond_single, beyond_pair;
  logic                    beyond_eight, beyond_twelve, tunnel_protocol, header_taken;
  logic [WINDOW_WORDS-1:0] header_taken_select;

  // The GRE state of the field word overlays ip_protocol, so a recognised tunnel
  // is never read as a port pair.
  always_ff @(posedge clk) begin
    final_fields        <= merged;
    extension_count     <= merge_exit.count;
    length              <= merge_length;
    frame_short         <= merge_short;
    port_pair           <= !merged.gre.valid && (merged.ip_protocol == 8'd6 || merged.ip_protocol == 8'd17
                                                 || merged.ip_protocol == 8'd132);
    icmp                <= !merged.gre.valid && (merged.ip_protocol == 8'd1 || merged.ip_protocol == 8'd58);
    tunnel_protocol     <= merged.gre.valid || merged.ip_protocol == 8'd47;
    beyond_single       <= $signed({5'd0, merged.l4_offset}) >= merge_limit_single;
    beyond_pair         <= $signed({5'd0, merged.l4_offset}) >= merge_limit_pair;
    beyond_eight        <= $signed({5'd0, merged.l4_offset}) >= merge_limit_eight;
    beyond_twelve       <= $signed({5'd0, merged.l4_offset}) >= merge_limit_twelve;
    header_taken        <= capture;
    header_taken_select <= header_select;
  end

  // GRE HEADER AND KEY, stage 15
  // The key is one word past the header, two with C. A key from word 17 on runs
  // into the next cell, which takes it from its word key_wait.
  field_context_t            closed;
  logic                      gre_new, gre_checksum, gre_key, key_here;
  logic [1:0]                key_wait;
  logic [WINDOW_WORDS+1:0]   key_position;

  always_comb begin
    gre_checksum = final_fields.l4_word[31];
    gre_key      = final_fields.l4_word[29];
    gre_new      = header_taken && tunnel_protocol && !final_fields.l4_word[30]
                   && final_fields.l4_word[18:16] == 3'd0;

    key_position = gre_checksum ? {header_taken_select, 2'b00} : {1'b0, header_taken_select, 1'b0};
    key_here     = |key_position[WINDOW_WORDS-2:0];
    key_wait     = key_position[WINDOW_WORDS+1] ? 2'd3
                 : key_position[WINDOW_WORDS] ? 2'd2
                 : key_position[WINDOW_WORDS-1] ? 2'd1 : 2'd0;

  end

  always_comb begin
    closed = final_fields;
    if (gre_new) begin
      closed.gre.valid    = 1'b1;
      closed.gre.extent   = !gre_key ? 2'd0 : gre_checksum ? 2'd2 : 2'd1;
      closed.gre.key_wait = gre_key ? key_wait : 2'd0;
      closed.gre.type_low = final_fields.l4_word[7:0];
      closed.ip_protocol  = final_fields.l4_word[15:8];
      closed.l4_word      = gre_key && key_here ? selected_word : 32'd0;
    end else if (final_fields.gre.key_wait != 2'd0) begin
      closed.gre.key_wait = 2'd0;
      closed.l4_word      = selected_word;
    end
  end

  always_ff @(posedge clk) begin
    field_stored <= info_pipe[RESULT_STAGE].last_cell ? '0 : closed;
  end

  // RESULT
  logic          candidate, beyond, tunnel_candidate, key_beyond, tunnel_beyond, tunnel;
  parse_result_t assembled;

  always_comb begin
    candidate = closed.l4_found && (port_pair || icmp);
    beyond    = port_pair ? beyond_pair : beyond_single;

    tunnel_candidate = closed.l4_found && tunnel_protocol;
    key_beyond       = closed.gre.extent == 2'd2 ? beyond_twelve : beyond_eight;
    tunnel_beyond    = beyond_pair || (closed.gre.valid && closed.gre.extent != 2'd0 && key_beyond);
    tunnel           = tunnel_candidate && closed.gre.valid && !tunnel_beyond;

    assembled = '0;
    assembled.port   = info_result.port;
    assembled.status = info_result.status;
    assembled.length = length;
    if (info_result.status != END_ABORTED) begin
      assembled.destination_mac = closed.destination_mac;
      assembled.source_mac      = closed.source_mac;
      assembled.tag_count       = closed.tag_count;
      assembled.outer_tci       = closed.outer_tci;
      assembled.inner_tci       = closed.inner_tci;
      assembled.ethertype       = closed.ethertype;
      assembled.l3              = closed.l3;
      assembled.ip_protocol     = closed.gre.valid ? 8'd47 : closed.ip_protocol;
      assembled.extension_count = extension_count;
      assembled.flags[FLAG_INCOMPLETE] = closed.flags[CONTEXT_INCOMPLETE];
      assembled.flags[FLAG_FRAGMENT]   = closed.flags[CONTEXT_FRAGMENT];
      assembled.flags[FLAG_IP_OPTIONS] = closed.flags[CONTEXT_IP_OPTIONS];
      assembled.flags[FLAG_MALFORMED]  = closed.flags[CONTEXT_MALFORMED]
                                         || ((candidate && beyond || tunnel_candidate && tunnel_beyond)
                                             && frame_short);
      assembled.flags[FLAG_L4_OUTSIDE] = (candidate && beyond || tunnel_candidate && tunnel_beyond)
                                         && !frame_short;
      if (candidate && !beyond) begin
        assembled.l4_valid  = 1'b1;
        assembled.l4_offset = closed.l4_offset;
        if (port_pair) begin
          assembled.l4_source      = closed.l4_word[31:16];
          assembled.l4_destination = closed.l4_word[15:0];
        end else begin
          assembled.l4_source = {8'd0, closed.l4_word[31:24]};
        end
      end
      if (tunnel) begin
        assembled.l4_valid       = 1'b1;
        assembled.l4_offset      = closed.l4_offset;
        assembled.l4_source      = closed.l4_word[31:16];
        assembled.l4_destination = closed.l4_word[15:0];
        assembled.tunnel         = 1'b1;
        assembled.tunnel_type    = {closed.ip_protocol, closed.gre.type_low};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) result_valid <= 1'b0;
    else       result_valid <= announced[RESULT_STAGE] && info_result.last_cell;
    result <= assembled;
  end

endmodule
