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

  // READY COPY
  // The ready flags are registered before the pick, because a port's flag can
  // be placed far away with the logic of its receive FIFO. A pick comes at least
  // two cycles after the one before and its take reaches the segmenter in the
  // same cycle, so the copy already leaves out every cell taken so far. The
  // mask of the ports after the last one served does not change between a
  // take and the next possible pick, so it is applied ahead of the copy.
  logic [NUM_PORTS-1:0]     ready_seen;
  logic [NUM_PORTS-1:0]     ready_later;         // ready_seen of the ports after the last one served
  logic [NUM_PORTS-1:0]     later_ports;

  always_ff @(posedge clk) begin
    ready_seen  <= reset ? '0 : cell_ready;
    ready_later <= reset ? '0 : cell_ready & later_ports;
  end

  // ROUND ROBIN
  // The pick is put together from groups of four ports, because a plain
  // priority loop over the twelve flags maps to a chain of eight LUTs.
  localparam int PICK_GROUPS = NUM_PORTS / 4;

  logic                           slot_busy;     // took a cell last cycle
  logic [PORT_BITS-1:0]           pick;
  logic                           pick_found;
  logic [PICK_GROUPS-1:0]         later_any;     // group holds a flagged port
  logic [PICK_GROUPS-1:0]         seen_any;
  logic [PICK_GROUPS-1:0][1:0]    later_first;   // lowest flagged member
  logic [PICK_GROUPS-1:0][1:0]    seen_first;

  // The fourth member is the one left when the lower three are clear
  function automatic logic [1:0] first_member(input logic [2:0] lower);
    return lower[0] ? 2'd0 : lower[1] ? 2'd1 : lower[2] ? 2'd2 : 2'd3;
  endfunction

  always_comb begin
    for (int group = 0; group < PICK_GROUPS; group++) begin
      later_any[group]   = |ready_later[4*group +: 4];
      seen_any[group]    = |ready_seen[4*group +: 4];
      later_first[group] = first_member(ready_later[4*group +: 3]);
      seen_first[group]  = first_member(ready_seen[4*group +: 3]);
    end

    pick_found = |seen_any;
    pick       = '0;
    for (int group = PICK_GROUPS - 1; group >= 0; group--)
      if (|later_any ? later_any[group] : seen_any[group])
        pick = PORT_BITS'(4 * group) + PORT_BITS'(|later_any ? later_first[group] : seen_first[group]);
  end

  assign take_valid = pick_found & ~slot_busy & ~reset;
  assign take_port  = pick;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_busy      <= 1'b0;
      later_ports    <= '0;
      announce_valid <= 1'b0;
    end else begin
      slot_busy      <= take_valid;
      announce_valid <= take_valid;
      if (take_valid)
        for (int port = 0; port < NUM_PORTS; port++)
          later_ports[port] <= PORT_BITS'(port) > pick;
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
