// Per-port and switch statistics counters, 64 bits each, kept in three block RAM banks.
module statistics
  import switch_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  output logic                                init_done,

  input  logic                                frame_event_valid,
  input  frame_event_t                        frame_event,

  // MAC COUNTERS, Gray coded, from rx_clk and tx_clk
  input  logic [NUM_PORTS-1:0][15:0]          rx_runt_gray,
  input  logic [NUM_PORTS-1:0][15:0]          rx_discard_gray,
  input  logic [NUM_PORTS-1:0][15:0]          tx_frame_gray,
  input  logic [NUM_PORTS-1:0][15:0]          tx_octet_gray,
  input  logic [NUM_PORTS-1:0][15:0]          tx_error_gray,

  input  logic                                ecc_corrected,
  input  logic                                ecc_uncorrectable,

  // REGISTER READ, index {port, counter} of address bits 11:3
  input  logic                                stats_read_request,
  input  logic [8:0]                          stats_read_index,
  output logic                                stats_read_done,
  output logic [63:0]                         stats_read_value
);

  // Bank 0 holds the receive classes at 8p + {0 frames, 1 FCS errors, 2 length
  // errors, 3 aborts, 4 runts, 5 discarded} and the ECC counts at 96 and 97.
  // Bank 1 holds 4p + {0 RX_OCTETS, 1 TX_FRAMES, 2 TX_OCTETS}. Bank 2 holds the
  // seven drop causes at 8p + 0 to 6, TX_ERRORS at 8p + 7 and TX_LIMITED at
  // 96 + p. A frame event touches each bank at most once.
  localparam int RECEIVE_SOURCES  = 2 * NUM_PORTS + 2;
  localparam int TRANSMIT_SOURCES = 2 * NUM_PORTS;
  localparam int DROP_SOURCES     = 2 * NUM_PORTS;

  // GRAY SYNCHRONIZERS
  // No reset, so that the core reset stays inside this unit. The banks clear
  // for 128 cycles after a reset and take the first value of each Gray source
  // as its starting point, so what these flops held is never counted.
  logic [NUM_PORTS-1:0][15:0] rx_runt_sync, rx_discard_sync;
  logic [NUM_PORTS-1:0][15:0] tx_frame_sync, tx_octet_sync, tx_error_sync;

  sync_sample #(.WIDTH(16 * NUM_PORTS)) rx_runt_synchronizer (
    .clk (clk), .async_in (rx_runt_gray), .sync_out (rx_runt_sync));
  sync_sample #(.WIDTH(16 * NUM_PORTS)) rx_discard_synchronizer (
    .clk (clk), .async_in (rx_discard_gray), .sync_out (rx_discard_sync));
  sync_sample #(.WIDTH(16 * NUM_PORTS)) tx_frame_synchronizer (
    .clk (clk), .async_in (tx_frame_gray), .sync_out (tx_frame_sync));
  sync_sample #(.WIDTH(16 * NUM_PORTS)) tx_octet_synchronizer (
    .clk (clk), .async_in (tx_octet_gray), .sync_out (tx_octet_sync));
  sync_sample #(.WIDTH(16 * NUM_PORTS)) tx_error_synchronizer (
    .clk (clk), .async_in (tx_error_gray), .sync_out (tx_error_sync));

  // FRAME EVENT DECODE
  logic         event_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  frame_event_t event_record;     // frame number, cells and destinations are not counted
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (reset) event_valid <= 1'b0;
    else       event_valid <= frame_event_valid;
    event_record <= frame_event;
  end

  logic       class_valid, octet_valid, drop_valid;
  logic [6:0] class_address, octet_address, drop_address;
  logic [2:0] drop_cause;

  always_comb begin
    drop_valid = 1'b1;
    drop_cause = 3'd0;
    case (event_record.kind)
      EVENT_CUT:             drop_cause = 3'd4;
      EVENT_NO_FRAME_NUMBER: drop_cause = 3'd5;
      EVENT_QUEUE_LIMIT:     drop_cause = 3'd6;
      EVENT_NO_DESTINATION:
        case (event_record.action)
          ACTION_FILTERED:   drop_cause = 3'd0;
          ACTION_MASKED:     drop_cause = 3'd1;
          ACTION_LINK_LOCAL: drop_cause = 3'd2;
          ACTION_FLOW_DROP:  drop_cause = 3'd3;
          default:           drop_valid = 1'b0;
        endcase
      default:               drop_valid = 1'b0;
    endcase
  end

  assign class_valid   = event_valid;
  assign class_address = {event_record.port, 1'b0, event_record.status};
  assign octet_valid   = event_valid && event_record.status == END_GOOD;
  assign octet_address = {1'b0, event_record.port, 2'd0};
  assign drop_address  = {event_record.port, drop_cause};

  // CORE COUNTERS
  // TX_LIMITED and the ECC counts are 16-bit counters in core_clk, swept like
  // the MAC counters.
  logic [NUM_PORTS-1:0][15:0] limited_count;
  logic [NUM_PORTS-1:0]       event_limited;
  logic [15:0]                corrected_count, uncorrectable_count;
  logic                       corrected_pulse, uncorrectable_pulse;

  assign event_limited = event_record.limited;

  always_ff @(posedge clk) begin
    if (reset) begin
      limited_count       <= '0;
      corrected_count     <= '0;
      uncorrectable_count <= '0;
      corrected_pulse     <= 1'b0;
      uncorrectable_pulse <= 1'b0;
    end else begin
      for (int port = 0; port < NUM_PORTS; port++)
        if (event_valid && event_limited[port])
          limited_count[port] <= limited_count[port] + 1'b1;
      corrected_pulse     <= ecc_corrected;
      uncorrectable_pulse <= ecc_uncorrectable;
      if (corrected_pulse)     corrected_count     <= corrected_count + 1'b1;
      if (uncorrectable_pulse) uncorrectable_count <= uncorrectable_count + 1'b1;
    end
  end

  // SWEPT SOURCES
  logic [RECEIVE_SOURCES-1:0][15:0]  receive_value;
  logic [RECEIVE_SOURCES-1:0]        receive_gray;
  logic [RECEIVE_SOURCES-1:0][6:0]   receive_address;
  logic [TRANSMIT_SOURCES-1:0][15:0] transmit_value;
  logic [TRANSMIT_SOURCES-1:0]       transmit_gray;
  logic [TRANSMIT_SOURCES-1:0][6:0]  transmit_address;
  logic [DROP_SOURCES-1:0][15:0]     drop_value;
  logic [DROP_SOURCES-1:0]           drop_gray;
  logic [DROP_SOURCES-1:0][6:0]      drop_source_address;

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      receive_value[port]                   = rx_runt_sync[port];
      receive_address[port]                 = 7'(8 * port + 4);
      receive_value[NUM_PORTS + port]       = rx_discard_sync[port];
      receive_address[NUM_PORTS + port]     = 7'(8 * port + 5);
      transmit_value[port]                  = tx_frame_sync[port];
      transmit_address[port]                = 7'(4 * port + 1);
      transmit_value[NUM_PORTS + port]      = tx_octet_sync[port];
      transmit_address[NUM_PORTS + port]    = 7'(4 * port + 2);
      drop_value[port]                      = tx_error_sync[port];
      drop_source_address[port]             = 7'(8 * port + 7);
      drop_value[NUM_PORTS + port]          = limited_count[port];
      drop_source_address[NUM_PORTS + port] = 7'(96 + port);
    end
    receive_value[2 * NUM_PORTS]       = corrected_count;
    receive_address[2 * NUM_PORTS]     = 7'd96;
    receive_value[2 * NUM_PORTS + 1]   = uncorrectable_count;
    receive_address[2 * NUM_PORTS + 1] = 7'd97;
    receive_gray  = {2'b00, {2 * NUM_PORTS{1'b1}}};
    transmit_gray = '1;
    drop_gray     = {{NUM_PORTS{1'b0}}, {NUM_PORTS{1'b1}}};
  end

  // READ DECODE
  // Counter n of port p sits at index 32p + n, and the switch counters follow
  // as port 12.
  logic [PORT_BITS-1:0] read_port;
  logic [4:0]           read_counter;
  logic [2:0]           read_bank;       // one-hot, zero for an index that holds no counter
  logic [6:0]           read_address;

  assign read_port    = stats_read_index[8:5];
  assign read_counter = stats_read_index[4:0];

  always_comb begin
    read_bank    = 3'b000;
    read_address = '0;
    if (read_port < PORT_BITS'(NUM_PORTS)) begin
      case (read_counter)
        5'd0:  begin read_bank = 3'b001; read_address = {read_port, 3'd0}; end
        5'd1:  begin read_bank = 3'b010; read_address = {1'b0, read_port, 2'd0}; end
        5'd2:  begin read_bank = 3'b001; read_address = {read_port, 3'd1}; end
        5'd3:  begin read_bank = 3'b001; read_address = {read_port, 3'd2}; end
        5'd4:  begin read_bank = 3'b001; read_address = {read_port, 3'd4}; end
        5'd5:  begin read_bank = 3'b001; read_address = {read_port, 3'd3}; end
        5'd6:  begin read_bank = 3'b001; read_address = {read_port, 3'd5}; end
        5'd7, 5'd8, 5'd9, 5'd10, 5'd11, 5'd12, 5'd13:
               begin read_bank = 3'b100; read_address = {read_port, 3'(read_counter - 5'd7)}; end
        5'd14: begin read_bank = 3'b010; read_address = {1'b0, read_port, 2'd1}; end
        5'd15: begin read_bank = 3'b010; read_address = {1'b0, read_port, 2'd2}; end
        5'd16: begin read_bank = 3'b100; read_address = {read_port, 3'd7}; end
        5'd17: begin read_bank = 3'b100; read_address = 7'd96 + 7'(read_port); end
        default: ;
      endcase
    end else if (read_port == PORT_BITS'(NUM_PORTS) && read_counter < 5'd2) begin
      read_bank    = 3'b001;
      read_address = 7'd96 + 7'(read_counter);
    end
  end

  logic       read_request_held;
  logic [2:0] read_bank_held;
  logic [6:0] read_address_held;
  logic       read_empty_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_request_held <= 1'b0;
      read_empty_done   <= 1'b0;
    end else begin
      read_request_held <= stats_read_request && read_bank != 3'b000;
      read_empty_done   <= stats_read_request && read_bank == 3'b000;
    end
    read_bank_held    <= read_bank;
    read_address_held <= read_address;
  end

  // BANKS
  logic [2:0]       bank_ready;
  logic [2:0]       bank_done;
  logic [2:0][63:0] bank_value;

  statistics_bank #(.SOURCES(RECEIVE_SOURCES)) receive_bank (
    .clk            (clk),
    .reset          (reset),
    .init_done      (bank_ready[0]),
    .update_valid   (class_valid),
    .update_address (class_address),
    .update_amount  (16'd1),
    .read_request   (read_request_held && read_bank_held[0]),
    .read_address   (read_address_held),
    .read_done      (bank_done[0]),
    .read_value     (bank_value[0]),
    .source_value   (receive_value),
    .source_gray    (receive_gray),
    .source_address (receive_address)
  );

  statistics_bank #(.SOURCES(TRANSMIT_SOURCES)) octet_bank (
    .clk            (clk),
    .reset          (reset),
    .init_done      (bank_ready[1]),
    .update_valid   (octet_valid),
    .update_address (octet_address),
    .update_amount  (16'(event_record.length)),
    .read_request   (read_request_held && read_bank_held[1]),
    .read_address   (read_address_held),
    .read_done      (bank_done[1]),
    .read_value     (bank_value[1]),
    .source_value   (transmit_value),
    .source_gray    (transmit_gray),
    .source_address (transmit_address)
  );

  statistics_bank #(.SOURCES(DROP_SOURCES)) drop_bank (
    .clk            (clk),
    .reset          (reset),
    .init_done      (bank_ready[2]),
    .update_valid   (event_valid && drop_valid),
    .update_address (drop_address),
    .update_amount  (16'd1),
    .read_request   (read_request_held && read_bank_held[2]),
    .read_address   (read_address_held),
    .read_done      (bank_done[2]),
    .read_value     (bank_value[2]),
    .source_value   (drop_value),
    .source_gray    (drop_gray),
    .source_address (drop_source_address)
  );

  assign init_done = &bank_ready;

  // READ ANSWER
  always_ff @(posedge clk) begin
    if (reset) stats_read_done <= 1'b0;
    else       stats_read_done <= |bank_done || read_empty_done;
    stats_read_value <= bank_value[0] | bank_value[1] | bank_value[2];
  end

`ifndef SYNTHESIS
  // Two frame events one cycle apart would let the updates take every cycle
  // of a bank and break the sweep bound.
  logic previous_event;

  always @(posedge clk) begin
    if (reset) previous_event <= 1'b0;
    else       previous_event <= frame_event_valid;
    if (!reset && frame_event_valid && previous_event)
      $error("statistics: frame events in consecutive cycles");
  end
`endif

endmodule
