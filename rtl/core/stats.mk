# Make rules for the statistics unit and the core register decoder.
# Included from the top Makefile, or run alone from the repository root:
#   make -f rtl/core/stats.mk stats-test

STATS_BUILD     ?= build/stats
STATS_WAIVERS   := tb/unit/statistics/lint_waivers.vlt
STATS_RTL       := rtl/switch_pkg.sv rtl/lib/sync_sample.sv rtl/core/statistics_ram.sv \
                   rtl/core/statistics_bank.sv rtl/core/statistics.sv
REGISTERS_RTL   := rtl/switch_pkg.sv rtl/core/core_registers.sv

STATS_TESTS     := back_to_back classes limited gray core_reset wide_read reset_in_traffic
REGISTERS_TESTS := reset_values map commands toggles
STATS_SEED_GRADE8 ?= 1
STATS_SEED_GRADE7 ?= 1

STATS_VERILATE := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps

.PHONY: stats-lint stats-test stats-mutants ooc-stats

# LINT
# Verilator -Wall on each unit, then an Icarus elaboration of the same files.
stats-lint:
	mkdir -p $(STATS_BUILD)
	verilator --lint-only -Wall $(STATS_WAIVERS) $(STATS_RTL) --top-module statistics
	verilator --lint-only -Wall $(STATS_WAIVERS) $(REGISTERS_RTL) --top-module core_registers
	iverilog -g2012 -o $(STATS_BUILD)/icarus_statistics.vvp -s statistics $(STATS_RTL)
	iverilog -g2012 -o $(STATS_BUILD)/icarus_registers.vvp -s core_registers $(REGISTERS_RTL)

# UNIT TESTS
$(STATS_BUILD)/statistics_obj/statistics_tb: $(STATS_RTL) rtl/core/core_registers.sv tb/unit/statistics/statistics_tb.sv
	$(STATS_VERILATE) --top-module statistics_tb --Mdir $(STATS_BUILD)/statistics_obj -o statistics_tb $^

$(STATS_BUILD)/registers_obj/core_registers_tb: $(REGISTERS_RTL) tb/unit/core_registers/core_registers_tb.sv
	$(STATS_VERILATE) --top-module core_registers_tb --Mdir $(STATS_BUILD)/registers_obj -o core_registers_tb $^

# A test passes only on its own PASS line. A crash, a time-out or a missing
# line counts as a failure.
stats-test: stats-lint $(STATS_BUILD)/statistics_obj/statistics_tb $(STATS_BUILD)/registers_obj/core_registers_tb
	@passed=0; failed=0; \
	for test in $(STATS_TESTS); do \
	  timeout 900 $(STATS_BUILD)/statistics_obj/statistics_tb +scenario=$$test > $(STATS_BUILD)/statistics_$$test.log 2>&1; \
	  if grep -q "^RESULT PASS $$test" $(STATS_BUILD)/statistics_$$test.log; then passed=$$((passed+1)); echo "PASS statistics $$test"; \
	  else failed=$$((failed+1)); echo "FAIL statistics $$test"; fi; \
	done; \
	for test in $(REGISTERS_TESTS); do \
	  timeout 900 $(STATS_BUILD)/registers_obj/core_registers_tb +scenario=$$test > $(STATS_BUILD)/registers_$$test.log 2>&1; \
	  if grep -q "^RESULT PASS $$test" $(STATS_BUILD)/registers_$$test.log; then passed=$$((passed+1)); echo "PASS core_registers $$test"; \
	  else failed=$$((failed+1)); echo "FAIL core_registers $$test"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# PLANTED FAULTS
# Each line of the list plants one fault in a copy of the RTL under the build
# directory and names the tests that must catch it.
stats-mutants:
	tb/unit/statistics/run_mutants.sh tb/unit/statistics/mutants.txt $(STATS_BUILD)/mutants

# OUT-OF-CONTEXT PLACE AND ROUTE
# 104 MHz, a third above the core clock, on both grades. Both runs finish
# before the result is judged, so a miss on one still leaves the other's log.
$(STATS_BUILD)/ooc/statistics.json: $(STATS_RTL)
	mkdir -p $(STATS_BUILD)/ooc
	yosys -q -l $(STATS_BUILD)/ooc/statistics_synth.log \
	  -p "read_slang -D SYNTHESIS $^ --top statistics; synth_ecp5 -nowidelut -top statistics -json $@; stat"

$(STATS_BUILD)/ooc/core_registers.json: $(REGISTERS_RTL)
	mkdir -p $(STATS_BUILD)/ooc
	yosys -q -l $(STATS_BUILD)/ooc/core_registers_synth.log \
	  -p "read_slang -D SYNTHESIS $^ --top core_registers; synth_ecp5 -nowidelut -top core_registers -json $@; stat"

ooc-stats: $(STATS_BUILD)/ooc/statistics.json $(STATS_BUILD)/ooc/core_registers.json
	@grep -Eq "^ +6 +DP16KD" $(STATS_BUILD)/ooc/statistics_synth.log || { echo "statistics: counters not in six DP16KD"; exit 1; }
	@status=0; \
	for unit in statistics core_registers; do \
	  for run in 8:$(STATS_SEED_GRADE8) 7:$(STATS_SEED_GRADE7); do \
	    grade=$${run%:*}; log=$(STATS_BUILD)/ooc/$$unit-grade$$grade.log; \
	    timeout 3600 nextpnr-ecp5 --85k --package CABGA381 --speed $$grade --out-of-context \
	      --placer static --freq 104 --seed $${run#*:} --json $(STATS_BUILD)/ooc/$$unit.json \
	      --report $(STATS_BUILD)/ooc/$$unit-grade$$grade.json --log $$log > /dev/null 2>&1 || status=1; \
	    grep -q "PASS at 104.00 MHz" $$log || { echo "$$unit grade $$grade misses 104 MHz"; status=1; }; \
	    grep "Max frequency for clock" $$log | tail -1 | sed "s/^/$$unit grade $$grade: /"; \
	  done; \
	done; \
	exit $$status
