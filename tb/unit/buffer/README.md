# Buffer manager, egress queues and scheduler

`buffer_tb.sv` drives `buffer_egress`, the buffer manager, the egress queues and the egress scheduler wired as one block, with a cell stream and forwarding decisions of its own. It models the twelve transmit FIFOs behind the scheduler and checks every frame that leaves against the frame that went in. `ecc_tb.sv` tries every single-bit and double-bit error of the cell buffer's SECDED code on a few data patterns.

`make buffer-test` lints the block, runs `ecc_tb` in Icarus and every test of `buffer_tb` in Verilator, and passes only on a line `N passed, 0 failed` with N above zero. `+test=name` runs one test, and `+verbose` prints each frame event and each received frame.

## Testbench

Cells enter as two beats, one cell per slot at most. The paced stream lets a port deliver no faster than its wire, a full cell 64 byte times after the previous one and a first cell 84 byte times after the previous frame ends, and serves the ready ports round robin. Decisions follow each frame's last cell in order, after a delay that a test sets or holds back.

A frame event of a queued frame names the egress ports, and each of them must then receive the frame whole, in event order, with every byte right. A port set to loose mode names each frame by its first byte instead, and its arrival order is kept for the priority tests. At idle the free counts must be back at 1,536 cells, 1,152 shared cells and 1,024 frame numbers, every read count zero and no cell charged to a port. An allocation must take a free cell and a free must return one in use.

The transmit FIFO model holds eight beats and drops writes while it is closed. Its drain count reaches the scheduler four cycles late. A port is drained in one of two ways:

- a fixed period per cell (40 cycles by default, 0 to stall the port),
- a line-rate MAC, which starts a frame once both beats of its first cell are in the FIFO and the 12-byte gap has passed, sends the preamble and the bytes at 8 ns each, and returns the cell's credit as it reads the cell's last beat. A cell that is not in the FIFO when the one before it has been sent counts as an underrun.

## Slot accounting

The line-rate and priority tests follow the scheduler slot by slot with the rules of the specification (sections "Transmit FIFO and underrun", "Buffer accounting" and "Queue limits"). A pick is made in the second cycle t of a slot and shows on `pick_valid` in t + 1. A port has work at t when it holds a credit and either

- is in the middle of a frame that it did not start at t - 2, or
- has no frame open, did not start a frame at t - 2, and has a frame linked at t - 4 or earlier.

The credit counts every pick up to t - 2 and every cell that `tx_cells_drained` showed up to t - 3, one cycle for the scheduler's input register and one for the credit flop. A new frame must be the oldest of the highest priority among the frames linked at t - 2 or earlier, because a link of t - 2 is counted in t - 1 and a link of t in neither. The latencies 4, 2 and 3 are constants at the top of the section.

Every pick slot is then judged:

| Count | Meaning | Allowed |
|---|---|---|
| lost | no pick while some port had work | 0 |
| early | a pick of a port that had no work | 0 |
| skipped continuation | a new frame picked while a port in mid-frame had work | 0 |
| odd link | a link in the first cycle of a slot | 0 |

The accounting reads `slot_phase`, the egress queues' link stage (`link_valid`, `link_frame`, `link_destinations`, `link_priority`), their enqueue port and the scheduler's `pick_valid`, `pick_port` and `pick_new`. Renaming one of them breaks the build of the testbench.

## Tests

| Test | What it checks |
|---|---|
| broadcast | frames of 64 to 2,004 bytes to eleven ports, 132 copies, FIFO peak of eight beats |
| stream | one port streaming 1,518, 64 and 65-byte frames alone |
| threshold | queue limit at threshold shifts 0, -1 and 1 (24, 16 and 32 frames admitted) |
| frames | frame-number limit, first drop at frame 516 |
| cut | a frame cut when the shared pool and the port's reservation are used up |
| drops | 32-cell frames dropped back to back, an abort and an FCS error |
| closed | a transmit FIFO closed in mid-frame and reopened |
| toggle | short closes at random times on one port, whole frames only |
| pickclose | a close between a pick and its cell select |
| wait | late decisions on interleaved short frames, at most 32 waiting |
| priority | five frames behind a stalled port leave in priority order |
| ecc | a single-bit and a double-bit error in a stored cell |
| abort, readcount, walklink | replays of the Murphi counterexamples |
| backlog | every port drops a 32-cell frame, then short frames at line rate, chain queue bound |
| lost | twelve receive clocks lost at once with cuts and queue-limit drops |
| linerate | twelve ports at line rate with 65-byte frames, see below |
| window | strict priority when a higher-priority frame is linked near a frame boundary |
| mix | strict priority with frames of all four priorities queued for one port |

### linerate

Every port delivers 200 frames of 65 bytes at line rate on the paced stream, 90.4 % of the cell slots. Ingress port p sends frame n to port (p + 1 + n mod 11) mod 12, so every egress port receives line rate, and every sixteenth frame goes to one more port as well. All twelve ports drain through the line-rate MAC, so those extra copies queue and leave after the stream. Every frame must be queued, every copy must arrive whole, no MAC may underrun, and the slot accounting must find no lost slot.

### window

Port 9 sends frame A (five cells, priority 0) and drains one cell per 40 cycles, so its next frame starts at a boundary P that the credits set. Frame B (priority 1) is linked after A has started, and frame H (priority 3) is released in each of the 16 cycles that aim its link from P - 11 to P + 4. Links fall in the second cycle of a slot only, so they land on the even offsets from P - 10 to P + 4, two runs each. A calibration run with H released late measures P and the release-to-link delay first. With B queued, H must go first when it was linked at P - 2 or earlier and B must go first when H was linked at P or later. A link never falls at P - 1, the first cycle of a slot. Without B, H must start at P when it was linked at P - 4 or earlier, and four cycles after its link otherwise. A top choice that sees a newly filled queue two cycles late fails only the case at P - 2 with B queued, and a scheduler that sees a queue become ready one slot late loses a slot in the cases without B.

### mix

Two hundred frames of 64 to 256 bytes and random priority come from the other eleven ports to port 9, one every 20 to 130 cycles, with decisions 0 to 60 cycles after each frame. Port 9 drains one cell per 40 cycles, so its queues fill and empty. Every new frame must be the one that the rule above gives, and the frames must arrive in that order. The test also fails unless at least 20 boundaries passed an older frame and at least one found frames of all four priorities waiting.

## Results

From `make buffer-test` with the RTL of 50a50f4, at the commit that added these tests:

| Test | Figure |
|---|---|
| linerate, stream | 4,800 cells in 5,324 slots (90.2 %), 5,088 cells to send (95.6 %), 4,774 picks (89.7 %) |
| linerate, to idle | 5,717 slots, 5,088 picks, 629 idle, 0 lost, 0 underruns, MACs 98.5 % busy |
| window | P 96 cycles after A starts, H linked 4 cycles after its release, all 33 runs as the rule gives |
| mix | 200 boundaries, 145 passed an older frame, 18 with all four priorities waiting |

The stream figures cover the slots from the first cell to the last frame event. The pick rate there stays below the offered rate because the sixteenth copies take the transmit side above line rate, and the MACs then set the pace.

## Planted faults

`make buffer-mutants` plants each fault of `mutants.sh` in a copy of the RTL and runs the test named with it. The test must end with at least one failed check. A run that stops on an RTL assertion or crashes counts as a miss. Four faults belong to the tests above:

| Fault | Test | Result on the RTL of 50a50f4 |
|---|---|---|
| pick_slot_skipped, no pick in one slot of 64 | linerate | 80 lost slots |
| queue_ready_stale, a port that becomes ready is seen one slot late | linerate | 16 lost slots |
| priority_reversed, the lowest non-empty queue is served first | mix | 195 frames out of order |
| top_level_late, a queue enters the top choice two cycles after it fills | window | B first with H linked at P - 2 |

Under both slot faults every frame still arrived whole and without an underrun, and the stream's pick count changed by one, so only the slot accounting finds them. queue_ready_stale also loses slots in window. top_level_late passes priority and mix and fails window only. A version of top_level_late that was one cycle late stopped the run on the egress queues' own dequeue check instead, which the runner counts as a miss, so the fault in the list is two cycles late.

## Open points

- The line-rate MAC returns a credit a fixed 256 ns after a full cell's first data byte. The transmit FIFO's own read timing in tx_clk and its Gray pointer are not modelled beyond the four-cycle delay of the drain count.
- The slot accounting takes its latencies from the specification. A change of the scheduler that moves them fails these tests until the specification and the constants change together.
- The window test places links two cycles apart only, because links and picks both fall in the second cycle of a slot. The case of a link one cycle before a pick cannot be built from the decision port.
- The tests run at the default seed only. The mix test draws from the simulator's random state after the tests before it, so its figures change when a test is added ahead of it.
