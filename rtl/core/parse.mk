# PARSE ENGINE
BUILD ?= build
SPEED ?= 8
SEED ?= 1

PARSE_DIR := $(BUILD)/parse
PARSE_SOURCES := rtl/switch_pkg.sv rtl/core/parse_pkg.sv \
  $(filter-out rtl/core/parse_pkg.sv,$(sort $(wildcard rtl/core/parse_*.sv)))
PARSE_FRAMES ?= 20000
PARSE_FREQ ?= 104
PARSE_SEEDS ?= 1 2 3

.PHONY: parse-lint parse-test parse-test-icarus parse-mutants ooc-parse ooc-parse-seeds

parse-lint:
	verilator --lint-only -Wall --top-module parse_engine rtl/core/parse.vlt $(PARSE_SOURCES)

# UNIT TEST
PARSE_TEST_DIR := $(PARSE_DIR)/test

parse-test:
	@mkdir -p $(PARSE_TEST_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -j 4 \
	  --top-module tb_parse_engine -Mdir $(PARSE_TEST_DIR)/obj -o tb_parse_engine \
	  $(PARSE_SOURCES) tb/unit/parse/tb_parse_engine.sv > $(PARSE_TEST_DIR)/verilator.log 2>&1 \
	  || { tail -n 30 $(PARSE_TEST_DIR)/verilator.log; exit 1; }
	$(PARSE_TEST_DIR)/obj/tb_parse_engine +frames=$(PARSE_FRAMES) > $(PARSE_TEST_DIR)/run.log 2>&1; \
	  status=$$?; grep -v '^- ' $(PARSE_TEST_DIR)/run.log | tail -n 20; \
	  grep -Eq '^[0-9]+ passed, 0 failed$$' $(PARSE_TEST_DIR)/run.log && exit $$status; exit 1

# The same testbench in Icarus, shorter, to keep the RTL inside its subset.
# Each planted fault in the context forwarding must make the unit test fail.
parse-mutants:
	tb/unit/parse/mutants.sh $(PARSE_DIR)/mutants

parse-test-icarus:
	@mkdir -p $(PARSE_TEST_DIR)
	iverilog -g2012 -o $(PARSE_TEST_DIR)/tb_parse_engine.vvp $(PARSE_SOURCES) tb/unit/parse/tb_parse_engine.sv \
	  > $(PARSE_TEST_DIR)/iverilog.log 2>&1 || { grep -v 'sorry: constant selects' $(PARSE_TEST_DIR)/iverilog.log; exit 1; }
	vvp -n $(PARSE_TEST_DIR)/tb_parse_engine.vvp +frames=1000 > $(PARSE_TEST_DIR)/icarus.log 2>&1; \
	  status=$$?; grep -E 'passed|FAIL' $(PARSE_TEST_DIR)/icarus.log | tail -n 20; \
	  grep -Eq '^[0-9]+ passed, 0 failed$$' $(PARSE_TEST_DIR)/icarus.log && exit $$status; exit 1

# OUT-OF-CONTEXT TIMING
# The engine is timed alone at 104 MHz, a third above the 78.125 MHz core clock.
# synth_ecp5 maps through abc9 in this Yosys whether or not -abc9 is given.
PARSE_OOC_DIR := $(PARSE_DIR)/ooc
PARSE_JSON := $(PARSE_OOC_DIR)/parse_engine.json

$(PARSE_JSON): $(PARSE_SOURCES) rtl/core/parse.mk
	@mkdir -p $(PARSE_OOC_DIR)
	yosys -q -l $(PARSE_OOC_DIR)/yosys.log -p "read_slang $(PARSE_SOURCES) --top parse_engine; \
	  synth_ecp5 -top parse_engine -nowidelut -json $(PARSE_JSON); \
	  tee -o $(PARSE_OOC_DIR)/utilisation.txt stat"

ooc-parse: $(PARSE_JSON)
	nextpnr-ecp5 --85k --package CABGA381 --speed $(SPEED) --seed $(SEED) --out-of-context \
	  --placer static --freq $(PARSE_FREQ) --json $(PARSE_JSON) \
	  --report $(PARSE_OOC_DIR)/report-grade$(SPEED)-seed$(SEED).json \
	  -l $(PARSE_OOC_DIR)/nextpnr-grade$(SPEED)-seed$(SEED).log -q; \
	  status=$$?; \
	  grep -E 'Max frequency for clock' $(PARSE_OOC_DIR)/nextpnr-grade$(SPEED)-seed$(SEED).log | tail -n 1; \
	  exit $$status

# Seeds run side by side, at most three at a time on the shared machine.
ooc-parse-seeds: $(PARSE_JSON)
	for seed in $(PARSE_SEEDS); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory ooc-parse SEED=$$seed \
	    > $(PARSE_OOC_DIR)/grade$(SPEED)-seed$$seed.out 2>&1 & \
	done; wait; \
	failed=0; \
	for seed in $(PARSE_SEEDS); do \
	  echo "grade $(SPEED) seed $$seed: $$(tail -n 1 $(PARSE_OOC_DIR)/grade$(SPEED)-seed$$seed.out)"; \
	  grep -q 'PASS at' $(PARSE_OOC_DIR)/grade$(SPEED)-seed$$seed.out || failed=1; \
	done; \
	exit $$failed
