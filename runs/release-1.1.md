# Release 1.1 run

`make release` ran once on commit 11778e0 in a fresh clone of the repository, with its build
folder empty at the start (the run records "0 entries"), on the development machine (15 cores).
It started at 2026-12-24 16:46:40 UTC and ended at 2026-12-24 21:12:10 UTC (4 h 25 min). All
28 parts exited 0 (`0 parts failed` in its summary). Every figure of the README's status and
release sections comes from this run unless it names another.

Release 1.1 is release 1.0 with GRE recognition in the parse engine, the flow key's tunnel bit
and the drop as a zero replacement mask, and DEVICE_ID 0x53570C11. Its RTL is that of commit
20591f0, on which the GRE run (run record "Whole image with GRE recognition, both grades") ran
every part but flow_fill; after 20591f0 only the flow_tunnel scenario, its time limit and
documents changed.

Tools, as the run recorded them, the same as release 1.0's:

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
flow_fill started first and run at a raised priority (nice -10, set by hand once it started;
the script does not set it). Wall times are those of the shared machine, so a part ran slower
than it would alone.

| Part | Exit | Wall time | Result |
|---|---|---|---|
| tb-build | 0 | 216 s | top-level testbench built |
| synth | 0 | 269 s | whole image synthesized; the netlist is byte for byte that of the GRE run |
| seeds-grade8 | 0 | 2,734 s | four seeds, each routed with every check passed (table below) |
| seeds-grade7 | 0 | 2,790 s | four seeds, each routed with every check passed |
| pack-grade8, pack-grade7 | 0, 0 | 39 s, 38 s | seed 1 packed by ecppack; every configuration port released and every bank 8 pin set as user I/O |
| paths-grade8, paths-grade7 | 0, 0 | 102 s, 94 s | context loop 8.20 ns on grade 8 and 8.46 ns on grade 7 against the 12.8 ns period |
| ci (`make -j3 ci`) | 0 | 1,399 s | every stage passed: tb_ci 92 passed (flow_tunnel with its read-slot commands among them), model 320, parse engine 20,011 frames, buffer 933 and ECC 65, flow table 10 with interleave the known miss, timing-selftest 10 cases, planted faults 8 caught |
| tb-full | 0 | 3,205 s | 44 passed, 0 failed (flow_tunnel with every counter read among them) |
| tb-ci-seeds | 0 | 3,588 s | the CI list at seeds 2, 3, 4 and 5, 92 passed and 0 failed at each |
| tb-faults | 0 | 1,193 s | 4 passed, 0 failed, the planted core reset cut and onset factor caught |
| tb-four-state | 0 | 188 s | no unknown control output after reset, the planted unknown on `rgmii_tx_ctl` caught |
| gate-smoke | 0 | 923 s | 6 frames, 16 copies received good, 13 SPI transfers, no unknown output |
| gate-fault | 0 | 820 s | the tied data bit on port 3 caught (13 of 16 copies good) |
| tb-coverage | 0 | 913 s | 25 coverage cases passed, 3,168 of 3,279 lines (96.6 %) against 90 % |
| model | 0 | 627 s | every Murphi model passed and every planted variant caught |
| ooc-parse | 0 | 144 s | 127.34 MHz on grade 8 seed 1 |
| ooc-buffer | 0 | 1,447 s | grade 8 126.84 / 134.50 / 136.37 MHz, grade 7 117.07 / 124.04 / 115.55 MHz |
| ooc-fwd | 0 | 259 s | segmenter 144.30 MHz, address table and forwarding 125.85 MHz (grade 8) |
| ooc-flow | 0 | 422 s | 154.73 MHz on grade 8, 139.92 MHz on grade 7 |
| ooc-stats | 0 | 185 s | statistics 139.06 / 124.84 MHz, register decoder 197.98 / 170.15 MHz (grade 8 / 7) |
| ooc-mgmt | 0 | 117 s | management 129.87 / 110.16 MHz against 33.3, bridge core 501.76 / 461.68 MHz, clock monitor 191.46 / 168.07 MHz |
| mac-timing, grades 8 and 7, seeds 1 and 2 | 0 | 15 to 20 s each | every clock met (table below) |
| tb-fill | 0 | 15,714 s | flow_fill passed: 4,096 inserts over SPI, 20,935 register accesses, 403.3 ms simulated, 0 model errors |

The full-length runs inside tb-full. In line_rate_full's worst-case mix every fourth frame of
each port is GRE (60,000 of the 240,012) in 13 kinds, as in the GRE run, with every port at line
rate:

| Case | Frames | Simulated | Wall time | Result | Release 1.0 |
|---|---|---|---|---|---|
| line_rate_full (worst-case mix with GRE, flow entries hitting, every port at line rate) | 240,012 | 29.98 ms | 1,183 s | 0 model errors | 30.94 ms, 0 model errors |
| line_rate_65 (65-byte frames, 90.4 % of the cell slots) | 240,012 | 23.60 ms | 827 s | 0 model errors | 23.60 ms, 0 model errors |
| clock_offset_onset (reference 0.8 % slow) | 38,002, the flow's 38,000 among them | 28.19 ms | 1,396 s | first refusal at frame 35,605, predicted 35,626 (35,590 to 35,662), 0 model errors | frame 35,605 |

## Place and route

`make seeds` on both grades (Yosys `synth_ecp5 -nowidelut`, nextpnr-ecp5 `--placer static`
with the committed floorplan), the figures from scripts/flow/seed_table.py and each seed's
timing and hold report:

| Run | make pnr | Routing | Wires | core_clk | tx_clk | slowest rx_clk | mgmt_clk | Worst hold |
|---|---|---|---|---|---|---|---|---|
| grade7-seed1 | exit 0 | 1,554 s | 1,213,341 | 86.59 MHz | 139.78 MHz | 176.80 MHz (rx_clk[8]) | 106.08 MHz | +0.161 ns |
| grade7-seed2 | exit 0 | 1,621 s | 1,210,960 | 92.98 MHz | 133.32 MHz | 169.49 MHz (rx_clk[6]) | 107.22 MHz | +0.161 ns |
| grade7-seed3 | exit 0 | 1,602 s | 1,213,582 | 91.21 MHz | 150.88 MHz | 173.91 MHz (rx_clk[10]) | 100.49 MHz | +0.071 ns |
| grade7-seed4 | exit 0 | 1,717 s | 1,212,882 | 83.79 MHz | 142.53 MHz | 175.78 MHz (rx_clk[3]) | 110.57 MHz | +0.071 ns |
| grade8-seed1 | exit 0 | 1,463 s | 1,210,485 | 98.99 MHz | 163.27 MHz | 181.62 MHz (rx_clk[3]) | 119.99 MHz | +0.026 ns |
| grade8-seed2 | exit 0 | 1,628 s | 1,209,509 | 97.96 MHz | 169.52 MHz | 195.96 MHz (rx_clk[8]) | 117.97 MHz | +0.026 ns |
| grade8-seed3 | exit 0 | 1,395 s | 1,207,651 | 101.76 MHz | 147.91 MHz | 198.77 MHz (rx_clk[8]) | 122.29 MHz | +0.026 ns |
| grade8-seed4 | exit 0 | 1,255 s | 1,209,776 | 95.83 MHz | 167.06 MHz | 205.00 MHz (rx_clk[3]) | 115.55 MHz | +0.106 ns |

Every clock met its constraint (78.125 MHz core, 125 MHz port clocks, 25 MHz management) on
all eight seeds. On each, the hold bound from the timing database (global skew assumed at
0.3 ns) was met on every clock, `rgmii_check` found that every receive port has the input
delay its routed clock needs, and `crossing_report` found every crossing synchronized and
within one period of the faster clock.

Synthesis gave the same netlist as the GRE run (`cmp` of the two switch_top.json files found
no difference), so every seed placed and routed as it did there: the Fmax figures, wire counts
and worst paths are the same, and the placement pictures are byte for byte the same files
(compared with `cmp`), so they are not committed twice: runs/gre-image-grade7-seed1.png to
-seed4.png and runs/gre-image-grade8-seed1.png to -seed4.png. Only the routing times differ,
because the machine was shared with other lanes.

The worst core_clk paths, from the seed table:

```
grade 7 seed 4  11.94 ns  u_parse.header_select -> u_parse.result
grade 7 seed 1  11.55 ns  u_parse.header_select -> u_parse.result
grade 7 seed 3  10.96 ns  u_scheduler.blocked -> u_scheduler.grant
grade 7 seed 2  10.76 ns  u_clock_monitor.g_port[7].off_rate_last -> u_registers.event_toggle
grade 8 seed 4  10.44 ns  u_parse.key_select -> u_parse.result
grade 8 seed 2  10.21 ns  u_clock_monitor.g_port[7].off_rate_last -> u_registers.event_toggle
grade 8 seed 1  10.10 ns  u_segmenter.g_port[10].requested -> g_port[10].zero_used
grade 8 seed 3   9.83 ns  u_forwarding.ready -> u_forwarding.decision
```

`make paths` on seed 1 gives the same worst path as nextpnr on both grades (11.55 ns
`header_select` to `result` on grade 7 and 10.10 ns in the segmenter on grade 8), and the
context loop at 8.46 ns on grade 7 (`in_low` to `merge_exit`) and 8.20 ns on grade 8
(`eight_outcome` to `merge_exit`).

The port units alone (`make mac-timing`, core side in a harness, every port on a pin), the same
figures as release 1.0, since the port RTL did not change:

| Unit, clocks | Grade 8, seeds 1 / 2 | Grade 7, seeds 1 / 2 |
|---|---|---|
| rx_port, rx_clk / core_clk | 190.62 / 172.59, 175.59 / 160.93 MHz | 171.64 / 146.61, 187.90 / 141.14 MHz |
| tx_port, tx_clk / core_clk | 218.72 / 203.54, 196.46 / 183.25 MHz | 166.97 / 167.73, 182.08 / 174.43 MHz |

## Address table and forwarding on grade 7

The release's `make ooc-fwd` runs grade 8 only, and the unit's grade 7 figure (119.63 MHz) was
from commit 9fd1c89, before the forwarding change that writes the drop as a zero mask. While
flow_fill, tb-full, tb-faults and tb-four-state ran, nextpnr-ecp5 placed and routed the run's
own forwarding netlist (build/fwd/ooc/forwarding.json) on grade 7 at 104 MHz, out of context
with the static placer, seeds 1 to 3. This is the command that `make ooc-address
FWD_SEED_GRADE7=n` runs for grade 7, started by hand on that file so that the netlist is the
release's. `make release` does not include it.

| Seed | Fmax | Worst path |
|---|---|---|
| 1 | 108.51 MHz | 9.22 ns, `found_stash` into the 32-bit `refused_count` adder |
| 2 | 113.56 MHz | 8.81 ns, `key_stash_copy` into `decide_stash_modify` |
| 3 | 104.26 MHz | 9.59 ns, `found_b` through the learn decision (`present`, `decide_inserting`, `refused`) into the `refused_count` adder's carry chain |

All three meet 104 MHz, seed 3 by 0.26 MHz. The worst path of seeds 1 and 3 is in the address
table's learn stage, which has not changed since 9fd1c89: the refusal is decided and added to
the 32-bit count in the same cycle. In the whole image no seed's worst core_clk path is in the
address table; on grade 7 seed 1 the path walk lists none into `refused_count`, and its worst
address table path is `key_stash_copy` into `found_stash` at 9.76 ns. Only the worst path of
each of the other seeds was read.

## Against release 1.0

Release 1.0 is run record "Release 1.0 run" (commit 22792b2).

| | Release 1.0 | Release 1.1 |
|---|---|---|
| DEVICE_ID | 0x53570C10 | 0x53570C11 |
| core_clk, grade 7 seeds 1 / 2 / 3 / 4 | 89.02 / 89.80 / 97.08 / 92.33 MHz | 86.59 / 92.98 / 91.21 / 83.79 MHz |
| core_clk, grade 8 seeds 1 / 2 / 3 / 4 | 101.21 / 108.58 / 110.16 / 108.12 MHz | 98.99 / 97.96 / 101.76 / 95.83 MHz |
| Slowest seed's margin over 78.125 MHz, grade 7 / grade 8 | 13.9 % / 29.5 % | 7.3 % / 22.7 % |
| Worst hold margin, grade 7 / grade 8 | +0.071 / +0.026 ns | +0.071 / +0.026 ns |
| Context loop from `make paths`, seed 1, grade 7 / grade 8 | 8.88 / 8.61 ns | 8.46 / 8.20 ns |
| Logic cells (nextpnr TRELLIS_COMB) | 57,265 (68.5 %) | 57,813 (69.1 %) |
| Flip-flops | 44,451 | 44,509 |
| LUT4 from synthesis | 41,823 | 41,909 |
| LUT RAM cells (TRELLIS_DPR16X4) | 1,030 | 1,091 |
| DP16KD | 165 (79 %) | 165 (79 %) |
| Parse engine out of context, grade 8 seed 1 | 129.67 MHz | 127.34 MHz |
| Address table and forwarding out of context, grade 8 | 137.44 MHz | 125.85 MHz |
| Flow table out of context, grade 8 / grade 7 seed 1 | 157.46 / 129.07 MHz | 154.73 / 139.92 MHz |
| tb_ci scenarios at seeds 1 to 5 | 91 of 91 | 92 of 92 |
| Model unit tests | 270 | 320 |
| Parse engine unit test frames | 20,008 | 20,011 |
| Planted faults in CI | 4 caught | 8 caught |
| Line coverage of rtl/ | 96.6 % (3,111 of 3,222) | 96.6 % (3,168 of 3,279) |
| line_rate_full simulated | 30.94 ms | 29.98 ms, 0 model errors |
| flow_fill | passed, 14,295 s | passed, 15,714 s |
| Whole run, 28 parts | 4 h 1 min, 0 failed | 4 h 25 min, 0 failed |

## What failed or went unchecked

- The grade 7 core_clk margin is 7.3 % on its slowest seed, on GRE's word multiplexer from the
  registered header select into the parse result. No change was made for it, since every seed
  met.
- Hold rests on the assumed 0.3 ns global skew, and grade 8 tolerates at most 0.326 ns on
  core_clk into a block RAM read address. The hold report takes 0 ns for the ODDRX1F data
  inputs, which have no hold figure in the database, and does not bound 70 pin inputs, 7
  unclocked endpoints, 1,471 crossing endpoints and one register input with no launch on its
  own clock, the same counts on every seed; crossing_report judges the crossings.
- The bank 8 check prints each pin's decoded setting but passes on any. For irq_n, ecpunpack
  decodes PIOA.BASE_TYPE of tile MIB_R95C18:SPICB0 as BIDIR_LVCMOS18, where nextpnr wrote
  OUTPUT_LVCMOS33. In the database the bits of BIDIR_LVCMOS18 in that tile are a subset of those
  of OUTPUT_LVCMOS33, whose other bits the DRIVE and OPENDRAIN settings also use, so the decoded
  name does not show which was written; the unpacked bitstream packs back to the same file. The
  check does not compare a pin's setting with the pin table. The GRE run shows the same line.
- The grade 7 address table runs were started by hand, and their logs do not record the
  command: `nextpnr-ecp5 --85k --package CABGA381 --speed 7 --out-of-context --placer static
  --freq 104 --seed N --json forwarding.json`.
- At the top level a port's next cell is not forced two cycles behind, so the GRE key taken
  from that cell at its closest is tested in the parse engine unit test only.
- The seeds' routing times were measured on a shared machine, so they are not the times of a
  run alone.
- The run packs seed 1 of each grade only, and no bitstream has been loaded on a board.
- The mac-timing parts ran seeds 1 and 2 only. Out of context, ooc-buffer ran three seeds per
  grade, ooc-flow, ooc-stats and ooc-mgmt one seed per grade, and ooc-parse and ooc-fwd grade 8
  seed 1 only; the parse engine's three seeds per grade are in run record "Parse engine with
  GRE: size and timing against the release 1.0 build".
