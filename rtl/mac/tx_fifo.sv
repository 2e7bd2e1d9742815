// Transmit FIFO of eight beats in LUT RAM, written on core_clk and read on tx_clk.
module tx_fifo
  import switch_pkg::*;
#(
  parameter int DEPTH        = 8,
  parameter int POINTER_BITS = $clog2(DEPTH) + 1
) (
  // WRITE SIDE, core_clk
  input  logic                    write_clk,
  input  logic                    write_reset_request,  // core reset
  input  logic                    write_enable,
  input  logic [BEAT_BITS-1:0]    write_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  tx_beat_t                write_beat,           // bytes arrives as write_last_offset
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [4:0]              write_last_offset,    // last valid byte of the beat
  input  logic                    write_ends_frame,
  output logic                    write_open,
  output logic [2:0]              cells_drained,        // binary, modulo 8

  // READ SIDE, tx_clk
  input  logic                    read_clk,
  input  logic                    read_reset_request,   // tx reset
  input  logic                    read_pop,             // head beat done
  input  logic                    read_shift,           // next byte of the head beat
  input  logic [3:0]              pop_rule_next,        // MAC state of the next cycle
  output logic                    read_open,
  output logic                    reader_reset,         // the MAC's synchronous reset
  output logic                    next_valid,           // the entry after the head is in the FIFO
  output logic                    head_valid,
  output logic [7:0]              head_byte,
  output logic                    head_last_byte,
  output logic                    head_second,
  output logic                    head_first_cell,
  output logic                    head_last_cell,
  output logic                    head_error,
  output logic                    head_ends_frame
);

  localparam int ADDRESS_BITS = POINTER_BITS - 1;
  localparam int CONTROL_BITS = 11;
  localparam int ENTRY_BITS   = BEAT_BITS + CONTROL_BITS;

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

  fifo_reset #(
    .READ_AFTER_WRITE_CLOSE (1'b1)
  ) u_reset (
    .write_clk           (write_clk),
    .write_reset_request (write_reset_request),
    .read_clk            (read_clk),
    .read_reset_request  (read_reset_request),
    .write_reset         (write_reset),
    .read_reset          (read_reset),
    .write_held          (write_held),
    .read_held           (read_held),
    .reader_reset        (reader_reset),
    .write_open          (write_open),
    .read_open           (read_open)
  );

  // POINTERS
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic [POINTER_BITS-1:0] write_gray_seen;      // third stage
  logic [POINTER_BITS-1:0] write_pointer_seen;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_plus_one;
  logic [ADDRESS_BITS-1:0] read_address_plus_two;
  logic [POINTER_BITS-1:0] read_pointer_plus_two;
  logic [POINTER_BITS-1:0] read_gray_plus_two;
  logic                    next_filled;          // entry after the head seen written, a cycle late
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_plus_one;
  logic [POINTER_BITS-1:0] read_gray_seen;
  logic [POINTER_BITS-1:0] read_pointer_seen;
  logic [POINTER_BITS-1:0] fill_level;
  logic                    write_accept;
  logic                    head_filled;          // head registers hold entry read_pointer
  logic                    filled_after_pop;
  logic                    filled_after_hold;
  logic                    head_filled_next;
  logic [ADDRESS_BITS-1:0] lookup_address;       // entry the head registers load next
  logic [POINTER_BITS-1:0] lookup_gray;          // the same entry as a Gray pointer

  assign fill_level   = write_pointer - read_pointer_seen;
  assign write_accept = write_enable && write_open && fill_level != POINTER_BITS'(DEPTH);

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_pointer     <= '0;
      write_gray        <= '0;
      read_pointer_seen <= '0;
    end else begin
      write_pointer     <= write_pointer + POINTER_BITS'(write_accept);
      write_gray        <= to_gray(write_pointer + POINTER_BITS'(write_accept));
      read_pointer_seen <= from_gray(read_gray_seen);
    end
  end

  // The MAC pops only a valid head, so the pop is not checked again here.
  // Both outcomes of the pop are compared in Gray code ahead of it, which
  // keeps the pop one LUT away from the head flag and the lookup address.
  assign filled_after_pop       = write_gray_seen != read_gray_plus_one;
  assign filled_after_hold      = write_gray_seen != read_gray;
  assign head_filled_next       = read_pop ? filled_after_pop : filled_after_hold;

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_pointer          <= '0;
      read_pointer_plus_one <= POINTER_BITS'(1);
      read_address_plus_two <= ADDRESS_BITS'(2);
      read_pointer_plus_two <= POINTER_BITS'(2);
      read_gray_plus_two    <= to_gray(POINTER_BITS'(2));
      next_filled           <= 1'b0;
      read_gray             <= '0;
      read_gray_plus_one    <= to_gray(POINTER_BITS'(1));
      write_gray_seen       <= '0;
      write_pointer_seen    <= '0;
      head_filled           <= 1'b0;
      lookup_address        <= '0;
      lookup_gray           <= '0;
    end else begin
      if (read_pop) begin
        read_pointer          <= read_pointer_plus_one;
        read_pointer_plus_one <= read_pointer_plus_one + 1'b1;
        read_address_plus_two <= read_address_plus_two + 1'b1;
        read_pointer_plus_two <= read_pointer_plus_two + 1'b1;
        read_gray_plus_two    <= to_gray(read_pointer_plus_two + 1'b1);
        read_gray             <= read_gray_plus_one;
        read_gray_plus_one    <= to_gray(read_pointer_plus_one + 1'b1);
        lookup_address        <= filled_after_pop ? read_address_plus_two : read_pointer_plus_one[ADDRESS_BITS-1:0];
        lookup_gray           <= filled_after_pop ? to_gray(read_pointer_plus_one + 1'b1) : read_gray_plus_one;
      end else begin
        lookup_address        <= filled_after_hold ? read_pointer_plus_one[ADDRESS_BITS-1:0] : read_pointer[ADDRESS_BITS-1:0];
        lookup_gray           <= filled_after_hold ? read_gray_plus_one : read_gray;
      end
      write_gray_seen    <= write_gray_synced;
      write_pointer_seen <= from_gray(write_gray_seen);
      head_filled        <= head_filled_next;
      next_filled        <= read_pop ? write_gray_seen != read_gray_plus_two : filled_after_pop;
    end
  end

  sync_bit #(
    .WIDTH (POINTER_BITS)
  ) u_write_pointer_sync (
    .clk      (read_clk),
    .reset    (read_held),
    .async_in (write_gray),
    .sync_out (write_gray_synced)
  );

  sync_bit #(
    .WIDTH (POINTER_BITS)
  ) u_read_pointer_sync (
    .clk      (write_clk),
    .reset    (write_held),
    .async_in (read_gray),
    .sync_out (read_gray_seen)
  );

  // The start of a frame waits for its second beat. It is judged from the Gray
  // pointers into a flop, a cycle late, which keeps the comparison off the
  // MAC's start path.
  logic [POINTER_BITS-1:0] beats_available;

  assign beats_available = read_open ? write_pointer_seen - read_pointer : '0;
  assign next_valid      = read_open && next_filled;

  // Two beats per cell, so the cell count is the read pointer less its low bit
  assign cells_drained = read_pointer_seen[POINTER_BITS-1:1];

  // STORAGE
  // Written on core_clk and read without a clock. An entry is used only after
  // its write pointer has crossed the synchronizer, so it has been stable for
  // at least three tx_clk cycles when the head registers take it.
  logic [ENTRY_BITS-1:0] storage [DEPTH];

  always_ff @(posedge write_clk) begin
    if (write_accept)
      storage[write_pointer[ADDRESS_BITS-1:0]] <= {write_last_offset == '0, write_ends_frame, write_last_offset,
                                                   write_beat.error, write_beat.last_cell,
                                                   write_beat.first_cell, write_beat.second, write_data};
  end

  // HEAD REGISTERS
  // The head beat is copied into flops so that the MAC decides its pop from
  // flops alone, never through the LUT RAM. The RAM is read at a registered
  // address, the entry after the head while the head is valid and the head
  // entry itself while the head is empty. An empty head reloads every cycle,
  // so it has the entry by the cycle in which the entry becomes visible.
  // head_valid leaves out read_open because the pointers can only differ
  // once the FIFO is open, and both are cleared by the same reset.
  logic                    head_load;
  logic [ENTRY_BITS-1:0]   lookup_entry;
  logic [BEAT_BITS-1:0]    lookup_data;
  logic [4:0]              lookup_last_offset;
  logic [BEAT_BITS-1:0]    head_data;             // shifts down one byte per read_shift
  logic [4:0]              head_bytes_left;       // bytes after head_byte in this beat

  assign head_valid     = head_filled;
  assign head_load      = !head_valid || read_pop;
  assign lookup_entry   = storage[lookup_address];
  assign lookup_data    = lookup_entry[BEAT_BITS-1:0];
  assign lookup_last_offset = lookup_entry[BEAT_BITS+8:BEAT_BITS+4];

  // Wide register controls
  // The 256 data flops take their load and shift from two flops worked out
  // a cycle ahead. The look-ahead starts from those two flops, which equal the
  // MAC's load and shift, never from the pop logic, and it works out the held
  // and the loaded head separately so that the registered load picks one last.
  logic                    lookup_empty;          // nothing written at the lookup entry
  logic                    starts_frame;
  logic                    lookup_starts_frame;
  logic                    last_byte_held;
  logic                    load_empty;
  logic                    pop_if_load;
  logic                    pop_if_hold;
  logic                    last_byte_next;
  logic                    data_load;
  logic                    data_shift;

  assign lookup_empty        = write_gray_seen == lookup_gray;
  assign load_empty          = data_load && lookup_empty;
  assign starts_frame        = head_first_cell && !head_second;
  assign lookup_starts_frame = lookup_entry[BEAT_BITS+1] && !lookup_entry[BEAT_BITS];
  assign last_byte_held      = data_shift ? head_bytes_left == 5'd1 : head_last_byte;

  // Pop rules of the next cycle
  assign pop_if_load = pop_rule_next[0] && !lookup_starts_frame
                    || pop_rule_next[1] && lookup_entry[BEAT_BITS+10]
                    || pop_rule_next[2] && lookup_entry[BEAT_BITS]
                    || pop_rule_next[3];
  assign pop_if_hold = pop_rule_next[0] && !starts_frame
                    || pop_rule_next[1] && last_byte_held
                    || pop_rule_next[2] && head_second
                    || pop_rule_next[3];

  assign last_byte_next = data_load ? lookup_entry[BEAT_BITS+10] : last_byte_held;

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      data_load  <= 1'b1;
      data_shift <= 1'b0;
    end else begin
      data_load  <= load_empty || (data_load ? pop_if_load : pop_if_hold);
      data_shift <= !load_empty && pop_rule_next[1] && !last_byte_next;
    end
  end

  always_ff @(posedge read_clk) begin
    if (data_load)       head_data <= lookup_data;
    else if (data_shift) head_data <= {8'd0, head_data[BEAT_BITS-1:8]};
  end

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      head_bytes_left <= '0;
      head_last_byte  <= 1'b0;
      head_second     <= 1'b0;
      head_first_cell <= 1'b0;
      head_last_cell  <= 1'b0;
      head_error      <= 1'b0;
      head_ends_frame <= 1'b0;
    end else if (head_load) begin
      head_bytes_left <= lookup_last_offset;
      head_last_byte  <= lookup_entry[BEAT_BITS+10];
      {head_ends_frame, head_error, head_last_cell, head_first_cell, head_second}
                      <= {lookup_entry[BEAT_BITS+9], lookup_entry[BEAT_BITS+3:BEAT_BITS]};
    end else if (read_shift) begin
      head_bytes_left <= head_bytes_left - 1'b1;
      head_last_byte  <= head_bytes_left == 5'd1;
    end
  end

  assign head_byte = head_data[7:0];

  // SIMULATION CHECKS
`ifndef SYNTHESIS
  logic [4:0] check_offset;   // byte of the head entry that head_byte should hold

  always @(posedge read_clk) begin
    if (read_reset || head_load) check_offset <= '0;
    else if (read_shift)         check_offset <= check_offset + 1'b1;
  end

  always @(posedge write_clk) begin
    if (!write_reset && write_enable && write_open && fill_level == POINTER_BITS'(DEPTH))
      $error("tx_fifo: write into a full FIFO is discarded");
  end

  always @(posedge read_clk) begin
    if (!read_reset && (data_load !== head_load || data_shift !== read_shift))
      $error("tx_fifo: registered head controls %b%b differ from the MAC's %b%b",
             data_load, data_shift, head_load, read_shift);
    if (!read_reset && read_pop && !head_valid)
      $error("tx_fifo: pop of an empty FIFO");
    if (!read_reset && read_shift && (!head_valid || head_last_byte))
      $error("tx_fifo: shift past the last byte of the head beat");
    if (!read_reset && head_valid !== (beats_available != '0))
      $error("tx_fifo: head valid flag disagrees with the pointers");
    if (!read_reset && lookup_address !== (head_valid ? read_pointer_plus_one[ADDRESS_BITS-1:0]
                                                       : read_pointer[ADDRESS_BITS-1:0]))
      $error("tx_fifo: lookup address is not the entry after the head");
    if (!read_reset && head_valid) begin
      logic [ENTRY_BITS-1:0] entry;
      entry = storage[read_pointer[ADDRESS_BITS-1:0]];
      if ({head_ends_frame, head_error, head_last_cell, head_first_cell, head_second}
          !== {entry[BEAT_BITS+9], entry[BEAT_BITS+3:BEAT_BITS]}
          || head_byte !== entry[8 * check_offset +: 8]
          || head_bytes_left + check_offset !== entry[BEAT_BITS+8:BEAT_BITS+4]
          || head_last_byte !== (head_bytes_left == '0))
        $error("tx_fifo: head registers differ from the head entry");
    end
  end
`endif

endmodule
