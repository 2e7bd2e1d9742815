`verilator_config

// The activity divider takes its value at configuration and has no reset
lint_off -rule PROCASSINIT -file "*rtl/lib/clock_activity.sv"

// MDC and the PHY reset are low from configuration, before the first mgmt_clk edge
lint_off -rule PROCASSINIT -file "*rtl/mgmt/mdio_master.sv"
lint_off -rule PROCASSINIT -file "*rtl/mgmt/mgmt_registers.sv"

// The shared package holds sizes for every unit
lint_off -rule UNUSEDPARAM -file "*rtl/switch_pkg.sv"

// sync_bit clears asynchronously while the units around it reset synchronously
// on the same released domain reset
lint_off -rule SYNCASYNCNET
