# Full-length runs with every unit in

The two full-length runs of tests/cases/tb_full.list were run on the RTL of commit 0029f7e with
the model of commit 468484d (`bash tb/run_cases.sh build/tb/obj/tb_switch <list> build/tb/full 2
1` with the two line-rate rows, Verilator, seed 1), after the flow table, register bus,
statistics, MDIO master, clock monitor and soft resets went in. The switch was configured over
SPI, every port waited for its clock monitor to release it, and at the end every counter of every
port (low word, then high word) and the status registers were read over SPI and checked against
the model.

| Run | Frames | Simulated | Wall | Result |
|---|---|---|---|---|
| line_rate_full: worst-case mix on all twelve ports at line rate, same-port cells back to back, drifting clocks, 24 flow entries installed first | 240,012 sent, 240,132 received | 30.94 ms | 1,216 s | 0 model errors, 573 register accesses |
| line_rate_65: 65-byte frames at 90.4 % of the cell slots | 240,012 sent, 240,132 received | 23.60 ms | 921 s | 0 model errors, 453 register accesses |

In line_rate_full one IPv4 frame in eight per port carries a UDP source port that hits one of
two flow entries of its port (one raising the priority to 3, one lowering it to 1), so about
30,000 frames hit the flow table, and each decision was compared with the model's. Every frame's
parse result, forwarding decision and frame event, and the buffer counts at each frame event,
were compared with the model, which predicts each admission exactly. The transmit pins carry 120
frames more than were sent because the twelve announcement broadcasts leave on eleven ports each.

Before these runs, the previous full-length record (commit c4af059) had the same frame counts
without the management units, flow entries or counter reads, in 18.77 ms.

Not run: the `*_all_counters` rows of tb_full.list (each CI scenario again with every counter
read), flow_fill (0.4 s simulated) and phy_setup_all_phys. The R17 onset (about 0.97 s) is still
beyond any run.

## Rerun on commit 288e368, with every row of tb_full.list

After the buffer and egress pipelining of commit b83d05b, the whole of tests/cases/tb_full.list
was run on the tree of commit 288e368 (`make tb-full TB_FULL_JOBS=6`, Verilator, seed 1) and
passed: 40 passed, 0 failed, every case with 0 model errors.

| Run | Simulated | Wall | Result |
|---|---|---|---|
| line_rate_full | 30.94 ms | 1,204 s | 240,012 frames sent, 240,132 received, 0 model errors |
| line_rate_65 | 23.60 ms | 751 s | 240,012 frames sent, 240,132 received, 0 model errors |
| flow_fill: 4,096 flow inserts over SPI (one key in 64 taken from a probe frame, with drop, priority or mask actions), probe frames checked against the model | 403.30 ms | 15,988 s | passed, 0 model errors |
| phy_setup_all_phys: all twelve PHYs set up over MDIO ahead of the smoke traffic | 16.44 ms | 235 s | passed |
| the 36 CI scenarios again with every counter of every port read over SPI (`*_all_counters`) | 10.0 to 19.6 ms each | 113 to 316 s each | all passed, 0 model errors |

The testbench of this tree predates the strengthened scenarios of commit 420739d, which were run
in CI only. The R17 onset (about 0.97 s) is still beyond any run.

## Rerun on commit 28a8e27, with the strengthened scenarios

The RTL is unchanged since commit 288e368. The whole of tests/cases/tb_full.list was run again on
the tree of commit 28a8e27, which carries the strengthened scenarios of commit 420739d
(`make tb-full TB_FULL_JOBS=4`, Verilator, seed 1, on a machine shared with place-and-route runs):
40 passed, 0 failed, every case with 0 model errors.

| Run | Simulated | Wall | Result |
|---|---|---|---|
| line_rate_full | 30.94 ms | 1,090 s | 240,012 frames sent, 240,132 received, 0 model errors, 573 register accesses |
| line_rate_65 | 23.60 ms | 776 s | 240,012 frames sent, 240,132 received, 0 model errors, 453 register accesses |
| flow_fill | 403.30 ms | 15,065 s | passed, 0 model errors, 20,935 register accesses |
| phy_setup_all_phys | | 225 s | passed |
| the 36 CI scenarios again with every counter read (`*_all_counters`) | | 110 to 212 s each | all passed, 0 model errors |

The three rows that commit 0a51081 added to tb_full.list (address_commands,
core_reset_spi_release and core_access_timeout with every counter read) passed on that commit
in 184, 135 and 154 s; they were not part of this rerun.

## Rerun on the tree of commit b8a4502, with the transmit port's write stage

The whole of tests/cases/tb_full.list was run on the tree of commit b8a4502 (`make tb-full
TB_FULL_JOBS=6`, Verilator, seed 1, on a machine shared with eight place-and-route runs). 42 rows
passed with 0 model errors; flow_fill had reached 136 ms of its 403 ms when these figures were
written and had not finished.

| Run | Simulated | Wall | Result |
|---|---|---|---|
| line_rate_full | 30.94 ms | 1,498 s | 240,012 frames sent, 240,132 received, 0 model errors, 573 register accesses |
| line_rate_65 | 23.60 ms | 1,057 s | 240,012 frames sent, 240,132 received, 0 model errors, 453 register accesses |
| phy_setup_all_phys | 16.44 ms | 315 s | passed, 765 register accesses |
| the 39 CI scenarios again with every counter read (`*_all_counters`) | | 154 to 333 s each | all passed, 0 model errors |
| flow_fill | | | not finished in that run, passed in the run below |

## flow_fill on the tree of commit 31e28c3

The RTL is that of b8a4502, and no file under rtl/ other than the unit test make files changed
up to commit 9e960df. flow_fill was run alone in a clone of commit 31e28c3 (`bash tb/run_cases.sh
build/tb/obj/tb_switch` with a one-row list, Verilator 5.046, seed 1), on a machine shared with
unit test, place and route and CI runs, and passed:

| Run | Simulated | Wall | Result |
|---|---|---|---|
| flow_fill | 403.30 ms | 14,526 s (27.8 us per second) | passed, 0 model errors, 20,935 register accesses, 76 frames sent and 379 received at the transmit pins |

```
TB final reads done at 403303.687 us, 20935 register accesses in all
TB RESULT case=flow_fill scenario=flow_fill seed=1 status=PASS model_errors=0 monitor_errors=0 check_errors=0 idle_errors=0 setup_errors=0 register_errors=0 mdio_errors=0 action_errors=0 timeout=0 sim_us=403304
```

With it, every row of tests/cases/tb_full.list as it stood at 31e28c3 has passed on the RTL of
b8a4502. The testbench changed after 31e28c3 (the pulled-cable back-to-back attempts and the
reference clock offset); flow_fill was not run again on it. The clock_offset_onset row that
tb_full.list gained afterwards was run once on the tree of 0b56ef3 (runs/clock-offset-onset.md).

## Rerun on commit 80d504c, with the present testbench

Every row of tests/cases/tb_full.list but flow_fill (43 rows, clock_offset_onset included) was run
again on the tree of commit 80d504c (`make tb-build`, then `bash tb/run_cases.sh` with the list
less flow_fill, six jobs, Verilator 5.046, seed 1), on a machine shared with a CI run for its
first ten minutes: 43 passed, 0 failed, every case with 0 model errors.

| Run | Simulated | Wall | Result |
|---|---|---|---|
| line_rate_full | 30.94 ms | 918 s | 240,012 frames sent, 240,132 received, 0 model errors, 573 register accesses |
| line_rate_65 | 23.60 ms | 650 s | 240,012 frames sent, 240,132 received, 0 model errors, 453 register accesses |
| clock_offset_onset | 28.19 ms | 1,095 s | first refusal at frame 35,606 (predicted 35,626, window 35,590 to 35,662), 0 model errors |
| phy_setup_all_phys | 16.44 ms | 185 s | passed, 765 register accesses |
| the 39 CI scenarios again with every counter read (`*_all_counters`) | | 97 to 210 s each | all passed, 0 model errors |

flow_fill was not run on this testbench; its last pass is the run above on 31e28c3.
