# TOP-LEVEL TESTBENCH
TB_DIR ?= $(BUILD)/tb
TB_SOURCES := tb/tb_pkg.sv tb/rgmii_source.sv tb/rgmii_sink.sv tb/spi_master.sv tb/mdio_phy.sv \
  tb/tb_switch.sv
TB_MODEL_SOURCES ?= $(or $(MODEL_SOURCES),$(sort $(wildcard model/*.cpp)))
TB_MODEL_HEADERS ?= $(or $(MODEL_HEADERS),$(sort $(wildcard model/*.h)))
TB_SIM := $(TB_DIR)/obj/tb_switch

# Packages are compiled ahead of the modules that import them.
TB_RTL_SOURCES = $(filter %_pkg.sv,$(RTL_SOURCES)) $(filter-out %_pkg.sv,$(RTL_SOURCES))
TB_SIM_MODELS ?= $(or $(SIM_MODELS),$(sort $(wildcard sim/ecp5/*.sv)))
TB_JOBS ?= 8
TB_SEED ?= 1

# Warnings stay visible but do not stop the build, because RTL lint is its own CI stage.
TB_VERILATOR_FLAGS := --binary --timing --top-module tb_switch -Wall -Wno-fatal \
  -Wno-DECLFILENAME --timescale 1ns/1ps --x-assign unique --x-initial unique -Isim/ecp5 \
  -CFLAGS -I$(CURDIR)/model -MAKEFLAGS OPT_FAST=-O2 -MAKEFLAGS OPT_GLOBAL=-O2 -j 2

.PHONY: tb-build tb-ci tb-ci-seeds tb-faults tb-full tb-fill tb-four-state tb-coverage

tb-build: $(TB_SIM)

$(TB_SIM): tb/tb.mk $(RTL_SOURCES) $(TB_SIM_MODELS) $(TB_SOURCES) $(TB_MODEL_SOURCES) $(TB_MODEL_HEADERS)
	@test -n "$(TB_MODEL_SOURCES)" || { echo "tb-build: no reference model sources"; exit 1; }
	@mkdir -p $(TB_DIR)
	verilator $(TB_VERILATOR_FLAGS) -Mdir $(TB_DIR)/obj -o tb_switch \
	  $(TB_SIM_MODELS) $(TB_RTL_SOURCES) $(TB_SOURCES) $(abspath $(TB_MODEL_SOURCES)) \
	  > $(TB_DIR)/verilator.log 2>&1 || { tail -n 40 $(TB_DIR)/verilator.log; exit 1; }
	@grep -c '^%Warning' $(TB_DIR)/verilator.log | xargs echo "tb-build: warnings:"

tb-ci: tb-build
	bash tb/run_cases.sh $(TB_SIM) tests/cases/tb_ci.list $(TB_DIR)/ci $(TB_JOBS) $(TB_SEED)

# The clock offset onset rows take about 17 minutes each.
tb-faults: tb-build
	TB_WALL_LIMIT=3600 bash tb/run_cases.sh $(TB_SIM) tests/cases/tb_faults.list $(TB_DIR)/faults $(TB_JOBS) $(TB_SEED)

TB_FULL_JOBS ?= 2

tb-full: tb-build
	TB_WALL_LIMIT=36000 bash tb/run_cases.sh $(TB_SIM) tests/cases/tb_full.list $(TB_DIR)/full \
	  $(TB_FULL_JOBS) $(TB_SEED)

# flow_fill alone takes about four hours, so the release starts it first.
tb-fill: tb-build
	TB_WALL_LIMIT=25200 bash tb/run_cases.sh $(TB_SIM) tests/cases/tb_fill.list $(TB_DIR)/fill 1 $(TB_SEED)

# The CI list again at other seeds, since each seed draws other clock offsets.
TB_CI_SEEDS ?= 2 3 4 5

tb-ci-seeds: tb-build
	status=0; for seed in $(TB_CI_SEEDS); do \
	  echo "tb-ci-seeds: seed $$seed"; \
	  bash tb/run_cases.sh $(TB_SIM) tests/cases/tb_ci.list $(TB_DIR)/ci-seed$$seed $(TB_JOBS) $$seed || status=1; \
	done; exit $$status

# FOUR-STATE RUN
TB_FOUR_STATE_DIR := $(TB_DIR)/four_state

tb-four-state: $(RTL_SOURCES) $(TB_SIM_MODELS) tb/tb_four_state.sv
	@mkdir -p $(TB_FOUR_STATE_DIR)
	iverilog -g2012 -o $(TB_FOUR_STATE_DIR)/tb_four_state.vvp -s tb_four_state -Isim/ecp5 \
	  $(TB_SIM_MODELS) $(TB_RTL_SOURCES) tb/tb_four_state.sv
	vvp -n $(TB_FOUR_STATE_DIR)/tb_four_state.vvp | tee $(TB_FOUR_STATE_DIR)/clean.log
	grep -q '^FOUR-STATE PASS' $(TB_FOUR_STATE_DIR)/clean.log
	vvp -n $(TB_FOUR_STATE_DIR)/tb_four_state.vvp +inject_x > $(TB_FOUR_STATE_DIR)/inject.log
	@grep -q '^FOUR-STATE FAIL' $(TB_FOUR_STATE_DIR)/inject.log \
	  && echo "tb-four-state: the planted unknown on rgmii_tx_ctl was caught" \
	  || { echo "tb-four-state: the planted unknown was not caught"; exit 1; }

# LINE COVERAGE
TB_COVERAGE_DIR := $(TB_DIR)/coverage
TB_COVERAGE_SIM := $(TB_COVERAGE_DIR)/obj/tb_switch

$(TB_COVERAGE_SIM): tb/tb.mk $(RTL_SOURCES) $(TB_SIM_MODELS) $(TB_SOURCES) $(TB_MODEL_SOURCES) $(TB_MODEL_HEADERS)
	@mkdir -p $(TB_COVERAGE_DIR)
	verilator $(TB_VERILATOR_FLAGS) --coverage-line +define+TB_COVERAGE -Mdir $(TB_COVERAGE_DIR)/obj -o tb_switch \
	  $(TB_SIM_MODELS) $(TB_RTL_SOURCES) $(TB_SOURCES) $(abspath $(TB_MODEL_SOURCES)) \
	  > $(TB_COVERAGE_DIR)/verilator.log 2>&1 || { tail -n 40 $(TB_COVERAGE_DIR)/verilator.log; exit 1; }

tb-coverage: $(TB_COVERAGE_SIM)
	rm -f $(TB_COVERAGE_DIR)/runs/*.dat
	-TB_COVERAGE=1 bash tb/run_cases.sh $(TB_COVERAGE_SIM) tests/cases/tb_coverage.list \
	  $(TB_COVERAGE_DIR)/runs $(TB_JOBS) $(TB_SEED)
	verilator_coverage --write-info $(TB_COVERAGE_DIR)/coverage.info $(TB_COVERAGE_DIR)/runs/*.dat
	python3 tb/line_coverage.py $(TB_COVERAGE_DIR)/coverage.info --under rtl/ --target 90
