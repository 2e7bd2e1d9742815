// Flow table: exact match on the service key in two hashed tables of six-way sets and a stash.
module flow_table
  import switch_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  output logic                          init_done,
  /* verilator lint_off UNUSEDSIGNAL */
  input  port_config_t [NUM_PORTS-1:0]  port_config,    // default_vid only
  /* verilator lint_on UNUSEDSIGNAL */

  // LOOKUPS, at most one every second cycle
  input  logic                          result_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  parse_result_t                 result,
  /* verilator lint_on UNUSEDSIGNAL */

  // LOOKUP RESULTS, LATENCY cycles after their parse result
  output logic                          flow_valid,
  output logic                          flow_hit,
  output logic                          flow_set_priority,
  output logic [1:0]                    flow_priority,
  output logic                          flow_set_mask,
  output logic [NUM_PORTS-1:0]          flow_mask,

  // COMMANDS, the next one after command_done
  input  logic                          command_valid,
  input  logic [2:0]                    command_operation,
  input  logic [72:0]                   command_key,
  input  logic [15:0]                   command_data,
  input  logic [13:0]                   command_slot,
  output logic                          command_done,
  output logic                          command_hit,
  output logic                          command_refused,
  output logic [13:0]                   result_slot,
  output logic [72:0]                   result_key,
  output logic [15:0]                   result_data,
  output logic [13:0]                   entry_count
);

  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY     = 9;                   // parse result to flow result, cycles
  /* verilator lint_on UNUSEDPARAM */
  localparam int SETS        = 512;
  localparam int SET_BITS    = 9;
  localparam int WORDS       = 2 * SETS;            // table a in words 0 to 511, table b above
  localparam int WORD_BITS   = 10;
  localparam int WAYS        = 6;
  localparam int STASH       = 8;
  localparam int HALF        = STASH / 2;           // stash entries compared per cycle
  localparam int KEY_BITS    = 73;
  localparam int ENTRY_BITS  = 90;
  localparam int TABLE_SLOTS = SETS * WAYS;         // 3,072
  localparam int STASH_BASE  = 2 * TABLE_SLOTS;     // 6,144

  localparam logic [2:0] OPERATION_LOOKUP = 3'd1;
  localparam logic [2:0] OPERATION_INSERT = 3'd2;
  localparam logic [2:0] OPERATION_DELETE = 3'd3;
  localparam logic [2:0] OPERATION_READ   = 3'd4;

  // set_mask with a zero mask drops the frame
  typedef struct packed {
    logic                  set_mask;
    logic [NUM_PORTS-1:0]  mask;
    logic                  set_priority;
    logic [1:0]            egress_priority;
  } action_t;

  typedef struct packed {
    logic                  valid;
    logic [KEY_BITS-1:0]   key;
    action_t               action;
  } entry_t;

  typedef struct packed {
    logic                  valid;
    logic                  command;
    logic                  live;          // issued after both tables were cleared
    logic                  waiting;       // lookup given while a command waited to issue
    logic                  lookup_command;
    logic                  insert;
    logic                  remove;
    logic                  read_slot;
    logic [KEY_BITS-1:0]   key;
    logic                  slot_table_b;
    logic                  slot_stash;
    logic                  slot_outside;  // past the last stash entry
    logic [2:0]            slot_way;      // way, or stash entry
    logic [SET_BITS-1:0]   set_a;
    logic [SET_BITS-1:0]   set_b;
    logic                  pending;       // an older insert or delete of this key has not been written
    logic                  ahead;         // a younger insert or delete of this key has not been read
    logic                  delayed;       // entered one cycle late, behind a command
  } operation_t;

  operation_t front, postponed, issue;

  // INITIALISATION
  logic [WORD_BITS:0] init_count;

  assign init_done = init_count[WORD_BITS];

  always_ff @(posedge clk) begin
    if (reset)           init_count <= '0;
    else if (!init_done) init_count <= init_count + 1'b1;
  end

  // LOOKUP KEY
  logic [11:0]          lookup_vid;
  logic [KEY_BITS-1:0]  lookup_key;

  always_comb begin
    lookup_vid = (result.tag_count != 2'd0 && result.outer_tci[11:0] != 12'd0) ? result.outer_tci[11:0]
               : port_config[result.port].default_vid;
    lookup_key = {result.tunnel, result.port, lookup_vid, result.tunnel ? result.tunnel_type : result.ethertype,
                  result.l3 != L3_OTHER ? result.ip_protocol : 8'd0,
                  result.l4_valid ? {result.l4_source, result.l4_destination} : 32'd0};
  end

  // COMMAND HOLD
  // A command is held from command_valid until it is answered. A read slot
  // first divides its slot number by six, two quotient bits per cycle, so
  // that it can still wait for a free slot within the 64 cycles allowed.
  typedef enum logic [1:0] {COMMAND_IDLE, COMMAND_DIVIDE, COMMAND_WAIT, COMMAND_RUN} command_state_t;

  command_state_t       command_state;
  logic [2:0]           held_operation;
  logic [KEY_BITS-1:0]  held_key;
  action_t              held_data;
  logic [13:0]          held_slot;
  logic                 held_table_b, held_stash, held_outside;
  logic [11:0]          quotient;              // slot within its table, then its set
  logic [2:0]           remainder;
  logic [2:0]           divide_count;
  logic [4:0]           partial;
  logic [1:0]           digit;
  logic                 take_command, command_finished;

  assign partial = {remainder, quotient[11:10]};
  assign digit   = partial >= 5'd18 ? 2'd3 : partial >= 5'd12 ? 2'd2 : partial >= 5'd6 ? 2'd1 : 2'd0;

  // A command is issued in any cycle whose read port is free, with no
  // lookup entering and none reading table b. Its table b read then takes the
  // next cycle, and a lookup due to enter there is postponed by one.
  assign take_command   = init_done && !front.valid && !postponed.valid && !issue.valid && command_state == COMMAND_WAIT;

  always_ff @(posedge clk) begin
    if (reset) begin
      command_state <= COMMAND_IDLE;
    end else begin
      case (command_state)
        COMMAND_IDLE:
          if (command_valid && command_operation == OPERATION_READ) command_state <= COMMAND_DIVIDE;
          else if (command_valid)                                   command_state <= COMMAND_WAIT;
        COMMAND_DIVIDE:
          if (divide_count == 3'd1) command_state <= COMMAND_WAIT;
        COMMAND_WAIT:
          if (take_command) command_state <= COMMAND_RUN;
        default:
          if (command_finished) command_state <= COMMAND_IDLE;
      endcase
    end

    if (command_state == COMMAND_IDLE && command_valid) begin
      held_operation <= command_operation;
      held_key       <= command_key;
      held_data      <= action_t'(command_data);
      held_slot      <= command_slot;
      held_table_b   <= command_slot >= 14'(TABLE_SLOTS) && command_slot < 14'(STASH_BASE);
      held_stash     <= command_slot >= 14'(STASH_BASE) && command_slot < 14'(STASH_BASE + STASH);
      held_outside   <= command_slot >= 14'(STASH_BASE + STASH);
      quotient       <= command_slot >= 14'(TABLE_SLOTS) ? 12'(command_slot - 14'(TABLE_SLOTS)) : command_slot[11:0];
      remainder      <= '0;
      divide_count   <= 3'd6;
    end else if (command_state == COMMAND_DIVIDE) begin
      quotient     <= {quotient[9:0], digit};
      remainder    <= 3'(partial - 5'd6 * 5'(digit));
      divide_count <= divide_count - 1'b1;
    end
  end

  // FRONT
  // Only lookups take the front register. In a cycle without one its key
  // register is loaded with the command key instead, which the hash then
  // takes when the command is issued. A lookup given in the cycle that its
  // waiting command is issued enters after it, so it is not marked waiting.
  always_ff @(posedge clk) begin
    if (reset) front.valid <= 1'b0;
    else       front.valid <= result_valid;

    front.command        <= 1'b0;
    front.live           <= init_done;
    front.waiting        <= command_state == COMMAND_WAIT && !take_command;
    front.lookup_command <= 1'b0;
    front.insert         <= 1'b0;
    front.remove         <= 1'b0;
    front.read_slot      <= 1'b0;
    front.key            <= result_valid ? lookup_key : command_state == COMMAND_IDLE ? command_key : held_key;
    front.slot_table_b   <= 1'b0;
    front.slot_stash     <= 1'b0;
    front.slot_outside   <= 1'b0;
    front.slot_way       <= '0;
    front.set_a          <= '0;
    front.set_b          <= '0;
    front.pending        <= 1'b0;
    front.ahead          <= 1'b0;
    front.delayed        <= 1'b0;
  end

  // ISSUE
  // Lookups are at least two cycles apart, so one that was postponed never
  // meets a table b read and enters in the next cycle. The lookup behind it
  // is postponed in turn only if it came two cycles later.
  operation_t            command_entry, front_entry, entering;
  logic [2*SET_BITS-1:0] front_hashes;
  logic [SET_BITS-1:0]   entering_set_a;
  logic [WORD_BITS-1:0]  table_address;        // table a set, then table b set one cycle later

  // The tunnel bit is compared but not hashed, as in the specification's hash rule.
  set_hash #(.KEY_BITS(KEY_BITS - 1), .SET_BITS(SET_BITS)) u_front_hash (
    .key    (front.key[KEY_BITS-2:0]),
    .hashes (front_hashes)
  );

  always_comb begin
    command_entry                = '0;
    command_entry.valid          = take_command;
    command_entry.command        = 1'b1;
    command_entry.live           = 1'b1;
    command_entry.lookup_command = held_operation == OPERATION_LOOKUP;
    command_entry.insert         = held_operation == OPERATION_INSERT;
    command_entry.remove         = held_operation == OPERATION_DELETE;
    command_entry.read_slot      = held_operation == OPERATION_READ;
    command_entry.key            = front.key;
    command_entry.slot_table_b   = held_table_b;
    command_entry.slot_stash     = held_stash;
    command_entry.slot_outside   = held_outside;
    command_entry.slot_way       = held_stash ? held_slot[2:0] : remainder;
    command_entry.set_a          = command_entry.read_slot ? quotient[SET_BITS-1:0] : front_hashes[SET_BITS-1:0];
    command_entry.set_b          = command_entry.read_slot ? quotient[SET_BITS-1:0]
                                 : front_hashes[2*SET_BITS-1:SET_BITS];

    front_entry       = front;
    front_entry.set_a = front_hashes[SET_BITS-1:0];
    front_entry.set_b = front_hashes[2*SET_BITS-1:SET_BITS];

    if (postponed.valid)   entering = postponed;
    else if (take_command) entering = command_entry;
    else begin
      entering       = front_entry;
      entering.valid = front.valid && !issue.valid;
    end
    entering_set_a = entering.set_a;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      postponed.valid <= 1'b0;
      issue.valid     <= 1'b0;
    end else begin
      postponed       <= front_entry;
      postponed.valid <= front.valid && issue.valid;
      issue           <= entering;
    end
    postponed.delayed <= 1'b1;

    table_address <= entering.valid ? {1'b0, entering_set_a} : {1'b1, issue.set_b};
  end

  // PIPELINE REGISTERS
  // An insert or delete is written five cycles after its table b read. A
  // lookup that reads in between notes whether it has the same key, and then
  // takes the command's outcome instead of the table's. A lookup given after
  // command_valid that still reads before the command does the same from its
  // own reads, which see the tables exactly as the command will. Any other
  // key's result is unchanged by the write, because an insert only fills a
  // free slot or the slot of its own key. For the same reason a way that is
  // read while it is written is left out of the compare.
  /* verilator lint_off UNUSEDSIGNAL */
  operation_t read, compare_a, compare_b, select, decide;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 command_writing;       // insert or delete read, not yet written
  logic                 same_key;
  logic                 write_valid;
  logic                 write_table_b;
  logic [2:0]           write_way;
  logic [SET_BITS-1:0]  write_set;
  entry_t               write_entry;

  assign same_key = issue.key == held_key;

  always_ff @(posedge clk) begin
    if (reset) begin
      read.valid      <= 1'b0;
      compare_a.valid <= 1'b0;
      compare_b.valid <= 1'b0;
      select.valid    <= 1'b0;
      decide.valid    <= 1'b0;
    end else begin
      read         <= issue;
      read.pending <= !issue.command && command_writing && same_key;
      read.ahead   <= !issue.command && issue.waiting && (held_operation == OPERATION_INSERT
                      || held_operation == OPERATION_DELETE) && same_key;
      compare_a    <= read;
      compare_b    <= compare_a;
      select       <= compare_b;
      decide       <= select;
    end
  end

  // TABLE MEMORIES
  // One 1,024 x 90 memory per way holds both tables and is cleared after
  // reset with write_entry held at zero. Reads are registered once more in
  // fabric, together with the ways that were written in the cycle of the read.
  // A read slot's word of table a or b loads only the way it reads; the other
  // ways load zero, so that the read slot takes an OR of the ways rather than
  // a multiplexer. That read's compare results are not used.
  entry_t [WAYS-1:0]     read_word, fabric;
  logic [WAYS-1:0]       read_collided, collided;
  logic                  first_read, second_read;   // read slot word arriving in fabric next cycle
  logic [WAYS-1:0]       slot_ways;                 // the way that it reads, none for the stash

  assign first_read  = read.valid && read.read_slot && !read.slot_table_b;
  assign second_read = compare_a.valid && compare_a.read_slot && compare_a.slot_table_b;
  assign slot_ways   = first_read ? (read.slot_stash || read.slot_outside ? '0 : WAYS'(1) << read.slot_way)
                     : WAYS'(1) << compare_a.slot_way;

  for (genvar way = 0; way < WAYS; way++) begin : ways
    ram_1r1w #(.WIDTH(ENTRY_BITS), .DEPTH(WORDS), .UNDEFINED_COLLISION(1'b1)) memory (
      .clk           (clk),
      .write_enable  (!init_done || (write_valid && write_way == 3'(way))),
      .write_address (init_done ? {write_table_b, write_set} : init_count[WORD_BITS-1:0]),
      .write_data    (write_entry),
      .read_enable   (1'b1),
      .read_address  (table_address),
      .read_data     (read_word[way])
    );
  end

  always_ff @(posedge clk) begin
    read_collided <= (write_valid && {write_table_b, write_set} == table_address) ? WAYS'(1) << write_way : '0;
    collided      <= read_collided;
    for (int way = 0; way < WAYS; way++)
      fabric[way] <= (first_read || second_read) && !slot_ways[way] ? '0 : read_word[way];
  end

  // COMPARE
  // Table a is compared in the first cycle and table b in the second, each
  // with half of the stash. Only the valid bit and the key take part in a match.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic key_equal(input entry_t entry, input logic [KEY_BITS-1:0] key);
    return entry.valid && entry.key == key;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [2:0] valid_count(input logic [WAYS-1:0] valid);
    logic [2:0] count;
    count = '0;
    for (int way = 0; way < WAYS; way++) count += 3'(valid[way]);
    return count;
  endfunction

  function automatic logic [2:0] lowest_clear(input logic [7:0] bits);
    for (int index = 0; index < 8; index++)
      if (!bits[index]) return 3'(index);
    return 3'd0;
  endfunction

  function automatic logic [2:0] encode(input logic [7:0] one_hot);
    logic [2:0] index;
    index = '0;
    for (int position = 0; position < 8; position++)
      if (one_hot[position]) index |= 3'(position);
    return index;
  endfunction

  entry_t [STASH-1:0]    stash;
  entry_t [HALF-1:0]     stash_half;
  logic [KEY_BITS-1:0]   way_key_copy;            // compare key, beside the way comparators
  logic [KEY_BITS-1:0]   stash_key_copy;          // and beside the stash
  logic [WAYS-1:0]       match;
  logic [HALF-1:0]       match_half;
  action_t [WAYS-1:0]    action;
  action_t [HALF-1:0]    action_half;
  logic [2:0]            count, free_way, free_entry;
  logic                  stash_full;
  logic [13:0]           base_a, base_b;

  // The key is loaded once and held for both compare cycles, in one register
  // beside the way comparators and a copy beside the stash. Each stash entry
  // has a comparator of its own, and the half of the stash that counts
  // in a cycle is chosen after the compare, so that no select fans out over
  // the stash's key bits. Only the actions are chosen ahead.
  always_comb
    for (int entry = 0; entry < HALF; entry++)
      stash_half[entry] = compare_b.valid ? stash[entry + HALF] : stash[entry];

  always_ff @(posedge clk) begin
    logic [WAYS-1:0]  valid;
    logic [STASH-1:0] valid_stash;
    if (read.valid) begin
      way_key_copy   <= read.key;
      stash_key_copy <= read.key;
    end

    for (int way = 0; way < WAYS; way++) begin
      match[way]  <= key_equal(fabric[way], way_key_copy) && !collided[way];
      action[way] <= fabric[way].action;
      valid[way]  = fabric[way].valid;
    end
    for (int entry = 0; entry < HALF; entry++) begin
      match_half[entry]  <= compare_b.valid ? key_equal(stash[entry + HALF], stash_key_copy)
                                            : key_equal(stash[entry], stash_key_copy);
      action_half[entry] <= stash_half[entry].action;
    end
    for (int entry = 0; entry < STASH; entry++) valid_stash[entry] = stash[entry].valid;
    count      <= valid_count(valid);
    free_way   <= lowest_clear({2'b11, valid});
    free_entry <= lowest_clear(valid_stash);
    stash_full <= &valid_stash;
    base_a     <= {3'b0, compare_b.set_a, 2'b0} + {4'b0, compare_b.set_a, 1'b0};
    base_b     <= {3'b0, compare_b.set_b, 2'b0} + {4'b0, compare_b.set_b, 1'b0} + 14'(TABLE_SLOTS);
  end

  // TABLE A RESULTS
  logic                  first_found;
  action_t               first_action, first_stash_action;
  logic [2:0]            first_way, first_count, first_free_way;
  logic [HALF-1:0]       first_match_half;

  always_ff @(posedge clk) begin
    action_t selected, selected_stash;
    selected       = '0;
    selected_stash = '0;
    for (int way = 0; way < WAYS; way++)
      if (match[way]) selected |= action[way];
    for (int entry = 0; entry < HALF; entry++)
      if (match_half[entry]) selected_stash |= action_half[entry];
    first_found        <= |match;
    first_action       <= selected;
    first_way          <= encode({2'b0, match});
    first_count        <= count;
    first_free_way     <= free_way;
    first_match_half   <= match_half;
    first_stash_action <= selected_stash;
  end

  // READ SLOT
  // A way is read from fabric, where the other ways hold zero in that cycle.
  // A stash entry is read from a LUT RAM copy of the stash, written a cycle
  // after the stash registers, at an address registered a cycle ahead. The
  // copy is not cleared by reset, so its word counts only while the register's
  // valid bit is set; an entry that is not valid is all zero in the registers.
  // A read slot is a later command than the write, issued at the earliest
  // four cycles after it (command_done, a new command_valid, the hold and the
  // issue), so the copy is always current when it is read; a simulation check
  // compares it with the registers at every read.
  logic                  slot_load;
  logic                  slot_from_stash;
  logic [2:0]            slot_stash_entry;
  entry_t                slot_entry;
  (* ram_style = "distributed" *) entry_t stash_copy [STASH];
  entry_t                stash_copy_word;
  logic                  stash_copy_write;
  logic [2:0]            stash_copy_entry;
  entry_t                stash_data;

  always_ff @(posedge clk) begin
    slot_load        <= first_read || second_read;
    slot_from_stash  <= first_read && read.slot_stash;
    slot_stash_entry <= read.slot_way;
  end

  logic                  copy_write;
  logic [2:0]            copy_entry;
  entry_t                copy_data;

  always_ff @(posedge clk) begin
    copy_write <= stash_copy_write && !reset;
    copy_entry <= stash_copy_entry;
    copy_data  <= stash_data;
  end

  always_ff @(posedge clk)
    if (copy_write) stash_copy[copy_entry] <= copy_data;

  assign stash_copy_word = stash_copy[slot_stash_entry];

  always_ff @(posedge clk) begin
    entry_t picked;
    picked = '0;
    for (int way = 0; way < WAYS; way++)
      picked |= fabric[way];
    if (slot_from_stash && stash[slot_stash_entry].valid)
      picked |= stash_copy_word;
    if (slot_load) slot_entry <= picked;
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!reset && slot_load && slot_from_stash && stash[slot_stash_entry].valid
        && stash_copy_word !== stash[slot_stash_entry])
      $error("flow_table: stash copy of entry %0d differs from its registers at a read slot", slot_stash_entry);
`endif

  // SELECT
  // An insert or delete is reduced here to a target slot and a few flags,
  // so that the decision is a single level of gating.
  action_t               found_action;
  logic                  found, found_table;
  logic [13:0]           found_slot, insert_slot;
  logic                  room, full;
  logic                  target_table_b;
  logic [2:0]            target_way;
  logic [STASH-1:0]      stash_target, stash_found;
  logic [13:0]           count_up, count_down;

  // Insert rule: the less loaded set, table a on a tie, at its lowest free
  // way, then the lowest free stash entry. The chosen set is full only when
  // both are.
  always_ff @(posedge clk) begin
    action_t          selected;
    logic             use_b, any_a, any_b, any_stash;
    logic [2:0]       count_a, count_b, way_b;
    logic [STASH-1:0] match_stash;
    selected = first_action | first_stash_action;
    for (int way = 0; way < WAYS; way++)
      if (match[way]) selected |= action[way];
    for (int entry = 0; entry < HALF; entry++)
      if (match_half[entry]) selected |= action_half[entry];
    match_stash = {match_half, first_match_half};
    way_b     = encode({2'b0, match});
    count_a   = first_count;
    count_b   = count;
    any_a     = first_found;
    any_b     = |match;
    any_stash = |match_stash;
    use_b     = count_b < count_a;

    found_action   <= selected;
    found          <= any_a || any_b || any_stash;
    found_table    <= any_a || any_b;
    found_slot     <= any_a ? base_a + 14'(first_way)
                    : any_b ? base_b + 14'(way_b)
                    :         14'(STASH_BASE) + 14'(encode(match_stash));
    insert_slot    <= !(use_b || count_a != 3'(WAYS)) ? 14'(STASH_BASE) + 14'(free_entry)
                    : use_b ? base_b + 14'(free_way) : base_a + 14'(first_free_way);
    room           <= use_b || count_a != 3'(WAYS);
    full           <= stash_full;
    target_table_b <= (any_a || any_b) ? !any_a : use_b;
    target_way     <= any_a ? first_way : any_b ? way_b
                    : use_b ? free_way : first_free_way;
    stash_target   <= STASH'(1) << free_entry;
    stash_found    <= match_stash;
    count_up       <= entry_count + 1'b1;
    count_down     <= entry_count - 1'b1;
  end

  // DECIDE
  // A command's key and action are taken from the hold, which keeps them
  // until the answer.
  logic     is_lookup, is_insert, is_delete, is_read;
  logic     place_table, place_stash, refused;
  entry_t   new_entry;
  logic     outcome_present;
  action_t  outcome_action;
  logic [STASH-1:0] stash_write;
  logic     skip, last_valid;            // postponed lookup, result in the last register

  assign skip = decide.valid && decide.delayed;

  always_comb begin
    is_lookup   = decide.valid && decide.lookup_command;
    is_insert   = decide.valid && decide.insert;
    is_delete   = decide.valid && decide.remove;
    is_read     = decide.valid && decide.read_slot;
    place_table = is_insert && !found && room;
    place_stash = is_insert && !found && !room && !full;
    refused     = is_insert && !found && !room && full;

    new_entry        = '0;
    new_entry.valid  = 1'b1;
    new_entry.key    = held_key;
    new_entry.action = held_data;

    // At most one stash entry is written: a present key is in one slot, and
    // a new key goes to the stash only when it is in none.
    stash_write = '0;
    for (int entry = 0; entry < STASH; entry++)
      stash_write[entry] = (place_stash && stash_target[entry]) || ((is_insert || is_delete) && stash_found[entry]);
    stash_copy_write = |stash_write;
    stash_copy_entry = encode(stash_write);
    stash_data       = decide.remove ? '0 : new_entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid     <= 1'b0;
      stash           <= '0;
      entry_count     <= '0;
      command_writing <= 1'b0;
      command_done    <= 1'b0;
      last_valid      <= 1'b0;
      flow_valid      <= 1'b0;
    end else begin
      write_valid <= place_table || ((is_insert || is_delete) && found_table);

      for (int entry = 0; entry < STASH; entry++)
        if (stash_write[entry]) stash[entry] <= stash_data;

      if (place_table || place_stash)
        entry_count <= count_up;
      else if (is_delete && found)
        entry_count <= count_down;

      if (issue.valid && (issue.insert || issue.remove)) command_writing <= 1'b1;
      else if (command_done) command_writing <= 1'b0;

      command_done <= decide.valid && decide.command;
      last_valid   <= decide.valid && !decide.command && !skip;
      flow_valid   <= last_valid || skip;
    end

    write_table_b <= target_table_b;
    write_way     <= target_way;
    write_set     <= target_table_b ? decide.set_b : decide.set_a;
    write_entry   <= (reset || !init_done || decide.remove) ? '0 : new_entry;

    if (is_insert || is_delete) begin
      outcome_present <= is_insert && !refused;
      outcome_action  <= held_data;
    end
  end

  // ANSWERS
  // A lookup ahead of a waiting insert answers as the insert will leave the
  // table: present unless the insert is refused.
  action_t lookup_action, last_action;
  logic    lookup_hit, last_hit, ahead_present;

  always_comb begin
    ahead_present = held_operation == OPERATION_INSERT && (found || room || !full);
    lookup_hit    = decide.pending ? outcome_present : decide.live && (decide.ahead ? ahead_present : found);
    lookup_action = !lookup_hit ? '0 : decide.pending ? outcome_action : decide.ahead ? held_data : found_action;
  end

  logic keyed;

  assign keyed = is_lookup || is_insert || is_delete;

  // A lookup that was not postponed spends one cycle in the last register,
  // which keeps every result LATENCY cycles after its parse result.
  always_ff @(posedge clk) begin
    action_t out_action;
    out_action = skip ? lookup_action : last_action;
    last_hit    <= lookup_hit;
    last_action <= lookup_action;

    command_hit     <= keyed ? found : is_read && slot_entry.valid;
    command_refused <= refused;
    result_slot     <= is_read ? held_slot
                     : keyed && found ? found_slot
                     : place_table || place_stash ? insert_slot
                     : '0;
    result_key      <= is_read ? slot_entry.key : held_key;
    result_data     <= is_read ? slot_entry.action : is_insert ? held_data
                     : keyed && found ? found_action : '0;

    flow_hit          <= skip ? lookup_hit : last_hit;
    flow_set_priority <= out_action.set_priority;
    flow_priority     <= out_action.egress_priority;
    flow_set_mask     <= out_action.set_mask;
    flow_mask         <= out_action.mask;
  end

  assign command_finished = decide.valid && decide.command;

endmodule
