.PHONY: fifo-reset-test fifo-reset-mutants

# SEEDS AND REPLAYS
fifo-reset-test:
	tb/unit/fifo_reset/run.sh

# PLANTED FAULTS
fifo-reset-mutants:
	tb/unit/fifo_reset/run.sh --mutants
