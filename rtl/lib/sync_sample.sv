// Two-flop synchronizer without a reset, for values whose first samples after a reset are discarded.
module sync_sample #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  (* async_reg = "true" *) logic [WIDTH-1:0] first_stage;
  (* async_reg = "true" *) logic [WIDTH-1:0] second_stage;

  always_ff @(posedge clk) begin
    first_stage  <= async_in;
    second_stage <= first_stage;
  end

  assign sync_out = second_stage;

endmodule
