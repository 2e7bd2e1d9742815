#!/bin/sh
# Plants one fault at a time in a copy of the context bank and checks that
# the Murphi replay written for it fails. Exits non-zero if any goes unnoticed.
set -u

build=${1:-build/parse/mutants}
sources="rtl/switch_pkg.sv rtl/core/parse_pkg.sv rtl/core/parse_context_bank.sv
rtl/core/parse_context_ram.sv rtl/core/parse_delay_line.sv rtl/core/parse_engine.sv
rtl/core/parse_ethernet.sv rtl/core/parse_walk_table.sv"
missed=0
caught=0

# plant NAME REPLAY SED-EXPRESSION...
plant() {
  name=$1 replay=$2
  shift 2
  directory=$build/$name
  rm -rf "$directory"
  mkdir -p "$directory"
  for source in $sources; do cp "$source" "$directory/"; done
  target=$directory/parse_context_bank.sv
  for expression in "$@"; do sed -i "$expression" "$target"; done
  if cmp -s rtl/core/parse_context_bank.sv "$target"; then
    echo "$name: pattern not found"
    missed=$((missed + 1))
    return
  fi
  copies=""
  for source in $sources; do copies="$copies $directory/$(basename "$source")"; done
  if ! verilator --binary --timing -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style \
      --top-module tb_parse_engine -Mdir "$directory/obj" -o tb_parse_engine \
      $copies tb/unit/parse/tb_parse_engine.sv > "$directory/build.log" 2>&1; then
    echo "$name: does not build"
    missed=$((missed + 1))
    return
  fi
  "$directory/obj/tb_parse_engine" +frames=200 > "$directory/run.log" 2>&1
  if grep -q "^replay $replay: FAILED" "$directory/run.log"; then
    echo "$name: caught by $replay"
    caught=$((caught + 1))
  elif grep -q "^replay $replay: passed" "$directory/run.log"; then
    echo "$name: NOT caught by $replay"
    missed=$((missed + 1))
  else
    echo "$name: $replay did not run"
    missed=$((missed + 1))
  fi
}

plant no_forwarding murphi_context_no_forwarding \
  's/snoop\[stage\] = stage_valid\[stage\]/snoop[stage] = 1'"'"'b0 \&\& stage_valid[stage]/' \
  's/late_4 <= !fresh_valid/late_4 <= 1'"'"'b0 \&\& !fresh_valid/'
plant forward_at_loop_only murphi_context_forward_at_loop_only \
  's/snoop\[stage\] = stage_valid\[stage\]/snoop[stage] = 1'"'"'b0 \&\& stage_valid[stage]/'
plant no_read_stage_compare murphi_context_read_during_write \
  's/snoop\[stage\] = stage_valid\[stage\]/snoop[stage] = stage != 0 \&\& stage_valid[stage]/'

echo "$caught caught, $missed missed"
[ "$missed" -eq 0 ]
