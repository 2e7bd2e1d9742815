# Whole image on both grades: transmit port write stage

With the transmit port's write stage (commit b8a4502) the complete image meets every clock on
grade 7 seeds 1 to 4 and on grade 8 seeds 1 to 3, with the hold bound, the RGMII delay check
and the crossing check passing on each, and seed 1 of each grade packed with ecppack. The runs
are `make seeds SPEED=7` and `make seeds SPEED=8`, run through make on one netlist, the two
grades side by side, and both ended with success. Grade 8 seed 3 met every clock after a long
route, and seed 4 was stopped at `make pnr`'s three-hour limit; its checks then failed for want
of a report, as they should.

## Cause

The routed grade 8 images of the RTL of commit 0472276 (runs/pnr-segmenter-groups.md) were
loaded again with `--speed 7` and `--no-pack --no-place`, their global clock routes laid anew
and every other route kept, so that nextpnr timed the same routing with grade 7 delays:

| Seed | core_clk, grade 8 routing timed at grade 8 | the same routing timed at grade 7 | worst core_clk path at grade 7 |
|---|---|---|---|
| 1 | 91.54 MHz | 79.40 MHz | 12.59 ns, 10.68 ns of it routing |
| 2 | 89.12 MHz | 77.29 MHz | 12.94 ns, 11.44 ns routing |
| 3 | 86.33 MHz | 74.79 MHz | 13.37 ns, 11.46 ns routing |
| 4 | 94.68 MHz | 82.09 MHz | 12.18 ns, 10.27 ns routing |

On every seed the worst path started at the scheduler's `tx_write_beat` and ended at a transmit
FIFO's LUT RAM. Each port worked out the stored beat layout (last byte offset, frame end) from
the broadcast beat, and synthesis merged the twelve identical copies of that logic into one.
Seed 3's path shows it:

```
routing 0.770  u_core.u_scheduler.tx_write_beat_TRELLIS_FF_Q_6 -> u_tx_port.u_tx_fifo.write_ends_frame_LUT4_Z...
routing 2.535  g_port[0].u_tx_port.u_tx_fifo.write_last_offset_LUT4_Z -> g_port[1].u_tx_port.u_tx_fifo.storage.0.66_DI_LUT4_Z...
routing 5.425  g_port[1].u_tx_port.u_tx_fifo.storage.0.66_DI_LUT4_Z -> g_port[9].u_tx_port.u_tx_fifo.storage.0.66$RAMW_SLICE
total 13.371 routing 11.455
```

Six LUT levels placed near ports 0 and 1 fed port 9's RAM on the other side of the die. The LUT
RAMs themselves sat beside their ports on both grades (mean tile of each port's storage within
four tiles of its head registers), so the placement of the storage was not the cause.

## Fix

Each transmit port takes its write into flops of its own, loaded only on its own `tx_write`,
and works out the layout from them (commit b8a4502, specification section "Transmit FIFO and
underrun"). Different load enables keep synthesis from merging the twelve stages. The stage
adds one core cycle between a pick and its write, which drops out of the underrun budget, and
the credit and reset rules were checked against it (design review row (t)). Cost: 3,216
flip-flops and 136 LUT4 in Yosys' count.

## Results

Netlist of commit b8a4502: 56,857 logic cells (68.0 %), 43,399 flip-flops (51.9 %), 1,030 LUT
RAM cells, 165 DP16KD (79.3 %), 153 I/O, 15 global clocks. The requirements estimate 55,300 LUTs
(66 %) and 136 DP16KD, the specification 169 DP16KD; synthesis gives 41,607 LUT4 and 3,320 carry
cells, and README known issue 14 breaks the difference down by unit.

| Run | Post-placement core_clk | core_clk | tx_clk | slowest rx_clk | mgmt_clk | hold bound | RGMII, crossing |
|---|---|---|---|---|---|---|---|
| before, grade 7 seed 1 (0472276) | 66.35 MHz | router1 stopped with 230,000 arcs left | | | | | |
| before, grade 7 seed 2 | 50.64 MHz | router1 stopped with 212,000 arcs left | | | | | |
| grade 7 seed 1 | 71.76 MHz | 94.21 MHz | 140.06 MHz | 158.38 MHz | 109.15 MHz | +0.300 ns | pass |
| grade 7 seed 2 | 78.25 MHz | 97.27 MHz | 146.48 MHz | 154.56 MHz | 104.22 MHz | +0.300 ns | pass |
| grade 7 seed 3 | 62.90 MHz | 80.35 MHz | 152.72 MHz | 155.26 MHz | 106.54 MHz | +0.300 ns | pass |
| grade 7 seed 4 | 67.29 MHz | 88.17 MHz | 149.12 MHz | 137.78 MHz | 99.79 MHz | +0.300 ns | pass |
| before, grade 8 seeds 1 / 2 (0472276) | 72.66 / 61.35 MHz | 91.54 / 89.12 MHz | 153.14 / 163.80 MHz | 168.55 MHz or more | 121.76 MHz or more | +0.296 ns | pass |
| grade 8 seed 1 | 84.01 MHz | 106.88 MHz | 169.43 MHz | 186.74 MHz | 108.44 MHz | +0.300 ns | pass |
| grade 8 seed 2 | 83.90 MHz | 108.47 MHz | 168.12 MHz | 161.55 MHz | 117.23 MHz | +0.296 ns | pass |
| grade 8 seed 3 | 80.41 MHz | 102.33 MHz | 160.95 MHz | 165.45 MHz | 128.06 MHz | +0.296 ns | pass |
| grade 8 seed 4 | 79.61 MHz | router1 stalled (below) | | | | | |

The grade 7 seeds routed in 36 to 45 minutes, at the pace of the earlier grade 8 runs. Seed 1 of
each grade was packed (`make pack`), and the bank 8 check passed on both bitstreams: every
configuration port is released and every bank 8 pin is user I/O.

Worst path of each clock, from the timing report of `make pnr`:

| Clock | Grade 7 seed 1 | Grade 8 seed 1 |
|---|---|---|
| core_clk | 10.62 ns, buffer `count_consume` to `write_word` | 9.36 ns, egress `queue_ready` to scheduler `grant` |
| tx_clk | 7.14 ns, port 6 transmit MAC state | 5.90 ns, port 1 transmit FIFO head to MAC state |
| rx_clk | 6.31 ns, port 9 RX_DV decode to the receive MAC's FIFO word | 5.25 ns, port 2 RX_ER decode to the FIFO word |
| mgmt_clk | 9.16 ns, SPI slave to the management soft reset | 9.22 ns, the same |

The worst core_clk paths of the other grade 7 seeds are the segmenter's `ready` into the
arbiter (10.28 ns, seed 2) and the egress `queue_ready` into the scheduler's grant (12.45 ns on
seed 3, 11.34 ns on seed 4). These paths and the buffer's count into its write word are what
limits core_clk now.

## Parse engine context loop

`make paths` walks a routed image with the routed delay of each connection and the cell delays
that nextpnr prints for the grade, and lists the context loop's endpoints on their own
(scripts/flow/placed_paths.py). Its worst core_clk path equals nextpnr's on every seed within
0.05 ns (for example 12.45 ns on grade 7 seed 3, and 12.94 ns against nextpnr's 12.938 ns on
the grade 8 seed 2 routing of 0472276 timed at grade 7), once unclocked starts such as the PLL
lock were left out as nextpnr leaves them out. It fails when no endpoint matches the loop's
pattern and when it has no cell delays for the grade, and was seen to fail on both.

| Grade, seed | Worst context loop path | Period |
|---|---|---|
| 7, 1 | 9.40 ns, `low_outcome` to `merge_exit` | 12.8 ns |
| 7, 2 | 8.90 ns, `in_low` to `merge_exit` | 12.8 ns |
| 7, 3 | 9.15 ns, `in_low` to `merge_exit` | 12.8 ns |
| 7, 4 | 9.64 ns, `in_low` to `merge_exit` | 12.8 ns |
| 8, 1 | 8.20 ns | 12.8 ns |
| 8, 2 | 7.43 ns | 12.8 ns |
| 8, 3 | 7.25 ns | 12.8 ns |

The loop is 25 % or more inside the period on grade 7, so it was not restructured.

## Router1 stalls

Grade 8 seeds 3 and 4 placed at 80.41 and 79.61 MHz, better than seeds 1 and 2 of the earlier
netlist, but router1 stalled on both. Seed 4 stopped gaining after about 165,000 arcs: each
batch of 1,000 arcs took one to 26 minutes and the count left stayed near 171,000. Seed 3
stalled near 163,000 left, recovered, slowed again to five minutes a batch at 77,000 left and
then finished, after 2 hours 10 minutes of routing, with every clock met.
The earlier grade 7 runs of 0472276 stalled in the same way.

The placement of seed 4 was written by a placement-only run (it reproduced the seed's estimate
of 79.61 MHz exactly) and routed alone, with the clock constraints that packing derives added in
a pre-route script. The router's arc order then differs, and the run passed the first stall
point at the usual pace, slowed to one and a half minutes a batch with about 117,000 arcs
left, was back at three seconds a batch with 108,000 left, and was stopped there to free the
machine. router1 scales
the rip-up penalty of an arc by one less its criticality, down to 5 %, so near-critical arcs can
take each other's wires almost freely. A routing-only run of the same placement with
`--no-tmdriv` was slow from 78,000 arcs on as well, so that explanation was not borne out, and
it was stopped. We found no placement or netlist property behind the stalls.

## Not checked

- Hold is only bounded (README known issue 2).
- Grade 8 seed 4 did not finish; the routing-only runs of its placement are not the `make pnr`
  flow and give no figure.
- The grade 7 figures of the first table time a grade 8 routing at grade 7 delays; they were
  used to find the cause, not as results.
