// Testbench for the core register decoder with stub tables and a stub statistics unit.
module core_registers_tb;
  import switch_pkg::*;

  localparam real CORE_PERIOD = 12.8;

  logic clk   = 1'b0;
  logic reset = 1'b1;
  always #(CORE_PERIOD / 2) clk = ~clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // DUT
  logic                         register_request = 1'b0;
  logic                         register_write = 1'b0;
  logic [15:0]                  register_address = '0;
  logic [31:0]                  register_write_data = '0;
  logic                         register_done;
  logic [31:0]                  register_read_data;
  port_config_t [NUM_PORTS-1:0] port_config;
  switch_config_t               switch_config;
  logic [15:0]                  aging_time;

  logic                         address_command_valid;
  logic [2:0]                   address_command_operation;
  logic [59:0]                  address_command_key;
  logic [4:0]                   address_command_data;
  logic [13:0]                  address_command_slot;
  logic                         address_command_done = 1'b0;
  logic                         address_command_hit = 1'b0;
  logic                         address_command_refused = 1'b0;
  logic [13:0]                  address_result_slot = '0;
  logic [59:0]                  address_result_key = '0;
  logic [5:0]                   address_result_data = '0;
  logic [13:0]                  address_entry_count = '0;

  logic                         flow_command_valid;
  logic [2:0]                   flow_command_operation;
  logic [72:0]                  flow_command_key;
  logic [15:0]                  flow_command_data;
  logic [13:0]                  flow_command_slot;
  logic                         flow_command_done = 1'b0;
  logic                         flow_command_hit = 1'b0;
  logic                         flow_command_refused = 1'b0;
  logic [13:0]                  flow_result_slot = '0;
  logic [72:0]                  flow_result_key = '0;
  logic [15:0]                  flow_result_data = '0;
  logic [13:0]                  flow_entry_count = '0;

  logic [10:0]                  free_cell_count = 11'd1536;
  logic [10:0]                  free_frame_count = 11'd1024;
  logic [10:0]                  shared_free_count = 11'd1152;
  logic [NUM_PORTS-1:0]         port_lost = '0;
  logic [NUM_PORTS-1:0]         port_off_rate = '0;
  logic [31:0]                  learn_refused_count = '0;

  logic                         stats_read_request;
  logic [8:0]                   stats_read_index;
  logic                         stats_read_done = 1'b0;
  logic [63:0]                  stats_read_value = '0;
  logic [2:0]                   core_event_toggle;

  core_registers dut (.*);

  int errors;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // STUB STATISTICS
  // A counter reads as a value made from its index and a read number, after a
  // random wait, so a high word can be told from a fresh read.
  int stats_reads;

  function automatic logic [63:0] counter_value(input logic [8:0] index, input int read_number);
    return {7'd0, index, 16'(read_number), 16'hC0DE, 7'd0, index};
  endfunction

  initial begin
    forever begin
      @(negedge clk);
      if (stats_read_request) begin
        logic [8:0] index;
        index = stats_read_index;
        stats_reads++;
        repeat ($urandom_range(1, 12)) @(negedge clk);
        stats_read_done  = 1'b1;
        stats_read_value = counter_value(index, stats_reads);
        @(negedge clk);
        stats_read_done  = 1'b0;
        stats_read_value = 'x;
      end
    end
  end

  // STUB TABLES
  // Keys live in associative arrays. A key whose low byte is 0xEE is refused
  // on insert, as if all its candidates were full. Slots are handed out in
  // order, and each command is answered after a random wait of up to 64 cycles.
  typedef struct {
    logic [59:0] key;
    logic [4:0]  data;
    logic [13:0] slot;
  } address_entry_t;

  typedef struct {
    logic [72:0] key;
    logic [15:0] data;
    logic [13:0] slot;
  } flow_entry_t;

  logic           address_open = 1'b0, flow_open = 1'b0;   // from command to table answer
  address_entry_t address_entries [logic [59:0]];
  flow_entry_t    flow_entries    [logic [72:0]];
  logic [59:0]    address_slot_key [int];
  logic [72:0]    flow_slot_key    [int];
  int             address_next_slot, flow_next_slot;
  int             address_commands, flow_commands;
  logic [2:0]     last_address_operation, last_flow_operation;
  logic [59:0]    last_address_key;
  logic [4:0]     last_address_data;
  logic [13:0]    last_address_slot;
  logic [72:0]    last_flow_key;
  logic [15:0]    last_flow_data;
  logic [13:0]    last_flow_slot;

  initial begin
    forever begin
      @(negedge clk);
      if (address_command_valid) begin
        logic [2:0]  operation;
        logic [59:0] key;
        logic [4:0]  data;
        logic [13:0] slot;
        logic        hit, refused;
        logic [13:0] result_slot;
        logic [59:0] result_key;
        logic [5:0]  result_data;
        operation = address_command_operation;
        key       = address_command_key;
        data      = address_command_data;
        slot      = address_command_slot;
        address_commands++;
        address_open = 1'b1;
        last_address_operation = operation;
        last_address_key       = key;
        last_address_data      = data;
        last_address_slot      = slot;
        hit = 1'b0; refused = 1'b0; result_slot = '0; result_key = '0; result_data = '0;
        case (operation)
          3'd1: if (address_entries.exists(key)) begin
                  hit = 1'b1;
                  result_slot = address_entries[key].slot;
                  result_data = {1'b1, address_entries[key].data};
                end
          3'd2: if (address_entries.exists(key)) begin
                  hit = 1'b1;
                  address_entries[key].data = data;
                  result_slot = address_entries[key].slot;
                end else if (key[7:0] == 8'hEE) begin
                  refused = 1'b1;
                end else begin
                  address_entries[key] = '{key, data, 14'(address_next_slot)};
                  address_slot_key[address_next_slot] = key;
                  result_slot = 14'(address_next_slot);
                  address_next_slot++;
                end
          3'd3: if (address_entries.exists(key)) begin
                  hit = 1'b1;
                  result_slot = address_entries[key].slot;
                  address_slot_key.delete(int'(address_entries[key].slot));
                  address_entries.delete(key);
                end
          3'd4: begin
                  result_slot = slot;
                  if (address_slot_key.exists(int'(slot))) begin
                    hit = 1'b1;
                    result_key  = address_slot_key[int'(slot)];
                    result_data = {1'b0, address_entries[result_key].data};
                  end
                end
          default: fail($sformatf("address command with operation %0d", operation));
        endcase
        repeat ($urandom_range(1, 63)) @(negedge clk);
        address_command_done    = 1'b1;
        address_open            = 1'b0;
        address_command_hit     = hit;
        address_command_refused = refused;
        address_result_slot     = result_slot;
        address_result_key      = result_key;
        address_result_data     = result_data;
        address_entry_count     = 14'(address_entries.num());
        @(negedge clk);
        address_command_done    = 1'b0;
        address_command_hit     = 1'bx;
        address_command_refused = 1'bx;
        address_result_slot     = 'x;
        address_result_key      = 'x;
        address_result_data     = 'x;
      end
    end
  end

  initial begin
    forever begin
      @(negedge clk);
      if (flow_command_valid) begin
        logic [2:0]  operation;
        logic [72:0] key;
        logic [15:0] data;
        logic [13:0] slot;
        logic        hit, refused;
        logic [13:0] result_slot;
        logic [72:0] result_key;
        logic [15:0] result_data;
        operation = flow_command_operation;
        key       = flow_command_key;
        data      = flow_command_data;
        slot      = flow_command_slot;
        flow_commands++;
        flow_open = 1'b1;
        last_flow_operation = operation;
        last_flow_key       = key;
        last_flow_data      = data;
        last_flow_slot      = slot;
        hit = 1'b0; refused = 1'b0; result_slot = '0; result_key = '0; result_data = '0;
        case (operation)
          3'd1: if (flow_entries.exists(key)) begin
                  hit = 1'b1;
                  result_slot = flow_entries[key].slot;
                  result_data = flow_entries[key].data;
                end
          3'd2: if (flow_entries.exists(key)) begin
                  hit = 1'b1;
                  flow_entries[key].data = data;
                  result_slot = flow_entries[key].slot;
                end else if (key[7:0] == 8'hEE) begin
                  refused = 1'b1;
                end else begin
                  flow_entries[key] = '{key, data, 14'(flow_next_slot)};
                  flow_slot_key[flow_next_slot] = key;
                  result_slot = 14'(flow_next_slot);
                  flow_next_slot++;
                end
          3'd3: if (flow_entries.exists(key)) begin
                  hit = 1'b1;
                  result_slot = flow_entries[key].slot;
                  flow_slot_key.delete(int'(flow_entries[key].slot));
                  flow_entries.delete(key);
                end
          3'd4: begin
                  result_slot = slot;
                  if (flow_slot_key.exists(int'(slot))) begin
                    hit = 1'b1;
                    result_key  = flow_slot_key[int'(slot)];
                    result_data = flow_entries[result_key].data;
                  end
                end
          default: fail($sformatf("flow command with operation %0d", operation));
        endcase
        repeat ($urandom_range(1, 63)) @(negedge clk);
        flow_command_done    = 1'b1;
        flow_open            = 1'b0;
        flow_command_hit     = hit;
        flow_command_refused = refused;
        flow_result_slot     = result_slot;
        flow_result_key      = result_key;
        flow_result_data     = result_data;
        flow_entry_count     = 14'(flow_entries.num());
        @(negedge clk);
        flow_command_done    = 1'b0;
        flow_command_hit     = 1'bx;
        flow_command_refused = 1'bx;
        flow_result_slot     = 'x;
        flow_result_key      = 'x;
        flow_result_data     = 'x;
      end
    end
  end

  // REGISTER BUS
  // Every access must be answered by exactly one done within 96 cycles.
  int longest_access;

  // A command is open from its valid to the table's done, and the access
  // that started it must not be answered while it is open.

  always @(negedge clk) begin
    if (register_done && address_open) fail("AT_COMMAND acknowledged before the table answered");
    if (register_done && flow_open)    fail("FT_COMMAND acknowledged before the table answered");
  end

  task automatic register_access(input bit write, input logic [15:0] address,
                                 input logic [31:0] data, output logic [31:0] value);
    int waited;
    @(negedge clk);
    register_request    = 1'b1;
    register_write      = write;
    register_address    = address;
    register_write_data = data;
    @(negedge clk);
    register_request    = 1'b0;
    register_address    = 'x;
    register_write_data = 'x;
    waited = 1;
    while (!register_done) begin
      @(negedge clk);
      waited++;
      if (waited > 96) begin
        fail($sformatf("access to %h not answered within 96 cycles", address));
        value = 'x;
        return;
      end
    end
    if (waited > longest_access) longest_access = waited;
    value = register_read_data;
    if (write && value != 0) fail($sformatf("write to %h answered with data %h", address, value));
    repeat ($urandom_range(1, 3)) begin
      @(negedge clk);
      if (register_done) fail($sformatf("second done for access to %h", address));
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    register_access(1'b0, address, '0, value);
    if (value !== expected) fail($sformatf("%s at %h reads %h, expected %h", name, address, value, expected));
  endtask

  // MODEL OF THE MAP
  // The RW registers with the bits they keep.
  typedef struct {
    logic [15:0] address;
    logic [31:0] mask;
    logic [31:0] reset_value;
    string       name;
  } rw_register_t;

  rw_register_t rw_registers [$];
  logic [31:0]  rw_values [logic [15:0]];

  function automatic void build_map();
    rw_registers.delete();
    rw_registers.push_back('{16'h1000, 32'h0000_0007, 32'd0, "SWITCH_CONFIG"});
    rw_registers.push_back('{16'h1004, 32'h0000_FFFF, 32'd300, "AGING_TIME"});
    for (int port = 0; port < NUM_PORTS; port++) begin
      port_config_t standard;
      standard = port_config_default(port);
      rw_registers.push_back('{16'(16'h1100 + 16 * port), 32'h0003_FFF1,
                               {14'd0, standard.default_priority, standard.default_vid, 3'd0, standard.enable},
                               $sformatf("PORT_CONTROL %0d", port)});
      rw_registers.push_back('{16'(16'h1104 + 16 * port), 32'h0000_0FFF, 32'(standard.forward_mask),
                               $sformatf("PORT_FORWARD_MASK %0d", port)});
      rw_registers.push_back('{16'(16'h1108 + 16 * port), 32'h0000_FFFF, 32'(standard.pcp_map),
                               $sformatf("PORT_PCP_MAP %0d", port)});
    end
    rw_registers.push_back('{16'h2000, 32'hFFFF_FFFF, 32'd0, "AT_MAC_LOW"});
    rw_registers.push_back('{16'h2004, 32'h0FFF_FFFF, 32'd0, "AT_MAC_HIGH"});
    rw_registers.push_back('{16'h2008, 32'h0000_070F, 32'd0, "AT_DATA"});
    rw_registers.push_back('{16'h3000, 32'hFFFF_FFFF, 32'd0, "FT_KEY_L4"});
    rw_registers.push_back('{16'h3004, 32'h01FF_FFFF, 32'd0, "FT_KEY_TYPE"});
    rw_registers.push_back('{16'h3008, 32'h0000_FFFF, 32'd0, "FT_KEY_PORT"});
    rw_registers.push_back('{16'h300C, 32'h0FFF_0036, 32'd0, "FT_ACTION"});
    foreach (rw_registers[index]) rw_values[rw_registers[index].address] = rw_registers[index].reset_value;
  endfunction

  // Read-only registers that hold a value of their own
  task automatic check_read_only();
    expect_register(16'h1008, {4'd0, port_off_rate, 4'd0, port_lost}, "PORT_CLOCK_STATUS");
    expect_register(16'h1010, learn_refused_count, "LEARN_REFUSED");
    expect_register(16'h1014, 32'(address_entry_count), "ADDRESS_COUNT");
    expect_register(16'h1018, 32'(flow_entry_count), "FLOW_COUNT");
    expect_register(16'h1020, 32'(free_cell_count), "FREE_CELLS");
    expect_register(16'h1024, 32'(free_frame_count), "FREE_FRAMES");
    expect_register(16'h1028, 32'(shared_free_count), "SHARED_FREE");
  endtask

  task automatic check_rw();
    foreach (rw_registers[index])
      expect_register(rw_registers[index].address, rw_values[rw_registers[index].address],
                      rw_registers[index].name);
  endtask

  // The settings outputs follow the registers.
  function automatic void check_outputs();
    for (int port = 0; port < NUM_PORTS; port++) begin
      logic [31:0] control, mask, map;
      control = rw_values[16'(16'h1100 + 16 * port)];
      mask    = rw_values[16'(16'h1104 + 16 * port)];
      map     = rw_values[16'(16'h1108 + 16 * port)];
      if (port_config[port].enable !== control[0] || port_config[port].default_vid !== control[15:4]
          || port_config[port].default_priority !== control[17:16]
          || port_config[port].forward_mask !== mask[11:0] || port_config[port].pcp_map !== map[15:0])
        fail($sformatf("port_config of port %0d is %p", port, port_config[port]));
    end
    if (switch_config.threshold_shift !== rw_values[16'h1000][2:0])
      fail($sformatf("threshold_shift is %0d", switch_config.threshold_shift));
    if (aging_time !== rw_values[16'h1004][15:0]) fail($sformatf("aging_time is %0d", aging_time));
  endfunction

  // SCENARIOS
  // Settings come out of reset at the register map's values, and again after
  // a reset that follows writes.
  task automatic run_reset_values();
    for (int port = 0; port < NUM_PORTS; port++)
      if (port_config[port] !== port_config_default(port))
        fail($sformatf("port_config of port %0d after reset is %p", port, port_config[port]));
    if (switch_config !== '0) fail("switch_config after reset is not zero");
    if (aging_time !== 16'd300) fail($sformatf("aging_time after reset is %0d", aging_time));
    if (core_event_toggle !== 3'b000) fail("interrupt toggles after reset are not zero");
    check_rw();
    check_read_only();
    expect_register(16'h2010, 32'd0, "AT_RESULT");
    expect_register(16'h3014, 32'd0, "FT_RESULT");

    foreach (rw_registers[index])
      write_register(rw_registers[index].address, $urandom);
    @(negedge clk);
    reset = 1'b1;
    repeat (3) @(negedge clk);
    reset = 1'b0;
    for (int port = 0; port < NUM_PORTS; port++)
      if (port_config[port] !== port_config_default(port))
        fail($sformatf("port_config of port %0d after the second reset is %p", port, port_config[port]));
    check_rw();
    check_outputs();
  endtask

  // Every RW register written and read back, RO and WO registers, writes that
  // must change nothing, counter reads and unmapped addresses.
  logic [15:0] unmapped [] = '{16'h0FFC, 16'h100C, 16'h101C, 16'h102C, 16'h1030, 16'h10FC, 16'h110C,
                               16'h11C0, 16'h11C4, 16'h11FC, 16'h1200, 16'h2014, 16'h20FC, 16'h3018,
                               16'h4090, 16'h40FC, 16'h4B90, 16'h4C10, 16'h4C14, 16'h4D00, 16'h4FFC,
                               16'h5000, 16'h8000, 16'hFFFC, 16'h1001, 16'h4002, 16'h2013};

  task automatic run_map();
    logic [31:0] value, low, high;
    for (int round = 0; round < 4; round++) begin
      foreach (rw_registers[index]) begin
        logic [31:0] data;
        data = $urandom;
        write_register(rw_registers[index].address, data);
        rw_values[rw_registers[index].address] = data & rw_registers[index].mask;
        if (rw_registers[index].address == 16'h300C && data[0])
          rw_values[16'h300C] = (data & 32'h0000_0034) | 32'h0000_0002;   // the drop bit is kept as mask zero
      end
      check_rw();
      check_outputs();

      port_lost           = NUM_PORTS'($urandom);
      port_off_rate       = NUM_PORTS'($urandom);
      learn_refused_count = $urandom;
      free_cell_count     = 11'($urandom);
      free_frame_count    = 11'($urandom);
      shared_free_count   = 11'($urandom);
      check_read_only();

      foreach (unmapped[index]) begin
        expect_register(unmapped[index], 32'd0, "unmapped");
        write_register(unmapped[index], $urandom);
      end
      write_register(16'h1008, $urandom);
      write_register(16'h1020, $urandom);
      write_register(16'h2010, $urandom);
      write_register(16'h3014, $urandom);
      write_register(16'h4000, $urandom);
      expect_register(16'h200C, 32'd0, "AT_COMMAND");
      expect_register(16'h3010, 32'd0, "FT_COMMAND");
      expect_register(16'h2010, 32'd0, "AT_RESULT");
      expect_register(16'h3014, 32'd0, "FT_RESULT");
      check_rw();
      check_read_only();
    end
    if (address_commands != 0 || flow_commands != 0) fail("a write other than a command reached a table");

    // Counters, low word first. The high word comes from the holding register,
    // so it belongs to the low word's read.
    for (int port = 0; port <= NUM_PORTS; port++)
      for (int counter = 0; counter < (port == NUM_PORTS ? 2 : 18); counter++) begin
        logic [15:0] address;
        logic [63:0] expected;
        int          reads_before;
        address      = 16'(16'h4000 + 256 * port + 8 * counter);
        reads_before = stats_reads;
        register_access(1'b0, address, '0, low);
        expected = counter_value(address[11:3], reads_before + 1);
        if (stats_reads != reads_before + 1) fail($sformatf("low word at %h made no counter read", address));
        register_access(1'b0, address + 16'd4, '0, high);
        if (stats_reads != reads_before + 1) fail($sformatf("high word at %h read the counter again", address));
        if ({high, low} !== expected)
          fail($sformatf("counter at %h reads %h, expected %h", address, {high, low}, expected));
      end
    value = 0;
    for (int index = 0; index < 4; index++) begin
      int reads_before;
      reads_before = stats_reads;
      expect_register(16'(16'h4090 + 8 * index), 32'd0, "unmapped counter");
      if (stats_reads != reads_before) fail("an unmapped counter address made a counter read");
    end
  endtask

  // Commands leave after the key registers are written and are acknowledged
  // only after the table answers. The result registers hold the outcome for
  // the very next read.
  task automatic address_command(input logic [2:0] operation, input logic [13:0] slot);
    int commands_before;
    commands_before = address_commands;
    write_register(16'h200C, {2'b00, slot, 13'd0, operation});
    if (address_commands != commands_before + 1) fail("AT_COMMAND did not issue one command");
  endtask

  task automatic flow_command(input logic [2:0] operation, input logic [12:0] slot);
    int commands_before;
    commands_before = flow_commands;
    write_register(16'h3010, {3'b000, slot, 13'd0, operation});
    if (flow_commands != commands_before + 1) fail("FT_COMMAND did not issue one command");
  endtask

  task automatic run_commands();
    logic [59:0] keys [8];
    logic [72:0] flow_keys [8];

    // Address table: inserts, a refused insert, lookups, a read by slot and a delete
    for (int index = 0; index < 8; index++) begin
      keys[index] = {12'($urandom), 16'($urandom), 24'($urandom), index == 5 ? 8'hEE : 8'(index)};
      write_register(16'h2000, keys[index][31:0]);
      write_register(16'h2004, {4'd0, keys[index][59:48], keys[index][47:32]});
      write_register(16'h2008, {21'd0, 1'b0, 1'b0, 1'(index % 2), 4'd0, 4'(index + 3)});
      address_command(3'd2, '0);
      if (last_address_key !== keys[index] || last_address_data !== {1'(index % 2), 4'(index + 3)}
          || last_address_operation !== 3'd2)
        fail($sformatf("AT write carried key %h data %h", last_address_key, last_address_data));
      if (index == 5) expect_register(16'h2010, 32'h0000_0002, "AT_RESULT after a refused write");
      else            expect_register(16'h2010, {2'd0, 14'(address_entries[keys[index]].slot), 16'd0},
                                      "AT_RESULT after a write");
    end
    expect_register(16'h1014, 32'd7, "ADDRESS_COUNT");

    for (int index = 7; index >= 0; index--) begin
      write_register(16'h2000, keys[index][31:0]);
      write_register(16'h2004, {4'd0, keys[index][59:48], keys[index][47:32]});
      address_command(3'd1, '0);
      if (index == 5) begin
        expect_register(16'h2010, 32'd0, "AT_RESULT after a missed lookup");
        expect_register(16'h2008, 32'd0, "AT_DATA after a missed lookup");
      end else begin
        expect_register(16'h2010, {2'd0, 14'(address_entries[keys[index]].slot), 16'd1}, "AT_RESULT after a lookup");
        expect_register(16'h2008, {21'd0, 1'b1, 1'b1, 1'(index % 2), 4'd0, 4'(index + 3)},
                        "AT_DATA after a lookup");
      end
    end

    write_register(16'h2000, '0);
    write_register(16'h2004, '0);
    address_command(3'd4, 14'd3);
    if (last_address_slot !== 14'd3) fail($sformatf("AT read slot carried slot %0d", last_address_slot));
    expect_register(16'h2000, keys[3][31:0], "AT_MAC_LOW after a read slot");
    expect_register(16'h2004, {4'd0, keys[3][59:48], keys[3][47:32]}, "AT_MAC_HIGH after a read slot");
    expect_register(16'h2010, {2'd0, 14'd3, 16'd1}, "AT_RESULT after a read slot");
    expect_register(16'h2008, {21'd0, 1'b0, 1'b1, 1'b1, 4'd0, 4'd6}, "AT_DATA after a read slot");

    address_command(3'd3, '0);
    expect_register(16'h2010, {2'd0, 14'd3, 16'd1}, "AT_RESULT after a delete");
    address_command(3'd1, '0);
    expect_register(16'h2010, 32'd0, "AT_RESULT after a lookup of the deleted key");
    expect_register(16'h1014, 32'd6, "ADDRESS_COUNT after a delete");

    // An operation the table does not know is answered without a command
    begin
      int commands_before;
      commands_before = address_commands;
      write_register(16'h200C, 32'h0000_0007);
      write_register(16'h200C, 32'h0000_0000);
      if (address_commands != commands_before) fail("an undefined AT operation reached the table");
    end

    // Flow table: the same sequence through the flow key registers, with
    // every other key a tunnel key and FT_ACTION bit 0 written at random
    for (int index = 0; index < 8; index++) begin
      logic [15:0] action;
      logic        drop_bit;
      flow_keys[index] = {1'(index % 2), 4'(index), 12'($urandom), 16'($urandom), 8'($urandom), 24'($urandom),
                          index == 6 ? 8'hEE : 8'(index)};
      action   = 16'($urandom);
      drop_bit = 1'($urandom);
      write_register(16'h3000, flow_keys[index][31:0]);
      write_register(16'h3004, {7'd0, flow_keys[index][72], flow_keys[index][55:32]});
      write_register(16'h3008, {16'd0, flow_keys[index][71:56]});
      write_register(16'h300C, {1'b0, 3'd0, action[14:3], 10'd0, action[1:0], 1'b0, action[2], action[15],
                                drop_bit});
      if (drop_bit) action = {1'b1, 12'd0, action[2:0]};
      flow_command(3'd2, '0);
      if (last_flow_key !== flow_keys[index] || last_flow_data !== action || last_flow_operation !== 3'd2)
        fail($sformatf("FT insert carried key %h action %h, expected %h %h", last_flow_key, last_flow_data,
                       flow_keys[index], action));
      if (index == 6) expect_register(16'h3014, 32'h0000_0002, "FT_RESULT after a refused insert");
      else            expect_register(16'h3014, {3'd0, 13'(flow_entries[flow_keys[index]].slot), 16'd0},
                                      "FT_RESULT after an insert");
    end
    expect_register(16'h1018, 32'd7, "FLOW_COUNT");

    for (int index = 0; index < 8; index++) begin
      logic [15:0] action;
      write_register(16'h3000, flow_keys[index][31:0]);
      write_register(16'h3004, {7'd0, flow_keys[index][72], flow_keys[index][55:32]});
      write_register(16'h3008, {16'd0, flow_keys[index][71:56]});
      flow_command(3'd1, '0);
      if (index == 6) begin
        expect_register(16'h3014, 32'd0, "FT_RESULT after a missed lookup");
      end else begin
        action = flow_entries[flow_keys[index]].data;
        expect_register(16'h3014, {3'd0, 13'(flow_entries[flow_keys[index]].slot), 16'd1},
                        "FT_RESULT after a lookup");
        expect_register(16'h300C, {1'b1, 3'd0, action[14:3], 10'd0, action[1:0], 1'b0, action[2], action[15],
                                   1'b0}, "FT_ACTION after a lookup");
      end
    end

    flow_command(3'd4, 13'd5);
    expect_register(16'h3004, {7'd0, flow_keys[5][72], flow_keys[5][55:32]},
                    "FT_KEY_TYPE after a read slot of a tunnel key");
    expect_register(16'h3008, {16'd0, flow_keys[5][71:56]}, "FT_KEY_PORT after a read slot of a tunnel key");
    flow_command(3'd4, 13'd4);
    if (last_flow_slot !== 14'd4) fail($sformatf("FT read slot carried slot %0d", last_flow_slot));
    expect_register(16'h3000, flow_keys[4][31:0], "FT_KEY_L4 after a read slot");
    expect_register(16'h3004, {7'd0, flow_keys[4][72], flow_keys[4][55:32]}, "FT_KEY_TYPE after a read slot");
    expect_register(16'h3008, {16'd0, flow_keys[4][71:56]}, "FT_KEY_PORT after a read slot");
    flow_command(3'd3, '0);
    expect_register(16'h3014, {3'd0, 13'd4, 16'd1}, "FT_RESULT after a delete");
    expect_register(16'h1018, 32'd6, "FLOW_COUNT after a delete");
  endtask

  // Interrupt toggles
  task automatic expect_toggles(input logic [2:0] expected, input string cause);
    repeat (3) @(negedge clk);
    if (core_event_toggle !== expected)
      fail($sformatf("toggles %b after %s, expected %b", core_event_toggle, cause, expected));
  endtask

  task automatic run_toggles();
    logic [2:0] expected;
    expected = '0;
    for (int round = 0; round < 6; round++) begin
      @(negedge clk);
      port_lost[round] = 1'b1;
      expected[0] = ~expected[0];
      expect_toggles(expected, "a lost port");
      port_off_rate[round + 3] = 1'b1;
      expected[0] = ~expected[0];
      expect_toggles(expected, "a port off rate");
      learn_refused_count++;
      expected[1] = ~expected[1];
      expect_toggles(expected, "a refused learn");
    end

    // Only a refused flow insert toggles bit 2
    write_register(16'h3000, 32'h0000_00EE);
    flow_command(3'd2, '0);
    expected[2] = ~expected[2];
    expect_toggles(expected, "a refused flow insert");
    flow_command(3'd1, '0);
    expect_toggles(expected, "a flow lookup");
    write_register(16'h3000, 32'h0000_0011);
    flow_command(3'd2, '0);
    expect_toggles(expected, "an accepted flow insert");
    write_register(16'h2000, 32'h0000_00EE);
    address_command(3'd2, '0);
    expect_toggles(expected, "a refused address write");
    write_register(16'h3000, 32'h0000_01EE);
    flow_command(3'd2, '0);
    expected[2] = ~expected[2];
    expect_toggles(expected, "a second refused flow insert");
  endtask

  string scenario;

  initial begin
    int seed;
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "map";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    build_map();
    repeat (5) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);

    case (scenario)
      "reset_values": run_reset_values();
      "map":          run_map();
      "commands":     run_commands();
      "toggles":      run_toggles();
      default:        fail({"unknown scenario ", scenario});
    endcase

    $display("scenario %s: longest access %0d cycles, %0d address and %0d flow commands, %0d counter reads",
             scenario, longest_access, address_commands, flow_commands, stats_reads);
    if (errors == 0) $display("RESULT PASS %s", scenario);
    else             $display("RESULT FAIL %s errors=%0d", scenario, errors);
    $finish;
  end

  initial begin
    #(CORE_PERIOD * 1_000_000);
    $display("RESULT FAIL %s time-out", scenario);
    $finish;
  end

endmodule
