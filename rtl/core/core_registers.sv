// Core register decoder: settings, table access, status and statistics reads.
module core_registers
  import switch_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,

  // REGISTER BUS
  input  logic                          register_request,
  input  logic                          register_write,
  input  logic [15:0]                   register_address,
  input  logic [31:0]                   register_write_data,
  output logic                          register_done,
  output logic [31:0]                   register_read_data,

  // SETTINGS
  output port_config_t [NUM_PORTS-1:0]  port_config,
  output switch_config_t                switch_config,
  output logic [15:0]                   aging_time,

  // ADDRESS TABLE COMMANDS
  output logic                          address_command_valid,
  output logic [2:0]                    address_command_operation,
  output logic [59:0]                   address_command_key,
  output logic [4:0]                    address_command_data,
  output logic [13:0]                   address_command_slot,
  input  logic                          address_command_done,
  input  logic                          address_command_hit,
  input  logic                          address_command_refused,
  input  logic [13:0]                   address_result_slot,
  input  logic [59:0]                   address_result_key,
  input  logic [5:0]                    address_result_data,
  input  logic [13:0]                   address_entry_count,

  // FLOW TABLE COMMANDS
  output logic                          flow_command_valid,
  output logic [2:0]                    flow_command_operation,
  output logic [72:0]                   flow_command_key,
  output logic [15:0]                   flow_command_data,
  output logic [13:0]                   flow_command_slot,
  input  logic                          flow_command_done,
  input  logic                          flow_command_hit,
  input  logic                          flow_command_refused,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [13:0]                   flow_result_slot,   // 6,151 at most, bit 13 stays zero
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [72:0]                   flow_result_key,
  input  logic [15:0]                   flow_result_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [13:0]                   flow_entry_count,
  /* verilator lint_on UNUSEDSIGNAL */

  // STATUS
  input  logic [10:0]                   free_cell_count,
  input  logic [10:0]                   free_frame_count,
  input  logic [10:0]                   shared_free_count,
  input  logic [NUM_PORTS-1:0]          port_lost,
  input  logic [NUM_PORTS-1:0]          port_off_rate,
  input  logic [31:0]                   learn_refused_count,

  // STATISTICS
  output logic                          stats_read_request,
  output logic [8:0]                    stats_read_index,
  input  logic                          stats_read_done,
  input  logic [63:0]                   stats_read_value,

  // INTERRUPT TOGGLES, 0 clock status, 1 learn refused, 2 flow insert refused
  output logic [2:0]                    core_event_toggle
);

  localparam logic [2:0] OPERATION_LOOKUP = 3'd1;
  localparam logic [2:0] OPERATION_WRITE  = 3'd2;
  localparam logic [2:0] OPERATION_READ   = 3'd4;

  // ADDRESS DECODE
  typedef enum logic [4:0] {
    REG_NONE,
    REG_SWITCH_CONFIG, REG_AGING_TIME, REG_PORT_CLOCK_STATUS, REG_LEARN_REFUSED,
    REG_ADDRESS_COUNT, REG_FLOW_COUNT, REG_FREE_CELLS, REG_FREE_FRAMES, REG_SHARED_FREE,
    REG_PORT_CONTROL, REG_PORT_FORWARD_MASK, REG_PORT_PCP_MAP,
    REG_AT_MAC_LOW, REG_AT_MAC_HIGH, REG_AT_DATA, REG_AT_COMMAND, REG_AT_RESULT,
    REG_FT_KEY_L4, REG_FT_KEY_TYPE, REG_FT_KEY_PORT, REG_FT_ACTION, REG_FT_COMMAND,
    REG_FT_RESULT, REG_STATS_LOW, REG_STATS_HIGH
  } register_name_t;

  function automatic register_name_t decode(input logic [15:0] address);
    logic [3:0] port;
    logic [4:0] counter;
    port    = address[7:4];
    counter = address[7:3];
    if (address[1:0] != 2'b00) return REG_NONE;
    case (address[15:12])
      4'h1:
        if (address[11:8] == 4'h0)
          case (address[7:0])
            8'h00: return REG_SWITCH_CONFIG;
            8'h04: return REG_AGING_TIME;
            8'h08: return REG_PORT_CLOCK_STATUS;
            8'h10: return REG_LEARN_REFUSED;
            8'h14: return REG_ADDRESS_COUNT;
            8'h18: return REG_FLOW_COUNT;
            8'h20: return REG_FREE_CELLS;
            8'h24: return REG_FREE_FRAMES;
            8'h28: return REG_SHARED_FREE;
            default: return REG_NONE;
          endcase
        else if (address[11:8] == 4'h1 && port < 4'(NUM_PORTS))
          case (address[3:2])
            2'd0:    return REG_PORT_CONTROL;
            2'd1:    return REG_PORT_FORWARD_MASK;
            2'd2:    return REG_PORT_PCP_MAP;
            default: return REG_NONE;
          endcase
        else
          return REG_NONE;
      4'h2:
        case (address[11:0])
          12'h000: return REG_AT_MAC_LOW;
          12'h004: return REG_AT_MAC_HIGH;
          12'h008: return REG_AT_DATA;
          12'h00C: return REG_AT_COMMAND;
          12'h010: return REG_AT_RESULT;
          default: return REG_NONE;
        endcase
      4'h3:
        case (address[11:0])
          12'h000: return REG_FT_KEY_L4;
          12'h004: return REG_FT_KEY_TYPE;
          12'h008: return REG_FT_KEY_PORT;
          12'h00C: return REG_FT_ACTION;
          12'h010: return REG_FT_COMMAND;
          12'h014: return REG_FT_RESULT;
          default: return REG_NONE;
        endcase
      4'h4:
        // 0x4000 + 256p + 8n holds counter n of port p, 0x4C00 + 8n the switch counters
        if ((address[11:8] < 4'(NUM_PORTS) && counter < 5'd18)
            || (address[11:8] == 4'(NUM_PORTS) && counter < 5'd2)) begin
          if (address[2]) return REG_STATS_HIGH;
          else            return REG_STATS_LOW;
        end else begin
          return REG_NONE;
        end
      default: return REG_NONE;
    endcase
  endfunction

  // ACCESS STATE
  typedef enum logic [2:0] {
    STATE_INIT, STATE_IDLE, STATE_DECODE, STATE_EXECUTE, STATE_ADDRESS_WAIT, STATE_FLOW_WAIT,
    STATE_STATS_WAIT
  } state_t;

  state_t         state;
  logic           access_held;          // a request came during the read-back initialisation
  logic           access_write;
  logic [15:0]    access_address;
  logic [31:0]    access_data;
  register_name_t access_name;
  logic [3:0]     access_port;
  logic           write_strobe;
  logic           command_valid;
  logic           address_answer, flow_answer;

  assign write_strobe   = state == STATE_EXECUTE && access_write;
  assign command_valid  = access_data[2:0] >= OPERATION_LOOKUP && access_data[2:0] <= OPERATION_READ;
  assign address_answer = state == STATE_ADDRESS_WAIT && address_command_done;
  assign flow_answer    = state == STATE_FLOW_WAIT && flow_command_done;

  // Table access registers
  logic [31:0]    at_mac_low;
  logic [27:0]    at_mac_high;          // 27:16 VID, 15:0 MAC bits 47:32
  logic [3:0]     at_port;
  logic           at_static, at_valid, at_age;
  logic [1:0]     at_result;            // 1 refused, 0 hit
  logic [13:0]    at_result_slot;
  logic [2:0]     address_operation;
  logic [31:0]    ft_key_l4;
  logic [24:0]    ft_key_type;          // 24 tunnel, 23:8 EtherType, 7:0 IP protocol
  logic [15:0]    ft_key_port;
  logic [15:0]    ft_action;            // set_mask, mask, set_priority, priority
  logic           ft_valid;
  logic [1:0]     ft_result;
  logic [12:0]    ft_result_slot;
  logic [2:0]     flow_operation;
  logic [31:0]    stats_high;

  assign address_command_key  = {at_mac_high[27:16], at_mac_high[15:0], at_mac_low};
  assign address_command_data = {at_static, at_port};
  assign flow_command_key     = {ft_key_type[24], ft_key_port, ft_key_type[23:0], ft_key_l4};
  assign flow_command_data    = ft_action;

  // PORT SETTINGS READ-BACK
  // Reads come from a copy in LUT RAM, because a twelve-way multiplexer of
  // the settings flops costs several hundred LUTs. The copy has no reset, so
  // the twelve defaults are written into it in the first cycles after reset,
  // and a request in that time waits for them.
  logic [3:0]   init_count;
  logic [14:0]  control_copy [16];      // default_priority, default_vid, enable
  logic [11:0]  mask_copy    [16];
  logic [15:0]  pcp_copy     [16];
  logic [3:0]   copy_address;
  logic [14:0]  control_write;
  logic [11:0]  mask_write;
  logic [15:0]  pcp_write;
  logic         control_enable, mask_enable, pcp_enable;
  port_config_t init_config;

  assign init_config    = port_config_default(int'(init_count));
  assign copy_address   = state == STATE_INIT ? init_count : access_port;
  assign control_write  = state == STATE_INIT
                        ? {init_config.default_priority, init_config.default_vid, init_config.enable}
                        : {access_data[17:16], access_data[15:4], access_data[0]};
  assign mask_write     = state == STATE_INIT ? init_config.forward_mask : access_data[NUM_PORTS-1:0];
  assign pcp_write      = state == STATE_INIT ? init_config.pcp_map : access_data[15:0];
  assign control_enable = state == STATE_INIT || (write_strobe && access_name == REG_PORT_CONTROL);
  assign mask_enable    = state == STATE_INIT || (write_strobe && access_name == REG_PORT_FORWARD_MASK);
  assign pcp_enable     = state == STATE_INIT || (write_strobe && access_name == REG_PORT_PCP_MAP);

  always_ff @(posedge clk) begin
    if (reset)                    init_count <= '0;
    else if (state == STATE_INIT) init_count <= init_count + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (control_enable) control_copy[copy_address] <= control_write;
    if (mask_enable)    mask_copy[copy_address]    <= mask_write;
    if (pcp_enable)     pcp_copy[copy_address]     <= pcp_write;
  end

  // READ MULTIPLEXER
  logic [31:0] read_value;
  logic [14:0] control_read;
  logic [11:0] mask_read;
  logic [15:0] pcp_read;

  assign control_read = control_copy[access_port];
  assign mask_read    = mask_copy[access_port];
  assign pcp_read     = pcp_copy[access_port];

  always_comb begin
    read_value = '0;
    case (access_name)
      REG_SWITCH_CONFIG:     read_value = {29'd0, switch_config.threshold_shift};
      REG_AGING_TIME:        read_value = 32'(aging_time);
      REG_PORT_CLOCK_STATUS: read_value = {4'd0, port_off_rate, 4'd0, port_lost};
      REG_LEARN_REFUSED:     read_value = learn_refused_count;
      REG_ADDRESS_COUNT:     read_value = 32'(address_entry_count);
      REG_FLOW_COUNT:        read_value = 32'(flow_entry_count[12:0]);
      REG_FREE_CELLS:        read_value = 32'(free_cell_count);
      REG_FREE_FRAMES:       read_value = 32'(free_frame_count);
      REG_SHARED_FREE:       read_value = 32'(shared_free_count);
      REG_PORT_CONTROL:      read_value = {14'd0, control_read[14:1], 3'd0, control_read[0]};
      REG_PORT_FORWARD_MASK: read_value = 32'(mask_read);
      REG_PORT_PCP_MAP:      read_value = 32'(pcp_read);
      REG_AT_MAC_LOW:        read_value = at_mac_low;
      REG_AT_MAC_HIGH:       read_value = {4'd0, at_mac_high};
      REG_AT_DATA:           read_value = {21'd0, at_age, at_valid, at_static, 4'd0, at_port};
      REG_AT_RESULT:         read_value = {2'd0, at_result_slot, 14'd0, at_result};
      REG_FT_KEY_L4:         read_value = ft_key_l4;
      REG_FT_KEY_TYPE:       read_value = {7'd0, ft_key_type};
      REG_FT_KEY_PORT:       read_value = {16'd0, ft_key_port};
      REG_FT_ACTION:         read_value = {ft_valid, 3'd0, ft_action[14:3], 10'd0, ft_action[1:0],
                                           1'b0, ft_action[2], ft_action[15], 1'b0};
      REG_FT_RESULT:         read_value = {3'd0, ft_result_slot, 14'd0, ft_result};
      REG_STATS_HIGH:        read_value = stats_high;
      default:               read_value = '0;
    endcase
  end

  // ACCESS SEQUENCE
  // An access is latched, decoded in the next cycle and answered one cycle
  // later, or after the table command or counter read that it starts. A
  // command with no defined operation is acknowledged without reaching the
  // table, which would not answer it.
  always_ff @(posedge clk) begin
    if (reset) begin
      state              <= STATE_INIT;
      access_held        <= 1'b0;
      register_done      <= 1'b0;
      register_read_data <= '0;
      stats_read_request <= 1'b0;
    end else begin
      register_done      <= 1'b0;
      stats_read_request <= 1'b0;

      if (register_request && (state == STATE_IDLE || state == STATE_INIT)) begin
        access_write   <= register_write;
        access_address <= register_address;
        access_data    <= register_write_data;
        access_held    <= 1'b1;
      end

      case (state)
        STATE_INIT:
          if (init_count == 4'(NUM_PORTS - 1)) begin
            if (access_held || register_request) state <= STATE_DECODE;
            else                                 state <= STATE_IDLE;
          end

        STATE_IDLE:
          if (register_request) state <= STATE_DECODE;

        STATE_DECODE: begin
          access_held <= 1'b0;
          access_name <= decode(access_address);
          access_port <= access_address[7:4];
          state       <= STATE_EXECUTE;
        end

        STATE_EXECUTE:
          if (!access_write && access_name == REG_STATS_LOW) begin
            stats_read_request <= 1'b1;
            stats_read_index   <= access_address[11:3];
            state              <= STATE_STATS_WAIT;
          end else if (access_write && access_name == REG_AT_COMMAND && command_valid) begin
            state <= STATE_ADDRESS_WAIT;
          end else if (access_write && access_name == REG_FT_COMMAND && command_valid) begin
            state <= STATE_FLOW_WAIT;
          end else begin
            register_done      <= 1'b1;
            register_read_data <= access_write ? 32'd0 : read_value;
            state              <= STATE_IDLE;
          end

        STATE_ADDRESS_WAIT:
          if (address_command_done) begin
            register_done      <= 1'b1;
            register_read_data <= '0;
            state              <= STATE_IDLE;
          end

        STATE_FLOW_WAIT:
          if (flow_command_done) begin
            register_done      <= 1'b1;
            register_read_data <= '0;
            state              <= STATE_IDLE;
          end

        STATE_STATS_WAIT:
          if (stats_read_done) begin
            register_done      <= 1'b1;
            register_read_data <= stats_read_value[31:0];
            state              <= STATE_IDLE;
          end

        default: state <= STATE_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset)                                             stats_high <= '0;
    else if (state == STATE_STATS_WAIT && stats_read_done) stats_high <= stats_read_value[63:32];
  end

  // SETTINGS
  always_ff @(posedge clk) begin
    if (reset) begin
      switch_config <= '0;
      aging_time    <= 16'd300;
    end else if (write_strobe) begin
      if (access_name == REG_SWITCH_CONFIG) switch_config.threshold_shift <= access_data[2:0];
      if (access_name == REG_AGING_TIME)    aging_time <= access_data[15:0];
    end
  end

  for (genvar port = 0; port < NUM_PORTS; port++) begin : port_settings
    always_ff @(posedge clk) begin
      if (reset) begin
        port_config[port] <= port_config_default(port);
      end else if (write_strobe && access_port == 4'(port)) begin
        if (access_name == REG_PORT_CONTROL) begin
          port_config[port].enable           <= access_data[0];
          port_config[port].default_vid      <= access_data[15:4];
          port_config[port].default_priority <= access_data[17:16];
        end
        if (access_name == REG_PORT_FORWARD_MASK) port_config[port].forward_mask <= access_data[NUM_PORTS-1:0];
        if (access_name == REG_PORT_PCP_MAP)      port_config[port].pcp_map      <= access_data[15:0];
      end
    end
  end

  // ADDRESS TABLE ACCESS
  // A lookup or a read by slot loads AT_DATA, and a read by slot loads the
  // key registers with the key it found.
  always_ff @(posedge clk) begin
    if (reset) address_command_valid <= 1'b0;
    else       address_command_valid <= write_strobe && access_name == REG_AT_COMMAND && command_valid;
    if (write_strobe && access_name == REG_AT_COMMAND) begin
      address_command_operation <= access_data[2:0];
      address_command_slot      <= access_data[29:16];
      address_operation         <= access_data[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      at_mac_low     <= '0;
      at_mac_high    <= '0;
      at_port        <= '0;
      at_static      <= 1'b0;
      at_valid       <= 1'b0;
      at_age         <= 1'b0;
      at_result      <= '0;
      at_result_slot <= '0;
    end else if (address_answer) begin
      at_result      <= {address_command_refused, address_command_hit};
      at_result_slot <= address_result_slot;
      if (address_operation == OPERATION_LOOKUP || address_operation == OPERATION_READ) begin
        at_age    <= address_result_data[5];
        at_static <= address_result_data[4];
        at_port   <= address_result_data[3:0];
        at_valid  <= address_command_hit;
      end
      if (address_operation == OPERATION_READ) begin
        at_mac_high <= {address_result_key[59:48], address_result_key[47:32]};
        at_mac_low  <= address_result_key[31:0];
      end
    end else if (write_strobe) begin
      if (access_name == REG_AT_MAC_LOW)  at_mac_low  <= access_data;
      if (access_name == REG_AT_MAC_HIGH) at_mac_high <= access_data[27:0];
      if (access_name == REG_AT_DATA) begin
        at_port   <= access_data[3:0];
        at_static <= access_data[8];
        at_valid  <= access_data[9];
        at_age    <= access_data[10];
      end
    end
  end

  // FLOW TABLE ACCESS
  always_ff @(posedge clk) begin
    if (reset) flow_command_valid <= 1'b0;
    else       flow_command_valid <= write_strobe && access_name == REG_FT_COMMAND && command_valid;
    if (write_strobe && access_name == REG_FT_COMMAND) begin
      flow_command_operation <= access_data[2:0];
      flow_command_slot      <= {1'b0, access_data[28:16]};
      flow_operation         <= access_data[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ft_key_l4      <= '0;
      ft_key_type    <= '0;
      ft_key_port    <= '0;
      ft_action      <= '0;
      ft_valid       <= 1'b0;
      ft_result      <= '0;
      ft_result_slot <= '0;
    end else if (flow_answer) begin
      ft_result      <= {flow_command_refused, flow_command_hit};
      ft_result_slot <= flow_result_slot[12:0];
      if (flow_operation == OPERATION_LOOKUP || flow_operation == OPERATION_READ) begin
        ft_action <= flow_result_data;
        ft_valid  <= flow_command_hit;
      end
      if (flow_operation == OPERATION_READ) begin
        ft_key_port <= flow_result_key[71:56];
        ft_key_type <= {flow_result_key[72], flow_result_key[55:32]};
        ft_key_l4   <= flow_result_key[31:0];
      end
    end else if (write_strobe) begin
      if (access_name == REG_FT_KEY_L4)   ft_key_l4   <= access_data;
      if (access_name == REG_FT_KEY_TYPE) ft_key_type <= access_data[24:0];
      if (access_name == REG_FT_KEY_PORT) ft_key_port <= access_data[15:0];
      // A write of the old drop bit is kept as a replacement mask of zero
      if (access_name == REG_FT_ACTION)
        ft_action <= {access_data[1] || access_data[0], access_data[0] ? 12'd0 : access_data[27:16],
                      access_data[2], access_data[5:4]};
    end
  end

  // INTERRUPT TOGGLES
  // The toggles keep their level through a core reset, because the management
  // domain would take a toggle that falls with the reset as an event.
  logic [2*NUM_PORTS-1:0] clock_status_seen;
  logic [31:0]            learn_refused_seen;
  logic [2:0]             event_toggle = '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      clock_status_seen  <= '0;
      learn_refused_seen <= '0;
    end else begin
      clock_status_seen  <= {port_off_rate, port_lost};
      learn_refused_seen <= learn_refused_count;
      if (clock_status_seen != {port_off_rate, port_lost}) event_toggle[0] <= ~event_toggle[0];
      if (learn_refused_seen != learn_refused_count)       event_toggle[1] <= ~event_toggle[1];
      if (flow_answer && flow_command_refused && flow_operation == OPERATION_WRITE)
        event_toggle[2] <= ~event_toggle[2];
    end
  end

  assign core_event_toggle = event_toggle;

`ifndef SYNTHESIS
  // BUS RULES
  int wait_cycles;

  always @(posedge clk) begin
    if (reset) begin
      wait_cycles <= 0;
    end else begin
      if (register_request && state != STATE_IDLE && !(state == STATE_INIT && !access_held))
        $error("core_registers: request while the previous access is still open");
      wait_cycles <= (state == STATE_ADDRESS_WAIT || state == STATE_FLOW_WAIT) ? wait_cycles + 1 : 0;
      if (wait_cycles > 64)
        $error("core_registers: table command unanswered after 64 cycles");
    end
  end
`endif

endmodule
