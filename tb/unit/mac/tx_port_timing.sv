// Out-of-context timing harness for tx_port with a narrow core side in flops.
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
  logic                 core_reset_registered;
  logic                 port_open;
  logic [2:0]           port_cells_drained;
  logic                 tx_reset_registered;

  // CORE SIDE
  always_ff @(posedge core_clk) begin
    write_data              <= {write_data[BEAT_BITS-17:0], write_slice};
    write_beat              <= write_beat_bits;
    write_enable_registered <= write_enable;
    core_reset_registered   <= core_reset;
    open                    <= port_open;
    cells_drained           <= port_cells_drained;
  end

  // TRANSMIT RESET
  always_ff @(posedge tx_clk) tx_reset_registered <= tx_reset;

  tx_port u_tx_port (
    .core_clk      (core_clk),
    .core_reset    (core_reset_registered),
    .write_enable  (write_enable_registered),
    .write_data    (write_data),
    .write_beat    (write_beat),
    .open          (port_open),
    .cells_drained (port_cells_drained),
    .tx_clk        (tx_clk),
    .tx_reset      (tx_reset_registered),
    .rgmii_txc     (rgmii_txc),
    .rgmii_txd     (rgmii_txd),
    .rgmii_tx_ctl  (rgmii_tx_ctl),
    .frame_count_gray (frame_count_gray),
    .octet_count_gray (octet_count_gray),
    .error_count_gray (error_count_gray)
  );

endmodule
