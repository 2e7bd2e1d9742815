# Buffer and egress block: core_clk margin out of context

The buffer and egress block now meets 104 MHz out of context with at least 11 % to spare on
grade 7 seeds 1 to 3 and 22 % on grade 8 seeds 1 to 3 (`make -j3 -f rtl/core/buffer.mk
ooc-buffer`, RTL of commit c578382). No path from a per-port queue flop reaches the
scheduler's grant in one cycle, and the consume stage of the read counts and the prefetch of
the frame-number list no longer appear near the top of the worst paths.

## Cause

In the complete image of b8a4502 the worst core_clk path on three of six routed seeds ran from
the egress `queue_ready` flop of one port, placed with that port's queue logic, through the
round-robin priority logic into the scheduler's `grant` (12.45 ns on grade 7 seed 3). The
buffer's `count_consume` into `write_word` was the worst path of grade 7 seed 1 (10.62 ns). Out
of context, the baseline (commit 50a50f4, whose buffer and egress RTL is that of 0472276,
HeAP placer) showed the same kinds of path. We walked the routed images with the path walk
that `make paths` runs, from a copy that takes the block RAM clock-to-output as 5.05 ns on
grade 7 (the figure nextpnr reports) in place of the script's guess, and listed the worst
path into each named endpoint:

| Endpoint, grade 7 | Seed 1 | Seed 2 | Seed 3 | Start of the worst path |
|---|---|---|---|---|
| scheduler `grant` | 8.70 ns | 8.54 ns | 8.11 ns | egress `queue_ready` |
| `write_word` | 7.24 ns | 7.32 ns | 7.52 ns | `write_cell`, `count_consume`, `write_valid` |
| prefetch `held_value` | 9.05 ns | 9.59 ns | 8.55 ns | chain queue RAM, frame-number list RAM |

Three causes stood out:

- The grant had a long wire from every port's queue logic in front of about seven LUT levels.
- Each free list and the chain queue took the RAM word, with its 5.05 ns clock-to-output,
  straight into the prefetch select. Seed 2's frame-number list RAM sat at the die corner:

```
clk-to-q  5.05  5.05 Source egress_queues.frame_list.list_ram.g_undefined.storage.0.0.DOB2
routing   3.63  8.67 Net egress_queues.frame_list.next_value_LUT4_Z_3_C_LUT4_Z_C[0] (69,70) -> (48,35)
setup     0.00  9.58 Source egress_queues.frame_list.held_value_TRELLIS_FF_Q_13.DI
```

- The consume stage compared its cell with the write stage's, an 11-bit compare ahead of the
  increment. Copy reads are issued in the first cycle of a slot only, so the two stages never
  hold reads together and the compare never selected anything.

Once these were fixed, the next worst paths were the link RAM into the scheduler's per-port
`next_cell` (grade 7 seed 3, 9.08 ns before) and the scheduler's cell select through the
issue-stage forwarding compare into `count_returned` (9.19 ns on seed 1 after the first step).

## Fix

- The queues set `queue_ready` a cycle ahead from a total frame count per port, the link and
  the dequeue of the cycle, and the scheduler registers it (`frames_waiting`). The grant sees
  exactly what it saw before, so the scheduler rules and strict priority are unchanged. The
  argument is in the switch core specification, section "Transmit FIFO and underrun".
- The free lists and the chain queue register the RAM word before the prefetch and issue a
  read while the prefetch and the reads on their way hold at most two entries. An exhaustive
  walk of the prefetch states, by a short script kept outside the tree, found no state in
  which a pop two cycles after the last one finds the prefetch empty while entries are held,
  for the old prefetch and the new one. A simulation check now flags such a state.
- The consume stage drops its compare. A register copy of the count write takes over the
  forwarding into reads issued beside it and the link RAM collision compare, one cycle later.
- The scheduler registers the next cell returned by each copy read and uses only that copy.
- `d2_kept` is registered from the kept ports without the OR over all of them, which it did
  not need, because a frame that keeps no port has an empty mask either way.
- The static placer now places all 68 block RAMs on every seed of both grades, so buffer.mk
  uses it, one thread per run, and BUFFER_SEEDS holds seeds 1 to 3.

Synthesis went from 9,697 to 9,632 LUT4 and from 7,272 to 7,476 flip-flops, with 68 DP16KD as
before.

## Results

| Grade, seed | Before (50a50f4, HeAP) | After, HeAP (27e898b) | After, static (c578382) | Worst path after, static |
|---|---|---|---|---|
| 7, 1 | 109.47 MHz | 114.60 MHz | 117.07 MHz | `queue_cells` through the kept compares into `d2_queued`, 8.54 ns |
| 7, 2 | 104.36 MHz | 112.51 MHz | 124.04 MHz | a port's queue count into its next-frame link RAM address, 8.06 ns |
| 7, 3 | 110.08 MHz | 109.75 MHz | 115.55 MHz | scheduler `blocked` through the priority logic into `grant`, 8.65 ns |
| 8, 1 | 125.23 MHz | 132.19 MHz | 126.84 MHz | chain queue `entries` into its `stored` count, 7.88 ns |
| 8, 2 | 131.41 MHz | 131.25 MHz | 134.50 MHz | `cell_room` through the kept compares into `d2_queued`, 7.43 ns |
| 8, 3 | 128.65 MHz | 130.57 MHz | 136.37 MHz | ECC syndrome into `word_fixed`, 7.33 ns |

The worst paths before were, in order: `queue_cells` into `d2_kept` (9.13 ns), the frame-number
list RAM into the prefetch (9.58 ns), the link RAM into `next_cell` (9.08 ns), `queue_cells` into
`d2_kept` (7.99 ns), the cell list RAM into the prefetch (7.61 ns) and the link RAM into
`next_cell` (7.77 ns). Grade 8 seed 3 before comes from our run of the make rule's commands on
50a50f4. Every other before figure repeats the run record "Every unit out of context on grade 7
and grade 8", section "Buffer and egress look-ahead", and our runs reproduced each of them
exactly.

The same endpoints after the fix, on the static placements:

| Endpoint, grade 7 | Seed 1 | Seed 2 | Seed 3 | Start of the worst path |
|---|---|---|---|---|
| scheduler `grant` | 8.19 ns | 8.04 ns | 8.65 ns | scheduler `busy`, `credit`, `blocked` |
| `write_word` | 5.31 ns | 5.31 ns | 5.11 ns | `consume_word`, `count_consume` |
| prefetch `held_value` | 7.37 ns | 6.69 ns | 7.22 ns | the list's `stored` count |

Neither `frames_waiting` nor `read_word` is among the ten worst paths into its endpoints. The
worst new register is `returned_next`, 6.98 ns from the link RAM on seed 1.

## Tests

- `make -f rtl/core/buffer.mk buffer-test`: 405 and 65 passed.
- `make -f rtl/core/buffer.mk buffer-mutants`: 14 of 14 faults caught. No row's line moved.
- `make lint`: passed with no warning.
- `make tb-build`, then `tb/run_cases.sh` with tests/cases/tb_ci.list, 3 jobs: 87 passed.
- Faults planted in copies of the tree, each run against the full buffer unit test: a ready
  flag that ignores the dequeue, a free list and a chain queue that read only into an empty
  prefetch, and a write stage moved to the consume stage's cycle each stop the test at their
  new simulation check. Taking out the `returned_next` bypass fails 50 of 405 checks.
- Three planted faults pass the buffer unit test and were run against 13 rows of the CI list:
  without the forwarding from the copy of the write, broadcast_read_count fails; without the
  link RAM collision, every row stops at the copy-read check; a chain queue push that overtakes
  a read at the RAM output passes all 13 rows.

## Not checked

- The whole image was not placed or routed with this RTL, so the 12.45 ns grade 7 path is not
  yet shown to be gone there. The grant still has about seven LUT levels of its own, and it is
  the worst path of grade 7 seed 3 out of context, now from scheduler flops only.
- The order of the chain queue is not checked by any test. A reordering push passed both the
  unit test and the 13 CI rows. Order does not affect cell ownership, but the chain bound in
  "Buffer accounting" assumes it.
- The buffer unit test does not reach the forwarding from the copy of the write or the link RAM
  collision. Only the top-level scenarios do.
- The Murphi pipeline model still compares the write-back with the read stage. We argued that
  the compare one stage later against a copy of the write is equivalent and did not rerun
  `make model`.
- The full-length list, the coverage run and the four-state run were not run. Hold was not
  analysed.
