Switch core specification
=========================

The switch core is a store-and-forward, shared-memory Ethernet switch for twelve
gigabit RGMII ports on one LFE5U-85F in the CABGA381 package. Each receive MAC
writes the bytes of a frame into its own receive FIFO. A segmenter cuts the frames
into 64-byte cells, and an arbiter interleaves the cells of all ports into one
256-bit stream on the 78.125 MHz core clock, two beats per cell. The stream is
written into a 96 KB shared buffer with ECC and is followed, cell by cell, by one
parse engine that keeps a parse context per port in block RAM.

At the last cell of a frame the parse result, the address table, the flow table and
the port settings give a forwarding decision. A good frame with destinations gets a
frame number and is linked into one of four priority queues of each destination
port. The egress scheduler reads the cells back out of the buffer into per-port
transmit FIFOs, and the transmit MACs send them on one common 125 MHz transmit
clock. A microcontroller reaches the registers and both tables over SPI, and sets
up the PHYs over MDIO.

The figures in this document are derived from the sizes in
``rtl/switch_pkg.sv`` unless a run is named next to them.

Rates and slot budget
---------------------

We size everything from the worst case, 65-byte frames on all twelve ports at line
rate. A 65-byte frame occupies 85 bytes on the wire (preamble, SFD and the 12-byte
gap included) and takes two cells.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Derivation
   * - Frame time, 65 bytes
     - 680 ns
     - 85 bytes at 8 ns
   * - Frames per port
     - 1.4706 M/s
     - 1 / 680 ns
   * - Cells per port
     - 2.941 M/s
     - two cells per frame
   * - Cells, twelve ports
     - 35.29 M/s
     - 18.07 Gb/s of 512-bit cells
   * - Cell slots
     - 39.06 M/s
     - 78.125 MHz / 2 cycles, 20.0 Gb/s
   * - Slot use
     - 90.4 %
     - 35.29 / 39.06
   * - Decisions, 64-byte frames
     - 17.86 M/s
     - 84 bytes per frame, one cell and one decision each

Each stage on the stream accepts one cell per slot and does not stall. The 9.6 % of
spare slots absorb abort cells and the clock offsets. With all receive clocks at
+100 ppm and the core clock at -100 ppm the use rises to 35.30 / 39.058 M/s, which
is still 90.4 %. The read side of the buffer carries the same 35.29 M cells/s
toward the transmit side, because no port sends more than 1 Gb/s.

Runt rule
~~~~~~~~~

A frame shorter than 64 bytes cannot fill a cell. The receive MAC therefore keeps
the FIFO write pointer of a frame unpublished until byte 64 of the frame has been
written, and erases a frame that ends before that by moving its committed pointer
back to the frame start. The core does not see such a frame, and the MAC counts it.

Without the rule, a 1-byte fragment after every good 65-byte frame would cost one
more cell per 848 ns (680 ns plus 21 bytes of fragment, preamble and gap) on each
port. That is three cells per 848 ns, 42.45 M cells/s, or 108.7 % of the slots.

The published pointer is moved toward the committed pointer by at most one word per
rx_clk cycle. Its Gray code then changes in one bit at a time. When byte 64 is
written the committed pointer is 16 words ahead of the published one, and a jump of
16 would change several Gray bits at once and could be sampled in the core domain as
a count that was not written. Since words arrive one per four rx_clk cycles, the
published pointer closes a gap of 16 words in at most 22 cycles (176 ns).

Buffers and FIFOs
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Store
     - Size
     - Notes
   * - Receive FIFO, per port
     - 512 words x 36 bits, 2 KB of data
     - one DP16KD, written on rx_clk, read on core_clk
   * - Segmenter cell buffers
     - four cells per port, 48 cells
     - 8 DP16KD, one per 32-bit lane, written and read on core_clk
   * - Cell buffer
     - 1,536 cells, 96 KB of data
     - 48 DP16KD, 288 bits wide (256 data, 32 check), 3,072 beats deep
   * - Transmit FIFO, per port
     - four cells, eight beats
     - LUT RAM, written on core_clk, read on tx_clk

A receive FIFO word holds 32 data bits and a status nibble. The longest frame that
is stored is 2,004 bytes (an over-length frame keeps one word past 2,000 bytes), or
501 words. The FIFO does not fill in normal operation. The segmenter writes each
port's words into its block RAM lanes in eight of every twelve core cycles, so a
port reads up to 52.1 M words/s against 31.25 M words/s arriving, its four cell
buffers per port are emptied by the arbiter, and a port with a full cell is served
within twelve slots and one cycle (320 ns) while the next cell takes 512 ns to
arrive. The MAC keeps one word of room in reserve. A FIFO that fills all the same
ends a published frame with an FCS-error word and erases an unpublished one, and
the rest of the frame is skipped.

Lane L is written in cycle t by port (t - L) mod 12, so each port owns the eight
lanes in eight consecutive cycles of every twelve. Word k of a cell goes to lane
(start + k) mod 8, where start is the lane of its first word, and the read turns
each beat back by the start lane. The segmenter reads a word from the FIFO only in
the cycle that lands it in the next lane that its port owns, so a word does not wait
for its lane. The one exception is lane 0: a word for it may be read in the five
cycles before the port's turn and waits in a parking register, one per port. A port
with no word at its turn leaves the lane unwritten. A lost clock can find a word in
the parking register. That word belongs to the cell that the abort discards, so the
abort cell waits until it is written and then takes the same buffer.

A word waits a cycle in a landing register of its port and is then taken by a group
register per lane for each group of four ports (0 to 3, 4 to 7, 8 to 11), whose FIFOs
lie on one side of the die each. A lane's write is the OR of the three group registers.
A cell is marked complete a cycle after its last word arrives or, for a parked word,
leaves the parking register, so that no cell is read before its last word is written.

A 65-byte frame completes two cells 32 ns apart. The second waits up to 24 slots
and one cycle (627 ns) for its turn, while the next frame's first cell needs 672 ns
to fill, so a port holds at most three of its four cell buffers.

The cell buffer is eight DP16KD wide and six deep. Each 64-bit quarter of a beat
carries its own SECDED code of 8 check bits. A single-bit error is corrected on the
read. A cell with an uncorrectable word is still sent, and its beat carries the
error bit so that the transmit MAC ends the frame with TX_ER.

Transmit FIFO and underrun
~~~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler holds four credits per transmit FIFO, one per cell place. A credit is
taken when the scheduler picks the port and returned when the transmit MAC has read
the last beat of a cell (``tx_cells_drained``, each port's count of cells read, in
binary modulo 8, which reads 0 while ``tx_open`` is low). The first beat of a picked cell
reaches the FIFO about ten cycles after the pick (buffer read, registered output,
ECC check and correction, the side register and the port's write stage). A scheduler that looked at the FIFO level would therefore
pick a port that streams alone several times before its level moved, and overwrite
unsent cells.

The scheduler picks one port per slot among the ports that hold a credit and have
a queued frame. A port in the middle of a frame is preferred, and ports of equal
standing are served round robin from the port after the last pick. A port is not
picked in the slot right after it starts a frame. The grant is found and registered
in the first cycle of a slot and the pick is made from it in the second, so the
credit and busy updates of the pick start from flops and no slot is lost. A
transmit MAC starts a frame
once both beats of its first cell are in the FIFO and the 12-byte gap has passed.
The next cell of a frame then arrives in time:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Term
     - Time
   * - Cell sent by the MAC, 64 bytes at 8 ns
     - 512 ns
   * - Longest wait of a mid-frame port for its next pick, twelve slots of 25.6 ns
     - 307 ns
   * - Write pointer through the Gray synchronizer and its register into tx_clk,
       four cycles
     - 32 ns
   * - Margin
     - 173 ns

The pick-to-write latency is the same for both cells and drops out. Twelve ports
mid-frame take at most 23.4 M cells/s of the 39.06 M slots/s, which leaves slots for
a port waiting to start a frame.

Each port's queue logic can be placed far from the scheduler, so the scheduler
registers ``queue_ready`` at its input and the grant uses only that copy. The queues
set ``queue_ready`` a cycle ahead, from a count of the port's frames in all four
queues, the link written in the same cycle and the dequeue made in it, so the flag is
set in a cycle exactly when the queues hold a frame in that cycle. The copy used by
the grant in the first cycle of a slot shows the queues as they were in the second
cycle of the slot before. Two things can differ from the present queues:

* A frame linked in that cycle is not yet in the copy. The port can only be passed
  over for one slot, never granted an empty queue.
* A frame picked in that cycle is still in the copy, because its dequeue is made in
  the grant cycle. The port has just started a frame and is not picked in this slot,
  and in the next slot the copy shows the dequeue.

Without the copy, the grant took a flag registered from the counts, which had the
same one-cycle lag. The grant is therefore unchanged cycle for cycle, no slot is lost
at line rate and the rules of this section still hold. A simulation check in the
queues compares the flag with the counts in every cycle.

A new frame's descriptor is read in the cycle after its pick (cycle t + 1 for a pick
in cycle t). Its address is registered in cycle t from the grant, so that no port
select lies in front of the descriptor RAM. The address is the head of the granted
port's top queue in cycle t, and it must equal the snapshot that the port's queues
hold in cycle t + 1. The two can differ only if the port's counts change between
cycle t - 1 and cycle t:

* A link is written in the second cycle of a slot, so one written in cycle t - 2 is
  already counted in cycle t - 1, and one written in cycle t is counted in neither.
* A dequeue of the port in cycle t - 1 would come from a new-frame pick in cycle
  t - 2, the slot before, and a port is not picked in the slot right after it starts
  a frame.
* A head update in cycle t - 1 changes the head but no count, and the address is
  formed from the head as it is in cycle t.

A simulation check in the egress queues compares the registered address with the
port's snapshot at every dequeue. The descriptor RAM has no read-during-write logic,
because a descriptor is written to a free frame number and read from the head of a
queue.

The cell select in cycle t + 2 uses a one-hot copy of the pick, each port's start
enable and the port's discard flag, all registered in cycle t + 1. In cycle t + 1 the
discard flag can only rise, when the copy of ``tx_open`` is low, and that low copy
also cancels the pick, so the write decision is the one the present flag would give.

The link RAM can be placed far from the scheduler, so the next cell returned by each
copy read is registered in the scheduler at the end of the read's second cycle and
held through the next slot. A port picked in the next slot reads its cell from that
register. The port's stored next cell is written from the register one cycle later,
in the cycle that takes the held next cell for the following pick, so a port picked
two slots after its last cell takes that cell from the register directly.

A transmit FIFO reset (from either side) returns every credit, including the
credits of cells that were picked but not yet written. The scheduler holds the
port's credit count at four while ``tx_open`` is low and discards the writes of
that time, so the port reopens with exactly four credits. The scheduler relies on a
close lasting longer than its two-beat pipeline. The FIFO reset holds ``tx_open`` low
for at least five core cycles (three reset stages and a two-stage synchronizer), and a
close of one cycle right after a select would let the second beat of a cancelled cell
into the reopened FIFO.

The write sides of the transmit FIFOs are placed beside their ports at the die edge,
and the scheduler is central. The scheduler therefore registers ``tx_open`` and
``tx_cells_drained`` once at its inputs, and every decision inside it uses only these
copies. To the scheduler a FIFO then closes one cycle later than it does and reopens
one cycle later, after a close of the same length. We checked each rule against that
shift:

* Credits. A drained cell returns its credit one cycle later. A late credit can only
  hold back a pick, never allow one past the four cell places.
* Credit hold. A pick in the first cycle of a close can still charge a credit. In the
  next cycle the copy of ``tx_open`` is low and the count is set to four. Both flags
  are cleared by the same FIFO reset, so both copies fall on the same edge. Nothing is
  written in the cycle between the reopen and the reopen of the copy, so the drain
  count cannot move then, and the port reopens with exactly four credits.
* Pick cancel. The pick is cancelled when the copy is low at the pick or in the cycle
  after it, and the select writes only while the copy is high. A close that begins in
  the select cycle is seen one cycle after the select. The two beats of that cell are
  still in the read pipeline then, and every pipeline stage drops its beat while the
  copy is low.
* Beats in a FIFO that has just closed. A beat can still reach ``tx_write`` in the
  first cycle of a close. The FIFO takes a write only while its own
  ``tx_open`` is high, so it discards that beat itself, and its reset has already
  cleared its pointers.
* Reset rules. ``tx_open`` is still low in the first core cycle after a transmit FIFO's
  write side leaves reset, and its copy is low for one cycle more. ``tx_write`` is
  registered from the copy, so no beat can be written in that cycle or the one after
  it. The five-cycle close is five cycles of the copy as well, longer than the two-beat
  pipeline.
* Frames lost to a transmit reset. A frame is started only while the copy is high, so
  the frames lost are those picked before the copy fell. That includes a frame picked
  in the first cycle of the close, exactly as if the reset had arrived one core cycle
  (12.8 ns) later. The reset is asynchronous to the core, so this is not visible at the
  ports. Queued frames stay queued and are sent whole after the reopen.

Each transmit port takes its write (its bit of ``tx_write``, the beat and its
``tx_beat_t``) into a write stage of its own flops, and the FIFO is written from the
stage one core cycle later. The beat layout that the FIFO stores with the beat (last
byte offset, frame end) is worked out from the staged flops, beside the FIFO. The
stage loads only on the port's own ``tx_write``, so the twelve stages, and the layout
logic after them, cannot be merged into one copy that feeds every port across the
die. The stage takes a write only while the port's ``tx_open`` is high and is cleared
by the core reset. The rules above hold with the stage:

* Credits. The stage adds one cycle between a pick and its write, for both cells of a
  frame alike, so it drops out of the underrun budget like the rest of the pick-to-write
  latency. A beat in the stage has its credit taken already.
* Beats in a FIFO that has just closed. A beat staged in the last cycle before a close
  reaches the FIFO in the first cycle of the close, and the FIFO discards it, as it
  discards a beat of ``tx_write`` in that cycle.
* Reset rules. The stage is empty in the first core cycle after a transmit FIFO's write
  side leaves reset, because ``tx_open`` was low in the cycle before and the stage loads
  only while it is high. No beat is written in that cycle.

Between the scheduler and the write stages the bus passes one more register per side
of the die: ports 0 to 3 on the left, 4 to 7 at the top and 8 to 11 on the right. Each
side register takes the write bits of its own four ports and loads the beat only when
one of them is written, so synthesis keeps the three copies apart. It has no reset,
because ``tx_write`` is low throughout a core reset. The side register adds one more
cycle between a pick and its write, the same for every cell, so the rules above hold
with it. A beat is now written into its FIFO two cycles after ``tx_write``, and a FIFO
stays closed for at least five cycles, so a beat launched before a close can land only
in the closed FIFO, which discards it.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 20 30 34

   * - Clock
     - Frequency
     - Source
     - Contents
   * - rx_clk[11:0]
     - 125 MHz, ±100 ppm
     - PHY RXC on a PCLKT pin, one DCCA each
     - RGMII input, receive MAC, receive FIFO write side
   * - tx_clk
     - 125 MHz
     - PLL CLKOP
     - transmit FIFO read side, transmit MAC, RGMII output
   * - core_clk
     - 78.125 MHz
     - PLL CLKOS
     - everything between the FIFOs
   * - mgmt_clk
     - 25 MHz ±100 ppm
     - reference pin, own DCCA
     - SPI slave, register bus, MDIO master, reset sequencer

The PLL is one EHXPLLL on the 25 MHz reference with these settings:

============  =========  =======================================
Setting       Value      Result
============  =========  =======================================
CLKI_DIV      1          phase detector at 25 MHz
FEEDBK_PATH   CLKOP
CLKFB_DIV     5
CLKOP_DIV     5          VCO 25 x 5 x 5 = 625 MHz, CLKOP 125 MHz
CLKOS_DIV     8          CLKOS 78.125 MHz
============  =========  =======================================

The design uses 15 of the 16 global clock nets (twelve receive clocks, tx_clk,
core_clk and mgmt_clk). SPI SCK is sampled in mgmt_clk and is not used as a
clock. mgmt_clk runs from the reference pin rather than the PLL so that the
microcontroller can read PLL lock and keep the core in reset when the PLL fails.

Each receive clock is asynchronous to all other clocks. tx_clk, core_clk and
mgmt_clk are treated as asynchronous to each other as well, tx_clk and core_clk
included although both come from the PLL.

Pins and banks
--------------

The twelve receive clocks must enter on the dedicated PCLKT pins. The package has
twelve, two in each of banks 0, 1, 2, 3, 6 and 7, and each of those banks therefore
carries two ports at 2.5 V. The 3.3 V microcontroller signals go to bank 8 on pins
that the configuration flash does not use after configuration.

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 10 58

   * - Bank
     - Side
     - I/O
     - VCCIO
     - Contents
   * - 7
     - left, upper
     - 32
     - 2.5 V
     - ports 0 and 1
   * - 6
     - left, lower
     - 33
     - 2.5 V
     - ports 2 and 3
   * - 0
     - top, left
     - 27
     - 2.5 V
     - ports 4 and 5
   * - 1
     - top, right
     - 33
     - 2.5 V
     - ports 6 and 7, MDC, MDIO, PHY reset
   * - 2
     - right, upper
     - 34
     - 2.5 V
     - ports 8 and 9, 25 MHz reference on URC_GPLL0T_IN
   * - 3
     - right, lower
     - 33
     - 2.5 V
     - ports 10 and 11
   * - 8
     - bottom
     - 13
     - 3.3 V
     - SPI and interrupt

That is 153 pins: 144 for RGMII (twelve per port), MDC, MDIO, the shared PHY reset,
four SPI signals, the interrupt and the reference. The I/O counts per bank are those
of the Trellis database for the device and package.

The pin table follows ``constraints/switch.lpf``, with the bank and the ball
function of each site from the Trellis database. All RGMII pins are LVCMOS25 at 2.5
V, and each port's twelve pins sit in one bank. RXC is on the PCLKT pin of its bank
(PCLKT7_0, PCLKT7_1, PCLKT6_0, PCLKT6_1, PCLKT0_0, PCLKT0_1, PCLKT1_0, PCLKT1_1,
PCLKT2_0, PCLKT2_1, PCLKT3_0 and PCLKT3_1 for ports 0 to 11). The LPF sets no drive
strength or slew rate, and the defaults apply.

====  ====  ===============  ======  ===============  ====  ======  ===============
Port  Bank  RXC              RX_CTL  RXD 0 to 3       TXC   TX_CTL  TXD 0 to 3
====  ====  ===============  ======  ===============  ====  ======  ===============
0     7     F2               E2      H3 G5 E1 D1      C2    A2      E5 F4 C3 E4
1     7     G3               F3      H5 H4 D2 C1      B1    F5      E3 D3 D5 B3
2     6     H2               F1      J4 J3 K2 H1      K4    L5      M4 N4 N3 L3
3     6     G2               G1      J5 K3 J1 K1      L4    M5      N5 P5 M3 L2
4     0     B11              C11     B10 C10 E10 C9   D9    A7      C8 E8 C6 E7
5     0     A10              A11     A9 B9 D10 E9     A8    B8      D8 C7 D7 D6
6     1     B12              C12     D12 A12 B13 D13  A14   D14     A15 C15 E15 B16
7     1     D11              E11     E12 A13 C13 E13  C14   E14     B15 D15 A16 C16
8     2     J20              K19     K18 H20 G20 F19  E19   C20     K16 J17 H18 G16
9     2     J19              K20     J18 G19 F20 E20  D19   K17     J16 H17 H16 G18
10    3     L19              M19     L16 L18 N16 N18  N17   R17     N19 P19 P20 T20
11    3     L20              M20     L17 M18 M17 P17  R16   T16     N20 P18 R20 U20
====  ====  ===============  ======  ===============  ====  ======  ===============

============  =====  =====  ======  ==================  ========================
Signal        Ball   Bank   VCCIO   Standard            Ball function
============  =====  =====  ======  ==================  ========================
ref_clk       C18    2      2.5 V   LVCMOS25            URC_GPLL0T_IN
mdc           D16    1      2.5 V   LVCMOS25
mdio          B17    1      2.5 V   LVCMOS25
phy_reset_n   C17    1      2.5 V   LVCMOS25
spi_sck       V1     8      3.3 V   LVCMOS33            D4/MOSI2/IO4
spi_cs_n      U1     8      3.3 V   LVCMOS33            D5/MISO2/IO5
spi_mosi      T1     8      3.3 V   LVCMOS33            D6/IO6
spi_miso      R1     8      3.3 V   LVCMOS33            D7/IO7
irq_n         T3     8      3.3 V   LVCMOS33            WRITEN
============  =====  =====  ======  ==================  ========================

The SPI and interrupt pins use configuration pins of bank 8 that the SPI flash does
not need once the device is configured. The LPF turns off the master and slave SPI
configuration ports after configuration and sets the configuration I/O voltage to
3.3 V.

Floorplan
---------

The floorplan is not a file. It is made again in every place-and-route run by three
nextpnr hooks that read the committed pin table (``scripts/pins/pins.csv``) and the
netlist, so that a change of the netlist or of a pin moves it with them:

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Script
     - nextpnr hook
     - What it fixes
   * - ``place_clocks.py``
     - before packing
     - the DCCA site of each of the twelve receive clocks
   * - ``floorplan.py``
     - before placement
     - a region per bank for the port logic, the core region, the block RAM rows of
       the address and flow tables, and the place of the core reset flop
   * - ``route_clocks.py``
     - before routing
     - the route of port 7's receive clock from its pad into its DCCA

``rgmii_delays.py`` runs after routing and writes the routed delay of every receive
clock, which ``rgmii_check.py`` compares with the DELAYG setting of each port.

Port regions
~~~~~~~~~~~~

Each bank that carries two ports gets one rectangle against the device edge beside its
pins, as deep as the two ports need. It holds every flop clocked by the ports' rx_clk,
the flops of their transmit MACs and FIFO read sides on tx_clk, and each LUT and carry
chain whose flops all lie in that region. The core_clk halves of the FIFOs, the
transmit FIFO storage (LUT RAM, which takes whole tiles) and any cell that also feeds
core logic stay in the core. A region is sized so that its port LUTs fill at most 70 %
of its LUT sites and its flops 60 % of its tiles, counting a tile for every eight flops
of each clock and reset pair, because a tile has one clock and one LSR. The rest of the
die is the core region. Core flops, carry chains and LUT RAM are kept out of the bank
regions, and single core LUTs may use their spare sites.

The regions of the netlist of commit 2300830, as ``floorplan.py`` reported them (every seed gets
the same regions, because they depend on the netlist only):

=======  ========================  =====  =========  ==========
Region   Tiles (x0, y0 to x1, y1)  Tiles  LUT fill   Flop fill
=======  ========================  =====  =========  ==========
bank0    6, 2 to 65, 7             360    0.58       0.52
bank1    69, 2 to 112, 9           352    0.60       0.53
bank2    113, 17 to 124, 44        312    0.67       0.60
bank3    116, 47 to 124, 86        333    0.63       0.56
bank6    2, 47 to 10, 86           333    0.63       0.56
bank7    2, 14 to 12, 44           319    0.66       0.58
=======  ========================  =====  =========  ==========

The 30 block RAMs of the flow table are laid along the lowest block RAM row and the
32 of the address table along the row above it, ordered by the entry bits that each
holds, with the RAMs of one bit slice side by side. A key bit and a read slot's
multiplexer then stay within one slice of the row.

Every flop that drives a block RAM data input is kept out of the logic row just
above each block RAM row, together with the cells packed with it. From that row a
flop reaches the RAM's data inputs on a wire of about 0.07 ns, and on grade 7 the
data then arrives 0.465 ns after the clock edge, against the RAM's 0.228 ns data hold
and the 0.3 ns allowed for global skew (see "Hold within a clock domain"). The next
shortest connection, from the row below, arrives at 0.69 ns.

The core reset flop drives every receive port's reset request through one LUT in the
port's region, and that crossing is bounded by one rx_clk period (see "Clock
crossings"). The flop is fixed on a flop site of the core tile whose largest
distance to a corner of a bank region is least, 101 tiles for the regions above.

Clock buffers
~~~~~~~~~~~~~

Each receive clock enters on its bank's PCLKT pin and is bound to a DCCA before
packing, on a site that the pin's dedicated clock route reaches:

====  ==========  ========  ===============
Port  Pin         Function  DCCA site
====  ==========  ========  ===============
0     F2          PCLKT7_0  X3/Y46/LDCC2
1     G3          PCLKT7_1  X3/Y46/LDCC3
2     H2          PCLKT6_0  X3/Y46/LDCC0
3     G2          PCLKT6_1  X3/Y46/LDCC1
4     B11         PCLKT0_0  X67/Y0/TDCC2
5     A10         PCLKT0_1  X67/Y0/TDCC0
6     B12         PCLKT1_0  X67/Y0/TDCC1
7     D11         PCLKT1_1  X67/Y0/TDCC8
8     J20         PCLKT2_0  X123/Y46/RDCC10
9     J19         PCLKT2_1  X123/Y46/RDCC1
10    L19         PCLKT3_0  X123/Y46/RDCC2
11    L20         PCLKT3_1  X123/Y46/RDCC3
====  ==========  ========  ===============

Binding only the BEL attribute is not enough, because the packer places the DCCAs it
adds for tx_clk and core_clk before the placer reads those attributes, and the static
placer stops when one of them has taken a reserved site.

The Trellis database has no arc from port 7's pad to the PCLKT input of the top edge.
Its clock therefore reaches TDCC8 through general routing and the fabric clock input,
and ``route_clocks.py`` binds and locks the nine pips of a 0.574 ns path (0.605 ns on
grade 7) before the router starts, so that the route, and the 21 DELAYG steps of
``RX_DELAY_STEPS_LONG`` in ``switch_top`` that rest on it, are the same on every seed.
The RGMII timing note gives the arithmetic.

Changing a pin or a bank
~~~~~~~~~~~~~~~~~~~~~~~~

A pin is changed in ``scripts/pins/pins.csv``, and ``scripts/pins/make_lpf.py``
writes the LPF from it. ``make pins-check`` then compares each pin's bank, ball
function and I/O standard with the Trellis database. Beyond that:

* A receive clock must stay on a PCLKT pin of a bank at 2.5 V, and its DCCA site in
  ``place_clocks.py`` must be one that the pin's dedicated route reaches. A pin
  without such a route needs a locked route in ``route_clocks.py`` and a new DELAYG
  setting, worked out as the RGMII timing note does for port 7.
* A port moved to another bank moves its region with it, since ``floorplan.py`` takes
  the regions from the pin table. It fails when a bank's pins are not on one edge or a
  region would need more than half the die, and two ports per bank is what the regions
  are sized for.
* Every pin of a port must stay in one bank, so that its RGMII inputs and outputs sit
  beside its region.
* Bank 8 holds the 3.3 V signals on configuration pins that are free after
  configuration. ``make pack`` checks that every configuration port is released in
  the bitstream.
* After any change the receive delays are checked again in a full place and route of
  both grades, and the RGMII budgets are recomputed from the new routed delays.

Records
-------

The records are packed structs in ``switch_pkg``. Fields are listed from the most
significant end.

Receive FIFO word
~~~~~~~~~~~~~~~~~

======  ============  ===================================================
Bits    Field         Meaning
======  ============  ===================================================
35:34   kind          WORD_DATA 0, WORD_LAST_GOOD 1, WORD_LAST_FCS 2,
                      WORD_LAST_LENGTH 3
33:32   last bytes    valid bytes less one of a last word
31:0    data          four frame bytes, the first in bits 7:0
======  ============  ===================================================

Cell stream
~~~~~~~~~~~

The arbiter names the port of a cell with ``announce_valid`` and
``announce_port`` at cycle t, at most once every two cycles. The two beats follow
at t+4 (``ANNOUNCE_LEAD``) and t+5. The first beat carries cell bytes 0 to 31 and
the second bytes 32 to 63, byte k of a beat in bits 8k+7:8k, and bytes past the
cell's count are zero. A cell of the same port may follow in the very next slot. An
abort is a cell with no bytes, ``last_cell`` set and the aborted status, and uses
one slot. A frame's length is 64 x (cells - 1) plus the bytes of its last cell.

The arbiter serves the ports round robin, from the port after the last one served,
and takes at most one cell every two cycles. The segmenter's ready flag of each port
can be placed with that port's logic, near its receive FIFO on one side of the die. The
arbiter therefore registers the twelve flags and picks from the copy, so that no
route across the die shares a cycle with the round robin. A flag reaches a pick one
cycle after it is set. The extra cycle is safe for three reasons:

- A take reaches the segmenter in the cycle of its pick, and the taken port's flag
  is updated at the end of that cycle and copied at the end of the next. The next
  pick can come no earlier than that, so its copy already leaves out the taken cell.
  No cell is taken twice, and a port whose second cell waits can still follow
  itself in the very next slot.
- A cell is taken in every cycle in which the slot is free and a copied flag is
  set. The register delays a cell by one cycle but costs no slot, so 65-byte frames
  on all twelve ports still use 90.4 % of the slots.
- The longest wait of a cell grows by one cycle (12.8 ns), which the figures of
  section Buffers and FIFOs include.

The sideband ``cell_tag_t`` goes with each beat:

===========  =====  ==========================================================
Field        Bits   Meaning
===========  =====  ==========================================================
valid        1      beat present
second       1      second beat of the cell
port         4      ingress port
first_cell   1      cell holds frame byte 0
last_cell    1      cell ends the frame
bytes        7      valid bytes in the cell, 0 to 64
status       2      END_GOOD 0, END_FCS_ERROR 1, END_LENGTH_ERROR 2,
                    END_ABORTED 3, meaningful with last_cell
buffer_cell  11     cell index, filled in by the buffer manager (zero from
                    the arbiter)
===========  =====  ==========================================================

Parse result
~~~~~~~~~~~~

One ``parse_result_t`` is given per last cell, aborts included, in stream order and
``PARSE_LATENCY`` cycles after the cell's second beat.

===============  =====  ===================================================
Field            Bits   Meaning
===============  =====  ===================================================
port             4      ingress port
status           2      end status of the frame
length           11     bytes including the FCS
destination_mac  48     frame byte 0 in bits 47:40
source_mac       48
tag_count        2      0, 1 or 2
outer_tci        16     PCP, DEI and VID of the first tag
inner_tci        16     second tag
ethertype        16     EtherType after the tags
l3               2      L3_OTHER 0, L3_IPV4 1, L3_IPV6 2
ip_protocol      8      IPv4 protocol, or the last next-header value for IPv6
extension_count  3      IPv6 extension headers walked
l4_valid         1      L4 fields found
l4_offset        8      frame byte of the L4 header
l4_source        16     source port, the ICMP type in bits 7:0, or bits 31:16
                        of the GRE key
l4_destination   16     destination port, zero for ICMP, or bits 15:0 of the
                        GRE key
tunnel           1      GRE header recognised at ``l4_offset``
tunnel_type      16     GRE protocol type, zero unless ``tunnel``
flags            5      see the parse limits
===============  =====  ===================================================

Forwarding decision
~~~~~~~~~~~~~~~~~~~

One ``forward_decision_t`` is given per parse result, in the same order, at most 24
cycles after it.

===============  =====  ===================================================
Field            Bits   Meaning
===============  =====  ===================================================
port             4      ingress port
vid              12     VID the frame is switched on
destinations     12     egress port mask, zero drops the frame
egress_priority  2      queue, 3 is served first
action           3      see the forwarding rules
learn            1      source address learned or refreshed
===============  =====  ===================================================

Frame descriptor
~~~~~~~~~~~~~~~~

One ``frame_descriptor_t`` is held per frame number. The descriptor RAM stores it
without ``egress_priority``, which the queue holding the frame gives, so that the
remaining 36 bits of 1,024 descriptors fit two DP16KD.

=================  =====  ================================================
Field              Bits   Meaning
=================  =====  ================================================
head_cell          11     first cell of the frame
length             11     bytes including the FCS
cell_count         6      cells of the frame, 1 to 32
destination_count  4      egress ports the frame was queued to
source_port        4      ingress port, charged for the cells
egress_priority    2      queue of the frame
=================  =====  ================================================

Transmit beat
~~~~~~~~~~~~~

``tx_beat_t`` goes with each 256-bit beat written into a transmit FIFO.

===========  =====  ==================================================
Field        Bits   Meaning
===========  =====  ==================================================
second       1      second beat of the cell
first_cell   1      cell holds frame byte 0
last_cell    1      cell ends the frame
bytes        7      valid bytes in the cell
error        1      uncorrectable ECC word in the beat
===========  =====  ==================================================

Frame event
~~~~~~~~~~~

One ``frame_event_t`` is given per frame end, for the statistics and the
testbench.

============  =====  ====================================================
Field         Bits   Meaning
============  =====  ====================================================
port          4      ingress port
kind          3      EVENT_QUEUED 0, EVENT_NO_DESTINATION 1 (empty mask,
                     bad status or abort), EVENT_CUT 2, EVENT_NO_FRAME_NUMBER
                     3, EVENT_QUEUE_LIMIT 4 (every destination above its
                     threshold)
frame         10     frame number, meaningful with EVENT_QUEUED
cell_count    6      cells the frame held, for a cut frame those it held
                     when cut
destinations  12     ports the frame was queued to, after the queue limit
status        2      end status of the frame
action        3      action of the forwarding decision
length        11     bytes including FCS as received, for an aborted frame
                     64 per cell seen
limited       12     destinations refused by their queue limit
============  =====  ====================================================

Parse engine
------------

Parse limits
~~~~~~~~~~~~

We parse Ethernet II with up to two tags, each with TPID 0x8100, 0x88A8 or 0x9100.
After the tags come IPv4 with options, or IPv6 with up to four extension headers
among hop-by-hop (0), routing (43), fragment (44) and destination options (60). The
walk ends at the L4 header of TCP (6), UDP (17) or SCTP (132), whose two ports are
taken, or of ICMP (1) or ICMPv6 (58), whose type is taken into ``l4_source[7:0]``
with ``l4_destination`` zero. Any other next header ends the walk with
``l4_valid`` clear and no flag.

GRE (47) is recognised in the place where the walk would take an L4 header: after
an IPv4 header that is not a later fragment, with or without options, and after the
IPv6 header and its extension headers. We take version 0 with the checksum (C), key
(K) and sequence number (S) bits of RFC 2784 and RFC 2890. A recognised header sets
``tunnel`` and ``l4_valid``, gives its protocol type in ``tunnel_type`` and its key in
the L4 fields, zero when K is clear. ``l4_offset`` is the GRE header and
``ip_protocol`` stays 47. A version other than 0 or the routing bit (R) of the older
GRE leaves the frame with ``l4_valid`` clear and no flag, as an unlisted protocol
does.

The headers inside a tunnel are not walked, so ``extension_count`` and the flags
describe the outer headers only. Classifying on the inner headers is a limit of this
specification. Walking them would need walk outcomes at a second slot phase (inner
IPv6 extension headers start on the outer phase or 4 bytes off it, whichever the GRE
length gives), a second set of nodes to tell an inner chain from an outer one, and a
second header count, which together come to about twice the flip-flops that the
parse engine may add for the tunnel.

Entries of the flow table written for protocol 47 before GRE was recognised no longer
match a recognised tunnel frame, because its key now carries the tunnel bit, the GRE
protocol type and the key. One entry can no longer cover every GRE frame of a port,
and entries that must keep doing so are rewritten per protocol type and key.

The parse window is the first three cells, 192 bytes. A frame that runs past a
limit gets a flag and is classified on what was found before it:

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Bit
     - Flag
     - Set when
   * - 0
     - FLAG_INCOMPLETE
     - the walk does not end inside the window, or a fifth extension header
       follows
   * - 1
     - FLAG_L4_OUTSIDE
     - the L4 header is found but the bytes it needs are not wholly inside the
       window: the port pair (bytes ``l4_offset`` to ``l4_offset`` + 3), or the
       GRE header and key
   * - 2
     - FLAG_FRAGMENT
     - a non-first IP fragment (IPv4 fragment offset or IPv6 fragment header
       offset not zero). No L4 fields are taken.
   * - 3
     - FLAG_IP_OPTIONS
     - an IPv4 header longer than 20 bytes. The walk goes on past the options.
   * - 4
     - FLAG_MALFORMED
     - an IPv4 version other than 4 or IHL below 5, an IPv6 version other than 6,
       or a field that lies past the last byte before the FCS. Such fields are
       not valid.

The case that sets the L4 flag although the walk ends inside the window is an
untagged IPv6 frame with hop-by-hop (8 bytes), routing (112), fragment (8) and
destination options (8). UDP starts at byte 190 and its destination port is at
bytes 192 and 193. A double-tagged frame with 128 bytes of extension headers puts
UDP at the same byte.

Corner rules
~~~~~~~~~~~~

The model and the parse engine follow these rules bit for bit. E is the frame length less
the four FCS bytes, and the stop limit is the smaller of E and 192.

- A header is walked when the bytes it needs lie before the stop limit: bytes p and p+1 of
  hop-by-hop, routing and destination options, p to p+3 of a fragment header and of TCP,
  UDP or SCTP, and byte p of ICMP. The rest of a header need not lie inside the window.
  The fixed Ethernet, tag, IPv4 and IPv6 fields are not checked, because every stored frame
  holds at least 60 bytes before its FCS.
- GRE at byte p needs bytes p to p + 3 (flags, version and protocol type), and when K
  is set the four key bytes from p + 4, or from p + 8 when C is set. The four header
  bytes are checked first and the version and R are read only when they are inside.
  A needed byte at or past the stop limit sets the flag that the ports would set and
  leaves ``tunnel`` and ``l4_valid`` clear. The S bit moves nothing that is read, and
  the other reserved bits are not checked.
- A needed byte at or past the stop limit sets FLAG_MALFORMED when E is 192 or less, and
  otherwise FLAG_INCOMPLETE for a header or FLAG_L4_OUTSIDE for the ports. Never both.
- The four-header limit is checked first. A fifth extension header sets FLAG_INCOMPLETE with
  ``extension_count`` 4 and ``ip_protocol`` equal to its type, wherever it lies.
- ``ip_protocol`` holds the last protocol or next-header value read, also when a flag stops
  the walk. A bad IP version or an IHL below 5 gives FLAG_MALFORMED with ``ip_protocol`` 0.
- An IPv4 frame is a later fragment when its fragment offset is not zero (MF alone does not
  count). An IPv6 fragment header with a non-zero offset is counted in
  ``extension_count``, sets FLAG_FRAGMENT and ends the walk with its next header.
- Protocols 1 and 58 give an ICMP type under either IP version. Protocols 51, 59 and every
  value not listed end the walk with no flag.
- ``l4_offset``, ``l4_source`` and ``l4_destination`` are zero unless ``l4_valid`` is set.
- Only two tags are parsed. A third TPID is reported as the EtherType with ``l3`` other.
- A frame with END_FCS_ERROR or END_LENGTH_ERROR is parsed like any other. An aborted
  frame reports only its port, status and length (64 bytes per cell seen), the rest zero.

RX_ER inside a frame ends it at the errored byte. The bytes before it are stored and the
frame ends with END_FCS_ERROR, and the rest of the carrier is skipped. A frame that ends this
way with fewer than 64 bytes is erased like a runt and produces no cell and no parse result.

Context loop
~~~~~~~~~~~~

A parse context holds the walk state, the last six bytes of the previous cell and
the result fields found so far. It is kept in three per-port banks with registered
outputs, sixteen words each (ports 0 to 11). Stages are counted in core cycles from
the announce, so a cell's beats arrive in stages 4 and 5.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 10 58

   * - Bank
     - Bits
     - Read
     - Written
     - Contents
   * - state
     - 11
     - 8
     - 14
     - ``walk_state_t``, the only bank inside the loop, entry in stage 12
   * - field
     - 214
     - 10
     - 16
     - ``field_context_t``, the result fields found so far, merged in stage 14
   * - carry
     - 48
     - 5
     - 6
     - the last six bytes of the previous cell, for the header slot that
       straddles the cell boundary

The state word, most significant field first:

=====  ========  =============================================================
Bits   Field     Meaning
=====  ========  =============================================================
10:9   mode      MODE_STOPPED 0 (no walk, or it stopped without an L4 header),
                 MODE_WALK 1 (an extension header is pending at ``slot``),
                 MODE_ENDED 2 (the final header is at ``slot``)
8      fragment  the pending header is a fragment header
7:5    count     extension headers walked
4:0    slot      header slot, saturating at 31
=====  ========  =============================================================

IPv6 extension headers start at byte 54, 58 or 62 for zero, one or two tags, always
at a multiple of 8 from there. Slot g therefore sits at frame byte 8g - 2 for zero
or two tags and 8g - 6 for one tag. Cell n owns slots 8n to 8n + 7, and slot 8n + 8
as well when it is the frame's last cell.

The field word holds ``destination_mac`` (48 bits), ``source_mac`` (48),
``tag_count`` (2), ``outer_tci`` (16), ``inner_tci`` (16), ``ethertype`` (16),
``l3`` (2), ``ip_protocol`` (8), four flags (incomplete, fragment, IP options,
malformed), ``l4_found`` (1), ``l4_offset`` (8), the L4 word (32) and the GRE state
(13), in that order from the most significant end. The L4 word is the first four
bytes of the L4 header, or the GRE key. A first cell replaces the stored context
with the fields taken from its own first beat, and a last cell writes the state back
as zero.

=====  ===========  ==========================================================
Bits   Field        Meaning
=====  ===========  ==========================================================
12     gre          a GRE header of version 0 without R was read at
                    ``l4_offset``
11:10  extent       bytes of GRE that must lie inside: 0 for 4, 1 for 8 (K),
                    2 for 12 (K and C)
9:8    key_wait     0, or the window word (1 or 2) of the port's next cell that
                    holds the key
7:0    type_low     bits 7:0 of the GRE protocol type
=====  ===========  ==========================================================

While ``gre`` is set the protocol is 47 by definition, so the word's ``ip_protocol``
holds bits 15:8 of the GRE protocol type instead. That keeps the word inside the six
DP16KD of the bank, which hold 216 bits.

The carry bank needs no forwarding, because the next cell of a port reads it in its
stage 5, at least two cycles after the write in stage 6. The cell count, the slot
phase and the IPv4 L4 offset of each port are kept in registers for the same
reason. By width the three banks take 1, 6 and 2 DP16KD, nine in all against the 16
of the estimate. The synthesis report gives the count that was built.

The result leaves ``PARSE_LATENCY`` = 11 cycles after the second beat of the last
cell.

Because cells of one port may follow each other two cycles apart, the path from a
cell's entry state to the next cell's entry state spans at most two register stages.
Stage 12 selects the outcome for the entry slot, stage 13 applies the header limit
and forms the exit state, and stage 14 holds the write-back register, which is the
next cell's entry when that cell is two cycles behind. Everything that depends only
on the cell data is computed ahead of the loop, in stages 6 to 11. IPv6
extension headers are multiples of 8 bytes and start at a fixed phase modulo 8 for a
given tag count, so a cell has at most eight candidate header positions per phase.
For each candidate the engine computes, in parallel, the next header type and
position, and composes those steps into the outcome of walking from each candidate.
The loop only selects among these outcomes with the entry state. Field extraction at
data-dependent offsets follows the loop and is feed-forward.

For that extraction the cell window waits in LUT RAM from stage 6 as eighteen
words, word i starting at window byte 2 + 4i, where window byte k of cell n is
frame byte 64n + k - 8. Every slot of either phase and every IPv4 L4 offset starts at
one of these words. Stage 14 takes the word at the final header's slot, or at the
IPv4 L4 offset, together with the type byte. The word is taken by the cell whose words
0 to 16 hold all four of its bytes, so an IPv4 offset up to 58 is taken in cell 0 and
one from 62 in cell 1. Stage 15 takes
the GRE key, one word further on, or two when C is set, through the same
multiplexer. The window words are held for both stages, which is safe because the
next cell of any port is at least two cycles behind.

A key that starts at word 17, or one word past it, runs into the next cell. The field word then
records in ``key_wait`` that the port's next cell holds it at word 1 or 2, and that
cell takes it in its own stage 15. When the next cell is two cycles behind, its
stage 14 entry is the write-back register of this cell, so the waiting key is seen
in time. A last cell has no next cell, and there the key fails the corner rules.
Word 17 holds only two frame bytes and is read for an ICMP type at slot 8.

A context read issued for a cell can return a context that an earlier cell of the
same port has not written back yet. The read stage and the three stages after it
compare their port with the port of the write-back register and capture its value
on a match.
Later captures overwrite earlier ones, so the youngest writer wins, and the entry
stage takes the write-back register directly when the previous cell of the port is
two cycles ahead. The context RAM leaves a read during a write of the same port
undefined, and the compare in the read stage covers that case. There are no stalls.
The same rule holds for the other read-modify-writes on block RAM: the cell read
counts, the statistics counters and the address table.

Forwarding
----------

VID and lookup
~~~~~~~~~~~~~~

An untagged frame, and a frame whose outer tag has VID 0 whether it carries one tag
or two, takes the ingress port's ``default_vid``. Any other double-tagged frame is
switched on its outer VID. The address table is looked up with the destination MAC
and that VID.

A port takes part only while its ``enable`` bit is set. The allowed mask of an
ingress port is its ``forward_mask`` with the disabled ports removed. The first rule
that applies gives the action:

.. list-table::
   :header-rows: 1
   :widths: 44 22 34

   * - Case
     - Action
     - Destinations
   * - end status not good, abort included
     - ACTION_BAD_FRAME
     - none
   * - ingress port disabled
     - ACTION_MASKED
     - none
   * - destination 01-80-C2-00-00-00 to 0F
     - ACTION_LINK_LOCAL
     - none
   * - flow hit with ``set_mask`` and a mask of zero
     - ACTION_FLOW_DROP
     - none
   * - flow hit with ``set_mask`` and a mask that is not zero
     - ACTION_FLOOD, or ACTION_MASKED if no destination is left
     - replacement mask AND allowed mask, less the ingress port
   * - broadcast, multicast or address-table miss
     - ACTION_FLOOD
     - allowed mask less the ingress port
   * - hit on the ingress port
     - ACTION_FILTERED
     - none
   * - hit on another port inside the allowed mask
     - ACTION_UNICAST
     - that port
   * - hit on a port outside the allowed mask
     - ACTION_MASKED
     - none

The source address is learned or refreshed when the frame is good, its ingress
port is enabled and the source address is unicast, whatever the action, and
``learn`` reports that the table took it.

A frame dropped by its decision is counted by action. The priority is the outer
PCP through the ingress port's ``pcp_map`` (priority of PCP n in bits 2n+1:2n) for
a tagged frame, priority-tagged frames included, and the port's
``default_priority`` otherwise. A flow hit may override it. Frames leave unchanged,
tags and FCS included.

Learning and aging
~~~~~~~~~~~~~~~~~~

The source MAC is learned with the frame's VID and ingress port under the rule
above. A new station goes into the less loaded
of its two candidate sets (table a on a tie), in the lowest free way. When both
sets are full it goes into the lowest free entry of the stash, and when the stash
is full too the learn is refused and counted. A station found on another port is
moved (its port is updated), and a station found on the same port has its age
refreshed. An entry written through the registers as static is never moved or aged
by the core.

Learning, aging and register writes share one read-modify-write pipeline on the
table with youngest-match forwarding. Two learns into one set in consecutive slots,
a learn and a register write to one entry, and an aging write after a refresh each
see the other's result.

The aging sweep visits one set every 11,444,092 core cycles (146.5 ms), first
through the 1,024 sets of table a and then through those of table b, and covers all
2,048 sets in 300 s. The stash is aged together with the first eight sets of table
a. A visit clears the age bit of each entry that has it set and removes each entry
whose bit was already clear. A station that sends nothing is removed between 300 s
and 600 s after its last frame. A visit is a read-modify-write in the same pipeline
and takes a slot that no frame uses.

Hash functions
~~~~~~~~~~~~~~

The address key is ``{vid[11:0], mac[47:0]}``, 60 bits, with frame byte 0 of the MAC
in bits 47:40. A CRC-32 is computed with polynomial 0x04C11DB7, initial value
0xFFFFFFFF, no reflection and no final inversion, shifting the key in one bit at a
time from bit 59 down to bit 0. The set index in table a is ``crc[9:0]`` and in
table b ``crc[25:16]``.

Bits 71:0 of the flow key are shifted in the same way from bit 71 down. The set
index is ``crc[8:0]`` in table a and ``crc[24:16]`` in table b. The tunnel bit is
compared but not hashed, so a tunnel key shares its two sets with the plain key of
the same fields.

We use these address keys as test vectors for the RTL and the model (values from a
bit-serial evaluation of the rule above):

=====  ==================  ==========  =======  =======
VID    MAC                 CRC         set a    set b
=====  ==================  ==========  =======  =======
1      00-11-22-33-44-55   0xAAF936F0  752      761
1      FF-FF-FF-FF-FF-FF   0xBC21C9C6  454      33
0      00-00-00-00-00-00   0x364479D8  472      580
4095   02-00-00-00-00-01   0x5AAFC429  41       687
=====  ==================  ==========  =======  =======

Address table
~~~~~~~~~~~~~

The address table holds 4K stations in two tables of 1,024 sets of four ways (8,192
slots) and a stash of 8 entries in registers. Each of the two tables is one
1,024 x 288 memory holding a set of four 72-bit entries per word, 16 DP16KD each, so
a lookup reads the four ways of both candidate sets and the stash at once. The table
clears both memories in 1,024 cycles after a core reset.

========  ======  ===================================================
Bits      Field   Meaning
========  ======  ===================================================
71:67     spare   zero
66        valid
65        static  written through the registers, not moved or aged
64        age     set by a learn or refresh, cleared by the sweep
63:60     port
59:48     vid
47:0      mac     frame byte 0 in bits 47:40
========  ======  ===================================================

A frame uses the table once per slot at most. Slots start on even cycles. The
destination sets are read at the start of the slot and the source sets one cycle
later. A slot decides at s + 4 and writes one set of one table at s + 5, so the
reads of the next two slots miss that write. The missed set replaces the memory
word on its way into the fabric register wherever table and set index agree:

=====  =====================================================================
Cycle  Step
=====  =====================================================================
s      destination sets read
s + 1  source sets read; the destination words registered, with the set that
       slot s - 4 decided in their place where it matches
s + 2  destination key compared with both destination sets and the stash; the
       source words registered, with the set that slot s - 2 decides in this
       cycle, or else the set of slot s - 4, in their place where it matches
s + 3  source key compared with both source sets and the stash; the
       destination matches patched with the ways that slot s - 2 rewrote or
       removed in the set or stash entry that the destination read
s + 4  decision, new set, stash update, lookup result
s + 5  set write
=====  =====================================================================

Aging visits and commands read and write through the source sets, so only the
lookup uses the destination read. One bank of eight way comparators and one of
eight stash comparators serve both keys, the destination key in even cycles and
the source key in odd ones. The source side needs no patch, because its words and
the stash already hold every earlier slot's result when it compares. The
destination side compares a cycle before slot s - 2 decides. Where its set is the
one that slot wrote, a way that slot rewrote matches only if the destination key
equals the key it wrote (a ninth comparator), a way it removed no longer matches,
every other way keeps its compare result, and the port of a match is taken from
the set that slot wrote.

The reference model fills each table with 4,096 distinct random keys under the
insertion rule above (``make table-fill``, which runs ``table_fill 2000`` with seed
1). In a run of it on the present model sources:

==============================  ===============  ===============  ===============
Table                           fills without    fills with       keys refused
                                the stash        every key        in all fills
==============================  ===============  ===============  ===============
address, 2 x 1,024 x 4, stash   1,996 of 2,000   2,000 of 2,000   0
flow, 2 x 512 x 6, stash        1,998 of 2,000   2,000 of 2,000   0
==============================  ===============  ===============  ===============

No fill used more than one stash entry. With no refusal in 2,000 fills the
probability that a fill of 4,096 keys meets a refusal is below 0.15 % at 95 %
confidence. The model's ``address_crc`` gives the four hash test vectors above,
checked with a one-off program that calls it.

Flow table
~~~~~~~~~~

The flow key is the service tuple of a frame, 73 bits:

=======  ===============  ================================================
Bits     Field            Source
=======  ===============  ================================================
72       tunnel           ``tunnel``
71:68    port             ingress port
67:56    vid              VID of the forwarding decision
55:40    ethertype        EtherType after the tags, or ``tunnel_type``
39:32    ip_protocol      zero when ``l3`` is L3_OTHER
31:16    l4_source        zero when ``l4_valid`` is clear
15:0     l4_destination   zero when ``l4_valid`` is clear
=======  ===============  ================================================

The key is the same for IPv4 and IPv6 and is matched exactly on every bit. A tunnel
frame carries its GRE protocol type where the EtherType would be and its GRE key in
the L4 fields, so that an IPv4 and an IPv6 service inside one tunnel, and tunnels
with different keys, stay apart. IP
addresses are not part of the key, because a full IPv6 pair is 256 bits and 4K such
entries would need more block RAM than the device has left. Matching on addresses
is a limit of this specification.

The table has 6,144 slots in two hash tables of 512 six-way sets, and a stash of 8
entries in registers. An entry is 90 bits: the valid bit, the key and the action.
Each way is one 1,024 x 90 memory of five DP16KD in their 1,024 x 18 form, which
holds set s of table a at word s and set s of table b at word 512 + s. The table
takes 30 DP16KD.

===========  =====  ================================================
Field        Bits   Meaning
===========  =====  ================================================
valid        1
key          73
set_mask     1      replace the destination mask, or drop the frame
                    (ACTION_FLOW_DROP) when ``mask`` is zero
mask         12     replacement mask
set_prio     1      replace the egress priority
priority     2
===========  =====  ================================================

A drop is a replacement mask of zero. It takes no bit of its own, which leaves room
for the tunnel bit of the key in the 90-bit entry.

Entries are installed and removed only by the microcontroller. An insert places the
key in the less loaded candidate set (table a on a tie), in the lowest free way, or
in the lowest free stash entry, and is refused when all are full. Inserting a key
that is present replaces its action. A refused insert leaves the table as it was,
sets FT_RESULT bit 1 and IRQ_STATUS bit 4. A frame looks the table up with its key
when its parse result leaves the parse engine, and the forwarding unit takes the
flow result ``FLOW_LATENCY`` (9) cycles later. The VID of the key is computed from
the parse result and the ingress port's ``default_vid`` by the VID rule above.

A lookup reads table a from the six memories two cycles after its parse result and
table b in the next cycle. One bank of six way comparators serves both cycles, and
each cycle also compares four of the stash entries. Commands use the same read ports
and comparators. A waiting command is issued in a cycle whose next read cycle is
free, and it reads table a there and table b in the cycle after. A lookup that would
read table a in that second cycle is postponed by one cycle, and so is each later
lookup that would then meet the one before it. Lookups are at least two cycles
apart, so no lookup is postponed twice, and the run of postponed lookups ends at the
first gap of three cycles or more between parse results. A postponed lookup skips
the last register of the flow result, which keeps every result exactly
``FLOW_LATENCY`` cycles after its parse result. A command is answered 7 cycles after
the cycle in which it is issued.

Lookups given in the same cycle as ``command_valid`` or earlier read before the
command, and later ones read after it or, while it waits, answer from their own
reads as the command will leave the table. This is the ordering rule of the register
bus.

Every command is answered within the 64 cycles of the register bus. We take the
bound on frame ends (Register bus in the core) as at most 24 parse results in any 50
consecutive cycles, at any phase. The arithmetic is as follows:

- A command given in cycle c waits from cycle w = c + 1. A read slot first divides
  its slot number by six, two quotient bits per cycle, and waits from w = c + 7.
- It is issued in the first cycle from w on whose next read cycle is free. The
  previous command was answered by cycle c, so it was issued in a cycle e with
  e <= c - 7 <= w - 8.
- Suppose that every read cycle from w + 1 to w + 50 is busy. The run of busy read
  cycles that holds them is made of back-to-back pairs. A postponed lookup directly
  follows a command or another postponed lookup. If no command reads in the run, no
  lookup in it was postponed, and 25 of its lookups have parse results two cycles
  apart, within 49 cycles.
- Otherwise the last command that reads in the run was issued in cycle e or
  earlier, and reads table a by cycle w - 7. At least 28 lookups follow it in the
  run. Their parse results are two cycles apart,
  except for one gap of three where the postponed run ends, so 25 of them lie within
  50 cycles.
- Both cases break the bound. The command is therefore issued by cycle w + 49 and
  answered by w + 56, that is by c + 57, and a read slot by c + 63.

Above the bound the 64 cycles are not guaranteed. Lookups two cycles apart with a
gap of three one time in sixteen leave one free read cycle per gap, and every command
uses two, so commands given back to back wait for about two gaps each.

Buffer accounting
-----------------

Every cell is in exactly one of three places: the free list, an ingress frame in
progress, or a queued frame. Their sum is always 1,536. The buffer manager exposes
the free cells (``free_cell_count``), the cells charged to each ingress port
(``port_cell_count``) and the free cells of the shared pool
(``shared_free_count``). The reference model checks at each frame event that these
counts are consistent with each other, and at quiescence that they are back at
1,536, 0 and 1,152. It does not predict them cycle by cycle. ``error_flags`` holds
five sticky flags (allocation failed, unmatched decision, decision overflow, chain
overflow, ended overflow), each a broken sizing assumption. They stay zero in
operation and clear with the reset.

A cell index is taken from the free list as the first beat of each cell that
holds bytes enters the buffer. When the next cell of the frame is allocated, the
previous cell's link word is written with the new index and a read count of zero,
at no extra access. Every cell is charged to its ingress port until it is freed. A
port takes cells from the shared pool of 1,152 while the pool has room, and then
from its own reservation of 32 cells, one maximum frame. The twelve reservations
and the pool make up the 1,536 cells. A frame is cut only when both are used up,
and it is then counted (EVENT_CUT).

A freed cell goes back to its port's reservation first, and to the shared pool
only when the port's reservation is full again. The cells that a cut frame already
holds are freed at once, so that the port's next frame finds its reservation, and
its later cells take none. An index returned to an empty free list can be
allocated two cycles later.

The free lists and the chain queue keep their entries in block RAM without
read-during-write logic. A read and a write meet on one word only when a RAM holds
as many entries as it has words. A queue is then full and takes no push, and no free
list holds more indices than it was filled with (1,536 cells in 2,048 words, 1,024
frame numbers in 1,024 words). A simulation check flags a push into a free list
that already holds every index.

The RAM word is registered before the three-entry prefetch that gives the head, so a
read reaches the prefetch two cycles after it is issued. A read is issued while the
prefetch and the reads on their way hold at most two entries. A push goes straight
into the prefetch while the RAM holds nothing and no read is at its output, which
keeps the order of the chain queue. Pops come at most every second cycle (one
allocation, decision or chain per slot), and at that rate the prefetch holds an
entry whenever the list or queue holds one. A simulation check flags an empty
prefetch with entries held in any cycle that does not follow a pop.

At a frame's last cell the decision is applied. A frame with a bad end status, an
abort or an empty mask has its cells returned to the free list
(EVENT_NO_DESTINATION). A good frame with destinations gets one of 1,024 frame
numbers. Its descriptor is written in the cycle that links the frame number into each
destination queue, four cycles before the frame can first be picked, and the frame is
counted in those queues from the next cycle. A frame that finds no free frame number is dropped
(EVENT_NO_FRAME_NUMBER). At most 32 ended frames wait for their decision.

Dropped and cut frames wait in a queue of chains, 512 entries in one DP16KD, and the
walk returns one cell per slot without a gap between chains. A chain still waiting
at slot t was pushed at a slot u with at least t - u cells ahead of it, so every
waiting chain was pushed within the last B slots, where B is the largest backlog of
the walk in cells. Over a busy period each port pushes the cells of at most one frame
begun before it (32) and the cells it receives, the twelve ports receive at most
0.904 cells per slot, and a decision comes at most about 20 slots after its frame
ends, which adds 18 cells, so B is at most 12 x 33 + 18 = 414. A port ends a frame
at most every 26.25 slots (84 byte times), so it pushes at most 17 chains in that
window and twelve ports at most 204. An aborted frame holds at most 31 cells and its
port then stays held for 105 µs, so twelve clocks lost at once stay within that
count. The buffer unit test with every port ending a dropped 32-cell frame together
and then dropping 64-byte frames at line rate queues 168 chains.

Read counts
~~~~~~~~~~~

The egress side increments a cell's read count as it reads the cell, and frees the
cell when the count reaches the frame's ``destination_count``. A broadcast frame's
cell can be read by eleven ports in consecutive slots, and the increment is
therefore a read-modify-write with youngest-match forwarding. The read that frees a
cell writes its count back to zero, so each free cell has a count of zero for its
next allocation. A frame number is returned when the last copy of the frame's last
cell has been read.

Copy reads are issued only in the first cycle of a slot, so the increment stage never
holds a read beside a write and needs no compare against it. A read issued beside
the write of the same cell compares with a register copy of that write in the next
cycle, when the read enters its registered stage, and takes the count then. No
compare follows the scheduler's cell select in the issue cycle. A simulation check
flags an increment beside a write.

The link RAM has no read-during-write logic. A copy read meets the count write of the
same cell when the cell is read for two ports two slots apart (the write comes four
cycles after the first read). That read takes its count from the forwarding and its
next cell from the copy of the write, which keeps the link as it was. A walk read never meets a
link write, because the walked cell belongs to a dropped or cut frame and the linked cell to
a frame in progress. Simulation checks flag a walk read that meets a link write and a
copy read whose next cell differs from the stored link.

Queue limits
~~~~~~~~~~~~

Each port has four priority queues, kept as linked lists of frame numbers in the
port's own DP16KD, so the storage does not limit a queue below the 1,024 frame
numbers. Queues are served in strict priority, 3 first, and a frame once started
is sent to its end.

A dynamic threshold applies to cells and to frame numbers alike. It counts the
four queues of an egress port together, and a frame leaves the count as its cells
are picked for transmission. With factor a = 2^``threshold_shift`` (1 by default)
a frame is linked into a destination port only if, counting the frame itself,

* the port's queues hold at most a x (free shared cells) cells, and
* the port's queues hold at most a x (free frame numbers) frames.

The free frame numbers are counted exactly at the decision. The free shared cells
are taken one cycle before it, so the cell limit can miss a cell taken or freed just
before the decision. The frame is linked into the destinations that pass, and
``destination_count`` is their number. A frame that passes none is dropped
(EVENT_QUEUE_LIMIT). The frame event's kind is decided in this order: EVENT_CUT,
EVENT_NO_DESTINATION, EVENT_NO_FRAME_NUMBER, EVENT_QUEUE_LIMIT, EVENT_QUEUED.

With n congested ports the limit settles where q = a (S - n q), that is
q = a S / (1 + n a).

==================  ===============  ===============
Congested ports     cells each       frames each
                    (S = 1,152)      (S = 1,024)
==================  ===============  ===============
1                   576              512
2                   384              341
3                   288              256
==================  ===============  ===============

Without the cell limit, frames queued to a congested port would hold their ingress
port's reservation and cut that port's frames to idle ports. Without the frame
limit, congested queues of 64-byte frames (one cell each) could take all 1,024
frame numbers with cells to spare, and the other ports' frames would be dropped
for want of a frame number.

Clock offset onset
~~~~~~~~~~~~~~~~~~

A sender 100 ppm fast into a switch whose tx_clk is 100 ppm slow gains 200 ppm of
1.4706 M frames/s, 294 frames/s, on a one-to-one line-rate flow of 65-byte frames.
The egress port sends back to back from the flow's first frame, so the whole gain
stays in the switch. The receive side adds a fixed delay and no gain.

A frame's two cells are charged to the shared pool before its decision, so with
factor 1 the frame is linked while q + 2 <= 1,152 - q - 2, that is while the queue
holds at most 574 cells (287 frames). A cell picked in the few cycles before the
decision has left the queue but is not yet freed, and in the stepped model below
the first refusal falls on such a decision. The transmit FIFO then holds four cells, the frame on the wire and
the next one. They have been read and freed, so they count in neither figure and add
to the frames gained. With 287 frames queued and two in the transmit FIFO, against
one frame on the wire at the flow's start, the flow has gained about 288.5 frames,
and the first frame is refused 288.5 / 294.1 = 0.981 s after the flow starts.

The reference model steps such a flow through its buffer accounting core cycle by
core cycle (``predict_onset``, printed by ``make onset-table``), with the queue
limit above, the transmit FIFO credits and the MAC on tx_clk. It refuses frame
1,442,808 of the flow, 981.0 ms after its first preamble byte, with 574 cells
queued. An earlier version of this section took the transmit FIFO's cells off the
queue instead and gave 572 cells and about 0.97 s.

.. list-table::
   :header-rows: 1
   :widths: 16 16 12 18 18 20

   * - Sender
     - Reference
     - Factor
     - First refused frame
     - Decision
     - Queue at refusal
   * - +100 ppm
     - -100 ppm
     - 1/2
     - 962,760
     - 654.6 ms
     - 382 cells
   * - +100 ppm
     - -100 ppm
     - 1
     - 1,442,808
     - 981.0 ms
     - 574 cells
   * - +100 ppm
     - -100 ppm
     - 2
     - 1,922,856
     - 1,307.4 ms
     - 766 cells
   * - +100 ppm
     - -0.8 %
     - 1
     - 35,626
     - 24.22 ms
     - 574 cells

The last row is the top-level case ``clock_offset_onset``. Its reference is 0.8 %
slow, which slows core_clk and tx_clk alike, so the same mechanism reaches the limit
within a full-length run. The testbench fails the case unless the flow's first
refusal falls between frames 35,590 and 35,662, the onset predicted with the
transmit side moved 200 ns earlier and later against the decisions. That window
stands for the pick, write and credit latencies, which the prediction takes as
fixed figures. Every admission of the run is also predicted exactly from the
allocation, free and pick events, as in every scenario.

Management interface
--------------------

SPI
~~~

The microcontroller drives SPI mode 0 (data sampled on the rising SCK edge and
changed on the falling edge), most significant bit first, at up to 3 MHz. A
transfer is framed by CS_N low.

=========  ==============================================  ======
Command    Transfer                                        Bits
=========  ==============================================  ======
0x02       write: command, 16-bit address, 32 data bits    56
0x0B       read: command, 16-bit address, one dummy        64
           byte, 32 data bits
=========  ==============================================  ======

* While the command byte is shifted in, MISO shifts out the status byte: bit 7 PLL
  locked, bit 6 core ready, bit 1 previous access timed out, bit 0 previous access
  answered not ready. The other bits are zero. Each bit is taken as it is shifted
  out, so a core write that times out just before the next transfer still shows
  bit 1. Bits 1 and 0 describe the previous access of any kind, and STATUS bits 2
  and 3 the previous core access.
* MISO is low during the address bytes, the dummy byte and a write's data bits,
  and high impedance while CS_N is high. The dummy byte on MOSI is ignored.
* A write is issued after its last data bit. A transfer that ends early is
  discarded, and an unknown command is ignored.
* A read of an unmapped address returns zero, and a write to one is ignored.
* CS_N must be low for at least 200 ns before the first rising SCK edge, and high
  for at least 200 ns between transfers.

SCK, CS_N and MOSI are synchronized into mgmt_clk with two flops and their edges
are found there. A rising SCK edge is seen at most three mgmt_clk cycles (120 ns)
after it happens.

A read of a core register or a table goes through the request and acknowledge
handshake. Without the dummy byte the first data bit would have to be driven at
the falling edge half a bit (167 ns) after the last address bit. The dummy byte
moves that edge to 8.5 bits, 2.83 µs, after the last address bit.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step of a core read
     - Worst case
   * - last address bit taken in mgmt_clk and request registered
     - 120 ns
   * - request through two flops into core_clk and accepted
     - 38 ns
   * - register or table read in the core, ten cycles
     - 128 ns
   * - acknowledge through two flops into mgmt_clk and read data loaded
     - 120 ns
   * - total
     - 406 ns

The round trip of 406 ns fits in the dummy byte (2.67 µs) with room to spare. The
bridge ends any access that is not acknowledged within 48 mgmt_clk cycles (1.92 µs)
with the timeout status, which is still before the first data bit is due.

Register bus in the core
~~~~~~~~~~~~~~~~~~~~~~~~

The bridge holds a request level in mgmt_clk with the address, the write flag and
the write data stable behind it. The core synchronizes the level, takes a rising
edge only if it has seen the level low since its reset ended, copies address and
data, and passes the access to the core register decoder as a one-cycle request.
The decoder answers with exactly one one-cycle done, carrying the read data, at
most 96 core cycles (1.23 µs) later. The core then raises the acknowledge level,
which the bridge synchronizes, and lowers it after the request falls.

====================  =====  ==================================================
Signal                Bits   Meaning
====================  =====  ==================================================
register_request      1      one cycle per accepted access
register_write        1      write, otherwise read
register_address      16     byte address
register_write_data   32
register_done         1      one cycle, exactly one per request
register_read_data    32     valid with register_done, zero for a write
====================  =====  ==================================================

The two tables take commands from the decoder on one port each. A command is
issued with ``command_valid`` for one cycle, only after the previous one's
``command_done``, and answered with ``command_done`` for one cycle within 64 core
cycles, in the table's own read-modify-write pipeline. In the flow table a frame's
lookup that enters in the same cycle as the command or earlier comes before it, and
every later one sees its result. The address table runs a command in the first slot
that no frame uses, so the frames issued before that slot come first and every later
one sees its result. A command waits ahead of an aging visit, but a visit that starts
in the cycle the command comes delays it by one slot. Any 25 consecutive slots hold
at most 24 frame ends (one per slot, 672 ns per frame on each port, the arbiter's
twelve-slot service, and a wire-to-cell spread under 422 ns), so a command is
answered within 58 cycles.

====================  =====  ==================================================
Signal                Bits   Meaning
====================  =====  ==================================================
command_valid         1
command_operation     3      1 lookup, 2 write or insert, 3 delete, 4 read slot
command_key           60/73  address table {vid, mac}, flow table key
command_data          5/16   address table {static, port}, flow table action
                             {set_mask, mask, set_priority, priority}
command_slot          14     slot for read slot
command_done          1
command_hit           1      key found (lookup, write, delete), entry valid (read)
command_refused       1      write or insert refused, all candidates full
result_slot           14     slot of the key or of the read
result_key            60/73  key of the slot (read slot)
result_data           6/16   address table {age, static, port}, flow action
                             {set_mask, mask, set_priority, priority}
entry_count           14     valid entries, held between commands
====================  =====  ==================================================

The core raises an interrupt source by toggling a level, which the management
domain synchronizes and turns into the IRQ_STATUS bit. PORT_CLOCK_STATUS, the learn
refusals and the flow refusals each have a toggle.

Register map
~~~~~~~~~~~~

Registers are 32 bits wide at byte addresses that are multiples of 4.
Registers below 0x1000 live in mgmt_clk and answer even while the core is in
reset. Registers from 0x1000 up live in the core domain or behind it and answer
not ready while the core is in reset or initialising.

Management registers, in mgmt_clk:

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - DEVICE_ID
     - RO
     - 0x53570C11
     - 31:16 0x5357, 15:8 number of ports, 7:4 major and 3:0 minor release (0x10 is
       release 1.0, 0x11 release 1.1)
   * - 0x0004
     - STATUS
     - RO
     - 0
     - 0 PLL locked, 1 core ready, 2 previous core access answered not ready,
       3 previous core access timed out
   * - 0x0008
     - SOFT_RESET
     - RW
     - 0
     - 0 core, 1 transmit, 16+i receive port i (27:16). Each is a level held
       while the bit is set. 31 management: writing 1 holds the management
       domain in reset for 1,024 reference cycles (41 µs), as after
       configuration, and the bit reads 0.
   * - 0x000C
     - IRQ_STATUS
     - RW1C
     - 0
     - 0 PLL lock lost, 1 a bit of PORT_CLOCK_STATUS changed, 2 a learn was
       refused, 3 a core access timed out, 4 a flow insert was refused
   * - 0x0010
     - IRQ_ENABLE
     - RW
     - 0
     - same bits as IRQ_STATUS
   * - 0x0014
     - PHY_CONTROL
     - RW
     - 0
     - 0 hold ``phy_reset_n`` low
   * - 0x0020
     - MDIO_COMMAND
     - RW
     - 0
     - write: 26 read (1) or write (0), 25:21 PHY address, 20:16 register
       address, 15:0 write data, and the transaction starts. Read: 31 busy,
       15:0 data of the last read.

Core registers, through the handshake:

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x1000
     - SWITCH_CONFIG
     - RW
     - 0
     - 2:0 ``threshold_shift``, signed, queue limit factor 2^n (1/16 to 8)
   * - 0x1004
     - AGING_TIME
     - RW
     - 300
     - 15:0 time in seconds in which the sweep visits every set, 0 turns aging
       off. An entry is removed between one and two such times after its last
       refresh.
   * - 0x1008
     - PORT_CLOCK_STATUS
     - RO
     - 0
     - 11:0 receive clock lost, 27:16 receive clock off rate and port held off
   * - 0x1010
     - LEARN_REFUSED
     - RO
     - 0
     - learns refused because both sets and the stash were full
   * - 0x1014
     - ADDRESS_COUNT
     - RO
     - 0
     - 13:0 valid entries in the address table
   * - 0x1018
     - FLOW_COUNT
     - RO
     - 0
     - 12:0 valid entries in the flow table
   * - 0x1020
     - FREE_CELLS
     - RO
     - 1536
     - 10:0 cells on the free list
   * - 0x1024
     - FREE_FRAMES
     - RO
     - 1024
     - 10:0 free frame numbers
   * - 0x1028
     - SHARED_FREE
     - RO
     - 1152
     - 10:0 free cells of the shared pool
   * - 0x1100 + 16p
     - PORT_CONTROL
     - RW
     - 0x00000011
     - 0 ``enable``, 15:4 ``default_vid``, 17:16 ``default_priority``
   * - 0x1104 + 16p
     - PORT_FORWARD_MASK
     - RW
     - all ports but p
     - 11:0 ``forward_mask``
   * - 0x1108 + 16p
     - PORT_PCP_MAP
     - RW
     - 0x0000FA50
     - 15:0 ``pcp_map``, priority of PCP n in bits 2n+1:2n

Address table access. A command runs to completion in the table's
read-modify-write pipeline before the write of AT_COMMAND is acknowledged, so
AT_RESULT and AT_DATA hold its outcome for the next read. Slot numbers are table x
4,096 + set x 4 + way, and 8,192 + entry for the stash.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x2000
     - AT_MAC_LOW
     - RW
     - 0
     - 31:0 MAC bits 31:0
   * - 0x2004
     - AT_MAC_HIGH
     - RW
     - 0
     - 15:0 MAC bits 47:32, 27:16 VID
   * - 0x2008
     - AT_DATA
     - RW
     - 0
     - 3:0 port, 8 static, 9 valid, 10 age
   * - 0x200C
     - AT_COMMAND
     - WO
     -
     - 2:0 operation: 1 lookup, 2 write, 3 delete, 4 read slot. 29:16 slot for
       read slot. A write of a present key updates its port and static bit, and
       otherwise inserts it as learning would.
   * - 0x2010
     - AT_RESULT
     - RO
     - 0
     - 0 hit, 1 refused, 29:16 slot

AT_DATA is loaded only by a lookup or a read by slot, and the key registers only by
a read by slot. A write of AT_COMMAND with an operation other than 1 to 4 is
acknowledged and does nothing.

Flow table access, with the same command rules. Slot numbers are table x 3,072 +
set x 6 + way, and 6,144 + entry for the stash.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x3000
     - FT_KEY_L4
     - RW
     - 0
     - 31:16 ``l4_source``, 15:0 ``l4_destination``
   * - 0x3004
     - FT_KEY_TYPE
     - RW
     - 0
     - 24 ``tunnel``, 23:8 ``ethertype``, 7:0 ``ip_protocol``
   * - 0x3008
     - FT_KEY_PORT
     - RW
     - 0
     - 15:12 port, 11:0 VID
   * - 0x300C
     - FT_ACTION
     - RW
     - 0
     - 0 drop (write), 1 replace mask (drop when the mask is zero), 2 replace
       priority, 5:4 priority, 27:16 mask, 31 valid (read). A write with bit 0 set
       is stored as bit 1 set with a zero mask, and bit 0 reads as zero.
   * - 0x3010
     - FT_COMMAND
     - WO
     -
     - 2:0 operation: 1 lookup, 2 insert, 3 delete, 4 read slot. 28:16 slot for
       read slot.
   * - 0x3014
     - FT_RESULT
     - RO
     - 0
     - 0 hit, 1 refused, 28:16 slot

After a lookup that misses, AT_DATA except its valid bit, FT_ACTION except bit 31 and
the slot field of AT_RESULT and FT_RESULT are free. After a read slot of an invalid
slot, the key registers and AT_DATA or FT_ACTION are free.

Statistics are 64-bit counters at 0x4000 + 256p + 8n for port p, and the switch
counters at 0x4C00 + 8n. Receive counters count by ingress port and transmit
counters by egress port. A read does not clear a counter, and a core reset clears
them all. A read of the low word at 8n returns bits 31:0 and copies bits 63:32 of
the same value into a holding register, which a read at 8n + 4 returns, so a 64-bit
value is read low word first. With 64 bits no counter wraps within the life of the
product (RX_OCTETS at 125 M octets/s takes 4,679 years), so the microcontroller need
not poll them at any interval and takes differences of successive reads.

.. list-table::
   :header-rows: 1
   :widths: 8 24 68

   * - n
     - Counter
     - Counts
   * - 0
     - RX_FRAMES
     - frames that reached the core with a good end status
   * - 1
     - RX_OCTETS
     - bytes of those frames, FCS included
   * - 2
     - RX_FCS_ERRORS
     - frames ended with END_FCS_ERROR (bad FCS, RX_ER or receive FIFO overflow)
   * - 3
     - RX_LENGTH_ERRORS
     - frames ended with END_LENGTH_ERROR
   * - 4
     - RX_RUNTS
     - frames shorter than 64 bytes, erased by the receive MAC
   * - 5
     - RX_ABORTS
     - frames ended by an abort cell
   * - 6
     - RX_DISCARDED
     - frames whose SFD came while the port was out of reset but its FIFO was not
       yet open on both sides or the core was not ready
   * - 7
     - DROP_FILTERED
     - ACTION_FILTERED
   * - 8
     - DROP_MASKED
     - ACTION_MASKED
   * - 9
     - DROP_LINK_LOCAL
     - ACTION_LINK_LOCAL
   * - 10
     - DROP_FLOW
     - ACTION_FLOW_DROP
   * - 11
     - DROP_CUT
     - EVENT_CUT
   * - 12
     - DROP_NO_FRAME_NUMBER
     - EVENT_NO_FRAME_NUMBER
   * - 13
     - DROP_QUEUE_LIMIT
     - EVENT_QUEUE_LIMIT
   * - 14
     - TX_FRAMES
     - frames sent without TX_ER whose last byte reached the pins
   * - 15
     - TX_OCTETS
     - bytes that reached the pins after the SFD, FCS included, frames with TX_ER
       too, and the byte sent with TX_ER when a frame's next beat is missing
   * - 16
     - TX_ERRORS
     - frames sent with TX_ER, and frames cut by a transmit reset before their
       last byte reached the pins (from the first preamble byte)
   * - 17
     - TX_LIMITED
     - copies not queued to this port because its queue was at its limit

Switch counters:

.. list-table::
   :header-rows: 1
   :widths: 8 24 68

   * - n
     - Counter
     - Counts
   * - 0
     - ECC_CORRECTED
     - 64-bit words read from the buffer with one bit corrected
   * - 1
     - ECC_UNCORRECTABLE
     - 64-bit words read from the buffer with an uncorrectable error

A frame counts in at most one of the drop counters 7 to 13: DROP_CUT when it was
cut, otherwise the counter of its action when the action drops it, otherwise
DROP_NO_FRAME_NUMBER or DROP_QUEUE_LIMIT by its event. A frame with a bad end status
counts only in its receive error counter, and a good frame whose allowed mask leaves
no destination counts in no drop counter. RX_FRAMES and RX_OCTETS count every frame
with a good end status, dropped or not. A frame already under way when a receive
port leaves reset is ignored by the MAC and not counted, because the MAC never saw
its SFD.

The counters live in block RAM in the core. A frame event (see the records)
carries the ingress port, end status, action, kind, length and the destinations
refused by the queue limit, and it updates counters 0 to 3, 5 and 7 to 13 of its
ingress port and counter 17 of each refused destination. Counters 4 and 6 are
counted in rx_clk and 14 to 16 in tx_clk, by 16-bit Gray-coded counters in the MAC
that advance by at most one per cycle of their own clock. The core synchronizes each
Gray value with two flops, converts it to binary, and adds the difference from the
value it saw last (modulo 2^16) to the 64-bit counter. Every such source is visited
at least once every 256 core cycles (3.3 µs), in which no MAC counter can advance by
more than 410, so no count is lost.

The sources of a bank are spread over the die, so a visit takes a source in two
registered steps. The first cycle takes the source of the index within each group of
four sources into that group's register, and the second takes the group's register
into the sample register. A visit then converts the sample and waits for a free issue
cycle. An event update takes at most every second issue cycle and a register read at
most one cycle per access, so the wait is at most four cycles.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Term
     - Cycles
   * - Group register, sample register, convert
     - 3
   * - Wait for an issue cycle (update, read, update, issue)
     - 4
   * - Visit
     - 7
   * - Round of the largest bank, 26 sources
     - 182

A round takes at most 182 core cycles (2.33 µs), within the 256 cycles. A 16-bit
counter that advances once per cycle of its 125 MHz clock moves by at most 292 in that
time, and it would take 65,536 cycles (524 µs) to wrap. Counter 17 and the ECC counts are collected the
same way from 16-bit binary counters in core_clk, which a core reset clears. The MAC counters have no reset, so a
port or transmit reset never moves them backwards, and after a core reset the core
takes the first value it sees from each as its starting point. Their two-flop
synchronizers in core_clk have no reset either, so that the core reset net stays
inside the statistics unit. Whatever they hold when a core reset ends is replaced
within two cycles, long before the banks have cleared their 128 words. A transmit MAC
counts each byte and frame on the edge at which the RGMII output register takes the
byte, and counts a frame cut by a transmit reset in TX_ERRORS on the edge at which
the reset takes effect, so the three transmit counters equal what the pins carried.

Every update of a block RAM counter is a read-modify-write with youngest-match
forwarding, and the banks are laid out so that every update has a cycle of its own
whatever the traffic. No update waits for a register read. A register read returns
every update written to the RAM before it, and an update still in the pipeline
appears at the next read.

Interrupt
~~~~~~~~~

``irq_n`` is driven low while any bit of IRQ_STATUS that is set is also set in
IRQ_ENABLE. It is a push-pull LVCMOS33 output, high after reset.

MDIO and the PHY set-up
~~~~~~~~~~~~~~~~~~~~~~~

The MDIO master runs clause 22 frames (32-bit preamble, start,
operation, PHY address, register address, turnaround, 16 data bits), 64 MDC periods
per transaction (25.6 µs). MDC is mgmt_clk divided by 10, 2.5 MHz with 200 ns high
and 200 ns low, generated as an enable. The master changes MDIO one mgmt_clk cycle
after the falling MDC edge. Read data is captured by the first synchronizer flop on
the mgmt_clk edge 40 ns before the rising MDC edge.

The PHYs must link at 1000BASE-T full duplex only and keep the receive clock running
in low-power idle. The microcontroller writes these standard registers into each
PHY after the PHY reset ends:

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Register
     - Value
     - Effect
   * - 4, auto-negotiation advertisement
     - 0x0001
     - selector IEEE 802.3, no 10 or 100 Mb/s abilities, no pause
   * - 9, 1000BASE-T control
     - 0x0200
     - advertise 1000BASE-T full duplex only
   * - 3.0 bit 10, PCS control 1
     - cleared
     - clock stop enable off, so the receive clock keeps running in low-power
       idle. Reached through the MMD access registers 13 and 14: write 13 =
       0x0003, 14 = 0x0000, 13 = 0x4003, read 14, write 14 with bit 10 cleared.
   * - 0, control
     - 0x1340
     - auto-negotiation enabled and restarted, full duplex, 1000 Mb/s speed bits

These are the clause 22 and clause 45 definitions of IEEE 802.3. The following are
ASSUMED for the PHY, whose data sheet is not part of the project:

* The PHY addresses equal the port numbers, 0 to 11.
* The PHYs add the RGMII clock delay on RXC and on TXC by default, since the board
  adds none.
* The PHYs implement the MMD access registers 13 and 14.
* The PHYs need no vendor register for RGMII at 2.5 V.
* A reset pulse of 41 µs on ``phy_reset_n`` (the power-on reset) is long enough.
  PHY_CONTROL lets the microcontroller hold the PHYs in reset for longer.

A PHY that still links at 100 Mb/s delivers a 25 MHz receive clock. The clock
monitor holds such a port off and reports it.

Resets
------

Each domain has its own reset. The management, core and receive resets are
asserted asynchronously and released through ``reset_sync`` in their own clock. The
transmit reset is taken on tx_clk by ``reset_sync_clocked``: its request passes a
two-flop synchronizer, the reset asserts on the third tx_clk edge after the request
rises and falls five to six edges after it falls. Each port copies it into a flop
of its own, and its transmit FIFO applies the copy to the FIFO's read side and to the
transmit MAC, synchronously, once the FIFO's write side has answered it (see below). Only the raw PLL lock output
asserts it at once, because tx_clk itself is then in doubt.

==========  ==================================================================
Domain      Reset sources
==========  ==================================================================
mgmt        power-on counter, management soft reset bit
core        mgmt reset, PLL not locked, core soft reset bit
tx          mgmt reset, PLL not locked, transmit soft reset bit
rx port i   core reset, lost or off-rate clock of port i, port i soft reset
            bit
==========  ==================================================================

The management domain leaves reset 1,024 reference cycles (41 µs) after
configuration. The PLL counts as locked once its lock output has held for 256
mgmt_clk cycles (10.2 µs). The core and transmit resets are released through
``reset_sync`` when the management domain is out of reset and the PLL counts as
locked. The raw lock output also asserts both resets directly, because a lost
reference stops mgmt_clk as well and the filtered lock would then never fall.

The core and transmit resets are not distributed from their ``reset_sync``
directly. Each core unit, each port's FIFO sides and each transmit MAC take them
from a flop of their own beside their logic, asserted with the reset and released
one cycle after it, so that a reset net reaches a few flops instead of spanning the
die. All copies of one reset are released in the same cycle. The clock monitor goes one
step further and gives each port's state a copy of its own unit reset copy, so that
state leaves reset one cycle after the monitor's window counter.

The soft reset bits of SOFT_RESET are flops in mgmt_clk. The core bit feeds the core
domain's asynchronous reset request, the transmit bit the synchronizer of the
transmit reset, and the receive port bits reach the clock monitor through a
synchronizer in core_clk, which holds the port.

Every asynchronous FIFO is reset as a whole by ``fifo_reset``, and each side stays
closed until both sides have left reset. A side's own domain reset clears it on the
next edge of its clock and may arrive between edges, because every flop that reads
the side is under that reset too. The other side's request reaches it only through
a two-flop synchronizer and clears it on an edge two to three cycles later, so the
logic that keeps running beside the side (the transmit MAC beside the read side of
a transmit FIFO, the scheduler beside its write side, the segmenter beside the read
side of a receive FIFO) never sees one of its flops change between edges. The
pointers that a side uses without a register cross in three stages and the requests
in two, so a side has closed by the edge at which the other side's cleared pointer
arrives and is in reset from the next, before any flop after the third stage takes
it. A request holds its side until the other side has taken it and left its
active state, and three cycles longer, so neither side can open against one that
was not reset. This holds for every request that lasts microseconds, as every reset
source gives except a glitch of the raw PLL lock. Such a glitch can make a request of a
few cycles. If that request starts just as the same side's previous hold ends, a side
can be open for up to five edges while the other side is back in reset, and the beats
it takes then are kept. Each side opens once it sees the other side active.

A transmit FIFO's write side would otherwise take beats for a MAC that is already in
reset, so the read side keeps its own request pending until the write side has
answered it and applies it only then, to the read side and to the MAC together. The
write side closes and clears its pointers on the edge after it sends the answer, at
least a core cycle before the answer reaches the read side, so the cleared pointer
arrives after the read side is in reset. A request that ends while pending is still
applied.

No port accepts a transfer while the logic behind it is in reset:

* A receive MAC takes a frame only if it saw the line idle after its reset and its
  FIFO is open on both sides and the core is ready when the SFD arrives. A frame that
  reaches a held port is not counted, because the MAC is in reset, and the MAC and
  its FIFO are reset together. RX_DISCARDED counts a frame whose SFD comes while the
  port is out of reset but its FIFO is not yet open on both sides or the core is not
  ready. A frame already under way when the MAC leaves reset is ignored until the
  line is idle and not counted. A frame cut by a reset of its port counts in
  RX_ABORTS when part of it had reached the core, otherwise nowhere.
* ``rx_words_available`` reads zero while a receive FIFO is closed.
* ``tx_open`` is low while a transmit FIFO is closed, and a transmit MAC starts no
  frame while its FIFO is closed.
* The register bridge answers not ready at once for core addresses while the core
  is in reset or initialising, and MISO stays high impedance while the management
  domain is in reset.

What each reset alone does:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect
   * - rx port i
     - The port's MAC and receive FIFO are cleared. A frame in progress in the core
       is ended with an abort cell, its parse context is cleared and its cells are
       freed. No other port's frame is touched. The port takes the next frame that
       starts after it has left reset.
   * - tx
     - The twelve transmit MACs stop and their outputs go idle, which truncates
       a frame being sent (the partner drops it on its FCS). Each transmit FIFO
       closes on the core side first, and its MAC is reset on a tx_clk edge once
       that side has answered, six to eight tx_clk cycles after the transmit reset
       asserts, so no beat is taken for a MAC in reset. The byte
       loaded on the edge before the MAC's reset still reaches the pins. The
       scheduler returns every credit. Every frame whose first cell was already picked for a port is lost:
       the one on the wire is truncated, those wholly or partly in the transmit
       FIFO are discarded, and the rest of their cells are still read and freed
       with the writes discarded. Queued frames stay queued and are sent whole
       when the FIFOs reopen.
   * - core
     - Buffer, queues, address table, flow table and counters in the core are
       cleared, and the core initialises the free lists and tables with
       ``core_ready`` low. Every receive port is held in reset and frames are
       discarded whole. Every transmit FIFO is reset, its read side on a tx_clk
       edge two to three cycles after the request, and a transmit MAC in the
       middle of a frame ends it with one byte under TX_ER, drops the rest and
       sends the next queued frame whole once the FIFO reopens. Port settings
       in the core return to their defaults.
   * - mgmt
     - The SPI slave, the register bridge, the MDIO master and the soft reset bits
       are cleared, which releases any held soft reset. The core and transmit
       domains are reset with it. ``phy_reset_n`` is low during the reset, which
       resets every PHY and stops every receive clock.

A core access accepted before a core reset either completes or ends with the
not-ready or timeout status. The core accepts only a request that it has seen low
since its own reset ended, so a request still high when the reset ends is not
taken during initialisation.

After a core reset the core fills the cell free list and clears the link words
(1,536 cycles), fills the frame-number list (1,024 cycles) and clears the address
table (1,024 cycles), all at the same time. ``core_ready`` is set about 1,538
cycles (19.7 µs) after the reset ends. Until it reaches a receive MAC through that
port's synchronizer, the MAC discards each frame at its SFD and counts it. A cell
or decision that arrives before the free list is ready is ignored by the buffer
manager. A cell is judged by its lookup cycle, one cycle before its allocation.

Lost receive clock
~~~~~~~~~~~~~~~~~~

Each receive domain runs a 4-bit divider from its own clock with no reset, so it
keeps running while the port is in reset, and its top bit is the port's activity
toggle, with an edge every 8 rx_clk cycles (64 ns at 125 MHz). The clock monitor in
core_clk synchronizes each toggle with two flops and finds its edges.

* A port whose toggle shows no edge for 78 core cycles (1 µs) is lost.
* The monitor counts edges in windows of 4,096 core cycles (52.4 µs), 819.2 edges
  at 125 MHz. A window with fewer than 803 or more than 835 edges (outside 2 %) is
  off rate. A PHY linked at 100 Mb/s gives about 164.
* A port is held while it is lost, while its last window was off rate, or while its
  soft reset bit is set. Its receive domain and the FIFO's write side are held in
  reset from the first cycle, and the FIFO's read side closes on the third or fourth
  core edge. Eight core cycles after the hold, when the read side has closed, the
  monitor pulses ``rx_abort`` for the port. The segmenter ends a frame in progress
  with an abort cell, which clears the parse context and frees the frame's cells, and
  does nothing when no frame is open. No other port's frame is touched.
* A frame is in progress when its clock stops before its end word is published: less
  than 20 rx_clk cycles (160 ns) after the rising edge that samples its last byte
  for a frame of 64 or 65 bytes (the input and end stages, then the Runt rule's walk
  of the published pointer), and less than 6 for a frame of 84 bytes or more. A
  frame cut before byte 64 never reaches the core and is not counted.
* A held port returns after two consecutive windows within the rate, 105 µs of
  steady clock, with no loss in between, and its soft reset bit clear.
* After a core reset every port starts held and returns by the same rule.

PORT_CLOCK_STATUS bit i is set while port i is lost and bit 16 + i while its clock
is off rate. A stopped clock is off rate too, so a pulled cable sets both bits at
the end of its window. A change of either toggles the interrupt source of IRQ_STATUS bit 1.

Clock crossings
---------------

Every crossing is a two-flop synchronizer on a single bit or a Gray code, or data
held stable under a synchronized handshake. The routed delay from each launching
flop to its first synchronizer flop must stay below one period of the faster of the
two clocks, so that a Gray code cannot be sampled more than one step off and held
data has settled before its qualifier arrives. The delays are taken from nextpnr's
detailed timing report of the full place and route.

.. list-table::
   :header-rows: 1
   :widths: 12 14 40 22 12

   * - From
     - To
     - Signals
     - Synchronizer
     - Bound
   * - rx_clk[i]
     - core_clk
     - receive FIFO published write pointer
     - Gray code, two flops
     - 8.0 ns
   * - rx_clk[i]
     - core_clk
     - receive FIFO write side active
     - ``sync_bit``
     - 8.0 ns
   * - rx_clk[i]
     - core_clk
     - receive FIFO request and answer of the receive side
     - ``sync_bit``, applied on core_clk
     - 8.0 ns
   * - rx_clk[i]
     - core_clk
     - clock-activity toggle
     - ``sync_bit``
     - 8.0 ns
   * - rx_clk[i]
     - core_clk
     - runt and discard counters
     - Gray code, two flops
     - 8.0 ns
   * - core_clk
     - rx_clk[i]
     - receive FIFO read pointer
     - Gray code, two flops
     - 8.0 ns
   * - core_clk
     - rx_clk[i]
     - receive FIFO read side active, request and answer, core ready
     - ``sync_bit``
     - 8.0 ns
   * - core_clk
     - rx_clk[i]
     - port reset (core reset)
     - ``reset_sync``
     - 8.0 ns
   * - core_clk
     - tx_clk
     - transmit FIFO write pointer
     - Gray code, two flops and a register
     - 8.0 ns
   * - core_clk
     - tx_clk
     - transmit FIFO write side active
     - ``sync_bit``
     - 8.0 ns
   * - core_clk
     - tx_clk
     - transmit FIFO entries in LUT RAM, read without a clock
     - held stable by the write pointer
     - 8.0 ns
   * - core_clk
     - tx_clk
     - transmit FIFO request and answer of the core side
     - ``sync_bit``, applied on tx_clk
     - 8.0 ns
   * - tx_clk
     - core_clk
     - transmit FIFO read pointer (``tx_cells_drained``)
     - Gray code, two flops
     - 8.0 ns
   * - tx_clk
     - core_clk
     - transmit FIFO read side active (``tx_open``)
     - ``sync_bit``
     - 8.0 ns
   * - tx_clk
     - core_clk
     - transmit FIFO request and answer of the transmit side
     - ``sync_bit``, applied on core_clk
     - 8.0 ns
   * - tx_clk
     - core_clk
     - frame, octet and error counters
     - Gray code, two flops
     - 8.0 ns
   * - mgmt_clk
     - core_clk
     - domain reset (management reset or PLL not locked)
     - ``reset_sync``
     - 12.8 ns
   * - mgmt_clk
     - tx_clk
     - domain reset (management reset or PLL not locked)
     - ``reset_sync_clocked``, two flops
     - 8.0 ns
   * - mgmt_clk
     - core_clk
     - register request
     - ``sync_bit``
     - 12.8 ns
   * - mgmt_clk
     - core_clk
     - register address and write data
     - held stable under the request
     - 12.8 ns
   * - mgmt_clk
     - core_clk, rx_clk[i]
     - core soft reset
     - ``reset_sync``
     - 12.8 ns, 8.0 ns
   * - mgmt_clk
     - tx_clk
     - transmit soft reset
     - ``reset_sync_clocked``, two flops
     - 8.0 ns
   * - core_clk
     - mgmt_clk
     - acknowledge, core ready, interrupt sources
     - ``sync_bit``
     - 12.8 ns
   * - core_clk
     - mgmt_clk
     - register read data
     - held stable under the acknowledge
     - 12.8 ns
   * - PLL
     - mgmt_clk
     - lock
     - ``sync_bit``
     - none, asynchronous source
   * - PLL
     - core_clk, tx_clk
     - lock, asserting the domain resets
     - ``reset_sync``, the set of ``reset_sync_clocked``
     - none, asynchronous source
   * - pins
     - mgmt_clk
     - SPI SCK, CS_N and MOSI, MDIO input
     - ``sync_bit``
     - none, asynchronous source

The first place and route of the design (``make pnr SPEED=8 SEED=1``, grade 8,
commit 8acf9b0, before the flow table, register bus, statistics and lost-clock
handling went in) reports these largest delays between clock domains. They include the Gray pointers, the
held data of the transmit FIFO and the reset synchronizers.

==========================  ============  =========  =========
Crossing                    Largest       Bound      Margin
==========================  ============  =========  =========
core_clk to rx_clk[i]       5.16 ns       8.0 ns     2.84 ns
rx_clk[i] to core_clk       2.28 ns       8.0 ns     5.72 ns
core_clk to tx_clk          3.66 ns       8.0 ns     4.34 ns
tx_clk to core_clk          3.74 ns       8.0 ns     4.26 ns
mgmt_clk to core_clk        3.80 ns       12.8 ns    9.00 ns
mgmt_clk to tx_clk          3.84 ns       8.0 ns     4.16 ns
==========================  ============  =========  =========

``scripts/flow/crossing_report.py`` on the same routed design classifies every net
that ends in another clock domain. It found each one ending in a two-flop
synchronizer, an asynchronous reset input or a pin, the worst at 5.02 ns (a receive
FIFO reset into core_clk) against 8.0 ns, and reported every crossing synchronized
and within one period of the faster clock. The floorplanned grade 8 runs of commit
5de6000 passed the same check with the worst crossing at 4.78 to 6.02 ns
(runs/floorplan-grade8.md). The register bus, soft reset, activity toggle and MAC
counter crossings have not yet been measured in a routed image.

Resets between domains
~~~~~~~~~~~~~~~~~~~~~~

A reset that asserts between the edges of a clock may clear flops only where every
flop that reads them in that clock is under the same reset. Each reset that reaches
another domain is taken there as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Reset
     - Reaches
     - Taken there
   * - PLL hold or lock, core soft reset
     - every core flop
     - at once through ``reset_sync``, every core flop under it
   * - PLL hold, transmit soft reset
     - every transmit flop
     - two-flop synchronizer in ``reset_sync_clocked``, then synchronously
   * - PLL lock falling
     - every transmit flop
     - at once through the set of ``reset_sync_clocked``, while tx_clk is in doubt
   * - core reset, port hold
     - every flop of receive port i
     - at once through ``reset_sync``, every receive flop of the port under it
   * - core reset
     - read side of each transmit FIFO
     - two-flop synchronizer in ``fifo_reset``, then synchronously
   * - transmit reset
     - write side of each transmit FIFO
     - two-flop synchronizer in ``fifo_reset``, then synchronously, before the
       read side and the MAC take it
   * - receive port reset
     - read side of each receive FIFO
     - two-flop synchronizer in ``fifo_reset``, then synchronously
   * - core reset
     - write side of each receive FIFO
     - through the port reset, and through ``fifo_reset``'s synchronizer

``make reset-check`` (part of CI) runs ``scripts/flow/reset_crossings.py`` on the
synthesized netlist. It traces every flop reset to the requests behind it through
LUTs and the reset bridges, marks every flop that can change between edges of its
clock (an asynchronous reset, or a synchronous reset whose pin is driven between
edges), follows each through LUTs, carry chains and LUT RAM reads to the flops of the
same clock, and fails on every such flop under a reset that does not contain the
request, including a reset that synthesis folded into the next-state logic. A
register without any reset is listed and not failed, because its own logic loads it
before use. Block RAM write ports are not followed.

Hold within a clock domain
--------------------------

Every path from a register to a register on the same clock edge must meet hold, with an
allowance for the skew of the global network between the two registers. nextpnr-ecp5
gives every global net a delay of zero, so it cannot see that skew. Each full place and
route therefore bounds hold per clock from nextpnr's detailed timing report, the routed
netlist and the Trellis timing database of the speed grade
(``scripts/flow/timing_report.py``, which calls ``scripts/flow/hold_bound.py``). For
every register input the margin is

::

   margin = A - tCO(nextpnr) + tCO(database) - tH(database) - skew

Each endpoint of nextpnr's report carries a delay pair. The first figure is the least
and the second the greatest arrival time at that input, counted from the launching
clock edge, and each holds the launching cell's clock-to-output, the delays of any
cells in between and the routed delay of every connection on the way. It is not the
delay of the connection alone. nextpnr times each connection with one routed figure,
so for a direct flip-flop connection the pair differs exactly by the spread of the
flip-flop's clock-to-output.

A is the least of the pair. We replace nextpnr's clock-to-output of the launching cell
with the least database figure for that cell in its mode, and subtract the largest
database hold figure of the capturing input and the skew. Where the input is driven
straight from a register, the launching cell is known. Where it is driven through
logic, the check walks the routed netlist back to every register that can launch into
it and takes the smallest clock-to-output difference among them, so the bound can only
come out low. The check prints the worst margin of each clock, its path and the skew
that path would tolerate, and it fails on a negative margin. It also fails when a
register input that a register on its own clock can reach has no arrival in the report,
so no such input goes unchecked. The walks through logic follow the arcs of each cell
(the LUT RAM write port's arcs as the database lists them).

The check reads these figures from the database at run time. The times are in ns, the
least of the database's three values for a clock-to-output and the largest for a hold.

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - Cell and pin
     - Database entry
     - Grade 8
     - Grade 7
   * - Flip-flop clock to Q
     - SLOGICB, CLK to Q0 or Q1
     - 0.328
     - 0.378
   * - Flip-flop hold at DI or M
     - SLOGICB, DI0, DI1, M0, M1
     - 0.232
     - 0.269
   * - Flip-flop hold at CE
     - SLOGICB, CE
     - 0.116
     - 0.133
   * - LUT RAM hold at WD, WAD, WRE
     - SDPRAME
     - 0.224, 0.278, 0
     - 0.260, 0.320, 0
   * - LUT RAM read after write, WCK to F
     - SDPRAME
     - 0.706
     - 0.806
   * - DP16KD port A read, NOREG, NORMAL
     - REGMODE table, CLKA to DOA
     - 4.074
     - 4.804
   * - DP16KD port B read, NOREG, READBEFOREWRITE
     - WRITEMODE_B table, CLKB to DOB
     - 4.248
     - 4.982
   * - DP16KD hold at any input
     - REGMODE table
     - 0 to 0.323
     - 0 to 0.357
   * - IDDRX1F clock to RXDATA
     - IOLOGIC, MODE=IDDRX1F
     - 0.281
     - 0.318
   * - ODDRX1F hold at D0 and D1
     - IOLOGIC, MODE=ODDRX1F
     - none
     - none

nextpnr's own clock-to-output is the SLOGICB figure for CLK to Q0, the NOREG table of
DP16KD for every block RAM mode and a flat 0.5 ns for every IOLOGIC output. The check
compares the first segment of each critical path in the report with that model and
fails if they differ. The database varies WRITEMODE on port B only, and there it
changes no setup or hold figure, so block RAM holds come from the REGMODE table in
every write mode. The database has no table for the 36-bit mode either. There every
write pin is clocked by CLKA and every read pin by CLKB, and each pin takes its own
figure at the clock its name ends in, as nextpnr does.

The skew of 0.3 ns is ASSUMED. It stands for the difference in arrival of one global
clock at two registers anywhere on the die, through the primary clock network's
centre, spines and branches, and for the variation of that network on one die. It
does not cover two different clocks, because every crossing is synchronized and
bounded on its own (Clock crossings), nor the insertion delay of a receive clock at
its I/O registers, which the RGMII budgets carry. Neither the Trellis database nor
nextpnr has a figure for the primary clock network, and we could not confirm the
family data sheet's primary clock skew from a stored copy. The figure is therefore
kept from the first hold bound, and the printed tolerance of each clock lets it be
compared with a data sheet figure once one is confirmed.

These parts are not bounded, or rest on an assumption:

* Where the database has no figure, the check lists the cells and assumes 0 ns. In
  this design that is the hold of ODDRX1F at D0 and D1.
* Routing is taken at nextpnr's single figure per connection. The database's least
  pip delays are not used, because their ratio to the largest ranges from 0 to about
  1.5 over the pip classes, so a fast die's shorter routing is covered only by the
  skew allowance.
* nextpnr starts no path at a LUT RAM's write clock. The check bounds read after write
  with the routing and logic after the RAM taken as zero.
* An input reached from registers on more than one clock takes the least arrival over
  all of them.
* Pin inputs, among them the RGMII IDDRX1F data, and crossings between clocks are
  counted and left to the RGMII budgets and the crossing check.
* An asynchronous reset input is held to the database's LSR hold of 0 ns. The
  database has no removal time.

The check was run on the routed images of commit 38264e9 made by ``make pnr``. Margins
are in ns, and the receive column is the least of the twelve receive clocks.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 18 14 24

   * - Image
     - core_clk
     - tx_clk
     - rx_clk[0] to [11]
     - mgmt_clk
     - LUT RAM read after write
   * - grade 8 seed 1
     - 0.026
     - 0.106
     - 0.106
     - 0.106
     - 0.174
   * - grade 8 seed 2
     - 0.106
     - 0.106
     - 0.106
     - 0.106
     - 0.174
   * - grade 8 seed 3
     - 0.026
     - 0.106
     - 0.106
     - 0.106
     - 0.174
   * - grade 7 seed 1
     - 0.170
     - 0.170
     - 0.163
     - 0.170
     - 0.238
   * - grade 7 seed 2
     - 0.071
     - 0.170
     - 0.170
     - 0.170
     - 0.238
   * - grade 7 seed 3
     - 0.071
     - 0.170
     - 0.170
     - 0.170
     - 0.238
   * - grade 7 seed 4
     - 0.071
     - 0.170
     - 0.170
     - 0.170
     - 0.238

Most worst paths are a flip-flop into the M input of a neighbouring slice, which routes
in no less than 0.310 ns at grade 8 and 0.361 ns at grade 7. The core_clk figures of
0.026 and 0.071 ns come from a receive FIFO or chain queue read pointer into the read
address of its 36-bit block RAM (ADB11 or ADB6), routed in 0.084 ns at grade 8, with the
hold of ADB at CLKB. The grade 7 seed 1 receive figure is a receive word into DIB15 of the
same RAM, with the hold of DIB at CLKB although the 36-bit mode writes it on CLKA.

``make timing-selftest``, part of CI, runs the check on a hand-written report and
netlist with a known margin per clock, on a copy with a 36-bit block RAM whose write
clock differs from its read clock, and on eight altered copies that it must refuse: a
connection of near zero delay, an unknown cell type, a missing database, a scalar
endpoint delay, a changed nextpnr clock-to-output, a constrained clock with no
endpoint, a register input left out of the report and a report clock that the netlist
does not give the input.

External interface timing
-------------------------

RGMII
~~~~~

The PHYs add the RGMII clock delay in both directions, and the board adds none.
Each receive input passes a DELAYG into an IDDRX1F clocked by the port's own rx_clk
global. The data delay is set in DELAYG steps (DEL_MODE USER_DEFINED): 8 steps on
every port except port 7, whose RXC pad lies further from every DCCA and which takes 21.
Each transmit output leaves through an ODDRX1F on tx_clk, and TXC is forwarded
through an ODDRX1F driven with constant 1 and 0 on the same clock, so clock and data
leave the device edge aligned.

The receive and transmit budgets, with the PHY window from "Reduced Gigabit Media
Independent Interface (RGMII) Version 2.0" (section on timing specifics) marked
ASSUMED, the register figures, the routed delays behind the delay setting and what
the budgets leave out, are in the RGMII timing note.
Every full place and route checks that the routed clock delays still match the
delay setting of each port.

SPI
~~~

SCK and MOSI pass through the same two synchronizer flops. The MOSI bit taken when
the synchronized SCK shows a rising edge is the pin value 0 to 40 ns after that
edge. The microcontroller changes MOSI on the falling edge 167 ns later, which
leaves more than 120 ns on either side. MISO is the tight direction:

======================================================  ========  ========
Term at 3 MHz                                           Value     Source
======================================================  ========  ========
half period, falling edge to the master's sample        167 ns
falling SCK seen in mgmt_clk and MISO register loaded   120 ns
FPGA output and board                                   10 ns     ASSUMED
master setup time                                       10 ns     ASSUMED
margin                                                  27 ns
======================================================  ========  ========

MDIO
~~~~

The master's MDIO bit is valid 160 ns before and 240 ns after the rising MDC edge.
For reads, the PHY drives MDIO 0 to 300 ns after the rising MDC edge (IEEE 802.3
clause 22), and the bit is valid from 300 ns to 400 ns. With a board and pad delay
of at most 20 ns (ASSUMED) it is valid at the first flop from 320 ns to 400 ns, and
the capture at 360 ns leaves 40 ns on either side.

Resources
---------

LUT and block RAM counts are estimates and are not met by padding or cutting the
design. The device has 83,640 LUTs and 208 DP16KD.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Unit
     - LUTs, first estimate
     - DP16KD, first estimate
     - LUTs, corrected
     - DP16KD, corrected
   * - receive and transmit MACs with FIFOs and counters (12)
     - 24,000
     - 12
     - 24,000
     - 12
   * - segmenter and arbiter
     - 2,500
     - 4
     - 4,500
     - 8
   * - parse engine with banked context store
     - 9,000
     - 16
     - 9,000
     - 16
   * - flow table
     - 4,500
     - 32
     - 4,500
     - 30
   * - address table with learning
     - 3,500
     - 16
     - 3,500
     - 32
   * - buffer manager, 96 KB with ECC and free list
     - 4,500
     - 52
     - 4,500
     - 52
   * - egress queues (12)
     - 4,800
     - 0
     - 4,800
     - 15
   * - register bus and statistics
     - 2,500
     - 4
     - 2,500
     - 4
   * - total
     - 55,300 (66 %)
     - 136 (65 %)
     - 57,300 (69 %)
     - 169 (81 %)

The segmenter is larger than first estimated because its twelve ports write 384 bits
per cycle into block RAM that has eight write ports. The ports share the eight
32-bit lanes in a rotating schedule, and each lane's write data is an OR of the
twelve ports' words, selected for each lane in a register per group of four ports. A cell may start in any lane, so every
beat read is turned by the cell's start lane, about 800 LUTs. With the control of
four cell buffers per port this comes to about 4,500 LUTs, where the cell buffers
in LUT RAM took about 7,600 logic cells. The tables and queues take more block RAM
so that 4K entries fit with two hash functions and one queue can hold every frame
that the buffer can. The grade 7 margin is judged on the full place and
route, not on these estimates. No multipliers are used.

The same first place and route used 40,246 of 83,640 logic cells (TRELLIS_COMB, 48 %),
19,088 flip-flops, 1,660 distributed RAM cells, 115 of 208 DP16KD (55 %), 15
global buffers and no multipliers. It reached 94.4 MHz on core_clk (78.125 MHz
required), 130.9 MHz on tx_clk, at least 143.1 MHz on every rx_clk and 379 MHz on
mgmt_clk. The flow table, register bus and statistics were not in that image, so
these figures do not yet judge the estimates, and grade 7 was not run.

Model checking
--------------

Three Murphi models in ``murphi/`` are run by ``make model`` outside CI with rumur.
The run record with sizes, state counts and the earlier runs that changed the models
is ``runs/murphi-models.md``.

The message model (``buffer_cells.m``) follows the ownership of buffer cells from
allocation to free. The arbiter sends cells and aborts on one stream, the buffer
manager allocates, links and cuts, forwarding answers each frame end with a mask,
the manager queues or drops the frame, a chain walk returns dropped chains one cell
at a time, and the egress ports read and free cells. A message that the receiving
state does not expect is an error. It runs with 3 cells, 2 ingress and 2 egress
ports, 2 frame numbers, a shared pool of 1 and a reservation of 1 per port, and
frames of one or two cells. It checks that each cell is in exactly one place, that
the pool and reservation counts add up, that no cell is freed twice or read while
free, that frames leave in decision order, and that the buffer can always drain
back to all cells free. It leaves out the queue limit, the four priorities, cell
data, ECC, frames longer than two cells, the order of the free list and all timing,
so the slot phases that share the link RAM are not checked by it.

The pipeline model (``rmw_pipelines.m``) follows the parse-context bank and the
read-count pipeline cycle by cycle, one at a time, each against an in-order shadow
copy.

=================  =====  ==========  ==========  ==========  ======================
Pipeline           Read   Registered  Loop input  Write-back  Size
=================  =====  ==========  ==========  ==========  ======================
parse context      0      2           4           6           2 ports, context as a
                                                              counter modulo 4
cell read count    0      2           3           4           2 cells, up to 4
                                                              destinations
=================  =====  ==========  ==========  ==========  ======================

Both context banks use one module, so the model covers both. It leaves out the walk
table and the carried bytes, single-cell frames, the allocation link write and the
chain walk reads of the link RAM.

The address table model (``address_table.m``) follows the table's read-modify-write
pipeline cycle by cycle, with the memories, their undefined word on a read of the set
being written, the fabric registers, ``recent``, the stash and the patch state, and
only the three bypasses of "Address table". It runs with two sets of one way in each
table, one stash entry, three keys and two ports, against a ghost table that takes
each operation whole in slot order. The full mix of frames, aging visits and
commands did not finish within five minutes, so it is checked in three runs of two
kinds each (frames and visits, frames and commands, visits and commands). It leaves
out a window that holds all three kinds, refusals, more than one way or stash entry,
the lookup and read-slot commands and the aging timer.

In the final recorded run every passing model found no error with its covers hit,
and each deliberately broken variant (no forwarding, forwarding at the loop input
only, no compare in the read stage, a loop of three stages, an abort that drops its
chain, a walk that reads a link after the free, and in the address table no
forwarding of the deciding slot's set, no forwarding of ``recent``, no destination
patch and a patch without its index check) was caught. Each counterexample of the
first two models is kept as a directed case in ``tests/cases/murphi_*.txt``. Those of
the address table are not. Its unit test plants the first three of its faults
(``no_recent_forwarding``, ``no_older_forwarding``, ``recent_patch_ignores_write``)
and catches each, and the fourth has no planted fault. The buffer unit test replays
the abort and read-count cases and the parse unit test the three context cases, and
each replay fails on a copy with its fix taken out (``make buffer-mutants`` and
``make parse-mutants``). The case of the walk that reads a link after the free is
replayed at full size, with 1,533 cells held so that the dropped chain's first cell is
taken again by port 1's next frame at the earliest cycle. Taking a cell does not rewrite
its link, so a late read still returns the old link and the outcome is the same. The
replay therefore also checks the timing rule: the link is read in the cycle that frees
the cell, and the cell is not handed out again before that read returns. The planted
late read is caught by that rule alone.

The models fixed these rules, which the sections above rely on:

* The forwarding compares the write-back stage with every stage from the read up to
  the loop input. A compare at the loop input alone misses a writer that has already
  left, and the compare in the read stage is needed because the context RAM leaves
  a read during a write of the same port undefined.
* The loop, from its input to the write-back register, has at most two stages.
* The egress side takes the next cell from the link word as it was read, before the
  free of the current cell can rewrite it. The chain walk reads a cell's link in the
  cycle that frees it, and a freed index is not allocated before that read returns.
* Aborted and bad frames keep their cells until their decision, and cut frames give
  theirs back at once. Decisions are matched to ended frames strictly in order.
* Allocations, egress frees and walk frees commute, so their order inside one slot
  does not matter for ownership.

One point stays open. The buffer manager flags a decision that finds no ended frame
but does not compare the decision's port with the port of the oldest ended frame.
The chain queue is not modelled at its size. Its bound of 204 chains against 512
entries is derived in "Buffer accounting" and measured by the buffer unit test.
The models were not run at larger sizes.

Checks behind this document
---------------------------

* The hash test vectors were computed by a bit-serial evaluation of the rule and
  agree with the model's ``address_crc``.
* The refusal figures come from one run of ``table_fill 2000`` on the model sources.
* The clock offset onsets come from ``make onset-table`` and the model unit tests on
  the model sources. The top-level case was run once, on seed 1.
* The pin table was read from ``constraints/switch.lpf`` and the Trellis database by
  a one-off script, which also found each port's pins in one bank and each RXC on a
  PCLKT pin. ``scripts/pins/check_pins.py`` reported 153 pins and no fault on the
  same LPF.
* The crossing delays, utilisation and clock rates are from the first grade 8 place
  and route (``make pnr SPEED=8 SEED=1``) of the design without the flow table,
  register bus, statistics and lost-clock handling, and from one run of
  ``scripts/flow/crossing_report.py`` on its report. Grade 7 and the other seeds were
  not run for this document.
* The model-checking results are those of ``runs/murphi-models.md``.
* The SPI, MDIO and reset timings are derived from the clock rates and the
  RTL. They are simulated by the management unit tests (``make mgmt-test``) and the
  top-level scenarios, with a PHY register model answering on MDIO, not on a board.
  The PHY and microcontroller figures are ASSUMED, since no data sheet of either is
  part of the project.
* ``make doc-check``, part of CI, builds the documents with docutils and fails on any
  warning.
