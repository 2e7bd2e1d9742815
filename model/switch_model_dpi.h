#pragma once

#include <cstdint>

#if __has_include(<svdpi.h>)
#include <svdpi.h>
#else
// Stand-in for unit tests built without a simulator's include path
typedef uint32_t svBitVecVal;
#endif

// ACTION KINDS
// Returned by model_action. Times are in ns from the start of traffic, the
// moment the sources are allowed to send, which is after the set-up writes
// and once every port at 125 MHz has left the hold that follows a core
// reset. An action with time -1 is done at quiescence, after the drain and
// before model_end, in list order. Every action must be reported with
// model_action_done.
enum ModelActionKind {
  ACTION_SPI_WRITE = 1,          // write data to address over SPI, port 1 if it must be answered not ready
  ACTION_SPI_READ_EXPECT = 2,    // read address over SPI, the data must equal data exactly
  ACTION_SPI_READ_MODEL = 3,     // read address over SPI and pass the value to model_register_read
  ACTION_RX_CLOCK_STOP = 4,      // stop port's receive clock, abandoning any frame on its pins
  ACTION_RX_CLOCK_START = 5,     // run port's receive clock at 125 MHz with data ppm x 10 offset
  ACTION_RX_CLOCK_25MHZ = 6,     // run port's receive clock at 25 MHz
  ACTION_PLL_UNLOCK = 7,         // hold the PLL lock low (stop ref_clk) for data ns
  ACTION_WAIT_IDLE = 8,          // wait until the buffer has drained, as before the final reads

  // Accesses placed on the first cycle after a reset ends. The testbench
  // waits for the release inside the design and times the transfer so that
  // it reaches the port's first flop in that cycle.
  ACTION_SPI_AT_MGMT_RESET_END = 9,   // write data to address with CS_N falling in the first mgmt_clk
                                      // cycle after the management reset, the transfer must be ignored
  ACTION_SPI_AT_CORE_RESET_END = 10,  // read address, a core register, with the request reaching the
                                      // register bridge in the first mgmt_clk cycle after the core
                                      // reset ends, it must be answered not ready and read zero
  ACTION_SPI_AFTER_CORE_RELEASE = 13,  // write 0 to SOFT_RESET, which ends a core soft reset, and
                                       // read address, a core register, in the next transfer after
                                       // the shortest gap, it must be answered not ready and read zero

  // A core access that times out. The reference alternates between periods
  // 2 % short and 2 % long, so the PLL loses lock and stops core_clk and
  // tx_clk while mgmt_clk runs on and core_ready stays high in its flop.
  ACTION_REFERENCE_WANDER = 11,    // disturb the reference for data ns
  ACTION_SPI_READ_TIMED_OUT = 12,  // read address, a core register, while core_clk is stopped, it
                                   // must end with the timeout status and read zero

  // Clock stops on an event inside the core. From the action's time on, the
  // testbench waits for the condition on frame number data of the port (its
  // index in model_next_frame order, from 0) and stops the port's receive
  // clock in that core cycle, as ACTION_RX_CLOCK_STOP does.
  ACTION_STOP_FIRST_CELL = 16,   // first beat of the frame's first cell enters the stream
  ACTION_STOP_BETWEEN_BEATS = 17,  // first beat of any cell but the last has entered, second not yet
  ACTION_STOP_LAST_CELL = 18,    // first beat of the cell that holds the frame's last pin byte
  ACTION_STOP_BACK_TO_BACK = 19,   // a cell of the frame enters the stream in the slot right after
                                   // the previous cell of the same port, stopped in the cycle in
                                   // which it takes its context from the write-back register. A
                                   // frame whose cells never meet so has its clock stopped at byte
                                   // 192 of the next frame instead, and the run fails unless one
                                   // such action of the scenario met its cells back to back.
  ACTION_STOP_IPV6_WALK = 20,    // a cell of the frame enters while its parse context is in
                                 // MODE_WALK (an IPv6 extension header pending)

  // Transmit resets placed from the pins. A placement holds a SOFT_RESET write of
  // the transmit bit before its last rising SCK edge and places that edge from the
  // start of a frame of port on its pins, so that the pins carry data bytes after
  // its SFD, then writes 0. One in mid-frame lands at the first byte it can reach
  // from data on. One at the frame's last byte (data one less than address) or
  // after it (data equal to address) waits for a frame whose start allows it and
  // is tried again if it lands elsewhere. The first placement of a scenario must
  // be in mid-frame.
  ACTION_TX_RESET_ON_PINS = 21,     // frame length in address
  ACTION_TX_COUNTERS_AT_PINS = 22,  // TX_FRAMES, TX_OCTETS and TX_ERRORS of port against the pins
};

extern "C" {

// SET-UP AND END
int model_begin(const char* scenario, int seed);  // 0 when the scenario is known
int model_end();                 // errors found, including checks that were due and never made
int model_error_count();         // errors so far

// Plants one named fault in what the model hands to the testbench, to show a
// check catching it. "threshold_high" makes model_threshold_shift and the
// SWITCH_CONFIG set-up write one higher than the model predicts with.
// "unseen_expected" makes the model expect the first frame that its scenario
// marks as never seen. "onset_factor" predicts the onset of a scenario's
// queue-limit drops with twice the factor that the switch is set to, and
// leaves every other check as it is.
// Returns 0 when the fault is known. Call after model_begin.
int model_plant(const char* fault);

// Byte times by which the other ports' first frame leads each back-to-back
// pair in pulled_cable_back_to_back, in place of the scenario's own value.
// Call before model_begin.
void model_pair_offset(int byte_times);

// STIMULUS
int model_next_frame(int port);  // length in bytes of the port's next frame, FCS included, 0 at the end
int model_frame_byte(int port, int index);  // byte index of the current frame
int model_frame_gap(int port);   // idle bytes beyond the minimum 12, counted from the clock start
                                 // for the first frame after an ACTION_RX_CLOCK_START
int model_frame_rx_error(int port);  // byte index that carries RX_ER, or -1
// 1 when the current frame waits after its gap until its port's receive reset
// ends, and starts so that its first preamble byte reaches the MAC in the
// MAC's first cycle out of reset
int model_frame_at_release(int port);
int model_clock_ppm(int port);   // receive clock offset in ppm x 10
int model_clock_mhz(int port);   // 125, or 25 for a port that runs at 25 MHz from the start
int model_reference_ppm();       // ref_clk offset in ppm x 10, followed by core_clk and tx_clk

// OBSERVATIONS
int model_record_width(int record);                  // parse result 0, decision 1, frame event 2
void model_parse_result(const svBitVecVal* result);  // parse_result_t as given by the parse engine
void model_decision(const svBitVecVal* decision);   // forward_decision_t
// frame_event_t with buffer_manager's shared_free_count, port_cell_count of the
// event's port and free_cell_count in the cycle of the event
void model_frame_event(const svBitVecVal* frame_event, int shared_free, int port_cells, int free_cells);
void model_tx_byte(int port, int value);    // one byte after the SFD at the transmit pins
void model_tx_end(int port, int tx_error);  // end of that frame, tx_error 1 if TX_ER was seen in it
void model_buffer_idle(int free_cells, int free_frames, int shared_free);  // counts after the drain

// BUFFER ACCOUNTING
// Called at each rising core_clk edge while the core is out of reset. The
// edge is announced first with model_core_cycle, then the calls below report
// what the edge samples, in the same way as the frame event. Counts that an
// event changes are seen by the model from the next cycle on.
void model_core_cycle();
void model_cell_allocated(int port);          // buffer_manager allocate, ingress port of the cell
void model_cell_cut(int port);                // a cell with bytes found no room and was not stored
void model_cell_freed(int port);              // free_push, the ingress port charged with the cell
void model_cell_picked(int port, int first);  // pick_valid for egress port, first = pick_new
void model_frame_number_taken(int frame);     // enqueue_valid, frame_next
void model_frame_number_returned(int frame);  // frame_release_valid, frame_release
void model_free_frames(int free_frames);      // free_frame_count, once per frame event

// RESETS SEEN IN THE DESIGN
// Each is called once, on the first core_clk (tx_clk) edge on which the
// domain's reset is asserted. A core reset clears the model's buffer counts,
// queues, tables, counters and port settings, and the frame on each wire may
// then end with a byte under TX_ER. A transmit reset loses every frame whose
// first cell was picked (model_cell_picked with first set) before it. The
// oldest of them may end truncated on the wire, the others are never sent,
// and every frame started later must be sent whole.
void model_core_reset();
void model_tx_reset();

// STATISTICS AND REGISTERS AT THE END
// Port is 0 to 11 for the counters at 0x4000 + 256 port + 8 index, and -1 for
// the switch counters at 0x4C00 + 8 index. Returns 0 on a match.
int model_counter_check(int port, int index, int value_low, int value_high);

// Value expected at quiescence of FREE_CELLS, FREE_FRAMES, SHARED_FREE,
// FLOW_COUNT, ADDRESS_COUNT, PORT_CLOCK_STATUS, LEARN_REFUSED or FT_RESULT.
int model_register_expected(int address);

// Judges one SPI read of any register the model knows, counters included (a
// counter's low word is held until its high word is read). Returns 0 when the
// value is allowed.
int model_register_read(int address, int value);

// SET-UP WRITES
// Register writes that load the scenario's settings, done over SPI in index
// order once the core is ready and before traffic starts.
int model_setup_write_count();
void model_setup_write(int index, int* address, int* data);

// SCHEDULED ACTIONS
// In index order, which is also time order. See ModelActionKind.
int model_action_count();
void model_action(int index, long long* time_ns, int* kind, int* port, int* address, int* data);
void model_action_done(int index);  // action index has been done, an SPI write once its transfer ended

// PORT SETTINGS OF THE RUNNING SCENARIO
// The same values as the set-up writes, for a testbench that forces them.
int model_port_enable(int port);
int model_forward_mask(int port);
int model_default_vid(int port);
int model_default_priority(int port);
int model_pcp_map(int port);
int model_threshold_shift();     // as programmed, planted fault included
}
