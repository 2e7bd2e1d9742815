# Every unit out of context on grade 7 and grade 8

Each unit was placed and routed alone with nextpnr-ecp5 --out-of-context at a third above its
clock (104 MHz for core_clk logic, 166 MHz for rx_clk and tx_clk logic, 33.3 MHz for the
management domain at 25 MHz), after synth_ecp5 -nowidelut. The placer is static unless a row says
otherwise. Each unit's make target repeats its runs; the commit is the one in which the timed RTL
landed.

## Before and after

| Unit | Commit | Before, grade 7 | After, grade 7 (seeds) | After, grade 8 (seeds) |
|---|---|---|---|---|
| Segmenter and arbiter | 4170ac2 | 103.4 MHz | 111.52 / 116.08 MHz (1 / 2) | 132.45 MHz (1) |
| rx_port, rx_clk | 4170ac2 | 150.85 MHz | 189.93 / 180.02 MHz (1 / 2) | 214.32 MHz (1) |
| rx_port, core_clk side | 4170ac2 | | 167.95 / 153.00 MHz | 194.06 MHz |
| tx_port, tx_clk | 4170ac2 | 190.08 MHz | 178.16 / **161.84** MHz (1 / 2) | 217.11 MHz (1) |
| tx_port, core_clk side | 4170ac2 | 173.58 MHz | 155.93 / 165.45 MHz | 199.32 MHz |
| Address table and forwarding | 6e3c352 | 101.36 MHz | 104.48 / 107.47 MHz (1 / 2) | 130.34 / 122.90 MHz (1 / 2) |
| Buffer manager and egress (HeAP placer) | b83d05b | 103.03 MHz | 104.92 / 105.27 MHz (1 / 2) | 121.48 / 119.72 MHz (1 / 2) |
| Flow table | afabada | new | 132.00 / 138.66 MHz (1 / 2) | 141.66 MHz (1) |
| Statistics | fccc7f8 | new | 127.28 MHz (1) | 145.67 MHz (1) |
| Core register decoder | fccc7f8 | new | 174.70 MHz (1) | 194.63 MHz (1) |
| Clock monitor | ea17913 | new | 158.3 MHz (1) | 189.1 MHz (1) |
| Register bridge, core side | ea17913 | new | 461.7 MHz (1) | 501.8 MHz (1) |
| Management domain (33.3 MHz target) | ea17913 | new | 109.2 MHz (1) | 127.2 MHz (1) |
| Parse engine | 30487ac | | 108.2 / 108.9 / 106.8 MHz | 129.7 / 130.0 / 127.8 MHz (runs/ooc-parse-engine.md) |

The core register decoder was timed before its interrupt toggles lost their reset in ea17913, and
the address and flow tables before their hash moved into the shared set_hash module (same logic,
not retimed). Only tx_port's tx_clk on grade
7 seed 2 misses, at 161.84 MHz against 166 MHz, through the new look-ahead from the MAC state into
the head register's load and shift flops (6.18 ns); seed 1 reaches 178.16 MHz.

## Causes and fixes

- Segmenter: the receive FIFO's count crossed the die into the per-port frame-open flag. The FIFO
  now publishes words_available from its own flops and the segmenter registers it again, taking
  off its own requests of the last three cycles; rx_read leaves from a flop. The next worst path,
  the arbiter's pick into the 12-to-1 tag and byte-count multiplexer, now uses the registered port
  a cycle later. The 65-byte line-rate test still delivers 60,000 cells, with every scenario two
  cycles longer.
- rx_port: the RX_DV decode and the core-ready synchronizer fed the MAC's write decision into the
  FIFO word register. The word register has no clock enable now, the length compares are kept in
  flags a byte ahead, and the FIFO gives a registered room-short flag.
- tx_port: the pop flop drove the LUT RAM read address into the head-beat register. The head
  register now loads from two flops worked out a cycle ahead from the MAC's next state, with a
  simulation check against the MAC's own pop and shift.
- Address table: the destination key's 60-bit compare against the forwarded sets had 7.7 ns of
  routing. All compares except the source key against memory data are made a cycle early from
  registers and corrected for the previous slot's writes, each table keeps its own copy of its last
  two written sets, the read address is registered a cycle ahead, and the command answer has a
  register stage of its own (LUT4 from 7,626 to 9,701).
- Buffer and egress: a block RAM read has a clock-to-out of about 5.05 ns on grade 7 without its
  output register, and each worst path began at one. The descriptor RAM stores the last cell's byte
  count and a single-cell flag decoded before the write, the cell buffer's three banks are
  registered before the bank select, the candidate cells and the next frame are registered before
  the choice, the queue-limit room is registered a cycle early, and ECC correction has a stage of
  its own. The static placer stalled with 16 of 68 block RAMs overlapping on several seeds, so
  buffer.mk uses HeAP; the static placer, where it converged on the final netlist, gave 107.86 and
  106.54 MHz on grade 7.

## Not run

Hold (nextpnr-ecp5 does not analyse it), second seeds where a table shows one, and grade 8 seed 2
for the flow table.

## tx_port look-ahead restructured

The grade 7 seed 2 miss (161.84 MHz, 6.18 ns) ran from the transmit MAC's state flop through its
pop, the FIFO's pop-selected Gray compare, the next-state head flags and a decode of state_next into
the data_load and data_shift flops, six LUT levels. The look-ahead now starts from those two flops
(which equal the MAC's load and shift, as the existing simulation check asserts), keeps the lookup
entry as a Gray pointer so that "next head filled" is one compare, works out the pop rule for a
loaded and a held head separately, and takes the pop rules from the present state. `make mac-test`
(3 passed) and `make mac-mutants` (19 of 19 caught; row shift_on_last_byte follows its rewritten
line) were rerun.

| Run | tx_clk before | tx_clk after | tx_port core_clk before, after |
|---|---|---|---|
| grade 7 seed 1 | 178.16 MHz | 176.68 MHz | 155.93, 177.81 MHz |
| grade 7 seed 2 | **161.84 MHz** | 175.75 MHz | 165.45, 160.31 MHz |
| grade 7 seed 3 | 168.72 MHz | 193.91 MHz | 160.77, 159.80 MHz |
| grade 8 seed 1 | 217.11 MHz | 185.19 MHz | 199.32, 209.51 MHz |

rx_port was unchanged. The grade 7 seed 1 figure came from the same place-and-route commands run
outside make on the same sources rather than from `make mac-timing`. The new worst tx_clk path (5.69 ns
on grade 7 seed 2) stays inside the MAC's state logic and was not traced. mac.mk times core_clk at
166 MHz too, not at its 104 MHz target, so `make mac-timing` still exits with a failure on grade 7.
No equivalence check of the new pop rules against the old decode was run; only simulation covers it.
