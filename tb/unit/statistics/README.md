# Statistics unit

The statistics unit keeps the 218 counters of the register map (18 per port and the two switch counters) as 64-bit words in block RAM on core_clk. Frame events update their counters directly. The MAC counters from rx_clk and tx_clk, TX_LIMITED and the ECC counts arrive as 16-bit counters and are swept into the RAM. A register read is one more operation in the same pipeline.

## Banks

A frame event can come every second cycle and needs up to three updates: its class counter, RX_OCTETS and its drop cause. We give each of the three its own bank, so that every update is issued in the cycle after the event and no bank sees more than one event update in two cycles. Each bank is a 128 x 64 memory in two DP16KD (`statistics_ram`), six DP16KD in all. The specification's resource table estimates four for the register bus and statistics together. Two banks cannot carry three updates per slot and still leave a cycle for a register read, so we did not get below six.

| Bank | Word | Counter |
|---|---|---|
| receive | 8p + 0 to 3 | RX_FRAMES, RX_FCS_ERRORS, RX_LENGTH_ERRORS, RX_ABORTS (indexed by end status) |
| receive | 8p + 4, 8p + 5 | RX_RUNTS, RX_DISCARDED (swept) |
| receive | 96, 97 | ECC_CORRECTED, ECC_UNCORRECTABLE (swept) |
| octet | 4p + 0 | RX_OCTETS |
| octet | 4p + 1, 4p + 2 | TX_FRAMES, TX_OCTETS (swept) |
| drop | 8p + 0 to 6 | DROP_FILTERED to DROP_QUEUE_LIMIT |
| drop | 8p + 7 | TX_ERRORS (swept) |
| drop | 96 + p | TX_LIMITED (swept) |

A frame event updates:

- the receive word of its end status, by one,
- RX_OCTETS by its length, when the status is good,
- one drop cause, by one. EVENT_CUT, EVENT_NO_FRAME_NUMBER and EVENT_QUEUE_LIMIT give the cause from the kind. An EVENT_NO_DESTINATION frame is counted by its action when that is ACTION_FILTERED, ACTION_MASKED, ACTION_LINK_LOCAL or ACTION_FLOW_DROP, and not at all otherwise,
- the TX_LIMITED core counter of every port in `limited`.

A cut frame is therefore counted once, in DROP_CUT, whatever its action. A good frame is counted in RX_FRAMES and RX_OCTETS even when it is dropped.

## Read-modify-write pipeline

| Cycle | Step |
|---|---|
| t | issue, RAM read, address compared with the three operations in flight |
| t + 1 | RAM word registered, replaced by the sum of t - 2 or t - 3 on a match |
| t + 2 | replaced by the sum of t - 1 on a match, amount added |
| t + 3 | sum written back |

The RAM word read at t misses the writes of the three operations issued before it. The compares are made at issue and registered, and the youngest match replaces the word, so the multiplexers sit in front of the register and the 64-bit adder only. The RAM's own read-during-write result is left undefined (`no_rw_check`) because the forwarding overrides it.

Priority at issue is event update, then register read, then sweep. A register read has amount zero, writes back the value it read and returns that value, so it includes every update issued to the bank before it and none after.

## Sweep

Each bank walks its own swept sources in turn. A step samples the synchronized value, converts Gray to binary and takes the difference from the value of the previous visit (modulo 2^16), and then waits for a free issue cycle. The first visit of a Gray source after a core reset only records its value. TX_LIMITED and the ECC counts are reset with the core and count from zero.

The sources come from all over the die, so the sample is taken in two registered levels. In the group cycle every group of four sources registers its member of the swept index, and in the sample cycle the index's group register is taken. Both multiplexers then have a cycle each, and only the first one sees the long wires.

The bound that the specification requires (every source visited within 256 core cycles):

- A step takes one cycle for the group registers, one to sample and one to convert.
- An event update takes at most every second issue cycle, and a register read at most one cycle per access, because the decoder waits for its answer. A step therefore waits at most four cycles (update, read, update, issue).
- A step takes at most seven cycles. The largest bank has 26 sources, so a round takes at most 182 cycles.

`statistics_bank` checks the bound in simulation and stops with an error when a source is sampled more than 256 cycles after its previous sample. A source counts as sampled when its group register takes it. The longest gaps seen in the unit tests were 98 to 123 cycles.

## Resets

After a core reset every bank clears its 128 words in 128 cycles, and `init_done` is low meanwhile. An event in that time is lost, which the simulation reports. The core does not deliver frame events until its tables have cleared (1,024 cycles), so this does not happen in the design. A register read that arrives during the clear waits for it. The bridge answers not ready while the core initialises, so such a read does not occur in the design either.

The Gray synchronizers use `sync_sample`, two flops without a reset, so a core reset leaves in them whatever they sampled last. That value is never counted, because the first visit of each Gray source after the reset only records its value. The first visit comes after the clear, within one sweep round.

## Unit tests

`make -f rtl/core/stats.mk stats-test` builds `statistics_tb` (the statistics unit read through `core_registers`) and runs each scenario. Counters are read low word first and compared with a model after the sources have stopped.

| Scenario | What it checks |
|---|---|
| back_to_back | four good frames to one port two cycles apart, then random events to the same port every second cycle, with register reads racing them |
| classes | 6,000 random events over every status, kind and action, every counter class and drop cause |
| limited | 3,000 events every second cycle with eleven refused destinations each |
| gray | MAC counters on twelve receive clocks with periods spread 0.15 % around 8 ns and a slow transmit clock, started close to the 16-bit wrap, with ECC pulses and events |
| core_reset | a core reset right after traffic, counters read zero, then the starting-point rule with MAC counters that stood still across the reset |
| wide_read | RX_OCTETS preset just below a multiple of 2^32 while events add 2,000 every second cycle, low and high word read across the carry |
| reset_in_traffic | three core resets, each one to five cycles after the last of a run of events every second or third cycle, then events and MAC counters again (see below) |

Every scenario also reads the unmapped counter addresses, which must return zero.

In reset_in_traffic the MAC counters move in a different way around each of the three resets:

- They keep moving through the reset, the clear and the first sweep round. The first value that the core takes can then come from any cycle between three cycles before the release and 260 cycles after the clear (the sweep bound and the synchronizer and sample registers), so each MAC counter is held to the range of counts that this window allows. Every other counter must be exact.
- They move during the reset and stand still from its release until two sweep rounds after the clear, then move again. Every counter must be exact.
- They stand still at nonzero values from before the reset until two sweep rounds after the clear. Every counter must be exact.

In each case a read is requested in the first cycle after the reset and another in the first cycle after `init_done` rises, and both must return zero. The first read waits for the clear and was answered 133 cycles after its request at the default seed on the RTL of 50a50f4. The decoder's 96-cycle answer is not required of it. Frame events every second cycle and ECC pulses go on during the reset and must not be counted, and TX_LIMITED counts the events after the clear. The scenario was seen to fail on three planted faults (`starting_point_after_reset`, `first_visit_not_rearmed`, `read_before_clear` in `mutants.txt`). `make -f rtl/core/stats.mk stats-mutants` plants each fault of `mutants.txt` in a copy under `build/stats/mutants` and fails unless the named tests catch it.
