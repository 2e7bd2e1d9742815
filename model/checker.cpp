#include "switch_model.h"

#include <algorithm>
#include <cstdio>

namespace switch_model {

namespace {

constexpr int PRINT_LIMIT = 100;

// A frame started up to this many core cycles after a transmit reset is
// reported is lost as well. The transmit FIFO's write side takes the reset
// through a two-flop synchronizer and clears tx_open on the edge after it,
// the scheduler sees tx_open through a register of its own and registers its
// grant a cycle ahead of the pick, so the last such pick leaves six core
// edges after the report, or seven when the reset edge shares a time step
// with a core edge.
constexpr long TX_RESET_PICK_WINDOW = 7;

// The end of a frame cut by a transmit reset reaches the pins within a few
// transmit cycles of the reset.
constexpr long TX_RESET_END_WINDOW = 16;

// The predicted onset is a window of frames, found with the transmit side
// moved this far earlier and later against the decisions. It stands for the
// pick, write and credit latencies that the prediction takes as fixed.
constexpr double ONSET_EGRESS_SPREAD_NS = 200.0;

int popcount(unsigned value) {
  int count = 0;
  for (; value; value &= value - 1) count++;
  return count;
}

std::string hex_prefix(const std::vector<uint8_t>& bytes, size_t count) {
  std::string text;
  char item[4];
  for (size_t i = 0; i < bytes.size() && i < count; i++) {
    snprintf(item, sizeof item, "%02x", bytes[i]);
    text += item;
  }
  return text;
}

}  // namespace

void Checker::error(int port, int sequence, const std::string& text) {
  errors_++;
  if (printed_ < PRINT_LIMIT) {
    if (sequence >= 0) printf("model: port %d frame %d: %s\n", port, sequence, text.c_str());
    else if (port >= 0) printf("model: port %d: %s\n", port, text.c_str());
    else printf("model: %s\n", text.c_str());
  } else if (printed_ == PRINT_LIMIT) {
    printf("model: further errors are counted but not printed\n");
  }
  printed_++;
}

// SET-UP AND END
bool Checker::begin(const std::string& scenario, uint32_t seed) {
  *this = Checker();
  if (!build_scenario(scenario, seed, scenario_)) {
    error(-1, -1, "unknown scenario " + scenario);
    return false;
  }
  active_ = true;
  config_ = scenario_.config;
  threshold_shift_ = scenario_.threshold_shift;
  setup_ = setup_writes(scenario_, programmed_shift());
  for (const auto& [key, action] : scenario_.flows) {
    FlowCommandResult result = flows_.insert(key, action);
    flow_result_ = uint32_t(result.hit) | uint32_t(result.refused) << 1;
  }
  actions_done_.assign(scenario_.actions.size(), false);
  predict_flow_onset();
  for (int port = 0; port < NUM_PORTS; port++) {
    const auto& frames = scenario_.frames[size_t(port)];
    for (size_t i = 0; i < frames.size(); i++) {
      const GeneratedFrame& frame = frames[i];
      if (frame.erased && frame.fate != FATE_UNSEEN) counters_[size_t(port)][RX_RUNTS].add(1);
      if (!frame.erased && frame.fate != FATE_UNSEEN) parse_order_[size_t(port)].push_back(int(i));
    }
  }
  return true;
}

bool Checker::plant(const std::string& fault) {
  if (fault == "threshold_high") {
    plant_threshold_high_ = true;
    setup_ = setup_writes(scenario_, programmed_shift());
    return true;
  }
  if (fault == "onset_factor") {
    plant_onset_factor_ = true;
    predict_flow_onset();
    return scenario_.onset_port >= 0;
  }
  if (fault == "unseen_expected") {
    for (int port = 0; port < NUM_PORTS; port++) {
      auto& frames = scenario_.frames[size_t(port)];
      for (size_t i = 0; i < frames.size(); i++) {
        if (frames[i].fate != FATE_UNSEEN || frames[i].erased) continue;
        frames[i].fate = FATE_NORMAL;
        auto& order = parse_order_[size_t(port)];
        order.insert(std::upper_bound(order.begin(), order.end(), int(i)), int(i));
        return true;
      }
    }
  }
  return false;
}

// The register field is three bits, signed
int Checker::programmed_shift() const {
  int shift = threshold_shift_ + (plant_threshold_high_ ? 1 : 0);
  return shift > 3 ? shift - 8 : shift;
}

int Checker::end() {
  if (!active_) {
    error(-1, -1, "no scenario was started");
    return errors_;
  }
  if (!idle_seen_) error(-1, -1, "the buffer was never reported idle");
  // A scenario of register accesses alone has nothing to account for
  bool traffic = false;
  for (const auto& order : parse_order_) traffic = traffic || !order.empty();
  if (!accounts_.running()) error(-1, -1, "no core cycle was reported, so the buffer accounting went unchecked");
  else if (traffic && accounting_events_ == 0) error(-1, -1, "no allocation, free or pick was reported");
  if (scenario_.onset_port >= 0 && !onset_seen_) {
    char text[160];
    snprintf(text, sizeof text, "no queue-limit refusal of the flow, predicted at its frame %ld to %ld",
             onset_earliest_, onset_latest_);
    error(scenario_.onset_port, -1, text);
  }
  if (accounts_.frames_out() != 0)
    error(-1, -1, std::to_string(accounts_.frames_out()) + " frame numbers taken and never returned");
  for (size_t i = 0; i < actions_done_.size(); i++)
    if (!actions_done_[i]) error(-1, -1, "scheduled action " + std::to_string(i) + " was never done");

  for (int port = 0; port < NUM_PORTS; port++) {
    size_t expected = parse_order_[size_t(port)].size();
    size_t& seen = parse_cursor_[size_t(port)];
    while (seen < expected &&
           scenario_.frames[size_t(port)][size_t(parse_order_[size_t(port)][seen])].fate == FATE_ABORTABLE)
      seen++;
    if (seen < expected) {
      char text[120];
      snprintf(text, sizeof text, "%zu of %zu frames gave no parse result", expected - seen, expected);
      error(port, parse_order_[size_t(port)][seen], text);
    }
    if (!transmitted_[size_t(port)].empty()) error(port, -1, "transmitted bytes without a frame end");
  }
  for (const Expected& e : awaiting_decision_) error(e.port, e.sequence, "no forwarding decision");
  for (const Expected& e : awaiting_event_) error(e.port, e.sequence, "no frame event");

  for (int egress = 0; egress < NUM_PORTS; egress++)
    for (int ingress = 0; ingress < NUM_PORTS; ingress++)
      for (int priority = 0; priority < NUM_PRIORITIES; priority++)
        for (const Queued* queued : transmit_[size_t(egress)][size_t(ingress)][size_t(priority)]) {
          char text[120];
          snprintf(text, sizeof text, "queued for egress port %d and never transmitted", egress);
          error(queued->port, queued->sequence, text);
        }
  active_ = false;
  return errors_;
}

// TRAFFIC
const GeneratedFrame* Checker::current(int port) const {
  if (port < 0 || port >= NUM_PORTS) return nullptr;
  int index = generator_cursor_[size_t(port)] - 1;
  if (index < 0) return nullptr;
  return &scenario_.frames[size_t(port)][size_t(index)];
}

int Checker::next_frame(int port) {
  if (port < 0 || port >= NUM_PORTS) return 0;
  int& cursor = generator_cursor_[size_t(port)];
  if (size_t(cursor) >= scenario_.frames[size_t(port)].size()) return 0;
  cursor++;
  return int(current(port)->bytes.size());
}

int Checker::frame_byte(int port, int index) const {
  const GeneratedFrame* frame = current(port);
  if (!frame || index < 0 || size_t(index) >= frame->bytes.size()) return 0;
  return frame->bytes[size_t(index)];
}

int Checker::frame_gap(int port) const {
  const GeneratedFrame* frame = current(port);
  return frame ? frame->gap : 0;
}

int Checker::frame_rx_error(int port) const {
  const GeneratedFrame* frame = current(port);
  return frame ? frame->rx_error : -1;
}

int Checker::frame_at_release(int port) const {
  const GeneratedFrame* frame = current(port);
  return frame && frame->at_release ? 1 : 0;
}

// ONSET OF QUEUE-LIMIT DROPS
// The flow's first refusal must fall in the predicted window. The planted
// fault predicts with twice the factor the switch is set to.
void Checker::predict_flow_onset() {
  if (scenario_.onset_port < 0) return;
  const auto& frames = scenario_.frames[size_t(scenario_.onset_port)];
  OnsetFlow flow;
  flow.ingress_ppm_tenths = scenario_.clock_ppm_tenths[size_t(scenario_.onset_port)];
  flow.reference_ppm_tenths = scenario_.reference_ppm_tenths;
  flow.frame_bytes = int(frames[size_t(scenario_.onset_first_frame)].bytes.size());
  flow.threshold_shift = threshold_shift_ + (plant_onset_factor_ ? 1 : 0);
  onset_ = predict_onset(flow);
  flow.egress_shift_ns = -ONSET_EGRESS_SPREAD_NS;
  OnsetResult early = predict_onset(flow);
  flow.egress_shift_ns = ONSET_EGRESS_SPREAD_NS;
  OnsetResult late = predict_onset(flow);
  onset_earliest_ = std::min(early.first_refused, late.first_refused);
  onset_latest_ = std::max(early.first_refused, late.first_refused);
  double rx_byte_ns = 8.0 / (1.0 + flow.ingress_ppm_tenths * 1.0e-7);
  printf("model: onset predicted at frame %ld of the flow (%ld to %ld), decision %.1f us after its first preamble "
         "and %.1f us after the start of traffic, with %d cells queued and %d in the transmit FIFO\n",
         onset_.first_refused, onset_earliest_, onset_latest_, onset_.decision_us,
         onset_.decision_us + double(scenario_.onset_start_bytes) * rx_byte_ns / 1000.0, onset_.queue_cells,
         onset_.transmit_cells);
}

void Checker::check_onset(int sequence) {
  if (onset_seen_) return;
  onset_seen_ = true;
  long frame = long(sequence - scenario_.onset_first_frame);
  printf("model: first queue-limit refusal of the flow at its frame %ld, predicted %ld (%ld to %ld)\n", frame,
         onset_.first_refused, onset_earliest_, onset_latest_);
  if (onset_earliest_ < 0 || frame < onset_earliest_ || frame > onset_latest_) {
    char text[160];
    snprintf(text, sizeof text, "first queue-limit refusal at frame %ld of the flow, predicted %ld to %ld", frame,
             onset_earliest_, onset_latest_);
    error(scenario_.onset_port, sequence, text);
  }
}

int Checker::clock_ppm(int port) const {
  if (port < 0 || port >= NUM_PORTS) return 0;
  return scenario_.clock_ppm_tenths[size_t(port)];
}

// PARSE RESULTS
// A frame that its clock stop may hit is either never seen or aborted after
// one or more whole cells, and no other outcome is accepted.
void Checker::parse_result(const ParseResult& actual) {
  int port = int(actual[PR_PORT]);
  if (port >= NUM_PORTS) {
    error(-1, -1, "parse result for port " + std::to_string(port));
    return;
  }
  size_t& cursor = parse_cursor_[size_t(port)];
  const auto& order = parse_order_[size_t(port)];
  const auto& frames = scenario_.frames[size_t(port)];
  bool aborted = actual[PR_STATUS] == END_ABORTED;
  while (cursor < order.size() && !aborted && frames[size_t(order[cursor])].fate == FATE_ABORTABLE) {
    if (frames[size_t(order[cursor])].abort_required)
      error(port, order[cursor], "its clock was stopped inside the core, but it was never aborted");
    cursor++;
  }
  if (cursor >= order.size()) {
    error(port, -1, "parse result after the last frame");
    return;
  }

  Expected e;
  e.port = port;
  e.sequence = order[cursor++];
  e.frame = &frames[size_t(e.sequence)];
  e.cells = cells_for_length(e.frame->stored_length());
  if (e.frame->fate == FATE_ABORTABLE) {
    int whole = (int(e.frame->bytes.size()) - 1) / CELL_BYTES;
    int seen = int(actual[PR_LENGTH]) / CELL_BYTES;
    if (int(actual[PR_LENGTH]) % CELL_BYTES != 0 || seen < 1 || seen > whole) seen = 1;
    e.result = ParseResult{};
    e.result[PR_PORT] = unsigned(port);
    e.result[PR_STATUS] = END_ABORTED;
    e.result[PR_LENGTH] = unsigned(seen * CELL_BYTES);
    e.cells = seen;
  } else {
    e.result = parse_frame(e.frame->bytes.data(), e.frame->stored_length(), port, e.frame->status);
  }
  e.decision = Decision{};
  if (actual != e.result) error(port, e.sequence, "parse " + describe_parse_difference(e.result, actual));
  awaiting_decision_.push_back(e);
}

// DECISIONS
void Checker::decision(const Decision& actual) {
  if (awaiting_decision_.empty()) {
    error(int(actual[FD_PORT]), -1, "decision without a parse result");
    return;
  }
  Expected e = awaiting_decision_.front();
  awaiting_decision_.pop_front();

  e.decision = decide(e.result, config_, table_, &flows_);
  for (int f = 0; f < FD_FIELDS; f++) {
    if (actual[f] == e.decision[f]) continue;
    char text[160];
    snprintf(text, sizeof text, "decision %s expected 0x%llx got 0x%llx", decision_layout[f].name,
             (unsigned long long)e.decision[f], (unsigned long long)actual[f]);
    error(e.port, e.sequence, text);
  }
  awaiting_event_.push_back(e);
}

// FRAME EVENTS AND ACCOUNTING
void Checker::count_event(const Expected& e, int kind, unsigned limited) {
  auto& counters = counters_[size_t(e.port)];
  int status = int(e.result[PR_STATUS]);
  if (status == END_GOOD) {
    counters[RX_FRAMES].add(1);
    counters[RX_OCTETS].add(e.result[PR_LENGTH]);
  }
  if (status == END_FCS_ERROR) counters[RX_FCS_ERRORS].add(1);
  if (status == END_LENGTH_ERROR) counters[RX_LENGTH_ERRORS].add(1);
  if (status == END_ABORTED) counters[RX_ABORTS].add(1);
  switch (int(e.decision[FD_ACTION])) {
    case ACTION_FILTERED: counters[DROP_FILTERED].add(1); break;
    case ACTION_MASKED: counters[DROP_MASKED].add(1); break;
    case ACTION_LINK_LOCAL: counters[DROP_LINK_LOCAL].add(1); break;
    case ACTION_FLOW_DROP: counters[DROP_FLOW].add(1); break;
    default: break;
  }
  if (kind == EVENT_CUT) counters[DROP_CUT].add(1);
  if (kind == EVENT_NO_FRAME_NUMBER) counters[DROP_NO_FRAME_NUMBER].add(1);
  if (kind == EVENT_QUEUE_LIMIT) counters[DROP_QUEUE_LIMIT].add(1);
  for (int d = 0; d < NUM_PORTS; d++)
    if ((limited >> d) & 1) counters_[size_t(d)][TX_LIMITED].add(1);
}

void Checker::frame_event(const FrameEvent& event, int shared_free, int port_cells, int free_cells) {
  if (awaiting_event_.empty()) {
    error(int(event[FE_PORT]), -1, "frame event without a decision");
    return;
  }
  Expected e = awaiting_event_.front();
  awaiting_event_.pop_front();

  char text[240];
  std::string reason;
  if (int(event[FE_PORT]) != e.port) {
    snprintf(text, sizeof text, "frame event port expected %d got %d", e.port, int(event[FE_PORT]));
    error(e.port, e.sequence, text);
  }
  if (!snapshot_legal(shared_free, port_cells, free_cells, &reason)) {
    snprintf(text, sizeof text, "counters shared_free %d port_cells %d free_cells %d: %s", shared_free, port_cells,
             free_cells, reason.c_str());
    error(e.port, e.sequence, text);
  }

  int kind = int(event[FE_KIND]);
  unsigned decided = unsigned(e.decision[FD_DESTINATIONS]);
  unsigned kept = unsigned(event[FE_DESTINATIONS]);
  unsigned limited = unsigned(event[FE_LIMITED]);
  if (kind != EVENT_CUT && int(event[FE_CELL_COUNT]) != e.cells) {
    snprintf(text, sizeof text, "frame event cell_count expected %d got %d", e.cells, int(event[FE_CELL_COUNT]));
    error(e.port, e.sequence, text);
  }
  struct Field {
    const char* name;
    uint64_t expected;
    int index;
  };
  for (const Field& field : {Field{"status", e.result[PR_STATUS], FE_STATUS},
                             Field{"action", e.decision[FD_ACTION], FE_ACTION},
                             Field{"length", e.result[PR_LENGTH], FE_LENGTH}}) {
    if (event[size_t(field.index)] == field.expected) continue;
    snprintf(text, sizeof text, "frame event %s expected %llu got %llu", field.name,
             (unsigned long long)field.expected, (unsigned long long)event[size_t(field.index)]);
    error(e.port, e.sequence, text);
  }

  if (accounts_.running()) {
    // COUNTS AGAINST THE DESIGN
    const BufferCounts& now = accounts_.visible(accounts_.now());
    if (now.shared_free != shared_free || now.port_cells[size_t(e.port)] != port_cells ||
        now.free_cells != free_cells) {
      snprintf(text, sizeof text,
               "buffer counts shared_free %d port_cells %d free_cells %d, the model counted %d %d %d", shared_free,
               port_cells, free_cells, now.shared_free, now.port_cells[size_t(e.port)], now.free_cells);
      error(e.port, e.sequence, text);
      accounts_.resync(shared_free, e.port, port_cells, free_cells);
    }

    // PREDICTED ADMISSION
    bool cut = accounts_.take_cut(e.port);
    Admission want = accounts_.predict(e.cells, decided, int(e.result[PR_STATUS]), cut, threshold_shift_);
    if (want.kind != kind || want.kept != kept || want.limited != limited) {
      const BufferCounts& at = accounts_.visible(accounts_.now() - ADMISSION_LAG);
      const BufferCounts& before = accounts_.visible(accounts_.now() - ADMISSION_LAG - 1);
      snprintf(text, sizeof text,
               "admission expected kind %d kept 0x%03x limited 0x%03x, got kind %d kept 0x%03x limited 0x%03x "
               "(%d cells, shared_free %d, free_frames %d, factor 2^%d)",
               want.kind, want.kept, want.limited, kind, kept, limited, e.cells, before.shared_free, at.free_frames,
               threshold_shift_);
      error(e.port, e.sequence, text);
    }
    if (kind == EVENT_QUEUED) {
      int taken = accounts_.frame_taken_at(accounts_.now() - 1);
      if (taken != int(event[FE_FRAME])) {
        snprintf(text, sizeof text, "queued with frame number %d, but %d was taken in the cycle before",
                 int(event[FE_FRAME]), taken);
        error(e.port, e.sequence, text);
      }
      accounts_.join(kept, e.cells);
    }
    accounts_.forget_taken(accounts_.now() - 4);
    count_event(e, want.kind, want.limited);
  } else {
    // Without the accounting events only the legality of a drop can be judged
    auto check_removed = [&](unsigned removed) {
      for (int d = 0; d < NUM_PORTS; d++) {
        if (!((removed >> d) & 1)) continue;
        if (!((scenario_.congested_mask >> d) & 1)) {
          snprintf(text, sizeof text, "queue limit on egress port %d, which this scenario never congests", d);
          error(e.port, e.sequence, text);
        } else if (!queue_limit_legal(queue_frames_[size_t(d)], queue_cells_[size_t(d)],
                                      NUM_FRAMES - frames_in_use_, shared_free, e.cells, threshold_shift_)) {
          snprintf(text, sizeof text,
                   "queue limit on egress port %d below threshold (queue at most %d frames, %d cells, shared_free %d)",
                   d, queue_frames_[size_t(d)], queue_cells_[size_t(d)], shared_free);
          error(e.port, e.sequence, text);
        }
      }
    };
    switch (kind) {
      case EVENT_QUEUED:
        if (decided == 0 || kept == 0 || (kept & ~decided)) {
          snprintf(text, sizeof text, "queued to 0x%03x with decision mask 0x%03x", kept, decided);
          error(e.port, e.sequence, text);
        }
        check_removed(decided & ~kept);
        break;
      case EVENT_NO_DESTINATION:
        if (decided != 0 && e.result[PR_STATUS] == END_GOOD) {
          snprintf(text, sizeof text, "no destination with decision mask 0x%03x", decided);
          error(e.port, e.sequence, text);
        }
        break;
      case EVENT_CUT:
        if (!scenario_.cuts_allowed) error(e.port, e.sequence, "cut, but this scenario never fills the buffer");
        break;
      case EVENT_NO_FRAME_NUMBER:
        if (!scenario_.frame_number_drops_allowed || decided == 0)
          error(e.port, e.sequence, "no frame number, but this scenario never uses them up");
        break;
      case EVENT_QUEUE_LIMIT:
        if (decided == 0 || kept != 0) {
          snprintf(text, sizeof text, "queue limit with decision mask 0x%03x and event mask 0x%03x", decided, kept);
          error(e.port, e.sequence, text);
        }
        check_removed(decided);
        break;
      default:
        error(e.port, e.sequence, "frame event of unknown kind " + std::to_string(kind));
        break;
    }
    count_event(e, kind, limited);
  }

  if (kind == EVENT_QUEUE_LIMIT && e.port == scenario_.onset_port) check_onset(e.sequence);

  // QUEUE THE COPIES
  if (kind != EVENT_QUEUED || kept == 0) return;
  kept &= decided;
  queued_.push_back(Queued{e.port, e.sequence, e.frame, e.cells, popcount(kept), decision_order_++});
  Queued* queued = &queued_.back();
  size_t priority = size_t(e.decision[FD_EGRESS_PRIORITY]);
  for (int d = 0; d < NUM_PORTS; d++) {
    if (!((kept >> d) & 1)) continue;
    transmit_[size_t(d)][size_t(e.port)][priority].push_back(queued);
    queue_frames_[size_t(d)]++;
    queue_cells_[size_t(d)] += e.cells;
  }
  if (kept) frames_in_use_++;
}

// ACCOUNTING EVENTS
void Checker::report(const std::string& fault, int port) {
  accounting_events_++;
  if (!fault.empty()) error(port, -1, fault + " in core cycle " + std::to_string(accounts_.now()));
}

void Checker::core_cycle() { accounts_.cycle(); }

void Checker::cell_allocated(int port) {
  if (port < 0 || port >= NUM_PORTS) return error(-1, -1, "allocation for port " + std::to_string(port));
  report(accounts_.allocate(port), port);
}

void Checker::cell_cut(int port) {
  if (port < 0 || port >= NUM_PORTS) return error(-1, -1, "cut for port " + std::to_string(port));
  if (!scenario_.cuts_allowed) error(port, -1, "cell cut, but this scenario never fills the buffer");
  report(accounts_.cut(port), port);
}

void Checker::cell_freed(int port) {
  if (port < 0 || port >= NUM_PORTS) return error(-1, -1, "free for port " + std::to_string(port));
  report(accounts_.free(port), port);
}

// The first pick of a frame takes the oldest frame of the highest priority
// that the port has not started yet.
void Checker::cell_picked(int port, bool first) {
  if (port < 0 || port >= NUM_PORTS) return error(-1, -1, "pick for port " + std::to_string(port));
  std::string fault = accounts_.pick(port, first);
  report(fault, port);
  if (!first || !fault.empty()) return;

  Queued* queued = next_pick(port);
  if (!queued) return error(port, -1, "first cell picked, but no frame waits for the port");
  queued->picked |= 1u << port;
  queued->picked_at[size_t(port)] = accounts_.now();
  if (accounts_.now() <= lost_until_) lose(queued, port);
  else in_flight_[size_t(port)].push_back(queued);
}

Checker::Queued* Checker::next_pick(int egress) const {
  for (int priority = NUM_PRIORITIES - 1; priority >= 0; priority--) {
    Queued* oldest = nullptr;
    for (const auto& by_ingress : transmit_[size_t(egress)]) {
      for (Queued* queued : by_ingress[size_t(priority)]) {
        if ((queued->picked >> egress) & 1) continue;
        if (!oldest || queued->order < oldest->order) oldest = queued;
        break;
      }
    }
    if (oldest) return oldest;
  }
  return nullptr;
}

bool Checker::forget_start(const Queued* queued, int egress) {
  auto& started = in_flight_[size_t(egress)];
  auto found = std::find(started.begin(), started.end(), queued);
  if (found == started.end()) return false;
  started.erase(found);
  return true;
}

void Checker::lose(Queued* queued, int egress) {
  for (auto& by_priority : transmit_[size_t(egress)][size_t(queued->port)]) {
    auto found = std::find(by_priority.begin(), by_priority.end(), queued);
    if (found == by_priority.end()) continue;
    by_priority.erase(found);
    release_copy(queued, egress);
    return;
  }
}

void Checker::frame_number_taken(int frame) { report(accounts_.take(frame), -1); }

void Checker::frame_number_returned(int frame) { report(accounts_.give_back(frame), -1); }

void Checker::free_frames(int count) {
  int counted = accounts_.visible(accounts_.now()).free_frames;
  if (count == counted) return;
  error(-1, -1, "free_frame_count " + std::to_string(count) + ", the model counted " + std::to_string(counted));
  accounts_.resync_frames(count);
}

// A core reset loses every frame in flight and clears what the core holds.
// The frame that each transmit MAC was sending ends with a byte under TX_ER.
void Checker::core_reset() {
  for (int port = 0; port < NUM_PORTS; port++) {
    CutFrame& cut = cut_[size_t(port)];
    if (!cut.queued && !in_flight_[size_t(port)].empty()) cut.queued = in_flight_[size_t(port)].front();
    cut.core = true;
    cut.until = -1;
    in_flight_[size_t(port)].clear();
  }
  lost_until_ = -1;
  awaiting_decision_.clear();
  awaiting_event_.clear();
  for (auto& by_ingress : transmit_)
    for (auto& by_priority : by_ingress)
      for (auto& list : by_priority) list.clear();
  queue_frames_.fill(0);
  queue_cells_.fill(0);
  frames_in_use_ = 0;
  accounts_.reset();
  table_.clear();
  flows_.clear();
  for (int port = 0; port < NUM_PORTS; port++) config_[size_t(port)] = port_config_default(port);
  threshold_shift_ = 0;
  for (auto& port_counters : counters_)
    for (auto& counter : port_counters) counter = CounterRange();
  for (auto& counter : switch_counters_) counter = CounterRange();
  flow_result_ = 0;
  at_mac_low_ = 0;
  at_mac_high_ = 0;
  at_data_ = 0;
  at_result_ = 0;
  // The frame that a transmit MAC ends with TX_ER at the reset may land on
  // either side of the core's new starting point.
  for (auto& port_counters : counters_) port_counters[TX_ERRORS].high = 1;
}

// Every frame whose first cell was picked is lost. The oldest may be on the
// wire and is truncated there, the others are discarded in the transmit
// FIFO or read and freed without a write. Frames still queued are sent
// whole later.
void Checker::tx_reset() {
  for (int port = 0; port < NUM_PORTS; port++) {
    auto& started = in_flight_[size_t(port)];
    if (started.empty()) continue;
    CutFrame& cut = cut_[size_t(port)];
    if (!cut.queued) {
      cut.queued = started.front();
      cut.until = accounts_.now() + TX_RESET_END_WINDOW;
    }

    // The MAC counts the frame in TX_ERRORS if a byte of its preamble
    // reached the pins. The checker sees no frame without an SFD, so this
    // stays a range until the frame's end settles it.
    counters_[size_t(port)][TX_ERRORS].high += 1;
    for (Queued* queued : started) lose(queued, port);
    started.clear();
  }
  lost_until_ = accounts_.now() + TX_RESET_PICK_WINDOW;
}

// TRANSMITTED FRAMES
void Checker::tx_byte(int port, int value) {
  if (port < 0 || port >= NUM_PORTS) {
    error(-1, -1, "transmit byte on port " + std::to_string(port));
    return;
  }
  transmitted_[size_t(port)].push_back(uint8_t(value));
}

void Checker::release_copy(Queued* queued, int egress) {
  queue_frames_[size_t(egress)]--;
  queue_cells_[size_t(egress)] -= queued->cells;
  if (--queued->copies_left == 0) frames_in_use_--;
}

void Checker::tx_end(int port, int tx_error) {
  if (port < 0 || port >= NUM_PORTS) {
    error(-1, -1, "transmit end on port " + std::to_string(port));
    return;
  }
  std::vector<uint8_t> bytes;
  bytes.swap(transmitted_[size_t(port)]);
  int number = transmitted_count_[size_t(port)]++;
  auto& lists = transmit_[size_t(port)];
  auto& counters = counters_[size_t(port)];
  char text[200];
  if (end_cut_frame(port, bytes, tx_error)) return;

  // Heads first, then anywhere, to tell a reordered frame from a foreign one
  for (int depth = 0; depth < 2; depth++) {
    for (size_t ingress = 0; ingress < NUM_PORTS; ingress++) {
      for (size_t priority = 0; priority < NUM_PRIORITIES; priority++) {
        auto& list = lists[ingress][priority];
        size_t limit = depth == 0 ? (list.empty() ? 0 : 1) : list.size();
        for (size_t position = 0; position < limit; position++) {
          Queued* queued = list[position];
          if (queued->frame->bytes != bytes) continue;

          // Earlier frames of the same ingress port and priority are taken
          // as lost, so that each is reported once
          for (size_t k = 0; k < position; k++) {
            Queued* skipped = list[k];
            if ((skipped->picked >> port) & 1)
              snprintf(text, sizeof text,
                       "first cell picked for egress port %d in core cycle %ld, never sent, and a later frame of "
                       "its priority %zu was",
                       port, skipped->picked_at[size_t(port)], priority);
            else
              snprintf(text, sizeof text, "never sent on egress port %d, and a later frame of its priority %zu was",
                       port, priority);
            error(skipped->port, skipped->sequence, text);
            forget_start(skipped, port);
            release_copy(skipped, port);
          }
          if (tx_error) {
            snprintf(text, sizeof text, "sent on egress port %d with TX_ER", port);
            error(queued->port, queued->sequence, text);
          } else {
            counters[TX_FRAMES].add(1);
          }
          counters[TX_OCTETS].add(bytes.size());
          list.erase(list.begin(), list.begin() + long(position) + 1);
          release_copy(queued, port);

          // A frame sent out of the predicted pick order takes the place
          // of the oldest one started
          auto& started = in_flight_[size_t(port)];
          if (!forget_start(queued, port) && !started.empty()) {
            started.front()->picked &= ~(1u << port);
            started.pop_front();
          }
          return;
        }
      }
    }
  }

  snprintf(text, sizeof text, "transmitted frame %d (%zu bytes, %s...) matches no queued frame%s", number,
           bytes.size(), hex_prefix(bytes, 16).c_str(), tx_error ? ", TX_ER asserted" : "");
  error(port, -1, text);
}

// The first end on a port after a reset may belong to the frame the reset
// cut. A transmit reset stops the MAC (a prefix, TX_ER possible on the last
// byte sampled), a core reset empties its FIFO (a prefix and one byte under
// TX_ER), and either may find the last byte already sent.
bool Checker::end_cut_frame(int port, const std::vector<uint8_t>& bytes, int tx_error) {
  CutFrame cut = cut_[size_t(port)];
  cut_[size_t(port)] = CutFrame();
  if (!cut.queued || (cut.until >= 0 && accounts_.now() > cut.until)) return false;

  const auto& sent = cut.queued->frame->bytes;
  auto prefix_of_sent = [&](size_t count) {
    return count <= sent.size() && std::equal(bytes.begin(), bytes.begin() + long(count), sent.begin());
  };
  bool whole = bytes == sent && !tx_error;
  bool truncated = bytes.size() < sent.size() && prefix_of_sent(bytes.size());
  bool error_byte = tx_error && !bytes.empty() && prefix_of_sent(bytes.size() - 1);
  if (!whole && !truncated && !error_byte) return false;

  // The pins showed the SFD, so the counts follow them exactly and the range
  // that the reset gave TX_ERRORS closes. A frame that lost only its last
  // byte is cut like any other.
  if (!cut.core) {
    auto& counters = counters_[size_t(port)];
    if (whole) {
      counters[TX_FRAMES].add(1);
      counters[TX_ERRORS].high -= 1;
    } else {
      counters[TX_ERRORS].low += 1;
    }
    counters[TX_OCTETS].add(bytes.size());
  }
  return true;
}

void Checker::buffer_idle(int free_cells, int free_frames, int shared_free) {
  idle_seen_ = true;
  char text[160];
  if (free_cells != NUM_CELLS || free_frames != NUM_FRAMES || shared_free != SHARED_CELLS) {
    snprintf(text, sizeof text, "idle buffer has free_cells %d free_frames %d shared_free %d, expected %d %d %d",
             free_cells, free_frames, shared_free, NUM_CELLS, NUM_FRAMES, SHARED_CELLS);
    error(-1, -1, text);
  }
}

}  // namespace switch_model
