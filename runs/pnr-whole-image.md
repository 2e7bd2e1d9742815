# First place and route of the complete image

The RTL of commit 0029f7e, with every unit in (flow table, statistics and register decoder,
management domain, clock monitor, soft resets), was synthesized once (62,698 logic cells in
nextpnr, 74 %; 40,127 flip-flops; 163 DP16KD, 78 %; 1,775 LUT RAM cells) and placed and routed
with the flow of commit 519c59e, grade 8 and grade 7, seeds 1 to 4.

## Floorplanned flow: placement did not finish

With the bank regions of floorplan.py (21,781 cells constrained, each region about half full,
as for the pre-integration image), all eight static-placer runs ended their spreading at the
iteration limit with 9.9 % of the logic cells still overlapping, as the pre-integration runs did,
but then stayed in strict legalisation ("Strict legalising 65336 cells...") for more than 40
minutes without returning and were stopped. The pre-integration netlist legalised 38,531 cells at
once from the same overlap. The HeAP placer with the same regions failed at once:

```
ERROR: Unable to find legal placement for cell 'g_port[2].u_rx_port.u_rgmii_rx.rx_er_LUT4_A_C_LUT4_B_Z_LUT4_Z_30'
of type 'TRELLIS_COMB' after 10001 attempts, check constraints and utilisation.
```

The regions were sized on the pre-integration netlist and the receive MAC has changed since. A
HeAP run with every region enlarged to about 35 % fill (a copy of floorplan.py with FILL = 0.35,
not committed) failed the same way on another constrained cell, a flop of port 6's receive FIFO
reset synchronizer (`g_port[6].u_rx_port.u_rx_fifo.u_reset.u_write_reset.chain_TRELLIS_FF_Q_1`),
so region fill alone is not the cause. Which constraint the placer cannot meet (clock or reset
sharing within a slice, or the kept synchronizer chains) was not found.

## Without the bank regions

The same netlist was then placed with only the fixed DCCAs and port 7's locked clock route
(static placer, and HeAP on grade 8 seed 1). Post-placement estimates (nextpnr's figures before
routing, which the routed figures have exceeded by about a seventh on earlier images):

| Run | core_clk (78.125) | tx_clk (125) | slowest rx_clk (125) |
|---|---|---|---|
| grade 8, seed 1 | 70.16 MHz | 117.50 MHz | 125.14 MHz, port 2 |
| grade 8, seed 1, HeAP | 63.50 MHz | 75.63 MHz | 128.95 MHz, ports 4 and 7 |
| grade 8, seed 2 | 77.55 MHz | 74.27 MHz | 135.67 MHz, port 3 |
| grade 8, seed 3 | 71.46 MHz | 105.23 MHz | 120.03 MHz, port 1 |
| grade 8, seed 4 | 62.79 MHz | 116.12 MHz | 136.71 MHz, port 2 |
| grade 7, seed 1 | 48.05 MHz | 98.85 MHz | 102.71 MHz, port 3 |
| grade 7, seed 2 | 67.01 MHz | 74.36 MHz | 109.93 MHz, port 0 |

Routing did not converge: after 18 to 23 minutes of routing each router still had 228,000 to
275,000 arcs to resolve, falling by about 2,000 a minute, and the seven runs were stopped with no
routed result, because the session's time was running out.

Placement of grade 8 seed 2 before routing (a separate `--no-route` run of the same netlist and
seed): runs/pnr-whole-image-seed2.png, coloured by unit as in runs/pnr-grade8-full.md. The twelve
transmit ports (red, 16,836 cells with their LUT RAM FIFOs) sit together in the upper left, far
from most of their pins, which is why tx_clk falls to 74 MHz without the bank regions; the
receive ports (purple) spread along the top.

## What this decided

The complete image does not close on either grade with this flow. Without regions tx_clk falls
back to the cross-die transmit paths that the floorplan had removed, and the core estimate is
below 78.125 MHz on every seed. The floorplan must be re-derived from the integrated netlist
before the routed worst paths can be read, so no routed worst path per clock, hold bound,
crossing check or RGMII check exists for the complete image yet.

## Not run

Routed timing, the hold bound, the RGMII delay and crossing checks and ecppack for the complete
image, on either grade.
