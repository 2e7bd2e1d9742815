// Stand-in for the switch core that keeps every MAC signal alive in synthesis.
/* verilator lint_off DECLFILENAME */
module switch_core
  import switch_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  output logic                         core_ready,
  input  port_config_t [NUM_PORTS-1:0] port_config,
  input  switch_config_t               switch_config,
  input  logic [NUM_PORTS-1:0][9:0]    rx_words_available,
  output logic [NUM_PORTS-1:0]         rx_read,
  input  logic [NUM_PORTS-1:0][35:0]   rx_read_word,
  input  logic [NUM_PORTS-1:0]         rx_abort,
  output logic [NUM_PORTS-1:0]         tx_write,
  output logic [BEAT_BITS-1:0]         tx_write_data,
  output tx_beat_t                     tx_write_beat,
  input  logic [NUM_PORTS-1:0][2:0]    tx_cells_drained,
  input  logic [NUM_PORTS-1:0]         tx_open,
  output logic                         frame_event_valid,
  output frame_event_t                 frame_event
);

  // Every received word is read and folded into a shift register that feeds
  // the transmit FIFOs. The traffic is meaningless, only the logic counts.
  logic [35:0] folded;

  always_comb begin
    folded = {35'd0, ^{port_config, switch_config, rx_abort, tx_cells_drained, tx_open}};
    for (int port = 0; port < NUM_PORTS; port++) folded = folded ^ rx_read_word[port];
  end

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

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_read
    assign rx_read[port] = rx_words_available[port] > 10'd1;
  end

  assign frame_event_valid = 1'b0;
  assign frame_event       = '0;

endmodule
