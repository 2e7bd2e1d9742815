// Counter memory of one statistics bank, 128 words of 64 bits in block RAM.
module statistics_ram (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  // A read during a write of the same word is left undefined, because the
  // bank's forwarding overrides every such read. Asking for the old word
  // instead would make synthesis build a bypass of its own.
  (* ram_style = "block", no_rw_check *) logic [63:0] storage [128];

  always_ff @(posedge clk) begin
    if (write_enable) storage[write_address] <= write_data;
  end

  always_ff @(posedge clk) begin
    if (read_enable) read_data <= storage[read_address];
  end

endmodule
