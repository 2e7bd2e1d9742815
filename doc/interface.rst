Switch interface
================

The switch is seen from outside through twelve RGMII ports, an SPI slave with an
interrupt for the management microcontroller, an MDIO master with a shared PHY
reset, and a 25 MHz reference clock. Frames that enter a receive port are stored
whole, switched, and sent unchanged on their egress ports. The microcontroller
reaches the registers and both tables over SPI. Sizes, record formats, the
register map and the SPI and MDIO budgets are in the switch core specification, the
RGMII budgets in the RGMII timing note. This document says what can be observed and
what must be true of it.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 10 16 48

   * - Pin
     - Dir
     - Width
     - Standard
     - During reset
     - Function
   * - ref_clk
     - in
     - 1
     - LVCMOS25
     -
     - 25 MHz ±100 ppm reference, feeds the PLL and mgmt_clk
   * - rgmii_rxc
     - in
     - 12
     - LVCMOS25
     -
     - receive clock of port i in bit i, 125 MHz, delayed by the PHY
   * - rgmii_rx_ctl
     - in
     - 12
     - LVCMOS25
     - ignored
     - RX_DV on the rising edge, RX_DV xor RX_ER on the falling edge
   * - rgmii_rxd
     - in
     - 48
     - LVCMOS25
     - ignored
     - port i in bits 4i+3:4i, low nibble on the rising edge
   * - rgmii_txc
     - out
     - 12
     - LVCMOS25
     - running
     - 125 MHz transmit clock, edge aligned with the data, runs while the PLL is
       locked
   * - rgmii_tx_ctl
     - out
     - 12
     - LVCMOS25
     - low
     - TX_EN on the rising edge, TX_EN xor TX_ER on the falling edge
   * - rgmii_txd
     - out
     - 48
     - LVCMOS25
     - low
     - port i in bits 4i+3:4i, low nibble on the rising edge
   * - mdc
     - out
     - 1
     - LVCMOS25
     - low
     - MDIO clock, 2.5 MHz during a transaction, low otherwise
   * - mdio
     - inout
     - 1
     - LVCMOS25
     - high impedance
     - MDIO data, released for the PHY's read data, with a pull-up on the board
       (ASSUMED)
   * - phy_reset_n
     - out
     - 1
     - LVCMOS25
     - low
     - reset of all twelve PHYs
   * - spi_sck
     - in
     - 1
     - LVCMOS33
     - ignored
     - SPI clock, up to 3 MHz, mode 0
   * - spi_cs_n
     - in
     - 1
     - LVCMOS33
     - ignored
     - SPI chip select
   * - spi_mosi
     - in
     - 1
     - LVCMOS33
     - ignored
     - SPI data in
   * - spi_miso
     - out
     - 1
     - LVCMOS33
     - high impedance
     - SPI data out, high impedance while ``spi_cs_n`` is high
   * - irq_n
     - out
     - 1
     - LVCMOS33
     - high
     - interrupt, low while an enabled interrupt bit is set

"During reset" is the state while the management domain is in reset for the
management pins, and while the transmit domain is in reset for the transmit pins.

Frames
------

Receive
~~~~~~~

A receive port takes a frame that begins with a preamble and an SFD after the line
has been idle while the port was open. It checks the FCS and the length and passes
on every byte after the SFD, the FCS included. The preamble may be shortened to the
SFD alone, and one idle byte between frames is enough.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Frame at the receive pins
     - Outcome
   * - 64 to 2,000 bytes, good FCS, no RX_ER
     - switched on its decision
   * - shorter than 64 bytes, or ended by RX_ER with fewer than 64 bytes received
     - erased by the MAC, takes no cell, counted in RX_RUNTS
   * - 64 bytes or more with a bad FCS
     - stored and dropped (ACTION_BAD_FRAME), counted in RX_FCS_ERRORS
   * - RX_ER after 64 or more bytes
     - ended there, stored and dropped as an FCS error
   * - longer than 2,000 bytes
     - stored up to 2,004 bytes, dropped, counted in RX_LENGTH_ERRORS
   * - reaching a port that is held (lost or off-rate clock, its SOFT_RESET bit,
       the windows after a core reset)
     - discarded whole, not counted
   * - SFD while the port is out of reset but its FIFO is not yet open on both
       sides or the core is not ready
     - discarded whole, counted in RX_DISCARDED
   * - RX_ER before the SFD, or a preamble with no SFD
     - the carrier is skipped and not counted
   * - a frame under way when the port leaves reset
     - ignored until the line is idle, not counted
   * - more than the receive FIFO can hold
     - ended with an FCS error and dropped, counted in RX_FCS_ERRORS
   * - cut by a lost receive clock or another reset of its port, or whose receive
       clock stops less than 20 rx_clk cycles (160 ns) after the rising edge that
       samples its last byte (6 cycles for a frame of 84 bytes or more)
     - ended with an abort, its cells freed, counted in RX_ABORTS, or not counted
       when none of it had reached the core (always so for a frame cut before
       byte 64)
   * - from a disabled port
     - stored and dropped (ACTION_MASKED), not learned

Transmit
~~~~~~~~

A frame is sent with seven preamble bytes (0x55), the SFD (0xD5) and its bytes as
received, FCS included, followed by at least 12 idle bytes. A frame is sent only
after its last byte has been received and its decision taken. When a cell of the
frame holds an uncorrectable ECC word, TX_ER is asserted with every byte of that
beat, so the partner drops the frame. When the next beat of a frame is missing
(only after a transmit FIFO reset on the core side), one byte goes out with TX_ER,
the frame ends there and its remaining beats are read and dropped.

Frames from one ingress port to one egress port at one priority leave in the order
they arrived. Between priorities of one egress port the higher priority is served
first whenever both have a frame queued at a frame boundary. The order of frames
from different ingress ports to one egress port at one priority is the order of
their decisions.

Registers
---------

The register map is the one in the switch core specification. Every access is one
SPI transfer, and transfers are served one at a time in the order they are framed
by ``spi_cs_n``.

* A read of a management register returns its value at the end of the address
  phase.
* A write takes effect before the next transfer's address phase ends.
* A core access while the core is in reset or initialising is answered not ready at
  once. A read then returns zero, a write has no effect, and the next transfer's
  status byte has bit 0 set.
* A core access that is not acknowledged within the bridge's timeout ends with the
  timeout status, bit 1 of the next status byte, and raises IRQ_STATUS bit 3.
* A write to MDIO_COMMAND while a transaction is under way is discarded.

Where requests meet
-------------------

We list below the requests that can meet on one address or resource, with their
outcome. "From the pins" gives what a testbench can check without looking inside. A
frame's learn, lookup and counter increments happen within 2 µs of its last byte at
the receive pins, and a register write has taken effect within 2 µs of its last data
bit, so those two events are ordered from the pins whenever they lie more than 2 µs
apart, and their order is free otherwise.

.. list-table::
   :header-rows: 1
   :widths: 24 42 34

   * - Requests
     - Outcome
     - From the pins
   * - learning and a register write to one address-table entry
     - Both pass through the table's one read-modify-write pipeline, a learn ahead
       of a register command that enters in the same cycle. Each sees the result
       of the one before it. The entry ends as the later one left it, except that
       a learn never changes a static entry. There is at most one entry
       for a key.
     - The order is free within 2 µs. A later AT_COMMAND lookup finds exactly one
       entry, with the port of the later request.
   * - a flow insert and a lookup of the same key
     - An entry is written in one cycle, all 90 bits at once, so a lookup sees
       either the old contents of the slot or the new ones, not a mix. A delete
       behaves the same way.
     - A frame of that flow ending more than 2 µs after the insert's last data bit
       gets the new action, and one ending more than 2 µs before it the old one.
       Between, either.
   * - a counter read and its increment
     - The register read is one step of the statistics read-modify-write pipeline.
       It returns every increment that entered the pipeline before it and none
       after. No increment is lost.
     - The value lies between the counts at the end of the address phase and at
       the start of the data phase. Successive reads do not go down (modulo 2^32).
   * - two egress reads of one cell
     - Each read increments the cell's read count through the forwarding. The cell
       is freed once, by the read that brings the count to the frame's
       ``destination_count``, whatever the order of the ports.
     - The order in which the destination ports send the frame is free. FREE_CELLS
       returns to 1,536 when the traffic stops.
   * - an abort and a free in one slot
     - The aborted frame keeps its cells until its decision, and the chain walk
       then returns them one per slot. The walk frees in the second cycle of a slot
       and the egress side in the first, so both cells return to the free list,
       none of them twice, and their order does not matter. An abort for a port
       with no frame in progress frees nothing.
     - FREE_CELLS rises by the sum of both. No other port's frame is lost.
   * - an allocation and a free in one slot with the free list empty
     - The allocation sees the free list as it was at the start of the slot, so
       the cell is cut. The freed cell is available from the next slot.
     - The frame is counted in DROP_CUT.
   * - a register access and a core reset
     - An access acknowledged before the reset is complete. An access accepted but
       not acknowledged when the reset begins ends with the not-ready or timeout
       status, and its write may or may not have taken effect, but the reset then
       clears its target. An access during the reset or the initialisation that
       follows is answered not ready at once. The core takes only a request that
       it has seen low since its reset ended.
     - After the reset, every core register reads its reset value and both tables
       are empty, whatever the access was.
   * - a register access and a management reset
     - The SPI transfer under way is abandoned. A core access that the core had
       accepted completes on the core side with the address and data it copied,
       and its answer is lost.
     - A transfer whose CS_N falls in the first management clock cycle after the
       reset is ignored (MISO stays released). The next transfer framed after that
       is served normally.
   * - two learns into one set in consecutive slots
     - The second sees the first's way taken and uses another way, the other set
       or the stash.
     - Both stations are found by AT_COMMAND lookups.
   * - an aging write after a refresh of one entry
     - The sweep's write sees the refresh and leaves the entry, clearing only its
       age bit.
     - A station that sent a good frame since the previous visit of its set is
       not removed.
   * - a learn and the next frame's lookup of that station
     - The lookup sees the entry that the learn wrote, even in the next slot.
     - A frame to that station whose last byte comes more than 2 µs after the
       station's frame is unicast, not flooded. Within 2 µs it may be flooded.
   * - one source on two ports in consecutive slots
     - One entry, with the port of the later frame.
     - Exactly one entry for the key.
   * - a port settings write and frames in flight
     - A frame's decision uses the settings of the cycle in which it is taken.
     - The order is free within 2 µs.
   * - two frame ends for one queue in consecutive slots
     - The frames are linked in decision order.
     - They leave in that order.
   * - a write of 1 to an IRQ_STATUS bit and a new event for it in one cycle
     - The event wins and the bit stays set.
     - ``irq_n`` stays low if the bit is enabled.
   * - cells of one port back to back in the parse engine
     - The second cell's context comes through the forwarding from the first, as
       if the cells were parsed one after the other.
     - The parse result equals that of the same frame with idle slots between its
       cells.

Two ports cannot compete for one free cell or one frame number in a cycle,
because one cell enters the buffer per slot and one frame ends per slot.

Resets
------

The specification gives what a reset of each domain alone does. Seen from the pins:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - During the reset
     - First cycle after it ends
   * - rx port i
     - Port i takes no frame. A frame it was receiving is aborted and freed. Every
       other port carries on without loss.
     - A frame that is already under way is discarded whole. The first frame
       whose preamble starts after the port opened is taken.
   * - tx
     - Every transmit port is idle (TX_CTL low). A frame being sent is truncated
       on a tx_clk edge nine to eleven cycles after the management clock edge at
       which SOFT_RESET changes, and
       frames already taken into the transmit FIFO are lost with it. Queued
       frames stay queued. TX_FRAMES, TX_OCTETS and TX_ERRORS count exactly what
       the pins carried, a frame that lost only its last byte in TX_ERRORS.
     - The next queued frame of each port starts at a frame boundary. The lost
       frames' remaining cells were read and freed, so none of them is sent
       again.
   * - core
     - Every port discards received frames. Transmit ports end a frame in progress
       with TX_ER and then stay idle. Core accesses are answered not ready.
     - Core accesses are answered not ready until ``core_ready`` is set. The
       first frame taken is one whose preamble starts after the receive ports
       opened.
   * - mgmt
     - MISO is high impedance, ``irq_n`` is high, ``mdc`` is low and
       ``phy_reset_n`` is low. The core and transmit domains are held in reset, so
       every port is idle.
     - A transfer under way is ignored until ``spi_cs_n`` rises. The next transfer
       is served, and core addresses answer not ready until the core is ready.

Bring-up
--------

The management microcontroller takes the switch from configuration to traffic over
SPI alone. We hold every receive port with SOFT_RESET while the PHYs, the port
settings, the flow entries and the interrupt are set up, and let the ports go last,
so that no frame is switched on reset settings. Registers are named as in the
register map of the switch core specification.

Steps
~~~~~

#. **Management reset and PLL lock.** The management domain leaves reset 1,024
   reference cycles (41 µs) after configuration, as "Resets" of the switch core
   specification gives. Until then MISO is high impedance
   and every transfer is ignored, so the microcontroller starts no transfer earlier.
   It then reads STATUS until bit 0 (PLL locked) is set. Bits 31:4 read zero
   whenever the management domain answers. PLL locked is set once the PLL's lock
   output has held for 256 management clock cycles (10.2 µs).

#. **Identity.** DEVICE_ID bits 31:16 read 0x5357 and bits 15:8 the number of
   ports, 12. Bits 7:0 hold the revision of the image, which the microcontroller
   records rather than checks.

#. **Receive ports held.** SOFT_RESET reads 0 after power-up, so no domain waits
   for a release. The microcontroller writes 0x0FFF0000 to hold all twelve receive
   ports (bits 27:16) until step 9. A held port takes no frame. After a core reset
   no port opens earlier than two rate windows (105 µs) after that reset ends, and
   the core reset ends as PLL locked is set. At 3 MHz the rest of one STATUS read,
   a second STATUS read, the DEVICE_ID read and this write take at most about 76 µs
   after PLL locked is set, so the write is in time when it follows step 2
   directly.

#. **Core initialised.** The microcontroller reads STATUS until bit 1 (core ready)
   is set. The core fills its free lists and clears its tables in about 1,538 core
   cycles (19.7 µs) after its reset ends, so bit 1 follows bit 0 by about 20 µs.
   Until then every access from 0x1000 up is answered not ready. A read returns
   zero, a write has no effect, and the next transfer's status byte has bit 0 set
   (STATUS bit 2 likewise). Once the core is ready FREE_CELLS reads 1,536,
   FREE_FRAMES 1,024 and SHARED_FREE 1,152.

#. **PHYs over MDIO.** The PHYs leave reset with the management domain. A PHY that
   needs a longer reset pulse than those 41 µs is held with PHY_CONTROL bit 0
   (``phy_reset_n`` low), which is cleared again before the set-up. Each PHY then
   takes the register writes listed in the specification's "MDIO and the PHY
   set-up", one MDIO transaction each, at the PHY address equal to its port number
   (ASSUMED there). A write of MDIO_COMMAND starts a transaction, with bit 26 set
   for a read, the PHY address in bits 25:21, the PHY register in bits 20:16 and the
   write data in bits 15:0. A transaction takes 64 MDC periods (25.6 µs). The
   microcontroller then reads MDIO_COMMAND until bit 31 (busy) is clear and takes a
   read's data from bits 15:0. A write of MDIO_COMMAND while bit 31 is set is
   discarded, so the poll cannot be left out. Until a PHY has linked at 1000 Mb/s
   its port has no 125 MHz receive clock and reads lost or off rate in
   PORT_CLOCK_STATUS.

#. **Port settings.** The microcontroller writes PORT_CONTROL, PORT_FORWARD_MASK
   and PORT_PCP_MAP of the ports whose reset values do not fit, and clears the
   enable bit of a port that must not switch. It writes SWITCH_CONFIG and
   AGING_TIME only to change the queue limit factor (1) or the aging time (300 s).
   It then reads PORT_CLOCK_STATUS until bits i and 16 + i are clear for every port
   i whose PHY has linked. Bit i clears at the first clock edge. Bit 16 + i clears at
   the end of the first rate window within the rate, at most two windows (105 µs)
   after the clock starts.

#. **Flow entries.** For each entry the microcontroller writes FT_KEY_L4,
   FT_KEY_TYPE, FT_KEY_PORT and FT_ACTION, then FT_COMMAND with operation 2 (insert).
   The VID of the key is the VID the frame is switched on, which for an untagged or
   priority-tagged frame is the ingress port's ``default_vid``. That is why the port
   settings come first. The write of FT_COMMAND is acknowledged only after the
   command has run (within 64 core cycles), so FT_RESULT is read in the next
   transfer. FLOW_COUNT gives the number of entries.

   A drop is stored as bit 1 of FT_ACTION with a mask of zero in 27:16, and a write
   of bit 0 is stored the same way. Such an entry counts its frames in DROP_FLOW,
   including an entry written with bit 1 and a zero mask, which earlier images
   counted in DROP_MASKED. For frames inside a GRE tunnel, FT_KEY_TYPE has bit 24
   set, the GRE protocol type in 23:8 and 47 in 7:0, and FT_KEY_L4 holds the GRE key,
   zero for a header without K. Such an entry matches only tunnel frames, and an
   entry with bit 24 clear matches only frames that are not recognised as GRE, so
   entries written for protocol 47 by earlier images must be rewritten per protocol
   type and key.

#. **Interrupt.** Every PORT_CLOCK_STATUS change since the core left reset, such as
   a PHY linking in step 5, has set IRQ_STATUS bit 1. The microcontroller writes
   0x1F to IRQ_STATUS, reads it back as 0 and then writes IRQ_ENABLE, 0x1F for all
   five sources. ``irq_n`` must then be high.

#. **Receive ports let go.** The microcontroller writes 0 to SOFT_RESET. A port
   whose clock has been within the rate for two whole windows opens at once and
   takes the first frame whose preamble starts after it opened. A port whose clock
   came later opens after its second consecutive window within the rate. No register
   shows the hold itself, only its clock causes in PORT_CLOCK_STATUS.

The polls and their bounds:

.. list-table::
   :header-rows: 1
   :widths: 8 20 36 36

   * - Step
     - Register
     - Read until
     - Bound
   * - 1
     - STATUS
     - bit 0 set, bits 31:4 clear
     - 10.2 µs after the PLL's lock output rises, and not before 41 µs after
       configuration
   * - 4
     - STATUS
     - bit 1 set
     - about 20 µs after bit 0 (1,538 core cycles)
   * - 5
     - MDIO_COMMAND
     - bit 31 clear
     - 25.6 µs after the write that started the transaction
   * - 6
     - PORT_CLOCK_STATUS
     - bits i and 16 + i clear for every linked port i
     - 105 µs after the port's clock starts
   * - 7
     - FT_RESULT
     - one read after each FT_COMMAND
     - the command is complete when its write is acknowledged
   * - 8
     - IRQ_STATUS
     - 0 after the clear
     - at once

Every transfer also shows PLL locked (bit 7) and core ready (bit 6) in the status
byte that MISO returns during the command byte. Bits 1 and 0 of that byte report a
timeout or a not-ready answer of the previous access, which the microcontroller then
repeats.

Flow table commands
~~~~~~~~~~~~~~~~~~~

Each command leaves its outcome in FT_RESULT, with the slot of the key or of the read
in bits 28:16.

.. list-table::
   :header-rows: 1
   :widths: 20 26 20 34

   * - FT_COMMAND operation
     - FT_RESULT bit 0
     - FT_RESULT bit 1
     - Other registers loaded
   * - 1, lookup
     - key found
     - 0
     - FT_ACTION, bit 31 set when found
   * - 2, insert
     - key was present, its action replaced
     - insert refused
     -
   * - 3, delete
     - key found and removed
     - 0
     -
   * - 4, read slot (bits 28:16)
     - entry valid
     - 0
     - FT_KEY_L4, FT_KEY_TYPE, FT_KEY_PORT, FT_ACTION

An insert is refused when both candidate sets and the eight stash entries are full.
A refused insert leaves the table as it was and sets FT_RESULT bit 1 and IRQ_STATUS
bit 4, which pulls ``irq_n`` low once enabled.

Interrupts
~~~~~~~~~~

``irq_n`` is low while a bit of IRQ_STATUS is set that is also set in IRQ_ENABLE.
The handler reads IRQ_STATUS and writes the bits it read back to clear them, and only
then reads the register behind each bit. An event after the clear sets its bit again
and pulls ``irq_n`` low again, so no change is missed. An event in the same cycle as
the clear wins.

.. list-table::
   :header-rows: 1
   :widths: 6 22 22 50

   * - Bit
     - Event
     - Register read
     - Action
   * - 0
     - PLL lock lost
     - STATUS
     - The core and transmit domains were reset, so tables, counters and port
       settings are lost. The PHYs keep their set-up. The microcontroller holds the
       receive ports again (step 3) and repeats steps 4 and 6 to 9.
   * - 1
     - PORT_CLOCK_STATUS changed
     - PORT_CLOCK_STATUS
     - See the lost receive clock below.
   * - 2
     - learn refused
     - LEARN_REFUSED
     - None is needed. Frames to a station that could not be learned are flooded.
   * - 3
     - core access timed out
     - STATUS
     - The previous core access read zero, or its write may not have taken effect.
       It is repeated once STATUS shows the core ready again.
   * - 4
     - flow insert refused
     - FT_RESULT
     - As in step 7.

Lost receive clock
~~~~~~~~~~~~~~~~~~

A pulled cable or a PHY that loses its link stops the port's receive clock. The
switch handles that by itself, as "Lost receive clock" of the specification gives:

* After 78 core cycles (1 µs) without a clock edge the port is lost. PORT_CLOCK_STATUS
  bit i is set, and ``irq_n`` falls a few management clock cycles later when IRQ_ENABLE
  bit 1 is set.
* The port's receive domain and FIFO are held in reset. A frame in progress is ended
  with an abort, its cells are freed and it is counted in RX_ABORTS, or not counted
  when none of it had reached the core (always so before byte 64). A frame whose
  clock stopped less than 20 rx_clk cycles (160 ns) after its last byte is in
  progress too (6 cycles for a frame of 84 bytes or more). No other port loses a
  frame.
* At the end of the rate window bit 16 + i is set as well, because a stopped clock is
  off rate too.
* When the clock returns, bit i clears at its first edge and bit 16 + i at the end of
  the first window within the rate. The port opens after two consecutive windows
  within the rate without a loss, 105 µs to 157 µs after the clock returned, with no
  register write.

Every change of either bit sets IRQ_STATUS bit 1, so a cable pulled for longer than a
window and put back gives up to four interrupts. A PHY that links at 100 Mb/s gives a
25 MHz clock, which sets bit 16 + i alone and holds the port until the clock is back
at 125 MHz.

The microcontroller need not act. It may read RX_ABORTS of the port. It may hold the
port with its SOFT_RESET bit while it repeats the PHY set-up of step 5, and let it go
as in step 9. It may also delete the stations learned on the port with AT_COMMAND,
because the address table keeps them until aging removes them.

Restarts
~~~~~~~~

A core soft reset clears the tables, counters and port settings. The microcontroller
writes 0x0FFF0001 and then 0x0FFF0000 to SOFT_RESET, so the receive ports stay held,
and resumes at step 4. A management soft reset (SOFT_RESET bit 31) also resets the
PHYs and clears SOFT_RESET, and the sequence starts again at step 1.

In the testbench
~~~~~~~~~~~~~~~~

Time zero of the testbench stands for the end of configuration, and the first
transfer starts at 50 µs. Only PHYs 0 and 11 are set up over MDIO, to keep the case
within its CI time. The PHY model has no link state, so the testbench starts port 11's
receive clock when its set-up ends, and the other receive clocks run from power-up.
The scenario writes the port settings of three ports and keeps SWITCH_CONFIG,
AGING_TIME and every PORT_PCP_MAP at their reset values. It stops the receive clock
of one port for 60 µs in the middle of a frame. PHY_CONTROL, FT_COMMAND operations
other than insert, a refused insert, interrupt bits 0, 2, 3 and 4, the optional
actions after a lost clock and the restarts are not exercised by it.

The ``bring_up`` scenario of the top-level testbench follows this section step by
step, so the two are changed together.

Observation points
------------------

The testbench checks these records and counts inside the design against the
reference model, besides the pins.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Signal
     - Where
     - Meaning
   * - ``result_valid``, ``result``
     - parse engine
     - parse result, one per last cell
   * - ``decision_valid``, ``decision``
     - forwarding
     - forwarding decision, one per parse result
   * - ``frame_event_valid``, ``frame_event``
     - switch_core
     - frame event, one per frame end
   * - ``free_cell_count`` [10:0]
     - buffer_manager
     - cells on the free list
   * - ``port_cell_count`` [11:0][10:0]
     - buffer_manager
     - cells charged to each ingress port
   * - ``shared_free_count`` [10:0]
     - buffer_manager
     - free cells of the shared pool
   * - ``free_frame_count`` [10:0]
     - egress_queues
     - free frame numbers
   * - ``allocate``, ``in_port``
     - buffer_manager
     - a cell taken from the free list, charged to its ingress port
   * - ``cut_now``
     - buffer_manager
     - a cell with bytes that found no room and was not stored
   * - ``free_push``, ``free_push_port``
     - buffer_manager
     - a cell returned to the free list, and the port it was charged to
   * - ``pick_valid``, ``pick_port``, ``pick_new``
     - egress_scheduler
     - a cell picked for a transmit port, the first of its frame when
       ``pick_new`` is set
   * - ``enqueue_valid``, ``frame_next``
     - buffer_manager
     - a frame number taken by a queued frame
   * - ``frame_release_valid``, ``frame_release``
     - egress_queues
     - a frame number returned after the last copy was read

At quiescence the testbench expects 1,536 free cells, 1,024 free frame numbers,
1,152 free shared cells and no cell charged to any port.
