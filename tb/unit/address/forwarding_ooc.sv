// Forwarding and address table joined for out-of-context place and route.
module forwarding_ooc
  import switch_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  port_config_t [NUM_PORTS-1:0]  port_config,
  input  logic                          result_valid,
  input  parse_result_t                 result,
  output logic                          decision_valid,
  output forward_decision_t             decision,
  output logic                          init_done,
  output logic [31:0]                   refused_count,
  input  logic [15:0]                   aging_time,

  input  logic                          command_valid,
  input  logic [2:0]                    command_operation,
  input  logic [59:0]                   command_key,
  input  logic [4:0]                    command_data,
  input  logic [13:0]                   command_slot,
  output logic                          command_done,
  output logic                          command_hit,
  output logic                          command_refused,
  output logic [13:0]                   result_slot,
  output logic [59:0]                   result_key,
  output logic [5:0]                    result_data,
  output logic [13:0]                   entry_count
);

  logic                       table_request_valid;
  logic [11:0]                table_request_vid;
  logic [47:0]                table_request_destination;
  logic [47:0]                table_request_source;
  logic [PORT_BITS-1:0]       table_request_port;
  logic                       table_request_learn;
  logic                       table_response_valid;
  logic                       table_response_hit;
  logic [PORT_BITS-1:0]       table_response_port;
  logic                       table_response_learned;

  forwarding decide (
    .flow_hit          (1'b0),
    .flow_set_priority (1'b0),
    .flow_priority     (2'd0),
    .flow_set_mask     (1'b0),
    .flow_mask         ('0),
    .*
  );

  address_table stations (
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

endmodule
