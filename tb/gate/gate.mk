# GATE-LEVEL SMOKE TEST
# The synthesized netlist runs in Verilator with the ECP5 cell models that Yosys installs. The
# library is read without cells_sim.v itself, because that file declares DP16KD as a black box,
# and tb/gate/DP16KD.sv takes its place. tb/gate/TRELLIS_IO.sv must come before common_sim.vh,
# since Verilator keeps the first of two declarations of a module.
GATE_DIR      := $(BUILD)/gate
GATE_NETLIST  := $(GATE_DIR)/switch_top_gate.v
GATE_SIM      := $(GATE_DIR)/obj/tb_gate
GATE_LIBRARY  := $(shell yosys-config --datdir)/ecp5
GATE_CELLS    := tb/gate/TRELLIS_IO.sv $(GATE_LIBRARY)/common_sim.vh $(GATE_LIBRARY)/ccu2c_sim.vh
GATE_MODELS   := sim/ecp5/DCCA.sv sim/ecp5/DELAYG.sv sim/ecp5/EHXPLLL.sv sim/ecp5/IDDRX1F.sv \
                 sim/ecp5/ODDRX1F.sv tb/gate/DP16KD.sv
GATE_SOURCES  := $(GATE_CELLS) $(GATE_MODELS) tb/gate/tb_gate.sv
GATE_LIMIT_US ?= 1500

GATE_VERILATOR_FLAGS := --binary --timing --top-module tb_gate -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps +define+NO_INCLUDES -I$(GATE_LIBRARY) \
  -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -j 2

# The netlist is written with numbered names, aliases and unused wires removed, because the long
# names that Yosys derives from the logic swell the generated C++. Its cells and connections are
# those of the synthesis result. The C++ is compiled unoptimized, since at -O1 the first of its
# two halves had not compiled after seven minutes.
GATE_WRITE := rename -hide; opt_clean -purge; rename -enumerate; write_verilog -noattr

.PHONY: gate-build gate-smoke gate-fault

# gate_verilate DIRECTORY NETLIST: the command that builds the simulator of one netlist
gate_verilate = bash -c "verilator $(GATE_VERILATOR_FLAGS) -Mdir $(1)/obj -o tb_gate $(GATE_SOURCES) $(2) \
  > $(1)/verilator.log 2>&1 || { tail -n 40 $(1)/verilator.log; exit 1; }"

# Only TRELLIS_IO may be declared twice
gate_duplicates = ! grep 'Duplicate declaration of module' $(1)/verilator.log | grep -v "'TRELLIS_IO'"

# gate_run DIRECTORY: run the smoke test, keep its log and print its summary and wall time
define gate_run
	@start=$$(date +%s); \
	timeout 7200 stdbuf -oL $(1)/obj/tb_gate +limit_us=$(GATE_LIMIT_US) > $(1)/smoke.log 2>&1; status=$$?; \
	grep '^GATE \(ERROR\|frames\|RESULT\)' $(1)/smoke.log | head -n 20; \
	echo "gate: exit $$status, $$(( $$(date +%s) - start )) s wall, log in $(1)/smoke.log"; \
	echo $$status > $(1)/smoke.status
endef

# NETLIST AND SIMULATOR
gate-build: synth
	@mkdir -p $(GATE_DIR)
	$(STAGE) --stamp $(GATE_DIR)/netlist.stamp --inputs $(SYNTH_JSON) --outputs $(GATE_NETLIST) -- \
	  yosys -q -l $(GATE_DIR)/netlist.log -p "read_json $(SYNTH_JSON); $(GATE_WRITE) $(GATE_NETLIST)"
	$(STAGE) --stamp $(GATE_DIR)/obj.stamp --inputs $(GATE_NETLIST) $(GATE_SOURCES) \
	  --outputs $(GATE_SIM) -- $(call gate_verilate,$(GATE_DIR),$(GATE_NETLIST))
	@$(call gate_duplicates,$(GATE_DIR))

# SMOKE RUN
# Passes only on the testbench's own PASS line. A crash, a time-out or a missing line fails.
gate-smoke: gate-build
	$(call gate_run,$(GATE_DIR))
	@[ "$$(cat $(GATE_DIR)/smoke.status)" = 0 ] && grep -q '^GATE RESULT PASS' $(GATE_DIR)/smoke.log

# PLANTED FAULT
# A copy of the netlist has the rising-edge bit 1 of port 3's transmit data tied low. The run
# must end with a FAIL line that names a changed byte on port 3.
GATE_FAULT_DIR := $(GATE_DIR)/fault

gate-fault: gate-build
	@mkdir -p $(GATE_FAULT_DIR)
	perl -0pe 's/\.D0\([^)]*\),(\s*\.D1\([^)]*\),\s*\.Q\(rgmii_txd\[13\]\))/.D0(1\x27h0),$$1/ or die "no ODDRX1F drives rgmii_txd[13]\n"' \
	  $(GATE_NETLIST) > $(GATE_FAULT_DIR)/switch_top_gate.v
	! cmp -s $(GATE_NETLIST) $(GATE_FAULT_DIR)/switch_top_gate.v
	$(call gate_verilate,$(GATE_FAULT_DIR),$(GATE_FAULT_DIR)/switch_top_gate.v)
	@$(call gate_duplicates,$(GATE_FAULT_DIR))
	$(call gate_run,$(GATE_FAULT_DIR))
	@grep -q '^GATE RESULT FAIL' $(GATE_FAULT_DIR)/smoke.log \
	  && grep -q '^GATE ERROR .*port 3: frame [0-9]* (.*) byte' $(GATE_FAULT_DIR)/smoke.log \
	  && echo "gate-fault: the tied data bit on port 3 was caught" \
	  || { echo "gate-fault: the tied data bit on port 3 was not caught"; exit 1; }
