#include "switch_model.h"

#include <cstdio>

namespace switch_model {

namespace {

bool is_tpid(unsigned type) { return type == 0x8100 || type == 0x88A8 || type == 0x9100; }

bool is_extension(unsigned next_header) {
  return next_header == 0 || next_header == 43 || next_header == 44 || next_header == 60;
}

class Walk {
 public:
  Walk(const uint8_t* bytes, int length, ParseResult& result)
      : bytes_(bytes), length_(length), data_end_(length > 4 ? length - 4 : 0), result_(result) {}

  // Only the bytes that a decision reads are checked against the stop limit,
  // never a whole header. A frame whose data ends inside the window is
  // malformed there, a longer one takes the window flag.
  bool has(int index, int window_flag) {
    int limit = data_end_ < PARSE_WINDOW ? data_end_ : PARSE_WINDOW;
    if (index < limit) return true;
    flag(data_end_ <= PARSE_WINDOW ? FLAG_MALFORMED : window_flag);
    return false;
  }

  void flag(int bit) { result_[PR_FLAGS] |= uint64_t(1) << bit; }

  // Bytes past the stored frame read as zero, as they do in the cell stream.
  unsigned byte(int index) const { return index >= 0 && index < length_ ? bytes_[index] : 0; }
  unsigned word(int index) const { return (byte(index) << 8) | byte(index + 1); }
  uint64_t mac(int index) const {
    uint64_t value = 0;
    for (int i = 0; i < 6; i++) value = (value << 8) | byte(index + i);
    return value;
  }

 private:
  const uint8_t* bytes_;
  int length_;
  int data_end_;
  ParseResult& result_;
};

// Only version 0 without R is taken. The four header bytes are checked
// before the version is read, and the key after it, so a frame that ends
// inside an unrecognised header is still flagged.
void parse_gre(Walk& walk, ParseResult& r, int offset) {
  if (!walk.has(offset + 3, FLAG_L4_OUTSIDE)) return;
  unsigned flags = walk.byte(offset);
  unsigned version = walk.byte(offset + 1) & 7;
  if (version != 0 || (flags & 0x40)) return;

  unsigned key_source = 0;
  unsigned key_destination = 0;
  if (flags & 0x20) {
    int key = offset + ((flags & 0x80) ? 8 : 4);
    if (!walk.has(key + 3, FLAG_L4_OUTSIDE)) return;
    key_source = walk.word(key);
    key_destination = walk.word(key + 2);
  }

  r[PR_TUNNEL] = 1;
  r[PR_TUNNEL_TYPE] = walk.word(offset + 2);
  r[PR_L4_VALID] = 1;
  r[PR_L4_OFFSET] = unsigned(offset);
  r[PR_L4_SOURCE] = key_source;
  r[PR_L4_DESTINATION] = key_destination;
}

void parse_transport(Walk& walk, ParseResult& r, int offset, unsigned protocol) {
  if (protocol == 47) {
    parse_gre(walk, r, offset);
    return;
  }

  bool ports = protocol == 6 || protocol == 17 || protocol == 132;
  bool icmp = protocol == 1 || protocol == 58;
  if (!ports && !icmp) return;
  if (!walk.has(offset + (ports ? 3 : 0), FLAG_L4_OUTSIDE)) return;

  r[PR_L4_VALID] = 1;
  r[PR_L4_OFFSET] = unsigned(offset);
  if (ports) {
    r[PR_L4_SOURCE] = walk.word(offset);
    r[PR_L4_DESTINATION] = walk.word(offset + 2);
  } else {
    r[PR_L4_SOURCE] = walk.byte(offset);
  }
}

void parse_ipv4(Walk& walk, ParseResult& r, int start) {
  unsigned version = walk.byte(start) >> 4;
  int ihl = int(walk.byte(start) & 0xF);
  if (version != 4 || ihl < 5) {
    walk.flag(FLAG_MALFORMED);
    return;
  }
  if (ihl > 5) walk.flag(FLAG_IP_OPTIONS);

  // The MF bit alone does not make a later fragment
  r[PR_IP_PROTOCOL] = walk.byte(start + 9);
  if ((walk.word(start + 6) & 0x1FFF) != 0) {
    walk.flag(FLAG_FRAGMENT);
    return;
  }
  parse_transport(walk, r, start + 4 * ihl, unsigned(r[PR_IP_PROTOCOL]));
}

void parse_ipv6(Walk& walk, ParseResult& r, int start) {
  if ((walk.byte(start) >> 4) != 6) {
    walk.flag(FLAG_MALFORMED);
    return;
  }

  unsigned next_header = walk.byte(start + 6);
  r[PR_IP_PROTOCOL] = next_header;
  int position = start + 40;

  // EXTENSION HEADERS
  // The header limit is checked ahead of the bytes, so a fifth header is
  // flagged incomplete wherever it lies.
  while (is_extension(next_header)) {
    if (r[PR_EXTENSION_COUNT] == 4) {
      walk.flag(FLAG_INCOMPLETE);
      return;
    }
    bool fragment = next_header == 44;
    if (!walk.has(position + (fragment ? 3 : 1), FLAG_INCOMPLETE)) return;

    r[PR_EXTENSION_COUNT] += 1;
    next_header = walk.byte(position);
    r[PR_IP_PROTOCOL] = next_header;
    if (fragment) {
      // The length byte of a fragment header is reserved, so its size is fixed
      if ((walk.word(position + 2) >> 3) != 0) {
        walk.flag(FLAG_FRAGMENT);
        return;
      }
      position += 8;
    } else {
      position += 8 * (int(walk.byte(position + 1)) + 1);
    }
  }

  parse_transport(walk, r, position, next_header);
}

}  // namespace

ParseResult parse_frame(const uint8_t* bytes, int length, int port, int status) {
  ParseResult r{};
  r[PR_PORT] = unsigned(port);
  r[PR_STATUS] = unsigned(status);
  r[PR_LENGTH] = unsigned(length);
  if (status == END_ABORTED) return r;

  Walk walk(bytes, length, r);

  // ETHERNET AND TAGS
  // A third tag is left unparsed and its TPID stands as the EtherType.
  r[PR_DESTINATION_MAC] = walk.mac(0);
  r[PR_SOURCE_MAC] = walk.mac(6);

  int position = 12;
  unsigned type = walk.word(position);
  while (r[PR_TAG_COUNT] < 2 && is_tpid(type)) {
    r[r[PR_TAG_COUNT] == 0 ? PR_OUTER_TCI : PR_INNER_TCI] = walk.word(position + 2);
    r[PR_TAG_COUNT] += 1;
    position += 4;
    type = walk.word(position);
  }
  r[PR_ETHERTYPE] = type;

  // NETWORK LAYER
  if (type == 0x0800) {
    r[PR_L3] = L3_IPV4;
    parse_ipv4(walk, r, position + 2);
  } else if (type == 0x86DD) {
    r[PR_L3] = L3_IPV6;
    parse_ipv6(walk, r, position + 2);
  }
  return r;
}

std::string describe_parse_difference(const ParseResult& expected, const ParseResult& actual) {
  std::string text;
  for (int f = 0; f < PR_FIELDS; f++) {
    if (expected[f] == actual[f]) continue;
    char line[160];
    snprintf(line, sizeof line, "%s%s expected 0x%llx got 0x%llx", text.empty() ? "" : ", ",
             parse_layout[f].name, (unsigned long long)expected[f], (unsigned long long)actual[f]);
    text += line;
  }
  return text;
}

}  // namespace switch_model
