// One receive port: RGMII input, receive MAC and receive FIFO.
module rx_port #(
  parameter int DATA_DELAY_STEPS = 8    // RGMII input delay, DELAYG steps
) (
  // RECEIVE CLOCK DOMAIN
  input  logic        rx_clk,
  input  logic        rx_reset_request,   // asynchronous, held while the core is in reset
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic [15:0] runt_count_gray,    // RX_RUNTS, no reset
  output logic [15:0] discard_count_gray, // RX_DISCARDED, no reset

  // CORE CLOCK DOMAIN
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        core_ready,         // registered in core_clk
  input  logic        read_request,
  output logic [35:0] read_word,
  output logic [9:0]  words_available     // trails a read by two cycles
);

  logic        rx_reset;
  logic        core_ready_seen;
  logic [7:0]  rx_data;
  logic        rx_dv;
  logic        rx_er;
  logic        fifo_open;
  logic        fifo_room_short;
  logic        fifo_write;
  logic [35:0] fifo_word;
  logic        fifo_commit;
  logic        fifo_rewind;

  reset_sync u_rx_reset (
    .clk         (rx_clk),
    .async_reset (rx_reset_request),
    .sync_reset  (rx_reset)
  );

  sync_bit u_core_ready_sync (
    .clk      (rx_clk),
    .reset    (rx_reset),
    .async_in (core_ready),
    .sync_out (core_ready_seen)
  );

  rgmii_rx #(
    .DATA_DELAY_STEPS (DATA_DELAY_STEPS)
  ) u_rgmii_rx (
    .clk          (rx_clk),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rx_data      (rx_data),
    .rx_dv        (rx_dv),
    .rx_er        (rx_er)
  );

  rx_mac u_rx_mac (
    .clk                (rx_clk),
    .reset              (rx_reset),
    .rx_data            (rx_data),
    .rx_dv              (rx_dv),
    .rx_er              (rx_er),
    .core_ready         (core_ready_seen),
    .fifo_open          (fifo_open),
    .fifo_room_short    (fifo_room_short),
    .fifo_write         (fifo_write),
    .fifo_word          (fifo_word),
    .fifo_commit        (fifo_commit),
    .fifo_rewind        (fifo_rewind),
    .runt_count_gray    (runt_count_gray),
    .discard_count_gray (discard_count_gray)
  );

  // CORE RESET COPY
  // The FIFO's read side takes the core reset from a flop of its own, so
  // that the core reset net does not run from port to port.
  logic core_reset_copy;

  reset_copy u_core_reset_copy (.clk(core_clk), .reset(core_reset), .copy(core_reset_copy));

  rx_fifo u_rx_fifo (
    .write_clk           (rx_clk),
    .write_reset_request (rx_reset),
    .write_enable        (fifo_write),
    .write_word          (fifo_word),
    .write_commit        (fifo_commit),
    .write_rewind        (fifo_rewind),
    .write_open          (fifo_open),
    .write_room_short    (fifo_room_short),
    .read_clk            (core_clk),
    .read_reset_request  (core_reset_copy),
    .read_request        (read_request),
    .read_word           (read_word),
    .words_available     (words_available)
  );

endmodule
