// PLL, global clock buffers and the reset sequence of every clock domain.
module clock_reset
  import switch_pkg::*;
#(
  parameter int POWER_ON_BITS = 10,   // 1,024 reference cycles after configuration
  parameter int LOCK_BITS     = 8     // lock must hold for 256 mgmt_clk cycles
) (
  input  logic                 ref_clk,
  input  logic [NUM_PORTS-1:0] rgmii_rxc,

  // Reset requests. The soft resets and holds are asynchronous levels from flops.
  input  logic                 mgmt_soft_reset,    // one mgmt_clk cycle
  input  logic                 core_soft_reset,
  input  logic                 tx_soft_reset,
  input  logic [NUM_PORTS-1:0] rx_port_hold,

  output logic                 mgmt_clk,
  output logic                 mgmt_reset,
  output logic                 pll_locked,         // mgmt_clk
  output logic                 core_clk,
  output logic                 core_reset,
  output logic                 tx_clk,
  output logic                 tx_reset,           // asserted on tx_clk
  output logic [NUM_PORTS-1:0] rx_clk,
  output logic [NUM_PORTS-1:0] rx_reset_request    // asynchronous, one per port
);

  // GLOBAL BUFFERS
  DCCA u_mgmt_dcca (
    .CLKI (ref_clk),
    .CE   (1'b1),
    .CLKO (mgmt_clk)
  );

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_rx_clock
    DCCA u_rx_dcca (
      .CLKI (rgmii_rxc[port]),
      .CE   (1'b1),
      .CLKO (rx_clk[port])
    );
  end

  // PLL
  // The loop filter attributes are the values ecppll emits. Without them
  // nextpnr writes zero charge-pump current and filter resistance.
  // Coarse phase is DIV - 1 on both outputs, the zero-degree setting.
  logic pll_lock;

  /* verilator lint_off PINCONNECTEMPTY */
  (* ICP_CURRENT = "12" *)
  (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *)
  (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (5),
    .FEEDBK_PATH  ("CLKOP"),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOP_DIV    (5),
    .CLKOP_CPHASE (4),
    .CLKOP_FPHASE (0),
    .CLKOS_ENABLE ("ENABLED"),
    .CLKOS_DIV    (8),
    .CLKOS_CPHASE (7),
    .CLKOS_FPHASE (0),
    .PLLRST_ENA   ("DISABLED"),
    .STDBY_ENABLE ("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .INTFB_WAKE   ("DISABLED")
  ) u_pll (
    .CLKI         (ref_clk),
    .CLKFB        (tx_clk),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (tx_clk),     // 125 MHz
    .CLKOS        (core_clk),   // 78.125 MHz
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (pll_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // POWER-ON RESET
  // These flops take their initial values at configuration. No reset pin exists.
  // A management soft reset starts the same count again.
  logic [POWER_ON_BITS:0] power_on_count = '0;

  always_ff @(posedge mgmt_clk) begin
    if (mgmt_soft_reset)                     power_on_count <= '0;
    else if (!power_on_count[POWER_ON_BITS]) power_on_count <= power_on_count + 1'b1;
  end

  logic                   mgmt_hold      = 1'b1;

  always_ff @(posedge mgmt_clk) begin
    mgmt_hold <= !power_on_count[POWER_ON_BITS];
  end

  assign mgmt_reset = mgmt_hold;

  // PLL LOCK
  logic               lock_seen;
  logic [LOCK_BITS:0] lock_count;
  logic               pll_hold = 1'b1;

  sync_bit u_lock_sync (
    .clk      (mgmt_clk),
    .reset    (mgmt_reset),
    .async_in (pll_lock),
    .sync_out (lock_seen)
  );

  always_ff @(posedge mgmt_clk) begin
    if (mgmt_reset || !lock_seen) begin
      lock_count <= '0;
      pll_locked <= 1'b0;
    end else if (!lock_count[LOCK_BITS]) begin
      lock_count <= lock_count + 1'b1;
    end else begin
      pll_locked <= 1'b1;
    end
  end

  always_ff @(posedge mgmt_clk) begin
    pll_hold <= mgmt_reset || !pll_locked;
  end

  // DOMAIN RESETS
  // The raw LOCK also asserts the resets directly. A lost reference stops
  // mgmt_clk too, and the filtered lock would then never fall.
  logic pll_reset_request;

  assign pll_reset_request = pll_hold | !pll_lock;

  reset_sync u_core_reset (
    .clk         (core_clk),
    .async_reset (pll_reset_request | core_soft_reset),
    .sync_reset  (core_reset)
  );

  // The transmit reset asserts on a tx_clk edge, except when the raw lock
  // falls and tx_clk itself is in doubt. The transmit MACs take it
  // synchronously, so a soft reset never clears a byte between the edge that
  // loads it and the edge that drives it onto the pins.
  reset_sync_clocked u_tx_reset (
    .clk        (tx_clk),
    .clock_lost (!pll_lock),
    .request    (pll_hold | tx_soft_reset),
    .sync_reset (tx_reset)
  );

  assign rx_reset_request = {NUM_PORTS{core_reset}} | rx_port_hold;

endmodule
