# Compact bank regions and table RAMs laid by bit slice: placed, not routed

All runs here use the netlist of the RTL of commit 288e368 (61,974 logic cells, 74 %; 40,074
flip-flops; 163 DP16KD), the same as runs/pnr-complete-floorplan.md, and router2. None routed,
but the router's overuse fell by about a third and the final flow is committed with this record.

## Cause

The placement of the earlier flow (grade 8 seed 1, commit 1df01d5) was read tile by tile. The six
bank regions covered 4,094 tiles, about 35 % of the logic, at 53 % of their LUTs (9,729 port
cells and 7,465 core cells). The remaining 45,000 logic cells of the core were squeezed into the
other 6,360 tiles, 88 % of their LUTs and 94 to 100 % in places. The address and flow tables
shared the two lowest block RAM rows, with their RAMs in no useful order, and the router2 heatmap
still put half of the congestion there.

## Fixes (scripts/flow/floorplan.py)

- The bank regions are sized at 0.7 of their LUTs and 0.6 of their flop tiles instead of 0.5
  and 0.3, which hands about 1,900 tiles back to the core.
- Core flops are held in the core region with the carry chains and LUT RAM. With the smaller
  regions and core flops allowed in them (attempt 1 below) the strict legaliser did not return:
  a core flop fixes the clock and LSR of its whole tile, and the legaliser only displaces the
  cell on the site it wants.
- The 36 flow table RAMs fill the lowest block RAM row and the 32 address table RAMs the right
  of the row above, each in order of the entry bits they hold, so that every way's RAM of one
  bit slice sits beside the others. A key bit, a write data bit and a slot read multiplexer bit
  then stay within one slice of the row.

## Results

Post-placement estimates from nextpnr; overuse is router2's count of overused wires.

| Run | core_clk (78.125) | tx_clk (125) | slowest rx_clk | HPWL after legalisation | Least overuse |
|---|---|---|---|---|---|
| before, grade 8 seed 1 (flow of 1df01d5) | 63.53 MHz | 91.55 MHz | 146.76 MHz | 764,365 | 31,644 at iteration 7 |
| 1: regions 0.7 / 0.6, core flops free, seeds 1 and 2 | | | | | strict legalisation did not return in 18 min |
| 2: regions 0.6 / 0.45, core flops held, seed 1 | 59.98 MHz | 96.06 MHz | | | not routed |
| 3: regions 0.7 / 0.6, core flops held, seed 1 | 70.16 MHz | 126.10 MHz | 155.79 MHz | 604,335 | 18,706 at 10, then rising |
| 3, grade 7 seed 1 | 59.82 MHz | 73.96 MHz | 126.58 MHz | | 18,514 at 10, 21,089 at 14 |
| 4: as 3, address RAMs in the top row, flow RAMs in the bottom row | 58.71 MHz | 99.01 MHz | | | not routed |
| 5: as 3, table RAMs by bit slice (committed), seed 1 | 64.85 MHz | 91.69 MHz | 164.23 MHz | 584,460 | 16,885 at 9, 23,351 at 16 |
| 5, seed 2 | 62.79 MHz | 88.67 MHz | 149.21 MHz | 592,004 | 18,825 at 8, 24,164 at 15 |
| 5, grade 7 seed 1 | 60.64 MHz | 70.98 MHz | 143.33 MHz | | 18,772 at 9, 23,159 at 15 |
| 5, seed 1, `--router2-alt-weights` | | | | | 10,334 at iteration 152, 11,005 at 169 when stopped |
| 6: as 5, each bank's transmit FIFO RAMs in a strip beside its region, seeds 1 and 2 | | | | | second strict legalisation did not return in 20 min |

At router2's ninth iteration on run 3, the heatmap still gave 26.7 % of the congestion to the
address table, 24.9 % to the flow table, 10.9 % to the buffer and 7.8 % to the segmenter, with
the hottest rows at the table RAMs (y 72 to 90) and at the buffer's RAM row (y 18 to 30).

The core_clk and tx_clk estimates move by 10 to 30 % between seeds and variants, because the
transmit FIFO RAMs stay in the core and their read path to the ports crosses the die. Run 5 was
kept for its lower wire length and overuse, not for its timing estimates.

## Paths after placement

`make place` (new) writes the placement picture and runs scripts/flow/placed_paths.py, which
estimates core_clk paths from the placed netlist with nextpnr's connection estimates and fixed
cell delays, since nextpnr prints paths only after routing. On run 5 (grade 8 seed 1) it gave a
worst of 16.00 ns and 361 endpoints over 12 ns:

```
16.00 ns  u_core.u_clock_monitor.window_count -> g_port[2].edge_count (LSR), window end to twelve ports
15.99 ns  core_reset -> u_core.u_arbiter.last_port
15.47 ns  u_core.u_statistics.receive_bank.sweep_index -> sweep_sample
14.59 ns  g_port[3].u_tx_fifo read-active synchronizer -> u_core.u_scheduler.discard (CE)
13.57 ns  u_core.u_scheduler.pick_port -> u_core.u_egress.queue_frames
```

These are placement paths between units or across the die rather than logic depth, and the
clock monitor's window end, the core reset and the transmit FIFO open flags are each one flop
fanning out to all twelve ports. Replicating or pipelining them is the next RTL step for core_clk.

## Placement picture

runs/pnr-compact-regions-seed1.png: run 5, grade 8 seed 1 (the commands of `make place`, run outside make), coloured as in
runs/pnr-complete-floorplan.md. The transmit FIFO RAMs (red) now ring the die just inside the
narrower bank regions; the address table (green) and flow table (cyan) fill the lower half.

## Not run or not checked

- No run routed, so there is still no routed timing, hold bound, RGMII delay check, crossing
  check or bitstream for the complete image. The alt-weights run was stopped at its iteration 169.
- Grade 8 seeds 3 and 4 and grade 7 seeds 2 to 4 were not run with the committed flow.
- placed_paths.py read 8 % slower than nextpnr's own post-placement figure on the placement of
  runs/pnr-complete-floorplan.md (17.05 ns against 15.55 ns); its cell delays are rough.
