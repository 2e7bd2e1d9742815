# FIFO reset handshake

`fifo_reset` resets both sides of an asynchronous FIFO from either side. A side's own request (`reset_sync`) holds it at once. The other side sees that request through `sync_bit` as `in_request` and is cleared on its next edge. The requesting side stays held until its own copy of `in_request` comes back from the other side (the answer) while the other side's active flag is seen low, and for three waiting cycles after that. Each side opens when its `sync_bit_clear` copy of the other side's active flag is high. `tx_fifo` and `rx_fifo` use `write_reset` and `read_reset` as synchronous resets of each side, and `write_held` and `read_held` as asynchronous resets of the pointer synchronizers only.

We test the block alone in three ways: a randomized testbench in Icarus, the Murphi model `murphi/fifo_reset.m`, and a replay of the model's counterexamples on the RTL. `make fifo-reset-test` runs the seeds and the replays, and `make fifo-reset-mutants` runs the planted faults. Build files go to `build/fifo_reset`.

## Randomized testbench

`tb_fifo_reset.sv` drives `fifo_reset` from two free-running clocks. The seed picks the clock case (seed mod 3) and whether the write clock stops (seed / 3 odd), so any six consecutive seeds cover all six runs. `+run_us`, `+late_percent` (30 by default), `+clock_case`, `+stop` and `+vcd` override the defaults.

| Clock case | Write clock | Read clock |
|---|---|---|
| 0 | 12.8 ns (core_clk) | 8.0 ns (tx_clk), phase-locked, skew 0 or up to 0.3 ns |
| 1 | 8.0 ns within 100 ppm (rx_clk), random phase | 12.8 ns (core_clk) |
| 2 | 4 to 20 ns, random phase | 4 to 20 ns, random phase |

Requests come in episodes with gaps from 50 ps to 400 cycles: a single request, requests on both sides starting up to three cycles apart, one side's request ending as the other's starts (as a SOFT_RESET write that moves the reset from one domain to the other), two to four requests of one side back to back, and a request that starts again just as the side's own hold ends. A request lasts from 0.2 ns to 300 cycles, and each of its edges is placed at random or just after an edge of either clock. On the stop runs the write clock stops for 0.2 to 60 us at a time, and on half of them it stops for good after three quarters of the run.

A first-stage flop whose input changed since its last edge can resolve late. The bench models this by putting the old input value back after the edge, at random, in the first stages of the peer synchronizers, the open synchronizers and the pointer synchronizers, and by keeping the release of each `reset_sync` chain for one more edge. A bit whose input was steady is never delayed, and neither is any bit on the first edge after a stopped clock starts again. Pointer bits can resolve late only within 0.9 of a sender cycle of their change, so at most one bit of a Gray step is in doubt.

Each side also keeps the pointer of a small FIFO (depth 16, 12-bit Gray counter), cleared by its reset and stepped at random while open. It crosses as the FIFO pointers do, through `sync_bit` reset by the receiving side's held and then a third stage cleared by the receiving side's reset.

| Check | Fails when |
|---|---|
| `own_request_at_once` | reset, held or open of a side has not changed 1 ps after its own request rose |
| `change_between_edges` | reset, held or open changes away from an edge of its clock, except at its own request |
| `open_in_own_reset` | open is high on an edge after one that saw the side's reset |
| `open_in_peer_reset` | open is high on the fifth or later edge of the other side's reset |
| `not_reset_after_request` | a side has not seen its reset on the first four of its edges after any request |
| `opened_before_both_reset` | a side opens four or more of its edges after a request while either side has not been in reset since |
| `pointer_jump_out_of_reset` | a third stage out of reset takes a value more steps away than the sender can have made since the last sample, plus one |
| `pointer_jump_before_reset` | as above, on the last edge before the side's reset arrives |
| `deadlock` | both requests are low, both clocks run, and the sides are not both open within the reopen bound |
| `unknown_output` | an output is unknown after power-up |

A run also fails if it saw fewer than 20 requests per side or 20 reopenings, no late sample in any synchronizer, fewer than 100 pointer steps per side, or no stop on a stop run.

The reopen bound is 17 cycles of the slower clock. After the last request ends, a side's own hold falls within 4 + 3 + 3 of its own edges (release with a late sample, the answer and the active flag through the synchronizer, three waiting cycles), or within 4 edges of the other clock plus 6 of its own when the other side saw the request late. The other side's `in_request` falls 3 of its edges later, its active flag one edge after that, and open follows 3 edges after the active flag.

## Model

`murphi/fifo_reset.m` has both sides as explicit state: the `reset_sync` chain, the waiting register, both synchronizer stages of the peer signals and of the open flag, the active flag, and a pointer that is cleared or stepped in one of two alternating sessions. Each rule is one edge of one clock or one request move. On an edge, any first-stage bit whose input changed since that clock's last edge may take the old value, and the chain release may be late once. The faster clock makes up to two edges between two of the slower one, and either clock may be the faster one. The read side steps its pointer only after its third stage has seen the write side step. The write clock can stop once. The checks are those of the testbench, and the reopen bound is 17 edges of the slower clock.

`make model` runs it as follows. The first run has every check and fails on the two known faults below. The others set `CHECK_JUMP_BEFORE_RESET=false` and `SPACED_REQUESTS=true`, which leave those faults out, so that they and the planted faults test the rest. `SPACED_REQUESTS` lets a side's request start only while its hold is still high, while the other side is held, or once both stages of the other side's copy of the request are low.

| Run | Settings | States | Result |
|---|---|---|---|
| fifo_reset | 3 requests, no stop, no reopen bound | 583,920 | fails: open five edges into the other side's reset |
| fifo_reset_spaced | 3 requests, no stop, no reopen bound | 1,721,154 | pass, 115 s |
| fifo_reset_reopen | 2 requests, no stop | 937,515 | pass, 65 s |
| fifo_reset_stopped_clock | 1 request, one stop | 1,008,197 | pass, 61 s |

Outside `make model` we also ran 3 requests with one stop and the checks of the two known faults off, with 12 threads: 17,480,641 states, no error, 352 s. The reopen bound of 17 edges has one edge of margin, because the checker fails it at 15 edges and passes it at 16.

The model leaves out:

- more than three requests, and more than one stop of the write clock;
- stops of the read clock;
- clocks more than twice as fast as each other;
- a late sample later than one edge, as from routing skew of more than a cycle;
- the data of the FIFO, which is reduced to one pointer step per session;
- the reopen bound with three requests, which does not fit in five minutes.

## Replays

`tb_fifo_reset_replay.sv` plays a checker trace on the RTL edge by edge, with the same late samples, and compares write open, write reset, read open and read reset with the model after every step but the last. `murphi_trace_steps.py` turns a checker log into the step list. The RTL matched the model on every compared step.

| Case | From | Result on the RTL |
|---|---|---|
| `pointer_before_reset` | first run with the open check off, one thread | fails `pointer_jump_before_reset` |
| `open_after_gap` | first run with the jump check off, one thread | fails `open_in_peer_reset` |
| `answer_needed` | `FAULT_NO_ANSWER_CHECK`, one thread | passes (the fault's outputs are not compared) |

## Results

`make fifo-reset-test` ran 12 seeds of 700 us and the three replays in 103 s. Every seed failed with `pointer_jump_before_reset` only (7 to 50 per seed), and the replays gave the results in the table above. No other check fired on the RTL. The longest reopen was 240.7 ns against a bound of 294.0 ns (seed 5) and 234.0 ns against 251.0 ns (seed 2).

The planted faults are all on the write side. A run counts only if the same run of the unchanged RTL does not report that check.

| Fault | Testbench | Model |
|---|---|---|
| waiting ends without the answer | `open_in_peer_reset`, replay `answer_needed` | open five edges into the other side's reset |
| read request resets the write side at once | `change_between_edges`, seed 1 | a side's output changed between its edges |
| open cleared by the own request only | `open_in_own_reset`, seed 1 | open on an edge after one that saw reset |
| open does not wait for the read side | `open_in_peer_reset`, seed 1 | open five edges into the other side's reset |
| open not cleared at once by the own request | `own_request_at_once`, replay | not modelled |
| read request never reaches the write side | `not_reset_after_request`, seed 1 | not modelled |
| waiting register never shifts | `deadlock`, seed 1 | not modelled |

One waiting cycle instead of three is not caught by either. With at most one late sample per crossing, the cleared pointer reaches the third stage no later than the edge after the one on which the active flag is seen low, and the first waiting cycle already covers that edge. Seeds 1 to 6 at 200 us did not catch the missing answer check. Only the replay of the model's trace shows that it is needed.

## Known faults

**The third pointer stage takes the cleared pointer on the edge before the side's reset.** The request crosses in two stages and the pointer in three, but the pointer changes on the sender's first edge after its request, often in the same receiving cycle. When the request bit resolves late and the pointer bits do not, both arrive on the same edge, and the third stage takes the jump with its reset still low. In `pointer_before_reset` (W is the write side, R the read side), W steps its pointer and R opens. The W request then rises and W clears its pointer on its next edge. On R's next edge the request bit is late and the cleared pointer is sampled. Two R edges later the third stage takes the cleared pointer while `read_reset` is low, and `read_in_request` rises on that same edge. Every seed shows it, and both directions appear across the seeds. The read or write open flag has already fallen by then, because the sender's active flag falls on the edge that clears its pointer. In `tx_fifo` and `rx_fifo` every use of the third stage is gated by open or registered again under the reset, so we expect no wrong output there, but we have not simulated the FIFOs with this bench. The comment in `fifo_reset.sv` that a side is in reset by the edge at which the cleared pointer arrives is one edge short. Severity is low.

**A side can open while the other side is back in reset.** When a side's request starts again within a cycle of its previous hold ending, the other side can see a one-edge gap in the request. If its own hold ends at that moment, its reset falls for one edge and its active flag pulses. The first side's new waiting counts on, because it sees that pulse through the synchronizer one or two edges late, and its open synchronizer catches the pulse. In `open_after_gap` the write side opens while `read_reset` is high and stays open on the fifth write edge of that reset. The read side leaves reset two or three read edges after the write hold ends. Writes accepted in that time stay in the FIFO and the read side sees them as one step of several entries once out of reset, so no data are lost in the model, but the rule that no side is open while either side is in reset is broken. The new request must also end within a few cycles: while a side's own request is held, and for the three edges of its release, its waiting register, its copy of the other side's signals and its open synchronizer are held in reset, so it cannot take the pulse, which comes and goes within about ten edges of the new request's start. Of the switch's reset sources only a glitch of the raw PLL lock gives a request that short. Severity is low, and `SPACED_REQUESTS` keeps this case out of the other runs.

## Not checked

- `tx_fifo` and `rx_fifo` with this bench, so the effect of both faults on `cells_drained`, `words_available` and the head registers is argued from the RTL only.
- Skew between synchronizer bits of more than 0.9 of a sender cycle, or a late sample of more than one edge.
- The random seeds did not reach `open_after_gap`, which needs five late samples on the right edges. Only its replay covers it.
- The limit on the length of the new request: in `open_after_gap` it rises and falls between two write edges, and no committed case moves its fall later.
- Seeds beyond 1 to 12, and runs longer than 700 us.
