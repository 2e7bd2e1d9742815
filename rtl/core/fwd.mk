# Make rules for the segmenter, arbiter, address table and forwarding units.
# Included from the top Makefile, or run alone from the repository root:
#   make -f rtl/core/fwd.mk fwd-test

FWD_BUILD      ?= build/fwd
FWD_WAIVERS    := tb/unit/segmenter/lint_waivers.vlt
FWD_SEGMENTER  := rtl/switch_pkg.sv rtl/core/cell_segmenter.sv rtl/core/port_arbiter.sv
FWD_ADDRESS    := rtl/switch_pkg.sv rtl/lib/ram_1r1w.sv rtl/lib/set_hash.sv rtl/core/address_table.sv rtl/core/forwarding.sv

FWD_SEGMENTER_TESTS := line_rate_65 offsets_65 overspeed_65 line_rate_64 line_rate_1518 mixed backlog back_to_back aborts core_reset \
                       alignments second_step
FWD_ADDRESS_TESTS   := rules same_set moves fill aging commands static write_fill learn_write mixed aging_time \
                       stash_aging slot_pairs busy_slots command_visit_wait

FWD_VERILATE := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps

FWD_SEED_GRADE8 ?= 1
FWD_SEED_GRADE7 ?= 1

.PHONY: fwd-lint fwd-test ooc-fwd ooc-address fwd-mutants

# LINT
# Verilator -Wall on the RTL, then an Icarus elaboration of the same files.
fwd-lint:
	mkdir -p $(FWD_BUILD)
	verilator --lint-only -Wall $(FWD_WAIVERS) $(FWD_SEGMENTER) tb/unit/segmenter/segmenter_ooc.sv --top-module segmenter_ooc
	verilator --lint-only -Wall $(FWD_WAIVERS) $(FWD_ADDRESS) tb/unit/address/forwarding_ooc.sv --top-module forwarding_ooc
	iverilog -g2012 -o $(FWD_BUILD)/icarus_segmenter.vvp $(FWD_SEGMENTER) tb/unit/segmenter/segmenter_ooc.sv
	iverilog -g2012 -o $(FWD_BUILD)/icarus_forwarding.vvp $(FWD_ADDRESS) tb/unit/address/forwarding_ooc.sv

# UNIT TESTS
$(FWD_BUILD)/segmenter_obj/segmenter_tb: $(FWD_SEGMENTER) tb/unit/segmenter/segmenter_tb.sv
	@mkdir -p $(FWD_BUILD)
	$(FWD_VERILATE) --top-module segmenter_tb --Mdir $(FWD_BUILD)/segmenter_obj -o segmenter_tb $^

$(FWD_BUILD)/address_obj/address_tb: $(FWD_ADDRESS) tb/unit/address/address_tb.sv
	$(FWD_VERILATE) --top-module address_tb --Mdir $(FWD_BUILD)/address_obj -o address_tb $^

# The same testbench with the real core clock, for the aging rate alone.
$(FWD_BUILD)/address_rate_obj/address_tb: $(FWD_ADDRESS) tb/unit/address/address_tb.sv
	$(FWD_VERILATE) --top-module address_tb -GCORE_HZ=78125000 --Mdir $(FWD_BUILD)/address_rate_obj -o address_tb $^

# A test passes only on its own PASS line. A crash, a time-out or a missing
# line counts as a failure.
fwd-test: fwd-lint $(FWD_BUILD)/segmenter_obj/segmenter_tb $(FWD_BUILD)/address_obj/address_tb \
          $(FWD_BUILD)/address_rate_obj/address_tb
	@passed=0; failed=0; \
	for test in $(FWD_SEGMENTER_TESTS); do \
	  timeout 900 $(FWD_BUILD)/segmenter_obj/segmenter_tb +scenario=$$test > $(FWD_BUILD)/segmenter_$$test.log 2>&1; \
	  if grep -q "^RESULT PASS $$test" $(FWD_BUILD)/segmenter_$$test.log; then passed=$$((passed+1)); echo "PASS segmenter $$test"; \
	  else failed=$$((failed+1)); echo "FAIL segmenter $$test"; fi; \
	done; \
	for test in $(FWD_ADDRESS_TESTS); do \
	  timeout 900 $(FWD_BUILD)/address_obj/address_tb +scenario=$$test > $(FWD_BUILD)/address_$$test.log 2>&1; \
	  if grep -q "^RESULT PASS $$test" $(FWD_BUILD)/address_$$test.log; then passed=$$((passed+1)); echo "PASS address $$test"; \
	  else failed=$$((failed+1)); echo "FAIL address $$test"; fi; \
	done; \
	timeout 900 $(FWD_BUILD)/address_rate_obj/address_tb +scenario=aging_rate > $(FWD_BUILD)/address_aging_rate.log 2>&1; \
	if grep -q "^RESULT PASS aging_rate" $(FWD_BUILD)/address_aging_rate.log; then passed=$$((passed+1)); echo "PASS address aging_rate"; \
	else failed=$$((failed+1)); echo "FAIL address aging_rate"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# PLANTED FAULTS
# Each line of the lists plants one fault in a copy of the RTL and names the
# tests that must catch it.
fwd-mutants:
	tb/unit/segmenter/run_mutants.sh tb/unit/segmenter/mutants.txt $(FWD_BUILD)/mutants
	tb/unit/segmenter/run_mutants.sh tb/unit/address/mutants.txt $(FWD_BUILD)/mutants

# OUT-OF-CONTEXT PLACE AND ROUTE
# Grade 8 at 104 MHz, a third above the core clock, for each pair of units.
$(FWD_BUILD)/ooc/segmenter.json: $(FWD_SEGMENTER) tb/unit/segmenter/segmenter_ooc.sv
	mkdir -p $(FWD_BUILD)/ooc
	yosys -q -l $(FWD_BUILD)/ooc/segmenter_synth.log -p "read_slang $^ --top segmenter_ooc; synth_ecp5 -nowidelut -top segmenter_ooc -json $@; stat"

$(FWD_BUILD)/ooc/forwarding.json: $(FWD_ADDRESS) tb/unit/address/forwarding_ooc.sv
	mkdir -p $(FWD_BUILD)/ooc
	yosys -q -l $(FWD_BUILD)/ooc/forwarding_synth.log -p "read_slang -D SYNTHESIS $^ --top forwarding_ooc; \
	  proc; setattr -set keep 1 forwarding_ooc/w:*_copy %ci1 forwarding_ooc/c:* %i; \
	  synth_ecp5 -nowidelut -top forwarding_ooc -json $@; stat"

$(FWD_BUILD)/ooc/%_report.json: $(FWD_BUILD)/ooc/%.json
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --freq 104 --seed 1 \
	  --json $< --report $@ --log $(FWD_BUILD)/ooc/$*_pnr.log

ooc-fwd: $(FWD_BUILD)/ooc/segmenter_report.json $(FWD_BUILD)/ooc/forwarding_report.json
	@for unit in segmenter forwarding; do \
	  grep -q "PASS at 104.00 MHz" $(FWD_BUILD)/ooc/$${unit}_pnr.log || { echo "$$unit misses 104 MHz"; exit 1; }; \
	  grep "Max frequency for clock" $(FWD_BUILD)/ooc/$${unit}_pnr.log | tail -1; \
	done

# The table and forwarding on both grades, each on its own seed.
$(FWD_BUILD)/ooc/forwarding_grade%_report.json: $(FWD_BUILD)/ooc/forwarding.json
	nextpnr-ecp5 --85k --package CABGA381 --speed $* --out-of-context --placer static --freq 104 \
	  --seed $(FWD_SEED_GRADE$*) --json $< --report $@ --log $(FWD_BUILD)/ooc/forwarding_grade$*_pnr.log

ooc-address: $(FWD_BUILD)/ooc/forwarding_grade8_report.json $(FWD_BUILD)/ooc/forwarding_grade7_report.json
	@for grade in 8 7; do \
	  log=$(FWD_BUILD)/ooc/forwarding_grade$${grade}_pnr.log; \
	  grep -q "PASS at 104.00 MHz" $$log || { echo "grade $$grade misses 104 MHz"; exit 1; }; \
	  echo "grade $$grade: $$(grep 'Max frequency for clock' $$log | tail -1)"; \
	done
