// Station address table: two hashed tables of four-way sets and a stash, with learning, aging and register commands.
module address_table
  import switch_pkg::*;
#(
  parameter int CORE_HZ = 78_125_000    // core clock, sets the pace of the aging sweep
) (
  input  logic                  clk,
  input  logic                  reset,
  output logic                  init_done,
  input  logic [15:0]           aging_time,       // seconds per sweep, 0 turns aging off

  // REQUESTS, at most one every two cycles
  input  logic                  request_valid,
  input  logic [11:0]           request_vid,
  input  logic [47:0]           request_destination,
  input  logic [47:0]           request_source,
  input  logic [PORT_BITS-1:0]  request_port,
  input  logic                  request_learn,

  // RESPONSES, in request order
  output logic                  response_valid,
  output logic                  response_hit,
  output logic [PORT_BITS-1:0]  response_port,
  output logic                  response_learned,

  // COMMANDS, one at a time
  input  logic                  command_valid,
  input  logic [2:0]            command_operation,
  input  logic [59:0]           command_key,      // {vid, mac}
  input  logic [4:0]            command_data,     // {static, port}
  input  logic [13:0]           command_slot,
  output logic                  command_done,
  output logic                  command_hit,
  output logic                  command_refused,
  output logic [13:0]           result_slot,
  output logic [59:0]           result_key,
  output logic [5:0]            result_data,      // {age, static, port}

  output logic [13:0]           entry_count,
  output logic [31:0]           refused_count
);

  localparam int SETS        = 1024;
  localparam int SET_BITS    = 10;
  localparam int WAYS        = 4;
  localparam int STASH       = 8;
  localparam int ENTRY_BITS  = 72;
  localparam int KEY_BITS    = 60;
  localparam int SLOT_BITS   = 14;

  localparam logic [2:0] COMMAND_LOOKUP = 3'd1;
  localparam logic [2:0] COMMAND_WRITE  = 3'd2;
  localparam logic [2:0] COMMAND_DELETE = 3'd3;
  localparam logic [2:0] COMMAND_READ   = 3'd4;

  typedef struct packed {
    logic [4:0]            spare;
    logic                  valid;
    logic                  fixed;        // static entry, never aged or moved
    logic                  age;
    logic [PORT_BITS-1:0]  port;
    logic [11:0]           vid;
    logic [47:0]           mac;
  } entry_t;

  typedef entry_t [WAYS-1:0] set_t;

  typedef struct packed {
    logic                  valid;
    logic                  frame;        // lookup and learn
    logic                  visit;        // aging visit
    logic                  command;
    logic                  live;         // issued after initialisation
    logic                  learn;
    logic                  lookup;
    logic                  write;
    logic                  remove;       // delete command
    logic                  read;
    logic                  fixed;        // static bit of a write
    logic [PORT_BITS-1:0]  port;
    logic [KEY_BITS-1:0]   destination_key;
    logic [KEY_BITS-1:0]   source_key;   // command key too
    logic [SLOT_BITS-1:0]  slot;         // slot of a read
    logic [SET_BITS-1:0]   destination_a;
    logic [SET_BITS-1:0]   destination_b;
    logic [SET_BITS-1:0]   source_a;     // set of a visit or read in both tables
    logic [SET_BITS-1:0]   source_b;
    logic                  table_b;      // table of a visit
  } operation_t;

  // Only the valid bit and the key take part in a match.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic key_equal(input entry_t entry, input logic [KEY_BITS-1:0] key);
    return entry.valid && {entry.vid, entry.mac} == key;
  endfunction

  function automatic logic removable(input entry_t entry);
    return entry.valid && !entry.fixed && !entry.age;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic entry_t aged(input entry_t entry);
    entry_t older;
    older = entry;
    if (entry.valid && !entry.fixed) begin
      if (entry.age) older.age = 1'b0;
      else           older     = '0;
    end
    return older;
  endfunction

  // A write of a present key keeps its age. Icarus cannot assign one field
  // of a packed array element under a variable index, hence the function.
  function automatic entry_t rewritten(input entry_t entry, input logic keep_age, input logic age);
    entry_t kept;
    kept = entry;
    if (keep_age) kept.age = age;
    return kept;
  endfunction

  // INITIALISATION
  logic [SET_BITS:0] init_count;

  assign init_done = init_count[SET_BITS];

  always_ff @(posedge clk) begin
    if (reset)           init_count <= '0;
    else if (!init_done) init_count <= init_count + 1'b1;
  end

  // AGING TIMER
  // One tick every CORE_HZ / 2,048 cycles, the remainder carried from tick
  // to tick so that the average is exact. A visit is due every aging_time
  // ticks, and 2,048 visits cover both tables.
  localparam int FRACTION_BITS = $clog2(CORE_HZ + 2048);

  logic [FRACTION_BITS-1:0] tick_fraction;
  logic [FRACTION_BITS-1:0] fraction_next;
  logic                     tick;
  logic [16:0]              ticks_next;
  logic [15:0]              visit_ticks;
  logic                     visit_due;
  logic [SET_BITS:0]        visit_index;          // table b in the top bit

  assign fraction_next = tick_fraction + FRACTION_BITS'(2048);
  assign tick          = fraction_next >= FRACTION_BITS'(CORE_HZ);
  assign ticks_next    = {1'b0, visit_ticks} + 17'd1;

  // REQUEST AND COMMAND HOLD
  // Slots start on even cycles. A request that comes on an odd cycle waits
  // here for one cycle, and one register is enough at one request per two.
  // A command takes the first slot with no frame, ahead of an aging visit.
  operation_t held, command_held;
  logic       slot_phase;
  logic       command_pending;
  logic [2*SET_BITS-1:0] destination_hashes, source_hashes, command_hashes;

  set_hash #(.KEY_BITS(KEY_BITS), .SET_BITS(SET_BITS)) u_destination_hash (
    .key    ({request_vid, request_destination}),
    .hashes (destination_hashes)
  );

  set_hash #(.KEY_BITS(KEY_BITS), .SET_BITS(SET_BITS)) u_source_hash (
    .key    ({request_vid, request_source}),
    .hashes (source_hashes)
  );

  set_hash #(.KEY_BITS(KEY_BITS), .SET_BITS(SET_BITS)) u_command_hash (
    .key    (command_key),
    .hashes (command_hashes)
  );

  // Every stage carries the whole operation, synthesis drops what a stage
  // no longer reads.
  /* verilator lint_off UNUSEDSIGNAL */
  operation_t issue, stage1, stage2, stage3, stage4;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       start_frame, start_command, start_visit;

  assign start_frame   = !slot_phase && held.valid;
  assign start_command = !slot_phase && !held.valid && command_pending && init_done;
  assign start_visit   = !slot_phase && !held.valid && !command_pending && visit_due && init_done;

  always_comb begin
    issue       = held;
    issue.valid = start_frame;
    issue.live  = init_done;
    issue.learn = held.learn & init_done;
    if (start_command) begin
      issue       = command_held;
      issue.valid = 1'b1;
    end
    if (start_visit) begin
      issue          = '0;
      issue.valid    = 1'b1;
      issue.visit    = 1'b1;
      issue.live     = 1'b1;
      issue.source_a = visit_index[SET_BITS-1:0];
      issue.source_b = visit_index[SET_BITS-1:0];
      issue.table_b  = visit_index[SET_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held.valid      <= 1'b0;
      command_pending <= 1'b0;
      slot_phase      <= 1'b0;
      tick_fraction   <= '0;
      visit_ticks     <= '0;
      visit_due       <= 1'b0;
      visit_index     <= '0;
    end else begin
      slot_phase <= ~slot_phase;

      if (request_valid) begin
        held                 <= '0;
        held.valid           <= 1'b1;
        held.frame           <= 1'b1;
        held.live            <= 1'b1;
        held.learn           <= request_learn;
        held.port            <= request_port;
        held.destination_key <= {request_vid, request_destination};
        held.source_key      <= {request_vid, request_source};
        held.destination_a   <= destination_hashes[SET_BITS-1:0];
        held.destination_b   <= destination_hashes[2*SET_BITS-1:SET_BITS];
        held.source_a        <= source_hashes[SET_BITS-1:0];
        held.source_b        <= source_hashes[2*SET_BITS-1:SET_BITS];
      end else if (start_frame) begin
        held.valid <= 1'b0;
      end

      if (command_valid)      command_pending <= 1'b1;
      else if (start_command) command_pending <= 1'b0;

      // Timer
      tick_fraction <= tick ? fraction_next - FRACTION_BITS'(CORE_HZ) : fraction_next;
      if (start_visit) begin
        visit_due   <= 1'b0;
        visit_index <= visit_index + 1'b1;
      end
      if (aging_time == '0) begin
        visit_ticks <= '0;
        visit_due   <= 1'b0;
      end else if (tick) begin
        if (ticks_next >= {1'b0, aging_time}) begin
          visit_ticks <= '0;
          visit_due   <= 1'b1;
        end else begin
          visit_ticks <= ticks_next[15:0];
        end
      end
    end

    if (command_valid) begin
      command_held                 <= '0;
      command_held.command         <= 1'b1;
      command_held.live            <= 1'b1;
      command_held.lookup          <= command_operation == COMMAND_LOOKUP;
      command_held.write           <= command_operation == COMMAND_WRITE;
      command_held.remove          <= command_operation == COMMAND_DELETE;
      command_held.read            <= command_operation == COMMAND_READ;
      command_held.fixed           <= command_data[4];
      command_held.port            <= command_data[PORT_BITS-1:0];
      command_held.destination_key <= command_key;
      command_held.source_key      <= command_key;
      command_held.slot            <= command_slot;
      command_held.table_b         <= command_slot[12];
      if (command_operation == COMMAND_READ) begin
        command_held.source_a <= command_slot[SET_BITS+1:2];
        command_held.source_b <= command_slot[SET_BITS+1:2];
      end else begin
        command_held.source_a <= command_hashes[SET_BITS-1:0];
        command_held.source_b <= command_hashes[2*SET_BITS-1:SET_BITS];
      end
    end
  end

  // PIPELINE REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      stage1.valid <= 1'b0;
      stage2.valid <= 1'b0;
      stage3.valid <= 1'b0;
      stage4.valid <= 1'b0;
    end else begin
      stage1 <= issue;
      stage2 <= stage1;
      stage3 <= stage2;
      stage4 <= stage3;
    end
  end

  // TABLE MEMORIES
  // Destination sets are read at the slot start and source or aging sets one
  // cycle later. Each read is registered once more in fabric, and a set that
  // the read missed replaces the memory word on its way into that register.
  logic                  write_pending;        // recent set goes to memory this cycle
  logic                  recent_valid;
  logic                  recent_table_b;
  logic [SET_BITS-1:0]   recent_index_a, recent_index_b;
  set_t                  recent_set_a, recent_set_b;

  logic [SET_BITS-1:0]   read_index_a, read_index_b;
  logic                  write_a, write_b;
  set_t                  read_a, read_b;
  set_t                  fabric_a, fabric_b;
  logic [1:0][WAYS-1:0][PORT_BITS-1:0] memory_destination_ports;

  // A read of the set being written returns an undefined word, so no bypass
  // is built around the block RAMs. Such a read always takes a forwarded set
  // below instead of the memory data.
  assign write_a      = !init_done || (write_pending && !recent_table_b);
  assign write_b      = !init_done || (write_pending && recent_table_b);

  ram_1r1w #(.WIDTH(WAYS * ENTRY_BITS), .DEPTH(SETS), .UNDEFINED_COLLISION(1'b1)) memory_a (
    .clk           (clk),
    .write_enable  (write_a),
    .write_address (init_done ? recent_index_a : init_count[SET_BITS-1:0]),
    .write_data    (init_done ? recent_set_a : '0),
    .read_enable   (1'b1),
    .read_address  (read_index_a),
    .read_data     (read_a)
  );

  ram_1r1w #(.WIDTH(WAYS * ENTRY_BITS), .DEPTH(SETS), .UNDEFINED_COLLISION(1'b1)) memory_b (
    .clk           (clk),
    .write_enable  (write_b),
    .write_address (init_done ? recent_index_b : init_count[SET_BITS-1:0]),
    .write_data    (init_done ? recent_set_b : '0),
    .read_enable   (1'b1),
    .read_address  (read_index_b),
    .read_data     (read_b)
  );

  // The read address is registered one cycle ahead, which keeps the issue
  // choice off the block RAM address inputs. A slot start reads the held
  // frame's destination sets whether or not a frame starts, and only a frame
  // uses them.
  always_ff @(posedge clk) begin
    if (slot_phase) begin
      read_index_a <= request_valid ? destination_hashes[SET_BITS-1:0] : held.destination_a;
      read_index_b <= request_valid ? destination_hashes[2*SET_BITS-1:SET_BITS] : held.destination_b;
    end else begin
      read_index_a <= issue.source_a;
      read_index_b <= issue.source_b;
    end
  end

  // FORWARDING
  // A slot's reads miss the set writes of the two slots before it. The
  // destination words, registered in the odd cycle, take the set in recent
  // (slot s - 4). The source words, registered in the even cycle, take the set
  // that slot s - 2 decides in that cycle, or else the one in recent. Slot
  // s - 2 decides too late for the destination words, so their matches are
  // patched in the compare step instead.
  //
  // The selects are registered a cycle ahead, with a copy for each way so
  // that no select spans the RAM row. The set of slot s - 2 is taken whether
  // or not it writes, because an operation that writes nothing leaves its set
  // as it read it. An aging visit ages the set of the other table too without
  // writing it, and an operation before init_done read a set that may not be
  // cleared yet, so neither of those is taken.
  set_t                  new_set_a, new_set_b;
  logic                  new_write, new_table_b;
  logic [1:0][WAYS-1:0]  take_decided_copy, take_recent_copy;
  logic [1:0]            destination_same_written;

  always_ff @(posedge clk) begin
    for (int way = 0; way < WAYS; way++) begin
      if (slot_phase) begin
        take_decided_copy[0][way] <= stage3.valid && stage3.live && !(stage3.visit && stage3.table_b)
                                     && stage3.source_a == stage1.source_a;
        take_decided_copy[1][way] <= stage3.valid && stage3.live && !(stage3.visit && !stage3.table_b)
                                     && stage3.source_b == stage1.source_b;
        take_recent_copy[0][way]  <= recent_valid && !recent_table_b && recent_index_a == stage1.source_a;
        take_recent_copy[1][way]  <= recent_valid && recent_table_b && recent_index_b == stage1.source_b;
      end else begin
        take_decided_copy[0][way] <= 1'b0;
        take_decided_copy[1][way] <= 1'b0;
        take_recent_copy[0][way]  <= new_write && !new_table_b && stage4.source_a == held.destination_a;
        take_recent_copy[1][way]  <= new_write && new_table_b && stage4.source_b == held.destination_b;
      end
    end
    destination_same_written <= {stage2.destination_b == stage4.source_b,
                                 stage2.destination_a == stage4.source_a};
  end

  always_ff @(posedge clk) begin
    for (int way = 0; way < WAYS; way++) begin
      fabric_a[way] <= take_decided_copy[0][way] ? new_set_a[way]
                     : take_recent_copy[0][way]  ? recent_set_a[way] : read_a[way];
      fabric_b[way] <= take_decided_copy[1][way] ? new_set_b[way]
                     : take_recent_copy[1][way]  ? recent_set_b[way] : read_b[way];
    end
  end

  // COMPARE
  // One comparator bank serves both keys: the destination key in the even
  // cycle and the source key in the odd one. Each table and the stash have
  // their own copy of the key register, placed beside their comparators.
  entry_t [STASH-1:0]    stash;
  logic [KEY_BITS-1:0]   key_a_copy, key_b_copy, key_stash_copy;
  logic [1:0][WAYS-1:0]  way_match;
  logic [STASH-1:0]      stash_match;

  always_ff @(posedge clk) begin
    key_a_copy     <= slot_phase ? stage1.destination_key : stage2.source_key;
    key_b_copy     <= slot_phase ? stage1.destination_key : stage2.source_key;
    key_stash_copy <= slot_phase ? stage1.destination_key : stage2.source_key;
  end

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      way_match[0][way] = key_equal(fabric_a[way], key_a_copy);
      way_match[1][way] = key_equal(fabric_b[way], key_b_copy);
    end
    for (int slot = 0; slot < STASH; slot++)
      stash_match[slot] = key_equal(stash[slot], key_stash_copy);
  end

  // Destination results, held for the patch
  logic [1:0][WAYS-1:0]  memory_destination_match;
  logic [STASH-1:0]      base_stash_destination_match;
  logic                  writer_destination_match;

  always_ff @(posedge clk) begin
    memory_destination_match     <= way_match;
    base_stash_destination_match <= stash_match;
    writer_destination_match     <= stage2.destination_key == stage4.source_key;
    for (int way = 0; way < WAYS; way++) begin
      memory_destination_ports[0][way] <= fabric_a[way].port;
      memory_destination_ports[1][way] <= fabric_b[way].port;
    end
  end

  function automatic logic [2:0] valid_count(input set_t set);
    logic [2:0] count;
    count = '0;
    for (int way = 0; way < WAYS; way++) count += 3'(set[way].valid);
    return count;
  endfunction

  function automatic logic [WAYS-1:0] first_free_way(input set_t set);
    for (int way = 0; way < WAYS; way++)
      if (!set[way].valid) return WAYS'(1) << way;
    return '0;
  endfunction

  function automatic logic [STASH-1:0] fixed_slots(input entry_t [STASH-1:0] entries);
    logic [STASH-1:0] fixed;
    for (int slot = 0; slot < STASH; slot++) fixed[slot] = entries[slot].fixed;
    return fixed;
  endfunction

  function automatic logic [STASH-1:0] first_free_slot(input entry_t [STASH-1:0] entries);
    for (int slot = 0; slot < STASH; slot++)
      if (!entries[slot].valid) return STASH'(1) << slot;
    return '0;
  endfunction

  // What the deciding slot changed, for the patch
  logic [1:0][WAYS-1:0]  last_put, last_removed;
  logic [STASH-1:0]      last_stash_put, last_stash_removed;
  logic                  last_written_valid;

  logic [1:0]            patch;
  set_t                  source_set_a, source_set_b;
  logic [1:0][WAYS-1:0]  source_match, source_modify, destination_match;
  logic [1:0][WAYS-1:0][PORT_BITS-1:0] destination_ports;
  logic [STASH-1:0]      stash_source_match, stash_destination_match;
  logic                  modifying, inserting;

  always_comb begin
    source_set_a       = fabric_a;
    source_set_b       = fabric_b;
    source_match       = way_match;
    stash_source_match = stash_match;

    // The destination set is the one slot s - 2 wrote. The tables are written
    // out because Icarus rejects two variable packed indices.
    patch = {recent_valid && recent_table_b && destination_same_written[1],
             recent_valid && !recent_table_b && destination_same_written[0]};
    for (int way = 0; way < WAYS; way++) begin
      destination_match[0][way] = !patch[0] ? memory_destination_match[0][way]
                                : last_put[0][way] ? last_written_valid && writer_destination_match
                                : memory_destination_match[0][way] && !last_removed[0][way];
      destination_match[1][way] = !patch[1] ? memory_destination_match[1][way]
                                : last_put[1][way] ? last_written_valid && writer_destination_match
                                : memory_destination_match[1][way] && !last_removed[1][way];
      destination_ports[0][way] = patch[0] ? recent_set_a[way].port : memory_destination_ports[0][way];
      destination_ports[1][way] = patch[1] ? recent_set_b[way].port : memory_destination_ports[1][way];
    end
    for (int slot = 0; slot < STASH; slot++)
      stash_destination_match[slot] =
          last_stash_put[slot] ? last_written_valid && writer_destination_match
                               : base_stash_destination_match[slot] && !last_stash_removed[slot];

    // A learn leaves static entries alone, a write or delete does not
    modifying = stage3.valid && stage3.live && (stage3.learn || stage3.write || stage3.remove);
    inserting = stage3.valid && stage3.live && (stage3.learn || stage3.write);
    for (int way = 0; way < WAYS; way++) begin
      source_modify[0][way] = source_match[0][way] && modifying && !(stage3.learn && source_set_a[way].fixed);
      source_modify[1][way] = source_match[1][way] && modifying && !(stage3.learn && source_set_b[way].fixed);
    end
  end

  // Everything the decision needs is reduced to a few bits here, one cycle
  // ahead, because the set it writes must reach the next slot's source words
  // in the same cycle.
  set_t                  decide_set_a, decide_set_b;
  logic                  decide_inserting;
  logic                  found_a, found_b, found_stash;
  logic [1:0][WAYS-1:0]  decide_match;
  logic [STASH-1:0]      decide_stash_match;
  logic [1:0][WAYS-1:0]  decide_modify;                       // matches that this operation rewrites
  logic [STASH-1:0]      decide_stash_modify;
  logic [1:0][WAYS-1:0]  decide_removable;                    // entries that an aging visit removes
  logic                  insert_a, insert_b, insert_stash;    // where a new station would go
  logic [WAYS-1:0]       free_way_a, free_way_b;
  logic [STASH-1:0]      free_slot;
  logic [1:0][WAYS-1:0]  lookup_match;
  logic [STASH-1:0]      lookup_stash_match;
  logic [1:0][WAYS-1:0][PORT_BITS-1:0] lookup_ports;
  logic [1:0][WAYS-1:0]  read_way;                            // slot of a read command, decoded
  logic [STASH-1:0]      read_stash;

  always_ff @(posedge clk) begin
    decide_set_a        <= source_set_a;
    decide_set_b        <= source_set_b;
    decide_inserting    <= inserting;
    found_a             <= |source_match[0];
    found_b             <= |source_match[1];
    found_stash         <= |stash_source_match;
    decide_match        <= source_match;
    decide_stash_match  <= stash_source_match;
    decide_modify       <= source_modify;
    decide_stash_modify <= stash_source_match & {STASH{modifying}}
                           & ~(fixed_slots(stash) & {STASH{stage3.learn}});
    for (int way = 0; way < WAYS; way++) begin
      decide_removable[0][way] <= removable(source_set_a[way]);
      decide_removable[1][way] <= removable(source_set_b[way]);
    end
    insert_a            <= valid_count(source_set_a) <= valid_count(source_set_b)
                           && valid_count(source_set_a) < 3'(WAYS);
    insert_b            <= !(valid_count(source_set_a) <= valid_count(source_set_b)
                             && valid_count(source_set_a) < 3'(WAYS))
                           && valid_count(source_set_b) < 3'(WAYS);
    insert_stash        <= valid_count(source_set_a) == 3'(WAYS) && valid_count(source_set_b) == 3'(WAYS)
                           && first_free_slot(stash) != '0;
    free_way_a          <= first_free_way(source_set_a);
    free_way_b          <= first_free_way(source_set_b);
    free_slot           <= first_free_slot(stash);
    lookup_match        <= destination_match & {2*WAYS{stage3.live}};
    lookup_stash_match  <= stash_destination_match;
    lookup_ports        <= destination_ports;
    read_way[0]         <= {WAYS{!stage3.slot[13] && !stage3.slot[12]}} & (WAYS'(1) << stage3.slot[1:0]);
    read_way[1]         <= {WAYS{!stage3.slot[13] && stage3.slot[12]}} & (WAYS'(1) << stage3.slot[1:0]);
    read_stash          <= {STASH{stage3.slot[13] && stage3.slot[12:3] == '0}} & (STASH'(1) << stage3.slot[2:0]);
  end

  // DECIDE
  entry_t                written_entry;
  logic                  visiting, present, keep_age;
  logic                  insert, take_a, take_b, take_stash;
  logic                  move_a, move_b, move_stash;
  logic [1:0][WAYS-1:0]  put, removed;
  logic [STASH-1:0]      put_slot, stash_removed;
  entry_t [STASH-1:0]    new_stash;
  logic                  learned, refused;
  logic                  lookup_hit;
  logic [PORT_BITS-1:0]  lookup_port;

  always_comb begin
    written_entry       = '0;
    written_entry.valid = 1'b1;
    written_entry.fixed = stage4.write && stage4.fixed;
    written_entry.age   = 1'b1;
    written_entry.port  = stage4.port;
    written_entry.vid   = stage4.source_key[59:48];
    written_entry.mac   = stage4.source_key[47:0];
    if (stage4.remove) written_entry = '0;

    visiting = stage4.valid && stage4.visit;
    present  = found_a || found_b || found_stash;
    keep_age = stage4.write && present;

    // Known key: rewrite it where it is
    move_a     = |decide_modify[0];
    move_b     = !found_a && |decide_modify[1];
    move_stash = !found_a && !found_b && |decide_stash_modify;

    // New key: less loaded set, lowest free way, then the stash
    insert     = decide_inserting && !present;
    take_a     = insert && insert_a;
    take_b     = insert && insert_b;
    take_stash = insert && insert_stash;
    refused    = insert && !insert_a && !insert_b && !insert_stash;
    learned    = stage4.frame && (move_a || move_b || move_stash || take_a || take_b || take_stash);

    // Each table builds its own new set and only the written one is used.
    // Aging visits write back their set, and the first eight sets of table a
    // carry the stash entry of the same number.
    new_table_b = move_b || take_b || (visiting && stage4.table_b);
    new_write   = move_a || move_b || take_a || take_b || visiting;
    put[0]      = decide_modify[0] | ({WAYS{take_a}} & free_way_a);
    put[1]      = ({WAYS{!found_a}} & decide_modify[1]) | ({WAYS{take_b}} & free_way_b);
    removed     = decide_removable & {2*WAYS{visiting}};
    for (int way = 0; way < WAYS; way++) begin
      new_set_a[way] = visiting ? aged(decide_set_a[way]) : decide_set_a[way];
      new_set_b[way] = visiting ? aged(decide_set_b[way]) : decide_set_b[way];
      if (put[0][way]) new_set_a[way] = rewritten(written_entry, keep_age, decide_set_a[way].age);
      if (put[1][way]) new_set_b[way] = rewritten(written_entry, keep_age, decide_set_b[way].age);
    end

    put_slot = ({STASH{move_stash}} & decide_stash_modify) | ({STASH{take_stash}} & free_slot);
    for (int slot = 0; slot < STASH; slot++) begin
      stash_removed[slot] = visiting && !stage4.table_b && stage4.source_a == SET_BITS'(slot)
                            && removable(stash[slot]);
      new_stash[slot] = stash[slot];
      if (put_slot[slot])
        new_stash[slot] = rewritten(written_entry, keep_age, stash[slot].age);
      else if (visiting && !stage4.table_b && stage4.source_a == SET_BITS'(slot))
        new_stash[slot] = aged(stash[slot]);
    end

    // Lookup result
    lookup_hit  = |lookup_match || |lookup_stash_match;
    lookup_port = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (lookup_match[0][way]) lookup_port |= lookup_ports[0][way];
      if (lookup_match[1][way]) lookup_port |= lookup_ports[1][way];
    end
    for (int slot = 0; slot < STASH; slot++)
      if (lookup_stash_match[slot]) lookup_port |= stash[slot].port;
  end

  // COMMAND RESULT
  function automatic logic [1:0] way_number(input logic [WAYS-1:0] one_hot);
    logic [1:0] number;
    number = '0;
    for (int way = 0; way < WAYS; way++) if (one_hot[way]) number |= 2'(way);
    return number;
  endfunction

  function automatic logic [2:0] slot_number(input logic [STASH-1:0] one_hot);
    logic [2:0] number;
    number = '0;
    for (int slot = 0; slot < STASH; slot++) if (one_hot[slot]) number |= 3'(slot);
    return number;
  endfunction

  logic [1:0][WAYS-1:0]  select_way;
  logic [STASH-1:0]      select_stash;
  entry_t                selected_a, selected_b, selected_stash;
  logic [SLOT_BITS-1:0]  command_slot_found;

  always_comb begin
    select_way   = stage4.read ? read_way : decide_match;
    select_stash = stage4.read ? read_stash : decide_stash_match;

    // One entry from each place, the choice between them comes a cycle later
    selected_a     = '0;
    selected_b     = '0;
    selected_stash = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (select_way[0][way]) selected_a |= decide_set_a[way];
      if (select_way[1][way]) selected_b |= decide_set_b[way];
    end
    for (int slot = 0; slot < STASH; slot++)
      if (select_stash[slot]) selected_stash |= stash[slot];

    if (found_a)          command_slot_found = {2'b00, stage4.source_a, way_number(decide_match[0])};
    else if (found_b)     command_slot_found = {2'b01, stage4.source_b, way_number(decide_match[1])};
    else if (found_stash) command_slot_found = {4'b1000, 7'd0, slot_number(decide_stash_match)};
    else if (take_a)      command_slot_found = {2'b00, stage4.source_a, way_number(free_way_a)};
    else if (take_b)      command_slot_found = {2'b01, stage4.source_b, way_number(free_way_b)};
    else if (take_stash)  command_slot_found = {4'b1000, 7'd0, slot_number(free_slot)};
    else                  command_slot_found = '0;
  end

  // WRITE AND RESPONSE
  // A command answers one cycle after the decision. The entries selected in
  // each table and in the stash are held, and the first one found is taken
  // in the answer cycle, to keep the found bits off the 16-way selection.
  logic                  answer_valid, answer_read, answer_write;
  logic                  answer_present, answer_refused;
  logic                  answer_found_a, answer_found_b;
  logic [PORT_BITS:0]    answer_written;      // {static, port} of a write
  logic [KEY_BITS-1:0]   answer_key;
  /* verilator lint_off UNUSEDSIGNAL */
  entry_t                answer_a, answer_b, answer_stash;
  entry_t                answer_entry;        // spare bits unused
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SLOT_BITS-1:0]  answer_slot;

  always_comb begin
    if (answer_read)         answer_entry = answer_a | answer_b | answer_stash;
    else if (answer_found_a) answer_entry = answer_a;
    else if (answer_found_b) answer_entry = answer_b;
    else                     answer_entry = answer_stash;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending    <= 1'b0;
      recent_valid     <= 1'b0;
      stash            <= '0;
      refused_count    <= '0;
      response_valid   <= 1'b0;
      answer_valid     <= 1'b0;
      command_done     <= 1'b0;
    end else begin
      write_pending <= new_write;
      if (!slot_phase) recent_valid <= new_write;
      stash          <= new_stash;
      refused_count  <= refused_count + 32'(refused && stage4.frame);
      response_valid <= stage4.valid && stage4.frame;
      answer_valid   <= stage4.valid && stage4.command;
      command_done   <= answer_valid;
    end
    if (!slot_phase) begin
      recent_table_b <= new_table_b;
      recent_index_a <= stage4.source_a;
      recent_index_b <= stage4.source_b;
      recent_set_a   <= new_set_a;
      recent_set_b   <= new_set_b;
    end
    last_put           <= put;
    last_removed       <= removed;
    last_stash_put     <= put_slot;
    last_stash_removed <= stash_removed;
    last_written_valid <= !stage4.remove;

    response_hit     <= lookup_hit;
    response_port    <= lookup_port;
    response_learned <= learned;

    answer_read     <= stage4.read;
    answer_write    <= stage4.write;
    answer_present  <= present;
    answer_refused  <= refused;
    answer_written  <= {stage4.fixed, stage4.port};
    answer_key      <= stage4.source_key;
    answer_found_a  <= found_a;
    answer_found_b  <= found_b;
    answer_a        <= selected_a;
    answer_b        <= selected_b;
    answer_stash    <= selected_stash;
    answer_slot     <= stage4.read ? stage4.slot : command_slot_found;

    command_hit     <= answer_read ? answer_entry.valid : answer_present;
    command_refused <= answer_write && answer_refused;
    result_slot     <= answer_slot;
    result_key      <= answer_read ? {answer_entry.vid, answer_entry.mac} : answer_key;
    if (answer_write)
      result_data <= answer_refused ? '0 : {answer_present ? answer_entry.age : 1'b1, answer_written};
    else
      result_data <= {answer_entry.age, answer_entry.fixed, answer_entry.port};
  end

  // ENTRY COUNT
  // Counted from the changes, one cycle behind the decision.
  logic       count_added;
  logic [2:0] count_removed;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_added   <= 1'b0;
      count_removed <= '0;
      entry_count   <= '0;
    end else begin
      count_added   <= take_a || take_b || take_stash;
      count_removed <= 3'(stage4.remove && present && (move_a || move_b || move_stash))
                       + 3'($countones(stage4.table_b ? removed[1] : removed[0]))
                       + 3'($countones(stash_removed));
      entry_count   <= entry_count + 14'(count_added) - 14'(count_removed);
    end
  end

`ifndef SYNTHESIS
  // A command waits for a slot without a frame and has no limit of its own.
  // Flag an answer later than the 64 cycles that the register bus allows,
  // which means the frames broke the port rate or a command came too early.
  logic command_waiting;
  int   command_cycles;

  always @(posedge clk) begin
    if (reset) begin
      command_waiting <= 1'b0;
      command_cycles  <= 0;
    end else if (command_valid) begin
      command_waiting <= 1'b1;
      command_cycles  <= 1;
    end else if (command_done) begin
      command_waiting <= 1'b0;
    end else if (command_waiting) begin
      command_cycles  <= command_cycles + 1;
      if (command_cycles == 64)
        $error("address_table: no command_done 64 cycles after command_valid");
    end
  end
`endif

endmodule
