# Make rules for the flow table.
# Included from the top Makefile, or run alone from the repository root:
#   make -f rtl/core/flow.mk flow-test

FLOW_BUILD   ?= build/flow
FLOW_SOURCES := rtl/switch_pkg.sv rtl/lib/set_hash.sv rtl/lib/ram_1r1w.sv rtl/core/flow_table.sv
FLOW_TESTS   := fill collide fields vid tunnel back_to_back interleave interleave_bound stash_neighbours read_during_write \
                command_worst_wait
FLOW_SEED    ?= 1

# Reads of a way while it is written return X in simulation, and --x-assign
# unique turns each one into a random value. --x-initial unique does the same
# for the memories before they are cleared. Both take effect only with
# +verilator+rand+reset+2 on the run.
FLOW_VERILATE := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --x-assign unique --x-initial unique

.PHONY: flow-lint flow-test flow-mutants ooc-flow

# LINT
# Verilator -Wall on the RTL, then an Icarus elaboration of the RTL. The
# testbench uses unpacked structs, which Icarus does not take.
flow-lint:
	mkdir -p $(FLOW_BUILD)
	verilator --lint-only -Wall tb/unit/flow/lint_waivers.vlt $(FLOW_SOURCES) --top-module flow_table
	iverilog -g2012 -o $(FLOW_BUILD)/icarus_flow.vvp -s flow_table $(FLOW_SOURCES) \
	  > $(FLOW_BUILD)/icarus.log 2>&1 || { cat $(FLOW_BUILD)/icarus.log; exit 1; }

# UNIT TESTS
$(FLOW_BUILD)/obj/flow_tb: $(FLOW_SOURCES) tb/unit/flow/flow_tb.sv
	mkdir -p $(FLOW_BUILD)
	$(FLOW_VERILATE) --top-module flow_tb --Mdir $(FLOW_BUILD)/obj -o flow_tb $^ \
	  > $(FLOW_BUILD)/verilator.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/verilator.log; exit 1; }

# A test passes only on its own PASS line. A crash, a time-out or a missing
# line counts as a failure.
# interleave sends lookups beyond the specification's bound on frame ends, where the
# 64-cycle command answer is not guaranteed, and it fails on the present design. It still
# runs and is reported as a known miss (README known issues). If it passes, the target fails,
# so that the list is kept true.
FLOW_KNOWN_MISSES := interleave

flow-test: flow-lint $(FLOW_BUILD)/obj/flow_tb
	@passed=0; failed=0; missed=0; \
	for test in $(FLOW_TESTS); do \
	  timeout 900 $(FLOW_BUILD)/obj/flow_tb +scenario=$$test +seed=$(FLOW_SEED) +verilator+rand+reset+2 > $(FLOW_BUILD)/$$test.log 2>&1; \
	  known=0; for miss in $(FLOW_KNOWN_MISSES); do [ "$$miss" = "$$test" ] && known=1; done; \
	  if grep -q "^RESULT PASS $$test" $(FLOW_BUILD)/$$test.log; then \
	    if [ $$known = 1 ]; then failed=$$((failed+1)); echo "FAIL flow $$test (passes but is listed as a known miss)"; \
	    else passed=$$((passed+1)); echo "PASS flow $$test"; fi; \
	  elif [ $$known = 1 ]; then missed=$$((missed+1)); echo "MISS flow $$test (known miss, README known issues)"; \
	  else failed=$$((failed+1)); echo "FAIL flow $$test"; fi; \
	  grep "^  " $(FLOW_BUILD)/$$test.log; \
	done; \
	echo "$$passed passed, $$failed failed, $$missed known misses"; \
	test $$failed -eq 0

# PLANTED FAULTS
# Each line of the list plants one fault in a copy of the RTL and names the
# tests that must catch it.
flow-mutants:
	tb/unit/flow/run_mutants.sh tb/unit/flow/mutants.txt $(FLOW_BUILD)/mutants

# OUT-OF-CONTEXT PLACE AND ROUTE
# 104 MHz, a third above the core clock, on both grades. Both are placed and
# routed before the result is judged, so that a miss on one still leaves the
# other's report. A grade passes only on nextpnr's exit status and the PASS
# line printed after routing, because the line printed after placement also
# says PASS. Routing alone has taken nearly an hour on a loaded machine. Another
# seed or a single grade is given on the command line:
#   make -f rtl/core/flow.mk ooc-flow FLOW_GRADES=7 FLOW_PNR_SEED=2
FLOW_OOC      := $(FLOW_BUILD)/ooc
FLOW_GRADES   ?= 8 7
FLOW_PNR_SEED ?= 1

$(FLOW_OOC)/flow_table.json: $(FLOW_SOURCES)
	mkdir -p $(FLOW_OOC)
	yosys -q -l $(FLOW_OOC)/synth.log -p "read_slang -D SYNTHESIS $^ --top flow_table; \
	  synth_ecp5 -nowidelut -top flow_table -json $@; tee -o $(FLOW_OOC)/utilisation.txt stat"

ooc-flow: $(FLOW_OOC)/flow_table.json
	@status=0; \
	for grade in $(FLOW_GRADES); do \
	  run=$(FLOW_OOC)/grade$$grade-seed$(FLOW_PNR_SEED); \
	  timeout 7200 nextpnr-ecp5 --85k --package CABGA381 --speed $$grade --out-of-context \
	    --placer static --freq 104 --seed $(FLOW_PNR_SEED) --json $< \
	    --report $$run.json --log $$run.log > /dev/null 2>&1 || status=1; \
	  fmax=$$(sed -n '/Routing complete/,$$p' $$run.log | grep "Max frequency for clock" | tail -1); \
	  echo "$$fmax" | grep -q "PASS at 104.00 MHz" || status=1; \
	  fmax=$${fmax#Info: }; \
	  echo "grade $$grade seed $(FLOW_PNR_SEED): $${fmax:-no Fmax after routing in $$run.log}"; \
	done; \
	exit $$status
