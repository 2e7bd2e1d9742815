# englewood-sw switch core

A twelve-port gigabit shared-memory Ethernet switch core for one LFE5U-85F in the CABGA381
package, written in SystemVerilog and built with open tools (Yosys with read_slang,
nextpnr-ecp5, ecppack, Verilator, Icarus Verilog, rumur). Frames from twelve RGMII ports are
cut into 64-byte cells and interleaved into one 256-bit stream at 78.125 MHz, stored in a 96 KB
shared buffer with ECC, parsed by one cell-based parse engine with a context per port (which
also recognises a GRE header after IPv4 or IPv6 and takes its protocol type and key), switched
on a learned address table and an exact-match flow table, queued in four strict priorities per
port and sent on a common 125 MHz transmit clock. A microcontroller configures the switch and
reads its 64-bit statistics over SPI, reaches the PHYs through the MDIO master, and is told of
lost receive clocks, refused learns and refused flow inserts by IRQ_N.

The documents under doc/ are the switch core specification, the switch interface (what is seen
at the pins and registers, and the bring-up sequence), the design review (the findings and what
covers them) and the RGMII timing note. Run records are under runs/.

## Layout

| Path | Contents |
|---|---|
| rtl/ | the RTL: shared package and library, MACs and FIFOs, core units, management domain, top level |
| sim/ecp5/ | simulation models of the ECP5 primitives the top level instantiates |
| constraints/ | the LPF, generated from scripts/pins/pins.csv |
| model/ | the C++ reference model, frame generator and DPI glue |
| tb/ | the top-level testbench, the gate-level smoke test (tb/gate/) and the unit testbenches |
| murphi/ | Murphi models of cell ownership and the read-modify-write pipelines |
| tests/ | model unit tests, test inputs written here (tests/cases/), the planted-fault table |
| scripts/ | flow, pin, report and planted-fault scripts |
| runs/ | records of the runs that decided something |

## Build and test

Tools expected on the path: yosys (with read_slang), yosys-config, nextpnr-ecp5, ecppack,
verilator 5, iverilog 13, g++, python3 and make, with the Trellis database under
/usr/local/share/trellis. `.ci/run` installs the Debian packages and checks the rest.
`make model` also needs rumur (Debian package rumur), which CI does not use. The document check
needs docutils, which `.ci/run` installs.

The test command, which CI runs:

    make -j4 --output-sync=target ci

Four stages run side by side (the top-level cases themselves on eight jobs) and each stage's
output is printed whole when it ends. It lints the RTL, checks the pin plan against the Trellis database, builds the documents
with docutils and fails on any warning, runs the model's unit tests
and every unit testbench, runs the transmit port's netlist from every code of the MAC's state
register, runs the short top-level scenarios in Verilator against the model
(configuration, counters and table commands all over SPI),
synthesizes the whole image, checks its reset crossings (scripts/flow/reset_crossings.py, with a
failing and a passing case of its own), packs the netlist onto the device's cells with nextpnr
(`--pack-only`), and plants the faults of tests/mutations.csv in copies of the tree, each of
which must be caught.

Outside CI:

| Target | What it does |
|---|---|
| `make pnr SPEED=8 SEED=1` | full place and route with the floorplan, timing, hold bound, RGMII delay and crossing checks, placement picture, routing time and routed wires (scripts/flow/route_summary.py) |
| `make place SPEED=8 SEED=1` | placement alone, its picture and a core_clk path estimate (scripts/flow/placed_paths.py) |
| `make paths SPEED=8 SEED=1` | the worst core_clk paths of a routed image from its routed delays, the parse engine's context loop listed on its own |
| `make seeds SPEED=8` | seeds 1 to 4 side by side |
| `make pack` | ecppack of the routed image and the bank 8 configuration-pin check |
| `make gate-smoke` | the smoke scenario on the synthesized netlist, pins only |
| `make tb-full` | full-length line-rate runs on all twelve ports, the clock offset onset, every CI scenario again with every counter read |
| `make tb-fill` | flow_fill, 4,096 flow inserts over SPI (about four hours) |
| `make tb-ci-seeds` | the CI list again at seeds 2 to 5 |
| `make tb-faults` | planted-fault cases of the top-level testbench that take more than a minute |
| `make tb-coverage` | line coverage of the RTL from the top-level testbench |
| `make tb-four-state` | short four-state run in Icarus |
| `make model` | the Murphi models |
| `make ooc-parse`, `ooc-buffer`, `ooc-fwd`, `ooc-flow`, `ooc-stats`, `ooc-mgmt`, `mac-timing` | units placed and routed alone |
| `make release` | every full-size result above, from a clean checkout, its parts side by side (scripts/flow/release.sh), with each part's exit status and wall time in build/release/summary.txt; `RELEASE_FILL=0` leaves out flow_fill and says so in the summary |

A stage is redone when the content of its inputs changes (scripts/flow/stage.py). Build output
goes to build/, which may be a link to a cache folder.

## Status

Each figure names the commit or run that made it, and runs/ holds a record of each run that
decided something. The present tree is release 1.1 with the transmit path's resets and counters
mended (runs/transmit-reset.md). Its RTL and its synthesized netlist are those of commit 2bc4c11;
the commits after it changed the floorplan script, the reference model's window for frames lost
to a transmit reset, two planted-fault runners and documents. Its figures come from these runs,
each from a clean checkout with an empty build folder:

- "Reset run": `make release` on commit 2bc4c11. Of its 28 parts, 27 passed. tb-ci-seeds
  failed reset_tx_alone at seed 4 on the model's window (mended in 37e0ccc), and within the
  passing seeds-grade7 part seed 3 failed the crossing check (mended in the floorplan, 09164b3).
- "Floorplan run": `make seeds` on both grades, with `make pack` and `make paths` on seed 1, on
  commit 09164b3; the netlist is byte for byte the reset run's.
- "Model run": tb-ci-seeds, tb-full, tb-faults, tb-coverage and tb-four-state on commit 37e0ccc,
  the first tree with the model's new window.
- "CI run": `.ci/run` on commit 240dde5 with an empty HOME, as CI runs it. The same run had
  passed on 8db8f10 and 918faa4 (1,262 s) too, and passed on 105904f (908 s), whose changes
  after 240dde5 are documents only; the commits after 105904f change only this file.

"Release run" is `make release` on commit 11778e0, release 1.1, whose 28 parts all passed
(runs/release-1.1.md). "GRE run" is every part of `make release` except flow_fill on commit
20591f0, the first tree with GRE recognition (runs/gre-whole-image.md); its RTL is that of
11778e0, and the release run gave the same netlist and the same place-and-route figures.
"Release 1.0 run" is `make release` on commit 22792b2, before GRE (runs/release-1.0.md).

What is built: the top level with all 153 pins, the PLL and the fifteen global clocks, twelve
RGMII receive MACs and receive FIFOs, the cell segmenter and port arbiter, the parse engine with
its banked context store, the address table with learning, aging and register commands, the flow
table, the forwarding decision, the buffer manager with ECC, free list, read counts and ingress
accounting, the egress queues and scheduler, the transmit FIFOs and twelve transmit MACs, the
statistics unit and the core register decoder, the SPI slave, register bridge, management
registers, interrupt and MDIO master, the receive clock monitor with lost-clock and off-rate
handling, and the soft resets of every domain.

| Check | Result | Run |
|---|---|---|
| `make -j4 ci`, the test command | every stage passed, 940 s for `.ci/run` on an otherwise idle machine: timing-selftest 10 cases, tb_ci 93 passed, state codes 13 of 16 with the three known misses, FIFO reset test 1 passed with its 14 known misses, flow-test 10 passed with interleave a known miss, reset check 0 failed with its failing and passing cases behaving, planted faults 8 caught | CI run |
| Model unit tests | 320 passed, 0 failed, with the clock offset onset cases and 43 GRE parse cases | CI run |
| Unit testbenches | MACs 3 (the transmit port's write stage checked at every core edge, transmit resets placed by their measured latency with the counters compared with the pins exactly), the transmit MAC's 16 state codes on tx_port's netlist (13 pass, three known misses, known issue 28), the FIFO reset handshake at 12 seeds and two replays (two known misses, known issue 31), segmenter 12 (at seeds 1 to 20 as well before the arbiter's register stage, seeds 1 to 5 with it), parse engine 20,011 frames (163 directed GRE frames among them), buffer and ECC 933 + 65 (with the line-rate slot count and the priority window), address table and forwarding 16 (fwd-test 28 with the segmenter's 12), flow table 10 of 11 (interleave a known miss, known issue 21; tunnel among the ten), statistics and register decoder 11 (a core reset in mid-traffic), management and clock monitor 16, all passed | CI run; the segmenter's extra seeds on earlier trees (known issue 19) |
| Planted faults in the unit tests | MACs 28/28, FIFO reset handshake 7/7, segmenter 39/39 (ready_before_write listed as equivalent), parse context 3/3, buffer 18/18 (queue_ready_stale listed as equivalent), address table 30/30, flow table 29/29, statistics 27/27, management 38/38 caught | each unit's mutants target: buffer on 441c28d, statistics on 703a0cd, segmenter on 703a0cd, management on 8db8f10, MACs on 69b82b9, FIFO reset handshake on 8db8f10, address table b32c016, flow table 32616ab |
| Top-level CI scenarios | 93 passed, 0 failed at each of seeds 1 to 5 (44 scenarios with bring_up, flow_tunnel and tx_reset_counters, 2 more leads of the back-to-back pulled cable, 47 planted-fault cases) | CI run (seed 1), model run (tb-ci-seeds) |
| Full-length mixed run with flow entries hitting, twelve ports at line rate, every counter read, every fourth frame GRE | 240,012 frames, 0 model errors, 29.98 ms simulated (1,281 s) | model run (tb-full) |
| Full-length 65-byte run, 90.4 % of the cell slots | 240,012 frames, 0 model errors, 23.60 ms simulated (922 s) | model run (tb-full) |
| Clock offset onset, reference 0.8 % slow, 38,000 frames of 65 bytes from port 0 to port 1 | first refusal at frame 35,605, inside the predicted 35,590 to 35,662, 0 model errors; the planted onset factor caught | model run (tb-full and tb-faults) |
| Rest of tb_full.list: phy_setup_all_phys and every CI scenario with every counter read | 41 passed, 0 failed | model run (tb-full) |
| flow_fill (4,096 inserts over SPI, 403 ms simulated) | passed, 0 model errors (16,566 s; 15,714 s in the release run) | reset run (tb-fill); flow_fill has no transmit reset, so the model's window does not touch it |
| Line coverage of rtl/ from the testbench | 96.6 % (3,164 of 3,275 lines), target 90 %, 25 coverage cases passed | model run (tb-coverage) |
| Four-state run in Icarus | no unknown control output after reset; a planted unknown is caught | model run (tb-four-state) |
| Gate-level smoke test on the synthesized netlist | 6 frames, 16 copies byte for byte, 13 SPI transfers, passed; a planted netlist fault caught | reset run (gate-smoke, gate-fault) |
| Murphi models | no error; every planted fault caught (`make model` 1,023 s beside the other parts), the FIFO reset handshake model finding its known miss and its four faulted variants; six of six counterexamples of the buffer and context models replayed by unit tests, the walk-link-late one caught only by its timing check (runs/murphi-models.md); the address table pipeline model and its four faulted variants, whose counterexamples are not replayed | reset run (model) |
| Planted faults in CI | 8 active rows caught (four of them drawn in the lines that GRE changed), 1 row shown equivalent, 1 row deleted with the dead branch it was drawn in | CI run, tests/mutations.csv |
| Address and flow table fill, 2,000 fills of 4,096 keys | no key refused in either table | model/table_fill.cpp |

Whole image, floorplan run (`make seeds` on both grades, seeds 1 to 4, netlist of 2bc4c11):
58,095 logic cells (69.5 %), 45,087 flip-flops, 42,191 LUT4 from synthesis, 1,091 LUT RAM
cells, 165 DP16KD (79 %), 153 I/O and 15 global clocks. Release 1.1 took 57,813 logic cells,
44,509 flip-flops and 41,909 LUT4 (release run).

| Grade, seed | core_clk | tx_clk | slowest rx_clk | mgmt_clk | Worst hold | Routing (shared machine) |
|---|---|---|---|---|---|---|
| 7, 1 | 89.51 MHz | 128.60 MHz | 171.85 MHz | 102.35 MHz | +0.136 ns | 1,836 s |
| 7, 2 | 94.11 MHz | 133.87 MHz | 171.61 MHz | 98.98 MHz | +0.136 ns | 1,422 s |
| 7, 3 | 82.43 MHz | 134.54 MHz | 177.40 MHz | 118.65 MHz | +0.161 ns | 1,283 s |
| 7, 4 | 89.24 MHz | 130.34 MHz | 162.00 MHz | 115.71 MHz | +0.071 ns | 3,698 s |
| 8, 1 | 98.93 MHz | 158.13 MHz | 194.89 MHz | 130.40 MHz | +0.106 ns | 2,499 s |
| 8, 2 | 97.90 MHz | 150.65 MHz | 194.29 MHz | 120.89 MHz | +0.106 ns | 1,939 s |
| 8, 3 | 96.34 MHz | 159.92 MHz | 174.67 MHz | 113.13 MHz | +0.106 ns | 1,484 s |
| 8, 4 | 101.51 MHz | 151.17 MHz | 190.04 MHz | 124.13 MHz | +0.106 ns | 2,180 s |

Every clock met its constraint (78.125 MHz core, 125 MHz port clocks, 25 MHz management) on all
eight seeds, hold was bounded from the timing database with the assumed 0.3 ns global skew
(known issue 2), and the RGMII delay and crossing checks passed. The floorplan run packed seed
1 of each grade with ecppack, and both passed the bank 8 check. `make paths` on them gave the
parse engine's context loop 9.32 ns on grade 7 and 8.34 ns on grade 8 against the 12.8 ns
period. In the reset run, with the same netlist and the core reset flop left to the placer,
grade 7 seed 3 failed the crossing check on port 4's reset request (8.23 ns against 8.00 ns);
the floorplan run's worst is 5.99 ns (runs/transmit-reset.md).

In the release run of release 1.1 grade 7 gave core_clk 86.59 / 92.98 / 91.21 / 83.79 MHz and
tx_clk 139.78 / 133.32 / 150.88 / 142.53 MHz, and grade 8 core_clk 98.99 / 97.96 / 101.76 /
95.83 MHz and tx_clk 163.27 / 169.52 / 147.91 / 167.06 MHz, with every check passing; its
context loop was 8.46 ns on grade 7 and 8.20 ns on grade 8 (8.88 and 8.61 ns in the release 1.0
run). In the release 1.0 run core_clk was 89.02 / 89.80 / 97.08 / 92.33 MHz on grade 7 and
101.21 / 108.58 / 110.16 / 108.12 MHz on grade 8. Before the register stages (RTL of b8a4502)
core_clk was 94.21 / 97.27 / 80.35 / 88.17 MHz on grade 7 and 106.88 / 108.47 / 102.33 MHz on
grade 8, and grade 8 seed 4 did not route (runs/pnr-stall-fix.md).
The earlier images, each change and what it gained are in
runs/pnr-complete-floorplan.md,
runs/pnr-compact-regions.md, runs/pnr-table-congestion.md, runs/pnr-table-restructure.md,
runs/pnr-segmenter-groups.md, runs/pnr-write-stage.md and runs/pnr-stall-fix.md.

Out-of-context timing of the units (each at a third above its clock, runs/ooc-units-grade7.md):

| Unit | Target | Grade 8 | Grade 7 |
|---|---|---|---|
| Parse engine with GRE (878be1f, the same parse engine RTL as 20591f0, runs/parse-gre-budget.md; the release run gave 127.34 MHz on grade 8 seed 1; release 1.0's engine 129.67 / 129.99 / 127.78 and 108.23 / 108.94 / 106.77 MHz) | 104 MHz | 127.34 / 127.18 / 126.79 MHz | 105.32 / 110.64 / 107.49 MHz |
| Buffer manager and egress (static placer, registered `queue_ready` copy and RAM words, `make ooc-buffer`, release run, the same as in the release 1.0 run) | 104 MHz | 126.84 / 134.50 / 136.37 MHz | 117.07 / 124.04 / 115.55 MHz |
| Segmenter and arbiter (registered ready flags in the arbiter, 363fb6d, `make segmenter-seeds`) | 104 MHz | 144.30 / 161.34 MHz | 132.73 / 133.71 / 137.80 MHz |
| Address table and forwarding (forwarding into the fabric registers, with the drop as a zero mask; grade 8 from the release run, 137.44 MHz in the release 1.0 run; grade 7 on the release run's netlist by hand, runs/release-1.1.md, 119.63 MHz at 9fd1c89 before the zero mask) | 104 MHz | 125.85 MHz | 108.51 / 113.56 / 104.26 MHz |
| Flow table (73-bit key, 20591f0, `make ooc-flow`, runs/parse-gre-budget.md; seed 1 also in the release run) | 104 MHz | 154.73 / 161.68 / 159.24 MHz | 139.92 / 137.10 / 135.57 MHz |
| Statistics (two-level sweep, release run) | 104 MHz | 139.06 MHz | 124.84 MHz |
| Core register decoder (release run) | 104 MHz | 197.98 MHz | 170.15 MHz |
| Clock monitor (release run) | 104 MHz | 191.46 MHz | 168.07 MHz |
| Management domain (release run) | 33.3 MHz | 129.87 MHz | 110.16 MHz |
| rx_port, rx_clk / core_clk (core side registered in a harness, every port on a pin of the pin table; RTL of 2bc4c11, reset run, seed 3 by hand; release 1.1 gave 171.64 / 146.61 MHz on grade 7 seed 1) | 166 / 104 MHz | 209.91 / 172.47 MHz, seed 2 199.12 / 187.06, seed 3 218.63 / 166.72 | 181.36 / 147.32 MHz, seed 2 187.06 / 147.30, seed 3 196.16 / 143.08 |
| tx_port with the write stage, tx_clk / core_clk (harness registers on both sides, every port on a pin; RTL of 2bc4c11, reset run, seed 3 by hand; release 1.1 gave 166.97 / 167.73 MHz on grade 7 seed 1) | 166 / 104 MHz | 209.95 / 216.83 MHz, seed 2 197.63 / 216.54, seed 3 193.09 / 209.25 | 182.45 / 190.29 MHz, seed 2 170.27 / 190.73, seed 3 174.25 / 182.18 |

Several figures in a cell are seeds 1, 2 and 3. The reset run gave the release run's figures, to
the hundredth, for every unit but the two ports, whose RTL is the only one that changed.

## Releases

### After release 1.1

The tree after release 1.1 mends two faults of the transmit path and adds no feature. A core
reset no longer clears the transmit FIFO's head between tx_clk edges under a running transmit
MAC, which could leave the MAC in a state with no way out: each FIFO side takes a reset from the
other clock domain through a two-flop synchronizer and on a clock edge, the transmit reset
asserts on a tx_clk edge, the transmit FIFO resets its MAC only once the write side has closed,
and the MAC's state is one flop per state, with every code returning to idle (three of them
after shifting a byte, known issue 28). TX_OCTETS,
TX_FRAMES and TX_ERRORS count what reached the pins, so a frame that a transmit reset cut in its
last byte counts in TX_ERRORS. `make reset-check` (in CI) checks the synthesized netlist for a
reset from another domain that clears a flop read by logic outside that reset, and the floorplan
fixes the place of the core reset flop. DEVICE_ID still reads 0x53570C11. runs/transmit-reset.md
gives the faults, the checks written for them and every run since release 1.1. The switch
interface and the specification now also state outcomes they had left out or stated wrongly:
receive frames at a held port, after a stopped receive clock or without an SFD, the shortest
preamble and gap, frames whose outer VID is 0, register contents after a miss, the length of a
management soft reset, the reference tolerance and the buffer and egress block's status
signals.

### Release 1.1

Release 1.1 is the image described above: release 1.0 with GRE version 0 recognised after
IPv4 or IPv6 in the parse engine (the tunnel bit, the protocol type and the key in the parse
result and the flow key, the inner headers not walked, as the specification's "Parse limits"
section states) and the flow table's drop action written as a zero replacement mask.
DEVICE_ID reads 0x53570C11. Flow entries written for protocol 47 under release 1.0 no longer
hit a recognised GRE frame, and the switch interface says what the microcontroller writes now.
Out of context the parse engine grew from 6,691 to 7,259 LUT4 (+8.5 %) and from 5,857 to
5,925 flip-flops (+1.2 %) and kept 9 DP16KD, within a tenth of its release 1.0 build on all
three, and met 104 MHz at seeds 1 to 3 on both grades (runs/parse-gre-budget.md, commit
878be1f, whose parse engine RTL is that of the release).

The release commit is 11778e0. `make release` ran on it from a clean checkout with an empty
build folder in 4 h 25 min, and all 28 of its parts passed: eight place-and-route runs,
packing and the path walk of seed 1 on both grades, CI, the full-length runs, the CI list at
seeds 2 to 5, the planted-fault runs, the four-state run, the gate-level smoke test, coverage, the Murphi models,
the out-of-context units and flow_fill. runs/release-1.1.md gives each part's result and wall
time, the tool versions and the database digest, and a table against release 1.0; the Status
figures marked "release run" come from it. Both grades close on every seed, with the grade 7
core_clk margin down from 13.9 % to 7.3 % on the slowest seed (known issue 1).

### Release 1.0

Release 1.0 is the image without GRE recognition: twelve RGMII ports at 1 Gb/s, the 96 KB
shared buffer with ECC, the cell-based parse engine with a context per port, the learned
address table and the 4K-entry exact-match flow table, four strict priorities per egress port,
the statistics counters and the SPI register interface, on one LFE5U-85F (CABGA381) at
78.125 MHz on speed grades 8 and 7. DEVICE_ID reads 0x53570C10. The release commit is 22792b2;
`make release` ran on it from a clean checkout in 4 h 1 min, and all 28 of its parts passed
(runs/release-1.0.md, the "release 1.0 run" of the Status figures).

### Tools and bitstream

Tools on the development machine, as `make release` recorded them for both releases:

| Tool | Version |
|---|---|
| Yosys | 0.69+post (read_slang built in) |
| nextpnr-ecp5 | 0.11.1 |
| ecppack and the Trellis database | Project Trellis 1.4-12-ge821bcb; the database carries no version, so each release run records a digest of its LFE5U-85F and timing files (1a4039f75d5f1eae for both releases) |
| Verilator | 5.046 |
| Icarus Verilog | 13.0 |
| rumur | 2025.02.02 (Debian package) |

To build the bitstream of grade 8 from a clean checkout (grade 7 with `SPEED=7`):

    make synth
    make pnr SPEED=8 SEED=1
    make pack SPEED=8 SEED=1

The bitstream is build/pnr/grade8-seed1/switch_top.bit. `make pnr` fails unless every clock
meets its constraint and the hold bound, the RGMII delay check and the crossing check pass.

Hand-off documents, under doc/:

| Document | Contents |
|---|---|
| Switch core specification | rates, buffers, clocks, pins and banks, the floorplan, records, every unit, the register map, resets, clock crossings, external interface timing, resources |
| Switch interface | what is seen at the pins and registers, the outcome where requests meet, and the bring-up sequence |
| RGMII timing | the receive and transmit budgets with the assumed PHY figures marked |
| Design review | the failing cases found in the plan and later changes, their fixes and what covers them |

What is met and what is open is in Status above and in Known issues below.

## Known issues

Each item stays here until it is closed, with the reason it is open.

1. **Grade 7 margins.** Every seed of both grades routes and meets every clock and the hold
   bound in the floorplan run. The grade 7 core_clk margin is 5.5 % on its slowest seed (82.43 MHz
   on seed 3, through the clock monitor's window count into a port's window-end copy, 12.13 ns;
   7.3 % in release 1.1 and 14 % in release 1.0 before GRE). On seed 1 the worst core_clk path is
   GRE's word multiplexer, from the registered header select into the parse result (11.17 ns;
   9.49 ns out of context), left as it is because every seed met. Grade 7 tx_clk keeps 2.9 % on
   seed 1 (128.60 MHz, the FIFO head flags into its lookup address, 7.78 ns), against 6.7 % on the
   slowest seed of release 1.1; the same netlist gave 131.61 to 141.16 MHz in the reset run,
   whose placements differ on every seed. On grade 7 seed 2 the worst tx_clk path is
   the transmit reset synchronizer's first stage into its second (7.47 ns of the 8 ns period),
   which leaves that synchronizer about half a nanosecond to settle: no placement rule keeps a
   synchronizer's two stages together. router2 does not route the image
   (runs/pnr-segmenter-groups.md), and the transmit FIFO storage is still in LUT RAM.
2. **Hold is bounded, not analysed.** nextpnr-ecp5 gives every global net zero delay, so it sees no
   clock skew. scripts/flow/timing_report.py bounds hold per clock from nextpnr's least arrival at
   each register input, with the clock-to-output and hold figures of the Trellis timing database
   and a global skew of 0.3 ns that is assumed and has no data-sheet source (specification, "Hold
   within a clock domain"). The database has no hold figure for the ODDRX1F data inputs (0 ns is
   taken) and no table for the 36-bit block RAM mode, routing is taken at nextpnr's single figure
   per connection, and LUT RAM read after write is bounded with no routing at all. On the
   netlist of 915e700 it failed on grade 7 seeds 1, 2 and 4 by 0.064 ns, each a flop in the row
   above a block RAM row driving a RAM data input; the floorplan now keeps those flops out of
   that row (runs/pnr-margin-stages.md). In the floorplan run the worst margin is +0.071 ns, on
   grade 7 seed 4, on core_clk into a receive FIFO's block RAM read address, so a real skew
   above 0.371 ns would break hold there; on grade 8 it is +0.106 ns on every seed (release
   1.1: +0.026 ns on grade 8 and +0.071 ns on grade 7).
3. **Receive timing rests on assumed figures.** nextpnr gives the global clock network zero delay and
   writes only DEL_VALUE for DELAYG, so the receive budget uses the routed pad-to-DCCA delay, an
   assumed 25 ps DELAYG step and the assumed PHY window (doc/rgmii_timing.rst). All twelve receive
   DCCAs are now fixed and port 7's pad-to-DCCA route is locked at 0.574 ns (0.605 ns on grade 7),
   because its pad has no dedicated arc to a clock buffer. None of this has been measured on a board.
4. **CI does not run ecppack.** A bitstream needs the routed image, so CI packs the netlist onto the
   device's cells with nextpnr `--pack-only` and `make pack` runs ecppack and the bank 8 check
   outside CI.
5. **Gate-level smoke test limits.** It runs in Verilator, two-state and zero-delay, so it checks
   function only; Icarus could not elaborate the netlist with the block RAM model, so no four-state
   gate-level run exists. It takes about 23 minutes with synthesis and is not in CI. Its DP16KD
   model covers only the modes synthesis uses here and stops the run on any other.
6. **Walk-link-late replay shows the fault by timing only.** The replay holds 1,533 cells, but
   taking a cell does not rewrite its link, so a late read returns the old link and the outcome
   is the same; the planted late read fails only the replay's timing check (commit c049e5c).
   In the buffer fault list, close_after_pick_written is caught by a one- or two-cycle close that
   the FIFO reset never makes (it holds a close for at least five core cycles), so that fault is
   equivalent in the whole switch (commit 73c7215). The flow-table fault runner had failed to
   build any row from commit 75f8717 until c049e5c, so the 19 of 19 figure before it was stale.
7. **The R17 drop onset is reached only with a larger offset.** The model predicts the onset by
   stepping the flow through its buffer accounting (`make onset-table`, commit 651fe50). A
   +100 ppm sender into a -100 ppm switch has its first frame refused 0.981 s after the flow
   starts, with 574 cells queued, and the specification now gives that figure in place of its
   earlier 0.97 s and 572 cells. At the top level, `clock_offset_onset` runs the same flow with
   the reference 0.8 % slow. On the tree of commit 0b56ef3 (seed 1, 994 s) its first refusal came
   at frame 35,606 of the flow, inside the predicted 35,590 to 35,662, with no model error, and
   the planted `onset_factor` was caught (run record "Clock offset onset at the top level"). No
   run reaches the onset at ±100 ppm itself, which would take about ten hours.
8. **The queue limit counts an egress port's four queues together.** The specification
   ("Queue limits"), the RTL and the model limit the sum of a port's four queues, so frames of a
   congested low-priority queue can take the room that a higher-priority queue of the same port
   would need. A limit per queue would keep that room apart; it is not built.
9. **Top-level scenarios weaker than intended.** pulled_cable_back_to_back stops a port's clock
   in the cycle that the second cell of a pair takes its context from the write-back register,
   with the frame behind it already in the core, while every clock keeps its random offset
   (commits d91e8c6, a6d067b and 0b06ee8). The other ports' frames are placed one segmenter ring
   step apart, and three attempts on ports 3, 9 and 0, whose blocks lie a quarter or half a ring
   apart in phase, each stop their port. An attempt whose cells are not back to back is stopped
   in the frame behind them, and the run fails unless one attempt was back to back. Every lead
   of the first attempt (`+pair_offset`) from 0 to 15 byte times passed at seeds 1 to 5. The pair
   is still not back to back by construction: the range rests on the two fixed attempts not both
   meeting the ring step where a cell completes five cycles late, and a back-to-back stop leaves
   only 88 to 106 bytes of the frame behind on the pins, where 84 bytes were seen to lose that
   frame. No access can reach the core in its
   first cycle after a core soft reset, because the SPI write that ends the reset still holds the
   bus; core_reset_spi_release places the earliest read, 210 management cycles later, and the
   first-cycle case stays with the PLL unlock. No beat can be written in the first core cycle
   after a transmit FIFO release (tx_open is still low then), so that cycle is asserted empty
   rather than used (commit 0a51081).
10. **flow_fill only in `make release`.** flow_fill takes four to five hours (16,566 s in the
   reset run, 15,714 s in the release run and 14,295 s in the release 1.0 run, where it passed
   each time), so it runs only in `make release` (`make tb-fill`), never in CI. Its last run is
   the reset run's, on 2bc4c11, before the model's window for transmit resets changed; it has
   no transmit reset, and it was not run again.
11. **Coverage figures that understate.** The core register decoder shows 82.0 % of its lines:
   Verilator 5.046 counts no case item of the `decode` function that ends in `return`, although
   every access runs it (45 lines; a small test module shows the same). set_hash.sv shows 3 of 18
   lines because its two functions only compute constants at elaboration. The register bridge's
   path for a request that arrives while the previous acknowledge is still high is not hit
   (91.8 %).
12. **Address table command bound.** A command waits for a slot with no frame, and the
   specification's 58-cycle bound rests on an estimated wire-to-cell spread of about 250 ns, not a
   measured one. The unit scenario command_visit_wait (commit b32c016) drives the table at the
   worst case that bound allows, 24 frames in consecutive slots before and after a free slot, with
   the command given in that free slot while an aging visit starts there, and again with aging
   off. All 40 commands were issued in the next free slot and answered after 56 cycles, with the
   visit and without. The visit adds no slot, because a command is pending only from the cycle
   after `command_valid` and could not have used the slot that the visit takes. The planted fault
   visit_ahead_of_command is caught by it. A wait of one slot more (58 cycles) would still meet
   the bound and is caught only by the scenario's check of the issue slot. The scenario drives the
   table directly, not through the cell stream. Under traffic on all twelve ports
   (address_commands, commit 0a51081) the longest wait was 8 core cycles (10 at seeds 2 and 3)
   and the 64-cycle check never fired.
13. **Out-of-context margins.** The buffer and egress block now meets its 104 MHz target on
   grade 7 seeds 1 to 3 (117.07, 124.04 and 115.55 MHz) and grade 8 seeds 1 to 3 (126.84, 134.50
   and 136.37 MHz) with the static placer, which placed all 68 block RAMs on every seed
   (`make ooc-buffer`, commit c578382, runs/ooc-buffer-margin.md). Its worst grade 7 path is now
   the scheduler's own grant logic, about seven LUT levels from scheduler flops (8.65 ns on seed
   3). The link RAM's forwarding of a copy read that meets the count write of its cell, and the
   new forwarding from the registered copy of a write, are reached only by the top-level
   scenarios, and a chain-queue push that overtakes a read in flight passes the unit test and the
   CI list, so the chain queue's order is argued, not tested. The port arbiter's path back from
   its pick through the take into every port's segmenter flops is still one cycle across the die
   (6.20 to 7.48 ns out of context, runs/ooc-segmenter-margin.md). tx_port alone with every port
   on a pin (`make mac-timing`, RTL of 2bc4c11) meets its 166.7 MHz tx_clk target on grade 7 at
   182.45, 170.27 and 174.25 MHz (seeds 1 to 3, reset run and by hand), 2.2 % above it on seed
   2; the worst path of seed 1 runs from the FIFO's reset handshake through three LUTs into the
   synchronous reset of the head registers (5.48 ns, 4.04 ns of it routing). The address table and forwarding unit meets 104 MHz on grade 7 seed 3
   by 0.26 MHz (104.26 MHz on the netlist of 11778e0, runs/release-1.1.md): the address table's
   learn stage decides a refusal and adds it to the 32-bit refused count in the same cycle, and
   that path is the worst of seeds 1 and 3. `make ooc-fwd` in the release runs grade 8 only;
   these grade 7 figures come from the command of `make ooc-address` (both grades, one seed
   each), run by hand on the release's netlist at seeds 1 to 3.
14. **Estimates.** The whole image takes 58,095 logic cells (69.5 %) and 45,087 flip-flops after
   packing, 42,191 LUT4 from synthesis and 165 DP16KD (79 %) on the netlist of 2bc4c11 (reset
   run), against 57,813, 44,509 and 41,909 in release 1.1 (netlist of 20591f0 and 11778e0), 57,265,
   44,451 and 41,823 at 2300830 before GRE, and 56,857, 43,399 and 41,607 at b8a4502, before the
   register stages and side registers. These stand against the
   requirements' 55,300 LUTs (66 %) and 136 DP16KD (the specification's 169). Of the logic cells,
   the rest beyond the LUT4 are the halves of 3,432 carry cells, the LUTs of 1,091 LUT RAMs and
   cells that nextpnr adds in packing (20591f0). The transmit ports' write stages take 3,216 of the
   flip-flops. The address table takes 32 DP16KD (estimate 16), because its 4,096 entries sit in
   8,192 slots of two hash tables. Address table and forwarding take 6,962 LUT4 (estimate
   3,500), the flow table 2,935 with 30 DP16KD and 23 LUT RAMs (4,500 and 32), the segmenter and
   arbiter 4,367 LUT4 and 8 DP16KD at 2a619ca (4,500); its landing registers then added 1,352
   LUT4 and took 2,498 flip-flops out of the whole image's synthesis (commit b5bf6b5). Each is
   what the design needs; none was padded or cut.
15. **Bank 8 release.** The packed bitstream leaves the slave SPI, master SPI and slave parallel
   ports disabled and the five pins as plain I/O (runs/floorplan-grade8.md), but the Trellis
   encodings behind that were found by experiment there, and no board has confirmed it. The
   check prints each pin's decoded I/O setting but passes on any, and does not compare it with
   the pin table. For irq_n it prints BIDIR_LVCMOS18 where nextpnr wrote OUTPUT_LVCMOS33: in the
   database that tile's bits for BIDIR_LVCMOS18 are a subset of those for OUTPUT_LVCMOS33, so the
   decoded name cannot tell them apart (release run, runs/release-1.1.md).
16. **Assumed board figures.** The PHY reset pulse (41 us at power-on), the PHY addresses 0 to 11,
   the MMD access registers and the PHY timing window are assumed, and a management reset also
   resets the PHYs.
17. **Duplicated logic.** buffer_egress repeats the wiring of switch_core for the out-of-context
   runs of the buffer and egress block, the Gray encode and decode functions stand in both
   asynchronous FIFOs, and the clock monitor's status toggle is left unconnected because the
   register decoder keeps its own change toggle for PORT_CLOCK_STATUS. placed_paths.py repeats floorplan.py's
   iterator helper, because each runs as a script inside nextpnr and they share no module.
   ram_1r1w's two memory templates repeat the write and registered read of ram_1r1w_dual_clock
   and statistics_ram, each with its own attributes. tb/unit/mac/state_codes.sh repeats the
   commands of scripts/flow/synth.tcl in its marking run, and fails when the two netlists differ. The parse engine unit test writes each
   directed GRE case as its own case block of the same few calls, where a table of positions
   and expected fields would serve. parse_engine.sv writes the condition that a needed byte lies
   past the frame's end or the window (`candidate && beyond || tunnel_candidate &&
   tunnel_beyond`) twice, once for FLAG_MALFORMED and once for FLAG_L4_OUTSIDE, where one signal
   could serve both; and it shifts the header select by one or two words twice, in stage 14 for
   the key select and in stage 15 for the key position, which is wiring only. Both were left so
   that the parse engine of release 1.1 is the one whose out-of-context and whole-image figures
   are recorded.
18. **Clock monitor return after a rate change.** A window that straddles a change can still count
   as good, so a port can return up to about 100 cycles before two full windows (still more than
   100 us of steady clock). A stopped clock sets both the lost and the off-rate bit.
19. **Segmenter gaps, closed at 8c12ff5.** The scenario second_step keeps two cells of a port
   waiting while a full cell and a one-word last cell complete in flight, and it catches
   admission_one_word_late, so the segmenter's planted faults are 38 of 38 caught at 8c12ff5. The
   FIFO model counts a word read in the cycle of a one-cycle close as unread, because it arrives
   in the first abort cycle and is dropped (52b3dfb). After a core reset only the ports that were
   given a frame must read (c2d9a21). All eleven scenarios pass at the default seed and at seeds
   1 to 20. aborts and core_reset also pass at those seeds on the LUT RAM design of 9246f66,
   with the testbench less its second-step count. The seed sweep is not a make target, and the
   testbench's second-step count reads seven of the segmenter's internal signals by name.
20. **Parts without a Murphi model.** The Murphi models were rerun on the tree of 31e28c3 with
   the same results (runs/murphi-models.md), but the segmenter's group registers, the buffer's
   look-ahead, the transmit port's write stage and the register stages added to the buffer, the
   egress scheduler and the port arbiter for core_clk margin have no model. `make model` passed in
   the release run with the same models.
21. **Flow table commands above the frame-end bound.** A lookup takes two read cycles, so the
   64-cycle command answer holds only while parse results keep to the specification's bound
   (24 in any 50 cycles). The unit scenario `interleave` sends lookups two cycles apart with a
   gap of three one time in sixteen, beyond that bound; it answered 350 commands with the slowest
   after 65 cycles and fails. It stays in flow-test as a known miss, and flow-test fails if it
   ever passes. The earlier flow table, which read both tables at once, passed it.
   `interleave_bound` drives the same commands with lookups inside the bound and passes (slowest
   answers 54 and 56 cycles). `command_worst_wait` (commit 32616ab) builds the longest wait the
   bound allows, 24 lookups two cycles apart over the whole wait, and its 40 commands answered
   after 56 cycles and its read slots after 62, one cycle inside the derived c + 57 and c + 63.
   That no traffic waits longer is argued in the Testbench section of the flow table unit notes,
   not searched for exhaustively.
   The rule that a waiting command's early lookups answer as the command will leave the table has
   three planted faults, all caught. Whether abort cells keep to the frame-end bound is not
   derived.
22. **Crossing check rests on nextpnr's clock of a net.** crossing_report.py judges each net by
   the clock that nextpnr's report gives it, and a LUT net fed from two clocks is given one of
   them. On the images of 62baccc the management bridge's read-data multiplexer was given core_clk
   where earlier images had mgmt_clk, so that crossing (held under the acknowledge handshake) had
   never been classed. The bridge's capture registers are now classed as handshake-held
   (runs/pnr-stall-fix.md), but a crossing through logic whose last net is named after the
   capturing clock is still not seen.
23. **Bring-up scenario limits.** `bring_up` follows the Bring-up section of the switch interface
   over SPI for PHYs 0 and 11 only. The MDIO PHY model has no link state, so the testbench starts
   port 11's clock when its set-up ends. It does not use PHY_CONTROL, flow commands other than
   insert, a refused insert, interrupt bits 0, 2, 3 and 4, the optional steps after a lost clock
   or the restarts, and it leaves SWITCH_CONFIG, AGING_TIME and PORT_PCP_MAP at their reset
   values. It compares FT_RESULT after each insert with a fixed value. The receive-port hold that
   bring-up sets through SOFT_RESET is seen in no register, so the microcontroller can only wait
   out its bound, and it must be written within 105 us of the core leaving reset, which holds at
   the specified 3 MHz SPI clock (about 76 us at worst).
24. **Top-level list at seeds other than 1.** CI runs the top-level list at seed 1 only. Until
   commit ce52a22 every scenario stopped at the first core_clk edge at seeds 2, 5 and 6, because
   the reset_copy flops had no initial value in simulation and a reset that is high at power-up
   has no edge. `make tb-ci-seeds` runs the list at seeds 2 to 5. At seeds 7 and 8 the smoke
   scenario stops at 1.34 us on the buffer manager's assertion that a copy read returned next
   cell 0, and at seeds 9 and 10 it reports `irq_n` low with every interrupt disabled at 0 us.
   The smoke scenario fails the same way at each of these seeds on the tree of d44af34, whose
   RTL is that of release 1.1, so the failures predate the present resets. They have not been
   looked into.
25. **Path walk and nextpnr differed on the release 1.0 images.** On seed 1 of the release 1.0 run,
   `make paths` gives a worst core_clk path of 11.13 ns on grade 7 and 9.27 ns on grade 8, where
   nextpnr reports 11.23 and 9.88 ns on another path (`low_tag` into `cell_count`, which the walk
   puts at 10.89 ns on grade 7). On the images of b8a4502 the two agreed within 0.05 ns. The
   difference has not been looked into, so the walk's context-loop figure (8.88 and 8.61 ns) may
   be low by as much. On seed 1 of the release run (and of the GRE run, whose images are the
   same) the walk and nextpnr give the same worst path on both grades (11.55 ns on grade 7,
   10.10 ns on grade 8, from nextpnr's 86.59 and 98.99 MHz), which does not explain the earlier
   difference.
26. **GRE limits and untested points.** The parse engine checks the version and the R bit of a
   GRE header and not its other reserved bits (the strict source route bit, the recursion
   control and the rest of the reserved field), so a header with any of them set is recognised;
   the specification says nothing of them. Flow entries written for protocol 47 before GRE no
   longer hit a recognised tunnel frame; the specification and the switch interface state it,
   and no test covers such an entry. flow_tunnel reads three tunnel entries back by slot through
   FT_COMMAND and deletes one from the registers the read filled, and a tunnel bit dropped from
   the read-back was caught by it in a throw-away copy (commit 942325a). Its expected register
   values are written out from the register map, because the model carries out no read slot
   (after operation 4 its FT_RESULT reads zero and its key and action registers keep their
   values) and compares
   FT_RESULT bits 1:0 only, so the slot field after a lookup or delete is never checked. At the
   top level a port's next cell is not forced to come two cycles behind, so a GRE key taken from
   that cell at its closest is tested only in the parse engine unit test, whose directed GRE
   frames run alone on one port with cells two cycles apart; line_rate_full sends keys in the
   next cell on all twelve ports at line rate, but does not place a port's cells two cycles
   apart.
27. **Reset crossing check limits.** `make reset-check` fails a crossing only into a flop under
   a reset (at its reset pin or folded by synthesis into its next-state logic). It lists the
   crossings into registers without any reset (1,892 on the netlist of 2bc4c11: grouped by
   name, not each read, they are data and list registers that their own logic loads before
   use, count events and statistics samples that a reset must not move, and the reset
   handshake's and reset copies' own flops) without failing them, it does
   not follow block RAM write ports, and it finds the reset tree by the names of the reset
   bridges and synchronizers and by the shape of a reset chain, so a reset made some other way
   would be taken as a request of its own.
28. **One-hot state registers elsewhere.** Synthesis recodes twenty other state registers
   one-hot (the twelve receive MACs, the core register decoder, both bridge sides, the flow
   table's command state and the statistics sweeps), and for each the all-zero code has no way
   out. `make reset-check` finds no reset crossing into any of them, so only an upset could put
   one there; none has the transmit MAC's recovery. That recovery is not whole either: of the
   16 codes of the MAC's four state flops, 0011, 0110 and 0111 shift the head beat by a byte
   before the register clears on the next edge, so the waiting frame leaves a byte short and
   the partner drops it on its FCS (`make mac-state-codes` keeps them as known misses and fails
   if they pass).
29. **Transmit reset on a lost lock.** The raw PLL lock output asserts the transmit reset at
   once, because tx_clk is then in doubt, and each port takes it through a single flop
   (`tx_reset_copy`) into its synchronous reset. Only the soft reset and the filtered lock pass
   the two-flop synchronizer.
30. **Transmit reset tests.** tb_tx_port places each timed transmit reset from a table of the
   latency it measures at each phase of tx_clk against core_clk, which relies on the
   testbench's fixed clock periods, and it forces the MAC's state codes at one moment only (the
   gap after a frame) with bounds that have no slack. tb_clock_reset requests the transmit
   reset at a falling edge only, so the fourth-edge assertion and sixth-edge release are never
   seen. In `tx_reset_counters` a reset can land on every fifth tx_clk edge only, so a reset at
   a frame's last byte waits for a frame that allows it; the outcome is fixed for a seed, and a
   seed could run out of tries (an earlier version of the scenario failed so at seed 4). The planted
   fault shift_on_last_byte is caught only by an assertion inside tx_fifo.sv, not by the
   testbench's own checks. The reference model takes a frame first picked up to seven core cycles after a
   transmit reset as lost: six was seen (reset_tx_alone at seed 4 on 2bc4c11, which failed with
   the earlier window of four), and the seventh, for a reset edge that shares a time step with a
   core edge, is argued from the RTL and not seen.
31. **FIFO reset handshake misses.** Two faults of `fifo_reset` are kept as known misses
   (design review rows R4 and R5). When a side's request is sampled one edge late and the
   cleared pointer is not, the other side's third pointer stage takes that pointer on the edge
   before its reset; the side has closed by then and every use of the stage is gated by open or
   registered again under the reset, which is argued from the RTL and not simulated on the two
   FIFOs. When a request starts again within a cycle of the previous hold ending, ends again
   within a few cycles and five first samples resolve late, a side can be open for up to five
   edges while the other is back in reset; the beats written then are kept. Every reset source
   holds its request for microseconds except a glitch of the raw PLL lock, so only such a glitch
   can cause this second case. `make fifo-reset-test` (in CI) passes while exactly
   these checks fail and fails if either stops failing, and the Murphi model must find the
   second. Either mend needs another layout: a fourth pointer stage, and a hold that waits for
   the other side's gap to be seen.
