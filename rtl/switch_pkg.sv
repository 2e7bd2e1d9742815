// Sizes and record formats shared by every unit of the switch core.
package switch_pkg;

  // PORTS AND CELLS
  localparam int NUM_PORTS        = 12;
  localparam int PORT_BITS        = 4;
  localparam int CELL_BYTES       = 64;
  localparam int BEAT_BITS        = 256;
  localparam int BEAT_BYTES       = 32;
  localparam int ANNOUNCE_LEAD    = 4;     // announce to first beat, core cycles

  // BUFFER
  localparam int NUM_CELLS        = 1536;
  localparam int CELL_BITS        = 11;
  localparam int SHARED_CELLS     = 1152;
  localparam int RESERVED_CELLS   = 32;    // per port, one maximum frame
  localparam int NUM_FRAMES       = 1024;
  localparam int FRAME_BITS       = 10;
  localparam int NUM_PRIORITIES   = 4;

  // FRAMES
  localparam int MIN_FRAME_BYTES  = 64;
  localparam int MAX_FRAME_BYTES  = 2000;
  localparam int MAX_STORED_BYTES = 2004;  // an over-length frame keeps one more word
  localparam int LENGTH_BITS      = 11;
  localparam int MAX_FRAME_CELLS  = 32;
  localparam int PARSE_WINDOW     = 192;

  // FRAME END STATUS
  localparam logic [1:0] END_GOOD         = 2'd0;
  localparam logic [1:0] END_FCS_ERROR    = 2'd1;  // bad FCS or RX_ER inside the frame
  localparam logic [1:0] END_LENGTH_ERROR = 2'd2;  // longer than MAX_FRAME_BYTES
  localparam logic [1:0] END_ABORTED      = 2'd3;

  // RECEIVE FIFO WORD
  // A word is 32 data bits (first byte in bits 7:0) and a status nibble in bits 35:32.
  // Nibble bits 3:2 are the word kind, bits 1:0 the valid bytes less one of a last word.
  localparam logic [1:0] WORD_DATA        = 2'd0;
  localparam logic [1:0] WORD_LAST_GOOD   = 2'd1;
  localparam logic [1:0] WORD_LAST_FCS    = 2'd2;
  localparam logic [1:0] WORD_LAST_LENGTH = 2'd3;

  // CELL STREAM SIDEBAND, one per 256-bit beat
  typedef struct packed {
    logic                   valid;
    logic                   second;      // second beat of the cell
    logic [PORT_BITS-1:0]   port;
    logic                   first_cell;  // cell holds frame byte 0
    logic                   last_cell;   // cell ends the frame
    logic [6:0]             bytes;       // valid bytes in the cell, 0 to 64
    logic [1:0]             status;      // end status, meaningful with last_cell
    logic [CELL_BITS-1:0]   buffer_cell; // filled in by the buffer manager
  } cell_tag_t;

  // PARSE RESULT, one per frame at its last cell
  localparam int FLAG_INCOMPLETE  = 0;  // walk did not end inside the window or header limit
  localparam int FLAG_L4_OUTSIDE  = 1;  // L4 port pair not wholly inside the window
  localparam int FLAG_FRAGMENT    = 2;  // non-first IP fragment, no L4 fields
  localparam int FLAG_IP_OPTIONS  = 3;  // IPv4 header longer than 20 bytes
  localparam int FLAG_MALFORMED   = 4;  // bad IHL or version, or a header past the frame end
  localparam int NUM_FLAGS        = 5;

  localparam logic [1:0] L3_OTHER = 2'd0;
  localparam logic [1:0] L3_IPV4  = 2'd1;
  localparam logic [1:0] L3_IPV6  = 2'd2;

  typedef struct packed {
    logic [PORT_BITS-1:0]   port;
    logic [1:0]             status;
    logic [LENGTH_BITS-1:0] length;       // bytes including FCS
    logic [47:0]            destination_mac;
    logic [47:0]            source_mac;
    logic [1:0]             tag_count;
    logic [15:0]            outer_tci;    // PCP, DEI, VID of the first tag
    logic [15:0]            inner_tci;
    logic [15:0]            ethertype;    // after the tags
    logic [1:0]             l3;
    logic [7:0]             ip_protocol;  // last next-header value for IPv6
    logic [2:0]             extension_count;
    logic                   l4_valid;
    logic [7:0]             l4_offset;    // frame byte of the L4 header
    logic [15:0]            l4_source;    // ICMP type in bits 7:0, GRE key 31:16
    logic [15:0]            l4_destination;
    logic                   tunnel;       // GRE header at l4_offset
    logic [15:0]            tunnel_type;  // GRE protocol type
    logic [NUM_FLAGS-1:0]   flags;
  } parse_result_t;

  // FORWARDING DECISION, one per frame
  localparam logic [2:0] ACTION_UNICAST    = 3'd0;
  localparam logic [2:0] ACTION_FLOOD      = 3'd1;  // miss, broadcast or multicast
  localparam logic [2:0] ACTION_FILTERED   = 3'd2;  // hit on the ingress port
  localparam logic [2:0] ACTION_MASKED     = 3'd3;  // hit on a port outside the ingress mask
  localparam logic [2:0] ACTION_LINK_LOCAL = 3'd4;  // 01-80-C2-00-00-0x, dropped
  localparam logic [2:0] ACTION_BAD_FRAME  = 3'd5;  // end status not good
  localparam logic [2:0] ACTION_FLOW_DROP  = 3'd6;

  typedef struct packed {
    logic [PORT_BITS-1:0]   port;
    logic [11:0]            vid;
    logic [NUM_PORTS-1:0]   destinations;  // zero drops the frame
    logic [1:0]             egress_priority; // 3 is served first
    logic [2:0]             action;
    logic                   learn;         // source address learned or refreshed
  } forward_decision_t;

  // FRAME DESCRIPTOR, held per frame number
  typedef struct packed {
    logic [CELL_BITS-1:0]   head_cell;
    logic [LENGTH_BITS-1:0] length;
    logic [5:0]             cell_count;
    logic [PORT_BITS-1:0]   destination_count;
    logic [PORT_BITS-1:0]   source_port;
    logic [1:0]             egress_priority;
  } frame_descriptor_t;

  // PORT SETTINGS, register defaults until the register bus is built
  typedef struct packed {
    logic                   enable;
    logic [11:0]            default_vid;
    logic [1:0]             default_priority;
    logic [NUM_PORTS-1:0]   forward_mask;
    logic [15:0]            pcp_map;      // priority of PCP n in bits 2n+1:2n
  } port_config_t;

  function automatic port_config_t port_config_default(input int port);
    port_config_t config_value;
    config_value.enable           = 1'b1;
    config_value.default_vid      = 12'd1;
    config_value.default_priority = 2'd0;
    config_value.forward_mask     = {NUM_PORTS{1'b1}} & ~(NUM_PORTS'(1) << port);
    config_value.pcp_map          = 16'b11_11_10_10_01_01_00_00;
    return config_value;
  endfunction

  // TRANSMIT FIFO BEAT, written by the egress scheduler
  typedef struct packed {
    logic                   second;      // second beat of the cell
    logic                   first_cell;
    logic                   last_cell;
    logic [6:0]             bytes;       // valid bytes in the cell
    logic                   error;       // uncorrectable ECC word in the beat
  } tx_beat_t;

  // FRAME EVENTS, one per frame end, for statistics and the testbench
  localparam logic [2:0] EVENT_QUEUED          = 3'd0;
  localparam logic [2:0] EVENT_NO_DESTINATION  = 3'd1;  // decision mask empty, bad status or abort
  localparam logic [2:0] EVENT_CUT             = 3'd2;  // shared pool and reservation used up
  localparam logic [2:0] EVENT_NO_FRAME_NUMBER = 3'd3;
  localparam logic [2:0] EVENT_QUEUE_LIMIT     = 3'd4;  // every destination above its threshold

  typedef struct packed {
    logic [PORT_BITS-1:0]   port;
    logic [2:0]             kind;
    logic [FRAME_BITS-1:0]  frame;
    logic [5:0]             cell_count;
    logic [NUM_PORTS-1:0]   destinations;  // after the queue limit
    logic [1:0]             status;        // end status
    logic [2:0]             action;        // action of the decision
    logic [LENGTH_BITS-1:0] length;        // bytes including FCS
    logic [NUM_PORTS-1:0]   limited;       // destinations refused by their queue limit
  } frame_event_t;

  // SWITCH SETTINGS
  typedef struct packed {
    logic signed [2:0]      threshold_shift;  // queue limit factor is 2 to this power
  } switch_config_t;

endpackage
