// Netlist test of the transmit port from every code of the transmit MAC's state register.
`timescale 1ns / 1ps
module tb_tx_state_codes;
  import switch_pkg::*;

  localparam realtime TX_HALF     = 4.0;    // 125 MHz
  localparam realtime CORE_HALF   = 6.4;    // 78.125 MHz
  localparam int      FRAME_BYTES = 64;     // one cell of two beats
  localparam int      FRAMES      = 3;

  // BOUNDS IN TX_CLK CYCLES
  // The longest way back to idle is the preamble code, which sends the waiting
  // frame with a preamble first and enters idle on the edge that loads its last
  // byte. From idle the next frame waits out the gap of 12 cycles, start
  // decision included, and its 8 + 64 bytes leave the pins two edges after the
  // last one is loaded.
  localparam int IDLE_BOUND  = 8 + FRAME_BYTES;
  localparam int FRAME_BOUND = 12 + 8 + FRAME_BYTES + 2;

  // CLOCKS AND NETLIST
  logic                 tx_clk = 1'b0;
  logic                 core_clk = 1'b0;
  logic                 core_reset = 1'b1;
  logic                 tx_reset = 1'b1;
  logic                 write_enable = 1'b0;
  logic [BEAT_BITS-1:0] write_data = '0;
  tx_beat_t             write_beat = '0;
  logic                 open;
  logic [2:0]           cells_drained;
  logic                 rgmii_txc;
  logic [3:0]           rgmii_txd;
  logic                 rgmii_tx_ctl;
  logic [15:0]          frame_count_gray;
  logic [15:0]          octet_count_gray;
  logic [15:0]          error_count_gray;

  always #(TX_HALF) tx_clk = !tx_clk;
  always #(CORE_HALF) core_clk = !core_clk;

  tx_port dut (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .write_enable     (write_enable),
    .write_data       (write_data),
    .write_beat       (write_beat),
    .open             (open),
    .cells_drained    (cells_drained),
    .tx_clk           (tx_clk),
    .tx_reset         (tx_reset),
    .rgmii_txc        (rgmii_txc),
    .rgmii_txd        (rgmii_txd),
    .rgmii_tx_ctl     (rgmii_tx_ctl),
    .frame_count_gray (frame_count_gray),
    .octet_count_gray (octet_count_gray),
    .error_count_gray (error_count_gray)
  );

  // STATE_BITS, forced_state, state_code(), force_state() and release_state()
  // for the flops that the synthesis run found
  `include "state_flops.svh"

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL tb_tx_state_codes: %s (at %0t)", message, $time);
  endtask

  function automatic logic [7:0] frame_byte(input int frame, input int index);
    return 8'(index * 13 + frame * 71 + 5);
  endfunction

  // RGMII MONITOR
  // Samples a quarter period after each TXC edge. Each run of TX_EN is kept with
  // the tx_clk edges at which it started and ended, and the frame it carried
  // whole (preamble, SFD and every byte, no TX_ER), or -1.
  int   tx_edge = 0;
  int   run_start[$];
  int   run_end[$];
  int   run_frame[$];
  int   run_bytes[$];
  logic in_run = 1'b0;
  int   start_edge;
  bit   run_damaged;                     // TX_ER or an unknown bit in the run
  logic [7:0] bytes[$];

  always @(posedge tx_clk) tx_edge++;

  always @(posedge rgmii_txc) begin
    logic [3:0] low;
    logic       enable;
    logic       error;
    logic [7:0] value;
    #(TX_HALF / 2);
    low    = rgmii_txd;
    enable = rgmii_tx_ctl;
    @(negedge rgmii_txc);
    #(TX_HALF / 2);
    value = {rgmii_txd, low};
    error = enable ^ rgmii_tx_ctl;
    if (enable !== 1'b0) begin
      if (!in_run) begin
        in_run      = 1'b1;
        start_edge  = tx_edge;
        run_damaged = 1'b0;
        bytes       = {};
      end
      if (enable !== 1'b1 || error !== 1'b0 || $isunknown(value)) run_damaged = 1'b1;
      bytes.push_back(value);
    end else if (in_run) begin
      int whole;
      in_run = 1'b0;
      whole  = -1;
      if (!run_damaged && bytes.size() == 8 + FRAME_BYTES) begin
        for (int frame = 0; frame < FRAMES; frame++) begin
          bit same;
          same = 1'b1;
          for (int i = 0; i < 8 + FRAME_BYTES; i++)
            if (bytes[i] !== (i < 7 ? 8'h55 : i == 7 ? 8'hD5 : frame_byte(frame, i - 8))) same = 1'b0;
          if (same) whole = frame;
        end
      end
      run_start.push_back(start_edge);
      run_end.push_back(tx_edge);
      run_frame.push_back(whole);
      run_bytes.push_back(bytes.size());
    end
  end

  // CORE-SIDE WRITES
  // Inputs change on the falling edge of their clock. A frame of one cell takes
  // two beats, and three frames fit in the FIFO's four cells.
  task automatic write_frame(input int frame);
    for (int beat = 0; beat < 2; beat++) begin
      @(negedge core_clk);
      write_enable = 1'b1;
      for (int i = 0; i < 32; i++) write_data[8 * i +: 8] = frame_byte(frame, 32 * beat + i);
      write_beat            = '0;
      write_beat.second     = beat[0];
      write_beat.first_cell = 1'b1;
      write_beat.last_cell  = 1'b1;
      write_beat.bytes      = 7'(FRAME_BYTES);
    end
    @(negedge core_clk);
    write_enable = 1'b0;
  endtask

  task automatic reset_port(output bit opened);
    @(negedge core_clk);
    core_reset = 1'b1;
    @(posedge tx_clk);
    tx_reset <= 1'b1;
    repeat (8) @(posedge core_clk);
    @(negedge core_clk);
    core_reset = 1'b0;
    @(posedge tx_clk);
    tx_reset <= 1'b0;
    opened = 1'b0;
    for (int cycle = 0; cycle < 200 && !opened; cycle++) begin
      @(posedge core_clk);
      opened = open === 1'b1;
    end
  endtask

  // WAITS
  // Both return the number of tx_clk cycles waited, or limit + 1 if it ran out.
  task automatic wait_idle(input logic [STATE_BITS-1:0] idle_code, input int limit, output int cycles);
    cycles = 0;
    do begin
      @(posedge tx_clk);
      #0.1;
      cycles++;
    end while (state_code() !== idle_code && cycles <= limit);
  endtask

  // The first run on the pins that starts after edge_count, once it has ended
  task automatic wait_run_after(input int edge_count, input int limit, output int run, output int cycles);
    run    = -1;
    cycles = 0;
    while (run < 0 && cycles <= limit) begin
      @(posedge tx_clk);
      cycles++;
      foreach (run_start[i]) if (run < 0 && run_start[i] > edge_count) run = i;
    end
  endtask

  // SEQUENCE
  // For every code, with frame 0 sent and frames 1 and 2 waiting in the FIFO,
  // the code is forced on the state flops in the gap after frame 0 for one edge.
  // The MAC must reach its idle code within IDLE_BOUND cycles, and the first
  // frame that starts after that must be frame 1 or 2, whole, off the pins
  // within FRAME_BOUND cycles.
  logic [STATE_BITS-1:0] idle_code;
  string                 passing = "";
  string                 failing = "";
  int                    passed = 0;
  int                    most_idle = 0;
  int                    most_frame = 0;

  initial begin
    bit opened;

    reset_port(opened);
    idle_code = state_code();
    if (!opened) fail("FIFO did not open after reset");
    if ($isunknown(idle_code)) fail($sformatf("state flops hold %b after reset", idle_code));
    $display("code idle %b after reset, %0d state flops", idle_code, STATE_BITS);

    for (int code = 0; code < 2 ** STATE_BITS && opened && !$isunknown(idle_code); code++) begin
      string problem;
      string text;
      int    runs_before;
      int    idle_cycles;
      int    frame_cycles;
      int    run;
      int    idle_edge;

      problem = "";
      text    = "";
      reset_port(opened);
      if (!opened) problem = "FIFO did not open after reset";
      else if (state_code() !== idle_code) problem = $sformatf("state %b after reset", state_code());

      // Frame 0 sent whole, frames 1 and 2 waiting
      if (problem == "") begin
        runs_before = run_frame.size();
        for (int frame = 0; frame < FRAMES; frame++) write_frame(frame);
        for (int cycle = 0; cycle < 400 && run_frame.size() == runs_before; cycle++) @(posedge tx_clk);
        if (run_frame.size() != runs_before + 1 || run_frame[runs_before] != 0)
          problem = "frame 0 was not sent whole before the code was forced";
      end

      // One edge with the code
      if (problem == "") begin
        repeat (3) @(posedge tx_clk);
        @(negedge tx_clk);
        forced_state = STATE_BITS'(code);
        force_state();
        #(TX_HALF / 2);
        release_state();
        if (state_code() !== STATE_BITS'(code)) problem = $sformatf("state %b after the force", state_code());
      end

      if (problem == "") begin
        wait_idle(idle_code, 4 * IDLE_BOUND, idle_cycles);
        idle_edge = tx_edge;
        if (idle_cycles > IDLE_BOUND) begin
          if (state_code() === idle_code) problem = $sformatf("idle after %0d cycles", idle_cycles);
          else problem = $sformatf("state %b, not idle after %0d cycles", state_code(), 4 * IDLE_BOUND);
        end else begin
          text = $sformatf("idle after %0d cycles", idle_cycles);
          if (idle_cycles > most_idle) most_idle = idle_cycles;
        end
      end

      if (problem == "") begin
        wait_run_after(idle_edge, FRAME_BOUND, run, frame_cycles);
        if (run >= 0) frame_cycles = run_end[run] - idle_edge;
        if (run < 0) problem = $sformatf("%s, no frame ended within %0d cycles", text, FRAME_BOUND);
        else if (run_frame[run] < 1)
          problem = $sformatf("%s, the next frame was not sent whole (%0d bytes)", text, run_bytes[run]);
        else if (frame_cycles > FRAME_BOUND)
          problem = $sformatf("%s, frame %0d ended %0d cycles later", text, run_frame[run], frame_cycles);
        else begin
          text = $sformatf("%s, frame %0d whole %0d cycles later", text, run_frame[run], frame_cycles);
          if (frame_cycles > most_frame) most_frame = frame_cycles;
        end
      end

      if (problem == "") begin
        passed++;
        passing = {passing, " ", $sformatf("%b", STATE_BITS'(code))};
        $display("code %b: pass, %s", STATE_BITS'(code), text);
      end else begin
        failing = {failing, " ", $sformatf("%b", STATE_BITS'(code))};
        $display("code %b: fail, %s", STATE_BITS'(code), problem);
      end
    end

    $display("code summary: %0d of %0d pass, longest %0d cycles to idle and %0d to a whole frame", passed,
             2 ** STATE_BITS, most_idle, most_frame);
    $display("code passing:%s", passing);
    $display("code failing:%s", failing);
    if (errors == 0 && passed == 2 ** STATE_BITS) $display("PASS tb_tx_state_codes: %0d codes", passed);
    else $display("FAIL tb_tx_state_codes: %0d of %0d codes fail", 2 ** STATE_BITS - passed, 2 ** STATE_BITS);
    $finish;
  end

  initial begin
    #(2ms);
    $display("FAIL tb_tx_state_codes: time-out");
    $finish;
  end

endmodule
