# Management domain and register bridge

The management domain runs on the 25 MHz mgmt_clk and holds four units under `management`: the SPI slave, the management registers, the MDIO master and the mgmt_clk half of the register bridge. The core half, `register_bridge_core`, sits in core_clk and hands each access to the core register decoder. Every unit resets synchronously on its domain reset.

## SPI slave

SCK, CS_N and MOSI go through one two-flop synchronizer, and their edges are found against a third flop. A rising SCK edge is acted on at most three mgmt_clk cycles (120 ns) after the pin moves, and the MOSI bit taken with it is the pin value 0 to 40 ns after the edge.

- A read is issued in the cycle in which the 24th rising edge is seen, and a write with the 56th. Address and data leave the slave without a register, so the bridge registers the request within the 120 ns that the read budget of the specification allows.
- MISO is reloaded from a flop at every falling SCK edge seen, 120 ns after the pin at most.
- The status bits are taken when each one is shifted out, not when CS_N falls. A core write that times out can be followed at once by the next transfer, and its bit 1 is then shifted out 2.40 µs after the write's last SCK edge at the earliest (167 ns to CS_N high, 200 ns high, 200 ns to the first edge, 5.5 bits). The timeout has ended by 2.08 µs, so bit 1 is already valid.
- Bits 1 and 0 of the status byte describe the last access issued. They are cleared when an access is issued and set from its answer, so a management register access leaves both clear. A transfer that issues nothing (ended early, unknown command) leaves them as they were. STATUS bits 2 and 3 follow core accesses only.
- The CS_N synchronizer resets low. A transfer already under way when the management reset ends is not served, and the first falling CS_N edge after it starts the next one.

## Register bridge

The mgmt_clk half answers not ready at once while the synchronized `core_ready` is low. Otherwise it waits for the acknowledge from the previous access to fall, raises `bridge_request` and counts 48 cycles (1.92 µs). The access ends with the read data when the acknowledge is seen, with the not-ready status if `core_ready` falls first, and with the timeout status after 48 cycles. Read data is zero for every access that is not acknowledged. Address, write flag and data are loaded when an access is taken and have no reset, so a management reset that drops the request never changes them under a core that has just seen it rise.

The core half synchronizes the request with `sync_bit`, whose reset value is high so that it never counts as the request having been seen low. After a reset it waits for a low level, then takes a rising edge, copies address and data and gives the decoder one `register_request`. When the request falls while the decoder is busy, the access was given up by a timeout or a management reset. Its answer is not acknowledged, and the core waits for a low level again before it takes another, so an old answer can never be taken for a new request. The read data register has no reset and stays stable under an acknowledge that a core reset clears.

The worst case of a core read at the decoder's limit of 96 cycles is 1.52 µs: 120 ns to the registered request, 38 ns into core_clk, 1,229 ns in the decoder, 13 ns to the acknowledge and 120 ns back. That is inside the 1.92 µs timeout, which in turn ends before the first read data bit is due at 2.83 µs.

## MDIO master

A phase counter from 0 to 9 divides mgmt_clk by ten. MDC is a flop, high in phases 0 to 4 and low in 5 to 9, and stays low between transactions. MDIO changes at phase 6, one cycle after the falling edge, which gives 160 ns of setup and 240 ns of hold around the rising edge. In a read the master releases MDIO from the first turnaround bit on, and the first synchronizer flop takes each data bit on the edge that starts phase 9, 40 ns before the rising MDC edge. A transaction takes 64 MDC periods after a 160 ns lead (25.76 µs). A command written to MDIO_COMMAND while the master is busy is discarded.

## Testbench

`tb_management.sv` instantiates `management` and `register_bridge_core` with a core register stub, a mode 0 SPI master, a clause 22 PHY model with the MMD access registers 13 and 14 for twelve PHY addresses, and a model of the management soft reset that holds `mgmt_reset` for 1,024 cycles after the pulse. The stub answers after a set latency, keeps written values and checks that every request carries the access that the testbench issued and that the copy stays stable while the decoder is busy. The master runs at 3 MHz with CS_N low 200 ns before the first edge and high 200 ns between transfers, the minima of the specification, and takes MISO 20 ns before each rising edge for the FPGA output, board and master setup. Checks that run in every scenario: MISO driven during every bit of a transfer and released within three cycles of CS_N rising, the management pins in their reset state during a management reset, MDC 200 ns high and 200 ns low, MDIO 160 ns before and 240 ns after each rising MDC edge, and no contention on MDIO. The PHY drives read data with no delay in one read and 320 ns (300 ns plus 20 ns of board) in the next.

| Scenario | What it checks |
|---|---|
| spi_formats | status byte, read and write formats, MISO low outside the data, writes ended after 8, 24, 40 and 55 bits discarded, unknown commands 0x03, 0x00, 0xFF and 0x0A ignored, unmapped reads zero and writes ignored, a read ended early |
| core_reads | 40 back-to-back core reads and 10 write-read pairs at 3 MHz with a decoder latency of 10 cycles, then the same at 96 cycles, data and status checked, one core request per access |
| not_ready | PLL unlocked and core in reset: not ready at once, data zero, no request raised, status byte bit 0 and STATUS bit 2, the write without effect |
| timeout | decoder answering after 160 cycles: data zero, status byte bit 1, STATUS bit 3, IRQ_STATUS bit 3 and irq_n, the late answer not taken by the next read, a timed-out write followed at once by the next transfer, a request raised while the core is still busy with a timed-out one |
| core_reset_request | a 3-cycle core reset 1 to 90 core cycles after the request rose, with and without initialisation time: no request taken after the reset, at most one per access, the next read correct |
| mgmt_reset_write | a management reset 0 to 35 cycles after the request of a core write: every copy in the core carries the written address and data, an accepted write completes, the next transfer is served; a transfer under way at the reset end is not served |
| registers | DEVICE_ID, STATUS, SOFT_RESET levels and read back, PHY_CONTROL and `phy_reset_n`, MDIO_COMMAND, the management soft reset as exactly one pulse with bit 31 reading 0 and every register cleared after it |
| interrupts | each of the five sources, IRQ_ENABLE masking per bit, RW1C, a clear and an event 60 ns before to 90 ns after each other in 10 ns steps (the event wins when they meet in one cycle), no event when the reset ends with the toggles high |
| mdio | writes and reads of six PHY registers, a second command while busy discarded, busy read back, 64 MDC periods per transaction |
| phy_setup | the PHY set-up of the specification on PHY addresses 0 to 11 through SPI, with the clock stop bit cleared by a read-modify-write through registers 13 and 14 |

## Results

`make -f rtl/mgmt/mgmt.mk mgmt-test` builds both testbenches in Verilator and runs every scenario of both, after `mgmt-lint`. All ten scenarios here pass. The interrupts scenario reached the same-cycle case of a clear and an event 12 times in 48 steps. In core_reset_request the request was still high when the core reset ended in all six cases, and each access ended not ready.

`make -f rtl/mgmt/mgmt.mk mgmt-mutants` plants each fault of `mutants.txt` in a copy of the sources under `build/mgmt/mutants` and expects the named scenarios to fail. The list covers both testbenches, 25 faults for this one and 13 for the clock monitor, and the last run caught all 38. Among them are a status byte with its bits swapped or shifted, MISO left driven after CS_N, timeouts of 30 and 63 cycles, a request raised while the core is not ready, the core taking its reset value as a low request or not waiting for one, an abandoned answer acknowledged, the copy taken while the decoder is busy, a clear that beats its event, the enable ignored, the event synchronizer not armed after reset, a held soft reset pulse, MDC and MDIO edges moved by one cycle, capture two cycles early or late, and the turnaround driven.

The fault that acknowledges an abandoned answer was missed at first, because the timed-out request had fallen before the late answer came. The timeout scenario now releases the slow answer while the next request is high.

## Out-of-context timing

`make -f rtl/mgmt/mgmt.mk ooc-mgmt` synthesizes each unit with `synth_ecp5 -nowidelut` and places and routes it alone with nextpnr-ecp5 for the LFE5U-85F in CABGA381, seed 1, static placer.

| Unit | Target | Grade 8 | Grade 7 | LUT4 | FF | CCU2C |
|---|---|---|---|---|---|---|
| management | 33.3 MHz | 127.2 MHz | 109.2 MHz | 324 | 375 | 11 |
| register_bridge_core | 104 MHz | 501.8 MHz | 461.7 MHz | 13 | 90 | 0 |

## Open points

- The bridge takes one access at a time and has no guard against a second one while it is busy. At 3 MHz two accesses are at least 24 SPI bits (8 µs) apart and the bridge is done within 2 µs.
- The stub's core initialises in 300 cycles instead of about 1,538. The bridge only sees `core_ready`, so the length does not change what is checked.
- The testbench runs in Verilator only. Icarus elaborates the RTL in `mgmt-lint` but does not run the testbench.
- Bits 1 and 0 of the status byte and STATUS bits 2 and 3 are read from the specification as described above, which names "previous access" in one place and "previous core access" in the other.
