# MANAGEMENT DOMAIN AND RECEIVE CLOCK MONITOR
# Included from the top Makefile, or run alone from the repository root:
#   make -f rtl/mgmt/mgmt.mk mgmt-test

MGMT_BUILD     ?= build/mgmt
MGMT_WAIVERS   := rtl/mgmt/mgmt.vlt rtl/lib/lib.vlt
MGMT_RTL       := rtl/switch_pkg.sv rtl/lib/sync_bit.sv rtl/mgmt/spi_slave.sv rtl/mgmt/mgmt_registers.sv \
                  rtl/mgmt/mdio_master.sv rtl/mgmt/register_bridge.sv rtl/mgmt/management.sv
MGMT_CORE_RTL  := rtl/switch_pkg.sv rtl/lib/sync_bit.sv rtl/mgmt/register_bridge_core.sv
MONITOR_RTL    := rtl/switch_pkg.sv rtl/lib/sync_bit.sv rtl/lib/reset_copy.sv rtl/lib/clock_activity.sv rtl/core/clock_monitor.sv
MONITOR_TB_RTL := $(MONITOR_RTL) rtl/lib/reset_sync.sv rtl/lib/fifo_reset.sv rtl/lib/sync_bit_clear.sv rtl/lib/ram_1r1w_dual_clock.sv \
                  rtl/mac/rx_fifo.sv
# Everything each unit testbench compiles, which make mgmt-mutants plants its faults in
MGMT_TB_SOURCES    := $(MGMT_RTL) rtl/mgmt/register_bridge_core.sv tb/unit/mgmt/tb_management.sv
MONITOR_TB_SOURCES := $(MONITOR_TB_RTL) tb/unit/clock_monitor/tb_clock_monitor.sv

MGMT_TESTS     := spi_formats core_reads not_ready timeout core_reset_request mgmt_reset_write \
                  registers interrupts mdio phy_setup
MONITOR_TESTS  := steady stop off_rate soft_reset fifo_close core_reset

MGMT_VERILATE  := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style

.PHONY: mgmt-lint mgmt-test mgmt-mutants ooc-mgmt

# LINT
mgmt-lint:
	mkdir -p $(MGMT_BUILD)
	verilator --lint-only -Wall $(MGMT_WAIVERS) $(MGMT_RTL) --top-module management
	verilator --lint-only -Wall $(MGMT_WAIVERS) $(MGMT_CORE_RTL) --top-module register_bridge_core
	verilator --lint-only -Wall $(MGMT_WAIVERS) $(MONITOR_RTL) --top-module clock_monitor
	verilator --lint-only -Wall $(MGMT_WAIVERS) rtl/lib/clock_activity.sv --top-module clock_activity
	iverilog -g2012 -o $(MGMT_BUILD)/management.vvp -s management -s register_bridge_core \
	  $(MGMT_RTL) rtl/mgmt/register_bridge_core.sv
	iverilog -g2012 -o $(MGMT_BUILD)/clock_monitor.vvp -s clock_monitor -s clock_activity $(MONITOR_RTL)

# UNIT TESTS
$(MGMT_BUILD)/tb_management_obj/tb_management: $(MGMT_TB_SOURCES)
	$(MGMT_VERILATE) --timescale 1ns/1ps --top-module tb_management --Mdir $(MGMT_BUILD)/tb_management_obj \
	  -o tb_management $^ > $(MGMT_BUILD)/tb_management_build.log 2>&1 \
	  || { tail -n 30 $(MGMT_BUILD)/tb_management_build.log; exit 1; }

$(MGMT_BUILD)/tb_clock_monitor_obj/tb_clock_monitor: $(MONITOR_TB_SOURCES)
	$(MGMT_VERILATE) --timescale 1ns/1fs --top-module tb_clock_monitor --Mdir $(MGMT_BUILD)/tb_clock_monitor_obj \
	  -o tb_clock_monitor $^ > $(MGMT_BUILD)/tb_clock_monitor_build.log 2>&1 \
	  || { tail -n 30 $(MGMT_BUILD)/tb_clock_monitor_build.log; exit 1; }

# A test passes only on its own PASS line. A crash, a time-out or a missing
# line counts as a failure.
mgmt-test: mgmt-lint $(MGMT_BUILD)/tb_management_obj/tb_management $(MGMT_BUILD)/tb_clock_monitor_obj/tb_clock_monitor
	@passed=0; failed=0; \
	for test in $(MGMT_TESTS); do \
	  timeout 900 $(MGMT_BUILD)/tb_management_obj/tb_management +scenario=$$test > $(MGMT_BUILD)/management_$$test.log 2>&1; \
	  if grep -q "^RESULT PASS $$test$$" $(MGMT_BUILD)/management_$$test.log; then passed=$$((passed+1)); echo "PASS management $$test"; \
	  else failed=$$((failed+1)); echo "FAIL management $$test (log in $(MGMT_BUILD)/management_$$test.log)"; fi; \
	done; \
	for test in $(MONITOR_TESTS); do \
	  timeout 900 $(MGMT_BUILD)/tb_clock_monitor_obj/tb_clock_monitor +scenario=$$test > $(MGMT_BUILD)/clock_monitor_$$test.log 2>&1; \
	  if grep -q "^RESULT PASS $$test$$" $(MGMT_BUILD)/clock_monitor_$$test.log; then passed=$$((passed+1)); echo "PASS clock_monitor $$test"; \
	  else failed=$$((failed+1)); echo "FAIL clock_monitor $$test (log in $(MGMT_BUILD)/clock_monitor_$$test.log)"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# PLANTED FAULTS
# Each row of the list plants one fault in a copy of the sources and names the
# scenarios that must catch it.
mgmt-mutants:
	MANAGEMENT_SOURCES="$(MGMT_TB_SOURCES)" MONITOR_SOURCES="$(MONITOR_TB_SOURCES)" \
	  tb/unit/mgmt/run_mutants.sh tb/unit/mgmt/mutants.txt $(MGMT_BUILD)/mutants

# OUT-OF-CONTEXT PLACE AND ROUTE
# The management domain runs at 25 MHz and is timed at 33.3 MHz, the core-side
# units at 104 MHz against the 78.125 MHz core clock, each a third above its
# clock, on grades 8 and 7.
MGMT_OOC := $(MGMT_BUILD)/ooc

$(MGMT_OOC)/management.json: $(MGMT_RTL)
	mkdir -p $(MGMT_OOC)
	yosys -q -l $(MGMT_OOC)/management_synth.log -p "read_slang -D SYNTHESIS $^ --top management; \
	  synth_ecp5 -nowidelut -top management -json $@; tee -o $(MGMT_OOC)/management_stat.txt stat"

$(MGMT_OOC)/register_bridge_core.json: $(MGMT_CORE_RTL)
	mkdir -p $(MGMT_OOC)
	yosys -q -l $(MGMT_OOC)/register_bridge_core_synth.log -p "read_slang -D SYNTHESIS $^ --top register_bridge_core; \
	  synth_ecp5 -nowidelut -top register_bridge_core -json $@; tee -o $(MGMT_OOC)/register_bridge_core_stat.txt stat"

$(MGMT_OOC)/clock_monitor.json: $(MONITOR_RTL)
	mkdir -p $(MGMT_OOC)
	yosys -q -l $(MGMT_OOC)/clock_monitor_synth.log -p "read_slang -D SYNTHESIS $^ --top clock_monitor; \
	  synth_ecp5 -nowidelut -top clock_monitor -json $@; tee -o $(MGMT_OOC)/clock_monitor_stat.txt stat"

ooc-mgmt: $(MGMT_OOC)/management.json $(MGMT_OOC)/register_bridge_core.json $(MGMT_OOC)/clock_monitor.json
	@failed=""; \
	for grade in 8 7; do \
	  for unit in management register_bridge_core clock_monitor; do \
	    freq=104; [ $$unit = management ] && freq=33.3; \
	    log=$(MGMT_OOC)/$$unit-grade$$grade.log; \
	    nextpnr-ecp5 --85k --package CABGA381 --speed $$grade --out-of-context --placer static --seed 1 \
	      --freq $$freq --json $(MGMT_OOC)/$$unit.json --report $(MGMT_OOC)/$$unit-grade$$grade.json \
	      -l $$log -q || failed="$$failed $$unit/grade$$grade"; \
	    echo "grade $$grade $$unit: $$(grep 'Max frequency for clock' $$log | tail -n 1 | sed 's/^Info: *//')"; \
	    grep -q "Max frequency for clock.*PASS at" $$log || failed="$$failed $$unit/grade$$grade"; \
	  done; \
	done; \
	[ -z "$$failed" ] || { echo "ooc-mgmt: missed:$$failed"; exit 1; }
