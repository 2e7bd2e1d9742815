// A flop cleared at once by one reset feeds a flop under another reset in the same clock.
module reset_crossing_bad (
  input  logic clk,
  input  logic request_a,
  input  logic request_b,
  input  logic data,
  output logic result
);

  logic reset_a;
  logic reset_b;
  logic head;
  logic state;

  reset_sync u_reset_a (.clk(clk), .async_reset(request_a), .sync_reset(reset_a));
  reset_sync u_reset_b (.clk(clk), .async_reset(request_b), .sync_reset(reset_b));

  always_ff @(posedge clk or posedge reset_a) begin
    if (reset_a) head <= 1'b0;
    else         head <= data;
  end

  always_ff @(posedge clk or posedge reset_b) begin
    if (reset_b) state <= 1'b0;
    else         state <= state ^ head;
  end

  assign result = state;

endmodule
