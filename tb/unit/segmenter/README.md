# Cell segmenter and port arbiter

The segmenter reads the twelve receive FIFOs, up to one 36-bit word per port and cycle, and assembles 64-byte cells in four buffers per port, kept in eight block RAMs. The arbiter picks one port with a complete cell every two cycles, round robin, and sends the cell as two 256-bit beats. Both run on core_clk.

## Cell buffers

The cells are kept in eight lanes, each one DP16KD written and read on core_clk. A lane holds one 32-bit word of every row, and a row is addressed by port, buffer and row in the cell (4 + 2 + 1 bits, so 96 of its 512 rows are used). A beat is one row of all eight lanes. The status nibble of a FIFO word is not stored, because it only matters when the cell is completed.

The lanes are shared by a static write schedule. In cycle t lane L is written by port (t - L) mod 12, so a port owns lanes 0 to 7 on eight consecutive cycles and then waits four. Word k of a cell is written to lane (s + k) mod 8 in row k / 8, where s is the lane of the cell's first word. A cell can therefore start in any lane, which is needed because a word already in flight can turn out to be the first word of the next frame.

Each word arrives in a landing register of its port (32 data bits, write flag, buffer and row). Words for lane 0 arrive in any of the five cycles from the port's turn on lane 7 to the cycle before its turn on lane 0. They wait in the lane 0 register instead, which is gated with the ownership.

The ports form three groups of four (0 to 3, 4 to 7 and 8 to 11, whose FIFOs the pin plan puts on the left, top and right of the die). Each group has a register per lane, which takes the landing register of the member that owns the lane in that cycle (at most one does), or zero, and each lane's write is the OR of the three group registers. The ownership comes from a ring of twelve flops per port. The write address takes the lane's owner of the cycle before, when the group register was loaded. Three registers rather than twelve meet at each lane's block RAM, and a FIFO word fans out to the landing register and the lane 0 register only. In the whole image the nets from twelve registers per lane to the write ports, and the FIFO words that fed seven registers each, were the most congested nets (runs/pnr-segmenter-groups.md).

The group register delays every write by one cycle, so a completed cell is marked occupied and counted towards `cell_ready` one cycle after its last word arrives, or, for a parked last word, one cycle after the word leaves the lane 0 register. The margin between a cell's last write and its first read is therefore the same as without the group register. The buffer being marked in that cycle is the one before the fill buffer, which the read admission never looks at.

The read of a beat addresses the same row in all eight lanes. The block RAM output goes straight into a register, because its clock-to-out is about 5 ns on grade 7. In the next cycle the beat is turned by s (output word i comes from lane (s + i) mod 8) and the bytes past the cell's count are cleared, because a row keeps whatever an earlier cell left in it.

A buffer is written only while it fills and read only after its last word has been written, and it is released after its second half has been read, so a lane is never read at the row that it writes. A parked word can still belong to a cell that an abort discarded. The abort cell, which takes the same buffer, is therefore placed only after the parked word has been written. A simulation check in every lane fails on a read of the row that is written in the same cycle, and further checks cover the lane of every word, a second parked word, a word for a complete buffer and the ready flag.

A cell is complete when its 16th word arrives or when a last word (any kind other than WORD_DATA) arrives. Its sideband is set then:

| Field | Value |
|---|---|
| bytes | 64 for a full cell, 4 x (words - 1) + valid bytes of the last word otherwise |
| start | lane of the first word, lane of the completing word less its index mod 8 |
| first_cell | no earlier cell of the frame has been completed |
| last_cell | the cell holds the last word |
| status | WORD_LAST_GOOD to END_GOOD, WORD_LAST_FCS to END_FCS_ERROR, WORD_LAST_LENGTH to END_LENGTH_ERROR |
| buffer_cell | zero |

The buffers of a port are filled and taken in ring order. The head's sideband goes to the arbiter as `cell_tag`. `cell_ready` is a flop that follows a count of the complete cells not yet taken, so the arbiter's pick does not start from a 4-to-1 multiplexer.

Synthesis of `cell_segmenter` alone (synth_ecp5 -nowidelut):

| Cells | LUT RAM design | Block RAM design |
|---|---|---|
| LUT4 | 2,423 | 4,270 |
| CCU2C | 128 | 36 |
| TRELLIS_DPR16X4 | 768 | 0 |
| DP16KD | 0 | 8 |
| TRELLIS_FF | 1,091 | 5,473 |

The LUT4 figure is higher, but the LUT RAMs took about 4,600 logic cells with their write ports. Placed out of context with the arbiter, the pair uses 4,489 logic cells (TRELLIS_COMB) and no RAM write cells, against 7,628 logic cells and 768 RAM write cells before. About 1,300 LUTs form the write OR and about 800 the rotation with the byte clearing. The lane registers (3,456 flops) are most of the 4,400 extra flip-flops. Two logic cells and two flip-flops share a slice, so the pair needs at least 2,928 slices, against 3,814 before.

## Read admission

The receive FIFOs sit beside their pins, far from the segmenter, so nothing crosses the die between two LUTs. `rx_read` leaves a flop, and the FIFO's `words_available` is computed from the FIFO's own pointers and registered again here. A read is decided in cycle d, reaches the FIFO in d + 1, and its word arrives in d + 3, is in its landing register in d + 4 and in the group register in d + 5, and is written at the end of d + 5. The count seen here shows a read from d + 4 on, so a port reads only while the count exceeds its requests of the last three cycles.

A read must continue the lane sequence of the reads before it. Its word goes to the lane that the port owns in d + 4, or to lane 0 when that cycle is one of the four in which the port owns none, and that lane must follow the lane of the previous read. A port with no word of an unfinished cell written or in flight may start in any lane, because its next word starts a cell. Lane 0 takes one word per round, as it has a single parking register. A port that keeps reading therefore reads 8 words in 12 cycles (52.1 M words/s against 31.25 M words/s arriving), and a port that had to pause picks up its sequence at most 11 cycles later. Every cycle can start a cell, so every port reads in the first cycle after reset.

We only learn whether a word ends the frame when it arrives. The word after a last word must start the next buffer, and so must the word after a 16th word. A read is issued only when the buffer that the new word can reach is free. The new word is at most `reach` buffers past the fill buffer:

| Words in flight | reach |
|---|---|
| 0 | 0 |
| 1 | 1 |
| 2 | 2 if the fill count is 15, 1 otherwise |
| 3 | 2 if the fill count is 14 or more, 1 otherwise |

Any word in flight may be a last word, which gives the first buffer step. A full cell completed by a word in flight gives the second step only if a later word in flight can end the next cell, which needs fill count plus words in flight of at least 17. This relies on the FIFO contract that a frame holds at least 16 words (the receive MAC erases shorter frames), so no two last words are in flight together. A shorter frame would overwrite a waiting cell. Buffers are used in ring order and released in order, so a free buffer at `reach` means that every buffer before it is free too.

The second step holds a read only when two cells of the port wait, a full cell completes in flight and the newest word in flight is a one-word last cell. The next word would then start the buffer after that last cell, which still holds the older waiting cell. The second_step scenario reaches this state.

## Timing

| Cycle | Event |
|---|---|
| a | arbiter takes the port's head cell (`take_valid`, `take_port`), the cell leaves its port's eligibility at once |
| a + 1 = t | `announce_valid`, `announce_port`, first half row addressed, buffer, start lane and byte count picked with the registered port |
| t + 1 | second half row addressed, buffer released at the end of the cycle, first half registered from the block RAMs |
| t + 2 | first half turned and cleared into `cell_data`, second half registered from the block RAMs |
| t + 3 | beat 0 on `cell_data`, four cycles after the take (arbiter SEGMENTER_LATENCY = 4, one data stage) |
| t + 4 | beat 0 (`stream_tag.second` = 0, bytes 0 to 31) |
| t + 5 | beat 1 (bytes 32 to 63) |

An announce may come in any cycle at least two cycles after the previous one. The arbiter registers `cell_ready` and serves the first port flagged in the cycle before the take, counting from the port after the last one served, so the same port follows itself only when no other port is ready. A cell is therefore taken one cycle after its flag rises at the earliest. While `reset` is high no FIFO word is read and no cell is taken. The first cycle after reset decides the reads, and the requests leave in the second.

## Lost-clock abort

`rx_abort[i]` may be held for any number of cycles. In every such cycle the port decides no read, drops the word arriving in that cycle and the words still in flight, and discards the partly filled buffer. A request decided in the cycle before the abort still leaves in its first cycle.

The clock monitor closes the FIFO eight cycles before the abort. Because the count seen here trails the close, up to two requests can reach the closed FIFO. The FIFO answers them with data words of no meaning, never with a frame end. If such a word completes a cell, that cell is a full non-last cell of the cut frame, and the abort cell follows it. If a cell of the frame had already been completed, the frame is open downstream and one abort cell (bytes 0, last_cell 1, first_cell 0, status END_ABORTED) is queued in the next free buffer, behind the frame's cells that are still waiting. A frame with no completed cell is dropped without a trace. The port starts a new frame with the first word read after `rx_abort` falls.

## Ports

| Port | Dir | Width | Meaning |
|---|---|---|---|
| rx_words_available | in | 12 x 10 | FIFO words that may be read, leaving out the requests of the last two cycles |
| rx_read | out | 12 | read one word, from a flop |
| rx_read_word | in | 12 x 36 | the word, two cycles after the read |
| rx_abort | in | 12 | lost-clock abort request |
| cell_ready | seg. out | 12 | head cell complete and not taken |
| cell_tag | seg. out | 12 x cell_tag_t | sideband of each head cell |
| take_valid, take_port | arb. out | 1, 4 | cell taken, see timing |
| cell_data | seg. out | 256 | beat 0 four cycles after the take, beat 1 a cycle later |
| announce_valid, announce_port | arb. out | 1, 4 | cell stream announce |
| stream_tag, stream_data | arb. out | cell_tag_t, 256 | cell stream beats |

## Testbench

`segmenter_tb.sv` drives twelve FIFO models that put frames on the wire at their own byte rate, pack them into words and publish a frame's words from its 16th word on. Each model's count leaves out the reads of the current cycle, as the FIFO's registered count does. The testbench checks every cell against the frame it came from (bytes, sideband, zero tail, order), the announce spacing and beat timing, that a ready cell never waits through a free slot, that no FIFO is read empty or overflows, and the peak FIFO level. In every scenario a head cell may wait at most 24 cycles with `cell_ready` high before its take, the twelve slots within which the specification serves a port with a full cell. The 65-byte line-rate scenarios also count the cell buffers that each port holds, from the read of a cell's first word to its take, against the specification's three of four. At line rate a lost slot would leave a backlog, so those scenarios also bound the peak level to 24 words and the drain after the last wire byte to 100 cycles. Receive clocks run 100 ppm fast against a core clock 100 ppm slow. An abort closes the FIFO model one to eight cycles before `rx_abort`, so that some aborts still find reads in flight, and a cut frame is checked only up to the bytes read before the close. A word read in the cycle of a one-cycle close arrives in the first abort cycle and is dropped, so the model counts it as unread.

The alignments scenario gives every port its own shuffle of one frame for each fill of the last cell (1 to 16 words, 1 to 4 bytes in the last word), frames of 64, 1,518 and 2,001 to 2,004 bytes, and random lengths, all back to back. Each port switches at random between bursts at line rate, bursts at 1.6 words per cycle (as fast as a FIFO publishes a backlog), single words 1 to 12 cycles apart and idle gaps of 200 to 2,000 cycles. The ports start in twelve different phases of a 12-cycle schedule. The seed is printed and `+seed=n` sets it. Besides the common checks, the scenario fails unless every port delivered every last-cell fill and frames of 16, 17, 24, 31, 32 and 33 words, published frame starts, later cell starts and frame ends in all twelve phases, and read past a frame end, and unless reads past a frame end were seen after last cells of 2 to 16 words. A one-word last cell is left out there, because admission may hold every read while the full cell before it waits for its slot.

When every such frame is out, all ports send 850 frames of 65 bytes at line rate (20,400 cells) from empty FIFOs. The FIFO level is bounded to 24 words and the drain to 100 cycles. A 65-byte frame peaks at 17 words, and a port served more slowly than its words arrive would keep the shortfall for the rest of the run, so the bound allows a loss of 7 of the 14,450 words of each port.

The second_step scenario sends frames of 64 k + 1 to 64 k + 4 bytes (k from 1 to 3) on every port, the first twelve of each port at five times line rate. The FIFOs then hold a backlog, every port has cells waiting behind the arbiter, and the full cell and the one-word last cell of a frame are often in flight together. In the middle of each cycle the testbench counts the reads that only the second buffer step holds. These are the cycles in which the words in flight and the fill count fall in a row of the reach table that gives 2, the buffer after the fill buffer is free and the next one is occupied, the port could otherwise read, and the newest word in flight is a last word at a cell boundary. The count reads internal signals of `cell_segmenter`. The scenario fails if it is below 40. It was 63 at the default seed, 52 to 70 at seeds 1 to 20 and zero in every other scenario. With the step moved one word later, the next frame's first word arrives for the buffer of the waiting cell. The segmenter's own check of a word for a complete buffer stops the run, and with the simulation checks left out (SYNTHESIS defined) the testbench finds the overwritten cell.

After a core reset, the ports that still have frames to send are given one each, and exactly those ports must read in the first decision. The scenario fails unless at least four resets end with a frame in every FIFO. Late in a run some ports have sent every frame. At seeds 1 to 20 the runs had five or six resets, four or five of them with a frame in every FIFO.

`make segmenter-test` runs every scenario in Verilator with two jobs (`make -f rtl/core/fwd.mk fwd-test` runs the same with the address table).

| Scenario | Traffic | Cells | Peak FIFO words (limit) | Drain cycles |
|---|---|---|---|---|
| line_rate_65 | 2,500 frames of 65 bytes per port, all ports, 90.4 % of the slots | 60,000 | 17 (24) | 77 |
| offsets_65 | as above with the receive clocks spread from 100 ppm slow to 100 ppm fast, port by port | 60,000 | 17 (24) | 55 |
| overspeed_65 | as above with the wire 8 % fast, 97.6 % of the slots | 60,000 | 17 (24) | 77 |
| line_rate_64 | 2,500 frames of 64 bytes per port | 30,000 | 16 (24) | 54 |
| line_rate_1518 | 120 frames of 1,518 bytes per port | 34,560 | 18 (24) | 41 |
| mixed | 400 frames of 64 to 2,004 bytes per port, FCS and length errors, random gaps | 33,546 | 18 (128) | 16 |
| backlog | as mixed, the first ten frames at five times line rate | 24,851 | 173 (512) | 23 |
| back_to_back | port 5 alone, 65-byte frames, 583 same-port cells two cycles apart | 2,000 | 17 (128) | 38 |
| aborts | as mixed with random closes and aborts on every port, 300 abort cells, 11 cells completed after a close | 30,179 | 18 (512) | 18 |
| core_reset | as mixed with a core reset every 20,011 cycles (five in the run), one frame waiting in the FIFO of every port with frames left as each reset ends | 33,071 | 483 (512) | 16 |
| alignments | 400 frames of 64 to 2,004 bytes per port under random fill patterns, then 850 frames of 65 bytes at line rate | 59,278 | 156 (512), 17 (24) at line rate | 37 |
| second_step | 300 frames of 64 k + 1 to 64 k + 4 bytes per port, FCS and length errors, the first twelve at five times line rate, 63 reads held by the second buffer step | 10,803 | 316 (512) | 21 |

The offsets_65 row is from the commit that added the scenario, with the RTL of 50a50f4. There the longest wait of a head cell was 23 cycles on every port, each port held at most two cell buffers, and 127 cells followed a cell of their own port in the next slot, against none in line_rate_65, because the ports' word phases drift against each other. line_rate_65 also gave 23 cycles and two buffers. The other figures are from one run of each scenario with the default seed, with the group registers in; each drain is one cycle longer than without them, and core_reset delivers one cell fewer (33,072 before); which cell a reset now discards was not traced, and the scenario's checks pass. The core_reset peak comes from the frame preloaded during the reset, up to 501 words. Every scenario also passed at each of `+seed=1` to `+seed=20` (220 runs). With offsets_65 and the wait bound added, the twelve scenarios passed again at those seeds (240 runs), with head waits of at most 23 cycles and at most two buffers held in the two 65-byte line-rate scenarios. The make targets run the default seed only.

Every check of the unit was seen to fail on a planted fault. The wait bound catches `arbiter_skips_next_port` (a round robin that passes over the port after the last one served), which every other check of line_rate_65, overspeed_65, line_rate_64, mixed and backlog lets through. The limit on held buffers was seen to fail only with the limit planted at one in a copy of the testbench, because no planted arbiter fault made a port hold more than three. A fixed-priority arbiter and one that serves port 11 only when no other port is ready both reached three, with head waits of 45 cycles. The coverage checks of alignments judge the stimulus and were not. The count of second-step holds, the count of resets with a frame in every FIFO and the read check after a core reset were seen to fail once each in a planted copy of the tree (second_step without its fast frames, a reset period of 30,011 cycles, and `zero_used` set by reset), and these faults are not in `mutants.txt`. `make segmenter-mutants` plants each fault of `mutants.txt` in a copy of the RTL and expects the named scenarios to fail.

## Out-of-context results

`make segmenter-timing SPEED=7|8 SEED=n` places and routes the segmenter and arbiter together (`segmenter_ooc.sv`, all ports left unplaced) with nextpnr-ecp5 for the LFE5U-85F in CABGA381 at 104 MHz, after synth_ecp5 -nowidelut.

| Grade, seed | Fmax | Worst path |
|---|---|---|
| 7, 1 | 122.7 MHz | arbiter `last_port` through the pick and `taken` into a port's `ready`, 8.15 ns with 6.24 ns of routing |
| 7, 2 | 122.3 MHz | arbiter `last_port` through the pick and `taken` into a port's `head_buffer` enable, 8.18 ns with 6.05 ns of routing |
| 8, 1 | 136.8 MHz | a port's `ready` through the pick and `taken` into another port's `head_buffer` enable, 7.31 ns with 5.47 ns of routing |

With the group registers and a landing register per port (the RTL of commit b5bf6b5 with the group OR still in its procedural form, which synthesizes to the same logic), seed 1 gives:

| Grade, seed | Fmax | Worst path |
|---|---|---|
| 7, 1 | 122.76 MHz | arbiter `last_port` through the pick into `last_port`, 8.15 ns with 6.23 ns of routing |
| 8, 1 | 146.26 MHz | arbiter `announce_port` into a lane RAM's read address, 6.84 ns with 5.37 ns of routing |

The pair then takes 6,015 logic cells and 4,232 flip-flops after packing. The first version of the group registers, with seven lane registers per port still in front of them, gave 124.32 MHz on grade 7 and 146.31 MHz on grade 8 with 4,546 logic cells and 6,824 flip-flops.

With the cell buffers in LUT RAM the same runs had reached 111.5 and 116.1 MHz on grade 7 and 132.5 MHz on grade 8, with the worst path from `last_port` through the pick into a port's read address. A rerun of that design on grade 8, seed 1, with the installed tools gives 123.7 MHz. The block RAM outputs are registered without logic, and none of their paths is the worst.

## Open points

- The testbench does not run in Icarus 13 (its string `case` fails at run time). The RTL elaborates in Icarus.
- A runt in the FIFO, which the MAC contract excludes, is not detected here.
- The count of second-step holds reads `pending`, `fill_count`, `fill_buffer`, `occupied`, `in_sequence`, `word_waiting` and `abort_owed` of each port, so renaming one of them breaks the testbench build.
