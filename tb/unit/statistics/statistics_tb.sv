// Testbench for the statistics unit, read through the core register decoder.
module statistics_tb;
  import switch_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 12.8;
  localparam int  COUNTERS    = 18;

  localparam int RX_FRAMES = 0, RX_OCTETS = 1, RX_FCS_ERRORS = 2, RX_LENGTH_ERRORS = 3,
                 RX_RUNTS = 4, RX_ABORTS = 5, RX_DISCARDED = 6, DROP_FILTERED = 7,
                 DROP_MASKED = 8, DROP_LINK_LOCAL = 9, DROP_FLOW = 10, DROP_CUT = 11,
                 DROP_NO_FRAME_NUMBER = 12, DROP_QUEUE_LIMIT = 13, TX_FRAMES = 14,
                 TX_OCTETS = 15, TX_ERRORS = 16, TX_LIMITED = 17;

  // CLOCKS
  // Every receive clock has its own period within 0.15 % of 8 ns and its own
  // phase, and the transmit clock is a little slow.
  logic clk   = 1'b0;
  logic reset = 1'b1;
  logic [NUM_PORTS-1:0] rx_clk = '0;
  logic tx_clk = 1'b0;

  always #(CORE_PERIOD / 2) clk = ~clk;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : receive_clocks
    initial begin
      #(0.37 * port);
      forever #(4.0 + 0.001 * (port - 6)) rx_clk[port] = ~rx_clk[port];
    end
  end

  initial forever #4.003 tx_clk = ~tx_clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // DUT
  logic                       init_done;
  logic                       frame_event_valid = 1'b0;
  frame_event_t               frame_event = '0;
  logic [NUM_PORTS-1:0][15:0] rx_runt_gray, rx_discard_gray;
  logic [NUM_PORTS-1:0][15:0] tx_frame_gray, tx_octet_gray, tx_error_gray;
  logic                       ecc_corrected = 1'b0, ecc_uncorrectable = 1'b0;
  logic                       stats_read_request;
  logic [8:0]                 stats_read_index;
  logic                       stats_read_done;
  logic [63:0]                stats_read_value;

  statistics dut (.*);

  logic                         register_request = 1'b0;
  logic                         register_write = 1'b0;
  logic [15:0]                  register_address = '0;
  logic [31:0]                  register_write_data = '0;
  logic                         register_done;
  logic [31:0]                  register_read_data;
  port_config_t [NUM_PORTS-1:0] port_config;
  switch_config_t               switch_config;
  logic [15:0]                  aging_time;
  logic                         address_command_valid, flow_command_valid;
  logic [2:0]                   address_command_operation, flow_command_operation;
  logic [59:0]                  address_command_key;
  logic [72:0]                  flow_command_key;
  logic [4:0]                   address_command_data;
  logic [15:0]                  flow_command_data;
  logic [13:0]                  address_command_slot, flow_command_slot;
  logic [2:0]                   core_event_toggle;

  core_registers decoder (
    .address_command_done    (1'b0),
    .address_command_hit     (1'b0),
    .address_command_refused (1'b0),
    .address_result_slot     (14'd0),
    .address_result_key      (60'd0),
    .address_result_data     (6'd0),
    .address_entry_count     (14'd0),
    .flow_command_done       (1'b0),
    .flow_command_hit        (1'b0),
    .flow_command_refused    (1'b0),
    .flow_result_slot        (14'd0),
    .flow_result_key         (73'd0),
    .flow_result_data        (16'd0),
    .flow_entry_count        (14'd0),
    .free_cell_count         (11'd0),
    .free_frame_count        (11'd0),
    .shared_free_count       (11'd0),
    .port_lost               (12'd0),
    .port_off_rate           (12'd0),
    .learn_refused_count     (32'd0),
    .*
  );

  // MODEL
  longint unsigned expected [NUM_PORTS][COUNTERS];
  longint unsigned expected_ecc [2];
  int              errors;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void clear_model();
    for (int port = 0; port < NUM_PORTS; port++)
      for (int counter = 0; counter < COUNTERS; counter++) expected[port][counter] = 0;
    expected_ecc = '{0, 0};
  endfunction

  function automatic void model_event(input frame_event_t record);
    case (record.status)
      END_GOOD: begin
        expected[record.port][RX_FRAMES]++;
        expected[record.port][RX_OCTETS] += record.length;
      end
      END_FCS_ERROR:    expected[record.port][RX_FCS_ERRORS]++;
      END_LENGTH_ERROR: expected[record.port][RX_LENGTH_ERRORS]++;
      default:          expected[record.port][RX_ABORTS]++;
    endcase
    case (record.kind)
      EVENT_CUT:             expected[record.port][DROP_CUT]++;
      EVENT_NO_FRAME_NUMBER: expected[record.port][DROP_NO_FRAME_NUMBER]++;
      EVENT_QUEUE_LIMIT:     expected[record.port][DROP_QUEUE_LIMIT]++;
      EVENT_NO_DESTINATION:
        case (record.action)
          ACTION_FILTERED:   expected[record.port][DROP_FILTERED]++;
          ACTION_MASKED:     expected[record.port][DROP_MASKED]++;
          ACTION_LINK_LOCAL: expected[record.port][DROP_LINK_LOCAL]++;
          ACTION_FLOW_DROP:  expected[record.port][DROP_FLOW]++;
          default: ;
        endcase
      default: ;
    endcase
    for (int port = 0; port < NUM_PORTS; port++)
      if (record.limited[port]) expected[port][TX_LIMITED]++;
  endfunction

  // FRAME EVENTS
  // Events are applied to the model as they are driven. The task starts and
  // ends just after a falling edge, so a gap of two is an event every second
  // cycle.
  task automatic send_event(input frame_event_t record, input int gap);
    frame_event_valid = 1'b1;
    frame_event       = record;
    model_event(record);
    @(negedge clk);
    frame_event_valid = 1'b0;
    repeat (gap - 1) @(negedge clk);
  endtask

  int     events_sent, events_two_apart;
  longint previous_event_cycle = -10;

  always @(posedge clk) begin
    if (frame_event_valid) begin
      events_sent++;
      if (cycle - previous_event_cycle == 2) events_two_apart++;
      previous_event_cycle = cycle;
    end
  end

  function automatic frame_event_t random_event(input int port);
    frame_event_t record;
    record        = '0;
    record.port   = PORT_BITS'(port);
    record.status = 2'($urandom_range(0, 3));
    record.length = LENGTH_BITS'($urandom_range(64, MAX_STORED_BYTES));
    record.kind   = 3'($urandom_range(0, 4));
    record.action = 3'($urandom_range(0, 6));
    record.frame  = FRAME_BITS'($urandom);
    record.cell_count = 6'($urandom_range(1, 32));
    if (record.kind == EVENT_QUEUED || record.kind == EVENT_QUEUE_LIMIT) begin
      record.limited = NUM_PORTS'($urandom) & ~(NUM_PORTS'(1) << port);
      if (record.kind == EVENT_QUEUED) record.destinations = NUM_PORTS'($urandom) & ~record.limited;
    end
    return record;
  endfunction

  // MAC COUNTERS
  // Each source advances by at most one per cycle of its own clock and
  // publishes the Gray code of its count.
  logic [NUM_PORTS-1:0] source_run = '0;
  logic                 transmit_run = 1'b0;
  int                   advance_percent = 70;

  logic [NUM_PORTS-1:0][15:0] frame_count, octet_count, error_count;
  longint unsigned            runt_steps [NUM_PORTS], discard_steps [NUM_PORTS];
  longint unsigned            frame_steps [NUM_PORTS], octet_steps [NUM_PORTS], error_steps [NUM_PORTS];

  function automatic logic [15:0] gray(input logic [15:0] value);
    return value ^ (value >> 1);
  endfunction

  logic sources_loaded = 1'b0;
  logic [NUM_PORTS-1:0][15:0] runt_start, discard_start, frame_start, octet_start, error_start;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : receive_sources
    logic [15:0] runt, discard, runt_gray, discard_gray;

    assign rx_runt_gray[port]    = runt_gray;
    assign rx_discard_gray[port] = discard_gray;

    always @(posedge rx_clk[port]) begin
      if (!sources_loaded) begin
        runt    <= runt_start[port];
        discard <= discard_start[port];
      end else if (source_run[port]) begin
        if ($urandom_range(0, 99) < advance_percent) begin
          runt <= runt + 1'b1;
          runt_steps[port]++;
        end
        if ($urandom_range(0, 99) < advance_percent / 2) begin
          discard <= discard + 1'b1;
          discard_steps[port]++;
        end
      end
      runt_gray    <= gray(runt);
      discard_gray <= gray(discard);
    end
  end

  always @(posedge tx_clk) begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (!sources_loaded) begin
        frame_count[port] <= frame_start[port];
        octet_count[port] <= octet_start[port];
        error_count[port] <= error_start[port];
      end else if (transmit_run) begin
        if ($urandom_range(0, 99) < advance_percent) begin
          octet_count[port] <= octet_count[port] + 1'b1;
          octet_steps[port]++;
        end
        if ($urandom_range(0, 99) < 5) begin
          frame_count[port] <= frame_count[port] + 1'b1;
          frame_steps[port]++;
        end
        if ($urandom_range(0, 99) < 2) begin
          error_count[port] <= error_count[port] + 1'b1;
          error_steps[port]++;
        end
      end
      tx_frame_gray[port] <= gray(frame_count[port]);
      tx_octet_gray[port] <= gray(octet_count[port]);
      tx_error_gray[port] <= gray(error_count[port]);
    end
  end

  // Counters start close to the wrap so that every long run crosses it.
  task automatic preset_sources();
    for (int port = 0; port < NUM_PORTS; port++) begin
      runt_start[port]    = 16'(16'hFFFF - $urandom_range(0, 20000));
      discard_start[port] = 16'(16'hFFFF - $urandom_range(0, 8000));
      frame_start[port]   = 16'($urandom);
      octet_start[port]   = 16'(16'hFFFF - $urandom_range(0, 20000));
      error_start[port]   = 16'($urandom);
    end
    repeat (4) @(negedge clk);
    sources_loaded = 1'b1;
  endtask

  // Sources are stopped and their steps folded into the model once the
  // synchronizers and two sweep rounds have passed.
  task automatic stop_sources();
    source_run   = '0;
    transmit_run = 1'b0;
    repeat (600) @(posedge clk);
    for (int port = 0; port < NUM_PORTS; port++) begin
      expected[port][RX_RUNTS]     += runt_steps[port];
      expected[port][RX_DISCARDED] += discard_steps[port];
      expected[port][TX_FRAMES]    += frame_steps[port];
      expected[port][TX_OCTETS]    += octet_steps[port];
      expected[port][TX_ERRORS]    += error_steps[port];
    end
    forget_steps();
  endtask

  function automatic void forget_steps();
    for (int port = 0; port < NUM_PORTS; port++) begin
      runt_steps[port]  = 0;
      discard_steps[port] = 0;
      frame_steps[port] = 0;
      octet_steps[port] = 0;
      error_steps[port] = 0;
    end
  endfunction

  // ECC PULSES
  logic ecc_run = 1'b0;

  always @(negedge clk) begin
    ecc_corrected     <= ecc_run && $urandom_range(0, 99) < 30;
    ecc_uncorrectable <= ecc_run && $urandom_range(0, 99) < 3;
  end

  // A pulse sampled in reset is lost with the counts of before the reset.
  always @(posedge clk) begin
    if (ecc_corrected && !reset)     expected_ecc[0]++;
    if (ecc_uncorrectable && !reset) expected_ecc[1]++;
  end

  // REGISTER BUS
  int longest_access;

  task automatic register_access(input bit write, input logic [15:0] address,
                                 input logic [31:0] data, output logic [31:0] value);
    int waited;
    @(negedge clk);
    register_request    = 1'b1;
    register_write      = write;
    register_address    = address;
    register_write_data = data;
    @(negedge clk);
    register_request = 1'b0;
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
    @(negedge clk);
    if (register_done) fail($sformatf("second done for access to %h", address));
  endtask

  function automatic logic [15:0] counter_address(input int port, input int counter);
    return 16'(16'h4000 + 256 * port + 8 * counter);
  endfunction

  task automatic read_counter(input logic [15:0] address, output longint unsigned value);
    logic [31:0] low, high;
    register_access(1'b0, address, '0, low);
    register_access(1'b0, address + 16'd4, '0, high);
    value = {high, low};
  endtask

  logic [15:0] unmapped [6] = '{16'h4090, 16'h40F8, 16'h4B90, 16'h4C10, 16'h4D00, 16'h4FF8};

  // The MAC counters are left out where their first sample after a reset may
  // fall anywhere in a window.
  task automatic check_all(bit skip_mac = 1'b0);
    longint unsigned value;
    for (int port = 0; port < NUM_PORTS; port++)
      for (int counter = 0; counter < COUNTERS; counter++) begin
        if (skip_mac && counter inside {RX_RUNTS, RX_DISCARDED, TX_FRAMES, TX_OCTETS, TX_ERRORS}) continue;
        read_counter(counter_address(port, counter), value);
        if (value != expected[port][counter])
          fail($sformatf("port %0d counter %0d reads %0d, expected %0d", port, counter, value,
                         expected[port][counter]));
      end
    for (int counter = 0; counter < 2; counter++) begin
      read_counter(16'(16'h4C00 + 8 * counter), value);
      if (value != expected_ecc[counter])
        fail($sformatf("switch counter %0d reads %0d, expected %0d", counter, value, expected_ecc[counter]));
    end
    if (skip_mac) return;

    // Addresses past the counters hold nothing
    foreach (unmapped[index]) begin
      read_counter(unmapped[index], value);
      if (value != 0) fail($sformatf("unmapped counter at %h reads %0d", unmapped[index], value));
    end
  endtask

  // SCENARIOS
  // Four increments two cycles apart to one counter, then events to one
  // port every second cycle with every update kind in each.
  task automatic run_back_to_back();
    frame_event_t record;
    for (int round = 0; round < 200; round++) begin
      for (int index = 0; index < 4; index++) begin
        record        = '0;
        record.port   = 4'd3;
        record.status = END_GOOD;
        record.kind   = EVENT_NO_DESTINATION;
        record.action = ACTION_FILTERED;
        record.length = LENGTH_BITS'(64 + index);
        send_event(record, 2);
      end
      repeat ($urandom_range(0, 3)) @(negedge clk);
      for (int index = 0; index < 6; index++) begin
        record = random_event(3);
        send_event(record, 2);
      end
      repeat ($urandom_range(0, 5)) @(negedge clk);
    end
  endtask

  // Register reads race the increments of the counter they read.
  task automatic read_during_updates(input int port, input int counter, input int reads);
    longint unsigned value, previous;
    previous = 0;
    for (int index = 0; index < reads; index++) begin
      repeat ($urandom_range(0, 3)) @(negedge clk);
      read_counter(counter_address(port, counter), value);
      if (value < previous || value > expected[port][counter])
        fail($sformatf("port %0d counter %0d read %0d after %0d, model %0d", port, counter, value,
                       previous, expected[port][counter]));
      previous = value;
    end
  endtask

  task automatic run_classes();
    frame_event_t record;
    for (int index = 0; index < 6000; index++) begin
      record = random_event($urandom_range(0, NUM_PORTS - 1));
      send_event(record, $urandom_range(2, 4));
    end
  endtask

  // Eleven refused destinations in one event, every second cycle.
  task automatic run_limited();
    frame_event_t record;
    for (int index = 0; index < 3000; index++) begin
      record         = random_event(index % NUM_PORTS);
      record.kind    = index % 3 == 0 ? EVENT_QUEUE_LIMIT : EVENT_QUEUED;
      record.status  = END_GOOD;
      record.limited = {NUM_PORTS{1'b1}} & ~(NUM_PORTS'(1) << (index % NUM_PORTS));
      record.destinations = '0;
      send_event(record, 2);
    end
  endtask

  task automatic run_sources(input int cycles);
    source_run   = '1;
    transmit_run = 1'b1;
    ecc_run      = 1'b1;
    fork
      for (int index = 0; index < cycles / 3; index++) begin
        frame_event_t record;
        record = random_event($urandom_range(0, NUM_PORTS - 1));
        send_event(record, $urandom_range(2, 4));
      end
      read_during_updates(5, RX_OCTETS, 40);
    join
    ecc_run = 1'b0;
    @(negedge clk);
    stop_sources();
  endtask

  // The MAC counters stand still and away from zero across the reset, so the
  // first value after it is the only correct starting point.
  task automatic run_core_reset();
    longint unsigned value;
    run_sources(6000);
    for (int index = 0; index < 300; index++) begin
      frame_event_t record;
      record = random_event($urandom_range(0, NUM_PORTS - 1));
      send_event(record, 2);
    end
    reset = 1'b1;
    repeat (4) @(negedge clk);
    reset = 1'b0;
    clear_model();
    forget_steps();
    wait_init();
    repeat (600) @(negedge clk);
    read_counter(counter_address(7, RX_RUNTS), value);
    if (value != 0) fail($sformatf("RX_RUNTS of port 7 reads %0d right after the reset", value));
    check_all();
    run_sources(9000);
  endtask

  // 64-bit reads while RX_OCTETS crosses 2^32. The counter is preset through
  // the memory a few events short of the carry, and reads follow each other
  // while the events go on, so that some low words are read before the carry
  // and their high words after it.
  task automatic run_wide_read();
    longint unsigned value, lower, previous;
    frame_event_t    record;
    for (int round = 0; round < 32; round++) begin
      int events_before;
      repeat (8) @(negedge clk);
      lower = (longint'(round + 1) << 32) - 2000 * $urandom_range(2, 10);
      dut.octet_bank.counters.storage[4 * 2] = lower;
      expected[2][RX_OCTETS] = lower;
      previous      = lower;
      record        = '0;
      record.port   = 4'd2;
      record.status = END_GOOD;
      record.length = 11'd2000;
      events_before = $urandom_range(0, 3);
      fork
        for (int index = 0; index < 24; index++) send_event(record, 2);
        begin
          repeat (events_before) @(negedge clk);
          for (int index = 0; index < 3; index++) begin
            read_counter(counter_address(2, RX_OCTETS), value);
            if (value < previous || value > expected[2][RX_OCTETS])
              fail($sformatf("RX_OCTETS reads %h, between %h and %h expected", value, previous,
                             expected[2][RX_OCTETS]));
            previous = value;
          end
        end
      join
    end
  endtask

  // RESET IN TRAFFIC
  // A core reset lands among frame events every second or third cycle while
  // the MAC counters move. Every counter must then hold exactly what happened after
  // the reset, with each MAC counter counted from the first value that the
  // core samples after it.
  localparam int MAC_COUNTERS = 5;
  localparam int SAMPLE_DELAY = 4;   // two synchronizer flops, group and sample registers

  int mac_counter [MAC_COUNTERS] = '{RX_RUNTS, RX_DISCARDED, TX_FRAMES, TX_OCTETS, TX_ERRORS};

  bit              events_on;
  longint unsigned before_release [NUM_PORTS][MAC_COUNTERS];   // MAC steps three cycles before the release
  longint          reset_started, reset_ended, init_ended, last_event_before;
  int              first_read_wait;

  function automatic longint unsigned mac_steps(input int port, input int counter);
    case (counter)
      RX_RUNTS:     return runt_steps[port];
      RX_DISCARDED: return discard_steps[port];
      TX_FRAMES:    return frame_steps[port];
      TX_OCTETS:    return octet_steps[port];
      default:      return error_steps[port];
    endcase
  endfunction

  task automatic snapshot_steps(output longint unsigned steps [NUM_PORTS][MAC_COUNTERS]);
    for (int port = 0; port < NUM_PORTS; port++)
      foreach (mac_counter[index]) steps[port][index] = mac_steps(port, mac_counter[index]);
  endtask

  // Events to random ports until events_on falls, each applied to the model
  // as it is driven.
  task automatic event_traffic();
    while (events_on) begin
      frame_event_t record;
      record = random_event($urandom_range(0, NUM_PORTS - 1));
      send_event(record, $urandom_range(2, 3));
    end
  endtask

  // One access whose request is sampled at the end of the present cycle,
  // which the caller enters just after a falling edge.
  task automatic access_now(input logic [15:0] address, input int limit, output logic [31:0] value,
                            output int waited);
    register_request = 1'b1;
    register_write   = 1'b0;
    register_address = address;
    @(negedge clk);
    register_request = 1'b0;
    waited = 1;
    while (!register_done && waited <= limit) begin
      @(negedge clk);
      waited++;
    end
    value = register_done ? register_read_data : 'x;
    if (!register_done) fail($sformatf("access to %h not answered within %0d cycles", address, limit));
    @(negedge clk);
    if (register_done) fail($sformatf("second done for access to %h", address));
  endtask

  // The reset follows the last counted event by one to five cycles, while
  // its updates are still in the bank pipelines. Events and ECC pulses go on
  // during the reset and must not be counted. Reads in the first cycle after
  // the reset and in the first cycle after initialisation must find every
  // counter cleared. The bridge answers not
  // ready while the core initialises, so the decoder's 96-cycle answer is
  // not required of the first read, which may wait for the 128-cycle clear.
  task automatic reset_among_events(input int port, input bit freeze_at_release);
    logic [31:0] value;
    int          waited;
    ecc_run   = 1'b1;
    events_on = 1'b1;
    fork
      event_traffic();
      begin
        repeat ($urandom_range(300, 2000)) @(negedge clk);
        events_on = 1'b0;
      end
    join
    repeat ($urandom_range(0, 2)) @(negedge clk);
    reset = 1'b1;
    reset_started     = cycle;
    last_event_before = previous_event_cycle;
    clear_model();
    forget_steps();
    events_in_reset(2 * $urandom_range(1, 5));
    snapshot_steps(before_release);
    events_in_reset(2);
    @(negedge clk);
    frame_event_valid = 1'b0;

    // First cycle after the reset
    reset = 1'b0;
    reset_ended = cycle;
    if (freeze_at_release) begin
      source_run   = '0;
      transmit_run = 1'b0;
    end
    access_now(counter_address(port, RX_FRAMES), 128 + 96, value, waited);
    first_read_wait = waited;
    if (value !== 32'd0)
      fail($sformatf("RX_FRAMES of port %0d reads %0d in the first cycle after the reset", port, value));

    // First cycle after initialisation
    while (!init_done) @(negedge clk);
    init_ended = cycle;
    access_now(counter_address(port, RX_RUNTS), 96, value, waited);
    if (value !== 32'd0)
      fail($sformatf("RX_RUNTS of port %0d reads %0d in the first cycle after initialisation", port, value));
    access_now(counter_address(port, RX_FRAMES) + 16'd4, 96, value, waited);
    if (value !== 32'd0)
      fail($sformatf("RX_FRAMES of port %0d has high word %0d after initialisation", port, value));
  endtask

  // Events every second cycle that the model does not take, for the cycles
  // of a reset.
  task automatic events_in_reset(input int cycles);
    for (int index = 0; index < cycles; index++) begin
      frame_event_valid = index % 2 == 0;
      frame_event       = random_event($urandom_range(0, NUM_PORTS - 1));
      @(negedge clk);
    end
  endtask

  // Events and MAC counters resume together and stop before the check.
  task automatic traffic_after(input int cycles);
    source_run   = '1;
    transmit_run = 1'b1;
    ecc_run      = 1'b1;
    events_on    = 1'b1;
    fork
      event_traffic();
      begin
        repeat (cycles) @(negedge clk);
        events_on = 1'b0;
      end
    join
    ecc_run = 1'b0;
    @(negedge clk);
  endtask

  task automatic check_mac_range(input longint unsigned lowest [NUM_PORTS][MAC_COUNTERS],
                                 input longint unsigned highest [NUM_PORTS][MAC_COUNTERS]);
    longint unsigned value;
    for (int port = 0; port < NUM_PORTS; port++)
      foreach (mac_counter[index]) begin
        read_counter(counter_address(port, mac_counter[index]), value);
        if (value < lowest[port][index] || value > highest[port][index])
          fail($sformatf("port %0d counter %0d reads %0d, %0d to %0d expected", port, mac_counter[index],
                         value, lowest[port][index], highest[port][index]));
      end
  endtask

  task automatic run_reset_in_traffic();
    longint unsigned at_release [NUM_PORTS][MAC_COUNTERS];
    longint unsigned at_window  [NUM_PORTS][MAC_COUNTERS];
    longint unsigned at_end     [NUM_PORTS][MAC_COUNTERS];
    longint unsigned lowest     [NUM_PORTS][MAC_COUNTERS];
    longint unsigned highest    [NUM_PORTS][MAC_COUNTERS];
    longint unsigned value;

    // MAC counters moving throughout
    // The first value seen can come from any cycle between the release and
    // one sweep bound after initialisation, so each MAC counter is held to
    // that range and every other counter is exact.
    source_run   = '1;
    transmit_run = 1'b1;
    ecc_run      = 1'b1;
    reset_among_events(2, 1'b0);
    at_release = before_release;
    while (cycle < init_ended + 256 + SAMPLE_DELAY) @(negedge clk);
    snapshot_steps(at_window);
    traffic_after(6000);
    stop_sources_only();
    snapshot_steps(at_end);
    for (int port = 0; port < NUM_PORTS; port++)
      foreach (mac_counter[index]) begin
        lowest[port][index]  = at_end[port][index] - at_window[port][index];
        highest[port][index] = at_end[port][index] - at_release[port][index];
      end
    check_mac_range(lowest, highest);
    check_all(1'b1);
    $display("moving counters: reset at cycle %0d, %0d cycles after the last event, for %0d cycles, first read answered in %0d cycles, initialised %0d cycles after the release",
             reset_started, reset_started - last_event_before, reset_ended - reset_started, first_read_wait,
             init_ended - reset_ended);
    forget_steps();

    // MAC counters moving through the reset, held from its release
    source_run   = '1;
    transmit_run = 1'b1;
    reset_among_events(9, 1'b1);
    while (cycle < init_ended + 2 * 256 + SAMPLE_DELAY) @(negedge clk);
    forget_steps();
    traffic_after(6000);
    stop_sources();
    check_all();
    $display("counters held from the release: reset at cycle %0d, %0d cycles after the last event, for %0d cycles, first read answered in %0d cycles",
             reset_started, reset_started - last_event_before, reset_ended - reset_started, first_read_wait);

    // MAC counters held at their values across the reset
    source_run   = '0;
    transmit_run = 1'b0;
    for (int port = 0; port < NUM_PORTS; port++)
      if (frame_count[port] == 0 || octet_count[port] == 0 || error_count[port] == 0)
        fail($sformatf("transmit counters of port %0d held at zero", port));
    reset_among_events(5, 1'b1);
    while (cycle < init_ended + 2 * 256 + SAMPLE_DELAY) @(negedge clk);
    read_counter(counter_address(5, TX_OCTETS), value);
    if (value != 0) fail($sformatf("TX_OCTETS of port 5 reads %0d before the counters move", value));
    forget_steps();
    traffic_after(6000);
    stop_sources();
    $display("counters held across: reset at cycle %0d, %0d cycles after the last event, for %0d cycles, first read answered in %0d cycles",
             reset_started, reset_started - last_event_before, reset_ended - reset_started, first_read_wait);
  endtask

  // As stop_sources, without folding the steps into the model.
  task automatic stop_sources_only();
    source_run   = '0;
    transmit_run = 1'b0;
    repeat (600) @(posedge clk);
  endtask

  task automatic wait_init();
    @(posedge clk);
    while (!init_done) @(posedge clk);
  endtask

  string scenario;

  initial begin
    int seed;
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "classes";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    clear_model();
    forget_steps();
    preset_sources();
    reset = 1'b0;
    wait_init();
    $display("init_done %0d cycles after reset", cycle - 6);
    repeat (600) @(negedge clk);

    case (scenario)
      "back_to_back": fork
                        run_back_to_back();
                        read_during_updates(3, RX_OCTETS, 400);
                      join
      "classes":      fork
                        run_classes();
                        read_during_updates(4, RX_FRAMES, 150);
                      join
      "limited":      run_limited();
      "gray":         run_sources(60000);
      "core_reset":   run_core_reset();
      "wide_read":    run_wide_read();
      "reset_in_traffic": run_reset_in_traffic();
      default:        fail({"unknown scenario ", scenario});
    endcase
    repeat (20) @(negedge clk);
    check_all();

    $display("scenario %s: %0d frame events, %0d of them two cycles after the previous one",
             scenario, events_sent, events_two_apart);
    $display("longest register access %0d cycles", longest_access);
    $display("longest gap between samples of one source: %0d, %0d and %0d cycles",
             dut.receive_bank.longest_gap, dut.octet_bank.longest_gap, dut.drop_bank.longest_gap);
    if (errors == 0) $display("RESULT PASS %s", scenario);
    else             $display("RESULT FAIL %s errors=%0d", scenario, errors);
    $finish;
  end

  initial begin
    #(CORE_PERIOD * 2_000_000);
    $display("RESULT FAIL %s time-out", scenario);
    $finish;
  end

endmodule
