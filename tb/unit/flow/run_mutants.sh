#!/bin/bash
set -u
list=$1
work=$2
root=$(pwd)
sources="rtl/switch_pkg.sv rtl/lib/set_hash.sv rtl/lib/ram_1r1w.sv rtl/core/flow_table.sv"
caught=0
missed=0

while IFS=$'\t' read -r name file expression tests; do
  name=$(echo "$name" | xargs)
  [ -z "$name" ] && continue
  case "$name" in \#*) continue ;; esac
  file=$(echo "$file" | xargs)
  expression=$(echo "$expression" | sed 's/^ *//; s/ *$//')

  # Copy, plant, build
  copy=$work/$name
  rm -rf "$copy"
  mkdir -p "$copy/rtl/core" "$copy/rtl/lib" "$copy/tb/unit/flow"
  cp "$root/rtl/switch_pkg.sv" "$copy/rtl/"
  cp "$root/rtl/lib/set_hash.sv" "$root/rtl/lib/ram_1r1w.sv" "$copy/rtl/lib/"
  cp "$root/rtl/core/flow_table.sv" "$copy/rtl/core/"
  cp "$root/tb/unit/flow/flow_tb.sv" "$copy/tb/unit/flow/"
  sed -i -e "$expression" "$copy/$file"
  if cmp -s "$root/$file" "$copy/$file"; then
    echo "ERROR $name: the fault did not apply to $file"
    missed=$((missed + 1))
    continue
  fi

  if ! (cd "$copy" && verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
          --x-assign unique --x-initial unique --top-module flow_tb --Mdir obj -o flow_tb \
          $sources tb/unit/flow/flow_tb.sv) > "$copy/build.log" 2>&1; then
    echo "ERROR $name: the copy does not build, see $copy/build.log"
    missed=$((missed + 1))
    continue
  fi

  # Run the named tests
  failing=""
  for test in $tests; do
    timeout 900 "$copy/obj/flow_tb" +scenario=$test +verilator+rand+reset+2 > "$copy/$test.log" 2>&1
    grep -q "^RESULT PASS $test" "$copy/$test.log" || failing="$failing $test"
  done
  if [ -n "$failing" ]; then
    first=${failing# }; first=${first%% *}
    echo "CAUGHT $name by$failing: $(grep -m1 'ERROR\|RESULT FAIL\|Fatal' "$copy/$first.log")"
    caught=$((caught + 1))
  else
    echo "MISSED $name"
    missed=$((missed + 1))
  fi
done < "$list"

echo "$caught caught, $missed missed"
[ "$missed" -eq 0 ]
