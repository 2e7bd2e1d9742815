// Unit test of the clock and reset sequence with the PLL model.
`timescale 1ns / 1ps
module tb_clock_reset;
  import switch_pkg::*;

  logic                 ref_clk = 1'b0;
  logic                 ref_running = 1'b1;
  logic [NUM_PORTS-1:0] rgmii_rxc = '0;
  logic                 mgmt_soft_reset = 1'b0;
  logic                 core_soft_reset = 1'b0;
  logic                 tx_soft_reset = 1'b0;
  logic [NUM_PORTS-1:0] rx_port_hold = '0;
  logic                 mgmt_clk;
  logic                 mgmt_reset;
  logic                 pll_locked;
  logic                 core_clk;
  logic                 core_reset;
  logic                 tx_clk;
  logic                 tx_reset;
  logic [NUM_PORTS-1:0] rx_clk;
  logic [NUM_PORTS-1:0] rx_reset_request;

  always #20.0 if (ref_running) ref_clk = !ref_clk;
  always #4.0 rgmii_rxc = ~rgmii_rxc;

  clock_reset dut (
    .ref_clk          (ref_clk),
    .rgmii_rxc        (rgmii_rxc),
    .mgmt_soft_reset  (mgmt_soft_reset),
    .core_soft_reset  (core_soft_reset),
    .tx_soft_reset    (tx_soft_reset),
    .rx_port_hold     (rx_port_hold),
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

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL tb_clock_reset: %s (at %0t)", message, $time);
  endtask

  task automatic check_period(input string name, input realtime measured, input realtime expected);
    if (measured < expected * 0.999 || measured > expected * 1.001)
      fail($sformatf("%s period %0.3f ns, expected %0.3f ns", name, measured, expected));
  endtask

  realtime edge_time;
  realtime core_period;
  realtime tx_period;

  initial begin
    // Power-on: management reset for 1,024 reference cycles. The core and
    // transmit bridges read X until their first clock edge in simulation,
    // because the preset is already high at time zero and has no edge.
    #1;
    if (mgmt_reset !== 1'b1) fail("management reset not asserted at start");
    if (core_reset === 1'b0 || tx_reset === 1'b0) fail("core or transmit reset released at start");
    if ((rx_reset_request & ~rx_port_hold) === '0) fail("receive ports released at start");
    repeat (1000) @(posedge mgmt_clk);
    if (!mgmt_reset) fail("management reset released before 1,024 cycles");
    repeat (40) @(posedge mgmt_clk);
    if (mgmt_reset) fail("management reset still asserted after 1,040 cycles");

    // Lock, then core and transmit domains leave reset
    wait (!core_reset && !tx_reset);
    if (!pll_locked) fail("core left reset before the lock was stable");
    @(posedge core_clk) edge_time = $realtime;
    @(posedge core_clk) core_period = $realtime - edge_time;
    @(posedge tx_clk) edge_time = $realtime;
    @(posedge tx_clk) tx_period = $realtime - edge_time;
    check_period("core_clk", core_period, 12.8);
    check_period("tx_clk", tx_period, 8.0);
    repeat (10) @(posedge core_clk);
    if (rx_reset_request !== '0) fail("receive ports still held after the core left reset");
    if (rx_clk !== rgmii_rxc) fail("receive clock buffers do not pass the clock");

    // Soft and per-port holds
    core_soft_reset = 1'b1;
    #1;
    if (!core_reset || rx_reset_request !== '1) fail("core soft reset not applied at once");
    core_soft_reset = 1'b0;
    repeat (10) @(posedge core_clk);
    rx_port_hold = 12'h004;
    #1;
    if (rx_reset_request !== 12'h004) fail("port hold did not reach exactly its own port");
    rx_port_hold = '0;
    tx_soft_reset = 1'b1;
    #1;
    if (!tx_reset || core_reset) fail("transmit soft reset not applied alone");
    tx_soft_reset = 1'b0;
    repeat (10) @(posedge tx_clk);
    if (tx_reset) fail("transmit domain did not leave its soft reset");

    // Management soft reset: one request restarts the 1,024-cycle hold
    @(posedge mgmt_clk) mgmt_soft_reset <= 1'b1;
    @(posedge mgmt_clk) mgmt_soft_reset <= 1'b0;
    repeat (3) @(posedge mgmt_clk);
    if (!mgmt_reset || !core_reset || !tx_reset) fail("management soft reset did not reset every domain");
    repeat (1000) @(posedge mgmt_clk);
    if (!mgmt_reset) fail("management soft reset shorter than 1,024 cycles");
    wait (!core_reset && !tx_reset);

    // Reference lost: lock drops and the core and transmit domains are held
    ref_running = 1'b0;
    #(2us);
    if (!core_reset || !tx_reset) fail("domains not held after the reference stopped");
    if (rx_reset_request !== '1) fail("receive ports not held while the core is in reset");
    ref_running = 1'b1;
    #(50us);
    if (core_reset || tx_reset) fail("domains did not return after the reference came back");

    if (errors == 0) $display("PASS tb_clock_reset");
    else             $display("FAIL tb_clock_reset: %0d errors", errors);
    $finish;
  end

  initial begin
    #(1ms);
    $display("FAIL tb_clock_reset: time-out");
    $finish;
  end

endmodule
