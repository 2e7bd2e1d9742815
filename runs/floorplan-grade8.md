# Floorplan and fixed receive clock entry, grade 8

The RTL of commit 5de6000 (the image before the management units went in) was placed and routed on
grade 8, seeds 1 to 4, first with the flow of that commit and then with the floorplan and clock
scripts of commit 519c59e. Both sets use `make pnr` on one netlist each; only synth.tcl differs
between them.

## Cause

In the runs of runs/pnr-grade8-full.md, nothing kept a port's logic near its pins, so seed 4 placed
port 1's receive MAC across the die, and port 7's receive clock reached its hand-placed DCCA over
general routing that the router chose anew on every seed (0.945 ns on seed 3 against the 0.574 ns
that its DELAYG setting expects). The first floorplanned runs then missed tx_clk on three seeds of
four: synthesis had merged the twelve identical transmit-FIFO reset synchronizers into one flop,
named after port 10, which the floorplan put in bank 3 and which then drove all twelve ports.

## Fix

- floorplan.py gives each bank one region beside its pins, sized so that the bank's logic fills
  about half of its LUTs, and constrains every rx_clk and tx_clk flop (6,511) with the logic that
  feeds only them. Core-side FIFO halves, the receive FIFO block RAMs and any cell that also feeds
  core logic stay free.
- place_clocks.py binds all twelve receive DCCAs before packing. Fixing all twelve had crashed the
  static placer because the packer placed tx_clk's DCCA on port 5's reserved site first; tx_clk's
  DCCA now goes to TDCC9.
- route_clocks.py locks port 7's 9-pip route from pad D11 (PCLKT1_1, which has no arc to its
  dedicated clock input in the Trellis database) to TDCC8 before routing.
- synth.tcl keeps every reset synchronizer chain (143 flops and 94 LUT4 more).

## Results

| Seed | core_clk (78.125) | tx_clk (125) | slowest rx_clk (125) | Hold bound | RGMII, crossings | Result |
|---|---|---|---|---|---|---|
| 1, no floorplan fixes | 91.96 MHz | 125.38 MHz | 135.72 MHz, port 11 | +0.300 ns | pass, pass | met |
| 2, no floorplan fixes | 98.59 MHz | 121.32 MHz | 141.38 MHz, port 11 | +0.300 ns | pass, pass | tx missed |
| 3, no floorplan fixes | 95.82 MHz | 110.85 MHz | 131.34 MHz, port 3 | +0.296 ns | pass, pass | tx missed |
| 4, no floorplan fixes | 91.79 MHz | 119.47 MHz | 136.52 MHz, port 11 | +0.296 ns | pass, pass | tx missed |
| 1, final | 85.84 MHz | 162.87 MHz | 141.34 MHz, port 1 | +0.300 ns | pass, pass | met, packed |
| 2, final | 94.27 MHz | 167.73 MHz | 136.07 MHz, port 1 | +0.296 ns | pass, pass | met |
| 3, final | 93.05 MHz | 163.16 MHz | 140.59 MHz, port 11 | +0.300 ns | pass, pass | met |
| 4, final | 85.84 MHz | 169.98 MHz | 143.14 MHz, port 0 | +0.296 ns | pass, pass | met |

Port 7's clock route measured 0.574 ns on all eight runs. Worst paths of the final runs: transmit
5.9 to 6.1 ns inside one port (FIFO head or write-pointer synchronizer into the head registers),
receive 7.0 to 7.4 ns (the receive MAC's RX_DV decode into its word register), core 10.6 to 11.7 ns
(a segmenter flag into the arbiter's tag stages, or a receive FIFO's read side).

The packed seed 1 bitstream was unpacked with ecpunpack: the slave SPI, master SPI and slave
parallel ports are disabled (no bits set in their SYSCONFIG tiles), and the five bank 8 pins carry
plain input or output settings, so they are user I/O after configuration. The Trellis encodings
behind this were found by experiment in that project, and no board has confirmed the release.

Placement of the final seed 1: runs/floorplan-grade8-seed1.png, coloured as in
runs/pnr-grade8-full.md.

## Not run

The final flow was not run on grade 7 with this netlist. Four grade 7 runs with the first flow all
missed tx_clk (87.90 to 109.57 MHz, the merged reset) and some receive clocks (118.18 MHz at worst,
the RX_DV decode), and seed 4 missed core_clk at 77.08 MHz (segmenter to arbiter, 12.97 ns).
