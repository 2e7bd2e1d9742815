# Receive clock monitor

Each receive domain runs `clock_activity`, a 4-bit counter with no reset whose top bit toggles every 8 rx_clk cycles. `clock_monitor` in core_clk synchronizes the twelve toggles with `sync_bit`, finds their edges against a third flop and keeps, per port, a count of silent cycles, an edge count per window and a count of good windows.

- A port is lost after 78 core cycles with no edge, and stops being lost at the next edge. Counting the synchronizer and the status flop, `port_lost` rises 78 to 82 cycles (0.998 to 1.050 µs) after the last toggle.
- A free-running 12-bit counter cuts 4,096-cycle windows shared by all ports. Each port's edge count saturates at 1,023, so a clock far too fast cannot wrap into the range. The count is judged in the cycle after its window closes, which keeps the counter and the range check on separate paths. A window is off rate outside 803 to 835 edges.
- A window counts as good when it is in rate and the port was not lost at any time in it. Two good windows in a row are needed to return, and a loss clears the count at once.
- `port_hold` is set while the port is lost, while its last window was off rate, while its soft reset bit is set, while it has fewer than two good windows, and until its abort has been sent. Every port starts held after a core reset, with no abort.
- `rx_abort` is a single cycle eight cycles after `port_hold` rises. The hold lasts at least until then, so a soft reset bit set for a few cycles still gets its abort while the FIFO is closed.
- `status_toggle` changes one cycle after any bit of `port_lost` or `port_off_rate` changes.

A held port returns between two and three windows (104.9 to 157.3 µs) after its clock is steady again, depending on where in a window the clock came back. After a change of rate, a window whose first cycles ran at the old rate still counts as good when the edges it lost keep it in range, which can bring the return up to about 100 cycles (16 edges) earlier.

## FIFO close before the abort

`port_hold` is a core_clk flop, ORed in clock_reset into the port's asynchronous reset request. The request sets the port's `reset_sync` in rx_clk asynchronously, which holds the receive FIFO's write side at once, so that part works with the receive clock stopped. The read side takes that request through the two-flop synchronizer of `fifo_reset` and clears `words_available` and its open flag on the next core edge, the third after `port_hold` rises, or the fourth when the first sample goes the other way.

The segmenter registers `words_available` again, so the last read it can decide from a nonzero count is in cycle 3 or 4. That request leaves its flop a cycle later and returns its word two cycles after that, by cycle 7, so the abort in cycle 8 still follows every word in flight and ends the frame cleanly, with a cycle to spare. The fifo_close scenario below runs the monitor with the real `reset_sync`, `fifo_reset` and `rx_fifo` on port 0 and measured the close at 3 cycles after the hold, for a lost clock and for a soft reset, against a bound of 4.

## Testbench

`tb_clock_monitor.sv` drives twelve `clock_activity` instances from receive clocks at 125 MHz, spread over -100 to +100 ppm, against a core clock 100 ppm slow, at 1 fs resolution. Port 0 also feeds an `rx_fifo` through the same reset path as the top level, kept a few words full. Checks that run in every scenario: each rise of `port_hold` outside a core reset is followed by exactly one `rx_abort` eight cycles later while the port is still held, no other `rx_abort` occurs, port 0's `words_available` is zero at its abort, and `status_toggle` changes exactly one cycle after the status bits do.

| Scenario | What it checks |
|---|---|
| steady | every port held after reset and back after 8,194 cycles, then eight windows with no loss, no off rate, no hold and no status change |
| stop | a pause of 0.8 µs is not a loss; a stop mid-stream is lost within 1 µs plus the synchronizer and 78 to 82 cycles after the last toggle; a second loss 60 µs into the recovery restarts the count; two ports lost together; no other port touched |
| off_rate | a port at 25 MHz from reset held off and reported as off rate but not lost; another port dropping to 25 MHz in mid-traffic; 126.5, 123.5 (in rate), 129, 121, 162.5 and 250 MHz (off rate); both ports back after returning to 125 MHz |
| soft_reset | a soft reset bit holds its port within four cycles and for as long as it is set; a bit set for two cycles still gets its abort under the hold; a bit keeps a port held after its clock has come back |
| fifo_close | port 0's FIFO read side closed at the abort after a loss and after a soft reset, and open again after the port returns |
| core_reset | every port held during a core reset with no abort, back after two windows, a port at 25 MHz still held off |

## Results

`make -f rtl/mgmt/mgmt.mk mgmt-test` runs all six scenarios, and all pass. The lost times seen were 985 to 1,033 ns after the clock stopped and 1,044 to 1,050 ns after the last toggle. Returns after a loss took 8,964 to 12,098 cycles (114.8 to 154.9 µs), and after a core reset 8,194 cycles.

The 13 faults for this testbench are listed in `tb/unit/mgmt/mutants.txt` with those of the management testbench, and `make -f rtl/mgmt/mgmt.mk mgmt-mutants` caught all of them. One of them is planted in a copy of `fifo_reset.sv` and shows that the FIFO check fails when the hold does not close the read side.

## Out-of-context timing

Run by `make -f rtl/mgmt/mgmt.mk ooc-mgmt` at 104 MHz, seed 1, static placer.

| Grade | Fmax | LUT4 | FF | CCU2C |
|---|---|---|---|---|
| 8 | 189.1 MHz | 401 | 614 | 234 |
| 7 | 158.3 MHz | 401 | 614 | 234 |

A first version judged each window in its last cycle, with the edge of that cycle added in. It reached 116.9 MHz on grade 8 and 95.4 MHz on grade 7, failing 104 MHz, because the count, the range check, the hold and the status toggle formed one path. Judging the window a cycle later and taking the status toggle from registered bits gave the figures above.

## Open points

- The testbench runs in Verilator only. Icarus elaborates the RTL in `mgmt-lint`.
- The rx_abort path into the segmenter is argued above from its RTL and not simulated with it.
