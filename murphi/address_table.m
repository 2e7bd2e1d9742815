const
  -- SIZES
  SETS  : 2;   -- per table
  WAYS  : 1;
  STASH : 1;
  KEYS  : 3;
  PORTS : 2;

  -- OPERATIONS
  FRAMES  : true;
  VISITS  : true;
  WRITES  : true;
  DELETES : true;

  -- FORWARDING AND PATCH
  FORWARD_DECIDED   : true;   -- set that the deciding slot builds, into the source words
  FORWARD_RECENT    : true;   -- set in recent, into both fabric registers
  PATCH_DESTINATION : true;
  PATCH_INDEX_CHECK : true;

type
  table_t     : 0..1;         -- 0 is table a
  set_index_t : 0..SETS-1;
  way_t       : 0..WAYS-1;
  stash_t     : 0..STASH-1;
  key_t       : 0..KEYS-1;
  port_t      : scalarset(PORTS);
  position_t  : 0..2;         -- slots s, s - 2 and s - 4

  entry_t : record
    valid : boolean;
    fixed : boolean;          -- static
    age   : boolean;
    port  : port_t;
    key   : key_t;
  end;

  set_t         : array [way_t] of entry_t;
  words_t       : array [table_t] of set_t;
  memory_t      : array [table_t] of array [set_index_t] of set_t;
  entries_t     : array [stash_t] of entry_t;
  way_bits_t    : array [table_t] of array [way_t] of boolean;
  way_ports_t   : array [table_t] of array [way_t] of port_t;
  stash_bits_t  : array [stash_t] of boolean;
  stash_ports_t : array [stash_t] of port_t;
  set_bits_t    : array [way_t] of boolean;

  kind_t    : enum { FRAME, VISIT, WRITE, DELETE };
  outcome_t : enum { UNCHANGED, TAKEN, MOVED, REFRESHED, REWRITTEN, REMOVED, REFUSED, AGED };

  operation_t : record
    valid       : boolean;
    kind        : kind_t;
    destination : key_t;
    source      : key_t;      -- learned key or command key
    port        : port_t;
    fixed       : boolean;    -- static bit of a write
    table       : table_t;    -- set of a visit
    index       : set_index_t;

    destination_match       : way_bits_t;
    destination_port        : way_ports_t;
    stash_destination_match : stash_bits_t;
    stash_destination_port  : stash_ports_t;

    source_words       : words_t;
    source_match       : way_bits_t;
    stash_source_match : stash_bits_t;
  end;

  decision_t : record
    valid         : boolean;
    write         : boolean;
    table         : table_t;
    index         : set_index_t;
    words         : set_t;
    rewritten     : set_bits_t;      -- ways that take the entry below
    removed       : set_bits_t;      -- ways aged out
    written       : entry_t;         -- empty for a delete
    stash         : entries_t;
    stash_rewritten : stash_bits_t;
    stash_removed : stash_bits_t;
    outcome       : outcome_t;
  end;

  recent_t : record
    valid : boolean;
    table : table_t;
    index : set_index_t;
    words : set_t;
  end;

var
  memory        : memory_t;
  stash         : entries_t;
  read_data     : words_t;     -- block RAM output register
  fabric        : words_t;     -- fabric register behind it
  recent        : recent_t;
  write_pending : boolean;
  patch         : decision_t;  -- what the deciding slot changed, for one cycle
  pipe          : array [position_t] of operation_t;

  ghost_memory  : memory_t;
  ghost_stash   : entries_t;


-- KEY TO SET MAP
-- Every key has set 0 of table a. Keys 0 and 1 share set 0 of table b and key 2
-- has set 1. With one way a key reaches the stash only when key 2 holds a0
-- and the other of keys 0 and 1 holds b0, and a refusal would need a fourth
-- key.
function set_of(key : key_t; table : table_t) : set_index_t;
begin
  if table = 1 & key = 2 then
    return 1;
  end;
  return 0;
end;

function reads_table(var operation : operation_t; table : table_t) : boolean;
begin
  return operation.kind != VISIT | operation.table = table;
end;

function source_index(var operation : operation_t; table : table_t) : set_index_t;
begin
  if operation.kind = VISIT then
    return operation.index;
  end;
  return set_of(operation.source, table);
end;


-- ENTRIES
function empty_entry() : entry_t;
var
  entry : entry_t;
begin
  undefine entry;
  entry.valid := false;
  return entry;
end;

function station(key : key_t; port : port_t; fixed : boolean; age : boolean) : entry_t;
var
  entry : entry_t;
begin
  entry.valid := true;
  entry.fixed := fixed;
  entry.age := age;
  entry.port := port;
  entry.key := key;
  return entry;
end;

function holds(var entry : entry_t; key : key_t) : boolean;
begin
  assert !isundefined(entry.valid) "undefined word reaches a compare";
  if !entry.valid then
    return false;
  end;
  return entry.key = key;
end;

function occupied(var entry : entry_t) : boolean;
begin
  assert !isundefined(entry.valid) "undefined word reaches a write";
  return entry.valid;
end;

function removable(var entry : entry_t) : boolean;
begin
  if !occupied(entry) then
    return false;
  end;
  return !entry.fixed & !entry.age;
end;

function aged(var entry : entry_t) : entry_t;
var
  result : entry_t;
begin
  result := entry;
  if occupied(entry) then
    if !entry.fixed then
      if entry.age then
        result.age := false;
      else
        result := empty_entry();
      end;
    end;
  end;
  return result;
end;

function same_entry(var left : entry_t; var right : entry_t) : boolean;
begin
  if occupied(left) != occupied(right) then
    return false;
  end;
  if !left.valid then
    return true;
  end;
  return left.key = right.key & left.port = right.port
         & left.fixed = right.fixed & left.age = right.age;
end;

function same_set(var left : set_t; var right : set_t) : boolean;
begin
  for way : way_t do
    if !same_entry(left[way], right[way]) then
      return false;
    end;
  end;
  return true;
end;

function set_count(var words : set_t) : 0..WAYS;
var
  count : 0..WAYS;
begin
  count := 0;
  for way : way_t do
    if occupied(words[way]) then
      count := count + 1;
    end;
  end;
  return count;
end;


-- SEQUENTIAL MODEL
-- The ghost table takes each operation whole, in slot order, when it is
-- decided. It is written from the rules, not from the pipeline's words.
procedure ghost_lookup(key : key_t; var hit : boolean; var port : port_t);
var
  entry : entry_t;
begin
  hit := false;
  undefine port;
  for table : table_t do
    for way : way_t do
      entry := ghost_memory[table][set_of(key, table)][way];
      if holds(entry, key) then
        hit := true;
        port := entry.port;
      end;
    end;
  end;
  for slot : stash_t do
    if holds(ghost_stash[slot], key) then
      hit := true;
      port := ghost_stash[slot].port;
    end;
  end;
end;

-- The new entry of a learn or command on an entry that holds the key, or on
-- an empty one.
function learned_entry(var operation : operation_t; var old : entry_t) : entry_t;
begin
  switch operation.kind
  case FRAME:
    return station(operation.source, operation.port, false, true);
  case WRITE:
    if old.valid then
      return station(operation.source, operation.port, operation.fixed, old.age);
    end;
    return station(operation.source, operation.port, operation.fixed, true);
  else
    return empty_entry();
  end;
end;

function changed_outcome(var operation : operation_t; var old : entry_t) : outcome_t;
begin
  switch operation.kind
  case FRAME:
    if old.port = operation.port then return REFRESHED; else return MOVED; end;
  case WRITE:
    return REWRITTEN;
  else
    return REMOVED;
  end;
end;

procedure ghost_apply(var operation : operation_t; var outcome : outcome_t);
var
  key     : key_t;
  index   : set_index_t;
  old     : entry_t;
  done    : boolean;
  count_a : 0..WAYS;
  count_b : 0..WAYS;
  table   : table_t;
  blank   : entry_t;
begin
  blank := empty_entry();

  -- aging visit
  if operation.kind = VISIT then
    for way : way_t do
      ghost_memory[operation.table][operation.index][way] :=
        aged(ghost_memory[operation.table][operation.index][way]);
    end;
    if operation.table = 0 & operation.index < STASH then
      ghost_stash[operation.index] := aged(ghost_stash[operation.index]);
    end;
    outcome := AGED;
    return;
  end;

  -- key present
  key := operation.source;
  done := false;
  for table : table_t do
    index := set_of(key, table);
    for way : way_t do
      old := ghost_memory[table][index][way];
      if !done & holds(old, key) then
        done := true;
        if operation.kind = FRAME & old.fixed then
          outcome := UNCHANGED;
        else
          ghost_memory[table][index][way] := learned_entry(operation, old);
          outcome := changed_outcome(operation, old);
        end;
      end;
    end;
  end;
  for slot : stash_t do
    old := ghost_stash[slot];
    if !done & holds(old, key) then
      done := true;
      if operation.kind = FRAME & old.fixed then
        outcome := UNCHANGED;
      else
        ghost_stash[slot] := learned_entry(operation, old);
        outcome := changed_outcome(operation, old);
      end;
    end;
  end;
  if done then
    return;
  end;
  if operation.kind = DELETE then
    outcome := UNCHANGED;
    return;
  end;

  -- new key: less loaded set, table a on a tie, lowest free way, then stash
  count_a := set_count(ghost_memory[0][set_of(key, 0)]);
  count_b := set_count(ghost_memory[1][set_of(key, 1)]);
  if count_a < WAYS | count_b < WAYS then
    if count_a <= count_b then table := 0; else table := 1; end;
    index := set_of(key, table);
    for way : way_t do
      if !done & !ghost_memory[table][index][way].valid then
        done := true;
        ghost_memory[table][index][way] := learned_entry(operation, blank);
      end;
    end;
  else
    for slot : stash_t do
      if !done & !ghost_stash[slot].valid then
        done := true;
        ghost_stash[slot] := learned_entry(operation, blank);
      end;
    end;
  end;
  if done then outcome := TAKEN; else outcome := REFUSED; end;
end;


-- DECISION
-- Works only from the slot's source words and matches and the stash register.
procedure decide(var operation : operation_t; var decision : decision_t);
var
  found       : boolean;
  found_table : table_t;
  found_way   : way_t;
  found_slot  : stash_t;
  in_stash    : boolean;
  old         : entry_t;
  count_a     : 0..WAYS;
  count_b     : 0..WAYS;
  table       : table_t;
  blank       : entry_t;
begin
  blank := empty_entry();
  undefine decision;
  decision.valid := true;
  decision.write := false;
  decision.stash := stash;
  for way : way_t do
    decision.rewritten[way] := false;
    decision.removed[way] := false;
  end;
  for slot : stash_t do
    decision.stash_rewritten[slot] := false;
    decision.stash_removed[slot] := false;
  end;

  -- aging visit
  if operation.kind = VISIT then
    decision.write := true;
    decision.table := operation.table;
    decision.index := operation.index;
    for way : way_t do
      decision.removed[way] := removable(operation.source_words[operation.table][way]);
      decision.words[way] := aged(operation.source_words[operation.table][way]);
    end;
    if operation.table = 0 & operation.index < STASH then
      decision.stash_removed[operation.index] := removable(stash[operation.index]);
      decision.stash[operation.index] := aged(stash[operation.index]);
    end;
    decision.outcome := AGED;
    return;
  end;

  -- match, table a first
  found := false;
  in_stash := false;
  for table : table_t do
    for way : way_t do
      if !found & operation.source_match[table][way] then
        found := true;
        found_table := table;
        found_way := way;
      end;
    end;
  end;
  for slot : stash_t do
    if !found & operation.stash_source_match[slot] then
      found := true;
      in_stash := true;
      found_slot := slot;
    end;
  end;

  if found then
    if in_stash then
      old := stash[found_slot];
    else
      old := operation.source_words[found_table][found_way];
    end;
    if operation.kind = FRAME & old.fixed then
      decision.outcome := UNCHANGED;
      return;
    end;
    decision.written := learned_entry(operation, old);
    decision.outcome := changed_outcome(operation, old);
    if in_stash then
      decision.stash_rewritten[found_slot] := true;
      decision.stash[found_slot] := decision.written;
    else
      decision.write := true;
      decision.table := found_table;
      decision.index := set_of(operation.source, found_table);
      decision.words := operation.source_words[found_table];
      decision.words[found_way] := decision.written;
      decision.rewritten[found_way] := true;
    end;
    return;
  end;

  if operation.kind = DELETE then
    decision.outcome := UNCHANGED;
    return;
  end;

  -- insertion
  decision.written := learned_entry(operation, blank);
  count_a := set_count(operation.source_words[0]);
  count_b := set_count(operation.source_words[1]);
  if count_a < WAYS | count_b < WAYS then
    if count_a <= count_b then table := 0; else table := 1; end;
    decision.write := true;
    decision.table := table;
    decision.index := set_of(operation.source, table);
    decision.words := operation.source_words[table];
    for way : way_t do
      if !found & !decision.words[way].valid then
        found := true;
        decision.words[way] := decision.written;
        decision.rewritten[way] := true;
      end;
    end;
  else
    for slot : stash_t do
      if !found & !stash[slot].valid then
        found := true;
        decision.stash[slot] := decision.written;
        decision.stash_rewritten[slot] := true;
      end;
    end;
  end;
  if found then decision.outcome := TAKEN; else decision.outcome := REFUSED; end;
end;

function places(key : key_t) : 0..2*WAYS+STASH;
var
  count : 0..2*WAYS+STASH;
begin
  count := 0;
  for table : table_t do
    for way : way_t do
      if holds(ghost_memory[table][set_of(key, table)][way], key) then
        count := count + 1;
      end;
    end;
  end;
  for slot : stash_t do
    if holds(ghost_stash[slot], key) then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure check_decision(var operation : operation_t; var decision : decision_t);
var
  before  : words_t;           -- candidate sets before the operation
  index   : set_index_t;
  outcome : outcome_t;
begin
  for table : table_t do
    if reads_table(operation, table) then
      before[table] := ghost_memory[table][source_index(operation, table)];
    end;
  end;
  ghost_apply(operation, outcome);
  assert decision.outcome = outcome "learn or command outcome differs from sequential execution";

  if decision.write then
    assert same_set(decision.words, ghost_memory[decision.table][decision.index])
      "written set differs from sequential execution";
  end;
  for table : table_t do
    if reads_table(operation, table) then
      index := source_index(operation, table);
      if !same_set(before[table], ghost_memory[table][index]) then
        assert decision.write & decision.table = table & decision.index = index
          "set changed by sequential execution is not written";
      end;
    end;
  end;
  for slot : stash_t do
    assert same_entry(decision.stash[slot], ghost_stash[slot])
      "stash differs from sequential execution";
  end;
  if operation.kind != VISIT then
    assert places(operation.source) <= 1 "key held in two places";
  end;

  cover "station moved" !FRAMES | decision.outcome = MOVED;
  cover "station taken into the stash" decision.outcome = TAKEN & !decision.write;
  cover "aging visit removes a stash entry"
    !VISITS | exists slot : stash_t do decision.stash_removed[slot] end;
end;


-- SLOT START CHECKS
-- Checked when no slot is in flight, to keep the cost per state low. The
-- written set and the stash are checked at every decision.
procedure check_slot_start();
begin
  if pipe[1].valid | pipe[2].valid then
    return;
  end;
  for table : table_t do
    for index : set_index_t do
      assert same_set(memory[table][index], ghost_memory[table][index])
        "memories differ from sequential execution at a slot start";
    end;
  end;
  for slot : stash_t do
    assert same_entry(stash[slot], ghost_stash[slot])
      "memories differ from sequential execution at a slot start";
  end;
end;


-- CYCLE
-- In cycles s and s + 1, pipe[0] holds slot s, pipe[1] slot s - 2 and pipe[2]
-- slot s - 4. At the slot start recent still holds the set that slot s - 6
-- wrote in the cycle before.
procedure clear_slot(position : position_t);
begin
  undefine pipe[position];
  pipe[position].valid := false;
end;

procedure even_cycle();
var
  decision : decision_t;
  index    : set_index_t;
  match    : boolean;
  took_decided, took_recent : boolean;
begin
  check_slot_start();

  -- decision of slot s - 4
  undefine decision;
  decision.valid := false;
  decision.write := false;
  if pipe[2].valid then
    decide(pipe[2], decision);
    check_decision(pipe[2], decision);
  end;

  -- destination compare of slot s - 2, stash before slot s - 4 changes it
  if pipe[1].valid & pipe[1].kind = FRAME then
    alias operation : pipe[1] do
      for table : table_t do
        for way : way_t do
          match := holds(fabric[table][way], operation.destination);
          operation.destination_match[table][way] := match;
          if match then
            operation.destination_port[table][way] := fabric[table][way].port;
          end;
        end;
      end;
      for slot : stash_t do
        match := holds(stash[slot], operation.destination);
        operation.stash_destination_match[slot] := match;
        if match then
          operation.stash_destination_port[slot] := stash[slot].port;
        end;
      end;
    end;
  end;

  -- source words of slot s - 2 into fabric
  took_decided := false;
  took_recent := false;
  for table : table_t do
    if pipe[1].valid & reads_table(pipe[1], table) then
      index := source_index(pipe[1], table);
      if FORWARD_DECIDED & decision.write & decision.table = table & decision.index = index then
        fabric[table] := decision.words;
        took_decided := true;
      elsif FORWARD_RECENT & recent.valid & recent.table = table & recent.index = index then
        fabric[table] := recent.words;
        took_recent := true;
      else
        fabric[table] := read_data[table];
      end;
    else
      undefine fabric[table];
    end;
  end;
  cover "source words take the deciding slot's set" took_decided;
  cover "source words take recent" took_recent;

  -- destination read of slot s
  for table : table_t do
    if pipe[0].valid & pipe[0].kind = FRAME then
      index := set_of(pipe[0].destination, table);
      read_data[table] := memory[table][index];
      if write_pending & recent.table = table & recent.index = index then
        undefine read_data[table];
      end;
    else
      undefine read_data[table];
    end;
  end;

  -- decision registers
  write_pending := decision.write;
  undefine patch;
  patch.valid := decision.valid;
  undefine recent;
  recent.valid := decision.write;
  if decision.valid then
    stash := decision.stash;
    patch.write := decision.write;
    patch.rewritten := decision.rewritten;
    patch.removed := decision.removed;
    patch.stash_rewritten := decision.stash_rewritten;
    patch.stash_removed := decision.stash_removed;
    if (exists way : way_t do decision.rewritten[way] end)
       | (exists slot : stash_t do decision.stash_rewritten[slot] end) then
      patch.written := decision.written;
    end;
    if decision.write then
      patch.table := decision.table;
      patch.index := decision.index;
      recent.table := decision.table;
      recent.index := decision.index;
      recent.words := decision.words;
    end;
  end;
end;

procedure odd_cycle();
var
  index : set_index_t;
  match : boolean;
  collided, took_recent : boolean;
  patched_rewritten, patched_removed, patched_deleted, patched_stash : boolean;
  hit, expected_hit : boolean;
  port, expected_port : port_t;
begin
  -- source compare of slot s - 2
  if pipe[1].valid then
    alias operation : pipe[1] do
      for table : table_t do
        if reads_table(operation, table) then
          operation.source_words[table] := fabric[table];
          if operation.kind != VISIT then
            for way : way_t do
              operation.source_match[table][way] := holds(fabric[table][way], operation.source);
            end;
          end;
        end;
      end;
      if operation.kind != VISIT then
        for slot : stash_t do
          operation.stash_source_match[slot] := holds(stash[slot], operation.source);
        end;
      end;
    end;
  end;

  -- destination patch of slot s - 2
  -- Its destination was compared a cycle before slot s - 4 decided. Ways and
  -- stash entries that slot s - 4 rewrote or aged out are compared again.
  patched_rewritten := false;
  patched_removed := false;
  patched_deleted := false;
  patched_stash := false;
  if PATCH_DESTINATION & pipe[1].valid & pipe[1].kind = FRAME & patch.valid then
    alias operation : pipe[1] do
      for table : table_t do
        if patch.write & patch.table = table
           & (!PATCH_INDEX_CHECK | patch.index = set_of(operation.destination, table)) then
          for way : way_t do
            if patch.rewritten[way] then
              match := holds(patch.written, operation.destination);
              if operation.destination_match[table][way] & !patch.written.valid then
                patched_deleted := true;
              end;
              operation.destination_match[table][way] := match;
              undefine operation.destination_port[table][way];
              if match then
                operation.destination_port[table][way] := patch.written.port;
                patched_rewritten := true;
              end;
            elsif patch.removed[way] then
              if operation.destination_match[table][way] then
                patched_removed := true;
              end;
              operation.destination_match[table][way] := false;
              undefine operation.destination_port[table][way];
            end;
          end;
        end;
      end;
      for slot : stash_t do
        if patch.stash_rewritten[slot] then
          match := holds(patch.written, operation.destination);
          operation.stash_destination_match[slot] := match;
          undefine operation.stash_destination_port[slot];
          if match then
            operation.stash_destination_port[slot] := patch.written.port;
            patched_stash := true;
          end;
        elsif patch.stash_removed[slot] then
          operation.stash_destination_match[slot] := false;
          undefine operation.stash_destination_port[slot];
        end;
      end;
    end;
  end;
  cover "destination patched with a rewritten way" !FRAMES | patched_rewritten;
  cover "destination patched with a removed way" !(FRAMES & VISITS) | patched_removed;
  cover "destination patched with a deleted way" !(FRAMES & DELETES) | patched_deleted;
  cover "destination patched with a rewritten stash entry" !FRAMES | patched_stash;

  -- lookup result of slot s - 2
  -- The patched matches are reduced here, and the sequential table holds
  -- every slot before s - 2 and not s - 2 itself, so the result is checked
  -- now and the destination fields are dropped.
  if pipe[1].valid & pipe[1].kind = FRAME then
    alias operation : pipe[1] do
      hit := false;
      undefine port;
      for table : table_t do
        for way : way_t do
          if operation.destination_match[table][way] then
            assert !hit "destination key found twice";
            hit := true;
            port := operation.destination_port[table][way];
          end;
        end;
      end;
      for slot : stash_t do
        if operation.stash_destination_match[slot] then
          assert !hit "destination key found twice";
          hit := true;
          port := operation.stash_destination_port[slot];
        end;
      end;
      ghost_lookup(operation.destination, expected_hit, expected_port);
      assert hit = expected_hit "lookup result differs from sequential execution";
      if hit then
        assert port = expected_port "lookup result differs from sequential execution";
      end;
      undefine operation.destination;
      undefine operation.destination_match;
      undefine operation.destination_port;
      undefine operation.stash_destination_match;
      undefine operation.stash_destination_port;
    end;
  end;

  -- destination words of slot s into fabric, with the set of slot s - 4
  took_recent := false;
  for table : table_t do
    if pipe[0].valid & pipe[0].kind = FRAME then
      index := set_of(pipe[0].destination, table);
      if FORWARD_RECENT & recent.valid & recent.table = table & recent.index = index then
        fabric[table] := recent.words;
        took_recent := true;
      else
        fabric[table] := read_data[table];
      end;
    else
      undefine fabric[table];
    end;
  end;
  cover "destination words take recent" !FRAMES | took_recent;

  -- source read of slot s
  -- A read of the set written in the same cycle returns an undefined word.
  collided := false;
  for table : table_t do
    if pipe[0].valid & reads_table(pipe[0], table) then
      index := source_index(pipe[0], table);
      read_data[table] := memory[table][index];
      if write_pending & recent.table = table & recent.index = index then
        undefine read_data[table];
        collided := true;
      end;
    else
      undefine read_data[table];
    end;
  end;
  cover "source read during the set write" collided;

  -- set write of slot s - 4
  if write_pending then
    for way : way_t do
      assert !isundefined(recent.words[way].valid) "undefined word reaches a write";
    end;
    memory[recent.table][recent.index] := recent.words;
  end;
  write_pending := false;

  -- The deciding slot's changes are used in this cycle only, and recent is
  -- needed once more only for the source words of slot s.
  undefine patch;
  patch.valid := false;
  if !pipe[0].valid then
    undefine recent;
    recent.valid := false;
  end;

  -- advance by one slot
  pipe[2] := pipe[1];
  pipe[1] := pipe[0];
  clear_slot(0);
end;


-- OPERATIONS
-- One rule is one slot, its even cycle and then its odd one.

-- A command is issued only after the previous one's command_done, which comes
-- after its decision, so two commands are at least four slots apart and never
-- meet in the pipeline.
function command_in_flight() : boolean;
begin
  for position : position_t do
    if pipe[position].valid then
      if pipe[position].kind = WRITE | pipe[position].kind = DELETE then
        return true;
      end;
    end;
  end;
  return false;
end;

ruleset destination : key_t; source : key_t; port : port_t do
  rule "frame"
    FRAMES
  ==>
  begin
    pipe[0].valid := true;
    pipe[0].kind := FRAME;
    pipe[0].destination := destination;
    pipe[0].source := source;
    pipe[0].port := port;
    even_cycle();
    odd_cycle();
  end;
end;

ruleset table : table_t; index : set_index_t do
  rule "aging visit"
    VISITS
  ==>
  begin
    pipe[0].valid := true;
    pipe[0].kind := VISIT;
    pipe[0].table := table;
    pipe[0].index := index;
    even_cycle();
    odd_cycle();
  end;
end;

ruleset key : key_t; port : port_t; fixed : boolean do
  rule "write command"
    WRITES & !command_in_flight()
  ==>
  begin
    pipe[0].valid := true;
    pipe[0].kind := WRITE;
    pipe[0].source := key;
    pipe[0].port := port;
    pipe[0].fixed := fixed;
    even_cycle();
    odd_cycle();
  end;
end;

ruleset key : key_t do
  rule "delete command"
    DELETES & !command_in_flight()
  ==>
  begin
    pipe[0].valid := true;
    pipe[0].kind := DELETE;
    pipe[0].source := key;
    even_cycle();
    odd_cycle();
  end;
end;

rule "idle slot"
begin
  even_cycle();
  odd_cycle();
end;


startstate "initialised"
begin
  for table : table_t do
    for index : set_index_t do
      for way : way_t do
        memory[table][index][way] := empty_entry();
      end;
    end;
  end;
  for slot : stash_t do
    stash[slot] := empty_entry();
  end;
  ghost_memory := memory;
  ghost_stash := stash;
  undefine read_data;
  undefine fabric;
  undefine recent;
  recent.valid := false;
  write_pending := false;
  undefine patch;
  patch.valid := false;
  for position : position_t do
    clear_slot(position);
  end;
end;


