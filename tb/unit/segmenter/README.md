# Cell segmenter and port arbiter

The segmenter reads all twelve receive FIFOs at once, one 36-bit word per port and cycle, and assembles 64-byte cells in two buffers per port. The arbiter picks one port with a complete cell every two cycles, round robin, and sends the cell as two 256-bit beats. Both run on core_clk.

## Cell buffers

Each port has two 16-word buffers in LUT RAM. Word k of a cell is written to lane k mod 8 at address {buffer, k / 8}, so one read of the eight lanes gives a whole beat. A port that is not being read addresses row 4, which is never written and holds zero from configuration (and from an `initial` loop in simulation). The 12-to-1 output multiplexer is therefore a plain OR of the ports. Bytes past the cell's count are cleared in the stage after the OR, because a buffer keeps whatever the previous cell left in it.

A cell is complete when its 16th word is written or when a last word (any kind other than WORD_DATA) arrives. Its sideband is set then:

| Field | Value |
|---|---|
| bytes | 64 for a full cell, 4 x (words - 1) + valid bytes of the last word otherwise |
| first_cell | no earlier cell of the frame has been completed |
| last_cell | the cell holds the last word |
| status | WORD_LAST_GOOD to END_GOOD, WORD_LAST_FCS to END_FCS_ERROR, WORD_LAST_LENGTH to END_LENGTH_ERROR |
| buffer_cell | zero |

## Read admission

The receive FIFOs sit beside their pins, far from the segmenter, so nothing crosses the die between two LUTs. `rx_read` leaves a flop, and the FIFO's `words_available` is computed from the FIFO's own pointers and registered again here. A read is decided in cycle d, reaches the FIFO in d + 1, and its word arrives in d + 3. The count seen here shows a read from d + 4 on, so a port reads only while the count exceeds its requests of the last three cycles.

We only learn whether a word ends the frame when it arrives. The word after a last word must start the other buffer. A read is issued only when every word still in flight and the new word are sure to find room:

- With the other buffer free, the new word may reach at most the first position of the other buffer (fill count plus words in flight at most 16).
- With the other buffer busy and a frame's first cell filling, the new word must fit in the fill buffer (at most 15).
- With the other buffer busy and a later cell filling, no word may be in flight, which gives one read every four cycles.

The second rule relies on the FIFO contract that a frame holds at least 16 words (the receive MAC erases shorter frames). A shorter frame would overwrite a waiting cell. The third rule reads at 1.0 byte per cycle against 1.6 at line rate, but it applies only while the other buffer waits for its slot. The extra cycle costs no slot: every scenario below delivers the same cells as with a two-cycle read, two cycles later at the end of the run.

## Timing

| Cycle | Event |
|---|---|
| a | arbiter takes the port's head cell (`take_valid`, `take_port`), the cell leaves its port's eligibility at once |
| a + 1 = t | `announce_valid`, `announce_port`, first half read, tag and byte count picked with the registered port |
| t + 1 | second half read, buffer released at the end of the cycle |
| t + 4 | beat 0 (`stream_tag.second` = 0, bytes 0 to 31) |
| t + 5 | beat 1 (bytes 32 to 63) |

An announce may come in any cycle at least two cycles after the previous one. The arbiter serves the first ready port after the last one served, so the same port follows itself only when no other port is ready. While `reset` is high no FIFO word is read and no cell is taken. The first cycle after reset decides the reads, and the requests leave in the second.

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
| cell_data | seg. out | 256 | beat 0 three cycles after the take, beat 1 a cycle later |
| announce_valid, announce_port | arb. out | 1, 4 | cell stream announce |
| stream_tag, stream_data | arb. out | cell_tag_t, 256 | cell stream beats |

## Testbench

`segmenter_tb.sv` drives twelve FIFO models that put frames on the wire at their own byte rate, pack them into words and publish a frame's words from its 16th word on. Each model's count leaves out the reads of the current cycle, as the FIFO's registered count does. The testbench checks every cell against the frame it came from (bytes, sideband, zero tail, order), the announce spacing and beat timing, that a ready cell never waits through a free slot, that no FIFO is read empty or overflows, and the peak FIFO level. At line rate a lost slot would leave a backlog, so those scenarios also bound the peak level to 24 words and the drain after the last wire byte to 100 cycles. Receive clocks run 100 ppm fast against a core clock 100 ppm slow. An abort closes the FIFO model one to eight cycles before `rx_abort`, so that some aborts still find reads in flight, and a cut frame is checked only up to the bytes read before the close. `make segmenter-test` runs every scenario in Verilator with two jobs (`make -f rtl/core/fwd.mk fwd-test` runs the same with the address table).

| Scenario | Traffic | Cells | Peak FIFO words (limit) | Drain cycles |
|---|---|---|---|---|
| line_rate_65 | 2,500 frames of 65 bytes per port, all ports, 90.4 % of the slots | 60,000 | 17 (24) | 72 |
| overspeed_65 | as above with the wire 8 % fast, 97.6 % of the slots | 60,000 | 17 (24) | 72 |
| line_rate_64 | 2,500 frames of 64 bytes per port | 30,000 | 16 (24) | 48 |
| line_rate_1518 | 120 frames of 1,518 bytes per port | 34,560 | 17 (24) | 33 |
| mixed | 400 frames of 64 to 2,004 bytes per port, FCS and length errors, random gaps | 33,546 | 17 (128) | 12 |
| backlog | as mixed, the first ten frames at five times line rate | 24,851 | 184 (512) | 12 |
| back_to_back | port 5 alone, 65-byte frames, 1,000 same-port cells two cycles apart | 2,000 | 17 (128) | 29 |
| aborts | as mixed with random closes and aborts on every port, 304 abort cells, 14 cells completed after a close | 30,243 | 17 (512) | 15 |
| core_reset | as mixed with a core reset every 20,011 cycles (five in the run), one frame waiting in every FIFO as each reset ends | 33,077 | 483 (512) | 12 |

The figures are from one run of each scenario with the default seed. The core_reset peak comes from the frame preloaded during the reset, up to 501 words.

Every check was seen to fail on a planted fault. `make segmenter-mutants` plants each fault of `mutants.txt` in a copy of the RTL and expects the named scenarios to fail.

## Out-of-context results

`make segmenter-timing SPEED=7|8 SEED=n` places and routes the segmenter and arbiter together (`segmenter_ooc.sv`, all ports left unplaced) with nextpnr-ecp5 for the LFE5U-85F in CABGA381 at 104 MHz, after synth_ecp5 -nowidelut.

| Grade, seed | Fmax | Worst path |
|---|---|---|
| 7, 1 | 111.5 MHz | arbiter `last_port` through the pick and `taken` into a port's `read_address`, 8.97 ns with 6.64 ns of routing |
| 7, 2 | 116.1 MHz | |
| 8, 1 | 132.5 MHz | |

Before the tag and byte count were picked with the registered port, grade 7 reached 103.4 MHz (seed 1, from the head flags through the pick into the 12-to-1 tag multiplexer). The cell buffers still take 768 16 x 4 LUT RAMs, and the zero-row OR multiplexer about 1,000 LUTs.

## Open points

- The testbench does not run in Icarus 13 (its string `case` fails at run time). The RTL elaborates in Icarus, and the four-state behaviour of the zero row rests on the `initial` loop.
- A runt in the FIFO, which the MAC contract excludes, is not detected here.
