# Parse engine and flow table alone at the release 1.0 commit

These are the reference figures for the tunnel header that follows release 1.0. The parse
engine may grow by a tenth at most in each of nextpnr's LUT4 count, its flip-flops and its
DP16KD, measured the same way. The flow table's key and action change with the tunnel too, so
its own figures are recorded beside it.

Both units were built from commit 22792b2 with `make ooc-parse-seeds SPEED=8`, `make
ooc-parse-seeds SPEED=7` and `make ooc-flow FLOW_PNR_SEED=n` for seeds 1 to 3, in a clone of
that commit. Synthesis is Yosys `synth_ecp5 -nowidelut`, place and route nextpnr-ecp5 with
`--out-of-context --placer static` at 104 MHz. The release run's own `ooc-parse` (grade 8
seed 1) gave the same 6,691 LUT4 and 129.67 MHz.

## Size

nextpnr's LUT4 count is its TRELLIS_COMB figure, which counts each carry half and each LUT
RAM half as one LUT4. It was the same on all six runs of each unit.

| Unit | Yosys LUT4 | CCU2C | TRELLIS_DPR16X4 | Flip-flops | DP16KD | nextpnr LUT4 |
|---|---|---|---|---|---|---|
| parse engine | 5,017 | 289 | 131 | 5,857 | 9 | 6,691 |
| flow table | 2,924 | 62 | 23 | 2,816 | 30 | 3,228 |

The tunnel may therefore take the parse engine to 7,360 LUT4 and 6,442 flip-flops, with no
further DP16KD.

## Timing

| Unit | Grade 8, seeds 1 / 2 / 3 | Grade 7, seeds 1 / 2 / 3 |
|---|---|---|
| parse engine | 129.67 / 129.99 / 127.78 MHz | 108.23 / 108.94 / 106.77 MHz |
| flow table | 157.46 / 156.25 / 160.31 MHz | 129.07 / 126.42 / 133.16 MHz |

The parse engine meets 104 MHz on grade 7 by 2.7 % at worst. Its worst paths there are
outside the context loop:

```
grade 7 seed 3  9.37 ns  carry_bank.storage DOA17 (4.85 ns clock to output)
                         -> IPv4 L4 word multiplexer, four LUTs -> cell_data_7
grade 7 seed 1  9.24 ns  info_pipe -> exit_length carry chain -> merge_limit_pair
```

On grade 8 the worst paths run from the carry bank's DP16KD read data (4.26 ns clock to output) into the IPv4
word and slot word multiplexers (seeds 2 and 3), and from `cell_data_7` into the walk table's
first compare (seed 1).

## Not run

The context loop's own figure in the whole image comes from `make paths` in the release run,
not from these out-of-context builds.
