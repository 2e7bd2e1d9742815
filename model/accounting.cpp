#include "switch_model.h"

#include <cstdio>

namespace switch_model {

namespace {

int scaled(int value, int shift) { return shift >= 0 ? value << shift : value >> -shift; }

}  // namespace

// ADMISSION
// Queue counts and free frame numbers are those of the decision cycle, the
// shared pool that of the cycle before it. A frame number returned in the
// cycle before the decision is not yet at the head of the free list.
Admission admit(const BufferCounts& decision, const BufferCounts& before, int cells, unsigned wanted,
                int status, bool cut, int threshold_shift) {
  Admission result;
  int cell_limit = scaled(before.shared_free, threshold_shift);
  int frame_limit = scaled(decision.free_frames, threshold_shift);
  for (int port = 0; port < NUM_PORTS; port++) {
    if (!((wanted >> port) & 1)) continue;
    bool on_cells = decision.queue_cells[size_t(port)] + cells <= cell_limit;
    bool on_frames = decision.queue_frames[size_t(port)] + 1 <= frame_limit;
    if (on_cells && on_frames) result.kept |= 1u << port;
  }

  if (cut) result.kind = EVENT_CUT;
  else if (status != END_GOOD || wanted == 0 || cells == 0) result.kind = EVENT_NO_DESTINATION;
  else if (decision.free_frames - before.frames_returned <= 0) result.kind = EVENT_NO_FRAME_NUMBER;
  else if (result.kept == 0) result.kind = EVENT_QUEUE_LIMIT;
  else result.kind = EVENT_QUEUED;

  if (result.kind == EVENT_QUEUED || result.kind == EVENT_QUEUE_LIMIT) result.limited = wanted & ~result.kept;
  if (result.kind != EVENT_QUEUED) result.kept = 0;
  return result;
}

// CYCLE HISTORY
void BufferAccounts::reset() { *this = BufferAccounts(); }

void BufferAccounts::cycle() {
  cycle_++;
  state_.cells_freed = 0;
  state_.frames_returned = 0;
  history_.push_back(state_);
  if (history_.size() > HISTORY) history_.pop_front();
}

const BufferCounts& BufferAccounts::visible(long cycle) const {
  static const BufferCounts idle;
  if (history_.empty()) return idle;
  long back = cycle_ - cycle;
  if (back < 0) back = 0;
  if (back >= long(history_.size())) back = long(history_.size()) - 1;
  return history_[history_.size() - 1 - size_t(back)];
}

// Each event is judged on the counts seen in its cycle and changes those of
// the next, as registers would.
std::string BufferAccounts::allocate(int port) {
  const BufferCounts& before = visible(cycle_ - 1);
  const BufferCounts& now = visible(cycle_);
  std::string fault;
  bool pool = before.shared_free != 0;
  bool reserve = before.reserved_used[size_t(port)] < RESERVED_CELLS;
  if (!pool && !reserve) fault = "cell allocated with the shared pool and the port's reservation used up";
  else if (now.free_cells - before.cells_freed <= 0) fault = "cell allocated from an empty free list";

  state_.free_cells--;
  state_.port_cells[size_t(port)]++;
  if (pool) state_.shared_free--;
  else state_.reserved_used[size_t(port)]++;
  return fault;
}

std::string BufferAccounts::cut(int port) {
  const BufferCounts& before = visible(cycle_ - 1);
  const BufferCounts& now = visible(cycle_);
  bool room = before.shared_free != 0 || before.reserved_used[size_t(port)] < RESERVED_CELLS;
  bool listed = now.free_cells - before.cells_freed > 0;
  cut_[size_t(port)] = true;
  if (room && listed) {
    char text[160];
    snprintf(text, sizeof text, "cell cut with %d shared cells free and %d of the port's reservation used",
             before.shared_free, before.reserved_used[size_t(port)]);
    return text;
  }
  return "";
}

std::string BufferAccounts::free(int port) {
  const BufferCounts& now = visible(cycle_);
  std::string fault;
  if (state_.port_cells[size_t(port)] <= 0) fault = "cell freed that was not charged to its port";
  state_.free_cells++;
  state_.port_cells[size_t(port)]--;
  if (now.reserved_used[size_t(port)] == 0) state_.shared_free++;
  else state_.reserved_used[size_t(port)]--;
  history_.back().cells_freed++;
  return fault;
}

std::string BufferAccounts::pick(int port, bool first) {
  std::string fault;
  if (state_.queue_cells[size_t(port)] <= 0) fault = "cell picked from an empty queue";
  if (first && state_.queue_frames[size_t(port)] <= 0) fault = "frame picked from an empty queue";
  state_.queue_cells[size_t(port)]--;
  if (first) state_.queue_frames[size_t(port)]--;
  return fault;
}

std::string BufferAccounts::take(int frame) {
  std::string fault;
  if (!frames_out_.insert(frame).second) fault = "frame number " + std::to_string(frame) + " taken twice";
  state_.free_frames--;
  taken_.push_back({cycle_, frame});
  return fault;
}

std::string BufferAccounts::give_back(int frame) {
  std::string fault;
  if (frames_out_.erase(frame) == 0) fault = "frame number " + std::to_string(frame) + " returned but not in use";
  state_.free_frames++;
  history_.back().frames_returned++;
  return fault;
}

// The frame event follows the join by one cycle, so the join is also put
// into the counts of the present cycle.
void BufferAccounts::join(unsigned kept, int cells) {
  for (int port = 0; port < NUM_PORTS; port++) {
    if (!((kept >> port) & 1)) continue;
    for (BufferCounts* counts : {&state_, &history_.back()}) {
      counts->queue_cells[size_t(port)] += cells;
      counts->queue_frames[size_t(port)]++;
    }
  }
}

bool BufferAccounts::take_cut(int port) {
  bool was = cut_[size_t(port)];
  cut_[size_t(port)] = false;
  return was;
}

int BufferAccounts::frame_taken_at(long cycle) const {
  for (auto it = taken_.rbegin(); it != taken_.rend(); ++it)
    if (it->first == cycle) return it->second;
  return -1;
}

void BufferAccounts::forget_taken(long before) {
  while (!taken_.empty() && taken_.front().first < before) taken_.pop_front();
}

Admission BufferAccounts::predict(int cells, unsigned wanted, int status, bool cut, int threshold_shift) const {
  long decision = cycle_ - ADMISSION_LAG;
  return admit(visible(decision), visible(decision - 1), cells, wanted, status, cut, threshold_shift);
}

void BufferAccounts::resync(int shared_free, int port, int port_cells, int free_cells) {
  state_.shared_free += shared_free - history_.back().shared_free;
  state_.free_cells += free_cells - history_.back().free_cells;
  state_.port_cells[size_t(port)] += port_cells - history_.back().port_cells[size_t(port)];
  history_.back().shared_free = shared_free;
  history_.back().free_cells = free_cells;
  history_.back().port_cells[size_t(port)] = port_cells;
}

void BufferAccounts::resync_frames(int free_frames) {
  state_.free_frames += free_frames - history_.back().free_frames;
  history_.back().free_frames = free_frames;
}

}  // namespace switch_model
