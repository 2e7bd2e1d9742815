// Out-of-context timing harness for tx_port with a narrow core-side input.
module tx_port_timing
  import switch_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        write_enable,
  input  logic [15:0] write_slice,      // shifted into the 256-bit beat
  input  logic [10:0] write_beat_bits,
  output logic        open,
  output logic [2:0]  cells_drained,
  input  logic        tx_clk,
  input  logic        tx_reset,
  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  output logic [15:0] frame_count_gray,
  output logic [15:0] octet_count_gray,
  output logic [15:0] error_count_gray
);

  logic [BEAT_BITS-1:0] write_data;
  tx_beat_t             write_beat;
  logic                 write_enable_registered;

  always_ff @(posedge core_clk) begin
    write_data              <= {write_data[BEAT_BITS-17:0], write_slice};
    write_beat              <= write_beat_bits;
    write_enable_registered <= write_enable;
  end

  tx_port u_tx_port (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .write_enable  (write_enable_registered),
    .write_data    (write_data),
    .write_beat    (write_beat),
    .open          (open),
    .cells_drained (cells_drained),
    .tx_clk        (tx_clk),
    .tx_reset      (tx_reset),
    .rgmii_txc     (rgmii_txc),
    .rgmii_txd     (rgmii_txd),
    .rgmii_tx_ctl  (rgmii_tx_ctl),
    .frame_count_gray (frame_count_gray),
    .octet_count_gray (octet_count_gray),
    .error_count_gray (error_count_gray)
  );

endmodule
