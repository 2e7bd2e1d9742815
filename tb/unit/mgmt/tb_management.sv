// Unit testbench of the management domain and both halves of the register bridge.
`timescale 1ns / 1ps

module tb_management;
  import switch_pkg::*;

  localparam real MGMT_HALF   = 20.0;     // 25 MHz
  localparam real CORE_HALF   = 6.4;      // 78.125 MHz
  localparam real SCK_HALF    = 166.667;  // 3 MHz
  localparam real CS_LEAD     = 200.0;    // CS_N low to the first rising SCK edge, minimum
  localparam real CS_GAP      = 200.0;    // CS_N high between transfers, minimum
  localparam real MISO_MARGIN = 20.0;     // FPGA output, board and master setup
  localparam real PHY_DELAY   = 320.0;    // PHY read data after rising MDC, 300 ns plus board, at most

  localparam int  POWER_ON_CYCLES = 1024;
  localparam int  CORE_INIT       = 300;

  localparam logic [15:0] DEVICE_ID    = 16'h0000;
  localparam logic [15:0] STATUS       = 16'h0004;
  localparam logic [15:0] SOFT_RESET   = 16'h0008;
  localparam logic [15:0] IRQ_STATUS   = 16'h000C;
  localparam logic [15:0] IRQ_ENABLE   = 16'h0010;
  localparam logic [15:0] PHY_CONTROL  = 16'h0014;
  localparam logic [15:0] MDIO_COMMAND = 16'h0020;

  string scenario;
  int    errors = 0;
  int    checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR %0.3f us: %s", $realtime / 1000.0, message);
    end
  endtask

  // CLOCKS AND RESETS
  logic mgmt_clk = 1'b0;
  logic core_clk = 1'b0;
  logic mgmt_reset = 1'b1;
  logic core_reset = 1'b1;
  logic pll_locked = 1'b0;
  int   core_init_cycles = CORE_INIT;

  always #(MGMT_HALF) mgmt_clk = !mgmt_clk;

  initial begin
    #3.1;
    forever #(CORE_HALF) core_clk = !core_clk;
  end

  // DUT
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        spi_miso;
  logic        spi_miso_enable;
  logic        irq_n;
  logic        mdc;
  logic        mdio_out;
  logic        mdio_enable;
  wire         mdio_pin;
  logic        phy_reset_n;
  logic        core_soft_reset;
  logic        tx_soft_reset;
  logic [11:0] rx_soft_reset;
  logic        mgmt_soft_reset;
  logic        core_ready;
  logic [2:0]  core_event_toggle = 3'b000;
  logic        bridge_request;
  logic        bridge_write;
  logic [15:0] bridge_address;
  logic [31:0] bridge_write_data;
  logic        bridge_acknowledge;
  logic [31:0] bridge_read_data;

  management u_dut (
    .mgmt_clk           (mgmt_clk),
    .mgmt_reset         (mgmt_reset),
    .spi_sck            (spi_sck),
    .spi_cs_n           (spi_cs_n),
    .spi_mosi           (spi_mosi),
    .spi_miso           (spi_miso),
    .spi_miso_enable    (spi_miso_enable),
    .irq_n              (irq_n),
    .mdc                (mdc),
    .mdio_out           (mdio_out),
    .mdio_enable        (mdio_enable),
    .mdio_in            (mdio_pin),
    .phy_reset_n        (phy_reset_n),
    .pll_locked         (pll_locked),
    .core_soft_reset    (core_soft_reset),
    .tx_soft_reset      (tx_soft_reset),
    .rx_soft_reset      (rx_soft_reset),
    .mgmt_soft_reset    (mgmt_soft_reset),
    .core_ready         (core_ready),
    .core_event_toggle  (core_event_toggle),
    .bridge_request     (bridge_request),
    .bridge_write       (bridge_write),
    .bridge_address     (bridge_address),
    .bridge_write_data  (bridge_write_data),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_read_data   (bridge_read_data)
  );

  logic        register_request;
  logic        register_write;
  logic [15:0] register_address;
  logic [31:0] register_write_data;
  logic        register_done = 1'b0;
  logic [31:0] register_read_data = '0;

  register_bridge_core u_core_bridge (
    .clk                 (core_clk),
    .reset               (core_reset),
    .bridge_request      (bridge_request),
    .bridge_write        (bridge_write),
    .bridge_address      (bridge_address),
    .bridge_write_data   (bridge_write_data),
    .bridge_acknowledge  (bridge_acknowledge),
    .bridge_read_data    (bridge_read_data),
    .register_request    (register_request),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_done       (register_done),
    .register_read_data  (register_read_data)
  );

  // MANAGEMENT SOFT RESET
  // clock_reset restarts its power-on hold from the pulse
  always @(posedge mgmt_clk) begin
    if (mgmt_soft_reset) begin
      mgmt_reset <= 1'b1;
      repeat (POWER_ON_CYCLES) @(posedge mgmt_clk);
      mgmt_reset <= 1'b0;
    end
  end

  // CORE READY
  int core_init_count = 0;

  always @(posedge core_clk) begin
    if (core_reset) begin
      core_init_count <= 0;
      core_ready      <= 1'b0;
    end else begin
      if (core_init_count < core_init_cycles) core_init_count <= core_init_count + 1;
      core_ready <= core_init_count >= core_init_cycles;
    end
  end

  // CORE REGISTER STUB
  // Answers each request after stub_latency cycles, keeps written values and
  // checks that every request carries the access the testbench issued.
  int          stub_latency = 10;
  bit          stub_busy = 1'b0;
  int          stub_count;
  logic        stub_write;
  logic [15:0] stub_address;
  logic [31:0] stub_data;
  logic [31:0] core_memory [logic [15:0]];
  int          core_requests = 0;
  bit          expect_valid = 1'b0;
  logic        expect_write;
  logic [15:0] expect_address;
  logic [31:0] expect_data;

  function automatic logic [31:0] core_value(input logic [15:0] address);
    if (core_memory.exists(address)) return core_memory[address];
    return {~address, address} ^ 32'h5A5A_0F0F;
  endfunction

  always @(posedge core_clk) begin
    register_done <= 1'b0;
    if (core_reset) begin
      stub_busy <= 1'b0;
    end else if (register_request) begin
      core_requests++;
      check(!stub_busy, "register request while the decoder is busy");
      check(expect_valid, "register request with no access outstanding");
      check(register_write === expect_write && register_address === expect_address
            && (!expect_write || register_write_data === expect_data),
            $sformatf("core copy %0d %h %h, issued %0d %h %h", register_write, register_address,
                      register_write_data, expect_write, expect_address, expect_data));
      stub_busy    <= 1'b1;
      stub_count   <= stub_latency - 2;
      stub_write   <= register_write;
      stub_address <= register_address;
      stub_data    <= register_write_data;
    end else if (stub_busy) begin
      check(register_write === stub_write && register_address === stub_address
            && register_write_data === stub_data, "core copy changed while the decoder is busy");
      if (stub_count == 0) begin
        stub_busy          <= 1'b0;
        register_done      <= 1'b1;
        register_read_data <= stub_write ? 32'd0 : core_value(stub_address);
        if (stub_write) core_memory[stub_address] = stub_data;
      end else begin
        stub_count <= stub_count - 1;
      end
    end
  end

  // SPI MASTER, MODE 0
  int  spi_bits_sent = 0;
  time cs_rise_time = 0;
  bit  spi_reset_allowed = 1'b0;

  task automatic spi_transfer(input logic [63:0] bits_out, input int bit_count,
                              output logic [63:0] bits_in);
    bits_in = '0;
    spi_bits_sent = 0;
    spi_mosi = bits_out[63];
    spi_cs_n = 1'b0;
    #(CS_LEAD - MISO_MARGIN);
    for (int i = 0; i < bit_count; i++) begin
      if (i > 0) #(SCK_HALF - MISO_MARGIN);
      // MISO is taken MISO_MARGIN before the edge to leave the output delay and setup
      if (!spi_reset_allowed)
        check(spi_miso_enable === 1'b1, $sformatf("MISO not driven at bit %0d", i));
      bits_in[63 - i] = spi_miso;
      #(MISO_MARGIN);
      spi_sck = 1'b1;
      #(SCK_HALF);
      spi_sck = 1'b0;
      spi_bits_sent = i + 1;
      spi_mosi = i + 1 < 64 ? bits_out[62 - i] : 1'b0;
    end
    #(SCK_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    cs_rise_time = $time;
    #(CS_GAP);
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [31:0] data,
                           output logic [7:0] status);
    logic [63:0] bits_in;
    if (address >= 16'h1000) begin
      expect_valid   = 1'b1;
      expect_write   = 1'b1;
      expect_address = address;
      expect_data    = data;
    end
    spi_transfer({8'h02, address, data, 8'h00}, 56, bits_in);
    status = bits_in[63:56];
    if (!spi_reset_allowed)
      check(bits_in[55:8] == '0, $sformatf("MISO not low in write to %h: %h", address, bits_in[55:8]));
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [31:0] data,
                          output logic [7:0] status);
    logic [63:0] bits_in;
    if (address >= 16'h1000) begin
      expect_valid   = 1'b1;
      expect_write   = 1'b0;
      expect_address = address;
    end
    spi_transfer({8'h0B, address, 8'hA5, 32'h0}, 64, bits_in);
    status = bits_in[63:56];
    data   = bits_in[31:0];
    if (!spi_reset_allowed)
      check(bits_in[55:32] == '0, $sformatf("MISO not low in address and dummy of %h", address));
  endtask

  // Writes and reads whose status byte is taken from the next transfer
  logic [7:0] last_status;

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    spi_write(address, data, last_status);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    spi_read(address, data, last_status);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected,
                                 input string what);
    logic [31:0] data;
    read_register(address, data);
    check(data === expected, $sformatf("%s: %h reads %h, expected %h", what, address, data, expected));
  endtask

  // Status byte of the access just made, from a read of DEVICE_ID
  task automatic next_status(output logic [7:0] status);
    logic [31:0] data;
    spi_read(DEVICE_ID, data, status);
  endtask

  // MISO RELEASE
  // MISO must be released within three mgmt_clk cycles of CS_N rising and
  // stay released while CS_N is high or the domain is in reset.
  logic mgmt_reset_previous = 1'b1;

  always @(posedge mgmt_clk) begin
    mgmt_reset_previous <= mgmt_reset;
    if (spi_cs_n && $time - cs_rise_time > 125)
      check(spi_miso_enable === 1'b0, "MISO driven while CS_N is high");
    if (mgmt_reset && mgmt_reset_previous)
      check(spi_miso_enable === 1'b0 && mdc === 1'b0 && mdio_enable === 1'b0 && phy_reset_n === 1'b0
            && irq_n === 1'b1, "management pins not in their reset state");
  end

  // PHY MODEL, CLAUSE 22 WITH MMD ACCESS
  logic [15:0] phy_registers [12][32];
  logic [15:0] mmd_address [12];
  logic [15:0] mmd_registers [logic [23:0]];   // {phy, device, register}
  bit          phy_drive = 1'b0;
  logic        phy_bit = 1'b1;
  int          phy_transactions = 0;
  int          phy_errors_before = 0;

  assign mdio_pin = mdio_enable ? mdio_out : phy_drive ? phy_bit : 1'b1;   // board pull-up

  typedef enum {PHY_PREAMBLE, PHY_START, PHY_HEADER, PHY_WRITE, PHY_READ} phy_state_t;
  phy_state_t  phy_state = PHY_PREAMBLE;
  int          phy_ones = 0;
  int          phy_count = 0;
  logic [11:0] phy_header;
  logic [17:0] phy_shift;
  logic [15:0] phy_read_value;

  function automatic logic [15:0] phy_register_read(input int phy, input int register);
    logic [3:0] device;
    if (register == 14 && phy_registers[phy][13][15:14] != 2'b00) begin
      device = phy_registers[phy][13][3:0];
      if (mmd_registers.exists({8'(phy), 4'd0, device, mmd_address[phy][7:0]}))
        return mmd_registers[{8'(phy), 4'd0, device, mmd_address[phy][7:0]}];
      return 16'h0000;
    end
    if (register == 14) return mmd_address[phy];
    return phy_registers[phy][register];
  endfunction

  task automatic phy_register_write(input int phy, input int register, input logic [15:0] value);
    logic [3:0] device;
    if (register == 14) begin
      device = phy_registers[phy][13][3:0];
      if (phy_registers[phy][13][15:14] == 2'b00) mmd_address[phy] = value;
      else mmd_registers[{8'(phy), 4'd0, device, mmd_address[phy][7:0]}] = value;
    end else begin
      phy_registers[phy][register] = value;
    end
  endtask

  task automatic phy_reset_registers();
    for (int phy = 0; phy < 12; phy++) begin
      for (int register = 0; register < 32; register++)
        phy_registers[phy][register] = 16'(phy * 256 + register);
      phy_registers[phy][0] = 16'h1140;
      phy_registers[phy][4] = 16'h01E1;
      phy_registers[phy][9] = 16'h0300;
      phy_registers[phy][13] = 16'h0000;
      mmd_address[phy] = 16'h0000;
      mmd_registers[{8'(phy), 4'd0, 4'd3, 8'd0}] = 16'h2440;   // clock stop enable set
    end
  endtask

  // The PHY drives its read bits after each rising MDC edge, with no delay
  // in one read and the longest delay in the next
  real phy_delay = 0.0;

  task automatic phy_drive_after(input logic value, input bit enable);
    fork
      begin
        #(phy_delay);
        phy_bit   = value;
        phy_drive = enable;
      end
    join_none
  endtask

  always @(posedge mdc) begin
    logic sample;
    sample = mdio_pin;
    case (phy_state)
      PHY_PREAMBLE: begin
        if (sample) phy_ones++;
        else if (phy_ones >= 32) phy_state = PHY_START;
        else phy_ones = 0;
      end
      PHY_START: begin
        check(sample === 1'b1, "MDIO start bits are not 01");
        phy_state = PHY_HEADER;
        phy_count = 0;
      end
      PHY_HEADER: begin
        phy_header = {phy_header[10:0], sample};
        phy_count++;
        if (phy_count == 12) begin
          phy_count = 0;
          phy_state = phy_header[11:10] == 2'b10 ? PHY_READ : PHY_WRITE;
          check(phy_header[11:10] == 2'b10 || phy_header[11:10] == 2'b01, "MDIO operation code");
          check(phy_header[9:5] < 12, "MDIO PHY address outside 0 to 11");
          if (phy_header[11:10] == 2'b10) begin
            phy_read_value = phy_register_read(phy_header[9:5], phy_header[4:0]);
            phy_delay      = phy_delay > 0.0 ? 0.0 : PHY_DELAY;
          end
        end
      end
      PHY_WRITE: begin
        phy_shift = {phy_shift[16:0], sample};
        phy_count++;
        if (phy_count == 18) begin
          check(phy_shift[17:16] == 2'b10, "MDIO write turnaround is not 10");
          phy_register_write(phy_header[9:5], phy_header[4:0], phy_shift[15:0]);
          phy_transactions++;
          phy_state = PHY_PREAMBLE;
          phy_ones  = 0;
        end
      end
      PHY_READ: begin
        // Edge 0 is the first turnaround bit, which the master must have released
        if (phy_count == 0) check(mdio_enable === 1'b0, "master drives MDIO in the read turnaround");
        if (phy_count == 0)       phy_drive_after(1'b0, 1'b1);
        else if (phy_count <= 16) phy_drive_after(phy_read_value[16 - phy_count], 1'b1);
        else                      phy_drive_after(1'b1, 1'b0);
        phy_count++;
        if (phy_count == 18) begin
          phy_transactions++;
          phy_state = PHY_PREAMBLE;
          phy_ones  = 0;
        end
      end
      default: phy_state = PHY_PREAMBLE;
    endcase
  end

  // MDC AND MDIO TIMING
  realtime mdc_rise_time = -1.0e9;
  realtime mdc_fall_time = -1.0e9;
  realtime mdio_change_time = -1.0e9;
  int      mdc_rises = 0;

  always @(posedge mdc) begin
    mdc_rises++;
    if ($realtime - mdc_fall_time < 300.0)
      check($realtime - mdc_fall_time > 199.0 && $realtime - mdc_fall_time < 201.0,
            $sformatf("MDC low for %0.1f ns", $realtime - mdc_fall_time));
    if (mdio_enable)
      check($realtime - mdio_change_time >= 159.0,
            $sformatf("MDIO set up %0.1f ns before MDC", $realtime - mdio_change_time));
    mdc_rise_time = $realtime;
  end

  always @(negedge mdc) begin
    check($realtime - mdc_rise_time > 199.0 && $realtime - mdc_rise_time < 201.0,
          $sformatf("MDC high for %0.1f ns", $realtime - mdc_rise_time));
    mdc_fall_time = $realtime;
  end

  always @(mdio_out or mdio_enable) begin
    if (!mgmt_reset && $realtime - mdc_rise_time < 300.0)
      check($realtime - mdc_rise_time >= 239.0,
            $sformatf("MDIO changed %0.1f ns after MDC", $realtime - mdc_rise_time));
    mdio_change_time = $realtime;
  end

  always @(posedge mgmt_clk) begin
    if (mdio_enable && phy_drive) check(1'b0, "master and PHY both drive MDIO");
  end

  // MDIO ACCESS THROUGH SPI
  task automatic mdio_wait();
    logic [31:0] data;
    for (int poll = 0; poll < 10; poll++) begin
      read_register(MDIO_COMMAND, data);
      if (!data[31]) return;
    end
    check(1'b0, "MDIO master still busy after ten polls");
  endtask

  task automatic mdio_write(input int phy, input int register, input logic [15:0] value);
    write_register(MDIO_COMMAND, {5'd0, 1'b0, 5'(phy), 5'(register), value});
    mdio_wait();
  endtask

  task automatic mdio_read(input int phy, input int register, output logic [15:0] value);
    logic [31:0] data;
    write_register(MDIO_COMMAND, {5'd0, 1'b1, 5'(phy), 5'(register), 16'h0000});
    mdio_wait();
    read_register(MDIO_COMMAND, data);
    value = data[15:0];
  endtask

  // BRING-UP
  task automatic start_up();
    phy_reset_registers();
    pll_locked = 1'b0;
    mgmt_reset = 1'b1;
    core_reset = 1'b1;
    repeat (20) @(posedge mgmt_clk);
    #1 mgmt_reset = 1'b0;
    repeat (10) @(posedge mgmt_clk);
    #1 pll_locked = 1'b1;
    @(posedge core_clk);
    #1 core_reset = 1'b0;
    wait (core_ready === 1'b1);
    repeat (4) @(posedge mgmt_clk);
  endtask

  task automatic core_reset_pulse(input int cycles);
    @(posedge core_clk);
    #1 core_reset = 1'b1;
    repeat (cycles) @(posedge core_clk);
    #1 core_reset = 1'b0;
  endtask

  // SCENARIOS
  task automatic test_spi_formats();
    logic [31:0] data;
    logic [7:0]  status;
    logic [63:0] bits_in;
    int          early_bits [4] = '{8, 24, 40, 55};
    logic [7:0]  unknown_commands [4] = '{8'h03, 8'h00, 8'hFF, 8'h0A};
    logic [15:0] unmapped [6] = '{16'h0018, 16'h001C, 16'h0024, 16'h0002, 16'h0FFC, 16'h0800};

    // Status byte with the PLL locked and the core ready
    spi_read(DEVICE_ID, data, status);
    check(status == 8'hC0, $sformatf("status byte %h, expected C0", status));
    check(data == 32'h53570C11, $sformatf("DEVICE_ID %h", data));

    // Write and read back
    write_register(IRQ_ENABLE, 32'h0000_0015);
    expect_register(IRQ_ENABLE, 32'h0000_0015, "IRQ_ENABLE after a write");

    // A write ended early at any bit is discarded
    foreach (early_bits[i]) begin
      int bits;
      bits = early_bits[i];
      spi_transfer({8'h02, IRQ_ENABLE, 32'h0000_000A, 8'h00}, bits, bits_in);
      expect_register(IRQ_ENABLE, 32'h0000_0015, $sformatf("write ended after %0d bits", bits));
    end

    // Unknown commands are ignored and keep MISO low
    foreach (unknown_commands[i]) begin
      logic [7:0] command;
      command = unknown_commands[i];
      spi_transfer({command, IRQ_ENABLE, 32'h0000_000A, 8'h00}, 64, bits_in);
      check(bits_in[55:0] == '0, $sformatf("MISO not low for command %h", command));
      expect_register(IRQ_ENABLE, 32'h0000_0015, $sformatf("unknown command %h", command));
    end

    // Unmapped management addresses read zero and ignore writes
    foreach (unmapped[i]) begin
      logic [15:0] address;
      address = unmapped[i];
      write_register(address, 32'hFFFF_FFFF);
      expect_register(address, 32'h0, "unmapped address");
    end
    expect_register(IRQ_ENABLE, 32'h0000_0015, "IRQ_ENABLE after unmapped writes");
    expect_register(SOFT_RESET, 32'h0, "SOFT_RESET after unmapped writes");
    expect_register(PHY_CONTROL, 32'h0, "PHY_CONTROL after unmapped writes");

    // A read that is ended early still leaves the next transfer served
    spi_transfer({8'h0B, DEVICE_ID, 8'h00, 32'h0}, 40, bits_in);
    expect_register(DEVICE_ID, 32'h53570C11, "read after an early end");

    // Read data of every bit pattern through the shift path
    for (int i = 0; i < 5; i++) begin
      write_register(IRQ_ENABLE, 32'(1 << i));
      expect_register(IRQ_ENABLE, 32'(1 << i), "IRQ_ENABLE walking one");
    end
  endtask

  task automatic back_to_back_reads(input int latency);
    logic [31:0] data;
    logic [7:0]  status;
    int          requests_before;

    stub_latency = latency;
    requests_before = core_requests;
    for (int i = 0; i < 40; i++) begin
      logic [15:0] address;
      address = 16'h1000 + 16'(i * 4 + (i % 3) * 16'h0400);
      spi_read(address, data, status);
      check(data === core_value(address),
            $sformatf("latency %0d: read of %h gave %h, expected %h", latency, address, data, core_value(address)));
      if (i > 0) check(status[1:0] == 2'b00, $sformatf("latency %0d: status byte %h", latency, status));
    end
    for (int i = 0; i < 10; i++) begin
      logic [15:0] address;
      address = 16'h2000 + 16'(i * 8);
      spi_write(address, 32'hC0DE_0000 + 32'(i), status);
      spi_read(address, data, status);
      check(status[1:0] == 2'b00, $sformatf("latency %0d: status after a core write %h", latency, status));
      check(data === 32'hC0DE_0000 + 32'(i), $sformatf("latency %0d: write then read of %h gave %h", latency, address, data));
    end
    check(core_requests - requests_before == 60, $sformatf("latency %0d: %0d core requests for 60 accesses",
                                                           latency, core_requests - requests_before));
  endtask

  task automatic test_core_reads();
    back_to_back_reads(10);
    back_to_back_reads(96);
  endtask

  task automatic test_not_ready();
    logic [31:0] data;
    logic [7:0]  status;
    int          requests_before;
    bit          request_seen;

    // Core in reset and the PLL unlocked
    requests_before = core_requests;
    #1 pll_locked = 1'b0;
    #1 core_reset = 1'b1;
    repeat (10) @(posedge mgmt_clk);
    request_seen = 1'b0;
    fork
      begin
        spi_read(16'h1234, data, status);
        check(status == 8'h00, $sformatf("status byte in reset %h", status));
        check(data == 32'h0, $sformatf("read in core reset gave %h", data));
        next_status(status);
        check(status == 8'h01, $sformatf("status after a not-ready read %h", status));
        expect_register(STATUS, 32'h4, "STATUS after a not-ready read");
        spi_write(16'h1234, 32'hDEAD_BEEF, status);
        next_status(status);
        check(status == 8'h01, $sformatf("status after a not-ready write %h", status));
      end
      begin
        for (int i = 0; i < 20000; i++) begin
          @(posedge mgmt_clk);
          if (bridge_request) request_seen = 1'b1;
        end
      end
    join_any
    disable fork;
    check(!request_seen, "bridge request raised while the core is not ready");
    check(core_requests == requests_before, "core request while in reset");

    // Back in service, with the not-ready write having had no effect
    #1 pll_locked = 1'b1;
    #1 core_reset = 1'b0;
    wait (core_ready === 1'b1);
    repeat (4) @(posedge mgmt_clk);
    spi_read(16'h1234, data, status);
    check(data === core_value(16'h1234), $sformatf("read after the core is ready gave %h", data));
    next_status(status);
    check(status == 8'hC0, $sformatf("status after a good read %h", status));
    expect_register(STATUS, 32'h3, "STATUS after a good core read");
  endtask

  task automatic test_timeout();
    logic [31:0] data;
    logic [7:0]  status;

    write_register(IRQ_ENABLE, 32'h0000_0008);

    // The decoder answers after 160 cycles, beyond the bridge's 48 mgmt_clk cycles
    stub_latency = 160;
    spi_read(16'h1100, data, status);
    check(data == 32'h0, $sformatf("timed-out read gave %h", data));
    check(irq_n === 1'b0, "no interrupt for the timeout");
    next_status(status);
    check(status == 8'hC2, $sformatf("status after a timeout %h", status));
    expect_register(STATUS, 32'hB, "STATUS after a timeout");
    expect_register(IRQ_STATUS, 32'h8, "IRQ_STATUS after a timeout");

    // The late answer must not be taken for the next access
    stub_latency = 10;
    spi_read(16'h1104, data, status);
    check(data === core_value(16'h1104), $sformatf("read after a timeout gave %h", data));

    // A timed-out write followed at once by the next transfer shows bit 1
    stub_latency = 160;
    spi_write(16'h1108, 32'h1234_5678, status);
    next_status(status);
    check(status == 8'hC2, $sformatf("status after a timed-out write %h", status));
    stub_latency = 10;

    // A request that arrives while the core still works on a timed-out one
    // must not be answered with the old data
    stub_latency = 100000;
    spi_read(16'h1110, data, status);
    check(data == 32'h0, $sformatf("slow read gave %h", data));
    stub_latency = 10;
    fork
      spi_read(16'h1114, data, status);
      begin
        // The slow answer comes while the next request is high
        wait (bridge_request === 1'b1);
        repeat (8) @(posedge core_clk);
        #1 stub_count = 0;
      end
    join
    check(status == 8'hC2, $sformatf("status after the slow read %h", status));
    check(data == 32'h0, $sformatf("read during a slow access gave %h", data));
    next_status(status);
    check(status == 8'hC2, $sformatf("status after a read during a slow access %h", status));
    wait (!u_core_bridge.bridge_acknowledge && !stub_busy);
    repeat (200) @(posedge core_clk);
    spi_read(16'h1118, data, status);
    check(data === core_value(16'h1118), $sformatf("read after the slow access gave %h", data));

    write_register(IRQ_STATUS, 32'h8);
    expect_register(IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing the timeout");
    check(irq_n === 1'b1, "interrupt still asserted after the clear");
  endtask

  // R2: a request still high when a core reset ends is not taken
  task automatic test_core_reset_request();
    logic [31:0] data;
    logic [7:0]  status;
    int          offsets [6] = '{1, 2, 3, 8, 40, 90};

    stub_latency = 96;
    foreach (offsets[k]) begin
      int  requests_before;
      int  requests_after_reset;
      bit  request_high_at_end;
      core_init_cycles = k % 2 == 0 ? 0 : CORE_INIT;
      requests_before = core_requests;
      fork
        spi_read(16'h1300 + 16'(k * 4), data, status);
        begin
          wait (bridge_request === 1'b1);
          repeat (offsets[k]) @(posedge core_clk);
          core_reset_pulse(3);
          request_high_at_end = bridge_request;
          requests_after_reset = core_requests;
        end
      join
      check(core_requests == requests_after_reset,
            $sformatf("offset %0d: request taken after the core reset", offsets[k]));
      check(core_requests - requests_before <= 1, $sformatf("offset %0d: request taken twice", offsets[k]));
      next_status(status);
      if (status[1:0] == 2'b00)
        check(data === core_value(16'h1300 + 16'(k * 4)), $sformatf("offset %0d: acknowledged read gave %h", offsets[k], data));
      else
        check(data == 32'h0, $sformatf("offset %0d: unanswered read gave %h", offsets[k], data));
      $display("offset %0d core cycles, init %0d: request high at reset end %0d, status %h",
               offsets[k], core_init_cycles, request_high_at_end, status);
      wait (core_ready === 1'b1);
      repeat (4) @(posedge mgmt_clk);
      spi_read(16'h1400, data, status);
      check(data === core_value(16'h1400), $sformatf("offset %0d: next read gave %h", offsets[k], data));
    end
    core_init_cycles = CORE_INIT;
  endtask

  // R2: a management reset in the middle of a core write
  task automatic test_mgmt_reset_write();
    logic [31:0] data;
    logic [7:0]  status;

    stub_latency = 96;
    for (int offset = 0; offset < 8; offset++) begin
      int          requests_before;
      logic [15:0] address;
      logic [31:0] value;
      address = 16'h1500 + 16'(offset * 4);
      value   = 32'hA000_0000 + 32'(offset);
      requests_before = core_requests;
      fork
        spi_write(address, value, status);
        begin
          wait (bridge_request === 1'b1);
          repeat (offset * 5) @(posedge mgmt_clk);
          #1 mgmt_reset = 1'b1;
          repeat (30) @(posedge mgmt_clk);
          #1 mgmt_reset = 1'b0;
        end
      join
      // Let any accepted access finish in the core
      repeat (200) @(posedge core_clk);
      check(!u_core_bridge.bridge_acknowledge || bridge_request, "acknowledge left high after the request fell");
      if (core_requests != requests_before)
        check(core_value(address) === value, $sformatf("offset %0d: accepted write left %h", offset, core_value(address)));
      $display("mgmt reset %0d cycles after the request: %0d core requests", offset * 5, core_requests - requests_before);
      repeat (10) @(posedge mgmt_clk);
      spi_read(address, data, status);
      check(data === core_value(address), $sformatf("offset %0d: read after the reset gave %h", offset, data));
      check(status[7:6] == 2'b11, $sformatf("offset %0d: status byte after the reset %h", offset, status));
    end

    // A transfer under way when the reset ends is not served
    spi_reset_allowed = 1'b1;
    fork
      spi_write(IRQ_ENABLE, 32'h1F, status);
      begin
        wait (spi_bits_sent == 10);
        #1 mgmt_reset = 1'b1;
        repeat (5) @(posedge mgmt_clk);
        #1 mgmt_reset = 1'b0;
        repeat (3) @(posedge mgmt_clk);
        check(spi_miso_enable === 1'b0, "MISO driven in a transfer begun before the reset");
      end
    join
    spi_reset_allowed = 1'b0;
    expect_register(IRQ_ENABLE, 32'h0, "write in a transfer begun before the reset");
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [7:0]  status;
    logic [31:0] soft_values [5] = '{32'h0000_0001, 32'h0000_0002, 32'h0FFF_0000, 32'h0555_0003, 32'h0};

    expect_register(DEVICE_ID, 32'h53570C11, "DEVICE_ID");
    expect_register(STATUS, 32'h3, "STATUS locked and ready");
    #1 pll_locked = 1'b0;
    repeat (4) @(posedge mgmt_clk);
    expect_register(STATUS, 32'h2, "STATUS unlocked");
    #1 pll_locked = 1'b1;
    #1 core_reset = 1'b1;
    repeat (4) @(posedge mgmt_clk);
    expect_register(STATUS, 32'h1, "STATUS core in reset");
    #1 core_reset = 1'b0;
    wait (core_ready === 1'b1);
    repeat (4) @(posedge mgmt_clk);

    // Soft reset levels
    foreach (soft_values[i]) begin
      logic [31:0] value;
      value = soft_values[i];
      write_register(SOFT_RESET, value | 32'h7000_FFFC);
      check(core_soft_reset === value[0] && tx_soft_reset === value[1] && rx_soft_reset === value[27:16],
            $sformatf("soft reset outputs for %h", value));
      expect_register(SOFT_RESET, value, "SOFT_RESET read back");
    end

    // PHY reset
    check(phy_reset_n === 1'b1, "phy_reset_n low after the management reset");
    write_register(PHY_CONTROL, 32'hFFFF_FFFF);
    check(phy_reset_n === 1'b0, "PHY_CONTROL does not hold phy_reset_n");
    expect_register(PHY_CONTROL, 32'h1, "PHY_CONTROL read back");
    write_register(PHY_CONTROL, 32'h0);
    check(phy_reset_n === 1'b1, "phy_reset_n still low");

    // MDIO_COMMAND reads busy and the last read data
    expect_register(MDIO_COMMAND, 32'h0, "MDIO_COMMAND at reset");

    // Management soft reset: one pulse, the bit reads 0, everything cleared
    write_register(SOFT_RESET, 32'h0FFF_0003);
    write_register(IRQ_ENABLE, 32'h1F);
    write_register(PHY_CONTROL, 32'h1);
    fork
      write_register(SOFT_RESET, 32'h8FFF_0003);
      begin
        int pulses;
        pulses = 0;
        for (int i = 0; i < 2000 && !mgmt_reset; i++) begin
          @(posedge mgmt_clk);
          if (mgmt_soft_reset) pulses++;
        end
        @(posedge mgmt_clk);
        check(pulses == 1 && !mgmt_soft_reset, $sformatf("%0d management soft reset pulses", pulses));
      end
    join
    spi_reset_allowed = 1'b1;
    wait (mgmt_reset === 1'b0);
    spi_reset_allowed = 1'b0;
    repeat (4) @(posedge mgmt_clk);
    check(!core_soft_reset && !tx_soft_reset && rx_soft_reset == '0, "soft resets held through the management reset");
    expect_register(SOFT_RESET, 32'h0, "SOFT_RESET after the management reset");
    expect_register(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the management reset");
    expect_register(PHY_CONTROL, 32'h0, "PHY_CONTROL after the management reset");
    check(phy_reset_n === 1'b1, "phy_reset_n after the management reset");
    spi_read(DEVICE_ID, data, status);
    check(status[1:0] == 2'b00, "status byte after the management reset");
  endtask

  task automatic toggle_event(input int source);
    @(posedge core_clk);
    #1 core_event_toggle[source] = !core_event_toggle[source];
  endtask

  task automatic test_interrupts();
    logic [31:0] data;
    int          bits [3] = '{1, 2, 4};
    int          same_cycle = 0;

    check(irq_n === 1'b1, "irq_n low after reset");

    // Each source sets its bit, and the enable masks irq_n
    #1 pll_locked = 1'b0;
    repeat (3) @(posedge mgmt_clk);
    #1 pll_locked = 1'b1;
    for (int source = 0; source < 3; source++) toggle_event(source);
    repeat (8) @(posedge mgmt_clk);
    expect_register(IRQ_STATUS, 32'h17, "IRQ_STATUS after four events");
    check(irq_n === 1'b1, "irq_n low with every source masked");
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      write_register(IRQ_ENABLE, 32'(1 << bit_index));
      check(irq_n === (bit_index == 3), $sformatf("irq_n %b with only bit %0d enabled", irq_n, bit_index));
    end

    // RW1C clears only the bits written
    write_register(IRQ_ENABLE, 32'h1F);
    write_register(IRQ_STATUS, 32'h05);
    expect_register(IRQ_STATUS, 32'h12, "IRQ_STATUS after clearing bits 0 and 2");
    check(irq_n === 1'b0, "irq_n high with bits set");
    write_register(IRQ_STATUS, 32'hFFFF_FFFF);
    expect_register(IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing all");
    check(irq_n === 1'b1, "irq_n low with no bit set");

    // A clear and a new event around the same cycle: the event wins. The
    // event is moved across the write in 10 ns steps.
    for (int step = 0; step < 48; step++) begin
      int  source;
      int  event_cycle;
      int  write_cycle;
      int  cycle;
      bit  expected;
      source = bits[step % 3] == 1 ? 0 : bits[step % 3] == 2 ? 1 : 2;
      toggle_event(source);
      repeat (8) @(posedge mgmt_clk);
      event_cycle = -1;
      write_cycle = -1;
      fork
        write_register(IRQ_STATUS, 32'(1 << bits[step % 3]));
        begin
          wait (spi_bits_sent == 55);
          #(SCK_HALF - 60.0 + 10.0 * (step / 3));
          toggle_event(source);
        end
        begin
          cycle = 0;
          while (event_cycle < 0 || write_cycle < 0) begin
            @(posedge mgmt_clk);
            cycle++;
            if (u_dut.u_registers.irq_event[bits[step % 3]]) event_cycle = cycle;
            if (u_dut.u_registers.write_enable && u_dut.access_address == IRQ_STATUS) write_cycle = cycle;
          end
        end
      join
      expected = event_cycle >= write_cycle;
      if (event_cycle == write_cycle) same_cycle++;
      read_register(IRQ_STATUS, data);
      check(data[bits[step % 3]] === expected,
            $sformatf("IRQ bit %0d is %b with the event %0d cycles after the clear", bits[step % 3],
                      data[bits[step % 3]], event_cycle - write_cycle));
      write_register(IRQ_STATUS, 32'h1F);
    end
    $display("%0d clears met their event in the same cycle", same_cycle);
    check(same_cycle >= 3, "the same-cycle case was not reached");

    // Leaving a management reset with the toggles high raises nothing
    check(core_event_toggle == 3'b111, "toggles not left high");
    #1 mgmt_reset = 1'b1;
    repeat (10) @(posedge mgmt_clk);
    #1 mgmt_reset = 1'b0;
    repeat (10) @(posedge mgmt_clk);
    expect_register(IRQ_STATUS, 32'h0, "IRQ_STATUS after a reset with the toggles high");
  endtask

  task automatic test_mdio();
    logic [15:0] value;
    logic [31:0] data;
    int          transactions_before;

    // Writes and reads of several PHYs and registers
    for (int i = 0; i < 6; i++) begin
      int phy;
      int register;
      phy = (i * 5) % 12;
      register = (i * 7 + 16) % 32;
      mdio_write(phy, register, 16'hA5C3 ^ 16'(i * 16'h1111));
      mdio_read(phy, register, value);
      check(value === (16'hA5C3 ^ 16'(i * 16'h1111)), $sformatf("MDIO read of %0d.%0d gave %h", phy, register, value));
      check(phy_registers[phy][register] === (16'hA5C3 ^ 16'(i * 16'h1111)), "PHY register not written");
    end
    mdio_read(11, 31, value);
    check(value === 16'h0B1F, $sformatf("MDIO read of 11.31 gave %h", value));

    // A command while busy is discarded
    transactions_before = phy_transactions;
    write_register(MDIO_COMMAND, {5'd0, 1'b0, 5'd3, 5'd20, 16'h1111});
    write_register(MDIO_COMMAND, {5'd0, 1'b0, 5'd3, 5'd20, 16'h2222});
    mdio_wait();
    write_register(MDIO_COMMAND, {5'd0, 1'b1, 5'd3, 5'd20, 16'h0000});
    read_register(MDIO_COMMAND, data);
    check(data[31] === 1'b1, "MDIO_COMMAND does not read busy");
    mdio_wait();
    repeat (100) @(posedge mgmt_clk);
    check(phy_transactions - transactions_before == 2,
          $sformatf("%0d MDIO transactions for two accepted commands", phy_transactions - transactions_before));
    check(phy_registers[3][20] === 16'h1111, $sformatf("PHY 3.20 is %h", phy_registers[3][20]));

    // MDC runs 64 periods per transaction
    begin
      int rises_before;
      rises_before = mdc_rises;
      mdio_write(0, 20, 16'h0);
      check(mdc_rises - rises_before == 64, $sformatf("%0d MDC periods in a transaction", mdc_rises - rises_before));
    end
  endtask

  task automatic test_phy_setup();
    logic [15:0] value;
    for (int phy = 0; phy < 12; phy++) begin
      mdio_write(phy, 4, 16'h0001);
      mdio_write(phy, 9, 16'h0200);
      mdio_write(phy, 13, 16'h0003);
      mdio_write(phy, 14, 16'h0000);
      mdio_write(phy, 13, 16'h4003);
      mdio_read(phy, 14, value);
      check(value === 16'h2440, $sformatf("PHY %0d PCS control 1 read %h", phy, value));
      mdio_write(phy, 14, value & ~16'h0400);
      mdio_write(phy, 0, 16'h1340);
    end
    for (int phy = 0; phy < 12; phy++) begin
      check(phy_registers[phy][4] === 16'h0001 && phy_registers[phy][9] === 16'h0200
            && phy_registers[phy][0] === 16'h1340, $sformatf("PHY %0d clause 22 set-up", phy));
      check(mmd_registers[{8'(phy), 4'd0, 4'd3, 8'd0}] === 16'h2040, $sformatf("PHY %0d clock stop bit", phy));
    end
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "spi_formats";
    start_up();
    case (scenario)
      "spi_formats":        test_spi_formats();
      "core_reads":         test_core_reads();
      "not_ready":          test_not_ready();
      "timeout":            test_timeout();
      "core_reset_request": test_core_reset_request();
      "mgmt_reset_write":   test_mgmt_reset_write();
      "registers":          test_registers();
      "interrupts":         test_interrupts();
      "mdio":               test_mdio();
      "phy_setup":          test_phy_setup();
      default: check(1'b0, {"unknown scenario ", scenario});
    endcase
    repeat (20) @(posedge mgmt_clk);
    if (checks == 0) check(1'b0, "no check ran");
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("RESULT PASS %s", scenario);
    else             $display("RESULT FAIL %s", scenario);
    $finish;
  end

  initial begin
    #50ms;
    $display("ERROR: time-out");
    $display("RESULT FAIL %s", scenario);
    $finish;
  end

endmodule
