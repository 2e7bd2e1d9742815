// Self-checking top-level testbench of the switch against the reference model.
module tb_switch;
  timeunit 1ps;
  timeprecision 1fs;

  // Sampling processes use blocking assignments to their own locals, and testbench state starts
  // from declared values before any process runs.
  /* verilator lint_off BLKSEQ */
  /* verilator lint_off PROCASSINIT */
  import switch_pkg::*;
  import parse_pkg::*;
  import tb_pkg::*;

  localparam realtime REF_HALF_PS    = 20000.0;      // 25 MHz
  localparam realtime MICROSECOND    = 1000000.0;
  localparam realtime NANOSECOND     = 1000.0;
  localparam realtime QUIET_TIME     = 20.0 * MICROSECOND;
  localparam int      TX_FIFO_CELLS  = 4;

  // Clock monitor figures of the specification, widened by the synchronizers and one toggle period
  localparam realtime LOST_LIMIT     = 1.2 * MICROSECOND;     // 78 core cycles after the last edge
  localparam realtime WINDOW         = 4096.0 * 12.8 * NANOSECOND;
  localparam realtime RETURN_EARLIEST = 2.0 * WINDOW - 0.2 * MICROSECOND;
  localparam realtime RETURN_LATEST  = 3.0 * WINDOW + 1.0 * MICROSECOND;
  localparam realtime OPEN_LIMIT     = 400.0 * MICROSECOND;   // set-up to ports open

  // SETTINGS
  string   case_name;
  string   scenario;
  string   inject;
  string   plant;
  int      seed;
  int      limit_us;
  int      phy_setup_mask;
  int      counter_ports;
  int      pair_offset;
  realtime time_limit;
  bit      timed_out = 1'b0;  // written only by the time limit process, see below

  // PINS
  logic                    ref_clk;
  logic [NUM_PORTS-1:0]    rgmii_rxc;
  logic [NUM_PORTS-1:0]    rgmii_rx_ctl;
  logic [4*NUM_PORTS-1:0]  rgmii_rxd;
  wire  [NUM_PORTS-1:0]    rgmii_txc;
  wire  [NUM_PORTS-1:0]    rgmii_tx_ctl;
  wire  [4*NUM_PORTS-1:0]  rgmii_txd;
  wire                     mdc;
  wire                     mdio;
  wire                     phy_reset_n;
  wire                     spi_sck;
  wire                     spi_cs_n;
  wire                     spi_mosi;
  wire                     spi_miso;
  wire                     irq_n;

  // The board pulls MDIO up. The MISO pull-up lets a released MISO be told from a driven low.
  pullup (mdio);
  pullup (spi_miso);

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

  // REFERENCE CLOCK
  realtime ref_half = REF_HALF_PS;
  realtime ref_steady_half = REF_HALF_PS;  // with the scenario's reference offset

  /* verilator lint_off ZERODLY */
  initial begin
    ref_clk = 1'b0;
    forever #(ref_half) ref_clk = ~ref_clk;
  end
  /* verilator lint_on ZERODLY */

  // REFERENCE WANDER
  // The half period is made 2 % short at two rising edges and 2 % long at the next two, so the PLL
  // model never sees a run of steady periods. It drops LOCK and stops its outputs, while mgmt_clk runs
  // on from the same pin.
  task automatic reference_wander(input realtime duration);
    realtime finish;
    int      edges;
    finish = $realtime + duration;
    edges = 0;
    while ($realtime < finish) begin
      @(posedge ref_clk);
      ref_half = (edges % 4 < 2) ? 0.98 * ref_steady_half : 1.02 * ref_steady_half;
      edges++;
    end
    ref_half = ref_steady_half;
  endtask

  // PLL UNLOCK
  // The lock output is held low while the reference keeps running, so mgmt_clk still serves SPI
  // while the core and transmit domains are in reset.
  task automatic pll_unlock(input realtime duration);
    force dut.u_clock_reset.pll_lock = 1'b0;
    #(duration);
    release dut.u_clock_reset.pll_lock;
  endtask

  // MICROCONTROLLER AND PHYS
  spi_master u_spi (
    .sck  (spi_sck),
    .cs_n (spi_cs_n),
    .mosi (spi_mosi),
    .miso (spi_miso)
  );

  mdio_phy #(.PHYS(NUM_PORTS)) u_phys (
    .phy_reset_n (phy_reset_n),
    .mdc         (mdc),
    .mdio        (mdio)
  );

  // RGMII PORTS
  // Given at declaration so that no process sees a random value before the main one starts
  logic                  model_started = 1'b0;
  logic                  traffic_on = 1'b0;
  realtime               traffic_start = 0.0;
  logic [NUM_PORTS-1:0]  source_done;
  logic [NUM_PORTS-1:0]  source_running;
  int                    frames_sent     [NUM_PORTS];
  int                    frames_received [NUM_PORTS];
  int                    clock_mode      [NUM_PORTS] = '{default: CLOCK_RUN};
  int                    clock_ppm       [NUM_PORTS] = '{default: 0};
  logic                  align_clocks = 1'b1;  // idle lines, see rgmii_source

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
    rgmii_source #(.PORT(port)) u_source (
      .start       (model_started),
      .send        (traffic_on),
      .phy_reset_n (phy_reset_n),
      .seed        (seed),
      .clock_mode  (clock_mode[port]),
      .clock_ppm   (clock_ppm[port]),
      .align       (align_clocks),
      .rxc         (rgmii_rxc[port]),
      .rx_ctl      (rgmii_rx_ctl[port]),
      .rxd         (rgmii_rxd[4*port +: 4]),
      .done        (source_done[port]),
      .running     (source_running[port]),
      .frames_sent (frames_sent[port])
    );

    rgmii_sink #(.PORT(port)) u_sink (
      .phy_reset_n     (phy_reset_n),
      .tx_reset        (dut.tx_reset),
      .txc             (rgmii_txc[port]),
      .tx_ctl          (rgmii_tx_ctl[port]),
      .txd             (rgmii_txd[4*port +: 4]),
      .frames_received (frames_received[port])
    );
  end

  // CORE PROBES
  // Records are passed oldest first within a cycle: buffer accounting, frame events, then
  // decisions, then parse results.
  wire core_clk = dut.u_core.clk;
  wire tx_clk   = dut.tx_clk;

  // Registers hold their power-up values until the first edge of the core reset, so nothing is
  // sampled while that reset is asserted.
  wire core_in_reset = dut.u_core.reset;

  logic    core_reset_seen     = 1'b0;  // reset high on a core clock edge
  logic    core_reset_reported = 1'b0;
  logic    tx_reset_reported   = 1'b0;
  longint  core_cycle          = 0;
  logic [NUM_PORTS-1:0] port_clock_stopped = '0;  // for the stale context injection

  realtime core_edge_time = 0.0;
  realtime core_period    = 12800.0;

  always @(posedge core_clk) begin
    core_cycle++;
    core_period    = $realtime - core_edge_time;
    core_edge_time = $realtime;
    if (core_in_reset) core_reset_seen <= 1'b1;
  end

  // The model starts from the state after the power-on resets and the set-up writes, so only
  // resets that come later are reported to it.
  logic settings_loaded = 1'b0;

  logic [NUM_PORTS-1:0] frame_on_pins;  // data bytes of a frame on the receive pins
  logic                 queue_limit_seen = 1'b0;

  always @(posedge core_clk) begin
    if (settings_loaded && core_in_reset && !core_reset_reported) begin
      model_core_reset();
      $display("TB core reset at %0.3f us, frames on the receive pins of ports %03h",
               $realtime / MICROSECOND, frame_on_pins);
    end
    core_reset_reported = core_in_reset;
  end

  always @(posedge tx_clk) begin
    if (settings_loaded && dut.tx_reset && !tx_reset_reported) model_tx_reset();
    tx_reset_reported = dut.tx_reset;
  end

  always @(posedge core_clk) begin
    if (model_started && core_reset_seen && !core_in_reset) begin
      frame_event_t      frame_event;
      forward_decision_t decision;
      parse_result_t     result;

      // Buffer accounting
      model_core_cycle();
      if (dut.u_core.u_buffer.allocate) model_cell_allocated(int'(dut.u_core.u_buffer.in_port));
      if (dut.u_core.u_buffer.cut_now) model_cell_cut(int'(dut.u_core.u_buffer.in_port));
      if (dut.u_core.u_buffer.free_push) model_cell_freed(int'(dut.u_core.u_buffer.free_push_port));
      if (dut.u_core.u_egress.pick_valid)
        model_cell_picked(int'(dut.u_core.u_egress.pick_port), int'(dut.u_core.u_egress.pick_new));
      if (dut.u_core.u_buffer.enqueue_valid)
        model_frame_number_taken(int'(dut.u_core.u_egress.frame_next));
      if (dut.u_core.u_buffer.frame_release_valid)
        model_frame_number_returned(int'(dut.u_core.u_buffer.frame_release));

      if (dut.u_core.frame_event_valid) begin
        frame_event = dut.u_core.frame_event;
        if (inject_now(inject_event)) frame_event.cell_count[0] = ~frame_event.cell_count[0];
        model_free_frames(int'(dut.u_core.u_egress.free_frame_count));
        if (frame_event.kind == EVENT_QUEUE_LIMIT && !queue_limit_seen) begin
          queue_limit_seen = 1'b1;
          $display("TB first queue-limit refusal, port %0d, at %0.3f us after the start of traffic",
                   frame_event.port, ($realtime - traffic_start) / MICROSECOND);
        end
        model_frame_event(frame_event, int'(dut.u_core.u_buffer.shared_free_count),
                          int'(dut.u_core.u_buffer.port_cell_count[frame_event.port]),
                          int'(dut.u_core.u_buffer.free_cell_count));
        last_activity = $realtime;
      end

      if (dut.u_core.u_forwarding.decision_valid) begin
        decision = dut.u_core.u_forwarding.decision;
        if (inject_now(inject_decision)) decision.vid[0] = ~decision.vid[0];
        model_decision(decision);
        last_activity = $realtime;
      end

      if (dut.u_core.u_parse.result_valid) begin
        result = dut.u_core.u_parse.result;
        if (inject_now(inject_parse)) result.length[0] = ~result.length[0];
        if (port_clock_stopped[result.port] && result.status == END_GOOD
            && inject_now(inject_stale_context))
          result.extension_count = result.extension_count + 3'd1;
        model_parse_result(result);
        last_activity = $realtime;
      end
    end
  end

  // CLOCK STOP TRIGGERS
  // Each port follows its own cells on the stream into the buffer and the parse engine, and names
  // them by the model frame numbers that its source saw pass 64 bytes. A frame that the MAC
  // discards at its SFD would shift the names, so triggers are meant for ports that are open.
  // A stop in the last cell is taken at the pins, halfway through the last cell's bytes, because
  // by the time that cell enters the stream the whole frame has been received.
  int trigger_kind   [NUM_PORTS] = '{default: 0};
  int trigger_frame  [NUM_PORTS] = '{default: -1};
  int trigger_action [NUM_PORTS] = '{default: -1};

  function automatic string action_name(int kind);
    case (kind)
      ACTION_SPI_WRITE:          return "SPI write";
      ACTION_SPI_READ_EXPECT:    return "SPI read";
      ACTION_SPI_READ_MODEL:     return "SPI read for the model";
      ACTION_RX_CLOCK_STOP:      return "clock stop";
      ACTION_RX_CLOCK_START:     return "clock start";
      ACTION_RX_CLOCK_25MHZ:     return "clock at 25 MHz";
      ACTION_PLL_UNLOCK:         return "PLL unlock";
      ACTION_WAIT_IDLE:          return "wait for idle";
      ACTION_SPI_AT_MGMT_RESET_END: return "SPI write after the management reset";
      ACTION_SPI_AT_CORE_RESET_END: return "SPI read after the core reset";
      ACTION_SPI_AFTER_CORE_RELEASE: return "SPI write ending the core reset and read after it";
      ACTION_REFERENCE_WANDER:   return "reference wander";
      ACTION_SPI_READ_TIMED_OUT: return "SPI read that times out";
      ACTION_STOP_FIRST_CELL:    return "stop in the first cell";
      ACTION_STOP_BETWEEN_BEATS: return "stop between beats";
      ACTION_STOP_LAST_CELL:     return "stop in the last cell";
      ACTION_STOP_BACK_TO_BACK:  return "stop on back-to-back cells";
      ACTION_STOP_IPV6_WALK:     return "stop in an extension walk";
      ACTION_TX_RESET_ON_PINS:   return "transmit reset placed on the pins";
      ACTION_TX_COUNTERS_AT_PINS: return "transmit counters against the pins";
      default:                   return $sformatf("kind %0d", kind);
    endcase
  endfunction

  function automatic int last_cell_middle(int length);
    int last_start;
    last_start = ((length - 1) / CELL_BYTES) * CELL_BYTES;
    return last_start + (length - last_start + 1) / 2;
  endfunction

  function automatic void stop_clock(int port, int frame, int pin_bytes, int pin_frame, string event_name = "");
    clock_mode[port] = CLOCK_STOP;
    port_clock_stopped[port] = 1'b1;
    $display("TB port %0d: %s of frame %0d at %0.3f us, %0d bytes of frame %0d on the pins", port,
             event_name != "" ? event_name : action_name(trigger_kind[port]), frame, $realtime / MICROSECOND,
             pin_bytes, pin_frame);
    model_action_done(trigger_action[port]);
    trigger_action[port] = -1;
  endfunction

  // BACK-TO-BACK ATTEMPTS
  // A frame whose cells do not meet back to back is stopped at FALLBACK_BYTES of the frame behind
  // it, so that the model sees the same outcome. The run fails if no attempt met its pair.
  localparam int FALLBACK_BYTES = 192;

  int back_to_back_planned = 0;
  int back_to_back_reached = 0;
  int back_to_back_missed  = 0;

  function automatic void count_back_to_back_miss();
    back_to_back_missed++;
    if (back_to_back_reached == 0 && back_to_back_missed >= back_to_back_planned)
      tb_error(ERROR_ACTION, $sformatf("none of %0d back-to-back stops met its pair of cells back to back",
                                       back_to_back_planned));
  endfunction

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_trigger
    int         stream_frame = -1;
    longint     previous_beat = -10;
    longint     forward_deadline = -1;  // a back-to-back stop waits for its forwarded context
    logic       fallback = 1'b0;        // its cells were not back to back
    logic [1:0] walk_mode = MODE_STOPPED;

    always @(posedge core_clk) begin
      cell_tag_t   tag;
      walk_state_t written;
      logic        matched;
      logic        back_to_back;

      tag = dut.u_core.stream_tag;
      if (trigger_action[port] < 0) fallback = 1'b0;
      if (core_reset_seen && !core_in_reset && tag.valid && !tag.second
          && int'(tag.port) == port) begin
        if (tag.first_cell)
          stream_frame = g_port[port].u_source.core_frames.size() > 0
                       ? g_port[port].u_source.core_frames.pop_front() : -1;
        back_to_back  = core_cycle - previous_beat == 2 && !inject_not_back_to_back;
        previous_beat = core_cycle;

        if (trigger_action[port] >= 0 && stream_frame == trigger_frame[port]) begin
          case (trigger_kind[port])
            ACTION_STOP_FIRST_CELL:    matched = tag.first_cell;
            ACTION_STOP_BETWEEN_BEATS: matched = !tag.last_cell;
            ACTION_STOP_IPV6_WALK:     matched = !tag.first_cell && walk_mode == MODE_WALK;
            default:                   matched = 1'b0;
          endcase
          if (matched) stop_clock(port, stream_frame, g_port[port].u_source.pin_index,
                     g_port[port].u_source.frame_number);

          // The stop waits for the cell to take its context from the write-back register
          if (trigger_kind[port] == ACTION_STOP_BACK_TO_BACK && back_to_back && forward_deadline < 0)
            forward_deadline = core_cycle + 24;
          else if (trigger_kind[port] == ACTION_STOP_BACK_TO_BACK && tag.last_cell && forward_deadline < 0
                   && !fallback) begin
            fallback = 1'b1;
            $display("TB port %0d: cells of frame %0d not back to back at %0.3f us", port, stream_frame,
                     $realtime / MICROSECOND);
          end
        end
      end

      if (forward_deadline >= 0) begin
        if (dut.u_core.u_parse.state_bank.late_4 && !inject_not_forwarded
            && int'(dut.u_core.u_parse.state_bank.stage_port[4]) == port) begin
          stop_clock(port, stream_frame, g_port[port].u_source.pin_index,
                     g_port[port].u_source.frame_number);
          forward_deadline = -1;
          back_to_back_reached++;
        end else if (core_cycle > forward_deadline) begin
          tb_error(ERROR_CHECK, $sformatf("port %0d: a cell two cycles behind the last one of its port read no forwarded context",
                                          port));
          forward_deadline = -1;
        end
      end

      if (fallback && trigger_action[port] >= 0 && trigger_kind[port] == ACTION_STOP_BACK_TO_BACK
          && g_port[port].u_source.frame_number == trigger_frame[port] + 1
          && g_port[port].u_source.pin_index >= FALLBACK_BYTES) begin
        stop_clock(port, trigger_frame[port], g_port[port].u_source.pin_index,
                   g_port[port].u_source.frame_number, "stop behind cells not back to back");
        fallback = 1'b0;
        count_back_to_back_miss();
      end

      if (trigger_action[port] >= 0 && trigger_kind[port] == ACTION_STOP_LAST_CELL
          && g_port[port].u_source.frame_number == trigger_frame[port]
          && g_port[port].u_source.pin_index >= last_cell_middle(g_port[port].u_source.frame_length)) begin
        clock_mode[port] = CLOCK_STOP;
        port_clock_stopped[port] = 1'b1;
        $display("TB port %0d: %s of frame %0d at byte %0d, %0.3f us", port,
                 action_name(trigger_kind[port]), trigger_frame[port],
                 g_port[port].u_source.pin_index, $realtime / MICROSECOND);
        model_action_done(trigger_action[port]);
        trigger_action[port] = -1;
      end

      // Walk state as written back for the port, which the next cell reads
      if (dut.u_core.u_parse.state_bank.stage_valid[6]
          && int'(dut.u_core.u_parse.state_bank.stage_port[6]) == port) begin
        written   = dut.u_core.u_parse.state_bank.write_data;
        walk_mode = written.mode;
      end
      if (core_in_reset) begin
        walk_mode     = MODE_STOPPED;
        previous_beat = -10;
      end
    end
  end

  // RECEIVE CLOCK HOLD
  // Each port's reset request must follow its receive clock: set within the loss time of a stop,
  // set while the clock is slow, and released between two and three rate windows after the clock
  // (or the core) became steady, unless the port's soft reset bit holds it.
  logic [NUM_PORTS-1:0] soft_reset_ports = '0;
  realtime              soft_reset_clear [NUM_PORTS] = '{default: 0.0};

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_hold
    realtime steady_since  = 0.0;   // 125 MHz clock and core out of reset since
    realtime changed_at    = 0.0;   // last change of the clock
    logic    steady        = 1'b0;
    logic    reported      = 1'b0;
    wire     hold          = dut.rx_reset_request[port];

    logic    last_running  = 1'b0;
    int      last_mode     = CLOCK_RUN;

    always @(source_running[port] or clock_mode[port] or core_in_reset) begin
      logic now_steady;
      now_steady = source_running[port] && clock_mode[port] == CLOCK_RUN && !core_in_reset;
      if (source_running[port] != last_running || clock_mode[port] != last_mode) begin
        changed_at   = $realtime;
        reported     = 1'b0;
        last_running = source_running[port];
        last_mode    = clock_mode[port];
      end
      if (now_steady && !steady) begin
        steady_since = $realtime;
        if (inject_clock_return) steady_since += 60.0 * MICROSECOND;
        reported = 1'b0;
      end
      steady = now_steady;
    end

    always @(negedge hold) begin
      if (model_started && core_reset_seen && !core_in_reset) begin
        if (!source_running[port] || clock_mode[port] != CLOCK_RUN)
          tb_error(ERROR_CHECK, $sformatf("port %0d released while its clock is %s", port,
                                          clock_mode[port] == CLOCK_SLOW ? "at 25 MHz" : "stopped"));
        else if (!soft_reset_ports[port] && soft_reset_clear[port] < steady_since
                 && $realtime - steady_since < RETURN_EARLIEST)
          tb_error(ERROR_CHECK, $sformatf("port %0d released %0.2f us after its clock became steady",
                                          port, ($realtime - steady_since) / MICROSECOND));
      end
    end

    initial begin
      logic held;
      wait (model_started);
      forever begin
        #(MICROSECOND);
        held = hold;
        if (inject_hold_missing && !source_running[port]) held = 1'b0;
        if (inject_hold_slow && clock_mode[port] == CLOCK_SLOW) held = 1'b0;
        if (inject_hold_stuck && port == 0 && steady) held = 1'b1;
        if (core_reset_seen && !core_in_reset && !reported) begin
          if (!held && !source_running[port] && $realtime - changed_at > LOST_LIMIT) begin
            tb_error(ERROR_CHECK, $sformatf("port %0d not held %0.2f us after its clock stopped",
                                            port, ($realtime - changed_at) / MICROSECOND));
            reported = 1'b1;
          end
          if (!held && clock_mode[port] == CLOCK_SLOW && $realtime - changed_at > RETURN_LATEST) begin
            tb_error(ERROR_CHECK, $sformatf("port %0d not held with its clock at 25 MHz", port));
            reported = 1'b1;
          end
          if (held && steady && !soft_reset_ports[port]
              && $realtime - steady_since > RETURN_LATEST
              && $realtime - soft_reset_clear[port] > 5.0 * MICROSECOND) begin
            tb_error(ERROR_CHECK, $sformatf("port %0d still held %0.2f us after its clock became steady",
                                            port, ($realtime - steady_since) / MICROSECOND));
            reported = 1'b1;
          end
        end
      end
    end
  end

  // RECEIVE PORT RELEASE
  // A frame held for its port's release starts on the first rising receive clock edge after the
  // port's reset request falls. The request leaves a core_clk flop, so its fall is known half a
  // core cycle ahead from the clock monitor's next hold value. The reset synchronizer releases
  // the MAC three rx_clk edges after the request falls, when the first byte has just passed the
  // IDDR and the byte register, so that byte is the MAC input in its first cycle out of reset.
  logic final_checks = 1'b0;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_release
    assign frame_on_pins[port] = g_port[port].u_source.pin_index >= 0;

    logic armed      = 1'b0;
    logic checking   = 1'b0;
    logic reset_last = 1'b1;
    logic dv_last    = 1'b0;
    int   edges      = 0;

    always @(negedge core_clk) begin
      if (!g_port[port].u_source.release_wait) begin
        armed = 1'b0;
      end else if (!armed) begin
        if (!dut.rx_reset_request[port]) begin
          tb_error(ERROR_ACTION, $sformatf("port %0d: a frame waits for the port's release, but the port is open",
                                           port));
          g_port[port].u_source.release_time = $realtime;
          armed = 1'b1;
        end else if (!core_in_reset && dut.u_core.u_clock_monitor.port_hold[port]
                     && !dut.u_core.u_clock_monitor.hold_next[port]) begin
          if (inject_now(inject_frame_late)) g_port[port].u_source.release_delay = 8.0 * NANOSECOND;
          g_port[port].u_source.release_time = core_edge_time + core_period;
          armed    = 1'b1;
          checking = 1'b1;
          edges    = 0;
        end
      end
    end

    always @(posedge dut.g_port[port].u_rx_port.rx_clk) begin
      logic reset_now;
      logic dv_now;
      reset_now = dut.g_port[port].u_rx_port.rx_reset;
      dv_now    = dut.g_port[port].u_rx_port.rx_dv;
      if (checking && !reset_now) begin
        edges++;
        if (reset_last && dv_last) begin
          tb_error(ERROR_CHECK, $sformatf("port %0d: the frame held for the release was under way when the MAC left reset",
                                          port));
          checking = 1'b0;
        end else if (dv_now) begin
          if (edges != 1)
            tb_error(ERROR_CHECK, $sformatf("port %0d: the first byte of the frame held for the release reached the MAC %0d cycles after the reset ended",
                                            port, edges));
          else
            $display("TB port %0d: first preamble byte at the MAC in its first cycle after reset, %0.3f us",
                     port, $realtime / MICROSECOND);
          checking = 1'b0;
        end
      end
      reset_last = reset_now;
      dv_last    = dv_now;
    end

    always @(posedge final_checks) begin
      if (g_port[port].u_source.hold_for_release)
        tb_error(ERROR_ACTION, $sformatf("port %0d: the frame held for the port's release never started", port));
    end
  end

  // MANAGEMENT AND CORE RELEASE
  // The transfer placed after a management reset must have CS_N sampled low by the SPI slave on the
  // first mgmt_clk edge after the release, and the read placed after a core reset must reach the
  // register bridge on the first mgmt_clk edge after core_clk released the core.
  logic mgmt_boundary_armed = 1'b0;
  logic mgmt_reset_last     = 1'b1;
  logic cs_n_last           = 1'b1;
  int   mgmt_edges          = 0;
  logic core_boundary_armed = 1'b0;
  logic core_released       = 1'b0;
  int   core_release_edges  = 0;

  always @(posedge dut.u_clock_reset.mgmt_clk) begin
    logic reset_now;
    logic cs_n_now;
    reset_now = dut.u_clock_reset.mgmt_reset;
    cs_n_now  = spi_cs_n;
    if (mgmt_boundary_armed && !reset_now) begin
      mgmt_edges++;
      if (mgmt_reset_last && !cs_n_last) begin
        tb_error(ERROR_CHECK, "CS_N was low before the management reset ended");
        mgmt_boundary_armed = 1'b0;
      end else if (!cs_n_now) begin
        if (mgmt_edges != 1)
          tb_error(ERROR_CHECK, $sformatf("CS_N first sampled low %0d mgmt_clk cycles after the management reset ended",
                                          mgmt_edges));
        else
          $display("TB CS_N sampled low in the first mgmt_clk cycle after the management reset, %0.3f us",
                   $realtime / MICROSECOND);
        mgmt_boundary_armed = 1'b0;
      end
    end
    mgmt_reset_last = reset_now;
    cs_n_last       = cs_n_now;

    if (core_boundary_armed && dut.u_management.u_bridge.access_request) begin
      if (!core_released)
        tb_error(ERROR_CHECK, "the read meant for the first cycle after the core reset reached the bridge before it");
      else if (core_release_edges != 0)
        tb_error(ERROR_CHECK, $sformatf("the read reached the register bridge %0d mgmt_clk cycles after the core reset ended",
                                        core_release_edges + 1));
      else
        $display("TB read at the register bridge in the first mgmt_clk cycle after the core reset, %0.3f us",
                 $realtime / MICROSECOND);
      core_boundary_armed = 1'b0;
    end else if (core_released) begin
      core_release_edges++;
    end
  end

  always @(negedge core_in_reset) begin
    core_released      = core_boundary_armed;
    core_release_edges = 0;
  end

  // CORE RELEASE BY SPI
  // The SPI write that clears the core soft reset bit still holds the bus when the core leaves
  // reset, so no request can reach the bridge in the first cycle after that release. The read
  // placed in the next transfer is the earliest one. CS_N high for 200 ns, the CS_N set-up of 200 ns
  // and 24 command and address bits at 3 MHz put its last address bit 8.4 us, 210 mgmt_clk cycles,
  // after the write's last data bit, and both bits pass the same SCK synchronizer. The release is
  // counted in core_clk edges from the fall of core_soft_reset.
  localparam longint RELEASE_WRITE_TO_READ = 210;  // mgmt_clk edges from the write's issue to the read
  localparam longint RELEASE_STAGES        = 3;    // core_clk edges through the reset synchronizer

  logic    spi_release_armed     = 1'b0;
  longint  mgmt_edge_count       = 0;
  longint  release_write_edge    = -1;
  longint  soft_reset_fall_cycle = -1;
  longint  release_cycle         = -1;
  longint  release_mgmt_edge     = -1;
  realtime release_time          = 0.0;

  always @(posedge dut.u_clock_reset.mgmt_clk) begin
    mgmt_edge_count++;
    if (spi_release_armed) begin
      if (release_write_edge < 0 && dut.u_management.access_request && dut.u_management.access_write
          && dut.u_management.access_address == REG_SOFT_RESET)
        release_write_edge = mgmt_edge_count;

      if (dut.u_management.u_bridge.access_request) begin
        if (release_write_edge < 0 || release_cycle < 0)
          tb_error(ERROR_CHECK, "a core access reached the register bridge before the SPI write ended the core reset");
        else if (mgmt_edge_count - release_write_edge != RELEASE_WRITE_TO_READ)
          tb_error(ERROR_CHECK, $sformatf("the read after the core release reached the register bridge %0d mgmt_clk cycles after the write that ended the reset, not %0d",
                                          mgmt_edge_count - release_write_edge, RELEASE_WRITE_TO_READ));
        else
          $display("TB read at the register bridge %0d mgmt_clk cycles (%0.3f us) after the core left reset by SPI",
                   mgmt_edge_count - release_mgmt_edge, ($realtime - release_time) / MICROSECOND);
        spi_release_armed = 1'b0;
      end
    end
  end

  always @(negedge dut.u_clock_reset.core_soft_reset) begin
    if (spi_release_armed) soft_reset_fall_cycle = core_cycle;
  end

  always @(negedge core_in_reset) begin
    if (spi_release_armed && soft_reset_fall_cycle >= 0 && release_cycle < 0) begin
      release_cycle     = core_cycle;
      release_mgmt_edge = mgmt_edge_count;
      release_time      = $realtime;
      if (release_cycle - soft_reset_fall_cycle != RELEASE_STAGES)
        tb_error(ERROR_CHECK, $sformatf("the core left reset %0d core_clk edges after core_soft_reset fell, not %0d",
                                        release_cycle - soft_reset_fall_cycle, RELEASE_STAGES));
    end
  end

  // TRANSMIT FIFO OCCUPANCY
  // Cells are counted from their first beat written until the core sees them drained. That count
  // is never below the true FIFO level, and the scheduler's credits must keep it at four or less.
  int         tx_written [NUM_PORTS] = '{default: 0};
  int         tx_drained [NUM_PORTS] = '{default: 0};
  logic [2:0] tx_drained_last [NUM_PORTS] = '{default: '0};

  always @(posedge core_clk) begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      logic [2:0] drained_now;
      int         occupancy;

      drained_now = dut.u_core.tx_cells_drained[port];
      if (!dut.u_core.tx_open[port] || core_in_reset) begin
        tx_written[port] = 0;
        tx_drained[port] = 0;
      end else begin
        tx_drained[port] += int'(3'(drained_now - tx_drained_last[port]));
        if (dut.u_core.tx_write[port] && !dut.u_core.tx_write_beat.second) begin
          tx_written[port]++;
          last_activity = $realtime;
        end
        occupancy = tx_written[port] - tx_drained[port];
        if (tx_written[port] > 0 && inject_tx_credit) occupancy += 5;
        if (occupancy > TX_FIFO_CELLS)
          tb_error(ERROR_CHECK, $sformatf("port %0d: %0d cells written and not drained",
                                          port, occupancy));
      end
      tx_drained_last[port] = drained_now;
    end
  end

  // TRANSMIT FIFO LEVEL
  // The FIFO discards a write when it is full, so the check is on the level a write asks for, in
  // beats at two a cell, as the write side sees it.
  int tx_fifo_peak = 0;  // beats, any port

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_fifo_probe
    always @(posedge core_clk) begin
      int level;
      level = int'(dut.g_port[port].u_tx_port.u_tx_fifo.fill_level)
            + int'(dut.g_port[port].u_tx_port.u_tx_fifo.write_enable
                   && dut.g_port[port].u_tx_port.u_tx_fifo.write_open);
      if (core_in_reset) level = 0;
      if (level > tx_fifo_peak) tx_fifo_peak = level;
      if (level > 0 && inject_tx_fifo_level) level += 2 * 5;
      if (level > 2 * TX_FIFO_CELLS)
        tb_error(ERROR_CHECK, $sformatf("port %0d: transmit FIFO asked to hold %0d beats",
                                        port, level));
    end
  end

  // TRANSMIT FIFO RELEASE
  // A transmit FIFO's write side leaves reset closed. write_open (tx_open) comes from a synchronizer
  // that the same reset clears, so it is still low in the first core cycle after the release and
  // rises two edges later at the earliest. The scheduler registers tx_write from its own registered
  // copy of tx_open and the FIFO takes a write only while open, so no beat can be written in that cycle. It is checked at every
  // release of every port, the one after power-up included.
  int tx_releases = 0;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_tx_release
    logic reset_last = 1'b1;

    always @(posedge core_clk) begin
      logic reset_now;
      logic open_now;
      logic write_now;
      reset_now = dut.g_port[port].u_tx_port.u_tx_fifo.write_reset;
      if (reset_last && !reset_now) begin
        open_now  = dut.g_port[port].u_tx_port.u_tx_fifo.write_open;
        write_now = dut.g_port[port].u_tx_port.u_tx_fifo.write_enable;
        if (inject_now(inject_tx_open_early)) open_now = 1'b1;
        if (write_now)
          tb_error(ERROR_CHECK, $sformatf("port %0d: transmit FIFO written in its first core cycle out of reset",
                                          port));
        else if (open_now)
          tb_error(ERROR_CHECK, $sformatf("port %0d: transmit FIFO open in its first core cycle out of reset",
                                          port));
        tx_releases++;
      end
      reset_last = reset_now;
    end
  end

  // ADDRESS TABLE COMMAND WAIT
  int address_commands_seen = 0;
  int address_command_longest = 0;  // core cycles from command_valid to command_done
  int address_command_cycles = -1;

  always @(posedge core_clk) begin
    if (core_in_reset) begin
      address_command_cycles = -1;
    end else if (dut.u_core.u_address.command_valid) begin
      address_command_cycles = 0;
      address_commands_seen++;
    end else if (address_command_cycles >= 0) begin
      address_command_cycles++;
      if (dut.u_core.u_address.command_done) begin
        if (address_command_cycles > address_command_longest) address_command_longest = address_command_cycles;
        address_command_cycles = -1;
      end
    end
  end

  // INTERRUPT
  // Nothing may pull irq_n low while every interrupt is disabled.
  logic [4:0] irq_enable = '0;

  always @(negedge irq_n) begin
    if (model_started && irq_enable == '0)
      tb_error(ERROR_REGISTER, "irq_n low with every interrupt disabled");
  end

  // REGISTER ACCESS
  // The status byte of a transfer reports the access before it, so each access is judged when the
  // next transfer ends. A strict access must be neither answered not ready nor timed out.
  logic        previous_pending = 1'b0;
  logic        previous_strict  = 1'b0;
  logic [15:0] previous_address = '0;
  logic        expect_running   = 1'b0;  // PLL locked and core ready are expected in the status
  logic        expect_not_ready = 1'b0;  // for the next access
  logic        expect_timed_out = 1'b0;
  logic        previous_not_ready = 1'b0;
  logic        previous_timed_out = 1'b0;
  int          register_accesses = 0;
  logic        spi_in_use = 1'b0;  // the interrupt handler of the bring-up shares the bus

  task automatic register_access(input logic write, input logic [15:0] address,
                                 input logic [31:0] write_data, output logic [31:0] read_data,
                                 input logic strict, input int hold_index = -1);
    logic [7:0] status;

    while (spi_in_use) @(negedge spi_in_use);
    spi_in_use = 1'b1;
    u_spi.transfer(write, address, write_data, read_data, status, 1'b0, hold_index);
    register_accesses++;
    if (previous_pending && inject_now(inject_spi_status)) status[0] = ~status[0];

    if (previous_pending && previous_not_ready && inject_now(inject_ready_status)) status[0] = 1'b0;
    if (previous_pending && previous_not_ready && status[1:0] != 2'b01)
      tb_error(ERROR_REGISTER, $sformatf("access to 0x%04h not answered not ready, status byte %02h",
                                         previous_address, status));
    if (previous_pending && previous_timed_out && inject_now(inject_timeout_status)) status[1] = 1'b0;
    if (previous_pending && previous_timed_out && status[1:0] != 2'b10)
      tb_error(ERROR_REGISTER, $sformatf("access to 0x%04h not ended by the timeout, status byte %02h",
                                         previous_address, status));
    if (previous_pending && status[1:0] != 2'b00) begin
      if (previous_strict)
        tb_error(ERROR_REGISTER, $sformatf("access to 0x%04h %s", previous_address,
                                           status[1] ? "timed out" : "answered not ready"));
      else
        $display("TB access to 0x%04h %s at %0.3f us", previous_address,
                 status[1] ? "timed out" : "answered not ready", $realtime / MICROSECOND);
    end
    if (expect_running && status[7:6] != 2'b11)
      tb_error(ERROR_REGISTER, $sformatf("status byte %02h with the PLL locked and the core ready",
                                         status));

    previous_pending   = 1'b1;
    previous_strict    = strict;
    previous_address   = address;
    previous_not_ready = expect_not_ready;
    previous_timed_out = expect_timed_out;
    expect_not_ready   = 1'b0;
    expect_timed_out   = 1'b0;
    spi_in_use         = 1'b0;
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data,
                                input logic strict = 1'b1);
    logic [31:0] unused;

    // The write takes effect at its last data bit, before the transfer ends, so both sets of
    // enables count while it is under way.
    if (address == REG_IRQ_ENABLE) irq_enable |= data[4:0];
    register_access(1'b1, address, data, unused, strict);
    if (address == REG_IRQ_ENABLE) irq_enable = data[4:0];
    if (address == REG_SOFT_RESET && data[31]) irq_enable = '0;
    if (address == REG_SOFT_RESET) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        logic held;
        held = !data[31] && data[16 + port];
        if (soft_reset_ports[port] && !held) soft_reset_clear[port] = $realtime;
        soft_reset_ports[port] = held;
      end
    end
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] data,
                               input logic strict = 1'b1);
    register_access(1'b0, address, '0, data, strict);
  endtask

  // Reading STATUS settles the verdict on the access before it.
  task automatic register_settle();
    logic [31:0] unused;
    register_read(REG_STATUS, unused, 1'b1);
  endtask

  // CORE READY OVER SPI
  task automatic wait_core_ready(output logic ready);
    logic [31:0] value;
    ready = 1'b0;
    while (!ready && !timed_out) begin
      register_read(REG_STATUS, value, 1'b1);
      if (value[31:4] != '0) begin
        tb_error(ERROR_REGISTER, $sformatf("STATUS reads 0x%08h", value));
        return;
      end
      ready = value[1:0] == 2'b11;
    end
  endtask

  // PHY SET-UP OVER MDIO
  localparam logic [15:0] PHY_ADVERTISE  = 16'h0001;
  localparam logic [15:0] PHY_GIGABIT    = 16'h0200;
  localparam logic [15:0] PHY_CONTROL    = 16'h1340;
  localparam logic [15:0] CLOCK_STOP_BIT = 16'h0400;
  localparam int          MDIO_POLLS     = 20;

  task automatic mdio_command(input logic read, input int phy, input int index,
                              input logic [15:0] write_data, output logic [15:0] read_data);
    logic [31:0] value;
    int          polls;
    register_write(REG_MDIO_COMMAND, {5'd0, read, 5'(phy), 5'(index), write_data});
    polls = 0;
    do begin
      register_read(REG_MDIO_COMMAND, value);
      polls++;
    end while (value[31] && polls < MDIO_POLLS && !timed_out);
    if (value[31])
      tb_error(ERROR_MDIO, $sformatf("MDIO_COMMAND still busy after %0d polls", polls));
    read_data = value[15:0];
  endtask

  task automatic phy_setup(input int mask, input bit discard_check = 1'b1);
    logic [15:0] value;
    logic [15:0] unused;
    int          transactions_before;

    for (int phy = 0; phy < NUM_PORTS; phy++) begin
      if (!mask[phy]) continue;
      mdio_command(1'b0, phy, 4, PHY_ADVERTISE, unused);
      mdio_command(1'b0, phy, 9, PHY_GIGABIT, unused);
      mdio_command(1'b0, phy, 13, 16'h0003, unused);
      mdio_command(1'b0, phy, 14, 16'h0000, unused);
      mdio_command(1'b0, phy, 13, 16'h4003, unused);
      mdio_command(1'b1, phy, 14, 16'h0000, value);
      mdio_command(1'b0, phy, 14, value & ~CLOCK_STOP_BIT, unused);
      if (!discard_check) begin
        mdio_command(1'b0, phy, 0, PHY_CONTROL, unused);
        continue;
      end

      // A command written while the last one runs must be discarded.
      transactions_before = u_phys.transactions;
      register_write(REG_MDIO_COMMAND, {5'd0, 1'b0, 5'(phy), 5'd0, PHY_CONTROL});
      register_write(REG_MDIO_COMMAND, {5'd0, 1'b0, 5'(phy), 5'd4, 16'hFFFF});
      mdio_command(1'b1, phy, 2, 16'h0000, unused);
      if (u_phys.transactions != transactions_before + 2)
        tb_error(ERROR_MDIO, $sformatf("PHY %0d saw %0d transactions for two commands, one of them written while busy",
                                       phy, u_phys.transactions - transactions_before));
    end

    if (mask[0] && inject_phy_register) u_phys.registers[0][4] = 16'h01E1;

    for (int phy = 0; phy < NUM_PORTS; phy++) begin
      if (!mask[phy]) continue;
      if (u_phys.registers[phy][4] != PHY_ADVERTISE || u_phys.registers[phy][9] != PHY_GIGABIT
          || u_phys.pcs_control[phy] != (u_phys.PCS_CONTROL_RESET & ~CLOCK_STOP_BIT)
          || u_phys.last_write[phy][0] != PHY_CONTROL || u_phys.write_count[phy][0] != 1)
        tb_error(ERROR_MDIO, $sformatf("PHY %0d after set-up: 4 = %04h, 9 = %04h, 3.0 = %04h, last write of 0 = %04h (%0d writes)",
                                       phy, u_phys.registers[phy][4], u_phys.registers[phy][9],
                                       u_phys.pcs_control[phy], u_phys.last_write[phy][0],
                                       u_phys.write_count[phy][0]));
    end
    $display("TB PHY set-up done at %0.3f us, %0d MDIO transactions", $realtime / MICROSECOND,
             u_phys.transactions);
  endtask

  // TRANSMIT PIN COUNT
  // The port of the placed transmit resets is sampled at its pins as the sink does and counted by
  // the rules of TX_FRAMES, TX_OCTETS and TX_ERRORS. Every frame of that scenario is good, so a
  // frame whose last byte reached the pins ends with its own FCS and a cut one does not.
  localparam int          TX_FRAMES_INDEX  = 14;
  localparam int          TX_OCTETS_INDEX  = 15;
  localparam int          TX_ERRORS_INDEX  = 16;
  localparam logic [31:0] CRC_RESIDUE      = 32'hDEBB20E3;
  localparam realtime     PIN_SAMPLE_DELAY = 2.0 * NANOSECOND;

  int      tally_port      = -1;
  int      pin_frames      = 0;
  longint  pin_octets      = 0;
  int      pin_errors      = 0;
  int      pin_starts      = 0;
  int      pin_ends        = 0;
  realtime pin_start_time  = 0.0;   // TXC edge of the first preamble byte
  realtime pin_last_time   = 0.0;   // TXC edge of the last byte with TX_EN
  int      pin_last_bytes  = 0;     // after the SFD in the frame that ended last, -1 without one
  logic    pin_last_whole  = 1'b0;
  realtime placed_sample   = -1.0;  // mgmt_clk edge that is to sample SCK high
  realtime placed_mac_time = -1.0;  // first tx_clk edge on which the MAC sees the reset

  function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] value);
    crc = crc ^ {24'd0, value};
    for (int bit_index = 0; bit_index < 8; bit_index++)
      crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    return crc;
  endfunction

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_pin_count
    initial begin
      realtime     edge_time;
      logic [3:0]  low_nibble;
      logic [7:0]  value;
      logic        en;
      logic        er;
      logic        active;
      logic        frame_error;
      int          bytes;
      logic [31:0] crc;

      wait (model_started);
      active = 1'b0;
      bytes  = -1;
      crc    = '1;
      frame_error = 1'b0;
      if (tally_port == port) forever begin
        @(posedge rgmii_txc[port]);
        edge_time = $realtime;
        #(PIN_SAMPLE_DELAY);
        low_nibble = rgmii_txd[4*port +: 4];
        en         = rgmii_tx_ctl[port];
        @(negedge rgmii_txc[port]);
        #(PIN_SAMPLE_DELAY);
        value = {rgmii_txd[4*port +: 4], low_nibble};
        er    = rgmii_tx_ctl[port] ^ en;

        if (en && !active) begin
          active         = 1'b1;
          bytes          = -1;
          crc            = '1;
          frame_error    = 1'b0;
          pin_start_time = edge_time;
          pin_starts++;
        end
        if (en) begin
          frame_error   = frame_error | er;
          pin_last_time = edge_time;
          if (bytes >= 0) begin
            bytes++;
            crc = crc_byte(crc, value);
          end else if (value == 8'hD5) begin
            bytes = 0;
          end
        end else if (active) begin
          active         = 1'b0;
          pin_last_bytes = bytes;
          pin_last_whole = bytes > 0 && crc == CRC_RESIDUE && !frame_error;
          if (bytes > 0) pin_octets += longint'(bytes);
          if (pin_last_whole) pin_frames++;
          else pin_errors++;
          pin_ends++;
        end
      end
    end

    initial begin
      wait (model_started);
      if (tally_port == port) forever begin
        @(posedge tx_clk);
        if (placed_sample >= 0.0 && placed_mac_time < 0.0 && dut.g_port[port].u_tx_port.u_tx_mac.reset)
          placed_mac_time = $realtime;
      end
    end
  end

  // TRANSMIT RESET PLACED ON THE PINS
  // The SOFT_RESET write of the transmit bit waits before its last rising SCK edge, and that edge
  // is placed from the start of a frame on the port's pins. The write takes effect a fixed number
  // of mgmt_clk cycles after the edge that samples SCK high, and tx_clk is locked to mgmt_clk at
  // five cycles to one, so a reset can land on every fifth tx_clk edge. Its delay from the
  // sampling edge is measured at the pins by the first placement of a run, which is in mid-frame,
  // and is kept for each of the eight core_clk phases that a mgmt_clk edge can have, because the
  // reset may reach the MAC through the transmit FIFO's handshake with the core domain, whose delay
  // then differs by a tx_clk cycle or two between phases. A placement at the frame's last byte or
  // after it that lands elsewhere is tried again on a later frame.
  localparam int      LAST_WRITE_BIT   = 55;
  localparam realtime BYTE_TIME        = 8.0 * NANOSECOND;
  localparam realtime SCK_AFTER_EDGE   = 5.0 * NANOSECOND;
  localparam realtime FIRST_GUESS      = 0.5 * MICROSECOND;   // delay taken by the first placement
  localparam int      PLACEMENT_FRAMES = 30;                   // frames one try may let pass
  localparam int      PLACEMENT_TRIES  = 8;
  localparam realtime FRAME_WAIT       = 100.0 * MICROSECOND;

  realtime     mgmt_edge_time    = 0.0;
  realtime     mgmt_period       = 2.0 * REF_HALF_PS;
  realtime     first_delay       = -1.0;                 // from the first placement
  realtime     landing_delay [8] = '{default: -1.0};     // sampling edge to the reset's last byte, by phase
  realtime     mac_to_last       = 0.0;                  // the MAC's reset edge to the last byte on the pins
  int          placed_edges      = -1;                   // mgmt_clk edges since the sampling edge
  int          placed_effect     = -1;                   // of them, the one that loaded tx_soft_reset
  logic        placed_write_busy = 1'b0;
  logic [31:0] placed_unused;
  int          placements [3]    = '{default: 0};        // in mid-frame, at the last byte, after it
  int          placement_misses  = 0;

  always @(posedge dut.u_clock_reset.mgmt_clk) begin
    mgmt_period    = $realtime - mgmt_edge_time;
    mgmt_edge_time = $realtime;
    if (placed_sample >= 0.0 && placed_effect < 0 && $realtime > placed_sample - NANOSECOND) begin
      placed_edges++;
      if (dut.u_clock_reset.tx_soft_reset) placed_effect = placed_edges - 1;
    end
  end

  function automatic int core_phase(realtime edge_time);
    realtime offset;
    offset = edge_time - core_edge_time;
    offset = offset - $floor(offset / core_period) * core_period;
    return $rtoi($floor(offset * 8.0 / core_period + 0.5)) % 8;
  endfunction

  function automatic realtime abs_time(realtime value);
    return value < 0.0 ? -value : value;
  endfunction

  // A phase not yet seen takes the delay of the nearest phase that has been
  function automatic realtime delay_at(realtime edge_time);
    int phase;
    if (first_delay < 0.0) return FIRST_GUESS;
    phase = core_phase(edge_time);
    for (int distance = 0; distance <= 4; distance++) begin
      if (landing_delay[(phase + distance) % 8] >= 0.0) return landing_delay[(phase + distance) % 8];
      if (landing_delay[(phase + 8 - distance) % 8] >= 0.0) return landing_delay[(phase + 8 - distance) % 8];
    end
    return first_delay;
  endfunction

  task automatic place_tx_reset(input int port, input int length, input int carried);
    realtime hold_from;
    realtime frame_start;
    realtime frame_last;      // TXC edge of the frame's own last byte
    realtime target;
    realtime sample;
    realtime landing;         // TXC edge of the last byte that the reset lets reach the pins
    int      planned;
    int      starts;
    int      ends;
    int      passed;
    int      kind;
    int      mac_edges;
    logic    placed;
    logic    landed;
    logic    cut;
    string   fcs_note;

    kind = carried < length - 1 ? 0 : carried == length - 1 ? 1 : 2;
    if (kind != 0 && first_delay < 0.0) begin
      tb_error(ERROR_ACTION, "the first transmit reset placed in a run must be in mid-frame");
      return;
    end

    landed = 1'b0;
    for (int attempt = 0; attempt < PLACEMENT_TRIES && !landed && !timed_out; attempt++) begin
      // Write held before its last SCK edge
      while (spi_in_use) @(negedge spi_in_use);
      hold_from           = $realtime + u_spi.WRITE_LEAD_PS;
      u_spi.hold_released = 1'b0;
      placed_write_busy   = 1'b1;
      fork
        begin
          register_access(1'b1, REG_SOFT_RESET, 32'h2, placed_unused, 1'b0, LAST_WRITE_BIT);
          placed_write_busy = 1'b0;
        end
      join_none

      // A frame whose start allows the placement
      placed = 1'b0;
      passed = 0;
      starts = pin_starts;
      while (!placed && !timed_out) begin
        realtime deadline;
        realtime first_edge;
        deadline = $realtime + FRAME_WAIT;
        while (pin_starts == starts && !timed_out && $realtime < deadline) #(BYTE_TIME);
        if (pin_starts == starts) begin
          tb_error(ERROR_ACTION, $sformatf("port %0d: no frame came for the transmit reset placed at byte %0d",
                                           port, carried));
          break;
        end
        starts      = pin_starts;
        ends        = pin_ends;
        frame_start = pin_start_time;
        frame_last  = frame_start + real'(7 + length) * BYTE_TIME;
        target      = frame_start + real'(7 + carried) * BYTE_TIME;

        // Candidate mgmt_clk edges. One in mid-frame goes to a core_clk phase not yet seen where it
        // can. One at the frame's end must reach the target exactly, and after three frames without
        // such an edge it goes to an unseen phase whose guess lands within five bytes.
        sample     = -1.0;
        first_edge = mgmt_edge_time
                   + $ceil((target - delay_at(target) - 2.0 * mgmt_period - mgmt_edge_time) / mgmt_period)
                     * mgmt_period;
        begin
          realtime earliest;
          realtime unseen;
          realtime nearest;
          earliest = -1.0;
          unseen   = -1.0;
          nearest  = -1.0;
          for (int step = 0; step < 5; step++) begin
            realtime edge_time;
            realtime reach;
            logic    seen;
            edge_time = first_edge + real'(step) * mgmt_period;
            reach     = edge_time + delay_at(edge_time);
            seen      = landing_delay[core_phase(edge_time)] >= 0.0;
            if (edge_time - mgmt_period + SCK_AFTER_EDGE < hold_from
                || edge_time - mgmt_period + SCK_AFTER_EDGE < $realtime + NANOSECOND)
              continue;
            if (reach > target - NANOSECOND) begin
              if (earliest < 0.0) earliest = edge_time;
              if (!seen && unseen < 0.0) unseen = edge_time;
            end
            if (kind != 0 && reach > target - NANOSECOND && reach < target + NANOSECOND && sample < 0.0)
              sample = edge_time;
            if (!seen && first_delay >= 0.0 && abs_time(reach - target) < 5.5 * BYTE_TIME
                && (nearest < 0.0 || abs_time(reach - target) < abs_time(nearest + delay_at(nearest) - target)))
              nearest = edge_time;
          end
          if (kind == 0) sample = unseen >= 0.0 ? unseen : earliest;
          else if (sample < 0.0 && passed >= 3) sample = nearest;
        end
        if (sample < 0.0) begin
          passed++;
          if (passed > PLACEMENT_FRAMES) begin
            tb_error(ERROR_ACTION, $sformatf("port %0d: %0d frames passed and none allowed the transmit reset at byte %0d",
                                             port, passed, carried));
            break;
          end
          continue;
        end
        planned = $rtoi($floor((sample + delay_at(sample) - frame_start) / BYTE_TIME + 0.5)) - 7;

        // SCK edge placed, then the frame's end at the pins
        placed          = 1'b1;
        placed_sample   = sample;
        placed_edges    = -1;
        placed_effect   = -1;
        placed_mac_time = -1.0;
        /* verilator lint_off ZERODLY */
        #(sample - mgmt_period + SCK_AFTER_EDGE - $realtime);
        /* verilator lint_on ZERODLY */
        u_spi.hold_released = 1'b1;
        wait (pin_ends != ends || timed_out);
        while ((placed_effect < 0 || placed_mac_time < 0.0) && $realtime < sample + MICROSECOND && !timed_out)
          #(BYTE_TIME);
        if (timed_out) break;
        if (placed_effect < 0 || placed_mac_time < 0.0) begin
          tb_error(ERROR_CHECK, $sformatf("port %0d: the placed SOFT_RESET write reached %s", port,
                                          placed_effect < 0 ? "no tx_soft_reset" : "no transmit MAC"));
          break;
        end
        mac_edges = $rtoi($ceil((placed_mac_time - sample - real'(placed_effect) * mgmt_period) / BYTE_TIME - 0.01));
        fcs_note  = pin_last_whole ? " and its FCS" : "";
        cut       = pin_last_bytes < length;

        // First placement, and the byte loaded on the edge before the reset still on the pins
        if (first_delay < 0.0) begin
          if (!cut) begin
            tb_error(ERROR_ACTION, $sformatf("port %0d: the first transmit reset placed missed its frame", port));
            break;
          end
          mac_to_last = pin_last_time - placed_mac_time;
          first_delay = pin_last_time - sample;
          $display("TB port %0d: SOFT_RESET took effect %0d mgmt_clk cycles after the edge that sampled SCK high, the MAC took the reset on the tx_clk edge %0d after that, and the last byte reached the pins %0.1f ns after the sampling edge",
                   port, placed_effect, mac_edges, first_delay / NANOSECOND);
          if (mac_to_last > NANOSECOND || mac_to_last < -NANOSECOND)
            tb_error(ERROR_CHECK, $sformatf("port %0d: the last byte of a frame cut by a transmit reset reached the pins %0.1f ns %s the MAC's reset edge, not on it",
                                            port, (mac_to_last < 0.0 ? -mac_to_last : mac_to_last) / NANOSECOND,
                                            mac_to_last < 0.0 ? "before" : "after"));
        end
        landing = placed_mac_time + mac_to_last;
        landing_delay[core_phase(sample)] = landing - sample;

        $display("TB port %0d: transmit reset placed at byte %0d of the frame that started on the pins at %0.3f us, landed at byte %0d, and the pins carried %0d of its %0d bytes%s",
                 port, planned, frame_start / MICROSECOND,
                 $rtoi($floor((landing - frame_start) / BYTE_TIME + 0.5)) - 7, pin_last_bytes, length, fcs_note);

        // Pins against the MAC
        if (landing < frame_last - NANOSECOND
            ? !cut || pin_last_time > landing + NANOSECOND || pin_last_time < landing - NANOSECOND
            : cut || !pin_last_whole)
          tb_error(ERROR_CHECK, $sformatf("port %0d: the pins carried %0d bytes%s of the frame, but the MAC took the reset at byte %0d",
                                          port, pin_last_bytes, fcs_note,
                                          $rtoi($floor((landing - frame_start) / BYTE_TIME + 0.5)) - 7));

        case (kind)
          0:       landed = cut && pin_last_bytes < length - 1;
          1:       landed = pin_last_bytes == length - 1;
          default: landed = !cut && landing < frame_last + NANOSECOND && landing > frame_last - NANOSECOND;
        endcase
        if (landed) placements[kind]++;
        else placement_misses++;
      end

      // Reset released
      if (!placed) u_spi.hold_released = 1'b1;
      wait (!placed_write_busy || timed_out);
      placed_sample = -1.0;
      register_write(REG_SOFT_RESET, 32'h0, 1'b0);
      if (!placed) break;
    end

    if (!landed && !timed_out)
      tb_error(ERROR_CHECK, $sformatf("port %0d: no transmit reset landed at byte %0d of a frame of %0d bytes",
                                      port, carried, length));
  endtask

  task automatic compare_tx_counters(input int port);
    int          indices [3] = '{TX_FRAMES_INDEX, TX_OCTETS_INDEX, TX_ERRORS_INDEX};
    string       names [3]   = '{"TX_FRAMES", "TX_OCTETS", "TX_ERRORS"};
    longint      counted [3];
    logic [31:0] low;
    logic [31:0] high;
    int          address;

    counted = '{longint'(pin_frames), pin_octets, longint'(pin_errors)};
    foreach (indices[index]) begin
      address = int'(REG_PORT_COUNTERS) + 256 * port + 8 * indices[index];
      register_read(16'(address), low);
      void'(model_register_read(address, int'(low)));
      register_read(16'(address + 4), high);
      void'(model_register_read(address + 4, int'(high)));
      if ({high, low} != 64'(counted[index]))
        tb_error(ERROR_REGISTER, $sformatf("port %0d: %s reads %0d, the pins carried %0d", port, names[index],
                                           {high, low}, counted[index]));
    end
    $display("TB port %0d: the pins carried %0d frames whole, %0d cut and %0d octets after the SFD, with %0d transmit resets landed in mid-frame, %0d at the last byte, %0d after it and %0d elsewhere",
             port, pin_frames, pin_errors, pin_octets, placements[0], placements[1], placements[2],
             placement_misses);
  endtask

  // SCHEDULED ACTIONS
  int  quiescence_actions [$];
  logic actions_finished = 1'b0;

  task automatic wait_quiet();
    while (!timed_out && $realtime - last_activity < QUIET_TIME) #(MICROSECOND);
  endtask

  // A stop still armed when the next action for its port is due never found its event.
  task automatic drop_trigger(input int port);
    if (trigger_action[port] < 0) return;
    tb_error(ERROR_ACTION, $sformatf("port %0d: %s of frame %0d never happened", port,
                                     action_name(trigger_kind[port]), trigger_frame[port]));
    trigger_action[port] = -1;
  endtask

  task automatic do_action(input int index);
    longint      time_ns;
    int          kind;
    int          port;
    int          address;
    int          data;
    logic [31:0] value;

    model_action(index, time_ns, kind, port, address, data);
    if (kind >= ACTION_RX_CLOCK_STOP && kind != ACTION_PLL_UNLOCK && kind != ACTION_WAIT_IDLE
        && (port < 0 || port >= NUM_PORTS)) begin
      tb_error(ERROR_ACTION, $sformatf("action %0d (%s) names port %0d", index, action_name(kind),
                                       port));
      return;
    end
    $display("TB action %0d at %0.3f us: %s, port %0d, address 0x%04h, data 0x%08h", index,
             $realtime / MICROSECOND, action_name(kind), port, 16'(address), data);

    case (kind)
      ACTION_SPI_WRITE: begin
        expect_not_ready = port == 1;
        register_write(16'(address), data, 1'b0);
        model_action_done(index);
      end
      ACTION_SPI_AT_MGMT_RESET_END: begin
        logic [31:0] unused;
        logic [7:0]  status;
        wait (dut.u_clock_reset.mgmt_reset === 1'b1 || timed_out);
        wait (dut.u_clock_reset.mgmt_reset === 1'b0 || timed_out);
        mgmt_boundary_armed = 1'b1;
        mgmt_edges          = 0;
        #(NANOSECOND);
        if (inject_now(inject_cs_late)) #(40.0 * NANOSECOND);
        u_spi.transfer(1'b1, 16'(address), data, unused, status, 1'b1);
        previous_pending = 1'b0;
        model_action_done(index);
      end
      ACTION_SPI_AT_CORE_RESET_END: begin
        core_boundary_armed = 1'b1;
        core_released       = 1'b0;
        u_spi.hold_released = 1'b0;
        fork
          begin
            @(posedge dut.u_clock_reset.lock_count[8]);
            #(NANOSECOND);
            if (inject_now(inject_request_late)) #(40.0 * NANOSECOND);
            u_spi.hold_released = 1'b1;
          end
        join_none
        expect_not_ready = 1'b1;
        register_access(1'b0, 16'(address), '0, value, 1'b0, 23);
        if (value != data)
          tb_error(ERROR_REGISTER, $sformatf("read of 0x%04h after the core reset gave 0x%08h, expected 0x%08h",
                                             16'(address), value, data));
        model_action_done(index);
      end
      ACTION_SPI_AFTER_CORE_RELEASE: begin
        logic [31:0] status_value;
        expect_running = 1'b0;

        // Starting 5 ns after a mgmt_clk edge fixes the phase of every SCK edge that follows, so
        // the cycle count from the write to the read is exact.
        @(posedge dut.u_clock_reset.mgmt_clk);
        #(5.0 * NANOSECOND);
        spi_release_armed     = 1'b1;
        release_write_edge    = -1;
        soft_reset_fall_cycle = -1;
        release_cycle         = -1;
        register_write(REG_SOFT_RESET, 32'h0);
        if (inject_release_read_late) #(40.0 * NANOSECOND);
        expect_not_ready = 1'b1;
        register_read(16'(address), value, 1'b0);
        if (value != data)
          tb_error(ERROR_REGISTER, $sformatf("read of 0x%04h after the core release by SPI gave 0x%08h, expected 0x%08h",
                                             16'(address), value, data));
        register_read(REG_STATUS, status_value, 1'b0);
        if (status_value[3:2] != 2'b01)
          tb_error(ERROR_REGISTER, $sformatf("STATUS reads 0x%08h after a read answered not ready while the core initialises",
                                             status_value));
        model_action_done(index);
      end
      ACTION_REFERENCE_WANDER: begin
        expect_running = 1'b0;
        fork
          reference_wander(real'(data) * NANOSECOND);
        join_none
        model_action_done(index);
      end
      ACTION_SPI_READ_TIMED_OUT: begin
        logic [31:0] status_value;
        wait (dut.u_clock_reset.pll_lock === 1'b0 || timed_out);
        expect_timed_out = 1'b1;
        register_read(16'(address), value, 1'b0);
        if (value != data)
          tb_error(ERROR_REGISTER, $sformatf("read of 0x%04h that timed out gave 0x%08h, expected 0x%08h",
                                             16'(address), value, data));
        if (irq_enable[3] && irq_n !== 1'b0)
          tb_error(ERROR_REGISTER, "irq_n high after a core access timed out with its interrupt enabled");
        register_read(REG_STATUS, status_value, 1'b0);
        if (status_value[3:2] != 2'b10)
          tb_error(ERROR_REGISTER, $sformatf("STATUS reads 0x%08h after a core access timed out", status_value));
        model_action_done(index);
      end
      ACTION_SPI_READ_EXPECT: begin
        register_read(16'(address), value, 1'b0);
        if (value != data)
          tb_error(ERROR_REGISTER, $sformatf("read of 0x%04h gave 0x%08h, expected 0x%08h",
                                             16'(address), value, data));
        model_action_done(index);
      end
      ACTION_SPI_READ_MODEL: begin
        register_read(16'(address), value, 1'b0);
        if (16'(address) == REG_AT_RESULT && inject_now(inject_at_result)) value[0] = ~value[0];
        if (address >= 'h2000 && address < 'h3000)
          $display("TB read of 0x%04h gave 0x%08h", 16'(address), value);
        void'(model_register_read(address, value));
        model_action_done(index);
      end
      ACTION_RX_CLOCK_STOP: begin
        drop_trigger(port);
        clock_mode[port] = CLOCK_STOP;
        port_clock_stopped[port] = 1'b1;
        model_action_done(index);
      end
      ACTION_RX_CLOCK_START: begin
        drop_trigger(port);
        if (data > 1000 || data < -1000)
          tb_error(ERROR_SETUP, $sformatf("port %0d: clock offset %0d ppm x 10 outside +/-100 ppm",
                                          port, data));
        clock_ppm[port]  = data;
        clock_mode[port] = CLOCK_RUN;
        model_action_done(index);
      end
      ACTION_RX_CLOCK_25MHZ: begin
        drop_trigger(port);
        clock_mode[port] = CLOCK_SLOW;
        model_action_done(index);
      end
      ACTION_PLL_UNLOCK: begin
        expect_running = 1'b0;
        fork
          pll_unlock(real'(data) * NANOSECOND);
        join_none
        model_action_done(index);
      end
      ACTION_TX_RESET_ON_PINS: begin
        place_tx_reset(port, address, data);
        model_action_done(index);
      end
      ACTION_TX_COUNTERS_AT_PINS: begin
        compare_tx_counters(port);
        model_action_done(index);
      end
      ACTION_WAIT_IDLE: begin
        wait_quiet();
        model_action_done(index);
      end
      ACTION_STOP_FIRST_CELL, ACTION_STOP_BETWEEN_BEATS, ACTION_STOP_LAST_CELL,
      ACTION_STOP_BACK_TO_BACK, ACTION_STOP_IPV6_WALK: begin
        drop_trigger(port);
        trigger_kind[port]   = kind;
        trigger_frame[port]  = data;
        trigger_action[port] = index;
      end
      default: tb_error(ERROR_ACTION, $sformatf("action %0d has unknown kind %0d", index, kind));
    endcase

    // Any reset or unlock may have been caused, so the status byte is not judged until the next
    // readiness poll.
    if (kind == ACTION_SPI_WRITE && 16'(address) == REG_SOFT_RESET) expect_running = 1'b0;
  endtask

  // Times count from the start of traffic. An SPI write is started early so that its last data
  // bit, where the write is issued, falls at its time.
  task automatic run_actions();
    int count;
    count = model_action_count();
    for (int index = 0; index < count && !timed_out; index++) begin
      longint time_ns;
      int     kind;
      int     port;
      int     address;
      int     data;
      realtime due;

      model_action(index, time_ns, kind, port, address, data);
      if (time_ns < 0) begin
        quiescence_actions.push_back(index);
        continue;
      end
      due = traffic_start + real'(time_ns) * NANOSECOND;
      if (kind == ACTION_SPI_WRITE) due -= u_spi.WRITE_LEAD_PS;
      if (due > $realtime) #(due - $realtime);
      do_action(index);
    end
    actions_finished = 1'b1;
  endtask

  // FINAL READS
  task automatic read_counters(input int ports);
    logic [31:0] low;
    logic [31:0] high;

    for (int port = -1; port < NUM_PORTS; port++) begin
      int base;
      int count;
      if (port >= 0 && !ports[port]) continue;
      base  = port < 0 ? int'(REG_SWITCH_COUNTERS) : int'(REG_PORT_COUNTERS) + 256 * port;
      count = port < 0 ? SWITCH_COUNTERS : PORT_COUNTERS;
      for (int index = 0; index < count && !timed_out; index++) begin
        register_read(16'(base + 8 * index), low);
        register_read(16'(base + 8 * index + 4), high);
        if (inject_now(inject_counter)) low = low + 1;
        void'(model_counter_check(port, index, int'(low), int'(high)));
      end
    end
  endtask

  task automatic read_registers();
    logic [15:0] addresses [6] = '{REG_FREE_CELLS, REG_FREE_FRAMES, REG_SHARED_FREE,
                                   REG_FLOW_COUNT, REG_ADDRESS_COUNT, REG_PORT_CLOCK_STATUS};
    logic [31:0] value;
    foreach (addresses[index]) begin
      register_read(addresses[index], value);
      if (addresses[index] == REG_FREE_CELLS && inject_free_cells) value = value - 1;
      void'(model_register_read(int'(addresses[index]), int'(value)));
    end
  endtask

  task automatic check_idle();
    int free_cells;
    int free_frames;
    int shared_free;

    free_cells  = int'(dut.u_core.u_buffer.free_cell_count);
    free_frames = int'(dut.u_core.u_egress.free_frame_count);
    shared_free = int'(dut.u_core.u_buffer.shared_free_count);
    if (inject_idle) free_cells = free_cells - 1;

    model_buffer_idle(free_cells, free_frames, shared_free);

    if (free_cells != NUM_CELLS)
      tb_error(ERROR_IDLE, $sformatf("%0d free cells after the drain", free_cells));
    if (free_frames != NUM_FRAMES)
      tb_error(ERROR_IDLE, $sformatf("%0d free frame numbers after the drain", free_frames));
    if (shared_free != SHARED_CELLS)
      tb_error(ERROR_IDLE, $sformatf("%0d free shared cells after the drain", shared_free));
    for (int port = 0; port < NUM_PORTS; port++)
      if (dut.u_core.u_buffer.port_cell_count[port] != 0)
        tb_error(ERROR_IDLE, $sformatf("port %0d still charged with %0d cells", port,
                                       dut.u_core.u_buffer.port_cell_count[port]));
  endtask

  // BRING-UP
  // The bring_up scenario takes the switch from configuration to traffic over SPI alone, step by
  // step and with the polls of "Bring-up" in the switch interface document. The PHY of the late
  // port links only once its set-up is done, so that port's clock starts during the sequence and
  // leaves IRQ_STATUS bit 1 set for the clear ahead of IRQ_ENABLE.
  localparam realtime FIRST_ACCESS     = 50.0 * MICROSECOND;  // the management reset ends at 41 us
  localparam realtime CORE_READY_BOUND = 20.0 * MICROSECOND;  // after the read that shows the lock
  localparam realtime CLOCK_STATUS_BOUND = 2.0 * WINDOW + MICROSECOND;
  localparam realtime IRQ_LOST_LIMIT   = LOST_LIMIT + 0.3 * MICROSECOND;
  localparam logic [NUM_PORTS-1:0] BRING_UP_PHYS = 12'h801;
  localparam int      LATE_LINK_PORT   = 11;
  localparam int      STATUS_POLLS     = 10;
  localparam int      CLOCK_STATUS_POLLS = 10;
  localparam logic [31:0] RECEIVE_HOLD = 32'h0FFF0000;
  localparam logic [31:0] IRQ_ALL      = 32'h0000001F;

  logic                 bring_up_mode     = 1'b0;
  logic                 bring_up_holding  = 1'b0;  // no receive port may leave reset
  logic                 irq_handler_on    = 1'b0;
  int                   irq_handled       = 0;
  logic [31:0]          clock_status_seen = '0;    // bits the handler has read set
  logic [31:0]          clock_status_last = '0;
  logic [NUM_PORTS-1:0] stopped_ports     = '0;    // ports whose clock the scenario stops
  realtime              last_clock_stop   = 0.0;
  realtime              irq_latency       = -1.0;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_bring_up
    always @(negedge dut.rx_reset_request[port]) begin
      if (bring_up_holding && core_reset_seen && !core_in_reset)
        tb_error(ERROR_CHECK, $sformatf("port %0d left reset during the bring-up, before SOFT_RESET let it go",
                                        port));
    end

    always @(negedge source_running[port]) begin
      if (traffic_on) last_clock_stop = $realtime;
    end
  end

  always @(negedge irq_n) begin
    if (irq_handler_on && last_clock_stop > 0.0 && irq_latency < 0.0) begin
      irq_latency = $realtime - last_clock_stop;
      if (irq_latency > IRQ_LOST_LIMIT)
        tb_error(ERROR_CHECK, $sformatf("irq_n fell %0.3f us after the receive clock stopped",
                                        irq_latency / MICROSECOND));
    end
  end

  // IRQ_STATUS is cleared before PORT_CLOCK_STATUS is read, so a change after the read raises
  // irq_n again.
  task automatic handle_interrupt();
    logic [31:0] status;
    logic [31:0] clock_status;
    logic [31:0] allowed;

    register_read(REG_IRQ_STATUS, status);
    irq_handled++;
    if (status != 32'h2)
      tb_error(ERROR_REGISTER, $sformatf("IRQ_STATUS reads 0x%08h in the handler, only bit 1 may be set",
                                         status));
    register_write(REG_IRQ_STATUS, status);
    register_read(REG_PORT_CLOCK_STATUS, clock_status);
    allowed = {4'd0, stopped_ports, 4'd0, stopped_ports};
    if ((clock_status & ~allowed) != '0)
      tb_error(ERROR_REGISTER, $sformatf("PORT_CLOCK_STATUS reads 0x%08h with the clocks of ports %03h stopped",
                                         clock_status, stopped_ports));
    clock_status_seen |= clock_status;
    clock_status_last = clock_status;
    $display("TB interrupt %0d at %0.3f us: IRQ_STATUS 0x%08h, PORT_CLOCK_STATUS 0x%08h", irq_handled,
             $realtime / MICROSECOND, status, clock_status);
  endtask

  initial begin
    wait (irq_handler_on);
    forever begin
      wait (irq_n === 1'b0 || final_checks);
      if (final_checks) break;
      handle_interrupt();
    end
  end

  task automatic bring_up(output logic ready);
    logic [31:0] value;
    realtime     read_start;
    realtime     locked_read;
    realtime     link_time;
    int          polls;
    int          inserts;
    logic [15:0] buffer_registers [3] = '{REG_FREE_CELLS, REG_FREE_FRAMES, REG_SHARED_FREE};

    ready = 1'b0;
    bring_up_holding = 1'b1;

    // 1. Management reset and PLL lock
    /* verilator lint_off ZERODLY */
    #((inject_now(inject_access_early) ? 10.0 * MICROSECOND : FIRST_ACCESS) - $realtime);
    /* verilator lint_on ZERODLY */
    polls = 0;
    do begin
      read_start = $realtime;
      register_read(REG_STATUS, value);
      polls++;
      if (value[31:4] != '0)
        tb_error(ERROR_REGISTER, $sformatf("STATUS reads 0x%08h at %0.3f us", value, read_start / MICROSECOND));
    end while ((value[31:4] != '0 || !value[0]) && polls < STATUS_POLLS && !timed_out);
    if (value[31:4] != '0 || !value[0]) begin
      tb_error(ERROR_REGISTER, $sformatf("STATUS shows no PLL lock after %0d reads", polls));
      return;
    end
    locked_read = read_start;
    $display("TB bring-up: PLL locked in STATUS read %0d at %0.3f us", polls, read_start / MICROSECOND);

    // 2. Identity
    register_read(REG_DEVICE_ID, value);
    if (value != DEVICE_ID_VALUE)
      tb_error(ERROR_REGISTER, $sformatf("DEVICE_ID reads 0x%08h", value));

    // 3. Receive ports held until the set-up is done
    if (!inject_now(inject_skip_port_hold)) register_write(REG_SOFT_RESET, RECEIVE_HOLD);

    // 4. Core initialised
    polls = 0;
    do begin
      read_start = $realtime;
      register_read(REG_STATUS, value);
      polls++;
      if (value[31:4] != '0 || !value[0])
        tb_error(ERROR_REGISTER, $sformatf("STATUS reads 0x%08h while the core initialises", value));
      if (!value[1] && read_start - locked_read >= CORE_READY_BOUND)
        tb_error(ERROR_REGISTER, $sformatf("core not ready %0.3f us after STATUS showed the PLL lock",
                                           (read_start - locked_read) / MICROSECOND));
    end while (!value[1] && polls < STATUS_POLLS && !timed_out);
    if (!value[1]) begin
      tb_error(ERROR_REGISTER, $sformatf("STATUS shows the core not ready after %0d reads", polls));
      return;
    end
    expect_running = 1'b1;
    $display("TB bring-up: core ready in STATUS read %0d at %0.3f us", polls, read_start / MICROSECOND);
    foreach (buffer_registers[index]) begin
      register_read(buffer_registers[index], value);
      void'(model_register_read(int'(buffer_registers[index]), int'(value)));
    end

    // 5. PHYs over MDIO, the late port's PHY linking once it is set up
    for (int phy = 0; phy < NUM_PORTS; phy++) begin
      if (!BRING_UP_PHYS[phy]) continue;
      phy_setup(1 << phy, 1'b0);
      if (phy == LATE_LINK_PORT) begin
        clock_mode[phy] = CLOCK_RUN;
        link_time = $realtime;
        $display("TB bring-up: PHY %0d linked at %0.3f us", phy, link_time / MICROSECOND);
      end
    end

    // 6. Port settings, then every linked port's clock within the rate
    for (int index = 0; index < model_setup_write_count(); index++) begin
      int address;
      int data;
      model_setup_write(index, address, data);
      if (16'(address) < REG_FT_KEY_L4) register_write(16'(address), data);
    end
    polls = 0;
    do begin
      read_start = $realtime;
      register_read(REG_PORT_CLOCK_STATUS, value);
      polls++;
      if (value != '0 && read_start - link_time > CLOCK_STATUS_BOUND)
        tb_error(ERROR_REGISTER, $sformatf("PORT_CLOCK_STATUS reads 0x%08h %0.3f us after PHY %0d linked", value,
                                           (read_start - link_time) / MICROSECOND, LATE_LINK_PORT));
    end while (value != '0 && polls < CLOCK_STATUS_POLLS && !timed_out);
    if (value != '0) begin
      tb_error(ERROR_REGISTER, $sformatf("PORT_CLOCK_STATUS reads 0x%08h after %0d reads", value, polls));
      return;
    end
    $display("TB bring-up: PORT_CLOCK_STATUS reads 0 in read %0d at %0.3f us", polls, read_start / MICROSECOND);

    // 7. Flow entries. Each key is new to the table, so an insert neither hits nor is refused.
    inserts = 0;
    for (int index = 0; index < model_setup_write_count(); index++) begin
      int address;
      int data;
      model_setup_write(index, address, data);
      if (16'(address) < REG_FT_KEY_L4) continue;
      register_write(16'(address), data);
      if (16'(address) != REG_FT_COMMAND) continue;
      inserts++;
      register_read(REG_FT_RESULT, value);
      if (value[1:0] != 2'b00)
        tb_error(ERROR_REGISTER, $sformatf("FT_RESULT reads 0x%08h after insert %0d", value, inserts));
    end
    if (inserts == 0) tb_error(ERROR_SETUP, "the bring-up installs no flow entry");
    register_read(REG_FLOW_COUNT, value);
    void'(model_register_read(int'(REG_FLOW_COUNT), int'(value)));
    register_settle();
    settings_loaded = 1'b1;

    // 8. Interrupts
    if (!inject_now(inject_skip_irq_clear)) register_write(REG_IRQ_STATUS, IRQ_ALL);
    register_read(REG_IRQ_STATUS, value);
    if (value != '0) tb_error(ERROR_REGISTER, $sformatf("IRQ_STATUS reads 0x%08h after the clear", value));
    register_write(REG_IRQ_ENABLE, IRQ_ALL);
    #(MICROSECOND);
    if (irq_n !== 1'b1) tb_error(ERROR_REGISTER, "irq_n low after IRQ_ENABLE was written");
    irq_handler_on = 1'b1;

    // 9. Receive ports let go
    bring_up_holding = 1'b0;
    register_write(REG_SOFT_RESET, 32'h0);
    register_settle();
    $display("TB bring-up: %0d flow entries, receive ports let go at %0.3f us", inserts, $realtime / MICROSECOND);
    ready = 1'b1;
  endtask

  task automatic bring_up_final_checks();
    if (irq_handled == 0) tb_error(ERROR_REGISTER, "no interrupt was handled for the stopped receive clock");
    if (irq_latency < 0.0) tb_error(ERROR_CHECK, "irq_n did not fall after the receive clock stopped");
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (!stopped_ports[port]) continue;
      if (!clock_status_seen[port] || !clock_status_seen[16 + port])
        tb_error(ERROR_REGISTER, $sformatf("the handler never read port %0d lost and off rate, PORT_CLOCK_STATUS bits seen 0x%08h",
                                           port, clock_status_seen));
    end
    if (clock_status_last != '0)
      tb_error(ERROR_REGISTER, $sformatf("the handler last read PORT_CLOCK_STATUS as 0x%08h", clock_status_last));
    if (irq_n !== 1'b1) tb_error(ERROR_REGISTER, "irq_n low at the end of the run");
    $display("TB bring-up: %0d interrupts handled, irq_n fell %0.3f us after the receive clock stopped",
             irq_handled, irq_latency / MICROSECOND);
  endtask

  // SCENARIO
  function automatic int total(int counts [NUM_PORTS]);
    int sum = 0;
    foreach (counts[port]) sum += counts[port];
    return sum;
  endfunction

  function automatic logic ports_open();
    for (int port = 0; port < NUM_PORTS; port++)
      if (clock_mode[port] == CLOCK_RUN && dut.rx_reset_request[port]) return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    logic        ready;
    logic        all_sent;
    logic        quiet;
    logic [31:0] value;
    realtime     ready_time;
    int          setup_count;
    int          reference_ppm;
    int          model_errors;
    bit          passed;

    if (!$value$plusargs("scenario=%s", scenario)) scenario = "smoke";
    if (!$value$plusargs("case=%s", case_name)) case_name = scenario;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("limit_us=%d", limit_us)) limit_us = 3000;
    if (!$value$plusargs("inject=%s", inject)) inject = "";
    if (!$value$plusargs("plant=%s", plant)) plant = "";
    if (!$value$plusargs("phy_setup=%h", phy_setup_mask)) phy_setup_mask = 0;
    if (!$value$plusargs("counter_ports=%h", counter_ports)) counter_ports = 32'hFFF;
    time_limit = real'(limit_us) * MICROSECOND;

    inject_tx_byte          = (inject == "tx_byte");
    inject_tx_preamble      = (inject == "tx_preamble");
    inject_tx_gap           = (inject == "tx_gap");
    inject_tx_false_carrier = (inject == "tx_false_carrier");
    inject_parse            = (inject == "parse");
    inject_decision         = (inject == "decision");
    inject_event            = (inject == "event");
    inject_idle             = (inject == "idle");
    inject_tx_fifo_level    = (inject == "tx_fifo_level");
    inject_tx_credit        = (inject == "tx_credit");
    inject_ppm              = (inject == "ppm");
    inject_activity         = (inject == "activity");
    inject_crash            = (inject == "crash");
    inject_spi_status       = (inject == "spi_status");
    inject_counter          = (inject == "counter");
    inject_free_cells       = (inject == "free_cells");
    inject_stale_context    = (inject == "stale_context");
    inject_clock_return     = (inject == "clock_return");
    inject_phy_register     = (inject == "phy_register");
    inject_miso_low         = (inject == "miso_low");
    inject_miso_released    = (inject == "miso_released");
    inject_status_reserved  = (inject == "status_reserved");
    inject_device_id        = (inject == "device_id");
    inject_irq              = (inject == "irq");
    inject_mdio_setup       = (inject == "mdio_setup");
    inject_mdio_hold        = (inject == "mdio_hold");
    inject_mdc_high         = (inject == "mdc_high");
    inject_mdc_low          = (inject == "mdc_low");
    inject_hold_missing     = (inject == "hold_missing");
    inject_hold_stuck       = (inject == "hold_stuck");
    inject_hold_slow        = (inject == "hold_slow");
    inject_not_back_to_back = (inject == "not_back_to_back");
    inject_not_forwarded    = (inject == "not_forwarded");
    inject_frame_late       = (inject == "frame_late");
    inject_cs_late          = (inject == "cs_late");
    inject_request_late     = (inject == "request_late");
    inject_served           = (inject == "served");
    inject_ready_status     = (inject == "ready_status");
    inject_timeout_status   = (inject == "timeout_status");
    inject_at_result        = (inject == "at_result");
    inject_tx_open_early    = (inject == "tx_open_early");
    inject_release_read_late = (inject == "release_read_late");
    inject_access_early     = (inject == "access_early");
    inject_skip_port_hold   = (inject == "skip_port_hold");
    inject_skip_irq_clear   = (inject == "skip_irq_clear");
    if (inject != "")
      $display("TB injecting %s", inject);

    // Model and clocks
    if ($value$plusargs("pair_offset=%d", pair_offset)) model_pair_offset(pair_offset);
    if (model_begin(scenario, seed) != 0)
      tb_error(ERROR_SETUP, $sformatf("the model does not know scenario %s", scenario));
    if (model_record_width(0) != $bits(parse_result_t) || model_record_width(1) != $bits(forward_decision_t)
        || model_record_width(2) != $bits(frame_event_t))
      tb_error(ERROR_SETUP, $sformatf("records of %0d, %0d and %0d bits in the RTL, %0d, %0d and %0d in the model",
                                      $bits(parse_result_t), $bits(forward_decision_t), $bits(frame_event_t),
                                      model_record_width(0), model_record_width(1), model_record_width(2)));
    for (int index = 0; index < model_action_count(); index++) begin
      /* verilator lint_off UNUSEDSIGNAL */
      longint time_ns;
      int     kind;
      int     port;
      int     address;
      int     data;
      /* verilator lint_on UNUSEDSIGNAL */
      model_action(index, time_ns, kind, port, address, data);
      if (kind == ACTION_STOP_BACK_TO_BACK) back_to_back_planned++;
      if ((kind == ACTION_RX_CLOCK_STOP || (kind >= ACTION_STOP_FIRST_CELL && kind <= ACTION_STOP_IPV6_WALK))
          && port >= 0 && port < NUM_PORTS)
        stopped_ports[port] = 1'b1;
      if (kind == ACTION_TX_RESET_ON_PINS && port >= 0 && port < NUM_PORTS) tally_port = port;
    end
    if (plant != "" && model_plant(plant) != 0)
      tb_error(ERROR_SETUP, $sformatf("the model cannot plant %s", plant));

    for (int port = 0; port < NUM_PORTS; port++) begin
      clock_ppm[port]  = model_clock_ppm(port);
      clock_mode[port] = model_clock_mhz(port) == 25 ? CLOCK_SLOW : CLOCK_RUN;
      if (port == 0 && inject_now(inject_ppm)) clock_ppm[port] = 2000;
      if (clock_ppm[port] > 1000 || clock_ppm[port] < -1000)
        tb_error(ERROR_SETUP, $sformatf("port %0d: clock offset %0d ppm x 10 outside +/-100 ppm",
                                        port, clock_ppm[port]));
      $display("TB port %0d receive clock %0.1f ppm%s", port, real'(clock_ppm[port]) / 10.0,
               clock_mode[port] == CLOCK_SLOW ? " at 25 MHz" : "");
    end

    // The reference moves core_clk and tx_clk with it. Within 1 % every receive clock stays inside
    // the clock monitor's rate window, and the PLL model keeps its lock through the step.
    reference_ppm = model_reference_ppm();
    if (reference_ppm > 100000 || reference_ppm < -100000)
      tb_error(ERROR_SETUP, $sformatf("reference offset %0d ppm x 10 outside +/-1 %%", reference_ppm));
    else if (reference_ppm != 0) begin
      ref_steady_half = REF_HALF_PS / (1.0 + real'(reference_ppm) * 1.0e-7);
      ref_half        = ref_steady_half;
      $display("TB reference clock %0.1f ppm", real'(reference_ppm) / 10.0);
    end
    bring_up_mode = scenario == "bring_up";
    if (bring_up_mode) clock_mode[LATE_LINK_PORT] = CLOCK_STOP;
    model_started = 1'b1;

    // Management domain out of reset, then the PHYs
    if (error_count[ERROR_SETUP] == 0 && bring_up_mode) begin
      bring_up(ready);
      if (!ready) tb_error(ERROR_SETUP, "the bring-up stopped before the receive ports were let go");
    end else if (error_count[ERROR_SETUP] == 0) begin
      wait (phy_reset_n === 1'b1 || timed_out);
      #(MICROSECOND);
      register_read(REG_DEVICE_ID, value);
      if (inject_now(inject_device_id)) value[0] = ~value[0];
      if (value != DEVICE_ID_VALUE)
        tb_error(ERROR_REGISTER, $sformatf("DEVICE_ID reads 0x%08h", value));
      if (inject_irq) begin
        force irq_n = 1'b0;
        #(MICROSECOND);
        release irq_n;
      end
      if (phy_setup_mask != 0) phy_setup(phy_setup_mask);

      wait_core_ready(ready);
      if (!ready) tb_error(ERROR_SETUP, "the core never reported ready over SPI");
    end

    // Settings, then traffic once every 125 MHz port has left its hold
    if (error_count[ERROR_SETUP] == 0) begin
      ready_time     = $realtime;
      expect_running = 1'b1;
      setup_count    = model_setup_write_count();
      if (!bring_up_mode) begin
        $display("TB core ready over SPI at %0.3f us", ready_time / MICROSECOND);
        for (int index = 0; index < setup_count; index++) begin
          int address;
          int data;
          model_setup_write(index, address, data);
          register_write(16'(address), data);
        end
        register_settle();
        settings_loaded = 1'b1;
      end

      while (!ports_open() && !timed_out && $realtime - ready_time < OPEN_LIMIT) #(MICROSECOND);
      if (!ports_open()) begin
        tb_error(ERROR_SETUP, "the receive ports did not open");
      end else begin
        $display("TB %0d set-up writes, traffic starts at %0.3f us", setup_count,
                 $realtime / MICROSECOND);
        traffic_start = $realtime;
        align_clocks  = 1'b0;
        traffic_on    = 1'b1;
      end
    end

    if (traffic_on) begin
      fork
        run_actions();
      join_none

      all_sent = 1'b0;
      while (!all_sent && !timed_out) begin
        #(MICROSECOND);
        all_sent = actions_finished;
        for (int port = 0; port < NUM_PORTS; port++)
          if (!source_done[port] && clock_mode[port] != CLOCK_STOP) all_sent = 1'b0;
      end
      if (all_sent)
        $display("TB all frames sent at %0.3f us", $realtime / MICROSECOND);

      quiet = 1'b0;
      while (!quiet && !timed_out) begin
        #(MICROSECOND);
        quiet = ($realtime - last_activity >= QUIET_TIME);
      end
      if (quiet) begin
        $display("TB drained at %0.3f us", $realtime / MICROSECOND);
        check_idle();
        align_clocks = 1'b1;

        foreach (quiescence_actions[index]) do_action(quiescence_actions[index]);
        for (int port = 0; port < NUM_PORTS; port++) drop_trigger(port);

        expect_running = 1'b1;
        read_counters(counter_ports);
        read_registers();
        register_settle();
        $display("TB final reads done at %0.3f us, %0d register accesses in all",
                 $realtime / MICROSECOND, register_accesses);
      end
    end

    // Accesses placed at a release that never came
    if (mgmt_boundary_armed) tb_error(ERROR_ACTION, "no transfer was seen after the management reset");
    if (core_boundary_armed) tb_error(ERROR_ACTION, "no read reached the register bridge after the core reset");
    if (spi_release_armed) tb_error(ERROR_ACTION, "no read reached the register bridge after the core release by SPI");
    if (tx_releases < NUM_PORTS)
      tb_error(ERROR_CHECK, $sformatf("%0d transmit FIFO releases seen, fewer than one a port", tx_releases));
    if (bring_up_mode && traffic_on) bring_up_final_checks();
    final_checks = 1'b1;
    #(NANOSECOND);

    // Verdict
    model_errors = model_end();
    passed = !timed_out && model_errors == 0;
    for (int kind = 0; kind < ERROR_KINDS; kind++)
      if (error_count[kind] != 0) passed = 1'b0;

    $display("TB frames sent %0d, received at the transmit pins %0d", total(frames_sent),
             total(frames_received));
    $display("TB transmit FIFO peak %0d beats of %0d", tx_fifo_peak, 2 * TX_FIFO_CELLS);
    $display("TB transmit FIFO write sides left reset %0d times, closed in each first cycle unless reported",
             tx_releases);
    if (address_commands_seen > 0)
      $display("TB %0d address table commands, the longest answered %0d core cycles after command_valid",
               address_commands_seen, address_command_longest);
    $display("TB RESULT case=%s scenario=%s seed=%0d status=%s model_errors=%0d monitor_errors=%0d check_errors=%0d idle_errors=%0d setup_errors=%0d register_errors=%0d mdio_errors=%0d action_errors=%0d timeout=%0d sim_us=%0d",
             case_name, scenario, seed, passed ? "PASS" : "FAIL", model_errors,
             error_count[ERROR_MONITOR], error_count[ERROR_CHECK], error_count[ERROR_IDLE],
             error_count[ERROR_SETUP], error_count[ERROR_REGISTER], error_count[ERROR_MDIO],
             error_count[ERROR_ACTION], timed_out, int'($realtime / MICROSECOND));
    // Coverage data is written only on a normal finish, so the coverage build never stops with
    // $fatal.
`ifdef TB_COVERAGE
    $finish;
`else
    if (passed) $finish;
    else $fatal(1, "scenario %s failed", scenario);
`endif
  end

  // TIME LIMIT AND STALL INJECTION
  // Keep timed_out out of the main process. Verilator 5.046 let the main process read a stale
  // zero after its loops when it had cleared the flag itself at time zero.
  /* verilator lint_off ZERODLY */
  initial begin
    wait (model_started);
    #(time_limit - $realtime);
    timed_out = 1'b1;
    $display("TB time limit of %0d us reached", limit_us);
  end
  /* verilator lint_on ZERODLY */

  // Progress lines for long runs
  initial begin
    int progress_us;
    if ($value$plusargs("progress_us=%d", progress_us) && progress_us > 0) begin
      wait (model_started);
      forever begin
        #(real'(progress_us) * MICROSECOND);
        $display("TB progress at %0.0f us: %0d frames sent, %0d received, %0d model errors",
                 $realtime / MICROSECOND, total(frames_sent), total(frames_received),
                 model_error_count());
      end
    end
  end

  initial begin
    wait (model_started);
    if (inject_activity)
      forever begin
        last_activity = $realtime;
        #(MICROSECOND);
      end
    if (inject_crash) begin
      #(10.0 * MICROSECOND);
      $fatal(1, "stopped by the crash injection");
    end
  end

endmodule
