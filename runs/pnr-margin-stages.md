# Eight seeds with the core_clk register stages, and hold from the timing database

Three sets of runs. The first netlist is that of commit 915e700: the side registers of the transmit write bus and the
statistics synchronizers without reset (runs/pnr-stall-fix.md), the registered ready flags of the
port arbiter (runs/ooc-segmenter-margin.md), the registered `queue_ready` copy and RAM words of the
buffer and egress block (runs/ooc-buffer-margin.md), and reset_copy flops that start asserted.
`make pnr` ran on grade 7 and 8, seeds 1 to 4, side by side. The before runs are `make pnr` of
38264e9 (RTL of b8a4502) on the same machine, which repeated the figures of
runs/pnr-write-stage.md.

## Routing and clocks

Every one of the eight seeds routed, in 955 to 1,371 s, and every clock met its constraint on
every seed. The RGMII delay check and the crossing check passed on all eight.

| Grade, seed | Routing before | after | Wires before | after | core_clk before | after | tx_clk after | slowest rx_clk after | mgmt_clk after |
|---|---|---|---|---|---|---|---|---|---|
| 7, 1 | 1,524 s | 1,107 s | 1,193,787 | 1,202,483 | 94.21 MHz | 87.79 MHz | 141.08 MHz | 171.67 MHz | 112.42 MHz |
| 7, 2 | 1,718 s | 955 s | 1,198,172 | 1,197,144 | 97.27 MHz | 92.49 MHz | 133.89 MHz | 166.03 MHz | 109.93 MHz |
| 7, 3 | 1,765 s | 1,116 s | 1,204,815 | 1,196,583 | 80.35 MHz | 87.99 MHz | 143.84 MHz | 176.43 MHz | 100.53 MHz |
| 7, 4 | 1,859 s | 1,229 s | 1,199,504 | 1,200,423 | 88.17 MHz | 83.36 MHz | 144.15 MHz | 162.34 MHz | 100.73 MHz |
| 8, 1 | 1,558 s | 1,107 s | 1,193,199 | 1,204,256 | 106.88 MHz | 95.98 MHz | 168.61 MHz | 196.70 MHz | 114.39 MHz |
| 8, 2 | 1,420 s | 1,013 s | 1,195,855 | 1,199,031 | 108.47 MHz | 103.66 MHz | 155.13 MHz | 147.69 MHz | 129.22 MHz |
| 8, 3 | 4,623 s | 1,371 s | 1,201,740 | 1,203,556 | 102.33 MHz | 99.71 MHz | 163.69 MHz | 198.06 MHz | 124.07 MHz |
| 8, 4 | stalled, stopped at 3 h | 1,122 s | | 1,198,583 | | 100.18 MHz | 165.37 MHz | 192.46 MHz | 117.47 MHz |

Routing times and wire counts are from `route_summary.py`, the clocks from nextpnr's report
(`seed_table.py`). The routed wire count barely moves between seeds (1.19 to 1.21 M), and the
busiest 6 x 6 tile window of every after run holds 6,100 to 6,700 wires, at X12 to X17 or X108
to X113, Y48 to Y53, beside the ports of banks 6 and 3. No seed routed more slowly than 23
minutes, so no region stalls the router any more.

The slowest core_clk seed rose from 80.35 to 83.36 MHz on grade 7, but the others fell, and the
grade 8 seeds lost 5 to 11 MHz. The paths that set the figures moved:

| Grade, seed | Worst core_clk path after |
|---|---|
| 7, 1 | 11.39 ns, segmenter `requested` to `zero_used` of port 11 |
| 7, 2 | 10.81 ns, scheduler `credit` to `grant` |
| 7, 3 | 11.37 ns, scheduler `credit` to `grant` |
| 7, 4 | 12.00 ns, clock monitor reset copy to `window_end_copy` of port 2 |
| 8, 1 | 10.42 ns, scheduler `credit` to `grant` |
| 8, 2 | 9.65 ns, segmenter `requested` to `zero_used` of port 11 |
| 8, 3 | 10.03 ns, scheduler `credit` to `grant` |
| 8, 4 | 9.98 ns, clock monitor reset copy to `window_end_copy` of port 3 |

`queue_ready`, the buffer's count into its write word and the segmenter's ready flags into the
arbiter, the three paths that the register stages were made for, are no longer on the list. The
scheduler's grant now starts from its own credit flops, as out of context, and the clock
monitor's reset copy reaches a flop of every port's window logic. Those are the next ones.

## Hold

The hold bound now takes clock-to-output and hold times from the Trellis timing database
(specification, "Hold within a clock domain"). On these images it fails on grade 7 seeds 1, 2
and 4, each by 0.064 ns, and passes on grade 7 seed 3 and all grade 8 seeds:

```
posedge $glbnet$core_clk  margin -0.064 ns, tolerates skew to  0.236 ns  FAILED
    arrival 0.465, clock-to-output -0.001, hold 0.228:
    u_core.u_statistics.drop_bank.write_sum_TRELLIS_FF_Q_26.Q -> ...drop_bank.counters.storage.0.0.DIB7 (DP16KD), direct
```

Each failing path is a flop in the logic row just above a block RAM row (the flop at X78/Y81,
the RAM at X78/Y82) driving a RAM data input, with 0.065 ns of routing. Over the 2,441 flop to
RAM data connections of grade 7 seeds 1, 2 and 4, every arrival under 0.69 ns came from that row
(offsets of 0 to 2 columns), and the next shortest, from the row below the RAM, arrived at 0.692
ns, 0.163 ns inside the bound. The images of 38264e9 had no flop in that spot by chance (worst
grade 7 margin +0.071 ns).

Fix: the floorplan keeps every flop that drives a block RAM data input, with the cells packed
with it, out of the four rows above the block RAM rows (rows 21, 45, 69 and 81, 1,653 cells of
1,116 clusters). Its result on the three failing seeds is in the next section.

## Hold rows

The floorplan with the hold rows (6b6b01d) was run on the three failing grade 7 seeds and on
grade 8 seed 1, on the same netlist. Hold passed on all four: worst margin +0.136, +0.157 and
+0.071 ns on grade 7 seeds 1, 2 and 4, and +0.026 ns on grade 8 seed 1 (a flop into a block RAM
read address, whose hold is 0.086 ns). Grade 7 seed 4 then failed setup instead: core_clk
71.84 MHz, 13.92 ns from the clock monitor's reset copy to `window_end_copy` of port 2, the same
path that had led that seed at 12.00 ns. The monitor's one reset copy reached a flop of every
port's window logic across the die.

Fix: each port's state in the clock monitor takes its reset from a reset copy of its own
(2300830), as the other units' port logic does.

## Release candidate: netlist of 2300830, all eight seeds

41,823 LUT4, 3,392 carry cells, 44,451 flip-flops and 165 DP16KD from synthesis; 57,265 logic
cells (68.5 %) after packing. Every seed routed in 917 to 1,250 s, and every clock, the hold
bound from the timing database, the RGMII delay check and the crossing check passed on all
eight:

| Grade, seed | Routing | Wires | core_clk | tx_clk | slowest rx_clk | mgmt_clk | Worst hold |
|---|---|---|---|---|---|---|---|
| 7, 1 | 1,074 s | 1,199,269 | 89.02 MHz | 135.83 MHz | 145.94 MHz | 103.79 MHz | +0.071 ns |
| 7, 2 | 994 s | 1,196,441 | 89.80 MHz | 139.88 MHz | 143.66 MHz | 106.43 MHz | +0.071 ns |
| 7, 3 | 1,159 s | 1,193,905 | 97.08 MHz | 140.23 MHz | 167.39 MHz | 113.20 MHz | +0.071 ns |
| 7, 4 | 1,250 s | 1,196,156 | 92.33 MHz | 145.62 MHz | 164.12 MHz | 111.23 MHz | +0.071 ns |
| 8, 1 | 1,126 s | 1,202,075 | 101.21 MHz | 163.53 MHz | 183.86 MHz | 114.14 MHz | +0.026 ns |
| 8, 2 | 917 s | 1,194,972 | 108.58 MHz | 154.42 MHz | 189.72 MHz | 119.39 MHz | +0.026 ns |
| 8, 3 | 984 s | 1,193,399 | 110.16 MHz | 162.07 MHz | 197.32 MHz | 122.85 MHz | +0.026 ns |
| 8, 4 | 1,214 s | 1,197,559 | 108.12 MHz | 155.52 MHz | 165.51 MHz | 123.23 MHz | +0.026 ns |

The grade 7 core_clk margin is now 14 % on the slowest seed (89.02 MHz), against 3 % before
(80.35 MHz), and grade 8 runs from 101.21 to 110.16 MHz. The worst hold margin on every seed is
a flop into a block RAM read address (grade 7 0.465 ns arrival against 0.093 ns hold; grade 8
0.413 against 0.086), with the assumed 0.3 ns skew. The worst core_clk paths moved again:

| Grade, seed | Worst core_clk path |
|---|---|
| 7, 1 | 11.23 ns, parse engine `low_tag` to `cell_count` |
| 7, 2 | 11.14 ns, parse engine `result` to the forwarding frame queue |
| 7, 3 | 10.30 ns, parse engine `result` to the forwarding frame queue |
| 7, 4 | 10.83 ns, buffer `frame_release_valid` to `frame_limit` |
| 8, 1 | 9.88 ns, parse engine `low_tag` to `cell_count` |
| 8, 2 | 9.21 ns, scheduler `credit` to `grant` |
| 8, 3 | 9.08 ns, egress queue count to head of port 11 |
| 8, 4 | 9.25 ns, buffer `frame_release_valid` to `frame_limit` |

The busiest 6 x 6 tile window of every seed holds 6,160 to 6,490 wires, at X12 to X17 beside
bank 6, and no seed routed longer than 21 minutes. Pictures: pnr-margin-stages-grade7-seed1.png
to pnr-margin-stages-grade8-seed4.png, of these runs.

## Not run or not checked

- The before figures of grade 8 seed 4 are those of runs/pnr-seed4-stall.md; no routed image
  exists for it.
- The release candidate's runs were made with `make pnr` in a clone of 2300830, not in a
  `make release` from a clean checkout. No seed was packed with ecppack in this set, and
  `make paths` (the parse engine's context loop on its own) was not run.
- The hold rows rest on the routes of three seeds; a flop in another row reaching a RAM data
  input in under 0.69 ns would still be caught by the check, not prevented.
