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

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_PREAMBLE,
    STATE_DATA,
    STATE_FINISH,    // pop the empty second beat of a short last cell
    STATE_DRAIN      // drop the rest of a frame after an underrun
  } state_t;

  // The state keeps its binary code so that the default arm below survives
  // synthesis, which would otherwise recode it one-hot and leave the all-zero
  // code with no way out.
  (* fsm_encoding = "none" *) state_t state;
  state_t      state_next;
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

  always_comb begin
    case (state)
      STATE_IDLE:   fifo_pop = beat_valid && !head_starts_frame;
      STATE_DATA:   fifo_pop = beat_valid && fifo_last_byte;
      STATE_FINISH: fifo_pop = beat_valid && head_second;
      STATE_DRAIN:  fifo_pop = beat_valid;
      default:      fifo_pop = 1'b0;
    endcase
  end

  assign fifo_shift = state == STATE_DATA && beat_valid && !fifo_last_byte;

  // NEXT STATE
  logic start_frame;
  logic drain_done;

  assign start_frame = beat_valid && head_starts_frame && gap_done && fifo_next_valid;
  assign drain_done  = !fifo_open || (beat_valid && head_last_cell && head_second);

  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE:
        if (start_frame) state_next = STATE_PREAMBLE;
      STATE_PREAMBLE:
        if (preamble_count == 3'(PREAMBLE_BYTES - 1)) state_next = STATE_DATA;
      STATE_DATA:
        if (!beat_valid)                          state_next = STATE_DRAIN;
        else if (fifo_last_byte && fifo_ends_frame) state_next = state_t'(head_second ? STATE_IDLE : STATE_FINISH);
      STATE_FINISH:
        if (beat_valid || !fifo_open) state_next = STATE_IDLE;
      STATE_DRAIN:
        if (drain_done) state_next = STATE_IDLE;
      default:
        state_next = STATE_IDLE;
    endcase
  end

  // The FIFO works out the load and shift of its wide head register a cycle
  // ahead from these rules. Each is decoded from the present state, not from
  // state_next, which saves a level on that path.
  always_comb begin
    pop_rule_next = '0;
    case (state)
      STATE_IDLE:
        pop_rule_next[0] = !start_frame;
      STATE_PREAMBLE:
        pop_rule_next[1] = preamble_count == 3'(PREAMBLE_BYTES - 1);
      STATE_DATA: begin
        pop_rule_next[0] = beat_valid && fifo_last_byte && fifo_ends_frame && head_second;
        pop_rule_next[1] = beat_valid && !(fifo_last_byte && fifo_ends_frame);
        pop_rule_next[2] = beat_valid && fifo_last_byte && fifo_ends_frame && !head_second;
        pop_rule_next[3] = !beat_valid;
      end
      STATE_FINISH: begin
        pop_rule_next[0] = beat_valid || !fifo_open;
        pop_rule_next[2] = !beat_valid && fifo_open;
      end
      STATE_DRAIN: begin
        pop_rule_next[0] = drain_done;
        pop_rule_next[3] = !drain_done;
      end
      default:
        pop_rule_next[0] = 1'b1;
    endcase
  end

  // SEQUENCE
  // Each register of the byte stage has a marker that says what the byte is,
  // so that the counters can follow the byte to the output register.
  logic octet_held;          // a byte after the SFD, TX_ER bytes included
  logic frame_sent_held;     // the last byte of a frame sent without TX_ER
  logic frame_failed_held;   // the byte that ends a frame with TX_ER
  logic frame_open_held;     // a preamble or frame byte that is not the frame's last

  logic frame_done;
  logic frame_failed;

  assign frame_done   = state == STATE_DATA && beat_valid && fifo_last_byte && fifo_ends_frame;
  assign frame_failed = state == STATE_DATA && !beat_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      state             <= STATE_IDLE;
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
      state   <= state_next;
      tx_data <= '0;
      tx_en   <= 1'b0;
      tx_er   <= 1'b0;
      if (!gap_done) gap_count <= gap_count + 1'b1;

      case (state)
        STATE_IDLE: begin
          preamble_count <= '0;
          frame_error    <= 1'b0;
        end

        STATE_PREAMBLE: begin
          tx_en          <= 1'b1;
          tx_data        <= preamble_count == 3'(PREAMBLE_BYTES - 1) ? SFD_BYTE : PREAMBLE_BYTE;
          preamble_count <= preamble_count + 1'b1;
        end

        // A late beat sends its byte with TX_ER so that the partner drops the
        // frame, and the rest of the frame is read and dropped
        STATE_DATA: begin
          tx_en <= 1'b1;
          if (!beat_valid) begin
            tx_er <= 1'b1;
          end else begin
            tx_data     <= fifo_byte;
            tx_er       <= head_error;
            frame_error <= frame_error || head_error;
          end
        end

        default: ;
      endcase

      if (state == STATE_PREAMBLE || (state == STATE_DATA)) gap_count <= '0;

      octet_held        <= state == STATE_DATA;
      frame_sent_held   <= frame_done && !frame_error && !head_error;
      frame_failed_held <= frame_failed || (frame_done && (frame_error || head_error));
      frame_open_held   <= state == STATE_PREAMBLE || (state == STATE_DATA && state_next == STATE_DATA);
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
