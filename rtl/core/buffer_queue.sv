// Small first-word-fall-through queue in distributed RAM, or in block RAM when deep.
module buffer_queue #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 32
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             push,
  input  logic [WIDTH-1:0] push_value,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_value,
  output logic             overflow      // sticky, a push into a full queue
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);

  logic [ADDRESS_BITS:0] entries;        // held in the whole queue
  logic                  full;
  logic                  write;

  assign full  = entries == (ADDRESS_BITS+1)'(DEPTH);
  assign write = push && !full;

  always_ff @(posedge clk) begin
    if (reset) begin
      entries  <= '0;
      overflow <= 1'b0;
    end else begin
      entries <= entries + (ADDRESS_BITS+1)'(write) - (ADDRESS_BITS+1)'(pop && head_valid);
      if (push && full) overflow <= 1'b1;
    end
  end

  if (DEPTH <= 64) begin : distributed

    logic [WIDTH-1:0]        storage [DEPTH];
    logic [ADDRESS_BITS-1:0] write_pointer;
    logic [ADDRESS_BITS-1:0] read_pointer;

    assign head_valid = entries != 0;
    assign head_value = storage[read_pointer];

    always_ff @(posedge clk) begin
      if (write) storage[write_pointer] <= push_value;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        write_pointer <= '0;
        read_pointer  <= '0;
      end else begin
        if (write) write_pointer <= write_pointer + 1'b1;
        if (pop && head_valid) read_pointer <= read_pointer + 1'b1;
      end
    end

  end else begin : block

    // STORAGE
    logic [ADDRESS_BITS-1:0] write_pointer;
    logic [ADDRESS_BITS-1:0] read_pointer;
    logic [ADDRESS_BITS:0]   stored;       // in the RAM, not yet read
    logic                    read_pending; // word at the RAM output
    logic                    read_landed;  // word in read_word
    logic [1:0]              held;
    logic [2:0][WIDTH-1:0]   held_value;
    logic [WIDTH-1:0]        read_data;
    logic [WIDTH-1:0]        read_word;
    logic                    room;
    logic                    issue_read;
    logic                    bypass;

    // The RAM output is registered before the prefetch select, as in the free
    // list. A push into an empty queue goes straight into the prefetch, so the
    // queue answers as early as the distributed one. It waits for a read that
    // is still at the RAM output, to keep the order.
    assign room       = 3'(held) + 3'(read_pending) + 3'(read_landed) <= 3'd2;
    assign issue_read = stored != 0 && room;
    assign bypass     = write && stored == 0 && !read_pending && room;

    // A read and a write meet on one word only when the RAM holds DEPTH
    // entries, and then the queue is full and takes no write. The RAM is
    // therefore built without read-during-write logic on its output.
    ram_1r1w #(.WIDTH(WIDTH), .DEPTH(DEPTH), .UNDEFINED_COLLISION(1'b1)) queue_ram (
      .clk,
      .write_enable  (write && !bypass),
      .write_address (write_pointer),
      .write_data    (push_value),
      .read_enable   (issue_read),
      .read_address  (read_pointer),
      .read_data
    );

    always_ff @(posedge clk) read_word <= read_data;

    // PREFETCH
    logic                  take;
    logic [2:0][WIDTH-1:0] next_value;
    logic [1:0]            next_held;

    assign take = pop && head_valid;

    always_comb begin
      next_value = take ? {held_value[2], held_value[2:1]} : held_value;
      next_held  = held - 2'(take);
      if (read_landed) begin
        next_value[next_held] = read_word;
        next_held             = next_held + 1'b1;
      end
      if (bypass) begin
        next_value[next_held] = push_value;
        next_held             = next_held + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        write_pointer <= '0;
        read_pointer  <= '0;
        stored        <= '0;
        read_pending  <= 1'b0;
        read_landed   <= 1'b0;
        held          <= '0;
      end else begin
        if (write && !bypass) write_pointer <= write_pointer + 1'b1;
        if (issue_read) read_pointer <= read_pointer + 1'b1;
        stored       <= stored + (ADDRESS_BITS+1)'(write && !bypass) - (ADDRESS_BITS+1)'(issue_read);
        read_pending <= issue_read;
        read_landed  <= read_pending;
        held         <= next_held;
      end
    end

    always_ff @(posedge clk) held_value <= next_value;

    assign head_valid = held != 0;
    assign head_value = held_value[0];

    // SIMULATION CHECKS
    // With pops at most every second cycle the prefetch holds the head
    // whenever the queue holds an entry.
`ifndef SYNTHESIS
    logic popped;

    always @(posedge clk) begin
      if (!reset && !popped && held == 0 && entries != 0)
        $error("buffer_queue: prefetch empty with %0d entries in the queue", entries);
      popped <= !reset && take;
    end
`endif

  end

endmodule
