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
  output logic                          flow_drop,
  output logic                          flow_set_priority,
  output logic [1:0]                    flow_priority,
  output logic                          flow_set_mask,
  output logic [NUM_PORTS-1:0]          flow_mask,

  // COMMANDS, the next one after command_done
  input  logic                          command_valid,
  input  logic [2:0]                    command_operation,
  input  logic [71:0]                   command_key,
  input  logic [16:0]                   command_data,
  input  logic [13:0]                   command_slot,
  output logic                          command_done,
  output logic                          command_hit,
  output logic                          command_refused,
  output logic [13:0]                   result_slot,
  output logic [71:0]                   result_key,
  output logic [16:0]                   result_data,
  output logic [13:0]                   entry_count
);

  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY     = 7;                   // parse result to flow result, cycles
  /* verilator lint_on UNUSEDPARAM */
  localparam int SETS        = 512;
  localparam int SET_BITS    = 9;
  localparam int WAYS        = 6;
  localparam int STASH       = 8;
  localparam int KEY_BITS    = 72;
  localparam int ENTRY_BITS  = 108;
  localparam int TABLE_SLOTS = SETS * WAYS;         // 3,072
  localparam int STASH_BASE  = 2 * TABLE_SLOTS;     // 6,144

  localparam logic [2:0] OPERATION_LOOKUP = 3'd1;
  localparam logic [2:0] OPERATION_INSERT = 3'd2;
  localparam logic [2:0] OPERATION_DELETE = 3'd3;
  localparam logic [2:0] OPERATION_READ   = 3'd4;

  typedef struct packed {
    logic                  drop;
    logic                  set_mask;
    logic [NUM_PORTS-1:0]  mask;
    logic                  set_priority;
    logic [1:0]            egress_priority;
  } action_t;

  typedef struct packed {
    logic [17:0]           spare;
    logic                  valid;
    logic [KEY_BITS-1:0]   key;
    action_t               action;
  } entry_t;

  typedef struct packed {
    logic                  valid;
    logic                  command;
    logic                  live;          // issued after both tables were cleared
    logic                  lookup_command;
    logic                  insert;
    logic                  remove;
    logic                  read_slot;
    logic [KEY_BITS-1:0]   key;
    action_t               data;
    logic [13:0]           slot;          // read slot
    logic                  slot_table_b;
    logic                  slot_stash;
    logic                  slot_outside;  // past the last stash entry
    logic [2:0]            slot_way;      // way, or stash entry
    logic [SET_BITS-1:0]   set_a;
    logic [SET_BITS-1:0]   set_b;
    logic                  pending;       // an older insert or delete of this key has not been written
    logic [WAYS-1:0]       collision_a;   // way read while it was written
    logic [WAYS-1:0]       collision_b;
  } operation_t;

  // INITIALISATION
  logic [SET_BITS:0] init_count;

  assign init_done = init_count[SET_BITS];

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
    lookup_key = {result.port, lookup_vid, result.ethertype,
                  result.l3 != L3_OTHER ? result.ip_protocol : 8'd0,
                  result.l4_valid ? {result.l4_source, result.l4_destination} : 32'd0};
  end

  // COMMAND HOLD
  // A command is held until it enters the pipeline and kept until it is
  // answered. A read slot first divides its slot number by six, one quotient
  // bit per cycle, which takes 12 cycles of the 64 allowed.
  typedef enum logic [1:0] {COMMAND_IDLE, COMMAND_DIVIDE, COMMAND_WAIT, COMMAND_RUN} command_state_t;

  command_state_t       command_state;
  logic [2:0]           held_operation;
  logic [KEY_BITS-1:0]  held_key;
  action_t              held_data;
  logic [13:0]          held_slot;
  logic                 held_table_b, held_stash, held_outside;
  logic [11:0]          quotient;              // slot within its table, then its set
  logic [2:0]           remainder;
  logic [3:0]           divide_count;
  logic [3:0]           partial;
  logic                 command_direct, take_command, command_finished;

  assign partial        = {remainder, quotient[11]};
  assign command_direct = command_valid && command_state == COMMAND_IDLE && command_operation != OPERATION_READ;
  assign take_command   = !result_valid && init_done && (command_state == COMMAND_WAIT || command_direct);

  always_ff @(posedge clk) begin
    if (reset) begin
      command_state <= COMMAND_IDLE;
    end else begin
      case (command_state)
        COMMAND_IDLE:
          if (command_valid) begin
            if (take_command)                             command_state <= COMMAND_RUN;
            else if (command_operation == OPERATION_READ) command_state <= COMMAND_DIVIDE;
            else                                          command_state <= COMMAND_WAIT;
          end
        COMMAND_DIVIDE:
          if (divide_count == 4'd1) command_state <= COMMAND_WAIT;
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
      divide_count   <= 4'd12;
    end else if (command_state == COMMAND_DIVIDE) begin
      quotient     <= {quotient[10:0], partial >= 4'd6};
      remainder    <= partial >= 4'd6 ? 3'(partial - 4'd6) : partial[2:0];
      divide_count <= divide_count - 1'b1;
    end
  end

  // FRONT
  // A lookup always takes the front register, and a command takes it in a
  // cycle without one. A command given in a cycle without a lookup goes
  // straight in, so every lookup after command_valid sees its result.
  operation_t front;
  logic       command_from_hold;
  logic [2:0] operation;

  assign command_from_hold = command_state == COMMAND_WAIT;
  assign operation         = command_from_hold ? held_operation : command_operation;

  always_ff @(posedge clk) begin
    if (reset) front.valid <= 1'b0;
    else       front.valid <= result_valid || take_command;

    front.command        <= !result_valid;
    front.live           <= init_done;
    front.lookup_command <= !result_valid && operation == OPERATION_LOOKUP;
    front.insert         <= !result_valid && operation == OPERATION_INSERT;
    front.remove         <= !result_valid && operation == OPERATION_DELETE;
    front.read_slot      <= !result_valid && operation == OPERATION_READ;
    front.key            <= result_valid ? lookup_key : command_from_hold ? held_key : command_key;
    front.data           <= command_from_hold ? held_data : action_t'(command_data);
    front.slot           <= held_slot;
    front.slot_table_b   <= held_table_b;
    front.slot_stash     <= held_stash;
    front.slot_outside   <= held_outside;
    front.slot_way       <= held_stash ? held_slot[2:0] : remainder;
    front.set_a          <= quotient[SET_BITS-1:0];
    front.set_b          <= quotient[SET_BITS-1:0];
    front.pending        <= 1'b0;
    front.collision_a    <= '0;
    front.collision_b    <= '0;
  end

  // HASH
  operation_t            issue;
  logic [2*SET_BITS-1:0] front_hashes;

  set_hash #(.KEY_BITS(KEY_BITS), .SET_BITS(SET_BITS)) u_front_hash (
    .key    (front.key),
    .hashes (front_hashes)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      issue.valid <= 1'b0;
    end else begin
      issue <= front;
      if (!front.read_slot) begin
        issue.set_a <= front_hashes[SET_BITS-1:0];
        issue.set_b <= front_hashes[2*SET_BITS-1:SET_BITS];
      end
    end
  end

  // PIPELINE REGISTERS
  // An insert or delete is written five cycles after its read. A lookup that
  // reads in those cycles notes whether it has the same key, and then takes
  // the command's outcome instead of the table's. Any other key's result is
  // unchanged by the write, because an insert only fills a free slot or the
  // slot of its own key. For the same reason a way that is read while it is
  // written is left out of the lookup's compare.
  /* verilator lint_off UNUSEDSIGNAL */
  operation_t read, compare, select, decide;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 command_writing;       // insert or delete read, not yet written
  logic                 write_valid;
  logic                 write_table_b;
  logic [2:0]           write_way;
  logic [SET_BITS-1:0]  write_set;
  entry_t               write_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      read.valid    <= 1'b0;
      compare.valid <= 1'b0;
      select.valid  <= 1'b0;
      decide.valid  <= 1'b0;
    end else begin
      read             <= issue;
      read.pending     <= !issue.command && command_writing && issue.key == held_key;
      read.collision_a <= (write_valid && !write_table_b && write_set == issue.set_a) ? WAYS'(1) << write_way : '0;
      read.collision_b <= (write_valid && write_table_b && write_set == issue.set_b) ? WAYS'(1) << write_way : '0;
      compare          <= read;
      select           <= compare;
      decide           <= select;
    end
  end

  // TABLE MEMORIES
  // One 512 x 108 memory per way, cleared after reset with write_entry held
  // at zero. Reads are registered once more in fabric.
  entry_t [WAYS-1:0]     read_a, read_b;
  entry_t [WAYS-1:0]     fabric_a, fabric_b;

  for (genvar way = 0; way < WAYS; way++) begin : ways
    ram_1r1w #(.WIDTH(ENTRY_BITS), .DEPTH(SETS), .UNDEFINED_COLLISION(1'b1)) memory_a (
      .clk           (clk),
      .write_enable  (!init_done || (write_valid && !write_table_b && write_way == 3'(way))),
      .write_address (init_done ? write_set : init_count[SET_BITS-1:0]),
      .write_data    (write_entry),
      .read_enable   (1'b1),
      .read_address  (issue.set_a),
      .read_data     (read_a[way])
    );

    ram_1r1w #(.WIDTH(ENTRY_BITS), .DEPTH(SETS), .UNDEFINED_COLLISION(1'b1)) memory_b (
      .clk           (clk),
      .write_enable  (!init_done || (write_valid && write_table_b && write_way == 3'(way))),
      .write_address (init_done ? write_set : init_count[SET_BITS-1:0]),
      .write_data    (write_entry),
      .read_enable   (1'b1),
      .read_address  (issue.set_b),
      .read_data     (read_b[way])
    );
  end

  // SLOT BASES
  logic [13:0] read_base_a, read_base_b, compare_base_a, compare_base_b;

  assign read_base_a = {3'b0, read.set_a, 2'b0} + {4'b0, read.set_a, 1'b0};
  assign read_base_b = {3'b0, read.set_b, 2'b0} + {4'b0, read.set_b, 1'b0} + 14'(TABLE_SLOTS);

  always_ff @(posedge clk) begin
    fabric_a       <= read_a;
    fabric_b       <= read_b;
    compare_base_a <= read_base_a;
    compare_base_b <= read_base_b;
  end

  // COMPARE
  // Only the valid bit and the key take part in a match.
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
  logic [WAYS-1:0]       match_a, match_b;
  logic [STASH-1:0]      match_stash;
  action_t [WAYS-1:0]    action_a, action_b;
  action_t [STASH-1:0]   action_stash;
  logic [2:0]            count_a, count_b;
  logic [2:0]            free_way_a, free_way_b, free_entry;
  logic                  stash_full;
  entry_t                slot_entry_a, slot_entry_b, slot_entry_stash;
  logic [13:0]           select_base_a, select_base_b;

  logic [WAYS-1:0]       collided_a, collided_b;

  assign collided_a = compare.collision_a;
  assign collided_b = compare.collision_b;

  always_ff @(posedge clk) begin
    logic [WAYS-1:0]  valid_a, valid_b;
    logic [STASH-1:0] valid_stash;
    for (int way = 0; way < WAYS; way++) begin
      match_a[way]  <= key_equal(fabric_a[way], compare.key) && !collided_a[way];
      match_b[way]  <= key_equal(fabric_b[way], compare.key) && !collided_b[way];
      action_a[way] <= fabric_a[way].action;
      action_b[way] <= fabric_b[way].action;
      valid_a[way]  = fabric_a[way].valid;
      valid_b[way]  = fabric_b[way].valid;
    end
    for (int entry = 0; entry < STASH; entry++) begin
      match_stash[entry]  <= key_equal(stash[entry], compare.key);
      action_stash[entry] <= stash[entry].action;
      valid_stash[entry]  = stash[entry].valid;
    end
    count_a          <= valid_count(valid_a);
    count_b          <= valid_count(valid_b);
    free_way_a       <= lowest_clear({2'b11, valid_a});
    free_way_b       <= lowest_clear({2'b11, valid_b});
    free_entry       <= lowest_clear(valid_stash);
    stash_full       <= &valid_stash;
    slot_entry_a     <= fabric_a[compare.slot_way];
    slot_entry_b     <= fabric_b[compare.slot_way];
    slot_entry_stash <= stash[compare.slot_way];
    select_base_a    <= compare_base_a;
    select_base_b    <= compare_base_b;
  end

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
  /* verilator lint_off UNUSEDSIGNAL */
  entry_t                slot_entry;                // spare bits unused
  /* verilator lint_on UNUSEDSIGNAL */

  // Insert rule: the less loaded set, table a on a tie, at its lowest free
  // way, then the lowest free stash entry. The chosen set is full only when
  // both are.
  always_ff @(posedge clk) begin
    action_t selected;
    logic    use_b, any_a, any_b, any_stash;
    selected = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (match_a[way]) selected |= action_a[way];
      if (match_b[way]) selected |= action_b[way];
    end
    for (int entry = 0; entry < STASH; entry++)
      if (match_stash[entry]) selected |= action_stash[entry];
    any_a     = |match_a;
    any_b     = |match_b;
    any_stash = |match_stash;
    use_b     = count_b < count_a;

    found_action   <= selected;
    found          <= any_a || any_b || any_stash;
    found_table    <= any_a || any_b;
    found_slot     <= any_a ? select_base_a + 14'(encode({2'b0, match_a}))
                    : any_b ? select_base_b + 14'(encode({2'b0, match_b}))
                    :         14'(STASH_BASE) + 14'(encode(match_stash));
    insert_slot    <= !(use_b || count_a != 3'(WAYS)) ? 14'(STASH_BASE) + 14'(free_entry)
                    : use_b ? select_base_b + 14'(free_way_b) : select_base_a + 14'(free_way_a);
    room           <= use_b || count_a != 3'(WAYS);
    full           <= stash_full;
    target_table_b <= (any_a || any_b) ? !any_a : use_b;
    target_way     <= any_a ? encode({2'b0, match_a}) : any_b ? encode({2'b0, match_b})
                    : use_b ? free_way_b : free_way_a;
    stash_target   <= STASH'(1) << free_entry;
    stash_found    <= match_stash;
    count_up       <= entry_count + 1'b1;
    count_down     <= entry_count - 1'b1;

    slot_entry     <= select.slot_outside ? '0 : select.slot_stash ? slot_entry_stash
                    : select.slot_table_b ? slot_entry_b : slot_entry_a;
  end

  // DECIDE
  logic     is_lookup, is_insert, is_delete, is_read;
  logic     place_table, place_stash, refused;
  entry_t   new_entry;
  logic     outcome_present;
  action_t  outcome_action;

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
    new_entry.key    = decide.key;
    new_entry.action = decide.data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid     <= 1'b0;
      stash           <= '0;
      entry_count     <= '0;
      command_writing <= 1'b0;
      command_done    <= 1'b0;
      flow_valid      <= 1'b0;
    end else begin
      write_valid <= place_table || ((is_insert || is_delete) && found_table);

      for (int entry = 0; entry < STASH; entry++)
        if ((place_stash && stash_target[entry]) || ((is_insert || is_delete) && stash_found[entry]))
          stash[entry] <= decide.remove ? '0 : new_entry;

      if (place_table || place_stash)
        entry_count <= count_up;
      else if (is_delete && found)
        entry_count <= count_down;

      if (issue.valid && (issue.insert || issue.remove)) command_writing <= 1'b1;
      else if (command_done) command_writing <= 1'b0;

      command_done <= decide.valid && decide.command;
      flow_valid   <= decide.valid && !decide.command;
    end

    write_table_b <= target_table_b;
    write_way     <= target_way;
    write_set     <= target_table_b ? decide.set_b : decide.set_a;
    write_entry   <= (reset || !init_done || decide.remove) ? '0 : new_entry;

    if (is_insert || is_delete) begin
      outcome_present <= is_insert && !refused;
      outcome_action  <= decide.data;
    end
  end

  // ANSWERS
  action_t lookup_action;
  logic    lookup_hit;

  always_comb begin
    lookup_hit    = decide.pending ? outcome_present : found && decide.live;
    lookup_action = !lookup_hit ? '0 : decide.pending ? outcome_action : found_action;
  end

  logic keyed;

  assign keyed = is_lookup || is_insert || is_delete;

  always_ff @(posedge clk) begin
    command_hit     <= keyed ? found : is_read && slot_entry.valid;
    command_refused <= refused;
    result_slot     <= is_read ? decide.slot
                     : keyed && found ? found_slot
                     : place_table || place_stash ? insert_slot
                     : '0;
    result_key      <= is_read ? slot_entry.key : decide.key;
    result_data     <= is_read ? slot_entry.action : is_insert ? decide.data
                     : keyed && found ? found_action : '0;

    flow_hit          <= lookup_hit;
    flow_drop         <= lookup_action.drop;
    flow_set_priority <= lookup_action.set_priority;
    flow_priority     <= lookup_action.egress_priority;
    flow_set_mask     <= lookup_action.set_mask;
    flow_mask         <= lookup_action.mask;
  end

  assign command_finished = decide.valid && decide.command;

endmodule
