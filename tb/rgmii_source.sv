// RGMII receive-side PHY model for one port, fed frame by frame from the reference model.
module rgmii_source #(
  parameter int PORT = 0
) (
  input  logic       start,        // model set up, clock may run
  input  logic       send,         // core ready, frames may be sent
  input  logic       phy_reset_n,  // a PHY in reset stops its receive clock
  input  int         seed,
  input  int         clock_mode,   // CLOCK_RUN, CLOCK_STOP or CLOCK_SLOW from tb_pkg
  input  int         clock_ppm,    // ppm x 10
  input  logic       align,        // run at 125 MHz on the common edge grid
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,
  output logic       done,         // every frame sent and the last gap idle
  output logic       running,      // RXC is toggling
  output int         frames_sent
);
  timeunit 1ps;
  timeprecision 1fs;
  import switch_pkg::MIN_FRAME_BYTES;
  import tb_pkg::*;

  localparam real NOMINAL_HALF_PS = 4000.0;
  localparam real SLOW_HALF_PS    = 20000.0;   // 25 MHz, a PHY linked at 100 Mb/s
  localparam real DATA_LEAD_PS    = 2000.0;    // data changes this long before each RXC edge
  localparam real GRID_PS         = 4000.0;
  localparam real GRID_OFFSET_PS  = 1000.0;    // clear of the core and transmit clock edges
  localparam int  MINIMUM_GAP     = 12;
  localparam int  PREAMBLE_BYTES  = 7;

  typedef enum logic [2:0] {WAITING, GAP, PREAMBLE, SFD, DATA, FINISHED} state_t;

  state_t  state;
  int      idle_left;
  int      preamble_left;
  int      frame_length;
  int      frame_index;
  int      error_index;
  int      frame_number;   // model_next_frame order, from 0
  int      frames_cut;
  int      pin_index;      // data bytes of the current frame on the pins, -1 between frames
  int      byte_frame;     // frame of the byte set up for the next edges
  int      begun_frame;    // last frame with a byte on the pins
  int unsigned spread_ps;
  int unsigned phase_ps;
  realtime half_period;
  realtime next_edge;

  // Model frame numbers that will reach the core, in order. A frame is pushed once its 64th byte
  // is on the pins without RX_ER, since a shorter frame is erased by the MAC.
  int core_frames [$];

  // A frame marked by the model waits after its gap until the testbench sets release_time, the
  // moment the port's reset request falls, and then starts on the first rising edge after it.
  logic    hold_for_release;
  logic    release_wait;            // that frame is due and waiting
  realtime release_time;
  realtime release_delay;           // added by the late-frame injection

  logic [7:0] byte_value;
  logic       byte_dv;
  logic       byte_er;

  // BYTE SEQUENCE
  function automatic void fetch_frame();
    frame_length = model_next_frame(PORT);
    if (frame_length <= 0) begin
      state     = FINISHED;
      idle_left = MINIMUM_GAP;
      return;
    end
    frame_number++;
    pin_index   = -1;
    idle_left   = MINIMUM_GAP + model_frame_gap(PORT);
    error_index = model_frame_rx_error(PORT);
    hold_for_release = model_frame_at_release(PORT) != 0;
    release_time     = 0.0;
    state       = GAP;
  endfunction

  function automatic void next_byte();
    byte_frame = frame_number;
    byte_value = 8'h00;
    byte_dv    = 1'b0;
    byte_er    = 1'b0;
    case (state)
      WAITING: if (send) fetch_frame();
      GAP: begin
        if (!hold_for_release) begin
          idle_left--;
          if (idle_left <= 0) begin
            state = PREAMBLE;
            preamble_left = PREAMBLE_BYTES;
          end
        end else if (idle_left > 0) begin
          idle_left--;
          release_wait = idle_left <= 0;
        end else if (release_time > 0.0 && next_edge > release_time + release_delay) begin
          // This byte is already the first preamble byte
          hold_for_release = 1'b0;
          release_wait     = 1'b0;
          state            = PREAMBLE;
          preamble_left    = PREAMBLE_BYTES - 1;
          byte_value       = 8'h55;
          byte_dv          = 1'b1;
          $display("TB port %0d: frame %0d starts on the pins at %0.3f us after the port's release",
                   PORT, frame_number, next_edge / 1.0e6);
        end
      end
      PREAMBLE: begin
        byte_value = 8'h55;
        byte_dv    = 1'b1;
        preamble_left--;
        if (preamble_left == 0) state = SFD;
      end
      SFD: begin
        byte_value  = 8'hD5;
        byte_dv     = 1'b1;
        frame_index = 0;
        state       = DATA;
      end
      DATA: begin
        byte_value = 8'(model_frame_byte(PORT, frame_index));
        byte_dv    = 1'b1;
        byte_er    = (frame_index == error_index);
        if (frame_index == MIN_FRAME_BYTES - 1 && !(error_index >= 0 && error_index < MIN_FRAME_BYTES))
          core_frames.push_back(frame_number);
        frame_index++;
        pin_index = frame_index;
        if (frame_index == frame_length) begin
          frames_sent++;
          fetch_frame();
        end
      end
      FINISHED: begin
        if (idle_left > 0) idle_left--;
        else done = 1'b1;
      end
      default: state = FINISHED;
    endcase
  endfunction

  // A frame that has begun on the pins is abandoned when the clock stops, and so is a frame whose
  // last byte lost its edge. A frame still waiting in its gap is sent after the restart, its gap
  // counted from there.
  function automatic void clock_stopped(logic edge_lost);
    int cut_frame;
    cut_frame = -1;
    if (edge_lost && byte_frame != frame_number) begin
      cut_frame = byte_frame;
      frames_sent--;
    end else if (begun_frame == frame_number && (state == PREAMBLE || state == SFD || state == DATA)) begin
      cut_frame = frame_number;
      fetch_frame();
    end else if (state == PREAMBLE || state == SFD) begin
      state = GAP;
    end
    if (cut_frame >= 0) begin
      frames_cut++;
      $display("TB port %0d: frame %0d cut by the receive clock stop", PORT, cut_frame);
    end
    if (state == GAP) idle_left = MINIMUM_GAP + model_frame_gap(PORT);
    rx_ctl = 1'b0;
    rxd    = 4'h0;
  endfunction

  // While the lines are idle the testbench puts every 125 MHz clock on one grid of edges. The
  // simulation then has far fewer distinct event times, and a half period is only ever lengthened.
  function automatic realtime half_period_for(int mode, int ppm);
    if (mode == CLOCK_SLOW) return SLOW_HALF_PS;
    if (align) return NOMINAL_HALF_PS;
    return NOMINAL_HALF_PS / (1.0 + real'(ppm) * 1.0e-7);
  endfunction

  function automatic realtime on_grid(realtime edge_time);
    if (!align || clock_mode != CLOCK_RUN) return edge_time;
    return $ceil((edge_time - GRID_OFFSET_PS) / GRID_PS) * GRID_PS + GRID_OFFSET_PS;
  endfunction

  // CLOCK AND PINS
  initial begin
    logic high_edge;
    logic edge_lost;
    logic byte_ready;
    logic was_aligned;

    rxc          = 1'b0;
    rx_ctl       = 1'b0;
    rxd          = 4'h0;
    done         = 1'b0;
    running      = 1'b0;
    frames_sent  = 0;
    frames_cut   = 0;
    frame_number = -1;
    pin_index    = -1;
    byte_frame   = -1;
    begun_frame  = -1;
    state        = WAITING;
    hold_for_release = 1'b0;
    release_wait     = 1'b0;
    release_time     = 0.0;
    release_delay    = 0.0;

    wait (start);

    // The starting phase spreads the twelve clocks so that their edges do not coincide.
    spread_ps   = (unsigned'(PORT + 1) * 2741 + unsigned'(seed) * 613) % 8000;
    phase_ps    = spread_ps;
    was_aligned = align;
    high_edge   = 1'b1;
    edge_lost  = 1'b0;
    byte_ready = 1'b0;

    /* verilator lint_off ZERODLY */
    forever begin
      if (clock_mode == CLOCK_STOP || !phy_reset_n) begin
        if (running) clock_stopped(edge_lost);
        running   = 1'b0;
        edge_lost = 1'b0;
        wait (clock_mode != CLOCK_STOP && phy_reset_n);

        // Resume on the opposite level with an idle byte
        byte_value = 8'h00;
        byte_dv    = 1'b0;
        byte_er    = 1'b0;
        byte_ready = rxc;
        high_edge  = !rxc;
      end

      if (!running) begin
        half_period = half_period_for(clock_mode, clock_ppm);
        next_edge   = on_grid($realtime + DATA_LEAD_PS + real'(phase_ps));
        phase_ps    = 0;
        running     = 1'b1;
      end

      if (high_edge && !byte_ready) begin
        next_byte();
        byte_ready = 1'b1;
      end

      #(next_edge - DATA_LEAD_PS - $realtime);
      rxd    = high_edge ? byte_value[3:0] : byte_value[7:4];
      rx_ctl = high_edge ? byte_dv : byte_dv ^ byte_er;
      #(next_edge - $realtime);

      // A stop that arrives during the wait takes the edge away, whichever level RXC is at.
      if (clock_mode == CLOCK_STOP || !phy_reset_n) begin
        edge_lost = byte_dv;
        continue;
      end

      rxc = high_edge;
      if (byte_dv) begun_frame = byte_frame;
      if (!high_edge) byte_ready = 1'b0;
      high_edge = !high_edge;

      // A new rate, offset or alignment takes effect from the next edge. Leaving the grid restores
      // the port's own phase.
      half_period = half_period_for(clock_mode, clock_ppm);
      next_edge   = on_grid(next_edge + half_period);
      if (was_aligned && !align) next_edge += real'(spread_ps);
      was_aligned = align;
    end
    /* verilator lint_on ZERODLY */
  end

endmodule
