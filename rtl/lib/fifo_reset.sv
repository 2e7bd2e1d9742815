// Reset of a whole asynchronous FIFO from either side, each side opening once the other is out of reset.
module fifo_reset #(
  parameter bit READ_AFTER_WRITE_CLOSE = 1'b0   // read side's own request waits for the write side to close
) (
  input  logic write_clk,
  input  logic write_reset_request,   // the write side's own domain, asynchronous
  input  logic read_clk,
  input  logic read_reset_request,    // the read side's own domain, asynchronous
  output logic write_reset,           // synchronous reset of the write side
  output logic read_reset,            // synchronous reset of the read side
  output logic write_held,            // the write side's own request, asserted at once
  output logic read_held,             // the read side's own request, asserted at once
  output logic reader_reset,          // synchronous reset of the logic behind the read side
  output logic write_open,
  output logic read_open
);

  // A side's own request clears it at once, because every flop that reads the
  // side is under that request too. The other side's request reaches it only
  // through a synchronizer and clears it on a clock edge, so logic that keeps
  // running beside the side never sees one of its flops change between edges.
  // Pointers cross in three stages and requests in two, so a side has closed by
  // the edge at which the other side's cleared pointer arrives, and resets next.
  logic       write_request_held;
  logic       read_request_raw;
  logic       read_request_told;    // seen by the write side
  logic       read_request_held;    // applied to the read side
  logic [2:0] write_waiting = '1;   // own request not yet answered by the read side
  logic [2:0] read_waiting  = '1;
  logic       write_own;
  logic       read_own;
  logic       write_in_request;     // read_own on write_clk
  logic       read_in_request;
  logic       write_answer;         // the read side's copy of write_own, on write_clk
  logic       read_answer;
  logic       write_peer_active;    // read_active on write_clk
  logic       read_peer_active;
  logic       write_active = 1'b0;
  logic       read_active  = 1'b0;

  // OWN REQUESTS
  reset_sync u_write_request (
    .clk         (write_clk),
    .async_reset (write_reset_request),
    .sync_reset  (write_request_held)
  );

  reset_sync u_read_request (
    .clk         (read_clk),
    .async_reset (read_reset_request),
    .sync_reset  (read_request_raw)
  );

  // A write side that is still open would take beats for a reader that is
  // already in reset, so the read side's own request is kept pending and
  // applied only once the write side has answered it, which closes the write
  // side on its next edge. The write side clears its pointers on that edge
  // too, at least a write cycle after the answer left it, so the cleared
  // pointer arrives after the read side is in reset. A request that ends
  // while pending is still applied.
  if (READ_AFTER_WRITE_CLOSE) begin : g_read_after_write
    logic read_pending = 1'b0;
    logic read_applied = 1'b1;

    always_ff @(posedge read_clk) begin
      read_pending <= (read_request_raw || read_pending) && !read_applied;
      read_applied <= (read_request_raw || read_pending) && (read_applied || read_answer);
    end

    assign read_request_told = read_request_raw | read_pending;
    assign read_request_held = read_applied;
  end else begin : g_read_at_once
    assign read_request_told = read_request_raw;
    assign read_request_held = read_request_raw;
  end

  // A request holds its side until the other side has taken it and left its
  // active state, and three cycles longer for the other side's cleared pointer
  // to arrive. Neither side can then open against one that was not reset.
  always_ff @(posedge write_clk or posedge write_request_held) begin
    if (write_request_held)                     write_waiting <= '1;
    else if (write_answer && !write_peer_active) write_waiting <= {write_waiting[1:0], 1'b0};
  end

  always_ff @(posedge read_clk or posedge read_request_held) begin
    if (read_request_held)                    read_waiting <= '1;
    else if (read_answer && !read_peer_active) read_waiting <= {read_waiting[1:0], 1'b0};
  end

  assign write_own    = write_request_held | write_waiting[2];
  assign reader_reset = read_request_held | read_waiting[2];
  assign read_own     = read_request_told | reader_reset;
  assign write_held = write_request_held;
  assign read_held  = read_request_held;

  // THE OTHER SIDE
  sync_bit #(
    .WIDTH       (3),
    .RESET_VALUE (3'b101)
  ) u_write_peer_sync (
    .clk      (write_clk),
    .reset    (write_request_held),
    .async_in ({read_own, read_in_request, read_active}),
    .sync_out ({write_in_request, write_answer, write_peer_active})
  );

  sync_bit #(
    .WIDTH       (3),
    .RESET_VALUE (3'b101)
  ) u_read_peer_sync (
    .clk      (read_clk),
    .reset    (read_request_held),
    .async_in ({write_own, write_in_request, write_active}),
    .sync_out ({read_in_request, read_answer, read_peer_active})
  );

  assign write_reset = write_own | write_in_request;
  assign read_reset  = reader_reset | read_in_request;

  // OPEN
  always_ff @(posedge write_clk) write_active <= !write_reset;
  always_ff @(posedge read_clk)  read_active  <= !read_reset;

  sync_bit_clear u_read_active_sync (
    .clk      (write_clk),
    .reset    (write_request_held),
    .clear    (write_reset),
    .async_in (read_active),
    .sync_out (write_open)
  );

  sync_bit_clear u_write_active_sync (
    .clk      (read_clk),
    .reset    (read_request_held),
    .clear    (read_reset),
    .async_in (write_active),
    .sync_out (read_open)
  );

endmodule
