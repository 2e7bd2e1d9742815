#!/bin/bash
set -u
list=$1
work=$2
root=$(pwd)
caught=0
missed=0

management_sources="rtl/switch_pkg.sv rtl/lib/sync_bit.sv rtl/mgmt/spi_slave.sv rtl/mgmt/mgmt_registers.sv
  rtl/mgmt/mdio_master.sv rtl/mgmt/register_bridge.sv rtl/mgmt/management.sv rtl/mgmt/register_bridge_core.sv
  tb/unit/mgmt/tb_management.sv"
monitor_sources="rtl/switch_pkg.sv rtl/lib/sync_bit.sv rtl/lib/reset_copy.sv rtl/lib/clock_activity.sv rtl/core/clock_monitor.sv
  rtl/lib/reset_sync.sv rtl/lib/fifo_reset.sv rtl/lib/ram_1r1w_dual_clock.sv rtl/mac/rx_fifo.sv
  tb/unit/clock_monitor/tb_clock_monitor.sv"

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
