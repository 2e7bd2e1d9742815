#include "switch_model.h"
#include "switch_model_dpi.h"

#include <cstdio>

namespace switch_model {

// FLOW KEY WORDS
std::array<uint32_t, 3> flow_key_words(const FlowKey& key) {
  uint32_t vid = uint32_t((key.high & 0xF) << 8 | (key.low >> 56));
  uint32_t tunnel = uint32_t((key.high >> 8) & 1);
  return {uint32_t(key.low & 0xFFFFFFFF), tunnel << 24 | uint32_t((key.low >> 32) & 0xFFFFFF),
          uint32_t((key.high >> 4) & 0xF) << 12 | vid};
}

FlowKey flow_key_from_words(const std::array<uint32_t, 3>& words) {
  uint32_t l4 = words[0];
  uint32_t type = words[1];
  uint32_t port_vid = words[2];
  return flow_key(int((port_vid >> 12) & 0xF), int(port_vid & 0xFFF), int((type >> 8) & 0xFFFF), int(type & 0xFF),
                  int(l4 >> 16), int(l4 & 0xFFFF), (type >> 24) & 1);
}

// SET-UP WRITES
// Only registers that differ from their reset values are written.
std::vector<std::pair<int, uint32_t>> setup_writes(const Scenario& scenario, int programmed_shift) {
  std::vector<std::pair<int, uint32_t>> writes;
  if (programmed_shift != 0) writes.push_back({REG_SWITCH_CONFIG, uint32_t(programmed_shift) & 7});
  if (scenario.aging_time != 300) writes.push_back({REG_AGING_TIME, uint32_t(scenario.aging_time) & 0xFFFF});

  for (int port = 0; port < NUM_PORTS; port++) {
    const PortConfig& config = scenario.config[size_t(port)];
    const PortConfig reset = port_config_default(port);
    int base = 16 * port;
    auto control = [](const PortConfig& c) {
      return uint32_t(c.enable) | uint32_t(c.default_vid & 0xFFF) << 4 | uint32_t(c.default_priority & 3) << 16;
    };
    if (control(config) != control(reset)) writes.push_back({REG_PORT_CONTROL + base, control(config)});
    if (config.forward_mask != reset.forward_mask)
      writes.push_back({REG_PORT_FORWARD_MASK + base, config.forward_mask & 0xFFFu});
    if (config.pcp_map != reset.pcp_map) writes.push_back({REG_PORT_PCP_MAP + base, config.pcp_map});
  }

  // Flow entries come after the port settings, because a key holds the VID that the settings give
  for (const auto& [key, action] : scenario.flows) {
    auto words = flow_key_words(key);
    writes.push_back({REG_FT_KEY_L4, words[0]});
    writes.push_back({REG_FT_KEY_TYPE, words[1]});
    writes.push_back({REG_FT_KEY_PORT, words[2]});
    writes.push_back({REG_FT_ACTION, action});
    writes.push_back({REG_FT_COMMAND, 2});
  }
  return writes;
}

// WRITES SEEN BY THE MODEL
void Checker::action_done(int index) {
  if (index < 0 || size_t(index) >= actions_done_.size()) {
    error(-1, -1, "done reported for unknown action " + std::to_string(index));
    return;
  }
  if (actions_done_[size_t(index)]) error(-1, -1, "action " + std::to_string(index) + " done twice");
  actions_done_[size_t(index)] = true;
  const ScheduledAction& action = scenario_.actions[size_t(index)];
  if (action.kind == ACTION_SPI_WRITE && action.port == 0) write_register(action.address, action.data);
  if (action.kind == ACTION_SPI_READ_TIMED_OUT) irq_status_ |= 1u << 3;
  if (action.kind == ACTION_REFERENCE_WANDER) {
    irq_status_ |= 1u << 0;
    irq_known_ |= 1u << 0;
  }
}

void Checker::write_register(int address, uint32_t data) {
  if (address >= REG_PORT_CONTROL && address < REG_PORT_CONTROL + 16 * NUM_PORTS) {
    PortConfig& config = config_[size_t((address - REG_PORT_CONTROL) / 16)];
    switch ((address - REG_PORT_CONTROL) % 16) {
      case 0:
        config.enable = data & 1;
        config.default_vid = uint16_t((data >> 4) & 0xFFF);
        config.default_priority = uint8_t((data >> 16) & 3);
        break;
      case 4: config.forward_mask = uint16_t(data & 0xFFF); break;
      case 8: config.pcp_map = uint16_t(data & 0xFFFF); break;
      default: break;
    }
    return;
  }
  switch (address) {
    case REG_SWITCH_CONFIG: {
      int shift = int(data & 7);
      threshold_shift_ = shift > 3 ? shift - 8 : shift;
      break;
    }
    case REG_IRQ_STATUS: irq_status_ &= ~data; break;
    case REG_AT_MAC_LOW: at_mac_low_ = data; break;
    case REG_AT_MAC_HIGH: at_mac_high_ = data & 0x0FFFFFFFu; break;
    case REG_AT_DATA: at_data_ = data & 0x70Fu; break;
    case REG_AT_COMMAND: address_command(data); break;
    case REG_FT_KEY_L4: flow_key_registers_[0] = data; break;
    case REG_FT_KEY_TYPE: flow_key_registers_[1] = data; break;
    case REG_FT_KEY_PORT: flow_key_registers_[2] = data; break;
    case REG_FT_ACTION: flow_action_ = flow_action_written(data); break;
    case REG_FT_COMMAND: flow_command(data); break;
    default: break;
  }
}

void Checker::flow_command(uint32_t data) {
  FlowKey key = flow_key_from_words(flow_key_registers_);
  FlowCommandResult result;
  switch (data & 7) {
    case 1: {
      int action = flows_.lookup(key);
      result.hit = action >= 0;
      break;
    }
    case 2:
      result = flows_.insert(key, flow_action_);
      if (result.refused) irq_status_ |= 1u << 4;
      break;
    case 3: result = flows_.erase(key); break;
    default: break;
  }
  flow_result_ = uint32_t(result.hit) | uint32_t(result.refused) << 1;
}

// AT_DATA holds the port in bits 3:0, static 8, valid 9 and age 10. A lookup
// or read by slot loads it, and a read by slot loads the key registers too.
void Checker::address_command(uint32_t data) {
  int operation = int(data & 7);
  uint16_t vid = uint16_t((at_mac_high_ >> 16) & 0xFFF);
  uint64_t mac = uint64_t(at_mac_high_ & 0xFFFF) << 32 | at_mac_low_;
  AddressCommandResult result = table_.command(operation, vid, mac, (at_data_ >> 8) & 1, int(at_data_ & 0xF),
                                               int((data >> 16) & 0x3FFF));
  if (!result.done) return;
  at_result_ = uint32_t(result.slot & 0x3FFF) << 16 | uint32_t(result.refused) << 1 | uint32_t(result.hit);
  if (operation == 1 || operation == 4) {
    const TableSlot& entry = result.entry;
    at_data_ = uint32_t(entry.valid) << 10 | uint32_t(result.hit) << 9 | uint32_t(entry.fixed) << 8 |
               uint32_t(entry.port & 0xF);
  }
  if (operation == 4) {
    at_mac_high_ = uint32_t((result.entry.key_low >> 32) & 0x0FFFFFFF);
    at_mac_low_ = uint32_t(result.entry.key_low & 0xFFFFFFFF);
  }
}

// STATISTICS
CounterRange Checker::counter_expected(int port, int index) const {
  if (port < 0) return index >= 0 && index < SWITCH_COUNTERS ? switch_counters_[size_t(index)] : CounterRange();
  if (port >= NUM_PORTS || index < 0 || index >= PORT_COUNTERS) return CounterRange();
  return counters_[size_t(port)][size_t(index)];
}

bool Checker::counter_check(int port, int index, uint64_t value) {
  bool known = (port == -1 && index >= 0 && index < SWITCH_COUNTERS) ||
               (port >= 0 && port < NUM_PORTS && index >= 0 && index < PORT_COUNTERS);
  if (!known) {
    error(port, -1, "no counter " + std::to_string(index));
    return false;
  }
  CounterRange want = counter_expected(port, index);
  if (value >= want.low && value <= want.high) return true;
  char text[160];
  if (want.low == want.high)
    snprintf(text, sizeof text, "counter %d expected %llu got %llu", index, (unsigned long long)want.low,
             (unsigned long long)value);
  else
    snprintf(text, sizeof text, "counter %d expected %llu to %llu got %llu", index, (unsigned long long)want.low,
             (unsigned long long)want.high, (unsigned long long)value);
  error(port, -1, text);
  return false;
}

// REGISTERS AT QUIESCENCE
// The mask leaves out the bits whose value the specification leaves open.
bool Checker::register_expected(int address, uint32_t* value, uint32_t* mask) const {
  *mask = 0xFFFFFFFFu;
  switch (address) {
    case REG_FREE_CELLS: *value = NUM_CELLS; return true;
    case REG_FREE_FRAMES: *value = NUM_FRAMES; return true;
    case REG_SHARED_FREE: *value = SHARED_CELLS; return true;
    case REG_FLOW_COUNT: *value = uint32_t(flows_.count()); return true;
    case REG_ADDRESS_COUNT: *value = uint32_t(table_.count()); return true;
    case REG_LEARN_REFUSED: *value = uint32_t(table_.refused_count()); return true;
    case REG_FT_RESULT:
      *value = flow_result_;
      *mask = 3;
      return true;
    case REG_AT_MAC_LOW: *value = at_mac_low_; return true;
    case REG_AT_MAC_HIGH: *value = at_mac_high_; return true;
    case REG_AT_DATA: *value = at_data_; return true;
    case REG_AT_RESULT: *value = at_result_; return true;
    case REG_IRQ_STATUS:
      *value = irq_status_;
      *mask = irq_known_;
      return true;
    case REG_PORT_CLOCK_STATUS: {
      uint32_t status = 0;
      for (int port = 0; port < NUM_PORTS; port++)
        if (scenario_.clock_mhz[size_t(port)] == 25) status |= 1u << (16 + port);
      *value = status;
      return true;
    }
    default: break;
  }
  return false;
}

bool Checker::register_read(int address, uint32_t value) {
  char text[160];
  if (address >= REG_COUNTERS && address < REG_SWITCH_COUNTERS + 8 * SWITCH_COUNTERS) {
    int offset = address - REG_COUNTERS;
    int port = offset / 256 < NUM_PORTS ? offset / 256 : -1;
    int index = port < 0 ? (address - REG_SWITCH_COUNTERS) / 8 : (offset % 256) / 8;
    if (address % 8 == 0) {
      held_low_address_ = address;
      held_low_value_ = value;
      return true;
    }
    if (held_low_address_ != address - 4) {
      snprintf(text, sizeof text, "high word of the counter at 0x%04x read without its low word", address - 4);
      error(port, -1, text);
      return false;
    }
    held_low_address_ = -1;
    return counter_check(port, index, uint64_t(value) << 32 | held_low_value_);
  }

  uint32_t want = 0;
  uint32_t mask = 0;
  if (!register_expected(address, &want, &mask)) {
    snprintf(text, sizeof text, "no expected value for a read of 0x%04x", address);
    error(-1, -1, text);
    return false;
  }
  if (((value ^ want) & mask) == 0) return true;
  snprintf(text, sizeof text, "register 0x%04x expected 0x%08x (mask 0x%08x) got 0x%08x", address, want, mask, value);
  error(-1, -1, text);
  return false;
}

}  // namespace switch_model
