# Gate-level smoke test

`make gate-smoke` takes the netlist of `make synth`, writes it out as Verilog with Yosys and runs it in Verilator against `tb_gate`, a testbench that touches only the pins. The cells are simulated with the ECP5 models that Yosys installs (`common_sim.vh` and `ccu2c_sim.vh`, read from `yosys-config --datdir`) and with the project's models in `sim/ecp5` for the PLL, the clock buffers, the DDR registers and the input delays.

Two cells need models of their own, which live here:

- `DP16KD.sv`. Yosys declares the block RAM as a black box only. The model covers what synthesis produces for this design, which is the 9 and 18-bit true dual-port modes with READBEFOREWRITE and the 36-bit pseudo dual-port mode (port A writes with four byte enables, port B reads), all without output registers. Any other width, mixed widths, output registers or a raised output reset stop the run with an error.
- `TRELLIS_IO.sv`. The Yosys model compares T with z, which Verilator refuses as a tristate port. This version leaves that case out, since the netlist always drives T. It must be read before `common_sim.vh`, because Verilator keeps the first declaration of a module, and the build fails if any other module is declared twice.

The netlist is written with numbered net and cell names, aliases and unused wires removed (`rename -hide`, `opt_clean -purge`, `rename -enumerate`), because the long names that Yosys derives from the logic swell the generated C++. The cell counts match the synthesis report. The model is still about 120 MB of C++, and it is compiled at -O0 because the -O1 build had not finished its first half after seven minutes.

## Scenario

The testbench plays the board. It drives the 25 MHz reference, twelve RGMII receive clocks that start when `phy_reset_n` rises (each with its own phase and an offset between -90 and +90 ppm), and the SPI pins in mode 0 at 3 MHz. MDIO is left to a pull-up.

1. Once `phy_reset_n` is high, DEVICE_ID is read and must be 0x53570C11.
2. STATUS is polled until it reads PLL locked and core ready, at most 40 times.
3. The testbench waits 105 µs, the time a receive port is held after a core reset (two rate windows).
4. Six frames are sent one at a time, each 5 µs after the previous one ended on the line.
5. FREE_CELLS, ADDRESS_COUNT and seven statistics counters are read over SPI, and a last STATUS read brings the status byte of the access before it.

| Frame | In | Destination | Source | Bytes | Out |
|---|---|---|---|---|---|
| 0 broadcast | 0 | FF-FF-FF-FF-FF-FF | A | 64 | 1 to 11 |
| 1 unicast | 3 | A | B | 100 | 0 |
| 2 VLAN-tagged (PCP 5, VID 1) | 0 | B | A | 80 | 3 |
| 3 IPv4/UDP | 3 | A | B | 90 | 0 |
| 4 three-cell unicast | 7 | B | C | 130 | 3 |
| 5 long unicast | 10 | C | D | 600 | 7 |

Stations A to D are 02-00-00-00-00-0A to 02-00-00-00-00-0D. Every unicast frame goes to a station that an earlier frame has taught the address table, so the expected ports follow from the forwarding rules with the reset settings.

## Checks

- Every frame seen at a transmit port must be the next frame sent toward that port, with its length and every byte unchanged. A frame with no such match is an extra frame, and a copy that has not left 100 µs after the last frame plus 20 µs of quiet is missing.
- Each frame starts with exactly seven 0x55 bytes and the SFD, TX_ER is never asserted, and frames are at least 12 idle bytes apart.
- After ready, every status byte must read 0xC0 (PLL locked, core ready, no not-ready or timeout), MISO must be low outside the status and data bits and released between transfers.
- FREE_CELLS must read 1,536 and ADDRESS_COUNT 4. RX_FRAMES (ports 0 and 3), RX_OCTETS (port 0), TX_FRAMES (ports 0, 3 and 11) and TX_OCTETS (port 3) must equal the counts of the frame table, and the high word of RX_FRAMES of port 0 must be zero.
- Any unknown value on an output pin after the core is ready is an error. Verilator is a two-state simulator, so this check only has effect in a four-state simulator.

The run passes only on its `GATE RESULT PASS` line. `make gate-fault` ties the rising-edge bit 1 of port 3's transmit data low in a copy of the netlist under `build/gate/fault` and passes only when the smoke test reports a changed byte on port 3.

## Results

We ran the test on two synthesis results of the working tree, taken about an hour apart while the buffer, statistics and register RTL was changing. Both passed. The second run went through `make gate-smoke` from synthesis on.

| | First netlist | Second netlist |
|---|---|---|
| LUT4, TRELLIS_FF, DP16KD | 43,158, 39,671, 163 | 42,449, 40,168, 163 |
| Verilation, C++ at -O0 | about 7 min, 3.4 min | 5.5 min, 3.5 min |
| Simulated time | 490 µs | 490 µs |
| Run, wall time | 311 s | 345 s |
| Frames sent, copies checked | 6, 16 of 16 | 6, 16 of 16 |
| Core ready over SPI | 85.5 µs, first poll | 85.5 µs, first poll |
| Result | PASS | PASS |

All seven counters, FREE_CELLS (1,536) and ADDRESS_COUNT (4) read as expected in both runs. `make gate-fault` on the second netlist ended with `GATE RESULT FAIL errors=3`: byte 0 of frames 0, 2 and 4 on port 3 (FD for FF, then 00 for 02 twice), 13 of 16 copies good, 338 s. The machine was shared and loaded, so the wall times are only a guide.

## Open points

- No four-state run of the netlist was made. Icarus 13 spent 22 minutes elaborating the netlist and then stopped on `DP16KD.sv` (no `getc` on strings, and an internal assertion on the INITVAL part-select), so unknown outputs after reset are not checked at gate level.
- Verilator ignores the specify blocks of the cell models, so the run is zero-delay and checks function only. Timing is left to nextpnr.
- Verilator reports five UNOPTFLAT loops. Most are wide Yosys wires whose bits are assigned from other bits of the same wire. We have not traced them further, and both runs pass with them.
