// Out-of-context timing harness for rx_port with its core side in flops.
module rx_port_timing (
  input  logic        rx_clk,
  input  logic        rx_reset_request,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic [15:0] runt_count_gray,
  output logic [15:0] discard_count_gray,
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        core_ready,
  input  logic        read_request,
  output logic [35:0] read_word,
  output logic [9:0]  words_available
);

  logic        core_reset_registered;
  logic        core_ready_registered;
  logic        read_request_registered;
  logic [35:0] port_read_word;
  logic [9:0]  port_words_available;

  // CORE SIDE
  always_ff @(posedge core_clk) begin
    core_reset_registered   <= core_reset;
    core_ready_registered   <= core_ready;
    read_request_registered <= read_request;
    read_word               <= port_read_word;
    words_available         <= port_words_available;
  end

  rx_port u_rx_port (
    .rx_clk             (rx_clk),
    .rx_reset_request   (rx_reset_request),
    .rgmii_rxd          (rgmii_rxd),
    .rgmii_rx_ctl       (rgmii_rx_ctl),
    .runt_count_gray    (runt_count_gray),
    .discard_count_gray (discard_count_gray),
    .core_clk           (core_clk),
    .core_reset         (core_reset_registered),
    .core_ready         (core_ready_registered),
    .read_request       (read_request_registered),
    .read_word          (port_read_word),
    .words_available    (port_words_available)
  );

endmodule
