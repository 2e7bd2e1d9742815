# Full place and route, speed grade 8, four seeds

The whole image of commit 8acf9b0 (every unit of the main path at full size; flow table, register
bus, statistics, MDIO and lost-clock handling not yet built) was synthesized with `make synth`
(synth_ecp5 -nowidelut, 4 minutes 15 seconds) and placed and routed with `make seeds SPEED=8`:
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static with the LPF, no allow-fail or
allow-unconstrained option, seeds 1 to 4 side by side, about 35 minutes each on a loaded machine.
Seed 1 is the committed seed and was packed with ecppack.

## Utilisation

| Resource | Used | Available | Share |
|---|---|---|---|
| Logic cells (TRELLIS_COMB) | 40,891 | 83,640 | 48.9 % |
| Flip-flops | 22,491 | 83,640 | 26.9 % |
| LUT RAM (TRELLIS_RAMW) | 1,648 | 10,455 | 15.8 % |
| DP16KD | 115 | 208 | 55.3 % |
| I/O | 153 | 365 | 41.9 % |
| DCCA, global networks | 15 | 56 | 15 of 16 globals |
| EHXPLLL | 1 | 4 | |
| Multipliers | 0 | 156 | |

## Clocks

| Seed | core_clk (78.125) | tx_clk (125) | slowest rx_clk (125) | mgmt_clk (25) | Hold bound, worst | RGMII delays | Crossings | Result |
|---|---|---|---|---|---|---|---|---|
| 1 | 99.97 MHz | 149.54 MHz | rx_clk[7] 127.23 MHz | 337.04 MHz | +0.296 ns | pass | pass | met, packed |
| 2 | 97.93 MHz | 161.00 MHz | rx_clk[7] 142.23 MHz | 337.04 MHz | +0.296 ns | pass | pass | met |
| 3 | 92.95 MHz | 162.58 MHz | rx_clk[9] 139.26 MHz | 365.63 MHz | +0.300 ns | fail, port 7 | not run | failed |
| 4 | 93.76 MHz | 146.41 MHz | rx_clk[1] 110.46 MHz | 379.08 MHz | +0.296 ns | not run | not run | failed |

The hold column is the bound of scripts/flow/timing_report.py: the shortest routed delay into a
register input less an assumed hold time of 0 ns and an assumed global skew of 0.3 ns, because
nextpnr-ecp5 does not analyse hold. On seeds 1 and 2 every crossing ended in a two-flop
synchronizer or an asynchronous reset input, the worst at 5.02 ns against the 8 ns bound.

```
$glbnet$core_clk   99.97 MHz against 78.12 MHz  met
$glbnet$tx_clk    149.54 MHz against 125.00 MHz met
rx_clk[7]         127.23 MHz against 125.00 MHz met
timing_report: every clock met
rgmii_check: every receive port has the input delay its routed clock needs
crossing_report: every crossing synchronized and within one period of the faster clock
```

## Worst paths, seed 1

- core_clk, 10.00 ns (2.96 ns logic): from a receive FIFO's read count through the segmenter's
  reads-in-flight compare into its frame-open flag (u_rx_port, 24 steps, and u_core.u_segmenter,
  17), 7.04 ns of it routing between the two.
- rx_clk[7], 7.86 ns (1.91 ns logic): from the FIFO's read-active synchronizer through the receive
  MAC's write decision into its word register.
- core_clk to tx_clk, 7.29 ns: the asynchronous assertion of a transmit FIFO reset, bounded by the
  crossing check, not a synchronous path.

## What failed

Seed 3 routed port 7's receive clock from its pad to the DCCA at TDCC8 in 0.945 ns, against 0.574 ns
on seeds 1, 2 and 4, so the 21 DELAYG steps no longer matched and rgmii_check stopped the run. The
site is now fixed in the flow, but the route into it is not. In earlier runs, with the site
left to the packer, seeds 1 and 3 put the same DCCA at TDCC0 (0.679 ns) and TDCC5 (1.043 ns).

Seed 4 missed rx_clk[1] at 110.46 MHz. Its path runs from the receive MAC's byte counter through the
length compare carry chain (2.17 ns logic, 4.11 ns routing). rx_port alone reaches 182.95 MHz on
grade 8, so the miss comes from where this seed placed the MAC, not from its logic depth.

Fixing all twelve receive DCCAs made the static placer stop at its start with
`Assertion failure: ctx->checkBelAvail(bel)` on every seed, so only port 7's is fixed.

Not checked: grade 7 with the whole core, the timing of the RGMII pins against the PHY (the budget is
in doc/rgmii_timing.rst and rests on assumed figures), and anything on a board.

## Placement

runs/pnr-grade8-seed1.png, one square per 4 x 4 pixels of each tile holding a placed cell:

| Colour | Unit | Cells |
|---|---|---|
| red | transmit ports (FIFO and MAC) | 14,018 |
| green | address table | 11,242 |
| yellow | segmenter | 8,918 |
| blue | egress queues | 7,943 |
| orange | receive ports (MAC and FIFO) | 7,813 |
| purple | buffer manager | 6,310 |
| cyan | scheduler | 3,491 |
| magenta | parse engine | 2,825 |
| lime | top level and I/O | 1,792 |
| pink | arbiter | 639 |
| teal | forwarding | 347 |
