# Murphi models of cell ownership and the read-modify-write pipelines

Three models are kept in murphi/ and run with `make model` (murphi/run.sh, rumur v2025.02.02, C compiled with `cc -std=c11 -O2 -mcx16`, two verifier threads, one thread for the faulted variants). Each run is limited to 300 s, and run.sh fails on a missing tool, a compile error, a time-out, a missing "No error found" line, a cover that is not hit, or a faulted variant that is not caught with its expected message.

## Buffer cell ownership (buffer_cells.m)

The model follows every cell as messages pass between the units. The arbiter sends cells and aborts on one stream, the buffer manager allocates, links and cuts, forwarding answers each frame end with a destination mask, the manager queues or drops the frame, a chain walk returns dropped chains one cell at a time, and the egress ports send read requests for which the manager increments the read count and frees the cell at the destination count. A message that the receiving state does not expect (a first cell on an open frame, an abort with no frame open, a decision for another port than the oldest ended frame, a read of a cell that is not queued) is an error.

It follows the buffer manager RTL where that RTL chose between designs: the free list is a list of indices rather than a chain, a freed cell returns to its port's reservation before the shared pool, the last copy writes the read count back as zero, cut frames are walked at once, and aborted or bad frames are walked after their decision.

| Size | Value |
|---|---|
| Cells | 3 |
| Ingress ports, egress ports | 2, 2 |
| Frame numbers | 2 |
| Shared pool, reservation per port | 1, 1 |
| Cells per frame | 1 or 2 |
| Ended frames waiting for a decision | 2 |
| Dropped chains waiting for the walk | 3 |

Checks:
- Every cell is in exactly one place (free list, frame in progress or waiting for its decision, dropped chain, queued frame). The invariant walks every chain through the link words, so a broken link fails it as well as a lost cell.
- Each port's charge equals its cells, and the shared pool plus the cells charged beyond the reservations equals the pool size.
- No double free, no read of a free cell, cells of a frame read and freed in order, frames of one ingress port leave each egress port in decision order.
- Every free cell holds a zero read count, and a frame number is released only when its last cell is freed and no queue holds it.
- Liveness: from every reachable state the buffer can drain back to three free cells. This is the deadlock check, since the senders can always fire.

Left out: the dynamic queue limit and the four priorities (one queue per egress port), cell data, ECC and lengths, frames longer than two cells, the order of the free list, and all timing. Every message is handled atomically, so the slot phases that share the link RAM are not checked here. The sender holds a frame end while two frames wait for decisions, which stands for the bounded decision latency.

## Read-modify-write pipelines (rmw_pipelines.m)

One rule is one core cycle. Stages count from the RAM read. A cell of one port may be read every second cycle, odd spacings included.

| Pipeline | Read | Data registered | Loop input | Write-back | Other sizes |
|---|---|---|---|---|---|
| Parse context (parse_context_bank) | 0 | 2 | 4 | 6 | 2 ports, context as a counter modulo 4 |
| Cell read count (buffer manager) | 0 | 2 | 3 | 4 | 2 cells, up to 4 destinations |

The parse engine issues the state bank read 8 cycles after the announce and the field bank read 10 cycles after it. Both banks use the same module, so one model covers both. A first cell takes its context from its own headers and a last cell (an abort included) writes a cleared context. The context RAM returns an undefined word on a read during a write of the same port, which the model holds as an undefined value. The read count RAM returns the old word.

A ghost copy is updated in program order at each read. The loop input must see the ghost value and the write-back must equal it. For the read count, a cell must be freed exactly once, and once all its reads have left the pipeline it must have been freed (the "no lost increment" invariant).

Left out: the walk table and the carried bytes (the context is a counter), single-cell frames, the allocation link write through the other slot phase, and the chain walk reads of the link RAM.

## Address table pipeline (address_table.m)

The model follows the address table's read-modify-write pipeline cycle by cycle as the specification states it in "Address table", "Learning and aging" and "Register bus in the core". One rule is one slot, its even cycle and then its odd one, and each cycle is computed on its own. The state is the two memories with their registered read, the fabric register behind them, `recent`, the stash, the changes of the deciding slot (held for one cycle for the patch) and the slots s, s - 2 and s - 4 in flight. A read of the set that is written in the same cycle returns an undefined word.

Only the bypasses of the specification are built:
- The destination words take the set in `recent` (slot s - 4) at s + 1.
- The source words take the set that slot s - 2 decides at s + 2, or else the set in `recent`.
- The destination matches are patched at s + 3 with the ways and stash entries that slot s - 2 rewrote or aged out, where table and set index agree.

| Size | Value |
|---|---|
| Sets per table, ways, stash entries | 2, 1, 1 |
| Keys, ports | 3, 2 (ports as a scalarset) |
| Key to set map | every key in set 0 of table a, keys 0 and 1 in set 0 of table b, key 2 in set 1 |
| Operations | frame (lookup and learn on a port), aging visit of one set, write (port, static bit), delete, idle slot |

With one way a key reaches the stash only when the other two keys hold its two sets, and that needs every key in one set of table a. The index compare therefore fails and succeeds between keys in table b, and in table a it fails only against a visit of set 1, which stays empty. A refusal would need a fourth key, which multiplies the reachable table contents by five to nine (counted on the sequential rules alone), so refusals are not reached.

A ghost copy of the table takes each operation whole, in slot order, as it is decided, and it is written from the rules, not from the pipeline's words. At every decision the outcome (taken, moved, refreshed, rewritten, removed, unchanged, refused), the written set and the stash must equal the ghost's, and every set that the ghost changed must be the one written. The lookup result (hit and port) is checked at s + 3, where the patched matches are reduced, against the ghost, which then holds every slot before s and neither s nor a later one. A compare or a write of an undefined word is an error, and when no slot is in flight the memories and the stash must equal the ghost.

The model follows the specification's rule that a command is issued only after the previous command_done, so two commands never meet in the pipeline. With all four operations mixed the run passed 1.6 M states after 284 s and was stopped, so the mix is checked in three runs, each with two of the three kinds of operation and idle slots in any order:
- frames and aging visits (address_learning)
- frames, writes and deletes (address_commands)
- aging visits, writes and deletes (address_command_aging)

The faulted variants run on the first of these.

Left out: a window in which a frame, a visit and a command are all in flight, refusals, more than one way or stash entry, the lookup and read-slot commands, frames without a learn, the initial clear, the aging timer, the entry count and the command answer registers. Visits may come in consecutive slots, which the timer never does.

## Results

Final run of `make model`, 14 min 47 s wall in all, most of it in buffer_cells, the three passing address table runs and the compiles of the seven address table variants.

| Run | Expected | Result | States | Rules fired | Time |
|---|---|---|---|---|---|
| buffer_cells | pass | No error found, 8 covers hit | 3,926,657 | 18,289,303 | 198 s |
| buffer_cells_abort_keeps_cells | fault caught | invariant "every cell in exactly one place" failed | 31 | 34 | 0 s |
| buffer_cells_walk_link_late | fault caught | read of undefined value in link[walker.cell].next | 43,647 | 107,213 | 1 s |
| context | pass | No error found, covers hit | 58,558 | 205,858 | 1 s |
| context_no_forwarding | fault caught | context entry differs from sequential execution | 686 | 689 | 0 s |
| context_forward_at_loop_only | fault caught | context entry differs from sequential execution | 2,544 | 2,876 | 0 s |
| context_no_read_stage_forwarding | fault caught | read of undefined value in reader.read_value | 23,730 | 35,618 | 0 s |
| context_loop_three_stages (write-back in stage 7) | fault caught | context entry differs from sequential execution | 686 | 689 | 0 s |
| read_count | pass | No error found, covers hit | 1,591 | 3,160 | 0 s |
| read_count_no_forwarding | fault caught | read count differs from sequential execution | 231 | 379 | 0 s |
| read_count_no_forwarding_ownership | fault caught | invariant "no lost increment" failed | 369 | 604 | 0 s |
| address_learning (frames, visits) | pass | No error found, 11 covers hit | 396,883 | 9,128,309 | 110 s |
| address_commands (frames, writes, deletes) | pass | No error found, 11 covers hit | 398,980 | 9,763,000 | 124 s |
| address_command_aging (visits, writes, deletes) | pass | No error found, 11 covers hit | 1,472,679 | 10,640,970 | 83 s |
| address_no_decided_forwarding | fault caught | learn or command outcome differs from sequential execution | 1,422 | 3,197 | 0 s |
| address_no_recent_forwarding | fault caught | undefined word reaches a compare | 1,818 | 4,255 | 0 s |
| address_no_destination_patch | fault caught | lookup result differs from sequential execution | 139 | 322 | 0 s |
| address_patch_without_index_check | fault caught | lookup result differs from sequential execution | 8,743 | 34,960 | 1 s |

The covers of buffer_cells include a cut with both pools used up, every frame number in use, both egress ports reading one frame, the walk freeing while a frame is received, and two dropped chains waiting. The context run covers three cells of one port in flight and forwarding both in the read stage and between the read and the loop input.

The address table covers are a station moved, a station taken into the stash, a visit removing a stash entry, a source read during the set write, the source words taking the deciding slot's set and taking `recent`, the destination words taking `recent`, and destination matches patched for a rewritten way, an aged-out way, a deleted way and a rewritten stash entry. A cover that needs a kind of operation that a run leaves out is met trivially in that run (the patch covers in address_command_aging, for example), so each cover is shown only by the runs that have its operations.

We also made run.sh itself fail, each time on a copy of murphi/:

| Bad input | Report |
|---|---|
| rumur not on PATH | FAIL: rumur not found |
| syntax error in rmw_pipelines.m | FAIL context: rumur failed |
| syntax error in address_table.m | FAIL address_learning (and the other six address table runs): rumur failed |
| MURPHI_TIME_LIMIT=10 | FAIL buffer_cells: no result within 10 s |
| forwarding off in the passing runs | FAIL context (and read_count): checker reported an error |
| compare at the loop input made ineffective | FAIL context_forward_at_loop_only: deliberate fault not caught |

Every one of these runs exited with a non-zero status. A compiler failure was not provoked.

## Earlier runs that changed the models

| Run | Outcome | Change |
|---|---|---|
| Both pipelines in one model | 39,068,618 states, 582 s, no error | Pipelines checked one at a time, since they do not interact |
| buffer_cells with a linked free list, drops spliced onto it, aborts freed at once | 2,381,966 states, 109 s, no error | Rewritten to follow the buffer manager RTL |
| buffer_cells following the RTL, frames of 3 cells, free list in order, two-step walk | 46.6 M states after 1,534 s, liveness not finished, stopped | Frames cut to 2 cells, free list held as a set, walk step made atomic |
| address_table with four keys, state kept at the slot start, one record per stage | 2.42 M states after 300 s, no error, 1.1 M in the queue, stopped | Three keys, state kept at the start of the odd cycle |
| State kept at the start of the odd cycle | 1.6 M states after 200 s, no error, stopped | Back to the slot start, where every word in flight follows from the memories and `recent`, while in the odd cycle the memories lag one decision behind |
| Frames and visits, key 1 alone in set b1 and key 2 alone in set a1 | 312,795 states, 169 s, no error, stash covers not hit | Key map changed so that a key can reach the stash |
| Frames and visits with the new key map | 829,789 states, 243 s, no error | Lookup checked at s + 3 and the destination fields dropped there |
| Frames, writes and deletes, commands in any slots | 832,165 states, 335 s, no error | No command issued while another is in flight, as the register bus issues them |
| All four operations, commands apart | 1.62 M states after 284 s, no error, stopped | Split into the three runs of the results |

The cut to two-cell frames still reaches cuts, because a port may hold only two cells. A three-cell frame would always be cut at this size.

## Counterexamples

Each one is written as a directed case in tests/cases/ for a unit testbench.

- **Context without forwarding** (murphi_context_no_forwarding.txt). Port 1 reads at cycle 0 for a first cell and at cycle 2 for the next cell. The first cell writes 2 at cycle 6, when the second is at its loop input with the word 0 that it read at cycle 2.
- **Context compared at the loop input only** (murphi_context_forward_at_loop_only.txt). Reads at cycles 0 and 3 on port 1. The first cell writes at cycle 6 while the second is in stage 3, so at its loop input in cycle 7 no writer is left to compare with and it takes 0 instead of 2.
- **Context loop of three stages**. With the write-back moved to stage 7, the same reads at cycles 0 and 2 fail, because the first cell's value is not yet in the write-back register when the second reaches its loop input. The directed case is the one above.
- **Context without the read-stage compare** (murphi_context_read_during_write.txt). Port 1 reads at cycle 6 while its first cell writes. The RAM word is undefined and is used at cycle 10.
- **Read count without forwarding** (murphi_read_count_back_to_back.txt). A cell for two destinations is read at cycles 0 and 2. The second increment at cycle 5 sees 0, because the first write lands at cycle 4. The count ends at 1 and the cell is never freed, which is the broadcast leak at its smallest size.
- **Abort that drops its chain** (murphi_abort_keeps_cells.txt). Port 1 takes a shared cell for a first cell and is then aborted. Its chain leaves the frame state without reaching the walk, and the cell is lost at once.
- **Walk reading the link after the free** (murphi_walk_link_late.txt). A bad two-cell frame of port 1 is dropped. The walk frees its first cell, the next first cell of port 1 takes that cell again, and only then does the walk read its link, which no longer belongs to the dropped chain.

The address table traces below come from its faulted variants, and they are not yet written as directed cases. Slots start at cycles 0, 2, 4 and so on, and every frame learns on one port.

- **Source words without the deciding slot's set.** Slots 0 and 2 both learn key 0. Slot 0 decides at cycle 4 to take a0, but the source words of slot 2, registered in that cycle, hold the empty memory word. Slot 2 takes the key a second time where it should refresh it.
- **No forwarding of `recent`.** Slot 0 learns key 0 into a0, slot 2 learns key 1 into b0 and slot 4 learns key 0 again. The source read of slot 4 at cycle 5 meets the write of a0 and returns an undefined word. Slot 2 decided b0, so nothing else replaces it, and the word reaches the source compare at cycle 7.
- **No destination patch.** Slot 0 learns key 0 and slot 2 looks it up. The destination compare at cycle 4 sees the empty set, and the lookup misses although slot 0 came first.
- **Patch without the index check.** Slots 0, 2 and 4 learn keys 0, 1 and 2 into a0, b0 and b1, and slot 6 looks up key 1. The patch at cycle 9 applies the way that slot 4 wrote in b1 to set b0, compares key 1 with key 2 and misses.

## Rules that had to be decided

These go into the specification.

- The read count is zero at reset and is written back as zero by the last copy. An allocation does not write it. The destination count travels with the descriptor and counts only the queues that took the frame.
- A cell is freed by the read that brings its count to the destination count. The frame number is released with the last copy of the last cell.
- The egress side takes the next cell from the link word as read, before the free of the current cell can rewrite or reuse it.
- The chain walk reads a cell's link in the cycle that frees it, and a freed index cannot be allocated before that read has returned.
- A cut frame's cells are returned at once and its later cells are discarded. Its decision still arrives, is matched in order and is discarded. Aborted and bad frames keep their cells until their decision.
- An abort is sent only for an open frame. The model treats any other abort as an error, while the RTL accepts one by opening an empty frame.
- A cell is charged to the shared pool while the pool has room, otherwise to the port's reservation. A free returns to the reservation first. The shared pool plus the cells charged beyond the reservations always equals 1,152.
- Decisions are matched to ended frames strictly in order, and the decision's port must equal the port of the oldest ended frame.
- In the message model allocations, egress frees and walk frees commute, so any order inside one slot is safe for ownership. The RTL separates them by slot phase.
- The forwarding compares the write-back stage with every stage from the read up to the loop input, and each match takes the written value, oldest writer first so that the youngest wins. A compare at the loop input alone is not enough, and the read-stage compare is required because the context RAM leaves a read during a write undefined.
- Same-port cells are at least two cycles apart, so the path from the loop input to the write-back register may have two stages at most. The model fails with a deeper loop.
- In the address table both bypasses into the source words are needed. The set that the deciding slot builds comes first and the set in `recent` second, and without `recent` a read during the set write reaches the compare undefined.
- A destination lookup sees every slot before its own and none after it. The patch at s + 3 is applied only where the written table and set index agree with the destination's, and every stash entry is patched. A deleted way is a rewritten way with an empty entry, so it no longer matches.
- A learn that finds a static entry writes nothing and reports no learn. A write to a present key keeps its age.

## Open points

- The buffer manager RTL flags a decision with no ended frame but does not compare the decision's port with the ended frame's port.
- The RTL chain queue holds 32 chains. Cuts and dropped decisions can each push a chain in one slot while the walk frees one cell per slot, so a burst might overflow it. The model is too small to show this and no rate bound has been derived.
- The read count RTL reads only in slot phase 0, so it sees even spacings only. The model also checks odd ones.
- The address table model never mixes a frame, a visit and a command in one window of three slots, never reaches a refusal, and in table a its index compare fails only against a visit of the empty set 1. Its faulted variants run only with frames and visits.
- Where the specification leaves the address table open, the address table RTL chose as the model does. It takes the port of a patched way from the set in `recent` and the port of a stash hit from the stash in the decision cycle, reads both tables for a visit and writes one, and makes the index compares for the source words a cycle early, where neither operand changes before it is used. No difference between the RTL and the specification was found, and the model found no counterexample in the design.
- The models were not run at larger sizes, and the faulted variants were run on one thread only.

## Rerun on commit 31e28c3

`make model` was run again on the tree of commit 31e28c3 (RTL of b8a4502) with rumur v2025.02.02 installed from Debian's package, in 9 min 22 s wall. Every passing run passed with the state and rule counts of the results table above, and every faulted variant was caught with its expected message after the same number of states. The model files are unchanged since the address table model went in, so this rerun shows that the results still stand with this tool installation. It does not extend them: the segmenter's group registers, the buffer's look-ahead and the transmit port's write stage still have no model.

| Run | States | Time |
|---|---|---|
| buffer_cells | 3,926,657 | 149 s |
| context | 58,558 | 0 s |
| read_count | 1,591 | 0 s |
| address_learning | 396,883 | 77 s |
| address_commands | 398,980 | 87 s |
| address_command_aging | 1,472,679 | 58 s |
| 12 faulted variants | as above, all caught | 0 to 1 s each |
