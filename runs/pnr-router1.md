# Whole image with router1 on the committed floorplan: placed, not routed

Both runs use the netlist of the RTL of commit 4715c4e (62,233 logic cells, 74 %; 40,122
flip-flops; 1,775 LUT RAMs; 163 DP16KD) and the floorplan of commit e61fdfa, with the arguments
of `make pnr` except `--router router1`. They were run outside make, grade 8 and grade 7 seed 1
side by side, and stopped after about 90 minutes of routing.

## Cause

router2 stopped falling at about 17,000 overused wires on this floorplan, and at about 10,300
with its alternative weights (runs/pnr-compact-regions.md). router1 rips up and reroutes arc by
arc instead of net by net, so it was tried as the third routing attempt on the same placement
method before any further RTL change.

## Result

router1 does not converge either. It routes in batches of 1,000 arcs, and about half of each
batch rips up arcs already routed, so the count of arcs left falls by only 100 to 500 a batch:

```
grade 8:      1000 |      665        334 |  665   334 |    289897|      23.67      23.67|
grade 8:     51000 |    19426      31573 |  547   453 |    281357|     150.18    1829.40|
grade 8:     68000 |    27726      40273 |  440   560 |    281786|     213.86    5486.85|
grade 7:      1000 |      219        780 |  219   780 |    289505|      13.07      13.07|
grade 7:     74000 |    22752      51247 |  494   506 |    269292|     144.98    1948.15|
grade 7:     95000 |    29394      65605 |  174   826 |    263573|      27.57    5565.33|
```

Of 290,140 arcs, 281,786 were still to route on grade 8 after 5,487 s, more than at 1,829 s,
and the batches were taking 150 to 210 s each. At that pace the run would not end within the three-hour limit of `make pnr`.

Post-placement estimates of the two runs, beside the committed flow's runs on the netlist of
288e368:

| Run | core_clk (78.125) | tx_clk (125) | slowest rx_clk | HPWL after legalisation |
|---|---|---|---|---|
| before: grade 8 seed 1, RTL of 288e368 | 64.85 MHz | 91.69 MHz | 164.23 MHz | 584,460 |
| grade 8 seed 1, RTL of 4715c4e | 66.68 MHz | 77.95 MHz | 161.26 MHz (port 10) | 586,977 |
| before: grade 7 seed 1, RTL of 288e368 | 60.64 MHz | 70.98 MHz | 143.33 MHz | |
| grade 7 seed 1, RTL of 4715c4e | 57.21 MHz | 71.34 MHz | 120.32 MHz (port 10) | 588,111 |

The transmit FIFO change of 4715c4e met 166 MHz out of context, but in the whole image the
transmit FIFO RAMs are still placed in the core, so tx_clk is set by the distance from the RAMs
to the ports and moves with the seed. On grade 7 the estimate for port 10's rx_clk falls below
125 MHz for the first time.

## What follows

Three routing attempts on the compact floorplan (router2, router2 with its alternative weights,
router1) have now failed, so the whole-image closure stays in the known issues with these
figures. The congestion is a matter of density, not of the router: the floorplan report gives the core
56,010 LUT slots of logic in 8,490 tiles, a fill of 0.82 even if none of it used a bank region,
with 47,683 flop, carry and LUT RAM cells held there. The RTL steps that would
free the most area are the segmenter's cell storage (64 LUT RAMs a port and an OR of twelve
256-bit beats) and the transmit FIFO storage (67 LUT RAMs a port), each of which could move to
block RAM within the device's 208 DP16KD.

## Not run or not checked

- Neither run finished, so there is no routed timing, hold bound, RGMII delay check, crossing
  check, placement picture or bitstream. nextpnr writes its netlist only at the end of a run,
  so the stopped runs left no placement to draw.
- Seeds 2 to 4 were not run with router1.
