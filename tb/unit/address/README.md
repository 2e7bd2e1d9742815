# Address table and forwarding decision

The forwarding unit turns each parse result into a table request and, when the table's answer and the flow table's result for that frame are both in, into one forwarding decision. The address table looks up the destination and learns the source in one read-modify-write pipeline that also runs the aging sweep and the register commands. Both run on core_clk.

## Table layout

The table holds 8,192 entries in two tables (a, b) of 1,024 sets of four ways, plus a stash of eight entries in registers. A set is one 288-bit word, so each table is a 1,024 x 288 memory of 16 DP16KD, 32 in all.

| Entry bits | Field |
|---|---|
| 71:67 | spare, zero |
| 66 | valid |
| 65 | static, set only by a write command, never aged, moved or refreshed by learning |
| 64 | age |
| 63:60 | port |
| 59:48 | VID |
| 47:0 | MAC, first byte of the frame in 47:40 |

The key is {VID, MAC}. Its CRC-32 (polynomial 04C11DB7, preset to ones, no reflection or final inversion, key shifted in from bit 59) gives set CRC[9:0] in table a and CRC[25:16] in table b. A lookup checks both sets and the stash. A learn that finds the key on another port moves it and on the same port refreshes its age bit. A new key goes to the less loaded of its two sets (table a on a tie) at the lowest free way, then to the lowest free stash entry, and is refused and counted when the stash is full too.

## Pipeline

Slots start every second cycle. A frame's destination sets are read at the slot start and its source sets one cycle later. The memories have a registered read and a second register in fabric.

| Cycle | Step |
|---|---|
| s | read destination sets |
| s + 1 | read source sets (or the set of an aging visit or a read command); register the destination words |
| s + 2 | compare the destination key against both destination sets and the stash; register the source words |
| s + 3 | compare the source key against both source sets and the stash, patch the destination matches, reduce to match and insert bits |
| s + 4 | decide, build the new sets, update the stash, select a command's entry in table a, table b and the stash |
| s + 5 | write the set, frame answer visible, command answer taken from the first place that holds the key |
| s + 6 | command answer visible |

A slot writes one set of one table, and the reads of the next two slots miss it. The missed set replaces the memory word on its way into the fabric register wherever table and index agree:

- The destination words of slot s, registered at s + 1, take the set of slot s - 4, which is in `recent` while it is written.
- The source words of slot s, registered at s + 2, take the set that slot s - 2 decides in that very cycle, or else the set of slot s - 4 in `recent`.

Slot s - 2 decides after the destination words are registered, so the destination matches are patched at s + 3 from what that slot did. A way that it rewrote matches if the destination key equals the key it wrote and the written entry is valid, a way that it aged out no longer matches, and every other way keeps its compare result. The stash is compared at s + 2 for the destination and patched alike, and at s + 3 for the source, when it already holds the result of slot s - 2.

One comparator bank of eight ways and one of eight stash entries serve both keys through one key register, which holds the destination key in the even cycle and the source key in the odd one. Besides those, only the destination key against the key that slot s - 2 wrote is compared, 17 comparisons of 60 bits in all. Learns into one set in consecutive slots, a station moving between ports in consecutive slots, a learn and a write command to one key and an aging visit right after a refresh all see the previous slot's result.

The forwarding into the source words is the longest path here: the decision of slot s - 2, the new set and the forwarding multiplexer in one cycle.

Within one frame the destination is looked up before the source is learned, so a frame never finds its own source. Requests come at most every second cycle and wait at most one cycle for a slot. A command takes the first slot that has no frame, and an aging visit the first slot that has neither.

The read address is registered one cycle ahead. At a slot start the memories read the destination sets of the frame in the request hold, whether or not a frame starts, because only a frame uses them. We did this because yosys keeps the memory's read-old-data behaviour by delaying the write one cycle and comparing the read address against it, and that compare left no room for the issue choice in front of the address.

## Register commands

A command follows "Register bus in the core" and the AT_* registers of "Register map" in the specification. It is held until a slot without a frame and then goes through the pipeline as a learn would, so it sees every operation before it and is seen by every one after it. A learn and a command that arrive in the same cycle are issued learn first. A new command must not be issued before the previous `command_done`.

| Operation | Code | Effect | `command_hit` | `result_slot`, `result_data` |
|---|---|---|---|---|
| lookup | 1, also 0 and 5 to 7 | none | key found | slot and fields of the entry |
| write | 2 | a present key takes the new port and static bit and keeps its age, a new key is inserted as a learn would insert it, with age 1 | key was present | slot and fields after the write, zero when refused |
| delete | 3 | the entry is cleared, static or not | key found | slot and fields of the removed entry |
| read slot | 4 | none | entry valid | `command_slot` and the entry's fields, with its key in `result_key` |

`command_refused` is set for a write that finds both sets and the stash full. It is not counted in `refused_count`, which counts refused learns only. For every operation but read slot, `result_key` returns `command_key`. A read of slot 8,200 or above returns an empty entry.

`command_done` comes 7 or 8 cycles after `command_valid` when no frame is waiting. `entry_count` is counted from the changes of each slot and is up to date in the cycle of `command_done`.

### Command wait

A command has no time limit of its own. It waits for a slot without a frame, and the traffic rules bound that wait:

- The forwarding unit requests one slot per parse result, and parse results come one per last cell of the cell stream. A slot therefore holds a frame only where the stream carried a last cell, and at most one.
- A port ends at most one frame every 672 ns on the wire (a 64-byte frame with preamble and gap, "Rates and slot budget" in the specification, 671.9 ns with the receive clock at +100 ppm).
- Between the wire and the stream a last cell is delayed by a varying amount. A port with a full cell is served within twelve slots (307 ns, "Buffers and FIFOs"), and a 64-byte frame becomes a full cell up to about 250 ns later than a long one, because its 16 words are published only after byte 64 (within 176 ns) and are then read at one word per core cycle.

The last cells of one port that fall into 25 consecutive slots (24 slot times, 614 ns) left the wire within 614 + 307 + 250 = 1,171 ns of each other. That is less than two frame times (1,344 ns), so each port has at most two of them and the twelve ports at most 24. Every 25 consecutive slots therefore hold a free one. A command reaches a slot start within 2 cycles, waits behind at most 24 frames (48 cycles) and is answered 6 cycles after it issues, so `command_done` comes at most 56 cycles after `command_valid`. The specification allows one slot more, 58 cycles, for an aging visit that starts in the cycle the command comes. Here that visit costs nothing, because a command is pending only from the cycle after `command_valid` and could not have taken that slot anyway, so 56 cycles holds with or without the visit. The bound holds while the varying part of the delay stays below 422 ns.

The `busy_slots` scenario drives that worst case, 24 frames in consecutive slots and then one free slot, and measures exactly 56 cycles. `command_visit_wait` gives each command in the free slot itself, half of the trials while a visit starts there and half with aging off, and checks that 24 frames fill the slots before and after it, that the command issues in the next free slot 50 cycles later and that it is answered 6 cycles after that, within 58 cycles. A command that lost that slot would wait 25 slots more, past the 64 cycles. A delay of one slot would still meet 58 cycles and is caught only by the check of the issue slot. A copy of the testbench with bursts of 25 frames measured 58 cycles and failed that check and the check of 24 frames in any 25 slots. Outside synthesis the table raises `$error` when `command_done` has not come 64 cycles after `command_valid`, which stops a Verilator run. With bursts of 30 frames (`+burst=30`) the check fires.

A learn never changes a static entry and does not report `learn` for it. Aging neither removes nor refreshes a static entry. A write may clear the static bit, and the entry then ages like a learned one.

## Aging

The `aging_time` input (the AGING_TIME register, in seconds) sets the sweep. A prescaler adds 2,048 every cycle and subtracts `CORE_HZ` (78,125,000) whenever it reaches it, so it ticks every 38,146.97 cycles on average with gaps of 38,146 and 38,147 cycles. A visit is due every `aging_time` ticks, 78,125,000 x `aging_time` / 2,048 cycles on average (11,444,091.8 for the reset value of 300). The schedule is exact over any number of visits. Each visit starts within about two cycles of its exact time when a slot is free, and later when frames hold the slots. A value of 0 stops the sweep and drops a pending visit. A new value is used from the next tick, so one gap can be short after the value is lowered.

A visit walks table a and then table b. It clears the age bit of every valid, non-static entry and removes entries whose bit was already clear. The visit of set n of table a also ages stash entry n for n below 8. An idle station is removed between one and two sweeps after its last frame.

After reset, `init_done` is low for 1,024 cycles while every set is cleared. Requests in that time are answered as misses and learn nothing. Commands wait for `init_done`.

## Forwarding rules

The VID is the outer VID of a tagged frame, or the ingress port's default VID for an untagged frame or a VID of zero. The priority is the ingress pcp_map entry of the outer PCP for a tagged frame, else the port default, unless a flow result sets it. The rules are applied in this order:

| Condition | Action | Destinations |
|---|---|---|
| status not good (aborts included) | ACTION_BAD_FRAME | none |
| ingress port disabled | ACTION_MASKED | none |
| destination 01-80-C2-00-00-00 to 0F | ACTION_LINK_LOCAL | none |
| flow hit with set_mask and a zero mask | ACTION_FLOW_DROP | none |
| flow hit with set_mask and another mask | ACTION_FLOOD, or ACTION_MASKED when empty | flow mask AND allowed, less ingress |
| group destination or table miss | ACTION_FLOOD | allowed less ingress, may be empty |
| hit on the ingress port | ACTION_FILTERED | none |
| hit on another port | ACTION_UNICAST, or ACTION_MASKED when empty | that port AND allowed |

Allowed is the ingress forward_mask AND the enabled ports. The source is learned only for a good frame with a unicast source on an enabled ingress port, and `learn` reports a learn, move or refresh that took place. The flow-table rows are provisional until that unit is specified.

Decisions come in parse-result order, 9 or 10 cycles after the parse result with `FLOW_LATENCY` of 7 or less. Table answers come 6 or 7 cycles after the request. The flow result inputs are sampled exactly `FLOW_LATENCY` cycles after their parse result and may be tied to zero.

## Testbench

`address_tb.sv` runs the forwarding unit and the table against a sequential model of both. The model replays frames, commands and aging visits in the order the pipeline issues them, so every decision and command result is checked against the table state that the rules define. Each scenario ends, with no operation in flight, by comparing every entry of both memories and the stash with the model, the refusal counter with the model's and `entry_count` with the model's population. Decisions must come within 24 cycles and command results within 64. The testbench runs with `CORE_HZ` of 21,000 (10.25 cycles per tick) and `aging_time` 2, so a visit comes every 20.5 cycles, except where a scenario sets another value.

| Scenario | Content | Result |
|---|---|---|
| rules | 31 directed cases with their expected decision, then 3,000 random frames at full rate with random port settings and flow results | 3,031 decisions, latency at most 10 cycles |
| same_set | 20 stations sharing both sets, learned and moved in consecutive slots | 16 held, 4 refused |
| moves | 16 stations hopping between ports, often in consecutive slots | 16 entries, no duplicates |
| fill | 4,096 random stations learned every second cycle, then looked up | 0 refused, 0 stash entries, 0 misses |
| aging | half of 64 stations refreshed in the slot before their set's visit | 32 of 64 left, 62 refreshes right before their visit |
| commands | each command on one key with typed-in results, then 20 writes into one pair of sets, reads of every slot, deletes and a write into a freed way | 16 held, 4 refused, slots alternate a, b, then stash |
| static | 8 static and 8 learned entries, 2 static stash entries, learns from other ports, six sweeps at `aging_time` 1, then static bits cleared | static entries stay put and are never aged, the rest go, `entry_count` 10 then 8 |
| write_fill | 4,096 random keys written by command with aging off, then looked up by command (review row R4) | 0 refused, 0 stash entries, 0 misses, `entry_count` 4,096 |
| learn_write | 72 trials of a learn and a write to one key, the write from 4 cycles before to 4 after the learn's request, static and not | one entry per key, the later one wins, learn first in the same cycle |
| mixed | 400 random commands between bursts of 12 frames every 26 slots | longest command 32 cycles |
| stash_aging | a station in stash entry n learned in the slot right after the visit of set n of table a that removes it, with a way free in its sets | the learn misses the removed entry and takes the free way, 2 of 2 attempts landed in that slot |
| slot_pairs | the four hash test vectors in the model and the table, then inserts, moves, refreshes, deletes, writes and aging visits in a way of table a, a way of table b and the stash, each followed by frames in the next two slots that look the key up or learn into the set of the other table with the same index | 56 of 56 operations with frames 2 and 4 cycles after them, 147 decisions |
| busy_slots | 300 random commands among bursts of 24 frames in consecutive slots, each followed by one free slot | longest command 56 cycles |
| command_visit_wait | bursts of 24 frames and one free slot, 40 random commands each given in a free slot, 20 of them while an aging visit starts there and 20 with aging off | every command issued 50 cycles after it came and answered after 56 cycles, with the visit and without |
| aging_time | visit times for `aging_time` 1, 2, 7, 3 and 5 against the exact schedule, and 0 | at most 1.8 cycles off over 60 visits, no visit at 0 |
| aging_rate | built with `CORE_HZ` 78,125,000, 256 visits at `aging_time` 1 | 38,146.97 cycles a visit on average, at most 1.9 cycles off |

A visit that rounded every gap up or down would drift by 7 cycles or more over the 256 visits of `aging_rate`, and by 15 or more over 60 visits in `aging_time`. The stations of same_set, commands and static come from the kernel of both hash functions, found by elimination over the MAC bits. The planted faults of `mutants.txt` are run by `make -f rtl/core/fwd.mk fwd-mutants`. With the forwarding into the fabric registers, five rows follow their logic to new lines: `no_recent_forwarding` (the set of slot s - 2), `no_older_forwarding` (the set in `recent`), `older_from_table_a` (the recent set taken for the wrong table), `recent_patch_ignores_write` and `stash_patch_ignores_aging` (now on the destination patch, since the source side has none). In the last run 30 of the 30 faults were caught. The last two rows, `flow_drop_any_mask` (any replacement mask drops) and `flow_drop_without_hit` (a drop taken from a missed flow result), were added with the drop as a zero mask and run alone. `rules` caught both, the second by its directed case of a miss that carries set_mask with a zero mask. The other 30 were not run again on that change. `visit_ahead_of_command` lets a due aging visit take the free slot ahead of a waiting command, and `command_visit_wait` catches it when its command is not answered within 58 cycles. The faults are built only in the fast testbench, so `aging_rate` was checked in a separate run against `timer_drops_remainder`, which it catches with a drift of 8.0 cycles.

`stash_patch_ignores_aging` and `older_from_table_a` are caught by slot_pairs alone. The second fault shows only after an aging visit of table b. Such a visit ages the table a set of the same index without writing it, and the fault forwards that aged set into the source words of a learn two slots later. After a frame or a command the table a set in `recent` equals the memory word, so there the fault changes nothing. slot_pairs therefore moves a station of set A of table a two slots after the visit of set A of table b, while the other three ways of that set have a clear age bit, and the fault then erases them. slot_pairs checks the issue cycle of every operation and of the two frames after it, so a change in the request or visit timing fails the scenario instead of moving its cases apart. Its key placements and the hits, ports and misses of its lookups are typed in, and the model must agree with them.

## Out-of-context results

`make -f rtl/core/fwd.mk ooc-address` places and routes the forwarding unit and the table together (`forwarding_ooc.sv`, with the command port, all ports left unplaced) with nextpnr-ecp5 for the LFE5U-85F in CABGA381 at 104 MHz on grades 8 and 7, after synth_ecp5 -nowidelut. `ooc-fwd` keeps the grade 8 run beside the segmenter's.

| Version | Grade | Seed | Fmax | LUT4 cells | FFs | DP16KD |
|---|---|---|---|---|---|---|
| before the command port | 8 | 1 | 110.1 MHz | 7,830 | 4,428 | 32 |
| before the command port | 7 | 1 | 101.4 MHz (fails 104) | 7,626 | 4,428 | 32 |
| first restructure, read address not registered | 7 | 1 | 89.1 MHz (fails 104) | 9,601 | 5,479 | 32 |
| command port, answer in the decide cycle | 8 | 1 | 116.6 MHz | 9,730 | 5,499 | 32 |
| command port, answer in the decide cycle | 7 | 1 | 102.1 MHz (fails 104) | 9,730 | 5,499 | 32 |
| answer registered once more, one 16-way selection | 8 | 1 | 113.4 MHz | 9,665 | 5,650 | 32 |
| answer registered once more, one 16-way selection | 7 | 1 | 96.6 MHz (fails 104) | 9,665 | 5,650 | 32 |
| selection split by table and stash | 8 | 1 | 119.5 MHz | 9,705 | 5,786 | 32 |
| selection split by table and stash | 8 | 2 | 115.8 MHz | 9,705 | 5,786 | 32 |
| selection split by table and stash | 7 | 1 | 106.9 MHz | 9,705 | 5,786 | 32 |
| selection split by table and stash | 7 | 2 | 94.8 MHz (fails 104) | 9,705 | 5,786 | 32 |
| present, read slot decoded a cycle early | 8 | 1 | 130.3 MHz | 9,701 | 5,802 | 32 |
| present, read slot decoded a cycle early | 8 | 2 | 122.9 MHz | 9,701 | 5,802 | 32 |
| present, read slot decoded a cycle early | 7 | 1 | 104.5 MHz | 9,701 | 5,802 | 32 |
| present, read slot decoded a cycle early | 7 | 2 | 107.5 MHz | 9,701 | 5,802 | 32 |
| forwarding into the fabric registers, one comparator bank | 8 | 1 | 137.4 MHz | 6,962 | 4,145 | 32 |
| forwarding into the fabric registers, one comparator bank | 7 | 1 | 119.6 MHz | 6,962 | 4,145 | 32 |

The grade 7 critical path before this work ran from the destination key in stage 3 through the 60-bit compare against the forwarded sets to `lookup_match`, 7 LUT levels and 7.7 ns of routing. The early compare took that path out. The first run after it failed on the read address instead (`slot_phase` through the issue choice and the memory's collision compare), which led to the registered read address.

With the command port in place the critical path on both grades ended in the command result registers (`result_key` on grade 8, `result_data` on grade 7), from `stage4` through the insert choice and the 16-way entry selection:

```
Info:   clk-to-q  0.46  0.46 Source stations.stage4_TRELLIS_FF_Q_6.Q
...
Info:      setup  0.00  9.80 Source stations.result_data_TRELLIS_FF_Q_5.DI
Info: 1.92 ns logic, 7.88 ns routing
ERROR: Max frequency for clock 'clk': 102.05 MHz (FAIL at 104.00 MHz)
```

That path is off the read-modify-write loop, and the register bus allows 64 cycles for an answer, so we added one register stage in front of `command_done`. The first version held the selected entry and took the result from it a cycle later. It lost ground on grade 7 (96.6 MHz), because the selection still gated table b and the stash with the found bits of the earlier places (`found_a`, `found_b`), and those registers drove 16 x 67 selection terms across the die (8.4 ns of routing on 7 LUT levels). The next version selects one entry in each of table a, table b and the stash without any priority between them, holds all three, and makes the choice from the held found bits in the answer cycle. It passed grade 7 on seed 1 but failed on seed 2 (94.8 MHz), where the path ran from `stage4.slot` through the read-slot decode of the stash (an 11-bit compare) and the 8-way stash selection into `answer_stash`, 7 LUT levels and 8.6 ns of routing. Grade 8 ended on the same path on both seeds. The present version decodes the slot of a read command into one-hot way and stash selects (`read_way`, `read_stash`) at s + 3 from `stage3.slot`, which is off the compare path, so the s + 4 selection is a 2:1 select and an OR tree.

On grade 7 the worst path of the present version is the source key compare at s + 3 on both seeds, from `fabric_a` (seed 1) or the `stage3` key (seed 2) through the match against the memory data to `found_a`, 7 LUT levels and 7.4 to 7.7 ns of routing:

```
Info: 1.92 ns logic, 7.66 ns routing
Info: Max frequency for clock 'clk': 104.48 MHz (PASS at 104.00 MHz)
```

That compare is the part of the loop that the early compare leaves, and seed 1 has 0.04 ns of slack on it. On grade 8 the worst path is the early compare at s + 2 on both seeds, from `recent_set_b` (seed 1) or the `stage2` key (seed 2) through the key compare against the set in `recent` to `older_source_match`, 7.7 ns and 8.1 ns.

Against the version with the answer in the decide cycle, the present one has 29 fewer LUT4 cells (9,701 against 9,730) and 303 more flip-flops (5,802 against 5,499): three held entries of 67 bits, the command key, the slot and the one-hot read selects.

The early compare doubled the key comparisons and kept two copies of the forwarded sets, and in the complete image the address table then took a third of router2's overused wires at the edge of the die. The present version forwards into the fabric registers instead (see Pipeline), with 17 key comparisons in place of 58 and one set in `recent`. Its first run, with the forwarding selects decoded in the cycle they are used, failed 104 MHz on both grades (98.4 and 100.0 MHz on grade 8 and 7 across seeds). The path ran from `stage1` through the 10-bit index compare against `recent` to the select of 288 multiplexer bits, 6.6 to 8.0 ns of routing. The selects are now registered a cycle ahead with a copy for each way, and the key register has a copy for each table and one for the stash (flops named `*_copy`, which synthesis keeps). The worst paths are then the stash compare into `found_stash` on grade 8 (5.6 ns of routing) and the entry count on grade 7 (6.2 ns):

```
Info: 1.65 ns logic, 5.62 ns routing
Info: Max frequency for clock 'clk': 137.44 MHz (PASS at 104.00 MHz)
Info: 2.12 ns logic, 6.24 ns routing
Info: Max frequency for clock 'clk': 119.63 MHz (PASS at 104.00 MHz)
```

The LUT count is 2.0 times the 3,500 of the plan. The command port costs its key hash, the command hold and a 16-way selection of the result entry.

## Open points

- Only seed 1 was run on each grade with the present version.
- The command wait bound rests on the twelve-slot service of the arbiter and on an estimate of about 250 ns for the spread of the delay from the wire to a full cell. Neither was measured here, and `busy_slots` and `command_visit_wait` drive the table directly, not through the cell stream. The top-level scenario `address_commands` issues table commands over SPI under traffic on all twelve ports. There the longest wait was 8 core cycles (10 at seeds 2 and 3, commit 0a51081) and the `$error` check never fired, but random traffic does not come near the worst case.
- The fill figures are one fill each. The refusal rate over many fills was not measured here.
- The model and the RTL were written from the same reading of the specification. The directed cases in `rules`, `commands` and `slot_pairs` carry expected values written out in the testbench to guard against a shared misreading.
