`verilator_config

// Reset bridges take their asserted value at configuration
lint_off -rule PROCASSINIT -file "*rtl/lib/reset_sync.sv"
lint_off -rule PROCASSINIT -file "*rtl/lib/reset_copy.sv"
lint_off -rule PROCASSINIT -file "*rtl/lib/reset_sync_clocked.sv"
lint_off -rule PROCASSINIT -file "*rtl/lib/fifo_reset.sv"
