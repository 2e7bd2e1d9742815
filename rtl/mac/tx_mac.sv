// Transmit MAC: preamble, SFD, the frame bytes with their received FCS, and the gap.
module tx_mac
  import switch_pkg::*;
(
  input  logic                    clk,            // tx_clk
  input  logic                    reset,          // synchronous
  input  logic                    fifo_open,
  input  logic                    fifo_next_valid,  // the beat after the head is in the FIFO
  input  logic                    fifo_valid,
  input  logic [7:0]              fifo_byte,
  input  logic                    fifo_last_byte,
  input  logic                    fifo_second,
  input  logic                    fifo_first_cell,
  input  logic                    fifo_last_cell,
  input  logic                    fifo_error,
  input  logic                    fifo_ends_frame,
  output logic                    fifo_pop,
  output logic                    fifo_shift,
  output logic [3:0]              pop_rule_next,  // drain, finish, data, idle in the next cycle
  output logic [7:0]              tx_data,
  output logic                    tx_en,
  output logic                    tx_er,

  // STATISTICS, no reset
  output logic [15:0]             frame_count_gray,
  output logic [15:0]             octet_count_gray,
  output logic [15:0]             error_count_gray
);

  localparam int GAP_BYTES       = 12;
  localparam int PREAMBLE_BYTES  = 8;   // seven preamble bytes and the SFD
  localparam logic [7:0] PREAMBLE_BYTE = 8'h55;
  localparam logic [7:0] SFD_BYTE      = 8'hD5;

  // STATE
  // One flop per state, and idle when none is set. Two flops set at once can
  // come only from an upset, and they clear the register, so every code the
  // flops can hold leads back to idle.
  localparam int PREAMBLE = 0;
  localparam int DATA     = 1;
  localparam int FINISH   = 2;   // pop the empty second beat of a short last cell
  localparam int DRAIN    = 3;   // drop the rest of a frame after an underrun

  (* fsm_encoding = "none" *) logic [3:0] state;
  logic [3:0]  state_next;
  logic        idle;
  logic        several;
  logic [2:0]  preamble_count;
  logic [3:0]  gap_count;
  logic        beat_valid;
  logic        gap_done;
  logic        frame_error;       // TX_ER sent in this frame

  // HEAD BEAT
  logic       head_second;
  logic       head_first_cell;
  logic       head_last_cell;
  logic       head_error;
  logic       head_starts_frame;

  assign head_second       = fifo_second;
  assign head_first_cell   = fifo_first_cell;
  assign head_last_cell    = fifo_last_cell;
  assign head_error        = fifo_error;
  assign head_starts_frame = head_first_cell && !head_second;

  // Every input that the pop depends on comes from a flop in the FIFO
  assign beat_valid = fifo_valid;

  // The start decision and the output register each add a cycle, so the
  // count stops one short of the gap.
  assign gap_done = gap_count == 4'(GAP_BYTES - 1);

  assign idle    = state == '0;
  assign several = (state & (state - 4'd1)) != '0;

  // A code that only an upset can make pops, shifts and sets the rules below
  // as each of its states would, for its one cycle, and may so damage the beat
  // at the head. Gating them would add a level to the head register's paths.
  assign fifo_pop = idle && beat_valid && !head_starts_frame
                 || state[DATA] && beat_valid && fifo_last_byte
                 || state[FINISH] && beat_valid && head_second
                 || state[DRAIN] && beat_valid;

  assign fifo_shift = state[DATA] && beat_valid && !fifo_last_byte;

  // NEXT STATE
  logic start_frame;
  logic drain_done;
  logic preamble_done;
  logic frame_end;

  assign start_frame   = beat_valid && head_starts_frame && gap_done && fifo_next_valid;
  assign drain_done    = !fifo_open || (beat_valid && head_last_cell && head_second);
  assign preamble_done = preamble_count == 3'(PREAMBLE_BYTES - 1);
  assign frame_end     = beat_valid && fifo_last_byte && fifo_ends_frame;

  assign state_next[PREAMBLE] = idle && start_frame || state[PREAMBLE] && !preamble_done;
  assign state_next[DATA]     = state[PREAMBLE] && preamble_done
                             || state[DATA] && beat_valid && !(fifo_last_byte && fifo_ends_frame);
  assign state_next[FINISH]   = state[DATA] && frame_end && !head_second
                             || state[FINISH] && !beat_valid && fifo_open;
  assign state_next[DRAIN]    = state[DATA] && !beat_valid || state[DRAIN] && !drain_done;

  // The FIFO works out the load and shift of its wide head register a cycle
  // ahead from these rules, idle, data, finish and drain in the next cycle.
  // Each is decoded from the present state, not from state_next, which saves a
  // level on that path.
  assign pop_rule_next[0] = idle && !start_frame
                         || state[DATA] && frame_end && head_second
                         || state[FINISH] && (beat_valid || !fifo_open)
                         || state[DRAIN] && drain_done;
  assign pop_rule_next[1] = state[PREAMBLE] && preamble_done
                         || state[DATA] && beat_valid && !(fifo_last_byte && fifo_ends_frame);
  assign pop_rule_next[2] = state[DATA] && frame_end && !head_second
                         || state[FINISH] && !beat_valid && fifo_open;
  assign pop_rule_next[3] = state[DATA] && !beat_valid || state[DRAIN] && !drain_done;

  // SEQUENCE
  // Each register of the byte stage has a marker that says what the byte is,
  // so that the counters can follow the byte to the output register.
  logic octet_held;          // a byte after the SFD, TX_ER bytes included
  logic frame_sent_held;     // the last byte of a frame sent without TX_ER
  logic frame_failed_held;   // the byte that ends a frame with TX_ER
  logic frame_open_held;     // a preamble or frame byte that is not the frame's last

  logic frame_done;
  logic frame_failed;

  assign frame_done   = state[DATA] && frame_end;
  assign frame_failed = state[DATA] && !beat_valid;

  always_ff @(posedge clk) begin
    if (reset || several) state <= '0;
    else                  state <= state_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      preamble_count    <= '0;
      gap_count         <= '0;
      tx_data           <= '0;
      tx_en             <= 1'b0;
      tx_er             <= 1'b0;
      frame_error       <= 1'b0;
      octet_held        <= 1'b0;
      frame_sent_held   <= 1'b0;
      frame_failed_held <= 1'b0;
      frame_open_held   <= 1'b0;
    end else begin
      tx_data <= '0;
      tx_en   <= 1'b0;
      tx_er   <= 1'b0;
      if (!gap_done) gap_count <= gap_count + 1'b1;

      if (idle || several) begin
        preamble_count <= '0;
        frame_error    <= 1'b0;
      end

      // Nothing leaves for the pins from a code that only an upset can make
      if (state[PREAMBLE] && !several) begin
        tx_en          <= 1'b1;
        tx_data        <= preamble_done ? SFD_BYTE : PREAMBLE_BYTE;
        preamble_count <= preamble_count + 1'b1;
      end

      // A late beat sends its byte with TX_ER so that the partner drops the
      // frame, and the rest of the frame is read and dropped
      if (state[DATA] && !several) begin
        tx_en <= 1'b1;
        if (!beat_valid) begin
          tx_er <= 1'b1;
        end else begin
          tx_data     <= fifo_byte;
          tx_er       <= head_error;
          frame_error <= frame_error || head_error;
        end
      end

      if (state[PREAMBLE] || state[DATA]) gap_count <= '0;

      octet_held        <= state[DATA] && !several;
      frame_sent_held   <= frame_done && !several && !frame_error && !head_error;
      frame_failed_held <= (frame_failed || (frame_done && (frame_error || head_error))) && !several;
      frame_open_held   <= (state[PREAMBLE] || state[DATA] && state_next[DATA]) && !several;
    end
  end

  // STATISTICS
  // The counters and their events have no reset. A byte is counted on the
  // edge at which the output register takes it, so a byte that a transmit
  // reset clears first is never counted, and the frame it belonged to is
  // counted as cut on that edge.
  logic [2:0]       count_event  = '0;     // frame, octet, error
  logic [2:0][15:0] count_binary = '0;
  logic [2:0][15:0] count_gray   = '0;

  always_ff @(posedge clk) begin
    count_event <= {frame_failed_held || (reset && frame_open_held), octet_held, frame_sent_held};
  end

  for (genvar counter = 0; counter < 3; counter++) begin : g_counter
    always_ff @(posedge clk) begin
      if (count_event[counter]) begin
        count_binary[counter] <= count_binary[counter] + 1'b1;
        count_gray[counter]   <= (count_binary[counter] + 1'b1) ^ ((count_binary[counter] + 1'b1) >> 1);
      end
    end
  end

  assign frame_count_gray = count_gray[0];
  assign octet_count_gray = count_gray[1];
  assign error_count_gray = count_gray[2];

endmodule
