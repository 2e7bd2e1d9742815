`verilator_config

// The shared package holds sizes for every unit
lint_off -rule UNUSEDPARAM -file "*rtl/switch_pkg.sv"

// The Gray synchronizers reset asynchronously, like every sync_bit, and the
// rest of the unit resets synchronously
lint_off -rule SYNCASYNCNET
