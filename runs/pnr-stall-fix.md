# Router stall at the right edge: side registers and reset-free statistics synchronizers

Grade 8 seed 4 of the netlist of b8a4502 never finished routing, and seed 3 took 77 minutes of
routing, where the other seeds take 24 to 31 (runs/pnr-write-stage.md). The router's debug output
put the stall in a crowded region at the right edge, X109 to X114 and Y51 to Y56, where the
statistics unit's synchronizer first stages (all on one core reset copy that spans the die) meet
the transmit write bus to ports 8 to 11 (run record "Grade 8 seed 4: where router1 stalls").

## Fix

Two RTL changes, both from that evidence:

- The statistics unit's Gray synchronizers lost their reset (50a50f4, `sync_sample`). The banks
  clear for 128 cycles after a core reset and take the first value of each Gray source as its
  starting point, so what the flops held is never counted. reset_copy[11] now stays inside the
  statistics unit instead of reaching a flop beside every port.
- The transmit write bus passes one register per side of the die (62baccc): ports 0 to 3, 4 to 7
  and 8 to 11 each have their own copy of the beat, loaded only on a write to one of their ports.

Both were run first on the tree of 62baccc, for the two seeds that had routed slowly. The
"before" runs are `make pnr` on the tree of 38264e9 (RTL of b8a4502), rerun on this machine, and
they repeated the recorded figures of runs/pnr-write-stage.md exactly.

## Result

| Grade 8 | Routing before | Routing after | Routed wires before | after | core_clk before | after |
|---|---|---|---|---|---|---|
| seed 3 | 4,623 s | 791 s | 1,201,740 | 1,188,379 | 102.33 MHz | 101.22 MHz |
| seed 4 | stalled, stopped at the 3 h limit | 913 s | | 1,191,424 | | 95.36 MHz |

```
before, grade 8 seed 3:  Info:     184000 |    31012     152911 |  379   621 |    163402|     174.92     642.51|
after,  grade 8 seed 4:  Info: Router1 time 913.28s   (261,355 arcs)
```

Every clock met on both seeds after the fix, and the RGMII delay check passed. Seed 4's worst
core_clk path is the scheduler's credit into its grant (10.49 ns). The busiest 6 x 6 tile window
of seed 4 is now X108 to X113, Y48 to Y53 with 6,458 wires, about the count of the busiest window
of every other run (5,600 to 6,700, `route_summary.py`), so the right edge is now busy as other
places are and no longer stalls the router.

The crossing check failed on both images, with 64 nets of the management bridge's read data
reported as a core_clk to mgmt_clk crossing without a synchronizer. Those nets are the bridge's
capture of the core's answer, which the core holds under the acknowledge handshake. nextpnr
names a LUT net fed from two clocks after one of them, and here it picked core_clk where the
earlier images had mgmt_clk, so the crossing had never been classed at all. The check now
classes the bridge's capture registers as held under the handshake, and passes on both images
(worst 1.66 ns against 12.8 ns). A crossing whose last net nextpnr names after the capturing
clock is still not seen by the check; that weakness is listed in the README.

Pictures: pnr-stall-fix-grade8-seed4.png and pnr-stall-fix-grade8-seed3.png.

## Not run or not checked

- Only grade 8 seeds 3 and 4 were run on the tree of 62baccc. The complete set of eight seeds
  of both grades is run on the release commit, with the core_clk margin changes as well.
- No routing run with the router's debug output was made after the fix, so where the router
  spends its effort now is known only from the wire counts.
