// Free list of indices in block RAM with a small prefetch, filled at start-up.
module buffer_free_list #(
  parameter int WIDTH   = 11,
  parameter int ENTRIES = 1536,
  parameter int DEPTH   = 2048
) (
  input  logic             clk,
  input  logic             reset,
  output logic             init_done,

  input  logic             push,
  input  logic [WIDTH-1:0] push_value,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_value,
  output logic [WIDTH:0]   count
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);

  // INITIAL FILL
  logic             filling;
  logic [WIDTH-1:0] fill_value;

  always_ff @(posedge clk) begin
    if (reset) begin
      filling    <= 1'b1;
      fill_value <= '0;
      init_done  <= 1'b0;
    end else if (filling) begin
      fill_value <= fill_value + 1'b1;
      if (fill_value == WIDTH'(ENTRIES - 1)) filling <= 1'b0;
    end else begin
      init_done <= 1'b1;
    end
  end

  logic             write;
  logic [WIDTH-1:0] write_value;

  assign write       = filling || push;
  assign write_value = filling ? fill_value : push_value;

  // STORAGE
  logic [ADDRESS_BITS-1:0] write_pointer;
  logic [ADDRESS_BITS-1:0] read_pointer;
  logic [ADDRESS_BITS:0]   stored;
  logic                    read_pending;   // word at the RAM output
  logic                    read_landed;    // word in read_word
  logic [1:0]              held;
  logic [2:0][WIDTH-1:0]   held_value;
  logic [WIDTH-1:0]        read_data;
  logic [WIDTH-1:0]        read_word;
  logic                    room;
  logic                    issue_read;
  logic                    bypass;

  // The RAM output is registered before the prefetch select, because the
  // RAM can be placed far from it and its clock-to-out is long. With two
  // reads on the way the prefetch still refills between pops, which come at
  // most every second cycle. Entries go straight into the prefetch while
  // nothing is stored or on its way, so an index freed into an empty list
  // can be allocated two cycles later.
  assign room       = 3'(held) + 3'(read_pending) + 3'(read_landed) <= 3'd2;
  assign issue_read = stored != 0 && room;
  assign bypass     = write && stored == 0 && !read_pending && room;

  // A read and a write meet on one word only when the RAM holds DEPTH
  // entries, and no list holds more than ENTRIES (at most DEPTH) indices, so
  // the RAM is built without read-during-write logic on its output.
  ram_1r1w #(.WIDTH(WIDTH), .DEPTH(DEPTH), .UNDEFINED_COLLISION(1'b1)) list_ram (
    .clk,
    .write_enable  (write && !bypass),
    .write_address (write_pointer),
    .write_data    (write_value),
    .read_enable   (issue_read),
    .read_address  (read_pointer),
    .read_data
  );

  always_ff @(posedge clk) read_word <= read_data;

  // PREFETCH
  logic [1:0]            held_after_pop;
  logic [2:0][WIDTH-1:0] shifted;
  logic [2:0][WIDTH-1:0] next_value;
  logic [1:0]            next_held;

  always_comb begin
    shifted        = pop ? {held_value[2], held_value[2:1]} : held_value;
    held_after_pop = held - 2'(pop);
    next_value     = shifted;
    next_held      = held_after_pop;
    if (read_landed) begin
      next_value[next_held] = read_word;
      next_held             = next_held + 1'b1;
    end
    if (bypass) begin
      next_value[next_held] = write_value;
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
      count         <= '0;
    end else begin
      if (write && !bypass) write_pointer <= write_pointer + 1'b1;
      if (issue_read) read_pointer <= read_pointer + 1'b1;
      stored       <= stored + (ADDRESS_BITS+1)'(write && !bypass) - (ADDRESS_BITS+1)'(issue_read);
      read_pending <= issue_read;
      read_landed  <= read_pending;
      held         <= next_held;
      if (write && !pop)      count <= count + 1'b1;
      else if (pop && !write) count <= count - 1'b1;
    end
  end

  always_ff @(posedge clk) held_value <= next_value;

  assign head_valid = held != 0;
  assign head_value = held_value[0];

  // SIMULATION CHECKS
  // Pops come at most every second cycle, and the prefetch must then hold an
  // index whenever the list does, or a pop would wait for a word on its way.
`ifndef SYNTHESIS
  logic popped;

  always @(posedge clk) begin
    if (!reset && !filling && push && !pop && count == (WIDTH+1)'(ENTRIES))
      $error("buffer_free_list: push into a list that holds all %0d indices", ENTRIES);
    if (!reset && !popped && held == 0 && count != 0)
      $error("buffer_free_list: prefetch empty with %0d indices in the list", count);
    popped <= !reset && pop;
  end
`endif

endmodule
