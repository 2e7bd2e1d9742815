// Two-flop synchronizer whose output is also cleared on the local clock.
module sync_bit_clear (
  input  logic clk,
  input  logic reset,      // asynchronous, both stages
  input  logic clear,      // synchronous, second stage
  input  logic async_in,
  output logic sync_out
);

  (* async_reg = "true" *) logic first_stage;
  (* async_reg = "true" *) logic second_stage;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) first_stage <= 1'b0;
    else       first_stage <= async_in;
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset)      second_stage <= 1'b0;
    else if (clear) second_stage <= 1'b0;
    else            second_stage <= first_stage;
  end

  assign sync_out = second_stage;

endmodule
