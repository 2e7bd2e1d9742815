Design review
=============

The plan of the switch core was checked before design work by working concrete cases
through it (rates, buffer depths, clock crossings, resources and pins) and
recomputing its budgets. Every finding below comes with the case that fails, and the
architecture carries the fix. Rows (a) to (d) come from a second reading of the
plan.

The last column names the test or run that covers each row and its state. A
top-level scenario runs in ``make tb-ci`` and a unit test in the unit's own ``make``
target. "Passed" means passed in the last run of that target (seed 1) on the RTL of
commit 0029f7e, with every unit built, unless the row names another run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A core reset alone clears the read pointer of a receive FIFO while the write
       side keeps its own, so words already forwarded are replayed. A transmit
       reset alone makes the core see negative room. A lost clock clears the read
       side two cycles before the write side.
     - serious
     - Each asynchronous FIFO is reset as a whole from either side, each side stays
       closed until both have left reset, and the discarded contents are
       accounted. The clock-activity toggle runs outside the port reset.
     - ``reset_rx_port_alone``, ``reset_tx_alone`` and ``reset_core_alone``,
       passed: each soft reset alone in mid-traffic (all twelve ports mid-frame at
       the core reset), with the model checking that no frame outside the reset
       port is duplicated, stale or lost. After a receive port release the next
       frame's first byte reaches the MAC in its first cycle, asserted by cycle
       count. No beat can be written in the first core cycle after a transmit
       FIFO's write side leaves reset, because tx_open comes from a synchronizer
       that the same reset clears. The testbench asserts at every release of every
       port that tx_open and the write are low in that cycle (commit 0a51081). The
       pulled-cable scenarios cover the lost-clock case.
   * - R2
     - During a PLL unlock the core never acknowledges a read, so SPI shifts out
       stale data, and a request still high when the core leaves reset is taken
       during initialisation.
     - serious
     - Core-ready flag with an immediate not-ready answer, a timeout, address and
       data copied on acceptance, and a request accepted only after it was seen
       low.
     - ``spi_during_core_reset``, ``spi_during_pll_unlock`` and
       ``mgmt_reset_mid_table_write``, passed. In the last two an SPI request
       reaches the bridge in the first management clock cycle after the core
       reset ends, and CS_N falls in the first cycle after the management reset
       ends, each asserted by cycle count. After a core soft reset ended by an SPI
       write, ``core_reset_spi_release`` places the earliest possible read (210
       management cycles after the write, because that write still holds the bus
       when the core leaves reset) and checks its not-ready answer.
       ``core_access_timeout`` stops core_clk under an accepted access and checks
       the timeout status and IRQ_N (both commit 0a51081). The management unit test
       (``make mgmt-test``) also holds a request high across a core reset and
       checks that it is not taken, and resets the management domain in the
       middle of a core write.
   * - R3
     - A 1,518-byte broadcast goes from port 0 to eleven idle ports. Decrements of
       one read count two cycles apart read stale values, the count never reaches
       zero and all 24 cells leak. Forty-eight such frames empty the pool.
     - serious
     - Every free cell holds a read count of zero, because the last read writes it
       back as zero, and each read increments it with youngest-match forwarding.
       The number of destinations travels in the descriptor.
     - ``broadcast_read_count``, passed. Murphi read-count pipeline
       (``make model``), no error, and without forwarding it gives the
       counterexample kept as ``murphi_read_count_back_to_back``, which the
       buffer unit test replays and which fails there with the forwarding taken
       out (``make buffer-mutants``).
   * - R4
     - One hash into 1,024 four-way sets refuses the first key at about 700
       inserts and about 800 of 4,096 keys in all.
     - serious
     - Two hash functions, insertion into the less loaded set, a stash of 8.
       8,192 slots for the address table and 6,144 for the flow table.
     - ``table_fill 2000``, the model program behind ``make table-fill``, run
       once with no key refused in 2,000 fills of either table. Address table unit
       test ``fill`` (``make fwd-test``), 4,096 stations learned with none refused,
       passed. Flow table unit test ``fill`` (``make flow-test``), 4,096 keys with
       none refused and every slot equal to the model, passed. ``flow_fill``, the
       same fill through SPI at the top level (``make tb-full``, 403 ms simulated),
       passed with no model error on the tree of commit 31e28c3, RTL of b8a4502.
   * - R5
     - Ten ports send line-rate 1,518-byte frames to port 0 and take every cell
       it frees, so port 7's frames to idle port 5 are cut ten times in eleven.
     - serious
     - Every cell is charged to its ingress port, taken from the shared pool and
       then from the port's own 32 cells, and a frame is cut only when both are
       used up.
     - ``incast_protected``, passed.
   * - R6
     - Descriptor FIFOs in LUT RAM hold 39 frames per queue, so two ports sending
       64-byte frames to a third lose half of them with 1,490 cells free.
     - serious
     - Queues are linked lists of frame numbers in block RAM, 1,024 frame numbers
       with a descriptor table and a free list.
     - ``single_queue_incast``, passed.
   * - R7
     - A 1-byte fragment after every good 65-byte frame on all ports needs 42.45 M
       cells/s against 39.06 M slots/s.
     - serious
     - The receive MAC publishes its write pointer only after byte 64 and erases
       shorter frames.
     - ``fragments_all_ports``, passed.
   * - R8
     - At 3 MHz the first data bit of a read is due before a core read can return
       through both synchronizers.
     - minor
     - Reads carry one dummy byte, 2.67 µs at 3 MHz.
     - ``spi_back_to_back_reads``, passed, and the management unit test of
       back-to-back reads at 3 MHz against a core answering at the slowest the
       specification allows.
   * - R9
     - The segmenter's 24 cell buffers fit only in LUT RAM or registers, about
       6,100 LUTs against an estimate of 2,500.
     - minor
     - The cell buffers are now eight DP16KD lanes shared by the twelve ports in a
       rotating write schedule, which brings the estimate to 4,500 LUTs and the
       total to 57,300 (69 %). The grade 7 margin is judged on the full place and
       route.
     - Synthesis of the segmenter and arbiter alone: 4,367 LUT4, 5,856 flip-flops
       and 8 DP16KD, against 2,602 LUT4 and 768 LUT RAMs before. The whole image
       packs into 58,878 logic cells (70 %) and 171 DP16KD
       (``runs/pnr-table-congestion.md``).
   * - R10
     - With IPv6 addresses folded to 32 bits, two unrelated flows share a key and
       a drop entry for one drops the other.
     - serious
     - The flow key is the 72-bit service tuple without addresses, matched on every
       bit. Address matching is a stated limit.
     - ``flow_one_bit``, passed, and the flow table unit tests ``fields`` and
       ``stash_neighbours`` (one-bit neighbours of every key bit, in the sets and
       in the stash), passed.
   * - R11
     - Port 5 streams alone. The FIFO's write pointer moves several cycles after
       the pick, so the scheduler picks port 5 again in the next slots and writes
       six cells into four places.
     - serious
     - A credit per transmit FIFO cell, taken at the pick. A named receive cell
       leaves its port's eligibility at once.
     - ``stream_alone``, passed, with the transmit FIFO level checked never above
       four cells. ``catch_tx_fifo_level`` shows that check firing on a planted
       fault.
   * - R12
     - Ports 0 to 3 congest ports 8 and 9 and fill the pool, so port 10's frame to
       port 8 holds its reservation and its long frames to idle port 11 are cut.
     - serious
     - A dynamic threshold lets the queues of one egress port hold at most factor x
       free shared cells (factor 1 by default).
     - ``congestion_threshold``, passed.
   * - R13
     - A priority-tagged host and an untagged host on one VLAN are learned under
       different VIDs, so their unicast floods for ever.
     - serious
     - Untagged and VID 0 frames take the port's default VID. Double-tagged frames
       use the outer VID.
     - ``priority_tagged_hosts``, passed.
   * - R14
     - Four frames to one idle port in consecutive slots: four counter
       read-modify-writes two cycles apart lose two increments.
     - serious
     - Every read-modify-write on block RAM, statistics included, uses
       youngest-match forwarding.
     - ``counters_back_to_back``, passed, with every counter of the ports read
       over SPI and checked against the model, and the statistics unit test
       ``back_to_back`` (``make stats-test``), passed. CI reads every counter in
       ``smoke`` and the switch counters in the other scenarios.
   * - R15
     - Two new stations hash to one set with one free way and end in consecutive
       slots, so both take the same way and one is lost. An aging write over a
       refresh deletes an active entry.
     - minor
     - Learning, aging and register writes share one read-modify-write pipeline
       with forwarding.
     - ``learn_same_set``, passed. Address table unit tests ``same_set``,
       ``aging`` (refreshes just before the sweep's visit) and ``moves``
       (``make fwd-test``), passed, with ``learn_write`` (a learn and a register
       write to one key from four cycles apart to the same cycle).
   * - R16
     - Untagged IPv6 with 136 bytes of extension headers puts UDP at byte 190 and
       its destination port outside the window with no flag set.
     - minor
     - A frame whose L4 port pair is not wholly inside the window gets
       FLAG_L4_OUTSIDE.
     - ``ipv6_window_edge``, passed.
   * - R17
     - A sender at +100 ppm into a switch at -100 ppm gains 294 frames/s on a
       one-to-one line-rate flow, and the queue limit drops frames after a while.
     - minor
     - None in the design, because the gain is inherent. The specification
       derives the onset (0.981 s at factor 1, with 574 cells queued), and the
       model predicts it by stepping the flow through its buffer accounting
       (``make onset-table``, commit 651fe50).
     - ``clock_offset_onset`` (``make tb-full``): the same flow with the reference
       0.8 % slow. Passed on the tree of commit 0b56ef3, seed 1, with the first
       refusal at frame 35,606 of the flow against 35,590 to 35,662 predicted,
       24.23 ms after the start of traffic, and no model error over 38,002
       frames. The planted ``onset_factor`` was caught. The onset at ±100 ppm
       itself is predicted only, since a run to 0.98 s would take about ten
       hours.
   * - R18
     - A PHY linked at 100 Mb/s gives a 25 MHz receive clock and every frame fails.
       A PHY that stops its receive clock in low-power idle trips the lost-clock
       check on every idle.
     - minor
     - The PHYs advertise 1000BASE-T full duplex only with the receive clock
       kept running (registers in the specification), and the clock monitor holds
       off a port that is not at 125 MHz.
     - ``clock_25mhz``, passed: one port at 25 MHz for the whole run is held off
       and reported in PORT_CLOCK_STATUS, and no other port loses a frame.
       ``phy_setup`` writes the PHY registers of the specification over MDIO and
       checks them in the testbench's PHY models.
   * - \(a)
     - The runt rule makes the published receive write pointer jump by 16 words,
       and its Gray code changes in several bits at once, so the core can sample
       a count of words never written.
     - serious
     - The published pointer advances by at most one word per rx_clk cycle toward
       the committed pointer.
     - ``fragments_all_ports`` and ``mixed_errors`` (runts), passed, with the
       receive FIFO's simulation check on the published Gray pointer compiled
       in.
   * - \(b)
     - Congested queues of 64-byte frames stay under the cell limit but take all
       1,024 frame numbers, and frames between idle ports are dropped.
     - serious
     - The dynamic threshold also applies to frame numbers, so the queues of one
       egress port may hold at most factor x free frame numbers frames.
     - ``frame_numbers_shared`` (twelve congested queues at factor 8, frames from
       port 0 to idle port 3 must all pass), passed. With the frame limit taken out
       of a copy of the buffer manager it failed with 2,573 model errors.
       ``frame_number_threshold`` and the buffer unit test of the frame limit
       (``make buffer-test``), passed.
   * - \(c)
     - A transmit FIFO reset loses the credits of cells picked but not yet
       written, so the port reopens with fewer than four credits and can end with
       none.
     - serious
     - The scheduler holds the port's credit count at four while ``tx_open`` is
       low, so a reset returns every credit.
     - Buffer unit test "transmit FIFO closed in mid-frame" and random closes
       (``make buffer-test``), passed, and its planted fault that charges a
       credit after a close is caught. ``reset_tx_alone``, passed, after the
       scheduler was changed to start no frame while the FIFO is closed (commit
       0029f7e; before it, frames queued during the reset were read and lost).
   * - \(d)
     - A known unicast destination outside the ingress port's forward mask is
       still forwarded, breaking port isolation.
     - serious
     - The unicast destination is ANDed with the ingress port's ``forward_mask``.
       A frame left with no destination is dropped and counted (ACTION_MASKED).
     - ``masked_unicast``, passed.

Later changes
-------------

Three changes to the architecture were reviewed the same way after the first
design work, on the specification text alone: the segmenter's cell buffers in
eight block RAM lanes, the address table's forwarding into the fabric registers
with one comparator bank for both keys (rows (e) to (k)), and the flow table's
two-cycle reads from one memory per way (rows (l) to (p)).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - \(e)
     - The register bus text said that every frame entering after an address
       table command sees its result, but the command waits for a slot that no
       frame uses. A delete of X followed by frames to X in 24 of 25 slots lets
       those frames hit X.
     - moderate
     - The specification now states that frames issued before the command's slot
       come first. The interface leaves the order free within 2 µs, as before.
     - Address unit test ``learn_write`` with its planted fault
       ``command_ahead_of_frame``, passed and caught.
   * - \(f)
     - If the destination patch replaced only the match bits, a station that slot
       s - 2 moves to another port would still be looked up on its old port in
       slot s.
     - serious if built so
     - The patched lookup takes the port from the set that slot s - 2 wrote, as
       the RTL does; the specification now says so.
     - Address unit test ``moves``, passed, with ``recent_patch_ignores_write``
       caught.
   * - \(g)
     - An aging visit that read its set through the destination read would miss
       a refresh in slot s - 2 and remove a live station.
     - serious if built so
     - Visits and commands read and write through the source sets, which take
       the sets of slots s - 2 and s - 4; now stated.
     - Address unit test ``aging``, passed.
   * - \(h)
     - An aging visit that starts in the cycle a command comes takes the free
       slot, so the command can wait 25 slots, and the stated bound of 56 cycles
       is 58.
     - minor
     - Bound corrected to 58 cycles, still within the 64 the register bus allows.
     - ``busy_slots`` measures 56 cycles without a visit, and
       ``command_visit_wait`` 56 cycles with a visit starting in the cycle the
       command comes, so the visit adds no slot. Both passed, with
       ``visit_ahead_of_command`` caught.
   * - \(i)
     - The lane rule was not written down: which port owns lane L in cycle t,
       which lane word k of a cell takes, and what a port with no word does at its
       turn.
     - minor
     - Stated in "Buffers and FIFOs" as the RTL builds it.
     - Segmenter unit tests ``alignments`` and ``back_to_back``, passed.
   * - \(j)
     - A lost clock can meet a word that waits for lane 0 in the parking
       register, and the text did not say which cell it belongs to.
     - minor
     - The abort cell waits until the parked word is written and takes its
       buffer; now stated.
     - Segmenter unit test ``aborts``, passed, and the top-level pulled-cable
       scenarios, passed. Whether a close in the last cycle before
       ``rx_abort`` is handled is open (README known issues).
   * - \(k)
     - The text derived the four cell buffers from 64-byte cells only. A 65-byte
       frame completes two cells 32 ns apart, and the second can wait 24 slots.
     - minor
     - Derivation added: at most three buffers are in use.
     - Segmenter unit test ``line_rate_65``, passed.
   * - \(l)
     - With a lookup taking two consecutive read cycles and a command issued only
       after three cycles without a lookup, lookups three cycles apart leave single
       free read cycles that no command can use. Within the frame-end bound a
       command could wait 80 cycles (86 for a read slot), past the 64 of the
       register bus.
     - serious
     - A waiting command takes a single free read cycle and postpones the lookup
       that would read in the next one, and that lookup skips the last result
       register, so the latency stays fixed at 9. The specification derives
       answers by c + 57 and c + 63.
     - Flow unit test ``interleave_bound`` (slowest answers 54 and 56 cycles),
       passed, with ``command_beats_lookup`` and ``postponed_not_skipped``
       caught. ``command_worst_wait`` builds the longest wait the bound allows
       and answers after 56 and 62 cycles, passed. ``interleave``, whose lookups
       exceed the frame-end bound, fails (README known issues).
   * - \(m)
     - The flow table paragraph of the working text and the register bus paragraph
       disagreed on the command bound and on the slot parity.
     - moderate
     - Both paragraphs now state the same bound and rule; lookups may come at any
       phase.
     - Text only.
   * - \(n)
     - The interface document still said that a flow entry is written as 108 bits.
     - minor
     - Corrected to 90 bits, written in one cycle.
     - Text only.
   * - \(o)
     - The text did not say how a lookup given after ``command_valid`` but read
       before the command's issue sees its result, for example an insert that will
       be refused.
     - moderate (vague)
     - Such a lookup answers from its own reads as the command will leave the
       table (present unless the insert is refused, absent after a delete); now
       stated.
     - Flow unit tests ``back_to_back`` (84 such lookups) and
       ``command_worst_wait``, passed, with ``ahead_answers_table``,
       ``ahead_ignores_refusal`` and ``arrival_lookup_waits`` caught.
   * - \(p)
     - The text did not state whether abort cells count toward the bound of 24
       frame ends in 25 slots, which both command bounds use.
     - minor (vague)
     - None in this change. Every parse result, aborts included, is a lookup, so
       the bound must hold for all of them; that is not derived.
     - Not covered.

Later changes were checked for the hazards below while they were made, from their
timing and the specification, without a separate review of the text: the segmenter's group
and landing registers, the flow table's read slot without a multiplexer, the buffer and
egress RAMs built without read-during-write logic (rows (q) to (s)), the transmit
port's write stage (row (t)), the side registers of the transmit write bus and the
statistics synchronizers without the core reset (rows (u) and (v)), and the registered
copies in front of the port arbiter and the egress scheduler (rows (w) and (x)).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - \(q)
     - The group register writes every lane a cycle later. A cell whose last word
       is in its first row and that is taken in the first cycle it is ready would
       be read in the cycle that word is written.
     - serious if built so
     - A cell is marked complete a cycle after its last word arrives or leaves the
       lane 0 register; stated in the specification.
     - The segmenter's check of a lane read at the row it writes fires on the
       planted fault ``ready_before_write`` in ``mixed`` (``line_rate_65`` passes
       with it).
   * - \(r)
     - The flow table's LUT RAM copy of the stash is written a cycle after the
       stash registers, so a read slot in the next cycle would read the old word.
     - moderate if reached
     - None needed: a read slot is a later command than the write and is issued at
       the earliest four cycles after it.
     - A simulation check compares the copy with the registers at every read slot
       of a valid entry; it fires on the planted fault ``stash_copy_entry_skipped``.
   * - \(s)
     - Without read-during-write logic the link RAM returns an undefined word to a
       copy read that meets the count write of the same cell, which happens when a
       cell is read for ports two slots apart.
     - serious
     - The count is forwarded by the pipeline as before, and the next cell is taken
       from the write.
     - A simulation check of the next cell of every copy read stops
       ``worst_case_mix`` with the forwarding taken out; the buffer unit test
       never reaches the case.
   * - \(t)
     - The transmit port's write stage delays every FIFO write by a core cycle. A
       beat staged in the last cycle before a close lands in the first closed cycle,
       and a stage loaded while the FIFO is closed could write into the reopened FIFO.
     - serious if built so
     - The stage loads only while the port's ``tx_open`` is high and is cleared by
       the core reset, and the FIFO takes a write only while it is open; stated in
       the specification.
     - The transmit port unit test checks each rule at every core edge and around a
       core and a transmit reset; its planted faults ``stage_ignores_open`` and
       ``closed_fifo_written`` are caught, and the stage kept through the core reset
       is equivalent.
   * - \(u)
     - The side register of the transmit write bus delays every write by one more
       core cycle and has no reset. A write launched before a FIFO closes could land
       after it reopens, and a side register holding a write across a core reset
       could replay it.
     - serious if built so
     - None needed: a FIFO stays closed for at least five core cycles, longer than
       the two cycles from the scheduler to the FIFO, and the write stage takes a
       write only while its FIFO is open. The scheduler holds ``tx_write`` low
       through a core reset, so the side registers are empty before any FIFO
       reopens.
     - ``tb-ci`` at seed 1 with the side registers (commit 62baccc), whose transmit
       release check asserts at every release of every port that no beat is written
       in its first open cycle, and the transmit reset and core reset scenarios.
       No planted fault targets the side register itself.
   * - \(v)
     - The statistics unit's Gray synchronizers have no reset, so they hold values
       from before a core reset when the reset ends.
     - moderate if reached
     - None needed: the banks clear for 128 cycles after the reset, and the first
       value of each Gray source after that is taken as its starting point and
       not counted; stated in the specification.
     - The statistics unit tests ``core_reset`` and ``reset_in_traffic`` (three core
       resets with the Gray counters moving, stopping at the release or held at nonzero
       values, and reads in the first cycle after the reset and after initialisation)
       passed on commit 50a50f4. Its planted fault ``starting_point_after_reset`` is
       caught.
   * - \(w)
     - The port arbiter picks from a registered copy of the segmenter's ready flags.
       A copy that still shows a cell just taken would let the same cell be taken
       twice, and a copy one cycle late could leave a slot idle.
     - serious if built so
     - The taken port's flag is cleared in the cycle of the take and copied in the
       next, and the next pick comes no earlier, so the copy never shows a taken
       cell. The cell waits one cycle more, and no slot is lost; stated in the
       specification, with the longer waits.
     - The segmenter unit scenarios, including ``offsets_65`` (twelve ports of 65-byte
       frames at -100 to +100 ppm, longest wait 23 cycles against the bound of 24), and
       a simulation check that fails on a take of a port without a complete cell. The
       planted faults ``arbiter_skips_next_port`` and ``round_robin_mask_dropped`` are
       caught; ``ready_before_write`` became equivalent and is kept as a listed row.
   * - \(x)
     - The egress scheduler grants from a registered copy of ``queue_ready``, and the
       free lists, the chain queue and the link RAM answer through added registers. A
       stale copy could grant an empty queue, or pass over a waiting frame and lose a
       slot, and a registered RAM word could reach the prefetch out of order.
     - serious if built so
     - The queues set the flag a cycle ahead, so the copy has the same one-cycle lag
       as the flag it replaced and the grant is unchanged cycle for cycle. A push
       enters the prefetch directly only while no read is in flight. Stated in the
       specification.
     - Simulation checks of the flag against the counts, of an empty prefetch while
       entries are held, and of an increment beside a write, each failing on a planted
       fault. The buffer unit scenarios ``linerate`` (0 slots lost while a port had a
       cell and a credit), ``window`` and ``mix`` (strict priority at each frame
       boundary) and the CI list. The chain queue's order with a push overtaking a
       read in flight is not tested.

Tunnel header
-------------

The plan for GRE recognition after release 1.0 was checked the same way before its RTL was
written (rows T1 to T5). Rows T6 to T10 come from a reading of the specification text of the
tunnel, with the parse engine's RTL, before its tests were complete. "Passed" in these rows
means passed on the tree of commit 878be1f unless the row names another run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Walking the headers inside the tunnel needs walk outcomes at a second slot phase,
       a second node set and a second header count. The registers of a second phase
       alone come to about twice the flip-flops that a tenth of the parse engine allows.
     - serious
     - The inner headers are not walked, and the specification states it as a limit.
       The budget was measured at the release 1.0 commit before any change.
     - The parse engine out of context before and after (run records "Parse engine and
       flow table alone at the release 1.0 commit" and "Parse engine with GRE"):
       +8.5 % LUT4, +1.2 % flip-flops, no DP16KD, and 104 MHz met on both grades and
       three seeds on 878be1f.
   * - T2
     - Untagged IPv4, IHL 5, protocol 47 with GRE 00 00 08 00 at byte 34 would have its
       first four GRE bytes reported as ports. A later IPv6 fragment with next header 47
       would have its payload read as GRE.
     - serious
     - GRE is entered only where an L4 header would be taken, and for protocol 47 the L4
       fields carry the key. A later fragment is flagged as before.
     - Both frames as directed cases of the parse engine unit test and as
       ``gre_ipv4_protocol_type_only`` and ``gre_behind_later_ipv6_fragment`` in the
       model's parse cases, passed.
   * - T3
     - An extension header at byte 110 with next header 47 is an outer header in one
       frame and would be an inner one in another. A table by slot and phase cannot
       tell them apart.
     - serious
     - Withdrawn with the inner walk (T1). Only the outer walk reaches GRE.
     - ``gre_after_destination_options_at_110`` and ``gre_bytes_after_unlisted_header``
       in the model's parse cases and the same pair in the parse engine unit test,
       passed.
   * - T4
     - ``extension_count`` and the flags could describe either the outer or the inner
       headers, so the model and the RTL could each choose.
     - serious
     - With no inner walk they describe the outer headers only, and the GRE header's
       bytes follow the corner rules of the other L4 headers.
     - The model's corner cases for the key at bytes 189 and 193, at the frame's end and
       one byte short of it, and in the FCS, passed, and the same positions in the
       parse engine unit test.
   * - T5
     - Two tunnel frames of one port and VID, one carrying IPv4 and one IPv6 to the same
       ports, give the same key, so a drop entry for one hits both.
     - serious
     - The key carries the GRE protocol type in its EtherType field, the GRE key in its
       L4 fields and a tunnel bit, made room for by encoding a drop as a replacement
       mask of zero.
     - The flow unit test ``tunnel`` (keys that differ only in the tunnel bit or in the
       protocol type, in sets and in the stash) passed, with its three planted faults
       caught on commit c6f5adc. The top-level scenario ``flow_tunnel`` passed in the CI
       list on commit 20591f0 at seeds 1 to 5 (run record "Whole image with GRE
       recognition, both grades").
   * - T6
     - The register bus kept ``result_key`` at 72 bits and ``result_data`` at 17, so a
       read slot of a tunnel entry would lose its tunnel bit and a delete issued from
       the read-back registers would miss.
     - moderate
     - Both widened to the new key and narrowed to the new action, in the specification
       and the RTL.
     - The register decoder unit test reads a tunnel key back by slot, passed. The
       top-level scenario ``flow_tunnel`` reads three tunnel entries back by slot and
       deletes one from the registers the read filled (commit 942325a), and catches the
       tunnel bit dropped from the read-back. The model carries out no read slot, so
       those expected values are written from the register map.
   * - T7
     - A microcontroller written for release 1.0 sets FT_ACTION bit 0 to drop. With the
       bit gone the insert would succeed with no action, and the frames would be
       forwarded.
     - moderate
     - A write of bit 0 is stored as a replacement mask of zero. The interface document
       says so, and that such entries now count in DROP_FLOW.
     - The register decoder unit test writes bit 0 at random and checks the stored
       action, passed.
   * - T8
     - A release 1.0 entry for protocol 47 with zero L4 fields no longer hits a
       recognised GRE frame, and one entry can no longer cover every GRE frame of a
       port.
     - moderate
     - None in the design. The specification and the interface document state it, and
       such entries are written per protocol type and key.
     - Stated only. No test covers the old entries.
   * - T9
     - The forwarding rule "a replacement mask of zero" could be read without
       ``set_mask``, so an entry that only replaces the priority would drop.
     - minor
     - The rule names ``set_mask`` with a zero mask.
     - The forwarding unit test, including a miss that carries ``set_mask`` with a zero
       mask, passed on commit c6f5adc.
   * - T10
     - An IPv4 L4 offset of 62 starts window word 17 of cell 0, which holds only two
       frame bytes, and a key two words on has no word to wait in.
     - minor
     - The word is taken by the cell whose words 0 to 16 hold all four bytes, so offset
       62 is taken in cell 1.
     - ``gre_header_across_byte_64_ipv4_ihl_12`` in the model's parse cases and the IPv4
       positions of the parse engine unit test, passed.

Resets between domains
----------------------

The reset scheme was checked again after a reading of the transmit port found two faults
(rows R1 and R2). Row R3 was found while the fix was tested, and rows from R4 on come from a
reading of the new FIFO reset handshake against its specification text, worked case by case
apart from its design. "Passed" in these rows means passed on the tree of the run record
"Transmit reset taken on a clock edge" unless the row names another run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Port 3 sends a 1,500-byte frame and a core soft reset is written. The core reset
       cleared the transmit FIFO's head flops between tx_clk edges while the transmit MAC,
       outside that reset, took its next state from them. A split of DATA to DRAIN left
       the one-hot state register at zero, which no transition leaves, and the port never
       sent again.
     - serious
     - A FIFO side is cleared between edges only by its own domain's reset. The other
       side's request crosses a two-flop synchronizer and clears it on an edge, and the
       transmit FIFO's write pointer crosses in three stages. The MAC's state is one flop
       per state with idle as none set, which synthesis does not recode, and a code with
       two flops set clears the register on the next edge.
     - ``make reset-check`` on the synthesized netlist, 120 failing crossings on the tree
       of d44af34 and none after; ``make mac-state-codes``, 22 of 32 codes failing on
       d44af34, and 13 of 16 passing on 2bc4c11 with 0011, 0110 and 0111 kept as known
       misses: each shifts the head beat by a byte for its one cycle before the register
       clears.
   * - R2
     - A transmit reset in the byte time of a frame's last byte. The MAC counted the frame
       in TX_FRAMES and the byte in TX_OCTETS when it loaded the byte, and the reset
       cleared the byte before the pins, so the counters read more than the pins carried.
     - moderate
     - The transmit reset asserts on a tx_clk edge and the MAC takes it synchronously.
       Each byte and frame is counted on the edge at which the output register takes it,
       and a frame cut before its last byte counts in TX_ERRORS.
     - tb_tx_port lands transmit resets at each byte count of a frame, the last byte
       among them, and compares the counters with the pins exactly; the top-level
       scenario ``tx_reset_counters``; the model's allowances taken out.
   * - R3
     - With the transmit request reaching the core side through a synchronizer, the
       write side of a transmit FIFO took beats for two to four core cycles while its MAC
       was already in reset, against the rule that no port accepts a transfer while the
       logic behind it is in reset.
     - moderate
     - The read side keeps its own request pending until the write side has answered it,
       and applies it to the read side and the MAC only then.
     - tb_tx_port fails on any beat written in a core cycle with the MAC in reset, and on
       the planted fault ``reader_reset_at_once``.
   * - R4
     - A side's request reaches the other side one edge late (its first sample resolves the
       old value) while the cleared pointer, sent on the next edge, does not. The third
       pointer stage then takes the cleared pointer on the edge before the side's reset
       arrives, against the text that a side is in reset by that edge.
     - minor
     - None in the RTL. The side's open has fallen by that edge, every use of the third
       stage is gated by open or registered again under the reset, and the side is in reset
       on the next edge, as the specification now states. A fourth stage would need a new
       layout.
     - ``make fifo-reset-test`` reports the check ``pointer_jump_before_reset`` at every
       seed and in the replay ``pointer_before_reset``; both are kept as known misses. The
       effect on the two FIFOs is argued, not simulated.
   * - R5
     - A side's request starts again within a cycle of its previous hold ending and ends
       again within a few cycles, which only a glitch of the raw PLL lock gives. With five
       first samples resolving late on the right edges, the other side sees a one-edge gap,
       leaves reset for an edge, and the first side opens while the other is back in reset,
       for up to five of its edges.
     - minor
     - None in the RTL. Beats written in that window stay in the FIFO and are read after the
       other side leaves reset, so none is lost; the rule that no side is open while the
       other is in reset is broken.
     - The Murphi model ``fifo_reset`` finds it and its replay ``open_after_gap`` fails on the
       RTL, both kept as known misses; the random seeds never reach it.
   * - R6
     - On grade 7 seed 3 of the netlist of 2bc4c11 the placer put the core reset flop 142
       tiles from port 4's reset request LUT, and the request reached the port's reset
       bridge 8.23 ns after the core_clk edge, against the bound of one rx_clk period.
     - minor
     - The floorplan fixes the core reset flop on a site of the core tile nearest, by its
       largest distance, to every bank region.
     - The crossing check of every ``make pnr``; the worst such request was 5.99 ns over
       both grades and seeds 1 to 4 of commit 09164b3.
