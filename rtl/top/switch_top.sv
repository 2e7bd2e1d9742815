// Switch image top level: pins, clocks and resets, twelve MAC ports and the core.
module switch_top
  import switch_pkg::*;
(
  input  logic        ref_clk,        // 25 MHz

  // RGMII, port i in bit i and bits 4i+3:4i
  input  logic [11:0] rgmii_rxc,
  input  logic [11:0] rgmii_rx_ctl,
  input  logic [47:0] rgmii_rxd,
  output logic [11:0] rgmii_txc,
  output logic [11:0] rgmii_tx_ctl,
  output logic [47:0] rgmii_txd,

  // PHY MANAGEMENT
  output logic        mdc,
  inout  wire         mdio,
  output logic        phy_reset_n,

  // MICROCONTROLLER
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output wire         spi_miso,
  output logic        irq_n
);

  // CLOCKS AND RESETS
  logic                 mgmt_clk;
  logic                 mgmt_reset;
  logic                 pll_locked;
  logic                 core_clk;
  logic                 core_reset;
  logic                 tx_clk;
  logic                 tx_reset;
  logic [NUM_PORTS-1:0] rx_clk;
  logic [NUM_PORTS-1:0] rx_reset_request;
  logic                 mgmt_soft_reset;
  logic                 core_soft_reset;
  logic                 tx_soft_reset;
  logic [NUM_PORTS-1:0] rx_soft_reset;
  logic [NUM_PORTS-1:0] port_hold;

  clock_reset u_clock_reset (
    .ref_clk          (ref_clk),
    .rgmii_rxc        (rgmii_rxc),
    .mgmt_soft_reset  (mgmt_soft_reset),
    .core_soft_reset  (core_soft_reset),
    .tx_soft_reset    (tx_soft_reset),
    .rx_port_hold     (port_hold),
    .mgmt_clk         (mgmt_clk),
    .mgmt_reset       (mgmt_reset),
    .pll_locked       (pll_locked),
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .tx_clk           (tx_clk),
    .tx_reset         (tx_reset),
    .rx_clk           (rx_clk),
    .rx_reset_request (rx_reset_request)
  );

  // CORE SIGNALS
  logic                         core_ready;
  logic                         core_ready_registered;
  logic [NUM_PORTS-1:0][9:0]    rx_words_available;
  logic [NUM_PORTS-1:0]         rx_read;
  logic [NUM_PORTS-1:0][35:0]   rx_read_word;
  logic [NUM_PORTS-1:0]         tx_write;
  logic [BEAT_BITS-1:0]         tx_write_data;
  tx_beat_t                     tx_write_beat;
  logic [NUM_PORTS-1:0][2:0]    tx_cells_drained;
  logic [NUM_PORTS-1:0]         tx_open;
  logic [NUM_PORTS-1:0]         activity_toggle;
  logic [NUM_PORTS-1:0][15:0]   rx_runt_gray;
  logic [NUM_PORTS-1:0][15:0]   rx_discard_gray;
  logic [NUM_PORTS-1:0][15:0]   tx_frame_gray;
  logic [NUM_PORTS-1:0][15:0]   tx_octet_gray;
  logic [NUM_PORTS-1:0][15:0]   tx_error_gray;
  logic                         bridge_request;
  logic                         bridge_write;
  logic [15:0]                  bridge_address;
  logic [31:0]                  bridge_write_data;
  logic                         bridge_acknowledge;
  logic [31:0]                  bridge_read_data;
  logic [2:0]                   core_event_toggle;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                         frame_event_valid;  // read by the testbench
  frame_event_t                 frame_event;
  /* verilator lint_on UNUSEDSIGNAL */

  // TRANSMIT WRITE BUS
  // The scheduler's beat goes to one register per side of the die (ports 0 to 3
  // left, 4 to 7 top, 8 to 11 right), and each side register feeds the write
  // stages of its own four ports. A side's data loads only on a write to one of
  // its ports, so synthesis keeps the three copies apart. They have no reset,
  // because the scheduler holds tx_write low through a core reset and every
  // transmit FIFO stays closed until that reset has ended.
  localparam int SIDES          = 3;
  localparam int PORTS_PER_SIDE = NUM_PORTS / SIDES;

  logic [NUM_PORTS-1:0]             side_write;
  logic [SIDES-1:0][BEAT_BITS-1:0]  side_write_data;
  tx_beat_t                         side_write_beat [SIDES];

  for (genvar side = 0; side < SIDES; side++) begin : g_side
    always_ff @(posedge core_clk) begin
      side_write[PORTS_PER_SIDE * side +: PORTS_PER_SIDE] <= tx_write[PORTS_PER_SIDE * side +: PORTS_PER_SIDE];
      if (|tx_write[PORTS_PER_SIDE * side +: PORTS_PER_SIDE]) begin
        side_write_data[side] <= tx_write_data;
        side_write_beat[side] <= tx_write_beat;
      end
    end
  end

  // core_ready fans out to twelve synchronizers, so it leaves a flop first
  always_ff @(posedge core_clk) begin
    core_ready_registered <= core_ready && !core_reset;
  end

  // PORTS
  // Port 7's receive clock pin is further from every top-edge DCCA than the other pins are from
  // theirs, so its data waits 21 DELAYG steps instead of 8. scripts/flow/place_clocks.py fixes
  // the DCCA sites, scripts/flow/route_clocks.py locks port 7's clock route, and
  // scripts/flow/rgmii_check.py fails a routed run whose clock routes no longer match these values.
  localparam int RX_DELAY_STEPS      = 8;
  localparam int RX_DELAY_STEPS_LONG = 21;
  localparam int RX_LONG_CLOCK_PORT  = 7;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
    // The activity toggle runs outside the port's reset, so a held port's
    // clock can still be watched.
    clock_activity u_activity (
      .rx_clk (rx_clk[port]),
      .toggle (activity_toggle[port])
    );

    rx_port #(
      .DATA_DELAY_STEPS (port == RX_LONG_CLOCK_PORT ? RX_DELAY_STEPS_LONG : RX_DELAY_STEPS)
    ) u_rx_port (
      .rx_clk           (rx_clk[port]),
      .rx_reset_request (rx_reset_request[port]),
      .rgmii_rxd        (rgmii_rxd[4 * port +: 4]),
      .rgmii_rx_ctl     (rgmii_rx_ctl[port]),
      .runt_count_gray    (rx_runt_gray[port]),
      .discard_count_gray (rx_discard_gray[port]),
      .core_clk         (core_clk),
      .core_reset       (core_reset),
      .core_ready       (core_ready_registered),
      .read_request     (rx_read[port]),
      .read_word        (rx_read_word[port]),
      .words_available  (rx_words_available[port])
    );

    tx_port u_tx_port (
      .core_clk      (core_clk),
      .core_reset    (core_reset),
      .write_enable  (side_write[port]),
      .write_data    (side_write_data[port / PORTS_PER_SIDE]),
      .write_beat    (side_write_beat[port / PORTS_PER_SIDE]),
      .open          (tx_open[port]),
      .cells_drained (tx_cells_drained[port]),
      .tx_clk        (tx_clk),
      .tx_reset      (tx_reset),
      .rgmii_txc     (rgmii_txc[port]),
      .rgmii_txd     (rgmii_txd[4 * port +: 4]),
      .rgmii_tx_ctl  (rgmii_tx_ctl[port]),
      .frame_count_gray (tx_frame_gray[port]),
      .octet_count_gray (tx_octet_gray[port]),
      .error_count_gray (tx_error_gray[port])
    );
  end

  // CORE
  switch_core u_core (
    .clk                (core_clk),
    .reset              (core_reset),
    .core_ready         (core_ready),
    .bridge_request     (bridge_request),
    .bridge_write       (bridge_write),
    .bridge_address     (bridge_address),
    .bridge_write_data  (bridge_write_data),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_read_data   (bridge_read_data),
    .core_event_toggle  (core_event_toggle),
    .activity_toggle    (activity_toggle),
    .rx_soft_reset      (rx_soft_reset),
    .port_hold          (port_hold),
    .rx_words_available (rx_words_available),
    .rx_read            (rx_read),
    .rx_read_word       (rx_read_word),
    .rx_runt_gray       (rx_runt_gray),
    .rx_discard_gray    (rx_discard_gray),
    .tx_frame_gray      (tx_frame_gray),
    .tx_octet_gray      (tx_octet_gray),
    .tx_error_gray      (tx_error_gray),
    .tx_write           (tx_write),
    .tx_write_data      (tx_write_data),
    .tx_write_beat      (tx_write_beat),
    .tx_cells_drained   (tx_cells_drained),
    .tx_open            (tx_open),
    .frame_event_valid  (frame_event_valid),
    .frame_event        (frame_event)
  );

  // MANAGEMENT
  logic mdio_in;
  logic mdio_out;
  logic mdio_enable;
  logic spi_miso_out;
  logic spi_miso_enable;

  management u_management (
    .mgmt_clk           (mgmt_clk),
    .mgmt_reset         (mgmt_reset),
    .spi_sck            (spi_sck),
    .spi_cs_n           (spi_cs_n),
    .spi_mosi           (spi_mosi),
    .spi_miso           (spi_miso_out),
    .spi_miso_enable    (spi_miso_enable),
    .irq_n              (irq_n),
    .mdc                (mdc),
    .mdio_out           (mdio_out),
    .mdio_enable        (mdio_enable),
    .mdio_in            (mdio_in),
    .phy_reset_n        (phy_reset_n),
    .pll_locked         (pll_locked),
    .core_soft_reset    (core_soft_reset),
    .tx_soft_reset      (tx_soft_reset),
    .rx_soft_reset      (rx_soft_reset),
    .mgmt_soft_reset    (mgmt_soft_reset),
    .core_ready         (core_ready_registered),
    .core_event_toggle  (core_event_toggle),
    .bridge_request     (bridge_request),
    .bridge_write       (bridge_write),
    .bridge_address     (bridge_address),
    .bridge_write_data  (bridge_write_data),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_read_data   (bridge_read_data)
  );

  BB u_mdio_buffer (
    .I (mdio_out),
    .T (!mdio_enable),
    .O (mdio_in),
    .B (mdio)
  );

  OBZ u_spi_miso_buffer (
    .I (spi_miso_out),
    .T (!spi_miso_enable),
    .O (spi_miso)
  );

endmodule
