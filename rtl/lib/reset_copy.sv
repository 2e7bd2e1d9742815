// Flops that repeat a reset beside its loads, asserted with it and released a cycle later.
module reset_copy #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset,
  output logic [WIDTH-1:0] copy = '1  // asserted at configuration, as in reset_sync
);

  always_ff @(posedge clk or posedge reset) begin
    if (reset) copy <= '1;
    else       copy <= '0;
  end

endmodule
