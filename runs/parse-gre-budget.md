# Parse engine with GRE: size and timing against the release 1.0 build

GRE recognition may take the parse engine at most a tenth above its own build at the release
1.0 commit (run record "Parse engine and flow table alone at the release 1.0 commit"), in
each of nextpnr's LUT4 count, flip-flops and DP16KD. The engine with GRE at commit 878be1f
is within all three and meets 104 MHz on both grades and three seeds. Both were built with
`make ooc-parse-seeds SPEED=8` and `SPEED=7` (Yosys `synth_ecp5 -nowidelut`, nextpnr
`--out-of-context --placer static --freq 104`).

## Where the size goes

The header and key need four bytes each at any word of the cell that starts 2 bytes past a
multiple of 4. The release 1.0 engine kept only the nine slot words of the frame's phase up to
the field merge, plus an IPv4 L4 word picked in stage 6 by an 18-way multiplexer. A GRE key
without C lies in the other phase's word of the same slot, so the merge needs all eighteen
words. We keep them in LUT RAM from stage 6, drop the stage 6 IPv4 multiplexer and its word
from the delay line, and take both the L4 word and the key from one 18-way multiplexer, in
stages 14 and 15. A second multiplexer would have cost about 400 LUT4 more than the budget
leaves. The GRE state of the field word takes 13 bits, and it fits the six DP16KD of the field
bank because `ip_protocol` holds the high byte of the GRE protocol type while the protocol is
known to be 47.

| | Release 1.0 (22792b2) | GRE (878be1f) | Change | Budget |
|---|---|---|---|---|
| nextpnr LUT4 (TRELLIS_COMB) | 6,691 | 7,259 | +568 (+8.5 %) | 7,360 |
| Flip-flops | 5,857 | 5,925 | +68 (+1.2 %) | 6,442 |
| DP16KD | 9 | 9 | 0 | 9 |
| Yosys LUT4 | 5,017 | 5,125 | +108 | |
| CCU2C | 289 | 328 | +39 | |
| TRELLIS_DPR16X4 | 131 | 192 | +61 | |

Most of the LUT4 increase is LUT RAM: each TRELLIS_DPR16X4 counts as six in nextpnr's figure,
so the 61 added ones make 366 of the 568. The budget leaves 101 LUT4.

## Timing

| Build | Grade 8, seeds 1 / 2 / 3 | Grade 7, seeds 1 / 2 / 3 |
|---|---|---|
| Release 1.0 (22792b2) | 129.67 / 129.99 / 127.78 MHz | 108.23 / 108.94 / 106.77 MHz |
| window words and shared multiplexer, selects decoded in stage 14 (first GRE build) | 105.90 / 97.65 / 109.39 MHz | run, but its logs were overwritten before the figures were taken |
| selects registered in stage 13 (5cf0702) | 120.82 / 120.08 / 117.01 MHz | 108.25 / 101.87 / 107.02 MHz |
| limits in one subtraction (1645749) | 119.95 / 118.25 / 124.18 MHz | 107.94 / 100.78 / 110.46 MHz |
| extension targets in stage 6 (e04cc5b) | 120.44 / 126.26 / 124.84 MHz | 109.39 / 105.37 / 110.51 MHz |
| no header select for the slot-8 entry (878be1f) | 127.34 / 127.18 / 126.79 MHz | 105.32 / 110.64 / 107.49 MHz |

The first GRE build decoded the word select in stage 14 from `merge_exit`, and its worst path
ran from there through the select and the multiplexer into the stage 15 result, because the
key's use of the same multiplexer made that a single-cycle path (9.44 and 10.24 ns on grade 8
seeds 1 and 2).
The selects are now formed in stage 13 beside the exit state, from the loop's own registers,
and are registered. Each is zero without a cell in its stage, so they are combined with an OR.

Two paths of the release 1.0 engine then became the worst on grade 7:

```
5cf0702 grade 7 seed 2   9.82 ns  info_pipe -> exit_length -> exit_limit -> merge_limit_pair
1645749 grade 7 seed 2   9.92 ns  slot_words_7 -> walk table decode (two carry chains) -> stage_steps
```

The frame length is now formed in stage 12 and each L4 limit in one subtraction in stage 13.
The slot that an extension header points to (slot + 1 + its length) is added up in stage 6,
where the slot words have slack, so the decode adds only the cell's base. The worst path of
e04cc5b on grade 7 (seed 2, 9.49 ns) ran from the registered header select through the word
multiplexer into the result register.

The header select of 878be1f drops the branch for a walk entered at slot 8 of a last cell,
whose final header always lies past that cell. A drawn planted fault in that branch could not
be caught, which is how it was found. Grade 8 is now within 2 % of release 1.0. Its worst path
on grade 7 (seed 1, 9.49 ns) runs from the carry bank's DP16KD read data (4.85 ns clock to
output) through the stage 6 target adder into `slot_targets_7`, so the margin there is 1.3 %.

## Flow table

The flow key gained the tunnel bit and the drop became a replacement mask of zero, so the flow
table was built alone again, at commit 20591f0 (the merge of GRE, whose flow table RTL is that
of bdff9da), with `make ooc-flow FLOW_PNR_SEED=n` for seeds 1 to 3, the way its release 1.0
figures were made. nextpnr's LUT4 count was the same on all six runs.

| | Release 1.0 (22792b2) | GRE (20591f0) | Change |
|---|---|---|---|
| nextpnr LUT4 (TRELLIS_COMB) | 3,228 | 3,277 | +49 (+1.5 %) |
| Flip-flops | 2,816 | 2,805 | -11 |
| DP16KD | 30 | 30 | 0 |
| Yosys LUT4 | 2,924 | 2,973 | +49 |
| CCU2C | 62 | 62 | 0 |
| TRELLIS_DPR16X4 | 23 | 23 | 0 |
| Grade 8, seeds 1 / 2 / 3 | 157.46 / 156.25 / 160.31 MHz | 154.73 / 161.68 / 159.24 MHz | |
| Grade 7, seeds 1 / 2 / 3 | 129.07 / 126.42 / 133.16 MHz | 139.92 / 137.10 / 135.57 MHz | |

The entry stays 90 bits, so the table keeps its 30 DP16KD. In the RTL the action lost its drop bit (and
the table its `flow_drop` output) while the key gained the tunnel bit; the net change is 11
flip-flops fewer. Which registers Yosys kept or merged was not traced.

## Not run

The whole image with GRE has not been placed and routed yet, so the context loop's figure in
the image on both grades is still that of release 1.0.
