#include "switch_model_dpi.h"

#include "switch_model.h"

using namespace switch_model;

namespace {

Checker& checker() {
  static Checker instance;
  return instance;
}

template <size_t N>
std::array<uint64_t, N> unpack(const FieldLayout* layout, const svBitVecVal* words) {
  std::array<uint64_t, N> values{};
  unpack_record(layout, int(N), reinterpret_cast<const uint32_t*>(words), values.data());
  return values;
}

const PortConfig* config(int port) {
  if (port < 0 || port >= NUM_PORTS) return nullptr;
  return &checker().scenario().config[size_t(port)];
}

}  // namespace

const Checker& switch_model::model_checker() { return checker(); }

extern "C" {

int model_begin(const char* scenario, int seed) {
  return checker().begin(scenario ? scenario : "", uint32_t(seed)) ? 0 : 1;
}

int model_end() { return checker().end(); }

int model_error_count() { return checker().error_count(); }

int model_next_frame(int port) { return checker().next_frame(port); }

int model_frame_byte(int port, int index) { return checker().frame_byte(port, index); }

int model_frame_gap(int port) { return checker().frame_gap(port); }

int model_frame_rx_error(int port) { return checker().frame_rx_error(port); }

int model_frame_at_release(int port) { return checker().frame_at_release(port); }

int model_clock_ppm(int port) { return checker().clock_ppm(port); }

int model_reference_ppm() { return checker().reference_ppm(); }

int model_record_width(int record) {
  switch (record) {
    case 0: return record_width(parse_layout, PR_FIELDS);
    case 1: return record_width(decision_layout, FD_FIELDS);
    case 2: return record_width(event_layout, FE_FIELDS);
    default: return 0;
  }
}

void model_parse_result(const svBitVecVal* result) {
  checker().parse_result(unpack<PR_FIELDS>(parse_layout, result));
}

void model_decision(const svBitVecVal* decision) {
  checker().decision(unpack<FD_FIELDS>(decision_layout, decision));
}

void model_frame_event(const svBitVecVal* frame_event, int shared_free, int port_cells, int free_cells) {
  checker().frame_event(unpack<FE_FIELDS>(event_layout, frame_event), shared_free, port_cells, free_cells);
}

void model_tx_byte(int port, int value) { checker().tx_byte(port, value); }

void model_tx_end(int port, int tx_error) { checker().tx_end(port, tx_error); }

void model_buffer_idle(int free_cells, int free_frames, int shared_free) {
  checker().buffer_idle(free_cells, free_frames, shared_free);
}

int model_plant(const char* fault) { return checker().plant(fault ? fault : "") ? 0 : 1; }

void model_pair_offset(int byte_times) { switch_model::set_pair_offset(byte_times); }

int model_clock_mhz(int port) {
  if (port < 0 || port >= NUM_PORTS) return 0;
  int mhz = checker().scenario().clock_mhz[size_t(port)];
  return mhz ? mhz : 125;
}

// ACCOUNTING
void model_core_cycle() { checker().core_cycle(); }

void model_cell_allocated(int port) { checker().cell_allocated(port); }

void model_cell_cut(int port) { checker().cell_cut(port); }

void model_cell_freed(int port) { checker().cell_freed(port); }

void model_cell_picked(int port, int first) { checker().cell_picked(port, first != 0); }

void model_frame_number_taken(int frame) { checker().frame_number_taken(frame); }

void model_frame_number_returned(int frame) { checker().frame_number_returned(frame); }

void model_free_frames(int free_frames) { checker().free_frames(free_frames); }

void model_core_reset() { checker().core_reset(); }

void model_tx_reset() { checker().tx_reset(); }

// REGISTERS AND COUNTERS
int model_counter_check(int port, int index, int value_low, int value_high) {
  uint64_t value = uint64_t(uint32_t(value_high)) << 32 | uint32_t(value_low);
  return checker().counter_check(port, index, value) ? 0 : 1;
}

int model_register_expected(int address) {
  uint32_t value = 0;
  uint32_t mask = 0;
  checker().register_expected(address, &value, &mask);
  return int(value);
}

int model_register_read(int address, int value) { return checker().register_read(address, uint32_t(value)) ? 0 : 1; }

// SET-UP AND ACTIONS
int model_setup_write_count() { return int(checker().setup().size()); }

void model_setup_write(int index, int* address, int* data) {
  const auto& writes = checker().setup();
  bool known = index >= 0 && size_t(index) < writes.size();
  *address = known ? writes[size_t(index)].first : 0;
  *data = known ? int(writes[size_t(index)].second) : 0;
}

int model_action_count() { return int(checker().scenario().actions.size()); }

void model_action(int index, long long* time_ns, int* kind, int* port, int* address, int* data) {
  const auto& actions = checker().scenario().actions;
  ScheduledAction action;
  if (index >= 0 && size_t(index) < actions.size()) action = actions[size_t(index)];
  *time_ns = action.time_ns;
  *kind = action.kind;
  *port = action.port;
  *address = action.address;
  *data = int(action.data);
}

void model_action_done(int index) { checker().action_done(index); }

// PORT SETTINGS
int model_port_enable(int port) { return config(port) ? int(config(port)->enable) : 0; }

int model_forward_mask(int port) { return config(port) ? config(port)->forward_mask : 0; }

int model_default_vid(int port) { return config(port) ? config(port)->default_vid : 0; }

int model_default_priority(int port) { return config(port) ? config(port)->default_priority : 0; }

int model_pcp_map(int port) { return config(port) ? config(port)->pcp_map : 0; }

int model_threshold_shift() { return checker().programmed_shift(); }
}
