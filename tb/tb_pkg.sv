// Reference model entry points and error bookkeeping shared by the top-level testbench.
package tb_pkg;
  timeunit 1ps;
  timeprecision 1fs;

  // REFERENCE MODEL
  import "DPI-C" function int  model_begin(input string scenario, input int seed);
  import "DPI-C" function int  model_end();
  import "DPI-C" function int  model_error_count();

  import "DPI-C" function int  model_next_frame(input int port);
  import "DPI-C" function int  model_frame_byte(input int port, input int index);
  import "DPI-C" function int  model_frame_gap(input int port);
  import "DPI-C" function int  model_frame_rx_error(input int port);
  import "DPI-C" function int  model_clock_ppm(input int port);

  import "DPI-C" function void model_parse_result(input bit [221:0] result);
  import "DPI-C" function void model_decision(input bit [33:0] decision);
  import "DPI-C" function void model_frame_event(input bit [62:0] frame_event, input int shared_free,
                                                 input int port_cells, input int free_cells);
  import "DPI-C" function void model_tx_byte(input int port, input int value);
  import "DPI-C" function void model_tx_end(input int port, input int tx_error);
  import "DPI-C" function void model_buffer_idle(input int free_cells, input int free_frames,
                                                 input int shared_free);

  import "DPI-C" function int  model_forward_mask(input int port);
  import "DPI-C" function int  model_default_vid(input int port);
  import "DPI-C" function int  model_default_priority(input int port);
  import "DPI-C" function int  model_pcp_map(input int port);
  import "DPI-C" function int  model_threshold_shift();

  // ERROR COUNTS
  typedef enum int {
    ERROR_MONITOR,  // RGMII framing seen at the transmit pins
    ERROR_CHECK,    // testbench assertions inside the DUT
    ERROR_IDLE,     // buffer not back to idle after the drain
    ERROR_SETUP,    // scenario, clock or probe set-up
    ERROR_KINDS
  } error_kind_t;

  localparam int PRINT_LIMIT = 20;  // messages shown per kind

  int error_count [ERROR_KINDS] = '{default: 0};

  function automatic string error_name(error_kind_t kind);
    case (kind)
      ERROR_MONITOR: return "monitor_errors";
      ERROR_CHECK:   return "check_errors";
      ERROR_IDLE:    return "idle_errors";
      default:       return "setup_errors";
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
