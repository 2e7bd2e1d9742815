// Testbench for the address table and the forwarding decision against a sequential model.
module address_tb;
  import switch_pkg::*;

  parameter int CORE_HZ        = 21_000;   // 10.25 cycles per aging tick
  parameter int FLOW_LATENCY   = 1;

  localparam int  SETS        = 1024;
  localparam int  WAYS        = 4;
  localparam int  STASH       = 8;
  localparam real CORE_PERIOD = 12.8;

  logic clk   = 1'b0;
  logic reset = 1'b1;
  always #(CORE_PERIOD / 2) clk = ~clk;

  // DUT
  port_config_t [NUM_PORTS-1:0] port_config;
  logic                   result_valid;
  parse_result_t          result;
  logic                   flow_hit, flow_set_priority, flow_set_mask;
  logic [1:0]             flow_priority;
  logic [NUM_PORTS-1:0]   flow_mask;
  logic                   table_request_valid;
  logic [11:0]            table_request_vid;
  logic [47:0]            table_request_destination;
  logic [47:0]            table_request_source;
  logic [PORT_BITS-1:0]   table_request_port;
  logic                   table_request_learn;
  logic                   table_response_valid;
  logic                   table_response_hit;
  logic [PORT_BITS-1:0]   table_response_port;
  logic                   table_response_learned;
  logic                   decision_valid;
  forward_decision_t      decision;
  logic                   init_done;
  logic [31:0]            refused_count;
  logic [15:0]            aging_time = 16'd2;
  logic                   command_valid = 1'b0;
  logic [2:0]             command_operation;
  logic [59:0]            command_key;
  logic [4:0]             command_data;
  logic [13:0]            command_slot;
  logic                   command_done;
  logic                   command_hit;
  logic                   command_refused;
  logic [13:0]            result_slot;
  logic [59:0]            result_key;
  logic [5:0]             result_data;
  logic [13:0]            entry_count;

  forwarding #(.FLOW_LATENCY(FLOW_LATENCY)) decide (.*);

  address_table #(.CORE_HZ(CORE_HZ)) stations (
    .request_valid       (table_request_valid),
    .request_vid         (table_request_vid),
    .request_destination (table_request_destination),
    .request_source      (table_request_source),
    .request_port        (table_request_port),
    .request_learn       (table_request_learn),
    .response_valid      (table_response_valid),
    .response_hit        (table_response_hit),
    .response_port       (table_response_port),
    .response_learned    (table_response_learned),
    .*
  );

  // MODEL TABLE
  // Same layout as the table entry: valid, static, age, port, VID, MAC.
  typedef struct packed {
    logic [4:0]            spare;
    logic                  valid;
    logic                  fixed;
    logic                  age;
    logic [PORT_BITS-1:0]  port;
    logic [11:0]           vid;
    logic [47:0]           mac;
  } entry_t;

  entry_t model_a [SETS][WAYS];
  entry_t model_b [SETS][WAYS];
  entry_t model_stash [STASH];
  int     model_refused;
  logic [59:0] removed_stash_key;        // stash entry that a visit removed
  bit          stash_removal;

  function automatic logic [31:0] address_crc(input logic [59:0] key);
    /* verilator no_inline_task */
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int index = 59; index >= 0; index--) begin
      logic feedback;
      feedback = crc[31] ^ key[index];
      crc = {crc[30:0], 1'b0};
      if (feedback) crc = crc ^ 32'h04C1_1DB7;
    end
    return crc;
  endfunction

  function automatic logic [19:0] hashes(input logic [59:0] key);
    /* verilator no_inline_task */
    logic [31:0] crc;
    crc = address_crc(key);
    return {crc[25:16], crc[9:0]};
  endfunction

  function automatic bit entry_matches(input entry_t entry, input logic [59:0] key);
    return entry.valid && {entry.vid, entry.mac} == key;
  endfunction

  task automatic model_lookup(input logic [59:0] key, output bit hit, output int port);
    logic [19:0] hash;
    hash = hashes(key);
    hit  = 1'b0;
    port = 0;
    for (int way = 0; way < WAYS; way++) begin
      if (!hit && entry_matches(model_a[hash[9:0]][way], key)) begin
        hit = 1'b1; port = model_a[hash[9:0]][way].port;
      end
      if (!hit && entry_matches(model_b[hash[19:10]][way], key)) begin
        hit = 1'b1; port = model_b[hash[19:10]][way].port;
      end
    end
    for (int slot = 0; slot < STASH; slot++)
      if (!hit && entry_matches(model_stash[slot], key)) begin
        hit = 1'b1; port = model_stash[slot].port;
      end
  endtask

  function automatic entry_t new_entry(input logic [59:0] key, input int port);
    entry_t entry;
    entry       = '0;
    entry.valid = 1'b1;
    entry.age   = 1'b1;
    entry.port  = PORT_BITS'(port);
    entry.vid   = key[59:48];
    entry.mac   = key[47:0];
    return entry;
  endfunction

  // Slot numbers: table a set x 4 + way, table b 4,096 + set x 4 + way, stash 8,192 + entry
  task automatic model_find(input logic [59:0] key, output int slot);
    logic [19:0] hash;
    hash = hashes(key);
    slot = -1;
    for (int way = 0; way < WAYS; way++)
      if (slot < 0 && entry_matches(model_a[hash[9:0]][way], key)) slot = int'(hash[9:0]) * 4 + way;
    for (int way = 0; way < WAYS; way++)
      if (slot < 0 && entry_matches(model_b[hash[19:10]][way], key)) slot = 4096 + int'(hash[19:10]) * 4 + way;
    for (int entry = 0; entry < STASH; entry++)
      if (slot < 0 && entry_matches(model_stash[entry], key)) slot = 8192 + entry;
  endtask

  function automatic entry_t model_entry(input int slot);
    if (slot < 4096)         return model_a[slot / 4][slot % 4];
    if (slot < 8192)         return model_b[(slot - 4096) / 4][slot % 4];
    if (slot < 8192 + STASH) return model_stash[slot - 8192];
    return '0;
  endfunction

  task automatic model_store(input int slot, input entry_t entry);
    if (slot < 4096)      model_a[slot / 4][slot % 4] = entry;
    else if (slot < 8192) model_b[(slot - 4096) / 4][slot % 4] = entry;
    else                  model_stash[slot - 8192] = entry;
  endtask

  // Insertion rule: the less loaded of the two sets (table a on a tie),
  // lowest free way, then the lowest free stash entry, else refused.
  task automatic model_insert(input entry_t entry, output int slot);
    logic [19:0] hash;
    int set_a, set_b, count_a, count_b;
    hash    = hashes({entry.vid, entry.mac});
    set_a   = hash[9:0];
    set_b   = hash[19:10];
    slot    = -1;
    count_a = 0;
    count_b = 0;
    for (int way = 0; way < WAYS; way++) begin
      count_a += model_a[set_a][way].valid;
      count_b += model_b[set_b][way].valid;
    end
    if (count_a <= count_b && count_a < WAYS) begin
      for (int way = WAYS - 1; way >= 0; way--) if (!model_a[set_a][way].valid) slot = set_a * 4 + way;
    end else if (count_b < WAYS) begin
      for (int way = WAYS - 1; way >= 0; way--) if (!model_b[set_b][way].valid) slot = 4096 + set_b * 4 + way;
    end else begin
      for (int entry_index = STASH - 1; entry_index >= 0; entry_index--)
        if (!model_stash[entry_index].valid) slot = 8192 + entry_index;
    end
    if (slot >= 0) model_store(slot, entry);
  endtask

  // A learn moves or refreshes a known station unless it is static
  task automatic model_learn(input logic [59:0] key, input int port, output bit learned);
    int slot;
    learned = 1'b0;
    model_find(key, slot);
    if (slot >= 0) begin
      if (!model_entry(slot).fixed) begin
        model_store(slot, new_entry(key, port));
        learned = 1'b1;
      end
      return;
    end
    model_insert(new_entry(key, port), slot);
    if (slot < 0) model_refused++;
    else          learned = 1'b1;
  endtask

  // COMMAND MODEL
  localparam logic [2:0] LOOKUP = 3'd1;
  localparam logic [2:0] WRITE  = 3'd2;
  localparam logic [2:0] DELETE = 3'd3;
  localparam logic [2:0] READ   = 3'd4;

  typedef struct packed {
    logic        hit;
    logic        refused;
    logic [13:0] slot;
    logic [59:0] key;
    logic [5:0]  data;
  } command_result_t;

  typedef struct packed {
    logic [2:0]  operation;
    logic [59:0] key;
    logic [4:0]  data;
    logic [13:0] slot;
  } command_t;

  function automatic logic [5:0] entry_data(input entry_t entry);
    return {entry.age, entry.fixed, entry.port};
  endfunction

  // Codes other than write, delete and read act as a lookup.
  task automatic model_command(input command_t command, output command_result_t result);
    int     slot;
    entry_t entry;
    result     = '0;
    result.key = command.key;
    case (command.operation)
      WRITE: begin
        model_find(command.key, slot);
        if (slot >= 0) begin
          entry       = model_entry(slot);
          entry.port  = command.data[3:0];
          entry.fixed = command.data[4];
          model_store(slot, entry);
          result.hit = 1'b1;
        end else begin
          entry       = new_entry(command.key, command.data[3:0]);
          entry.fixed = command.data[4];
          model_insert(entry, slot);
          result.refused = slot < 0;
        end
        if (slot >= 0) begin
          result.slot = 14'(slot);
          result.data = entry_data(entry);
        end
      end
      DELETE: begin
        model_find(command.key, slot);
        if (slot >= 0) begin
          entry = model_entry(slot);
          model_store(slot, '0);
          result.hit  = 1'b1;
          result.slot = 14'(slot);
          result.data = entry_data(entry);
        end
      end
      READ: begin
        entry       = model_entry(command.slot);
        result.hit  = entry.valid;
        result.slot = command.slot;
        result.key  = {entry.vid, entry.mac};
        result.data = entry_data(entry);
      end
      default: begin
        model_find(command.key, slot);
        if (slot >= 0) begin
          entry       = model_entry(slot);
          result.hit  = 1'b1;
          result.slot = 14'(slot);
          result.data = entry_data(entry);
        end
      end
    endcase
  endtask

  function automatic entry_t aged(input entry_t entry);
    if (!entry.valid || entry.fixed) return entry;
    if (entry.age) begin
      entry.age = 1'b0;
      return entry;
    end
    return '0;
  endfunction

  task automatic model_visit(input int index);
    int set;
    set = index % SETS;
    for (int way = 0; way < WAYS; way++)
      if (index < SETS) model_a[set][way] = aged(model_a[set][way]);
      else              model_b[set][way] = aged(model_b[set][way]);
    if (index < STASH) begin
      if (model_stash[index].valid && !model_stash[index].fixed && !model_stash[index].age) begin
        removed_stash_key = {model_stash[index].vid, model_stash[index].mac};
        stash_removal     = 1'b1;
      end
      model_stash[index] = aged(model_stash[index]);
    end
  endtask

  // FORWARDING RULES
  typedef struct packed {
    logic                  hit;
    logic                  set_priority;
    logic [1:0]            egress_priority;
    logic                  set_mask;
    logic [NUM_PORTS-1:0]  mask;
  } flow_t;

  function automatic logic [11:0] frame_vid(input parse_result_t frame, input port_config_t config_value);
    if (frame.tag_count != 0 && frame.outer_tci[11:0] != 0) return frame.outer_tci[11:0];
    return config_value.default_vid;
  endfunction

  function automatic forward_decision_t expected_decision(
      input parse_result_t frame, input port_config_t [NUM_PORTS-1:0] settings, input flow_t flow,
      input bit hit, input int hit_port, input bit learned);
    /* verilator no_inline_task */
    forward_decision_t expected;
    port_config_t      ingress;
    logic [NUM_PORTS-1:0] enabled, allowed;
    ingress = settings[frame.port];
    for (int port = 0; port < NUM_PORTS; port++) enabled[port] = settings[port].enable;
    allowed = ingress.forward_mask & enabled;

    expected              = '0;
    expected.port         = frame.port;
    expected.vid          = frame_vid(frame, ingress);
    expected.learn        = learned;
    if (flow.hit && flow.set_priority)  expected.egress_priority = flow.egress_priority;
    else if (frame.tag_count != 0)      expected.egress_priority = ingress.pcp_map[2*frame.outer_tci[15:13] +: 2];
    else                                expected.egress_priority = ingress.default_priority;

    if (frame.status != END_GOOD)                         expected.action = ACTION_BAD_FRAME;
    else if (!ingress.enable)                             expected.action = ACTION_MASKED;
    else if (frame.destination_mac[47:4] == 44'h0180_C200_000) expected.action = ACTION_LINK_LOCAL;
    else if (flow.hit && flow.set_mask && flow.mask == 0) expected.action = ACTION_FLOW_DROP;
    else if (flow.hit && flow.set_mask) begin
      expected.destinations = flow.mask & allowed;
      expected.destinations[frame.port] = 1'b0;
      expected.action = expected.destinations == 0 ? ACTION_MASKED : ACTION_FLOOD;
    end else if (frame.destination_mac[40] || !hit) begin
      expected.destinations = allowed;
      expected.destinations[frame.port] = 1'b0;
      expected.action = ACTION_FLOOD;
    end else if (hit_port == frame.port) begin
      expected.action = ACTION_FILTERED;
    end else begin
      expected.destinations = '0;
      expected.destinations[hit_port] = allowed[hit_port];
      expected.action = expected.destinations == 0 ? ACTION_MASKED : ACTION_UNICAST;
    end
    return expected;
  endfunction

  // SENDING
  typedef struct packed {
    parse_result_t                frame;
    port_config_t [NUM_PORTS-1:0] settings;
    flow_t                        flow;
    logic                         directed;
    logic [2:0]                   action;
    logic [NUM_PORTS-1:0]         destinations;
    logic [11:0]                  vid;
    logic [1:0]                   egress_priority;
    logic                         learn;
  } sent_t;

  sent_t             sent [$];
  sent_t             issued [$];
  forward_decision_t expected_queue [$];
  longint            result_cycles [$];
  flow_t             flow_for_result;
  flow_t [FLOW_LATENCY:1] flow_stages;
  longint            cycle;
  int                errors;
  int                decisions;
  int                max_latency;
  int                action_count [8];
  int                adjacent_refresh;
  longint            removed_stash_cycle;
  int                stash_relearns;      // learns of that key in the next slot

  assign flow_hit          = flow_stages[FLOW_LATENCY].hit;
  assign flow_set_priority = flow_stages[FLOW_LATENCY].set_priority;
  assign flow_priority     = flow_stages[FLOW_LATENCY].egress_priority;
  assign flow_set_mask     = flow_stages[FLOW_LATENCY].set_mask;
  assign flow_mask         = flow_stages[FLOW_LATENCY].mask;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  function automatic parse_result_t make_frame(input int port, input logic [47:0] destination,
                                               input logic [47:0] source, input int tags,
                                               input logic [15:0] outer_tci, input logic [1:0] status);
    parse_result_t frame;
    frame                 = '0;
    frame.port            = PORT_BITS'(port);
    frame.status          = status;
    frame.length          = 11'd64;
    frame.destination_mac = destination;
    frame.source_mac      = source;
    frame.tag_count       = 2'(tags);
    frame.outer_tci       = tags != 0 ? outer_tci : 16'h0;
    frame.inner_tci       = tags == 2 ? 16'h00C8 : 16'h0;
    frame.ethertype       = 16'h0800;
    return frame;
  endfunction

  // A send takes one cycle and leaves at least gap cycles to the next one.
  task automatic push_frame(input parse_result_t frame, input flow_t flow, input sent_t entry, input int gap);
    entry.frame    = frame;
    entry.settings = port_config;
    entry.flow     = flow;
    sent.push_back(entry);
    @(negedge clk);
    result          = frame;
    result_valid    = 1'b1;
    flow_for_result = flow;
    @(negedge clk);
    result_valid = 1'b0;
    repeat (gap - 2) @(negedge clk);
  endtask

  task automatic send(input parse_result_t frame, input flow_t flow, input int gap = 2);
    push_frame(frame, flow, '0, gap);
  endtask

  task automatic send_expect(input parse_result_t frame, input flow_t flow, input logic [2:0] action,
                             input logic [NUM_PORTS-1:0] destinations, input logic [11:0] vid,
                             input logic [1:0] egress_priority, input logic learn);
    sent_t entry;
    entry                 = '0;
    entry.directed        = 1'b1;
    entry.action          = action;
    entry.destinations    = destinations;
    entry.vid             = vid;
    entry.egress_priority = egress_priority;
    entry.learn           = learn;
    push_frame(frame, flow, entry, 2);
  endtask

  task automatic settle();
    while (sent.size() != 0 || expected_queue.size() != 0) @(posedge clk);
    repeat (30) @(posedge clk);
  endtask

  // MONITOR AND CHECKS
  // The model replays the table operations in the order the pipeline issues
  // them, so learning, lookups and aging visits are checked in that order.
  longint last_frame_issue;
  int     last_frame_set;
  longint visit_cycles [$];
  longint frame_issues [$];
  longint command_issues [$];
  longint last_issue;

  command_t        command_sent [$];
  command_result_t command_expected [$];
  command_result_t last_result;
  longint          command_start;
  int              answered;
  int              max_command_latency;
  int              last_command_latency;

  always @(posedge clk) begin
    cycle++;

    // Flow results follow their parse result by exactly FLOW_LATENCY cycles
    for (int stage = FLOW_LATENCY; stage > 1; stage--) flow_stages[stage] <= flow_stages[stage-1];
    flow_stages[1] <= result_valid ? flow_for_result : '0;
    if (result_valid) result_cycles.push_back(cycle);

    if (!reset && stations.issue.valid) begin
      last_issue = cycle;
      if (stations.issue.frame) begin
        sent_t             entry;
        forward_decision_t expected;
        logic [59:0]       destination_key, source_key;
        bit                hit, learned;
        int                hit_port;
        if (sent.size() == 0) begin
          fail("table issued a frame that was never sent");
        end else begin
          entry = sent.pop_front();
          destination_key = {frame_vid(entry.frame, entry.settings[entry.frame.port]), entry.frame.destination_mac};
          source_key      = {frame_vid(entry.frame, entry.settings[entry.frame.port]), entry.frame.source_mac};
          model_lookup(destination_key, hit, hit_port);
          learned = 1'b0;
          if (entry.frame.status == END_GOOD && entry.settings[entry.frame.port].enable &&
              !entry.frame.source_mac[40] && stations.issue.live) begin
            if (source_key == removed_stash_key && cycle - removed_stash_cycle == 2) stash_relearns++;
            model_learn(source_key, entry.frame.port, learned);
          end
          if (!stations.issue.live) hit = 1'b0;
          expected = expected_decision(entry.frame, entry.settings, entry.flow, hit, hit_port, learned);
          if (entry.directed && (expected.action != entry.action || expected.destinations != entry.destinations ||
                                 expected.vid != entry.vid || expected.egress_priority != entry.egress_priority ||
                                 expected.learn != entry.learn))
            fail($sformatf("model disagrees with directed case: action %0d mask %03h", expected.action,
                           expected.destinations));
          expected_queue.push_back(expected);
          issued.push_back(entry);
          frame_issues.push_back(cycle);
          last_frame_issue = cycle;
          last_frame_set   = hashes(source_key) % SETS;
        end
      end else if (stations.issue.command) begin
        command_result_t expected;
        if (command_sent.size() == 0) begin
          fail("table issued a command that was never sent");
        end else begin
          model_command(command_sent.pop_front(), expected);
          command_expected.push_back(expected);
          command_issues.push_back(cycle);
        end
      end else begin
        int index;
        visit_cycles.push_back(cycle);
        index = {stations.issue.table_b, stations.issue.source_a};
        if (index < SETS && index == last_frame_set && cycle - last_frame_issue == 2) adjacent_refresh++;
        stash_removal = 1'b0;
        model_visit(index);
        if (stash_removal) removed_stash_cycle = cycle;
      end
    end

    if (!reset && command_valid) command_start = cycle;
    if (!reset && command_done) begin
      command_result_t expected;
      int              latency;
      latency = int'(cycle - command_start);
      if (latency > max_command_latency) max_command_latency = latency;
      last_command_latency = latency;
      if (latency > 64) fail($sformatf("command answered %0d cycles after it was issued", latency));
      last_result = {command_hit, command_refused, result_slot, result_key, result_data};
      answered++;
      if (command_expected.size() == 0) begin
        fail("command answered but never issued");
      end else begin
        expected = command_expected.pop_front();
        if (last_result != expected)
          fail($sformatf("command result hit %0d refused %0d slot %0d key %015h data %02h, expected hit %0d refused %0d slot %0d key %015h data %02h",
                         command_hit, command_refused, result_slot, result_key, result_data, expected.hit,
                         expected.refused, expected.slot, expected.key, expected.data));
      end
    end

    if (!reset && decision_valid) begin
      if (expected_queue.size() == 0) begin
        fail("decision without a parse result");
      end else begin
        forward_decision_t expected;
        sent_t             entry;
        int                latency;
        expected = expected_queue.pop_front();
        entry    = issued.pop_front();
        latency  = int'(cycle - result_cycles.pop_front());
        if (latency > max_latency) max_latency = latency;
        if (latency > 24) fail($sformatf("decision %0d cycles after its parse result", latency));
        if (decision != expected)
          fail($sformatf("decision port %0d vid %0d mask %03h prio %0d action %0d learn %0d, expected vid %0d mask %03h prio %0d action %0d learn %0d",
                         decision.port, decision.vid, decision.destinations, decision.egress_priority,
                         decision.action, decision.learn, expected.vid, expected.destinations,
                         expected.egress_priority, expected.action, expected.learn));
        action_count[decision.action]++;
        decisions++;
      end
    end
  end

  // Compared only between operations, when no write is in flight
  task automatic compare_tables();
    int mismatches;
    while (cycle - last_issue < 7) @(negedge clk);
    mismatches = 0;
    for (int set = 0; set < SETS; set++)
      for (int way = 0; way < WAYS; way++) begin
        if (stations.memory_a.g_undefined.storage[set][72*way +: 72] != model_a[set][way]) begin
          mismatches++;
          if (mismatches <= 4) $display("  table a set %0d way %0d: %018h, model %018h", set, way,
                                        stations.memory_a.g_undefined.storage[set][72*way +: 72], model_a[set][way]);
        end
        if (stations.memory_b.g_undefined.storage[set][72*way +: 72] != model_b[set][way]) begin
          mismatches++;
          if (mismatches <= 4) $display("  table b set %0d way %0d: %018h, model %018h", set, way,
                                        stations.memory_b.g_undefined.storage[set][72*way +: 72], model_b[set][way]);
        end
      end
    for (int slot = 0; slot < STASH; slot++)
      if (stations.stash[slot] != model_stash[slot]) begin
        mismatches++;
        if (mismatches <= 4) $display("  stash %0d: %018h, model %018h", slot, stations.stash[slot], model_stash[slot]);
      end
    if (mismatches != 0) fail($sformatf("%0d table entries differ from the model", mismatches));
    if (refused_count != 32'(model_refused))
      fail($sformatf("refused count %0d, model %0d", refused_count, model_refused));
    if (int'(entry_count) != table_population())
      fail($sformatf("entry_count %0d, model %0d", entry_count, table_population()));
  endtask

  function automatic int table_population();
    int count;
    count = 0;
    for (int set = 0; set < SETS; set++)
      for (int way = 0; way < WAYS; way++) count += model_a[set][way].valid + model_b[set][way].valid;
    for (int slot = 0; slot < STASH; slot++) count += model_stash[slot].valid;
    return count;
  endfunction

  // STATIONS
  function automatic logic [47:0] random_station();
    logic [47:0] mac;
    mac = {$urandom, $urandom};
    mac[40] = 1'b0;
    return mac;
  endfunction

  // Keys whose difference lies in the kernel of both hash functions share
  // both sets. The kernel is found by elimination over the 48 MAC bits.
  logic [47:0] kernel [$];

  task automatic find_kernel();
    logic [19:0] pivot_syndrome [$];
    logic [47:0] pivot_mask [$];
    logic [19:0] base;
    base = hashes(60'h0);
    kernel.delete();
    for (int bit_index = 0; bit_index < 48; bit_index++) begin
      logic [19:0] syndrome;
      logic [47:0] mask;
      mask     = 48'h1 << bit_index;
      syndrome = hashes({12'h0, mask}) ^ base;
      for (int pivot = 0; pivot < pivot_syndrome.size(); pivot++) begin
        int top;
        top = 0;
        for (int position = 0; position < 20; position++) if (pivot_syndrome[pivot][position]) top = position;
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

  function automatic logic [47:0] same_sets(input logic [47:0] base_mac);
    logic [47:0] mac;
    mac = base_mac;
    for (int index = 0; index < kernel.size(); index++) if ($urandom_range(1)) mac = mac ^ kernel[index];
    return mac;
  endfunction

  localparam flow_t NO_FLOW = '0;

  // SCENARIOS
  task automatic run_rules();
    logic [47:0] host [8];
    logic [47:0] unknown;
    logic [NUM_PORTS-1:0] all_enabled;
    flow_t flow;

    for (int index = 0; index < 8; index++) host[index] = random_station();
    port_config[0].forward_mask[7] = 1'b0;
    port_config[3].enable          = 1'b0;
    all_enabled = {NUM_PORTS{1'b1}} & ~(NUM_PORTS'(1) << 3);

    // Learn the hosts
    send_expect(make_frame(1, 48'hFFFF_FFFF_FFFF, host[1], 0, 0, END_GOOD), NO_FLOW,
                ACTION_FLOOD, all_enabled & ~12'h002, 12'd1, 2'd0, 1'b1);
    send_expect(make_frame(7, 48'hFFFF_FFFF_FFFF, host[2], 0, 0, END_GOOD), NO_FLOW,
                ACTION_FLOOD, all_enabled & ~12'h080, 12'd1, 2'd0, 1'b1);
    send_expect(make_frame(5, 48'hFFFF_FFFF_FFFF, host[5], 1, 16'h0064, END_GOOD), NO_FLOW,
                ACTION_FLOOD, all_enabled & ~12'h020, 12'd100, 2'd0, 1'b1);
    send_expect(make_frame(6, 48'hFFFF_FFFF_FFFF, host[6], 0, 0, END_GOOD), NO_FLOW,
                ACTION_FLOOD, all_enabled & ~12'h040, 12'd1, 2'd0, 1'b1);

    // VID and priority
    send_expect(make_frame(0, host[1], host[0], 0, 0, END_GOOD), NO_FLOW,
                ACTION_UNICAST, 12'h002, 12'd1, 2'd0, 1'b1);
    send_expect(make_frame(0, host[1], host[0], 1, 16'hA000, END_GOOD), NO_FLOW,
                ACTION_UNICAST, 12'h002, 12'd1, 2'd2, 1'b1);
    send_expect(make_frame(0, host[5], host[0], 1, 16'hE064, END_GOOD), NO_FLOW,
                ACTION_UNICAST, 12'h020, 12'd100, 2'd3, 1'b1);
    send_expect(make_frame(0, host[5], host[0], 2, 16'h2064, END_GOOD), NO_FLOW,
                ACTION_UNICAST, 12'h020, 12'd100, 2'd0, 1'b1);
    send_expect(make_frame(0, host[1], host[0], 1, 16'h0064, END_GOOD), NO_FLOW,
                ACTION_FLOOD, all_enabled & ~12'h081, 12'd100, 2'd0, 1'b1);

    // Masked, filtered, flooded
    send_expect(make_frame(0, host[2], host[0], 0, 0, END_GOOD), NO_FLOW,
                ACTION_MASKED, 12'h000, 12'd1, 2'd0, 1'b1);
    send_expect(make_frame(1, host[1], host[3], 0, 0, END_GOOD), NO_FLOW,
                ACTION_FILTERED, 12'h000, 12'd1, 2'd0, 1'b1);
    unknown = random_station();
    send_expect(make_frame(0, unknown, host[0], 0, 0, END_GOOD), NO_FLOW,
                ACTION_FLOOD, all_enabled & ~12'h081, 12'd1, 2'd0, 1'b1);
    send_expect(make_frame(2, 48'h0100_5E00_0001, host[4], 0, 0, END_GOOD), NO_FLOW,
                ACTION_FLOOD, all_enabled & ~12'h004, 12'd1, 2'd0, 1'b1);

    // Link-local group
    send_expect(make_frame(2, 48'h0180_C200_0000, host[4], 0, 0, END_GOOD), NO_FLOW,
                ACTION_LINK_LOCAL, 12'h000, 12'd1, 2'd0, 1'b1);
    send_expect(make_frame(2, 48'h0180_C200_000F, host[4], 0, 0, END_GOOD), NO_FLOW,
                ACTION_LINK_LOCAL, 12'h000, 12'd1, 2'd0, 1'b1);
    send_expect(make_frame(2, 48'h0180_C200_0010, host[4], 0, 0, END_GOOD), NO_FLOW,
                ACTION_FLOOD, all_enabled & ~12'h004, 12'd1, 2'd0, 1'b1);

    // A mask that names the ingress port still never floods back to it
    settle();
    port_config[2].forward_mask = '1;
    send_expect(make_frame(2, 48'hFFFF_FFFF_FFFF, host[4], 0, 0, END_GOOD), NO_FLOW,
                ACTION_FLOOD, all_enabled & ~12'h004, 12'd1, 2'd0, 1'b1);
    settle();
    port_config[2] = port_config_default(2);

    // Bad frames and group sources are not learned
    unknown = random_station();
    send_expect(make_frame(4, host[1], unknown, 0, 0, END_FCS_ERROR), NO_FLOW,
                ACTION_BAD_FRAME, 12'h000, 12'd1, 2'd0, 1'b0);
    send_expect(make_frame(4, host[1], unknown, 0, 0, END_LENGTH_ERROR), NO_FLOW,
                ACTION_BAD_FRAME, 12'h000, 12'd1, 2'd0, 1'b0);
    send_expect(make_frame(4, host[1], unknown, 0, 0, END_ABORTED), NO_FLOW,
                ACTION_BAD_FRAME, 12'h000, 12'd1, 2'd0, 1'b0);
    send_expect(make_frame(4, host[1], unknown | 48'h0100_0000_0000, 0, 0, END_GOOD), NO_FLOW,
                ACTION_UNICAST, 12'h002, 12'd1, 2'd0, 1'b0);
    send_expect(make_frame(1, unknown, host[1], 0, 0, END_GOOD), NO_FLOW,
                ACTION_FLOOD, all_enabled & ~12'h002, 12'd1, 2'd0, 1'b1);

    // Disabled ports neither send nor receive
    send_expect(make_frame(3, host[1], host[3], 0, 0, END_GOOD), NO_FLOW,
                ACTION_MASKED, 12'h000, 12'd1, 2'd0, 1'b0);
    settle();
    port_config[6].enable = 1'b0;
    send_expect(make_frame(0, host[6], host[0], 0, 0, END_GOOD), NO_FLOW,
                ACTION_MASKED, 12'h000, 12'd1, 2'd0, 1'b1);
    send_expect(make_frame(1, 48'hFFFF_FFFF_FFFF, host[1], 0, 0, END_GOOD), NO_FLOW,
                ACTION_FLOOD, all_enabled & ~12'h042, 12'd1, 2'd0, 1'b1);
    settle();
    port_config[6].enable = 1'b1;

    // Flow table results, a drop first
    flow = '0;
    flow.hit      = 1'b1;
    flow.set_mask = 1'b1;
    send_expect(make_frame(0, host[1], host[0], 0, 0, END_GOOD), flow,
                ACTION_FLOW_DROP, 12'h000, 12'd1, 2'd0, 1'b1);
    flow.hit = 1'b0;
    send_expect(make_frame(0, host[1], host[0], 0, 0, END_GOOD), flow,
                ACTION_UNICAST, 12'h002, 12'd1, 2'd0, 1'b1);
    flow = '0;
    flow.hit = 1'b1;
    flow.set_priority = 1'b1;
    flow.egress_priority = 2'd3;
    send_expect(make_frame(0, host[1], host[0], 0, 0, END_GOOD), flow,
                ACTION_UNICAST, 12'h002, 12'd1, 2'd3, 1'b1);
    flow = '0;
    flow.hit = 1'b1;
    flow.set_mask = 1'b1;
    flow.mask = 12'h0F1;
    send_expect(make_frame(0, host[1], host[0], 0, 0, END_GOOD), flow,
                ACTION_FLOOD, 12'h070, 12'd1, 2'd0, 1'b1);
    flow.mask = 12'h009;
    send_expect(make_frame(0, host[1], host[0], 0, 0, END_GOOD), flow,
                ACTION_MASKED, 12'h000, 12'd1, 2'd0, 1'b1);
    flow = '0;
    flow.set_priority = 1'b1;
    flow.egress_priority = 2'd3;
    send_expect(make_frame(0, host[1], host[0], 0, 0, END_GOOD), flow,
                ACTION_UNICAST, 12'h002, 12'd1, 2'd0, 1'b1);
    settle();

    // Random traffic at full rate against the model
    for (int index = 0; index < 3000; index++) begin
      parse_result_t frame;
      int tags;
      tags  = $urandom_range(2);
      frame = make_frame($urandom_range(NUM_PORTS - 1), host[$urandom_range(7)], host[$urandom_range(7)],
                         tags, 16'($urandom_range(65535)) & 16'hE00F, $urandom_range(9) == 0 ? END_FCS_ERROR : END_GOOD);
      if ($urandom_range(15) == 0) frame.destination_mac = 48'hFFFF_FFFF_FFFF;
      if ($urandom_range(31) == 0) frame.destination_mac = 48'h0180_C200_0000 | 48'($urandom_range(31));
      flow = '0;
      if ($urandom_range(7) == 0) begin
        flow = flow_t'($bits(flow_t)'($urandom));
        if ($urandom_range(1)) flow.mask = '0;
      end
      if ($urandom_range(63) == 0) begin
        settle();
        for (int port = 0; port < NUM_PORTS; port++) begin
          port_config[port] = port_config_default(port);
          port_config[port].enable = $urandom_range(9) != 0;
          port_config[port].forward_mask = NUM_PORTS'($urandom);
          port_config[port].default_vid = $urandom_range(3);
          port_config[port].default_priority = $urandom_range(3);
          port_config[port].pcp_map = $urandom;
        end
      end
      send(frame, flow, $urandom_range(3) == 0 ? $urandom_range(6, 2) : 2);
    end
    settle();
  endtask

  // Learns into one pair of sets in consecutive slots, then the stash
  task automatic run_same_set();
    logic [47:0] base, mac;
    logic [47:0] station [$];
    bit          fresh;
    find_kernel();
    if (kernel.size() < 20) fail($sformatf("hash kernel has only %0d vectors", kernel.size()));
    base = random_station();
    while (station.size() < 20) begin
      mac = same_sets(base);
      mac[40] = 1'b0;
      if (hashes({12'd1, mac}) != hashes({12'd1, base})) continue;
      fresh = 1'b1;
      foreach (station[index]) if (station[index] == mac) fresh = 1'b0;
      if (fresh) station.push_back(mac);
    end

    // Four ways in each set and eight in the stash take 16, four are refused
    for (int index = 0; index < 20; index++)
      send(make_frame(index % NUM_PORTS, 48'hFFFF_FFFF_FFFF, station[index], 0, 0, END_GOOD), NO_FLOW, 2);
    settle();
    $display("  one pair of sets: %0d stations held, %0d refused", table_population(), model_refused);
    if (table_population() != 16 || model_refused != 4)
      fail("twenty stations in one pair of sets must leave sixteen held and four refused");

    // Refresh and move them back to back, then look each one up
    for (int round = 0; round < 3; round++)
      for (int index = 0; index < 20; index++)
        send(make_frame((index + round) % NUM_PORTS, 48'hFFFF_FFFF_FFFF, station[index], 0, 0, END_GOOD), NO_FLOW, 2);
    for (int index = 0; index < 20; index++)
      send(make_frame((index + 5) % NUM_PORTS, station[index], station[(index + 1) % 20], 0, 0, END_GOOD), NO_FLOW, 2);
    settle();
  endtask

  // A station moving between ports in consecutive slots
  task automatic run_moves();
    logic [47:0] station [16];
    for (int index = 0; index < 16; index++) station[index] = random_station();
    for (int index = 0; index < 4000; index++) begin
      int which;
      which = $urandom_range(15);
      send(make_frame($urandom_range(NUM_PORTS - 1), station[$urandom_range(15)], station[which], 0, 0, END_GOOD),
           NO_FLOW, $urandom_range(7) == 0 ? 3 : 2);
      if ($urandom_range(1))
        send(make_frame($urandom_range(NUM_PORTS - 1), station[$urandom_range(15)], station[which], 0, 0, END_GOOD),
             NO_FLOW, 2);
    end
    settle();
    if (table_population() != 16) fail($sformatf("%0d entries for 16 stations", table_population()));
  endtask

  // Fill with 4,096 random stations, then look every one up
  task automatic run_fill();
    logic [47:0] station [4096];
    int misses;
    for (int index = 0; index < 4096; index++) station[index] = random_station();
    for (int index = 0; index < 4096; index++)
      send(make_frame(index % NUM_PORTS, 48'hFFFF_FFFF_FFFF, station[index], 0, 0, END_GOOD), NO_FLOW, 2);
    settle();
    misses = action_count[ACTION_FLOOD];
    for (int index = 0; index < 4096; index++)
      send(make_frame((index + 1) % NUM_PORTS, station[index], station[(index + 7) % 4096], 0, 0, END_GOOD),
           NO_FLOW, 2);
    settle();
    misses = action_count[ACTION_FLOOD] - misses;
    $display("  fill: 4096 stations, %0d refused, %0d stash entries used, %0d lookups missed",
             refused_count, stash_population(), misses);
    if (misses != model_refused) fail("lookups missed stations the model holds");
  endtask

  function automatic int stash_population();
    int count;
    count = 0;
    for (int slot = 0; slot < STASH; slot++) count += model_stash[slot].valid;
    return count;
  endfunction

  // Aging: refreshed stations stay, idle ones go after two visits. Each
  // even station is refreshed once per sweep, close to the visit of its set.
  task automatic run_aging();
    logic [47:0] station [64];
    int          set_of [64];
    for (int index = 0; index < 64; index++) begin
      station[index] = random_station();
      set_of[index]  = hashes({12'd1, station[index]}) % SETS;
    end
    for (int index = 0; index < 64; index++)
      send(make_frame(index % NUM_PORTS, 48'hFFFF_FFFF_FFFF, station[index], 0, 0, END_GOOD), NO_FLOW, 2);

    for (int sweep = 0; sweep < 3; sweep++) begin
      while (stations.visit_index != 0) @(posedge clk);
      for (int set = 0; set < SETS; set++) begin
        int lead;
        bit wanted;
        wanted = 1'b0;
        for (int index = 0; index < 64; index += 2) if (set_of[index] == set) wanted = 1'b1;
        if (!wanted) continue;
        lead = $urandom_range(4);
        while (!(int'(stations.visit_index) == set && cycles_to_visit() == lead + 1)) @(posedge clk);
        for (int index = 0; index < 64; index += 2)
          if (set_of[index] == set)
            send(make_frame(index % NUM_PORTS, station[(index + 1) % 64], station[index], 0, 0, END_GOOD), NO_FLOW, 2);
      end
    end
    settle();
    $display("  aging: %0d stations left of 64, %0d refreshes right before their visit", table_population(),
             adjacent_refresh);
    for (int index = 0; index < 64; index += 2) begin
      bit hit;
      int port;
      model_lookup({12'd1, station[index]}, hit, port);
      if (!hit) fail($sformatf("refreshed station %0d aged out", index));
      model_lookup({12'd1, station[index + 1]}, hit, port);
      if (hit) fail($sformatf("idle station %0d still present", index + 1));
    end
    if (adjacent_refresh == 0) fail("no refresh landed in the slot before its aging visit");
  endtask

  // Cycles from now until the aging timer raises visit_due
  function automatic int cycles_to_visit();
    longint fraction;
    int     ticks, count;
    fraction = stations.tick_fraction;
    ticks    = stations.visit_ticks;
    count    = 0;
    if (aging_time == 0) return -1;
    forever begin
      count++;
      fraction += 2048;
      if (fraction >= CORE_HZ) begin
        fraction -= CORE_HZ;
        if (ticks + 1 >= aging_time) return count;
        ticks++;
      end
    end
  endfunction

  task automatic wait_visits(input int count);
    int target;
    target = visit_cycles.size() + count;
    while (visit_cycles.size() < target) @(posedge clk);
  endtask

  // COMMANDS
  task automatic drive_command(input command_t command);
    command_valid     = 1'b1;
    command_operation = command.operation;
    command_key       = command.key;
    command_data      = command.data;
    command_slot      = command.slot;
    command_sent.push_back(command);
  endtask

  task automatic run_command(input logic [2:0] operation, input logic [59:0] key, input logic [4:0] data,
                             input logic [13:0] slot, output command_result_t answer);
    int previous;
    previous = answered;
    @(negedge clk);
    drive_command({operation, key, data, slot});
    @(negedge clk);
    command_valid = 1'b0;
    for (int waited = 0; answered == previous && waited < 200; waited++) @(negedge clk);
    if (answered == previous) fail("command never answered");
    answer = last_result;
  endtask

  task automatic expect_result(input command_result_t answer, input logic hit, input logic refused,
                               input int slot, input logic [5:0] data, input string what);
    if (answer.hit != hit || answer.refused != refused || int'(answer.slot) != slot || answer.data != data)
      fail($sformatf("%s: hit %0d refused %0d slot %0d data %02h, expected hit %0d refused %0d slot %0d data %02h",
                     what, answer.hit, answer.refused, answer.slot, answer.data, hit, refused, slot, data));
  endtask

  // entry_count is up to date one cycle after command_done
  task automatic check_count(input int expected);
    @(posedge clk);
    @(negedge clk);
    if (int'(entry_count) != expected || table_population() != expected)
      fail($sformatf("entry_count %0d, model %0d, expected %0d", entry_count, table_population(), expected));
  endtask

  function automatic int dut_copies(input logic [59:0] key);
    entry_t entry;
    int     count;
    count = 0;
    for (int set = 0; set < SETS; set++)
      for (int way = 0; way < WAYS; way++) begin
        entry = stations.memory_a.g_undefined.storage[set][72*way +: 72];
        count += entry_matches(entry, key);
        entry = stations.memory_b.g_undefined.storage[set][72*way +: 72];
        count += entry_matches(entry, key);
      end
    for (int slot = 0; slot < STASH; slot++) count += entry_matches(stations.stash[slot], key);
    return count;
  endfunction

  function automatic void crowd_keys(input logic [11:0] vid, input int count, output logic [59:0] keys [$]);
    logic [47:0] base, mac;
    bit          fresh;
    keys.delete();
    base    = random_station();
    while (keys.size() < count) begin
      mac     = same_sets(base);
      mac[40] = 1'b0;
      if (hashes({vid, mac}) != hashes({vid, base})) continue;
      fresh = 1'b1;
      foreach (keys[index]) if (keys[index] == {vid, mac}) fresh = 1'b0;
      if (fresh) keys.push_back({vid, mac});
    end
  endfunction

  // Each command on one key, then twenty keys on one pair of sets
  task automatic run_commands();
    command_result_t answer;
    logic [59:0]     key;
    logic [59:0]     crowd [$];
    logic [19:0]     hash;
    int              set_a, set_b;

    aging_time = 0;
    key   = {12'd5, random_station()};
    hash  = hashes(key);
    set_a = hash[9:0];
    set_b = hash[19:10];
    run_command(LOOKUP, key, 0, 0, answer);
    expect_result(answer, 0, 0, 0, 6'h00, "lookup in an empty table");
    run_command(WRITE, key, 5'h05, 0, answer);
    expect_result(answer, 0, 0, set_a * 4, 6'h25, "write of a new key");
    check_count(1);
    run_command(LOOKUP, key, 0, 0, answer);
    expect_result(answer, 1, 0, set_a * 4, 6'h25, "lookup after the write");
    run_command(WRITE, key, 5'h1A, 0, answer);
    expect_result(answer, 1, 0, set_a * 4, 6'h3A, "write of a present key");
    check_count(1);
    run_command(READ, 0, 0, 14'(set_a * 4), answer);
    expect_result(answer, 1, 0, set_a * 4, 6'h3A, "read of its slot");
    if (answer.key != key) fail("read slot returned another key");
    run_command(READ, 0, 0, 14'(4096 + set_b * 4), answer);
    expect_result(answer, 0, 0, 4096 + set_b * 4, 6'h00, "read of an empty slot of table b");
    run_command(DELETE, key, 0, 0, answer);
    expect_result(answer, 1, 0, set_a * 4, 6'h3A, "delete");
    check_count(0);
    run_command(DELETE, key, 0, 0, answer);
    expect_result(answer, 0, 0, 0, 6'h00, "delete of a missing key");
    run_command(LOOKUP, key, 0, 0, answer);
    expect_result(answer, 0, 0, 0, 6'h00, "lookup after the delete");
    run_command(READ, 0, 0, 14'd8192, answer);
    expect_result(answer, 0, 0, 8192, 6'h00, "read of an empty stash entry");
    run_command(READ, 0, 0, 14'd9000, answer);
    expect_result(answer, 0, 0, 9000, 6'h00, "read past the stash");
    run_command(3'd0, key, 0, 0, answer);
    expect_result(answer, 0, 0, 0, 6'h00, "operation 0");

    // The tables alternate, then the stash fills, then writes are refused
    find_kernel();
    crowd_keys(12'd7, 20, crowd);
    hash  = hashes(crowd[0]);
    set_a = hash[9:0];
    set_b = hash[19:10];
    for (int index = 0; index < 20; index++) begin
      int slot;
      run_command(WRITE, crowd[index], 5'(index % NUM_PORTS), 0, answer);
      if (index < 8)       slot = index % 2 == 0 ? set_a * 4 + index / 2 : 4096 + set_b * 4 + index / 2;
      else if (index < 16) slot = 8192 + index - 8;
      else                 slot = 0;
      expect_result(answer, 0, index >= 16, slot, index < 16 ? {2'b10, 4'(index % NUM_PORTS)} : 6'h00,
                    $sformatf("write %0d into one pair of sets", index));
    end
    check_count(16);
    for (int index = 0; index < 16; index++) begin
      int slot;
      if (index < 8) slot = index % 2 == 0 ? set_a * 4 + index / 2 : 4096 + set_b * 4 + index / 2;
      else           slot = 8192 + index - 8;
      run_command(READ, 0, 0, 14'(slot), answer);
      if (!answer.hit || answer.key != crowd[index]) fail($sformatf("read of slot %0d", slot));
    end

    // A delete frees a way and the next write takes it
    run_command(DELETE, crowd[3], 0, 0, answer);
    expect_result(answer, 1, 0, 4096 + set_b * 4 + 1, 6'h23, "delete in table b");
    run_command(WRITE, crowd[17], 5'h09, 0, answer);
    expect_result(answer, 0, 0, 4096 + set_b * 4 + 1, 6'h29, "write into the freed way");
    run_command(LOOKUP, crowd[12], 0, 0, answer);
    expect_result(answer, 1, 0, 8192 + 4, 6'h20, "lookup in the stash");
    run_command(DELETE, crowd[12], 0, 0, answer);
    expect_result(answer, 1, 0, 8192 + 4, 6'h20, "delete in the stash");
    check_count(15);

    // One sweep clears every age bit, and a write keeps it clear
    aging_time = 1;
    wait_visits(2 * SETS);
    aging_time = 0;
    run_command(WRITE, crowd[0], 5'h05, 0, answer);
    expect_result(answer, 1, 0, set_a * 4, 6'h05, "write to table a after a sweep");
    run_command(WRITE, crowd[1], 5'h06, 0, answer);
    expect_result(answer, 1, 0, 4096 + set_b * 4, 6'h06, "write to table b after a sweep");
    run_command(WRITE, crowd[8], 5'h07, 0, answer);
    expect_result(answer, 1, 0, 8192, 6'h07, "write to the stash after a sweep");
    check_count(15);
    aging_time = 2;
  endtask

  // Static entries against learning and aging, in the sets and in the stash
  task automatic run_static();
    command_result_t answer;
    logic [47:0]     station [16];
    logic [59:0]     crowd [$];
    logic [NUM_PORTS-1:0] flood_from_7, flood_from_6;

    aging_time   = 1;
    flood_from_7 = {NUM_PORTS{1'b1}} & ~(NUM_PORTS'(1) << 7);
    flood_from_6 = {NUM_PORTS{1'b1}} & ~(NUM_PORTS'(1) << 6);
    for (int index = 0; index < 16; index++) station[index] = random_station();
    for (int index = 0; index < 16; index++)
      run_command(WRITE, {12'd1, station[index]}, index < 8 ? 5'h13 : 5'h04, 0, answer);

    // Two static stash entries behind eight learned stations
    find_kernel();
    crowd_keys(12'd1, 10, crowd);
    for (int index = 0; index < 8; index++)
      send(make_frame(index, 48'hFFFF_FFFF_FFFF, crowd[index][47:0], 0, 0, END_GOOD), NO_FLOW, 2);
    settle();
    run_command(WRITE, crowd[8], 5'h12, 0, answer);
    expect_result(answer, 0, 0, 8192, 6'h32, "static write into the stash");
    run_command(WRITE, crowd[9], 5'h12, 0, answer);
    expect_result(answer, 0, 0, 8193, 6'h32, "second static write into the stash");

    // Learning moves the dynamic entries only
    for (int index = 0; index < 16; index++)
      send_expect(make_frame(7, 48'hFFFF_FFFF_FFFF, station[index], 0, 0, END_GOOD), NO_FLOW,
                  ACTION_FLOOD, flood_from_7, 12'd1, 2'd0, index >= 8);
    for (int index = 8; index < 10; index++)
      send_expect(make_frame(6, 48'hFFFF_FFFF_FFFF, crowd[index][47:0], 0, 0, END_GOOD), NO_FLOW,
                  ACTION_FLOOD, flood_from_6, 12'd1, 2'd0, 1'b0);
    send_expect(make_frame(9, station[0], station[8], 0, 0, END_GOOD), NO_FLOW,
                ACTION_UNICAST, 12'h008, 12'd1, 2'd0, 1'b1);
    settle();
    for (int index = 0; index < 16; index++) begin
      run_command(LOOKUP, {12'd1, station[index]}, 0, 0, answer);
      if (!answer.hit || answer.data[4:0] != (index < 8 ? 5'h13 : index == 8 ? 5'h09 : 5'h07))
        fail($sformatf("station %0d after learning: hit %0d data %02h", index, answer.hit, answer.data));
    end

    // Three sweeps without traffic remove every dynamic entry
    wait_visits(3 * 2 * SETS);
    for (int index = 0; index < 16; index++) begin
      run_command(LOOKUP, {12'd1, station[index]}, 0, 0, answer);
      if (answer.hit != (index < 8)) fail($sformatf("station %0d after three sweeps: hit %0d", index, answer.hit));
    end
    for (int index = 0; index < 10; index++) begin
      run_command(LOOKUP, crowd[index], 0, 0, answer);
      if (answer.hit != (index >= 8)) fail($sformatf("stash station %0d after three sweeps: hit %0d", index, answer.hit));
    end
    check_count(10);

    // Cleared of its static bit an entry ages out like any other
    run_command(WRITE, {12'd1, station[0]}, 5'h03, 0, answer);
    expect_result(answer, 1, 0, answer.slot, 6'h23, "write that clears the static bit");
    run_command(WRITE, crowd[8], 5'h02, 0, answer);
    expect_result(answer, 1, 0, 8192, 6'h22, "stash write that clears the static bit");
    wait_visits(3 * 2 * SETS);
    run_command(LOOKUP, {12'd1, station[0]}, 0, 0, answer);
    if (answer.hit) fail("station 0 kept after its static bit was cleared");
    run_command(LOOKUP, crowd[8], 0, 0, answer);
    if (answer.hit) fail("stash station 8 kept after its static bit was cleared");
    check_count(8);
    aging_time = 2;
  endtask

  // 4,096 keys through write commands, then every one looked up
  task automatic run_write_fill();
    command_result_t answer;
    logic [59:0]     key [4096];
    int              refused, misses;
    aging_time = 0;
    for (int index = 0; index < 4096; index++) key[index] = {12'($urandom_range(1, 4095)), random_station()};
    refused = 0;
    for (int index = 0; index < 4096; index++) begin
      run_command(WRITE, key[index], 5'(index % NUM_PORTS), 0, answer);
      refused += answer.refused;
    end
    misses = 0;
    for (int index = 0; index < 4096; index++) begin
      run_command(LOOKUP, key[index], 0, 0, answer);
      if (!answer.hit || answer.data[3:0] != 4'(index % NUM_PORTS)) misses++;
    end
    $display("  write fill: 4096 keys, %0d refused, %0d stash entries used, %0d lookups missed, entry_count %0d",
             refused, stash_population(), misses, entry_count);
    if (refused != 0 || misses != 0) fail("the write fill refused or lost keys");
    check_count(4096);
    aging_time = 2;
  endtask

  // A learn and a write to one key, the write from four cycles before the
  // learn's table request to four cycles after it
  task automatic run_learn_write();
    command_result_t answer;
    for (int trial = 0; trial < 72; trial++) begin
      int          offset, learn_port, write_port, slot;
      bit          fixed;
      logic [47:0] mac;
      sent_t       entry;
      offset     = trial % 9 - 4;
      fixed      = (trial / 9) % 2;
      learn_port = trial % NUM_PORTS;
      write_port = (trial + 5) % NUM_PORTS;
      mac        = random_station();
      if (trial >= 36) run_command(WRITE, {12'd1, mac}, 5'h0B, 0, answer);

      entry          = '0;
      entry.frame    = make_frame(learn_port, 48'hFFFF_FFFF_FFFF, mac, 0, 0, END_GOOD);
      entry.settings = port_config;
      entry.flow     = NO_FLOW;
      @(negedge clk);
      for (int step = 0; step < 12; step++) begin
        result_valid  = step == 4;
        command_valid = 1'b0;
        if (step == 4) begin
          sent.push_back(entry);
          result          = entry.frame;
          flow_for_result = NO_FLOW;
        end
        if (step == 5 + offset) drive_command({WRITE, {12'd1, mac}, {fixed, 4'(write_port)}, 14'd0});
        @(negedge clk);
      end
      result_valid  = 1'b0;
      command_valid = 1'b0;
      settle();

      if (dut_copies({12'd1, mac}) != 1) fail($sformatf("trial %0d: %0d entries for one key", trial, dut_copies({12'd1, mac})));
      model_find({12'd1, mac}, slot);
      if (slot < 0) begin
        fail($sformatf("trial %0d: key lost", trial));
      end else if (offset >= 0 || fixed) begin
        if (model_entry(slot).port != 4'(write_port)) fail($sformatf("trial %0d: the write did not win", trial));
      end else if (offset <= -2) begin
        if (model_entry(slot).port != 4'(learn_port)) fail($sformatf("trial %0d: the learn did not win", trial));
      end
    end
  endtask

  // Commands among bursts of frames, no more than 12 frames in 26 slots
  task automatic run_mixed();
    logic [59:0] pool [32];
    for (int index = 0; index < 32; index++) pool[index] = {12'd1, random_station()};
    fork
      for (int burst = 0; burst < 120; burst++) begin
        for (int index = 0; index < 12; index++)
          send(make_frame($urandom_range(NUM_PORTS - 1), pool[$urandom_range(31)][47:0], pool[$urandom_range(31)][47:0],
                          0, 0, $urandom_range(15) == 0 ? END_FCS_ERROR : END_GOOD), NO_FLOW, 2);
        repeat (28) @(negedge clk);
      end
      for (int index = 0; index < 400; index++) begin
        command_result_t answer;
        logic [2:0]      operation;
        logic [59:0]     key;
        int              slot;
        operation = 3'($urandom_range(1, 4));
        key       = $urandom_range(3) == 0 ? {12'd1, random_station()} : pool[$urandom_range(31)];
        model_find(key, slot);
        if (slot < 0) slot = $urandom_range(8199);
        run_command(operation, key, 5'($urandom_range(11)) | ($urandom_range(7) == 0 ? 5'h10 : 5'h00), 14'(slot),
                    answer);
        repeat ($urandom_range(6)) @(negedge clk);
      end
    join
    $display("  mixed: %0d commands, longest %0d cycles from command_valid to command_done", answered,
             max_command_latency);
  endtask

  // A station learned in the slot right after the visit that removes its
  // stash entry. The learn must miss the removed entry and take the way that
  // a delete freed in its sets. The frame is sent at a growing lead on the
  // visit until one lands in that slot.
  task automatic run_stash_aging();
    command_result_t answer;
    logic [59:0]     crowd [$];
    int              entry, lead, previous;

    aging_time = 1;
    find_kernel();
    lead = 1;
    for (int attempt = 0; attempt < 24 && stash_relearns < 2; attempt++) begin
      crowd_keys(12'd1, 9, crowd);
      for (int index = 0; index < 9; index++)
        send(make_frame(index, 48'hFFFF_FFFF_FFFF, crowd[index][47:0], 0, 0, END_GOOD), NO_FLOW, 2);
      settle();
      run_command(DELETE, crowd[0], 0, 0, answer);
      run_command(LOOKUP, crowd[8], 0, 0, answer);
      if (!answer.hit || answer.slot < 8192) begin
        fail($sformatf("attempt %0d: ninth station at slot %0d, not in the stash", attempt, answer.slot));
        break;
      end
      entry = int'(answer.slot) - 8192;

      // The first visit of its set clears the age bit, the next one removes it
      while (int'(stations.visit_index) != entry) @(posedge clk);
      while (int'(stations.visit_index) == entry) @(posedge clk);
      while (int'(stations.visit_index) != entry) @(posedge clk);
      while (cycles_to_visit() != lead) @(posedge clk);
      previous = stash_relearns;
      send(make_frame(9, 48'hFFFF_FFFF_FFFF, crowd[8][47:0], 0, 0, END_GOOD), NO_FLOW, 2);
      settle();

      run_command(LOOKUP, crowd[8], 0, 0, answer);
      if (!answer.hit || answer.slot >= 8192 || answer.data[3:0] != 4'd9)
        fail($sformatf("attempt %0d, lead %0d: relearned station at slot %0d data %02h", attempt, lead,
                       answer.slot, answer.data));
      if (stash_relearns == previous) lead++;
    end
    $display("  stash aging: %0d learns in the slot after the removal of their stash entry, lead %0d",
             stash_relearns, lead);
    if (stash_relearns == 0) fail("no learn landed in the slot after its stash entry was removed");
    aging_time = 2;
  endtask

  // SLOT PAIRS
  // An operation followed by frames in the next two slots, two and four
  // cycles after it. Both read their sets before the operation writes.
  localparam int                   LOOKING_PORT = 11;
  localparam logic [47:0]          GROUP_SOURCE = 48'h0100_5E00_0001;
  localparam logic [NUM_PORTS-1:0] ALL_PORTS    = {NUM_PORTS{1'b1}};

  int followed;             // operations with both frames in the next two slots

  // A frame with a group source learns nothing and only looks its
  // destination up. A negative owner means a miss.
  function automatic sent_t lookup_frame(input logic [59:0] key, input int owner);
    sent_t entry;
    entry          = '0;
    entry.frame    = make_frame(LOOKING_PORT, key[47:0], GROUP_SOURCE, 0, 0, END_GOOD);
    entry.directed = 1'b1;
    entry.vid      = key[59:48];
    if (owner < 0) begin
      entry.action       = ACTION_FLOOD;
      entry.destinations = ALL_PORTS & ~(NUM_PORTS'(1) << LOOKING_PORT);
    end else begin
      entry.action       = ACTION_UNICAST;
      entry.destinations = NUM_PORTS'(1) << owner;
    end
    return entry;
  endfunction

  function automatic sent_t learn_frame(input logic [59:0] key, input int port);
    sent_t entry;
    entry              = '0;
    entry.frame        = make_frame(port, 48'hFFFF_FFFF_FFFF, key[47:0], 0, 0, END_GOOD);
    entry.directed     = 1'b1;
    entry.action       = ACTION_FLOOD;
    entry.destinations = ALL_PORTS & ~(NUM_PORTS'(1) << port);
    entry.vid          = key[59:48];
    entry.learn        = 1'b1;
    return entry;
  endfunction

  // Called on a falling edge, drives the frame in that cycle
  task automatic drive_frame(input sent_t entry);
    entry.settings = port_config;
    entry.flow     = NO_FLOW;
    sent.push_back(entry);
    result          = entry.frame;
    result_valid    = 1'b1;
    flow_for_result = NO_FLOW;
    @(negedge clk);
    result_valid = 1'b0;
  endtask

  task automatic check_followers(input longint operation, input int first, input string what);
    longint gap_first, gap_second;
    while (frame_issues.size() < first + 2) @(negedge clk);
    gap_first  = frame_issues[first] - operation;
    gap_second = frame_issues[first + 1] - operation;
    if (gap_first == 2 && gap_second == 4) followed++;
    else fail($sformatf("%s: frames issued %0d and %0d cycles after the operation", what, gap_first, gap_second));
  endtask

  task automatic frame_slots(input sent_t operation, input sent_t first, input sent_t second, input string what);
    int frames;
    frames = frame_issues.size();
    push_frame(operation.frame, NO_FLOW, operation, 2);
    push_frame(first.frame, NO_FLOW, first, 2);
    push_frame(second.frame, NO_FLOW, second, 2);
    while (frame_issues.size() <= frames) @(negedge clk);
    check_followers(frame_issues[frames], frames + 1, what);
  endtask

  // A frame whose request comes one cycle after command_valid issues in the
  // slot after the command.
  task automatic command_slots(input command_t command, input sent_t first, input sent_t second, input string what);
    int frames, commands, previous;
    frames   = frame_issues.size();
    commands = command_issues.size();
    previous = answered;
    @(negedge clk);
    drive_command(command);
    @(negedge clk);
    command_valid = 1'b0;
    drive_frame(first);
    @(negedge clk);
    drive_frame(second);
    for (int waited = 0; answered == previous && waited < 200; waited++) @(negedge clk);
    if (answered == previous) fail($sformatf("%s: command never answered", what));
    else                      check_followers(command_issues[commands], frames, what);
  endtask

  // A frame driven in the first cycle of visit_due issues in the slot after
  // the visit, whether the visit starts in that cycle or the next.
  task automatic visit_slots(input int index, input sent_t first, input sent_t second, input string what);
    int frames, visits;
    @(negedge clk);
    while (int'(stations.visit_index) != index) @(negedge clk);
    frames = frame_issues.size();
    visits = visit_cycles.size();
    while (!stations.visit_due) @(negedge clk);
    drive_frame(first);
    @(negedge clk);
    drive_frame(second);
    check_followers(visit_cycles[visits], frames, what);
    compare_tables();
  endtask

  task automatic expect_slot(input logic [59:0] key, input int expected, input string what);
    int slot;
    model_find(key, slot);
    if (slot != expected) fail($sformatf("%s at slot %0d, expected %0d", what, slot, expected));
  endtask

  // The model CRC and the table hash against the test vectors
  task automatic check_hash(input logic [59:0] key, input logic [31:0] crc, input int set_a, input int set_b);
    @(negedge clk);
    command_key = key;
    @(negedge clk);
    if (address_crc(key) != crc || hashes(key) != {10'(set_b), 10'(set_a)} ||
        stations.command_hashes != {10'(set_b), 10'(set_a)})
      fail($sformatf("key %015h: CRC %08h, table sets %0d and %0d, expected %08h, %0d and %0d", key,
                     address_crc(key), stations.command_hashes[9:0], stations.command_hashes[19:10], crc, set_a,
                     set_b));
  endtask

  task automatic run_slot_pairs();
    logic [59:0] crowd [$];
    logic [59:0] station;
    logic [19:0] hash, group;
    int          set_a, set_b, start, station_owner;
    int          owner [10];
    int          written [6] = '{0, 1, 8, 2, 3, 9};     // deleted ones first
    int          sweep_order [$];

    check_hash({12'd1, 48'h0011_2233_4455}, 32'hAAF9_36F0, 752, 761);
    check_hash({12'd1, 48'hFFFF_FFFF_FFFF}, 32'hBC21_C9C6, 454, 33);
    check_hash({12'd0, 48'h0000_0000_0000}, 32'h3644_79D8, 472, 580);
    check_hash({12'd4095, 48'h0200_0000_0001}, 32'h5AAF_C429, 41, 687);

    // The sweep stands still until the visit cases
    aging_time = 0;
    repeat (4) @(negedge clk);
    start = stations.visit_index;

    // Ten stations in sets A and B, which the sweep reaches after the stash
    // entries and which differ from the sets of the group source, and one
    // station in set B of table a
    find_kernel();
    group = hashes({12'd1, GROUP_SOURCE});
    do begin
      crowd_keys(12'd1, 10, crowd);
      hash  = hashes(crowd[0]);
      set_a = hash[9:0];
      set_b = hash[19:10];
    end while (set_a == set_b || set_a < STASH || set_b < STASH || set_a <= start || set_b <= start ||
               int'(group[9:0]) inside {set_a, set_b} || int'(group[19:10]) inside {set_a, set_b});
    do begin
      station = {12'd1, random_station()};
      hash    = hashes(station);
    end while (int'(hash[9:0]) != set_b || int'(hash[19:10]) inside {set_a, set_b});

    // Inserts alternate between table a and table b, then fill the stash
    for (int index = 0; index < 10; index++) begin
      owner[index] = index;
      frame_slots(learn_frame(crowd[index], index), lookup_frame(crowd[index], index),
                  lookup_frame(crowd[index], index), $sformatf("insert of station %0d", index));
    end
    owner[1]      = 5;
    station_owner = 10;
    frame_slots(learn_frame(crowd[1], 5), learn_frame(station, 10), lookup_frame(crowd[1], 5),
                "insert into set B of table a after a move in set B of table b");
    settle();
    expect_slot(crowd[0], set_a * 4, "station 0");
    expect_slot(crowd[1], 4096 + set_b * 4, "station 1");
    expect_slot(crowd[2], set_a * 4 + 1, "station 2");
    expect_slot(crowd[3], 4096 + set_b * 4 + 1, "station 3");
    expect_slot(crowd[8], 8192, "station 8");
    expect_slot(crowd[9], 8193, "station 9");
    expect_slot(station, set_b * 4, "station in set B of table a");
    compare_tables();

    // Moves, then refreshes
    for (int round = 0; round < 2; round++)
      for (int index = 0; index < 10; index++) begin
        if (round == 0) owner[index] = (index + 3) % LOOKING_PORT;
        frame_slots(learn_frame(crowd[index], owner[index]), lookup_frame(crowd[index], owner[index]),
                    lookup_frame(crowd[index], owner[index]),
                    $sformatf("%s of station %0d", round == 0 ? "move" : "refresh", index));
      end
    settle();
    compare_tables();

    // Moves in set B of one table next to a move in set B of the other
    frame_slots(learn_frame(crowd[3], 7), learn_frame(station, 9), lookup_frame(station, 9),
                "table a in the slot after table b");
    frame_slots(learn_frame(station, 2), learn_frame(crowd[5], 0), lookup_frame(crowd[5], 0),
                "table b in the slot after table a");
    frame_slots(learn_frame(crowd[7], 1), lookup_frame(crowd[7], 1), learn_frame(station, 6),
                "table a two slots after table b");
    frame_slots(learn_frame(station, 3), lookup_frame(station, 3), learn_frame(crowd[1], 8),
                "table b two slots after table a");
    owner[3]      = 7;
    owner[5]      = 0;
    owner[7]      = 1;
    owner[1]      = 8;
    station_owner = 3;
    settle();
    compare_tables();

    // Deletes, then writes of the deleted keys and of present ones
    command_slots({DELETE, crowd[0], 5'd0, 14'd0}, lookup_frame(crowd[0], -1), lookup_frame(crowd[0], -1),
                  "delete in table a");
    command_slots({DELETE, crowd[1], 5'd0, 14'd0}, lookup_frame(crowd[1], -1), lookup_frame(crowd[1], -1),
                  "delete in table b");
    command_slots({DELETE, crowd[8], 5'd0, 14'd0}, lookup_frame(crowd[8], -1), lookup_frame(crowd[8], -1),
                  "delete in the stash");
    foreach (written[index]) begin
      owner[written[index]] = 4 + index;
      command_slots({WRITE, crowd[written[index]], 5'(4 + index), 14'd0}, lookup_frame(crowd[written[index]], 4 + index),
                    lookup_frame(crowd[written[index]], 4 + index),
                    $sformatf("write of %s station %0d", index < 3 ? "deleted" : "present", written[index]));
    end
    settle();
    expect_slot(crowd[0], set_a * 4, "station 0 written again");
    expect_slot(crowd[1], 4096 + set_b * 4, "station 1 written again");
    expect_slot(crowd[8], 8192, "station 8 written again");
    compare_tables();

    // Two sweeps. The first clears every age bit and the second removes the
    // stations that were not learned since. A learn two slots after the visit
    // of the other table's set with its index catches a forwarded set of the
    // wrong table, because only a visit changes the set it did not write.
    aging_time = 2;
    sweep_order = '{0, 1, set_a, set_b, SETS + set_a, SETS + set_b};
    sweep_order.sort() with ((item - start + 2 * SETS) % (2 * SETS));
    for (int sweep = 0; sweep < 2; sweep++)
      foreach (sweep_order[position]) begin
        int index;
        index = sweep_order[position];
        if (index < STASH) begin
          visit_slots(index, lookup_frame(crowd[8 + index], sweep == 0 ? owner[8 + index] : -1),
                      lookup_frame(crowd[8 + index], sweep == 0 ? owner[8 + index] : -1),
                      $sformatf("sweep %0d, stash entry %0d", sweep + 1, index));
        end else if (index == set_a) begin
          visit_slots(index, lookup_frame(crowd[0], owner[0]), lookup_frame(crowd[2], sweep == 0 ? owner[2] : -1),
                      $sformatf("sweep %0d, set A of table a", sweep + 1));
        end else if (index == set_b) begin
          owner[1] = sweep == 0 ? 1 : 6;
          visit_slots(index, lookup_frame(station, sweep == 0 ? station_owner : -1), learn_frame(crowd[1], owner[1]),
                      $sformatf("sweep %0d, set B of table a", sweep + 1));
        end else if (index == SETS + set_a && sweep == 0) begin
          owner[0] = 7;
          visit_slots(index, lookup_frame(crowd[4], owner[4]), learn_frame(crowd[0], owner[0]),
                      "sweep 1, set A of table b");
        end else if (index == SETS + set_a) begin
          owner[0] = 0;
          visit_slots(index, learn_frame(crowd[0], owner[0]), lookup_frame(crowd[0], owner[0]),
                      "sweep 2, set A of table b");
        end else begin
          visit_slots(index, lookup_frame(crowd[3], sweep == 0 ? owner[3] : -1),
                      lookup_frame(sweep == 0 ? crowd[5] : crowd[1], sweep == 0 ? owner[5] : owner[1]),
                      $sformatf("sweep %0d, set B of table b", sweep + 1));
        end
      end

    $display("  slot pairs: sets A %0d and B %0d, %0d operations with frames 2 and 4 cycles after them", set_a,
             set_b, followed);
    if (followed != 56) fail($sformatf("%0d of 56 operations had frames in both slots after them", followed));
  endtask

  // Commands among bursts of back-to-back frames, each burst followed by one
  // free slot. At the port rate no more than 24 frames fill any 25 slots.
  task automatic run_busy_slots();
    logic [59:0] pool [32];
    int          burst_length;
    bit          sending;
    if (!$value$plusargs("burst=%d", burst_length)) burst_length = 24;
    for (int index = 0; index < 32; index++) pool[index] = {12'd1, random_station()};
    sending = 1'b1;
    fork
      while (sending) begin
        for (int index = 0; index < burst_length; index++)
          send(make_frame($urandom_range(NUM_PORTS - 1), pool[$urandom_range(31)][47:0], pool[$urandom_range(31)][47:0],
                          0, 0, END_GOOD), NO_FLOW, 2);
        repeat (2) @(negedge clk);
      end
      begin
        for (int index = 0; index < 300; index++) begin
          command_result_t answer;
          logic [59:0]     key;
          int              slot;
          key = pool[$urandom_range(31)];
          model_find(key, slot);
          if (slot < 0) slot = $urandom_range(8199);
          run_command(3'($urandom_range(1, 4)), key, 5'($urandom_range(11)), 14'(slot), answer);
          repeat ($urandom_range(2 * burst_length + 2)) @(negedge clk);
        end
        sending = 1'b0;
      end
    join
    $display("  busy slots: bursts of %0d frames, %0d commands, longest %0d cycles from command_valid to command_done",
             burst_length, answered, max_command_latency);
  endtask

  // WORST COMMAND WAIT
  // Bursts of 24 frames in consecutive slots, each followed by one free slot,
  // is the densest traffic that the frame-end bound allows. A command comes
  // in the cycle of a free slot, in one half of the trials while an aging
  // visit starts there and in the other with aging off, and must take the
  // next free slot, 25 slots later.
  localparam int COMMAND_BOUND  = 58;    // command_valid to command_done, aging visit included
  localparam int BUSY_SLOTS     = 24;
  localparam int WORST_TRIALS   = 40;

  int worst_wait_visit, worst_wait_idle;

  function automatic bit issued_at(const ref longint issues [$], input longint issue_cycle);
    foreach (issues[index]) if (issues[index] == issue_cycle) return 1'b1;
    return 1'b0;
  endfunction

  task automatic worst_command_trial(input logic [59:0] pool [32], input bit with_visit);
    command_t command;
    longint   arrival, expected_issue;
    int       commands, previous, slot, waited;
    logic [59:0] key;

    // Free slot after a full burst, visit or not as the trial wants
    do begin
      @(negedge clk);
    end while (!(!stations.slot_phase && !stations.held.valid && !stations.command_pending
                 && stations.visit_due == with_visit && cycle - last_frame_issue == 1
                 && frame_issues.size() > BUSY_SLOTS));

    key = pool[$urandom_range(31)];
    model_find(key, slot);
    if (slot < 0) slot = $urandom_range(8199);
    commands = command_issues.size();
    previous = answered;
    drive_command({3'($urandom_range(1, 4)), key, 5'($urandom_range(11)), 14'(slot)});
    @(negedge clk);
    command_valid = 1'b0;
    arrival       = command_start;

    // Stop ahead of the table's own 64-cycle check, so that the figure is printed
    for (waited = 1; answered == previous && waited <= COMMAND_BOUND; waited++) @(negedge clk);
    if (answered == previous) begin
      if (with_visit) fail($sformatf("command given with a visit not answered within %0d cycles", COMMAND_BOUND));
      else            fail($sformatf("command given without a visit not answered within %0d cycles", COMMAND_BOUND));
      return;
    end

    // The worst case was built
    for (int back = 1; back <= BUSY_SLOTS; back++)
      if (!issued_at(frame_issues, arrival - 2 * back) || !issued_at(frame_issues, arrival + 2 * back))
        fail($sformatf("slot %0d cycles from the command holds no frame", back * 2));
    if (with_visit && !issued_at(visit_cycles, arrival)) fail("no aging visit started in the cycle the command came");
    if (!with_visit && (issued_at(visit_cycles, arrival) || issued_at(frame_issues, arrival)))
      fail("the slot of the command's arrival was not left free");

    // The first free slot after the arrival, and the answer six cycles later
    expected_issue = arrival + 2 * (BUSY_SLOTS + 1);
    if (command_issues.size() <= commands) fail("command answered but not seen issued");
    else if (command_issues[commands] != expected_issue)
      fail($sformatf("command issued %0d cycles after it came, expected %0d", command_issues[commands] - arrival,
                     expected_issue - arrival));
    else if (last_command_latency != int'(command_issues[commands] - arrival) + 6)
      fail($sformatf("command answered %0d cycles after its issue, expected 6",
                     last_command_latency - int'(command_issues[commands] - arrival)));
    if (last_command_latency > COMMAND_BOUND)
      fail($sformatf("command answered %0d cycles after command_valid, bound %0d", last_command_latency,
                     COMMAND_BOUND));

    if (with_visit && last_command_latency > worst_wait_visit) worst_wait_visit = last_command_latency;
    if (!with_visit && last_command_latency > worst_wait_idle) worst_wait_idle = last_command_latency;
  endtask

  task automatic run_command_visit_wait();
    logic [59:0] pool [32];
    bit          sending;
    for (int index = 0; index < 32; index++) pool[index] = {12'd1, random_station()};
    sending = 1'b1;
    fork
      while (sending) begin
        for (int index = 0; index < BUSY_SLOTS; index++)
          send(make_frame($urandom_range(NUM_PORTS - 1), pool[$urandom_range(31)][47:0],
                          pool[$urandom_range(31)][47:0], 0, 0, END_GOOD), NO_FLOW, 2);
        repeat (2) @(negedge clk);
      end
      begin
        for (int trial = 0; trial < WORST_TRIALS; trial++) begin
          aging_time = trial < WORST_TRIALS / 2 ? 16'd2 : 16'd0;
          worst_command_trial(pool, trial < WORST_TRIALS / 2);
        end
        sending = 1'b0;
      end
    join

    // The traffic kept to 24 frames in any 25 slots
    for (int index = BUSY_SLOTS; index < frame_issues.size(); index++)
      if (frame_issues[index] - frame_issues[index - BUSY_SLOTS] < 2 * BUSY_SLOTS + 2)
        fail($sformatf("25 frames within %0d cycles", frame_issues[index] - frame_issues[index - BUSY_SLOTS]));
    $display("  command_visit_wait: %0d trials, longest wait %0d cycles with a visit in the arrival cycle, %0d without, bound %0d",
             WORST_TRIALS, worst_wait_visit, worst_wait_idle, COMMAND_BOUND);
    if (worst_wait_visit == 0 || worst_wait_idle == 0) fail("a half of the trials was not run");
  endtask

  // Visit times against the exact rate, CORE_HZ x aging_time / 2,048 cycles
  task automatic check_visit_rate(input int setting, input int count);
    real    period, deviation, worst;
    int     first;
    aging_time = 16'(setting);
    wait_visits(2);
    first = visit_cycles.size() - 1;
    wait_visits(count);
    period = real'(CORE_HZ) * setting / 2048.0;
    worst  = 0.0;
    for (int index = 1; index <= count; index++) begin
      deviation = real'(visit_cycles[first + index] - visit_cycles[first]) - index * period;
      if (deviation < 0) deviation = -deviation;
      if (deviation > worst) worst = deviation;
    end
    $display("  aging_time %0d: %0d visits at %.3f cycles each, largest deviation %.3f cycles", setting, count,
             real'(visit_cycles[first + count] - visit_cycles[first]) / count, worst);
    if (worst > 2.0) fail($sformatf("aging_time %0d: visits drift by %.3f cycles", setting, worst));
  endtask

  task automatic run_aging_time();
    int previous;
    check_visit_rate(1, 60);
    check_visit_rate(2, 60);
    check_visit_rate(7, 60);
    check_visit_rate(3, 60);

    // Zero stops the sweep, and a new setting restarts it within its own period
    aging_time = 0;
    repeat (2) @(posedge clk);
    previous = visit_cycles.size();
    repeat (2000) @(posedge clk);
    if (visit_cycles.size() != previous) fail("visits while aging_time is zero");
    aging_time = 5;
    repeat (5 * CORE_HZ / 2048 + 6) @(posedge clk);
    if (visit_cycles.size() == previous) fail("no visit after aging_time went from zero to 5");
    check_visit_rate(5, 20);
  endtask

  // At 78.125 MHz one visit is 38,146.97 cycles, so 256 visits must take
  // 9,765,625 cycles, and rounding each visit up or down drifts by 7 or more.
  task automatic run_aging_rate();
    check_visit_rate(1, 256);
  endtask

  string scenario;

  initial begin
    int seed;
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "rules";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    for (int port = 0; port < NUM_PORTS; port++) port_config[port] = port_config_default(port);
    result_valid    = 1'b0;
    result          = '0;
    flow_for_result = '0;
    flow_stages     = '0;
    for (int set = 0; set < SETS; set++)
      for (int way = 0; way < WAYS; way++) begin
        model_a[set][way] = '0;
        model_b[set][way] = '0;
      end
    for (int slot = 0; slot < STASH; slot++) model_stash[slot] = '0;

    repeat (5) @(negedge clk);
    reset = 1'b0;
    @(posedge clk);
    while (!init_done) @(posedge clk);
    $display("init_done %0d cycles after reset", cycle - 6);

    case (scenario)
      "rules":    run_rules();
      "same_set": run_same_set();
      "moves":    run_moves();
      "fill":     run_fill();
      "aging":    run_aging();
      "commands":    run_commands();
      "static":      run_static();
      "write_fill":  run_write_fill();
      "learn_write": run_learn_write();
      "mixed":       run_mixed();
      "stash_aging": run_stash_aging();
      "slot_pairs":  run_slot_pairs();
      "busy_slots":  run_busy_slots();
      "command_visit_wait": run_command_visit_wait();
      "aging_time":  run_aging_time();
      "aging_rate":  run_aging_rate();
      default:    fail({"unknown scenario ", scenario});
    endcase
    settle();
    compare_tables();

    $display("scenario %s: %0d decisions, latency at most %0d cycles, %0d refused, actions %p",
             scenario, decisions, max_latency, refused_count, action_count);
    $display("commands %0d, longest %0d cycles, entry_count %0d", answered, max_command_latency, entry_count);
    if (errors == 0) $display("RESULT PASS %s", scenario);
    else             $display("RESULT FAIL %s errors=%0d", scenario, errors);
    $finish;
  end

  initial begin
    longint limit;
    #1;
    limit = scenario == "aging_rate" ? 12_000_000 : 2_000_000;
    #(CORE_PERIOD * limit);
    $display("RESULT FAIL %s time-out", scenario);
    $finish;
  end

endmodule
