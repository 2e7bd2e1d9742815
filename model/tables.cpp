#include "switch_model.h"

#include <algorithm>

namespace switch_model {

PortConfig port_config_default(int port) {
  PortConfig config;
  config.forward_mask = uint16_t(((1u << NUM_PORTS) - 1) & ~(1u << port));
  return config;
}

// SET TABLE
SetTable::SetTable(int sets, int ways, int stash_size)
    : ways_(ways), table_a_(size_t(sets * ways)), table_b_(size_t(sets * ways)),
      stash_(size_t(stash_size)) {}

void SetTable::clear() {
  for (auto& entry : table_a_) entry = TableSlot();
  for (auto& entry : table_b_) entry = TableSlot();
  for (auto& entry : stash_) entry = TableSlot();
}

TableSlot* SetTable::slot(bool table_b, uint32_t set, int way) {
  return &(table_b ? table_b_ : table_a_)[size_t(set) * size_t(ways_) + size_t(way)];
}

int SetTable::set_load(bool table_b, uint32_t set) const {
  const auto& table = table_b ? table_b_ : table_a_;
  int load = 0;
  for (int way = 0; way < ways_; way++) load += table[size_t(set) * size_t(ways_) + size_t(way)].valid;
  return load;
}

int SetTable::stash_used() const {
  int used = 0;
  for (const auto& entry : stash_) used += entry.valid;
  return used;
}

TableSlot* SetTable::find(uint64_t key_high, uint64_t key_low, uint32_t hash_a, uint32_t hash_b) {
  auto matches = [&](TableSlot* entry) {
    return entry->valid && entry->key_high == key_high && entry->key_low == key_low;
  };
  for (int way = 0; way < ways_; way++) {
    if (matches(slot(false, hash_a, way))) return slot(false, hash_a, way);
    if (matches(slot(true, hash_b, way))) return slot(true, hash_b, way);
  }
  for (auto& entry : stash_)
    if (matches(&entry)) return &entry;
  return nullptr;
}

Placement SetTable::insert(uint64_t key_high, uint64_t key_low, uint32_t hash_a, uint32_t hash_b,
                           int port, int* way_out) {
  if (TableSlot* found = find(key_high, key_low, hash_a, hash_b)) {
    found->port = port;
    return Placement::FOUND;
  }

  TableSlot fresh;
  fresh.valid = true;
  fresh.key_high = key_high;
  fresh.key_low = key_low;
  fresh.port = port;

  bool use_b = set_load(true, hash_b) < set_load(false, hash_a);
  uint32_t set = use_b ? hash_b : hash_a;
  for (int way = 0; way < ways_; way++) {
    TableSlot* entry = slot(use_b, set, way);
    if (!entry->valid) {
      *entry = fresh;
      if (way_out) *way_out = way;
      return use_b ? Placement::TABLE_B : Placement::TABLE_A;
    }
  }

  for (size_t index = 0; index < stash_.size(); index++) {
    if (!stash_[index].valid) {
      stash_[index] = fresh;
      if (way_out) *way_out = int(index);
      return Placement::STASH;
    }
  }
  return Placement::REFUSED;
}

int SetTable::count() const {
  int used = stash_used();
  for (const auto& entry : table_a_) used += entry.valid;
  for (const auto& entry : table_b_) used += entry.valid;
  return used;
}

// Slots are numbered table x sets x ways + set x ways + way, and the stash
// after both tables.
int SetTable::slot_number(uint64_t key_high, uint64_t key_low, uint32_t hash_a, uint32_t hash_b) const {
  int sets_ways = int(table_a_.size());
  for (int way = 0; way < ways_; way++) {
    const TableSlot& a = table_a_[size_t(hash_a) * size_t(ways_) + size_t(way)];
    if (a.valid && a.key_high == key_high && a.key_low == key_low) return int(hash_a) * ways_ + way;
    const TableSlot& b = table_b_[size_t(hash_b) * size_t(ways_) + size_t(way)];
    if (b.valid && b.key_high == key_high && b.key_low == key_low) return sets_ways + int(hash_b) * ways_ + way;
  }
  for (size_t index = 0; index < stash_.size(); index++)
    if (stash_[index].valid && stash_[index].key_high == key_high && stash_[index].key_low == key_low)
      return 2 * sets_ways + int(index);
  return -1;
}

const TableSlot* SetTable::numbered(int number) const {
  int sets_ways = int(table_a_.size());
  if (number < 0) return nullptr;
  if (number < sets_ways) return &table_a_[size_t(number)];
  if (number < 2 * sets_ways) return &table_b_[size_t(number - sets_ways)];
  if (number < 2 * sets_ways + int(stash_.size())) return &stash_[size_t(number - 2 * sets_ways)];
  return nullptr;
}

bool SetTable::erase(uint64_t key_high, uint64_t key_low, uint32_t hash_a, uint32_t hash_b) {
  TableSlot* entry = find(key_high, key_low, hash_a, hash_b);
  if (!entry) return false;
  *entry = TableSlot();
  return true;
}

// ADDRESS TABLE
AddressTable::AddressTable() : table_(1024, 4, 8) {}

void AddressTable::clear() {
  table_.clear();
  refused_ = 0;
}

int AddressTable::lookup(uint16_t vid, uint64_t mac) {
  uint32_t crc = address_crc(vid, mac);
  uint64_t key = (uint64_t(vid & 0xFFF) << 48) | mac;
  TableSlot* entry = table_.find(0, key, address_hash_a(crc), address_hash_b(crc));
  return entry ? entry->port : -1;
}

LearnOutcome AddressTable::learn(uint16_t vid, uint64_t mac, int port) {
  uint32_t crc = address_crc(vid, mac);
  uint64_t key = (uint64_t(vid & 0xFFF) << 48) | mac;
  uint32_t hash_a = address_hash_a(crc);
  uint32_t hash_b = address_hash_b(crc);

  if (TableSlot* entry = table_.find(0, key, hash_a, hash_b)) {
    if (entry->fixed) return LearnOutcome::KEPT;
    if (entry->port == port) return LearnOutcome::REFRESHED;
    entry->port = port;
    return LearnOutcome::MOVED;
  }
  if (table_.insert(0, key, hash_a, hash_b, port) == Placement::REFUSED) {
    refused_++;
    return LearnOutcome::REFUSED;
  }
  return LearnOutcome::LEARNED;
}

// Lookup, write, delete and read by slot as AT_COMMAND gives them. A write
// of a present key rewrites its port and static bit where it is, and a new
// key is placed as a learn would place it. A miss and a refusal give slot 0.
AddressCommandResult AddressTable::command(int operation, uint16_t vid, uint64_t mac, bool fixed, int port,
                                           int slot) {
  uint32_t crc = address_crc(vid, mac);
  uint64_t key = (uint64_t(vid & 0xFFF) << 48) | (mac & 0xFFFFFFFFFFFFull);
  uint32_t hash_a = address_hash_a(crc);
  uint32_t hash_b = address_hash_b(crc);
  AddressCommandResult result;
  result.done = operation >= 1 && operation <= 4;

  switch (operation) {
    case 1:
      if (const TableSlot* entry = table_.find(0, key, hash_a, hash_b)) {
        result.hit = true;
        result.entry = *entry;
        result.slot = table_.slot_number(0, key, hash_a, hash_b);
      }
      break;
    case 2: {
      TableSlot* entry = table_.find(0, key, hash_a, hash_b);
      result.hit = entry != nullptr;
      if (!entry) {
        result.refused = table_.insert(0, key, hash_a, hash_b, port) == Placement::REFUSED;
        entry = table_.find(0, key, hash_a, hash_b);
      }
      if (entry) {
        entry->port = port;
        entry->fixed = fixed;
        result.slot = table_.slot_number(0, key, hash_a, hash_b);
      }
      break;
    }
    case 3:
      result.slot = std::max(table_.slot_number(0, key, hash_a, hash_b), 0);
      result.hit = table_.erase(0, key, hash_a, hash_b);
      break;
    case 4:
      result.slot = slot;
      if (const TableSlot* entry = table_.numbered(slot)) result.entry = *entry;
      result.hit = result.entry.valid;
      break;
    default: break;
  }
  return result;
}

// FLOW TABLE
FlowKey flow_key(int port, int vid, int ethertype, int ip_protocol, int l4_source, int l4_destination,
                 bool tunnel) {
  FlowKey key;
  key.high = uint64_t(tunnel) << 8 | uint64_t(port & 0xF) << 4 | uint64_t((vid >> 8) & 0xF);
  key.low = uint64_t(vid & 0xFF) << 56 | uint64_t(ethertype & 0xFFFF) << 40 | uint64_t(ip_protocol & 0xFF) << 32 |
            uint64_t(l4_source & 0xFFFF) << 16 | uint64_t(l4_destination & 0xFFFF);
  return key;
}

// A tunnel frame gives its GRE protocol type in place of the EtherType
FlowKey flow_key_of(const ParseResult& result, int vid) {
  bool l4 = result[PR_L4_VALID] != 0;
  bool tunnel = result[PR_TUNNEL] != 0;
  return flow_key(int(result[PR_PORT]), vid, int(result[tunnel ? PR_TUNNEL_TYPE : PR_ETHERTYPE]),
                  result[PR_L3] == L3_OTHER ? 0 : int(result[PR_IP_PROTOCOL]), l4 ? int(result[PR_L4_SOURCE]) : 0,
                  l4 ? int(result[PR_L4_DESTINATION]) : 0, tunnel);
}

// Only key bits 71:0 are hashed, so a tunnel key shares its set pair with
// the plain key of the same fields. The compare takes all 73 bits.
uint32_t flow_crc(const FlowKey& key) { return hash_crc_bits(key.high & 0xFF, key.low, 72); }

FlowTable::FlowTable() : table_(512, 6, 8) {}

void FlowTable::clear() { table_.clear(); }

int FlowTable::lookup(const FlowKey& key) {
  uint32_t crc = flow_crc(key);
  TableSlot* entry = table_.find(key.high, key.low, crc & 0x1FF, (crc >> 16) & 0x1FF);
  return entry ? entry->port : -1;
}

FlowCommandResult FlowTable::insert(const FlowKey& key, uint32_t action) {
  uint32_t crc = flow_crc(key);
  uint32_t hash_a = crc & 0x1FF;
  uint32_t hash_b = (crc >> 16) & 0x1FF;
  FlowCommandResult result;
  Placement placement = table_.insert(key.high, key.low, hash_a, hash_b, int(action & FLOW_ACTION_BITS));
  result.hit = placement == Placement::FOUND;
  result.refused = placement == Placement::REFUSED;
  if (!result.refused) result.slot = table_.slot_number(key.high, key.low, hash_a, hash_b);
  return result;
}

FlowCommandResult FlowTable::erase(const FlowKey& key) {
  uint32_t crc = flow_crc(key);
  uint32_t hash_a = crc & 0x1FF;
  uint32_t hash_b = (crc >> 16) & 0x1FF;
  FlowCommandResult result;
  result.slot = table_.slot_number(key.high, key.low, hash_a, hash_b);
  result.hit = table_.erase(key.high, key.low, hash_a, hash_b);
  if (!result.hit) result.slot = 0;
  return result;
}

// FORWARDING
Decision decide(const ParseResult& result, const PortConfigs& configs, AddressTable& table, FlowTable* flows) {
  Decision d{};
  int port = int(result[PR_PORT]);
  const PortConfig& config = configs[size_t(port)];
  bool tagged = result[PR_TAG_COUNT] != 0;
  unsigned outer_vid = unsigned(result[PR_OUTER_TCI] & 0xFFF);
  unsigned pcp = unsigned(result[PR_OUTER_TCI] >> 13);

  uint16_t enabled = 0;
  for (int p = 0; p < NUM_PORTS; p++)
    if (configs[size_t(p)].enable) enabled |= uint16_t(1u << p);
  uint16_t allowed = uint16_t(config.forward_mask & enabled);
  uint16_t others = uint16_t(allowed & ~(1u << port));

  d[FD_PORT] = unsigned(port);
  d[FD_VID] = (tagged && outer_vid != 0) ? outer_vid : config.default_vid;
  d[FD_EGRESS_PRIORITY] = tagged ? (config.pcp_map >> (2 * pcp)) & 3 : config.default_priority;

  // A flow hit may set the priority whatever the action
  int flow = flows ? flows->lookup(flow_key_of(result, int(d[FD_VID]))) : -1;
  if (flow >= 0 && (flow >> 2) & 1) d[FD_EGRESS_PRIORITY] = unsigned(flow >> 4) & 3;
  bool replace_mask = flow >= 0 && ((flow >> 1) & 1);
  unsigned replacement = (unsigned(flow) >> 16) & 0xFFF;

  if (result[PR_STATUS] != END_GOOD) {
    d[FD_ACTION] = ACTION_BAD_FRAME;
    return d;
  }
  if (!config.enable) {
    d[FD_ACTION] = ACTION_MASKED;
    return d;
  }

  // DESTINATION
  // Looked up ahead of the source, so a frame never hits its own learn.
  uint64_t destination = result[PR_DESTINATION_MAC];
  if ((destination & ~0xFull) == 0x0180C2000000ull) {
    d[FD_ACTION] = ACTION_LINK_LOCAL;
  } else if (replace_mask && replacement == 0) {
    d[FD_ACTION] = ACTION_FLOW_DROP;
  } else if (replace_mask) {
    uint16_t mask = uint16_t(replacement & others);
    d[FD_ACTION] = mask ? ACTION_FLOOD : ACTION_MASKED;
    d[FD_DESTINATIONS] = mask;
  } else if ((destination >> 40) & 1) {
    d[FD_ACTION] = ACTION_FLOOD;
    d[FD_DESTINATIONS] = others;
  } else {
    int hit = table.lookup(uint16_t(d[FD_VID]), destination);
    if (hit < 0) {
      d[FD_ACTION] = ACTION_FLOOD;
      d[FD_DESTINATIONS] = others;
    } else if (hit == port) {
      d[FD_ACTION] = ACTION_FILTERED;
    } else {
      uint16_t mask = uint16_t((1u << hit) & allowed);
      d[FD_ACTION] = mask ? ACTION_UNICAST : ACTION_MASKED;
      d[FD_DESTINATIONS] = mask;
    }
  }

  // SOURCE
  // Link-local frames are learned like any other good frame, group sources never.
  uint64_t source = result[PR_SOURCE_MAC];
  if ((source >> 40) & 1) return d;
  LearnOutcome outcome = table.learn(uint16_t(d[FD_VID]), source, port);
  d[FD_LEARN] = outcome != LearnOutcome::REFUSED && outcome != LearnOutcome::KEPT;
  return d;
}

// ACCOUNTING
int cells_for_length(int length) { return (length + CELL_BYTES - 1) / CELL_BYTES; }

namespace {

bool above(int amount, int limit, int shift) {
  if (shift >= 0) return amount > (limit << shift);
  return (amount << -shift) > limit;
}

}  // namespace

bool snapshot_legal(int shared_free, int port_cells, int free_cells, std::string* reason) {
  const char* fault = nullptr;
  if (shared_free < 0 || shared_free > SHARED_CELLS) fault = "shared_free outside 0 to 1152";
  else if (free_cells > NUM_CELLS) fault = "free_cells above 1536";
  else if (free_cells < shared_free) fault = "free_cells below shared_free";
  else if (free_cells > shared_free + NUM_PORTS * RESERVED_CELLS) fault = "free_cells above shared_free plus every reservation";
  else if (port_cells < 0 || port_cells > NUM_CELLS - free_cells) fault = "port_cells above the cells in use";
  else if (port_cells > SHARED_CELLS - shared_free + RESERVED_CELLS) fault = "port_cells above shared cells in use plus one reservation";
  if (fault && reason) *reason = fault;
  return fault == nullptr;
}

// The model holds a copy in its queue until the last byte leaves the pin,
// later than the DUT frees it, so its queue counts bound the DUT from above.
// Its free frame count is lowered by the frames that may have ended without
// a decision yet, because those already hold a frame number in the DUT. A
// drop is legal only if the limit could have been passed on cells or on
// frame numbers.
bool queue_limit_legal(int queue_frames, int queue_cells, int free_frames, int shared_free,
                       int frame_cells, int threshold_shift) {
  int shared_in_use = SHARED_CELLS - shared_free;
  int queue_shared = queue_cells < shared_in_use ? queue_cells : shared_in_use;
  int fewest_free = free_frames > PENDING_FRAMES ? free_frames - PENDING_FRAMES : 0;
  bool on_cells = above(queue_shared + frame_cells, shared_free, threshold_shift);
  bool on_frames = above(queue_frames + 1, fewest_free, threshold_shift);
  return on_cells || on_frames;
}

}  // namespace switch_model
