// Four-state run of the switch that looks for unknown values on the control outputs after reset.
module tb_four_state;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int PORTS          = 12;
  localparam int FRAME_BYTES    = 64;
  localparam int SOURCE_PORT    = 0;
  localparam int NOMINAL_HALF   = 4000;
  localparam int DATA_LEAD      = 2000;

  // PINS
  logic              ref_clk = 1'b0;
  logic [PORTS-1:0]  rgmii_rxc = '0;
  logic [PORTS-1:0]  rgmii_rx_ctl = '0;
  logic [4*PORTS-1:0] rgmii_rxd = '0;
  wire  [PORTS-1:0]  rgmii_txc;
  wire  [PORTS-1:0]  rgmii_tx_ctl;
  wire  [4*PORTS-1:0] rgmii_txd;
  wire               mdc;
  wire               mdio;
  wire               phy_reset_n;
  logic              spi_sck = 1'b0;
  logic              spi_cs_n = 1'b1;
  logic              spi_mosi = 1'b0;
  wire               spi_miso;
  wire               irq_n;

  switch_top dut (
    .ref_clk      (ref_clk),
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd),
    .mdc          (mdc),
    .mdio         (mdio),
    .phy_reset_n  (phy_reset_n),
    .spi_sck      (spi_sck),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .irq_n        (irq_n)
  );

  // CLOCKS
  always #20000 ref_clk = ~ref_clk;

  // Each receive clock gets its own phase. Data moves DATA_LEAD before each edge.
  for (genvar port = 0; port < PORTS; port++) begin : g_rx_clock
    initial begin
      #(DATA_LEAD + 613 * port);
      forever #(NOMINAL_HALF) rgmii_rxc[port] = ~rgmii_rxc[port];
    end
  end

  // FRAME
  logic [7:0] frame [FRAME_BYTES];

  function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] value);
    crc = crc ^ {24'd0, value};
    for (int bit_index = 0; bit_index < 8; bit_index++)
      crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    return crc;
  endfunction

  task automatic build_frame();
    logic [31:0] crc;
    for (int index = 0; index < FRAME_BYTES; index++) frame[index] = 8'h00;
    for (int index = 0; index < 6; index++) frame[index] = 8'hFF;
    frame[6]  = 8'h02;
    frame[11] = 8'h01;
    frame[12] = 8'h88;
    frame[13] = 8'hB5;
    crc = 32'hFFFFFFFF;
    for (int index = 0; index < FRAME_BYTES - 4; index++) crc = crc_byte(crc, frame[index]);
    crc = ~crc;
    for (int index = 0; index < 4; index++) frame[FRAME_BYTES - 4 + index] = crc[8*index +: 8];
  endtask

  task automatic send_byte(logic [7:0] value, logic enable);
    @(negedge rgmii_rxc[SOURCE_PORT]);
    #(NOMINAL_HALF - DATA_LEAD);
    rgmii_rxd[4*SOURCE_PORT +: 4] = value[3:0];
    rgmii_rx_ctl[SOURCE_PORT]     = enable;
    @(posedge rgmii_rxc[SOURCE_PORT]);
    #(NOMINAL_HALF - DATA_LEAD);
    rgmii_rxd[4*SOURCE_PORT +: 4] = value[7:4];
  endtask

  task automatic send_frame();
    for (int index = 0; index < 12; index++) send_byte(8'h00, 1'b0);
    for (int index = 0; index < 7; index++) send_byte(8'h55, 1'b1);
    send_byte(8'hD5, 1'b1);
    for (int index = 0; index < FRAME_BYTES; index++) send_byte(frame[index], 1'b1);
    for (int index = 0; index < 12; index++) send_byte(8'h00, 1'b0);
  endtask

  // UNKNOWN VALUE CHECK
  logic       armed = 1'b0;
  int         unknown_count = 0;
  logic [PORTS-1:0] transmitted = '0;

  function automatic void check_pins();
    if (!armed) return;
    if ((^{rgmii_tx_ctl, rgmii_txc, mdc, phy_reset_n, irq_n}) === 1'bx) begin
      unknown_count++;
      if (unknown_count <= 10)
        $display("FOUR-STATE unknown at %0.3f us: tx_ctl %b txc %b mdc %b phy_reset_n %b irq_n %b",
                 $realtime / 1.0e6, rgmii_tx_ctl, rgmii_txc, mdc, phy_reset_n, irq_n);
    end
  endfunction

  always @(rgmii_tx_ctl or rgmii_txc or mdc or phy_reset_n or irq_n) check_pins();

  for (genvar port = 0; port < PORTS; port++) begin : g_activity
    always @(posedge rgmii_tx_ctl[port]) if (armed) transmitted[port] = 1'b1;
  end

  // SEQUENCE
  initial begin
    int limit_us;
    int waited_us;
    logic [PORTS-1:0] expected;

    if (!$value$plusargs("limit_us=%d", limit_us)) limit_us = 600;
    build_frame();

    waited_us = 0;
    while (dut.u_core.core_ready !== 1'b1 && waited_us < limit_us) begin
      #1000000;
      waited_us++;
    end
    if (dut.u_core.core_ready !== 1'b1) begin
      $display("FOUR-STATE FAIL core_ready never rose within %0d us", limit_us);
      $finish;
    end
    $display("FOUR-STATE core ready at %0.3f us", $realtime / 1.0e6);
    armed = 1'b1;
    check_pins();

    // Released management pins
    if (spi_miso !== 1'bz || mdio !== 1'bz || mdc !== 1'b0 || irq_n !== 1'b1) begin
      unknown_count++;
      $display("FOUR-STATE management pins after reset: miso %b mdio %b mdc %b irq_n %b",
               spi_miso, mdio, mdc, irq_n);
    end

    // The clock monitor holds the port until its receive clock has been steady for two windows.
    while (dut.rx_reset_request[SOURCE_PORT] !== 1'b0 && waited_us < limit_us) begin
      #1000000;
      waited_us++;
    end
    if (dut.rx_reset_request[SOURCE_PORT] !== 1'b0) begin
      $display("FOUR-STATE FAIL port %0d still held after %0d us", SOURCE_PORT, limit_us);
      $finish;
    end

    if ($test$plusargs("inject_x")) begin
      #1000000;
      force rgmii_tx_ctl[5] = 1'bx;
      #100000;
      release rgmii_tx_ctl[5];
    end

    send_frame();
    #30000000;

    expected = {PORTS{1'b1}} & ~(PORTS'(1) << SOURCE_PORT);
    if (unknown_count != 0)
      $display("FOUR-STATE FAIL %0d unknown values on control outputs", unknown_count);
    else if (transmitted != expected)
      $display("FOUR-STATE FAIL the broadcast left on ports %b only", transmitted);
    else
      $display("FOUR-STATE PASS no unknown control output after reset, broadcast seen on %0d ports",
               $countones(transmitted));
    $finish;
  end

endmodule
