`verilator_config
// The shared package holds constants for every unit, most of them unused here.
lint_off -rule UNUSEDPARAM -file "*/switch_pkg.sv"
