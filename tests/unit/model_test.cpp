#include <cstdio>
#include <cstdlib>
#include <algorithm>
#include <cmath>
#include <cstring>
#include <fstream>
#include <map>
#include <sstream>

#include "switch_model.h"
#include "switch_model_dpi.h"

using namespace switch_model;

namespace {

// CASE FILE READING
struct Line {
  std::string file;
  int number = 0;
  std::vector<std::string> words;
};

struct Outcome {
  bool ok = true;
  std::string detail;
  void fail(const std::string& text) {
    if (ok) detail = text;
    ok = false;
  }
};

uint64_t number(const std::string& text) { return strtoull(text.c_str(), nullptr, 0); }

std::map<std::string, std::string> settings(const std::vector<std::string>& words, size_t first) {
  std::map<std::string, std::string> values;
  for (size_t i = first; i < words.size(); i++) {
    size_t equals = words[i].find('=');
    if (equals != std::string::npos) values[words[i].substr(0, equals)] = words[i].substr(equals + 1);
  }
  return values;
}

int field_index(const FieldLayout* layout, int fields, const std::string& name) {
  for (int f = 0; f < fields; f++)
    if (name == layout[f].name) return f;
  return -1;
}

void append_fcs(std::vector<uint8_t>& bytes) {
  uint32_t check = fcs(bytes.data(), bytes.size());
  for (int k = 0; k < 4; k++) bytes.push_back(uint8_t(check >> (8 * k)));
}

// KNOWN ANSWERS
Outcome check_crc(const Line& line) {
  Outcome outcome;
  const std::string& kind = line.words[0];
  std::string text = line.words[1];
  const uint8_t* data = reinterpret_cast<const uint8_t*>(text.data());
  uint32_t expected = uint32_t(number(line.words[2]));
  uint32_t actual = 0;

  if (kind == "fcs") {
    actual = fcs(data, text.size());
  } else if (kind == "fcs_residue") {
    std::vector<uint8_t> bytes(data, data + text.size());
    append_fcs(bytes);
    actual = fcs_register(bytes.data(), bytes.size());
  } else {
    actual = hash_crc_bytes(data, text.size());
  }
  if (actual != expected) {
    char detail[80];
    snprintf(detail, sizeof detail, "got 0x%08x", actual);
    outcome.fail(detail);
  }
  return outcome;
}

// The 60-bit key CRC against a plain bit-serial division written apart from the model.
Outcome check_key_crc(const Line& line) {
  Outcome outcome;
  uint16_t vid = uint16_t(number(line.words[1]));
  uint64_t mac = number(line.words[2]);
  uint64_t key = (uint64_t(vid) << 48) | mac;
  uint32_t crc = 0xFFFFFFFFu;
  for (int bit = 59; bit >= 0; bit--) {
    bool top = (crc >> 31) != ((key >> bit) & 1);
    crc = top ? (crc << 1) ^ 0x04C11DB7u : crc << 1;
  }
  if (line.words.size() > 3) crc ^= uint32_t(number(line.words[3]));
  uint32_t model = address_crc(vid, mac);
  if (model != crc) {
    char detail[80];
    snprintf(detail, sizeof detail, "model 0x%08x, bit-serial 0x%08x", model, crc);
    outcome.fail(detail);
  }
  return outcome;
}

Outcome check_pack(const Line& line) {
  Outcome outcome;
  const FieldLayout* layout = parse_layout;
  int fields = PR_FIELDS;
  if (line.words[1] == "decision") {
    layout = decision_layout;
    fields = FD_FIELDS;
  } else if (line.words[1] == "event") {
    layout = event_layout;
    fields = FE_FIELDS;
  }

  std::vector<uint64_t> values(size_t(fields), 0);
  std::vector<uint32_t> expected;
  bool in_words = false;
  for (size_t i = 2; i < line.words.size(); i++) {
    const std::string& word = line.words[i];
    if (word == "words") {
      in_words = true;
    } else if (in_words) {
      expected.push_back(uint32_t(number(word)));
    } else {
      size_t equals = word.find('=');
      int f = field_index(layout, fields, word.substr(0, equals));
      if (f < 0) {
        outcome.fail("unknown field " + word);
        return outcome;
      }
      values[size_t(f)] = number(word.substr(equals + 1));
    }
  }

  int width = record_width(layout, fields);
  std::vector<uint32_t> words(size_t((width + 31) / 32), 0);
  pack_record(layout, fields, values.data(), words.data());
  if (words != expected) {
    std::string text = "packed";
    for (uint32_t word : words) text += " " + std::to_string(word);
    outcome.fail(text);
  }

  std::vector<uint64_t> back(size_t(fields), 0);
  unpack_record(layout, fields, words.data(), back.data());
  if (back != values) outcome.fail("unpack differs from pack");
  return outcome;
}

// PARSE CASES
Outcome check_parse(const std::vector<Line>& block) {
  Outcome outcome;
  std::vector<uint8_t> bytes;
  int port = 0;
  int status = END_GOOD;
  std::map<std::string, std::string> expected;

  for (size_t i = 1; i < block.size(); i++) {
    const auto& w = block[i].words;
    if (w[0] == "port") {
      port = int(number(w[1]));
    } else if (w[0] == "status") {
      status = int(number(w[1]));
    } else if (w[0] == "hex") {
      for (size_t k = 1; k < w.size(); k++) bytes.push_back(uint8_t(strtoul(w[k].c_str(), nullptr, 16)));
    } else if (w[0] == "fill") {
      for (uint64_t k = 0; k < number(w[1]); k++) bytes.push_back(uint8_t(strtoul(w[2].c_str(), nullptr, 16)));
    } else if (w[0] == "length") {
      // Bytes listed past the data are cut off, as in a frame that ends early
      size_t length = size_t(number(w[1]));
      bytes.resize(length - 4, 0);
      append_fcs(bytes);
    } else if (w[0] == "expect") {
      auto more = settings(w, 1);
      expected.insert(more.begin(), more.end());
    }
  }

  ParseResult want{};
  want[PR_PORT] = unsigned(port);
  want[PR_STATUS] = unsigned(status);
  want[PR_LENGTH] = bytes.size();
  for (int k = 0; k < 6 && bytes.size() >= 12; k++) {
    want[PR_DESTINATION_MAC] = (want[PR_DESTINATION_MAC] << 8) | bytes[size_t(k)];
    want[PR_SOURCE_MAC] = (want[PR_SOURCE_MAC] << 8) | bytes[size_t(k + 6)];
  }
  for (const auto& item : expected) {
    int f = field_index(parse_layout, PR_FIELDS, item.first);
    if (f < 0) {
      outcome.fail("unknown field " + item.first);
      return outcome;
    }
    want[size_t(f)] = number(item.second);
  }

  ParseResult got = parse_frame(bytes.data(), int(bytes.size()), port, status);
  if (got != want) outcome.fail(describe_parse_difference(want, got));
  return outcome;
}

// FORWARDING CASES
Outcome check_forward(const std::vector<Line>& block) {
  Outcome outcome;
  std::array<PortConfig, NUM_PORTS> config;
  for (int port = 0; port < NUM_PORTS; port++) config[size_t(port)] = port_config_default(port);
  AddressTable table;
  Prng prng(1);
  Decision last{};

  for (size_t i = 1; i < block.size(); i++) {
    const auto& w = block[i].words;
    auto values = settings(w, 1);
    if (w[0] == "config") {
      PortConfig& c = config[size_t(number(w[1]))];
      if (values.count("forward_mask")) c.forward_mask = uint16_t(number(values["forward_mask"]));
      if (values.count("default_vid")) c.default_vid = uint16_t(number(values["default_vid"]));
      if (values.count("default_priority")) c.default_priority = uint8_t(number(values["default_priority"]));
      if (values.count("pcp_map")) c.pcp_map = uint16_t(number(values["pcp_map"]));
      if (values.count("enable")) c.enable = number(values["enable"]) != 0;
    } else if (w[0] == "frame") {
      FrameShape shape;
      shape.destination = number(values["destination"]);
      shape.source = number(values["source"]);
      if (values.count("outer")) shape.tags.push_back(Tag{0x8100, uint16_t(number(values["outer"]))});
      if (values.count("inner")) shape.tags.push_back(Tag{0x8100, uint16_t(number(values["inner"]))});
      std::vector<uint8_t> bytes = build_frame(shape, prng);
      int port = int(number(values["port"]));
      int status = values.count("status") ? int(number(values["status"])) : END_GOOD;
      ParseResult result = parse_frame(bytes.data(), int(bytes.size()), port, status);
      last = decide(result, config, table);
    } else if (w[0] == "expect") {
      for (const auto& item : values) {
        int f = field_index(decision_layout, FD_FIELDS, item.first);
        if (f < 0) {
          outcome.fail("unknown field " + item.first);
        } else if (last[size_t(f)] != number(item.second)) {
          char text[160];
          snprintf(text, sizeof text, "line %d: %s expected %s got 0x%llx", block[i].number, item.first.c_str(),
                   item.second.c_str(), (unsigned long long)last[size_t(f)]);
          outcome.fail(text);
        }
      }
    }
  }
  return outcome;
}

// SET TABLE CASES
Outcome check_table(const std::vector<Line>& block) {
  Outcome outcome;
  auto shape = settings(block[0].words, 2);
  SetTable table(int(number(shape["sets"])), int(number(shape["ways"])), int(number(shape["stash"])));

  for (size_t i = 1; i < block.size(); i++) {
    const auto& w = block[i].words;
    if (w[0] != "insert") continue;
    int way = -1;
    uint32_t hash_a = uint32_t(number(w[2]));
    uint32_t hash_b = uint32_t(number(w[3]));
    Placement placement = table.insert(0, number(w[1]), hash_a, hash_b, 0, &way);
    std::string got;
    switch (placement) {
      case Placement::TABLE_A: got = "a." + std::to_string(hash_a) + "." + std::to_string(way); break;
      case Placement::TABLE_B: got = "b." + std::to_string(hash_b) + "." + std::to_string(way); break;
      case Placement::STASH: got = "stash." + std::to_string(way); break;
      case Placement::REFUSED: got = "refused"; break;
      case Placement::FOUND: got = "found"; break;
    }
    if (got != w[5]) outcome.fail("line " + std::to_string(block[i].number) + ": " + w[5] + " expected, got " + got);
  }
  return outcome;
}

// ACCOUNTING CASES
Outcome check_accounting(const Line& line) {
  Outcome outcome;
  const auto& w = line.words;
  if (w[0] == "cells") {
    int got = cells_for_length(int(number(w[1])));
    if (got != int(number(w[2]))) outcome.fail("got " + std::to_string(got));
    return outcome;
  }

  bool want_legal = w.back() == "legal";
  bool legal = false;
  auto v = settings(w, 1);
  if (w[0] == "snapshot") {
    legal = snapshot_legal(int(number(v["shared_free"])), int(number(v["port_cells"])), int(number(v["free_cells"])),
                           nullptr);
  } else {
    legal = queue_limit_legal(int(number(v["queue_frames"])), int(number(v["queue_cells"])),
                              int(number(v["free_frames"])), int(number(v["shared_free"])),
                              int(number(v["frame_cells"])), int(std::strtol(v["shift"].c_str(), nullptr, 0)));
  }
  if (legal != want_legal) outcome.fail(legal ? "judged legal" : "judged illegal");
  return outcome;
}

// RECEIVE CASES
// stored <length> <rx_error> -> <stored length> <status> <kept|erased>
Outcome check_stored(const Line& line) {
  Outcome outcome;
  const auto& w = line.words;
  Prng prng(1);
  FrameShape shape;
  shape.length = int(number(w[1]));
  GeneratedFrame frame;
  frame.bytes = build_frame(shape, prng);
  frame.rx_error = int(std::strtol(w[2].c_str(), nullptr, 0));
  classify_frame(frame);

  char got[80];
  snprintf(got, sizeof got, "%d %d %s", frame.stored_length(), frame.status, frame.erased ? "erased" : "kept");
  std::string want = w[4] + " " + w[5] + " " + w[6];
  if (want != got) outcome.fail(std::string("got ") + got);
  return outcome;
}

// LOOPBACK THROUGH THE DPI FUNCTIONS
// A well-behaved DUT is played back cycle by cycle from the model's own
// library, with one fault planted when a mutation is named. Cells enter one
// per slot in the order their bytes arrive, egress ports send at line rate,
// and the buffer counts follow the rules of the buffer manager.
constexpr double CYCLES_PER_BYTE = 8.0 / 12.8;

struct PendingFrame {
  long start_cycle = 0;
  int port = 0;
  std::vector<uint8_t> bytes;
  int rx_error = -1;
  int fate = FATE_NORMAL;
};

struct Stored {
  const PendingFrame* frame = nullptr;
  int stored = 0;
  int status = END_GOOD;
  int cells = 0;
  int held = 0;
  bool cut = false;
  ParseResult result{};
  Decision decision{};
  FrameEvent event{};
  int frame_number = -1;
  int copies_left = 0;
  std::vector<int> reads;  // copies read of each cell
};

struct Arrival {
  long cycle;
  int port;
  Stored* frame;
  int cell;
};

struct EgressState {
  std::array<std::deque<Stored*>, NUM_PRIORITIES> queues;
  Stored* sending = nullptr;
  int next_cell = 0;
  long ready = 0;
  bool cut = false;  // cut by a transmit reset, its other cells are read and not sent
};

class Loopback {
 public:
  explicit Loopback(const std::string& mutation) : mutation_(mutation) {}
  int run(const std::string& scenario, int seed);

 private:
  void read_stimulus();
  void build_cells();
  void cycle();
  void apply_actions();
  void reset_transmit();
  void reset_core();
  void send_prefix(int port, const Stored* s, size_t count);
  void allocate(const Arrival& arrival);
  void decide_frame(Stored* frame);
  void admit_decision();
  void join(Stored* frame);
  void send_event(Stored* frame);
  void pick();
  void transmit(int port, const Stored* frame);
  void free_cell(int port);
  void finish_registers();
  bool busy() const;
  bool timed_action_left() const;
  void count(int port, int index, uint64_t amount = 1) { counters_[size_t(port)][size_t(index)] += amount; }

  std::string mutation_;
  std::vector<PendingFrame> frames_;
  std::deque<Stored> stored_;
  std::deque<Arrival> arrivals_;
  std::array<PortConfig, NUM_PORTS> config_;
  AddressTable table_;
  FlowTable flows_;
  std::array<uint32_t, 4> flow_registers_{};
  int shift_ = 0;

  long now_ = 0;
  BufferCounts visible_;  // registers in this cycle
  BufferCounts before_;   // and in the one before
  BufferCounts next_;
  std::deque<std::pair<long, Stored*>> decisions_;
  std::deque<std::pair<long, Stored*>> joins_;
  std::deque<std::pair<long, Stored*>> events_;
  std::deque<std::pair<long, int>> egress_frees_;  // due cycle, ingress port
  std::deque<int> walk_frees_;
  std::deque<std::pair<long, int>> returns_;
  std::deque<int> frame_numbers_;
  std::array<EgressState, NUM_PORTS> egress_;
  int last_pick_ = NUM_PORTS - 1;
  int index_ = 0;
  bool reordered_ = false;
  bool dropped_tx_ = false;
  bool missed_free_ = false;
  bool reused_ = false;
  long drop_start_after_ = -1;
  size_t next_action_ = 0;
  std::array<std::array<uint64_t, PORT_COUNTERS>, NUM_PORTS> counters_{};
  int expect_misses_ = 0;
};

void Loopback::read_stimulus() {
  const Scenario& scenario = model_checker().scenario();
  for (int port = 0; port < NUM_PORTS; port++) {
    long time = 0;
    for (int length, sequence = 0; (length = model_next_frame(port)) != 0; sequence++) {
      PendingFrame frame;
      frame.port = port;
      for (int i = 0; i < length; i++) frame.bytes.push_back(uint8_t(model_frame_byte(port, i)));
      frame.rx_error = model_frame_rx_error(port);
      frame.fate = scenario.frames[size_t(port)][size_t(sequence)].fate;
      time += model_frame_gap(port) + 12 + 8;
      frame.start_cycle = long(double(time) * CYCLES_PER_BYTE) + 2;
      time += length;
      frames_.push_back(frame);
    }
  }
}

// The MAC keeps the bytes ahead of an RX_ER and erases what stays under 64
void Loopback::build_cells() {
  std::vector<Arrival> cells;
  for (const PendingFrame& frame : frames_) {
    if (frame.fate == FATE_UNSEEN) continue;
    int length = int(frame.bytes.size());
    Stored s;
    s.frame = &frame;
    s.stored = length > MAX_STORED_BYTES ? MAX_STORED_BYTES : length;
    bool receive_error = frame.rx_error >= 0 && frame.rx_error < s.stored && mutation_ != "rx_error_ignored";
    if (receive_error) s.stored = frame.rx_error;
    if (s.stored < MIN_FRAME_BYTES) {
      count(frame.port, RX_RUNTS);
      continue;
    }
    uint32_t received = uint32_t(frame.bytes[size_t(length - 4)]) | uint32_t(frame.bytes[size_t(length - 3)]) << 8 |
                        uint32_t(frame.bytes[size_t(length - 2)]) << 16 | uint32_t(frame.bytes[size_t(length - 1)]) << 24;
    s.status = receive_error ? END_FCS_ERROR
               : length > MAX_FRAME_BYTES ? END_LENGTH_ERROR
               : fcs(frame.bytes.data(), size_t(length - 4)) != received ? END_FCS_ERROR
                                                                         : END_GOOD;
    s.cells = cells_for_length(s.stored);
    if (frame.fate == FATE_ABORTABLE) {
      s.status = END_ABORTED;
      s.stored = CELL_BYTES;
      s.cells = 1;
    }
    s.reads.assign(size_t(s.cells), 0);
    stored_.push_back(s);
    for (int cell = 0; cell < s.cells; cell++) {
      int end = std::min(CELL_BYTES * (cell + 1), s.stored);
      cells.push_back(Arrival{frame.start_cycle + long(double(end) * CYCLES_PER_BYTE), frame.port, &stored_.back(), cell});
    }
  }
  std::stable_sort(cells.begin(), cells.end(), [](const Arrival& a, const Arrival& b) { return a.cycle < b.cycle; });
  long slot = 0;
  for (Arrival& arrival : cells) {
    slot = std::max(slot + 2, (arrival.cycle + 1) & ~1L);
    arrival.cycle = slot;
    arrivals_.push_back(arrival);
  }
}

int Loopback::run(const std::string& scenario, int seed) {
  if (model_begin(scenario.c_str(), seed) != 0) return model_end() + 1;
  if (mutation_ == "threshold_high" && model_plant("threshold_high") != 0) return model_end() + 1;
  read_stimulus();
  build_cells();

  for (int port = 0; port < NUM_PORTS; port++) {
    PortConfig& c = config_[size_t(port)];
    c.enable = model_port_enable(port) != 0;
    c.forward_mask = uint16_t(model_forward_mask(port));
    c.default_vid = uint16_t(model_default_vid(port));
    c.default_priority = uint8_t(model_default_priority(port));
    c.pcp_map = uint16_t(model_pcp_map(port));
  }
  shift_ = model_threshold_shift();
  for (int frame = 0; frame < NUM_FRAMES; frame++) frame_numbers_.push_back(frame);

  // Runs until the traffic has drained and every timed action is done
  long quiet = 0;
  while (quiet < 2000 && now_ < 20000000) {
    cycle();
    quiet = busy() || timed_action_left() ? 0 : quiet + 1;
  }

  int free_cells = visible_.free_cells;
  if (mutation_ == "idle_counts") free_cells--;
  if (mutation_ != "no_idle") model_buffer_idle(free_cells, visible_.free_frames, visible_.shared_free);
  finish_registers();
  return model_end() + expect_misses_;
}

bool Loopback::timed_action_left() const {
  if (next_action_ >= size_t(model_action_count())) return false;
  long long time_ns = 0;
  int kind = 0, port = 0, address = 0, data = 0;
  model_action(int(next_action_), &time_ns, &kind, &port, &address, &data);
  return time_ns >= 0;
}

bool Loopback::busy() const {
  if (!arrivals_.empty() || !decisions_.empty() || !joins_.empty() || !events_.empty() || !egress_frees_.empty() ||
      !walk_frees_.empty() || !returns_.empty())
    return true;
  for (const EgressState& e : egress_) {
    if (e.sending) return true;
    for (const auto& queue : e.queues)
      if (!queue.empty()) return true;
  }
  return false;
}

// ONE CORE CYCLE
void Loopback::cycle() {
  now_++;
  model_core_cycle();
  apply_actions();
  next_ = visible_;
  next_.cells_freed = 0;
  next_.frames_returned = 0;

  if (!arrivals_.empty() && arrivals_.front().cycle <= now_) {
    allocate(arrivals_.front());
    arrivals_.pop_front();
  }
  admit_decision();
  if (!joins_.empty() && joins_.front().first <= now_) {
    join(joins_.front().second);
    joins_.pop_front();
  }
  if (!events_.empty() && events_.front().first <= now_) {
    send_event(events_.front().second);
    events_.pop_front();
  }
  bool hold = (mutation_ == "hold" || mutation_ == "reorder_tx") && !arrivals_.empty();
  if (now_ % 2 == 0 && !hold) pick();

  // Egress frees in the first cycle of a slot, walk frees in the second
  if (now_ % 2 == 0 && !egress_frees_.empty() && egress_frees_.front().first <= now_) {
    free_cell(egress_frees_.front().second);
    egress_frees_.pop_front();
  } else if (now_ % 2 == 1 && !walk_frees_.empty()) {
    free_cell(walk_frees_.front());
    walk_frees_.pop_front();
  }
  if (!returns_.empty() && returns_.front().first <= now_) {
    int frame = returns_.front().second;
    returns_.pop_front();
    model_frame_number_returned(frame);
    frame_numbers_.push_back(frame);
    next_.free_frames++;
    visible_.frames_returned++;
  }

  before_ = visible_;
  visible_ = next_;
}

void Loopback::apply_actions() {
  int total = model_action_count();
  while (next_action_ < size_t(total)) {
    long long time_ns = 0;
    int kind = 0, port = 0, address = 0, data = 0;
    model_action(int(next_action_), &time_ns, &kind, &port, &address, &data);
    if (time_ns < 0 || double(time_ns) / 12.8 > double(now_)) return;
    uint32_t value = uint32_t(data);
    if (kind == ACTION_SPI_WRITE && address >= REG_PORT_CONTROL && address < REG_PORT_CONTROL + 16 * NUM_PORTS) {
      PortConfig& c = config_[size_t((address - REG_PORT_CONTROL) / 16)];
      int offset = (address - REG_PORT_CONTROL) % 16;
      if (offset == 0) {
        c.enable = value & 1;
        c.default_vid = uint16_t((value >> 4) & 0xFFF);
        c.default_priority = uint8_t((value >> 16) & 3);
      }
      if (offset == 4) c.forward_mask = uint16_t(value & 0xFFF);
      if (offset == 8) c.pcp_map = uint16_t(value);
    } else if (kind == ACTION_SPI_WRITE && address >= REG_FT_KEY_L4 && address <= REG_FT_ACTION) {
      flow_registers_[size_t((address - REG_FT_KEY_L4) / 4)] = value;
    } else if (kind == ACTION_SPI_WRITE && address == REG_FT_COMMAND) {
      uint32_t type = flow_registers_[1];
      if (mutation_ == "tunnel_bit_dropped") type &= ~(1u << 24);
      FlowKey key = flow_key_from_words({flow_registers_[0], type, flow_registers_[2]});
      if ((value & 7) == 2) flows_.insert(key, flow_action_written(flow_registers_[3]));
      if ((value & 7) == 3) flows_.erase(key);
    } else if (kind == ACTION_SPI_WRITE && address == REG_SWITCH_CONFIG) {
      shift_ = int(value & 7) > 3 ? int(value & 7) - 8 : int(value & 7);
    } else if (kind == ACTION_SPI_WRITE && address == REG_SOFT_RESET) {
      // A management reset takes the core and transmit domains with it
      if (value & (1u | 1u << 31)) reset_core();
      if (value & (2u | 1u << 31)) reset_transmit();
    }
    model_action_done(int(next_action_));
    next_action_++;
  }
}

// RESETS
// Only the egress side is played back, so the scenarios that use these keep
// their receive side idle from the reset until the ports return.
void Loopback::send_prefix(int port, const Stored* s, size_t count) {
  const auto& bytes = s->frame->bytes;
  count = std::min(count, bytes.size() - 1);
  for (size_t i = 0; i < count; i++) model_tx_byte(port, bytes[i]);
}

// The frame on the wire is cut halfway through the cells picked so far, and
// the rest of its cells are still picked and freed. Queued frames are sent
// whole later.
void Loopback::reset_transmit() {
  model_tx_reset();
  for (int port = 0; port < NUM_PORTS; port++) {
    EgressState& e = egress_[size_t(port)];
    if (!e.sending || e.cut) continue;
    e.cut = true;
    size_t sent = std::min(e.sending->frame->bytes.size() - 1, size_t(e.next_cell * CELL_BYTES / 2));
    send_prefix(port, e.sending, sent);
    model_tx_end(port, 0);
    count(port, TX_ERRORS);
    count(port, TX_OCTETS, sent);
  }
  if (mutation_ == "tx_reset_drop_queued") drop_start_after_ = now_ + 10;
}

// Everything in the core is cleared, and each frame on the wire ends with one
// byte under TX_ER. The counts of that frame fall before the statistics
// restart.
void Loopback::reset_core() {
  model_core_reset();
  for (int port = 0; port < NUM_PORTS; port++) {
    EgressState& e = egress_[size_t(port)];
    const Stored* cut = e.sending;
    if (cut && mutation_ == "core_reset_wrong_cut") {
      for (const auto& queue : e.queues)
        if (!queue.empty()) cut = queue.front();
      if (cut != e.sending) mutation_ = "core_reset_wrong_cut_done";
    }
    if (cut) {
      send_prefix(port, cut, size_t(e.next_cell * CELL_BYTES / 2));
      model_tx_byte(port, 0);
      model_tx_end(port, 1);
    }
    e = EgressState();
    config_[size_t(port)] = port_config_default(port);
  }
  decisions_.clear();
  joins_.clear();
  events_.clear();
  egress_frees_.clear();
  walk_frees_.clear();
  returns_.clear();
  frame_numbers_.clear();
  for (int frame = 0; frame < NUM_FRAMES; frame++) frame_numbers_.push_back(frame);
  visible_ = BufferCounts();
  before_ = BufferCounts();
  table_.clear();
  flows_.clear();
  shift_ = 0;
  last_pick_ = NUM_PORTS - 1;
  for (auto& port_counters : counters_) port_counters.fill(0);
}

// INGRESS
void Loopback::allocate(const Arrival& arrival) {
  Stored* s = arrival.frame;
  int port = arrival.port;
  if (!s->cut) {
    bool pool = before_.shared_free != 0;
    bool reserve = before_.reserved_used[size_t(port)] < RESERVED_CELLS;
    bool listed = visible_.free_cells - before_.cells_freed > 0;
    if ((pool || reserve) && listed) {
      model_cell_allocated(port);
      s->held++;
      next_.free_cells--;
      next_.port_cells[size_t(port)]++;
      if (pool) next_.shared_free--;
      else next_.reserved_used[size_t(port)]++;
    } else {
      model_cell_cut(port);
      s->cut = true;
      for (int k = 0; k < s->held; k++) walk_frees_.push_back(port);
      s->held = 0;
    }
  }
  if (arrival.cell == s->cells - 1) decide_frame(s);
}

void Loopback::decide_frame(Stored* s) {
  const PendingFrame& frame = *s->frame;
  index_++;
  if (s->status == END_ABORTED) {
    s->result = ParseResult{};
    s->result[PR_PORT] = unsigned(frame.port);
    s->result[PR_STATUS] = END_ABORTED;
    s->result[PR_LENGTH] = CELL_BYTES;
  } else {
    s->result = parse_frame(frame.bytes.data(), s->stored, frame.port, s->status);
  }
  uint32_t words[8];
  ParseResult reported = s->result;
  if (mutation_ == "parse_field" && index_ == 3) reported[PR_L4_SOURCE] ^= 1;
  if (mutation_ == "missing_result" && index_ == 5) {
    for (int k = 0; k < s->held; k++) walk_frees_.push_back(frame.port);
    s->held = 0;
    return;
  }
  pack_record(parse_layout, PR_FIELDS, reported.data(), words);
  model_parse_result(words);

  s->decision = decide(s->result, config_, table_, &flows_);
  Decision told = s->decision;
  if (mutation_ == "decision_field" && index_ == 2) told[FD_EGRESS_PRIORITY] ^= 1;
  pack_record(decision_layout, FD_FIELDS, told.data(), words);
  model_decision(words);
  decisions_.push_back({now_ + 6, s});
}

// ADMISSION
void Loopback::admit_decision() {
  if (now_ % 2 != 0 || decisions_.empty() || decisions_.front().first > now_) return;
  Stored* s = decisions_.front().second;
  decisions_.pop_front();
  unsigned wanted = unsigned(s->decision[FD_DESTINATIONS]);
  Admission a = admit(visible_, before_, s->cells, wanted, s->status, s->cut, shift_);
  if (mutation_ == "early_limit" && a.kind == EVENT_QUEUED) {
    for (int d = 0; d < NUM_PORTS; d++)
      if (((a.kept >> d) & 1) && visible_.queue_frames[size_t(d)] >= 100) a.kept &= ~(1u << d);
    a.limited = wanted & ~a.kept;
    if (!a.kept) a.kind = EVENT_QUEUE_LIMIT;
  }
  if (mutation_ == "limited_mask" && a.kind == EVENT_QUEUE_LIMIT) a.limited = 0;
  if (mutation_ == "cut_event" && index_ >= 4 && s->event[FE_KIND] == 0 && !s->cut) {
    mutation_ = "cut_done";
    a.kind = EVENT_CUT;
    a.kept = 0;
  }

  FrameEvent& event = s->event;
  event[FE_PORT] = unsigned(s->frame->port);
  event[FE_KIND] = unsigned(a.kind);
  event[FE_CELL_COUNT] = unsigned(s->cells) + (mutation_ == "cell_count" && index_ >= 4 ? 1 : 0);
  if (mutation_ == "cell_count" && index_ >= 4) mutation_ = "cell_count_done";
  event[FE_DESTINATIONS] = a.kind == EVENT_QUEUED ? a.kept : 0;
  event[FE_STATUS] = unsigned(s->status);
  event[FE_ACTION] = s->decision[FD_ACTION];
  event[FE_LENGTH] = s->status == END_ABORTED ? unsigned(CELL_BYTES) : unsigned(s->stored);
  event[FE_LIMITED] = a.limited;
  joins_.push_back({now_ + 1, s});
  events_.push_back({now_ + 2, s});

  // Counters as the statistics unit would keep them
  int port = s->frame->port;
  if (s->status == END_GOOD) {
    count(port, RX_FRAMES);
    count(port, RX_OCTETS, unsigned(s->stored));
  }
  if (s->status == END_FCS_ERROR) count(port, RX_FCS_ERRORS);
  if (s->status == END_LENGTH_ERROR) count(port, RX_LENGTH_ERRORS);
  if (s->status == END_ABORTED) count(port, RX_ABORTS);
  static const int by_action[] = {-1, -1, DROP_FILTERED, DROP_MASKED, DROP_LINK_LOCAL, -1, DROP_FLOW, -1};
  if (by_action[s->decision[FD_ACTION] & 7] >= 0) count(port, by_action[s->decision[FD_ACTION] & 7]);
  if (a.kind == EVENT_CUT) count(port, DROP_CUT);
  if (a.kind == EVENT_NO_FRAME_NUMBER) count(port, DROP_NO_FRAME_NUMBER);
  if (a.kind == EVENT_QUEUE_LIMIT) count(port, DROP_QUEUE_LIMIT);
  for (int d = 0; d < NUM_PORTS; d++)
    if ((a.limited >> d) & 1) count(d, TX_LIMITED);
}

void Loopback::join(Stored* s) {
  unsigned kept = unsigned(s->event[FE_DESTINATIONS]);
  if (s->event[FE_KIND] != EVENT_QUEUED) {
    for (int k = 0; k < s->held; k++) walk_frees_.push_back(s->frame->port);
    s->held = 0;
    return;
  }
  s->frame_number = frame_numbers_.front();
  if (mutation_ == "frame_number_reuse" && index_ > 10 && !reused_) reused_ = true;
  else frame_numbers_.pop_front();
  model_frame_number_taken(s->frame_number);
  s->event[FE_FRAME] = unsigned(s->frame_number);
  next_.free_frames--;
  for (int d = 0; d < NUM_PORTS; d++) {
    if (!((kept >> d) & 1)) continue;
    s->copies_left++;
    egress_[size_t(d)].queues[s->decision[FD_EGRESS_PRIORITY]].push_back(s);
    next_.queue_cells[size_t(d)] += s->cells;
    next_.queue_frames[size_t(d)]++;
  }
}

void Loopback::send_event(Stored* s) {
  uint32_t words[8];
  int port = s->frame->port;
  int shared_free = visible_.shared_free;
  if (mutation_ == "bad_snapshot" && index_ >= 4) {
    shared_free = visible_.free_cells + 1;
    mutation_ = "bad_snapshot_done";
  }
  pack_record(event_layout, FE_FIELDS, s->event.data(), words);
  model_frame_event(words, shared_free, visible_.port_cells[size_t(port)], visible_.free_cells);
  model_free_frames(visible_.free_frames);
}

// EGRESS
// One pick per slot. A port sends a cell in the time its bytes take on the
// wire, and a frame is sent whole once started.
void Loopback::pick() {
  for (int step = 1; step <= NUM_PORTS; step++) {
    int port = (last_pick_ + step) % NUM_PORTS;
    EgressState& e = egress_[size_t(port)];
    if (e.ready > now_) continue;
    bool first = false;
    if (!e.sending) {
      for (int priority = NUM_PRIORITIES - 1; priority >= 0 && !e.sending; priority--) {
        auto& queue = e.queues[size_t(priority)];
        if (queue.empty()) continue;
        size_t position = 0;
        if (mutation_ == "reorder_tx" && !reordered_) {
          for (size_t k = 1; k < queue.size(); k++)
            if (queue[k]->frame->port == queue[0]->frame->port) {
              position = k;
              reordered_ = true;
              break;
            }
        }
        e.sending = queue[position];
        queue.erase(queue.begin() + long(position));
        e.next_cell = 0;
        first = true;
        if (drop_start_after_ >= 0 && now_ > drop_start_after_) {
          e.cut = true;
          drop_start_after_ = -1;
        }
      }
      if (!e.sending) continue;
    }

    Stored* s = e.sending;
    int cell = e.next_cell++;
    model_cell_picked(port, first);
    next_.queue_cells[size_t(port)]--;
    if (first) next_.queue_frames[size_t(port)]--;
    int bytes = std::min(CELL_BYTES, s->stored - CELL_BYTES * cell);
    e.ready = now_ + long(double(bytes) * CYCLES_PER_BYTE);
    if (++s->reads[size_t(cell)] == s->copies_left) {
      if (mutation_ == "miss_free" && !missed_free_ && index_ > 10) missed_free_ = true;
      else egress_frees_.push_back({now_ + 4, s->frame->port});
      if (cell == s->cells - 1) returns_.push_back({now_ + 6, s->frame_number});
    }
    if (cell == s->cells - 1) {
      e.sending = nullptr;
      e.ready += long(20 * CYCLES_PER_BYTE);
      if (!e.cut || mutation_ == "tx_reset_resend") transmit(port, s);
      e.cut = false;
    }
    last_pick_ = port;
    return;
  }
}

void Loopback::transmit(int port, const Stored* s) {
  if (mutation_ == "drop_tx" && !dropped_tx_ && index_ > 3) {
    dropped_tx_ = true;
    return;
  }
  std::vector<uint8_t> bytes = s->frame->bytes;
  bool corrupt = mutation_ == "corrupt_tx" && index_ >= 6;
  bool error = mutation_ == "tx_error" && index_ >= 6;
  if (corrupt) bytes[20] ^= 0x40;
  for (uint8_t value : bytes) model_tx_byte(port, value);
  model_tx_end(port, error);
  if (corrupt || error) mutation_ += "_done";
  count(port, TX_FRAMES);
  count(port, TX_OCTETS, bytes.size());
}

void Loopback::free_cell(int port) {
  model_cell_freed(port);
  bool to_pool = visible_.reserved_used[size_t(port)] == 0 || mutation_ == "pool_first";
  next_.free_cells++;
  next_.port_cells[size_t(port)]--;
  if (to_pool) next_.shared_free++;
  else next_.reserved_used[size_t(port)]--;
  visible_.cells_freed++;
}

// FINAL READS
// Each read at quiescence is answered from the loopback's own counts, and a
// counter that the scenario expects at a fixed value is compared with them.
void Loopback::finish_registers() {
  int total = model_action_count();
  for (int index = int(next_action_); index < total; index++) {
    long long time_ns = 0;
    int kind = 0, port = 0, address = 0, data = 0;
    model_action(index, &time_ns, &kind, &port, &address, &data);
    if (kind == ACTION_SPI_READ_EXPECT && address >= REG_COUNTERS && address < REG_SWITCH_COUNTERS) {
      int offset = address - REG_COUNTERS;
      uint64_t counter = counters_[size_t(offset / 256)][size_t((offset % 256) / 8)];
      if (mutation_ == "expected_counter_off") counter++;
      uint32_t value = uint32_t(address % 8 == 0 ? counter : counter >> 32);
      if (value != uint32_t(data)) {
        printf("loopback: read of 0x%04x gave 0x%08x, the scenario expects 0x%08x\n", address, value, uint32_t(data));
        expect_misses_++;
      }
    }
    if (kind == ACTION_SPI_READ_MODEL) {
      uint32_t value = 0;
      if (address >= REG_COUNTERS && address < REG_SWITCH_COUNTERS) {
        int offset = address - REG_COUNTERS;
        uint64_t counter = counters_[size_t(offset / 256)][size_t((offset % 256) / 8)];
        if (mutation_ == "counter_off" && offset % 256 == 8 * RX_FRAMES) counter++;
        value = uint32_t(address % 8 == 0 ? counter : counter >> 32);
      } else if (address == REG_FREE_CELLS) {
        value = uint32_t(visible_.free_cells);
      } else if (address == REG_FREE_FRAMES) {
        value = uint32_t(visible_.free_frames);
      } else if (address == REG_SHARED_FREE) {
        value = uint32_t(visible_.shared_free);
      } else if (address == REG_ADDRESS_COUNT) {
        value = uint32_t(table_.count());
      } else if (address == REG_FLOW_COUNT) {
        value = uint32_t(flows_.count());
      } else {
        value = uint32_t(model_register_expected(address));
      }
      model_register_read(address, int(value));
    }
    if (kind != ACTION_SPI_READ_MODEL || mutation_ != "skip_read" || index != total - 1) model_action_done(index);
  }
}

Outcome check_loopback(const Line& line) {
  Outcome outcome;
  const std::string mutation = line.words.size() > 3 ? line.words[3] : "none";
  Loopback loopback(mutation);
  int errors = loopback.run(line.words[1], int(number(line.words[2])));
  if (errors != 0) outcome.fail(std::to_string(errors) + " model errors");
  return outcome;
}

// REGISTER WRITES ALONE
// actions <scenario> <seed> <address>=<value> ... does every timed action of
// the scenario in order, without traffic, and compares the model's expected
// register values afterwards.
Outcome check_actions(const Line& line) {
  Outcome outcome;
  if (model_begin(line.words[1].c_str(), int(number(line.words[2]))) != 0) {
    model_end();
    outcome.fail("unknown scenario");
    return outcome;
  }
  for (int index = 0; index < model_action_count(); index++) {
    long long time_ns = 0;
    int kind = 0, port = 0, address = 0, data = 0;
    model_action(index, &time_ns, &kind, &port, &address, &data);
    if (time_ns >= 0 && kind == ACTION_SPI_WRITE) model_action_done(index);
  }
  for (const auto& item : settings(line.words, 3)) {
    int address = int(number(item.first));
    int value = model_register_expected(address);
    if (uint32_t(value) != uint32_t(number(item.second))) {
      char text[120];
      snprintf(text, sizeof text, "register 0x%04x is 0x%x", address, uint32_t(value));
      outcome.fail(text);
    }
  }
  return outcome;
}

// ADMISSION CASES
// admit <counts at the decision and the cycle before> -> <kind> <kept> <limited>
Outcome check_admit(const Line& line) {
  Outcome outcome;
  auto v = settings(line.words, 1);
  BufferCounts decision;
  BufferCounts before;
  int port = 0;
  decision.queue_cells[size_t(port)] = int(number(v["queue_cells"]));
  decision.queue_frames[size_t(port)] = int(number(v["queue_frames"]));
  decision.free_frames = int(number(v["free_frames"]));
  before.shared_free = int(number(v["shared_before"]));
  before.frames_returned = int(number(v["returned_before"]));
  int shift = int(std::strtol(v["shift"].c_str(), nullptr, 0));
  unsigned wanted = unsigned(number(v["wanted"]));
  Admission got = admit(decision, before, int(number(v["cells"])), wanted, int(number(v["status"])),
                        number(v["cut"]) != 0, shift);
  char text[80];
  snprintf(text, sizeof text, "%d 0x%x 0x%x", got.kind, got.kept, got.limited);
  const auto& w = line.words;
  std::string want = w[w.size() - 3] + " " + w[w.size() - 2] + " " + w[w.size() - 1];
  if (want != text) outcome.fail(std::string("got ") + text);
  return outcome;
}

// ONSET OF QUEUE-LIMIT DROPS
// onset <offsets in ppm, factor, frame length> -> <figures of the first refusal>
Outcome check_onset(const Line& line) {
  Outcome outcome;
  auto w = line.words;
  auto arrow = std::find(w.begin(), w.end(), "->");
  auto flow_values = settings(std::vector<std::string>(w.begin(), arrow), 1);
  auto want = settings(std::vector<std::string>(arrow, w.end()), 1);
  OnsetFlow flow;
  flow.ingress_ppm_tenths = int(std::lround(std::atof(flow_values["ingress_ppm"].c_str()) * 10.0));
  flow.reference_ppm_tenths = int(std::lround(std::atof(flow_values["reference_ppm"].c_str()) * 10.0));
  flow.threshold_shift = int(std::strtol(flow_values["shift"].c_str(), nullptr, 0));
  flow.frame_bytes = int(number(flow_values["bytes"]));
  if (want.empty() || flow.frame_bytes < MIN_FRAME_BYTES) {
    outcome.fail("nothing to compare");
    return outcome;
  }
  OnsetResult r = predict_onset(flow);
  char decision[32];
  snprintf(decision, sizeof decision, "%.1f", r.decision_us);
  std::map<std::string, std::string> got = {
      {"refused", std::to_string(r.first_refused)},    {"kind", std::to_string(r.kind)},
      {"decision_us", decision},                        {"queue_cells", std::to_string(r.queue_cells)},
      {"shared_free", std::to_string(r.shared_free)},   {"transmit_cells", std::to_string(r.transmit_cells)},
      {"held", std::to_string(r.frames_held)}};
  for (const auto& field : want) {
    auto found = got.find(field.first);
    if (found == got.end()) outcome.fail("unknown figure " + field.first);
    else if (found->second != field.second) outcome.fail(field.first + " " + found->second);
  }
  return outcome;
}

// GENERATOR PROPERTIES
Outcome check_scenario(const Line& line) {
  Outcome outcome;
  Scenario first;
  Scenario second;
  if (!build_scenario(line.words[1], uint32_t(number(line.words[2])), first)) {
    outcome.fail("unknown scenario");
    return outcome;
  }
  build_scenario(line.words[1], uint32_t(number(line.words[2])), second);

  uint64_t digest = 0xCBF29CE484222325ull;
  auto mix = [&](uint64_t value) { digest = (digest ^ value) * 0x100000001B3ull; };
  size_t total = 0;
  for (int port = 0; port < NUM_PORTS; port++) {
    const auto& frames = first.frames[size_t(port)];
    if (frames.size() != second.frames[size_t(port)].size()) outcome.fail("two builds differ");
    int ppm = first.clock_ppm_tenths[size_t(port)];
    if (ppm < -1000 || ppm > 1000) outcome.fail("clock offset beyond 100 ppm");
    mix(uint64_t(ppm));
    for (size_t i = 0; i < frames.size(); i++) {
      const GeneratedFrame& frame = frames[i];
      total++;
      if (frame.bytes != second.frames[size_t(port)][i].bytes) outcome.fail("two builds differ");
      if (frame.gap < 0) outcome.fail("negative gap");
      if (frame.status == END_GOOD && frame.bytes.size() >= 4) {
        std::vector<uint8_t> copy(frame.bytes.begin(), frame.bytes.end() - 4);
        append_fcs(copy);
        if (copy != frame.bytes) outcome.fail("good frame with a wrong FCS");
      }
      if (frame.rx_error >= int(frame.bytes.size())) outcome.fail("RX_ER past the frame");
      mix(uint64_t(frame.gap));
      mix(uint64_t(frame.rx_error + 1));
      for (uint8_t value : frame.bytes) mix(value);
    }
  }
  if (total == 0) outcome.fail("no frames");
  if (line.words.size() > 3 && digest != number(line.words[3])) {
    char text[80];
    snprintf(text, sizeof text, "digest 0x%016llx", (unsigned long long)digest);
    outcome.fail(text);
  }
  return outcome;
}

// QUIET WINDOWS
// quiet <scenario> <seed> <action kind> <bytes before> <bytes after> <ports>
// No frame of the ports in the mask is on the pins, from its preamble to
// its last byte, within the window around the first action of that kind.
// A frame after a clock start counts its gap from that start.
Outcome check_quiet(const Line& line) {
  Outcome outcome;
  Scenario scenario;
  if (!build_scenario(line.words[1], uint32_t(number(line.words[2])), scenario)) {
    outcome.fail("unknown scenario");
    return outcome;
  }
  int kind = int(number(line.words[3]));
  long before = long(number(line.words[4]));
  long after = long(number(line.words[5]));
  unsigned ports = unsigned(number(line.words[6]));

  long at = -1;
  for (const ScheduledAction& action : scenario.actions)
    if (action.kind == kind && action.time_ns >= 0) {
      at = long(action.time_ns / 8);
      break;
    }
  if (at < 0) {
    outcome.fail("no timed action of kind " + line.words[3]);
    return outcome;
  }

  for (int port = 0; port < NUM_PORTS; port++) {
    if (!((ports >> port) & 1)) continue;
    std::vector<long> clock_starts;
    for (const ScheduledAction& action : scenario.actions)
      if (action.kind == ACTION_RX_CLOCK_START && action.port == port) clock_starts.push_back(action.time_ns / 8);
    size_t next_start = 0;
    long end = 0;
    for (size_t i = 0; i < scenario.frames[size_t(port)].size(); i++) {
      const GeneratedFrame& frame = scenario.frames[size_t(port)][i];
      if (frame.clock_restart && next_start < clock_starts.size()) end = clock_starts[next_start++];
      long preamble = end + 12 + frame.gap;
      end = preamble + 8 + long(frame.bytes.size());
      if (end < at - before || preamble > at + after) continue;
      char text[120];
      snprintf(text, sizeof text, "port %d frame %zu on the pins from byte time %ld to %ld, action at %ld", port, i,
               preamble, end, at);
      outcome.fail(text);
      return outcome;
    }
  }
  return outcome;
}

// DRIVER
std::vector<Line> read_lines(const std::string& path, bool& readable) {
  std::vector<Line> lines;
  std::ifstream input(path);
  readable = bool(input);
  std::string text;
  int number = 0;
  while (std::getline(input, text)) {
    number++;
    size_t hash = text.find('#');
    if (hash != std::string::npos) text.resize(hash);
    Line line;
    line.file = path;
    line.number = number;
    std::istringstream stream(text);
    for (std::string word; stream >> word;) line.words.push_back(word);
    if (!line.words.empty()) lines.push_back(line);
  }
  return lines;
}

struct Tally {
  int passed = 0;
  int failed = 0;
};

void record(Tally& tally, const Line& line, const Outcome& outcome, bool expect_failure) {
  std::string name = line.words.size() > 1 ? line.words[0] + " " + line.words[1] : line.words[0];
  bool passed = expect_failure ? !outcome.ok : outcome.ok;
  if (passed) {
    tally.passed++;
    if (expect_failure) printf("caught    %s:%d %s (%s)\n", line.file.c_str(), line.number, name.c_str(), outcome.detail.c_str());
    return;
  }
  tally.failed++;
  if (expect_failure) printf("MISSED    %s:%d %s passed on a bad input\n", line.file.c_str(), line.number, name.c_str());
  else printf("FAILED    %s:%d %s: %s\n", line.file.c_str(), line.number, name.c_str(), outcome.detail.c_str());
}

void run_file(const std::string& path, bool expect_failure, Tally& tally) {
  bool readable = false;
  std::vector<Line> lines = read_lines(path, readable);
  if (!readable || lines.empty()) {
    printf("FAILED    %s: missing or empty\n", path.c_str());
    tally.failed++;
    return;
  }

  for (size_t i = 0; i < lines.size(); i++) {
    const Line& line = lines[i];
    const std::string& kind = line.words[0];
    Outcome outcome;

    if (kind == "parse" || kind == "forward" || kind == "table") {
      std::vector<Line> block{line};
      while (++i < lines.size() && lines[i].words[0] != "end") block.push_back(lines[i]);
      if (i == lines.size()) outcome.fail("block without end");
      else if (kind == "parse") outcome = check_parse(block);
      else if (kind == "forward") outcome = check_forward(block);
      else outcome = check_table(block);
    } else if ((kind == "fcs" || kind == "fcs_residue" || kind == "hash") && line.words.size() == 3) {
      outcome = check_crc(line);
    } else if (kind == "key_crc" && line.words.size() >= 3) {
      outcome = check_key_crc(line);
    } else if (kind == "pack" && line.words.size() > 2) {
      outcome = check_pack(line);
    } else if ((kind == "cells" && line.words.size() == 3) || kind == "snapshot" || kind == "limit") {
      outcome = check_accounting(line);
    } else if (kind == "stored" && line.words.size() == 7 && line.words[3] == "->") {
      outcome = check_stored(line);
    } else if (kind == "loopback" && line.words.size() >= 3) {
      outcome = check_loopback(line);
    } else if (kind == "actions" && line.words.size() >= 3) {
      outcome = check_actions(line);
    } else if (kind == "admit" && line.words.size() >= 5 && line.words[line.words.size() - 4] == "->") {
      outcome = check_admit(line);
    } else if (kind == "onset" && std::count(line.words.begin(), line.words.end(), "->") == 1) {
      outcome = check_onset(line);
    } else if (kind == "scenario" && line.words.size() >= 3) {
      outcome = check_scenario(line);
    } else if (kind == "quiet" && line.words.size() == 7) {
      outcome = check_quiet(line);
    } else {
      // An unreadable line is a failure in either mode
      printf("FAILED    %s:%d unreadable line\n", line.file.c_str(), line.number);
      tally.failed++;
      continue;
    }
    record(tally, line, outcome, expect_failure);
  }
}

}  // namespace

int main(int argc, char** argv) {
  Tally tally;
  bool expect_failure = false;
  int files = 0;
  for (int i = 1; i < argc; i++) {
    if (strcmp(argv[i], "--expect-failure") == 0) {
      expect_failure = true;
      continue;
    }
    run_file(argv[i], expect_failure, tally);
    files++;
  }
  if (files == 0) tally.failed++;
  printf("%d passed, %d failed\n", tally.passed, tally.failed);
  return tally.failed == 0 ? 0 : 1;
}
