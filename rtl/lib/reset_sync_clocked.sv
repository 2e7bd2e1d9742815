// Reset bridge that takes a request on the local clock and a lost clock's request at once.
module reset_sync_clocked #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic clock_lost,      // asynchronous, while the clock itself cannot be trusted
  input  logic request,         // asynchronous level, taken through a synchronizer
  output logic sync_reset
);

  // The chain starts asserted at configuration and is set again by every
  // sample of the request, so one low sample between two high ones does not
  // release it.
  (* async_reg = "true" *) logic first_stage  = 1'b1;
  (* async_reg = "true" *) logic second_stage = 1'b1;
  logic [STAGES-1:0]             chain        = '1;

  always_ff @(posedge clk) begin
    first_stage  <= request;
    second_stage <= first_stage;
  end

  always_ff @(posedge clk or posedge clock_lost) begin
    if (clock_lost)        chain <= '1;
    else if (second_stage) chain <= '1;
    else                   chain <= {chain[STAGES-2:0], 1'b0};
  end

  assign sync_reset = chain[STAGES-1];

endmodule
