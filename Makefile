SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR := /tmp

BUILD ?= build
SPEED ?= 8
SEED ?= 1
STAGE := python3 scripts/flow/stage.py

# SOURCES
PACKAGE_SOURCES := rtl/switch_pkg.sv
LIB_SOURCES := $(sort $(wildcard rtl/lib/*.sv))
MAC_SOURCES := $(sort $(wildcard rtl/mac/*.sv))
CORE_PACKAGES := $(sort $(wildcard rtl/core/*_pkg.sv))
CORE_SOURCES := $(CORE_PACKAGES) $(filter-out $(CORE_PACKAGES),$(sort $(wildcard rtl/core/*.sv)))
MGMT_SOURCES := $(sort $(wildcard rtl/mgmt/*.sv))
TOP_SOURCES := $(sort $(wildcard rtl/top/*.sv))
RTL_SOURCES := $(PACKAGE_SOURCES) $(LIB_SOURCES) $(MAC_SOURCES) $(CORE_SOURCES) $(MGMT_SOURCES) \
               $(TOP_SOURCES)
SIM_MODELS := $(sort $(wildcard sim/ecp5/*.sv))
LPF := constraints/switch.lpf

-include model/model.mk
-include tb/tb.mk
-include rtl/mac/mac.mk
-include rtl/core/parse.mk
-include rtl/core/buffer.mk
-include rtl/core/fwd.mk
-include rtl/core/flow.mk
-include rtl/core/stats.mk
-include rtl/mgmt/mgmt.mk
-include tb/gate/gate.mk
-include murphi/murphi.mk
-include tb/unit/fifo_reset/fifo_reset.mk

.PHONY: help lint synth pnr place paths pack pack-check pins-check doc-check timing-check timing-selftest mutation-check \
  reset-check reset-check-selftest \
  ci release seeds

help:
	@echo "make ci          lint, unit tests, top-level testbench, synthesis and pack check (the CI set)"
	@echo "make synth       synthesize switch_top"
	@echo "make pnr         place and route, SPEED=8|7 SEED=n"
	@echo "make place       placement alone, its picture and a core_clk path estimate, SPEED=8|7 SEED=n"
	@echo "make paths       worst core_clk paths of a routed image and the parse loop, SPEED=8|7 SEED=n"
	@echo "make pack        ecppack the routed image"
	@echo "make timing-selftest  the timing and hold check on hand-written reports (part of ci)"
	@echo "make seeds       place and route on seeds 1 to 4 at SPEED"
	@echo "make model       Murphi models (outside CI)"
	@echo "make release     every full-size result from committed files"

# LINT
LINT_WAIVERS := $(sort $(wildcard rtl/*/*.vlt))

lint:
	verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module switch_top \
	  $(LINT_WAIVERS) $(SIM_MODELS) $(RTL_SOURCES)

pins-check:
	python3 scripts/pins/check_pins.py $(LPF)

doc-check:
	python3 scripts/docs/check_docs.py $(sort $(wildcard doc/*.rst))

# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
SYNTH_JSON := $(SYNTH_DIR)/switch_top.json

synth:
	@mkdir -p $(SYNTH_DIR)
	$(STAGE) --stamp $(SYNTH_DIR)/stamp --inputs $(RTL_SOURCES) rtl/top/ecp5_io.svh scripts/flow/synth.tcl \
	  --outputs $(SYNTH_JSON) -- \
	  env RTL_SOURCES="$(RTL_SOURCES)" SYNTH_JSON=$(SYNTH_JSON) \
	  yosys -q -l $(SYNTH_DIR)/yosys.log -c scripts/flow/synth.tcl

# PLACE AND ROUTE
PNR_DIR := $(BUILD)/pnr/grade$(SPEED)-seed$(SEED)
PNR_SCRIPTS := scripts/flow/place_clocks.py scripts/flow/floorplan.py scripts/flow/route_clocks.py \
  scripts/flow/rgmii_delays.py

# A failed nextpnr run still leaves its reports, so every check runs and the target fails if any did.
# The static placer legalises the bank regions on every seed tried; HeAP's strict legaliser
# loops on some seeds when a region's cell is solved outside its region. router1 routes the
# complete image where router2's overuse stops falling at a few thousand wires and grows again
# (runs/pnr-segmenter-groups.md). A run that does not end in PNR_TIME_LIMIT seconds fails.
PNR_TIME_LIMIT ?= 10800

pnr: synth
	@mkdir -p $(PNR_DIR)
	status=0; \
	$(STAGE) --stamp $(PNR_DIR)/stamp --inputs $(SYNTH_JSON) $(LPF) scripts/pins/pins.csv $(PNR_SCRIPTS) \
	  --outputs $(PNR_DIR)/switch_top.config $(PNR_DIR)/report.json -- \
	  env RGMII_DELAYS=$(PNR_DIR)/rgmii_delays.txt FLOORPLAN_REPORT=$(PNR_DIR)/floorplan.txt \
	  PIN_TABLE=scripts/pins/pins.csv \
	  timeout $(PNR_TIME_LIMIT) nextpnr-ecp5 --85k --package CABGA381 --speed $(SPEED) --seed $(SEED) \
	  --placer static --router router1 --threads 2 \
	  --json $(SYNTH_JSON) --lpf $(LPF) \
	  --pre-pack scripts/flow/place_clocks.py --pre-place scripts/flow/floorplan.py \
	  --pre-route scripts/flow/route_clocks.py --post-route scripts/flow/rgmii_delays.py \
	  --textcfg $(PNR_DIR)/switch_top.config --write $(PNR_DIR)/routed.json \
	  --report $(PNR_DIR)/report.json --detailed-timing-report -l $(PNR_DIR)/nextpnr.log -q || status=1; \
	python3 scripts/flow/timing_report.py $(PNR_DIR)/report.json --log $(PNR_DIR)/nextpnr.log \
	  --netlist $(PNR_DIR)/routed.json --grade $(SPEED) || status=1; \
	python3 scripts/flow/rgmii_check.py $(PNR_DIR)/rgmii_delays.txt rtl/top/switch_top.sv || status=1; \
	python3 scripts/flow/crossing_report.py $(PNR_DIR)/report.json || status=1; \
	python3 scripts/flow/placement_png.py $(PNR_DIR)/routed.json $(PNR_DIR)/placement.png || status=1; \
	python3 scripts/flow/route_summary.py $(PNR_DIR)/nextpnr.log $(PNR_DIR)/routed.json || status=1; \
	exit $$status

timing-check:
	python3 scripts/flow/timing_report.py $(PNR_DIR)/report.json --log $(PNR_DIR)/nextpnr.log \
	  --netlist $(PNR_DIR)/routed.json --grade $(SPEED)

# The good case must pass with its stated margins and every _bad case must fail with its message.
timing-selftest:
	python3 scripts/flow/timing_selftest.py --work $(BUILD)/timing-selftest $(sort $(wildcard tests/cases/timing_hold*.json))

# Placement alone, for the placement picture and a core_clk path estimate where routing does not
# finish. nextpnr prints paths only after routing, so placed_paths.py estimates them.
PLACE_DIR := $(BUILD)/place/grade$(SPEED)-seed$(SEED)

place: synth
	@mkdir -p $(PLACE_DIR)
	env FLOORPLAN_REPORT=$(PLACE_DIR)/floorplan.txt PIN_TABLE=scripts/pins/pins.csv \
	  nextpnr-ecp5 --85k --package CABGA381 --speed $(SPEED) --seed $(SEED) --placer static --threads 2 \
	  --json $(SYNTH_JSON) --lpf $(LPF) \
	  --pre-pack scripts/flow/place_clocks.py --pre-place scripts/flow/floorplan.py \
	  --no-route --write $(PLACE_DIR)/placed.json -l $(PLACE_DIR)/nextpnr.log -q
	python3 scripts/flow/placement_png.py $(PLACE_DIR)/placed.json $(PLACE_DIR)/placement.png
	env PLACED_PATHS=$(PLACE_DIR)/placed_paths.txt PLACED_PATHS_GRADE=$(SPEED) \
	  nextpnr-ecp5 --85k --package CABGA381 --speed $(SPEED) --json $(PLACE_DIR)/placed.json --lpf $(LPF) \
	  --no-pack --no-place --pre-route scripts/flow/placed_paths.py -l $(PLACE_DIR)/paths.log -q

# The worst core_clk paths of a routed image, with the parse engine's context loop listed on its
# own. The walk takes the routed delay of every connection and nextpnr's cell delays for the grade.
PARSE_LOOP := u_parse\.(in_low|in_eight|low_outcome|eight_outcome|merge_exit|state_bank)

paths:
	env PLACED_PATHS=$(PNR_DIR)/routed_paths.txt PLACED_PATHS_GRADE=$(SPEED) PLACED_PATHS_MATCH='$(PARSE_LOOP)' \
	  nextpnr-ecp5 --85k --package CABGA381 --speed $(SPEED) --json $(PNR_DIR)/routed.json --lpf $(LPF) \
	  --no-pack --no-place --pre-route scripts/flow/placed_paths.py -l $(PNR_DIR)/paths.log -q

pack: pnr
	ecppack --compress $(PNR_DIR)/switch_top.config $(PNR_DIR)/switch_top.bit
	python3 scripts/flow/sysconfig_check.py $(PNR_DIR)/switch_top.bit

# The committed seed is 1; it and at least one of the other three must pass.
seeds: synth
	for seed in 1 2 3 4; do \
	  mkdir -p $(BUILD)/pnr/grade$(SPEED)-seed$$seed; \
	  ( $(MAKE) --no-print-directory pnr SEED=$$seed > $(BUILD)/pnr/grade$(SPEED)-seed$$seed/make.out 2>&1; \
	    echo $$? > $(BUILD)/pnr/grade$(SPEED)-seed$$seed/status ) & \
	done; wait
	passed=0; for seed in 1 2 3 4; do \
	  status=$$(cat $(BUILD)/pnr/grade$(SPEED)-seed$$seed/status); echo "grade $(SPEED) seed $$seed: exit $$status"; \
	  [ "$$status" = 0 ] && passed=$$((passed + 1)); done; \
	[ "$$(cat $(BUILD)/pnr/grade$(SPEED)-seed1/status)" = 0 ] && [ $$passed -ge 2 ]

# Packing needs a routed image, which CI cannot afford, so CI packs the netlist onto the
# device's cells and checks that every pin, clock and block RAM fits.
pack-check: synth
	@mkdir -p $(BUILD)/pack
	nextpnr-ecp5 --85k --package CABGA381 --speed $(SPEED) --json $(SYNTH_JSON) --lpf $(LPF) \
	  --pre-pack scripts/flow/place_clocks.py --pack-only -l $(BUILD)/pack/nextpnr.log -q
	python3 scripts/flow/pack_summary.py $(BUILD)/pack/nextpnr.log

# RESET CROSSINGS
# Every flop cleared between edges of its clock must feed, in that clock, only flops under the
# same reset or registers without a reset. The self-test synthesizes a failing and a passing case.
reset-check: synth
	python3 scripts/flow/reset_crossings.py $(SYNTH_JSON) > $(BUILD)/synth/reset_crossings.txt; \
	  status=$$?; grep -v "^reset_crossings: data " $(BUILD)/synth/reset_crossings.txt; exit $$status

reset-check-selftest:
	scripts/flow/reset_crossings_selftest.sh $(BUILD)/reset-check-selftest

# PLANTED FAULTS
# Every active row of tests/mutations.csv is planted in a copy of the tracked tree and must be caught.
mutation-check:
	python3 scripts/mutation/run.py

# CI SET
ci: lint pins-check doc-check timing-selftest model-test mac-test mac-state-codes fifo-reset-test parse-test buffer-test fwd-test flow-test stats-test mgmt-test \
    tb-ci synth reset-check-selftest reset-check pack-check mutation-check
	@echo "ci: every stage passed"

# FULL-SIZE RESULTS
# Everything the release needs, from committed files, run outside CI from a clean checkout with an
# empty build folder. The parts run side by side, each with its exit status and wall time in
# build/release/summary.txt.
release:
	bash scripts/flow/release.sh
