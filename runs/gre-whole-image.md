# Whole image with GRE recognition, both grades

GRE recognition adds 568 LUT4 to the parse engine out of context (run record "Parse engine with
GRE: size and timing against the release 1.0 build") and a word multiplexer whose selects feed
the parse result. This run asks whether the whole image still closes at 78.125 MHz on both
speed grades, and reruns every other part of the release on the same tree.

## What ran

Every part of `make release` except flow_fill, on commit 20591f0 (the merge of GRE into the
release 1.0 tree, with DEVICE_ID raised to 0x11), in a fresh clone whose build folder held only
the run's own report folder at the start ("1 entries" in its summary). It used a copy of
scripts/flow/release.sh with the flow_fill part removed and the report folder renamed; the copy
is not committed, and `make release` runs the same parts plus flow_fill. It ran from 2026-12-24
14:11:55 to 15:31:20 UTC, and all 27 parts exited 0 (`0 parts failed`), on the development
machine (15 cores), shared with three out-of-context runs of the flow table. The tools were
those of release 1.0 (run record "Release 1.0 run"), with the same Trellis database digest
1a4039f75d5f1eae.

flow_fill did not run: it takes about four hours and belongs to the release run.

## Parts

| Part | Exit | Wall time | Result |
|---|---|---|---|
| tb-build | 0 | 166 s | top-level testbench built |
| synth | 0 | 203 s | whole image synthesized |
| seeds-grade8 | 0 | 2,285 s | four seeds, each routed with every check passed (table below) |
| seeds-grade7 | 0 | 2,338 s | four seeds, each routed with every check passed |
| pack-grade8, pack-grade7 | 0, 0 | 35 s, 34 s | seed 1 packed by ecppack; every configuration port released and every bank 8 pin set as user I/O |
| paths-grade8, paths-grade7 | 0, 0 | 88 s, 91 s | context loop 8.20 ns on grade 8 and 8.46 ns on grade 7 against the 12.8 ns period |
| ci (`make -j3 ci`) | 0 | 1,185 s | every stage passed: tb_ci 92 passed (flow_tunnel included), model 320, parse engine 20,011 frames, buffer 933 and ECC 65, flow table 10 with interleave the known miss, timing-selftest 10 cases, planted faults 8 caught |
| tb-full | 0 | 2,843 s | 44 passed, 0 failed (flow_tunnel with every counter read among them) |
| tb-ci-seeds | 0 | 3,083 s | the CI list at seeds 2, 3, 4 and 5, 92 passed and 0 failed at each |
| tb-faults | 0 | 1,100 s | 4 passed, 0 failed, the planted core reset cut and onset factor caught |
| tb-four-state | 0 | 213 s | no unknown control output after reset, the planted unknown on `rgmii_tx_ctl` caught |
| gate-smoke | 0 | 775 s | 6 frames, 16 copies received good, 13 SPI transfers, no unknown output |
| gate-fault | 0 | 700 s | the tied data bit on port 3 caught (13 of 16 copies good) |
| tb-coverage | 0 | 802 s | 25 coverage cases passed, 3,168 of 3,279 lines (96.6 %) against 90 % |
| model | 0 | 606 s | every Murphi model passed and every planted variant caught |
| ooc-parse | 0 | 126 s | 127.34 MHz on grade 8 seed 1, as on 878be1f, whose parse engine RTL is the same |
| ooc-buffer | 0 | 1,210 s | grade 8 126.84 / 134.50 / 136.37 MHz, grade 7 117.07 / 124.04 / 115.55 MHz |
| ooc-fwd | 0 | 224 s | segmenter 144.30 MHz, address table and forwarding 125.85 MHz (grade 8) |
| ooc-flow | 0 | 413 s | 154.73 MHz on grade 8, 139.92 MHz on grade 7 |
| ooc-stats | 0 | 159 s | statistics 139.06 / 124.84 MHz, register decoder 197.98 / 170.15 MHz (grade 8 / 7) |
| ooc-mgmt | 0 | 79 s | management 129.87 / 110.16 MHz against 33.3, bridge core 501.76 / 461.68 MHz, clock monitor 191.46 / 168.07 MHz |
| mac-timing, grades 8 and 7, seeds 1 and 2 | 0 | 11 to 13 s each | every clock met, the same figures as release 1.0 (the port RTL did not change) |

The full-length runs inside tb-full. In line_rate_full's worst-case mix every fourth frame of
each port is GRE (60,000 of the 240,012), in 13 kinds (model/scenarios.cpp, `mixed_gre`): a
key at byte 62 or 66 of cell 0, taken from the port's next cell, the header itself across the
cell boundary, a key across cells 1 and 2, IPv4 options and IPv6 extension headers before the
header, random C, K and S bits, version 1 and the R bit, and a frame that ends inside its key.
Every port is at line rate. The top level does not force a port's next cell to come two
cycles behind; the parse engine unit test does, with its directed GRE frames alone on one port
and cells two cycles apart.

| Case | Frames | Simulated | Wall time | Result | Release 1.0 |
|---|---|---|---|---|---|
| line_rate_full (worst-case mix with GRE, flow entries hitting, every port at line rate) | 240,012 | 29.98 ms | 1,028 s | 0 model errors | 30.94 ms, 0 model errors |
| line_rate_65 (65-byte frames, 90.4 % of the cell slots) | 240,012 | 23.60 ms | 731 s | 0 model errors | 23.60 ms, 0 model errors |
| clock_offset_onset (reference 0.8 % slow) | 38,000 | 28.19 ms | 1,245 s | first refusal at frame 35,605, predicted 35,626 (35,590 to 35,662) | frame 35,605 |

## Place and route

`make seeds` on both grades (Yosys `synth_ecp5 -nowidelut`, nextpnr-ecp5 `--placer static`
with the committed floorplan), the figures from scripts/flow/seed_table.py and each seed's
timing and hold report:

| Run | make pnr | Routing | Wires | core_clk | tx_clk | slowest rx_clk | mgmt_clk | Worst hold |
|---|---|---|---|---|---|---|---|---|
| grade7-seed1 | exit 0 | 1,310 s | 1,213,341 | 86.59 MHz | 139.78 MHz | 176.80 MHz (rx_clk[8]) | 106.08 MHz | +0.161 ns |
| grade7-seed2 | exit 0 | 1,394 s | 1,210,960 | 92.98 MHz | 133.32 MHz | 169.49 MHz (rx_clk[6]) | 107.22 MHz | +0.161 ns |
| grade7-seed3 | exit 0 | 1,358 s | 1,213,582 | 91.21 MHz | 150.88 MHz | 173.91 MHz (rx_clk[10]) | 100.49 MHz | +0.071 ns |
| grade7-seed4 | exit 0 | 1,452 s | 1,212,882 | 83.79 MHz | 142.53 MHz | 175.78 MHz (rx_clk[3]) | 110.57 MHz | +0.071 ns |
| grade8-seed1 | exit 0 | 1,230 s | 1,210,485 | 98.99 MHz | 163.27 MHz | 181.62 MHz (rx_clk[3]) | 119.99 MHz | +0.026 ns |
| grade8-seed2 | exit 0 | 1,409 s | 1,209,509 | 97.96 MHz | 169.52 MHz | 195.96 MHz (rx_clk[8]) | 117.97 MHz | +0.026 ns |
| grade8-seed3 | exit 0 | 1,237 s | 1,207,651 | 101.76 MHz | 147.91 MHz | 198.77 MHz (rx_clk[8]) | 122.29 MHz | +0.026 ns |
| grade8-seed4 | exit 0 | 1,108 s | 1,209,776 | 95.83 MHz | 167.06 MHz | 205.00 MHz (rx_clk[3]) | 115.55 MHz | +0.106 ns |

Every clock met its constraint (78.125 MHz core, 125 MHz port clocks, 25 MHz management) on
all eight seeds. On each, the hold bound from the timing database (global skew assumed at
0.3 ns) was met on every clock, `rgmii_check` found that every receive port has the input
delay its routed clock needs, and `crossing_report` found every crossing synchronized and
within one period of the faster clock.

Beside release 1.0 (run record "Release 1.0 run", commit 22792b2):

| | Release 1.0 | GRE (20591f0) |
|---|---|---|
| core_clk, grade 7 seeds 1 / 2 / 3 / 4 | 89.02 / 89.80 / 97.08 / 92.33 MHz | 86.59 / 92.98 / 91.21 / 83.79 MHz |
| core_clk, grade 8 seeds 1 / 2 / 3 / 4 | 101.21 / 108.58 / 110.16 / 108.12 MHz | 98.99 / 97.96 / 101.76 / 95.83 MHz |
| Slowest seed's margin over 78.125 MHz, grade 7 / grade 8 | 13.9 % / 29.5 % | 7.3 % / 22.7 % |
| Context loop from `make paths`, seed 1, grade 7 / grade 8 | 8.88 / 8.61 ns | 8.46 / 8.20 ns |
| Logic cells (nextpnr TRELLIS_COMB) | 57,265 (68.5 %) | 57,813 (69.1 %) |
| Flip-flops | 44,451 | 44,509 |
| LUT4 from synthesis | 41,823 | 41,909 |
| LUT RAM cells (TRELLIS_DPR16X4) | 1,030 | 1,091 |
| DP16KD | 165 (79 %) | 165 (79 %) |
| I/O, global clocks | 153, 15 | 153, 15 |
| Routing time, shared machine | 1,314 to 1,729 s | 1,108 to 1,452 s |

The worst core_clk paths, from the seed table:

```
grade 7 seed 4  11.94 ns  u_parse.header_select -> u_parse.result
grade 7 seed 1  11.55 ns  u_parse.header_select -> u_parse.result
grade 7 seed 3  10.96 ns  u_scheduler.blocked -> u_scheduler.grant
grade 8 seed 4  10.44 ns  u_parse.key_select -> u_parse.result
grade 8 seed 2  10.21 ns  u_clock_monitor.g_port[7].off_rate_last -> u_registers.event_toggle
grade 8 seed 1  10.10 ns  u_segmenter.g_port[10].requested -> g_port[10].zero_used
```

On grade 7 the new word multiplexer is now the worst path of two seeds. On seed 1 it runs from
the registered header select through the select decode (`key_select`, 2.63 ns of wire to it),
four LUT levels of the 18-way multiplexer and the closing logic into `result`, with 3.11 ns of
wire in one hop between the multiplexer and the closing logic. Out of context the same path
was 9.49 ns on grade 7 (e04cc5b), so placement in the full device adds about 2 ns to it. It
leaves 0.86 ns of slack on the slowest seed.

`make paths` on seed 1 now gives the same worst path as nextpnr on both grades (11.55 ns
`header_select` to `result` on grade 7, 10.10 ns in the segmenter on grade 8), where on the
release 1.0 images it did not.

Placement pictures, one per seed: runs/gre-image-grade7-seed1.png to -seed4.png and
runs/gre-image-grade8-seed1.png to -seed4.png.

## What failed or went unchecked

- flow_fill did not run on this tree; it runs in the release.
- This is not `make release`, only its other parts from a copy of its script, so it is not a
  release record.
- Hold rests on the assumed 0.3 ns global skew, as before.
- The grade 7 margin fell to 7.3 % on its slowest seed, on the new multiplexer path. No change
  was made for it, since every seed met.
- Routing times were measured on a shared machine.
- At the top level a port's next cell is not forced two cycles behind, so the key taken from
  that cell at its closest is tested in the parse engine unit test only.
- The run packs seed 1 of each grade only, and no bitstream has been loaded on a board.
