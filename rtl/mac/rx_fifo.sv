// Receive FIFO between one port's rx_clk and core_clk, with frame commit and rewind.
module rx_fifo
  import switch_pkg::*;
#(
  parameter int DEPTH        = 512,
  parameter int POINTER_BITS = $clog2(DEPTH) + 1
) (
  // WRITE SIDE, rx_clk
  input  logic                    write_clk,
  input  logic                    write_reset_request,  // rx port reset
  input  logic                    write_enable,
  input  logic [35:0]             write_word,
  input  logic                    write_commit,         // publish everything written so far
  input  logic                    write_rewind,         // drop every unpublished word
  output logic                    write_open,
  output logic                    write_room_short,     // fewer than two words free

  // READ SIDE, core_clk
  input  logic                    read_clk,
  input  logic                    read_reset_request,   // core reset
  input  logic                    read_request,
  output logic [35:0]             read_word,            // two cycles after read_request
  output logic [POINTER_BITS-1:0] words_available       // trails a read by two cycles
);

  localparam int ADDRESS_BITS = POINTER_BITS - 1;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  // Each bit is the parity of the Gray bits at and above it, written as its own
  // reduction so that synthesis builds a tree per bit rather than one long chain.
  function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] value;
    for (int i = 0; i < POINTER_BITS; i++) value[i] = ^(gray >> i);
    return value;
  endfunction

  // RESET OF THE WHOLE FIFO
  logic write_reset;
  logic read_reset;
  logic write_held;
  logic read_held;
  logic read_open;

  fifo_reset u_reset (
    .write_clk           (write_clk),
    .write_reset_request (write_reset_request),
    .read_clk            (read_clk),
    .read_reset_request  (read_reset_request),
    .write_reset         (write_reset),
    .read_reset          (read_reset),
    .write_held          (write_held),
    .read_held           (read_held),
    /* verilator lint_off PINCONNECTEMPTY */
    .reader_reset        (),
    /* verilator lint_on PINCONNECTEMPTY */
    .write_open          (write_open),
    .read_open           (read_open)
  );

  // WRITE POINTERS
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] commit_pointer;
  logic [POINTER_BITS-1:0] published_pointer;
  logic [POINTER_BITS-1:0] published_gray;
  logic [POINTER_BITS-1:0] read_gray_seen;
  logic [POINTER_BITS-1:0] read_pointer_seen;
  logic [POINTER_BITS-1:0] fill_level;
  logic                    write_accept;
  logic [POINTER_BITS-1:0] write_pointer_after;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_after;
  logic [POINTER_BITS-1:0] read_gray;
  logic [35:0]             ram_word;
  logic                    read_accept;

  assign write_accept        = write_enable && write_open && !write_rewind;
  assign write_pointer_after = write_pointer + POINTER_BITS'(write_accept);

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_pointer  <= '0;
      commit_pointer <= '0;
    end else if (write_rewind) begin
      write_pointer  <= commit_pointer;
    end else begin
      write_pointer  <= write_pointer_after;
      if (write_commit) commit_pointer <= write_pointer_after;
    end
  end

  // The published pointer walks toward the commit pointer one word per cycle.
  // Publishing a frame at byte 64 would otherwise move it by 16 words at once
  // and change several Gray bits on one edge.
  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      published_pointer <= '0;
      published_gray    <= '0;
    end else if (published_pointer != commit_pointer) begin
      published_pointer <= published_pointer + 1'b1;
      published_gray    <= to_gray(published_pointer + 1'b1);
    end
  end

  sync_bit #(
    .WIDTH (POINTER_BITS)
  ) u_read_pointer_sync (
    .clk      (write_clk),
    .reset    (write_held),
    .async_in (read_gray),
    .sync_out (read_gray_seen)
  );

  always_ff @(posedge write_clk) begin
    if (write_reset) read_pointer_seen <= '0;
    else             read_pointer_seen <= from_gray(read_gray_seen);
  end

  assign fill_level = write_pointer - read_pointer_seen;

  // The room flag is registered and so trails a write by a cycle. The MAC
  // writes a data word at most every fourth cycle and keeps one word in
  // reserve for the closing word, which is the only one that can follow a
  // write at once.
  always_ff @(posedge write_clk) begin
    if (write_reset) write_room_short <= 1'b1;
    else             write_room_short <= fill_level > POINTER_BITS'(DEPTH - 2);
  end

  // STORAGE

  ram_1r1w_dual_clock #(
    .WIDTH (36),
    .DEPTH (DEPTH)
  ) u_ram (
    .write_clk     (write_clk),
    .write_enable  (write_accept),
    .write_address (write_pointer[ADDRESS_BITS-1:0]),
    .write_data    (write_word),
    .read_clk      (read_clk),
    .read_enable   (read_accept),
    .read_address  (read_pointer[ADDRESS_BITS-1:0]),
    .read_data     (ram_word)
  );

  // READ SIDE
  logic [POINTER_BITS-1:0] write_gray_seen;
  logic [POINTER_BITS-1:0] write_pointer_seen;

  assign read_accept        = read_request && read_open;
  assign read_pointer_after = read_pointer + POINTER_BITS'(read_accept);

  sync_bit #(
    .WIDTH (POINTER_BITS)
  ) u_write_pointer_sync (
    .clk      (read_clk),
    .reset    (read_held),
    .async_in (published_gray),
    .sync_out (write_gray_seen)
  );

  // The count is taken from this side's own flops, without the request of
  // the cycle, because the request comes from a reader across the die. The
  // reader subtracts its own requests of the last two cycles.
  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      write_pointer_seen <= '0;
      read_pointer       <= '0;
      read_gray          <= '0;
      words_available    <= '0;
    end else begin
      write_pointer_seen <= from_gray(write_gray_seen);
      read_pointer       <= read_pointer_after;
      read_gray          <= to_gray(read_pointer_after);
      words_available    <= read_open ? write_pointer_seen - read_pointer : '0;
    end
  end

  // A request that reaches a closed FIFO returns a data word, never a frame
  // end. The reader's count trails the close, so up to two such requests can
  // follow it, and the abort that follows every close drops their words.
  logic read_accepted;

  always_ff @(posedge read_clk) begin
    read_accepted <= read_accept;
    read_word     <= {read_accepted ? ram_word[35:34] : WORD_DATA, ram_word[33:0]};
  end

  // SIMULATION CHECKS
`ifndef SYNTHESIS
  // Icarus 13 miscounts $countones of an expression, so the one-bit test is
  // written as a power-of-two test on the difference.
  logic [POINTER_BITS-1:0] published_gray_previous;
  logic [POINTER_BITS-1:0] published_gray_change;

  assign published_gray_change = published_gray ^ published_gray_previous;

  always @(posedge write_clk) begin
    if (write_reset) begin
      published_gray_previous <= '0;
    end else begin
      published_gray_previous <= published_gray;
      if ((published_gray_change & (published_gray_change - 1'b1)) != '0)
        $error("rx_fifo: published Gray pointer moved from %h to %h",
               published_gray_previous, published_gray);
    end
  end

  always @(posedge read_clk) begin
    if (!read_reset && read_open && read_request && read_pointer == write_pointer_seen)
      $error("rx_fifo: read request with no word available");
  end
`endif

endmodule
