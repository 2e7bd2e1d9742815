// Pins-only smoke test of the synthesized switch netlist.
module tb_gate;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int      PORTS           = 12;
  localparam int      FRAMES          = 6;
  localparam int      MAX_BYTES       = 2048;
  localparam realtime MICROSECOND     = 1.0e6;
  localparam realtime REF_HALF        = 20000.0;   // 25 MHz
  localparam realtime RX_HALF         = 4000.0;    // 125 MHz
  localparam realtime DATA_LEAD       = 2000.0;    // receive data moves this long before RXC
  localparam realtime SAMPLE_DELAY    = 2000.0;    // the PHY delays TXC by about 2 ns
  localparam realtime PORT_OPEN_WAIT  = 105.0 * MICROSECOND;
  localparam realtime FRAME_SPACING   = 5.0 * MICROSECOND;
  localparam realtime DRAIN_LIMIT     = 100.0 * MICROSECOND;
  localparam realtime QUIET_TIME      = 20.0 * MICROSECOND;
  localparam int      READY_POLLS     = 40;
  localparam int      MINIMUM_GAP     = 12;

  // REGISTERS
  localparam logic [15:0] REG_DEVICE_ID     = 16'h0000;
  localparam logic [15:0] REG_STATUS        = 16'h0004;
  localparam logic [15:0] REG_ADDRESS_COUNT = 16'h1014;
  localparam logic [15:0] REG_FREE_CELLS    = 16'h1020;
  localparam logic [15:0] REG_PORT_COUNTERS = 16'h4000;
  localparam logic [31:0] DEVICE_ID_VALUE   = 32'h53570C11;
  localparam int          NUM_CELLS         = 1536;
  localparam int          RX_FRAMES         = 0;
  localparam int          RX_OCTETS         = 1;
  localparam int          TX_FRAMES         = 14;
  localparam int          TX_OCTETS         = 15;

  // PINS
  logic                 ref_clk = 1'b0;
  logic [PORTS-1:0]     rgmii_rxc = '0;
  logic [PORTS-1:0]     rgmii_rx_ctl = '0;
  logic [4*PORTS-1:0]   rgmii_rxd = '0;
  wire  [PORTS-1:0]     rgmii_txc;
  wire  [PORTS-1:0]     rgmii_tx_ctl;
  wire  [4*PORTS-1:0]   rgmii_txd;
  wire                  mdc;
  wire                  mdio;
  wire                  phy_reset_n;
  logic                 spi_sck = 1'b0;
  logic                 spi_cs_n = 1'b1;
  logic                 spi_mosi = 1'b0;
  wire                  spi_miso;
  wire                  irq_n;

  // The board pulls MDIO up. The MISO pull-up lets a released MISO be told from a driven low.
  pullup (mdio);
  pullup (spi_miso);

  switch_top dut (
    .ref_clk      (ref_clk),
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd),
    .mdc          (mdc),
    .mdio         (mdio),
    .phy_reset_n  (phy_reset_n),
    .spi_sck      (spi_sck),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .irq_n        (irq_n)
  );

  always #(REF_HALF) ref_clk = !ref_clk;

  // ERRORS
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("GATE ERROR at %0.3f us: %s", $realtime / MICROSECOND, message);
  endfunction

  // FRAME TABLE
  logic [7:0]       frame_data   [FRAMES][MAX_BYTES];
  int               frame_length [FRAMES];
  int               frame_source [FRAMES];
  logic [PORTS-1:0] frame_mask   [FRAMES];
  string            frame_name   [FRAMES];
  int               frames_sent = 0;

  function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] value);
    crc = crc ^ {24'd0, value};
    for (int bit_index = 0; bit_index < 8; bit_index++)
      crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    return crc;
  endfunction

  function automatic void put_bytes(int frame, int offset, logic [63:0] value, int count);
    for (int index = 0; index < count; index++)
      frame_data[frame][offset + index] = value[8 * (count - 1 - index) +: 8];
  endfunction

  // Header bytes are placed first and the rest is a ramp. The FCS goes in the last four bytes.
  function automatic void start_frame(int frame, string name, int source, logic [PORTS-1:0] mask,
                                      int length, logic [47:0] destination,
                                      logic [47:0] station);
    frame_name[frame]   = name;
    frame_source[frame] = source;
    frame_mask[frame]   = mask;
    frame_length[frame] = length;
    for (int index = 0; index < length; index++) frame_data[frame][index] = 8'(index + 17 * frame);
    put_bytes(frame, 0, 64'(destination), 6);
    put_bytes(frame, 6, 64'(station), 6);
  endfunction

  function automatic void finish_frame(int frame);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int index = 0; index < frame_length[frame] - 4; index++)
      crc = crc_byte(crc, frame_data[frame][index]);
    crc = ~crc;
    for (int index = 0; index < 4; index++)
      frame_data[frame][frame_length[frame] - 4 + index] = crc[8 * index +: 8];
  endfunction

  function automatic logic [15:0] ipv4_checksum(int frame, int offset);
    logic [31:0] sum;
    sum = '0;
    for (int index = 0; index < 20; index += 2)
      sum += {16'd0, frame_data[frame][offset + index], frame_data[frame][offset + index + 1]};
    sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
    sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
    return ~sum[15:0];
  endfunction

  localparam logic [47:0] BROADCAST = 48'hFFFF_FFFF_FFFF;
  localparam logic [47:0] STATION_A = 48'h0200_0000_000A;  // port 0
  localparam logic [47:0] STATION_B = 48'h0200_0000_000B;  // port 3
  localparam logic [47:0] STATION_C = 48'h0200_0000_000C;  // port 7
  localparam logic [47:0] STATION_D = 48'h0200_0000_000D;  // port 10
  localparam int          STATIONS  = 4;

  // A broadcast first teaches the switch station A, and each later frame goes to a station
  // that an earlier frame has taught it.
  function automatic void build_frames();
    logic [15:0] checksum;

    start_frame(0, "broadcast", 0, 12'hFFE, 64, BROADCAST, STATION_A);
    put_bytes(0, 12, 64'h88B5, 2);

    start_frame(1, "unicast", 3, 12'h001, 100, STATION_A, STATION_B);
    put_bytes(1, 12, 64'h88B5, 2);

    // Tag with PCP 5 and VID 1, the default VID under which the stations were learned
    start_frame(2, "VLAN-tagged", 0, 12'h008, 80, STATION_B, STATION_A);
    put_bytes(2, 12, 64'h8100_A001, 4);
    put_bytes(2, 16, 64'h88B5, 2);

    // IPv4 with a 20-byte header, then UDP from port 4660 to port 22136
    start_frame(3, "IPv4/UDP", 3, 12'h001, 90, STATION_A, STATION_B);
    put_bytes(3, 12, 64'h0800, 2);
    put_bytes(3, 14, 64'h4500_0048_1C46_4000, 8);
    put_bytes(3, 22, 64'h4011_0000, 4);
    put_bytes(3, 26, 64'hC0A8_0102, 4);
    put_bytes(3, 30, 64'hC0A8_0103, 4);
    checksum = ipv4_checksum(3, 14);
    put_bytes(3, 24, 64'(checksum), 2);
    put_bytes(3, 34, 64'h1234_5678_0034_0000, 8);

    start_frame(4, "three-cell unicast", 7, 12'h008, 130, STATION_B, STATION_C);
    put_bytes(4, 12, 64'h88B5, 2);

    start_frame(5, "long unicast", 10, 12'h080, 600, STATION_C, STATION_D);
    put_bytes(5, 12, 64'h88B5, 2);

    for (int frame = 0; frame < FRAMES; frame++) finish_frame(frame);
  endfunction

  // RECEIVE PORTS
  // Each PHY starts its clock when its reset ends, with its own phase and frequency offset.
  logic [PORTS-1:0] line_request = '0;
  logic [PORTS-1:0] line_busy    = '0;
  int               line_frame [PORTS];

  function automatic real port_ppm(int port);
    return real'((port * 37) % 181 - 90);
  endfunction

  for (genvar port = 0; port < PORTS; port++) begin : g_rx
    initial begin
      realtime    half_period;
      realtime    next_edge;
      logic [7:0] value;
      logic       enable;
      int         position;
      int         length;

      half_period = RX_HALF / (1.0 + port_ppm(port) * 1.0e-6);
      position    = -1;
      length      = 0;
      wait (phy_reset_n === 1'b1);
      next_edge = $realtime + DATA_LEAD + 613.0 * real'(port + 1);

      forever begin
        // One byte per clock: idle, preamble, SFD, frame, then the minimum gap
        if (position < 0 && line_request[port]) begin
          line_busy[port]    = 1'b1;
          line_request[port] = 1'b0;
          length             = frame_length[line_frame[port]];
          position           = 0;
        end
        enable = 1'b0;
        value  = 8'h00;
        if (position >= 0) begin
          if (position < 7) begin
            enable = 1'b1;
            value  = 8'h55;
          end else if (position == 7) begin
            enable = 1'b1;
            value  = 8'hD5;
          end else if (position < 8 + length) begin
            enable = 1'b1;
            value  = frame_data[line_frame[port]][position - 8];
          end
          position++;
          if (position == 8 + length + MINIMUM_GAP) begin
            position        = -1;
            line_busy[port] = 1'b0;
          end
        end

        #(next_edge - DATA_LEAD - $realtime);
        rgmii_rxd[4 * port +: 4] = value[3:0];
        rgmii_rx_ctl[port]       = enable;
        #(next_edge - $realtime);
        rgmii_rxc[port] = 1'b1;
        next_edge += half_period;

        #(next_edge - DATA_LEAD - $realtime);
        rgmii_rxd[4 * port +: 4] = value[7:4];
        #(next_edge - $realtime);
        rgmii_rxc[port] = 1'b0;
        next_edge += half_period;
      end
    end
  end

  task automatic send_frame(int frame);
    int port;
    port = frame_source[frame];
    line_frame[port]   = frame;
    frames_sent        = frame + 1;
    line_request[port] = 1'b1;
    wait (line_busy[port]);
    wait (!line_busy[port]);
    $display("GATE frame %0d (%s, %0d bytes) sent on port %0d at %0.3f us", frame, frame_name[frame],
             frame_length[frame], port, $realtime / MICROSECOND);
  endtask

  // TRANSMIT PORTS
  // Each received frame must be the next frame that was sent toward that port, byte for byte.
  logic [7:0] received      [PORTS][MAX_BYTES];
  int         next_expected [PORTS];
  int         frames_seen   [PORTS];
  int         copies_good = 0;

  function automatic void check_received(int port, int length);
    int frame;
    frame = next_expected[port];
    while (frame < frames_sent && !frame_mask[frame][port]) frame++;
    frames_seen[port]++;
    if (frame >= frames_sent) begin
      fail($sformatf("port %0d: extra frame of %0d bytes", port, length));
      return;
    end
    next_expected[port] = frame + 1;

    if (length != frame_length[frame]) begin
      fail($sformatf("port %0d: frame %0d (%s) left with %0d bytes instead of %0d", port, frame,
                     frame_name[frame], length, frame_length[frame]));
      return;
    end
    for (int index = 0; index < length; index++)
      if (received[port][index] != frame_data[frame][index]) begin
        fail($sformatf("port %0d: frame %0d (%s) byte %0d is %02h instead of %02h", port, frame,
                       frame_name[frame], index, received[port][index],
                       frame_data[frame][index]));
        return;
      end
    copies_good++;
    $display("GATE frame %0d received on port %0d at %0.3f us", frame, port,
             $realtime / MICROSECOND);
  endfunction

  function automatic int copies_missing();
    int missing;
    missing = 0;
    for (int port = 0; port < PORTS; port++)
      for (int frame = next_expected[port]; frame < FRAMES; frame++)
        if (frame_mask[frame][port]) missing++;
    return missing;
  endfunction

  for (genvar port = 0; port < PORTS; port++) begin : g_tx
    initial begin
      logic [3:0] low_nibble;
      logic [7:0] value;
      logic       tx_en;
      logic       tx_er;
      logic       in_frame;
      logic       after_sfd;
      int         preamble_count;
      int         length;
      int         gap;

      in_frame  = 1'b0;
      after_sfd = 1'b0;
      gap       = MINIMUM_GAP;
      length    = 0;
      preamble_count = 0;
      next_expected[port] = 0;
      frames_seen[port]   = 0;

      forever begin
        @(posedge rgmii_txc[port]);
        #(SAMPLE_DELAY);
        low_nibble = rgmii_txd[4 * port +: 4];
        tx_en      = rgmii_tx_ctl[port];
        @(negedge rgmii_txc[port]);
        #(SAMPLE_DELAY);
        value = {rgmii_txd[4 * port +: 4], low_nibble};
        tx_er = rgmii_tx_ctl[port] ^ tx_en;

        if (tx_er)
          fail($sformatf("port %0d: TX_ER %s", port, tx_en ? "within a frame" : "without TX_EN"));

        if (!tx_en) begin
          if (in_frame) begin
            if (after_sfd) check_received(port, length);
            else fail($sformatf("port %0d: TX_EN fell before the SFD", port));
            gap = 0;
          end
          in_frame = 1'b0;
          gap++;
        end else if (!in_frame) begin
          if (gap < MINIMUM_GAP)
            fail($sformatf("port %0d: inter-frame gap of %0d bytes", port, gap));
          in_frame       = 1'b1;
          after_sfd      = 1'b0;
          preamble_count = 1;
          if (value != 8'h55) fail($sformatf("port %0d: first preamble byte %02h", port, value));
        end else if (!after_sfd) begin
          if (value == 8'hD5) begin
            if (preamble_count != 7)
              fail($sformatf("port %0d: SFD after %0d preamble bytes", port, preamble_count));
            after_sfd = 1'b1;
            length    = 0;
          end else begin
            if (value != 8'h55) fail($sformatf("port %0d: preamble byte %02h", port, value));
            preamble_count++;
          end
        end else begin
          if (length < MAX_BYTES) received[port][length] = value;
          length++;
        end
      end
    end
  end

  // UNKNOWN OUTPUTS
  // Only a four-state simulator can see these. Checking starts once the core reports ready.
  logic armed = 1'b0;
  int   unknown_count = 0;

  always @(rgmii_txc or rgmii_tx_ctl or rgmii_txd or mdc or phy_reset_n or irq_n or spi_miso
           or armed) begin
    if (armed && $isunknown({rgmii_txc, rgmii_tx_ctl, rgmii_txd, mdc, phy_reset_n, irq_n,
                             spi_miso})) begin
      unknown_count++;
      if (unknown_count <= 10)
        fail($sformatf("unknown output: txc %b tx_ctl %b txd %h mdc %b phy_reset_n %b irq_n %b miso %b",
                       rgmii_txc, rgmii_tx_ctl, rgmii_txd, mdc, phy_reset_n, irq_n, spi_miso));
    end
  end

  // SPI MASTER
  // Mode 0 at 3 MHz. MOSI changes on the falling edge and MISO is taken before the rising edge.
  localparam realtime SPI_HALF_BIT = 1.0e6 / 6.0;
  localparam realtime CS_SETUP     = 200000.0;
  localparam realtime CS_GAP       = 200000.0;
  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ  = 8'h0B;

  logic running = 1'b0;   // PLL locked and core ready are expected in every status byte
  int   transfers = 0;

  // The status byte of a transfer reports the access before it.
  task automatic spi_transfer(input logic write, input logic [15:0] address,
                              input logic [31:0] write_data, output logic [31:0] read_data);
    logic [63:0] out_bits;
    logic [7:0]  status;
    logic        in_bit;
    int          length;

    length    = write ? 56 : 64;
    out_bits  = write ? {COMMAND_WRITE, address, write_data, 8'h00}
                      : {COMMAND_READ, address, 8'hA5, 32'h00000000};
    status    = '0;
    read_data = '0;
    transfers++;

    if (spi_miso !== 1'b1) fail($sformatf("MISO driven while CS_N is high, transfer %0d", transfers));

    spi_mosi = out_bits[63];
    spi_cs_n = 1'b0;
    #(CS_SETUP - SPI_HALF_BIT);

    for (int index = 0; index < length; index++) begin
      spi_mosi = out_bits[63 - index];
      #(SPI_HALF_BIT);
      in_bit  = spi_miso;
      spi_sck = 1'b1;
      #(SPI_HALF_BIT);
      spi_sck = 1'b0;
      if (index < 8)                     status[7 - index] = in_bit;
      else if (!write && index >= 32)    read_data[63 - index] = in_bit;
      else if (in_bit !== 1'b0)
        fail($sformatf("MISO not low in bit %0d of transfer %0d", index, transfers));
    end

    #(SPI_HALF_BIT);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(CS_GAP);

    if (status[5:2] != 4'b0000) fail($sformatf("status byte %02h has reserved bits set", status));
    if (running && status != 8'hC0)
      fail($sformatf("status byte %02h before the access to 0x%04h", status, address));
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] value);
    spi_transfer(1'b0, address, '0, value);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected,
                                 input string name);
    logic [31:0] value;
    register_read(address, value);
    $display("GATE %s = %0d (0x%08h), expected %0d", name, value, value, expected);
    if (value !== expected) fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, value, expected));
  endtask

  function automatic logic [15:0] counter_address(int port, int counter);
    return REG_PORT_COUNTERS + 16'(256 * port + 8 * counter);
  endfunction

  // EXPECTED COUNTERS
  function automatic int count_frames(int port, logic receive, logic octets);
    int total;
    total = 0;
    for (int frame = 0; frame < FRAMES; frame++)
      if (receive ? frame_source[frame] == port : frame_mask[frame][port])
        total += octets ? frame_length[frame] : 1;
    return total;
  endfunction

  task automatic expect_counter(int port, int counter, string name);
    int expected;
    expected = count_frames(port, counter == RX_FRAMES || counter == RX_OCTETS,
                            counter == RX_OCTETS || counter == TX_OCTETS);
    expect_register(counter_address(port, counter), 32'(expected),
                    $sformatf("%s of port %0d", name, port));
  endtask

  // SEQUENCE
  int      limit_us;
  realtime ready_time;

  initial begin
    logic [31:0] value;
    logic        ready;
    int          polls;
    realtime     drain_start;

    build_frames();

    // Management domain out of reset, then the core
    wait (phy_reset_n === 1'b1);
    $display("GATE phy_reset_n released at %0.3f us", $realtime / MICROSECOND);
    #(MICROSECOND);
    expect_register(REG_DEVICE_ID, DEVICE_ID_VALUE, "DEVICE_ID");

    ready = 1'b0;
    polls = 0;
    while (!ready && polls < READY_POLLS) begin
      register_read(REG_STATUS, value);
      polls++;
      if (value[31:4] != '0) fail($sformatf("STATUS reads 0x%08h", value));
      ready = value[1:0] == 2'b11;
    end
    if (!ready) begin
      fail($sformatf("the core did not report ready in %0d STATUS reads", polls));
    end else begin
      ready_time = $realtime;
      running    = 1'b1;
      armed      = 1'b1;
      $display("GATE core ready over SPI at %0.3f us after %0d polls", ready_time / MICROSECOND,
               polls);

      // Every receive port is held until its clock has been steady for two rate windows.
      #(PORT_OPEN_WAIT);

      for (int frame = 0; frame < FRAMES; frame++) begin
        send_frame(frame);
        #(FRAME_SPACING);
      end

      drain_start = $realtime;
      while (copies_missing() != 0 && $realtime - drain_start < DRAIN_LIMIT) #(MICROSECOND);
      #(QUIET_TIME);
      for (int port = 0; port < PORTS; port++)
        for (int frame = next_expected[port]; frame < FRAMES; frame++)
          if (frame_mask[frame][port])
            fail($sformatf("port %0d: frame %0d (%s) never left", port, frame, frame_name[frame]));

      // Buffer, table and counters over SPI. The 64-bit counters are read low word first.
      expect_register(REG_FREE_CELLS, NUM_CELLS, "FREE_CELLS");
      expect_register(REG_ADDRESS_COUNT, STATIONS, "ADDRESS_COUNT");
      expect_counter(0, RX_FRAMES, "RX_FRAMES");
      expect_register(counter_address(0, RX_FRAMES) + 16'd4, 0, "RX_FRAMES high word of port 0");
      expect_counter(3, RX_FRAMES, "RX_FRAMES");
      expect_counter(0, RX_OCTETS, "RX_OCTETS");
      expect_counter(0, TX_FRAMES, "TX_FRAMES");
      expect_counter(3, TX_FRAMES, "TX_FRAMES");
      expect_counter(11, TX_FRAMES, "TX_FRAMES");
      expect_counter(3, TX_OCTETS, "TX_OCTETS");

      // A last STATUS read brings the status byte of the access before it
      register_read(REG_STATUS, value);
      if (value[1:0] != 2'b11) fail($sformatf("STATUS reads 0x%08h at the end", value));
    end

    $display("GATE frames sent %0d, copies expected %0d, copies received good %0d, SPI transfers %0d",
             frames_sent, count_copies(), copies_good, transfers);
    $display("GATE RESULT %s errors=%0d unknown_outputs=%0d sim_us=%0d", errors == 0 ? "PASS" : "FAIL",
             errors, unknown_count, int'($realtime / MICROSECOND));
    $finish;
  end

  function automatic int count_copies();
    int total;
    total = 0;
    for (int frame = 0; frame < FRAMES; frame++) total += $countones(frame_mask[frame]);
    return total;
  endfunction

  // TIME LIMIT
  initial begin
    if (!$value$plusargs("limit_us=%d", limit_us)) limit_us = 1500;
    #(real'(limit_us) * MICROSECOND);
    fail($sformatf("time limit of %0d us reached", limit_us));
    $display("GATE RESULT FAIL errors=%0d unknown_outputs=%0d sim_us=%0d", errors, unknown_count,
             limit_us);
    $finish;
  end

endmodule
