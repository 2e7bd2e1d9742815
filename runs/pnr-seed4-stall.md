# Grade 8 seed 4: where router1 stalls

The netlist is that of commit b8a4502, synthesized again on the tree of f811a89 with the same
cell counts (41,607 LUT4, 43,399 flip-flops, 165 DP16KD). Grade 8 seed 4 had stopped at the
three-hour limit of `make pnr` with about 171,000 of 261,347 arcs left (runs/pnr-write-stage.md).

## Rerun with a longer limit

`make pnr SPEED=8 SEED=4 PNR_TIME_LIMIT=18000` placed the image again and reached the same stall:
171,184 arcs left after 161 s of routing, and then 171,021 after 1,924 s, the last batches taking
274 and 609 s. The run was stopped there, since it repeated the earlier run arc for arc.

```
Info:     161000 |    24825     136144 |  312   688 |    171184|       7.16     161.20|
Info:     170000 |    29632     140337 |  477   523 |    170793|     273.84    1314.87|
Info:     171000 |    30126     140843 |  494   506 |    171021|     609.29    1924.15|
```

## What the router works on in the stall

`make place SPEED=8 SEED=4` wrote the placement (picture: pnr-seed4-stall-grade8-seed4.png), and
router1 was run on it alone with `--debug-router`, the arguments of `make pnr` otherwise. A filter
counted, from iteration 158,000 on, the arcs routed per net, the nodes each arc search visited,
the sink tiles and the wires unbound by rip-up. In this run the stall began near 179,000 arcs
left and held at about 167,000 for 20 minutes, when it was stopped.

| Net (bits merged) | Arcs routed | Nodes visited |
|---|---|---|
| u_core.reset_copy (core reset copies) | 2,536 | 66.7 M |
| tx_port write_accept | 317 | 4.9 M |
| tx_write_data | 1,292 | 1.4 M |
| buffer_write_data | 194 | 0.6 M |
| tx_write | 743 | 0.5 M |

The most visited sink tiles are X109 to X114, Y51 to Y56, at the right edge beside the pins of
ports 8 to 11, and the most unbound wires are the LSR inputs of the slices there (MUXLSR and
LSR_SLICE of X112/Y56 and X112/Y55, 36 to 47 times each). Every flip-flop in those tiles takes
reset_copy[11] on its LSR, so no tile holds more reset nets than it can route. They are the
statistics unit's synchronizer first stages (rx_runt, rx_discard, tx_frame, tx_octet and
tx_error, 960 flops in all) and its sampling registers. The placer puts each first stage beside
the port whose counter it samples, so reset_copy[11] reaches all four edges of the die, and
each of its arcs that is ripped up in the crowded right-edge region is searched again over that
whole span.

## Cause and the fix that follows

The stall is a crowded region at the right edge, where the broadcast transmit write bus
(tx_write_data and tx_write to the write stages of ports 8 to 11), the transmit FIFOs and the
statistics synchronizers meet, together with a core reset net that spans the die. The fix is in
the RTL and was not made here, because it needs a full set of seeds on both grades:
- The synchronizer flops could go without a reset, so that reset_copy[11] stays in the
  statistics block. Whether that is safe depends on how the statistics unit takes its first
  difference after a core reset.
- The transmit write bus could be fanned out through a register per side of the die, as the
  segmenter's group registers do for its lane writes.

## Not run or not checked

- How statistics.sv takes its first difference after a core reset was not read for this record.
- Seeds 1 to 3 were not examined the same way, so it is not known whether they route through
  the same region more easily or place the statistics elsewhere.
- The debug run's arc counts differ a little from the `make pnr` run, since it started from the
  written placement. No routed image, timing or checks exist for seed 4.
