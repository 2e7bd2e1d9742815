# Whole image: the two tables restructured, overuse down by three quarters, still not routed

Every run here is the committed floorplan with the static placer and router2, run outside make
with `--router2-heatmap` added and stopped once the overuse had passed its minimum and risen for
several iterations. None routed.

## Cause

At the start, router2's heatmap on the RTL of commit 2a619ca gave 41 % of the overused wires to
the flow table and 26 % to the address table (iteration 12, grade 8 seed 1). The address table
compared each key against the memory words, the set in `recent`, the set in `older` and the set
that the deciding slot started from, 58 comparisons of 60 bits per slot, to forward its own
writes. The flow table sent its 72-bit key from one register to twelve way comparators and
eight stash comparators along its RAM row, and registered 1,296 RAM output bits.

## Fixes

- Address table (commit 9fd1c89): a missed set replaces the memory word on its way into the
  fabric register, the destination words from `recent` and the source words from the set that the
  deciding slot writes in that cycle, and only the destination matches are patched. One bank of
  eight way comparators and one of eight stash comparators serve both keys, 17 comparisons in all,
  and `older` is gone. The forwarding selects are registered a cycle ahead with a copy per way and
  the key register has a copy per table and one for the stash.
- Flow table (this commit): each way holds both tables in one 1,024 x 90 memory and a lookup reads
  table a and then table b through six way comparators and four stash comparators per cycle,
  30 DP16KD instead of 36. A command takes a single free read cycle and postpones the lookup that
  would read in the next one, which skips the last result register, so lookups keep a fixed
  latency (`FLOW_LATENCY` 9).
- Resets (commit df58c45) and the scheduler's transmit FIFO flags and the statistics sweep
  (commit ba5f287), from the placement path estimates below.

## Results

Grade 8 seed 1 unless stated. Overuse is router2's count of overused wires; the estimates are
nextpnr's after placement.

| Run | Netlist | Logic cells | LUT4 / FF from synthesis | Least overuse (iteration) | core_clk / tx_clk estimate |
|---|---|---|---|---|---|
| before | RTL of 2a619ca | 58,878 (70 %) | 43,862 / 43,011 | 16,339 (12) | 64.52 / 76.84 MHz |
| addr1: address forwarding into the fabric registers, selects decoded in the cycle of use | working tree before 9fd1c89 | 56,201 (67 %) | 41,187 / 42,410 | 11,012 (12) | 62.54 / 82.75 MHz |
| addr3: as committed at 9fd1c89 | RTL of 9fd1c89 | 56,301 (67 %) | 41,285 / 42,530 | 12,489 (12) | 61.75 / 88.67 MHz |
| int1: addr3, reset copies and the first flow table version (`FLOW_LATENCY` 8, no postponement) | df58c45 with that flow table | 54,883 (65 %) | 39,863 / 41,253 | 5,100 (18) | 67.49 / 102.80 MHz |
| int1, seed 2 | as int1 | 54,883 | | 4,284 (22) | 62.22 / 91.17 MHz |
| int1, grade 7 seed 1 | as int1 | 54,883 | | 4,875 (20) | 52.29 / 85.14 MHz |
| int2: int1 with the scheduler and statistics change and a flow key copy per way | ba5f287 with that flow table and copies | 55,120 (65 %) | 40,116 / 42,054 | 8,366 (13) | 66.46 / 85.38 MHz |
| int2, seed 2 | as int2 | 55,120 | | 8,926 (12) | 73.78 / 87.23 MHz |
| int2, grade 7 seed 1 | as int2 | 55,120 | | 11,886 (12) | 56.57 / 72.44 MHz |
| final: the committed RTL of 2ccd25e with the keep of a3edfc9 | a3edfc9 | 55,318 (66 %) | 40,314 / 41,797 | 10,705 (14) | 69.45 / 121.27 MHz |
| final, seed 2 | as final | 55,318 | | 12,875 (11) | 71.95 / 122.19 MHz |
| final, grade 7 seed 1 | as final | 55,318 | | 11,176 (12) | 62.13 / 92.36 MHz |

The address table's share of the congestion fell from 8,707 to 434 wire counts on addr1, and
the flow table then held 49 %. On int1 seed 2 at its least overuse the flow table held 65 % of
4,284, mostly its fabric register and compare key (about 1,080 each) and the read-slot entry
(641), at the die's lower left beside its RAM row. On int2 the congestion spread: flow table
29 %, parse engine 14 %, segmenter 13 %, buffer 13 %, so the hot spot moved rather than grew.
int2 is worse than int1 on every run; its flow key copies and the scheduler change were not
separated, and the copies were not committed.

`scripts/flow/placed_paths.py` on the int2 placement (grade 8 seed 1, commands of `make place`)
gave core_clk a worst of 16.79 ns with 591 endpoints over 12 ns, and tx_clk a worst of 15.20 ns:

```
16.79 ns  u_core.u_scheduler.pick_port -> u_core.u_egress.descriptor_ram ... DOB14
15.68 ns  u_core.u_scheduler.pick_port -> u_core.u_scheduler.discard
14.52 ns  g_port[0].u_rx_port.core_reset_copy -> g_port[7].u_rx_port.u_rx_fifo.u_reset.u_read_reset.chain
15.20 ns  g_port[0].u_rx_port.core_reset_copy -> g_port[11].u_tx_port.u_tx_fifo.u_reset.u_read_reset.chain (tx_clk)
```

Before the scheduler change the worst core_clk estimate was 18.00 ns (addr3 placement). Every
tx_clk path other than the reset requests was 7.34 ns or less there. The per-port reset copies
did not survive synthesis: synth.tcl kept only flops on wires named `*_copy`, and a
reset_copy instance drives its port wire through a connection, so synthesis merged the twelve
copies into one flop (`g_port[0].u_rx_port.core_reset_copy` above). Commit a3edfc9 keeps the
instance's own output wire as well, checked on a small design (four flops kept instead of three),
by the 50 reset copy flops of the final synthesis and by the final runs below.

On the committed RTL the reset copies are kept apart and the tx_clk estimate rises to 121 to
122 MHz on grade 8 (from 85 to 103 MHz), which puts tx_clk in reach once the image routes. The
overuse, however, is more than twice that of int1: at iteration 14 of grade 8 seed 1 the flow
table holds 27 % and the segmenter 24 %, the segmenter's lane nets having become the second hot
spot. Between int1 and the committed RTL come the scheduler and statistics change, the kept
reset copies and the flow table's postponement; which of them moved the placement was not
separated.

## Placement picture

runs/pnr-table-restructure-seed1.png: int2, grade 8 seed 1, coloured as in
runs/pnr-complete-floorplan.md.

## Not run or not checked

- No run routed, so there is no routed timing, hold bound, RGMII or crossing check.
- The best figures (int1) are of a netlist that was not committed as such; the committed RTL
  was placed and routed once per grade 8 seed 1 and 2 and grade 7 seed 1 (the final rows).
- Seeds 3 and 4 were not run. int1 and int2 ran on grade 8 seeds 1 and 2 and grade 7 seed 1.
- The effect of the scheduler change and of the flow key copies was not separated.
