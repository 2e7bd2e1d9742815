// Management domain: SPI slave, management registers, MDIO master and the bridge into the core.
module management
  import switch_pkg::*;
(
  input  logic                 mgmt_clk,
  input  logic                 mgmt_reset,

  // MICROCONTROLLER
  input  logic                 spi_sck,
  input  logic                 spi_cs_n,
  input  logic                 spi_mosi,
  output logic                 spi_miso,
  output logic                 spi_miso_enable,
  output logic                 irq_n,

  // PHYS
  output logic                 mdc,
  output logic                 mdio_out,
  output logic                 mdio_enable,
  input  logic                 mdio_in,
  output logic                 phy_reset_n,

  // CLOCKS AND RESETS
  input  logic                 pll_locked,          // mgmt_clk
  output logic                 core_soft_reset,
  output logic                 tx_soft_reset,
  output logic [NUM_PORTS-1:0] rx_soft_reset,
  output logic                 mgmt_soft_reset,     // one cycle

  // CORE, ASYNCHRONOUS INPUTS
  input  logic                 core_ready,
  input  logic [2:0]           core_event_toggle,   // port clock status, learn refused, flow refused
  output logic                 bridge_request,
  output logic                 bridge_write,
  output logic [15:0]          bridge_address,
  output logic [31:0]          bridge_write_data,
  input  logic                 bridge_acknowledge,
  input  logic [31:0]          bridge_read_data
);

  // SPI SLAVE
  logic        access_request;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic [31:0] access_read_data;
  logic        core_ready_seen;

  logic        core_access;
  logic        core_done;
  logic [31:0] core_read_data;
  logic        core_not_ready;
  logic        core_timed_out;
  logic        local_done;
  logic [31:0] local_read_data;

  spi_slave u_spi_slave (
    .clk               (mgmt_clk),
    .reset             (mgmt_reset),
    .spi_sck           (spi_sck),
    .spi_cs_n          (spi_cs_n),
    .spi_mosi          (spi_mosi),
    .spi_miso          (spi_miso),
    .spi_miso_enable   (spi_miso_enable),
    .pll_locked        (pll_locked),
    .core_ready        (core_ready_seen),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .access_not_ready  (core_done && core_not_ready),
    .access_timed_out  (core_done && core_timed_out)
  );

  // ADDRESS SPLIT
  assign core_access      = access_address >= 16'h1000;
  assign access_done      = local_done || core_done;
  assign access_read_data = local_done ? local_read_data : core_read_data;

  // MANAGEMENT REGISTERS
  logic        mdio_start;
  logic        mdio_read;
  logic [4:0]  mdio_phy_address;
  logic [4:0]  mdio_register_address;
  logic [15:0] mdio_write_data;
  logic        mdio_busy;
  logic [15:0] mdio_read_data;

  mgmt_registers u_registers (
    .clk                   (mgmt_clk),
    .reset                 (mgmt_reset),
    .access_request        (access_request && !core_access),
    .access_write          (access_write),
    .access_address        (access_address),
    .access_write_data     (access_write_data),
    .access_done           (local_done),
    .access_read_data      (local_read_data),
    .pll_locked            (pll_locked),
    .core_ready_seen       (core_ready_seen),
    .core_access_done      (core_done),
    .core_access_not_ready (core_not_ready),
    .core_access_timed_out (core_timed_out),
    .core_event_toggle     (core_event_toggle),
    .core_soft_reset       (core_soft_reset),
    .tx_soft_reset         (tx_soft_reset),
    .rx_soft_reset         (rx_soft_reset),
    .mgmt_soft_reset       (mgmt_soft_reset),
    .phy_reset_n           (phy_reset_n),
    .irq_n                 (irq_n),
    .mdio_start            (mdio_start),
    .mdio_read             (mdio_read),
    .mdio_phy_address      (mdio_phy_address),
    .mdio_register_address (mdio_register_address),
    .mdio_write_data       (mdio_write_data),
    .mdio_busy             (mdio_busy),
    .mdio_read_data        (mdio_read_data)
  );

  // MDIO MASTER
  mdio_master u_mdio_master (
    .clk              (mgmt_clk),
    .reset            (mgmt_reset),
    .start            (mdio_start),
    .read             (mdio_read),
    .phy_address      (mdio_phy_address),
    .register_address (mdio_register_address),
    .write_data       (mdio_write_data),
    .busy             (mdio_busy),
    .read_data        (mdio_read_data),
    .mdc              (mdc),
    .mdio_out         (mdio_out),
    .mdio_enable      (mdio_enable),
    .mdio_in          (mdio_in)
  );

  // BRIDGE INTO THE CORE
  register_bridge u_bridge (
    .clk                (mgmt_clk),
    .reset              (mgmt_reset),
    .core_ready         (core_ready),
    .core_ready_seen    (core_ready_seen),
    .access_request     (access_request && core_access),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_done        (core_done),
    .access_read_data   (core_read_data),
    .access_not_ready   (core_not_ready),
    .access_timed_out   (core_timed_out),
    .bridge_request     (bridge_request),
    .bridge_write       (bridge_write),
    .bridge_address     (bridge_address),
    .bridge_write_data  (bridge_write_data),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_read_data   (bridge_read_data)
  );

endmodule
