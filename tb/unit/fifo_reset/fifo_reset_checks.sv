// Checks of one side of fifo_reset, seen from its ports and both requests.
`timescale 1ns / 1fs
module fifo_reset_side_checks #(
  parameter string SIDE = "write"
) (
  input  logic clk,
  input  logic own_request,
  input  logic peer_request,
  input  logic reset,
  input  logic held,
  input  logic open,
  input  logic peer_reset,
  input  logic peer_pending,
  input  logic armed,          // low during the power-up reset
  output logic pending         // a request rose and this side has not been in reset since
);

  localparam int PRINT_LIMIT = 5;

  int      errors_at_once = 0;
  int      errors_between_edges = 0;
  int      errors_open_in_reset = 0;
  int      errors_open_peer_reset = 0;
  int      errors_not_reset = 0;
  int      errors_opened_early = 0;
  int      requests = 0;
  int      openings = 0;
  realtime last_edge = -1.0;
  realtime last_request_rise = -1.0;
  realtime pending_since = 0.0;
  logic    reset_before = 1'b1;      // reset as the previous edge saw it
  int      edges_since_peer_reset = 0;
  int      edges_pending = 0;
  int      edges_since_request = 0;

  function automatic int errors();
    return errors_at_once + errors_between_edges + errors_open_in_reset + errors_open_peer_reset
         + errors_not_reset + errors_opened_early;
  endfunction

  function automatic string sides_not_reset();
    string text;
    text = "";
    if (pending) text = "this side";
    if (peer_pending) begin
      if (text == "") text = "the other side";
      else            text = {text, " and the other side"};
    end
    return text;
  endfunction

  task automatic report(input string check, inout int count, input string message);
    count++;
    if (count <= PRINT_LIMIT)
      $display("ERROR %s %s side at %.3f ns: %s", check, SIDE, $realtime, message);
  endtask

  initial pending = 1'b0;

  // OWN REQUEST CLOSES AT ONCE
  always @(posedge own_request) begin
    last_request_rise = $realtime;
    if (armed) requests++;
    #0.001;
    if (armed && (reset !== 1'b1 || held !== 1'b1 || open !== 1'b0))
      report("own_request_at_once", errors_at_once,
             $sformatf("reset %b held %b open %b 1 ps after its own request", reset, held, open));
  end

  // CHANGES ONLY AT OWN EDGES
  // The exception is the side's own request, which asserts reset and held
  // and clears open asynchronously.
  always @(posedge clk) last_edge = $realtime;

  // The outputs are judged once the time step of the change has settled.
  always @(reset or held or open) begin
    realtime changed_at;
    changed_at = $realtime;
    if (armed && changed_at != last_edge) begin
      #0.0001;
      if (!(changed_at == last_request_rise && reset === 1'b1 && held === 1'b1 && open === 1'b0))
        report("change_between_edges", errors_between_edges,
               $sformatf("reset %b held %b open %b changed %.3f ns after the last edge",
                         reset, held, open, changed_at - last_edge));
    end
  end

  // PASS THROUGH RESET AFTER EVERY REQUEST
  always @(posedge own_request or posedge peer_request) begin
    edges_since_request = 0;
    if (armed) begin
      pending       = 1'b1;
      pending_since = $realtime;
      edges_pending = 0;
    end
  end

  always @(posedge peer_reset) edges_since_peer_reset = 0;

  // Values read here are those before the edge, which the side's flops take.
  always @(posedge clk) begin
    edges_since_peer_reset++;
    edges_since_request++;
    if (pending && $realtime > pending_since) begin
      edges_pending++;
      if (reset === 1'b1) begin
        pending = 1'b0;
      end else if (edges_pending == 5) begin
        report("not_reset_after_request", errors_not_reset,
               $sformatf("still out of reset %0d edges after a request", edges_pending));
      end
    end

    if (armed) begin
      // Open may last one edge into a reset that the peer started, because
      // that reset arrives through the synchronizer and clears open on the
      // next edge.
      if (open === 1'b1 && reset_before === 1'b1)
        report("open_in_own_reset", errors_open_in_reset, "open on an edge after one that saw reset");
      // The peer's reset reaches this side in two or three edges and clears
      // open on the next one, so open may last four edges into it.
      if (open === 1'b1 && peer_reset === 1'b1 && edges_since_peer_reset >= 5)
        report("open_in_peer_reset", errors_open_peer_reset,
               $sformatf("open %0d edges into the other side's reset", edges_since_peer_reset));
    end
    reset_before = reset;
  end

  // A side can open on the first three edges after a request of the other
  // side, before the request has come through its synchronizer. It must then
  // close again, which the checks above bound.
  always @(posedge open) begin
    if (armed) begin
      openings++;
      if ((pending || peer_pending) && edges_since_request >= 4)
        report("opened_before_both_reset", errors_opened_early,
               $sformatf("opened %0d edges after a request, not reset since: %s", edges_since_request,
                         sides_not_reset()));
    end
  end

endmodule

// Pointers of a small FIFO kept by the two sides, and a check of every step each side sees of the other.
module fifo_reset_pointer_model #(
  parameter int DEPTH = 16
) (
  input  logic write_clk,
  input  logic write_reset,
  input  logic write_held,
  input  logic write_open,
  input  logic read_clk,
  input  logic read_reset,
  input  logic read_held,
  input  logic read_open,
  input  int   random_seed,
  input  int   late_percent,
  input  int   write_window_ps,   // a write pointer bit may resolve late only this soon after it changed
  input  int   read_window_ps,
  input  logic armed
);

  localparam int PRINT_LIMIT = 5;

  integer      random_state;
  logic [11:0] write_count = '0;
  logic [11:0] write_gray = '0;
  logic [11:0] write_gray_synced;
  logic [11:0] write_seen = '0;    // on read_clk, third stage
  logic [11:0] read_count = '0;
  logic [11:0] read_gray = '0;
  logic [11:0] read_gray_synced;
  logic [11:0] read_seen = '0;     // on write_clk, third stage
  logic [11:0] fill_level;
  logic [11:0] available;
  int          errors_jump_out_of_reset = 0;
  int          errors_jump_before_reset = 0;
  int          write_late = 0;
  int          read_late = 0;
  int          write_steps_seen = 0;
  int          read_steps_seen = 0;
  int          write_largest = 0;
  int          read_largest = 0;

  function automatic logic [11:0] to_gray(input logic [11:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [11:0] from_gray(input logic [11:0] code);
    logic [11:0] value;
    value[11] = code[11];
    for (int i = 10; i >= 0; i--) value[i] = value[i + 1] ^ code[i];
    return value;
  endfunction

  function automatic int errors();
    return errors_jump_out_of_reset + errors_jump_before_reset;
  endfunction

  initial begin
    #0;
    random_state = random_seed;
  end

  // COUNTERS
  // Each side steps at random while open, within the FIFO's limits as it
  // sees them, as the real FIFOs do. This also bounds the step that a side
  // sees after its own clock has stopped.
  assign fill_level = write_count - read_seen;
  assign available  = write_seen - read_count;

  always @(posedge write_clk) begin
    if (write_reset) begin
      write_count <= '0;
      write_gray  <= '0;
    end else if (write_open && fill_level < DEPTH && $unsigned($random(random_state)) % 4 != 0) begin
      write_count <= write_count + 1'b1;
      write_gray  <= to_gray(write_count + 1'b1);
    end
  end

  always @(posedge read_clk) begin
    if (read_reset) begin
      read_count <= '0;
      read_gray  <= '0;
    end else if (read_open && available != 0 && available <= DEPTH && $unsigned($random(random_state)) % 4 != 0) begin
      read_count <= read_count + 1'b1;
      read_gray  <= to_gray(read_count + 1'b1);
    end
  end

  // CROSSINGS
  sync_bit #(
    .WIDTH (12)
  ) u_write_pointer_sync (
    .clk      (read_clk),
    .reset    (read_held),
    .async_in (write_gray),
    .sync_out (write_gray_synced)
  );

  sync_bit #(
    .WIDTH (12)
  ) u_read_pointer_sync (
    .clk      (write_clk),
    .reset    (write_held),
    .async_in (read_gray),
    .sync_out (read_gray_synced)
  );

  // Late first-stage samples, only of bits that the last edge did not see
  // and that changed within the window before this edge. The change times
  // are copied at the edge, ahead of any sender edge in the same time step.
  // The sender changes at most one bit in any window, so every sample is a
  // value that the sender held.
  realtime write_changed [12];
  realtime read_changed [12];
  logic [11:0] write_gray_before = '0;
  logic [11:0] read_gray_before = '0;

  initial begin
    for (int i = 0; i < 12; i++) begin
      write_changed[i] = -1.0e9;
      read_changed[i]  = -1.0e9;
    end
  end

  always @(write_gray) begin
    for (int i = 0; i < 12; i++) if (write_gray[i] !== write_gray_before[i]) write_changed[i] = $realtime;
    write_gray_before = write_gray;
  end

  always @(read_gray) begin
    for (int i = 0; i < 12; i++) if (read_gray[i] !== read_gray_before[i]) read_changed[i] = $realtime;
    read_gray_before = read_gray;
  end

  always @(posedge read_clk) begin : late_write_pointer
    logic [11:0] previous;
    logic [11:0] late;
    realtime     edge_time;
    realtime     changed [12];
    edge_time = $realtime;
    previous  = u_write_pointer_sync.first_stage;
    for (int i = 0; i < 12; i++) changed[i] = write_changed[i];
    #0.001;
    late = '0;
    for (int i = 0; i < 12; i++)
      if (u_write_pointer_sync.first_stage[i] !== previous[i] && (edge_time - changed[i]) * 1000.0 < write_window_ps
          && $unsigned($random(random_state)) % 100 < late_percent)
        late[i] = 1'b1;
    if (!read_held && late != '0) begin
      u_write_pointer_sync.first_stage = (u_write_pointer_sync.first_stage & ~late) | (previous & late);
      write_late++;
    end
  end

  always @(posedge write_clk) begin : late_read_pointer
    logic [11:0] previous;
    logic [11:0] late;
    realtime     edge_time;
    realtime     changed [12];
    edge_time = $realtime;
    previous  = u_read_pointer_sync.first_stage;
    for (int i = 0; i < 12; i++) changed[i] = read_changed[i];
    #0.001;
    late = '0;
    for (int i = 0; i < 12; i++)
      if (u_read_pointer_sync.first_stage[i] !== previous[i] && (edge_time - changed[i]) * 1000.0 < read_window_ps
          && $unsigned($random(random_state)) % 100 < late_percent)
        late[i] = 1'b1;
    if (!write_held && late != '0) begin
      u_read_pointer_sync.first_stage = (u_read_pointer_sync.first_stage & ~late) | (previous & late);
      read_late++;
    end
  end

  // STEPS SEEN
  // The third stage of edge k holds the first-stage sample of edge k - 2 and
  // had that of edge k - 3. The sender can step once per sender edge between
  // those samples, and once more for a bit that resolved late at k - 3.
  // Any other change out of reset is a jump. A jump is reported on the next
  // edge, which tells whether the side's reset came just after it.
  int write_edges = 0;
  int read_edges = 0;
  int write_edges_at_read [4];
  int read_edges_at_write [4];
  logic  write_jump = 1'b0;
  logic  read_jump = 1'b0;
  string write_jump_message;
  string read_jump_message;

  realtime write_edge_time = -1.0;
  realtime read_edge_time = -1.0;

  always @(posedge write_clk) begin
    write_edges++;
    write_edge_time = $realtime;
  end

  always @(posedge read_clk) begin
    read_edges++;
    read_edge_time = $realtime;
  end

  // Sender edges before this time step, whichever clock the simulator served first
  function automatic int edges_before(input int edges, input realtime edge_time);
    return edge_time == $realtime ? edges - 1 : edges;
  endfunction

  task automatic classify(input string name, inout logic jump, input string message, input logic reset);
    if (jump) begin
      if (reset === 1'b1) begin
        errors_jump_before_reset++;
        if (errors_jump_before_reset <= PRINT_LIMIT)
          $display("ERROR pointer_jump_before_reset %s at %.3f ns: %s, and the side's reset follows on the next edge",
                   name, $realtime, message);
      end else begin
        errors_jump_out_of_reset++;
        if (errors_jump_out_of_reset <= PRINT_LIMIT)
          $display("ERROR pointer_jump_out_of_reset %s at %.3f ns: %s", name, $realtime, message);
      end
      jump = 1'b0;
    end
  endtask

  always @(posedge read_clk) begin
    logic [11:0] next;
    logic [11:0] step;
    int          limit;
    for (int i = 3; i > 0; i--) write_edges_at_read[i] = write_edges_at_read[i - 1];
    write_edges_at_read[0] = edges_before(write_edges, write_edge_time);
    limit = write_edges_at_read[2] - write_edges_at_read[3] + 1;
    if (limit > DEPTH) limit = DEPTH;
    classify("write pointer on read_clk", write_jump, write_jump_message, read_reset);

    if (read_reset === 1'b1) begin
      write_seen <= '0;
    end else begin
      next = from_gray(write_gray_synced);
      step = next - write_seen;
      if (armed && step > limit) begin
        write_jump         = 1'b1;
        write_jump_message = $sformatf("third stage out of reset took %0d after %0d, at most %0d steps possible",
                                       next, write_seen, limit);
      end else if (step != 0) begin
        write_steps_seen++;
        if (step > write_largest) write_largest = step;
      end
      write_seen <= next;
    end
  end

  always @(posedge write_clk) begin
    logic [11:0] next;
    logic [11:0] step;
    int          limit;
    for (int i = 3; i > 0; i--) read_edges_at_write[i] = read_edges_at_write[i - 1];
    read_edges_at_write[0] = edges_before(read_edges, read_edge_time);
    limit = read_edges_at_write[2] - read_edges_at_write[3] + 1;
    if (limit > DEPTH) limit = DEPTH;
    classify("read pointer on write_clk", read_jump, read_jump_message, write_reset);

    if (write_reset === 1'b1) begin
      read_seen <= '0;
    end else begin
      next = from_gray(read_gray_synced);
      step = next - read_seen;
      if (armed && step > limit) begin
        read_jump         = 1'b1;
        read_jump_message = $sformatf("third stage out of reset took %0d after %0d, at most %0d steps possible",
                                      next, read_seen, limit);
      end else if (step != 0) begin
        read_steps_seen++;
        if (step > read_largest) read_largest = step;
      end
      read_seen <= next;
    end
  end

endmodule
