BUFFER_BUILD := build/buffer

BUFFER_RTL := \
	rtl/switch_pkg.sv \
	rtl/core/ecc_pkg.sv \
	rtl/lib/ram_1r1w.sv \
	rtl/core/buffer_free_list.sv \
	rtl/core/buffer_queue.sv \
	rtl/core/buffer_manager.sv \
	rtl/core/egress_queues.sv \
	rtl/core/egress_scheduler.sv \
	rtl/core/buffer_egress.sv

BUFFER_SEED_GRADE8 ?= 8
BUFFER_SEED_GRADE7 ?= 9

.PHONY: ooc-buffer buffer-test buffer-lint buffer-mutants

# LINT
# The shared package holds sizes that these units do not use.
buffer-lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module buffer_egress $(BUFFER_RTL)
	mkdir -p $(BUFFER_BUILD)
	iverilog -g2012 -o $(BUFFER_BUILD)/buffer_egress.vvp -s buffer_egress $(BUFFER_RTL)

# UNIT TESTS
buffer-test: buffer-lint
	iverilog -g2012 -o $(BUFFER_BUILD)/ecc_tb.vvp -s ecc_tb rtl/core/ecc_pkg.sv tb/unit/buffer/ecc_tb.sv
	vvp -n $(BUFFER_BUILD)/ecc_tb.vvp | tee $(BUFFER_BUILD)/ecc_tb.log
	grep -q "^[1-9][0-9]* passed, 0 failed" $(BUFFER_BUILD)/ecc_tb.log
	verilator --binary --timing -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style \
		--top-module buffer_tb -Mdir $(BUFFER_BUILD)/obj_tb -o buffer_tb \
		$(BUFFER_RTL) tb/unit/buffer/buffer_tb.sv
	$(BUFFER_BUILD)/obj_tb/buffer_tb | tee $(BUFFER_BUILD)/buffer_tb.log
	grep -q "^[1-9][0-9]* passed, 0 failed" $(BUFFER_BUILD)/buffer_tb.log

# Each planted fault must make its unit test fail.
buffer-mutants:
	tb/unit/buffer/mutants.sh $(BUFFER_BUILD)/mutants

# OUT-OF-CONTEXT TIMING
$(BUFFER_BUILD)/buffer_egress.json: $(BUFFER_RTL)
	mkdir -p $(BUFFER_BUILD)
	yosys -q -l $(BUFFER_BUILD)/synth.log \
		-p "read_slang $(BUFFER_RTL) --top buffer_egress" \
		-p "synth_ecp5 -nowidelut -top buffer_egress -json $@"

# Both grades are placed and routed before the result is judged, so that a
# miss on one still leaves the other's report. The static placer does not
# converge on this block for every seed. It then runs on past 3,000
# iterations with a quarter of the block RAMs still overlapping, so each
# grade has a seed that was seen to converge, and a run that has not ended
# after an hour fails.
ooc-buffer: $(BUFFER_BUILD)/buffer_egress.json
	status=0; \
	for run in 8:$(BUFFER_SEED_GRADE8) 7:$(BUFFER_SEED_GRADE7); do \
		grade=$${run%:*}; \
		timeout 3600 nextpnr-ecp5 --85k --package CABGA381 --speed $$grade --out-of-context \
			--placer static --freq 104 --seed $${run#*:} --json $< \
			--report $(BUFFER_BUILD)/ooc-grade$$grade.json \
			--log $(BUFFER_BUILD)/ooc-grade$$grade.log > /dev/null 2>&1 || status=1; \
		grep "Max frequency for clock" $(BUFFER_BUILD)/ooc-grade$$grade.log | tail -1 \
			| sed "s/^/grade $$grade: /"; \
	done; \
	exit $$status
