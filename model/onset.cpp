#include "switch_model.h"

#include <cmath>
#include <deque>

namespace switch_model {

namespace {

// TIMING OF THE FLOW
// Byte times on the wire. A frame takes its preamble, its bytes and the
// minimum gap.
constexpr int PREAMBLE_BYTES = 8;
constexpr int GAP_BYTES = 12;

// Cell's last byte on the receive pins to its allocation, and the frame's
// last byte to its decision cycle. Only their order matters here: a frame's
// cells are allocated before its decision, and the next frame's first cell
// after it.
constexpr double ALLOCATE_LAG_NS = 300.0;
constexpr double DECISION_LAG_NS = 700.0;

// Transmit side, in core cycles and tx_clk cycles. A frame can first be
// picked four cycles after it is linked, which is one cycle ahead of its
// event. Both beats of a cell are in the transmit FIFO ten core cycles
// after its pick and are seen by the MAC four tx_clk cycles later. A drained
// cell's credit takes a tx_clk cycle and four core cycles to reach the
// scheduler, and a picked cell is read and freed four cycles after its pick.
constexpr long FIRST_PICK_AFTER_EVENT = 3;
constexpr long WRITE_CYCLES = 10;
constexpr int WRITE_SEEN_TX_CYCLES = 4;
constexpr int CREDIT_TX_CYCLES = 1;
constexpr long CREDIT_CORE_CYCLES = 4;
constexpr long PICK_FREE_CYCLES = 4;
constexpr int TX_FIFO_CELLS = 4;

constexpr int INGRESS = 0;
constexpr int EGRESS = 1;

struct FlowFrame {
  int number = -1;
  int cells_picked = 0;
  int cells_freed = 0;
  long linked = 0;       // core cycle of its event
  double ready_ns = -1;  // first cell seen by the MAC
};

}  // namespace

OnsetResult predict_onset(const OnsetFlow& flow) {
  OnsetResult result;
  const double reference = 1.0 + flow.reference_ppm_tenths * 1.0e-7;
  const double core_ns = 12.8 / reference;
  const double tx_byte_ns = 8.0 / reference;
  const double rx_byte_ns = 8.0 / (1.0 + flow.ingress_ppm_tenths * 1.0e-7);
  const int length = flow.frame_bytes;
  const int cells = cells_for_length(length);
  const double frame_ns = (PREAMBLE_BYTES + length + GAP_BYTES) * rx_byte_ns;
  const unsigned wanted = 1u << EGRESS;

  BufferAccounts accounts;
  std::deque<int> free_numbers;
  for (int number = 0; number < NUM_FRAMES; number++) free_numbers.push_back(number);

  // Ingress cursors
  long next_allocated_frame = 0;
  int next_allocated_cell = 0;
  long next_event_frame = 0;

  // Egress state
  std::deque<FlowFrame> frames;          // queued, picked or on the wire
  size_t picking = 0;                    // first frame with cells left to pick
  size_t sending = 0;                    // first frame the MAC has not started
  int credits = TX_FIFO_CELLS;
  long last_pick = -10;
  long first_pick = -10;
  long mac_free = 0;                     // earliest tx_clk cycle of the next preamble
  std::deque<double> credit_returns;     // times at which the scheduler sees a drained cell
  std::deque<std::pair<long, size_t>> frees;  // cycle, frame position
  int transmit_cells = 0;                // picked and not yet drained
  std::deque<double> drains;

  auto bytes_through = [&](int cell) { return PREAMBLE_BYTES + std::min(length, CELL_BYTES * (cell + 1)); };
  auto cell_end_ns = [&](long frame, int cell) { return double(frame) * frame_ns + bytes_through(cell) * rx_byte_ns; };
  auto event_cycle = [&](long frame) {
    double decision = cell_end_ns(frame, cells - 1) + DECISION_LAG_NS;
    return long(std::ceil(decision / core_ns)) + ADMISSION_LAG;
  };

  const long cycle_limit = long(flow.time_limit_us * 1000.0 / core_ns);
  for (long cycle = 1; cycle <= cycle_limit; cycle++) {
    accounts.cycle();
    const double now_ns = double(cycle) * core_ns;

    // RECEIVE
    while (cell_end_ns(next_allocated_frame, next_allocated_cell) + ALLOCATE_LAG_NS <= now_ns) {
      accounts.allocate(INGRESS);
      if (++next_allocated_cell == cells) {
        next_allocated_cell = 0;
        next_allocated_frame++;
      }
    }

    // DECISION
    if (event_cycle(next_event_frame) <= cycle) {
      Admission admission = accounts.predict(cells, wanted, END_GOOD, false, flow.threshold_shift);
      const BufferCounts& decided = accounts.visible(cycle - ADMISSION_LAG);
      const BufferCounts& before = accounts.visible(cycle - ADMISSION_LAG - 1);
      if (admission.kind != EVENT_QUEUED) {
        result.first_refused = next_event_frame;
        result.kind = admission.kind;
        result.decision_us = double(cycle - ADMISSION_LAG) * core_ns / 1000.0;
        result.queue_cells = decided.queue_cells[EGRESS];
        result.queue_frames = decided.queue_frames[EGRESS];
        result.shared_free = before.shared_free;
        result.port_cells = decided.port_cells[INGRESS];
        result.transmit_cells = transmit_cells;
        result.frames_held = long(frames.size());
        return result;
      }
      FlowFrame frame;
      frame.number = free_numbers.front();
      free_numbers.pop_front();
      frame.linked = cycle;
      accounts.take(frame.number);
      accounts.join(admission.kept, cells);
      frames.push_back(frame);
      next_event_frame++;
    }

    // CREDITS
    while (!credit_returns.empty() && credit_returns.front() <= now_ns) {
      credit_returns.pop_front();
      credits++;
    }
    while (!drains.empty() && drains.front() <= now_ns) {
      drains.pop_front();
      transmit_cells--;
    }

    // READ AND FREE
    while (!frees.empty() && frees.front().first <= cycle) {
      FlowFrame& frame = frames[frees.front().second];
      accounts.free(INGRESS);
      if (++frame.cells_freed == cells) {
        accounts.give_back(frame.number);
        free_numbers.push_back(frame.number);
      }
      frees.pop_front();
    }

    // PICK, one per slot, not in the slot after a frame's first pick
    if (picking < frames.size() && credits > 0 && cycle - last_pick >= 2) {
      FlowFrame& frame = frames[picking];
      bool first = frame.cells_picked == 0;
      bool allowed = first ? cycle >= frame.linked + FIRST_PICK_AFTER_EVENT : cycle - first_pick >= 4;
      if (allowed) {
        accounts.pick(EGRESS, first);
        credits--;
        transmit_cells++;
        last_pick = cycle;
        if (first) {
          first_pick = cycle;
          frame.ready_ns = double(cycle + WRITE_CYCLES) * core_ns + WRITE_SEEN_TX_CYCLES * tx_byte_ns +
                           flow.egress_shift_ns;
        }
        frees.push_back({cycle + PICK_FREE_CYCLES, picking});
        if (++frame.cells_picked == cells) picking++;
      }
    }

    // TRANSMIT MAC, on the tx_clk grid
    if (sending < frames.size() && frames[sending].ready_ns >= 0.0) {
      FlowFrame& frame = frames[sending];
      // Kept in whole tx_clk cycles, because a start rounded up from a sum of
      // floating-point times would now and then lose a byte time.
      long start_cycle = std::max(long(std::ceil(frame.ready_ns / tx_byte_ns)), mac_free);
      double start = double(start_cycle) * tx_byte_ns;
      if (start <= now_ns) {
        for (int cell = 0; cell < cells; cell++) {
          double drained = start + bytes_through(cell) * tx_byte_ns;
          drains.push_back(drained);
          credit_returns.push_back(drained + CREDIT_TX_CYCLES * tx_byte_ns + CREDIT_CORE_CYCLES * core_ns);
        }
        mac_free = start_cycle + PREAMBLE_BYTES + length + GAP_BYTES;
        sending++;
      }
    }

    // Frames sent, read and freed leave the list
    while (!frames.empty() && sending > 0 && picking > 0 && frames.front().cells_freed == cells &&
           (frees.empty() || frees.front().second > 0)) {
      frames.pop_front();
      sending--;
      picking--;
      for (auto& entry : frees) entry.second--;
    }
  }
  return result;
}

}  // namespace switch_model
