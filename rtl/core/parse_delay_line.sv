// Fixed delay for wide data, held in LUT RAM rather than in flip-flops.
module parse_delay_line #(
  parameter int WIDTH = 32,
  parameter int DELAY = 4      // 2 to 16 cycles
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] data_in,
  input  logic             read_enable,   // data_out holds while low
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] storage [16];
  logic [3:0]       write_pointer;
  logic [3:0]       read_pointer;

  assign read_pointer = write_pointer - 4'(DELAY - 1);

  always_ff @(posedge clk) begin
    if (reset) write_pointer <= 4'd0;
    else       write_pointer <= write_pointer + 4'd1;
  end

  always_ff @(posedge clk) begin
    storage[write_pointer] <= data_in;
    if (read_enable) data_out <= storage[read_pointer];
  end

endmodule
