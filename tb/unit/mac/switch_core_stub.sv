// Stand-in for the switch core that keeps every MAC and management signal alive in synthesis.
/* verilator lint_off DECLFILENAME */
module switch_core
  import switch_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  output logic                        core_ready,

  // REGISTER BRIDGE
  input  logic                        bridge_request,
  input  logic                        bridge_write,
  input  logic [15:0]                 bridge_address,
  input  logic [31:0]                 bridge_write_data,
  output logic                        bridge_acknowledge,
  output logic [31:0]                 bridge_read_data,
  output logic [2:0]                  core_event_toggle,

  // RECEIVE CLOCKS AND PORT RESETS
  input  logic [NUM_PORTS-1:0]        activity_toggle,
  input  logic [NUM_PORTS-1:0]        rx_soft_reset,
  output logic [NUM_PORTS-1:0]        port_hold,

  // RECEIVE FIFOS
  input  logic [NUM_PORTS-1:0][9:0]   rx_words_available,
  output logic [NUM_PORTS-1:0]        rx_read,
  input  logic [NUM_PORTS-1:0][35:0]  rx_read_word,

  // MAC COUNTERS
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

  // FOLDED INPUTS
  // Every received word is read and folded into a shift register that feeds
  // the transmit FIFOs. The traffic is meaningless, only the logic counts.
  logic [35:0] folded;

  always_comb begin
    folded = {35'd0, ^{bridge_write, bridge_address, bridge_write_data, activity_toggle, rx_soft_reset,
                       rx_runt_gray, rx_discard_gray, tx_frame_gray, tx_octet_gray, tx_error_gray,
                       tx_cells_drained, tx_open}};
    for (int port = 0; port < NUM_PORTS; port++) folded = folded ^ rx_read_word[port];
  end

  // TRANSMIT FIFOS
  always_ff @(posedge clk) begin
    if (reset) begin
      core_ready    <= 1'b0;
      tx_write      <= '0;
      tx_write_data <= '0;
      tx_write_beat <= '0;
    end else begin
      core_ready    <= 1'b1;
      tx_write      <= folded[NUM_PORTS-1:0];
      tx_write_data <= {tx_write_data[BEAT_BITS-37:0], folded};
      tx_write_beat <= folded[35:25];
    end
  end

  // RECEIVE FIFOS
  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_read
    assign rx_read[port] = rx_words_available[port] > 10'd1;
  end

  // REGISTER BRIDGE
  // Every access is acknowledged and reads as zero, so the management side
  // never waits out its time-out.
  sync_bit u_request_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in (bridge_request),
    .sync_out (bridge_acknowledge)
  );

  assign bridge_read_data  = '0;
  assign core_event_toggle = '0;

  // PORTS AND EVENTS
  assign port_hold         = '0;
  assign frame_event_valid = 1'b0;
  assign frame_event       = '0;

endmodule
