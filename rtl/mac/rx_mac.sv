// Receive MAC: strips the preamble, checks FCS and length, and packs FIFO words.
module rx_mac
  import switch_pkg::*;
(
  input  logic        clk,                // rx_clk
  input  logic        reset,
  input  logic [7:0]  rx_data,
  input  logic        rx_dv,
  input  logic        rx_er,
  input  logic        core_ready,         // already in rx_clk
  input  logic        fifo_open,
  input  logic        fifo_room_short,    // fewer than two words free
  output logic        fifo_write,
  output logic [35:0] fifo_word,
  output logic        fifo_commit,
  output logic        fifo_rewind,

  // STATISTICS, no reset
  output logic [15:0] runt_count_gray,
  output logic [15:0] discard_count_gray
);

  localparam logic [7:0]  PREAMBLE_BYTE = 8'h55;
  localparam logic [7:0]  SFD_BYTE      = 8'hD5;
  localparam logic [31:0] CRC_RESIDUE   = 32'hDEBB20E3;  // register after a good FCS, no final inversion

  typedef enum logic [1:0] {
    STATE_SKIP,      // wait for the end of the current carrier
    STATE_IDLE,
    STATE_PREAMBLE,
    STATE_FRAME
  } state_t;

  function automatic logic [31:0] crc_update(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 8; i++) value = (value >> 1) ^ ((value[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    return value;
  endfunction

  state_t                 state;
  logic [31:0]            word_data;
  logic [2:0]             word_bytes;         // bytes held in word_data, 0 to 4
  logic [LENGTH_BITS-1:0] frame_bytes;
  logic [31:0]            crc;
  logic                   published;          // byte 64 is written
  logic                   near_minimum;       // frame_bytes is MIN_FRAME_BYTES - 1
  logic                   near_maximum;       // frame_bytes is MAX_STORED_BYTES - 1
  logic                   over_maximum;       // frame_bytes is above MAX_FRAME_BYTES
  logic [15:0]            count_overflow;     // read by the unit test

  // DECISIONS
  // The length compares are kept in flags a byte ahead, so the write
  // decision is a few LUTs of flops and synchronizer outputs.
  logic       in_frame;
  logic       data_byte;
  logic       frame_end;
  logic       closed_under_frame;
  logic       word_full;
  logic       publishing;
  logic       overflow;
  logic       sfd_seen;
  logic       sfd_refused;
  logic [1:0] end_kind;

  assign in_frame           = state == STATE_FRAME;
  assign data_byte          = in_frame && fifo_open && rx_dv && !rx_er;
  assign frame_end          = in_frame && fifo_open && (!rx_dv || rx_er);
  assign closed_under_frame = in_frame && !fifo_open;
  assign word_full          = word_bytes[2];
  assign publishing         = published || near_minimum;
  assign overflow           = data_byte && word_full && fifo_room_short;
  assign sfd_seen           = (state == STATE_IDLE || state == STATE_PREAMBLE) && rx_dv && !rx_er
                              && rx_data == SFD_BYTE;
  assign sfd_refused        = sfd_seen && !(core_ready && fifo_open);

  always_comb begin
    if (over_maximum)              end_kind = WORD_LAST_LENGTH;
    else if (crc == CRC_RESIDUE)   end_kind = WORD_LAST_GOOD;
    else                           end_kind = WORD_LAST_FCS;
  end

  // FIFO WORD
  // The word register loads every cycle and fifo_write says when it counts.
  // Bytes past the valid count of a last word are left as they are.
  always_ff @(posedge clk) begin
    fifo_word[23:0]  <= word_data[23:0];
    fifo_word[31:24] <= near_maximum ? rx_data : word_data[31:24];
    if (!rx_dv || rx_er) begin
      fifo_word[35:34] <= rx_er ? WORD_LAST_FCS : end_kind;
      fifo_word[33:32] <= 2'(word_bytes - 1'b1);
    end else begin
      fifo_word[35:34] <= near_maximum ? WORD_LAST_LENGTH : fifo_room_short ? WORD_LAST_FCS : WORD_DATA;
      fifo_word[33:32] <= 2'd3;
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      fifo_write  <= 1'b0;
      fifo_commit <= 1'b0;
      fifo_rewind <= 1'b0;
    end else begin
      fifo_write  <= (frame_end && published) || (data_byte && near_maximum)
                     || (data_byte && word_full && (!fifo_room_short || publishing));
      fifo_commit <= (frame_end && published) || (data_byte && publishing);
      fifo_rewind <= (frame_end && !published) || closed_under_frame || (overflow && !publishing);
    end
  end

  // Each byte lane takes the line byte whenever it is the next lane, data or
  // not. A byte that is not frame data lands past the valid count.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic lane_next;
    assign lane_next = word_full ? lane == 0 : word_bytes[1:0] == 2'(lane);

    always_ff @(posedge clk) begin
      if (lane_next) word_data[8*lane +: 8] <= rx_data;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state          <= STATE_SKIP;
      word_bytes     <= '0;
      frame_bytes    <= '0;
      crc            <= '1;
      published      <= 1'b0;
      near_minimum   <= 1'b0;
      near_maximum   <= 1'b0;
      over_maximum   <= 1'b0;
      count_overflow <= '0;
    end else begin
      case (state)
        STATE_SKIP: begin
          if (!rx_dv) state <= STATE_IDLE;
        end

        STATE_IDLE, STATE_PREAMBLE: begin
          word_bytes   <= '0;
          frame_bytes  <= '0;
          crc          <= '1;
          published    <= 1'b0;
          near_minimum <= 1'b0;
          near_maximum <= 1'b0;
          over_maximum <= 1'b0;
          if (!rx_dv)                       state <= STATE_IDLE;
          else if (rx_er)                   state <= STATE_SKIP;
          else if (rx_data == SFD_BYTE)     state <= state_t'(sfd_refused ? STATE_SKIP : STATE_FRAME);
          else if (rx_data == PREAMBLE_BYTE) state <= STATE_PREAMBLE;
          else                              state <= STATE_SKIP;
        end

        STATE_FRAME: begin
          if (!fifo_open || !rx_dv || rx_er) begin
            state <= state_t'(rx_dv ? STATE_SKIP : STATE_IDLE);

          end else begin
            crc          <= crc_update(crc, rx_data);
            frame_bytes  <= frame_bytes + 1'b1;
            published    <= publishing;
            near_minimum <= frame_bytes == LENGTH_BITS'(MIN_FRAME_BYTES - 2);
            near_maximum <= frame_bytes == LENGTH_BITS'(MAX_STORED_BYTES - 2);
            over_maximum <= over_maximum || frame_bytes == LENGTH_BITS'(MAX_FRAME_BYTES);
            word_bytes   <= word_full ? 3'd1 : word_bytes + 1'b1;

            // One word of room is kept back so that a published frame can
            // always be closed with an error word.
            if (overflow) begin
              state          <= STATE_SKIP;
              count_overflow <= count_overflow + 1'b1;
            end else if (near_maximum) begin
              state <= STATE_SKIP;
            end
          end
        end

        default: state <= STATE_SKIP;
      endcase
    end
  end

  // STATISTICS
  // The counters and their events have no reset, so a port reset never
  // moves them. Each Gray output is a flop read by a synchronizer in core_clk.
  logic [1:0]       count_event  = '0;    // runt, discarded
  logic [1:0][15:0] count_binary = '0;
  logic [1:0][15:0] count_gray   = '0;

  always_ff @(posedge clk) begin
    count_event <= {sfd_refused || closed_under_frame, frame_end && !published};
  end

  for (genvar counter = 0; counter < 2; counter++) begin : g_counter
    always_ff @(posedge clk) begin
      if (count_event[counter]) begin
        count_binary[counter] <= count_binary[counter] + 1'b1;
        count_gray[counter]   <= (count_binary[counter] + 1'b1) ^ ((count_binary[counter] + 1'b1) >> 1);
      end
    end
  end

  assign runt_count_gray    = count_gray[0];
  assign discard_count_gray = count_gray[1];

endmodule
