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
    segmenter) sources="rtl/switch_pkg.sv rtl/core/cell_segmenter.sv rtl/core/port_arbiter.sv" ;;
    address)   sources="rtl/switch_pkg.sv rtl/lib/ram_1r1w.sv rtl/lib/set_hash.sv rtl/core/address_table.sv rtl/core/forwarding.sv" ;;
    *) echo "ERROR $name: unknown testbench '$bench'"; missed=$((missed + 1)); continue ;;
  esac

  # Copy, plant, build
  copy=$work/$name
  rm -rf "$copy"
  mkdir -p "$copy/rtl/core" "$copy/rtl/lib" "$copy/tb/unit/$bench"
  cp "$root"/rtl/switch_pkg.sv "$copy/rtl/"
  cp "$root"/rtl/lib/*.sv "$copy/rtl/lib/"
  cp "$root"/rtl/core/*.sv "$copy/rtl/core/"
  cp "$root/tb/unit/$bench/${bench}_tb.sv" "$copy/tb/unit/$bench/"
  sed -i -e "$expression" "$copy/$file"
  if cmp -s "$root/$file" "$copy/$file"; then
    echo "ERROR $name: the fault did not apply to $file"
    missed=$((missed + 1))
    continue
  fi

  if ! (cd "$copy" && verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
          --top-module ${bench}_tb --Mdir obj -o ${bench}_tb $sources tb/unit/$bench/${bench}_tb.sv) \
       > "$copy/build.log" 2>&1; then
    echo "ERROR $name: the copy does not build, see $copy/build.log"
    missed=$((missed + 1))
    continue
  fi

  # Run the named tests
  failing=""
  for test in $tests; do
    timeout 900 "$copy/obj/${bench}_tb" +scenario=$test > "$copy/$test.log" 2>&1
    grep -q "^RESULT PASS $test" "$copy/$test.log" || failing="$failing $test"
  done
  if [ -n "$failing" ]; then
    echo "CAUGHT $name by$failing: $(grep -m1 -h 'ERROR\|%Error\|RESULT FAIL' "$copy"/*.log | head -1)"
    caught=$((caught + 1))
  else
    echo "MISSED $name"
    missed=$((missed + 1))
  fi
done < "$list"

echo "$caught caught, $missed missed"
[ "$missed" -eq 0 ]
