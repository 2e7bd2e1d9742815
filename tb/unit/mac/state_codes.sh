#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/../../.."
build=build/mac/state_codes
mkdir -p "$build"
rm -f "$build"/tx_port.json "$build"/marked.json "$build"/state_flops.svh "$build"/tx_port_netlist.v \
      "$build"/tb_tx_state_codes.vvp "$build"/simulation.log

fail() {
  echo "FAIL state codes: $1"
  exit 1
}

for tool in yosys yosys-config iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

library=$(yosys-config --datdir)/ecp5
for model in cells_bb.v cells_sim.v common_sim.vh ccu2c_sim.vh; do
  [ -f "$library/$model" ] || fail "$library/$model not found"
done

sources=$(echo rtl/switch_pkg.sv rtl/lib/*.sv rtl/mac/rgmii_tx.sv rtl/mac/tx_fifo.sv rtl/mac/tx_mac.sv rtl/mac/tx_port.sv)

# SYNTHESIS
env RTL_SOURCES="$sources" SYNTH_JSON="$build/tx_port.json" SYNTH_TOP=tx_port \
  timeout 300 yosys -q -l "$build/synth.log" -c scripts/flow/synth.tcl \
  || fail "synthesis of tx_port failed (log in $build/synth.log)"

# STATE FLOPS
# FSM recoding can leave the state flops without the register's name, so they are
# marked in a second run of the same commands. synth_ecp5 stops before its flop
# mapping, after FSM recoding, and the cells that drive u_tx_mac.state get an
# attribute that the mapped flops keep. That netlist must equal the flow's apart
# from the attribute.
timeout 300 yosys -q -l "$build/mark.log" -p "
  read_slang -D SYNTHESIS -v $library/cells_bb.v -v rtl/top/ecp5_io.svh $sources --top tx_port;
  setattr -set keep 1 tx_port/n:*.chain;
  setattr -set keep 1 tx_port/n:*.first_stage;
  proc;
  setattr -set keep 1 tx_port/w:*_copy tx_port/w:*_copy.copy %u %ci1 tx_port/c:* %i;
  synth_ecp5 -top tx_port -nowidelut -run :map_ffs;
  setattr -set state_flop 1 w:u_tx_mac.state %ci1:+[Q] w:u_tx_mac.state %d;
  synth_ecp5 -top tx_port -nowidelut -run map_ffs:;
  write_json $build/marked.json" \
  || fail "marking run failed (log in $build/mark.log)"

python3 - "$build" <<'EOF' || fail "state flop search failed"
import json
import sys

def stop(message):
    print(message)
    sys.exit(1)

build = sys.argv[1]
flow = json.load(open(f"{build}/tx_port.json"))["modules"]["tx_port"]
marked = json.load(open(f"{build}/marked.json"))["modules"]["tx_port"]

flops = [name for name, cell in marked["cells"].items() if "state_flop" in cell["attributes"]]
for cell in marked["cells"].values():
    cell["attributes"].pop("state_flop", None)
if marked != flow:
    stop("the marked netlist differs from the flow's")
if not flops:
    stop("no flop drives u_tx_mac.state")

models = {"TRELLIS_FF", "LUT4", "CCU2C", "TRELLIS_DPR16X4", "ODDRX1F"}
unknown = sorted({cell["type"] for cell in flow["cells"].values()} - models)
if unknown:
    stop("no simulation model for " + ", ".join(unknown))
if any(flow["cells"][name]["type"] != "TRELLIS_FF" for name in flops):
    stop("a cell other than TRELLIS_FF drives u_tx_mac.state")

# Where the flow kept the register's name, its bits give the order and every
# flop on them must be marked
state_bits = flow["netnames"].get("u_tx_mac.state", {}).get("bits", [])
named = {name for name, cell in flow["cells"].items()
         if cell["type"] == "TRELLIS_FF" and cell["connections"]["Q"][0] in state_bits}
if not named <= set(flops):
    stop("flops on u_tx_mac.state were not marked: " + ", ".join(sorted(named - set(flops))))

def order(name):
    q = flow["cells"][name]["connections"]["Q"][0]
    return (state_bits.index(q) if q in state_bits else len(state_bits), name)

flops.sort(key=order)
for bit, name in enumerate(flops):
    cell = flow["cells"][name]
    print(f"state bit {bit}: {name} ({cell['parameters']['REGSET']}, {cell['parameters']['SRMODE']})")

# The testbench forces and reads the flops through this file
paths = [f"dut.\\{name} .Q" for name in flops]
with open(f"{build}/state_flops.svh", "w") as svh:
    svh.write(f"localparam int STATE_BITS = {len(flops)};\n\n")
    svh.write("logic [STATE_BITS-1:0] forced_state;\n\n")
    svh.write("function automatic logic [STATE_BITS-1:0] state_code();\n")
    svh.write("  return {" + ", ".join(reversed(paths)) + "};\n")
    svh.write("endfunction\n\n")
    svh.write("task automatic force_state();\n")
    for bit, path in enumerate(paths):
        svh.write(f"  force {path} = forced_state[{bit}];\n")
    svh.write("endtask\n\n")
    svh.write("task automatic release_state();\n")
    for path in paths:
        svh.write(f"  release {path};\n")
    svh.write("endtask\n")
EOF

# Yosys' FSM report says whether the register was recoded
if grep -q "Recoding FSM .*u_tx_mac.state" "$build/synth.log"; then
  grep -A8 "Recoding FSM .*u_tx_mac.state" "$build/synth.log" | grep -E "Recoding|mapping|->"
else
  echo "u_tx_mac.state was not recoded by the FSM pass"
fi

# NETLIST SIMULATION
timeout 300 yosys -q -p "read_json $build/tx_port.json; write_verilog -noattr $build/tx_port_netlist.v" \
  || fail "netlist not written"

# cells_sim.v includes the flop and I/O cell files twice, so NO_INCLUDES keeps the first
iverilog -g2012 -DNO_INCLUDES -I "$library" -I "$build" -o "$build/tb_tx_state_codes.vvp" -s tb_tx_state_codes \
  rtl/switch_pkg.sv "$library/cells_sim.v" sim/ecp5/ODDRX1F.sv "$build/tx_port_netlist.v" \
  tb/unit/mac/tb_tx_state_codes.sv > "$build/compile.log" 2>&1 \
  || { tail -n 20 "$build/compile.log"; fail "netlist testbench did not compile (log in $build/compile.log)"; }

timeout 300 vvp -n "$build/tb_tx_state_codes.vvp" > "$build/simulation.log" 2>&1
status=$?
grep -E "^(code|PASS|FAIL)" "$build/simulation.log"
[ "$status" -eq 0 ] || fail "simulation ended with status $status (log in $build/simulation.log)"
# Known misses (README known issues): a code with the data state and a state below it set,
# which only an upset makes, shifts the head beat for its one cycle, so the frame behind it
# leaves a byte short. Each must still return to idle at once; any other failing code, or a
# known one that passes, fails the run.
known_codes="0011 0110 0111"
if grep -q "^PASS tb_tx_state_codes" "$build/simulation.log" && ! grep -qE "^(FAIL|ERROR)" "$build/simulation.log"; then
  fail "every code passed, but $known_codes are listed as known misses"
fi
grep -qE "^FAIL tb_tx_state_codes: [0-9]+ of [0-9]+ codes fail$" "$build/simulation.log" \
  || fail "no result line (log in $build/simulation.log)"
! grep -E "^(ERROR|FAIL)" "$build/simulation.log" | grep -vqE "^FAIL tb_tx_state_codes: [0-9]+ of [0-9]+ codes fail$" \
  || fail "the simulation reported an error (log in $build/simulation.log)"
failing=$(grep -E "^code [01]+: fail" "$build/simulation.log" | cut -d' ' -f2 | tr -d ':' | tr '\n' ' ' | sed 's/ $//')
[ "$failing" = "$known_codes" ] || fail "failing codes '$failing' differ from the known misses '$known_codes'"
for code in $known_codes; do
  grep -qE "^code $code: fail, idle after 1 cycles, the next frame was not sent whole" "$build/simulation.log" \
    || fail "known miss $code did not return to idle at once"
done
echo "PASS state codes, known misses $known_codes"
