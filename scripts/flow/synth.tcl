yosys -import

set sources $::env(RTL_SOURCES)
set output $::env(SYNTH_JSON)
set top [expr {[info exists ::env(SYNTH_TOP)] ? $::env(SYNTH_TOP) : "switch_top"}]
set cell_library [exec yosys-config --datdir]/ecp5/cells_bb.v

# READ
# The primitive libraries go in as slang library files so that the PLL and DDR cells keep their parameters.
read_slang -D SYNTHESIS -v $cell_library -v rtl/top/ecp5_io.svh {*}$sources --top $top

# KEEP
# Reset bridges with the same inputs (every transmit FIFO sees tx_reset | core_reset) would be
# merged into one, which then drives all twelve ports at the edges of the die. Each bridge is
# kept so that every port has its own beside its logic.
setattr -set keep 1 $top/n:*.chain

# The crossing check knows a synchronizer by the name of its first flop, which synthesis
# takes from the flop's output wire only while that wire is kept.
setattr -set keep 1 $top/n:*.first_stage

# Flops whose output ends in _copy are copies of one value, each placed beside its own loads.
# A keep on the wire does not stop opt_merge from merging flops with the same inputs, so the
# flops that drive those wires are kept. A copy made by a reset_copy instance drives its port
# wire through a connection, so the flop is found from the instance's own output wire.
yosys proc
setattr -set keep 1 $top/w:*_copy $top/w:*_copy.copy %u %ci1 $top/c:* %i

# MAP
synth_ecp5 -top $top -nowidelut -json $output

# REPORT
tee -q -o [file rootname $output].stat stat
