# Segmenter and arbiter: ready flags registered ahead of the round robin

The arbiter now picks from a registered copy of the twelve `cell_ready` flags, so no flop of
a segmenter port reaches the arbiter's decision through the round robin in one cycle. The
RTL is that of commit 363fb6d, and the "before" figures are from commit 50a50f4.

## Cause

In the complete image of commit b8a4502 one of the paths that limit core_clk on grade 7 ran
from a port's `ready` flop in the segmenter into the arbiter, 10.28 ns on seed 2 (run record
"Whole image on both grades: transmit port write stage", section Results). The per-port
logic of the segmenter is fed by the twelve receive FIFOs around the die, so a port's `ready`
flop can end up far from the arbiter. We did not look at where that image placed them. The
arbiter took the twelve flags straight into the round robin, and the pick went on into
`last_port`, `announce_port` and back to every port's `waiting`, `ready` and `head_buffer`
through `taken`. So one cycle held a route across the die, the round robin and, on the way
back, a second route.

The round robin itself was deep. Out of context, the routed image of `make segmenter-seeds`
on 50a50f4 has the path through seven LUTs of pick and `taken` logic, with 5.62 ns of
routing:

```
7.53 ns  segmenter.g_port[2].ready_TRELLIS_FF_Q -> arbiter.last_port_TRELLIS_FF_Q_3.DI
     1.04 ns wire to segmenter.g_port[2].ready_LUT4_B.B
     0.20 ns wire to arbiter.pick_LUT4_Z_C_LUT4_Z.D
     1.07 ns wire to arbiter.pick_LUT4_Z_1_C_LUT4_C_Z_LUT4_Z_1_D_LUT4_Z.D
     0.38 ns wire to arbiter.pick_LUT4_Z_1_C_LUT4_C_Z_LUT4_Z_1_D_LUT4_D.D
     1.01 ns wire to arbiter.pick_LUT4_Z_3.B
     1.23 ns wire to segmenter.g_port[2].taken_LUT4_Z.D
     0.57 ns wire to segmenter.g_port[7].taken_LUT4_Z_C_LUT4_Z_1_D_LUT4_B_Z_LUT4_Z_6.C
     0.12 ns wire to arbiter.last_port_TRELLIS_FF_Q_3.DI
```

(grade 7 seed 2, listed by a local copy of the flow's placed-path script whose starts were
limited to the segmenter's `ready` flops; that copy is not committed). Yosys also recoded `last_port` as a one-hot state machine of
twelve flops. A first version with only the register added, run by hand with the same
options and not committed, kept the priority loop over the twelve flags. That loop mapped to
a chain of eight LUTs, and grade 7 seed 2 fell to 113.83 MHz on a path from the new copy
through the chain into a port's `waiting`.

## Fix

- The arbiter registers `cell_ready` (`ready_seen`) and, in the same register stage, the
  flags ANDed with the mask of the ports after the last one served (`ready_later`). The mask
  is a flop (`later_ports`) that replaces `last_port`. It changes only on a take, and no pick
  can follow a take in the next cycle, so the mask that meets the flags is the one of the
  pick that uses them.
- The pick is put together from three groups of four ports (any flag and lowest member per
  group, then the first group), instead of a priority loop.
- The take still reaches the segmenter in the cycle of its pick. The taken port's flag is
  updated at the end of that cycle and copied at the end of the next, which is the earliest
  next pick, so no cell is taken twice and a port can follow itself in the very next slot.
- Every cell reaches its pick one cycle later. The specification (section Cell stream) gives
  the argument that this costs no slot, and section Buffers and FIFOs now gives 320 ns for the
  longest wait of a full cell and 627 ns for the second cell of a 65-byte frame, against the
  672 ns that the next frame's first cell needs.
- A simulation check in the segmenter fails on a take of a port with no complete cell.

## Results

`make segmenter-seeds`, five one-thread nextpnr-ecp5 runs at 104 MHz from one netlist
(synth_ecp5 -nowidelut). The "before" column is the same target run in a copy of the tree
with the two RTL files of 50a50f4.

| Grade, seed | Fmax before | Fmax after | Worst path after |
|---|---|---|---|
| 7, 1 | 132.03 MHz | 132.73 MHz | `announce_port` to a lane block RAM's read address, 7.53 ns |
| 7, 2 | 122.79 MHz | 133.71 MHz | `ready_later` through the pick and `taken` to a port's `waiting`, 7.48 ns |
| 7, 3 | 124.39 MHz | 137.80 MHz | `announce_port` to a lane block RAM's read address, 7.26 ns |
| 8, 1 | 142.80 MHz | 144.30 MHz | `ready_later` through the pick and `taken` to a port's `waiting`, 6.93 ns |
| 8, 2 | 144.15 MHz | 161.34 MHz | a port's `requested` to its `zero_used` enable, 6.20 ns |

```
grade7-seed2: exit 0, Info: Max frequency for clock 'clk': 133.71 MHz (PASS at 104.00 MHz)
0 of 5 runs missed 104 MHz
```

The worst paths before were `last_port` into a port's `waiting` (7, 1), `announce_port` into
a lane read address (7, 2 and 8, 2) and a port's `phase_away` into its `reads_in_flight`
(7, 3 and 8, 1). The same routed images, walked with the flow's placed-path script, give the
paths that this change is about:

| Grade, seed | `ready` into the arbiter's decision, before | after | `ready` into the copy, after | arbiter into a port's `ready`, `waiting` or `head_buffer`, before | after |
|---|---|---|---|---|---|
| 7, 1 | 7.23 ns | no path | 2.04 ns | 7.57 ns | 7.30 ns |
| 7, 2 | 7.53 ns | no path | 2.58 ns | 7.95 ns | 7.48 ns |
| 7, 3 | 7.46 ns | no path | 2.15 ns | 7.86 ns | 7.08 ns |
| 8, 1 | 6.72 ns | no path | 2.13 ns | 6.71 ns | 6.93 ns |
| 8, 2 | 6.39 ns | no path | 1.96 ns | 6.27 ns | 6.20 ns |

Yosys counts 4,255 flip-flops against 4,232, and nextpnr packs the pair into 6,001 logic
cells against 6,047.

Tests of 363fb6d and its follow-up commits (after 363fb6d only a comment of the RTL changed):

| Check | Result |
|---|---|
| Segmenter unit tests, default seed and `+seed=1` to `+seed=5` | 66 of 66 passed |
| Planted faults of the segmenter list | 38 of 38 caught, one further fault equivalent (below) |
| `make lint`, `make -f rtl/core/fwd.mk fwd-test` | passed, 27 of 27 tests |
| `make tb-build`, then the CI list with 3 jobs | 87 of 87 rows passed |
| `make segmenter-seeds` | 5 of 5 runs at 104 MHz or more |

Against 50a50f4 at the default seed every unit scenario delivers the same cells and peak
FIFO levels (17 words at line rate with 65-byte frames) and drains one cycle later (78
cycles for line_rate_65). core_reset delivers 33,069 cells against 33,071, because a reset
now finds more cells in flight. The same-port back-to-back cells of alignments fell from
1,214 to 347. We take the cause to be the second cell of a 65-byte frame, which completes
32 ns after the first and now misses the next slot more often because it is flagged a cycle
late, but this was not traced. back_to_back still gives 583.

`segmenter-seeds` was seen to fail twice: with an unknown grade (`SEGMENTER_RUNS=grade9-seed1`,
"exit 125, no figure") and in a copy of the tree whose rule asked nextpnr for 170 MHz ("exit 1,
ERROR: Max frequency for clock 'clk': 132.73 MHz (FAIL at 170.00 MHz)").

## Planted faults

- `ready_before_write` raises the ready flag and the occupied bit a cycle early. With the
  copy in the arbiter the read still comes in the cycle after the last word is written, so
  the fault is equivalent. Its planted copy passed all eleven scenarios at the default seed
  and seeds 1 and 2 (33 runs) without the lane check firing. It stays in the list as a
  comment with that reason and is not run.
- `round_robin_mask_dropped` was added in its place. It drops the mask, which turns the round
  robin into a fixed priority, and only second_step catches it (port 11's FIFO overflows).
  line_rate_65, overspeed_65, line_rate_64, line_rate_1518, mixed, backlog, back_to_back,
  aborts, core_reset and alignments all passed with it.
- `no_same_port_repeat` and `slot_left_idle` followed `last_port` to `later_ports`. The
  second tests the parity of `later_ports`, which equals `last_port[0]`.

## Not checked

- The complete image was not placed and routed again, so the 10.28 ns whole-image path has
  no "after" figure. The out-of-context runs leave the ports unplaced and do not spread the
  per-port logic as the receive FIFOs do.
- The path back from the arbiter still runs from its copy through the pick and `taken` into
  every port's `waiting`, `ready` and `head_buffer` in one cycle, 6.2 to 7.5 ns here. In the
  whole image it crosses the die once, where the old path crossed it twice.
- No scenario checks the round-robin order or the wait bounds of the specification directly.
  A fixed priority is caught only through an overflow in second_step.
