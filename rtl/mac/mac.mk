MAC_BUILD  := build/mac
TOP_BUILD  := build/top
MAC_RTL    := rtl/switch_pkg.sv rtl/lib/sync_bit.sv rtl/lib/reset_sync.sv rtl/lib/reset_copy.sv \
              rtl/lib/ram_1r1w_dual_clock.sv rtl/lib/fifo_reset.sv rtl/lib/sync_bit_clear.sv rtl/lib/reset_sync_clocked.sv rtl/mac/rgmii_rx.sv rtl/mac/rgmii_tx.sv \
              rtl/mac/rx_mac.sv rtl/mac/rx_fifo.sv rtl/mac/rx_port.sv \
              rtl/mac/tx_fifo.sv rtl/mac/tx_mac.sv rtl/mac/tx_port.sv
TOP_RTL    := $(MAC_RTL) rtl/lib/clock_activity.sv rtl/mgmt/spi_slave.sv rtl/mgmt/mgmt_registers.sv \
              rtl/mgmt/mdio_master.sv rtl/mgmt/register_bridge.sv rtl/mgmt/management.sv \
              rtl/top/clock_reset.sv rtl/top/switch_top.sv
ECP5_MODELS := $(wildcard sim/ecp5/*.sv)
ECP5_LIBRARY := -v $(shell yosys-config --datdir)/ecp5/cells_bb.v -v rtl/top/ecp5_io.svh

# The top-level checks run against a stand-in core, so that they do not wait
# for the core. Set TOP_CORE to the core sources to check the whole image.
TOP_CORE   ?= tb/unit/mac/switch_core_stub.sv

.PHONY: mac-test mac-mutants mac-state-codes mac-lint mac-timing top-synth top-pnr lpf-check

# UNIT TESTS
mac-test:
	tb/unit/mac/run_tests.sh

mac-mutants:
	tb/unit/mac/run_tests.sh --mutants

# tx_port synthesized alone by the flow and its netlist simulated from every code
# of the transmit MAC's state register
mac-state-codes:
	tb/unit/mac/state_codes.sh

# LINT
mac-lint:
	verilator --lint-only -Wall --timing --timescale 1ns/1ps -Irtl -Irtl/lib $(wildcard rtl/lib/*.vlt) rtl/mac/mac.vlt \
	  rtl/mgmt/mgmt.vlt $(TOP_RTL) $(TOP_CORE) $(ECP5_MODELS) --top-module switch_top
	mkdir -p $(MAC_BUILD)
	iverilog -g2012 -o $(MAC_BUILD)/switch_top_elaborate.vvp -s switch_top $(TOP_RTL) $(TOP_CORE) $(ECP5_MODELS)

# TOP LEVEL, SYNTHESIS AND PLACE AND ROUTE
top-synth:
	mkdir -p $(TOP_BUILD)
	yosys -q -l $(TOP_BUILD)/synth.log -p "read_slang -D SYNTHESIS $(ECP5_LIBRARY) \
	  $(TOP_RTL) $(TOP_CORE) --top switch_top; synth_ecp5 -top switch_top -nowidelut -json $(TOP_BUILD)/switch_top.json; \
	  tee -o $(TOP_BUILD)/synth_stat.txt stat"

top-pnr: top-synth lpf-check
	RGMII_DELAYS=$(TOP_BUILD)/rgmii_delays.txt nextpnr-ecp5 --85k --package CABGA381 --speed $(SPEED) --seed 1 --lpf constraints/switch.lpf \
	  --json $(TOP_BUILD)/switch_top.json --textcfg $(TOP_BUILD)/switch_top.config \
	  --report $(TOP_BUILD)/pnr_report.json --detailed-timing-report --log $(TOP_BUILD)/pnr.log \
	  --post-route scripts/flow/rgmii_delays.py
	cat $(TOP_BUILD)/rgmii_delays.txt
	ecppack $(TOP_BUILD)/switch_top.config $(TOP_BUILD)/switch_top.bit

# OUT-OF-CONTEXT TIMING, SPEED=8|7 SEED=n
# Each clock is timed a third above its own rate, 166.7 MHz for the port clock
# and 104.2 MHz for core_clk. Each unit is timed inside a harness, and tx_port's
# harness narrows the 256-bit write port to fit the package.
# The harnesses register every core-side port in core_clk and the transmit reset
# in tx_clk, so the only ports on pins are the RGMII pins, the clocks, the
# asynchronous receive reset request and the Gray counts. In the whole image the
# reset request is asynchronous and the Gray counts cross into the statistics
# synchronizers, so no pin here stands for a synchronous path of the image.
MAC_TIMING := $(MAC_BUILD)/ooc/grade$(SPEED)-seed$(SEED)

# Port 0 keeps its RGMII pins, the clocks take the receive clock pins of ports
# 0 to 2, and unit_lpf.py puts every other port on a free 2.5 V data ball.
RX_PORT_PINS := --place 'rx_clk=rgmii_rxc[0]' --place 'core_clk=rgmii_rxc[1]' \
                --place 'rgmii_rx_ctl=rgmii_rx_ctl[0]' $(foreach bit,0 1 2 3,--place 'rgmii_rxd[$(bit)]=rgmii_rxd[$(bit)]') \
                --frequency rx_clk=166.7 --frequency core_clk=104.2
TX_PORT_PINS := --place 'tx_clk=rgmii_rxc[2]' --place 'core_clk=rgmii_rxc[1]' \
                --place 'rgmii_txc=rgmii_txc[0]' --place 'rgmii_tx_ctl=rgmii_tx_ctl[0]' \
                $(foreach bit,0 1 2 3,--place 'rgmii_txd[$(bit)]=rgmii_txd[$(bit)]') \
                --frequency tx_clk=166.7 --frequency core_clk=104.2

$(MAC_TIMING)/%.json: $(MAC_RTL) tb/unit/mac/%_timing.sv
	mkdir -p $(MAC_TIMING)
	yosys -q -l $(MAC_TIMING)/$*.synth.log -p "read_slang -D SYNTHESIS $(ECP5_LIBRARY) $^ --top $*_timing; \
	  synth_ecp5 -top $*_timing -nowidelut -json $@"

$(MAC_TIMING)/rx_port.lpf: $(MAC_TIMING)/rx_port.json scripts/pins/unit_lpf.py scripts/pins/pins.csv
	python3 scripts/pins/unit_lpf.py --netlist $< --top rx_port_timing $(RX_PORT_PINS) --output $@

$(MAC_TIMING)/tx_port.lpf: $(MAC_TIMING)/tx_port.json scripts/pins/unit_lpf.py scripts/pins/pins.csv
	python3 scripts/pins/unit_lpf.py --netlist $< --top tx_port_timing $(TX_PORT_PINS) --output $@

mac-timing: $(MAC_TIMING)/rx_port.lpf $(MAC_TIMING)/tx_port.lpf
	python3 scripts/pins/unit_lpf.py --netlist $(MAC_TIMING)/rx_port.json --top rx_port_timing $(RX_PORT_PINS) \
	  --check $(MAC_TIMING)/rx_port.lpf
	python3 scripts/pins/unit_lpf.py --netlist $(MAC_TIMING)/tx_port.json --top tx_port_timing $(TX_PORT_PINS) \
	  --check $(MAC_TIMING)/tx_port.lpf
	failed=""; for unit in rx_port tx_port; do \
	  nextpnr-ecp5 --85k --package CABGA381 --speed $(SPEED) --seed $(SEED) --lpf $(MAC_TIMING)/$$unit.lpf \
	    --json $(MAC_TIMING)/$$unit.json --report $(MAC_TIMING)/$$unit.timing.json \
	    --log $(MAC_TIMING)/$$unit.pnr.log || failed="$$failed $$unit"; \
	  grep "Max frequency for clock" $(MAC_TIMING)/$$unit.pnr.log | tail -2; \
	done; \
	[ -z "$$failed" ] || { echo "mac-timing: failed:$$failed"; exit 1; }

# SEGMENTER AND ARBITER
# Unit tests and planted faults as in fwd.mk, built with two jobs, and the
# pair placed alone at 104 MHz on either grade.
SEGMENTER_BUILD := $(MAC_BUILD)/segmenter
SEGMENTER_RTL   := rtl/switch_pkg.sv rtl/core/cell_segmenter.sv rtl/core/port_arbiter.sv
SEGMENTER_TESTS := line_rate_65 offsets_65 overspeed_65 line_rate_64 line_rate_1518 mixed backlog back_to_back aborts core_reset \
                   alignments second_step
SEGMENTER_OOC   := $(SEGMENTER_BUILD)/ooc/grade$(SPEED)-seed$(SEED)

.PHONY: segmenter-test segmenter-mutants segmenter-timing segmenter-seeds

$(SEGMENTER_BUILD)/obj/segmenter_tb: $(SEGMENTER_RTL) tb/unit/segmenter/segmenter_tb.sv
	@mkdir -p $(SEGMENTER_BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module segmenter_tb --Mdir $(SEGMENTER_BUILD)/obj -o segmenter_tb $^

segmenter-test: $(SEGMENTER_BUILD)/obj/segmenter_tb
	@failed=0; for test in $(SEGMENTER_TESTS); do \
	  timeout 900 $< +scenario=$$test > $(SEGMENTER_BUILD)/$$test.log 2>&1; \
	  if grep -q "^RESULT PASS $$test" $(SEGMENTER_BUILD)/$$test.log; then echo "PASS segmenter $$test"; \
	  else failed=$$((failed+1)); echo "FAIL segmenter $$test"; fi; \
	done; test $$failed -eq 0

segmenter-mutants:
	tb/unit/segmenter/run_mutants.sh tb/unit/segmenter/mutants.txt $(SEGMENTER_BUILD)/mutants

segmenter-timing: $(SEGMENTER_RTL) tb/unit/segmenter/segmenter_ooc.sv
	mkdir -p $(SEGMENTER_OOC)
	yosys -q -l $(SEGMENTER_OOC)/synth.log -p "read_slang $^ --top segmenter_ooc; \
	  synth_ecp5 -nowidelut -top segmenter_ooc -json $(SEGMENTER_OOC)/segmenter.json; stat"
	nextpnr-ecp5 --85k --package CABGA381 --speed $(SPEED) --seed $(SEED) --out-of-context --placer static --freq 104 \
	  --json $(SEGMENTER_OOC)/segmenter.json --report $(SEGMENTER_OOC)/report.json --log $(SEGMENTER_OOC)/pnr.log
	grep "Max frequency for clock" $(SEGMENTER_OOC)/pnr.log | tail -1

# The same placement on grade 7 seeds 1 to 3 and grade 8 seeds 1 and 2, all
# from one netlist and one thread each, so that make -j3 keeps to three cores.
# Each run must meet 104 MHz, and a run that ends without a figure or with an
# error fails.
SEGMENTER_SEEDS_BUILD := $(SEGMENTER_BUILD)/seeds
SEGMENTER_RUNS        := grade7-seed1 grade7-seed2 grade7-seed3 grade8-seed1 grade8-seed2

$(SEGMENTER_SEEDS_BUILD)/segmenter.json: $(SEGMENTER_RTL) tb/unit/segmenter/segmenter_ooc.sv
	mkdir -p $(@D)
	yosys -q -l $(@D)/synth.log -p "read_slang $^ --top segmenter_ooc; \
	  synth_ecp5 -nowidelut -top segmenter_ooc -json $@; stat"

$(SEGMENTER_SEEDS_BUILD)/%/status: $(SEGMENTER_SEEDS_BUILD)/segmenter.json
	mkdir -p $(@D)
	rm -f $(@D)/pnr.log $(@D)/report.json
	nextpnr-ecp5 --85k --package CABGA381 --speed $(patsubst grade%,%,$(firstword $(subst -, ,$*))) \
	  --seed $(patsubst seed%,%,$(lastword $(subst -, ,$*))) --out-of-context --placer static --freq 104 \
	  --threads 1 --json $< --report $(@D)/report.json --log $(@D)/pnr.log > /dev/null 2>&1; echo $$? > $@

segmenter-seeds: $(foreach run,$(SEGMENTER_RUNS),$(SEGMENTER_SEEDS_BUILD)/$(run)/status)
	@failed=0; for run in $(SEGMENTER_RUNS); do \
	  figure=$$(grep "Max frequency for clock" $(SEGMENTER_SEEDS_BUILD)/$$run/pnr.log 2>/dev/null | tail -1); \
	  echo "$$run: exit $$(cat $(SEGMENTER_SEEDS_BUILD)/$$run/status), $${figure:-no figure}"; \
	  if [ "$$(cat $(SEGMENTER_SEEDS_BUILD)/$$run/status)" != 0 ] || ! echo "$$figure" | grep -q "PASS at 104.00 MHz"; then \
	    failed=$$((failed + 1)); fi; \
	done; \
	echo "$$failed of $(words $(SEGMENTER_RUNS)) runs missed 104 MHz"; test $$failed -eq 0

# PINS
lpf-check:
	python3 scripts/pins/make_lpf.py --check
	python3 scripts/pins/check_pins.py constraints/switch.lpf
