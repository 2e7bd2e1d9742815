# Core register decoder

`core_registers` answers the core-domain part of the register map (0x1000 up) on core_clk. It takes one access at a time. The access is latched, decoded in the next cycle and answered with `register_done` one cycle later, or when the table command or counter read that it started has been answered. The register map itself is in the switch core specification under "Register map".

## Behaviour not fixed by the map

- A write to AT_COMMAND or FT_COMMAND issues one `command_valid` with the key and data of the access registers and is acknowledged after the table's `command_done`. AT_RESULT and FT_RESULT take the answer. A lookup or a read by slot also loads AT_DATA (valid from `command_hit`) or FT_ACTION (bit 31 from `command_hit`), and a read by slot loads the key registers with the key of the slot. A write or a delete changes only the result register.
- A command with an operation other than 1 to 4 is acknowledged at once and never reaches the table.
- FT_ACTION bit 31 cannot be written. Bit 0, once the drop bit, is ignored on a write and reads as zero, because a drop is now a replacement mask of zero with bit 1 set.
- A read of the low word of a counter asks the statistics unit for the 64-bit value, returns bits 31:0 and keeps bits 63:32 for the read of the high word. A counter address that holds no counter reads zero and does not reach the statistics unit.
- Writes to read-only or unmapped addresses are acknowledged and change nothing. Reads of unmapped and write-only addresses return zero.
- The port settings are read back from a copy in LUT RAM, which is loaded with the defaults in the 12 cycles after reset. A request in those cycles is held and answered after them.
- `core_event_toggle` bit 0 toggles when PORT_CLOCK_STATUS changes, bit 1 when `learn_refused_count` changes and bit 2 when a flow insert is answered refused.

An access is answered within 96 cycles as long as a table answers within 64, which the simulation checks.

## Unit tests

`make -f rtl/core/stats.mk stats-test` runs `core_registers_tb` against stub tables that answer after a random wait of up to 63 cycles and a stub statistics unit whose values carry their read number.

| Scenario | What it checks |
|---|---|
| reset_values | every register and `port_config` against the map's reset values, again after writes and a second reset, first access inside the read-back initialisation |
| map | every RW register written and read back four times with the settings outputs, RO registers with changing inputs, writes to RO and unmapped addresses, 27 unmapped addresses, all 218 counters low then high |
| commands | address and flow table inserts, a refused insert, lookups, read by slot, delete, undefined operations, entry counts, no acknowledge before the table's answer, the tunnel bit of the flow key (FT_KEY_TYPE bit 24) on every other key and in a read by slot, FT_ACTION bit 0 written at random and never passed on |
| toggles | the three interrupt toggles, and no toggle for accepted inserts, lookups or refused address writes |

Every access in both testbenches must be answered by exactly one `register_done` within 96 cycles.

The decoder's planted faults are rows of `tb/unit/statistics/mutants.txt` (testbench `core_registers`), run by `make -f rtl/core/stats.mk stats-mutants`. With the tunnel bit and the drop as a zero mask, `flow_action_order` now swaps the replace-mask and replace-priority bits of an FT_ACTION write, because the drop bit it used to swap is gone. That list of 27 was run once after the change and every fault was caught. Four rows were added after it and run alone, each caught by `commands`, `tunnel_bit_not_stored` by `map` as well:

| Fault | First error |
|---|---|
| `flow_action_bit0_taken` (bit 0 ORed into the replace-mask bit) | FT insert carried the wrong action |
| `tunnel_bit_not_stored` (FT_KEY_TYPE keeps bits 23:0 only) | FT insert carried a key without the tunnel bit |
| `tunnel_bit_not_in_key` (the command key takes zero in bit 72) | FT insert carried a key without the tunnel bit |
| `tunnel_bit_not_read_back` (a read by slot clears FT_KEY_TYPE bit 24) | FT_KEY_TYPE after a read slot of a tunnel key |
