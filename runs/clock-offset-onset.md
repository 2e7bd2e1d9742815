# Clock offset onset at the top level

Row R17 of the design review found that a sender 100 ppm fast into a switch 100 ppm slow fills the queue
of a one-to-one 65-byte flow until the queue limit refuses a frame, and the specification
derived the onset by hand. The model had no prediction of it and no run came near it, because
the onset is about a second away and the testbench ran every clock at ±100 ppm at most, with
tx_clk and core_clk always at their nominal rates from an exact reference.

We added a reference offset to the scenarios. The testbench scales the ref_clk half period by
it (within 1 %), so the PLL model moves core_clk and tx_clk together, as a slow crystal on the
board would. The new scenario `clock_offset_onset` sends 38,000 frames of 65 bytes from port 0,
with its receive clock at +100 ppm, to port 1, with the reference at -0.8 %. The queue of port 1
then gains 0.81 % of the frame rate and reaches its limit after about 24 ms. The checker predicts
the flow's first refused frame with `predict_onset`, which steps the same flow through the
model's buffer accounting, and fails the run unless the refusal lands inside the window found
with the transmit side moved 200 ns earlier and later.

## Run

Tree of commit 0b56ef3, Verilator 5.046, seed 1, both rows of tests/cases/tb_faults.list for
this scenario (`bash tb/run_cases.sh build/tb/obj/tb_switch <those two rows> <outdir> 2 1`),
side by side on a machine shared with another simulation.

```
model: onset predicted at frame 35626 of the flow (35590 to 35662), decision 24224.5 us after its first preamble and 24243.7 us after the start of traffic, with 574 cells queued and 4 in the transmit FIFO
TB reference clock -8000.0 ppm
TB first queue-limit refusal, port 0, at 24230.452 us after the start of traffic
model: first queue-limit refusal of the flow at its frame 35606, predicted 35626 (35590 to 35662)
TB RESULT case=clock_offset_onset scenario=clock_offset_onset seed=1 status=PASS model_errors=0 ... sim_us=28191
- Verilator: $finish at 28ms; walltime 993.430 s; speed 28.379 us/s
```

| | Predicted | Measured |
|---|---|---|
| First refused frame of the flow | 35,626 (35,590 to 35,662) | 35,606 |
| Its decision after the start of traffic | 24,243.7 µs | 24,230.5 µs (the frame event) |
| Queue of port 1 at the refusal | 574 cells | not printed, the admission matched the model |
| Model errors over 38,002 frames | | 0 |
| Wall time | | 994 s for 28.19 ms simulated |

The refusal came 20 frames (13 µs) ahead of the nominal prediction, inside the window. The
checker also predicted every admission of the run exactly from the allocation, free and pick
events, and the counters of ports 0 and 1 read over SPI at the end matched the model.

## Planted fault

The row `catch_onset_factor` plants `onset_factor`, which predicts the onset with factor 2 while
the switch runs at factor 1 and every other check keeps the right factor. It was caught with one
model error and nothing else (1,025 s):

```
model: first queue-limit refusal of the flow at its frame 35606, predicted 47478 (47445 to 47514)
model: port 0 frame 35607: first queue-limit refusal at frame 35606 of the flow, predicted 47445 to 47514
TB RESULT case=catch_onset_factor scenario=clock_offset_onset seed=1 status=FAIL model_errors=1 ...
```

## Not run or not checked

- The +100/-100 ppm onset itself (frame 1,442,808, 981.0 ms) is predicted by the model only.
  At 28 µs/s a top-level run would take about ten hours.
- The window rests on fixed latencies in `predict_onset` (allocation, decision, pick to FIFO,
  credit return, pick to free), taken from the specification and not measured in the RTL. At
  ±100 ppm the same 200 ns spread is about 1,470 frames (1.0 ms).
- The core clock is 0.8 % slow in this run, far beyond the ±100 ppm of the reference. With one
  port at work the core has slots to spare, and the clock monitor saw every receive clock inside
  its window, but no other scenario was run with a reference offset.
- Only seed 1 was run. The model's loopback test does not model clock offsets, so it does not
  run this scenario.
