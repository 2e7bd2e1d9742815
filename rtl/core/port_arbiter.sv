// Round-robin arbiter that interleaves the ports' cells into one stream.
module port_arbiter
  import switch_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,

  // SEGMENTER
  input  logic [NUM_PORTS-1:0]          cell_ready,
  input  cell_tag_t [NUM_PORTS-1:0]     cell_tag,
  output logic                          take_valid,
  output logic [PORT_BITS-1:0]          take_port,
  input  logic [BEAT_BITS-1:0]          cell_data,

  // CELL STREAM
  output logic                          announce_valid,
  output logic [PORT_BITS-1:0]          announce_port,
  output cell_tag_t                     stream_tag,
  output logic [BEAT_BITS-1:0]          stream_data
);

  // The segmenter gives beat 0 four cycles after the take and the announce
  // leaves one cycle after it, so the data waits here for the rest.
  localparam int SEGMENTER_LATENCY = 4;
  localparam int DATA_STAGES       = ANNOUNCE_LEAD + 1 - SEGMENTER_LATENCY;
  localparam int TAG_STAGES        = ANNOUNCE_LEAD - 1;

  // ROUND ROBIN
  logic                     slot_busy;           // took a cell last cycle
  logic [PORT_BITS-1:0]     last_port;
  logic [NUM_PORTS-1:0]     later_ports;
  logic [PORT_BITS-1:0]     pick;
  logic                     pick_found;

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++)
      later_ports[port] = PORT_BITS'(port) > last_port;

    pick       = '0;
    pick_found = 1'b0;
    for (int port = NUM_PORTS - 1; port >= 0; port--)
      if (cell_ready[port]) begin
        pick       = PORT_BITS'(port);
        pick_found = 1'b1;
      end
    for (int port = NUM_PORTS - 1; port >= 0; port--)
      if (cell_ready[port] && later_ports[port])
        pick = PORT_BITS'(port);
  end

  assign take_valid = pick_found & ~slot_busy & ~reset;
  assign take_port  = pick;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_busy      <= 1'b0;
      last_port      <= PORT_BITS'(NUM_PORTS - 1);
      announce_valid <= 1'b0;
    end else begin
      slot_busy      <= take_valid;
      announce_valid <= take_valid;
      if (take_valid) last_port <= pick;
    end
    announce_port <= pick;
  end

  // TAG PIPELINE
  // Every head tag is registered and the taken one is picked a cycle later
  // with the registered port, which keeps the pick out of the tag
  // multiplexer. The segmenter moves its head on the take, so the copy holds
  // the taken cell's tag.
  cell_tag_t [NUM_PORTS-1:0]  tags_seen;
  cell_tag_t [TAG_STAGES-1:0] tag_stages;

  always_ff @(posedge clk) begin
    tags_seen <= cell_tag;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_stages <= '0;
      stream_tag <= '0;
    end else begin
      tag_stages[0]       <= tags_seen[announce_port];
      tag_stages[0].valid <= announce_valid;
      for (int stage = 1; stage < TAG_STAGES; stage++)
        tag_stages[stage] <= tag_stages[stage-1];

      if (tag_stages[TAG_STAGES-1].valid)
        stream_tag <= tag_stages[TAG_STAGES-1];
      else if (stream_tag.valid && !stream_tag.second)
        stream_tag.second <= 1'b1;
      else
        stream_tag <= '0;
    end
  end

  // DATA PIPELINE
  logic [DATA_STAGES-1:0][BEAT_BITS-1:0] data_stages;

  always_ff @(posedge clk) begin
    data_stages[0] <= cell_data;
    for (int stage = 1; stage < DATA_STAGES; stage++)
      data_stages[stage] <= data_stages[stage-1];
  end

  assign stream_data = data_stages[DATA_STAGES-1];

endmodule
