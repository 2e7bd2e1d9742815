# FIFO reset rule: the length of the request in the open-after-gap case

Tree: eb68db0 (RTL and testbench unchanged since 2bc4c11). Documents only; no RTL, test or layout change.

## Cause

The specification's Resets section said without a limit that neither side of an asynchronous FIFO can open against one that was not reset, and the known issue on the FIFO reset handshake named only two conditions for the case in which a side opens while the other is back in reset: a request that starts again within a cycle of the previous hold ending, and five late first samples. A read of `fifo_reset` shows a third. While a side's own request is held, and for the three edges of its release, its waiting register, its copy of the other side's signals and its open synchronizer are held in reset, so it cannot take the one-edge pulse of the other side's active flag that the gap makes. That pulse comes and goes within about ten edges of the new request's start, so a request that is still held after that is safe.

## Probe

The replay `open_after_gap` of `tb_fifo_reset_replay` (Icarus Verilog 13), copied outside the repository, with every step and late sample of the model's trace kept, the model's expected outputs not compared, and twenty more edges of each clock added after the trace. Only the place of the request's fall was moved. The copies are not committed.

| Fall of the new write request | Result |
|---|---|
| between two write edges, as in the trace | `ERROR open_in_peer_reset write side at 300.000 ns: open 5 edges into the other side's reset`, FAIL, 1 error |
| after 1 write edge | PASS, 72 steps |
| after 2, 3, 4, 5 or 6 write edges | PASS, 72 steps each |
| after 8 write edges | PASS, 72 steps |

## Where short requests come from

The FIFO requests are the outputs of the core, transmit and receive port reset synchronizers, each held for the synchronizer's release after its source falls. By the specification's Resets, Lost receive clock and Register map sections, a SOFT_RESET bit holds until another SPI write, a clock monitor hold for at least two rate windows, the management reset for 1,024 reference cycles and the filtered PLL hold for its lock count: microseconds in each case at rated clocks. A glitch of the raw PLL lock output, which requests the core and transmit resets at once, can give a request of a few cycles. These lengths are read from the specification and the RTL and not simulated here.

## Change

| Document | Before | After |
|---|---|---|
| Specification, Resets | neither side can open against one that was not reset (no limit) | holds for requests of microseconds; a few-cycle request from a glitch of the raw PLL lock, starting as the same side's hold ends, can leave a side open for up to five edges |
| README, known issue on the FIFO reset handshake | two conditions | three conditions; only a glitch of the raw PLL lock can cause it |
| Design review, row R5 | two conditions | three conditions |
| fifo_reset testbench README | two conditions | three, with the reason; the limit is listed under Not checked |

## Not checked

- No committed case moves the fall of the request; the probe above is the only run of it, and only for falls after 1 to 6 and 8 write edges on this one trace.
- The bound of about ten edges is read from the RTL, not searched for in the Murphi model.
