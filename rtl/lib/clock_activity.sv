// Free-running divider whose top bit shows that a receive clock is running.
module clock_activity (
  input  logic rx_clk,
  output logic toggle     // one edge every 8 rx_clk cycles
);

  // No reset, so the toggle keeps running while the port is held. The
  // count takes its value at configuration.
  logic [3:0] count = 4'd0;

  always_ff @(posedge rx_clk) begin
    count <= count + 4'd1;
  end

  assign toggle = count[3];

endmodule
