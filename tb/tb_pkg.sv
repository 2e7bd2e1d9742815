// Reference model entry points and error bookkeeping shared by the top-level testbench.
package tb_pkg;
  timeunit 1ps;
  timeprecision 1fs;

  // REFERENCE MODEL
  import "DPI-C" function int  model_begin(input string scenario, input int seed);
  import "DPI-C" function int  model_end();
  import "DPI-C" function int  model_error_count();
  import "DPI-C" function int  model_plant(input string fault);
  import "DPI-C" function void model_pair_offset(input int byte_times);

  import "DPI-C" function int  model_next_frame(input int port);
  import "DPI-C" function int  model_frame_byte(input int port, input int index);
  import "DPI-C" function int  model_frame_gap(input int port);
  import "DPI-C" function int  model_frame_rx_error(input int port);
  import "DPI-C" function int  model_frame_at_release(input int port);
  import "DPI-C" function int  model_clock_ppm(input int port);
  import "DPI-C" function int  model_clock_mhz(input int port);
  import "DPI-C" function int  model_reference_ppm();

  import "DPI-C" function int  model_record_width(input int record);
  import "DPI-C" function void model_parse_result(input bit [$bits(switch_pkg::parse_result_t)-1:0] result);
  import "DPI-C" function void model_decision(input bit [$bits(switch_pkg::forward_decision_t)-1:0] decision);
  import "DPI-C" function void model_frame_event(input bit [$bits(switch_pkg::frame_event_t)-1:0] frame_event,
                                                 input int shared_free, input int port_cells,
                                                 input int free_cells);
  import "DPI-C" function void model_tx_byte(input int port, input int value);
  import "DPI-C" function void model_tx_end(input int port, input int tx_error);
  import "DPI-C" function void model_buffer_idle(input int free_cells, input int free_frames,
                                                 input int shared_free);

  import "DPI-C" function void model_core_cycle();
  import "DPI-C" function void model_cell_allocated(input int port);
  import "DPI-C" function void model_cell_cut(input int port);
  import "DPI-C" function void model_cell_freed(input int port);
  import "DPI-C" function void model_cell_picked(input int port, input int first);
  import "DPI-C" function void model_frame_number_taken(input int frame);
  import "DPI-C" function void model_frame_number_returned(input int frame);
  import "DPI-C" function void model_free_frames(input int free_frames);
  import "DPI-C" function void model_core_reset();
  import "DPI-C" function void model_tx_reset();

  import "DPI-C" function int  model_counter_check(input int port, input int index,
                                                   input int value_low, input int value_high);
  import "DPI-C" function int  model_register_expected(input int address);
  import "DPI-C" function int  model_register_read(input int address, input int value);

  import "DPI-C" function int  model_setup_write_count();
  import "DPI-C" function void model_setup_write(input int index, output int address,
                                                 output int data);
  import "DPI-C" function int  model_action_count();
  import "DPI-C" function void model_action(input int index, output longint time_ns,
                                            output int kind, output int port, output int address,
                                            output int data);
  import "DPI-C" function void model_action_done(input int index);

  // ACTION KINDS, as numbered by the model
  localparam int ACTION_SPI_WRITE          = 1;
  localparam int ACTION_SPI_READ_EXPECT    = 2;
  localparam int ACTION_SPI_READ_MODEL     = 3;
  localparam int ACTION_RX_CLOCK_STOP      = 4;
  localparam int ACTION_RX_CLOCK_START     = 5;
  localparam int ACTION_RX_CLOCK_25MHZ     = 6;
  localparam int ACTION_PLL_UNLOCK         = 7;
  localparam int ACTION_WAIT_IDLE          = 8;
  localparam int ACTION_SPI_AT_MGMT_RESET_END = 9;
  localparam int ACTION_SPI_AT_CORE_RESET_END = 10;
  localparam int ACTION_REFERENCE_WANDER   = 11;
  localparam int ACTION_SPI_READ_TIMED_OUT = 12;
  localparam int ACTION_SPI_AFTER_CORE_RELEASE = 13;
  localparam int ACTION_STOP_FIRST_CELL    = 16;
  localparam int ACTION_STOP_BETWEEN_BEATS = 17;
  localparam int ACTION_STOP_LAST_CELL     = 18;
  localparam int ACTION_STOP_BACK_TO_BACK  = 19;
  localparam int ACTION_STOP_IPV6_WALK     = 20;
  localparam int ACTION_TX_RESET_ON_PINS   = 21;
  localparam int ACTION_TX_COUNTERS_AT_PINS = 22;

  // RECEIVE CLOCK MODES
  localparam int CLOCK_RUN  = 0;  // 125 MHz with the port's offset
  localparam int CLOCK_STOP = 1;
  localparam int CLOCK_SLOW = 2;  // 25 MHz

  // REGISTER MAP
  localparam logic [15:0] REG_DEVICE_ID         = 16'h0000;
  localparam logic [15:0] REG_STATUS            = 16'h0004;
  localparam logic [15:0] REG_SOFT_RESET        = 16'h0008;
  localparam logic [15:0] REG_IRQ_STATUS        = 16'h000C;
  localparam logic [15:0] REG_IRQ_ENABLE        = 16'h0010;
  localparam logic [15:0] REG_MDIO_COMMAND      = 16'h0020;
  localparam logic [15:0] REG_PORT_CLOCK_STATUS = 16'h1008;
  localparam logic [15:0] REG_ADDRESS_COUNT     = 16'h1014;
  localparam logic [15:0] REG_FLOW_COUNT        = 16'h1018;
  localparam logic [15:0] REG_FREE_CELLS        = 16'h1020;
  localparam logic [15:0] REG_FREE_FRAMES       = 16'h1024;
  localparam logic [15:0] REG_SHARED_FREE       = 16'h1028;
  localparam logic [15:0] REG_AT_RESULT         = 16'h2010;
  localparam logic [15:0] REG_FT_KEY_L4         = 16'h3000;
  localparam logic [15:0] REG_FT_COMMAND        = 16'h3010;
  localparam logic [15:0] REG_FT_RESULT         = 16'h3014;
  localparam logic [15:0] REG_PORT_COUNTERS     = 16'h4000;
  localparam logic [15:0] REG_SWITCH_COUNTERS   = 16'h4C00;
  localparam int          PORT_COUNTERS         = 18;
  localparam int          SWITCH_COUNTERS       = 2;
  localparam logic [31:0] DEVICE_ID_VALUE       = 32'h53570C11;

  // ERROR COUNTS
  typedef enum int {
    ERROR_MONITOR,  // RGMII framing seen at the transmit pins
    ERROR_CHECK,    // testbench assertions inside the DUT
    ERROR_IDLE,     // buffer not back to idle after the drain
    ERROR_SETUP,    // scenario, clock or probe set-up
    ERROR_REGISTER, // SPI transfers and register accesses
    ERROR_MDIO,     // MDIO frames and PHY registers
    ERROR_ACTION,   // scheduled actions that could not be done
    ERROR_KINDS
  } error_kind_t;

  localparam int PRINT_LIMIT = 20;  // messages shown per kind

  int error_count [ERROR_KINDS] = '{default: 0};

  function automatic string error_name(error_kind_t kind);
    case (kind)
      ERROR_MONITOR: return "monitor_errors";
      ERROR_CHECK:   return "check_errors";
      ERROR_IDLE:     return "idle_errors";
      ERROR_REGISTER: return "register_errors";
      ERROR_MDIO:     return "mdio_errors";
      ERROR_ACTION:   return "action_errors";
      default:        return "setup_errors";
    endcase
  endfunction

  function automatic void tb_error(error_kind_t kind, string message);
    error_count[kind]++;
    if (error_count[kind] <= PRINT_LIMIT)
      $display("TB ERROR %s at %0.4f us: %s", error_name(kind), $realtime / 1.0e6, message);
    else if (error_count[kind] == PRINT_LIMIT + 1)
      $display("TB ERROR %s: further messages suppressed", error_name(kind));
  endfunction

  // FAULT INJECTION
  // Each flag plants one bad input in front of one checker so that CI can see it fire.
  bit inject_tx_byte          = 1'b0;  // flip one transmitted byte before the model sees it
  bit inject_tx_preamble      = 1'b0;  // damage one preamble byte at the transmit monitor
  bit inject_tx_gap           = 1'b0;  // shorten one inter-frame gap as seen by the monitor
  bit inject_tx_false_carrier = 1'b0;  // raise TX_ER for one idle byte
  bit inject_parse            = 1'b0;  // flip the length of the first parse result
  bit inject_decision         = 1'b0;  // flip the VID of the first decision
  bit inject_event            = 1'b0;  // flip the cell count of the first frame event
  bit inject_idle             = 1'b0;  // miscount the free cells at the drain
  bit inject_tx_fifo_level    = 1'b0;  // add five cells to the transmit FIFO level probe
  bit inject_tx_credit        = 1'b0;  // add five cells to the core-side transmit occupancy
  bit inject_ppm              = 1'b0;  // push port 0 outside +/-100 ppm
  bit inject_activity         = 1'b0;  // keep the DUT looking busy so the drain never ends
  bit inject_crash            = 1'b0;  // stop without a result line
  bit inject_spi_status       = 1'b0;  // flip the not-ready bit of one SPI status byte
  bit inject_counter          = 1'b0;  // add one to the first counter read at the end
  bit inject_free_cells       = 1'b0;  // take one from FREE_CELLS as read over SPI
  bit inject_stale_context    = 1'b0;  // alter the first good parse result of a port after its clock stop
  bit inject_clock_return     = 1'b0;  // date a clock restart 20 us late in the hold check
  bit inject_phy_register     = 1'b0;  // change one PHY register before the set-up is checked
  bit inject_miso_low         = 1'b0;  // see one address bit on MISO high
  bit inject_miso_released    = 1'b0;  // see MISO driven low before a transfer
  bit inject_status_reserved  = 1'b0;  // set a reserved bit of one status byte
  bit inject_device_id        = 1'b0;  // flip one bit of DEVICE_ID as read
  bit inject_irq              = 1'b0;  // pull irq_n low for 1 us with every interrupt disabled
  bit inject_mdio_setup       = 1'b0;  // date one MDIO change 5 ns before a rising MDC edge
  bit inject_mdio_hold        = 1'b0;  // date one MDIO change 5 ns after a rising MDC edge
  bit inject_mdc_high         = 1'b0;  // see one MDC high phase 100 ns short
  bit inject_mdc_low          = 1'b0;  // see one MDC low phase 100 ns short
  bit inject_hold_missing     = 1'b0;  // see a stopped port's hold as low
  bit inject_hold_stuck       = 1'b0;  // see port 0's hold as high once its clock is steady
  bit inject_hold_slow        = 1'b0;  // see the hold of a port at 25 MHz as low
  bit inject_not_back_to_back = 1'b0;  // see every cell two slots behind the last one of its port
  bit inject_not_forwarded    = 1'b0;  // see the forwarding at the back-to-back stop as missing
  bit inject_frame_late       = 1'b0;  // start a frame held for its port's release one edge late
  bit inject_cs_late          = 1'b0;  // drop CS_N one mgmt_clk cycle late after the management reset
  bit inject_request_late     = 1'b0;  // raise the last address bit one mgmt_clk cycle late
  bit inject_served           = 1'b0;  // see MISO driven in the transfer that must be ignored
  bit inject_ready_status     = 1'b0;  // clear the not-ready bit where it is required
  bit inject_timeout_status   = 1'b0;  // clear the timeout bit where it is required
  bit inject_at_result        = 1'b0;  // flip the hit bit of the first AT_RESULT read
  bit inject_tx_open_early    = 1'b0;  // see tx_open high in a transmit FIFO's first cycle out of reset
  bit inject_release_read_late = 1'b0; // start the read after a core release by SPI one mgmt_clk cycle late
  bit inject_access_early     = 1'b0;  // start the bring-up at 10 us, inside the management reset
  bit inject_skip_port_hold   = 1'b0;  // leave out the receive port hold of the bring-up
  bit inject_skip_irq_clear   = 1'b0;  // leave out the IRQ_STATUS clear ahead of IRQ_ENABLE

  bit inject_armed = 1'b1;

  // Only the first site that asks takes the injection.
  function automatic bit inject_now(bit enabled);
    if (!enabled || !inject_armed) return 1'b0;
    inject_armed = 1'b0;
    return 1'b1;
  endfunction

  // ACTIVITY
  /* verilator lint_off PROCASSINIT */
  realtime last_activity = 0.0;  // last transmit or core event, for the drain
  /* verilator lint_on PROCASSINIT */

endpackage
