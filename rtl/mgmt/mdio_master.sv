// Clause 22 MDIO master with MDC at mgmt_clk / 10.
module mdio_master (
  input  logic        clk,
  input  logic        reset,

  input  logic        start,                // ignored while busy
  input  logic        read,
  input  logic [4:0]  phy_address,
  input  logic [4:0]  register_address,
  input  logic [15:0] write_data,
  output logic        busy,
  output logic [15:0] read_data,

  // PINS
  output logic        mdc = 1'b0,           // low from configuration
  output logic        mdio_out,
  output logic        mdio_enable,
  input  logic        mdio_in               // asynchronous
);

  localparam int FRAME_BITS       = 64;
  localparam int FIRST_TURNAROUND = 46;     // released for the PHY from here in a read
  localparam int FIRST_READ_BIT   = 48;

  // MDC phase 0 to 4 is high and 5 to 9 low. MDIO changes at phase 6, one
  // cycle after the falling edge, so each bit is valid 160 ns before and
  // 240 ns after the rising edge.
  localparam logic [3:0] PHASE_LAST   = 4'd9;
  localparam logic [3:0] PHASE_FALL   = 4'd5;
  localparam logic [3:0] PHASE_CHANGE = 4'd6;

  logic mdio_seen;

  sync_bit u_mdio_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in (mdio_in),
    .sync_out (mdio_seen)
  );

  logic [3:0]            phase;
  logic [6:0]            bit_index;          // MDC period, all ones before the first
  logic [FRAME_BITS-1:0] frame;              // bit 0 first, shifted out at the top
  logic                  reading;
  logic                  last_period;
  logic                  rising_next;

  assign last_period = bit_index == 7'(FRAME_BITS - 1);
  assign rising_next = phase == PHASE_LAST;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy        <= 1'b0;
      phase       <= '0;
      bit_index   <= '0;
      mdc         <= 1'b0;
      mdio_out    <= 1'b0;
      mdio_enable <= 1'b0;
      reading     <= 1'b0;
    end else if (!busy) begin
      mdc <= 1'b0;
      if (start) begin
        // The first bit goes out at once with MDC low, four cycles before
        // the first rising edge.
        busy        <= 1'b1;
        phase       <= PHASE_CHANGE;
        bit_index   <= '1;
        reading     <= read;
        frame       <= {32'hFFFF_FFFF, 2'b01, read ? 2'b10 : 2'b01, phy_address, register_address,
                        read ? 2'b11 : 2'b10, read ? 16'hFFFF : write_data};
        mdio_out    <= 1'b1;
        mdio_enable <= 1'b1;
      end
    end else begin
      phase <= rising_next ? '0 : phase + 4'd1;
      mdc   <= (rising_next && !last_period) || phase < PHASE_FALL - 4'd1;

      if (rising_next) bit_index <= bit_index + 7'd1;

      if (phase == PHASE_CHANGE - 4'd1) begin
        if (last_period) begin
          mdio_enable <= 1'b0;
        end else begin
          frame       <= {frame[FRAME_BITS-2:0], 1'b0};
          mdio_out    <= frame[FRAME_BITS-2];
          if (reading && bit_index == 7'(FIRST_TURNAROUND - 1)) mdio_enable <= 1'b0;
        end
      end

      if (last_period && rising_next) busy <= 1'b0;
    end
  end

  // READ CAPTURE
  // The first synchronizer flop takes MDIO at the edge that starts phase 9,
  // 40 ns before the rising MDC edge, and the sample reaches the second flop
  // at phase 0 of the next bit's period.
  always_ff @(posedge clk) begin
    if (reset)
      read_data <= '0;
    else if (busy && reading && phase == 4'd0 && bit_index >= 7'(FIRST_READ_BIT))
      read_data <= {read_data[14:0], mdio_seen};
  end

endmodule
