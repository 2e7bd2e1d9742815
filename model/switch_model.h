#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <set>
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
  PR_L4_VALID, PR_L4_OFFSET, PR_L4_SOURCE, PR_L4_DESTINATION, PR_TUNNEL, PR_TUNNEL_TYPE, PR_FLAGS, PR_FIELDS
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
  bool fixed = false;  // static, written through the registers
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
  int slot_number(uint64_t key_high, uint64_t key_low, uint32_t hash_a, uint32_t hash_b) const;
  bool erase(uint64_t key_high, uint64_t key_low, uint32_t hash_a, uint32_t hash_b);
  int count() const;
  const TableSlot* numbered(int number) const;  // nullptr outside both tables and the stash

 private:
  TableSlot* slot(bool table_b, uint32_t set, int way);
  int ways_;
  std::vector<TableSlot> table_a_;
  std::vector<TableSlot> table_b_;
  std::vector<TableSlot> stash_;
};

// KEPT is a learn that met a static entry, which the table leaves alone and
// does not report as learned.
enum class LearnOutcome { LEARNED, REFRESHED, MOVED, KEPT, REFUSED };

// Outcome of an AT_COMMAND operation. The model does not age, so every
// valid entry has its age bit set.
struct AddressCommandResult {
  bool done = false;  // operation 1 to 4
  bool hit = false;
  bool refused = false;
  int slot = 0;
  TableSlot entry;    // the entry found by a lookup or read by slot
};

class AddressTable {
 public:
  AddressTable();
  void clear();
  int lookup(uint16_t vid, uint64_t mac);
  LearnOutcome learn(uint16_t vid, uint64_t mac, int port);
  AddressCommandResult command(int operation, uint16_t vid, uint64_t mac, bool fixed, int port, int slot);
  uint64_t refused_count() const { return refused_; }
  int count() const { return table_.count(); }

 private:
  SetTable table_;
  uint64_t refused_ = 0;
};

// FLOW TABLE
// The action is kept as FT_ACTION bits 27:0 (replace mask 1, replace
// priority 2, priority 5:4, mask 27:16). A replacement mask of zero drops.
constexpr uint32_t FLOW_ACTION_BITS = 0x0FFF0036;

// A write of the drop bit (bit 0) is kept as a replacement mask of zero
constexpr uint32_t flow_action_written(uint32_t data) {
  return (data & 1) ? (data & FLOW_ACTION_BITS & ~0x0FFF0000u) | 2u : data & FLOW_ACTION_BITS;
}

struct FlowKey {
  uint64_t high = 0;  // bits 72:64, the tunnel bit in 72
  uint64_t low = 0;   // bits 63:0
};

FlowKey flow_key(int port, int vid, int ethertype, int ip_protocol, int l4_source, int l4_destination,
                 bool tunnel = false);
FlowKey flow_key_of(const ParseResult& result, int vid);

struct FlowCommandResult {
  bool hit = false;
  bool refused = false;
  int slot = 0;
};

class FlowTable {
 public:
  FlowTable();
  void clear();
  int lookup(const FlowKey& key);  // action, or -1
  FlowCommandResult insert(const FlowKey& key, uint32_t action);
  FlowCommandResult erase(const FlowKey& key);
  int count() const { return table_.count(); }

 private:
  SetTable table_;
};

uint32_t flow_crc(const FlowKey& key);

// FORWARDING
using PortConfigs = std::array<PortConfig, NUM_PORTS>;
Decision decide(const ParseResult& result, const PortConfigs& configs, AddressTable& table,
                FlowTable* flows = nullptr);

// BUFFER ACCOUNTING
int cells_for_length(int length);

// Counts as seen during one core cycle, and the frees and frame-number
// returns that happen in it.
struct BufferCounts {
  int free_cells = NUM_CELLS;
  int shared_free = SHARED_CELLS;
  int free_frames = NUM_FRAMES;
  std::array<int, NUM_PORTS> port_cells{};
  std::array<int, NUM_PORTS> reserved_used{};
  std::array<int, NUM_PORTS> queue_cells{};
  std::array<int, NUM_PORTS> queue_frames{};
  int cells_freed = 0;
  int frames_returned = 0;
};

struct Admission {
  int kind = EVENT_QUEUED;
  unsigned kept = 0;
  unsigned limited = 0;
};

Admission admit(const BufferCounts& decision, const BufferCounts& before, int cells, unsigned wanted,
                int status, bool cut, int threshold_shift);

// The frame event is given two cycles after the cycle whose queue counts
// decide it (buffer_manager decision stages 1 and 2).
constexpr long ADMISSION_LAG = 2;

class BufferAccounts {
 public:
  void reset();
  void cycle();
  long now() const { return cycle_; }
  bool running() const { return cycle_ > 0; }
  const BufferCounts& visible(long cycle) const;
  const BufferCounts& counts() const { return state_; }

  std::string allocate(int port);
  std::string cut(int port);
  std::string free(int port);
  std::string pick(int port, bool first);
  std::string take(int frame);
  std::string give_back(int frame);
  void join(unsigned kept, int cells);
  bool take_cut(int port);
  int frame_taken_at(long cycle) const;
  void forget_taken(long before);
  size_t frames_out() const { return frames_out_.size(); }
  Admission predict(int cells, unsigned wanted, int status, bool cut, int threshold_shift) const;
  void resync(int shared_free, int port, int port_cells, int free_cells);
  void resync_frames(int free_frames);

 private:
  static constexpr size_t HISTORY = 8;
  long cycle_ = 0;
  BufferCounts state_;
  std::deque<BufferCounts> history_;
  std::array<bool, NUM_PORTS> cut_{};
  std::set<int> frames_out_;
  std::deque<std::pair<long, int>> taken_;
};

bool snapshot_legal(int shared_free, int port_cells, int free_cells, std::string* reason);
bool queue_limit_legal(int queue_frames, int queue_cells, int free_frames, int shared_free,
                       int frame_cells, int threshold_shift);

// CLOCK OFFSET ONSET
// A one-to-one line-rate flow from port 0 to port 1, stepped core cycle by
// core cycle through BufferAccounts until its first refused frame. Times
// run from the first preamble byte of the flow.
struct OnsetFlow {
  int ingress_ppm_tenths = 0;    // the sender's clock
  int reference_ppm_tenths = 0;  // the switch reference, so tx_clk and core_clk
  int frame_bytes = 65;
  int threshold_shift = 0;
  double egress_shift_ns = 0.0;  // moves the transmit side against the decisions
  double time_limit_us = 2.0e6;
};

struct OnsetResult {
  long first_refused = -1;  // frame of the flow, -1 when none within the time limit
  int kind = EVENT_QUEUED;
  double decision_us = 0.0;
  int queue_cells = 0;      // egress queue at the decision
  int queue_frames = 0;
  int shared_free = 0;      // the cycle before the decision
  int port_cells = 0;       // charged to the ingress port at the decision
  int transmit_cells = 0;   // picked and not yet drained by the MAC
  long frames_held = 0;     // admitted and not yet freed, the one on the wire included
};

OnsetResult predict_onset(const OnsetFlow& flow);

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

// Written after the IP header when the protocol is 47. R is the routing bit of
// the older GRE, which adds the offset word and an empty routing list.
struct GreHeader {
  bool checksum = false;
  bool routing = false;
  bool key_present = false;
  bool sequence = false;
  int version = 0;
  uint16_t protocol = 0x0800;
  uint32_t key = 0;
  std::vector<uint8_t> payload;  // inner bytes after the header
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
  GreHeader gre;
  int length = 64;                    // bytes including FCS
};

std::vector<uint8_t> build_frame(const FrameShape& shape, Prng& prng);
int header_end(const FrameShape& shape);
int gre_offset(const FrameShape& shape);  // frame byte of the GRE header
int gre_key_offset(const FrameShape& shape);

// SCENARIOS
// What may happen to a frame besides the normal path
constexpr int FATE_NORMAL = 0;
constexpr int FATE_ABORTABLE = 1;   // its clock stops on it: aborted after some whole cells, or never seen
constexpr int FATE_UNSEEN = 2;      // sent while its port is held, never seen and never counted

struct GeneratedFrame {
  std::vector<uint8_t> bytes;  // including FCS
  int gap = 0;                 // idle bytes beyond the minimum gap
  int rx_error = -1;
  int status = END_GOOD;       // expected end status
  bool erased = false;         // fewer than 64 bytes stored, never leaves the MAC
  int fate = FATE_NORMAL;
  int clock_restart = 0;       // the gap counts from a receive clock start
  bool abort_required = false; // its clock is stopped inside the core, so it must be aborted
  bool at_release = false;     // held after its gap until its port's reset ends, see model_frame_at_release
  bool receive_error_kept() const;  // RX_ER ends the frame before the MAC does
  int stored_length() const;
};

void classify_frame(GeneratedFrame& frame);  // status and erasure as the MAC ends the frame

// REGISTERS
constexpr int REG_DEVICE_ID = 0x0000;
constexpr uint32_t DEVICE_ID_VALUE = 0x53570C11;  // release 1.1
constexpr int REG_SOFT_RESET = 0x0008;
constexpr int REG_IRQ_STATUS = 0x000C;
constexpr int REG_IRQ_ENABLE = 0x0010;
constexpr int REG_SWITCH_CONFIG = 0x1000;
constexpr int REG_AGING_TIME = 0x1004;
constexpr int REG_PORT_CLOCK_STATUS = 0x1008;
constexpr int REG_LEARN_REFUSED = 0x1010;
constexpr int REG_ADDRESS_COUNT = 0x1014;
constexpr int REG_FLOW_COUNT = 0x1018;
constexpr int REG_FREE_CELLS = 0x1020;
constexpr int REG_FREE_FRAMES = 0x1024;
constexpr int REG_SHARED_FREE = 0x1028;
constexpr int REG_PORT_CONTROL = 0x1100;  // + 16 port
constexpr int REG_PORT_FORWARD_MASK = 0x1104;
constexpr int REG_PORT_PCP_MAP = 0x1108;
constexpr int REG_AT_MAC_LOW = 0x2000;
constexpr int REG_AT_MAC_HIGH = 0x2004;
constexpr int REG_AT_DATA = 0x2008;
constexpr int REG_AT_COMMAND = 0x200C;
constexpr int REG_AT_RESULT = 0x2010;
constexpr int REG_FT_KEY_L4 = 0x3000;
constexpr int REG_FT_KEY_TYPE = 0x3004;
constexpr int REG_FT_KEY_PORT = 0x3008;
constexpr int REG_FT_ACTION = 0x300C;
constexpr int REG_FT_COMMAND = 0x3010;
constexpr int REG_FT_RESULT = 0x3014;
constexpr int REG_COUNTERS = 0x4000;
constexpr int REG_SWITCH_COUNTERS = 0x4C00;
constexpr int PORT_COUNTERS = 18;
constexpr int SWITCH_COUNTERS = 2;

enum Counter {
  RX_FRAMES, RX_OCTETS, RX_FCS_ERRORS, RX_LENGTH_ERRORS, RX_RUNTS, RX_ABORTS, RX_DISCARDED, DROP_FILTERED,
  DROP_MASKED, DROP_LINK_LOCAL, DROP_FLOW, DROP_CUT, DROP_NO_FRAME_NUMBER, DROP_QUEUE_LIMIT, TX_FRAMES,
  TX_OCTETS, TX_ERRORS, TX_LIMITED
};

struct ScheduledAction {
  long long time_ns = 0;
  int kind = 0;
  int port = 0;
  int address = 0;
  uint32_t data = 0;
};

struct Scenario {
  std::string name;
  std::array<std::vector<GeneratedFrame>, NUM_PORTS> frames;
  std::array<int, NUM_PORTS> clock_ppm_tenths{};
  PortConfigs config;
  int threshold_shift = 0;
  uint16_t congested_mask = 0;  // egress ports whose queues may reach their limit
  bool cuts_allowed = false;
  bool frame_number_drops_allowed = false;
  int aging_time = 300;
  std::array<int, NUM_PORTS> clock_mhz{};   // 0 for 125 MHz
  std::vector<ScheduledAction> actions;
  int reference_ppm_tenths = 0;   // ref_clk offset, which core_clk and tx_clk follow
  int onset_port = -1;            // ingress port of a flow whose first refusal is predicted
  int onset_first_frame = 0;      // the flow's first frame on that port
  long onset_start_bytes = 0;     // its preamble, in byte times from the start of traffic
  std::vector<std::pair<FlowKey, uint32_t>> flows;  // inserted over SPI with the set-up writes
};

std::vector<std::pair<int, uint32_t>> setup_writes(const Scenario& scenario, int programmed_shift);
std::array<uint32_t, 3> flow_key_words(const FlowKey& key);  // FT_KEY_L4, FT_KEY_TYPE, FT_KEY_PORT
FlowKey flow_key_from_words(const std::array<uint32_t, 3>& words);

bool build_scenario(const std::string& name, uint32_t seed, Scenario& scenario);
void set_pair_offset(int byte_times);  // lead of the other ports in pulled_cable_back_to_back
const std::vector<std::string>& scenario_names();
uint64_t station_mac(int port, int host);

// CHECKER
struct CounterRange {
  uint64_t low = 0;
  uint64_t high = 0;
  void add(uint64_t amount) {
    low += amount;
    high += amount;
  }
};

class Checker {
 public:
  bool begin(const std::string& scenario, uint32_t seed);
  int end();
  bool plant(const std::string& fault);
  int error_count() const { return errors_; }
  const Scenario& scenario() const { return scenario_; }
  int programmed_shift() const;
  const PortConfigs& config() const { return config_; }

  int next_frame(int port);
  int frame_byte(int port, int index) const;
  int frame_gap(int port) const;
  int frame_rx_error(int port) const;
  int frame_at_release(int port) const;
  int clock_ppm(int port) const;
  int reference_ppm() const { return scenario_.reference_ppm_tenths; }

  void parse_result(const ParseResult& result);
  void decision(const Decision& decision);
  void frame_event(const FrameEvent& event, int shared_free, int port_cells, int free_cells);
  void tx_byte(int port, int value);
  void tx_end(int port, int tx_error);
  void buffer_idle(int free_cells, int free_frames, int shared_free);

  // Accounting events, see the DPI header
  void core_cycle();
  void cell_allocated(int port);
  void cell_cut(int port);
  void cell_freed(int port);
  void cell_picked(int port, bool first);
  void frame_number_taken(int frame);
  void frame_number_returned(int frame);
  void free_frames(int count);
  void core_reset();
  void tx_reset();

  // Registers and counters
  const std::vector<std::pair<int, uint32_t>>& setup() const { return setup_; }
  void action_done(int index);
  CounterRange counter_expected(int port, int index) const;
  bool counter_check(int port, int index, uint64_t value);
  bool register_expected(int address, uint32_t* value, uint32_t* mask) const;
  bool register_read(int address, uint32_t value);

 private:
  struct Expected {
    int port;
    int sequence;
    const GeneratedFrame* frame;
    ParseResult result;
    Decision decision;
    int cells;
  };
  struct Queued {
    int port;
    int sequence;
    const GeneratedFrame* frame;
    int cells;
    int copies_left;
    long order;            // decision order
    unsigned picked = 0;   // egress ports that picked its first cell
    std::array<long, NUM_PORTS> picked_at{};  // core cycle of that pick
  };

  // A frame that a reset cut on its egress port, which may still end on
  // the wire truncated, after a byte sent with TX_ER, or whole
  struct CutFrame {
    const Queued* queued = nullptr;
    bool core = false;     // cut by a core reset, so its counts are not seen
    long until = -1;       // last core cycle in which its end is taken, -1 for the port's next end
  };

  void error(int port, int sequence, const std::string& text);
  const GeneratedFrame* current(int port) const;
  void release_copy(Queued* queued, int egress);
  Queued* next_pick(int egress) const;
  bool forget_start(const Queued* queued, int egress);
  void lose(Queued* queued, int egress);
  bool end_cut_frame(int port, const std::vector<uint8_t>& bytes, int tx_error);
  void count_event(const Expected& e, int kind, unsigned limited);
  void write_register(int address, uint32_t data);
  void flow_command(uint32_t data);
  void address_command(uint32_t data);
  void report(const std::string& fault, int port);
  void predict_flow_onset();
  void check_onset(int sequence);

  Scenario scenario_;
  bool active_ = false;
  int errors_ = 0;
  int printed_ = 0;
  bool idle_seen_ = false;
  bool plant_threshold_high_ = false;
  bool plant_onset_factor_ = false;
  long onset_earliest_ = -1;   // first refused frame of the flow, transmit side early
  long onset_latest_ = -1;     // and late
  OnsetResult onset_;          // at the nominal timing
  bool onset_seen_ = false;
  AddressTable table_;
  FlowTable flows_;
  PortConfigs config_;
  int threshold_shift_ = 0;
  BufferAccounts accounts_;
  long accounting_events_ = 0;

  std::array<int, NUM_PORTS> generator_cursor_{};
  std::array<std::vector<int>, NUM_PORTS> parse_order_;   // frame indices that may reach the core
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
  long decision_order_ = 0;
  std::array<std::deque<Queued*>, NUM_PORTS> in_flight_;  // first cell picked and no end seen, in pick order
  std::array<CutFrame, NUM_PORTS> cut_;
  long lost_until_ = -1;  // last core cycle in which a first pick is lost to a transmit reset

  // Registers as the model sees them
  std::array<std::array<CounterRange, PORT_COUNTERS>, NUM_PORTS> counters_{};
  std::array<CounterRange, SWITCH_COUNTERS> switch_counters_{};
  std::array<uint32_t, 3> flow_key_registers_{};
  uint32_t flow_action_ = 0;
  uint32_t flow_result_ = 0;
  uint32_t at_mac_low_ = 0;
  uint32_t at_mac_high_ = 0;
  uint32_t at_data_ = 0;
  uint32_t at_result_ = 0;
  uint32_t irq_status_ = 0;
  uint32_t irq_known_ = (1u << 3) | (1u << 4);  // IRQ_STATUS bits the model follows
  std::vector<std::pair<int, uint32_t>> setup_;
  std::vector<bool> actions_done_;
  int held_low_address_ = -1;
  uint32_t held_low_value_ = 0;
};

const Checker& model_checker();  // the instance behind the DPI functions

std::string describe_parse_difference(const ParseResult& expected, const ParseResult& actual);

}  // namespace switch_model
