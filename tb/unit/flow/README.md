# Flow table

The flow table matches the 72-bit service key of every parse result exactly and returns the action of its entry. It holds 4,096 flows in 6,144 slots: two tables (a, b) of 512 six-way sets and a stash of eight entries in registers. Each way of each table is its own 512 x 108 memory of three DP16KD, 36 in all, so a write replaces one whole entry in one cycle. Entries are installed, read back and removed through a command port that the core register decoder drives. It runs on core_clk.

| Entry bits | Field |
|---|---|
| 107:90 | spare, zero |
| 89 | valid |
| 88:17 | key: port 71:68, VID 67:56, EtherType 55:40, IP protocol 39:32, L4 source 31:16, L4 destination 15:0 |
| 16:0 | action: drop 16, set_mask 15, mask 14:3, set_priority 2, priority 1:0 (the layout of `command_data`) |

The key of a frame takes the port and EtherType of its parse result, the VID of the forwarding decision (the outer VID, or the port's `default_vid` for an untagged frame or a VID of 0), the IP protocol only when `l3` is not L3_OTHER and the L4 ports only when `l4_valid` is set. The set index is CRC bits 8:0 in table a and 24:16 in table b, from the CRC-32 of the specification with the key shifted in from bit 71. Each hash bit is built as a parity tree over a constant mask of key bits.

An insert of a new key goes to the less loaded of its two sets (table a on a tie) at the lowest free way, then to the lowest free stash entry. It is refused when both sets and the stash are full, and the table is then left unchanged. An insert of a present key replaces its action in place. Slots are numbered table x 3,072 + set x 6 + way, and 6,144 + entry for the stash.

## Ports

| Port | Dir | Meaning |
|---|---|---|
| `init_done` | out | high once every set of both tables has been cleared, 512 cycles after reset |
| `port_config` | in | `default_vid` of each port |
| `result_valid`, `result` | in | one parse result, at most one every second cycle |
| `flow_valid`, `flow_hit`, `flow_drop`, `flow_set_priority`, `flow_priority`, `flow_set_mask`, `flow_mask` | out | result of that lookup, exactly `LATENCY` (7) cycles after `result_valid`, in order, the action zero on a miss |
| `command_valid`, `command_operation`, `command_key`, `command_data`, `command_slot` | in | one command: 1 lookup, 2 insert, 3 delete, 4 read slot; other codes are answered with everything zero |
| `command_done`, `command_hit`, `command_refused`, `result_slot`, `result_key`, `result_data` | out | its answer, one cycle |
| `entry_count` | out | valid entries, updated with `command_done` |

A command must not be given before the previous one is answered. `result_slot` is the slot of the key (lookup, insert, delete) or the slot read, and 0 on a miss or a refusal. `result_key` is the command key, or the key of the slot read. `result_data` is the action found (lookup, delete), written (insert) or read. Lookups given before `init_done` are answered as misses, and commands given then wait for it.

## Pipeline

Lookups and commands share one pipeline. A lookup enters in its own cycle, and a command enters in the first cycle without one. Because lookups come at most every second cycle a command waits one cycle at most, and a lookup is never delayed.

| Cycle | Step |
|---|---|
| t | key formed, front register (`result_valid`, or `command_valid` without a lookup) |
| t + 1 | set indices from the CRC |
| t + 2 | the six ways of both sets read, lookup key compared with the key of a command in flight |
| t + 3 | memory output registered in fabric |
| t + 4 | key compared with twelve ways and eight stash entries, set loads and free ways |
| t + 5 | action selected, insert target, slot numbers |
| t + 6 | decision, stash write, outcome of a lookup |
| t + 7 | flow result, `command_done`, set write |

A read slot command first divides its slot by six, one quotient bit per cycle, which puts its answer 20 or 21 cycles after `command_valid`. Other commands are answered after 7 cycles, or 8 when a lookup came in the same cycle.

### Ordering

A lookup given in the same cycle as `command_valid`, or earlier, is ordered before the command, and every later lookup after it. An insert or delete reads its sets at t + 2 and writes at t + 7, so lookups that enter in the five cycles after it read stale sets. We do not forward sets. A lookup compares its own key with the key of the command in flight when it reads, and if they are equal it takes the command's outcome at t + 6 (present with the new action after an insert that was not refused, absent after a delete or a refusal). Any other key's result cannot change, because an insert fills only a free slot or the slot of its own key and a delete clears only its own key's slot. Only one command is in flight, so there is never more than one outcome to choose.

The memories are declared without a defined read-during-write result (`no_rw_check`), which saves the bypass that Yosys would otherwise build around each of the twelve block RAMs (about 120 LUTs and 220 flip-flops each). A lookup that reads a way in the cycle it is written ignores that way, which is correct by the argument above. The simulation model returns X for such a read, randomised by `--x-assign unique`.

## Testbench

`flow_tb.sv` checks the table against a sequential model of its own, written from the insertion rule and the slot numbering, with a bit-serial CRC that is checked first against the four address-table vectors of the specification. The model applies a command in the cycle it is given, after any lookup of the same cycle. Every flow result is checked for its cycle and contents, and every answer for hit, refusal, slot, key, data and `entry_count`, and for coming within 64 cycles. Where a scenario ends with a read-back, every slot from 0 to 6,153 and slot 16,383 is read through the command port and compared with the model.

`make -f rtl/core/flow.mk flow-test` (seed 1):

| Scenario | Content | Result |
|---|---|---|
| fill | 4,096 random keys inserted, each looked up by command and by a frame, read-back | 0 refused, 0 stash entries, 0 misses, every slot as the model placed it |
| collide | 21 keys sharing both sets, then a replace, deletes from table a, table b and the stash, four more inserts, read-backs | 6 in a, 6 in b, 8 in the stash, the 21st refused and the table unchanged |
| fields | a TCP over IPv4 key and a UDP over double-tagged IPv6 key with three extension headers, each with its 72 single-bit neighbours, every one with its own action, looked up by frames; a frame whose IP protocol and L4 ports must be zeroed | 146 neighbours, 0 wrong actions |
| vid | untagged, priority-tagged, tagged and double-tagged frames against entries for the default VID, VID 0, the outer and the inner VID, then a `default_vid` change | 0 wrong of 5 |
| back_to_back | inserts, replacements and deletes that each change the entry, and read slots, for a key in a set and a key in the stash, with four lookups of that key starting at every offset from 3 cycles before the command to 10 after | 114 lookups took a command's outcome |
| interleave | 20,008 lookups at one every second cycle (with a gap one time in sixteen) and about 4,300 commands back to back on 80 keys, 48 of them in two pairs of sets, read-back | 178 refused, about 100 lookups took a command's outcome, about 280 read a way being written, about 870 commands waited behind a lookup |
| stash_neighbours | a key in the stash beside its 72 single-bit neighbours, seven at a time, after both sets of each were filled with keys that hash to them, every stash key looked up by frame and by command, read-back | 11 batches, 828 filler keys, 0 wrong actions |
| read_during_write | a key inserted into and deleted from table a, then table b, then inserted beside a present key, each five times with a lookup of a second key 3 to 7 cycles after the command | 5 lookups read a way while it was written, each of the 5 undefined words equal to the looked-up key, 0 wrong |

The frames of every scenario carry their key in a random form where the key allows a choice (untagged or priority-tagged for the default VID, L3_OTHER with a stray IP protocol, `l4_valid` clear with stray ports). The colliding keys differ by vectors of the kernel of both set functions over the EtherType, IP protocol and port bits, found by elimination, so that frames can carry them.

Keys one bit apart share no set, except a pair that differs only in key bit 64 (VID bit 8), which leaves the table b index unchanged. `fields` therefore exercises the compare of a set only for that bit, and the stash compare not at all. `stash_neighbours` fills both sets of a key and of each neighbour with colliding keys first, so that every one of them goes to the stash. Its actions carry their number and its complement. Two entries that both match return the OR of their actions, which then equals neither.

`read_during_write` gives the mask of a way read while it is written a failing case. A random X never matches a key, so there the testbench replaces the undefined word before the fabric register takes it. Every bit of the replacement comes from the old or the new entry, whichever agrees with the key being looked up. The block RAM may return any such word. The written key N holds every one bit of the looked-up key K and the two differ by one kernel vector, so they share both sets, and a mix of N with a free or a cleared slot equals K. K is absent in the first four steps, so a lookup that takes the way gets a wrong hit. In the last step K is present in the other table, and a second match changes its action.

The tests run with `+verilator+rand+reset+2`, so the memories start with random contents and every X read is random. Faults are planted in copies of the RTL under `build/flow/mutants` from `mutants.txt` by `make -f rtl/core/flow.mk flow-mutants`. A fault is caught when one of the tests named on its line fails. The last run on the present RTL and testbench caught all 21 faults.

| Fault | Caught by | First error |
|---|---|---|
| `tie_to_table_b`, `highest_free_way` | fill, collide | first insert placed in the wrong slot |
| `hash_b_wrong_bits` | fill | insert slot in table b |
| `stash_unused`, `refused_overwrites_stash` | collide | insert slot and refusal at the stash |
| `replace_ignored`, `delete_keeps_entry` | collide, interleave | action after a replace, slot of an insert after a delete |
| `count_not_decremented` | collide | `entry_count` after a delete |
| `read_slot_stash_way` | fill, collide | read slot of table a returned another way |
| `no_pending_override`, `pending_window_short` | back_to_back, interleave | lookup of a key with a command in flight |
| `command_beats_lookup` | interleave | command not answered within 64 cycles |
| `vid_zero_kept`, `no_result_during_init` | vid | wrong action, missing flow result |
| `inner_vid_used` | vid, fields | wrong action |
| `protocol_not_zeroed`, `ports_not_zeroed` | fields | miss on the zeroed key |
| `compare_skips_ethertype_bit` | stash_neighbours | the neighbour across EtherType bit 0 taken for a replace of the base key |
| `clear_half_the_sets` | fill | first insert sent to table b by a set a left uncleared |
| `no_read_write_mask_a`, `no_read_write_mask_b` | read_during_write | hit on the absent key whose mix was read, and for table a also the OR of two actions on the present key |

## Out-of-context results

`make -f rtl/core/flow.mk ooc-flow` synthesizes the table alone with synth_ecp5 -nowidelut and places and routes it with nextpnr-ecp5 for the LFE5U-85F in CABGA381 at 104 MHz, all ports left unplaced. Both grades must meet. The runs below were made on the present RTL, with `FLOW_GRADES` and `FLOW_PNR_SEED` set on the command line for each row.

| Grade | Seed | Fmax | Worst path | Logic | Routing |
|---|---|---|---|---|---|
| 8 | 1 | 141.66 MHz | `compare.key` to a stash match register | 1.29 ns | 5.76 ns |
| 7 | 1 | 132.00 MHz | `fabric_a` (a way of table a) to a table a match register | 1.50 ns | 6.08 ns |
| 7 | 2 | 138.66 MHz | `compare.key` to a stash match register | 1.50 ns | 5.71 ns |

Every worst path has five LUT levels of the 72-bit key compare, and its first hop (2.2 to 2.8 ns) fans the key out to twenty comparators or brings a way from its block RAM. The netlist is the same for every run:

| Resource | Count |
|---|---|
| LUT4 (Yosys) | 4,551 |
| CCU2C (Yosys) | 61 |
| TRELLIS_COMB (nextpnr) | 4,715 |
| TRELLIS_FF | 3,899 |
| DP16KD | 36 |

Yosys counts 4,551 LUT4 against the 4,500 LUTs of the estimate. The 36 DP16KD are four more than the estimate of 32 RAMs, because each 108-bit way takes three blocks.

Earlier figures were taken outside the runner with the same commands on a netlist from before two rewrites for Icarus (the collision vector and the command state update), which mapped to 4,541 LUT4:

| Grade, seed 1 | Before the rewrites | Present RTL |
|---|---|---|
| 8 | 154.51 MHz | 141.66 MHz |
| 7 | 137.65 MHz | 132.00 MHz |

The worst path has the same shape in both, so we read the drop as a different placement of a slightly different netlist. We have not separated the two. The grade 7 seed 1 router ran for 3,510 s on a loaded machine, close to the old time-out of an hour, which has been raised to two hours. The target also takes its Fmax only from the report after routing now, because the estimate printed after placement says PASS as well. A stand-in for nextpnr that leaves a log cut off before routing made the target fail, as it should. Hold time was not checked.

## Open points

- `clear_half_the_sets` was missed on the first run, because the memories started at zero without `+verilator+rand+reset+2`. The option was then added to the runs. `read_slot_stash_way` did not apply after a change of alignment and its expression was corrected. `back_to_back` did not catch `no_pending_override` at first, because most of its commands left the entry as it was. It now changes the entry with every command. `compare_skips_ethertype_bit` was missed until `stash_neighbours` was added.
- The masking of a way read while it is written fails only in `read_during_write`, where the testbench chooses the undefined word. In every other scenario a random X never matches a key, so removing the mask passes them.
- After the CRC moved into `rtl/lib/set_hash.sv`, the fault runner did not copy that file, so none of the 19 faults built, and `hash_b_wrong_bits` no longer applied to `flow_table.sv`. The runner now copies `set_hash.sv`, and that fault is planted there, with table b taking CRC bits 25:17 as before.
- The model shares its author with the RTL. The placement counts of `collide`, the single-bit neighbours and the VID cases carry expected values of their own to guard against a shared misreading.
- A refusal is not counted here. FT_RESULT bit 1 and the IRQ_STATUS toggle belong to the register decoder, from `command_refused`.
- The fill figure is one fill. The refusal rate over many fills comes from the model program behind `make table-fill`.
- The table has not yet been simulated inside the core or placed with the rest of the design.
