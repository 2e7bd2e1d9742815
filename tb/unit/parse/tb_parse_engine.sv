// Unit testbench of the parse engine against a sequential model of the parse rules.
`timescale 1ns / 1ps

module tb_parse_engine;

  import switch_pkg::*;

  localparam int PARSE_LATENCY = 11;
  localparam int MAX_BYTES     = 2048;
  localparam int MAX_PENDING   = 64;

  // CLOCK AND DUT
  logic                 clk = 1'b0;
  logic                 reset = 1'b1;
  logic                 announce_valid;
  logic [PORT_BITS-1:0] announce_port;
  cell_tag_t            stream_tag;
  logic [BEAT_BITS-1:0] stream_data;
  logic                 result_valid;
  parse_result_t        result;

  always #5 clk = ~clk;

  parse_engine dut (
    .clk            (clk),
    .reset          (reset),
    .announce_valid (announce_valid),
    .announce_port  (announce_port),
    .stream_tag     (stream_tag),
    .stream_data    (stream_data),
    .result_valid   (result_valid),
    .result         (result)
  );

  // RANDOM NUMBERS
  logic [31:0] random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(input int limit);
    return int'(next_random() % limit);
  endfunction

  // FRAME UNDER CONSTRUCTION
  logic [7:0] build [MAX_BYTES];
  int         build_length;
  logic [1:0] build_status;
  int         build_abort;      // cells sent before an abort cell, or -1
  int         build_case;

  task automatic clear_build(input int length);
    for (int index = 0; index < length + 8; index++) build[index] = 8'(next_random());
    build_length = length;
    build_status = END_GOOD;
    build_abort  = -1;
  endtask

  function automatic void put16(input int offset, input int value);
    build[offset]     = 8'(value >> 8);
    build[offset + 1] = 8'(value);
  endfunction

  // Ethernet header with tags, returns the L3 offset.
  function automatic int put_ethernet(input int tags, input int ethertype);
    int offset;
    offset = 12;
    for (int tag = 0; tag < tags; tag++) begin
      case (pick(3))
        0:       put16(offset, 16'h8100);
        1:       put16(offset, 16'h88A8);
        default: put16(offset, 16'h9100);
      endcase
      offset += 4;
    end
    put16(offset, ethertype);
    return offset + 2;
  endfunction

  function automatic void put_ipv4(input int l3, input int header_length, input int protocol,
                                   input int fragment_offset);
    build[l3] = 8'(8'h40 | header_length);
    build[l3 + 6] = 8'((build[l3 + 6] & 8'hE0) | ((fragment_offset >> 8) & 8'h1F));
    build[l3 + 7] = 8'(fragment_offset);
    build[l3 + 9] = 8'(protocol);
  endfunction

  function automatic void put_ipv6(input int l3, input int next_header);
    build[l3] = 8'h60 | (build[l3] & 8'h0F);
    build[l3 + 6] = 8'(next_header);
  endfunction

  // Extension header at offset, returns the offset after it.
  function automatic int put_extension(input int offset, input int kind, input int next_header,
                                       input int units, input int fragment_offset);
    build[offset] = 8'(next_header);
    if (kind == 44) begin
      build[offset + 2] = 8'(fragment_offset >> 5);
      build[offset + 3] = 8'(((fragment_offset << 3) & 8'hF8) | (build[offset + 3] & 8'h07));
      return offset + 8;
    end
    build[offset + 1] = 8'(units);
    return offset + 8 * (units + 1);
  endfunction

  // GRE flag bits in the first header byte
  localparam int GRE_C = 8'h80;
  localparam int GRE_R = 8'h40;
  localparam int GRE_K = 8'h20;
  localparam int GRE_S = 8'h10;

  // The checksum and sequence number words keep their random fill.
  function automatic void put_gre(input int offset, input int bits, input int version,
                                  input int protocol_type, input logic [31:0] key);
    int key_offset;
    build[offset]     = 8'(bits);
    build[offset + 1] = 8'(version);
    put16(offset + 2, protocol_type);
    key_offset = (bits & GRE_C) != 0 ? offset + 8 : offset + 4;
    if ((bits & GRE_K) != 0) begin
      put16(key_offset, key[31:16]);
      put16(key_offset + 2, key[15:0]);
    end
  endfunction

  // REFERENCE MODEL
  function automatic logic is_tpid(input int value);
    return value == 16'h8100 || value == 16'h88A8 || value == 16'h9100;
  endfunction

  function automatic int get16(input int offset);
    return {build[offset], build[offset + 1]};
  endfunction

  function automatic parse_result_t reference();
    parse_result_t expected;
    int length, frame_end, limit, l3, ethertype, tags, offset, kind, count, needed, key_offset;
    logic short_frame, walk_done;

    expected = '0;
    length = build_abort >= 0 ? 64 * build_abort : build_length;
    expected.port   = '0;
    expected.status = build_abort >= 0 ? END_ABORTED : build_status;
    expected.length = LENGTH_BITS'(length);
    if (build_abort >= 0) return expected;

    frame_end   = length - 4;
    short_frame = frame_end <= PARSE_WINDOW;
    limit       = short_frame ? frame_end : PARSE_WINDOW;

    expected.destination_mac = {build[0], build[1], build[2], build[3], build[4], build[5]};
    expected.source_mac      = {build[6], build[7], build[8], build[9], build[10], build[11]};
    tags = 0;
    if (is_tpid(get16(12))) begin
      tags = 1;
      expected.outer_tci = 16'(get16(14));
      if (is_tpid(get16(16))) begin
        tags = 2;
        expected.inner_tci = 16'(get16(18));
      end
    end
    expected.tag_count = 2'(tags);
    ethertype = get16(12 + 4 * tags);
    expected.ethertype = 16'(ethertype);
    l3 = 14 + 4 * tags;

    offset = 0;
    kind = -1;
    if (ethertype == 16'h0800) begin
      expected.l3 = L3_IPV4;
      if (build[l3][7:4] != 4'd4 || build[l3][3:0] < 4'd5) begin
        expected.flags[FLAG_MALFORMED] = 1'b1;
        return expected;
      end
      expected.flags[FLAG_IP_OPTIONS] = build[l3][3:0] > 4'd5;
      expected.ip_protocol = build[l3 + 9];
      if ({build[l3 + 6][4:0], build[l3 + 7]} != 13'd0) begin
        expected.flags[FLAG_FRAGMENT] = 1'b1;
        return expected;
      end
      kind   = build[l3 + 9];
      offset = l3 + 4 * build[l3][3:0];
    end else if (ethertype == 16'h86DD) begin
      expected.l3 = L3_IPV6;
      if (build[l3][7:4] != 4'd6) begin
        expected.flags[FLAG_MALFORMED] = 1'b1;
        return expected;
      end
      kind   = build[l3 + 6];
      offset = l3 + 40;
      count  = 0;
      walk_done = 1'b0;
      while (!walk_done && (kind == 0 || kind == 43 || kind == 44 || kind == 60)) begin
        if (count == 4) begin
          expected.flags[FLAG_INCOMPLETE] = 1'b1;
          walk_done = 1'b1;
        end else begin
          needed = offset + (kind == 44 ? 3 : 1);
          if (needed >= limit) begin
            if (short_frame) expected.flags[FLAG_MALFORMED] = 1'b1;
            else             expected.flags[FLAG_INCOMPLETE] = 1'b1;
            walk_done = 1'b1;
          end else if (kind == 44) begin
            count++;
            kind = build[offset];
            if ((get16(offset + 2) & 16'hFFF8) != 0) begin
              expected.flags[FLAG_FRAGMENT] = 1'b1;
              walk_done = 1'b1;
            end
            offset += 8;
          end else begin
            count++;
            kind = build[offset];
            offset += 8 * (build[offset + 1] + 1);
          end
        end
      end
      expected.extension_count = 3'(count);
      expected.ip_protocol = 8'(kind);
      if (walk_done) return expected;
    end else begin
      return expected;
    end

    // L4 FIELDS
    if (kind == 6 || kind == 17 || kind == 132 || kind == 1 || kind == 58) begin
      needed = offset + ((kind == 1 || kind == 58) ? 0 : 3);
      if (needed >= limit) begin
        if (short_frame) expected.flags[FLAG_MALFORMED] = 1'b1;
        else             expected.flags[FLAG_L4_OUTSIDE] = 1'b1;
      end else begin
        expected.l4_valid  = 1'b1;
        expected.l4_offset = 8'(offset);
        if (kind == 1 || kind == 58) begin
          expected.l4_source = {8'd0, build[offset]};
        end else begin
          expected.l4_source      = 16'(get16(offset));
          expected.l4_destination = 16'(get16(offset + 2));
        end
      end
    end

    // GRE
    // The version and R are read only once the four header bytes are
    // inside, and the key is needed only for a version 0 header without R.
    if (kind == 47) begin
      if (offset + 3 >= limit) begin
        if (short_frame) expected.flags[FLAG_MALFORMED] = 1'b1;
        else             expected.flags[FLAG_L4_OUTSIDE] = 1'b1;
      end else if (!build[offset][6] && build[offset + 1][2:0] == 3'd0) begin
        key_offset = build[offset][7] ? offset + 8 : offset + 4;
        if (build[offset][5] && key_offset + 3 >= limit) begin
          if (short_frame) expected.flags[FLAG_MALFORMED] = 1'b1;
          else             expected.flags[FLAG_L4_OUTSIDE] = 1'b1;
        end else begin
          expected.tunnel      = 1'b1;
          expected.tunnel_type = 16'(get16(offset + 2));
          expected.l4_valid    = 1'b1;
          expected.l4_offset   = 8'(offset);
          if (build[offset][5]) begin
            expected.l4_source      = 16'(get16(key_offset));
            expected.l4_destination = 16'(get16(key_offset + 2));
          end
        end
      end
    end
    return expected;
  endfunction

  // DIRECTED FRAMES
  localparam int PLAIN_CASES        = 24;
  localparam int GRE_NAMED_CASES    = 39;
  localparam int GRE_FLAG_CASES     = 16;
  localparam int GRE_OPTION_CASES   = 33;
  localparam int GRE_CHAIN_CASES    = 15;
  localparam int GRE_POSITION_CASES = 60;
  localparam int DIRECTED_CASES     = PLAIN_CASES + GRE_NAMED_CASES + GRE_FLAG_CASES
                                      + GRE_OPTION_CASES + GRE_CHAIN_CASES + GRE_POSITION_CASES;

  string case_name;

  // Outcome that a GRE case states from the way it was built. The reference
  // model must agree with it.
  logic        pin_valid;
  logic        pin_tunnel;
  int          pin_offset;
  int          pin_type;
  logic [31:0] pin_key;
  int          pin_flags;
  int          pin_protocol;
  int          pin_count;        // extension headers, -1 when not stated

  function automatic void pin(input logic tunnel, input int offset, input int protocol_type,
                              input logic [31:0] key, input int flags);
    pin_valid    = 1'b1;
    pin_tunnel   = tunnel;
    pin_offset   = offset;
    pin_type     = protocol_type;
    pin_key      = key;
    pin_flags    = flags;
    pin_protocol = 47;
    pin_count    = -1;
  endfunction

  // IPv6 header whose walk ends in GRE at position, through one destination
  // options header when the position lies past the first slot. Returns the
  // extension count.
  function automatic int put_ipv6_to(input int position);
    int tags, l3, gap, offset;
    if (position % 8 == 2)        tags = 1;
    else if (position % 16 == 14) tags = 2;
    else                          tags = 0;
    l3  = put_ethernet(tags, 16'h86DD);
    gap = position - l3 - 40;
    if (gap == 0) begin
      put_ipv6(l3, 47);
    end else begin
      put_ipv6(l3, 60);
      offset = put_extension(l3 + 40, 60, 47, gap / 8 - 1, 0);
    end
    return gap == 0 ? 0 : 1;
  endfunction

  // IPv4 header with protocol 47 whose L4 offset is position. The tag count
  // is the first from first_tags on that allows an IHL of 5 to 15. Returns
  // the IHL.
  function automatic int put_ipv4_to(input int position, input int first_tags,
                                     input int fragment_offset);
    int tags, candidate, header_length, l3;
    tags = -1;
    for (int step = 0; step < 3; step++) begin
      candidate     = (first_tags + step) % 3;
      header_length = (position - 14 - 4 * candidate) / 4;
      if (tags < 0 && header_length >= 5 && header_length <= 15) tags = candidate;
    end
    l3 = put_ethernet(tags, 16'h0800);
    header_length = (position - l3) / 4;
    put_ipv4(l3, header_length, 47, fragment_offset);
    return header_length;
  endfunction

  function automatic int gre_type(input int number);
    case (number % 4)
      0:       return 16'h0800;
      1:       return 16'h86DD;
      2:       return 16'h6558;
      default: return 16'h88BE;
    endcase
  endfunction

  function automatic int chain_kind(input int header);
    case (header)
      0:       return 0;
      1:       return 43;
      2:       return 44;
      default: return 60;
    endcase
  endfunction

  localparam int OUTSIDE   = 1 << FLAG_L4_OUTSIDE;
  localparam int FRAGMENT  = 1 << FLAG_FRAGMENT;
  localparam int OPTIONS   = 1 << FLAG_IP_OPTIONS;
  localparam int MALFORMED = 1 << FLAG_MALFORMED;

  task automatic build_gre_named(input int number);
    int l3, offset, count, header_length, protocol_type;
    logic [31:0] key;
    key = next_random();
    protocol_type = gre_type(number);
    case (number)
      // recognition and the two frames that break naive L4 capture
      0: begin
        case_name = "GRE 00 00 08 00 at byte 34 after untagged IPv4";
        clear_build(64);
        header_length = put_ipv4_to(34, 0, 0);
        put_gre(34, 0, 0, 16'h0800, 0);
        pin(1'b1, 34, 16'h0800, 0, 0);
      end
      1: begin
        case_name = "IPv6 later fragment at byte 54 with next header 47";
        clear_build(128);
        l3 = put_ethernet(0, 16'h86DD);
        put_ipv6(l3, 44);
        offset = put_extension(54, 44, 47, 0, 185);
        put_gre(62, GRE_K, 0, 16'h0800, key);
        pin(1'b0, 0, 0, 0, FRAGMENT);
        pin_count = 1;
      end
      2: begin
        case_name = "Destination options at byte 110 leading to GRE at 118";
        clear_build(160);
        l3 = put_ethernet(0, 16'h86DD);
        put_ipv6(l3, 0);
        offset = put_extension(54, 0, 60, 6, 0);
        offset = put_extension(110, 60, 47, 0, 0);
        put_gre(118, GRE_K, 0, 16'h86DD, key);
        pin(1'b1, 118, 16'h86DD, key, 0);
        pin_count = 2;
      end
      3: begin
        case_name = "Same bytes at 110 after an unlisted next header";
        clear_build(160);
        l3 = put_ethernet(0, 16'h86DD);
        put_ipv6(l3, 0);
        offset = put_extension(54, 0, 253, 6, 0);
        offset = put_extension(110, 60, 47, 0, 0);
        put_gre(118, GRE_K, 0, 16'h86DD, key);
        pin(1'b0, 0, 0, 0, 0);
        pin_protocol = 253;
        pin_count = 1;
      end

      // version and R
      4: begin
        case_name = "GRE version 1 with K and S";
        clear_build(100);
        header_length = put_ipv4_to(34, 0, 0);
        put_gre(34, GRE_K | GRE_S, 1, 16'h880B, key);
        pin(1'b0, 0, 0, 0, 0);
      end
      5: begin
        case_name = "GRE with R and K";
        clear_build(100);
        header_length = put_ipv4_to(34, 0, 0);
        put_gre(34, GRE_R | GRE_K, 0, 16'h0800, key);
        pin(1'b0, 0, 0, 0, 0);
      end
      6: begin
        case_name = "GRE with R alone after single-tagged IPv6";
        clear_build(100);
        count = put_ipv6_to(58);
        put_gre(58, GRE_R, 0, 16'h86DD, 0);
        pin(1'b0, 0, 0, 0, 0);
      end
      7: begin
        case_name = "GRE version 7 after untagged IPv6";
        clear_build(100);
        count = put_ipv6_to(54);
        put_gre(54, GRE_K, 7, 16'h0800, key);
        pin(1'b0, 0, 0, 0, 0);
      end
      8: begin
        // Only the version and R decide, so the other reserved bits are ignored.
        case_name = "GRE with every reserved bit set except R and version";
        clear_build(100);
        header_length = put_ipv4_to(38, 1, 0);
        put_gre(38, GRE_K | 8'h0F, 8'hF8, 16'h6558, key);
        pin(1'b1, 38, 16'h6558, key, 0);
      end
      9: begin
        case_name = "IPv4 later fragment with protocol 47";
        clear_build(100);
        header_length = put_ipv4_to(34, 0, 185);
        put_gre(34, GRE_K, 0, 16'h0800, key);
        pin(1'b0, 0, 0, 0, FRAGMENT);
      end
      10: begin
        case_name = "IPv4 first fragment with MF and GRE";
        clear_build(100);
        header_length = put_ipv4_to(42, 2, 0);
        build[28] = build[28] | 8'h20;
        put_gre(42, GRE_K, 0, 16'h86DD, key);
        pin(1'b1, 42, 16'h86DD, key, 0);
      end

      // window end, frames of 256 bytes
      11: begin
        case_name = "GRE key ending at byte 189";
        clear_build(256);
        count = put_ipv6_to(182);
        put_gre(182, GRE_K, 0, protocol_type, key);
        pin(1'b1, 182, protocol_type, key, 0);
      end
      12: begin
        case_name = "GRE key ending at byte 193";
        clear_build(256);
        count = put_ipv6_to(182);
        put_gre(182, GRE_C | GRE_K, 0, protocol_type, key);
        pin(1'b0, 0, 0, 0, OUTSIDE);
      end
      13: begin
        case_name = "GRE with checksum and key ending at byte 189";
        clear_build(256);
        count = put_ipv6_to(178);
        put_gre(178, GRE_C | GRE_K, 0, protocol_type, key);
        pin(1'b1, 178, protocol_type, key, 0);
      end
      14: begin
        case_name = "GRE header ending at byte 189, no key";
        clear_build(256);
        count = put_ipv6_to(186);
        put_gre(186, 0, 0, protocol_type, key);
        pin(1'b1, 186, protocol_type, 0, 0);
      end
      15: begin
        case_name = "GRE at byte 186, key ending at byte 193";
        clear_build(256);
        count = put_ipv6_to(186);
        put_gre(186, GRE_K, 0, protocol_type, key);
        pin(1'b0, 0, 0, 0, OUTSIDE);
      end
      16: begin
        case_name = "GRE header at bytes 190 to 193";
        clear_build(256);
        count = put_ipv6_to(190);
        put_gre(190, 0, 0, protocol_type, key);
        pin(1'b0, 0, 0, 0, OUTSIDE);
      end
      17: begin
        case_name = "GRE version 1 whose key would end at byte 193";
        clear_build(256);
        count = put_ipv6_to(186);
        put_gre(186, GRE_K, 1, protocol_type, key);
        pin(1'b0, 0, 0, 0, 0);
      end
      18: begin
        case_name = "GRE at byte 186 with C alone, checksum past the window";
        clear_build(256);
        count = put_ipv6_to(186);
        put_gre(186, GRE_C, 0, protocol_type, key);
        pin(1'b1, 186, protocol_type, 0, 0);
      end
      19: begin
        case_name = "GRE key ending at byte 189, sequence number past the window";
        clear_build(256);
        count = put_ipv6_to(182);
        put_gre(182, GRE_K | GRE_S, 0, protocol_type, key);
        pin(1'b1, 182, protocol_type, key, 0);
      end
      20: begin
        case_name = "GRE version 1 header at bytes 190 to 193";
        clear_build(256);
        count = put_ipv6_to(190);
        put_gre(190, GRE_K, 1, protocol_type, key);
        pin(1'b0, 0, 0, 0, OUTSIDE);
      end

      // frame end
      21: begin
        case_name = "GRE key ending at byte 189, data end 190";
        clear_build(194);
        count = put_ipv6_to(182);
        put_gre(182, GRE_K, 0, protocol_type, key);
        pin(1'b1, 182, protocol_type, key, 0);
      end
      22: begin
        case_name = "GRE key ending at byte 189, data end 189";
        clear_build(193);
        count = put_ipv6_to(182);
        put_gre(182, GRE_K, 0, protocol_type, key);
        pin(1'b0, 0, 0, 0, MALFORMED);
      end
      23: begin
        case_name = "GRE key ending at byte 193, data end 192";
        clear_build(196);
        count = put_ipv6_to(182);
        put_gre(182, GRE_C | GRE_K, 0, protocol_type, key);
        pin(1'b0, 0, 0, 0, MALFORMED);
      end
      24: begin
        case_name = "GRE key ending at byte 193, data end 193";
        clear_build(197);
        count = put_ipv6_to(182);
        put_gre(182, GRE_C | GRE_K, 0, protocol_type, key);
        pin(1'b0, 0, 0, 0, OUTSIDE);
      end
      25: begin
        case_name = "GRE key across byte 64 ending the data";
        clear_build(70);
        count = put_ipv6_to(54);
        put_gre(54, GRE_C | GRE_K, 0, protocol_type, key);
        pin(1'b1, 54, protocol_type, key, 0);
      end
      26: begin
        case_name = "GRE key across byte 64, data one byte short";
        clear_build(69);
        count = put_ipv6_to(54);
        put_gre(54, GRE_C | GRE_K, 0, protocol_type, key);
        pin(1'b0, 0, 0, 0, MALFORMED);
      end
      27: begin
        case_name = "GRE key ending the data at byte 61, FCS in cell 1";
        clear_build(66);
        header_length = put_ipv4_to(50, 0, 0);
        put_gre(50, GRE_C | GRE_K, 0, protocol_type, key);
        pin(1'b1, 50, protocol_type, key, OPTIONS);
      end
      28: begin
        case_name = "GRE key at bytes 58 to 61, data one byte short";
        clear_build(65);
        header_length = put_ipv4_to(50, 0, 0);
        put_gre(50, GRE_C | GRE_K, 0, protocol_type, key);
        pin(1'b0, 0, 0, 0, OPTIONS | MALFORMED);
      end
      29: begin
        case_name = "GRE key across byte 128 ending the data";
        clear_build(134);
        count = put_ipv6_to(118);
        put_gre(118, GRE_C | GRE_K, 0, protocol_type, key);
        pin(1'b1, 118, protocol_type, key, 0);
      end
      30: begin
        case_name = "GRE key across byte 128, data one byte short";
        clear_build(133);
        count = put_ipv6_to(118);
        put_gre(118, GRE_C | GRE_K, 0, protocol_type, key);
        pin(1'b0, 0, 0, 0, MALFORMED);
      end
      31: begin
        case_name = "GRE key in the FCS, last cell ending at its last byte";
        clear_build(130);
        count = put_ipv6_to(118);
        put_gre(118, GRE_C | GRE_K, 0, protocol_type, key);
        pin(1'b0, 0, 0, 0, MALFORMED);
      end
      32: begin
        case_name = "GRE key due in the cell after a last cell";
        clear_build(128);
        count = put_ipv6_to(118);
        put_gre(118, GRE_C | GRE_K, 0, protocol_type, key);
        pin(1'b0, 0, 0, 0, MALFORMED);
      end
      33: begin
        case_name = "GRE header across byte 128 ending the data";
        clear_build(134);
        count = put_ipv6_to(126);
        put_gre(126, 0, 0, protocol_type, key);
        pin(1'b1, 126, protocol_type, 0, 0);
      end
      34: begin
        case_name = "GRE header across byte 128, data one byte short";
        clear_build(133);
        count = put_ipv6_to(126);
        put_gre(126, 0, 0, protocol_type, key);
        pin(1'b0, 0, 0, 0, MALFORMED);
      end

      // An abort cell takes the place of the cell that holds a pending key,
      // and the next frame of the port must not see that key.
      35: begin
        case_name = "Abort while a GRE key is due in cell 1";
        clear_build(300);
        count = put_ipv6_to(58);
        put_gre(58, GRE_C | GRE_K, 0, protocol_type, key);
        build_abort = 1;
      end
      36: begin
        case_name = "IPv4 UDP after an abort with a GRE key due";
        clear_build(150);
        l3 = put_ethernet(0, 16'h0800);
        put_ipv4(l3, 5, 17, 0);
      end
      37: begin
        case_name = "Lost clock while a GRE key is due in cell 2";
        clear_build(400);
        count = put_ipv6_to(118);
        put_gre(118, GRE_C | GRE_K, 0, protocol_type, key);
        build_abort = 2;
      end
      default: begin
        case_name = "GRE without key after a lost clock with a GRE key due";
        clear_build(200);
        header_length = put_ipv4_to(34, 0, 0);
        put_gre(34, 0, 0, 16'h0800, key);
        pin(1'b1, 34, 16'h0800, 0, 0);
      end
    endcase
  endtask

  task automatic build_gre(input int number);
    int l3, offset, count, header_length, protocol_type, bits, tags, position, next_kind;
    logic [31:0] key;
    pin_valid = 1'b0;
    if (number < GRE_NAMED_CASES) begin
      build_gre_named(number);
    end else if (number < GRE_NAMED_CASES + GRE_FLAG_CASES) begin
      // each combination of C, K and S, key in cell 0 after IPv4 and from
      // byte 62 or 66 after single-tagged IPv6
      number -= GRE_NAMED_CASES;
      bits = ((number & 4) != 0 ? GRE_C : 0) | ((number & 2) != 0 ? GRE_K : 0)
             | ((number & 1) != 0 ? GRE_S : 0);
      key  = 32'h1234_ABCD;
      clear_build(100);
      if (number < 8) begin
        position = 34;
        protocol_type     = 16'h0800;
        header_length = put_ipv4_to(position, 0, 0);
      end else begin
        position = 58;
        protocol_type     = 16'h86DD;
        count = put_ipv6_to(position);
      end
      put_gre(position, bits, 0, protocol_type, key);
      pin(1'b1, position, protocol_type, (bits & GRE_K) != 0 ? key : 32'd0, 0);
      if (number >= 8) pin_count = 0;
      case_name = $sformatf("GRE flags %h at byte %0d", 8'(bits), position);
    end else if (number < GRE_NAMED_CASES + GRE_FLAG_CASES + GRE_OPTION_CASES) begin
      // IHL 5 to 15 with zero, one and two tags
      number -= GRE_NAMED_CASES + GRE_FLAG_CASES;
      header_length = 5 + number / 3;
      tags     = number % 3;
      position = 14 + 4 * tags + 4 * header_length;
      bits     = GRE_K | (header_length % 2 == 1 ? GRE_C : 0) | (tags == 1 ? GRE_S : 0);
      protocol_type     = gre_type(number);
      key      = next_random();
      clear_build(128);
      l3 = put_ethernet(tags, 16'h0800);
      put_ipv4(l3, header_length, 47, 0);
      put_gre(position, bits, 0, protocol_type, key);
      pin(1'b1, position, protocol_type, key, header_length > 5 ? OPTIONS : 0);
      case_name = $sformatf("GRE after IPv4 IHL %0d, %0d tags", header_length, tags);
    end else if (number < GRE_NAMED_CASES + GRE_FLAG_CASES + GRE_OPTION_CASES + GRE_CHAIN_CASES) begin
      // 0 to 4 extension headers in the order hop-by-hop, routing, first
      // fragment, destination options, with zero, one and two tags
      number -= GRE_NAMED_CASES + GRE_FLAG_CASES + GRE_OPTION_CASES;
      count = number / 3;
      tags  = number % 3;
      protocol_type  = gre_type(number);
      key   = next_random();
      clear_build(200);
      l3 = put_ethernet(tags, 16'h86DD);
      put_ipv6(l3, count == 0 ? 47 : 0);
      offset = l3 + 40;
      for (int header = 0; header < count; header++) begin
        next_kind = header == count - 1 ? 47 : chain_kind(header + 1);
        offset = put_extension(offset, chain_kind(header), next_kind, tags, 0);
        if (chain_kind(header) == 44) build[offset - 5] = build[offset - 5] | 8'h01;
      end
      bits = GRE_C | GRE_K | (number % 2 == 1 ? GRE_S : 0);
      put_gre(offset, bits, 0, protocol_type, key);
      pin(1'b1, offset, protocol_type, key, 0);
      pin_count = count;
      case_name = $sformatf("GRE after IPv6 with %0d extension headers, %0d tags", count, tags);
    end else begin
      // every GRE position from 50 to 134, IPv4 up to 82 and IPv6 from 54,
      // key right after the header or after the checksum
      number -= GRE_NAMED_CASES + GRE_FLAG_CASES + GRE_OPTION_CASES + GRE_CHAIN_CASES;
      bits = GRE_K | (number % 2 == 1 ? GRE_C : 0);
      protocol_type = gre_type(number / 2);
      key  = next_random();
      clear_build(200);
      if (number / 2 < 9) begin
        position = 50 + 4 * (number / 2);
        header_length = put_ipv4_to(position, (number / 2) % 3, 0);
        pin(1'b1, position, protocol_type, key, header_length > 5 ? OPTIONS : 0);
        case_name = $sformatf("GRE at byte %0d after IPv4, flags %h", position, 8'(bits));
      end else begin
        position = 54 + 4 * (number / 2 - 9);
        count = put_ipv6_to(position);
        pin(1'b1, position, protocol_type, key, 0);
        pin_count = count;
        case_name = $sformatf("GRE at byte %0d after IPv6, flags %h", position, 8'(bits));
      end
      put_gre(position, bits, 0, protocol_type, key);
    end
  endtask

  task automatic build_directed(input int number);
    int l3, offset;
    build_case = number;
    pin_valid  = 1'b0;
    case (number)
      0: begin
        case_name = "IPv4 TCP untagged, 64 bytes";
        clear_build(64);
        l3 = put_ethernet(0, 16'h0800);
        put_ipv4(l3, 5, 6, 0);
      end
      1: begin
        case_name = "IPv4 UDP, one tag, IHL 15, ports in cell 1";
        clear_build(128);
        l3 = put_ethernet(1, 16'h0800);
        put_ipv4(l3, 15, 17, 0);
      end
      2: begin
        case_name = "IPv4 SCTP, two tags, IHL 10, ports across cells 0 and 1";
        clear_build(100);
        l3 = put_ethernet(2, 16'h0800);
        put_ipv4(l3, 10, 132, 0);
      end
      3: begin
        case_name = "IPv4 non-first fragment";
        clear_build(90);
        l3 = put_ethernet(0, 16'h0800);
        put_ipv4(l3, 5, 17, 185);
      end
      4: begin
        case_name = "IPv4 IHL 4";
        clear_build(70);
        l3 = put_ethernet(1, 16'h0800);
        put_ipv4(l3, 4, 6, 0);
      end
      5: begin
        case_name = "IPv6 version in an IPv4 EtherType";
        clear_build(70);
        l3 = put_ethernet(0, 16'h0800);
        put_ipv4(l3, 5, 6, 0);
        build[l3] = 8'h65;
      end
      6: begin
        case_name = "IPv6 UDP untagged, no extension header";
        clear_build(100);
        l3 = put_ethernet(0, 16'h86DD);
        put_ipv6(l3, 17);
      end
      7: begin
        case_name = "IPv6 TCP double-tagged, ports across cells 0 and 1";
        clear_build(100);
        l3 = put_ethernet(2, 16'h86DD);
        put_ipv6(l3, 6);
      end
      8: begin
        case_name = "Window edge: UDP at byte 190 after four extension headers";
        clear_build(256);
        l3 = put_ethernet(0, 16'h86DD);
        put_ipv6(l3, 0);
        offset = put_extension(l3 + 40, 0, 43, 0, 0);
        offset = put_extension(offset, 43, 44, 13, 0);
        offset = put_extension(offset, 44, 60, 0, 0);
        offset = put_extension(offset, 60, 17, 0, 0);
      end
      9: begin
        case_name = "Double-tagged IPv6, 128 bytes of extension headers";
        clear_build(300);
        l3 = put_ethernet(2, 16'h86DD);
        put_ipv6(l3, 0);
        offset = put_extension(l3 + 40, 0, 43, 0, 0);
        offset = put_extension(offset, 43, 60, 12, 0);
        offset = put_extension(offset, 60, 6, 1, 0);
      end
      10: begin
        case_name = "Double-tagged IPv6, 120 bytes of extension headers";
        clear_build(300);
        l3 = put_ethernet(2, 16'h86DD);
        put_ipv6(l3, 60);
        offset = put_extension(l3 + 40, 60, 44, 1, 0);
        offset = put_extension(offset, 44, 43, 0, 0);
        offset = put_extension(offset, 43, 0, 10, 0);
        offset = put_extension(offset, 0, 132, 0, 0);
      end
      11: begin
        case_name = "Single-tagged IPv6, fragment header across cells 0 and 1";
        clear_build(150);
        l3 = put_ethernet(1, 16'h86DD);
        put_ipv6(l3, 0);
        offset = put_extension(l3 + 40, 0, 44, 0, 0);
        offset = put_extension(offset, 44, 17, 0, 0);
      end
      12: begin
        case_name = "Double-tagged IPv6, fragment header straddling bytes 62 to 65";
        clear_build(150);
        l3 = put_ethernet(2, 16'h86DD);
        put_ipv6(l3, 44);
        offset = put_extension(l3 + 40, 44, 58, 0, 0);
      end
      13: begin
        case_name = "IPv6 non-first fragment";
        clear_build(200);
        l3 = put_ethernet(1, 16'h86DD);
        put_ipv6(l3, 0);
        offset = put_extension(l3 + 40, 0, 44, 2, 0);
        offset = put_extension(offset, 44, 6, 0, 77);
      end
      14: begin
        case_name = "IPv6 with five extension headers";
        clear_build(200);
        l3 = put_ethernet(0, 16'h86DD);
        put_ipv6(l3, 0);
        offset = put_extension(l3 + 40, 0, 60, 0, 0);
        offset = put_extension(offset, 60, 43, 0, 0);
        offset = put_extension(offset, 43, 60, 0, 0);
        offset = put_extension(offset, 60, 0, 0, 0);
        offset = put_extension(offset, 0, 6, 0, 0);
      end
      15: begin
        case_name = "IPv6 hop-by-hop of 2048 bytes";
        clear_build(400);
        l3 = put_ethernet(0, 16'h86DD);
        put_ipv6(l3, 0);
        offset = put_extension(l3 + 40, 0, 43, 255, 0);
      end
      16: begin
        case_name = "IPv6 chain past the window";
        clear_build(1500);
        l3 = put_ethernet(1, 16'h86DD);
        put_ipv6(l3, 43);
        offset = put_extension(l3 + 40, 43, 60, 15, 0);
        offset = put_extension(offset, 60, 17, 0, 0);
      end
      17: begin
        case_name = "64-byte single-tagged IPv6, extension header at byte 58";
        clear_build(64);
        l3 = put_ethernet(1, 16'h86DD);
        put_ipv6(l3, 60);
        offset = put_extension(l3 + 40, 60, 17, 0, 0);
      end
      18: begin
        case_name = "64-byte single-tagged IPv6, ICMPv6 type at byte 58";
        clear_build(64);
        l3 = put_ethernet(1, 16'h86DD);
        put_ipv6(l3, 58);
      end
      19: begin
        case_name = "Frame of 120 bytes ending inside the extension headers";
        clear_build(120);
        l3 = put_ethernet(0, 16'h86DD);
        put_ipv6(l3, 0);
        offset = put_extension(l3 + 40, 0, 60, 6, 0);
        offset = put_extension(offset, 60, 6, 0, 0);
      end
      20: begin
        case_name = "Abort after two cells";
        clear_build(300);
        l3 = put_ethernet(0, 16'h86DD);
        put_ipv6(l3, 0);
        build_abort = 2;
      end
      21: begin
        case_name = "Limit reached inside cell 1";
        clear_build(256);
        l3 = put_ethernet(0, 16'h86DD);
        put_ipv6(l3, 0);
        offset = put_extension(l3 + 40, 0, 60, 0, 0);
        offset = put_extension(offset, 60, 43, 0, 0);
        offset = put_extension(offset, 43, 60, 0, 0);
        offset = put_extension(offset, 60, 44, 0, 0);
        offset = put_extension(offset, 44, 17, 0, 0);
      end
      22: begin
        case_name = "Three-tag frame taken as two tags";
        clear_build(80);
        l3 = put_ethernet(2, 16'h8100);
        put16(l3, 16'h0800);
      end
      23: begin
        case_name = "FCS error frame with IPv4 ICMP";
        clear_build(190);
        l3 = put_ethernet(0, 16'h0800);
        put_ipv4(l3, 6, 1, 0);
        build_status = END_FCS_ERROR;
      end
      default: build_gre(number - PLAIN_CASES);
    endcase
  endtask

  // Spot checks that pin the reference model to the rules on key frames.
  function automatic int check_reference(input parse_result_t expected);
    if (build_case >= PLAIN_CASES) begin
      if (build_abort >= 0)
        return int'(expected.status == END_ABORTED && expected.length == LENGTH_BITS'(64 * build_abort)
                    && !expected.tunnel && !expected.l4_valid);
      if (!pin_valid) return 1;
      return int'(expected.tunnel == pin_tunnel && expected.l4_valid == pin_tunnel
                  && int'(expected.flags) == pin_flags && int'(expected.ip_protocol) == pin_protocol
                  && (pin_count < 0 || int'(expected.extension_count) == pin_count)
                  && int'(expected.l4_offset) == (pin_tunnel ? pin_offset : 0)
                  && int'(expected.tunnel_type) == (pin_tunnel ? pin_type : 0)
                  && {expected.l4_source, expected.l4_destination} == (pin_tunnel ? pin_key : 32'd0));
    end
    case (build_case)
      8:  return int'(expected.flags == (1 << FLAG_L4_OUTSIDE) && expected.extension_count == 3'd4
                      && expected.ip_protocol == 8'd17 && !expected.l4_valid);
      9:  return int'(expected.flags == (1 << FLAG_L4_OUTSIDE) && expected.extension_count == 3'd3);
      10: return int'(expected.flags == '0 && expected.l4_valid && expected.l4_offset == 8'd182
                      && expected.extension_count == 3'd4);
      12: return int'(expected.l4_valid && expected.l4_offset == 8'd70 && expected.ip_protocol == 8'd58);
      13: return int'(expected.flags == (1 << FLAG_FRAGMENT) && expected.ip_protocol == 8'd6
                      && expected.extension_count == 3'd2);
      14: return int'(expected.flags == (1 << FLAG_INCOMPLETE) && expected.extension_count == 3'd4
                      && expected.ip_protocol == 8'd0);
      17: return int'(expected.flags == (1 << FLAG_MALFORMED) && expected.extension_count == 3'd1);
      18: return int'(expected.l4_valid && expected.l4_offset == 8'd58);
      20: return int'(expected.status == END_ABORTED && expected.length == 11'd128);
      21: return int'(expected.flags == (1 << FLAG_INCOMPLETE) && expected.ip_protocol == 8'd44);
      default: return 1;
    endcase
  endfunction

  // RANDOM FRAMES
  function automatic int random_extension_kind();
    case (pick(4))
      0:       return 0;
      1:       return 43;
      2:       return 44;
      default: return 60;
    endcase
  endfunction

  function automatic int random_final_kind();
    case (pick(9))
      0: return 6;
      1: return 17;
      2: return 132;
      3: return 58;
      4: return 1;
      5: return 59;
      6: return 51;
      7: return 47;
      default: return pick(256);
    endcase
  endfunction

  // Mostly version 0 without R, so that most random GRE headers are taken.
  task automatic put_random_gre(input int offset);
    int bits, version, protocol_type;
    bits = (pick(2) == 0 ? GRE_C : 0) | (pick(2) == 0 ? GRE_K : 0) | (pick(2) == 0 ? GRE_S : 0);
    if (pick(16) == 0) bits = bits | GRE_R;
    if (pick(8) == 0)  bits = bits | pick(16);
    version = pick(16) == 0 ? 1 + pick(7) : 0;
    if (pick(8) == 0) version = version | (pick(32) << 3);
    protocol_type = pick(4) == 0 ? pick(65536) : gre_type(pick(4));
    put_gre(offset, bits, version, protocol_type, next_random());
  endtask

  task automatic build_random();
    int length, tags, l3, offset, kind, next_kind, headers, units, choice, header_length;
    build_case = -1;
    case_name = "random";
    case (pick(6))
      0:       length = 64 + pick(8);
      1:       length = 64 + pick(64);
      2, 3:    length = 100 + pick(120);
      4:       length = 180 + pick(40);
      default: length = 64 + pick(MAX_STORED_BYTES - 63);
    endcase
    clear_build(length);
    if (length > MAX_FRAME_BYTES) build_status = END_LENGTH_ERROR;
    else if (pick(16) == 0)       build_status = END_FCS_ERROR;

    tags = pick(3);
    choice = pick(10);
    if (choice < 4) begin
      l3 = put_ethernet(tags, 16'h86DD);
      kind = pick(5) == 0 ? random_final_kind() : random_extension_kind();
      put_ipv6(l3, kind);
      if (pick(32) == 0) build[l3] = 8'h40;
      offset  = l3 + 40;
      headers = pick(7);
      for (int header = 0; header < headers && offset < MAX_BYTES - 16; header++) begin
        if (kind != 0 && kind != 43 && kind != 44 && kind != 60) break;
        next_kind = header == headers - 1 ? random_final_kind() : random_extension_kind();
        case (pick(8))
          0:       units = pick(256);
          1:       units = pick(24);
          default: units = pick(4);
        endcase
        offset = put_extension(offset, kind, next_kind, units, pick(4) == 0 ? 1 + pick(8000) : 0);
        kind = next_kind;
      end
      if (kind == 47 && offset + 16 < MAX_BYTES) put_random_gre(offset);
    end else if (choice < 8) begin
      l3 = put_ethernet(tags, 16'h0800);
      header_length = pick(8) == 0 ? pick(16) : 5 + pick(11);
      kind = random_final_kind();
      put_ipv4(l3, header_length, kind, pick(6) == 0 ? pick(8192) : 0);
      if (kind == 47 && header_length >= 5) put_random_gre(l3 + 4 * header_length);
      if (pick(32) == 0) build[l3] = 8'h60 | build[l3][3:0];
    end else begin
      l3 = put_ethernet(tags, pick(2) == 0 ? 16'h0806 : pick(65536));
    end

    if (pick(20) == 0 && length > 128) build_abort = 1 + pick((length - 1) / 64);
  endtask

  // PORT STATE
  logic [7:0]    port_bytes    [NUM_PORTS][MAX_BYTES];
  int            port_length   [NUM_PORTS];
  logic [1:0]    port_status   [NUM_PORTS];
  int            port_abort    [NUM_PORTS];
  int            port_cells    [NUM_PORTS];   // cells of the frame, abort cell included
  int            port_next     [NUM_PORTS];   // next cell to send, -1 when idle
  parse_result_t port_expected [NUM_PORTS];
  string         port_case     [NUM_PORTS];

  int reference_failures = 0;

  task automatic load_port(input int port);
    parse_result_t expected;
    for (int index = 0; index < build_length; index++) port_bytes[port][index] = build[index];
    port_length[port] = build_length;
    port_status[port] = build_status;
    port_abort[port]  = build_abort;
    port_cells[port]  = build_abort >= 0 ? build_abort + 1 : (build_length + 63) / 64;
    port_next[port]   = 0;
    port_case[port]   = case_name;
    expected = reference();
    expected.port = PORT_BITS'(port);
    port_expected[port] = expected;
    if (check_reference(expected) == 0) begin
      $display("REFERENCE CHECK FAILED: %s", case_name);
      reference_failures++;
    end
  endtask

  // BEAT SCHEDULE
  typedef struct packed {
    logic                 valid;
    cell_tag_t            tag;
    logic [BEAT_BITS-1:0] data;
  } beat_t;

  beat_t schedule [16];
  int    cycle = 0;

  parse_result_t expected_results [MAX_PENDING];
  int            expected_cycle   [MAX_PENDING];
  string         expected_case    [MAX_PENDING];
  int            expected_head = 0, expected_tail = 0;

  int passed = 0, failed = 0;

  // COVERAGE
  // Each bin must be hit, or the run fails: flags, L4 kinds, header counts,
  // the distance in cycles between two cells of one port, and GRE.
  localparam int BINS = 16;
  int    coverage [BINS];
  string bin_name [BINS] = '{"incomplete", "L4 outside", "fragment", "IP options", "malformed",
                             "L4 ports", "ICMP type", "four extension headers", "aborted",
                             "same port at 2 cycles", "at 3 cycles", "at 4 cycles", "at 5 cycles",
                             "at 6 or more", "tunnel", "tunnel key"};
  int    last_cell_cycle [NUM_PORTS];

  task automatic cover_result(input parse_result_t value);
    logic [NUM_FLAGS-1:0] flags;
    flags = value.flags;
    for (int flag = 0; flag < NUM_FLAGS; flag++) if (flags[flag]) coverage[flag]++;
    if (value.l4_valid && value.l4_destination != 16'd0) coverage[5]++;
    if (value.l4_valid && (value.ip_protocol == 8'd1 || value.ip_protocol == 8'd58)) coverage[6]++;
    if (value.extension_count == 3'd4) coverage[7]++;
    if (value.status == END_ABORTED) coverage[8]++;
    if (value.tunnel) coverage[14]++;
    if (value.tunnel && {value.l4_source, value.l4_destination} != 32'd0) coverage[15]++;
  endtask

  // Announce the next cell of a port and queue its beats and result.
  task automatic announce(input int port);
    int cell_number, start, count;
    logic first, last, abort;
    cell_number = port_next[port];
    abort = port_abort[port] >= 0 && cell_number == port_abort[port];
    first = cell_number == 0;
    last  = cell_number == port_cells[port] - 1;
    start = 64 * cell_number;
    count = abort ? 0 : (port_length[port] - start > 64 ? 64 : port_length[port] - start);

    announce_valid <= 1'b1;
    announce_port  <= PORT_BITS'(port);
    if (!first) coverage[9 + (cycle - last_cell_cycle[port] > 6 ? 4 : cycle - last_cell_cycle[port] - 2)]++;
    last_cell_cycle[port] = cycle;

    for (int beat = 0; beat < 2; beat++) begin
      beat_t                entry;
      logic [BEAT_BITS-1:0] data;
      entry = '0;
      data  = '0;
      entry.valid = 1'b1;
      entry.tag.valid      = 1'b1;
      entry.tag.second     = beat == 1;
      entry.tag.port       = PORT_BITS'(port);
      entry.tag.first_cell = first;
      entry.tag.last_cell  = last;
      entry.tag.bytes      = 7'(count);
      entry.tag.status     = abort ? END_ABORTED : (last ? port_status[port] : END_GOOD);
      for (int index = 0; index < 32; index++) begin
        if (32 * beat + index < count) data[8 * index +: 8] = port_bytes[port][start + 32 * beat + index];
      end
      entry.data = data;
      schedule[(cycle + 4 + beat) % 16] = entry;
    end

    if (last) begin
      expected_results[expected_tail % MAX_PENDING] = port_expected[port];
      expected_cycle[expected_tail % MAX_PENDING]   = cycle + 5 + PARSE_LATENCY;
      expected_case[expected_tail % MAX_PENDING]    = port_case[port];
      expected_tail++;
      port_next[port] = -1;
    end else begin
      port_next[port] = cell_number + 1;
    end
  endtask

  // DRIVE AND CHECK, once per cycle
  task automatic step_cycle();
    beat_t entry;
    @(posedge clk);
    #1;
    cycle++;
    announce_valid <= 1'b0;
    entry = schedule[cycle % 16];
    schedule[cycle % 16] = '0;
    stream_tag  <= entry.tag;
    stream_data <= entry.data;
  endtask

  always @(posedge clk) begin
    if (!reset) begin
      if (result_valid) begin
        if (expected_head == expected_tail) begin
          $display("FAIL: result without a frame at cycle %0d", cycle);
          failed++;
        end else begin
          parse_result_t expected;
          expected = expected_results[expected_head % MAX_PENDING];
          if (result !== expected || expected_cycle[expected_head % MAX_PENDING] != cycle) begin
            $display("FAIL: %s, port %0d, cycle %0d (expected %0d)", expected_case[expected_head % MAX_PENDING],
                     expected.port, cycle, expected_cycle[expected_head % MAX_PENDING]);
            $display("  expected %h", expected);
            $display("  received %h", result);
            failed++;
          end else begin
            passed++;
            cover_result(result);
          end
          expected_head++;
        end
      end else if (expected_head != expected_tail && expected_cycle[expected_head % MAX_PENDING] < cycle) begin
        $display("FAIL: %s, no result at cycle %0d", expected_case[expected_head % MAX_PENDING],
                 expected_cycle[expected_head % MAX_PENDING]);
        failed++;
        expected_head++;
      end
    end
  end

  // TRAFFIC
  int last_announce = -100;
  int last_port = 0;

  function automatic logic port_idle(input int port);
    return port_next[port] < 0;
  endfunction

  // Wait for a gap and announce one cell of a port; a new frame is built
  // first when the port is idle.
  task automatic send_cell(input int port, input int gap, input logic directed, input int number);
    while (cycle - last_announce < gap) step_cycle();
    if (port_idle(port)) begin
      if (directed) build_directed(number);
      else          build_random();
      load_port(port);
    end
    announce(port);
    last_announce = cycle;
    last_port = port;
    step_cycle();
  endtask

  task automatic finish_port(input int port, input int gap);
    while (!port_idle(port)) send_cell(port, gap, 1'b0, 0);
  endtask

  task automatic drain();
    for (int port = 0; port < NUM_PORTS; port++) finish_port(port, 2);
    repeat (PARSE_LATENCY + 12) step_cycle();
  endtask

  function automatic int random_gap();
    case (pick(8))
      0, 1, 2, 3: return 2;
      4, 5:       return 3;
      6:          return 4;
      default:    return 5 + pick(4);
    endcase
  endfunction

  // CONTEXT BANK REPLAYS
  // The three context counterexamples of the pipeline model, replayed on a
  // bank of its own. Cycles count from the bank read. The context is a
  // counter modulo 4: a first cell starts from the fresh value 1, and every
  // cell writes back its entry plus one. The replay fails if the entry that
  // a cell sees at its loop input differs from the value in program order.
  localparam int REPLAY_CYCLES = 16;

  logic                 replay_read_valid;
  logic [PORT_BITS-1:0] replay_read_port;
  logic                 replay_fresh_valid;
  logic [1:0]           replay_entry;
  logic [1:0]           replay_write;

  parse_context_bank #(.WIDTH(2)) replay_bank (
    .clk         (clk),
    .reset       (reset),
    .read_valid  (replay_read_valid),
    .read_port   (replay_read_port),
    .fresh_valid (replay_fresh_valid),
    .fresh_data  (2'd1),
    .entry_data  (replay_entry),
    .write_data  (replay_write)
  );

  // The reads go through module arrays because Icarus 13 crashes on
  // dynamic array arguments.
  localparam int REPLAY_READS = 8;

  int replay_reads;
  int replay_cycle [REPLAY_READS];
  int replay_port  [REPLAY_READS];
  bit replay_first [REPLAY_READS];

  function automatic void replay_read(input int cycle, input int port, input bit first);
    replay_cycle[replay_reads] = cycle;
    replay_port[replay_reads]  = port;
    replay_first[replay_reads] = first;
    replay_reads++;
  endfunction

  task automatic replay_context(input string name, input int check_cycle, input int check_value);
    int   reader     [REPLAY_CYCLES];  // index of the read issued in each cycle, or -1
    logic [1:0] shadow [NUM_PORTS];    // context in program order
    logic [1:0] expected [REPLAY_READS];
    logic [1:0] seen     [REPLAY_READS];
    int   errors;
    for (int cycle = 0; cycle < REPLAY_CYCLES; cycle++) reader[cycle] = -1;
    for (int index = 0; index < replay_reads; index++) reader[replay_cycle[index]] = index;
    // Every case starts from stored contexts of zero.
    for (int port = 0; port < NUM_PORTS; port++) begin
      shadow[port]                  = 2'd0;
      replay_bank.ram.storage[port] = 2'd0;
    end
    for (int index = 0; index < replay_reads; index++) begin
      expected[index]            = replay_first[index] ? 2'd1 : shadow[replay_port[index]];
      shadow[replay_port[index]] = expected[index] + 2'd1;
      seen[index]                = 2'd0;
    end

    // The entry is sampled after the inputs of its cycle have settled,
    // because a writer one stage ahead reaches it through a bypass.
    errors = 0;
    for (int cycle = 0; cycle < REPLAY_CYCLES; cycle++) begin
      replay_read_valid  <= reader[cycle] >= 0;
      replay_read_port   <= reader[cycle] >= 0 ? PORT_BITS'(replay_port[reader[cycle]]) : '0;
      replay_fresh_valid <= cycle >= 3 && reader[cycle - 3] >= 0 && replay_first[reader[cycle - 3]];
      replay_write       <= cycle >= 6 && reader[cycle - 6] >= 0 ? seen[reader[cycle - 6]] + 2'd1 : 2'd0;
      #2;
      if (cycle >= 4 && reader[cycle - 4] >= 0) begin
        int index;
        index       = reader[cycle - 4];
        seen[index] = replay_entry;
        if (replay_entry !== expected[index]) begin
          $display("FAIL: %s: read %0d of port %0d at cycle %0d took %0d at its loop input, %0d expected",
                   name, index, replay_port[index], replay_cycle[index], replay_entry, expected[index]);
          errors++;
        end else if (cycle == check_cycle && replay_entry != 2'(check_value)) begin
          $display("FAIL: %s: entry %0d at cycle %0d, %0d expected", name, replay_entry, check_cycle,
                   check_value);
          errors++;
        end
      end
      @(posedge clk);
      #1;
    end
    replay_read_valid  <= 1'b0;
    replay_fresh_valid <= 1'b0;
    repeat (8) @(posedge clk);
    if (errors == 0) passed++;
    else             failed++;
    $display("replay %s: %s", name, errors == 0 ? "passed" : "FAILED");
  endtask

  task automatic replay_contexts();
    replay_reads = 0;
    replay_read(0, 1, 1'b1);
    replay_read(2, 1, 1'b0);
    replay_read(4, 1, 1'b1);
    replay_read(6, 1, 1'b1);
    replay_context("murphi_context_no_forwarding", 6, 2);

    replay_reads = 0;
    replay_read(0, 1, 1'b1);
    replay_read(3, 1, 1'b0);
    replay_read(5, 1, 1'b1);
    replay_read(7, 0, 1'b1);
    replay_context("murphi_context_forward_at_loop_only", 7, 2);

    replay_reads = 0;
    replay_read(0, 1, 1'b1);
    replay_read(2, 0, 1'b1);
    replay_read(4, 0, 1'b1);
    replay_read(6, 1, 1'b0);
    replay_read(8, 0, 1'b1);
    replay_read(10, 0, 1'b1);
    replay_context("murphi_context_read_during_write", 10, 2);
  endtask

  initial begin
    int frames;
    announce_valid = 1'b0;
    announce_port  = '0;
    stream_tag     = '0;
    stream_data    = '0;
    for (int index = 0; index < 16; index++) schedule[index] = '0;
    for (int port = 0; port < NUM_PORTS; port++) port_next[port] = -1;
    for (int bin = 0; bin < BINS; bin++) coverage[bin] = 0;
    if ($value$plusargs("frames=%d", frames) == 0) frames = 20000;

    replay_read_valid  = 1'b0;
    replay_read_port   = '0;
    replay_fresh_valid = 1'b0;
    replay_write       = '0;

    repeat (4) @(posedge clk);
    #1 reset = 1'b0;
    replay_contexts();
    repeat (2) step_cycle();

    // Directed frames alone on port 3, cells two cycles apart.
    for (int number = 0; number < DIRECTED_CASES; number++) begin
      send_cell(3, 2, 1'b1, number);
      finish_port(3, 2);
    end
    drain();

    // Directed frames on three ports, interleaved with odd and even gaps so
    // that same-port cells meet every forwarding distance.
    for (int number = 0; number < DIRECTED_CASES; number++) begin
      for (int round = 0; round < 8; round++) begin
        int port;
        port = round % 3 == 0 ? 5 : (round % 3 == 1 ? 9 : 11);
        send_cell(port, 2 + round % 3, 1'b1, (number + round) % DIRECTED_CASES);
      end
    end
    drain();

    // Same port back to back for long random frames.
    for (int frame = 0; frame < 200; frame++) begin
      send_cell(7, 2, 1'b0, 0);
      finish_port(7, 2);
    end
    drain();

    // Random frames on random ports with random gaps.
    while (passed + failed < frames) begin
      int port;
      port = pick(4) == 0 ? last_port : pick(NUM_PORTS);
      send_cell(port, random_gap(), 1'b0, 0);
    end
    drain();

    if (expected_head != expected_tail) begin
      $display("FAIL: %0d results missing", expected_tail - expected_head);
      failed += expected_tail - expected_head;
    end
    failed += reference_failures;
    for (int bin = 0; bin < BINS; bin++) begin
      $display("coverage %-24s %0d", bin_name[bin], coverage[bin]);
      if (coverage[bin] == 0) begin
        $display("FAIL: coverage bin %s not hit", bin_name[bin]);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "parse engine unit test failed");
    $finish;
  end

endmodule
