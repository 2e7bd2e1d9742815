`verilator_config

// Vendor primitive models are behavioural and carry every vendor parameter
lint_off -file "*sim/ecp5/*"
lint_off -rule ZERODLY -file "*sim/ecp5/*"

// The shared package holds sizes for every unit, not only the MACs
lint_off -rule UNUSEDPARAM -file "*rtl/switch_pkg.sv"

// Power-on flops take their values at configuration because the board has no reset pin
lint_off -rule PROCASSINIT -file "*rtl/top/clock_reset.sv"
lint_off -rule PROCASSINIT -file "*rtl/top/switch_top.sv"

// Domain resets release synchronously and also clear the asynchronous-reset
// flops of the FIFOs and reset bridges, which must work with a stopped clock
lint_off -rule SYNCASYNCNET

// MAC statistics counters have no reset and start from their configuration value
lint_off -rule PROCASSINIT -file "*rtl/mac/rx_mac.sv"
lint_off -rule PROCASSINIT -file "*rtl/mac/tx_mac.sv"

// The transmit reset copy asserts at configuration, as the bridge behind it does
lint_off -rule PROCASSINIT -file "*rtl/mac/tx_port.sv"
