# Flow table

The flow table matches the 73-bit service key of every parse result exactly and returns the action of its entry. It holds 4,096 flows in 6,144 slots: two tables (a, b) of 512 six-way sets and a stash of eight entries in registers. Each way is one 1,024 x 90 memory of five DP16KD, 30 in all, with set s of table a at word s and set s of table b at word 512 + s, so a write replaces one whole entry in one cycle. Entries are installed, read back and removed through a command port that the core register decoder drives. It runs on core_clk.

| Entry bits | Field |
|---|---|
| 89 | valid |
| 88:16 | key: tunnel 72, port 71:68, VID 67:56, EtherType 55:40, IP protocol 39:32, L4 source 31:16, L4 destination 15:0 |
| 15:0 | action: set_mask 15, mask 14:3, set_priority 2, priority 1:0 (the layout of `command_data`) |

A drop has no bit of its own. It is set_mask with a mask of zero, which the forwarding unit decodes as ACTION_FLOW_DROP when it queues the flow result. The bit this frees holds the tunnel bit of the key, so the entry stays at 90 bits.

The key of a frame takes the tunnel bit, port and EtherType of its parse result, the VID of the forwarding decision (the outer VID, or the port's `default_vid` for an untagged frame or a VID of 0), the IP protocol only when `l3` is not L3_OTHER and the L4 ports only when `l4_valid` is set. For a GRE frame (`tunnel` set) the EtherType field holds `tunnel_type` instead, and the L4 fields hold the GRE key as the parse engine gives it. The set index is CRC bits 8:0 in table a and 24:16 in table b, from the CRC-32 of the specification with the key shifted in from bit 72. Adding the top bit changes only the constant part of each hash bit, because a key bit's share of the CRC depends on the number of bits shifted in after it. Each hash bit is built as a parity tree over a constant mask of key bits.

An insert of a new key goes to the less loaded of its two sets (table a on a tie) at the lowest free way, then to the lowest free stash entry. It is refused when both sets and the stash are full, and the table is then left unchanged. An insert of a present key replaces its action in place. Slots are numbered table x 3,072 + set x 6 + way, and 6,144 + entry for the stash.

## Ports

| Port | Dir | Meaning |
|---|---|---|
| `init_done` | out | high once every set of both tables has been cleared, 1,024 cycles after reset |
| `port_config` | in | `default_vid` of each port |
| `result_valid`, `result` | in | one parse result, at most one every second cycle |
| `flow_valid`, `flow_hit`, `flow_set_priority`, `flow_priority`, `flow_set_mask`, `flow_mask` | out | result of that lookup, exactly `LATENCY` (9) cycles after `result_valid`, in order, the action zero on a miss |
| `command_valid`, `command_operation`, `command_key`, `command_data`, `command_slot` | in | one command: 1 lookup, 2 insert, 3 delete, 4 read slot; other codes are answered with everything zero |
| `command_done`, `command_hit`, `command_refused`, `result_slot`, `result_key`, `result_data` | out | its answer, one cycle |
| `entry_count` | out | valid entries, updated with `command_done` |

A command must not be given before the previous one is answered. `result_slot` is the slot of the key (lookup, insert, delete) or the slot read, and 0 on a miss or a refusal. `result_key` is the command key, or the key of the slot read. `result_data` is the action found (lookup, delete), written (insert) or read. Lookups given before `init_done` are answered as misses, and commands given then wait for it.

## Pipeline

Lookups and commands share one pipeline. Each way's memory is read for table a in one cycle and for table b in the next, and one bank of six way comparators compares both, each time with four of the eight stash entries. Each stash entry has a comparator of its own, and the half of the stash that counts in a cycle is chosen from their results, so no select fans out over the stash's key bits. The compare key is held for both cycles in two copies, one for the six way comparators and one for the eight stash comparators, so that the stash can be placed away from the block RAM row.

| Cycle | Step |
|---|---|
| t | key formed, front register (`result_valid`) |
| t + 1 | set indices from the CRC, table a address registered |
| t + 2 | table a read, key compared with the held command key |
| t + 3 | table b read, table a words registered in fabric |
| t + 4 | table a compared with six ways and stash entries 0 to 3 |
| t + 5 | table b compared with six ways and stash entries 4 to 7, table a reduced to its hit, way, action, load and free way |
| t + 6 | action selected, insert target, slot numbers |
| t + 7 | decision, stash write, outcome of a lookup |
| t + 8 | `command_done`, set write, lookup result in the last register |
| t + 9 | flow result |

A command enters at t + 1, where its key comes from the front register, which takes the held command key in every cycle without a lookup. It is issued in any cycle in which no lookup enters and none reads table b at t + 2, so it needs a single free read cycle. Its table b read then takes the next cycle, and a lookup due to enter there waits one cycle in the `postponed` register. A lookup behind it that came two cycles later is postponed in turn, and the run ends at the first gap of three cycles or more. No lookup is postponed twice, because lookups are at least two cycles apart. A postponed lookup takes every step from t + 1 on one cycle late and goes from the decision straight to the flow result, skipping the last register, so every flow result still comes at t + 9. The specification (Flow table) derives the bound of 64 cycles from its bound on frame ends. Without lookups a command is answered 8 cycles after `command_valid`. A read slot first divides its slot by six, two quotient bits per cycle, and is answered after 14 cycles. In the cycle that its word of table a or b is registered in fabric, the other ways' fabric registers load zero, so the read slot takes an OR of the six ways. A stash entry is read from a LUT RAM copy of the stash (23 TRELLIS_DPR16X4), written a cycle after the stash registers and read at an address registered a cycle ahead. A read slot is a later command than any write it can see and is issued at the earliest four cycles after it, so the copy is current when it is read, and a simulation check compares it with the registers at every such read. The copy is not cleared by reset, so its word counts only while the entry's valid bit is set in the registers, which hold all zero for an entry that is not valid.

### Ordering

A lookup given in the same cycle as `command_valid`, or earlier, is ordered before the command, and every later lookup after it. We do not forward sets. Instead a lookup compares its own key with the held command key at t + 2, and two cases take the command into account:

- A lookup given while an insert or delete waits to be issued reads before the command, unless it comes in the cycle that the command is issued. With the command's key it answers as the command will leave the table, from its own reads, which see exactly what the command will see: present with the new action after an insert, unless the key is absent, both sets are full and the stash is full, and absent after a delete.
- An insert or delete reads at t + 2 and t + 3 of its own cycles and writes at t + 8. A lookup with the same key that reads after it, up to the cycle of the write, takes the command's outcome at t + 7 (present with the new action after an insert that was not refused, absent after a delete or a refusal).

Any other key's result cannot change, because an insert fills only a free slot or the slot of its own key and a delete clears only its own key's slot. Only one command is held at a time, so there is never more than one outcome to choose.

The memories are declared without a defined read-during-write result (`no_rw_check`), which saves the bypass that Yosys would otherwise build around each of the six memories. Its log reports "don't care on collision" for each of them and maps each to five DP16KD. A lookup that reads a way in the cycle it is written ignores that way, which is correct by the argument above. The collision is found by comparing the write address with the read address of every cycle, so it covers either table. The simulation model returns X for such a read, randomised by `--x-assign unique`.

## Testbench

`flow_tb.sv` checks the table against a sequential model of its own, written from the insertion rule and the slot numbering, with a bit-serial CRC that is checked first against the four address-table vectors of the specification. The model applies a command in the cycle it is given, after any lookup of the same cycle. Every flow result is checked for its cycle and contents, and every answer for hit, refusal, slot, key, data and `entry_count`, and for coming within 64 cycles. Where a scenario ends with a read-back, every slot from 0 to 6,153 and slot 16,383 is read through the command port and compared with the model.

`make flow-test` (seed 1) passes ten scenarios and fails `interleave`.

| Scenario | Content | Result |
|---|---|---|
| fill | 4,096 random keys inserted, each looked up by command and by a frame, read-back | 0 refused, 0 stash entries, 0 misses, every slot as the model placed it |
| collide | 21 keys sharing both sets, then a replace, deletes from table a, table b and the stash, four more inserts, read-backs | 6 in a, 6 in b, 8 in the stash, the 21st refused and the table unchanged |
| fields | a TCP over IPv4 key and a UDP over double-tagged IPv6 key with three extension headers, each with its 73 single-bit neighbours (the tunnel bit's neighbour is a GRE frame whose protocol type is the base EtherType), every one with its own action, looked up by frames; a frame whose IP protocol and L4 ports must be zeroed | 148 neighbours, 0 wrong actions |
| vid | untagged, priority-tagged, tagged and double-tagged frames against entries for the default VID, VID 0, the outer and the inner VID, then a `default_vid` change | 0 wrong of 5 |
| tunnel | entries for an unrecognised GRE frame (version 1, `l4_valid` clear), for IPv4 in GRE and for IPv6 in GRE, all on IPv4 with protocol 47 and no GRE key, so that the first two keys differ only in the tunnel bit and the last two only in the protocol type; each entry alone and then all three, first in their own sets and then in the stash behind 36 filler keys; those three frames and IPv4 in GRE inside IPv6 looked up in every round | 32 lookups, each frame hit its own entry only, 0 wrong |
| back_to_back | inserts, replacements and deletes that each change the entry, and read slots, for a key in a set and a key in the stash, with four lookups of that key starting at every offset from 3 cycles before the command to 10 after | 72 lookups took a command's outcome, 60 answered ahead of a waiting command |
| interleave | 20,008 lookups at one every second cycle (with a gap one time in sixteen) and commands back to back on 80 keys, 48 of them in two pairs of sets, read-back | fails: 387 commands during the lookups, slowest 65 cycles, 492 errors (each late command is reported, and its answer then comes without a command) |
| interleave_bound | the keys and command mix of `interleave`, with 20,008 lookups two or three cycles apart (three one time in eight) and a gap widened only where 25 lookups would fall within 50 cycles, read-back | 1,379 commands during the lookups, slowest 52 cycles (lookup, insert, read slot) and 49 (delete), 9,761 cycles with a postponed lookup, 396 gaps widened, 28 pending, 113 ahead, 58 collided, 55 refused |
| stash_neighbours | a key in the stash beside its 73 single-bit neighbours, seven at a time, after both sets of each were filled with keys that hash to them, every stash key looked up by frame and by command, read-back | 11 batches, 840 filler keys, 0 wrong actions |
| read_during_write | a key inserted into and deleted from table a, then table b, then inserted beside a present key, each five times with a lookup of a second key 3 to 7 cycles after the command | 5 lookups read a way while it was written, each of the 5 undefined words equal to the looked-up key, 0 wrong |
| command_worst_wait | 20 keys filling a pair of sets and the stash, 16 more keys, then 40 commands (5 each of insert of a new key, insert of a present key, delete of a present key, refused insert, delete of an absent key, lookup, read slot of a way and of the stash entry), each at the longest wait inside the bound on frame ends, among lookups that carry the command's key three times in four, read-back | every command answered after 56 cycles and every read slot after 62, 447 lookups ran ahead of a waiting command, 5 refused |

The frames of every scenario carry their key in a random form where the key allows a choice (untagged or priority-tagged for the default VID, L3_OTHER with a stray IP protocol, `l4_valid` clear with stray ports, a stray `tunnel_type` on a frame that is not a tunnel, an outer IPv4 or IPv6 EtherType on one that is). Random keys have the tunnel bit set half the time. The colliding keys differ by vectors of the kernel of both set functions over the EtherType, IP protocol and port bits, found by elimination, so that frames can carry them.

Keys one bit apart share no set (the tunnel bit included), except a pair that differs only in key bit 64 (VID bit 8), which leaves the table b index unchanged. `fields` therefore exercises the compare of a set only for that bit, and the stash compare not at all. `stash_neighbours` fills both sets of a key and of each neighbour with colliding keys first, so that every one of them goes to the stash. Its actions carry their number and its complement. Two entries that both match return the OR of their actions, which then equals neither.

`tunnel` runs a second pass with its entries in the stash, because keys that differ only in the tunnel bit or only in the protocol type share no set, so a compare that skips one of those bits shows only there. The first pass catches a key formed without the tunnel bit or with the outer EtherType in place of `tunnel_type`, because the frame's key then lands on the other entry's sets.

`command_worst_wait` sends lookups every 50 cycles at offsets 0, 4, 6 and so on to 48, 24 in any 50 cycles. From offset 4 to the next offset 0 they come two cycles apart, 24 of them, and hold every read cycle from offset 5 to offset 52. A command given with the lookup at offset 4 waits from offset 5 and is issued in the free read cycle at offset 53, so it is answered 56 cycles after `command_valid`. A read slot, given six cycles earlier so that it waits from the same cycle, is answered after 62. No traffic inside the bound gives a longer wait. Every read cycle from the first cycle of the wait up to the issue must be taken by a lookup, because the previous command was issued at least 8 cycles before the wait. If none of those lookups was postponed, they come two cycles apart, since any longer gap leaves a free read cycle, and the cycle before the first of their reads is free, so the wait starts at that first read at the earliest. The gap in front of them is three cycles or more and 25 lookups cannot fall within 50 cycles, so there are at most 24 of them, with 48 read cycles. If the previous command postponed some of them, their run started at least 8 cycles before the wait and ended at a gap of three, and the same count leaves at most 42 read cycles inside the wait. The derivation's c + 57 and c + 63 allow 49 busy read cycles and are one cycle above what the bound allows. The scenario checks both: the derived bound, and an answer at exactly 56 or 62 cycles, which fails if the traffic no longer builds the worst case. It also checks that no 25 lookups fall within 50 cycles.

`interleave` cannot pass. Its lookups are two cycles apart with a gap of three one time in sixteen, which leaves one free read cycle per gap, about one in 33 cycles. Every command uses two read cycles, the free one and one taken from the lookups, and the run of postponed lookups behind it gives that cycle back only at the next gap. A command given as soon as the one before it is answered therefore waits for the gap after next, and its answer comes about 65 cycles after `command_valid`, against the 64 allowed. The traffic exceeds the specification's bound on frame ends whenever 24 gaps of two come in a row (25 lookups in 49 cycles), and the bound of 64 cycles is derived only under that bound. The scenario is kept unchanged. `interleave_bound` runs the same mix within the bound.

`read_during_write` gives the mask of a way read while it is written a failing case. A random X never matches a key, so there the testbench replaces the undefined word before the fabric register takes it. The word is replaced at the output of the way's memory in the cycle after the read, where the lookup is in the read stage for table a and in the first compare stage for table b. Every bit of the replacement comes from the old or the new entry, whichever agrees with the key being looked up. The block RAM may return any such word. The written key N holds every one bit of the looked-up key K and the two differ by one kernel vector, so they share both sets, and a mix of N with a free or a cleared slot equals K. K is absent in the first four steps, so a lookup that takes the way gets a wrong hit. In the last step K is present in the other table, and a second match changes its action.

The tests run with `+verilator+rand+reset+2`, so the memories start with random contents and every X read is random. Faults are planted in copies of the RTL under `build/flow/mutants` from `mutants.txt` by `make -f rtl/core/flow.mk flow-mutants`. A fault is caught when one of the tests named on its line fails. The last run on the present RTL and testbench reported all 32 faults caught. `command_beats_lookup` lets a command be issued in a cycle in which a lookup enters, and the lookup is then lost. It and `postponed_not_skipped`, which sends a postponed lookup through the last register as well, are caught by `back_to_back` and `interleave_bound`, both of which pass without a fault. `replace_ignored`, `delete_keeps_entry`, `no_pending_override` and `pending_window_short` also name `interleave`, which fails without a fault, and each of them is caught by the other test on its line.

| Fault | Caught by | First error |
|---|---|---|
| `tie_to_table_b`, `highest_free_way` | fill, collide | first insert placed in the wrong slot |
| `hash_b_wrong_bits` | fill | insert slot in table b |
| `stash_unused`, `refused_overwrites_stash` | collide | insert slot and refusal at the stash |
| `replace_ignored`, `delete_keeps_entry` | collide, interleave | action after a replace, slot of an insert after a delete |
| `count_not_decremented` | collide | `entry_count` after a delete |
| `read_slot_stash_way` | fill, collide | read slot of table a returned another way |
| `no_pending_override`, `pending_window_short` | back_to_back, interleave | lookup of a key with a command in flight |
| `command_beats_lookup` | back_to_back, interleave_bound | flow result missing, because the command entered in place of a lookup |
| `postponed_not_skipped` | interleave_bound, back_to_back | a postponed lookup's result one cycle late |
| `vid_zero_kept`, `no_result_during_init` | vid | wrong action, missing flow result |
| `inner_vid_used` | vid, fields | wrong action |
| `protocol_not_zeroed`, `ports_not_zeroed` | fields | miss on the zeroed key |
| `compare_skips_ethertype_bit` | stash_neighbours | the neighbour across EtherType bit 0 taken for a replace of the base key |
| `clear_half_the_sets` | fill | first insert sent to table b by a set a left uncleared |
| `no_read_write_mask_a` | read_during_write | hit on the absent key whose mix was read |
| `fabric_not_cleared` | fill, collide | read slot answered with the OR of all six ways |
| `stash_copy_one_entry`, `stash_copy_entry_skipped` | collide | the copy check stops the run at a read slot of a stash entry whose copy is stale |
| `stash_copy_valid_ignored` | fill | read slot of an empty stash entry returned the copy's old word |
| `stash_upper_half_unseen` | collide, stash_neighbours | a lookup command of a key in stash entry 0 answered with slot 6148 (entry 4) |
| `ahead_answers_table` | command_worst_wait, back_to_back | a lookup ahead of an insert of a new key missed it |
| `ahead_ignores_refusal` | command_worst_wait | a lookup ahead of a refused insert hit the key |
| `arrival_lookup_waits` | command_worst_wait | a lookup given with `command_valid` answered as after the command |
| `tunnel_bit_not_compared` | tunnel, stash_neighbours | the GRE frame hit the entry of the unrecognised GRE frame in the stash |
| `tunnel_type_ignored` | tunnel, fill | IPv6 in GRE hit the entry of IPv4 in GRE, and IPv4 in GRE inside IPv6 missed it |
| `tunnel_bit_left_out` | tunnel, fields | the GRE frame hit the entry of the unrecognised GRE frame |

## Out-of-context results

`make -f rtl/core/flow.mk ooc-flow` synthesizes the table alone with synth_ecp5 -nowidelut and places and routes it with nextpnr-ecp5 for the LFE5U-85F in CABGA381 at 104 MHz, all ports left unplaced. Both grades must meet. The runs below were made on the RTL before a command could postpone a lookup (`LATENCY` 8), with `FLOW_GRADES` and `FLOW_PNR_SEED` set on the command line for each row.

| Grade | Seed | Fmax | Worst path | Logic | Routing |
|---|---|---|---|---|---|
| 8 | 1 | 144.86 MHz | `fabric` (a way's word) to a way match register, six LUT levels | 1.48 ns | 5.43 ns |
| 7 | 1 | 123.20 MHz | `fabric` to a way match register, five LUT levels | 1.50 ns | 6.62 ns |

Both worst paths are the way compare. On grade 7 its first hop takes 3.89 ns from a fabric register beside its block RAM to the comparator. The netlist is the same for every run. Against the layout of two 512 x 108 memories per way, whose figures were taken with the same commands:

| Figure | Two memories per way | One memory per way |
|---|---|---|
| LUT4 (Yosys) | 4,551 | 3,325 |
| CCU2C (Yosys) | 61 | 62 |
| TRELLIS_COMB (nextpnr) | 4,715 | 3,491 |
| TRELLIS_FF | 3,899 | 2,615 |
| DP16KD | 36 | 30 |
| Fmax, grade 8 seed 1 | 141.66 MHz | 144.86 MHz |
| Fmax, grade 7 seed 1 | 132.00 MHz | 123.20 MHz |

The flip-flops fall mostly because the fabric register holds one table of 6 x 90 bits instead of two of 6 x 108 (756 bits fewer), and because the later stages take a command's key and action from the hold. The LUTs fall mostly by six way comparators and the read slot multiplexers. A stash comparator now has its entry chosen inside its first LUT level, so the four cost about what eight did. The same Yosys maps the previous RTL to 4,572 LUT4. The 30 DP16KD are two fewer than the estimate of 32 RAMs. Grade 7 seed 1 lost 8.8 MHz on a path of the same kind, which we have not explained. Each route took about 54 minutes on a loaded machine. Hold time was not checked.

The read slot's multiplexer of 14 x 90 bits (854 LUT4 of the whole image's synthesis at commit a3edfc9) and the select that chose four stash entries ahead of their comparators were the flow table's most congested nets in the whole image (runs/pnr-segmenter-groups.md). With the zero-loaded fabric registers, the LUT RAM copy of the stash and a comparator per stash entry, the same Yosys maps the table to 2,935 LUT4, 62 CCU2C, 2,722 TRELLIS_FF, 23 TRELLIS_DPR16X4 and 30 DP16KD, and `ooc-flow` (seed 1) gives:

| Grade | Fmax | Worst path | Logic | Routing |
|---|---|---|---|---|
| 8 | 157.13 MHz | `compare_key` to a stash match register | 1.48 ns | 4.89 ns |
| 7 | 132.49 MHz | a way's block RAM output (5.05 ns clock to output) to its fabric register | 5.05 ns | 2.50 ns |

A first run of these changes, with the stash copy written in the same cycle as the stash registers, gave 135.21 MHz on grade 7 (153.54 MHz on grade 8), limited by the decision through the stash write select into the copy's write enable, five LUT levels. The copy is now written a cycle later, which takes that path out, and the grade 7 figure is set by the block RAM output instead. The 2.7 MHz between the two grade 7 figures is within what other seeds could give, which we did not measure.

The postponed register and the last register of the flow result add 148 LUT4 and 117 flip-flops. The same Yosys mapped that RTL to 3,473 LUT4, 62 CCU2C, 2,732 TRELLIS_FF and 30 DP16KD. A grade 8 run (seed 1) of the present RTL estimated 139.18 MHz after placement, but it was stopped after 30 minutes of routing with 2,815 arcs still overused, so it has no routed figure. Grade 7 was not run.

The tunnel bit and the drop as a zero mask were measured with `make -f rtl/core/flow.mk ooc-flow` (both grades, seed 1) on the RTL of commit 7b3c32a, and on a copy of the tree before them (c375216) with the same command:

| Figure | Before | With the tunnel bit |
|---|---|---|
| LUT4 (Yosys) | 2,941 | 3,001 |
| CCU2C (Yosys) | 62 | 62 |
| TRELLIS_COMB (nextpnr) | 3,245 | 3,305 |
| TRELLIS_FF | 2,816 | 2,805 |
| TRELLIS_RAMW | 23 | 23 |
| DP16KD | 30 | 30 |
| Fmax, grade 8 seed 1 | 151.08 MHz | 160.54 MHz |
| Fmax, grade 7 seed 1 | 132.70 MHz | 131.87 MHz |

We did not break the 60 LUTs down. The logic that grew is the EtherType multiplexer in front of the front register and one more key bit in each hash tree and in each of the 14 comparators. The action loses a bit in more registers than the key gains one, which fits the 11 flip-flops fewer. On grade 7 the worst path moves from a block RAM output (5.05 ns clock to output) to the way compare, from the held key to a way match register in six LUT levels (1.71 ns logic, 5.88 ns routing). On grade 8 it is the same compare (1.29 ns logic, 4.93 ns routing). Each grade was routed once on one seed, so neither the 9.5 MHz gained on grade 8 nor the 0.8 MHz lost on grade 7 is a trend. Each route took about four minutes. Hold was not checked.

## Open points

- `clear_half_the_sets` was missed on the first run, because the memories started at zero without `+verilator+rand+reset+2`. The option was then added to the runs. `read_slot_stash_way` did not apply after a change of alignment and its expression was corrected. `back_to_back` did not catch `no_pending_override` at first, because most of its commands left the entry as it was. It now changes the entry with every command. `compare_skips_ethertype_bit` was missed until `stash_neighbours` was added.
- With the 73-bit key, `compare_skips_ethertype_bit` compares key bits 72:41 and 39:0, so that it still leaves out EtherType bit 0 alone and not the tunnel bit as well.
- The tunnel frames of the unit test are parse results written by hand. The GRE walk of the parse engine and the frames of the top-level testbench were not run with the tunnel bit.
- One collision mask now serves the reads of both tables, so `no_read_write_mask_b`, which removed the table b mask, left the list with its logic. `no_read_write_mask_a` follows the shared mask.
- The answer of a lookup that runs ahead of a waiting command has three planted faults: `ahead_answers_table` (the lookup answers from the table alone), `ahead_ignores_refusal` (an insert that will be refused is taken as present) and `arrival_lookup_waits` (a lookup given in the cycle of `command_valid` is taken as running ahead). The first is also caught by `back_to_back`. In single runs of the planted copies at seed 1, `back_to_back` passed the second and failed the third, `interleave_bound` failed both, and `collide` passed both.
- The bound of 64 cycles for a command holds only under the bound on frame ends (specification, Flow table), which `interleave` exceeds. In `interleave_bound` the slowest read slot took 52 cycles, and in `command_worst_wait` 62, against 63 in the derivation. That no traffic inside the bound waits longer rests on the argument above. A cycle model of the issue rule gave the same 56 and 62 for that pattern, and a short random search over other patterns found no longer wait, but no exhaustive search was made.
- A lookup given in the cycle that its command is issued is not marked as running ahead. It reads after the command and takes the command's outcome as a pending lookup, which overrides the ahead answer, so removing that qualification would not change a result and has no planted fault.
- The masking of a way read while it is written fails only in `read_during_write`, where the testbench chooses the undefined word. In every other scenario a random X never matches a key, so removing the mask passes them.
- After the CRC moved into `rtl/lib/set_hash.sv`, the fault runner did not copy that file, so none of the 19 faults built, and `hash_b_wrong_bits` no longer applied to `flow_table.sv`. The runner now copies `set_hash.sv`, and that fault is planted there, with table b taking CRC bits 25:17 as before.
- The specification still gives the flow key as 72 bits shifted in from bit 71 (Hash functions), and its table of the register bus signals still gives `result_key` and `result_data` their old widths (72 and 17). The RTL shifts in all 73 bits from bit 72 and answers with a 73-bit key and a 16-bit action. The reference model must hash the same way, or the slot numbers in FT_RESULT will differ from it at the top level.
- The model and the RTL were written from the same reading of the specification. The placement counts of `collide`, the single-bit neighbours and the VID cases carry expected values of their own to guard against a shared misreading.
- A refusal is not counted here. FT_RESULT bit 1 and the IRQ_STATUS toggle belong to the register decoder, from `command_refused`.
- The fill figure is one fill. The refusal rate over many fills comes from the model program behind `make table-fill`.
- The out-of-context synthesis does not keep the two copies of the compare key. Its Yosys script has no keep on the `_copy` registers, unlike the whole image's, so opt_merge joins them, and the worst paths above start at `stash_key_copy` and end at a way match register. The figures are therefore for one key register, not for the layout described under Pipeline.
- The table has not yet been simulated inside the core or placed with the rest of the design.
