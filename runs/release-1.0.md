# Release 1.0 run

`make release` ran once on commit 22792b2 in a fresh clone of the repository, with its build
folder empty at the start (the run records "0 entries"), on the development machine (15 cores).
It started at 2026-12-24 06:12:31 UTC and ended at 2026-12-24 10:13:53 UTC. All 28 parts exited 0 (`0 parts failed` in its summary). Every figure of
the README's status and release sections comes from this run unless it names another.

Tools, as the run recorded them:

| Tool | Version |
|---|---|
| Yosys | 0.69+post (git sha1 v0.69) |
| nextpnr-ecp5 | nextpnr-0.11.1 |
| ecppack | Project Trellis 1.4-12-ge821bcb |
| Trellis database | sha256 1a4039f75d5f1eae over its LFE5U-85F and timing files (it carries no version) |
| Verilator | 5.046 |
| Icarus Verilog | 13.0 (stable) |
| rumur | v2025.02.02-1 |

## Parts

The parts ran in five lanes side by side after the testbench build and synthesis, with
flow_fill started first. Wall times are those of the shared machine, so a part ran slower than
it would alone.

| Part | Exit | Wall time | Result |
|---|---|---|---|
| tb-build | 0 | 187 s | top-level testbench built |
| synth | 0 | 233 s | whole image synthesized |
| seeds-grade8 | 0 | 3,149 s | four seeds, each routed with every check passed (table below) |
| seeds-grade7 | 0 | 3,113 s | four seeds, each routed with every check passed |
| pack-grade8, pack-grade7 | 0, 0 | 35 s, 32 s | seed 1 packed by ecppack, and every configuration port released with every bank 8 pin set as user I/O |
| paths-grade8, paths-grade7 | 0, 0 | 90 s, 92 s | context loop 8.61 ns on grade 8 and 8.88 ns on grade 7 against the 12.8 ns period |
| ci (`make -j3 ci`) | 0 | 1,616 s | every stage passed: tb_ci 91 passed, model 270, parse engine 20,008 frames, buffer 933 and ECC 65, flow table 9 with interleave the known miss, timing-selftest 10 cases, planted faults 4 caught |
| tb-full | 0 | 2,978 s | 43 passed, 0 failed |
| tb-ci-seeds | 0 | 3,790 s | the CI list at seeds 2, 3, 4 and 5, 91 passed and 0 failed at each |
| tb-faults | 0 | 1,050 s | 4 passed, 0 failed, the planted core reset cut and onset factor caught |
| tb-four-state | 0 | 195 s | no unknown control output after reset, the planted unknown on `rgmii_tx_ctl` caught |
| gate-smoke | 0 | 1,272 s | 6 frames, 16 copies received good, 13 SPI transfers, no unknown output |
| gate-fault | 0 | 997 s | the tied data bit on port 3 caught (13 of 16 copies good) |
| tb-coverage | 0 | 865 s | 25 coverage cases passed, 3,111 of 3,222 lines (96.6 %) against 90 % |
| model | 0 | 598 s | every Murphi model passed and every planted variant caught |
| ooc-parse | 0 | 142 s | 129.67 MHz on grade 8 seed 1 |
| ooc-buffer | 0 | 2,009 s | grade 8 126.84 / 134.50 / 136.37 MHz, grade 7 117.07 / 124.04 / 115.55 MHz |
| ooc-fwd | 0 | 232 s | segmenter 144.30 MHz, address table and forwarding 137.44 MHz (grade 8) |
| ooc-flow | 0 | 450 s | 157.46 MHz on grade 8, 129.07 MHz on grade 7 |
| ooc-stats | 0 | 153 s | statistics 139.06 / 124.84 MHz, register decoder 189.18 / 166.58 MHz (grade 8 / 7) |
| ooc-mgmt | 0 | 65 s | management 125.66 / 105.99 MHz against 33.3, bridge core 501.76 / 461.68 MHz, clock monitor 191.46 / 168.07 MHz |
| mac-timing, grades 8 and 7, seeds 1 and 2 | 0 | 11 to 12 s each | every clock met (table below) |
| tb-fill | 0 | 14,295 s | flow_fill passed: 4,096 inserts over SPI, 403.3 ms simulated, 0 model errors |

The full-length runs inside tb-full:

| Case | Frames | Simulated | Wall time | Result |
|---|---|---|---|---|
| line_rate_full (worst-case mix, flow entries hitting, every port at line rate) | 240,012 | 30.94 ms | 1,290 s | 0 model errors |
| line_rate_65 (65-byte frames, 90.4 % of the cell slots) | 240,012 | 23.60 ms | 919 s | 0 model errors |
| clock_offset_onset (reference 0.8 % slow) | 38,000 | 28.19 ms | 1,438 s | first refusal at frame 35,605, predicted 35,626 (35,590 to 35,662) |

## Place and route

`make seeds` on the netlist of the run, one picture per seed:

| Run | make pnr | Routing | Wires | core_clk | tx_clk | slowest rx_clk | mgmt_clk | Worst hold |
|---|---|---|---|---|---|---|---|---|
| grade7-seed1 | exit 0 | 1,507 s | 1,199,269 | 89.02 MHz | 135.83 MHz | 145.94 MHz (rx_clk[10]) | 103.79 MHz | +0.071 ns |
| grade7-seed2 | exit 0 | 1,441 s | 1,196,441 | 89.80 MHz | 139.88 MHz | 143.66 MHz (rx_clk[10]) | 106.43 MHz | +0.071 ns |
| grade7-seed3 | exit 0 | 1,616 s | 1,193,905 | 97.08 MHz | 140.23 MHz | 167.39 MHz (rx_clk[2]) | 113.20 MHz | +0.071 ns |
| grade7-seed4 | exit 0 | 1,729 s | 1,196,156 | 92.33 MHz | 145.62 MHz | 164.12 MHz (rx_clk[5]) | 111.23 MHz | +0.071 ns |
| grade8-seed1 | exit 0 | 1,548 s | 1,202,075 | 101.21 MHz | 163.53 MHz | 183.86 MHz (rx_clk[10]) | 114.14 MHz | +0.026 ns |
| grade8-seed2 | exit 0 | 1,314 s | 1,194,972 | 108.58 MHz | 154.42 MHz | 189.72 MHz (rx_clk[10]) | 119.39 MHz | +0.026 ns |
| grade8-seed3 | exit 0 | 1,444 s | 1,193,399 | 110.16 MHz | 162.07 MHz | 197.32 MHz (rx_clk[10]) | 122.85 MHz | +0.026 ns |
| grade8-seed4 | exit 0 | 1,690 s | 1,197,559 | 108.12 MHz | 155.52 MHz | 165.51 MHz (rx_clk[10]) | 123.23 MHz | +0.026 ns |

Every clock met its constraint (78.125 MHz core, 125 MHz port clocks, 25 MHz management) on
all eight seeds. On each, the hold bound from the timing database (global skew assumed at
0.3 ns) was met on every clock, `rgmii_check` found that every receive port has the input
delay its routed clock needs, and `crossing_report` found every crossing synchronized and
within one period of the faster clock. The Fmax figures and the placement pictures are the
same as those of the earlier runs of the same netlist (run record "Eight seeds with the
core_clk register stages, and hold from the timing database"). The pictures are byte for byte the same files, so they are not
committed twice: runs/pnr-margin-stages-grade7-seed1.png to -seed4.png and
runs/pnr-margin-stages-grade8-seed1.png to -seed4.png. Routing took 37 to 47 % longer than in
those runs because the machine was shared with the other lanes.

The worst core_clk paths:

```
grade 7 seed 1  11.23 ns  u_parse.low_tag -> u_parse.cell_count
grade 7 seed 2  11.14 ns  u_parse.result -> u_forwarding.frame_queue
grade 7 seed 4  10.83 ns  u_buffer.frame_release_valid -> u_buffer.frame_limit
grade 8 seed 1   9.88 ns  u_parse.low_tag -> u_parse.cell_count
grade 8 seed 2   9.21 ns  u_scheduler.credit -> u_scheduler.grant
```

`make paths` on seed 1 found the worst path at 11.13 ns on grade 7 (`u_scheduler.credit` to
`grant`) where nextpnr reports 11.23 ns on another path, and 9.27 ns on grade 8 against
nextpnr's 9.88 ns. The walk therefore no longer matches nextpnr within 0.05 ns on these images,
which it did on the images of b8a4502. We have not looked into why.

The port units alone (`make mac-timing`, core side in a harness, every port on a pin):

| Unit, clocks | Grade 8, seeds 1 / 2 | Grade 7, seeds 1 / 2 |
|---|---|---|
| rx_port, rx_clk / core_clk | 190.62 / 172.59, 175.59 / 160.93 MHz | 171.64 / 146.61, 187.90 / 141.14 MHz |
| tx_port, tx_clk / core_clk | 218.72 / 203.54, 196.46 / 183.25 MHz | 166.97 / 167.73, 182.08 / 174.43 MHz |

tx_port meets its 166.72 MHz target on grade 7 seed 1 by 0.25 MHz, as before.

## What failed or went unchecked

- Hold rests on the assumed 0.3 ns global skew, and grade 8 tolerates at most 0.326 ns on
  core_clk into a block RAM read address.
- `make paths` does not match nextpnr's worst path within 0.05 ns on these images (above).
- The seeds' routing times were measured on a shared machine, so they are not the times of a
  run alone.
- The run packs seed 1 of each grade only, and no bitstream has been loaded on a board.
- The mac-timing parts ran seeds 1 and 2 only. Out of context, ooc-buffer ran three seeds per
  grade, ooc-flow, ooc-stats and ooc-mgmt one seed per grade, and ooc-parse and ooc-fwd grade 8
  seed 1 only.
