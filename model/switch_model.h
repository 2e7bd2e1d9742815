#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <string>
#include <vector>

namespace switch_model {

// SIZES, as in switch_pkg
constexpr int NUM_PORTS = 12;
constexpr int CELL_BYTES = 64;
constexpr int NUM_CELLS = 1536;
constexpr int SHARED_CELLS = 1152;
constexpr int RESERVED_CELLS = 32;
constexpr int NUM_FRAMES = 1024;
constexpr int NUM_PRIORITIES = 4;
constexpr int MIN_FRAME_BYTES = 64;
constexpr int MAX_FRAME_BYTES = 2000;
constexpr int MAX_STORED_BYTES = 2004;
constexpr int MAX_FRAME_CELLS = 32;
constexpr int PARSE_WINDOW = 192;
constexpr int PENDING_FRAMES = 32;  // ended frames waiting for their decision

constexpr int END_GOOD = 0;
constexpr int END_FCS_ERROR = 1;
constexpr int END_LENGTH_ERROR = 2;
constexpr int END_ABORTED = 3;

constexpr int FLAG_INCOMPLETE = 0;
constexpr int FLAG_L4_OUTSIDE = 1;
constexpr int FLAG_FRAGMENT = 2;
constexpr int FLAG_IP_OPTIONS = 3;
constexpr int FLAG_MALFORMED = 4;

constexpr int L3_OTHER = 0;
constexpr int L3_IPV4 = 1;
constexpr int L3_IPV6 = 2;

constexpr int ACTION_UNICAST = 0;
constexpr int ACTION_FLOOD = 1;
constexpr int ACTION_FILTERED = 2;
constexpr int ACTION_MASKED = 3;
constexpr int ACTION_LINK_LOCAL = 4;
constexpr int ACTION_BAD_FRAME = 5;
constexpr int ACTION_FLOW_DROP = 6;

constexpr int EVENT_QUEUED = 0;
constexpr int EVENT_NO_DESTINATION = 1;
constexpr int EVENT_CUT = 2;
constexpr int EVENT_NO_FRAME_NUMBER = 3;
constexpr int EVENT_QUEUE_LIMIT = 4;

// PACKED RECORDS
// A record is a list of field values in declaration order. The first field
// is the most significant, as in a SystemVerilog packed struct.
struct FieldLayout {
  const char* name;
  int width;
};

enum ParseField {
  PR_PORT, PR_STATUS, PR_LENGTH, PR_DESTINATION_MAC, PR_SOURCE_MAC, PR_TAG_COUNT,
  PR_OUTER_TCI, PR_INNER_TCI, PR_ETHERTYPE, PR_L3, PR_IP_PROTOCOL, PR_EXTENSION_COUNT,
  PR_L4_VALID, PR_L4_OFFSET, PR_L4_SOURCE, PR_L4_DESTINATION, PR_FLAGS, PR_FIELDS
};

enum DecisionField {
  FD_PORT, FD_VID, FD_DESTINATIONS, FD_EGRESS_PRIORITY, FD_ACTION, FD_LEARN, FD_FIELDS
};

enum EventField {
  FE_PORT, FE_KIND, FE_FRAME, FE_CELL_COUNT, FE_DESTINATIONS, FE_STATUS, FE_ACTION, FE_LENGTH, FE_LIMITED,
  FE_FIELDS
};

extern const FieldLayout parse_layout[PR_FIELDS];
extern const FieldLayout decision_layout[FD_FIELDS];
extern const FieldLayout event_layout[FE_FIELDS];

using ParseResult = std::array<uint64_t, PR_FIELDS>;
using Decision = std::array<uint64_t, FD_FIELDS>;
using FrameEvent = std::array<uint64_t, FE_FIELDS>;

int record_width(const FieldLayout* layout, int fields);
void pack_record(const FieldLayout* layout, int fields, const uint64_t* values, uint32_t* words);
void unpack_record(const FieldLayout* layout, int fields, const uint32_t* words, uint64_t* values);

// CRC
uint32_t fcs_register(const uint8_t* data, size_t length, uint32_t state = 0xFFFFFFFFu);
uint32_t fcs(const uint8_t* data, size_t length);
uint32_t hash_crc_bytes(const uint8_t* data, size_t length);
uint32_t hash_crc_bits(uint64_t high, uint64_t low, int bits);
uint32_t address_crc(uint16_t vid, uint64_t mac);
uint32_t address_hash_a(uint32_t crc);
uint32_t address_hash_b(uint32_t crc);

// PARSER
ParseResult parse_frame(const uint8_t* bytes, int length, int port, int status);

// SETTINGS
struct PortConfig {
  bool enable = true;
  uint16_t default_vid = 1;
  uint8_t default_priority = 0;
  uint16_t forward_mask = 0;
  uint16_t pcp_map = 0xFA50;  // 11_11_10_10_01_01_00_00
};

PortConfig port_config_default(int port);

// TWO-CHOICE SET TABLE
enum class Placement { TABLE_A, TABLE_B, STASH, REFUSED, FOUND };

struct TableSlot {
  bool valid = false;
  uint64_t key_high = 0;
  uint64_t key_low = 0;
  int port = 0;
};

class SetTable {
 public:
  SetTable(int sets, int ways, int stash_size);
  void clear();
  TableSlot* find(uint64_t key_high, uint64_t key_low, uint32_t hash_a, uint32_t hash_b);
  Placement insert(uint64_t key_high, uint64_t key_low, uint32_t hash_a, uint32_t hash_b,
                   int port, int* way_out = nullptr);
  int set_load(bool table_b, uint32_t set) const;
  int stash_used() const;

 private:
  TableSlot* slot(bool table_b, uint32_t set, int way);
  int ways_;
  std::vector<TableSlot> table_a_;
  std::vector<TableSlot> table_b_;
  std::vector<TableSlot> stash_;
};

enum class LearnOutcome { LEARNED, REFRESHED, MOVED, REFUSED };

class AddressTable {
 public:
  AddressTable();
  void clear();
  int lookup(uint16_t vid, uint64_t mac);
  LearnOutcome learn(uint16_t vid, uint64_t mac, int port);
  uint64_t refused_count() const { return refused_; }

 private:
  SetTable table_;
  uint64_t refused_ = 0;
};

// FORWARDING
using PortConfigs = std::array<PortConfig, NUM_PORTS>;
Decision decide(const ParseResult& result, const PortConfigs& configs, AddressTable& table);

// BUFFER ACCOUNTING
int cells_for_length(int length);
bool snapshot_legal(int shared_free, int port_cells, int free_cells, std::string* reason);
bool queue_limit_legal(int queue_frames, int queue_cells, int free_frames, int shared_free,
                       int frame_cells, int threshold_shift);

// PRNG
class Prng {
 public:
  explicit Prng(uint64_t seed);
  uint64_t next();
  uint32_t below(uint32_t bound);
  int range(int low, int high);  // inclusive
  bool chance(uint32_t numerator, uint32_t denominator);

 private:
  uint64_t state_;
};

// FRAME BUILDER
struct Tag {
  uint16_t tpid;
  uint16_t tci;
};

struct Extension {
  uint8_t type;
  int length;  // bytes, a multiple of 8
};

struct FrameShape {
  uint64_t destination = 0xFFFFFFFFFFFFull;
  uint64_t source = 0;
  std::vector<Tag> tags;
  uint16_t ethertype = 0x0800;
  int ihl = 5;
  int ipv4_fragment = 0;
  int version = -1;                   // -1 takes the version of the ethertype
  uint8_t protocol = 17;
  std::vector<Extension> extensions;  // IPv6 only
  int ipv6_fragment = 0;              // offset in a fragment header
  uint16_t source_port = 0;
  uint16_t destination_port = 0;
  int length = 64;                    // bytes including FCS
};

std::vector<uint8_t> build_frame(const FrameShape& shape, Prng& prng);
int header_end(const FrameShape& shape);

// SCENARIOS
struct GeneratedFrame {
  std::vector<uint8_t> bytes;  // including FCS
  int gap = 0;                 // idle bytes beyond the minimum gap
  int rx_error = -1;
  int status = END_GOOD;       // expected end status
  bool erased = false;         // fewer than 64 bytes stored, never leaves the MAC
  bool receive_error_kept() const;  // RX_ER ends the frame before the MAC does
  int stored_length() const;
};

void classify_frame(GeneratedFrame& frame);  // status and erasure as the MAC ends the frame

struct Scenario {
  std::string name;
  std::array<std::vector<GeneratedFrame>, NUM_PORTS> frames;
  std::array<int, NUM_PORTS> clock_ppm_tenths{};
  PortConfigs config;
  int threshold_shift = 0;
  uint16_t congested_mask = 0;  // egress ports whose queues may reach their limit
  bool cuts_allowed = false;
  bool frame_number_drops_allowed = false;
};

bool build_scenario(const std::string& name, uint32_t seed, Scenario& scenario);
const std::vector<std::string>& scenario_names();
uint64_t station_mac(int port, int host);

// CHECKER
class Checker {
 public:
  bool begin(const std::string& scenario, uint32_t seed);
  int end();
  int error_count() const { return errors_; }
  const Scenario& scenario() const { return scenario_; }

  int next_frame(int port);
  int frame_byte(int port, int index) const;
  int frame_gap(int port) const;
  int frame_rx_error(int port) const;
  int clock_ppm(int port) const;

  void parse_result(const ParseResult& result);
  void decision(const Decision& decision);
  void frame_event(const FrameEvent& event, int shared_free, int port_cells, int free_cells);
  void tx_byte(int port, int value);
  void tx_end(int port, int tx_error);
  void buffer_idle(int free_cells, int free_frames, int shared_free);


 private:
  struct Expected {
    int port;
    int sequence;
    const GeneratedFrame* frame;
    ParseResult result;
    Decision decision;
  };
  struct Queued {
    int port;
    int sequence;
    const GeneratedFrame* frame;
    int cells;
    int copies_left;
  };

  void error(int port, int sequence, const std::string& text);
  const GeneratedFrame* current(int port) const;
  void release_copy(Queued* queued, int egress);

  Scenario scenario_;
  bool active_ = false;
  int errors_ = 0;
  int printed_ = 0;
  bool idle_seen_ = false;
  AddressTable table_;

  std::array<int, NUM_PORTS> generator_cursor_{};
  std::array<std::vector<int>, NUM_PORTS> parse_order_;   // frame indices that reach the core
  std::array<size_t, NUM_PORTS> parse_cursor_{};
  std::deque<Expected> awaiting_decision_;
  std::deque<Expected> awaiting_event_;

  std::deque<Queued> queued_;  // stable addresses for the transmit lists
  std::array<std::array<std::array<std::deque<Queued*>, NUM_PRIORITIES>, NUM_PORTS>, NUM_PORTS>
      transmit_;  // [egress][ingress][priority]
  std::array<int, NUM_PORTS> queue_frames_{};
  std::array<int, NUM_PORTS> queue_cells_{};
  int frames_in_use_ = 0;
  std::array<std::vector<uint8_t>, NUM_PORTS> transmitted_;
  std::array<int, NUM_PORTS> transmitted_count_{};
};

std::string describe_parse_difference(const ParseResult& expected, const ParseResult& actual);

}  // namespace switch_model
