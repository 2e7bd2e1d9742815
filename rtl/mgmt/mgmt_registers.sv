// Management registers in mgmt_clk: identity, status, soft resets, interrupt, PHY reset and MDIO command.
module mgmt_registers
  import switch_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

  // ACCESS FROM THE SPI SLAVE, ADDRESSES BELOW 0x1000
  input  logic                 access_request,
  input  logic                 access_write,
  input  logic [15:0]          access_address,
  input  logic [31:0]          access_write_data,
  output logic                 access_done,
  output logic [31:0]          access_read_data,

  // STATUS SOURCES
  input  logic                 pll_locked,
  input  logic                 core_ready_seen,
  input  logic                 core_access_done,       // from the register bridge
  input  logic                 core_access_not_ready,
  input  logic                 core_access_timed_out,
  input  logic [2:0]           core_event_toggle,      // asynchronous, core_clk flops

  // RESETS AND PINS
  output logic                 core_soft_reset,
  output logic                 tx_soft_reset,
  output logic [NUM_PORTS-1:0] rx_soft_reset,
  output logic                 mgmt_soft_reset,        // one cycle
  output logic                 phy_reset_n = 1'b0,  // low from configuration
  output logic                 irq_n,

  // MDIO MASTER
  output logic                 mdio_start,
  output logic                 mdio_read,
  output logic [4:0]           mdio_phy_address,
  output logic [4:0]           mdio_register_address,
  output logic [15:0]          mdio_write_data,
  input  logic                 mdio_busy,
  input  logic [15:0]          mdio_read_data
);

  localparam logic [15:0] ADDRESS_DEVICE_ID    = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS       = 16'h0004;
  localparam logic [15:0] ADDRESS_SOFT_RESET   = 16'h0008;
  localparam logic [15:0] ADDRESS_IRQ_STATUS   = 16'h000C;
  localparam logic [15:0] ADDRESS_IRQ_ENABLE   = 16'h0010;
  localparam logic [15:0] ADDRESS_PHY_CONTROL  = 16'h0014;
  localparam logic [15:0] ADDRESS_MDIO_COMMAND = 16'h0020;

  localparam logic [31:0] DEVICE_ID = {16'h5357, 8'(NUM_PORTS), 8'h11};

  localparam int IRQ_PLL_LOCK_LOST = 0;
  localparam int IRQ_PORT_CLOCK    = 1;
  localparam int IRQ_LEARN_REFUSED = 2;
  localparam int IRQ_CORE_TIMEOUT  = 3;
  localparam int IRQ_FLOW_REFUSED  = 4;
  localparam int IRQ_BITS          = 5;

  logic write_enable;

  assign write_enable = access_request && access_write;

  // CORE EVENTS
  // The toggles are compared only once the synchronizer holds real samples,
  // so leaving reset with a toggle already high raises nothing.
  logic [2:0] toggle_seen;
  logic [2:0] toggle_previous;
  logic [2:0] toggle_event;
  logic [2:0] events_armed;

  sync_bit #(
    .WIDTH (3)
  ) u_event_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in (core_event_toggle),
    .sync_out (toggle_seen)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      events_armed    <= '0;
      toggle_previous <= '0;
    end else begin
      events_armed    <= {events_armed[1:0], 1'b1};
      toggle_previous <= toggle_seen;
    end
  end

  assign toggle_event = events_armed[2] ? toggle_seen ^ toggle_previous : 3'b000;

  // INTERRUPT
  logic                pll_locked_previous;
  logic [IRQ_BITS-1:0] irq_event;
  logic [IRQ_BITS-1:0] irq_status;
  logic [IRQ_BITS-1:0] irq_enable;
  logic                irq_asserted;

  always_ff @(posedge clk) begin
    if (reset) pll_locked_previous <= 1'b0;
    else       pll_locked_previous <= pll_locked;
  end

  assign irq_event[IRQ_PLL_LOCK_LOST] = pll_locked_previous && !pll_locked;
  assign irq_event[IRQ_PORT_CLOCK]    = toggle_event[0];
  assign irq_event[IRQ_LEARN_REFUSED] = toggle_event[1];
  assign irq_event[IRQ_CORE_TIMEOUT]  = core_access_done && core_access_timed_out;
  assign irq_event[IRQ_FLOW_REFUSED]  = toggle_event[2];

  // An event in the same cycle as a write of 1 to its bit wins
  always_ff @(posedge clk) begin
    if (reset) begin
      irq_status <= '0;
    end else if (write_enable && access_address == ADDRESS_IRQ_STATUS) begin
      irq_status <= (irq_status & ~access_write_data[IRQ_BITS-1:0]) | irq_event;
    end else begin
      irq_status <= irq_status | irq_event;
    end
  end

  // irq_n is the inverse of a flop, so it is high from configuration on
  always_ff @(posedge clk) begin
    if (reset) irq_asserted <= 1'b0;
    else       irq_asserted <= (irq_status & irq_enable) != '0;
  end

  assign irq_n = !irq_asserted;

  // WRITABLE REGISTERS
  logic core_not_ready_last;
  logic core_timed_out_last;
  logic phy_reset_hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      core_soft_reset     <= 1'b0;
      tx_soft_reset       <= 1'b0;
      rx_soft_reset       <= '0;
      mgmt_soft_reset     <= 1'b0;
      irq_enable          <= '0;
      phy_reset_hold      <= 1'b0;
      core_not_ready_last <= 1'b0;
      core_timed_out_last <= 1'b0;
    end else begin
      mgmt_soft_reset <= 1'b0;

      if (write_enable) begin
        case (access_address)
          ADDRESS_SOFT_RESET: begin
            core_soft_reset <= access_write_data[0];
            tx_soft_reset   <= access_write_data[1];
            rx_soft_reset   <= access_write_data[16 +: NUM_PORTS];
            mgmt_soft_reset <= access_write_data[31];
          end
          ADDRESS_IRQ_ENABLE:  irq_enable     <= access_write_data[IRQ_BITS-1:0];
          ADDRESS_PHY_CONTROL: phy_reset_hold <= access_write_data[0];
          default: ;
        endcase
      end

      if (core_access_done) begin
        core_not_ready_last <= core_access_not_ready;
        core_timed_out_last <= core_access_timed_out;
      end
    end
  end

  // The PHYs stay in reset with the management domain
  always_ff @(posedge clk) begin
    if (reset) phy_reset_n <= 1'b0;
    else       phy_reset_n <= !phy_reset_hold;
  end

  // MDIO COMMAND
  // The master itself discards a command that arrives while it is busy
  assign mdio_start            = write_enable && access_address == ADDRESS_MDIO_COMMAND;
  assign mdio_read             = access_write_data[26];
  assign mdio_phy_address      = access_write_data[25:21];
  assign mdio_register_address = access_write_data[20:16];
  assign mdio_write_data       = access_write_data[15:0];

  // Bits 30:28 are not used by any management register
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_write_bits;
  assign unused_write_bits = ^access_write_data[30:28];
  /* verilator lint_on UNUSEDSIGNAL */

  // READ
  logic [31:0] read_value;

  always_comb begin
    case (access_address)
      ADDRESS_DEVICE_ID:    read_value = DEVICE_ID;
      ADDRESS_STATUS:       read_value = {28'd0, core_timed_out_last, core_not_ready_last,
                                          core_ready_seen, pll_locked};
      ADDRESS_SOFT_RESET:   read_value = {4'd0, rx_soft_reset, 14'd0, tx_soft_reset, core_soft_reset};
      ADDRESS_IRQ_STATUS:   read_value = 32'(irq_status);
      ADDRESS_IRQ_ENABLE:   read_value = 32'(irq_enable);
      ADDRESS_PHY_CONTROL:  read_value = {31'd0, phy_reset_hold};
      ADDRESS_MDIO_COMMAND: read_value = {mdio_busy, 15'd0, mdio_read_data};
      default:              read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      access_done      <= 1'b0;
      access_read_data <= '0;
    end else begin
      access_done      <= access_request;
      access_read_data <= access_write ? '0 : read_value;
    end
  end

endmodule
