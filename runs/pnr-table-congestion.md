# Whole image: the address and flow tables hold the congestion

Every run here is grade 8 seed 1 unless a row says otherwise, with router2 and the committed
floorplan (static placer), run outside make with `--router2-heatmap` added. No run routed. Each
was stopped once its overuse had passed its minimum and risen for several iterations.

## Cause

router2's congestion-by-net heatmap at iteration 9 of the committed flow on the RTL of commit
81f8f0b gives 36.5 % of the overused wire count to nets of the address table and 35.6 % to nets
of the flow table. The parse engine follows with 8.0 %, the segmenter has 2.2 % and the transmit
FIFOs 0.7 %. By coordinate, 83 % of it lies between y 66 and the die's bottom edge, around the
two block RAM rows (y 70 and 82) that hold the 32 address table and 36 flow table RAMs, and most
of all at the lower left around the flow table:

```
y  60           ..===-:.
y  66           :=*#**=:..
y  72  :-:.::::.:=#***=:.
y  78 .-**%@@#%==-+=--:...
y  84 .=*+#***+::::*-...::.
y  90 .---+-+:. . .-::...:.
```

(x runs left to right in steps of 6 tiles; the rows above y 60 are nearly blank.) The worst nets
are the flow table's compare-stage key (23.6 % of the table's share), the registered RAM words of
both tables, and the address table's early key compares against the set just decided. The overused
wires (run 1, iteration 9) are H02/V02 segments (7,018), wires the heatmap gives no type (3,697),
H06/V06 (3,917) and H01/V01, while 60 % of the H02/V02 segments of the die are in use, so the
shortage is local.

## Probes and fixes

| Run | Netlist | Logic cells | Least overuse (iteration) | Last iteration run |
|---|---|---|---|---|
| before: committed flow | RTL of 81f8f0b | 62,233 (74 %) | 18,251 (8) | 25,104 (16) |
| 1: no read-during-write bypass on the address table RAMs | RTL of 9246f66 without the window copies | 62,110 (74 %) | 18,435 (9) | 22,314 (14) |
| 2: as 1, address table RAMs moved to the middle row (y 46) | as 1 | 62,110 | 24,991 (8) | 27,352 (11) |
| 3: as 1, HeAP placer, `--placer-heap-beta 0.8` | as 1 | 62,110 | 27,781 (7) | 28,557 (9) |
| 3, seed 2, beta 0.75 | as 1 | 62,110 | 27,920 (7) | 27,920 (7) |
| 4: probe, segmenter and transmit FIFO storage removed | not functional | 51,724 (61 %) | 10,256 (9) | 18,729 (24) |
| 5: segmenter cells in block RAM, with 1 and the window copies | RTL of 2a619ca | 58,878 (70 %) | 16,339 (12) | 32,216 (24) |
| 5, seed 2 | as 5 | 58,878 | 16,638 (11) | 19,453 (15) |
| 5, grade 7 seed 1 | as 5 | 58,878 | 23,846 (9) | 24,459 (11) |
| 6: as 5, table logic held in the band below y 64, other core logic out of it | as 5 | 58,878 | strict legalisation did not return in 47 minutes | |

- Run 1 takes the read-during-write emulation off the address table RAMs (1,176 flip-flops of
  write-data copies and their selects at the RAM outputs). It freed few LUTs, because Yosys had
  merged the selects into the fabric registers, and the overuse did not move.
- Run 2 separated the two tables. The address table's congestion moved with its RAMs into the
  middle of the die and added to the parse engine's there, so the overuse rose by a third.
- Run 3 tried the density limit of the HeAP placer. The floorplan's block RAM binding had to
  become a BEL attribute, because HeAP binds the RAMs itself. Its wire length after placement was
  about 614,000 to 622,000 against 496,000 for the static placer, and the overuse was a half higher.
- Run 4 is a probe only: the segmenter's LUT RAM and the transmit FIFO storage were replaced by
  registers that keep the nets but not the function. Taking 10,500 logic cells out of the core
  lowered the least overuse to 10,256, and it still rose after iteration 9. Density alone is
  therefore not the whole cause.
- Run 5 is the RTL of commit 2a619ca. The segmenter's cell buffers sit in eight DP16KD lanes, which frees
  3,232 logic cells and 768 LUT RAM write ports; the core's planned fill falls from 0.82 to 0.75.
  The least overuse fell by a tenth and still turned upward.
- Run 6 gave the two tables the whole band below y 64 (3,066 tiles at a fill of 0.56 for their
  13,647 LUT slots) and held every other core cell out of it, which leaves the rest of the core at
  a fill of about 0.86. The strict legaliser was still running after 47 minutes and the run was
  stopped, as in earlier runs where regions left little spare room.

The post-placement estimates of run 5 are core_clk 64.52 MHz, tx_clk 76.84 MHz and slowest rx_clk
153.78 MHz on grade 8 seed 1 (seed 2: 60.89, 94.93 and 164.45 MHz), and core_clk 56.04 MHz,
tx_clk 68.56 MHz and slowest rx_clk 115.19 MHz on grade 7.

## What follows

These are further attempts at routing the complete image (a cleaner netlist, two table layouts,
a placer density limit and an area cut), after router2, its alternative weights and router1
on the compact floorplan. All failed, so the whole-image closure stays a known issue. What limits
it is the logic of the two tables, about 13,600 LUT slots and 8,400 flip-flops that the placer packs
beside their RAM rows at the die's bottom edge. The next step is in the RTL of the tables: the
address table compares each key against the recent, older and decided sets as well as the memory
words (about 56 compares of 60 bits per cycle) to forward its own writes, and the flow table sends
its 72-bit key to twelve ways and eight stash entries from one register.

## Not run or not checked

- No run routed, so there is no routed timing, hold bound, RGMII delay check, crossing check,
  placement picture or bitstream. nextpnr writes its netlist only at the end of a run.
- Seeds 3 and 4 were not run. Run 3 ran on two seeds only, runs 2 and 6 on one.
- Run 4's netlist has no working segmenter or transmit FIFO. It was made only to measure the
  effect of their area on the router, and nothing of it is committed.
