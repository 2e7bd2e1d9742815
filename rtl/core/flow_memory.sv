// One way of the flow table, a simple dual-port memory with a registered read.
module flow_memory #(
  parameter int WIDTH = 108,
  parameter int DEPTH = 512,
  parameter int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic                    clk,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [WIDTH-1:0]        write_data,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [WIDTH-1:0]        read_data
);

  // A read of the word being written is left undefined, so that synthesis
  // adds no bypass around the block RAM. The simulation model returns X for
  // it, and the flow table ignores such a read.
  (* no_rw_check *)
  logic [WIDTH-1:0] storage [DEPTH];

  always_ff @(posedge clk) begin
    if (write_enable) storage[write_address] <= write_data;
  end

  always_ff @(posedge clk) begin
    read_data <= storage[read_address];
`ifndef SYNTHESIS
    if (write_enable && write_address == read_address) read_data <= 'x;
`endif
  end

endmodule
