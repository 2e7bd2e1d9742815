// Randomized test of fifo_reset with random requests, late synchronizer samples and stopped clocks.
`timescale 1ns / 1fs
module tb_fifo_reset;

  // SETTINGS
  // The seed picks the clock case (seed mod 3) and whether the write clock
  // stops (seed / 3 odd), so any six consecutive seeds cover all six runs.
  int      seed = 1;
  int      run_us = 300;
  int      clock_case;
  int      stop_runs;
  int      late_percent = 30;
  integer  random_state;
  realtime write_period;
  realtime read_period;
  realtime write_phase;
  realtime read_phase;
  realtime slow_period;
  realtime reopen_bound;
  logic    configured = 1'b0;
  logic    armed = 1'b0;

  function automatic int unsigned below(input int unsigned limit);
    return $unsigned($random(random_state)) % limit;
  endfunction

  function automatic realtime between(input realtime low, input realtime high);
    return low + (high - low) * below(1000001) / 1000000.0;
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("run_us=%d", run_us));
    void'($value$plusargs("late_percent=%d", late_percent));
    clock_case = seed % 3;
    stop_runs  = (seed / 3) % 2;
    void'($value$plusargs("clock_case=%d", clock_case));
    void'($value$plusargs("stop=%d", stop_runs));
    random_state = seed;

    case (clock_case)
      // tx_fifo: core_clk writes, tx_clk reads, both from the PLL with a fixed phase
      0: begin
        write_period = 12.8;
        read_period  = 8.0;
        write_phase  = 1.0;
        read_phase   = below(4) == 0 ? 1.0 : 1.0 + between(-0.3, 0.3);
      end
      // rx_fifo: rx_clk within 100 ppm writes, core_clk reads
      1: begin
        write_period = 8.0 * (1.0 + between(-100.0e-6, 100.0e-6));
        read_period  = 12.8;
        write_phase  = between(0.0, 8.0);
        read_phase   = between(0.0, 12.8);
      end
      // any two unrelated clocks from 4 to 20 ns
      default: begin
        write_period = between(4.0, 20.0);
        read_period  = between(4.0, 20.0);
        write_phase  = between(0.0, write_period);
        read_phase   = between(0.0, read_period);
      end
    endcase
    slow_period  = write_period > read_period ? write_period : read_period;
    reopen_bound = 17.0 * slow_period + 1.0;
    $display("seed %0d: write period %.6f ns, read period %.6f ns, read phase %.3f ns, write clock stops %0d, reopen bound %.1f ns",
             seed, write_period, read_period, read_phase, stop_runs, reopen_bound);
    configured = 1'b1;
  end

  initial begin
    string vcd;
    if ($value$plusargs("vcd=%s", vcd)) begin
      $dumpfile(vcd);
      $dumpvars(0, tb_fifo_reset);
    end
  end

  // CLOCKS
  // A stopped clock finishes its cycle and stays low.
  logic    write_clk = 1'b0;
  logic    read_clk = 1'b0;
  logic    write_running = 1'b1;
  logic    read_running = 1'b1;
  realtime quiet_since = 0.0;    // no request and both clocks running since then
  int      write_stops = 0;

  initial begin
    wait (configured);
    #(write_phase);
    forever begin
      if (!write_running) begin
        wait (write_running);
        quiet_since = $realtime;
      end
      write_clk = 1'b1;
      #(write_period / 2.0);
      write_clk = 1'b0;
      #(write_period / 2.0);
    end
  end

  initial begin
    wait (configured);
    #(read_phase);
    forever begin
      read_clk = 1'b1;
      #(read_period / 2.0);
      read_clk = 1'b0;
      #(read_period / 2.0);
    end
  end

  // DUT
  logic write_reset_request = 1'b0;
  logic read_reset_request  = 1'b0;
  logic write_reset;
  logic read_reset;
  logic write_held;
  logic read_held;
  logic write_open;
  logic read_open;

  fifo_reset dut (
    .write_clk           (write_clk),
    .write_reset_request (write_reset_request),
    .read_clk            (read_clk),
    .read_reset_request  (read_reset_request),
    .write_reset         (write_reset),
    .read_reset          (read_reset),
    .write_held          (write_held),
    .read_held           (read_held),
    .write_open          (write_open),
    .read_open           (read_open)
  );

  // LATE SAMPLES
  // A first stage whose input changed since the last edge may resolve to the
  // old value. After each edge the bench puts the old input value back in
  // such bits at random, which delays that bit by one cycle. A bit whose
  // input was steady is never touched, also on the first edge after the
  // synchronizer's reset, because held is released on an edge of the same
  // clock, and on the first edge after a stopped clock starts again, because
  // its inputs have settled by then.
  int late_count [8];

`define LATE_SAMPLE(BLOCK, CLOCK, PERIOD, RESET, INPUT, STAGE, WIDTH, INDEX) \
  logic [WIDTH-1:0] BLOCK``_input = '0; \
  realtime          BLOCK``_edge = 0.0; \
  always @(posedge CLOCK) begin : BLOCK \
    logic [WIDTH-1:0] previous; \
    logic [WIDTH-1:0] present; \
    logic [WIDTH-1:0] sampled; \
    logic [WIDTH-1:0] late; \
    logic             restarted; \
    previous  = BLOCK``_input; \
    present   = INPUT; \
    restarted = $realtime - BLOCK``_edge > 1.5 * PERIOD; \
    BLOCK``_input = present; \
    BLOCK``_edge  = $realtime; \
    #0.001; \
    sampled = STAGE; \
    late = '0; \
    for (int i = 0; i < WIDTH; i++) \
      if (present[i] !== previous[i] && sampled[i] === present[i] && !restarted && below(100) < late_percent) \
        late[i] = 1'b1; \
    if (!(RESET) && late != '0) begin \
      STAGE = (sampled & ~late) | (previous & late); \
      late_count[INDEX]++; \
    end \
  end

  `LATE_SAMPLE(late_write_peer, write_clk, write_period, write_held, dut.u_write_peer_sync.async_in,
               dut.u_write_peer_sync.first_stage, 3, 0)
  `LATE_SAMPLE(late_read_peer, read_clk, read_period, read_held, dut.u_read_peer_sync.async_in,
               dut.u_read_peer_sync.first_stage, 3, 1)
  `LATE_SAMPLE(late_write_open, write_clk, write_period, write_held, dut.u_read_active_sync.async_in,
               dut.u_read_active_sync.first_stage, 1, 2)
  `LATE_SAMPLE(late_read_open, read_clk, read_period, read_held, dut.u_write_active_sync.async_in,
               dut.u_write_active_sync.first_stage, 1, 3)

  // A request that falls just before an edge may release its chain one edge late
  logic write_release_delayed = 1'b0;
  logic read_release_delayed = 1'b0;

`define LATE_RELEASE(BLOCK, CLOCK, PERIOD, REQUEST, CHAIN, DELAYED, INDEX) \
  realtime BLOCK``_edge = 0.0; \
  always @(posedge CLOCK) begin : BLOCK \
    logic previous; \
    logic restarted; \
    previous  = CHAIN[0]; \
    restarted = $realtime - BLOCK``_edge > 1.5 * PERIOD; \
    BLOCK``_edge = $realtime; \
    #0.001; \
    if (!(REQUEST) && previous && !CHAIN[0] && !DELAYED && !restarted && below(100) < late_percent) begin \
      CHAIN[0] = 1'b1; \
      DELAYED = 1'b1; \
      late_count[INDEX]++; \
    end else begin \
      DELAYED = 1'b0; \
    end \
  end

  `LATE_RELEASE(late_write_release, write_clk, write_period, write_reset_request, dut.u_write_request.chain,
                write_release_delayed, 4)
  `LATE_RELEASE(late_read_release, read_clk, read_period, read_reset_request, dut.u_read_request.chain,
                read_release_delayed, 5)

  // CHECKS OF EACH SIDE
  logic write_pending;
  logic read_pending;

  fifo_reset_side_checks #(
    .SIDE ("write")
  ) u_write_checks (
    .clk          (write_clk),
    .own_request  (write_reset_request),
    .peer_request (read_reset_request),
    .reset        (write_reset),
    .held         (write_held),
    .open         (write_open),
    .peer_reset   (read_reset),
    .peer_pending (read_pending),
    .armed        (armed),
    .pending      (write_pending)
  );

  fifo_reset_side_checks #(
    .SIDE ("read")
  ) u_read_checks (
    .clk          (read_clk),
    .own_request  (read_reset_request),
    .peer_request (write_reset_request),
    .reset        (read_reset),
    .held         (read_held),
    .open         (read_open),
    .peer_reset   (write_reset),
    .peer_pending (write_pending),
    .armed        (armed),
    .pending      (read_pending)
  );

  // POINTER MODEL
  // The two sides keep the pointers of a small FIFO, cleared by their resets,
  // which cross as the FIFO pointers do: sync_bit reset by the receiving
  // side's held, then a third stage cleared by the receiving side's reset.
  // A sender bit can resolve late only within 0.9 of a sender cycle of its
  // change, so at most one bit of a step is in doubt.
  int write_window_ps;
  int read_window_ps;

  initial begin
    wait (configured);
    write_window_ps = $rtoi(0.9 * write_period * 1000.0);
    read_window_ps  = $rtoi(0.9 * read_period * 1000.0);
  end

  fifo_reset_pointer_model u_pointers (
    .write_clk       (write_clk),
    .write_reset     (write_reset),
    .write_held      (write_held),
    .write_open      (write_open),
    .read_clk        (read_clk),
    .read_reset      (read_reset),
    .read_held       (read_held),
    .read_open       (read_open),
    .random_seed     (seed * 7 + 1),
    .late_percent    (late_percent),
    .write_window_ps (write_window_ps),
    .read_window_ps  (read_window_ps),
    .armed           (armed)
  );

  // NO DEADLOCK
  // From the end of the last request, a side's own hold falls within
  // 4 + 3 + 3 of its own edges (release with a late sample, the answer and
  // the peer's active flag through the synchronizer, three waiting cycles),
  // or 4 peer edges plus 6 own edges when the peer saw the request late. The
  // peer's copy of the request falls 3 peer edges later, its active flag one
  // edge after that, and open follows 3 edges after the active flag. That is
  // 17 cycles of the slower clock at most.
  int      errors_deadlock = 0;
  int      errors_unknown = 0;
  int      reopenings = 0;
  realtime longest_reopen = 0.0;
  logic    reopen_measured = 1'b0;

  always @(negedge write_reset_request or negedge read_reset_request) begin
    quiet_since     = $realtime;
    reopen_measured = 1'b0;
  end

  always @(posedge write_clk or posedge read_clk) begin
    if (armed && !write_reset_request && !read_reset_request && write_running && read_running) begin
      if (write_open === 1'b1 && read_open === 1'b1) begin
        if (!reopen_measured) begin
          reopen_measured = 1'b1;
          reopenings++;
          if ($realtime - quiet_since > longest_reopen) longest_reopen = $realtime - quiet_since;
        end
      end else if (!reopen_measured && $realtime - quiet_since > reopen_bound) begin
        errors_deadlock++;
        if (errors_deadlock <= 5)
          $display("ERROR deadlock at %.3f ns: write open %b, read open %b, %.1f ns after the last request or restart",
                   $realtime, write_open, read_open, $realtime - quiet_since);
        reopen_measured = 1'b1;
      end
    end
  end

  always @(posedge write_clk or posedge read_clk) begin
    if (armed && ^{write_reset, read_reset, write_held, read_held, write_open, read_open} === 1'bx) begin
      errors_unknown++;
      if (errors_unknown <= 5)
        $display("ERROR unknown_output at %.3f ns: %b", $realtime,
                 {write_reset, read_reset, write_held, read_held, write_open, read_open});
    end
  end

  // REQUESTS
  // Each edge of a request is placed at random, or just after an edge of
  // its own clock or of the other clock, as a flop in either domain would
  // drive it.
  int episodes [5];

  task automatic place_edge(input int side);
    case (below(3))
      0: begin
        if (side == 0 && write_running) @(posedge write_clk);
        else if (side == 1) @(posedge read_clk);
        #(between(0.1, 0.6));
      end
      1: begin
        if (side == 1 && write_running) @(posedge write_clk);
        else if (side == 0) @(posedge read_clk);
        #(between(0.1, 0.6));
      end
      default: ;
    endcase
  endtask

  function automatic realtime pulse_length(input int side);
    realtime period;
    period = side == 0 ? write_period : read_period;
    case (below(4))
      0:       return between(0.2, period);
      1:       return between(period, 4.0 * period);
      2:       return between(4.0 * period, 30.0 * period);
      default: return between(30.0 * period, 300.0 * period);
    endcase
  endfunction

  task automatic pulse(input int side, input realtime start, input realtime length);
    #(start);
    place_edge(side);
    if (side == 0) write_reset_request = 1'b1;
    else           read_reset_request  = 1'b1;
    #(length);
    place_edge(side);
    if (side == 0) write_reset_request = 1'b0;
    else           read_reset_request  = 1'b0;
  endtask

  initial begin
    int      side;
    int      repeats;
    realtime first_length;
    realtime offset;
    wait (configured);

    // Power-up: both requests high for 1 us, clocks running
    write_reset_request = 1'b1;
    read_reset_request  = 1'b1;
    #1000.0;
    write_reset_request = 1'b0;
    read_reset_request  = 1'b0;
    #(20.0 * slow_period);
    armed = 1'b1;
    quiet_since = $realtime;

    forever begin
      case (below(10))
        0, 1, 2: #(between(0.05, 2.0 * slow_period));
        3, 4, 5: #(between(2.0 * slow_period, 40.0 * slow_period));
        default: #(between(40.0 * slow_period, 400.0 * slow_period));
      endcase
      side = below(2);
      case (below(7))
        // one request
        0, 1: begin
          episodes[0]++;
          pulse(side, 0.0, pulse_length(side));
        end
        // both, overlapping, starts up to three slow cycles apart
        2: begin
          episodes[1]++;
          offset = between(0.0, 3.0 * slow_period);
          fork
            pulse(side, 0.0, pulse_length(side));
            pulse(1 - side, offset, pulse_length(1 - side));
          join
        end
        // one ends as the other starts, up to two slow cycles either way,
        // as a SOFT_RESET write that moves the reset from one domain to the other
        3: begin
          episodes[2]++;
          first_length = pulse_length(side);
          offset = first_length + between(-2.0 * slow_period, 2.0 * slow_period);
          if (offset < 0.0) offset = 0.0;
          fork
            pulse(side, 0.0, first_length);
            pulse(1 - side, offset, pulse_length(1 - side));
          join
        end
        // again just as the side's own hold ends, which the other side
        // sees as a gap of a cycle or less in the request
        5: begin
          episodes[4]++;
          pulse(side, 0.0, pulse_length(side));
          if (side == 0) @(negedge dut.write_own);
          else           @(negedge dut.read_own);
          pulse(side, between(0.0, 1.5 * (side == 0 ? write_period : read_period)), pulse_length(side));
        end
        // the same side back to back, gaps from 50 ps to three cycles
        default: begin
          episodes[3]++;
          repeats = 2 + below(3);
          for (int i = 0; i < repeats; i++) begin
            pulse(side, i == 0 ? 0.0 : between(0.05, 3.0 * (side == 0 ? write_period : read_period)),
                  pulse_length(side));
          end
        end
      endcase
    end
  end

  // STOPPED WRITE CLOCK
  // Stops of 0.2 to 60 us, and on half of these runs a stop that lasts to
  // the end of the run from three quarters of the way.
  logic stop_for_good = 1'b0;
  event never;

  initial begin
    wait (configured);
    if (stop_runs) begin
      stop_for_good = below(2) == 1;
      wait (armed);
      forever begin
        #(between(5000.0, 40000.0));
        if (stop_for_good && $realtime > 0.75 * run_us * 1000.0) begin
          write_running = 1'b0;
          write_stops++;
          $display("write clock stopped for good at %.3f ns", $realtime);
          @(never);
        end
        write_running = 1'b0;
        write_stops++;
        case (below(3))
          0:       #(between(200.0, 2000.0));
          1:       #(between(2000.0, 10000.0));
          default: #(60000.0);
        endcase
        write_running = 1'b1;
      end
    end
  end

  // RESULT
  int errors;
  int write_edges = 0;
  int read_edges = 0;

  always @(posedge write_clk) write_edges++;
  always @(posedge read_clk) read_edges++;

  initial begin
    string coverage;
    wait (configured);
    #(run_us * 1000.0);

    errors = u_write_checks.errors() + u_read_checks.errors() + u_pointers.errors() + errors_deadlock
           + errors_unknown;
    $display("requests: write %0d, read %0d; episodes: single %0d, overlapping %0d, handed over %0d, back to back %0d, again at the end of the hold %0d",
             u_write_checks.requests, u_read_checks.requests, episodes[0], episodes[1], episodes[2], episodes[3],
             episodes[4]);
    $display("openings: write %0d, read %0d; both open again %0d times, longest %.1f ns of %.1f ns allowed",
             u_write_checks.openings, u_read_checks.openings, reopenings, longest_reopen, reopen_bound);
    $display("late samples: write peer %0d, read peer %0d, write open %0d, read open %0d, write release %0d, read release %0d, write pointer %0d, read pointer %0d",
             late_count[0], late_count[1], late_count[2], late_count[3], late_count[4], late_count[5],
             u_pointers.write_late, u_pointers.read_late);
    $display("pointer steps seen: write %0d (largest %0d), read %0d (largest %0d); write clock stops %0d; edges write %0d, read %0d",
             u_pointers.write_steps_seen, u_pointers.write_largest, u_pointers.read_steps_seen, u_pointers.read_largest,
             write_stops, write_edges, read_edges);
    $display("errors: own_request_at_once %0d, change_between_edges %0d, open_in_own_reset %0d, open_in_peer_reset %0d, not_reset_after_request %0d, opened_before_both_reset %0d, pointer_jump_out_of_reset %0d, pointer_jump_before_reset %0d, deadlock %0d, unknown_output %0d",
             u_write_checks.errors_at_once + u_read_checks.errors_at_once,
             u_write_checks.errors_between_edges + u_read_checks.errors_between_edges,
             u_write_checks.errors_open_in_reset + u_read_checks.errors_open_in_reset,
             u_write_checks.errors_open_peer_reset + u_read_checks.errors_open_peer_reset,
             u_write_checks.errors_not_reset + u_read_checks.errors_not_reset,
             u_write_checks.errors_opened_early + u_read_checks.errors_opened_early,
             u_pointers.errors_jump_out_of_reset, u_pointers.errors_jump_before_reset,
             errors_deadlock, errors_unknown);

    // A run that never exercised a part of the handshake cannot pass
    coverage = "";
    if (u_write_checks.requests < 20 || u_read_checks.requests < 20) coverage = {coverage, " requests"};
    if (reopenings < 20)                                             coverage = {coverage, " reopenings"};
    for (int i = 0; i < 6; i++)
      if (late_count[i] == 0) coverage = {coverage, $sformatf(" late_sample_%0d", i)};
    if (u_pointers.write_late == 0 || u_pointers.read_late == 0)     coverage = {coverage, " late_pointer"};
    if (u_pointers.write_steps_seen < 100 || u_pointers.read_steps_seen < 100) coverage = {coverage, " pointer_steps"};
    if (stop_runs && write_stops == 0)                               coverage = {coverage, " clock_stop"};

    if (coverage != "")
      $display("FAIL tb_fifo_reset seed %0d: not exercised:%s", seed, coverage);
    else if (errors != 0)
      $display("FAIL tb_fifo_reset seed %0d: %0d errors", seed, errors);
    else
      $display("PASS tb_fifo_reset seed %0d", seed);
    $finish;
  end

endmodule
