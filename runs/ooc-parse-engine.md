# Parse engine out of context, grade 8 and grade 7

The parse engine was placed and routed alone (`make ooc-parse`, synth_ecp5 -nowidelut, nextpnr-ecp5
--out-of-context --placer static, 104 MHz target, a third above the 78.125 MHz core clock) after each
change below, on seeds 1 to 3. The final row is the RTL of commit 30487ac.

The first build missed badly, at 79.3 MHz. Its critical path ran from the second beat's slot words
straight into the slot decode and on into the walk table, so the slot words were registered first.
The next limit was the result compares at the end of the pipeline, which were moved one stage
earlier. After that the Ethernet and IP header decode set the pace, because the tag count had to be
known before the IP header offset could be chosen. The decode is now done for zero, one and two tags
in parallel and the tag count only selects among the three. The context loop itself never showed as
the worst path in the final runs, so its own margin was not extracted.

| Change | Grade 8, seeds 1 / 2 / 3 (MHz) | Grade 7, seeds 1 / 2 / 3 (MHz) |
|---|---|---|
| First build | 79.3 (seed 1 only) | not run |
| Slot words registered before decode | 109.8 / 98.2 / 99.7 | not run |
| Result compares one stage earlier | 115.2 / 111.4 / 105.0 | 94.4 / 92.2 / 97.9 |
| Header decode per tag count in parallel | 127.1 / 116.4 / 125.6 | 109.4 / 112.4 / 107.1 |
| Final, Icarus-compatible | 129.7 / 130.0 / 127.8 | 108.2 / 108.9 / 106.8 |

Resources of the final build: 5,017 LUT4, 289 CCU2C, 131 DPR16X4, 5,857 flip-flops and 9 DP16KD in
Yosys' count (6,381 LUT4 in nextpnr's), against an estimate of 9,000 LUTs and 16 DP16KD.

In this Yosys, synth_ecp5 always maps through abc9, and `-abc9` gave a byte-identical netlist. The
older `abc -lut 4` mapping, run outside make, gave 94.6 / 99.3 / 104.0 MHz on grade 8, so it was not used.

Not checked: hold (nextpnr-ecp5 does not analyse it), and the loop's margin on its own.
