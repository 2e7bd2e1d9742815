# Complete image with the floorplan: placed on every seed, not routed

The netlist of the RTL of commit 288e368 (unchanged in a517f28 to 1df01d5: 61,974 TRELLIS_COMB
of 83,640, 74 %; 40,074 flip-flops, 47 %; 1,775 LUT RAM write ports; 163 DP16KD of 208, 78 %) was
placed with the bank regions on grade 8, seeds 1 to 4, and grade 7, seeds 1 and 2, and routed with
router2. Every run placed; none routed.

## Utilisation beside the estimates

Counts per unit from the synthesized netlist (Yosys `synth_ecp5 -nowidelut`), against the
requirements' estimates.

| Unit | LUT4 | CCU2C | DPR16X4 | DP16KD | Estimate LUTs | Estimate RAMs |
|---|---|---|---|---|---|---|
| RGMII MACs, receive and transmit FIFOs (12) | 7,999 | 939 | 804 | 12 | 24,000 | 12 |
| Segmenter and arbiter | 2,593 | 128 | 768 | 0 | 2,500 | 4 |
| Parse engine | 4,953 | 289 | 131 | 9 | 9,000 | 16 |
| Flow table | 4,563 | 56 | 0 | 36 | 4,500 | 32 |
| Address table and forwarding | 9,587 | 78 | 14 | 32 | 3,500 | 16 |
| Buffer manager | 1,936 | 361 | 23 | 53 | 4,500 | 52 |
| Egress queues and scheduler | 6,842 | 1,013 | 0 | 15 | 4,800 | 0 |
| Statistics, register decoder, management, clock monitor | 3,512 | 498 | 35 | 6 | 2,500 | 4 |
| Clocks, resets and activity counters | 69 | 22 | 0 | 0 | | |
| Whole image | 42,054 | 3,384 | 1,775 | 163 | 55,300 | 136 |

nextpnr packs this into 61,974 of 83,640 logic cells (74 %), 40,074 flip-flops (47 %), 1,775 LUT
RAM write ports and 163 of 208 block RAMs (78 %).

## Cause of the earlier placement failures

runs/pnr-whole-image.md recorded that the bank regions no longer legalised once the management
units were in. Three causes were found:

- The cluster join in floorplan.py never ran: it tested the cell type against a table keyed by
  cell name. Each cell was decided alone, so a carry chain whose cells reached both a port and
  the core (the receive MAC's Gray-coded statistics counters, new since commit 4170ac2) was split
  between a bank region and no region. No legal site exists for such a chain, so the static
  placer's strict legaliser looped and HeAP gave up on whichever cell it tried first.
- HeAP's per-cell attempt limit is computed as cells squared over 8 in an int, which overflows
  above 46,341 cells (this netlist has 64,804) and falls back to 10,000 attempts.
- Core carry chains and LUT RAM spread into the bank regions, and the strict legaliser never
  rips up a placed cluster to make room for a port cell.

## Fix (commits a517f28, 1df01d5)

- The join is mended, and a cluster with the cells of one port goes to that port's region even
  where one of its cells also feeds the core.
- The core's carry chains and LUT RAM are held in a core region (every logic site outside the
  bank regions). Single core cells may still use a bank region's spare sites.
- Regions are sized from LUT slots (a LUT RAM write port blocks both LUTs of its slice) at half
  fill and from one tile per eight flops of each clock and LSR pair at 0.3, because every flop of
  a PLC tile shares one clock and one LSR net.
- The transmit FIFOs' LUT RAMs stay in the core. With them in the bank regions the static
  placer's strict legalisation did not return within 15 minutes (grade 8 seed 1, a copy of
  floorplan.py at 0.6 and 0.35 fill), and HeAP could not place a port 0 RAM.
- The static placer stays. HeAP with the limit turned off placed grade 8 seed 1 and grade 7
  seed 1 but looped in its first legalisation on grade 8 seeds 2 to 4 and grade 7 seed 2 for over
  15 minutes. HeAP's grade 7 seed 1 routing went the same way as the static runs (32,506
  overused wires at iteration 10, 50,001 at 19). An exclusive core region with the bank regions at 0.8 fill did not legalise
  either (HeAP over 25 minutes in its first legalisation, the static placer over 6 minutes).
- router2 replaces router1, which had not converged in 20 minutes on the unconstrained image.

## Results

Post-placement estimates from nextpnr (routed figures were about a seventh higher on earlier
images). Bank region fill: LUT slots 0.30 to 0.32, flop tiles 0.28 to 0.30.

| Run | core_clk (78.125) | tx_clk (125) | slowest rx_clk (125) | router2 overused wires |
|---|---|---|---|---|
| before: grade 8, no regions, seeds 1 to 4 (runs/pnr-whole-image.md) | 62.79 to 77.55 MHz | 74.27 to 117.50 MHz | 120.03 MHz | router1, not converged |
| grade 8, seed 1 | 63.53 MHz | 91.55 MHz | 146.76 MHz, port 10 | 31,644 at iteration 7, 39,061 at 13 |
| grade 8, seed 2 | 68.35 MHz | 107.60 MHz | 192.27 MHz, port 6 | 31,801 at 10, 40,649 at 15 |
| grade 8, seed 3 | 55.83 MHz | 95.34 MHz | 146.39 MHz, port 8 | 32,122 at 9, 41,876 at 15 |
| grade 8, seed 4 | 54.70 MHz | 87.10 MHz | 181.46 MHz, port 6 | 27,255 at 9, 38,121 at 16 |
| grade 7, seed 1 | 49.69 MHz | 65.41 MHz | 147.60 MHz, port 10 | 34,595 at 7, 40,272 at 12 |
| grade 7, seed 2 | 63.67 MHz | 74.00 MHz | 131.30 MHz, port 6 | 34,402 at 7, 46,465 at 15 |

The regions did what they were for: every receive clock now estimates 131 MHz or more on both
grades, against 101.39 MHz at worst without them. tx_clk does not recover, because the transmit
FIFO RAMs, whose read is in the tx_clk path, had to stay in the core.

On every run router2's overuse fell to about 27,000 to 35,000 wires by its fifth to ninth
iteration and then grew again while the wire count kept rising, so the runs were stopped after
12 to 16 iterations (45 to 60 minutes of routing). Two further attempts on the same placement
flow: grade 8 seed 2 with `--router2-alt-weights` (the high-density weighting) got down to 23,623
overused wires by iteration 51, about 100 fewer per iteration, and was stopped after 70 minutes of
routing; grade 8 seed 3 with router1 still had 273,602 of 289,514 arcs to route after 23 minutes,
barely moving, and was stopped. No run reached a routed result, so there is no
worst path per clock, hold bound, RGMII delay check, crossing check or bitstream for the complete
image.

## Where the congestion is

A repeat of grade 8 seed 1 with `--router2-heatmap` gave congestion by net and by tile at each
iteration:

```
iteration 2: congestion count 148,944   u_core.u_address 29,641 (19.9 %)   u_core.u_flow 23,992 (16.1 %)
             hottest rows y = 21 to 23 and 79 to 85, beside the block RAM rows at y = 22 and 82
iteration 9: congestion count  67,716   u_core.u_address 20,084 (29.7 %)   u_core.u_flow 18,203 (26.9 %)
             next: u_core.u_segmenter 5,059, u_core.u_buffer 5,039, u_core.u_parse 2,726
             the ten hottest rows are y = 78 to 87
```

The address and flow tables hold 68 of the 163 block RAMs. Each lookup reads a whole set from
each of two tables (288 bits per table in the address table, six ways in the flow table), and the
registered read data fans out
from the block RAM rows to the key comparators and the forwarding of recent writes. The most
congested single nets are the flow table's key compare bits and the address table's read index.
The next step is to compare each way beside its block RAMs and send only match bits and results
to the decision, which removes most of the wide read buses, rather than to adjust the floorplan
further.

## Placement picture

runs/pnr-complete-floorplan-seed1.png: grade 8 seed 1 (a `--no-route` run of the same flow, with
the same estimates as the routed attempt), coloured by scripts/flow/placement_png.py: transmit
ports red, address table green, parse engine yellow, segmenter blue, egress orange, receive ports
purple, flow table cyan, statistics magenta, buffer lime. The address table (lower right) and the
flow table (lower middle) sit on the two lowest block RAM rows, where the congestion is. Every
logic row of the die is filled.

## Not run or not checked

- No routed result, so no routed timing, hold bound, RGMII delay check, crossing check or ecppack
  on either grade. Grade 8 seeds 1 to 4 and grade 7 seeds 1 and 2 were placed; grade 7 seeds 3
  and 4 were not.
- The parse engine's context loop figure in the complete image could not be read.
