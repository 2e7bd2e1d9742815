#!/bin/bash
set -u
list=$1
work=$2
root=$(pwd)
caught=0
missed=0

# The source lists are those of the unit tests in rtl/mgmt/mgmt.mk, which passes them in.
management_sources=${MANAGEMENT_SOURCES:?"run from make mgmt-mutants"}
monitor_sources=${MONITOR_SOURCES:?"run from make mgmt-mutants"}

while IFS=$'\t' read -r name file expression bench tests; do
  [ -z "$name" ] && continue
  case "$name" in \#*) continue ;; esac

  case "$bench" in
    management)    sources=$management_sources; timescale=1ns/1ps ;;
    clock_monitor) sources=$monitor_sources;    timescale=1ns/1fs ;;
    *) echo "ERROR $name: unknown testbench '$bench'"; missed=$((missed + 1)); continue ;;
  esac

  # Copy and plant
  copy=$work/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  for source in $sources; do
    mkdir -p "$copy/$(dirname "$source")"
    cp "$root/$source" "$copy/$source"
  done
  sed -i -e "$expression" "$copy/$file"
  if cmp -s "$root/$file" "$copy/$file"; then
    echo "ERROR $name: the fault did not apply to $file"
    missed=$((missed + 1))
    continue
  fi

  if ! (cd "$copy" && verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale $timescale \
          --top-module tb_$bench --Mdir obj -o tb_$bench $sources) > "$copy/build.log" 2>&1; then
    echo "ERROR $name: the copy does not build, see $copy/build.log"
    missed=$((missed + 1))
    continue
  fi

  # Run the named scenarios
  failing=""
  for test in $tests; do
    timeout 900 "$copy/obj/tb_$bench" +scenario=$test > "$copy/$test.log" 2>&1
    grep -q "^RESULT PASS $test$" "$copy/$test.log" || failing="$failing $test"
  done
  if [ -n "$failing" ]; then
    echo "CAUGHT $name by$failing: $(grep -h -m1 '^ERROR' "$copy"/*.log | head -1)"
    caught=$((caught + 1))
  else
    echo "MISSED $name"
    missed=$((missed + 1))
  fi
done < "$list"

echo "$caught caught, $missed missed"
[ "$missed" -eq 0 ]
