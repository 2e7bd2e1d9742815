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
     - 25 MHz reference, feeds the PLL and mgmt_clk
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
on every byte after the SFD, the FCS included.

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
   * - SFD while the port's FIFO is closed or the core is not ready
     - discarded whole, counted in RX_DISCARDED
   * - a frame under way when the port leaves reset
     - ignored until the line is idle, not counted
   * - more than the receive FIFO can hold
     - ended with an FCS error and dropped, counted in RX_FCS_ERRORS
   * - cut by a lost receive clock
     - ended with an abort, its cells freed, counted in RX_ABORTS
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
     - The first frame to a station that has just sent one is unicast, not
       flooded.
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
     - Every transmit port is idle (TX_CTL low). A frame being sent is truncated,
       and frames already taken into the transmit FIFO are lost with it. Queued
       frames stay queued.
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
