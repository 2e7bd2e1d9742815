// Walk state, walk outcomes and context layout of the parse engine.
package parse_pkg;

  import switch_pkg::*;

  // SLOTS
  // A header slot is a position that an IPv6 extension header can start at.
  // Slot g of a frame sits at byte 8g - 2 (phase 6) or 8g - 6 (phase 2).
  // Cell n owns slots 8n to 8n+7, and slot 8n+8 as well when it is the
  // frame's last cell.
  localparam int NUM_SLOTS        = 9;
  localparam int WINDOW_BYTES     = 74;    // 6 carried bytes, 64 cell bytes, zero padding
  localparam int CARRIED_BYTES    = 6;
  localparam int WINDOW_WORDS     = 18;    // word i starts at window byte 2 + 4i

  // WALK MODES
  localparam logic [1:0] MODE_STOPPED = 2'd0;  // no walk, or it stopped without an L4 header
  localparam logic [1:0] MODE_WALK    = 2'd1;  // an extension header is pending at slot
  localparam logic [1:0] MODE_ENDED   = 2'd2;  // the final header is at slot

  // HEADER CLASSES
  localparam logic [1:0] CLASS_EXTENSION = 2'd0;  // hop-by-hop, routing, destination options
  localparam logic [1:0] CLASS_FRAGMENT  = 2'd1;
  localparam logic [1:0] CLASS_FINAL     = 2'd2;

  // OUTCOME KINDS
  localparam logic [1:0] KIND_EXIT          = 2'd0;  // walk continues in a later cell
  localparam logic [1:0] KIND_END           = 2'd1;  // final header reached
  localparam logic [1:0] KIND_STOP_FRAGMENT = 2'd2;  // non-first fragment walked
  localparam logic [1:0] KIND_STOP_PENDING  = 2'd3;  // pending header lies past the frame or window

  // STATE BANK WORD
  typedef struct packed {
    logic [1:0]             mode;
    logic                   fragment;   // pending header is a fragment header
    logic [2:0]             count;      // extension headers walked
    logic [4:0]             slot;       // pending or final header, saturates at 31
  } walk_state_t;

  // Result of walking one cell from one entry slot and class. Header counts are
  // thermometer coded so that a predecessor adds one by shifting.
  typedef struct packed {
    logic [1:0]             kind;
    logic [4:0]             headers;    // bit k set when more than k headers were walked
    logic [4:0]             slot;       // global slot of the pending or final header
    logic                   fragment;   // class of the pending header
    logic [3:0]             last;       // local slot of the last header walked
    logic [2:0][3:0]        later;      // local slots of the second to fourth headers walked
  } walk_outcome_t;

  // Tables hold one entry per node, node 2 * slot + fragment.
  localparam int NUM_NODES = 2 * NUM_SLOTS;

  typedef walk_outcome_t [NUM_NODES-1:0] outcome_table_t;

  // One slot step as decoded from the cell bytes ahead of the composition.
  typedef struct packed {
    walk_outcome_t          outcome;    // zero when the step continues at a later slot
    logic [NUM_NODES-1:0]   follow;     // one-hot later node to continue with
  } slot_step_t;

  typedef slot_step_t [NUM_NODES-1:0] step_table_t;

  // Cell attributes that the slot decode depends on.
  typedef struct packed {
    logic                   phase_two;
    logic [1:0]             index;
    logic                   last_cell;
    logic [6:0]             limit;       // window byte at which a needed byte stops the walk
    logic                   final_walk;  // no later cell continues the walk
  } walk_cell_t;

  // FIELD BANK WORD
  localparam int CONTEXT_INCOMPLETE = 0;
  localparam int CONTEXT_FRAGMENT   = 1;
  localparam int CONTEXT_IP_OPTIONS = 2;
  localparam int CONTEXT_MALFORMED  = 3;

  // GRE STATE of the field word
  // While valid is set the protocol is 47, so the field word's ip_protocol holds
  // bits 15:8 of the GRE protocol type.
  typedef struct packed {
    logic                   valid;      // version 0 header without R at l4_offset
    logic [1:0]             extent;     // needed bytes: 0 for 4, 1 for 8, 2 for 12
    logic [1:0]             key_wait;   // window word of the next cell that holds the key
    logic [7:0]             type_low;
  } gre_context_t;

  typedef struct packed {
    logic [47:0]            destination_mac;
    logic [47:0]            source_mac;
    logic [1:0]             tag_count;
    logic [15:0]            outer_tci;
    logic [15:0]            inner_tci;
    logic [15:0]            ethertype;
    logic [1:0]             l3;
    logic [7:0]             ip_protocol;
    logic [3:0]             flags;
    logic                   l4_found;
    logic [7:0]             l4_offset;
    logic [31:0]            l4_word;    // four bytes from the L4 header or the GRE key, first byte in 31:24
    gre_context_t           gre;
  } field_context_t;

  // Fields that a first cell takes from its own beat, ahead of the walk results.
  localparam int FRESH_BITS = $bits(field_context_t) - $bits(gre_context_t);

  // CELL ATTRIBUTES carried down the pipeline
  typedef struct packed {
    logic [PORT_BITS-1:0]   port;
    logic                   first_cell;
    logic                   last_cell;
    logic [6:0]             bytes;
    logic [1:0]             status;
    logic [5:0]             cells_before;  // saturates at 63
    logic [2:0]             index;         // cell index, saturates at 4
    logic                   phase_two;     // extension headers start at 2 mod 8
  } cell_info_t;

  function automatic logic [1:0] header_class(input logic [7:0] next_header);
    case (next_header)
      8'd0, 8'd43, 8'd60: return CLASS_EXTENSION;
      8'd44:              return CLASS_FRAGMENT;
      default:            return CLASS_FINAL;
    endcase
  endfunction

  // Window byte of the first byte of a local slot.
  function automatic int slot_window_byte(input logic phase_two, input int slot);
    return (phase_two ? 2 : 6) + 8 * slot;
  endfunction

  // Frame byte of a global slot; the slot saturates at 31, so callers only
  // use the result below the window end.
  function automatic logic [7:0] slot_position(input logic phase_two, input logic [4:0] slot);
    return {slot, 3'b000} - (phase_two ? 8'd6 : 8'd2);
  endfunction

endpackage
