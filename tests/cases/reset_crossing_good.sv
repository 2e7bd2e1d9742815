// The same pair with the first reset taken through a synchronizer and applied on a clock edge.
module reset_crossing_good (
  input  logic clk,
  input  logic request_a,
  input  logic request_b,
  input  logic data,
  output logic result
);

  logic reset_b;
  logic request_a_seen;
  logic head;
  logic state;
  logic [7:0] staged;

  reset_sync u_reset_b (.clk(clk), .async_reset(request_b), .sync_reset(reset_b));

  sync_bit u_request_a_sync (.clk(clk), .reset(reset_b), .async_in(request_a), .sync_out(request_a_seen));

  always_ff @(posedge clk) begin
    if (reset_b || request_a_seen) head <= 1'b0;
    else                           head <= data;
  end

  always_ff @(posedge clk or posedge reset_b) begin
    if (reset_b) state <= 1'b0;
    else         state <= state ^ head;
  end

  // A register without a reset is listed, not failed
  always_ff @(posedge clk) staged <= {staged[6:0], state};

  assign result = staged[7];

endmodule
