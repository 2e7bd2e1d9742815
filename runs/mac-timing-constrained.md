# Port timing with every pin constrained

`make mac-timing` used to place rx_port and tx_port with only port 0's RGMII pins located and
ran nextpnr with `--lpf-allow-unconstrained`, so the core-side ports, the Gray counts and the
second clock were placed freely. Every core-side port of rx_port, and core_reset, tx_reset, open
and cells_drained of tx_port, ended at a pin, so their paths were I/O paths that nextpnr reports
as asynchronous and never times.

We changed three things:

- rx_port is now timed inside its own harness, which registers core_reset, core_ready,
  read_request, read_word and words_available in core_clk. The tx_port harness already registered
  its write inputs and now registers core_reset, open and cells_drained in core_clk and tx_reset
  in tx_clk. The ports left on pins are the RGMII pins, the two clocks, rx_reset_request and the
  Gray counts, which are asynchronous or cross into synchronizers in the whole image.
- The LPF of each unit is written from the pin table and the unit's synthesized netlist. Port 0
  keeps its RGMII balls, rx_clk stays on F2 (PCLKT7_0), core_clk goes on G3 (PCLKT7_1) and tx_clk
  on H2 (PCLKT6_0). Every other port takes a free LVCMOS25 data ball of the table. The run now
  goes without `--lpf-allow-unconstrained`.
- Before nextpnr starts, the LPF is read back and checked against the netlist, the placed balls,
  the clock frequencies and the bank voltages.

## First pin layout

The first layout (commit 19c828b) took the free balls in table order. The 82 other ports of
rx_port then ran from port 0's transmit pins along the left edge and over the top edge, and the
placer drew the port logic toward the top. Grade 8 met every clock, but grade 7 missed twice:

    ERROR: Max frequency for clock   '$glbnet$tx_clk$TRELLIS_IO_IN': 162.42 MHz (FAIL at 166.72 MHz)    grade 7 seed 1
    ERROR: Max frequency for clock   '$glbnet$rx_clk$TRELLIS_IO_IN': 159.57 MHz (FAIL at 166.72 MHz)    grade 7 seed 2

The rx_clk path ran from rgmii_rx through the rx_er decode into the receive MAC's fifo_word
register (six LUT levels, 6.27 ns, 4.56 ns of it routing, placed around X40 Y5 while the RGMII pins
are at X0 Y38 to Y44). The tx_clk path ran from the FIFO's read Gray pointer through the MAC's
next state (five LUT levels, 6.16 ns). The RTL of both paths is the same as in the before runs.

The free balls are now sorted by distance from the placed balls of the unit, so the pins gather
on the left edge beside port 0 before any top-edge ball is used (commit a73a0df). Every clock then
met on both grades. The final flow with the LPF check (commit 65c401f) gives the same figures.

## Results

Figures are rx_clk or tx_clk first and core_clk second, in MHz. The targets are 166.7 and 104.2
MHz. "Before" is commit 7681839 with free core-side pins, which repeats the README figures of
b8a4502.

| Unit, run | Before, free pins | First layout, 19c828b | Nearest balls, 65c401f |
|---|---|---|---|
| rx_port, grade 8 seed 1 | 206.74 / 182.08 | 177.84 / 171.20 | 190.62 / 172.59 |
| rx_port, grade 8 seed 2 | 223.11 / 180.64 | 211.60 / 167.48 | 175.59 / 160.93 |
| rx_port, grade 8 seed 3 | not run | not run | 201.98 / 164.39 |
| rx_port, grade 7 seed 1 | 186.01 / 162.50 | 174.83 / 141.88 | 171.64 / 146.61 |
| rx_port, grade 7 seed 2 | 198.49 / 156.20 | **159.57** / 147.12 | 187.90 / 141.14 |
| rx_port, grade 7 seed 3 | 203.54 / 158.15 (README) | not run | 195.50 / 147.62 |
| tx_port, grade 8 seed 1 | 202.18 / 190.01 | 177.78 / 171.94 | 218.72 / 203.54 |
| tx_port, grade 8 seed 2 | 191.68 / 186.19 | 207.13 / 193.69 | 196.46 / 183.25 |
| tx_port, grade 8 seed 3 | not run | not run | 203.50 / 186.05 |
| tx_port, grade 7 seed 1 | 193.39 / 174.61 | **162.42** / 149.95 | 166.97 / 167.73 |
| tx_port, grade 7 seed 2 | 185.22 / 188.04 | 170.65 / 161.08 | 182.08 / 174.43 |
| tx_port, grade 7 seed 3 | 178.48 / 168.07 (README) | not run | 169.15 / 187.41 |

The core_clk figures of rx_port fell by 9 to 20 MHz. The worst path is still the FIFO's block RAM
read, which has no output register, into the FIFO's own read_word register. On grade 7 seed 2 that
register was placed 19 rows from the RAM, and the routing grew from 1.36 to 2.04 ns:

    clk-to-q  5.05  5.05 Source u_rx_port.u_rx_fifo.u_ram.storage.0.0.DOB12
    routing   2.04  7.09 Net u_rx_port.u_rx_fifo.ram_word[30] (37,22) -> (37,3)

## Constraint faults

At commit a73a0df, before the check, one LOCATE line (read_word[7]) was dropped from the generated
LPF in a copy of the tree and `make mac-timing SPEED=8 SEED=1` was run there. nextpnr stopped on
rx_port and the rule failed:

    ERROR: IO 'read_word[7]' is unconstrained in LPF (override this error with --lpf-allow-unconstrained)
    mac-timing: failed: rx_port

Two other faults pass nextpnr as mac-timing runs it. With the IOBUF line of read_word[7] dropped,
nextpnr finished normally, because the port falls back to LVCMOS33 and only the configuration
writer, which mac-timing does not run, rejects it (`incompatible IO voltages 2V5 and 3V3 on bank
0`, seen with `--textcfg` added). With the FREQUENCY line of core_clk dropped, nextpnr timed
core_clk at its 12 MHz default and passed. The LPF check was added for these. In a copy of the
tree at 65c401f, six faults were planted one at a time in the generated rx_port LPF, and
`make mac-timing` failed at the check each time, before nextpnr:

| Planted fault | Check output |
|---|---|
| LOCATE of read_word[7] dropped | read_word[7] is located 0 times |
| IOBUF of read_word[7] dropped | read_word[7] has 0 IO_TYPE settings |
| FREQUENCY of core_clk dropped | clock core_clk has no FREQUENCY of 104.2 MHz |
| read_word[7] set to LVCMOS33 | read_word[7] is LVCMOS33 in bank 0, which runs at 2.5 V |
| core_clk moved to H5 | three faults: off its table ball G3, ball H5 shared with rx_reset_request, H5 (GR_PCLK7_0) not a PCLKT pin |
| words_available[0] moved to F2 | ball F2 is used by rx_clk and words_available[0] |

The writer itself also stops when a clock is placed on a ball that is not PCLKT, when two placed
ports share a ball and when the table has too few free balls.

## Failed or unchecked

- tx_clk on grade 7 seed 1 meets by about 0.01 ns (166.97 MHz). The path is the MAC state logic
  above and was not changed.
- Hold is not analysed by nextpnr-ecp5.
- The paths between a harness register and a pin are reported as asynchronous and not timed. The
  harness registers have nothing after them, so the core-side logic beyond the first register of
  the whole image (the segmenter's and the transmit write stage's own paths) is timed only in
  their own runs and in the whole image.
- The clock-crossing paths between rx_clk or tx_clk and core_clk are listed by nextpnr but have no
  target here. Seed 3 was run only on the final flow, and seed 4 not at all.
- The LPF check has no test of its own in CI, because mac-timing runs only at a release.
