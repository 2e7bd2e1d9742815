// Core side of the register handshake, which copies each accepted access and passes it to the decoder.
module register_bridge_core (
  input  logic        clk,
  input  logic        reset,

  // HANDSHAKE, ASYNCHRONOUS FROM MGMT_CLK
  input  logic        bridge_request,
  input  logic        bridge_write,
  input  logic [15:0] bridge_address,
  input  logic [31:0] bridge_write_data,     // held stable while bridge_request is high
  output logic        bridge_acknowledge,
  output logic [31:0] bridge_read_data,

  // REGISTER DECODER
  output logic        register_request,      // one cycle per accepted access
  output logic        register_write,
  output logic [15:0] register_address,
  output logic [31:0] register_write_data,
  input  logic        register_done,         // one cycle, exactly one per request
  input  logic [31:0] register_read_data
);

  // The synchronizer resets high, so its reset value never counts as the
  // request having been seen low.
  logic request_seen;

  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in (bridge_request),
    .sync_out (request_seen)
  );

  typedef enum logic [1:0] {
    WAIT_LOW,                 // after reset or an abandoned access
    IDLE,
    BUSY,
    ACKNOWLEDGE
  } core_bridge_state_t;

  core_bridge_state_t state;
  logic               request_dropped;

  always_ff @(posedge clk) begin
    if (reset) begin
      state              <= WAIT_LOW;
      request_dropped    <= 1'b0;
      register_request   <= 1'b0;
      bridge_acknowledge <= 1'b0;
    end else begin
      register_request <= 1'b0;

      case (state)
        WAIT_LOW: begin
          if (!request_seen) state <= IDLE;
        end

        IDLE: begin
          request_dropped <= 1'b0;
          if (request_seen) begin
            state            <= BUSY;
            register_request <= 1'b1;
          end
        end

        // A request that falls while the decoder is busy was given up by a
        // timeout or a management reset. Its answer is not acknowledged, so
        // it can never be taken for the next request's answer.
        BUSY: begin
          if (!request_seen) request_dropped <= 1'b1;
          if (register_done) begin
            if (request_dropped || !request_seen) begin
              state <= WAIT_LOW;
            end else begin
              state              <= ACKNOWLEDGE;
              bridge_acknowledge <= 1'b1;
            end
          end
        end

        ACKNOWLEDGE: begin
          if (!request_seen) begin
            state              <= IDLE;
            bridge_acknowledge <= 1'b0;
          end
        end

        default: state <= WAIT_LOW;
      endcase
    end
  end

  // COPIES
  // No reset, so read data stays stable under an acknowledge that a core
  // reset has just cleared.
  always_ff @(posedge clk) begin
    if (state == IDLE && request_seen) begin
      register_write      <= bridge_write;
      register_address    <= bridge_address;
      register_write_data <= bridge_write_data;
    end
    if (register_done) bridge_read_data <= register_read_data;
  end

endmodule
