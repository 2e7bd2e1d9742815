// Testbench for the flow table against a sequential model of its tables.
module flow_tb;
  import switch_pkg::*;

  localparam int  SETS        = 512;
  localparam int  WAYS        = 6;
  localparam int  STASH       = 8;
  localparam int  TABLE_SLOTS = SETS * WAYS;
  localparam int  STASH_BASE  = 2 * TABLE_SLOTS;
  localparam int  ANSWER_TIME = 64;
  localparam int  FRAME_ENDS  = 24;     // lookups at most in any BOUND_CYCLES consecutive cycles
  localparam int  BOUND_CYCLES = 50;
  localparam real CORE_PERIOD = 12.8;

  localparam logic [2:0] LOOKUP = 3'd1;
  localparam logic [2:0] INSERT = 3'd2;
  localparam logic [2:0] DELETE = 3'd3;
  localparam logic [2:0] READ   = 3'd4;

  logic clk   = 1'b0;
  logic reset = 1'b1;
  always #(CORE_PERIOD / 2) clk = ~clk;

  // DUT
  port_config_t [NUM_PORTS-1:0] port_config;
  logic                  init_done;
  logic                  result_valid;
  parse_result_t         result;
  logic                  flow_valid, flow_hit, flow_set_priority, flow_set_mask;
  logic [1:0]            flow_priority;
  logic [NUM_PORTS-1:0]  flow_mask;
  logic                  command_valid;
  logic [2:0]            command_operation;
  logic [72:0]           command_key;
  logic [15:0]           command_data;
  logic [13:0]           command_slot;
  logic                  command_done, command_hit, command_refused;
  logic [13:0]           result_slot;
  logic [72:0]           result_key;
  logic [15:0]           result_data;
  logic [13:0]           entry_count;

  flow_table dut (.*);

  // Flow results are due this many cycles after their parse result, the
  // FLOW_LATENCY that the forwarding unit is built with
  localparam int LATENCY = 9;

  // MODEL
  typedef struct packed {
    logic        valid;
    logic [72:0] key;
    logic [15:0] action;
  } entry_t;

  entry_t model_a [SETS][WAYS];
  entry_t model_b [SETS][WAYS];
  entry_t model_stash [STASH];
  int     model_count = 0;

  // Bit-serial CRC-32 as the specification states it, key bits 71:0 shifted in from bit 71
  function automatic logic [31:0] crc32(input logic [72:0] key, input int bits);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int index = bits - 1; index >= 0; index--) begin
      logic feedback;
      feedback = crc[31] ^ key[index];
      crc = {crc[30:0], 1'b0};
      if (feedback) crc = crc ^ 32'h04C1_1DB7;
    end
    return crc;
  endfunction

  function automatic int set_a_of(input logic [72:0] key);
    logic [31:0] crc;
    crc = crc32(key, 72);
    return int'(crc[8:0]);
  endfunction

  function automatic int set_b_of(input logic [72:0] key);
    logic [31:0] crc;
    crc = crc32(key, 72);
    return int'(crc[24:16]);
  endfunction

  // Slot of a key, -1 when absent
  function automatic int model_find(input logic [72:0] key);
    int set_a, set_b;
    set_a = set_a_of(key);
    set_b = set_b_of(key);
    for (int way = 0; way < WAYS; way++) begin
      if (model_a[set_a][way].valid && model_a[set_a][way].key == key) return set_a * WAYS + way;
      if (model_b[set_b][way].valid && model_b[set_b][way].key == key) return TABLE_SLOTS + set_b * WAYS + way;
    end
    for (int entry = 0; entry < STASH; entry++)
      if (model_stash[entry].valid && model_stash[entry].key == key) return STASH_BASE + entry;
    return -1;
  endfunction

  function automatic entry_t model_slot(input int slot);
    if (slot < TABLE_SLOTS)                return model_a[slot / WAYS][slot % WAYS];
    if (slot < STASH_BASE)                 return model_b[(slot - TABLE_SLOTS) / WAYS][(slot - TABLE_SLOTS) % WAYS];
    if (slot < STASH_BASE + STASH)         return model_stash[slot - STASH_BASE];
    return '0;
  endfunction

  function automatic void model_write(input int slot, input entry_t entry);
    if (slot < TABLE_SLOTS)        model_a[slot / WAYS][slot % WAYS] = entry;
    else if (slot < STASH_BASE)    model_b[(slot - TABLE_SLOTS) / WAYS][(slot - TABLE_SLOTS) % WAYS] = entry;
    else                           model_stash[slot - STASH_BASE] = entry;
  endfunction

  // Placement of a new key: the less loaded set (table a on a tie), its
  // lowest free way, then the lowest free stash entry; -1 when refused.
  function automatic int model_place(input logic [72:0] key);
    int set_a, set_b, load_a, load_b;
    set_a  = set_a_of(key);
    set_b  = set_b_of(key);
    load_a = 0;
    load_b = 0;
    for (int way = 0; way < WAYS; way++) begin
      load_a += model_a[set_a][way].valid;
      load_b += model_b[set_b][way].valid;
    end
    if (load_b < load_a) begin
      for (int way = 0; way < WAYS; way++)
        if (!model_b[set_b][way].valid) return TABLE_SLOTS + set_b * WAYS + way;
    end else begin
      for (int way = 0; way < WAYS; way++)
        if (!model_a[set_a][way].valid) return set_a * WAYS + way;
    end
    for (int entry = 0; entry < STASH; entry++)
      if (!model_stash[entry].valid) return STASH_BASE + entry;
    return -1;
  endfunction

  // Key of a parse result, with the VID rule and the zeroed fields
  function automatic logic [72:0] frame_key(input parse_result_t frame, input port_config_t [NUM_PORTS-1:0] settings);
    logic [11:0] vid;
    logic [7:0]  protocol;
    logic [31:0] ports;
    vid      = frame.outer_tci[11:0];
    if (frame.tag_count == 0 || vid == 0) vid = settings[frame.port].default_vid;
    protocol = frame.l3 == L3_OTHER ? 8'd0 : frame.ip_protocol;
    ports    = frame.l4_valid ? {frame.l4_source, frame.l4_destination} : 32'd0;
    return {frame.tunnel, frame.port, vid, frame.tunnel ? frame.tunnel_type : frame.ethertype, protocol, ports};
  endfunction

  // EXPECTATIONS
  typedef struct {
    longint      due;
    logic        hit;
    logic [15:0] action;
  } lookup_expect_t;

  typedef struct {
    longint      issued;
    logic [2:0]  operation;
    logic        hit;
    logic        refused;
    logic [13:0] slot;
    logic [72:0] key;
    logic [15:0] data;
    int          count;
  } command_expect_t;

  lookup_expect_t  lookups [$];
  command_expect_t commands [$];
  longint          cycle = 0;
  int              errors = 0;
  int              lookups_checked = 0, commands_checked = 0;
  int              refusals = 0, pending_lookups = 0, ahead_lookups = 0, collided_lookups = 0;
  int              commands_behind_lookup = 0, postponed_lookups = 0;
  int              slowest_command [8] = '{default: 0};

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Applies a command to the model in the cycle it is given and returns what
  // the table must answer.
  function automatic command_expect_t model_command(input logic [2:0] operation, input logic [72:0] key,
                                                    input logic [15:0] data, input logic [13:0] slot);
    command_expect_t expected;
    int              found, place;
    entry_t          entry;
    expected.issued    = cycle;
    expected.operation = operation;
    expected.hit       = 1'b0;
    expected.refused   = 1'b0;
    expected.slot      = '0;
    expected.key       = key;
    expected.data      = '0;
    found = model_find(key);
    case (operation)
      LOOKUP: if (found >= 0) begin
        expected.hit  = 1'b1;
        expected.slot = 14'(found);
        expected.data = model_slot(found).action;
      end
      INSERT: begin
        expected.data = data;
        entry         = '{valid: 1'b1, key: key, action: data};
        if (found >= 0) begin
          expected.hit  = 1'b1;
          expected.slot = 14'(found);
          model_write(found, entry);
        end else begin
          place = model_place(key);
          if (place < 0) begin
            expected.refused = 1'b1;
          end else begin
            expected.slot = 14'(place);
            model_write(place, entry);
            model_count++;
          end
        end
      end
      DELETE: if (found >= 0) begin
        expected.hit  = 1'b1;
        expected.slot = 14'(found);
        expected.data = model_slot(found).action;
        model_write(found, '0);
        model_count--;
      end
      READ: begin
        entry         = model_slot(int'(slot));
        expected.hit  = entry.valid;
        expected.slot = slot;
        expected.key  = entry.key;
        expected.data = entry.action;
      end
      default: ;
    endcase
    expected.count = model_count;
    return expected;
  endfunction

  // MONITOR
  // Lookups given in the same cycle as a command come before it.
  always @(posedge clk) begin
    cycle++;
    if (!reset) begin
      if (result_valid) begin
        lookup_expect_t expected;
        int             found;
        found           = model_find(frame_key(result, port_config));
        expected.due    = cycle + LATENCY;
        expected.hit    = found >= 0 && init_done;
        expected.action = expected.hit ? model_slot(found).action : '0;
        lookups.push_back(expected);
        if (command_valid) commands_behind_lookup++;
      end

      if (command_valid) begin
        if (commands.size() != 0) fail("command given before the previous one was answered");
        commands.push_back(model_command(command_operation, command_key, command_data, command_slot));
      end

      if (flow_valid) begin
        if (lookups.size() == 0) begin
          fail("flow result without a lookup");
        end else begin
          lookup_expect_t expected;
          expected = lookups.pop_front();
          lookups_checked++;
          if (expected.due != cycle)
            fail($sformatf("flow result %0d cycles after its lookup, expected %0d", cycle - expected.due + LATENCY,
                           LATENCY));
          if (flow_hit != expected.hit ||
              {flow_set_mask, flow_mask, flow_set_priority, flow_priority} != expected.action)
            fail($sformatf("flow result hit %0d action %04h, expected hit %0d action %04h", flow_hit,
                           {flow_set_mask, flow_mask, flow_set_priority, flow_priority},
                           expected.hit, expected.action));
        end
      end
      if (lookups.size() != 0 && lookups[0].due < cycle) begin
        fail("flow result missing");
        void'(lookups.pop_front());
      end

      if (command_done) begin
        if (commands.size() == 0) begin
          fail("command_done without a command");
        end else begin
          command_expect_t expected;
          expected = commands.pop_front();
          commands_checked++;
          if (cycle - expected.issued > slowest_command[expected.operation])
            slowest_command[expected.operation] = int'(cycle - expected.issued);
          if (command_refused) refusals++;
          if (command_hit != expected.hit || command_refused != expected.refused || result_slot != expected.slot ||
              result_key != expected.key || result_data != expected.data || entry_count != 14'(expected.count))
            fail({$sformatf("command %0d answered hit %0d refused %0d slot %0d key %019h data %04h count %0d, ",
                            expected.operation, command_hit, command_refused, result_slot, result_key, result_data,
                            entry_count),
                  $sformatf("expected hit %0d refused %0d slot %0d key %019h data %04h count %0d", expected.hit,
                            expected.refused, expected.slot, expected.key, expected.data, expected.count)});
        end
      end
      if (commands.size() != 0 && cycle - commands[0].issued > ANSWER_TIME) begin
        fail($sformatf("command %0d not answered within %0d cycles", commands[0].operation, ANSWER_TIME));
        void'(commands.pop_front());
      end

      // The memory output belongs to the table a read of the read stage or
      // the table b read of the first compare stage.
      if (dut.read.valid && dut.read.pending) pending_lookups++;
      if (dut.read.valid && dut.read.ahead) ahead_lookups++;
      if (dut.postponed.valid) postponed_lookups++;
      if (dut.read_collided != 0 && ((dut.read.valid && !dut.read.command)
                                     || (dut.compare_a.valid && !dut.compare_a.command)))
        collided_lookups++;
    end
  end

  // UNDEFINED READS
  // The memory model returns X for a way read in the cycle it is written, and
  // --x-assign unique makes that a random word, which never matches a key.
  // With mixed_reads set, the word is replaced before the fabric register
  // takes it by one whose every bit comes from the old or the new entry,
  // whichever agrees with the key being looked up. The block RAM may return
  // any such mix, and this one matches the key whenever a mix can.
  bit mixed_reads = 1'b0;
  int matching_mixes = 0;

  function automatic logic [89:0] mixed_word(input logic [89:0] old_word, input logic [89:0] new_word,
                                             input logic [72:0] key);
    logic [89:0] word;
    word     = new_word;
    word[89] = old_word[89] | new_word[89];
    for (int index = 0; index < 73; index++)
      if (old_word[16 + index] == key[index]) word[16 + index] = old_word[16 + index];
    if (!new_word[89]) word[15:0] = old_word[15:0];
    return word;
  endfunction

  task automatic mix_read(input logic [89:0] old_word, input logic [89:0] new_word, input logic [72:0] key,
                          output logic [89:0] word);
    word = mixed_word(old_word, new_word, key);
    if (word[89] && word[88:16] == key) matching_mixes++;
  endtask

  // A word read in one cycle leaves the memory in the next, where its lookup
  // is in the read stage (table a) or the first compare stage (table b).
  for (genvar way = 0; way < WAYS; way++) begin : undefined_reads
    logic [89:0] old_word, word;
    logic [9:0]  address;
    bit          collide = 1'b0;

    always @(negedge clk) begin
      if (mixed_reads && collide) begin
        if (dut.read.valid && !dut.read.command) begin
          mix_read(old_word, dut.ways[way].memory.g_undefined.storage[address], dut.read.key, word);
          dut.ways[way].memory.read_data = word;
        end else if (dut.compare_a.valid && !dut.compare_a.command) begin
          mix_read(old_word, dut.ways[way].memory.g_undefined.storage[address], dut.compare_a.key, word);
          dut.ways[way].memory.read_data = word;
        end
      end

      collide  = dut.ways[way].memory.write_enable
              && dut.ways[way].memory.write_address == dut.ways[way].memory.read_address;
      address  = dut.ways[way].memory.write_address;
      old_word = dut.ways[way].memory.g_undefined.storage[address];
    end
  end

  // DRIVERS
  // Each driver changes its inputs on the falling edge.
  logic [13:0] answer_slot;
  logic        answer_hit, answer_refused;
  logic [72:0] answer_key;
  logic [15:0] answer_data;

  task automatic command(input logic [2:0] operation, input logic [72:0] key, input logic [15:0] data = '0,
                         input logic [13:0] slot = '0);
    @(negedge clk);
    command_valid     = 1'b1;
    command_operation = operation;
    command_key       = key;
    command_data      = data;
    command_slot      = slot;
    @(negedge clk);
    command_valid     = 1'b0;
    command_key       = {$urandom, $urandom, $urandom};
    command_data      = 16'($urandom);
    command_slot      = 14'($urandom);
    while (!command_done) @(negedge clk);
    answer_hit     = command_hit;
    answer_refused = command_refused;
    answer_slot    = result_slot;
    answer_key     = result_key;
    answer_data    = result_data;
  endtask

  // Random bits on the result port between lookups
  function automatic parse_result_t random_result();
    return parse_result_t'($bits(parse_result_t)'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                                                   $urandom, $urandom}));
  endfunction

  // A lookup takes one cycle and leaves gap - 1 idle cycles behind it
  task automatic lookup(input parse_result_t frame, input int gap = 2);
    @(negedge clk);
    result       = frame;
    result_valid = 1'b1;
    @(negedge clk);
    result_valid = 1'b0;
    result       = random_result();
    repeat (gap - 2) @(negedge clk);
  endtask

  task automatic lookup_answer(input parse_result_t frame, output logic hit, output logic [15:0] action);
    lookup(frame);
    while (!flow_valid) @(negedge clk);
    hit    = flow_hit;
    action = {flow_set_mask, flow_mask, flow_set_priority, flow_priority};
  endtask

  function automatic string field_of(input int bit_index);
    if (bit_index == 72) return "tunnel bit";
    if (bit_index >= 68) return $sformatf("port bit %0d", bit_index - 68);
    if (bit_index >= 56) return $sformatf("vid bit %0d", bit_index - 56);
    if (bit_index >= 40) return $sformatf("ethertype bit %0d", bit_index - 40);
    if (bit_index >= 32) return $sformatf("ip_protocol bit %0d", bit_index - 32);
    if (bit_index >= 16) return $sformatf("l4_source bit %0d", bit_index - 16);
    return $sformatf("l4_destination bit %0d", bit_index);
  endfunction

  task automatic settle();
    while (lookups.size() != 0 || commands.size() != 0) @(posedge clk);
    repeat (4) @(posedge clk);
  endtask

  // KEYS AND FRAMES
  function automatic logic [72:0] make_key(input int port, input logic [11:0] vid, input logic [15:0] ethertype,
                                           input logic [7:0] protocol, input logic [15:0] source,
                                           input logic [15:0] destination, input logic tunnel = 1'b0);
    return {tunnel, 4'(port), vid, ethertype, protocol, source, destination};
  endfunction

  // Random key that a frame can carry: port below 12 and a VID that is not zero
  function automatic logic [72:0] random_key();
    logic [72:0] key;
    key = {$urandom, $urandom, $urandom};
    key[71:68] = 4'($urandom_range(NUM_PORTS - 1));
    if (key[67:56] == 0) key[56] = 1'b1;
    return key;
  endfunction

  function automatic logic [15:0] random_action();
    return 16'($urandom);
  endfunction

  // Parse result that carries a key, with tagging, L3 and L4 chosen at random
  // among the forms that give that key. A tunnel frame has an outer IPv4 or
  // IPv6 header and its L4 fields set, and any other frame keeps a stray
  // tunnel_type half the time.
  function automatic parse_result_t frame_for(input logic [72:0] key);
    parse_result_t frame;
    int            port;
    logic [11:0]   vid;
    frame = random_result();
    port  = int'(key[71:68]);
    vid   = key[67:56];
    frame.port   = key[71:68];
    frame.status = END_GOOD;
    frame.tunnel = key[72];
    if (key[72]) begin
      frame.tunnel_type = key[55:40];
      frame.ethertype   = $urandom_range(1) ? 16'h0800 : 16'h86DD;
    end else begin
      frame.ethertype = key[55:40];
      if ($urandom_range(1)) frame.tunnel_type = 16'd0;
    end

    frame.tag_count       = $urandom_range(1) ? 2'd1 : 2'd2;
    frame.outer_tci[11:0] = vid;
    if (vid == port_config[port].default_vid && $urandom_range(1)) begin
      if ($urandom_range(1)) frame.tag_count = 2'd0;
      else frame.outer_tci[11:0] = 12'd0;
    end

    frame.ip_protocol = key[39:32];
    if (key[72])              frame.l3 = frame.ethertype == 16'h0800 ? L3_IPV4 : L3_IPV6;
    else if (key[39:32] != 0) frame.l3 = $urandom_range(1) ? L3_IPV4 : L3_IPV6;
    else                      frame.l3 = $urandom_range(2) == 0 ? L3_IPV4 : L3_OTHER;

    frame.l4_source      = key[31:16];
    frame.l4_destination = key[15:0];
    if (key[31:0] != 0 || key[72]) frame.l4_valid = 1'b1;
    else                           frame.l4_valid = $urandom_range(3) == 0;
    if (frame_key(frame, port_config) != key) $fatal(1, "frame_for built the wrong key");
    return frame;
  endfunction

  // Keys whose difference lies in the kernel of both set functions share
  // both sets. The kernel is found by elimination over the EtherType, IP
  // protocol and L4 port bits, so the keys stay reachable by frames.
  logic [72:0] kernel [$];

  task automatic find_kernel();
    logic [17:0] pivot_syndrome [$];
    logic [72:0] pivot_mask [$];
    logic [31:0] base_crc;
    base_crc = crc32('0, 73);
    kernel.delete();
    for (int bit_index = 0; bit_index < 56; bit_index++) begin
      logic [17:0] syndrome;
      logic [72:0] mask;
      logic [31:0] crc;
      mask     = 73'h1 << bit_index;
      crc      = crc32(mask, 73) ^ base_crc;
      syndrome = {crc[24:16], crc[8:0]};
      for (int pivot = 0; pivot < pivot_syndrome.size(); pivot++) begin
        int top;
        top = 0;
        for (int position = 0; position < 18; position++) if (pivot_syndrome[pivot][position]) top = position;
        if (syndrome[top]) begin
          syndrome = syndrome ^ pivot_syndrome[pivot];
          mask     = mask ^ pivot_mask[pivot];
        end
      end
      if (syndrome == 0) kernel.push_back(mask);
      else begin
        pivot_syndrome.push_back(syndrome);
        pivot_mask.push_back(mask);
      end
    end
  endtask

  // Distinct keys sharing both sets with a base key
  task automatic colliding_keys(input logic [72:0] base, input int count, output logic [72:0] keys [$]);
    keys.delete();
    keys.push_back(base);
    while (keys.size() < count) begin
      logic [72:0] key;
      bit          fresh;
      key = base;
      foreach (kernel[index]) if ($urandom_range(1)) key = key ^ kernel[index];
      if (set_a_of(key) != set_a_of(base) || set_b_of(key) != set_b_of(base))
        $fatal(1, "kernel vector moved a key to another set");
      fresh = 1'b1;
      foreach (keys[index]) if (keys[index] == key) fresh = 1'b0;
      if (fresh) keys.push_back(key);
    end
  endtask

  // Every slot read back through the command port, compared by the monitor
  task automatic read_back();
    for (int slot = 0; slot < STASH_BASE + STASH + 2; slot++) command(READ, '0, '0, 14'(slot));
    command(READ, '0, '0, 14'h3FFF);
  endtask

  function automatic int stash_used();
    int count;
    count = 0;
    for (int entry = 0; entry < STASH; entry++) count += model_stash[entry].valid;
    return count;
  endfunction

  // SCENARIOS
  // 4,096 random keys inserted, then each looked up by command and by frame
  task automatic run_fill();
    logic [72:0] keys [4096];
    logic [15:0] actions [4096];
    int          misses;
    for (int index = 0; index < 4096; index++) begin
      bit fresh;
      do begin
        keys[index] = random_key();
        fresh = 1'b1;
        for (int other = 0; other < index; other++) if (keys[other] == keys[index]) fresh = 1'b0;
      end while (!fresh);
      actions[index] = random_action();
    end
    for (int index = 0; index < 4096; index++) command(INSERT, keys[index], actions[index]);
    $display("  fill: %0d entries, %0d refused, %0d stash entries used", entry_count, refusals, stash_used());
    if (refusals != 0 || entry_count != 14'd4096) fail("fill of 4,096 keys refused some");

    misses = 0;
    for (int index = 0; index < 4096; index++) begin
      command(LOOKUP, keys[index]);
      if (!answer_hit || answer_data != actions[index]) misses++;
    end
    for (int index = 0; index < 4096; index++) lookup(frame_for(keys[index]));
    settle();
    $display("  fill: %0d command lookups missed or wrong", misses);
    if (misses != 0) fail("command lookups missed keys of the fill");
    read_back();
  endtask

  // 21 keys sharing both sets: six in each set, eight in the stash, one refused
  task automatic run_collide();
    logic [72:0] keys [$];
    int          placed_a, placed_b, placed_stash, refused;
    find_kernel();
    if (kernel.size() < 30) fail($sformatf("set kernel has only %0d vectors", kernel.size()));
    colliding_keys(random_key(), 24, keys);
    placed_a = 0;
    placed_b = 0;
    placed_stash = 0;
    refused = 0;
    for (int index = 0; index < 21; index++) begin
      command(INSERT, keys[index], random_action());
      if (answer_refused) refused++;
      else begin
        if (answer_slot < TABLE_SLOTS)     placed_a++;
        else if (answer_slot < STASH_BASE) placed_b++;
        else                               placed_stash++;
      end
    end
    $display("  collide: %0d in table a, %0d in table b, %0d in the stash, %0d refused", placed_a, placed_b,
             placed_stash, refused);
    if (placed_a != 6 || placed_b != 6 || placed_stash != 8 || refused != 1 || !answer_refused)
      fail("21 keys in one pair of sets must fill both sets and the stash and refuse the last");

    // The refused insert left the table as it was
    read_back();
    for (int index = 0; index < 21; index++) command(LOOKUP, keys[index]);
    for (int index = 0; index < 21; index++) lookup(frame_for(keys[index]));

    // Replace, delete from each place, then insert into the freed places
    command(INSERT, keys[3], random_action());
    if (!answer_hit) fail("insert of a present key did not find it");
    command(DELETE, keys[0]);
    command(DELETE, keys[1]);
    command(DELETE, keys[15]);
    command(DELETE, keys[15]);
    if (answer_hit) fail("second delete of a key found it");
    command(INSERT, keys[20], random_action());
    command(INSERT, keys[21], random_action());
    command(INSERT, keys[22], random_action());
    command(INSERT, keys[23], random_action());
    for (int index = 0; index < 24; index++) lookup(frame_for(keys[index]));
    read_back();
  endtask

  // Keys one bit apart in every field, for IPv4 and for IPv6 with extension headers
  task automatic run_fields();
    parse_result_t base_frame [2];
    logic [72:0]   base_key;
    int            wrong;
    logic          hit;
    logic [15:0]   action;

    base_frame[0]                 = '0;
    base_frame[0].port            = 4'd1;
    base_frame[0].status          = END_GOOD;
    base_frame[0].length          = 11'd64;
    base_frame[0].tag_count       = 2'd1;
    base_frame[0].outer_tci       = 16'h25A5;
    base_frame[0].ethertype       = 16'h0800;
    base_frame[0].l3              = L3_IPV4;
    base_frame[0].ip_protocol     = 8'd6;
    base_frame[0].l4_valid        = 1'b1;
    base_frame[0].l4_offset       = 8'd38;
    base_frame[0].l4_source       = 16'd49_152;
    base_frame[0].l4_destination  = 16'd502;
    base_frame[1]                 = base_frame[0];
    base_frame[1].tag_count       = 2'd2;
    base_frame[1].inner_tci       = 16'h0064;
    base_frame[1].ethertype       = 16'h86DD;
    base_frame[1].l3              = L3_IPV6;
    base_frame[1].ip_protocol     = 8'd17;
    base_frame[1].extension_count = 3'd3;
    base_frame[1].l4_offset       = 8'd134;
    base_frame[1].l4_source       = 16'd2404;
    base_frame[1].l4_destination  = 16'd2404;

    wrong = 0;
    for (int family = 0; family < 2; family++) begin
      logic [15:0] actions [74];
      base_key = frame_key(base_frame[family], port_config);
      for (int flip = 0; flip <= 73; flip++) begin
        actions[flip] = 16'(family * 74 + flip + 1);
        command(INSERT, neighbour_of(base_key, flip), actions[flip]);
      end
      settle();
      for (int flip = 0; flip <= 73; flip++) begin
        parse_result_t frame;
        logic [72:0]   key;
        key   = neighbour_of(base_key, flip);
        frame = base_frame[family];
        frame.tunnel         = key[72];
        frame.port           = key[71:68];
        frame.outer_tci      = {4'h2, key[67:56]};
        if (key[72]) frame.tunnel_type = key[55:40];
        else         frame.ethertype   = key[55:40];
        frame.ip_protocol    = key[39:32];
        frame.l4_source      = key[31:16];
        frame.l4_destination = key[15:0];
        lookup_answer(frame, hit, action);
        if (!hit || action != actions[flip]) begin
          wrong++;
          $display("  %s key %s got action %04h, expected %04h", family ? "IPv6" : "IPv4",
                   flip == 73 ? "without a flip" : {"with ", field_of(flip), " flipped"}, action, actions[flip]);
        end
      end
    end

    // Fields the key zeroes: IP protocol outside IP and ports without L4
    begin
      parse_result_t frame;
      logic [72:0]   zeroed;
      frame = base_frame[0];
      frame.l3 = L3_OTHER;
      frame.l4_valid = 1'b0;
      zeroed = frame_key(frame, port_config);
      command(INSERT, zeroed, 16'h8000);
      lookup_answer(frame, hit, action);
      if (!hit || action != 16'h8000) begin
        wrong++;
        $display("  frame without IP or L4 fields missed its zeroed key");
      end
    end
    settle();
    $display("  fields: %0d single-bit neighbours in each family, %0d wrong actions", 73, wrong);
    if (wrong != 0) fail("keys one bit apart did not get their own actions");
  endtask

  // VID of the key: untagged and priority-tagged frames take default_vid,
  // tagged and double-tagged ones the outer VID
  task automatic run_vid();
    parse_result_t frame;
    logic [15:0]   expected [4];
    int            wrong;
    logic          hit;
    logic [15:0]   action;
    port_config[4].default_vid = 12'd300;
    frame                = '0;
    frame.port           = 4'd4;
    frame.status         = END_GOOD;
    frame.ethertype      = 16'h88B8;
    frame.outer_tci      = 16'hA000;
    frame.inner_tci      = 16'h0123;

    command(INSERT, make_key(4, 12'd300, 16'h88B8, 0, 0, 0), 16'h0005);
    command(INSERT, make_key(4, 12'd0, 16'h88B8, 0, 0, 0), 16'h0006);
    command(INSERT, make_key(4, 12'd77, 16'h88B8, 0, 0, 0), 16'h0007);
    command(INSERT, make_key(4, 12'h123, 16'h88B8, 0, 0, 0), 16'h0001);
    command(INSERT, make_key(4, 12'd1, 16'h88B8, 0, 0, 0), 16'h0002);

    wrong = 0;
    for (int form = 0; form < 4; form++) begin
      frame.tag_count       = form == 0 ? 2'd0 : form == 3 ? 2'd2 : 2'd1;
      frame.outer_tci[11:0] = form == 0 ? 12'd0 : form == 1 ? 12'd0 : 12'd77;
      expected[form]        = form < 2 ? 16'h0005 : 16'h0007;
      lookup_answer(frame, hit, action);
      if (!hit || action != expected[form]) begin
        wrong++;
        $display("  %s frame got action %04h, expected %04h",
                 form == 0 ? "untagged" : form == 1 ? "priority-tagged" : form == 2 ? "tagged" : "double-tagged",
                 action, expected[form]);
      end
    end

    // A change of default_vid moves untagged frames to the other entry
    settle();
    port_config[4].default_vid = 12'd1;
    frame.tag_count = 2'd0;
    lookup_answer(frame, hit, action);
    if (!hit || action != 16'h0002) begin
      wrong++;
      $display("  untagged frame after a default_vid change got action %04h", action);
    end
    settle();
    $display("  vid: %0d wrong of 5", wrong);
    if (wrong != 0) fail("VID rule");
  endtask

  // TUNNEL KEYS
  // An unrecognised GRE frame (version 1) and a GRE frame without a key whose
  // keys differ only in the tunnel bit, and GRE frames that differ only in the
  // protocol type. The last frame carries IPv4 in GRE inside IPv6 and must
  // take the entry of IPv4 in GRE inside IPv4, because a tunnel key holds the
  // GRE protocol type in place of the EtherType. Each entry is installed alone
  // and then all three together, first in their own sets and then in the
  // stash, where a compare that skips a key bit shows.
  task automatic run_tunnel();
    parse_result_t frames [4];
    int            owner [4] = '{0, 1, 2, 1};
    string         names [4] = '{"unrecognised GRE", "GRE with IPv4", "GRE with IPv6", "GRE in IPv6 with IPv4"};
    logic [72:0]   keys [3];
    logic [15:0]   actions [3];
    int            wrong, fillers;
    logic          hit, expected_hit;
    logic [15:0]   action;
    string         installed, place_name;

    frames[0]             = '0;
    frames[0].port        = 4'd2;
    frames[0].status      = END_GOOD;
    frames[0].length      = 11'd122;
    frames[0].tag_count   = 2'd1;
    frames[0].outer_tci   = 16'h0014;
    frames[0].ethertype   = 16'h0800;
    frames[0].l3          = L3_IPV4;
    frames[0].ip_protocol = 8'd47;
    frames[1]             = frames[0];
    frames[1].l4_valid    = 1'b1;
    frames[1].l4_offset   = 8'd38;
    frames[1].tunnel      = 1'b1;
    frames[1].tunnel_type = 16'h0800;
    frames[2]             = frames[1];
    frames[2].tunnel_type = 16'h86DD;
    frames[3]             = frames[1];
    frames[3].ethertype   = 16'h86DD;
    frames[3].l3          = L3_IPV6;
    frames[3].l4_offset   = 8'd58;

    for (int entry = 0; entry < 3; entry++) begin
      keys[entry]    = frame_key(frames[entry], port_config);
      actions[entry] = numbered_action(entry + 1);
    end
    if (keys[1] != (keys[0] ^ (73'h1 << 72)) || keys[2] != (keys[1] ^ (73'(16'h0800 ^ 16'h86DD) << 40))
        || frame_key(frames[3], port_config) != keys[1])
      $fatal(1, "the tunnel keys do not differ as intended");

    find_kernel();
    wrong   = 0;
    fillers = 0;
    for (int place = 0; place < 2; place++) begin
      if (place == 1)
        for (int entry = 0; entry < 3; entry++) fill_sets(keys[entry], keys[entry], fillers);

      if (place == 1) place_name = "in the stash";
      else            place_name = "in its sets";

      for (int round = 0; round < 4; round++) begin
        if (round == 3) installed = "every entry";
        else            installed = {"only the ", names[round], " entry"};
        for (int entry = 0; entry < 3; entry++)
          if (round == entry || round == 3) begin
            command(INSERT, keys[entry], actions[entry]);
            if ((answer_slot >= STASH_BASE) != (place == 1))
              fail($sformatf("the %s entry went to slot %0d", names[entry], answer_slot));
          end

        for (int index = 0; index < 4; index++) begin
          expected_hit = round == 3 || owner[index] == round;
          lookup_answer(frames[index], hit, action);
          if (hit != expected_hit || (hit && action != actions[owner[index]])) begin
            wrong++;
            $display("  %s frame with %s %s got hit %0d action %04h, expected hit %0d action %04h", names[index],
                     installed, place_name, hit, action, expected_hit, expected_hit ? actions[owner[index]] : 16'h0);
          end
        end

        for (int entry = 0; entry < 3; entry++)
          if (round == entry || round == 3) command(DELETE, keys[entry]);
      end
    end
    settle();
    $display("  tunnel: 4 frames against 3 entries in 8 rounds, %0d filler keys, %0d wrong", fillers, wrong);
    if (wrong != 0) fail("tunnel frames did not get their own entries only");
    read_back();
  endtask

  // Inserts, replacements, deletes and reads, each one a change of the
  // table, with lookups of the same key at every offset from the command.
  // One key goes to the stash, because its sets are full, and one to a set.
  task automatic run_back_to_back();
    logic [72:0] keys [$];
    logic [72:0] key;
    logic [2:0]  operation;
    find_kernel();
    colliding_keys(random_key(), 13, keys);
    for (int index = 1; index < 13; index++) command(INSERT, keys[index], random_action());
    for (int kind = 0; kind < 8; kind++)
      for (int offset = -3; offset <= 10; offset++) begin
        key = kind % 2 == 0 ? keys[0] : keys[1] ^ 73'h55;
        case (kind / 2)
          0: begin operation = INSERT; command(DELETE, key); end
          1: begin operation = INSERT; command(INSERT, key, random_action()); end
          2: begin operation = DELETE; command(INSERT, key, random_action()); end
          default: operation = READ;
        endcase
        settle();
        fork
          begin
            repeat (3) @(negedge clk);
            command(operation, key, random_action(), 14'(model_find(key) < 0 ? 0 : model_find(key)));
          end
          begin
            repeat (offset + 3) @(negedge clk);
            for (int index = 0; index < 4; index++) lookup(frame_for(key), 2);
          end
        join
      end
    settle();
    $display("  back_to_back: %0d lookups took a pending command's outcome, %0d ran ahead of a waiting command",
             pending_lookups, ahead_lookups);
    if (pending_lookups == 0) fail("no lookup met a pending command");
  endtask

  // 80 keys, 48 of them in two pairs of sets
  task automatic interleave_keys(output logic [72:0] keys [$]);
    logic [72:0] more [$];
    find_kernel();
    colliding_keys(random_key(), 24, keys);
    colliding_keys(random_key(), 24, more);
    foreach (more[index]) keys.push_back(more[index]);
    for (int index = 0; index < 32; index++) keys.push_back(random_key());
  endtask

  task automatic random_command(input logic [72:0] keys [$]);
    int which;
    which = $urandom_range(keys.size() - 1);
    case ($urandom_range(9))
      0, 1, 2, 3, 4: command(INSERT, keys[which], random_action());
      5, 6:       command(DELETE, keys[which]);
      7, 8:       command(LOOKUP, keys[which]);
      default:    command(READ, '0, '0, 14'(set_a_of(keys[which]) * WAYS + $urandom_range(WAYS - 1)));
    endcase
  endtask

  // Lookups every second cycle with commands as fast as they are answered
  task automatic run_interleave();
    logic [72:0] keys [$];
    bit          running;
    interleave_keys(keys);
    running = 1'b1;
    fork
      begin
        for (int index = 0; index < 20000; index++)
          lookup(frame_for(keys[$urandom_range(keys.size() - 1)]), $urandom_range(15) == 0 ? 3 : 2);
        running = 1'b0;
      end
      while (running) random_command(keys);
    join
    settle();
    $display("  interleave: %0d lookups, %0d commands, %0d refused, %0d pending, %0d collided, %0d commands behind a lookup",
             lookups_checked, commands_checked, refusals, pending_lookups, collided_lookups, commands_behind_lookup);
    if (pending_lookups == 0 || collided_lookups == 0 || commands_behind_lookup == 0 || refusals == 0)
      fail("interleave did not reach every hazard");
    read_back();
  endtask

  // Lookups at the densest traffic that the bound on frame ends allows. Gaps
  // of two and three cycles are drawn at random, and a gap is widened only
  // where 25 lookups would otherwise fall within 50 cycles.
  task automatic bounded_lookups(input logic [72:0] keys [$], output int widened);
    longint starts [$];
    longint start = 0;
    int     gap;
    widened = 0;
    for (int index = 0; index < 20000; index++) begin
      starts.push_back(start);
      if (starts.size() > FRAME_ENDS) void'(starts.pop_front());
      gap = $urandom_range(7) == 0 ? 3 : 2;
      if (starts.size() == FRAME_ENDS && start + gap - starts[0] < BOUND_CYCLES) begin
        gap = int'(starts[0] + BOUND_CYCLES - start);
        widened++;
      end
      lookup(frame_for(keys[$urandom_range(keys.size() - 1)]), gap);
      start += gap;
    end
  endtask

  // The mix of interleave within the bound on frame ends
  task automatic run_interleave_bound();
    logic [72:0] keys [$];
    int          widened;
    bit          running = 1'b1;
    interleave_keys(keys);
    fork
      begin bounded_lookups(keys, widened); running = 1'b0; end
      while (running) random_command(keys);
    join
    settle();
    $display("  interleave_bound: %0d lookups, %0d commands, %0d refused, %0d pending, %0d ahead, %0d collided",
             lookups_checked, commands_checked, refusals, pending_lookups, ahead_lookups, collided_lookups);
    $display("  interleave_bound: %0d commands behind a lookup, %0d lookups postponed, %0d gaps widened",
             commands_behind_lookup, postponed_lookups, widened);
    if (pending_lookups == 0 || ahead_lookups == 0 || collided_lookups == 0 || commands_behind_lookup == 0
        || refusals == 0 || postponed_lookups == 0 || widened == 0)
      fail("interleave_bound did not reach every hazard");
    read_back();
  endtask

  // WORST COMMAND WAIT
  // Lookups repeat every 50 cycles at offsets 0, 4, 6, ... 48, which is 24 in
  // any 50 cycles. From offset 4 to the next offset 0 they run two cycles apart
  // and leave no free read cycle, so a command that starts to wait one cycle
  // after offset 4 is issued three cycles after the last of those 24 lookups.
  // A 25th lookup two cycles apart would break the bound, which is why this
  // is the longest wait the bound allows.
  localparam int PERIOD           = 50;
  localparam int WORST_ANSWER     = 56;    // command_valid to command_done
  localparam int WORST_READ       = 62;
  localparam int DERIVED_ANSWER   = 57;    // bound of the specification's derivation
  localparam int DERIVED_READ     = 63;
  localparam int WORST_ROUNDS     = 5;
  localparam int WORST_KINDS      = 8;

  int worst_answer [2];                    // other commands, read slot

  function automatic bit lookup_offset(input int offset);
    return offset == 0 || (offset >= 4 && offset % 2 == 0);
  endfunction

  task automatic run_command_worst_wait();
    logic [72:0] full_group [$], present [$], absent [$];
    logic [72:0] key, looked_up;
    logic [2:0]  operation [WORST_ROUNDS * WORST_KINDS];
    logic [72:0] command_keys [WORST_ROUNDS * WORST_KINDS];
    logic [13:0] slots [WORST_ROUNDS * WORST_KINDS];
    longint      starts [$];
    int          trials, trial, command_step, answered_trials, latency, bound, expected;
    int          ahead_before;
    bit          waiting;

    // A pair of sets and the stash full, so that one more key is refused
    find_kernel();
    colliding_keys(random_key(), 21, full_group);
    for (int index = 0; index < 20; index++) command(INSERT, full_group[index], random_action());
    for (int index = 0; index < 16; index++) begin
      present.push_back(random_key());
      command(INSERT, present[index], random_action());
    end
    for (int index = 0; index < 16; index++) absent.push_back(random_key());
    if (answer_refused || stash_used() != STASH) fail("the setup did not fill a pair of sets and the stash");
    settle();

    // One of each kind per round, drawn before the traffic starts
    trials = WORST_ROUNDS * WORST_KINDS;
    for (int index = 0; index < trials; index++) begin
      slots[index] = '0;
      case (index % WORST_KINDS)
        0: begin operation[index] = INSERT; command_keys[index] = absent[index / WORST_KINDS]; end
        1: begin operation[index] = INSERT; command_keys[index] = present[index / WORST_KINDS]; end
        2: begin operation[index] = DELETE; command_keys[index] = present[8 + index / WORST_KINDS]; end
        3: begin operation[index] = INSERT; command_keys[index] = full_group[20]; end
        4: begin operation[index] = DELETE; command_keys[index] = absent[8 + index / WORST_KINDS]; end
        5: begin operation[index] = LOOKUP; command_keys[index] = present[index / WORST_KINDS]; end
        6: begin
          operation[index]    = READ;
          command_keys[index] = full_group[index / WORST_KINDS];
          slots[index]        = 14'(model_find(command_keys[index]));
        end
        default: begin
          operation[index]    = READ;
          command_keys[index] = full_group[12 + index / WORST_KINDS];
          slots[index]        = 14'(STASH_BASE + index / WORST_KINDS);
        end
      endcase
    end

    // Trial n owns periods 2n + 1 and 2n + 2. A read slot comes six cycles
    // early, because it divides its slot number before it waits.
    ahead_before    = ahead_lookups;
    answered_trials = 0;
    trial           = 0;
    waiting         = 1'b0;
    worst_answer    = '{0, 0};
    for (int step = 0; step < (2 * trials + 2) * PERIOD; step++) begin
      int offset, owner, start;
      @(negedge clk);
      offset = step % PERIOD;

      if (waiting && command_done) begin
        bit read_slot;
        read_slot = operation[answered_trials] == READ;
        latency   = step - command_step;
        bound     = read_slot ? DERIVED_READ : DERIVED_ANSWER;
        expected  = read_slot ? WORST_READ : WORST_ANSWER;
        if (latency > bound)
          fail($sformatf("command %0d answered %0d cycles after command_valid, derived bound %0d",
                         operation[answered_trials], latency, bound));
        else if (latency != expected)
          fail($sformatf("command %0d answered %0d cycles after command_valid, the worst case is %0d",
                         operation[answered_trials], latency, expected));
        if (latency > worst_answer[read_slot]) worst_answer[read_slot] = latency;
        answered_trials++;
        waiting = 1'b0;
      end
      if (waiting && step - command_step > DERIVED_READ) begin
        fail($sformatf("command %0d not answered within %0d cycles", operation[answered_trials], DERIVED_READ));
        answered_trials++;
        waiting = 1'b0;
      end

      // Command
      command_valid = 1'b0;
      if (trial < trials) begin
        start = (2 * trial + 1) * PERIOD + 4 - (operation[trial] == READ ? 6 : 0);
        if (step == start) begin
          command_valid     = 1'b1;
          command_operation = operation[trial];
          command_key       = command_keys[trial];
          command_data      = random_action();
          command_slot      = slots[trial];
          command_step      = step;
          waiting           = 1'b1;
          trial++;
        end
      end

      // Lookups, mostly of the key of the command in flight
      owner = step / PERIOD >= 1 ? (step / PERIOD - 1) / 2 : 0;
      if (owner >= trials) owner = trials - 1;
      if (lookup_offset(offset)) begin
        looked_up = $urandom_range(3) != 0 ? command_keys[owner] : present[$urandom_range(present.size() - 1)];
        result       = frame_for(looked_up);
        result_valid = 1'b1;
        starts.push_back(step);
      end else begin
        result_valid = 1'b0;
        result       = random_result();
      end
    end
    @(negedge clk);
    result_valid  = 1'b0;
    command_valid = 1'b0;
    settle();

    // The traffic kept to the bound on frame ends
    for (int index = FRAME_ENDS; index < starts.size(); index++)
      if (starts[index] - starts[index - FRAME_ENDS] < BOUND_CYCLES)
        fail($sformatf("%0d lookups within %0d cycles", FRAME_ENDS + 1, starts[index] - starts[index - FRAME_ENDS] + 1));
    $display("  command_worst_wait: %0d commands, slowest %0d cycles (derived bound %0d), read slot %0d (%0d)",
             answered_trials, worst_answer[0], DERIVED_ANSWER, worst_answer[1], DERIVED_READ);
    $display("  command_worst_wait: %0d lookups ran ahead of a waiting command, %0d refused", ahead_lookups - ahead_before,
             refusals);
    if (answered_trials != trials || ahead_lookups == ahead_before || refusals < WORST_ROUNDS)
      fail("command_worst_wait did not reach every case");
    read_back();
  endtask

  // A key and its single-bit neighbours side by side in the stash. Keys one
  // bit apart share no set (except across key bit 64, in table b), so a
  // compare that misses a key bit can only show here. Both sets of every key
  // are filled first with keys that hash to both of them.
  function automatic logic [72:0] neighbour_of(input logic [72:0] base, input int flip);
    return flip == 73 ? base : base ^ (73'h1 << flip);
  endfunction

  // Each action carries its number and the complement, so the OR of two
  // actions, which is what a double match returns, equals neither.
  function automatic logic [15:0] numbered_action(input int number);
    return {2'($urandom), ~7'(number), 7'(number)};
  endfunction

  task automatic fill_sets(input logic [72:0] key, input logic [72:0] base, inout int fillers);
    int attempts;
    attempts = 0;
    while (set_load(key) < 2 * WAYS) begin
      logic [72:0] filler;
      bit          reserved;
      filler = key;
      foreach (kernel[index]) if ($urandom_range(1)) filler = filler ^ kernel[index];
      reserved = 1'b0;
      for (int flip = 0; flip <= 73; flip++) if (filler == neighbour_of(base, flip)) reserved = 1'b1;
      if (!reserved && model_find(filler) < 0) begin
        command(INSERT, filler, random_action());
        fillers++;
        if (answer_refused || answer_slot >= STASH_BASE) fail("a filler key did not go to its own sets");
      end
      if (++attempts > 100) begin
        fail("could not fill the sets of a key");
        break;
      end
    end
  endtask

  function automatic int set_load(input logic [72:0] key);
    int load;
    load = 0;
    for (int way = 0; way < WAYS; way++)
      load += model_a[set_a_of(key)][way].valid + model_b[set_b_of(key)][way].valid;
    return load;
  endfunction

  task automatic run_stash_neighbours();
    logic [72:0] base, key;
    logic [15:0] actions [74];
    int          fillers, wrong, batches;
    logic        hit;
    logic [15:0] action;
    find_kernel();

    // Ports 0 to 3 and a VID of two set bits or more keep every neighbour
    // within reach of a frame.
    do base = random_key(); while ($countones(base[67:56]) < 2);
    base[71:68] = 4'($urandom_range(3));
    for (int flip = 0; flip <= 73; flip++) actions[flip] = numbered_action(flip);

    fillers = 0;
    wrong   = 0;
    batches = 0;
    fill_sets(base, base, fillers);
    command(INSERT, base, actions[73]);
    if (answer_slot < STASH_BASE) fail("the base key did not go to the stash");

    for (int first = 0; first < 73; first += STASH - 1) begin
      int last;
      last = first + STASH - 1 > 73 ? 73 : first + STASH - 1;
      batches++;

      // Neighbours in, each beside the base key
      for (int flip = first; flip < last; flip++) fill_sets(neighbour_of(base, flip), base, fillers);
      for (int flip = first; flip < last; flip++) begin
        command(INSERT, neighbour_of(base, flip), actions[flip]);
        if (answer_refused || answer_slot < STASH_BASE)
          fail($sformatf("neighbour with %s flipped did not go to the stash", field_of(flip)));
      end
      if (stash_used() != last - first + 1) fail("stash does not hold the base key and its neighbours");

      // Every stash key by frame and by command
      for (int index = first; index <= last; index++) begin
        int flip;
        flip = index == last ? 73 : index;
        key  = neighbour_of(base, flip);
        lookup_answer(frame_for(key), hit, action);
        command(LOOKUP, key);
        if (!hit || action != actions[flip] || !answer_hit || answer_data != actions[flip]) begin
          wrong++;
          $display("  key %s got action %04h by frame and %04h by command, expected %04h",
                   flip == 73 ? "without a flip" : {"with ", field_of(flip), " flipped"}, action, answer_data,
                   actions[flip]);
        end
      end

      for (int flip = first; flip < last; flip++) command(DELETE, neighbour_of(base, flip));
    end
    settle();
    $display("  stash_neighbours: 73 neighbours in %0d batches beside the base key, %0d filler keys, %0d wrong",
             batches, fillers, wrong);
    if (wrong != 0) fail("keys one bit apart in the stash did not get their own actions");
    read_back();
  endtask

  // A command, and a lookup offset cycles after it
  task automatic write_beside_lookup(input logic [2:0] operation, input logic [72:0] key, input logic [15:0] data,
                                     input logic [72:0] looked_up, input int offset);
    settle();
    fork
      begin
        repeat (3) @(negedge clk);
        command(operation, key, data);
      end
      begin
        repeat (offset + 3) @(negedge clk);
        lookup(frame_for(looked_up), 2);
      end
    join
  endtask

  // A lookup of key K reads the sets of key N while N is written, where N
  // holds every one bit of K and the two differ by a kernel vector, so that
  // they share both sets. A mix of the free slot and N, or of N and the
  // cleared slot, then equals K. K is absent in the first four steps, and in
  // the last it is present in the other table, where a second match would
  // change its action.
  task automatic run_read_during_write();
    logic [72:0] difference, written, looked_up, filler;
    string       steps [5];
    int          pick, mixes_before, wrong;
    find_kernel();
    pick       = $urandom_range(kernel.size() - 1);
    difference = kernel[pick];
    written    = random_key() | difference;
    looked_up  = written ^ difference;
    filler     = written ^ kernel[(pick + 1) % kernel.size()];
    if (set_a_of(looked_up) != set_a_of(written) || set_b_of(looked_up) != set_b_of(written))
      fail("the looked-up key does not share the sets of the written key");
    steps = '{"insert into table a", "delete from table a", "insert into table b", "delete from table b",
              "insert beside a present key"};
    mixed_reads = 1'b1;
    wrong = 0;

    for (int step = 0; step < 5; step++) begin
      mixes_before = matching_mixes;
      if (step == 2) command(INSERT, filler, random_action());
      if (step == 4) command(INSERT, looked_up, numbered_action(1));
      for (int offset = 3; offset <= 7; offset++) begin
        if (step % 2 == 0) begin
          if (model_find(written) >= 0) command(DELETE, written);
          write_beside_lookup(INSERT, written, numbered_action(2), looked_up, offset);
        end else begin
          if (model_find(written) < 0) command(INSERT, written, numbered_action(2));
          write_beside_lookup(DELETE, written, '0, looked_up, offset);
        end
      end
      settle();
      if (matching_mixes == mixes_before) begin
        wrong++;
        $display("  %s: no lookup read a way while it was written", steps[step]);
      end else if (step == 2 && model_find(written) < TABLE_SLOTS) begin
        wrong++;
        $display("  %s: the written key did not go to table b", steps[step]);
      end
    end
    mixed_reads = 1'b0;
    settle();
    $display("  read_during_write: %0d reads during a write could match the looked-up key, %0d lookups collided",
             matching_mixes, collided_lookups);
    if (wrong != 0) fail("a step did not set up its read during a write");
  endtask

  // The CRC above against the address-table vectors of the specification
  task automatic check_crc();
    logic [59:0] keys [4] = '{{12'd1, 48'h0011_2233_4455}, {12'd1, 48'hFFFF_FFFF_FFFF},
                              {12'd0, 48'h0000_0000_0000}, {12'd4095, 48'h0200_0000_0001}};
    logic [31:0] crcs [4] = '{32'hAAF9_36F0, 32'hBC21_C9C6, 32'h3644_79D8, 32'h5AAF_C429};
    for (int index = 0; index < 4; index++)
      if (crc32(73'(keys[index]), 60) != crcs[index]) fail($sformatf("CRC vector %0d", index));
  endtask

  string scenario;

  initial begin
    int seed;
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "fill";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    for (int port = 0; port < NUM_PORTS; port++) port_config[port] = port_config_default(port);
    result_valid  = 1'b0;
    result        = '0;
    command_valid = 1'b0;
    command_operation = '0;
    command_key   = '0;
    command_data  = '0;
    command_slot  = '0;
    for (int set = 0; set < SETS; set++)
      for (int way = 0; way < WAYS; way++) begin
        model_a[set][way] = '0;
        model_b[set][way] = '0;
      end
    for (int entry = 0; entry < STASH; entry++) model_stash[entry] = '0;
    check_crc();
    if (dut.LATENCY != LATENCY) fail($sformatf("flow_table declares LATENCY %0d", dut.LATENCY));

    repeat (5) @(negedge clk);
    reset = 1'b0;
    for (int index = 0; index < 8; index++) lookup(frame_for(random_key()), 2);
    while (!init_done) @(negedge clk);
    $display("init_done %0d cycles after reset", cycle - 6);

    case (scenario)
      "fill":             run_fill();
      "collide":          run_collide();
      "fields":           run_fields();
      "vid":              run_vid();
      "tunnel":           run_tunnel();
      "back_to_back":     run_back_to_back();
      "interleave":       run_interleave();
      "interleave_bound": run_interleave_bound();
      "stash_neighbours": run_stash_neighbours();
      "read_during_write": run_read_during_write();
      "command_worst_wait": run_command_worst_wait();
      default:            fail({"unknown scenario ", scenario});
    endcase
    settle();

    $display("scenario %s: %0d lookups and %0d commands checked, %0d entries, %0d refused", scenario,
             lookups_checked, commands_checked, entry_count, refusals);
    $display("  slowest answer in cycles: lookup %0d, insert %0d, delete %0d, read slot %0d", slowest_command[1],
             slowest_command[2], slowest_command[3], slowest_command[4]);
    if (lookups_checked == 0 || commands_checked == 0) fail("nothing was checked");
    if (errors == 0) $display("RESULT PASS %s", scenario);
    else             $display("RESULT FAIL %s errors=%0d", scenario, errors);
    $finish;
  end

  initial begin
    #(CORE_PERIOD * 3_000_000);
    $display("RESULT FAIL %s time-out", scenario);
    $finish;
  end

endmodule
