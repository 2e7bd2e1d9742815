// One transmit port: transmit FIFO, transmit MAC and RGMII output.
module tx_port
  import switch_pkg::*;
(
  // CORE CLOCK DOMAIN
  input  logic                 core_clk,
  input  logic                 core_reset,
  input  logic                 write_enable,
  input  logic [BEAT_BITS-1:0] write_data,
  input  tx_beat_t             write_beat,
  output logic                 open,
  output logic [2:0]           cells_drained,

  // TRANSMIT CLOCK DOMAIN
  input  logic                 tx_clk,
  input  logic                 tx_reset,           // synchronous
  output logic                 rgmii_txc,
  output logic [3:0]           rgmii_txd,
  output logic                 rgmii_tx_ctl,
  output logic [15:0]          frame_count_gray,   // TX_FRAMES, no reset
  output logic [15:0]          octet_count_gray,   // TX_OCTETS, no reset
  output logic [15:0]          error_count_gray    // TX_ERRORS, no reset
);

  logic                 staged_enable;       // the scheduler's beat, one cycle later
  logic [BEAT_BITS-1:0] staged_data;
  tx_beat_t             staged_beat;
  logic                 long_cell;           // more than one beat of bytes
  logic [4:0]           bytes_less_one;
  logic [4:0]           write_last_offset;
  logic                 write_ends_frame;
  logic                 fifo_pop;
  logic                 fifo_shift;
  logic [3:0]           pop_rule_next;
  logic                 fifo_open;
  logic                 mac_reset;
  logic                 fifo_next_valid;
  logic                 fifo_valid;
  logic [7:0]           fifo_byte;
  logic                 fifo_last_byte;
  logic                 fifo_second;
  logic                 fifo_first_cell;
  logic                 fifo_last_cell;
  logic                 fifo_error;
  logic                 fifo_ends_frame;
  logic [7:0]           tx_data;
  logic                 tx_en;
  logic                 tx_er;

  // RESET COPIES
  // The port takes both resets from flops of its own, so that no reset net
  // runs from port to port. tx_reset asserts on a tx_clk edge and the MAC and
  // the FIFO's read side take it synchronously, so its copy is a plain flop.
  logic core_reset_copy;
  logic tx_reset_copy = 1'b1;

  reset_copy u_core_reset_copy (.clk(core_clk), .reset(core_reset), .copy(core_reset_copy));

  always_ff @(posedge tx_clk) tx_reset_copy <= tx_reset;

  // WRITE STAGE
  // The scheduler's beat crosses the die to reach this port, so the port takes it into
  // flops of its own first and works out the beat layout from them. Each port's flops
  // load on that port's own write, so synthesis cannot merge them, or the layout logic
  // after them, between ports. A beat staged while the FIFO was open and landing after
  // it closed is discarded by the FIFO like any write into a closed FIFO.
  always_ff @(posedge core_clk) begin
    if (core_reset_copy) staged_enable <= 1'b0;
    else                 staged_enable <= write_enable && open;
    if (write_enable) begin
      staged_data <= write_data;
      staged_beat <= write_beat;
    end
  end

  // BEAT LAYOUT
  // Worked out on the core side and stored with the beat. Both beats of a
  // long cell end at bytes less one modulo 32, so no wide subtraction is
  // needed. A cell of zero bytes gets offset 0, as an empty beat.
  assign long_cell      = staged_beat.bytes > 7'd32;
  assign bytes_less_one = staged_beat.bytes[4:0] - 5'd1;

  assign write_last_offset = !staged_beat.last_cell  ? 5'd31 :
                             staged_beat.second      ? (long_cell ? bytes_less_one : 5'd0) :
                             long_cell               ? 5'd31 :
                             staged_beat.bytes == '0 ? 5'd0 : bytes_less_one;

  assign write_ends_frame = staged_beat.last_cell && (staged_beat.second || !long_cell);

  tx_fifo u_tx_fifo (
    .write_clk           (core_clk),
    .write_reset_request (core_reset_copy),
    .write_enable        (staged_enable),
    .write_data          (staged_data),
    .write_beat          (staged_beat),
    .write_last_offset   (write_last_offset),
    .write_ends_frame    (write_ends_frame),
    .write_open          (open),
    .cells_drained       (cells_drained),
    .read_clk            (tx_clk),
    .read_reset_request  (tx_reset_copy),
    .read_pop            (fifo_pop),
    .read_shift          (fifo_shift),
    .pop_rule_next       (pop_rule_next),
    .read_open           (fifo_open),
    .reader_reset        (mac_reset),
    .next_valid          (fifo_next_valid),
    .head_valid          (fifo_valid),
    .head_byte           (fifo_byte),
    .head_last_byte      (fifo_last_byte),
    .head_second         (fifo_second),
    .head_first_cell     (fifo_first_cell),
    .head_last_cell      (fifo_last_cell),
    .head_error          (fifo_error),
    .head_ends_frame     (fifo_ends_frame)
  );

  tx_mac u_tx_mac (
    .clk              (tx_clk),
    .reset            (mac_reset),
    .fifo_open        (fifo_open),
    .fifo_next_valid  (fifo_next_valid),
    .fifo_valid       (fifo_valid),
    .fifo_byte        (fifo_byte),
    .fifo_last_byte   (fifo_last_byte),
    .fifo_second      (fifo_second),
    .fifo_first_cell  (fifo_first_cell),
    .fifo_last_cell   (fifo_last_cell),
    .fifo_error       (fifo_error),
    .fifo_ends_frame  (fifo_ends_frame),
    .fifo_pop         (fifo_pop),
    .fifo_shift       (fifo_shift),
    .pop_rule_next    (pop_rule_next),
    .tx_data          (tx_data),
    .tx_en            (tx_en),
    .tx_er            (tx_er),
    .frame_count_gray (frame_count_gray),
    .octet_count_gray (octet_count_gray),
    .error_count_gray (error_count_gray)
  );

  rgmii_tx u_rgmii_tx (
    .clk          (tx_clk),
    .tx_data      (tx_data),
    .tx_en        (tx_en),
    .tx_er        (tx_er),
    .rgmii_txc    (rgmii_txc),
    .rgmii_txd    (rgmii_txd),
    .rgmii_tx_ctl (rgmii_tx_ctl)
  );

endmodule
