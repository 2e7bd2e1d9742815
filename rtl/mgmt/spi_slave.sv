// SPI mode 0 slave, sampled in mgmt_clk, that turns each transfer into one register access.
module spi_slave (
  input  logic        clk,
  input  logic        reset,

  // PINS, ASYNCHRONOUS
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_enable,

  // STATUS BYTE
  input  logic        pll_locked,
  input  logic        core_ready,

  // REGISTER ACCESS
  output logic        access_request,     // one cycle, combinational from the sampled pins
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,        // one cycle per request
  input  logic [31:0] access_read_data,
  input  logic        access_not_ready,
  input  logic        access_timed_out
);

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ  = 8'h0B;
  localparam int         READ_BITS     = 24;   // command and address
  localparam int         WRITE_BITS    = 56;
  localparam int         DATA_START    = 32;   // first read data bit

  // PIN SYNCHRONIZERS
  // SCK, CS_N and MOSI share one synchronizer, so the MOSI bit taken at a
  // rising SCK edge is the pin value 0 to 40 ns after that edge.
  logic sck_seen;
  logic cs_n_seen;
  logic mosi_seen;
  logic sck_previous;
  logic cs_n_previous;

  // CS_N resets low, so a transfer already under way when the reset ends is
  // not served and the next falling edge starts the first one.
  sync_bit #(
    .WIDTH (3)
  ) u_pin_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in ({spi_sck, spi_cs_n, spi_mosi}),
    .sync_out ({sck_seen, cs_n_seen, mosi_seen})
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      sck_previous  <= 1'b0;
      cs_n_previous <= 1'b0;
    end else begin
      sck_previous  <= sck_seen;
      cs_n_previous <= cs_n_seen;
    end
  end

  logic sck_rise;
  logic sck_fall;
  logic transfer_start;

  assign sck_rise       = sck_seen && !sck_previous;
  assign sck_fall       = !sck_seen && sck_previous;
  assign transfer_start = !cs_n_seen && cs_n_previous;

  // TRANSFER STATE
  logic        active;
  logic [6:0]  bit_count;          // rising edges so far, saturates at 127
  logic [30:0] shift_in;
  logic [7:0]  command;
  logic [15:0] address;
  logic [31:0] read_data;
  logic        previous_not_ready;
  logic        previous_timed_out;
  logic [31:0] word_in;
  logic [7:0]  status_byte;

  assign word_in = {shift_in, mosi_seen};

  always_ff @(posedge clk) begin
    if (reset || cs_n_seen) begin
      active    <= 1'b0;
      bit_count <= '0;
    end else begin
      if (transfer_start) active <= 1'b1;
      if (active && sck_rise && bit_count != '1) bit_count <= bit_count + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (active && sck_rise) begin
      shift_in <= word_in[30:0];
      if (bit_count == 7'd7)  command <= word_in[7:0];
      if (bit_count == 7'd23) address <= word_in[15:0];
    end
  end

  // ACCESSES
  logic read_issue;
  logic write_issue;

  assign read_issue  = active && sck_rise && command == COMMAND_READ  && bit_count == 7'(READ_BITS - 1);
  assign write_issue = active && sck_rise && command == COMMAND_WRITE && bit_count == 7'(WRITE_BITS - 1);

  assign access_request    = read_issue || write_issue;
  assign access_write      = write_issue;
  assign access_address    = write_issue ? address : word_in[15:0];
  assign access_write_data = word_in;

  // The status bits of the previous access describe the last access issued,
  // whether or not its own transfer ran to the end.
  always_ff @(posedge clk) begin
    if (reset) begin
      previous_not_ready <= 1'b0;
      previous_timed_out <= 1'b0;
    end else if (access_request) begin
      previous_not_ready <= 1'b0;
      previous_timed_out <= 1'b0;
    end else if (access_done) begin
      previous_not_ready <= access_not_ready;
      previous_timed_out <= access_timed_out;
    end
  end

  // A read is cleared when it is issued, so a late answer shifts out zero
  // rather than the previous read's data.
  always_ff @(posedge clk) begin
    if (reset || read_issue) read_data <= '0;
    else if (access_done)    read_data <= access_read_data;
  end

  // MISO
  // Each status bit is taken when it is shifted out. A core write that times
  // out still shows bit 1 in the next transfer, because that bit leaves about
  // 2.4 us after the write was issued and the timeout ends at 2.04 us.
  assign status_byte = {pll_locked, core_ready, 4'b0000, previous_timed_out, previous_not_ready};

  always_ff @(posedge clk) begin
    if (reset || cs_n_seen) begin
      spi_miso        <= 1'b0;
      spi_miso_enable <= 1'b0;
    end else if (transfer_start) begin
      spi_miso        <= status_byte[7];
      spi_miso_enable <= 1'b1;
    end else if (active && sck_fall) begin
      if (bit_count < 7'd8)
        spi_miso <= status_byte[3'd7 - bit_count[2:0]];
      else if (command == COMMAND_READ && bit_count >= 7'(DATA_START) && bit_count < 7'(DATA_START + 32))
        spi_miso <= read_data[~bit_count[4:0]];
      else
        spi_miso <= 1'b0;
    end
  end

endmodule
