// Core clock domain of the switch, from the receive FIFOs to the transmit FIFOs.
module switch_core
  import switch_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  output logic                        core_ready,

  // REGISTER BRIDGE, from mgmt_clk
  input  logic                        bridge_request,
  input  logic                        bridge_write,
  input  logic [15:0]                 bridge_address,
  input  logic [31:0]                 bridge_write_data,
  output logic                        bridge_acknowledge,
  output logic [31:0]                 bridge_read_data,
  output logic [2:0]                  core_event_toggle,

  // RECEIVE CLOCKS AND PORT RESETS
  input  logic [NUM_PORTS-1:0]        activity_toggle,     // from each rx_clk
  input  logic [NUM_PORTS-1:0]        rx_soft_reset,       // from mgmt_clk
  output logic [NUM_PORTS-1:0]        port_hold,

  // RECEIVE FIFOS
  input  logic [NUM_PORTS-1:0][9:0]   rx_words_available,
  output logic [NUM_PORTS-1:0]        rx_read,
  input  logic [NUM_PORTS-1:0][35:0]  rx_read_word,

  // MAC COUNTERS, Gray-coded in rx_clk and tx_clk
  input  logic [NUM_PORTS-1:0][15:0]  rx_runt_gray,
  input  logic [NUM_PORTS-1:0][15:0]  rx_discard_gray,
  input  logic [NUM_PORTS-1:0][15:0]  tx_frame_gray,
  input  logic [NUM_PORTS-1:0][15:0]  tx_octet_gray,
  input  logic [NUM_PORTS-1:0][15:0]  tx_error_gray,

  // TRANSMIT FIFOS
  output logic [NUM_PORTS-1:0]        tx_write,
  output logic [BEAT_BITS-1:0]        tx_write_data,
  output tx_beat_t                    tx_write_beat,
  input  logic [NUM_PORTS-1:0][2:0]   tx_cells_drained,
  input  logic [NUM_PORTS-1:0]        tx_open,

  // FRAME EVENTS
  output logic                        frame_event_valid,
  output frame_event_t                frame_event
);

  // RESET COPIES
  // Every unit takes the core reset from a flop of its own, so that no reset
  // net spans the die. All the copies are released in the same cycle.
  localparam int RESET_COPIES = 14;

  logic [RESET_COPIES-1:0] reset_copy;

  reset_copy #(.WIDTH(RESET_COPIES)) u_reset_copy (.clk(clk), .reset(reset), .copy(reset_copy));

  // REGISTERS
  logic                         register_request;
  logic                         register_write;
  logic [15:0]                  register_address;
  logic [31:0]                  register_write_data;
  logic                         register_done;
  logic [31:0]                  register_read_data;
  port_config_t [NUM_PORTS-1:0] port_config;
  switch_config_t               switch_config;
  logic [15:0]                  aging_time;

  register_bridge_core u_bridge (
    .clk                 (clk),
    .reset               (reset_copy[0]),
    .bridge_request      (bridge_request),
    .bridge_write        (bridge_write),
    .bridge_address      (bridge_address),
    .bridge_write_data   (bridge_write_data),
    .bridge_acknowledge  (bridge_acknowledge),
    .bridge_read_data    (bridge_read_data),
    .register_request    (register_request),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_done       (register_done),
    .register_read_data  (register_read_data)
  );

  // CLOCK MONITOR
  logic [NUM_PORTS-1:0] rx_abort;
  logic [NUM_PORTS-1:0] port_lost;
  logic [NUM_PORTS-1:0] port_off_rate;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                 clock_status_toggle;  // core_registers keeps its own change toggle
  /* verilator lint_on UNUSEDSIGNAL */

  clock_monitor u_clock_monitor (
    .clk             (clk),
    .reset           (reset_copy[1]),
    .activity_toggle (activity_toggle),
    .rx_soft_reset   (rx_soft_reset),
    .port_hold       (port_hold),
    .rx_abort        (rx_abort),
    .port_lost       (port_lost),
    .port_off_rate   (port_off_rate),
    .status_toggle   (clock_status_toggle)
  );

  // SEGMENTER AND ARBITER
  logic [NUM_PORTS-1:0]      cell_ready;
  cell_tag_t [NUM_PORTS-1:0] cell_tag;
  logic                      take_valid;
  logic [PORT_BITS-1:0]      take_port;
  logic [BEAT_BITS-1:0]      cell_data;

  cell_segmenter u_segmenter (
    .clk                (clk),
    .reset              (reset_copy[2]),
    .rx_words_available (rx_words_available),
    .rx_read            (rx_read),
    .rx_read_word       (rx_read_word),
    .rx_abort           (rx_abort),
    .cell_ready         (cell_ready),
    .cell_tag           (cell_tag),
    .take_valid         (take_valid),
    .take_port          (take_port),
    .cell_data          (cell_data)
  );

  logic                 announce_valid;
  logic [PORT_BITS-1:0] announce_port;
  cell_tag_t            stream_tag;
  logic [BEAT_BITS-1:0] stream_data;

  port_arbiter u_arbiter (
    .clk            (clk),
    .reset          (reset_copy[3]),
    .cell_ready     (cell_ready),
    .cell_tag       (cell_tag),
    .take_valid     (take_valid),
    .take_port      (take_port),
    .cell_data      (cell_data),
    .announce_valid (announce_valid),
    .announce_port  (announce_port),
    .stream_tag     (stream_tag),
    .stream_data    (stream_data)
  );

  // PARSE ENGINE
  logic          result_valid;
  parse_result_t result;

  parse_engine u_parse (
    .clk            (clk),
    .reset          (reset_copy[4]),
    .announce_valid (announce_valid),
    .announce_port  (announce_port),
    .stream_tag     (stream_tag),
    .stream_data    (stream_data),
    .result_valid   (result_valid),
    .result         (result)
  );

  // ADDRESS TABLE AND FORWARDING
  logic                 address_ready;
  logic                 table_request_valid;
  logic [11:0]          table_request_vid;
  logic [47:0]          table_request_destination;
  logic [47:0]          table_request_source;
  logic [PORT_BITS-1:0] table_request_port;
  logic                 table_request_learn;
  logic                 table_response_valid;
  logic                 table_response_hit;
  logic [PORT_BITS-1:0] table_response_port;
  logic                 table_response_learned;
  logic [31:0]          refused_count;
  logic                 address_command_valid;
  logic [2:0]           address_command_operation;
  logic [59:0]          address_command_key;
  logic [4:0]           address_command_data;
  logic [13:0]          address_command_slot;
  logic                 address_command_done;
  logic                 address_command_hit;
  logic                 address_command_refused;
  logic [13:0]          address_result_slot;
  logic [59:0]          address_result_key;
  logic [5:0]           address_result_data;
  logic [13:0]          address_entry_count;

  address_table u_address (
    .clk                 (clk),
    .reset               (reset_copy[5]),
    .init_done           (address_ready),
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
    .refused_count       (refused_count),
    .aging_time          (aging_time),
    .command_valid       (address_command_valid),
    .command_operation   (address_command_operation),
    .command_key         (address_command_key),
    .command_data        (address_command_data),
    .command_slot        (address_command_slot),
    .command_done        (address_command_done),
    .command_hit         (address_command_hit),
    .command_refused     (address_command_refused),
    .result_slot         (address_result_slot),
    .result_key          (address_result_key),
    .result_data         (address_result_data),
    .entry_count         (address_entry_count)
  );

  // FLOW TABLE
  localparam int FLOW_LATENCY = 9;  // flow_table LATENCY

  logic                 flow_ready;
  logic                 flow_valid;
  logic                 flow_hit;
  logic                 flow_set_priority;
  logic [1:0]           flow_priority;
  logic                 flow_set_mask;
  logic [NUM_PORTS-1:0] flow_mask;
  logic                 flow_command_valid;
  logic [2:0]           flow_command_operation;
  logic [72:0]          flow_command_key;
  logic [15:0]          flow_command_data;
  logic [13:0]          flow_command_slot;
  logic                 flow_command_done;
  logic                 flow_command_hit;
  logic                 flow_command_refused;
  logic [13:0]          flow_result_slot;
  logic [72:0]          flow_result_key;
  logic [15:0]          flow_result_data;
  logic [13:0]          flow_entry_count;

  flow_table u_flow (
    .clk               (clk),
    .reset             (reset_copy[6]),
    .init_done         (flow_ready),
    .port_config       (port_config),
    .result_valid      (result_valid),
    .result            (result),
    .flow_valid        (flow_valid),
    .flow_hit          (flow_hit),
    .flow_set_priority (flow_set_priority),
    .flow_priority     (flow_priority),
    .flow_set_mask     (flow_set_mask),
    .flow_mask         (flow_mask),
    .command_valid     (flow_command_valid),
    .command_operation (flow_command_operation),
    .command_key       (flow_command_key),
    .command_data      (flow_command_data),
    .command_slot      (flow_command_slot),
    .command_done      (flow_command_done),
    .command_hit       (flow_command_hit),
    .command_refused   (flow_command_refused),
    .result_slot       (flow_result_slot),
    .result_key        (flow_result_key),
    .result_data       (flow_result_data),
    .entry_count       (flow_entry_count)
  );

  // A flow result arrives exactly FLOW_LATENCY cycles after its parse result.
  // synthesis translate_off
  logic [FLOW_LATENCY:0] flow_expected;

  always_ff @(posedge clk) begin
    if (reset_copy[13]) flow_expected <= '0;
    else       flow_expected <= {flow_expected[FLOW_LATENCY-1:0], result_valid};
    if (!reset_copy[13] && flow_valid != flow_expected[FLOW_LATENCY-1])
      $error("flow result out of step with its parse result");
  end
  // synthesis translate_on

  logic              decision_valid;
  forward_decision_t decision;

  forwarding #(.FLOW_LATENCY(FLOW_LATENCY)) u_forwarding (
    .clk                       (clk),
    .reset                     (reset_copy[7]),
    .port_config               (port_config),
    .result_valid              (result_valid),
    .result                    (result),
    .flow_hit                  (flow_hit),
    .flow_set_priority         (flow_set_priority),
    .flow_priority             (flow_priority),
    .flow_set_mask             (flow_set_mask),
    .flow_mask                 (flow_mask),
    .table_request_valid       (table_request_valid),
    .table_request_vid         (table_request_vid),
    .table_request_destination (table_request_destination),
    .table_request_source      (table_request_source),
    .table_request_port        (table_request_port),
    .table_request_learn       (table_request_learn),
    .table_response_valid      (table_response_valid),
    .table_response_hit        (table_response_hit),
    .table_response_port       (table_response_port),
    .table_response_learned    (table_response_learned),
    .decision_valid            (decision_valid),
    .decision                  (decision)
  );

  // BUFFER MANAGER
  logic                                buffer_ready;
  logic                                slot_phase;
  logic                                frame_available;
  logic [FRAME_BITS-1:0]               frame_next;
  logic [FRAME_BITS:0]                 free_frame_count;
  logic [NUM_PORTS-1:0][CELL_BITS-1:0] queue_cells;
  logic [NUM_PORTS-1:0][FRAME_BITS:0]  queue_frames;
  logic                                enqueue_valid;
  frame_descriptor_t                   enqueue_descriptor;
  logic [NUM_PORTS-1:0]                enqueue_destinations;
  logic                                buffer_read_enable;
  logic [CELL_BITS:0]                  buffer_read_address;
  logic [287:0]                        buffer_read_data;
  logic                                copy_valid;
  logic [CELL_BITS-1:0]                copy_cell;
  logic [PORT_BITS-1:0]                copy_destination_count;
  logic [PORT_BITS-1:0]                copy_source_port;
  logic                                copy_last_cell;
  logic [FRAME_BITS-1:0]               copy_frame;
  logic [CELL_BITS-1:0]                copy_next_cell;
  logic                                frame_release_valid;
  logic [FRAME_BITS-1:0]               frame_release;

  logic [CELL_BITS-1:0]                free_cell_count;
  logic [CELL_BITS-1:0]                shared_free_count;
  // Read by the testbench
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_PORTS-1:0][CELL_BITS-1:0] port_cell_count;
  logic [4:0]                          buffer_error_flags;
  /* verilator lint_on UNUSEDSIGNAL */

  buffer_manager u_buffer (
    .clk                    (clk),
    .reset                  (reset_copy[8]),
    .init_done              (buffer_ready),
    .slot_phase             (slot_phase),
    .stream_tag             (stream_tag),
    .stream_data            (stream_data),
    .decision_valid         (decision_valid),
    .decision               (decision),
    .switch_config          (switch_config),
    .frame_event_valid      (frame_event_valid),
    .frame_event            (frame_event),
    .frame_available        (frame_available),
    .frame_next             (frame_next),
    .free_frame_count       (free_frame_count),
    .queue_cells            (queue_cells),
    .queue_frames           (queue_frames),
    .enqueue_valid          (enqueue_valid),
    .enqueue_descriptor     (enqueue_descriptor),
    .enqueue_destinations   (enqueue_destinations),
    .buffer_read_enable     (buffer_read_enable),
    .buffer_read_address    (buffer_read_address),
    .buffer_read_data       (buffer_read_data),
    .copy_valid             (copy_valid),
    .copy_cell              (copy_cell),
    .copy_destination_count (copy_destination_count),
    .copy_source_port       (copy_source_port),
    .copy_last_cell         (copy_last_cell),
    .copy_frame             (copy_frame),
    .copy_next_cell         (copy_next_cell),
    .frame_release_valid    (frame_release_valid),
    .frame_release          (frame_release),
    .free_cell_count        (free_cell_count),
    .port_cell_count        (port_cell_count),
    .shared_free_count      (shared_free_count),
    .error_flags            (buffer_error_flags)
  );

  // EGRESS
  logic                    egress_ready;
  logic [NUM_PORTS-1:0]    queue_ready;
  logic                    pick_valid;
  logic [NUM_PORTS-1:0]    pick_ports;
  logic [PORT_BITS-1:0]    pick_port;
  logic                    pick_new;
  logic [NUM_PORTS-1:0]    pick_next_ports;
  logic [FRAME_BITS-1:0]   dequeue_frame;
  frame_descriptor_t       dequeue_descriptor;
  logic [6:0]              dequeue_last_bytes;
  logic                    dequeue_single;
  logic                    ecc_corrected;
  logic                    ecc_uncorrectable;

  egress_queues u_egress (
    .clk                  (clk),
    .reset                (reset_copy[9]),
    .init_done            (egress_ready),
    .enqueue_valid        (enqueue_valid),
    .enqueue_descriptor   (enqueue_descriptor),
    .enqueue_destinations (enqueue_destinations),
    .frame_release_valid  (frame_release_valid),
    .frame_release        (frame_release),
    .frame_available      (frame_available),
    .frame_next           (frame_next),
    .free_frame_count     (free_frame_count),
    .queue_cells          (queue_cells),
    .queue_frames         (queue_frames),
    .queue_ready          (queue_ready),
    .pick_valid           (pick_valid),
    .pick_ports           (pick_ports),
    .pick_port            (pick_port),
    .pick_new             (pick_new),
    .pick_next_ports      (pick_next_ports),
    .dequeue_frame        (dequeue_frame),
    .dequeue_descriptor   (dequeue_descriptor),
    .dequeue_last_bytes   (dequeue_last_bytes),
    .dequeue_single       (dequeue_single)
  );

  egress_scheduler u_scheduler (
    .clk                    (clk),
    .reset                  (reset_copy[10]),
    .slot_phase             (slot_phase),
    .queue_ready            (queue_ready),
    .pick_valid             (pick_valid),
    .pick_ports             (pick_ports),
    .pick_port              (pick_port),
    .pick_new               (pick_new),
    .pick_next_ports        (pick_next_ports),
    .dequeue_frame          (dequeue_frame),
    .dequeue_descriptor     (dequeue_descriptor),
    .dequeue_last_bytes     (dequeue_last_bytes),
    .dequeue_single         (dequeue_single),
    .buffer_read_enable     (buffer_read_enable),
    .buffer_read_address    (buffer_read_address),
    .buffer_read_data       (buffer_read_data),
    .copy_valid             (copy_valid),
    .copy_cell              (copy_cell),
    .copy_destination_count (copy_destination_count),
    .copy_source_port       (copy_source_port),
    .copy_last_cell         (copy_last_cell),
    .copy_frame             (copy_frame),
    .copy_next_cell         (copy_next_cell),
    .tx_write               (tx_write),
    .tx_write_data          (tx_write_data),
    .tx_write_beat          (tx_write_beat),
    .tx_cells_drained       (tx_cells_drained),
    .tx_open                (tx_open),
    .ecc_corrected          (ecc_corrected),
    .ecc_uncorrectable      (ecc_uncorrectable)
  );

  // STATISTICS
  logic        statistics_ready;
  logic        stats_read_request;
  logic [8:0]  stats_read_index;
  logic        stats_read_done;
  logic [63:0] stats_read_value;

  statistics u_statistics (
    .clk                (clk),
    .reset              (reset_copy[11]),
    .init_done          (statistics_ready),
    .frame_event_valid  (frame_event_valid),
    .frame_event        (frame_event),
    .rx_runt_gray       (rx_runt_gray),
    .rx_discard_gray    (rx_discard_gray),
    .tx_frame_gray      (tx_frame_gray),
    .tx_octet_gray      (tx_octet_gray),
    .tx_error_gray      (tx_error_gray),
    .ecc_corrected      (ecc_corrected),
    .ecc_uncorrectable  (ecc_uncorrectable),
    .stats_read_request (stats_read_request),
    .stats_read_index   (stats_read_index),
    .stats_read_done    (stats_read_done),
    .stats_read_value   (stats_read_value)
  );

  core_registers u_registers (
    .clk                       (clk),
    .reset                     (reset_copy[12]),
    .register_request          (register_request),
    .register_write            (register_write),
    .register_address          (register_address),
    .register_write_data       (register_write_data),
    .register_done             (register_done),
    .register_read_data        (register_read_data),
    .port_config               (port_config),
    .switch_config             (switch_config),
    .aging_time                (aging_time),
    .address_command_valid     (address_command_valid),
    .address_command_operation (address_command_operation),
    .address_command_key       (address_command_key),
    .address_command_data      (address_command_data),
    .address_command_slot      (address_command_slot),
    .address_command_done      (address_command_done),
    .address_command_hit       (address_command_hit),
    .address_command_refused   (address_command_refused),
    .address_result_slot       (address_result_slot),
    .address_result_key        (address_result_key),
    .address_result_data       (address_result_data),
    .address_entry_count       (address_entry_count),
    .flow_command_valid        (flow_command_valid),
    .flow_command_operation    (flow_command_operation),
    .flow_command_key          (flow_command_key),
    .flow_command_data         (flow_command_data),
    .flow_command_slot         (flow_command_slot),
    .flow_command_done         (flow_command_done),
    .flow_command_hit          (flow_command_hit),
    .flow_command_refused      (flow_command_refused),
    .flow_result_slot          (flow_result_slot),
    .flow_result_key           (flow_result_key),
    .flow_result_data          (flow_result_data),
    .flow_entry_count          (flow_entry_count),
    .free_cell_count           (free_cell_count),
    .free_frame_count          (free_frame_count),
    .shared_free_count         (shared_free_count),
    .port_lost                 (port_lost),
    .port_off_rate             (port_off_rate),
    .learn_refused_count       (refused_count),
    .stats_read_request        (stats_read_request),
    .stats_read_index          (stats_read_index),
    .stats_read_done           (stats_read_done),
    .stats_read_value          (stats_read_value),
    .core_event_toggle         (core_event_toggle)
  );

  // READY
  always_ff @(posedge clk) begin
    if (reset_copy[13]) core_ready <= 1'b0;
    else       core_ready <= buffer_ready && egress_ready && address_ready && flow_ready
                          && statistics_ready;
  end

endmodule
