// Management side of the register handshake into the core, with not-ready and timeout answers.
module register_bridge (
  input  logic        clk,
  input  logic        reset,

  input  logic        core_ready,           // asynchronous, core_clk level
  output logic        core_ready_seen,

  // ACCESS FROM THE SPI SLAVE, CORE ADDRESSES ONLY
  input  logic        access_request,
  input  logic        access_write,
  input  logic [15:0] access_address,
  input  logic [31:0] access_write_data,
  output logic        access_done,
  output logic [31:0] access_read_data,
  output logic        access_not_ready,
  output logic        access_timed_out,

  // HANDSHAKE
  output logic        bridge_request,
  output logic        bridge_write,
  output logic [15:0] bridge_address,
  output logic [31:0] bridge_write_data,
  input  logic        bridge_acknowledge,   // asynchronous, core_clk level
  input  logic [31:0] bridge_read_data      // stable while the acknowledge is high
);

  localparam int TIMEOUT_CYCLES = 48;       // 1.92 us, before the first read data bit is due

  logic acknowledge_seen;

  sync_bit #(
    .WIDTH (2)
  ) u_core_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in ({core_ready, bridge_acknowledge}),
    .sync_out ({core_ready_seen, acknowledge_seen})
  );

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACKNOWLEDGE_LOW,     // the previous handshake has not finished
    REQUEST
  } bridge_state_t;

  bridge_state_t state;
  logic [5:0]    wait_cycles;
  logic          timeout;

  assign timeout = wait_cycles == 6'(TIMEOUT_CYCLES);

  always_ff @(posedge clk) begin
    if (reset) begin
      state            <= IDLE;
      bridge_request   <= 1'b0;
      wait_cycles      <= '0;
      access_done      <= 1'b0;
      access_read_data <= '0;
      access_not_ready <= 1'b0;
      access_timed_out <= 1'b0;
    end else begin
      access_done      <= 1'b0;
      access_not_ready <= 1'b0;
      access_timed_out <= 1'b0;
      wait_cycles      <= wait_cycles + 6'd1;

      case (state)
        IDLE: begin
          wait_cycles <= 6'd1;
          if (access_request) begin
            if (!core_ready_seen) begin
              access_done      <= 1'b1;
              access_not_ready <= 1'b1;
              access_read_data <= '0;
            end else if (acknowledge_seen) begin
              state <= WAIT_ACKNOWLEDGE_LOW;
            end else begin
              state          <= REQUEST;
              bridge_request <= 1'b1;
            end
          end
        end

        WAIT_ACKNOWLEDGE_LOW, REQUEST: begin
          if (state == REQUEST && acknowledge_seen) begin
            state            <= IDLE;
            bridge_request   <= 1'b0;
            access_done      <= 1'b1;
            access_read_data <= bridge_read_data;
          end else if (!core_ready_seen || timeout) begin
            state            <= IDLE;
            bridge_request   <= 1'b0;
            access_done      <= 1'b1;
            access_not_ready <= !core_ready_seen;
            access_timed_out <= core_ready_seen;
            access_read_data <= '0;
          end else if (state == WAIT_ACKNOWLEDGE_LOW && !acknowledge_seen) begin
            state          <= REQUEST;
            bridge_request <= 1'b1;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Address and data have no reset and change only when an access is taken,
  // so a management reset that drops the request leaves them stable for a
  // core that has just seen it rise.
  always_ff @(posedge clk) begin
    if (state == IDLE && access_request) begin
      bridge_write      <= access_write;
      bridge_address    <= access_address;
      bridge_write_data <= access_write_data;
    end
  end

endmodule
