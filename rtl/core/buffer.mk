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

BUFFER_SEEDS := 1 2 3
BUFFER_RUNS  := $(foreach grade,8 7,$(foreach seed,$(BUFFER_SEEDS),grade$(grade)-seed$(seed)))

.PHONY: ooc-buffer $(addprefix ooc-buffer-,$(BUFFER_RUNS)) buffer-test buffer-lint buffer-mutants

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

# The static placer legalises the block RAMs only once their overlap is below
# 15 %, and it has no iteration limit. On the netlist before the registered
# RAM words the overlap stalled at 16 of the 68 RAMs on several seeds, and HeAP
# was used. The present netlist places every RAM on each seed of BUFFER_SEEDS
# on both grades. A stalled run still ends at the time-out and fails.
# A run records its exit status instead of stopping the others, so that every
# report is written before the result is judged. Each run takes one thread,
# so make -j3 places three at once on three cores.
$(addprefix ooc-buffer-,$(BUFFER_RUNS)): ooc-buffer-%: $(BUFFER_BUILD)/buffer_egress.json
	rm -f $(BUFFER_BUILD)/ooc-$*.status $(BUFFER_BUILD)/ooc-$*.log
	timeout 3600 nextpnr-ecp5 --85k --package CABGA381 --out-of-context --placer static --threads 1 --freq 104 \
		--speed $(patsubst grade%,%,$(word 1,$(subst -, ,$*))) \
		--seed $(patsubst seed%,%,$(word 2,$(subst -, ,$*))) --json $< \
		--report $(BUFFER_BUILD)/ooc-$*.json --log $(BUFFER_BUILD)/ooc-$*.log > /dev/null 2>&1; \
	echo $$? > $(BUFFER_BUILD)/ooc-$*.status

ooc-buffer: $(addprefix ooc-buffer-,$(BUFFER_RUNS))
	status=0; \
	for run in $(BUFFER_RUNS); do \
		result=$$(grep "Max frequency for clock" $(BUFFER_BUILD)/ooc-$$run.log | tail -1); \
		exit_code=$$(cat $(BUFFER_BUILD)/ooc-$$run.status); \
		echo "$$run: $${result:-no timing result}, exit $$exit_code"; \
		[ "$$exit_code" = 0 ] && [ -n "$$result" ] || status=1; \
	done; \
	exit $$status
