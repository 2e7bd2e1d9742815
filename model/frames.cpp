#include "switch_model.h"

namespace switch_model {

// PRNG
// xorshift64* with a splitmix64 seed, so that every compiler draws the same
// sequence. The library distributions are avoided for the same reason.
Prng::Prng(uint64_t seed) {
  uint64_t z = seed + 0x9E3779B97F4A7C15ull;
  z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
  z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
  state_ = (z ^ (z >> 31)) | 1;
}

uint64_t Prng::next() {
  state_ ^= state_ >> 12;
  state_ ^= state_ << 25;
  state_ ^= state_ >> 27;
  return state_ * 0x2545F4914F6CDD1Dull;
}

uint32_t Prng::below(uint32_t bound) { return bound ? uint32_t((next() >> 11) % bound) : 0; }

int Prng::range(int low, int high) { return low + int(below(uint32_t(high - low + 1))); }

bool Prng::chance(uint32_t numerator, uint32_t denominator) { return below(denominator) < numerator; }

// FRAME BUILDER
namespace {

class Bytes {
 public:
  void put8(unsigned value) { data.push_back(uint8_t(value)); }
  void put16(unsigned value) {
    put8(value >> 8);
    put8(value);
  }
  void put32(uint32_t value) {
    put16(value >> 16);
    put16(value & 0xFFFF);
  }
  void put48(uint64_t value) {
    for (int shift = 40; shift >= 0; shift -= 8) put8(unsigned(value >> shift));
  }
  void random(Prng& prng, int count) {
    for (int i = 0; i < count; i++) put8(prng.below(256));
  }
  void set16(size_t index, unsigned value) {
    if (index + 1 >= data.size()) return;
    data[index] = uint8_t(value >> 8);
    data[index + 1] = uint8_t(value);
  }
  std::vector<uint8_t> data;
};

int gre_size(const GreHeader& gre) {
  int words = 1 + (gre.checksum || gre.routing) + gre.key_present + gre.sequence + gre.routing;
  return 4 * words + int(gre.payload.size());
}

int transport_size(const FrameShape& shape) {
  switch (shape.protocol) {
    case 47: return gre_size(shape.gre);
    case 6: return 20;
    case 17: return 8;
    case 132: return 12;
    case 1:
    case 58: return 8;
    default: return 0;
  }
}

void put_transport(Bytes& b, const FrameShape& shape, Prng& prng) {
  switch (shape.protocol) {
    case 6:
      b.put16(shape.source_port);
      b.put16(shape.destination_port);
      b.random(prng, 8);
      b.put16(0x5018);
      b.random(prng, 6);
      break;
    case 17:
      b.put16(shape.source_port);
      b.put16(shape.destination_port);
      b.put16(0);
      b.put16(0);
      break;
    case 132:
      b.put16(shape.source_port);
      b.put16(shape.destination_port);
      b.random(prng, 8);
      break;
    case 1:
    case 58:
      b.put8(shape.source_port & 0xFF);
      b.put8(0);
      b.random(prng, 6);
      break;
    case 47: {
      const GreHeader& gre = shape.gre;
      b.put8(unsigned(gre.checksum) << 7 | unsigned(gre.routing) << 6 | unsigned(gre.key_present) << 5 |
             unsigned(gre.sequence) << 4);
      b.put8(unsigned(gre.version) & 7);
      b.put16(gre.protocol);
      if (gre.checksum || gre.routing) b.put32(0);
      if (gre.key_present) b.put32(gre.key);
      if (gre.sequence) b.random(prng, 4);
      if (gre.routing) b.put32(0);
      for (uint8_t byte : gre.payload) b.put8(byte);
      break;
    }
    default:
      break;
  }
}

}  // namespace

int header_end(const FrameShape& shape) {
  int transport = gre_offset(shape);
  return shape.ethertype == 0x0800 || shape.ethertype == 0x86DD ? transport + transport_size(shape) : transport;
}

int gre_offset(const FrameShape& shape) {
  int end = 14 + 4 * int(shape.tags.size());
  if (shape.ethertype == 0x0800) {
    end += 4 * shape.ihl;
  } else if (shape.ethertype == 0x86DD) {
    end += 40;
    for (const auto& extension : shape.extensions) end += extension.length;
  }
  return end;
}

int gre_key_offset(const FrameShape& shape) {
  return gre_offset(shape) + (shape.gre.checksum || shape.gre.routing ? 8 : 4);
}

std::vector<uint8_t> build_frame(const FrameShape& shape, Prng& prng) {
  Bytes b;
  if (shape.length < 5) {
    b.random(prng, shape.length);
    return b.data;
  }

  // ETHERNET AND TAGS
  b.put48(shape.destination);
  b.put48(shape.source);
  for (const Tag& tag : shape.tags) {
    b.put16(tag.tpid);
    b.put16(tag.tci);
  }
  b.put16(shape.ethertype);
  size_t network = b.data.size();
  size_t data_end = size_t(shape.length - 4);

  // IPV4
  if (shape.ethertype == 0x0800) {
    int version = shape.version < 0 ? 4 : shape.version;
    b.put8(unsigned(version << 4) | unsigned(shape.ihl & 0xF));
    b.put8(0);
    b.put16(0);
    b.random(prng, 2);
    b.put16(unsigned(shape.ipv4_fragment) & 0x1FFF);
    b.put8(64);
    b.put8(shape.protocol);
    b.put16(0);
    b.put32(0x0A000000u | prng.below(1u << 24));
    b.put32(0x0A000000u | prng.below(1u << 24));
    for (int i = 5; i < shape.ihl; i++) b.put32(0x01010101u);
    size_t header = b.data.size() - network;

    if (data_end > network) b.set16(network + 2, unsigned(data_end - network));
    uint32_t sum = 0;
    for (size_t i = 0; i + 1 < header && network + i + 1 < b.data.size(); i += 2)
      sum += (unsigned(b.data[network + i]) << 8) | b.data[network + i + 1];
    while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
    b.set16(network + 10, ~sum & 0xFFFF);
    put_transport(b, shape, prng);
  }

  // IPV6
  if (shape.ethertype == 0x86DD) {
    int version = shape.version < 0 ? 6 : shape.version;
    b.put8(unsigned(version << 4));
    b.put8(0);
    b.put16(0);
    b.put16(data_end > network + 40 ? unsigned(data_end - network - 40) : 0);
    b.put8(shape.extensions.empty() ? shape.protocol : shape.extensions[0].type);
    b.put8(64);
    b.put32(0x20010DB8u);
    b.random(prng, 12);
    b.put32(0x20010DB8u);
    b.random(prng, 12);

    for (size_t i = 0; i < shape.extensions.size(); i++) {
      const Extension& extension = shape.extensions[i];
      unsigned next = i + 1 < shape.extensions.size() ? shape.extensions[i + 1].type : shape.protocol;
      b.put8(next);
      if (extension.type == 44) {
        b.put8(0);
        b.put16(unsigned(shape.ipv6_fragment << 3) & 0xFFF8);
        b.random(prng, 4);
      } else {
        b.put8(unsigned(extension.length / 8 - 1));
        b.put8(1);  // PadN over the rest
        b.put8(unsigned(extension.length - 4));
        for (int k = 4; k < extension.length; k++) b.put8(0);
      }
    }
    put_transport(b, shape, prng);
  }

  // PAYLOAD AND FCS
  if (b.data.size() > data_end) b.data.resize(data_end);
  b.random(prng, int(data_end - b.data.size()));

  // GRE checksum over the header and everything after it
  size_t gre = size_t(gre_offset(shape));
  bool ip = shape.ethertype == 0x0800 || shape.ethertype == 0x86DD;
  if (ip && shape.protocol == 47 && shape.gre.checksum && gre + 6 <= b.data.size()) {
    uint32_t sum = 0;
    for (size_t i = gre; i < b.data.size(); i += 2)
      sum += unsigned(b.data[i]) << 8 | (i + 1 < b.data.size() ? b.data[i + 1] : 0);
    while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
    b.set16(gre + 4, ~sum & 0xFFFF);
  }
  uint32_t check = fcs(b.data.data(), b.data.size());
  for (int k = 0; k < 4; k++) b.put8((check >> (8 * k)) & 0xFF);
  return b.data;
}

// The MAC stops storing an over-length frame after MAX_STORED_BYTES, so an
// RX_ER later than that is never seen. An earlier RX_ER keeps only the bytes
// ahead of it.
bool GeneratedFrame::receive_error_kept() const {
  int length = int(bytes.size());
  int end = length > MAX_STORED_BYTES ? MAX_STORED_BYTES : length;
  return rx_error >= 0 && rx_error < end;
}

int GeneratedFrame::stored_length() const {
  int length = int(bytes.size());
  if (receive_error_kept()) return rx_error;
  return length > MAX_STORED_BYTES ? MAX_STORED_BYTES : length;
}

// The MAC reports an RX_ER ahead of the length check, and the length check
// ahead of the FCS.
void classify_frame(GeneratedFrame& frame) {
  int length = int(frame.bytes.size());
  bool fcs_good = length >= 4 &&
                  fcs(frame.bytes.data(), size_t(length - 4)) ==
                      (uint32_t(frame.bytes[size_t(length - 4)]) | uint32_t(frame.bytes[size_t(length - 3)]) << 8 |
                       uint32_t(frame.bytes[size_t(length - 2)]) << 16 | uint32_t(frame.bytes[size_t(length - 1)]) << 24);
  frame.erased = frame.stored_length() < MIN_FRAME_BYTES;
  if (frame.receive_error_kept()) frame.status = END_FCS_ERROR;
  else if (length > MAX_FRAME_BYTES) frame.status = END_LENGTH_ERROR;
  else if (!fcs_good) frame.status = END_FCS_ERROR;
  else frame.status = END_GOOD;
}

}  // namespace switch_model
