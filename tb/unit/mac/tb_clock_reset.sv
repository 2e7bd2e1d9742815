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
  int      edges;

  // TRANSMIT RESET TIMING
  // tx_reset may change only on a tx_clk edge while the raw lock is high. The
  // rise times of the lock loss and of both resets are kept for the check
  // after the reference stops.
  realtime tx_edge_time = 0.0;
  realtime lock_fall_time = -1.0;
  realtime tx_reset_rise_time = -1.0;
  realtime core_reset_rise_time = -1.0;
  bit      core_reset_seen = 1'b0;       // core reset asserted during the transmit soft reset

  always @(posedge tx_clk) tx_edge_time = $realtime;

  always @(tx_reset) begin
    if ($realtime > 0.0 && dut.pll_lock === 1'b1 && $realtime != tx_edge_time)
      fail($sformatf("tx_reset changed to %b between tx_clk edges", tx_reset));
  end

  always @(negedge dut.pll_lock) lock_fall_time = $realtime;
  always @(posedge tx_reset) tx_reset_rise_time = $realtime;
  always @(posedge core_reset) begin
    core_reset_rise_time = $realtime;
    core_reset_seen      = 1'b1;
  end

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

    // Transmit soft reset alone. The request is taken through the synchronizer
    // and the release chain, so tx_reset asserts on the third or fourth tx_clk
    // edge after it and falls on the fifth or sixth edge after it ends.
    repeat (10) @(posedge core_clk);
    @(negedge tx_clk);
    core_reset_seen = 1'b0;
    tx_soft_reset   = 1'b1;
    edges           = 0;
    #0.1;
    while (!tx_reset && edges < 8) begin
      @(posedge tx_clk);
      edges++;
      #0.1;
    end
    if (edges < 3 || edges > 4)
      fail($sformatf("transmit soft reset asserted tx_reset on tx_clk edge %0d, expected 3 or 4", edges));
    repeat (4) @(posedge tx_clk);
    @(negedge tx_clk);
    tx_soft_reset = 1'b0;
    edges         = 0;
    #0.1;
    while (tx_reset && edges < 10) begin
      @(posedge tx_clk);
      edges++;
      #0.1;
    end
    if (edges < 5 || edges > 6)
      fail($sformatf("transmit soft reset released tx_reset on tx_clk edge %0d, expected 5 or 6", edges));
    repeat (10) @(posedge tx_clk);
    if (core_reset_seen || core_reset) fail("core reset asserted by the transmit soft reset");
    if (tx_reset) fail("transmit domain did not leave its soft reset");

    // Management soft reset: one request restarts the 1,024-cycle hold
    @(posedge mgmt_clk) mgmt_soft_reset <= 1'b1;
    @(posedge mgmt_clk) mgmt_soft_reset <= 1'b0;
    repeat (3) @(posedge mgmt_clk);
    if (!mgmt_reset || !core_reset || !tx_reset) fail("management soft reset did not reset every domain");
    repeat (1000) @(posedge mgmt_clk);
    if (!mgmt_reset) fail("management soft reset shorter than 1,024 cycles");
    wait (!core_reset && !tx_reset);

    // Reference lost: the raw lock falls, both resets assert in that time step
    // without a clock edge, and the domains stay held
    lock_fall_time       = -1.0;
    tx_reset_rise_time   = -1.0;
    core_reset_rise_time = -1.0;
    ref_running = 1'b0;
    #(2us);
    if (lock_fall_time < 0.0) fail("raw lock did not fall after the reference stopped");
    if (lock_fall_time >= 0.0 && tx_reset_rise_time != lock_fall_time)
      fail($sformatf("tx_reset asserted at %0.3f ns, the raw lock fell at %0.3f ns", tx_reset_rise_time, lock_fall_time));
    if (lock_fall_time >= 0.0 && core_reset_rise_time != lock_fall_time)
      fail($sformatf("core reset asserted at %0.3f ns, the raw lock fell at %0.3f ns", core_reset_rise_time, lock_fall_time));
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
