// Unit testbench of the receive clock monitor with its dividers and one receive FIFO.
`timescale 1ns / 1fs

module tb_clock_monitor;
  import switch_pkg::*;

  localparam real CORE_PERIOD   = 12.8 * (1.0 + 100.0e-6);   // 100 ppm slow
  localparam real RX_PERIOD     = 8.0;
  localparam int  WINDOW        = 4096;
  localparam int  LOST_CYCLES   = 78;
  localparam int  ABORT_DELAY   = 8;
  // The read side takes the port reset through a two-flop synchronizer and applies it on the next
  // edge, one edge later when the first sample goes the other way
  localparam int  FIFO_CLOSE_CYCLES = 4;
  localparam real LOST_LATE     = 4 * CORE_PERIOD;   // synchronizer and registered status

  string scenario;
  int    errors = 0;
  int    checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR %0.3f us: %s", $realtime / 1000.0, message);
    end
  endtask

  // CLOCKS
  logic                 core_clk = 1'b0;
  logic                 core_reset = 1'b1;
  logic [NUM_PORTS-1:0] rx_clk = '0;
  real                  rx_period [NUM_PORTS];
  bit                   rx_running [NUM_PORTS];
  longint               core_cycle = 0;

  initial forever #(CORE_PERIOD / 2.0) core_clk = !core_clk;

  always @(posedge core_clk) core_cycle++;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_rx_clock
    initial begin
      #(1.3 * port);
      forever begin
        if (rx_running[port]) begin
          rx_clk[port] = !rx_clk[port];
          #(rx_period[port] / 2.0);
        end else begin
          #1.0;
        end
      end
    end
  end

  // DUT
  logic [NUM_PORTS-1:0] activity_toggle;
  logic [NUM_PORTS-1:0] rx_soft_reset = '0;
  logic [NUM_PORTS-1:0] port_hold;
  logic [NUM_PORTS-1:0] rx_abort;
  logic [NUM_PORTS-1:0] port_lost;
  logic [NUM_PORTS-1:0] port_off_rate;
  logic                 status_toggle;
  realtime              last_toggle_time [NUM_PORTS];

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_activity
    logic toggle;

    clock_activity u_activity (
      .rx_clk (rx_clk[port]),
      .toggle (toggle)
    );

    assign activity_toggle[port] = toggle;

    always @(posedge toggle or negedge toggle) last_toggle_time[port] = $realtime;
  end

  clock_monitor u_dut (
    .clk             (core_clk),
    .reset           (core_reset),
    .activity_toggle (activity_toggle),
    .rx_soft_reset   (rx_soft_reset),
    .port_hold       (port_hold),
    .rx_abort        (rx_abort),
    .port_lost       (port_lost),
    .port_off_rate   (port_off_rate),
    .status_toggle   (status_toggle)
  );

  // PORT 0 RECEIVE FIFO
  // Port 0 carries the same reset path as rx_port and clock_reset, so the
  // testbench can see when the FIFO's read side closes after the hold.
  logic        rx_reset;
  logic        fifo_open;
  logic        fifo_room_short;
  int          words_written = 0;
  logic        fifo_write = 1'b0;
  logic        fifo_commit = 1'b0;
  logic [9:0]  words_available;
  logic [35:0] read_word;

  reset_sync u_rx_reset (
    .clk         (rx_clk[0]),
    .async_reset (core_reset | port_hold[0]),
    .sync_reset  (rx_reset)
  );

  rx_fifo u_rx_fifo (
    .write_clk           (rx_clk[0]),
    .write_reset_request (rx_reset),
    .write_enable        (fifo_write),
    .write_word          (36'h0_1234_5678),
    .write_commit        (fifo_commit),
    .write_rewind        (1'b0),
    .write_open          (fifo_open),
    .write_room_short    (fifo_room_short),
    .read_clk            (core_clk),
    .read_reset_request  (core_reset),
    .read_request        (1'b0),
    .read_word           (read_word),
    .words_available     (words_available)
  );

  // Keeps a few committed words in the FIFO whenever it is open
  always @(posedge rx_clk[0]) begin
    words_written <= fifo_open ? words_written + int'(fifo_write) : 0;
    fifo_write    <= fifo_open && !fifo_room_short && words_written < 12;
    fifo_commit   <= fifo_open;
  end

  // ABORT AND STATUS MONITORS
  // Every rise of port_hold is answered by exactly one rx_abort eight cycles
  // later, and no other rx_abort is given. status_toggle changes exactly one
  // cycle after a lost or off-rate bit changes.
  longint               abort_due [NUM_PORTS];
  int                   aborts [NUM_PORTS];
  int                   hold_rises [NUM_PORTS];
  longint               hold_rise_cycle [NUM_PORTS];
  longint               fifo_closed_cycle = -1;
  logic [NUM_PORTS-1:0] hold_previous = '1;
  logic [NUM_PORTS-1:0] lost_previous = '0;
  logic [NUM_PORTS-1:0] off_rate_previous = '0;
  logic                 toggle_previous = 1'b0;
  bit                   status_changed = 1'b0;     // the toggle follows a cycle later
  int                   status_changes = 0;

  initial begin
    foreach (abort_due[port]) begin
      abort_due[port]       = -1;
      aborts[port]          = 0;
      hold_rises[port]      = 0;
      hold_rise_cycle[port] = -1;
    end
  end

  always @(posedge core_clk) begin
    #0.1;
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (port_hold[port] && !hold_previous[port] && !core_reset) begin
        hold_rises[port]++;
        hold_rise_cycle[port] = core_cycle;
        check(abort_due[port] < 0, $sformatf("port %0d held again before its abort", port));
        abort_due[port] = core_cycle + ABORT_DELAY;
      end
      if (rx_abort[port]) begin
        aborts[port]++;
        check(core_cycle == abort_due[port], $sformatf("port %0d abort at cycle %0d, due at %0d",
                                                       port, core_cycle, abort_due[port]));
        check(port_hold[port] === 1'b1, $sformatf("port %0d abort while not held", port));
        if (port == 0)
          check(words_available == '0, "port 0 abort while its FIFO read side is open");
        abort_due[port] = -1;
      end else if (abort_due[port] >= 0 && core_cycle >= abort_due[port]) begin
        check(1'b0, $sformatf("port %0d abort missing", port));
        abort_due[port] = -1;
      end
    end
    if (port_hold[0] && hold_rise_cycle[0] >= 0 && fifo_closed_cycle < hold_rise_cycle[0]
        && words_available == '0)
      fifo_closed_cycle = core_cycle;

    if (!core_reset) begin
      check((status_toggle ^ toggle_previous) === status_changed,
            "status_toggle does not follow the status bits");
      if (status_toggle ^ toggle_previous) status_changes++;
    end
    status_changed = !core_reset && ((port_lost != lost_previous) || (port_off_rate != off_rate_previous));
    hold_previous     = port_hold;
    lost_previous     = port_lost;
    off_rate_previous = port_off_rate;
    toggle_previous   = status_toggle;
  end

  // HELPERS
  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic set_all_clocks();
    for (int port = 0; port < NUM_PORTS; port++) begin
      // 125 MHz within 100 ppm, spread over the ports
      rx_period[port]  = RX_PERIOD * (1.0 + (real'(port % 5) - 2.0) * 50.0e-6);
      rx_running[port] = 1'b1;
    end
  endtask

  task automatic start_up();
    set_all_clocks();
    core_reset = 1'b1;
    cycles(20);
    #1 core_reset = 1'b0;
  endtask

  // Waits until the port returns, and checks the time against two and three windows
  // A window whose first cycles still ran at the old rate can count as good
  // when the edges it missed stay within the 2 % bound, so a change of rate
  // is given a slack of up to 16 edges, about 100 cycles.
  task automatic expect_return(input int port, input longint steady_from, input string what,
                               input int slack = 0);
    longint limit;
    limit = steady_from + 3 * WINDOW + 10;
    while (port_hold[port] && core_cycle < limit) @(posedge core_clk);
    #0.2;
    check(!port_hold[port], $sformatf("%s: port %0d not back %0d cycles after a steady clock",
                                      what, port, core_cycle - steady_from));
    check(core_cycle - steady_from >= 2 * WINDOW - slack, $sformatf("%s: port %0d back after only %0d cycles",
                                                             what, port, core_cycle - steady_from));
    $display("%s: port %0d back %0d cycles (%0.1f us) after a steady clock", what, port,
             core_cycle - steady_from, real'(core_cycle - steady_from) * CORE_PERIOD / 1000.0);
  endtask

  task automatic expect_all_returned(input longint since);
    for (int port = 0; port < NUM_PORTS; port++) expect_return(port, since, "start");
  endtask

  // Stops a receive clock and checks the loss time
  task automatic stop_and_expect_lost(input int port);
    realtime stop_time;
    realtime lost_time;
    #(3.7 + 0.9 * port);
    rx_running[port] = 1'b0;
    stop_time = $realtime;
    while (!port_lost[port] && $realtime - stop_time < 2000.0) @(posedge core_clk);
    lost_time = $realtime;
    check(port_lost[port] === 1'b1, $sformatf("port %0d not lost 2 us after its clock stopped", port));
    check(port_hold[port] === 1'b1, $sformatf("port %0d lost but not held", port));
    check(lost_time - stop_time <= 1000.0 + LOST_LATE,
          $sformatf("port %0d lost %0.1f ns after its clock stopped", port, lost_time - stop_time));
    check(lost_time - last_toggle_time[port] <= (LOST_CYCLES + 4) * CORE_PERIOD,
          $sformatf("port %0d lost %0.1f ns after its last toggle", port, lost_time - last_toggle_time[port]));
    check(lost_time - last_toggle_time[port] >= LOST_CYCLES * CORE_PERIOD,
          $sformatf("port %0d lost %0.1f ns after its last toggle", port, lost_time - last_toggle_time[port]));
    $display("port %0d lost %0.1f ns after the stop, %0.1f ns after its last toggle", port,
             lost_time - stop_time, lost_time - last_toggle_time[port]);
  endtask

  task automatic expect_others_untouched(input int port, input int holds_before [NUM_PORTS]);
    for (int other = 0; other < NUM_PORTS; other++) begin
      if (other != port) begin
        check(hold_rises[other] == holds_before[other] && !port_hold[other] && !port_lost[other]
              && !port_off_rate[other], $sformatf("port %0d touched by port %0d", other, port));
      end
    end
  endtask

  // SCENARIOS
  task automatic test_steady();
    start_up();
    expect_all_returned(core_cycle);
    cycles(8 * WINDOW);
    for (int port = 0; port < NUM_PORTS; port++) begin
      check(!port_hold[port] && !port_lost[port] && !port_off_rate[port] && hold_rises[port] == 0
            && aborts[port] == 0, $sformatf("port %0d disturbed by a steady clock", port));
    end
    check(status_changes == 0, $sformatf("%0d status changes with steady clocks", status_changes));
  endtask

  task automatic test_stop();
    int     holds_before [NUM_PORTS];
    longint restart;

    start_up();
    expect_all_returned(core_cycle);
    holds_before = hold_rises;

    // A pause shorter than 1 us is not a loss
    #(1000.3);
    rx_running[3] = 1'b0;
    #(800.0);
    rx_running[3] = 1'b1;
    cycles(200);
    check(!port_lost[3] && !port_hold[3], "port 3 lost after a pause of 0.8 us");

    // A stop mid-stream
    stop_and_expect_lost(3);
    cycles(ABORT_DELAY + 4);
    check(aborts[3] == 1, $sformatf("port 3 gave %0d aborts for one loss", aborts[3]));
    cycles(2000);
    rx_running[3] = 1'b1;
    restart = core_cycle;
    cycles(10);
    check(!port_lost[3], "port 3 still lost after its clock came back");

    // A second loss 60 us into the recovery restarts the count
    cycles(4700);
    check(port_hold[3], "port 3 back after 60 us");
    stop_and_expect_lost(3);
    cycles(200);
    rx_running[3] = 1'b1;
    restart = core_cycle;
    expect_return(3, restart, "after a second loss");
    check(hold_rises[3] - holds_before[3] == 1, "port 3 hold rose twice in one held period");
    check(aborts[3] == 1, $sformatf("port 3 gave %0d aborts for one held period", aborts[3]));
    expect_others_untouched(3, holds_before);

    // Two ports lost together
    stop_and_expect_lost(8);
    stop_and_expect_lost(11);
    cycles(300);
    rx_running[8]  = 1'b1;
    rx_running[11] = 1'b1;
    restart = core_cycle;
    expect_return(8, restart, "after a double loss");
    expect_return(11, restart, "after a double loss");
    check(aborts[8] == 1 && aborts[11] == 1, "one abort each for ports 8 and 11");
  endtask

  task automatic test_off_rate();
    int     holds_before [NUM_PORTS];
    longint change;

    // Port 7 comes up at 25 MHz and is held off
    set_all_clocks();
    rx_period[7] = 40.0;
    core_reset = 1'b1;
    cycles(20);
    #1 core_reset = 1'b0;
    cycles(6 * WINDOW);
    check(port_hold[7] && port_off_rate[7] && !port_lost[7], "port 7 at 25 MHz not held off as off rate");

    // Port 2 drops to 25 MHz in mid-traffic
    holds_before = hold_rises;
    rx_period[2] = 40.0;
    change = core_cycle;
    while (!port_off_rate[2] && core_cycle < change + 2 * WINDOW + 10) @(posedge core_clk);
    check(port_off_rate[2] && port_hold[2] && !port_lost[2], "port 2 at 25 MHz not reported");
    cycles(ABORT_DELAY + 4);
    check(aborts[2] == 1, "port 2 abort missing after going off rate");
    for (int other = 0; other < NUM_PORTS; other++)
      if (other != 2 && other != 7)
        check(hold_rises[other] == holds_before[other] && !port_hold[other] && !port_off_rate[other],
              $sformatf("port %0d touched by port 2", other));
    check(hold_rises[7] == holds_before[7] && port_hold[7], "port 7 changed by port 2");

    // Rates around the 2 % bounds
    begin
      real periods [6] = '{8.0 / 1.012, 8.0 / 0.988, 8.0 / 1.032, 8.0 / 0.968, 8.0 / 1.3, 8.0 / 2.0};
      bit  off [6]     = '{1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1};
      foreach (periods[k]) begin
        rx_period[5] = periods[k];
        cycles(3 * WINDOW);
        check(port_off_rate[5] === off[k], $sformatf("port 5 at %0.1f MHz: off rate %b", 1000.0 / periods[k],
                                                    port_off_rate[5]));
      end
    end

    // Back to 125 MHz, the ports return after two good windows
    rx_period[7] = RX_PERIOD;
    rx_period[2] = RX_PERIOD;
    rx_period[5] = RX_PERIOD;
    change = core_cycle;
    expect_return(7, change, "back to 125 MHz", 100);
    expect_return(2, change, "back to 125 MHz", 100);
    check(!port_off_rate[7] && !port_off_rate[2], "off rate still reported at 125 MHz");
  endtask

  task automatic test_soft_reset();
    longint set_cycle;
    int     holds_before [NUM_PORTS];

    start_up();
    expect_all_returned(core_cycle);
    holds_before = hold_rises;

    // The bit holds the port while it is set, with one abort
    #(5.3);
    rx_soft_reset[5] = 1'b1;
    set_cycle = core_cycle;
    while (!port_hold[5] && core_cycle < set_cycle + 10) @(posedge core_clk);
    check(port_hold[5], "soft reset bit does not hold port 5");
    check(core_cycle - set_cycle <= 4, $sformatf("port 5 held %0d cycles after its bit", core_cycle - set_cycle));
    cycles(3 * WINDOW);
    check(port_hold[5] && !port_lost[5] && !port_off_rate[5], "port 5 not held while its bit is set");
    check(aborts[5] == 1, "port 5 abort count under its soft reset");
    #(7.1);
    rx_soft_reset[5] = 1'b0;
    cycles(5);
    check(!port_hold[5], "port 5 not back once its bit cleared with a steady clock");

    // A bit set for a few cycles still holds the port through its abort
    #(2.2);
    rx_soft_reset[9] = 1'b1;
    cycles(2);
    #(1.0);
    rx_soft_reset[9] = 1'b0;
    cycles(ABORT_DELAY + 6);
    check(aborts[9] == 1 && !port_hold[9], "short soft reset of port 9");

    // The bit keeps the port held after its clock has come back
    rx_soft_reset[4] = 1'b1;
    stop_and_expect_lost(4);
    cycles(200);
    rx_running[4] = 1'b1;
    cycles(3 * WINDOW);
    check(port_hold[4] && !port_lost[4], "port 4 returned with its soft reset bit set");
    rx_soft_reset[4] = 1'b0;
    cycles(5);
    check(!port_hold[4], "port 4 not back after its bit cleared");
    check(aborts[4] == 1, "port 4 abort count");
    holds_before[5] = hold_rises[5];
    holds_before[9] = hold_rises[9];
    holds_before[4] = hold_rises[4];
    for (int other = 0; other < NUM_PORTS; other++)
      if (other != 4 && other != 5 && other != 9)
        check(hold_rises[other] == holds_before[other] && !port_hold[other], $sformatf("port %0d touched", other));
  endtask

  task automatic test_fifo_close();
    start_up();
    expect_all_returned(core_cycle);
    cycles(100);
    check(words_available != '0, "port 0 FIFO holds no words before the hold");

    // Lost clock
    stop_and_expect_lost(0);
    cycles(ABORT_DELAY + 2);
    check(aborts[0] == 1, "port 0 abort after the loss");
    $display("port 0 FIFO read side closed %0d cycles after the hold, abort at %0d",
             fifo_closed_cycle - hold_rise_cycle[0], ABORT_DELAY);
    check(fifo_closed_cycle - hold_rise_cycle[0] <= FIFO_CLOSE_CYCLES, "port 0 FIFO read side closed late after a loss");
    rx_running[0] = 1'b1;
    expect_return(0, core_cycle, "after the loss");
    cycles(100);
    check(words_available != '0, "port 0 FIFO did not reopen");

    // Soft reset with the clock running
    rx_soft_reset[0] = 1'b1;
    cycles(ABORT_DELAY + 6);
    check(aborts[0] == 2, "port 0 abort after its soft reset");
    $display("port 0 FIFO read side closed %0d cycles after the soft reset hold",
             fifo_closed_cycle - hold_rise_cycle[0]);
    check(fifo_closed_cycle - hold_rise_cycle[0] <= FIFO_CLOSE_CYCLES, "port 0 FIFO read side closed late after a soft reset");
    rx_soft_reset[0] = 1'b0;
  endtask

  task automatic test_core_reset();
    longint release_cycle;
    int     aborts_before [NUM_PORTS];

    start_up();
    expect_all_returned(core_cycle);
    aborts_before = aborts;
    rx_period[6] = 40.0;
    cycles(3 * WINDOW);
    check(port_off_rate[6], "port 6 not off rate");

    // Every port starts held after a core reset, with no abort for it
    #1 core_reset = 1'b1;
    cycles(3);
    #0.5;
    check(port_hold == '1 && port_lost == '0 && port_off_rate == '0, "ports not held in a core reset");
    #1 core_reset = 1'b0;
    release_cycle = core_cycle;
    cycles(2 * WINDOW - 20);
    check(port_hold == '1, "a port returned within two windows of a core reset");
    for (int port = 0; port < NUM_PORTS; port++)
      if (port != 6) expect_return(port, release_cycle, "after a core reset");
    cycles(2 * WINDOW);
    check(port_hold[6] && port_off_rate[6], "port 6 back at 25 MHz after a core reset");
    for (int port = 0; port < NUM_PORTS; port++)
      check(aborts[port] == aborts_before[port] + (port == 6 ? 1 : 0), $sformatf("port %0d aborts around a core reset", port));
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "steady";
    case (scenario)
      "steady":     test_steady();
      "stop":       test_stop();
      "off_rate":   test_off_rate();
      "soft_reset": test_soft_reset();
      "fifo_close": test_fifo_close();
      "core_reset": test_core_reset();
      default: check(1'b0, {"unknown scenario ", scenario});
    endcase
    cycles(20);
    for (int port = 0; port < NUM_PORTS; port++)
      check(abort_due[port] < 0, $sformatf("port %0d abort still due at the end", port));
    if (checks == 0) check(1'b0, "no check ran");
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("RESULT PASS %s", scenario);
    else             $display("RESULT FAIL %s", scenario);
    $finish;
  end

  initial begin
    #20ms;
    $display("ERROR: time-out");
    $display("RESULT FAIL %s", scenario);
    $finish;
  end

endmodule
