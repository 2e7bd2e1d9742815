// Receive clock monitor that holds off a port whose clock is lost or off rate.
module clock_monitor
  import switch_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

  input  logic [NUM_PORTS-1:0] activity_toggle,   // asynchronous, from clock_activity
  input  logic [NUM_PORTS-1:0] rx_soft_reset,     // asynchronous, from the SOFT_RESET flops

  output logic [NUM_PORTS-1:0] port_hold,         // into each port's asynchronous reset request
  output logic [NUM_PORTS-1:0] rx_abort,          // one cycle, eight cycles after port_hold rises
  output logic [NUM_PORTS-1:0] port_lost,
  output logic [NUM_PORTS-1:0] port_off_rate,
  output logic                 status_toggle
);

  localparam int LOST_CYCLES  = 78;     // 1 us at 78.125 MHz
  localparam int WINDOW_BITS  = 12;     // 4,096 cycles, 52.4 us
  localparam int MIN_EDGES    = 803;    // 819.2 edges at 125 MHz, within 2 %
  localparam int MAX_EDGES    = 835;
  localparam int ABORT_DELAY  = 8;

  // SYNCHRONIZERS
  logic [NUM_PORTS-1:0] toggle_seen;
  logic [NUM_PORTS-1:0] toggle_previous;
  logic [NUM_PORTS-1:0] soft_reset_seen;
  logic [NUM_PORTS-1:0] edge_seen;

  sync_bit #(
    .WIDTH (NUM_PORTS)
  ) u_toggle_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in (activity_toggle),
    .sync_out (toggle_seen)
  );

  sync_bit #(
    .WIDTH (NUM_PORTS)
  ) u_soft_reset_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in (rx_soft_reset),
    .sync_out (soft_reset_seen)
  );

  always_ff @(posedge clk) begin
    if (reset) toggle_previous <= '0;
    else       toggle_previous <= toggle_seen;
  end

  assign edge_seen = toggle_seen ^ toggle_previous;

  // RATE WINDOW
  // Each window's count is judged in the cycle after it closes, so that the
  // count and the range check are not one path.
  logic [WINDOW_BITS-1:0] window_count;
  logic                   window_end;
  logic                   window_judged;

  always_ff @(posedge clk) begin
    if (reset) begin
      window_count  <= '0;
      window_judged <= 1'b0;
    end else begin
      window_count  <= window_count + 1'b1;
      window_judged <= window_end;
    end
  end

  assign window_end = window_count == '1;

  // PER-PORT STATE
  logic [NUM_PORTS-1:0] lost_next;
  logic [NUM_PORTS-1:0] off_rate_next;
  logic [NUM_PORTS-1:0] hold_next;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
    // Each port's state takes the reset from a flop of its own, placed with that
    // state, because the unit's reset reaching all twelve was a longest path after
    // routing. The port state leaves reset one cycle after the window counter.
    logic                   port_reset;
    logic [6:0]             silent_cycles;
    logic [9:0]             edge_count;        // saturates, so a fast clock stays off rate
    logic [9:0]             window_total;
    logic                   lost_in_window;
    logic                   lost_in_last_window;
    logic [1:0]             good_windows;      // consecutive windows in rate, up to 2
    logic [ABORT_DELAY-1:0] abort_delay;
    logic [9:0]             window_edges;
    logic                   in_rate;
    logic                   loss_starts;
    logic                   lost;
    logic                   off_rate;
    logic                   off_rate_last;
    logic [1:0]             good_next;

    // Window copies
    // Every port keeps its own copy of the window end, worked out a cycle
    // ahead, because one flop fanning out to twelve ports was the longest
    // core_clk path after placement. Synthesis keeps the copies (synth.tcl).
    logic                   window_end_copy;
    logic                   window_judged_copy;

    reset_copy u_reset_copy (.clk(clk), .reset(reset), .copy(port_reset));

    always_ff @(posedge clk) begin
      if (port_reset) begin
        window_end_copy    <= 1'b0;
        window_judged_copy <= 1'b0;
      end else begin
        window_end_copy    <= window_count == {{(WINDOW_BITS-1){1'b1}}, 1'b0};
        window_judged_copy <= window_end_copy;
      end
    end

`ifndef SYNTHESIS
    always @(posedge clk) begin
      if (!reset && (window_end_copy !== window_end || window_judged_copy !== window_judged))
        $error("clock_monitor: port %0d window copy differs from the window counter", port);
    end
`endif

    assign off_rate_last = port_off_rate[port];
    assign loss_starts   = !edge_seen[port] && silent_cycles == 7'(LOST_CYCLES - 1);
    assign lost          = (port_lost[port] || loss_starts) && !edge_seen[port];

    assign window_edges = edge_count + 10'(edge_seen[port] && edge_count != '1);
    assign in_rate      = window_total >= 10'(MIN_EDGES) && window_total <= 10'(MAX_EDGES);

    always_comb begin
      off_rate  = off_rate_last;
      good_next = good_windows;
      if (window_judged_copy) begin
        off_rate = !in_rate;
        if (in_rate && !lost_in_last_window && !lost)
          good_next = good_windows == 2'd2 ? 2'd2 : good_windows + 2'd1;
        else
          good_next = 2'd0;
      end
      if (lost) good_next = 2'd0;
    end

    assign lost_next[port]     = lost;
    assign off_rate_next[port] = off_rate;

    // The hold lasts until its abort has gone out, so that the abort always
    // meets a closed FIFO even when a soft reset bit is set only briefly.
    assign hold_next[port] = lost_next[port] || off_rate_next[port] || soft_reset_seen[port]
                          || good_next != 2'd2 || abort_delay != '0;

    always_ff @(posedge clk) begin
      if (port_reset) begin
        silent_cycles       <= '0;
        edge_count          <= '0;
        window_total        <= '0;
        lost_in_window      <= 1'b0;
        lost_in_last_window <= 1'b0;
        good_windows        <= 2'd0;
        abort_delay         <= '0;
        port_lost[port]     <= 1'b0;
        port_off_rate[port] <= 1'b0;
        port_hold[port]     <= 1'b1;
        rx_abort[port]      <= 1'b0;
      end else begin
        if (edge_seen[port])                             silent_cycles <= '0;
        else if (silent_cycles != 7'(LOST_CYCLES - 1))   silent_cycles <= silent_cycles + 7'd1;

        if (window_end_copy) begin
          edge_count          <= '0;
          window_total        <= window_edges;
          lost_in_window      <= lost_next[port];
          lost_in_last_window <= lost_in_window || lost_next[port];
        end else begin
          edge_count     <= window_edges;
          lost_in_window <= lost_in_window || lost_next[port];
        end

        good_windows        <= good_next;
        port_lost[port]     <= lost_next[port];
        port_off_rate[port] <= off_rate_next[port];
        port_hold[port]     <= hold_next[port];

        abort_delay    <= {abort_delay[ABORT_DELAY-2:0], hold_next[port] && !port_hold[port]};
        rx_abort[port] <= abort_delay[ABORT_DELAY-1];
      end
    end
  end

  // STATUS
  // The toggle follows a change of the status bits one cycle later
  logic [NUM_PORTS-1:0] lost_previous;
  logic [NUM_PORTS-1:0] off_rate_previous;

  always_ff @(posedge clk) begin
    if (reset) begin
      lost_previous     <= '0;
      off_rate_previous <= '0;
      status_toggle     <= 1'b0;
    end else begin
      lost_previous     <= port_lost;
      off_rate_previous <= port_off_rate;
      if (port_lost != lost_previous || port_off_rate != off_rate_previous)
        status_toggle <= !status_toggle;
    end
  end

endmodule
