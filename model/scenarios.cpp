#include "switch_model.h"
#include "switch_model_dpi.h"

#include <algorithm>
#include <functional>
#include <map>

namespace switch_model {

uint64_t station_mac(int port, int host) {
  return 0x020000000000ull | (uint64_t(port) << 8) | uint64_t(host & 0xFF);
}

namespace {

constexpr uint64_t BROADCAST = 0xFFFFFFFFFFFFull;
constexpr int ALL_PORTS = (1 << NUM_PORTS) - 1;

// TRAFFIC PLAN
// Times are in byte times on the wire. A port's cursor is the earliest
// start of its next preamble after the minimum gap.
class Plan {
 public:
  Plan(Scenario& scenario, Prng& prng) : scenario_(scenario), prng_(prng) {}

  const std::vector<GeneratedFrame>& frames(int port) const { return scenario_.frames[size_t(port)]; }

  GeneratedFrame& send(int port, const FrameShape& shape, long at = -1, int extra_gap = 0) {
    GeneratedFrame frame;
    frame.bytes = build_frame(shape, prng_);
    long wait = at > cursor_[port] ? at - cursor_[port] : 0;
    frame.gap = int(wait) + extra_gap;
    cursor_[port] += frame.gap + 8 + long(frame.bytes.size()) + 12;
    scenario_.frames[size_t(port)].push_back(frame);
    GeneratedFrame& stored = scenario_.frames[size_t(port)].back();
    classify_frame(stored);
    return stored;
  }

  // Ports announce their stations one after the other, and return the time
  // at which every announcement has been switched.
  long announce(int ports, long start) {
    long time = start;
    for (int port = 0; port < NUM_PORTS; port++) {
      if (!((ports >> port) & 1)) continue;
      FrameShape shape;
      shape.source = station_mac(port, 1);
      shape.destination = BROADCAST;
      send(port, shape, time);
      time += 200;
    }
    return time + 2000;
  }

  void corrupt_fcs(GeneratedFrame& frame) {
    frame.bytes.back() ^= 0x01;
    classify_frame(frame);
  }

  void receive_error(GeneratedFrame& frame, int index) {
    frame.rx_error = index;
    classify_frame(frame);
  }

  long time(int port) const { return cursor_[port]; }
  void resume(int port, long at) { cursor_[port] = at; }
  Prng& prng() { return prng_; }

  // ACTIONS
  // Plan times are byte times of 8 ns.
  void act(long at, int kind, int port, int address = 0, uint32_t data = 0) {
    ScheduledAction action;
    action.time_ns = at < 0 ? -1 : at * 8;
    action.kind = kind;
    action.port = port;
    action.address = address;
    action.data = data;
    scenario_.actions.push_back(action);
  }
  void write(long at, int address, uint32_t data) { act(at, ACTION_SPI_WRITE, 0, address, data); }
  void read(long at, int address) { act(at, ACTION_SPI_READ_MODEL, 0, address); }
  void expect(long at, int address, uint32_t data) { act(at, ACTION_SPI_READ_EXPECT, 0, address, data); }

  void flow_insert(long at, const FlowKey& key, uint32_t action, int spacing = 3000) {
    auto words = flow_key_words(key);
    write(at, REG_FT_KEY_L4, words[0]);
    write(at + spacing, REG_FT_KEY_TYPE, words[1]);
    write(at + 2 * spacing, REG_FT_KEY_PORT, words[2]);
    write(at + 3 * spacing, REG_FT_ACTION, action);
    write(at + 4 * spacing, REG_FT_COMMAND, 2);
  }

  // Every counter of the ports in the mask, low word first
  void read_counters(unsigned ports) {
    for (int port = 0; port < NUM_PORTS; port++) {
      if (!((ports >> port) & 1)) continue;
      for (int index = 0; index < PORT_COUNTERS; index++) {
        read(-1, REG_COUNTERS + 256 * port + 8 * index);
        read(-1, REG_COUNTERS + 256 * port + 8 * index + 4);
      }
    }
  }

 private:
  Scenario& scenario_;
  Prng& prng_;
  std::array<long, NUM_PORTS> cursor_{};
};

// SHAPES
FrameShape udp4(uint64_t destination, uint64_t source, int length) {
  FrameShape shape;
  shape.destination = destination;
  shape.source = source;
  shape.length = length;
  shape.protocol = 17;
  shape.source_port = 0x4000;
  shape.destination_port = 0x0800;
  return shape;
}

FrameShape tcp4(uint64_t destination, uint64_t source, int length, int ihl = 5) {
  FrameShape shape = udp4(destination, source, length);
  shape.protocol = 6;
  shape.ihl = ihl;
  shape.source_port = 0xC350;
  shape.destination_port = 443;
  return shape;
}

FrameShape ipv6(uint64_t destination, uint64_t source, int length, std::vector<Extension> extensions,
                uint8_t protocol = 17) {
  FrameShape shape = udp4(destination, source, length);
  shape.ethertype = 0x86DD;
  shape.extensions = std::move(extensions);
  shape.protocol = protocol;
  shape.source_port = 0x1234;
  shape.destination_port = 0x5678;
  return shape;
}

Tag outer_tag(int pcp, int vid) { return Tag{0x88A8, uint16_t((pcp << 13) | vid)}; }
Tag inner_tag(int pcp, int vid) { return Tag{0x8100, uint16_t((pcp << 13) | vid)}; }

int line_gap(int length, int percent) { return (length + 20) * (100 - percent) / percent; }

// A random stack of one to four extension headers of total size at most limit.
std::vector<Extension> random_extensions(Prng& prng, int limit) {
  static const uint8_t types[] = {0, 43, 44, 60};
  std::vector<Extension> list;
  int count = prng.range(1, 4);
  int total = 0;
  for (int i = 0; i < count; i++) {
    uint8_t type = types[prng.below(4)];
    int size = type == 44 ? 8 : 8 * prng.range(1, 4);
    if (total + size > limit) break;
    list.push_back(Extension{type, size});
    total += size;
  }
  return list;
}

FrameShape mixed_ipv6(Prng& prng, uint64_t destination, uint64_t source, int length) {
  static const uint8_t protocols[] = {17, 6, 132, 58};
  std::vector<Extension> extensions = random_extensions(prng, 64);
  uint8_t protocol = protocols[prng.below(4)];
  FrameShape shape = ipv6(destination, source, length, extensions, protocol);
  int pcp = prng.range(0, 7);
  shape.tags = {outer_tag(pcp, 1), inner_tag(0, prng.range(1, 4094))};
  shape.source_port = uint16_t(prng.below(65536));
  shape.destination_port = uint16_t(prng.below(65536));
  return shape;
}

// TUNNELS
// Inner bytes of the tunnel, which the parse engine never walks. They start
// with a header of the protocol type so that a walk into them would show.
std::vector<uint8_t> tunnel_payload(Prng& prng, uint16_t protocol) {
  std::vector<uint8_t> bytes;
  auto put = [&](std::initializer_list<unsigned> list) {
    for (unsigned value : list) bytes.push_back(uint8_t(value));
  };
  auto random = [&](int count) {
    for (int i = 0; i < count; i++) bytes.push_back(uint8_t(prng.below(256)));
  };
  switch (protocol) {
    case 0x0800:
      put({0x45, 0x00, 0x00, 0x24, 0x00, 0x00, 0x40, 0x00, 0x40, 0x11, 0x00, 0x00, 0x0A});
      random(7);
      put({0x0A});
      random(7);
      break;
    case 0x86DD:
      put({0x60, 0x00, 0x00, 0x00, 0x00, 0x10, 0x2C, 0x40, 0x20, 0x01, 0x0D, 0xB8});
      random(28);
      put({0x11, 0x00, 0x00, 0x00});
      random(4);
      break;
    case 0x6558:
      random(12);
      put({0x08, 0x00, 0x45, 0x00});
      break;
    default:
      random(3);
      put({0x01});
      break;
  }
  return bytes;
}

FrameShape tunnel(FrameShape shape, uint16_t protocol, Prng& prng) {
  shape.protocol = 47;
  shape.gre.protocol = protocol;
  shape.gre.payload = tunnel_payload(prng, protocol);
  return shape;
}

FrameShape keyed_tunnel(FrameShape shape, uint16_t protocol, uint32_t key, Prng& prng) {
  shape = tunnel(shape, protocol, prng);
  shape.gre.key_present = true;
  shape.gre.key = key;
  return shape;
}

void random_gre_flags(Prng& prng, GreHeader& gre) {
  unsigned flags = prng.below(8);
  gre.checksum = flags & 1;
  gre.key_present = (flags >> 1) & 1;
  gre.sequence = (flags >> 2) & 1;
  gre.key = uint32_t(prng.next());
}

std::vector<Tag> random_tags(Prng& prng) {
  switch (prng.below(3)) {
    case 0: return {};
    case 1: return {inner_tag(prng.range(0, 7), 1)};
    default: return {outer_tag(prng.range(0, 7), 1), inner_tag(0, prng.range(1, 4094))};
  }
}

constexpr int GRE_KINDS = 13;

// One GRE frame of the worst-case mix. Kinds 0 to 4 put the key at byte 62 or
// 66 of cell 0, so that it is taken from the port's next cell, and kind 5
// puts the header itself across the cell boundary. They stay within two
// cells. Kind 6 puts the key across cells 1 and 2, and kind 11 ends the frame
// inside a key at byte 62, where no next cell comes.
FrameShape mixed_gre(Prng& prng, uint64_t destination, uint64_t source, int kind) {
  static const uint16_t protocols[] = {0x0800, 0x86DD, 0x6558, 0x8847};
  uint16_t protocol = protocols[prng.below(4)];
  uint32_t key = uint32_t(prng.next());
  bool ipv6_outer = prng.chance(1, 2);
  FrameShape outer = ipv6_outer ? ipv6(destination, source, 65, {}) : udp4(destination, source, 65);
  FrameShape shape;

  switch (kind) {
    case 0:
      shape = keyed_tunnel(udp4(destination, source, 65), protocol, key, prng);
      shape.ihl = 11;
      shape.gre.sequence = prng.chance(1, 2);
      break;
    case 1:
      shape = keyed_tunnel(udp4(destination, source, 65), protocol, key, prng);
      shape.tags = {inner_tag(prng.range(0, 7), 1)};
      shape.ihl = 9;
      shape.gre.checksum = true;
      break;
    case 2:
      shape = keyed_tunnel(udp4(destination, source, 65), protocol, key, prng);
      shape.tags = {outer_tag(prng.range(0, 7), 1), inner_tag(0, prng.range(1, 4094))};
      shape.ihl = 9;
      shape.gre.checksum = true;
      shape.gre.sequence = prng.chance(1, 2);
      break;
    case 3:
      shape = keyed_tunnel(ipv6(destination, source, 65, {}), protocol, key, prng);
      shape.gre.checksum = true;
      shape.gre.sequence = prng.chance(1, 2);
      break;
    case 4:
      shape = keyed_tunnel(udp4(destination, source, 65), protocol, key, prng);
      shape.tags = {inner_tag(prng.range(0, 7), 1)};
      shape.ihl = 10;
      shape.gre.sequence = prng.chance(1, 2);
      break;
    case 5:
      shape = keyed_tunnel(ipv6(destination, source, 65, {}), protocol, key, prng);
      shape.tags = {outer_tag(prng.range(0, 7), 1), inner_tag(0, prng.range(1, 4094))};
      shape.gre.sequence = prng.chance(1, 2);
      break;
    case 6:
      shape = keyed_tunnel(ipv6(destination, source, 65, {{0, 8}, {43, 56}}), protocol, key, prng);
      shape.gre.checksum = true;
      break;
    case 7:
      shape = tunnel(udp4(destination, source, 65), protocol, prng);
      shape.tags = random_tags(prng);
      shape.ihl = prng.range(5, 15);
      random_gre_flags(prng, shape.gre);
      break;
    case 8:
      shape = tunnel(ipv6(destination, source, 65, {}), protocol, prng);
      shape.tags = random_tags(prng);
      if (prng.chance(4, 5)) shape.extensions = random_extensions(prng, 64);
      random_gre_flags(prng, shape.gre);
      break;
    case 9:
    case 10:
      shape = keyed_tunnel(outer, protocol, key, prng);
      shape.tags = random_tags(prng);
      if (kind == 9) shape.gre.version = 1;
      else shape.gre.routing = true;
      break;
    case 11:
      shape = keyed_tunnel(udp4(destination, source, 65), protocol, key, prng);
      shape.ihl = 11;
      break;
    default:
      shape = tunnel(outer, protocol, prng);
      shape.tags = random_tags(prng);
      random_gre_flags(prng, shape.gre);
      break;
  }

  // LENGTH
  // The key ends four bytes after its start, and the FCS takes four more.
  int key_end = gre_key_offset(shape) + 4;
  if (kind <= 5) shape.length = prng.range(key_end + 4, 128);
  else if (kind == 11) shape.length = prng.range(key_end - 2, key_end + 3);
  else if (kind == 12) shape.length = 65;
  else shape.length = prng.chance(1, 4) ? 65 : std::max(65, header_end(shape) + 4 + prng.range(0, 64));
  return shape;
}

int random_length(Prng& prng) {
  switch (prng.below(4)) {
    case 0: return prng.range(64, 130);
    case 1: return prng.range(64, 1518);
    case 2: {
      int cells = prng.range(1, 23);
      return 64 * cells + prng.range(0, 4);
    }
    default: return 1518;
  }
}

// SCENARIOS
void smoke(Plan& plan) {
  long start = plan.announce(ALL_PORTS, 0);
  for (int port = 0; port < NUM_PORTS; port++) {
    uint64_t to = station_mac((port + 1) % NUM_PORTS, 1);
    uint64_t from = station_mac(port, 1);
    FrameShape tagged = udp4(to, from, 128);
    tagged.tags = {inner_tag(port % 8, 1)};
    FrameShape icmp = udp4(to, from, 98);
    icmp.protocol = 1;
    icmp.source_port = 8;

    plan.send(port, udp4(to, from, 64), start, 100);
    plan.send(port, tcp4(to, from, 65), -1, 100);
    plan.send(port, tagged, -1, 100);
    plan.send(port, ipv6(to, from, 300, {{0, 8}}), -1, 100);
    plan.send(port, icmp, -1, 100);
    plan.send(port, udp4(to, from, 1518), -1, 100);
  }
}

void mixed_errors(Plan& plan) {
  Prng& prng = plan.prng();
  long start = plan.announce(ALL_PORTS, 0);
  for (int port = 0; port < NUM_PORTS; port++) {
    uint64_t to = station_mac(port ^ 1, 1);
    uint64_t from = station_mac(port, 1);
    for (int k = 0; k < 14; k++) {
      long at = k == 0 ? start : -1;
      int gap = prng.range(0, 300);
      unsigned choice = k < 9 ? unsigned(k) : prng.below(9);
      switch (choice) {
        case 0:
          plan.send(port, udp4(to, from, random_length(prng)), at, gap);
          break;
        case 1: {
          GeneratedFrame& frame = plan.send(port, tcp4(to, from, random_length(prng)), at, gap);
          plan.corrupt_fcs(frame);
          break;
        }
        case 2: {
          FrameShape shape = udp4(to, from, random_length(prng));
          GeneratedFrame& frame = plan.send(port, shape, at, gap);
          plan.receive_error(frame, prng.range(header_end(shape), shape.length - 1));
          break;
        }
        case 3:
          plan.send(port, udp4(to, from, prng.chance(1, 2) ? 1 : prng.range(1, 63)), at, gap);
          break;
        case 4: {
          static const int lengths[] = {2001, 2004, 2005, 2100};
          int length = port < 4 ? lengths[port] : prng.range(2001, 2600);
          plan.send(port, udp4(to, from, length), at, gap);
          break;
        }
        case 5:
          plan.send(port, udp4(BROADCAST, from, prng.range(64, 300)), at, gap);
          break;
        case 6: {
          uint64_t group = 0x01005E000000ull | prng.below(1u << 23);
          plan.send(port, udp4(group, from, prng.range(64, 300)), at, gap);
          break;
        }
        case 7:
          plan.send(port, udp4(0x0180C2000000ull | prng.below(16), from, 64), at, gap);
          break;
        default:
          plan.send(port, udp4(to, from, prng.chance(1, 2) ? 2000 : 1999), at, gap);
          break;
      }
    }
  }
}

void same_port_back_to_back(Plan& plan) {
  Prng& prng = plan.prng();
  static const int lengths[] = {65, 66, 67, 68, 129, 130, 193, 194, 257};
  long start = plan.announce(ALL_PORTS, 0);
  for (int port = 0; port < 6; port++) {
    uint64_t to = station_mac(port + 6, 1);
    uint64_t from = station_mac(port, 1);
    for (int k = 0; k < 30; k++) {
      int length = lengths[k % 9];
      FrameShape shape;
      switch (k % 4) {
        case 0: shape = udp4(to, from, length); break;
        case 1: shape = tcp4(to, from, length, 15); break;
        case 2:
          shape = ipv6(to, from, length, {{0, 8}, {60, 24}}, 6);
          shape.tags = {outer_tag(3, 1), inner_tag(0, 100)};
          break;
        default:
          shape = ipv6(to, from, length, {{44, 8}});
          shape.tags = {inner_tag(6, 1)};
          break;
      }
      shape.source_port = uint16_t(prng.below(65536));
      plan.send(port, shape, k == 0 ? start : -1);
    }
  }
}

// With flow_source set, one IPv4 frame in eight carries UDP source port flow_source or the one
// after it, so that it hits a flow entry. Every fourth frame is GRE, its kind stepping through
// mixed_gre from a different one on each port.
void worst_case_mix(Plan& plan, int frames, long start_time = 0, int flow_source = -1) {
  Prng& prng = plan.prng();
  long start = plan.announce(ALL_PORTS, start_time);
  for (int port = 0; port < NUM_PORTS; port++) {
    uint64_t to = station_mac(port ^ 1, 1);
    uint64_t from = station_mac(port, 1);
    for (int k = 0; k < frames; k++) {
      FrameShape shape;
      if (k % 2 == 0) {
        shape = udp4(to, from, 65);
        uint16_t source_port = uint16_t(prng.below(65536));
        if (flow_source >= 0 && k % 8 == 0) source_port = uint16_t(flow_source + (k / 8) % 2);
        shape.source_port = source_port;
      } else if (k % 4 == 1) {
        shape = mixed_ipv6(prng, to, from, 65);
        int end = header_end(shape) + 4;
        shape.length = prng.chance(1, 4) ? 65 : std::max(65, end + prng.range(0, 64));
      } else {
        shape = mixed_gre(prng, to, from, (k / 4 + port) % GRE_KINDS);
      }
      plan.send(port, shape, k == 0 ? start : -1);
    }
  }
}

// 65-byte frames alone on all twelve ports, the slot budget's worst case (90.4 % of the slots).
void line_rate_65(Plan& plan, int frames) {
  Prng& prng = plan.prng();
  long start = plan.announce(ALL_PORTS, 0);
  for (int port = 0; port < NUM_PORTS; port++) {
    for (int k = 0; k < frames; k++) {
      FrameShape shape = udp4(station_mac(port ^ 1, 1), station_mac(port, 1), 65);
      shape.source_port = uint16_t(prng.below(65536));
      plan.send(port, shape, k == 0 ? start : -1);
    }
  }
}

void broadcast_read_count(Plan& plan) {
  static const int lengths[] = {64,  65,  66,  100, 127, 128,  129,  191,  192,  193,  255, 256,
                                257, 511, 512, 513, 1023, 1024, 1025, 1500, 1517, 1518, 2000};
  long start = 0;
  for (int port : {0, 6}) {
    uint64_t from = station_mac(port, 1);
    for (int length : lengths) plan.send(port, udp4(BROADCAST, from, length), start);
    for (int length : lengths) plan.send(port, udp4(station_mac(11, 99), from, length));
    start = plan.time(port) + 4000;
  }
}

void incast_protected(Plan& plan) {
  Prng& prng = plan.prng();
  long start = plan.announce(ALL_PORTS, 0);
  for (int port = 1; port <= 10; port++) {
    for (int k = 0; k < 12; k++) {
      int target = (port == 7 && k % 4 == 3) ? 5 : 0;
      plan.send(port, udp4(station_mac(target, 1), station_mac(port, 1), 1518), k == 0 ? start : -1);
    }
  }
  for (int k = 0; k < 40; k++) {
    int length = prng.range(64, 1518);
    plan.send(11, udp4(station_mac(5, 1), station_mac(11, 1), length), k == 0 ? start : -1, line_gap(length, 70));
  }
}

void single_queue_incast(Plan& plan) {
  long start = plan.announce(0x7, 0);
  for (int port = 1; port <= 2; port++)
    for (int k = 0; k < 700; k++)
      plan.send(port, udp4(station_mac(0, 1), station_mac(port, 1), 64), k == 0 ? start : -1);
}

void fragments_all_ports(Plan& plan) {
  Prng& prng = plan.prng();
  long start = plan.announce(ALL_PORTS, 0);
  for (int port = 0; port < NUM_PORTS; port++) {
    for (int k = 0; k < 40; k++) {
      plan.send(port, udp4(station_mac(port ^ 1, 1), station_mac(port, 1), 65), k == 0 ? start : -1);
      int runt = prng.chance(1, 2) ? 1 : prng.range(1, 63);
      plan.send(port, udp4(station_mac(port ^ 1, 1), station_mac(port, 1), runt));
    }
  }
}

void stream_alone(Plan& plan) {
  long start = plan.announce((1 << 4) | (1 << 5), 0);
  uint64_t to = station_mac(5, 1);
  uint64_t from = station_mac(4, 1);
  for (int burst = 0; burst < 4; burst++) {
    int length = burst % 2 ? 1518 : 64;
    int count = burst % 2 ? 10 : 20;
    for (int k = 0; k < count; k++) plan.send(4, udp4(to, from, length), burst == 0 && k == 0 ? start : -1);
  }
}

void congestion_threshold(Plan& plan) {
  Prng& prng = plan.prng();
  long start = plan.announce(ALL_PORTS, 0);
  for (int port = 0; port < 4; port++)
    for (int k = 0; k < 16; k++)
      plan.send(port, udp4(station_mac(port < 2 ? 8 : 9, 1), station_mac(port, 1), 1518), k == 0 ? start : -1);
  for (int k = 0; k < 40; k++) {
    int target = k % 5 == 4 ? 8 : 11;
    plan.send(10, udp4(station_mac(target, 1), station_mac(10, 1), prng.range(64, 1518)), k == 0 ? start : -1);
  }
}

void priority_tagged_hosts(Plan& plan) {
  uint64_t host_a = station_mac(2, 1);
  uint64_t host_b = station_mac(6, 1);
  for (int k = 0; k < 11; k++) {
    FrameShape from_a = udp4(host_b, host_a, 64 + 16 * k);
    from_a.tags = {inner_tag(5, 0)};
    plan.send(2, from_a, 3000L * 2 * k);
    plan.send(6, udp4(host_a, host_b, 64 + 8 * k), 3000L * (2 * k + 1));
  }
}

// Stations whose address hashes give the same set in both tables, so that
// learning them fills the two sets and then the stash. The CRC is affine in
// the key, so the addresses base ^ x with x in the kernel of its linear part
// all collide, and that kernel is searched over the low 24 address bits. It
// holds only 16 addresses, so more are taken from the cosets that address
// bits 31:24 select.
std::vector<uint64_t> colliding_stations(int count, uint64_t base = 0x02AA00000000ull) {
  auto pair_of = [](uint64_t mac) {
    uint32_t crc = address_crc(1, mac);
    return (address_hash_a(crc) << 10) | address_hash_b(crc);
  };

  uint32_t origin = pair_of(base);
  std::vector<uint32_t> low(4096, 0);
  std::vector<uint32_t> high(4096, 0);
  for (uint32_t x = 0; x < 4096; x++) {
    for (int bit = 0; bit < 12; bit++) {
      if ((x >> bit) & 1) {
        low[x] ^= pair_of(base ^ (uint64_t(1) << bit)) ^ origin;
        high[x] ^= pair_of(base ^ (uint64_t(1) << (bit + 12))) ^ origin;
      }
    }
  }

  std::vector<uint64_t> stations;
  for (uint64_t top = 0; top < 256 && int(stations.size()) < count; top++) {
    uint32_t target = pair_of(base ^ (top << 24)) ^ origin;
    for (uint32_t x = 0; x < (1u << 24) && int(stations.size()) < count; x++)
      if ((low[x & 0xFFF] ^ high[x >> 12]) == target) stations.push_back(base ^ (top << 24) ^ x);
  }
  return stations;
}

void learn_same_set(Plan& plan, Scenario& scenario) {
  std::vector<uint64_t> stations = colliding_stations(9);
  for (int port : {1, 2, 7, 8}) scenario.clock_ppm_tenths[size_t(port)] = 0;

  // Six stations on port 3 leave three free ways in each candidate set
  long time = 0;
  for (int i = 0; i < 6; i++, time += 300) plan.send(3, udp4(BROADCAST, stations[size_t(i)], 64), time);

  // Two new stations end in consecutive slots
  time += 2000;
  plan.send(1, udp4(BROADCAST, stations[6], 64), time);
  plan.send(2, udp4(BROADCAST, stations[7], 64), time);

  // The next one goes to the stash
  time += 2000;
  plan.send(3, udp4(BROADCAST, stations[8], 64), time);

  // A station moves from port 5 to port 6
  uint64_t mover = station_mac(5, 7);
  time += 2000;
  plan.send(5, udp4(BROADCAST, mover, 64), time);
  time += 2000;
  plan.send(6, udp4(BROADCAST, mover, 64), time);

  // One source on two ports in consecutive slots
  uint64_t twin = station_mac(7, 9);
  time += 2000;
  plan.send(7, udp4(BROADCAST, twin, 64), time);
  plan.send(8, udp4(BROADCAST, twin, 64), time);

  // Unicast back to every station
  time += 2000;
  uint64_t from = station_mac(4, 1);
  for (size_t i = 0; i < stations.size(); i++) plan.send(4, udp4(stations[i], from, 64), time, 200);
  plan.send(4, udp4(mover, from, 64), -1, 200);
  plan.send(4, udp4(twin, from, 64), -1, 200);
}

void ipv6_window_edge(Plan& plan) {
  uint64_t to = station_mac(1, 1);
  uint64_t from = station_mac(0, 1);
  long start = plan.announce(0x3, 0);
  std::vector<FrameShape> shapes;
  auto v6 = [&](std::vector<Extension> extensions, int tags, uint8_t protocol = 17, int length = 256) {
    FrameShape shape = ipv6(to, from, length, std::move(extensions), protocol);
    if (tags >= 1) shape.tags.push_back(outer_tag(1, 1));
    if (tags >= 2) shape.tags.push_back(inner_tag(2, 300));
    shapes.push_back(shape);
    return &shapes.back();
  };

  v6({{0, 8}, {43, 112}, {44, 8}, {60, 8}}, 0);
  v6({{0, 8}, {43, 104}, {60, 8}, {60, 8}}, 2);
  v6({{0, 8}, {43, 104}, {60, 16}}, 0);
  v6({{0, 8}, {60, 8}, {60, 8}, {43, 8}, {60, 8}}, 0);
  v6({{0, 8}, {43, 136}}, 0);
  v6({{0, 8}, {43, 112}, {44, 8}, {60, 8}}, 0, 58)->source_port = 128;
  v6({{0, 8}, {43, 104}, {60, 8}, {60, 8}}, 2, 6);
  v6({{0, 8}, {44, 8}}, 1)->ipv6_fragment = 100;
  v6({{44, 8}}, 1);
  v6({{0, 8}, {43, 16}, {44, 8}, {60, 8}}, 2, 132);
  v6({{0, 8}}, 0, 59);
  v6({{0, 8}, {43, 104}, {60, 16}}, 0, 17, 188);
  v6({{0, 8}}, 2, 17, 64);
  v6({}, 0)->version = 4;

  FrameShape options = tcp4(to, from, 256, 15);
  options.tags = {outer_tag(0, 1), inner_tag(0, 5)};
  shapes.push_back(options);
  FrameShape fragment = udp4(to, from, 256);
  fragment.ipv4_fragment = 185;
  shapes.push_back(fragment);
  FrameShape short_header = udp4(to, from, 256);
  short_header.ihl = 4;
  shapes.push_back(short_header);
  FrameShape three_tags = udp4(to, from, 128);
  three_tags.tags = {outer_tag(0, 1), inner_tag(0, 2), inner_tag(0, 3)};
  shapes.push_back(three_tags);

  for (size_t i = 0; i < shapes.size(); i++) plan.send(0, shapes[i], i == 0 ? start : -1, 200);
}

void frame_number_threshold(Plan& plan) {
  long start = plan.announce(0x1F, 0);
  for (int port = 1; port <= 2; port++)
    for (int k = 0; k < 700; k++)
      plan.send(port, udp4(station_mac(0, 1), station_mac(port, 1), 64), k == 0 ? start : -1);
  for (int k = 0; k < 350; k++)
    plan.send(3, udp4(station_mac(4, 1), station_mac(3, 1), 64), k == 0 ? start : -1, line_gap(64, 50));
}

// Eight ports send to ports 0 to 2, half of it in the top priority, so all twelve queues of those
// ports back up together. With the limit factor at 8 the cell limit alone would let them take
// more than the 1,024 frame numbers, so port 0's frames to idle port 3 need the frame limit.
void frame_numbers_shared(Plan& plan, Scenario& scenario) {
  scenario.threshold_shift = 3;
  long start = plan.announce(0xF, 0);
  for (int port = 4; port < NUM_PORTS; port++)
    for (int k = 0; k < 700; k++) {
      FrameShape shape = udp4(station_mac(k % 3, 1), station_mac(port, 1), 64);
      int pcp = k % 2 == 0 ? 6 : 2 * ((k / 2) % 3);
      shape.tags = {inner_tag(pcp, 1)};
      plan.send(port, shape, k == 0 ? start : -1);
    }
  for (int k = 0; k < 100; k++)
    plan.send(0, udp4(station_mac(3, 1), station_mac(0, 1), 64), k == 0 ? start + 30000 : -1, line_gap(64, 50));
}

void masked_unicast(Plan& plan, Scenario& scenario) {
  scenario.config[3].forward_mask &= uint16_t(~(1u << 9));
  long start = plan.announce(ALL_PORTS, 0);
  uint64_t from = station_mac(3, 1);
  plan.send(3, udp4(station_mac(9, 1), from, 64), start, 200);
  plan.send(3, udp4(BROADCAST, from, 64), -1, 200);
  plan.send(3, udp4(station_mac(5, 1), from, 64), -1, 200);
  plan.send(3, udp4(station_mac(9, 42), from, 64), -1, 200);
  plan.send(3, udp4(station_mac(9, 1), from, 300), -1, 200);
  plan.send(4, udp4(station_mac(9, 1), station_mac(4, 1), 64), start, 200);
  plan.send(9, udp4(station_mac(3, 1), station_mac(9, 1), 64), start, 200);

  // A group source is never learned, a link-local frame's source is
  uint64_t hidden = station_mac(7, 7);
  plan.send(5, udp4(BROADCAST, 0x030000000501ull, 64), start, 200);
  plan.send(7, udp4(0x0180C2000002ull, hidden, 64), start, 200);
  plan.send(8, udp4(hidden, station_mac(8, 1), 64), start + 3000, 200);
}

void tx_backpressure(Plan& plan) {
  Prng& prng = plan.prng();
  long start = plan.announce(ALL_PORTS, 0);
  for (int port = 0; port < 8; port++)
    for (int k = 0; k < 12; k++)
      plan.send(port, udp4(station_mac(11, 1), station_mac(port, 1), random_length(prng)), k == 0 ? start : -1);
}

// CLOCK OFFSET ONSET
// Port 0 sends port 1 65-byte frames at line rate, its clock 100 ppm fast.
// The switch reference is 0.8 % slow, so tx_clk falls behind by 0.81 % in
// all and the queue of port 1 reaches its limit after about 24 ms instead of
// about a second. The flow runs on for about 1.6 ms past the onset.
void clock_offset_onset(Plan& plan, Scenario& scenario) {
  scenario.clock_ppm_tenths[0] = 1000;
  scenario.reference_ppm_tenths = -80000;
  long start = plan.announce(0x3, 0);
  scenario.onset_port = 0;
  scenario.onset_first_frame = int(plan.frames(0).size());
  scenario.onset_start_bytes = start;
  for (int k = 0; k < 38000; k++) plan.send(0, udp4(station_mac(1, 1), station_mac(0, 1), 65), k == 0 ? start : -1);
}

// FLOW TABLE
FlowKey key_of_frame(const GeneratedFrame& frame, int port, const PortConfig& config) {
  ParseResult result = parse_frame(frame.bytes.data(), frame.stored_length(), port, frame.status);
  bool tagged = result[PR_TAG_COUNT] != 0;
  int vid = int(result[PR_OUTER_TCI] & 0xFFF);
  return flow_key_of(result, tagged && vid != 0 ? vid : config.default_vid);
}

FlowKey random_key(Prng& prng) {
  FlowKey key;
  key.high = prng.next() & 0x1FF;
  key.low = prng.next();
  return key;
}

constexpr uint32_t flow_mask(unsigned mask) { return 2 | (mask & 0xFFF) << 16; }
constexpr uint32_t FLOW_DROP = flow_mask(0);
uint32_t flow_priority(int priority) { return 4 | uint32_t(priority & 3) << 4; }

// 4,096 random keys with no refusal, then traffic that hits a sample of them
void flow_fill(Plan& plan, Scenario& scenario) {
  Prng& prng = plan.prng();
  long start = plan.announce(ALL_PORTS, 0);
  std::vector<std::pair<int, FrameShape>> sample;
  long time = start;
  const int keys = 4096;
  const int every = 64;
  for (int k = 0; k < keys; k++) {
    FlowKey key = random_key(prng);
    uint32_t action = flow_priority(prng.range(0, 3));
    if (k % every == 0) {
      int port = (k / every) % NUM_PORTS;
      FrameShape shape = udp4(station_mac((port + 1) % NUM_PORTS, 1), station_mac(port, 1), 128);
      shape.tags = {inner_tag(0, 1 + k / every)};
      shape.source_port = uint16_t(prng.below(65536));
      shape.destination_port = uint16_t(prng.below(65536));
      Prng copy(uint64_t(k) + 1);
      GeneratedFrame probe;
      probe.bytes = build_frame(shape, copy);
      classify_frame(probe);
      key = key_of_frame(probe, port, scenario.config[size_t(port)]);
      sample.push_back({port, shape});
      action = (k / every) % 3 == 0 ? FLOW_DROP : (k / every) % 3 == 1 ? flow_priority(3) : flow_mask(1u << 11);
    }
    plan.flow_insert(time, key, action, 2400);
    time += 5 * 2400;
  }
  for (const auto& item : sample) plan.send(item.first, item.second, time, 200);
  plan.read(-1, REG_FT_RESULT);
  plan.read(-1, REG_IRQ_STATUS);
}

// Keys that differ in one bit of one field get different actions. The
// frames give their own keys, so the key follows the parse rules.
void flow_one_bit(Plan& plan, Scenario& scenario) {
  long start = plan.announce(ALL_PORTS, 0);
  struct Variant {
    int port;
    int vid;
    uint16_t source_port;
    uint16_t destination_port;
  };
  const Variant variants[] = {{2, 10, 0x4000, 0x0800}, {3, 10, 0x4000, 0x0800}, {2, 11, 0x4000, 0x0800},
                              {2, 10, 0x4001, 0x0800}, {2, 10, 0x4000, 0x0880}, {2, 10, 0x4000, 0x8800}};
  const uint32_t actions[] = {FLOW_DROP, flow_priority(3), flow_mask(1u << 7), flow_priority(1) | flow_mask(1u << 9),
                              FLOW_DROP, flow_mask(1u << 5)};
  std::vector<std::pair<int, FrameShape>> shapes;
  for (int family = 0; family < 2; family++) {
    for (const Variant& v : variants) {
      FrameShape shape = family == 0 ? udp4(station_mac(8, 1), station_mac(v.port, 1), 256)
                                     : ipv6(station_mac(8, 1), station_mac(v.port, 1), 300,
                                            {{0, 8}, {43, 24}, {60, 16}});
      if (family == 1) shape.tags = {outer_tag(1, v.vid), inner_tag(0, 7)};
      else shape.tags = {inner_tag(1, v.vid)};
      shape.source_port = v.source_port;
      shape.destination_port = v.destination_port;
      shapes.push_back({v.port, shape});
    }
  }

  long time = start;
  for (size_t i = 0; i < shapes.size(); i++) {
    Prng copy(i);
    GeneratedFrame probe;
    probe.bytes = build_frame(shapes[i].second, copy);
    classify_frame(probe);
    FlowKey key = key_of_frame(probe, shapes[i].first, scenario.config[size_t(shapes[i].first)]);
    plan.flow_insert(time, key, actions[i % 6]);
    time += 15000;
  }

  // Each frame, and one two bits away from the first that hits nothing
  time += 2000;
  for (auto& item : shapes) {
    plan.send(item.first, item.second, time, 100);
    time = std::max(time, plan.time(item.first)) + 300;
  }
  FrameShape miss = shapes[0].second;
  miss.source_port ^= 0x0101;
  plan.send(2, miss, time + 300, 100);
  plan.read(-1, REG_FLOW_COUNT);
}

// The full-length mixed run with two flow entries per port installed before the traffic, one
// raising the priority of its frames and one lowering it.
void line_rate_full(Plan& plan, Scenario& scenario, int frames) {
  const int flow_source = 1000;
  long time = 0;
  for (int port = 0; port < NUM_PORTS; port++) {
    for (int entry = 0; entry < 2; entry++) {
      FrameShape shape = udp4(station_mac(port ^ 1, 1), station_mac(port, 1), 65);
      shape.source_port = uint16_t(flow_source + entry);
      Prng copy(1);
      GeneratedFrame probe;
      probe.bytes = build_frame(shape, copy);
      classify_frame(probe);
      plan.flow_insert(time, key_of_frame(probe, port, scenario.config[size_t(port)]),
                       flow_priority(entry == 0 ? 3 : 1), 2400);
      time += 5 * 2400;
    }
  }
  worst_case_mix(plan, frames, time, flow_source);
}

// Drop, replace mask and replace priority against traffic, and a delete
void flow_actions(Plan& plan, Scenario& scenario) {
  long start = plan.announce(ALL_PORTS, 0);
  auto shape_for = [](int port, int destination_port) {
    FrameShape shape = udp4(station_mac(9, 1), station_mac(port, 1), 200);
    shape.destination_port = uint16_t(destination_port);
    return shape;
  };
  auto key_for = [&](int port, int destination_port) {
    Prng copy(7);
    GeneratedFrame probe;
    probe.bytes = build_frame(shape_for(port, destination_port), copy);
    classify_frame(probe);
    return key_of_frame(probe, port, scenario.config[size_t(port)]);
  };
  long time = start;
  plan.flow_insert(time, key_for(1, 100), FLOW_DROP);
  plan.flow_insert(time + 20000, key_for(1, 200), flow_mask(0xF0));
  plan.flow_insert(time + 40000, key_for(1, 300), flow_priority(3));
  plan.flow_insert(time + 60000, key_for(1, 400), flow_mask(1u << 1));  // only the ingress port is left
  time += 90000;
  for (int round = 0; round < 3; round++)
    for (int destination_port : {100, 200, 300, 400, 500}) plan.send(1, shape_for(1, destination_port), time, 200);

  // Delete the drop entry and send its frame again
  time = plan.time(1) + 2000;
  auto dropped = flow_key_words(key_for(1, 100));
  plan.write(time, REG_FT_KEY_L4, dropped[0]);
  plan.write(time + 3000, REG_FT_KEY_TYPE, dropped[1]);
  plan.write(time + 6000, REG_FT_KEY_PORT, dropped[2]);
  plan.write(time + 9000, REG_FT_COMMAND, 3);
  plan.send(1, shape_for(1, 100), time + 14000, 200);
  plan.read(-1, REG_FLOW_COUNT);
  plan.read_counters(1u << 1);
}

// Keys whose CRC gives the same set pair fill both sets and the stash, and
// the next one is refused. The CRC is affine in the key, so the kernel of
// its linear part over the low 24 key bits gives the colliding keys.
std::vector<FlowKey> colliding_flow_keys(int count) {
  FlowKey base = flow_key(4, 1, 0x0800, 17, 0x1000, 0);
  auto pair_of = [](const FlowKey& key) {
    uint32_t crc = flow_crc(key);
    return (crc & 0x1FF) << 9 | ((crc >> 16) & 0x1FF);
  };
  auto flipped = [&](int bit) {
    FlowKey key = base;
    key.low ^= uint64_t(1) << bit;
    return key;
  };
  uint32_t origin = pair_of(base);
  std::vector<uint32_t> low(4096, 0);
  std::vector<uint32_t> high(4096, 0);
  for (uint32_t x = 0; x < 4096; x++)
    for (int bit = 0; bit < 12; bit++)
      if ((x >> bit) & 1) {
        low[x] ^= pair_of(flipped(bit)) ^ origin;
        high[x] ^= pair_of(flipped(bit + 12)) ^ origin;
      }
  std::vector<FlowKey> keys;
  for (uint32_t x = 0; x < (1u << 24) && int(keys.size()) < count; x++) {
    if ((low[x & 0xFFF] ^ high[x >> 12]) != 0) continue;
    FlowKey key = base;
    key.low ^= x;
    keys.push_back(key);
  }
  return keys;
}

void flow_refused(Plan& plan, Scenario&) {
  std::vector<FlowKey> keys = colliding_flow_keys(21);
  long time = 1000;
  for (size_t i = 0; i < keys.size(); i++) {
    plan.flow_insert(time, keys[i], flow_priority(int(i % 4)));
    time += 16000;
    if (i + 1 == keys.size()) plan.expect(time, REG_FT_RESULT, 2);
  }
  plan.read(time + 3000, REG_IRQ_STATUS);
  plan.write(time + 6000, REG_IRQ_STATUS, 1u << 4);
  plan.read(-1, REG_FLOW_COUNT);

  // The table still forwards after the refusal
  plan.announce(0x3, time + 9000);
  plan.send(0, udp4(station_mac(1, 1), station_mac(0, 1), 64), time + 14000);
}

// TUNNEL FLOW ENTRIES
// A tunnel key holds the GRE protocol type in place of the EtherType, protocol 47 and the GRE
// key in the L4 fields. GRE that is not recognised keeps the outer EtherType and no L4 fields.
FlowKey gre_flow_key(int port, int vid, uint16_t protocol, uint32_t key) {
  return flow_key(port, vid, protocol, 47, int(key >> 16), int(key & 0xFFFF), true);
}

FlowKey plain_gre_flow_key(int port, int vid, uint16_t ethertype) { return flow_key(port, vid, ethertype, 47, 0, 0); }

// Tunnel entries that differ only in the GRE protocol type, only in the key or only in the
// tunnel bit, drops with a zero mask, and GRE of version 1, with R, behind a later fragment or
// cut short, which must miss every tunnel entry. The keys and each frame's outcome are written
// here from the flow key rules, not taken from the model's parser, and the drop and transmit
// counters are read against those outcomes as well as against the model.
void flow_tunnel(Plan& plan, Scenario&) {
  Prng& prng = plan.prng();
  const int ipv4_port = 2;  // untagged, VID 1
  const int ipv6_port = 4;  // outer VID 20
  const int station_port = 9;
  const int vid = 20;
  const uint32_t key = 0x1E5A0C3D;
  const int dropped = -1;
  const uint64_t to = station_mac(station_port, 1);

  // STATIONS
  // Port 9 is known on both VIDs, so a frame that misses every entry goes to port 9 alone.
  const unsigned announced = (1u << ipv4_port) | (1u << ipv6_port) | (1u << station_port);
  long start = plan.announce(int(announced), 0);
  FrameShape tagged = udp4(BROADCAST, to, 64);
  tagged.tags = {outer_tag(0, vid), inner_tag(0, 1)};
  plan.send(station_port, tagged, start);
  start += 2000;

  std::array<uint64_t, NUM_PORTS> transmitted{};
  for (int port = 0; port < NUM_PORTS; port++) {
    for (int sender = 0; sender < NUM_PORTS; sender++)
      if (((announced >> sender) & 1) && sender != port) transmitted[size_t(port)]++;
    if (port != station_port) transmitted[size_t(port)]++;
  }

  // ENTRIES
  struct Entry {
    FlowKey key;
    uint32_t action;
  };
  const Entry ipv4_drop = {gre_flow_key(ipv4_port, 1, 0x0800, 0), FLOW_DROP};
  const Entry entries[] = {
      {gre_flow_key(ipv4_port, 1, 0x0800, key), flow_mask(1u << 5)},
      {gre_flow_key(ipv4_port, 1, 0x86DD, key), flow_mask(1u << 6) | flow_priority(3)},
      {gre_flow_key(ipv4_port, 1, 0x0800, key ^ 0x00010000), flow_mask(1u << 7)},
      ipv4_drop,
      {plain_gre_flow_key(ipv4_port, 1, 0x0800), flow_mask(1u << 8)},
      {gre_flow_key(ipv4_port, 1, 0x6558, key), 1},  // the drop bit of earlier images
      {flow_key(ipv4_port, 1, 0x0800, 17, int(key >> 16), int(key & 0xFFFF)), FLOW_DROP},
      {gre_flow_key(ipv6_port, vid, 0x86DD, key), FLOW_DROP},
      {gre_flow_key(ipv6_port, vid, 0x0800, key), flow_mask(1u << 10)},
      {plain_gre_flow_key(ipv6_port, vid, 0x86DD), FLOW_DROP},
  };
  // Each insert is answered with the slot that the set rule gives. The tunnel bit is not
  // hashed, so the plain twin of the keyless tunnel entry lands in the same two sets.
  const int spacing = 2400;
  long time = start;
  FlowTable placement;
  std::vector<int> slots;
  for (const Entry& entry : entries) {
    plan.flow_insert(time, entry.key, entry.action, spacing);
    FlowCommandResult result = placement.insert(entry.key, entry.action);
    slots.push_back(result.slot);
    plan.expect(time + 5 * spacing, REG_FT_RESULT, uint32_t(result.slot) << 16 | uint32_t(result.refused) << 1 |
                                                        uint32_t(result.hit));
    time += 6 * spacing;
  }

  // FRAMES AND THEIR OUTCOMES
  std::array<uint64_t, NUM_PORTS> flow_drops{};
  auto send = [&](int port, const FrameShape& shape, int outcome, long at) {
    plan.send(port, shape, at, 100);
    if (outcome == dropped) flow_drops[size_t(port)]++;
    else transmitted[size_t(outcome)]++;
  };
  auto over_ipv4 = [&](int length, int ihl = 5) {
    FrameShape shape = udp4(to, station_mac(ipv4_port, 1), length);
    shape.ihl = ihl;
    return shape;
  };
  auto over_ipv6 = [&](int length, std::vector<Extension> extensions) {
    FrameShape shape = ipv6(to, station_mac(ipv6_port, 1), length, std::move(extensions));
    shape.tags = {outer_tag(1, vid), inner_tag(0, 7)};
    return shape;
  };

  // IPv4 outer header on VID 1
  std::vector<std::pair<FrameShape, int>> ipv4_frames;
  auto ipv4 = [&](const FrameShape& shape, int outcome) { ipv4_frames.push_back({shape, outcome}); };
  FrameShape shape = keyed_tunnel(over_ipv4(128), 0x0800, key, prng);
  ipv4(shape, 5);
  shape = keyed_tunnel(over_ipv4(140, 7), 0x0800, key, prng);
  shape.gre.checksum = true;
  shape.gre.sequence = true;
  ipv4(shape, 5);
  shape = keyed_tunnel(over_ipv4(128), 0x0800, key, prng);
  shape.tags = {inner_tag(3, 0)};
  ipv4(shape, 5);
  shape = keyed_tunnel(over_ipv4(96, 10), 0x0800, key, prng);
  shape.tags = {inner_tag(0, 1)};
  ipv4(shape, 5);  // key at bytes 62 to 65
  shape = keyed_tunnel(over_ipv4(100, 11), 0x0800, key, prng);
  shape.gre.checksum = true;
  ipv4(shape, 5);  // key at bytes 66 to 69
  ipv4(keyed_tunnel(over_ipv4(100, 12), 0x0800, key, prng), 5);  // header at bytes 62 to 65
  ipv4(keyed_tunnel(over_ipv4(128), 0x86DD, key, prng), 6);
  ipv4(keyed_tunnel(over_ipv4(128), 0x0800, key ^ 0x00010000, prng), 7);
  ipv4(keyed_tunnel(over_ipv4(128), 0x0800, key ^ 0x00000001, prng), station_port);
  ipv4(tunnel(over_ipv4(128), 0x0800, prng), dropped);
  const FrameShape keyless = ipv4_frames.back().first;
  shape = tunnel(over_ipv4(128), 0x0800, prng);
  shape.gre.checksum = true;
  shape.gre.sequence = true;
  ipv4(shape, dropped);
  ipv4(tunnel(over_ipv4(128), 0x86DD, prng), station_port);
  shape = keyed_tunnel(over_ipv4(128), 0x0800, key, prng);
  shape.gre.version = 1;
  ipv4(shape, 8);
  const FrameShape version_one = shape;
  shape = keyed_tunnel(over_ipv4(128), 0x0800, key, prng);
  shape.gre.routing = true;
  ipv4(shape, 8);
  shape = keyed_tunnel(over_ipv4(128), 0x0800, key, prng);
  shape.ipv4_fragment = 100;
  ipv4(shape, 8);
  ipv4(keyed_tunnel(over_ipv4(66, 11), 0x0800, key, prng), 8);  // ends inside the key
  ipv4(keyed_tunnel(over_ipv4(128), 0x6558, key, prng), dropped);
  shape = over_ipv4(128);
  shape.source_port = uint16_t(key >> 16);
  shape.destination_port = uint16_t(key & 0xFFFF);
  ipv4(shape, dropped);
  shape.protocol = 6;
  ipv4(shape, station_port);

  // IPv6 outer header with two tags
  std::vector<std::pair<FrameShape, int>> ipv6_frames;
  auto ipv6_frame = [&](const FrameShape& frame, int outcome) { ipv6_frames.push_back({frame, outcome}); };
  ipv6_frame(keyed_tunnel(over_ipv6(200, {{0, 8}, {60, 16}}), 0x86DD, key, prng), dropped);
  shape = keyed_tunnel(over_ipv6(220, {{0, 8}, {43, 24}, {44, 8}, {60, 8}}), 0x86DD, key, prng);
  shape.gre.checksum = true;
  shape.gre.sequence = true;
  ipv6_frame(shape, dropped);
  ipv6_frame(keyed_tunnel(over_ipv6(100, {}), 0x86DD, key, prng), dropped);  // header at bytes 62 to 65
  shape = keyed_tunnel(over_ipv6(200, {{0, 8}, {43, 48}}), 0x86DD, key, prng);
  shape.gre.checksum = true;
  ipv6_frame(shape, dropped);  // key at bytes 126 to 129
  ipv6_frame(keyed_tunnel(over_ipv6(160, {{60, 8}}), 0x0800, key, prng), 10);
  ipv6_frame(keyed_tunnel(over_ipv6(256, {{0, 8}, {43, 112}}), 0x0800, key, prng), 10);  // key at 186 to 189
  shape = keyed_tunnel(over_ipv6(256, {{0, 8}, {43, 112}}), 0x0800, key, prng);
  shape.gre.checksum = true;
  ipv6_frame(shape, dropped);  // key at 190 to 193, past the window
  shape = keyed_tunnel(over_ipv6(160, {{0, 8}}), 0x86DD, key, prng);
  shape.gre.version = 1;
  ipv6_frame(shape, dropped);
  shape = keyed_tunnel(over_ipv6(160, {{0, 8}}), 0x86DD, key, prng);
  shape.gre.routing = true;
  ipv6_frame(shape, dropped);
  shape = keyed_tunnel(over_ipv6(160, {{44, 8}}), 0x86DD, key, prng);
  shape.ipv6_fragment = 100;
  ipv6_frame(shape, dropped);
  ipv6_frame(keyed_tunnel(over_ipv6(160, {{0, 8}}), 0x86DD, key ^ 0x00008000, prng), station_port);
  ipv6_frame(tunnel(over_ipv6(160, {{0, 8}}), 0x86DD, prng), station_port);
  ipv6_frame(over_ipv6(160, {{0, 8}}), station_port);

  time += 2000;
  for (const auto& [frame, outcome] : ipv4_frames) send(ipv4_port, frame, outcome, time);
  for (const auto& [frame, outcome] : ipv6_frames) send(ipv6_port, frame, outcome, time);

  // COMMANDS
  // The entry written with bit 0 reads back as a drop with a zero mask, and the key registers
  // keep the tunnel bit.
  time = std::max(plan.time(ipv4_port), plan.time(ipv6_port)) + 2000;
  auto write_key = [&](const FlowKey& flow) {
    auto words = flow_key_words(flow);
    plan.write(time, REG_FT_KEY_L4, words[0]);
    plan.write(time + spacing, REG_FT_KEY_TYPE, words[1]);
    plan.write(time + 2 * spacing, REG_FT_KEY_PORT, words[2]);
    time += 3 * spacing;
  };
  auto command = [&](uint32_t operation) {
    plan.write(time, REG_FT_COMMAND, operation);
    plan.read(time + spacing, REG_FT_RESULT);
    time += 2 * spacing;
  };
  write_key(entries[5].key);
  command(1);
  plan.expect(time, REG_FT_ACTION, 0x80000000u | FLOW_DROP);
  time += spacing;

  write_key(entries[0].key);
  plan.expect(time, REG_FT_KEY_TYPE, 1u << 24 | 0x0800u << 8 | 47);
  time += spacing;
  command(1);
  plan.expect(time, REG_FT_ACTION, 0x80000000u | entries[0].action);
  time += spacing;
  write_key(flow_key(ipv4_port, 1, 0x0800, 47, int(key >> 16), int(key & 0xFFFF)));
  command(1);

  // READ BY SLOT
  // The model does not carry out a read by slot, so FT_RESULT and the loaded registers are
  // expected from the register map and the slot that the insert answered.
  auto read_slot = [&](size_t index, uint32_t l4, uint32_t type, uint32_t port_vid) {
    plan.write(time, REG_FT_COMMAND, uint32_t(slots[index]) << 16 | 4);
    plan.expect(time + spacing, REG_FT_RESULT, uint32_t(slots[index]) << 16 | 1);
    plan.expect(time + 2 * spacing, REG_FT_KEY_L4, l4);
    plan.expect(time + 3 * spacing, REG_FT_KEY_TYPE, type);
    plan.expect(time + 4 * spacing, REG_FT_KEY_PORT, port_vid);
    plan.expect(time + 5 * spacing, REG_FT_ACTION, 0x80000000u | entries[index].action);
    time += 6 * spacing;
  };
  const uint32_t gre_over_ipv4 = 0x0800u << 8 | 47;
  const uint32_t ipv4_port_vid = uint32_t(ipv4_port) << 12 | 1;
  read_slot(0, key, 1u << 24 | gre_over_ipv4, ipv4_port_vid);

  // The tunnel drop goes, and its plain twin in the same sets stays. The delete takes its key
  // from the read of the drop's slot, after a read of another entry has overwritten the key
  // registers. The drop's key is written first only because the model keeps the written key.
  write_key(ipv4_drop.key);
  read_slot(1, key, 1u << 24 | 0x86DDu << 8 | 47, ipv4_port_vid);
  read_slot(3, 0, 1u << 24 | gre_over_ipv4, ipv4_port_vid);
  command(3);
  command(1);
  send(ipv4_port, keyless, station_port, time + 4 * spacing);
  send(ipv4_port, version_one, 8, -1);
  plan.read(-1, REG_FLOW_COUNT);

  // COUNTERS
  for (int port : {ipv4_port, ipv6_port}) {
    plan.read(-1, REG_COUNTERS + 256 * port + 8 * DROP_FLOW);
    plan.read(-1, REG_COUNTERS + 256 * port + 8 * DROP_FLOW + 4);
  }
  for (int port = 0; port < NUM_PORTS; port++) {
    plan.expect(-1, REG_COUNTERS + 256 * port + 8 * DROP_FLOW, uint32_t(flow_drops[size_t(port)]));
    plan.expect(-1, REG_COUNTERS + 256 * port + 8 * TX_FRAMES, uint32_t(transmitted[size_t(port)]));
  }
}

// PULLED CABLE
// Port 3 sends a long frame whose clock is stopped on an event inside the
// core, gets its clock back 60 us after the frame's start and sends again
// once it has been held for longer than the 105 us return time.
constexpr long MICROSECOND_BYTES = 125;

GeneratedFrame& pulled_frame(Plan& plan, int port, long at, int trigger, bool walk) {
  FrameShape shape = walk ? ipv6(station_mac(port ^ 1, 1), station_mac(port, 1), 1518,
                                 {{0, 8}, {43, 72}, {60, 24}, {60, 24}})
                          : udp4(station_mac(port ^ 1, 1), station_mac(port, 1), 1518);
  if (walk) shape.tags = {outer_tag(2, 1), inner_tag(0, 33)};
  GeneratedFrame& frame = plan.send(port, shape, at);
  frame.fate = FATE_ABORTABLE;
  frame.abort_required = true;
  int index = int(&frame - &plan.frames(port)[0]);
  plan.act(at, trigger, port, 0, uint32_t(index));
  long restart = at + 60 * MICROSECOND_BYTES;
  plan.act(restart, ACTION_RX_CLOCK_START, port, 0, 0);
  plan.resume(port, restart);
  return frame;
}

void after_return(Plan& plan, int port) {
  long at = plan.time(port) + 150 * MICROSECOND_BYTES;
  GeneratedFrame& first = plan.send(port, udp4(station_mac(port ^ 1, 1), station_mac(port, 1), 129), at);
  first.clock_restart = 1;
  for (int k = 0; k < 5; k++) plan.send(port, udp4(station_mac(port ^ 1, 1), station_mac(port, 1), 64 + 61 * k));
}

void background(Plan& plan, unsigned ports, long start, int frames, bool worst_case) {
  Prng& prng = plan.prng();
  for (int port = 0; port < NUM_PORTS; port++) {
    if (!((ports >> port) & 1)) continue;
    for (int k = 0; k < frames; k++) {
      FrameShape shape = worst_case && k % 2 ? mixed_ipv6(prng, station_mac(port ^ 1, 1), station_mac(port, 1), 65)
                                             : udp4(station_mac(port ^ 1, 1), station_mac(port, 1), 65);
      if (!worst_case) shape.length = prng.range(64, 600);
      plan.send(port, shape, k == 0 ? start : -1);
    }
  }
}

void pulled_cable(Plan& plan, int trigger, bool walk, unsigned pulled, bool worst_case) {
  long start = plan.announce(ALL_PORTS, 0);
  background(plan, ALL_PORTS & ~pulled, start, worst_case ? 400 : 120, worst_case);
  for (int port = 0; port < NUM_PORTS; port++) {
    if (!((pulled >> port) & 1)) continue;
    plan.send(port, udp4(station_mac(port ^ 1, 1), station_mac(port, 1), 300), start);
    pulled_frame(plan, port, plan.time(port) + 200, trigger, walk);
    after_return(plan, port);
  }
  plan.read(-1, REG_PORT_CLOCK_STATUS);
  plan.read_counters(pulled);
}

// Cells of one port meet in consecutive slots only when both are complete,
// no other port has a cell ready, and the round-robin arbiter comes back to
// the port. A 65-byte frame completes its two cells one core cycle apart, or
// six when its first word went to lane 0, because its last word then waits
// for the port's next turn on that lane. The pair is held by one 64-byte
// frame from each other port, in arbiter order from the pair's port and one
// core cycle (8/5 byte times) apart, which is the step of the segmenter's
// lane ring from one port to the next. Every port of the block then sees the
// same ring phase and completes its cell one cycle after the previous one,
// while the arbiter takes one every two cycles. A 64-byte frame of the pair's
// port just before makes that port the last of the round, so the pair's
// first cell waits for the whole block and its second cell follows it. The
// block must lead the pair by enough that its first cell completes before
// the pair's, and by little enough that the 1,518-byte frame behind the pair
// has its first cell in the receive FIFO at the stop. One idle byte ahead of
// that frame, which the MAC accepts, widens the range.
//
// A cell that starts in lane 1 ends in lane 0 and completes five cycles
// late. When the block's ring phase lies on that step, some of its ports are
// late, the arbiter passes them and one of them takes the slot after the
// pair. Two more attempts, on ports 9 and 0, are placed a whole number of
// 96-byte ring periods later with the block turned by six and by nine ports,
// so that their blocks lie half and a quarter of a ring from the first one's
// and a quarter from each other, and at most one of them can meet the step.
// They keep a lead of 10 byte times whatever the offset, because their
// blocks lack the ports already stopped and end two cycles earlier for each,
// which lowers the longest lead that still has the long frame's first cell
// in the FIFO. An attempt that misses is stopped in its long frame all the
// same, so every frame has one outcome.
long pair_offset = 10;

void back_to_back_attempt(Plan& plan, int port, long pair_start, long offset, unsigned skipped) {
  uint64_t to = station_mac(port ^ 1, 2);  // never a source, so the frames here are flooded
  uint64_t from = station_mac(port, 1);
  plan.send(port, udp4(to, from, 64), pair_start - 300);
  GeneratedFrame& pair = plan.send(port, udp4(to, from, 65), pair_start);
  int index = int(&pair - &plan.frames(port)[0]);
  plan.act(pair_start, ACTION_STOP_BACK_TO_BACK, port, 0, uint32_t(index));
  GeneratedFrame& cut = plan.send(port, udp4(to, from, 1518), -1, -11);
  cut.fate = FATE_ABORTABLE;
  cut.abort_required = true;

  for (int turn = 0; turn < NUM_PORTS - 1; turn++) {
    int other = (port + 1 + turn) % NUM_PORTS;
    if ((skipped >> other) & 1) continue;
    plan.send(other, udp4(station_mac(other ^ 1, 2), station_mac(other, 1), 64),
              pair_start - offset + 8 * turn / 5);
  }

  long restart = pair_start + 60 * MICROSECOND_BYTES;
  plan.act(restart, ACTION_RX_CLOCK_START, port, 0, 0);
  plan.resume(port, restart);
}

void pulled_back_to_back(Plan& plan, Scenario&) {
  const int attempt_ports[] = {3, 9, 0};
  unsigned pulled = 0;
  long pair_start = 0;
  for (int attempt = 0; attempt < 3; attempt++) {
    int port = attempt_ports[attempt];
    pair_start = 400 + attempt * 13 * 96;
    back_to_back_attempt(plan, port, pair_start, attempt == 0 ? pair_offset : 10, pulled);
    pulled |= 1u << port;
  }

  long start = plan.announce(ALL_PORTS & ~pulled, pair_start + 400);
  background(plan, ALL_PORTS & ~pulled, start, 90, false);
  for (int port = 0; port < NUM_PORTS; port++)
    if ((pulled >> port) & 1) after_return(plan, port);
  plan.read(-1, REG_PORT_CLOCK_STATUS);
  plan.read_counters(pulled);
}

// One port at 25 MHz for the whole run is held off and reported, and its
// frames are never seen.
void clock_25mhz(Plan& plan, Scenario& scenario) {
  const int slow = 6;
  scenario.clock_mhz[slow] = 25;
  long start = plan.announce(ALL_PORTS & ~(1u << slow), 0);
  background(plan, ALL_PORTS & ~(1u << slow), start, 60, false);
  for (int k = 0; k < 10; k++) {
    GeneratedFrame& frame = plan.send(slow, udp4(station_mac(slow ^ 1, 1), station_mac(slow, 1), 200), start);
    frame.fate = FATE_UNSEEN;
  }
  plan.read(-1, REG_PORT_CLOCK_STATUS);
  plan.read_counters(1u << slow);
}

// RESETS
// A soft reset bit is held for 2 us. Frames that a held receive port would
// meet are left out, so that every outcome is exact.
void soft_reset(Plan& plan, long at, uint32_t bits) {
  plan.write(at, REG_SOFT_RESET, bits);
  plan.write(at + 2 * MICROSECOND_BYTES, REG_SOFT_RESET, 0);
}

void reset_tx_alone(Plan& plan, Scenario&) {
  long start = plan.announce(ALL_PORTS, 0);
  for (int port = 0; port < NUM_PORTS; port++)
    for (int k = 0; k < 30; k++)
      plan.send(port, udp4(station_mac((port + 1) % NUM_PORTS, 1), station_mac(port, 1), k % 2 ? 1518 : 65),
                k == 0 ? start : -1);
  soft_reset(plan, start + 40 * MICROSECOND_BYTES, 1u << 1);
  plan.read_counters(ALL_PORTS);
}

// Port 2 sends 1,500-byte frames one at a time to the station on port 7,
// and transmit resets are placed in them from their start on port 7's pins:
// in mid-frame, in the byte time of the last byte, and in the byte time
// after it, which leaves the frame whole. A reset lands only on every fifth
// tx_clk edge, so a placement at the frame's end waits for a frame that
// starts in the right fifth of the mgmt_clk period. Up to 39 idle bytes on
// top of the spacing spread the starts over that period, and frames that no
// placement takes are sent whole. The placements in mid-frame come first,
// because each one gives the testbench the delay at one more core_clk
// phase. With this spacing the next frame arrives only after the reset has
// landed, so no other frame is in the transmit FIFO when a reset lands.
void tx_reset_counters(Plan& plan, Scenario&) {
  const int from = 2;
  const int to = 7;
  const int length = 1500;
  const int frames = 80;
  const long spacing = 3000;
  long start = plan.announce((1u << from) | (1u << to), 0);
  long at = start;
  for (int k = 0; k < frames; k++) {
    plan.send(from, udp4(station_mac(to, 1), station_mac(from, 1), length), at);
    at += spacing + plan.prng().range(0, 39);
  }

  for (int carried : {700, 300, 1200, 64, length - 1, length - 1, length, length - 1, length - 1})
    plan.act(start, ACTION_TX_RESET_ON_PINS, to, length, uint32_t(carried));
  plan.act(-1, ACTION_TX_COUNTERS_AT_PINS, to);
}

// The port's bit is set in the middle of a long frame and cleared after that
// frame's end. The next frame waits on the pins until the port leaves reset
// and reaches the MAC in its first cycle, before the MAC has seen the line
// idle, so it is skipped whole and not counted.
void reset_rx_port_alone(Plan& plan, Scenario&) {
  const int port = 4;
  uint64_t to = station_mac(port ^ 1, 1);
  uint64_t from = station_mac(port, 1);
  long start = plan.announce(ALL_PORTS, 0);
  background(plan, ALL_PORTS & ~(1u << port), start, 150, false);
  plan.send(port, udp4(to, from, 300), start);
  GeneratedFrame& cut = plan.send(port, udp4(to, from, 1518), -1);
  cut.fate = FATE_ABORTABLE;
  long at = plan.time(port) - 800;
  long clear = plan.time(port) + 2 * MICROSECOND_BYTES;
  plan.write(at, REG_SOFT_RESET, 1u << (16 + port));
  plan.write(clear, REG_SOFT_RESET, 0);

  GeneratedFrame& first = plan.send(port, udp4(to, from, 200), clear - MICROSECOND_BYTES);
  first.at_release = true;
  first.fate = FATE_UNSEEN;
  after_return(plan, port);
  plan.read_counters(1u << port);
}

// Four ports send port 0 more than it can send on, so its queue holds a
// backlog, and every port is in the middle of a long frame when the core is
// reset. Each port's frame before that one ends at least 3 us ahead of the
// reset, beyond the 2 us in which its decision and counts are taken, so it is
// switched and then lost with the queues. The long frames and those sent
// while the ports are held are discarded whole and never counted. Ports 6
// and 7 hold a frame on the pins until they leave reset, so that it reaches
// the MAC in its first cycle and is skipped.
void reset_core_alone(Plan& plan, Scenario&) {
  long start = plan.announce(ALL_PORTS, 0);
  background(plan, ALL_PORTS, start, 20, false);
  for (int port = 2; port <= 5; port++)
    for (int k = 0; k < 5; k++) plan.send(port, udp4(station_mac(0, 1), station_mac(port, 1), 1518));
  long busy = 0;
  for (int port = 0; port < NUM_PORTS; port++) busy = std::max(busy, plan.time(port));
  long at = busy + 10 * MICROSECOND_BYTES;

  Prng& prng = plan.prng();
  for (int port = 0; port < NUM_PORTS; port++) {
    uint64_t to = station_mac((port + 1) % NUM_PORTS, 1);
    uint64_t from = station_mac(port, 1);
    GeneratedFrame& cut = plan.send(port, udp4(to, from, 1518), at - 4 * MICROSECOND_BYTES - 50 * port);
    cut.fate = FATE_UNSEEN;
    for (int k = 0; k < 3; k++) {
      GeneratedFrame& held = plan.send(port, udp4(to, from, prng.range(64, 600)));
      held.fate = FATE_UNSEEN;
    }
    if (port == 6 || port == 7) {
      GeneratedFrame& first = plan.send(port, udp4(to, from, 300), at + 60 * MICROSECOND_BYTES);
      first.at_release = true;
      first.fate = FATE_UNSEEN;
    }
  }
  soft_reset(plan, at, 1u << 0);
  plan.expect(at + 2 * MICROSECOND_BYTES, REG_FREE_CELLS, 0);

  // Ports return 105 us after the core is ready, and learn again. Their
  // clocks keep running, so each gap counts from the port's last frame.
  long again = at + 250 * MICROSECOND_BYTES;
  long resumed = plan.announce(ALL_PORTS, again);
  background(plan, ALL_PORTS, resumed, 20, false);
  plan.read_counters(0x43);
}

void spi_during_core_reset(Plan& plan, Scenario&) {
  long start = plan.announce(0x3, 0);
  long at = start + 5 * MICROSECOND_BYTES;
  plan.write(at, REG_SOFT_RESET, 1);
  plan.expect(at + 1000, REG_FREE_CELLS, 0);
  plan.act(at + 2000, ACTION_SPI_WRITE, 1, REG_PORT_PCP_MAP, 0);  // answered not ready, no effect
  plan.expect(at + 3000, REG_DEVICE_ID, DEVICE_ID_VALUE);
  plan.write(at + 4000, REG_SOFT_RESET, 0);
  plan.expect(at + 4000 + 100 * MICROSECOND_BYTES, REG_PORT_PCP_MAP, 0xFA50);
  plan.read(at + 4000 + 100 * MICROSECOND_BYTES, REG_ADDRESS_COUNT);
}

// Two reads are served during the 50 us unlock. The third completes its
// address phase in the first mgmt_clk cycle after the core reset ends, about
// 10 us after the lock returns, while the core initialises.
void spi_during_pll_unlock(Plan& plan, Scenario&) {
  long start = plan.announce(0x3, 0);
  long at = start + 5 * MICROSECOND_BYTES;
  plan.act(at, ACTION_PLL_UNLOCK, 0, 0, 50000);
  plan.expect(at + 500, REG_FREE_CELLS, 0);
  plan.expect(at + 1000, REG_DEVICE_ID, DEVICE_ID_VALUE);
  plan.act(at + 1100, ACTION_SPI_AT_CORE_RESET_END, 0, REG_FREE_CELLS, 0);
  plan.read(at + 200 * MICROSECOND_BYTES, REG_FREE_CELLS);
  long again = at + 300 * MICROSECOND_BYTES;
  for (int port : {0, 1}) plan.resume(port, again);
  plan.announce(0x3, again);
}

// A management reset between the key writes and the command of an insert.
// The core is reset with it, so the table ends empty until a whole insert.
// The first transfer after the reset has CS_N falling in the first mgmt_clk
// cycle, which the slave cannot tell from a transfer already under way, so
// its write of IRQ_ENABLE is ignored.
void mgmt_reset_mid_table_write(Plan& plan, Scenario&) {
  FlowKey key = flow_key(1, 1, 0x0800, 17, 0x4000, 0x0800);
  long at = 1000;
  auto words = flow_key_words(key);
  plan.write(at, REG_FT_KEY_L4, words[0]);
  plan.write(at + 3000, REG_FT_KEY_TYPE, words[1]);
  plan.write(at + 6000, REG_SOFT_RESET, 1u << 31);
  plan.act(at + 6100, ACTION_SPI_AT_MGMT_RESET_END, 0, REG_IRQ_ENABLE, 0x1F);
  plan.expect(at + 6200, REG_IRQ_ENABLE, 0);
  plan.read(at + 300 * MICROSECOND_BYTES, REG_FLOW_COUNT);
  plan.flow_insert(at + 320 * MICROSECOND_BYTES, key, FLOW_DROP);
  plan.read(-1, REG_FLOW_COUNT);
}

void spi_back_to_back_reads(Plan& plan, Scenario&) {
  long start = plan.announce(ALL_PORTS, 0);
  long at = start + 10 * MICROSECOND_BYTES;
  for (int round = 0; round < 4; round++)
    for (int address : {REG_FREE_CELLS, REG_FREE_FRAMES, REG_SHARED_FREE, REG_ADDRESS_COUNT, REG_FLOW_COUNT,
                        REG_LEARN_REFUSED, REG_PORT_CLOCK_STATUS})
      plan.read(at, address);
  for (int port = 0; port < NUM_PORTS; port++) {
    plan.read(at, REG_COUNTERS + 256 * port + 8 * RX_FRAMES);
    plan.read(at, REG_COUNTERS + 256 * port + 8 * RX_FRAMES + 4);
  }
}

// Four 64-byte frames end together and go to one idle port, so their
// counter updates and picks fall in consecutive slots.
void counters_back_to_back(Plan& plan, Scenario&) {
  long start = plan.announce(ALL_PORTS, 0);
  for (int round = 0; round < 8; round++)
    for (int port = 0; port < 4; port++)
      plan.send(port, udp4(station_mac(5, 1), station_mac(port, 1), 64), start + 400L * round);
  plan.read_counters(0x3F);
}

void pool_exhausted(Plan& plan, Scenario& scenario) {
  scenario.threshold_shift = 3;
  scenario.cuts_allowed = true;
  long start = plan.announce(ALL_PORTS, 0);
  for (int port = 1; port < NUM_PORTS; port++)
    for (int k = 0; k < 40; k++) plan.send(port, udp4(station_mac(0, 1), station_mac(port, 1), 1518), k == 0 ? start : -1);
}

// ADDRESS TABLE COMMANDS
// Register accesses back to back. A write is placed so that its transfer
// starts at the cursor, and its time is that of its last data bit.
class SpiSequence {
 public:
  SpiSequence(Plan& plan, long start) : plan_(plan), time_(start) {}
  long write(int address, uint32_t data) {
    long at = time_ + 2330;
    plan_.write(at, address, data);
    time_ += 2420;
    return at;
  }
  void read(int address) {
    plan_.read(time_, address);
    time_ += 2760;
  }
  void expect(int address, uint32_t data) {
    plan_.expect(time_, address, data);
    time_ += 2760;
  }
  void wait_until(long at) { time_ = std::max(time_, at); }
  long time() const { return time_; }

 private:
  Plan& plan_;
  long time_;
};

struct Probe {
  long at;
  int port;
  FrameShape shape;
};

bool sets_meet(uint64_t mac, const std::vector<uint64_t>& others) {
  uint32_t crc = address_crc(1, mac);
  for (uint64_t other : others) {
    uint32_t other_crc = address_crc(1, other);
    if (address_hash_a(crc) == address_hash_a(other_crc) || address_hash_b(crc) == address_hash_b(other_crc))
      return true;
  }
  return false;
}

// Every AT_COMMAND operation over SPI while all twelve ports send at line
// rate. A static entry forwards as written and is not moved by a learn, an
// update moves it, and a delete makes its address unknown again. Seventeen
// keys of one set pair fill both sets and the stash, and the last is
// refused. Frames that meet a command's key are kept 15 us away from the
// command, beyond the 2 us in which the order is free.
void address_commands(Plan& plan, Scenario&) {
  Prng& prng = plan.prng();
  long start = plan.announce(ALL_PORTS, 0);
  std::vector<uint64_t> stations;
  for (int port = 0; port < NUM_PORTS; port++) stations.push_back(station_mac(port, 1));

  // Slots of the announced stations, learned in port order into an empty table
  AddressTable learned;
  for (int port = 0; port < NUM_PORTS; port++) learned.learn(1, stations[size_t(port)], port);
  const int looked_up = 3;
  int station_slot = learned.command(1, 1, stations[looked_up], false, 0, 0).slot;

  // Keys whose sets no station uses
  uint64_t fixed = 0x02CC00000010ull;
  while (sets_meet(fixed, stations)) fixed++;
  std::vector<uint64_t> crowd;
  for (uint64_t base = 0x02BB00000000ull;; base += 0x01000000ull) {
    crowd = colliding_stations(17, base);
    std::vector<uint64_t> taken = stations;
    taken.push_back(fixed);
    if (!sets_meet(crowd[0], taken)) break;
  }

  auto high_of = [](uint64_t mac) { return 1u << 16 | uint32_t(mac >> 32); };
  auto low_of = [](uint64_t mac) { return uint32_t(mac & 0xFFFFFFFF); };
  const long settle = 15 * MICROSECOND_BYTES;
  std::vector<Probe> probes;
  auto toward = [&](long at, uint64_t destination, int length) {
    probes.push_back({at, 2, udp4(destination, station_mac(2, 1), length)});
  };

  SpiSequence spi(plan, start + 10 * MICROSECOND_BYTES);

  // Lookup of a learned station, then a read of its slot and of an empty one
  spi.write(REG_AT_MAC_LOW, low_of(stations[looked_up]));
  spi.write(REG_AT_MAC_HIGH, high_of(stations[looked_up]));
  spi.write(REG_AT_COMMAND, 1);
  spi.read(REG_AT_RESULT);
  spi.read(REG_AT_DATA);
  spi.write(REG_AT_COMMAND, uint32_t(station_slot) << 16 | 4);
  for (int address : {REG_AT_MAC_LOW, REG_AT_MAC_HIGH, REG_AT_DATA, REG_AT_RESULT}) spi.read(address);
  spi.write(REG_AT_COMMAND, 8199u << 16 | 4);
  for (int address : {REG_AT_RESULT, REG_AT_DATA, REG_AT_MAC_LOW}) spi.read(address);

  // Static entry on port 9, frames to it and one from it on port 4
  spi.write(REG_AT_MAC_LOW, low_of(fixed));
  spi.write(REG_AT_MAC_HIGH, high_of(fixed));
  spi.write(REG_AT_DATA, 1u << 8 | 9);
  long written = spi.write(REG_AT_COMMAND, 2);
  spi.read(REG_AT_RESULT);
  toward(written + settle, fixed, 64);
  toward(written + settle + 400, fixed, 300);
  probes.push_back({written + settle + 1200, 4, udp4(station_mac(5, 1), fixed, 64)});
  toward(written + 2 * settle + 1200, fixed, 128);
  spi.wait_until(written + 3 * settle + 1200);
  spi.write(REG_AT_COMMAND, 1);
  spi.read(REG_AT_RESULT);
  spi.read(REG_AT_DATA);

  // A write of the present key moves it to port 10
  spi.write(REG_AT_DATA, 1u << 8 | 10);
  long moved = spi.write(REG_AT_COMMAND, 2);
  spi.read(REG_AT_RESULT);
  toward(moved + settle, fixed, 64);
  spi.wait_until(moved + 2 * settle);
  spi.write(REG_AT_COMMAND, 1);
  spi.read(REG_AT_DATA);

  // Delete, after which the address is flooded, then a lookup and a delete that miss
  long deleted = spi.write(REG_AT_COMMAND, 3);
  spi.read(REG_AT_RESULT);
  toward(deleted + settle, fixed, 64);
  spi.wait_until(deleted + 2 * settle);
  spi.write(REG_AT_COMMAND, 1);
  spi.read(REG_AT_RESULT);
  spi.read(REG_AT_DATA);
  spi.write(REG_AT_COMMAND, 3);
  spi.read(REG_AT_RESULT);

  // An undefined operation leaves AT_RESULT as it was
  spi.write(REG_AT_COMMAND, 7);
  spi.read(REG_AT_RESULT);

  // Both sets and the stash fill, and the seventeenth write is refused
  spi.write(REG_AT_MAC_HIGH, high_of(crowd[0]));
  spi.write(REG_AT_DATA, 11);
  long filled = 0;
  for (size_t i = 0; i < crowd.size(); i++) {
    spi.write(REG_AT_MAC_LOW, low_of(crowd[i]));
    filled = spi.write(REG_AT_COMMAND, 2);
    if (i == 0 || i == 8 || i + 1 == crowd.size()) spi.read(REG_AT_RESULT);
  }
  toward(filled + settle, crowd[9], 64);

  // Traffic on every port until the last command, probes in their places
  long end = std::max(spi.time(), probes.back().at) + 2000;
  for (int port = 0; port < NUM_PORTS; port++) {
    auto fill = [&](long until) {
      while (plan.time(port) < until) {
        FrameShape shape = udp4(station_mac(port ^ 1, 1), station_mac(port, 1), prng.range(64, 600));
        plan.send(port, shape, plan.time(port) < start ? start : -1);
      }
    };
    for (const Probe& probe : probes) {
      if (probe.port != port) continue;
      fill(probe.at - 700);
      plan.send(port, probe.shape, probe.at);
    }
    fill(end);
  }
}

// A core read while the PLL has lost lock on a disturbed reference. The
// stopped core_clk leaves core_ready high in the management domain, so the
// bridge waits for an acknowledge that never comes and times out.
void core_access_timeout(Plan& plan, Scenario&) {
  long start = plan.announce(0x3, 0);
  long at = start + 10 * MICROSECOND_BYTES;
  plan.write(at, REG_IRQ_ENABLE, 1u << 3);
  plan.act(at + 500, ACTION_REFERENCE_WANDER, 0, 0, 40000);
  plan.act(at + 625, ACTION_SPI_READ_TIMED_OUT, 0, REG_FREE_CELLS, 0);
  plan.read(at + 7000, REG_IRQ_STATUS);
  plan.write(at + 12500, REG_IRQ_STATUS, (1u << 3) | (1u << 0));
  plan.read(at + 12600, REG_IRQ_STATUS);
  plan.read(at + 250 * MICROSECOND_BYTES, REG_FREE_CELLS);
  long again = at + 300 * MICROSECOND_BYTES;
  for (int port : {0, 1}) plan.resume(port, again);
  plan.announce(0x3, again);
}

// A core soft reset ended by an SPI write, with a core read in the next
// transfer. The read reaches the bridge about 8.4 us after the release,
// while the core still initialises. Once the core is ready its registers
// read their reset values.
void core_reset_spi_release(Plan& plan, Scenario&) {
  long start = plan.announce(0x3, 0);
  long at = start + 10 * MICROSECOND_BYTES;
  plan.write(at, REG_SOFT_RESET, 1);
  plan.expect(at + 1000, REG_FREE_CELLS, 0);
  plan.act(at + 4000, ACTION_SPI_AFTER_CORE_RELEASE, 0, REG_FREE_CELLS, 0);
  plan.read(at + 200 * MICROSECOND_BYTES, REG_FREE_CELLS);

  SpiSequence spi(plan, at + 200 * MICROSECOND_BYTES + 2800);
  spi.expect(REG_SWITCH_CONFIG, 0);
  spi.expect(REG_AGING_TIME, 300);
  spi.expect(REG_PORT_CONTROL + 16 * 5, 0x11);
  spi.write(REG_PORT_CONTROL + 16 * 5, 0x11);
  spi.write(REG_FT_COMMAND, 1);
  spi.read(REG_FT_RESULT);
  spi.write(REG_FT_COMMAND, 4);
  spi.expect(REG_FT_ACTION, 0);
  spi.expect(REG_FT_KEY_PORT, 0);
  long again = at + 300 * MICROSECOND_BYTES;
  for (int port : {0, 1}) plan.resume(port, again);
  plan.announce(0x3, again);
}

// BRING-UP
// The settings and the flow entries are written over SPI during the
// bring-up, before the receive ports are let go. Port 10 is disabled, port 2
// takes priority 2 by default and port 5 does not forward to port 7. Frames
// of port 1 meet a drop and a priority entry and those of port 4 a
// replacement mask, and port 3 loses its receive clock in a long frame.
void bring_up(Plan& plan, Scenario& scenario) {
  const int disabled = 10;
  const int pulled = 3;
  scenario.config[disabled].enable = false;
  scenario.config[2].default_priority = 2;
  scenario.config[5].forward_mask &= uint16_t(~(1u << 7));

  auto flow_frame = [](int port, int destination_port) {
    FrameShape shape = udp4(station_mac(port ^ 1, 1), station_mac(port, 1), 200);
    shape.destination_port = uint16_t(destination_port);
    return shape;
  };
  struct Entry {
    int port;
    int destination_port;
    uint32_t action;
  };
  const Entry entries[] = {{1, 100, FLOW_DROP}, {1, 200, flow_priority(3)}, {4, 300, flow_mask((1u << 6) | (1u << 7))}};
  for (const Entry& entry : entries) {
    Prng copy(11);
    GeneratedFrame probe;
    probe.bytes = build_frame(flow_frame(entry.port, entry.destination_port), copy);
    classify_frame(probe);
    scenario.flows.push_back({key_of_frame(probe, entry.port, scenario.config[size_t(entry.port)]), entry.action});
  }

  long start = plan.announce(ALL_PORTS & ~(1u << disabled), 0);

  // Flow hits ahead of each port's own traffic, and one frame of each port that hits nothing
  for (int round = 0; round < 3; round++) {
    for (int destination_port : {100, 200, 500}) plan.send(1, flow_frame(1, destination_port), start, 100);
    for (int destination_port : {300, 500}) plan.send(4, flow_frame(4, destination_port), start, 100);
  }

  // The disabled port, and port 5 toward the port outside its mask
  for (int k = 0; k < 3; k++) {
    plan.send(disabled, udp4(station_mac(11, 1), station_mac(disabled, 1), 64 + 100 * k), start, 200);
    plan.send(5, udp4(station_mac(7, 1), station_mac(5, 1), 64 + 100 * k), start, 200);
  }
  plan.send(5, udp4(BROADCAST, station_mac(5, 1), 128), -1, 200);

  unsigned busy = ALL_PORTS & ~((1u << disabled) | (1u << pulled) | (1u << 11));
  background(plan, busy, start, 40, false);
  for (int k = 0; k < 20; k++) {
    int length = plan.prng().range(64, 600);
    plan.send(11, udp4(station_mac(9, 1), station_mac(11, 1), length), k == 0 ? start : -1, line_gap(length, 50));
  }

  plan.send(pulled, udp4(station_mac(pulled ^ 1, 1), station_mac(pulled, 1), 300), start);
  pulled_frame(plan, pulled, plan.time(pulled) + 200, ACTION_STOP_FIRST_CELL, false);
  after_return(plan, pulled);

  const std::pair<int, int> counters[] = {{pulled, RX_ABORTS}, {1, DROP_FLOW}, {disabled, DROP_MASKED}, {5, DROP_MASKED}};
  for (const auto& [port, counter] : counters) {
    plan.read(-1, REG_COUNTERS + 256 * port + 8 * counter);
    plan.read(-1, REG_COUNTERS + 256 * port + 8 * counter + 4);
  }
  plan.read(-1, REG_IRQ_STATUS);
}

struct ScenarioEntry {
  std::function<void(Plan&, Scenario&)> build;
  uint16_t congested_mask;
};

const std::map<std::string, ScenarioEntry>& scenario_table() {
  static const std::map<std::string, ScenarioEntry> table = {
      {"smoke", {[](Plan& p, Scenario&) { smoke(p); }, 0}},
      {"mixed_errors", {[](Plan& p, Scenario&) { mixed_errors(p); }, 0}},
      {"same_port_back_to_back", {[](Plan& p, Scenario&) { same_port_back_to_back(p); }, 0}},
      {"worst_case_mix", {[](Plan& p, Scenario&) { worst_case_mix(p, 40); }, 0}},
      {"broadcast_read_count", {[](Plan& p, Scenario&) { broadcast_read_count(p); }, 0}},
      {"incast_protected", {[](Plan& p, Scenario&) { incast_protected(p); }, 1 << 0}},
      {"single_queue_incast", {[](Plan& p, Scenario&) { single_queue_incast(p); }, 1 << 0}},
      {"fragments_all_ports", {[](Plan& p, Scenario&) { fragments_all_ports(p); }, 0}},
      {"stream_alone", {[](Plan& p, Scenario&) { stream_alone(p); }, 0}},
      {"congestion_threshold", {[](Plan& p, Scenario&) { congestion_threshold(p); }, (1 << 8) | (1 << 9)}},
      {"priority_tagged_hosts", {[](Plan& p, Scenario&) { priority_tagged_hosts(p); }, 0}},
      {"learn_same_set", {[](Plan& p, Scenario& s) { learn_same_set(p, s); }, 0}},
      {"ipv6_window_edge", {[](Plan& p, Scenario&) { ipv6_window_edge(p); }, 0}},
      {"frame_number_threshold", {[](Plan& p, Scenario&) { frame_number_threshold(p); }, 1 << 0}},
      {"frame_numbers_shared", {[](Plan& p, Scenario& s) { frame_numbers_shared(p, s); }, 0x7}},
      {"masked_unicast", {[](Plan& p, Scenario& s) { masked_unicast(p, s); }, 0}},
      {"tx_backpressure", {[](Plan& p, Scenario&) { tx_backpressure(p); }, 1 << 11}},
      {"line_rate_65", {[](Plan& p, Scenario&) { line_rate_65(p, 20000); }, 0}},
      {"clock_offset_onset", {clock_offset_onset, 1 << 1}},
      {"line_rate_full", {[](Plan& p, Scenario& s) { line_rate_full(p, s, 20000); }, 0}},
      {"pool_exhausted", {pool_exhausted, 1 << 0}},
      {"flow_fill", {flow_fill, 0}},
      {"flow_one_bit", {flow_one_bit, 0}},
      {"flow_actions", {flow_actions, 0}},
      {"flow_refused", {flow_refused, 0}},
      {"flow_tunnel", {flow_tunnel, 0}},
      {"address_commands", {address_commands, 0}},
      {"core_access_timeout", {core_access_timeout, 0}},
      {"core_reset_spi_release", {core_reset_spi_release, 0}},
      {"pulled_cable_first_cell", {[](Plan& p, Scenario&) { pulled_cable(p, ACTION_STOP_FIRST_CELL, false, 1 << 3, false); }, 0}},
      {"pulled_cable_between_beats", {[](Plan& p, Scenario&) { pulled_cable(p, ACTION_STOP_BETWEEN_BEATS, false, 1 << 3, false); }, 0}},
      {"pulled_cable_last_cell", {[](Plan& p, Scenario&) { pulled_cable(p, ACTION_STOP_LAST_CELL, false, 1 << 3, false); }, 0}},
      {"pulled_cable_back_to_back", {pulled_back_to_back, 0}},
      {"pulled_cable_ipv6_walk", {[](Plan& p, Scenario&) { pulled_cable(p, ACTION_STOP_IPV6_WALK, true, 1 << 3, false); }, 0}},
      {"pulled_cable_two_ports", {[](Plan& p, Scenario&) { pulled_cable(p, ACTION_STOP_FIRST_CELL, false, (1 << 3) | (1 << 8), false); }, 0}},
      {"pulled_cable_all_ports", {[](Plan& p, Scenario&) { pulled_cable(p, ACTION_STOP_LAST_CELL, false, 1 << 3, true); }, 0}},
      {"clock_25mhz", {clock_25mhz, 0}},
      {"reset_tx_alone", {reset_tx_alone, 0}},
      {"tx_reset_counters", {tx_reset_counters, 0}},
      {"reset_rx_port_alone", {reset_rx_port_alone, 0}},
      {"reset_core_alone", {reset_core_alone, 0}},
      {"spi_during_core_reset", {spi_during_core_reset, 0}},
      {"spi_during_pll_unlock", {spi_during_pll_unlock, 0}},
      {"mgmt_reset_mid_table_write", {mgmt_reset_mid_table_write, 0}},
      {"spi_back_to_back_reads", {spi_back_to_back_reads, 0}},
      {"counters_back_to_back", {counters_back_to_back, 1 << 5}},
      {"bring_up", {bring_up, 0}},
  };
  return table;
}

}  // namespace

const std::vector<std::string>& scenario_names() {
  static const std::vector<std::string> names = [] {
    std::vector<std::string> list;
    for (const auto& entry : scenario_table()) list.push_back(entry.first);
    return list;
  }();
  return names;
}

void set_pair_offset(int byte_times) { pair_offset = byte_times; }

bool build_scenario(const std::string& name, uint32_t seed, Scenario& scenario) {
  auto found = scenario_table().find(name);
  if (found == scenario_table().end()) return false;

  scenario = Scenario();
  scenario.name = name;
  uint64_t name_hash = 0xCBF29CE484222325ull;
  for (char c : name) name_hash = (name_hash ^ uint8_t(c)) * 0x100000001B3ull;
  Prng prng(name_hash ^ seed);

  for (int port = 0; port < NUM_PORTS; port++) {
    scenario.config[size_t(port)] = port_config_default(port);
    scenario.clock_ppm_tenths[size_t(port)] = prng.range(-1000, 1000);
  }
  scenario.congested_mask = found->second.congested_mask;

  Plan plan(scenario, prng);
  found->second.build(plan, scenario);

  // Reads at quiescence that every scenario makes
  for (int address : {REG_FREE_CELLS, REG_FREE_FRAMES, REG_SHARED_FREE, REG_ADDRESS_COUNT, REG_FLOW_COUNT,
                      REG_LEARN_REFUSED, REG_PORT_CLOCK_STATUS})
    plan.read(-1, address);
  std::stable_sort(scenario.actions.begin(), scenario.actions.end(),
                   [](const ScheduledAction& a, const ScheduledAction& b) {
                     if ((a.time_ns < 0) != (b.time_ns < 0)) return b.time_ns < 0;
                     return a.time_ns < b.time_ns;
                   });
  return true;
}

}  // namespace switch_model
