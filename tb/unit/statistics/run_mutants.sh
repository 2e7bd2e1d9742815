#!/bin/bash
set -u
list=$1
work=$2
root=$(pwd)
caught=0
missed=0

while IFS=$'\t' read -r name file expression bench tests; do
  name=$(echo "$name" | xargs)
  [ -z "$name" ] && continue
  case "$name" in \#*) continue ;; esac
  file=$(echo "$file" | xargs)
  bench=$(echo "$bench" | xargs)
  expression=$(echo "$expression" | sed 's/^ *//; s/ *$//')

  case "$bench" in
    statistics)
      sources="rtl/switch_pkg.sv rtl/lib/sync_sample.sv rtl/core/statistics_ram.sv rtl/core/statistics_bank.sv"
      sources="$sources rtl/core/statistics.sv rtl/core/core_registers.sv tb/unit/statistics/statistics_tb.sv"
      top=statistics_tb ;;
    core_registers)
      sources="rtl/switch_pkg.sv rtl/core/core_registers.sv tb/unit/core_registers/core_registers_tb.sv"
      top=core_registers_tb ;;
    *) echo "ERROR $name: unknown testbench '$bench'"; missed=$((missed + 1)); continue ;;
  esac

  # Copy, plant, build
  copy=$work/$name
  rm -rf "$copy"
  mkdir -p "$copy/rtl/core" "$copy/rtl/lib" "$copy/tb/unit"
  cp "$root"/rtl/switch_pkg.sv "$copy/rtl/"
  cp "$root"/rtl/lib/*.sv "$copy/rtl/lib/"
  cp "$root"/rtl/core/*.sv "$copy/rtl/core/"
  cp -r "$root"/tb/unit/statistics "$root"/tb/unit/core_registers "$copy/tb/unit/"
  sed -i -e "$expression" "$copy/$file"
  if cmp -s "$root/$file" "$copy/$file"; then
    echo "ERROR $name: the fault did not apply to $file"
    missed=$((missed + 1))
    continue
  fi

  if ! (cd "$copy" && verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
          --top-module $top --Mdir obj -o $top $sources) > "$copy/build.log" 2>&1; then
    echo "ERROR $name: the copy does not build, see $copy/build.log"
    missed=$((missed + 1))
    continue
  fi

  # Run the named tests
  failing=""
  for test in $tests; do
    timeout 900 "$copy/obj/$top" +scenario=$test > "$copy/$test.log" 2>&1
    grep -q "^RESULT PASS $test" "$copy/$test.log" || failing="$failing $test"
  done
  if [ -n "$failing" ]; then
    echo "CAUGHT $name by$failing: $(grep -m1 -h 'ERROR\|Error\|RESULT FAIL' "$copy"/*.log | head -1)"
    caught=$((caught + 1))
  else
    echo "MISSED $name"
    missed=$((missed + 1))
  fi
done < "$list"

echo "$caught caught, $missed missed"
[ "$missed" -eq 0 ]
