// Forwarding decision from the parse result, the two tables and the port settings.
module forwarding
  import switch_pkg::*;
#(
  parameter int FLOW_LATENCY = 1        // parse result to flow table result, cycles
) (
  input  logic                            clk,
  input  logic                            reset,
  input  port_config_t [NUM_PORTS-1:0]    port_config,

  // PARSE RESULTS
  input  logic                            result_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  parse_result_t                   result,         // L3 and L4 fields belong to the flow table
  /* verilator lint_on UNUSEDSIGNAL */

  // FLOW TABLE RESULT, FLOW_LATENCY cycles after its parse result
  input  logic                            flow_hit,
  input  logic                            flow_set_priority,
  input  logic [1:0]                      flow_priority,
  input  logic                            flow_set_mask,
  input  logic [NUM_PORTS-1:0]            flow_mask,

  // ADDRESS TABLE
  output logic                            table_request_valid,
  output logic [11:0]                     table_request_vid,
  output logic [47:0]                     table_request_destination,
  output logic [47:0]                     table_request_source,
  output logic [PORT_BITS-1:0]            table_request_port,
  output logic                            table_request_learn,
  input  logic                            table_response_valid,
  input  logic                            table_response_hit,
  input  logic [PORT_BITS-1:0]            table_response_port,
  input  logic                            table_response_learned,

  // DECISIONS
  output logic                            decision_valid,
  output forward_decision_t               decision
);

  localparam int QUEUE_DEPTH = 16;
  localparam int QUEUE_BITS  = 4;

  typedef struct packed {
    logic [PORT_BITS-1:0]  port;
    logic [11:0]           vid;
    logic [1:0]            egress_priority;
    logic                  bad;
    logic                  ingress_enabled;
    logic                  link_local;
    logic                  group;            // broadcast or multicast destination
    logic [NUM_PORTS-1:0]  allowed;          // forward_mask of the ingress port, enabled ports only
  } frame_t;

  typedef struct packed {
    logic                  hit;
    logic                  drop;             // set_mask with a zero mask
    logic                  set_priority;
    logic [1:0]            egress_priority;
    logic                  set_mask;
    logic [NUM_PORTS-1:0]  mask;
  } flow_t;

  typedef struct packed {
    logic                  hit;
    logic [PORT_BITS-1:0]  port;
    logic                  learned;
  } lookup_t;

  // FRAME CLASSIFICATION
  port_config_t          ingress;
  logic [NUM_PORTS-1:0]  enabled_ports;
  logic [11:0]           outer_vid;
  logic [2:0]            outer_pcp;
  frame_t                frame;

  always_comb begin
    ingress = port_config[result.port];
    for (int port = 0; port < NUM_PORTS; port++) enabled_ports[port] = port_config[port].enable;
    outer_vid = result.outer_tci[11:0];
    outer_pcp = result.outer_tci[15:13];

    frame.port            = result.port;
    frame.vid             = (result.tag_count != 2'd0 && outer_vid != 12'd0) ? outer_vid : ingress.default_vid;
    frame.egress_priority = result.tag_count != 2'd0 ? 2'(ingress.pcp_map >> {outer_pcp, 1'b0}) : ingress.default_priority;
    frame.bad             = result.status != END_GOOD;
    frame.ingress_enabled = ingress.enable;
    frame.link_local      = result.destination_mac[47:4] == 44'h0180_C200_000;
    frame.group           = result.destination_mac[40];
    frame.allowed         = ingress.forward_mask & enabled_ports;
  end

  // TABLE REQUEST
  always_ff @(posedge clk) begin
    if (reset) table_request_valid <= 1'b0;
    else       table_request_valid <= result_valid;
    table_request_vid         <= frame.vid;
    table_request_destination <= result.destination_mac;
    table_request_source      <= result.source_mac;
    table_request_port        <= result.port;
    table_request_learn       <= !frame.bad && ingress.enable && !result.source_mac[40];
  end

  // WAITING FRAMES
  // Frames, flow results and table responses each arrive in order, so three
  // queues joined at their heads keep them together.
  frame_t                frame_queue [QUEUE_DEPTH];
  flow_t                 flow_queue [QUEUE_DEPTH];
  lookup_t               lookup_queue [QUEUE_DEPTH];
  logic [QUEUE_BITS:0]   frame_write, flow_write, lookup_write, queue_read;
  logic [FLOW_LATENCY:0] flow_due;
  logic                  ready;

  assign flow_due[0] = result_valid;
  assign ready       = frame_write != queue_read && flow_write != queue_read && lookup_write != queue_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_write             <= '0;
      flow_write              <= '0;
      lookup_write            <= '0;
      queue_read              <= '0;
      flow_due[FLOW_LATENCY:1] <= '0;
    end else begin
      flow_due[FLOW_LATENCY:1] <= flow_due[FLOW_LATENCY-1:0];
      if (result_valid)           frame_write  <= frame_write + 1'b1;
      if (flow_due[FLOW_LATENCY]) flow_write   <= flow_write + 1'b1;
      if (table_response_valid)   lookup_write <= lookup_write + 1'b1;
      if (ready)                  queue_read   <= queue_read + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) frame_queue[frame_write[QUEUE_BITS-1:0]] <= frame;
    if (flow_due[FLOW_LATENCY])
      flow_queue[flow_write[QUEUE_BITS-1:0]] <= {flow_hit, flow_set_mask && flow_mask == '0, flow_set_priority,
                                                  flow_priority, flow_set_mask, flow_mask};
    if (table_response_valid)
      lookup_queue[lookup_write[QUEUE_BITS-1:0]] <= {table_response_hit, table_response_port,
                                                      table_response_learned};
  end

  // DECISION
  frame_t                head;
  flow_t                 flow;
  lookup_t               lookup;
  forward_decision_t     next;
  logic [NUM_PORTS-1:0]  ingress_bit;
  logic [NUM_PORTS-1:0]  unicast;

  always_comb begin
    head        = frame_queue[queue_read[QUEUE_BITS-1:0]];
    flow        = flow_queue[queue_read[QUEUE_BITS-1:0]];
    lookup      = lookup_queue[queue_read[QUEUE_BITS-1:0]];
    ingress_bit = NUM_PORTS'(1) << head.port;
    unicast     = (NUM_PORTS'(1) << lookup.port) & head.allowed;

    next                 = '0;
    next.port            = head.port;
    next.vid             = head.vid;
    next.learn           = lookup.learned;
    next.egress_priority = (flow.hit && flow.set_priority) ? flow.egress_priority : head.egress_priority;

    if (head.bad) begin
      next.action = ACTION_BAD_FRAME;
    end else if (!head.ingress_enabled) begin
      next.action = ACTION_MASKED;
    end else if (head.link_local) begin
      next.action = ACTION_LINK_LOCAL;
    end else if (flow.hit && flow.drop) begin
      next.action = ACTION_FLOW_DROP;
    end else if (flow.hit && flow.set_mask) begin
      next.destinations = flow.mask & head.allowed & ~ingress_bit;
      next.action       = next.destinations == '0 ? ACTION_MASKED : ACTION_FLOOD;
    end else if (head.group || !lookup.hit) begin
      next.destinations = head.allowed & ~ingress_bit;
      next.action       = ACTION_FLOOD;
    end else if (lookup.port == head.port) begin
      next.action = ACTION_FILTERED;
    end else begin
      next.destinations = unicast;
      next.action       = unicast == '0 ? ACTION_MASKED : ACTION_UNICAST;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) decision_valid <= 1'b0;
    else       decision_valid <= ready;
    decision <= next;
  end

endmodule
