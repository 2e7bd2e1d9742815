// Simple dual-port RAM with a registered read, mapped to block RAM.
module ram_1r1w #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512,
  parameter int ADDRESS_BITS = $clog2(DEPTH),
  // 1: a read of the word being written in the same cycle is undefined, and
  // synthesis adds no bypass around the block RAM. The caller must never use
  // such a read; simulation returns X (the inverted old word in Verilator,
  // which has no X) so that a use shows up as a wrong result.
  parameter bit UNDEFINED_COLLISION = 1'b0
) (
  input  logic                    clk,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [WIDTH-1:0]        write_data,
  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [WIDTH-1:0]        read_data
);

  // Otherwise a read during a write of the same address returns the old word,
  // which Yosys builds from a register of the write data and a select on
  // every output bit. Callers that need the new word forward it themselves.
  if (UNDEFINED_COLLISION) begin : g_undefined
    (* no_rw_check *)
    logic [WIDTH-1:0] storage [DEPTH];

    always_ff @(posedge clk) begin
      if (write_enable) storage[write_address] <= write_data;
    end

    always_ff @(posedge clk) begin
      if (read_enable) begin
        read_data <= storage[read_address];
`ifndef SYNTHESIS
        if (write_enable && write_address == read_address)
`ifdef VERILATOR
          read_data <= ~storage[read_address];
`else
          read_data <= 'x;
`endif
`endif
      end
    end
  end else begin : g_old
    logic [WIDTH-1:0] storage [DEPTH];

    always_ff @(posedge clk) begin
      if (write_enable) storage[write_address] <= write_data;
    end

    always_ff @(posedge clk) begin
      if (read_enable) read_data <= storage[read_address];
    end
  end

endmodule
