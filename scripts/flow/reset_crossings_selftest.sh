#!/usr/bin/env bash
set -u
work=$1
mkdir -p "$work"
failed=0

command -v yosys > /dev/null || { echo "reset-check-selftest: FAIL: yosys not found"; exit 1; }

for case in bad good; do
  netlist=$work/reset_crossing_$case.json
  if ! yosys -q -l "$work/reset_crossing_$case.log" -p "read_slang rtl/lib/reset_sync.sv rtl/lib/sync_bit.sv \
      tests/cases/reset_crossing_$case.sv --top reset_crossing_$case; synth_ecp5 -top reset_crossing_$case -json $netlist"; then
    echo "reset-check-selftest: FAIL: $case case did not synthesize"; failed=1; continue
  fi
  python3 scripts/flow/reset_crossings.py "$netlist" > "$work/reset_crossing_$case.txt"
  status=$?
  cat "$work/reset_crossing_$case.txt"
  if [ "$case" = bad ]; then
    if [ $status -eq 0 ] || ! grep -q "CROSSING clk: data_TRELLIS_FF_DI_Q (cleared by request_a) reaches state.DI" "$work/reset_crossing_$case.txt"; then
      echo "reset-check-selftest: FAIL: the crossing from head into state was not reported"; failed=1
    fi
  elif [ $status -ne 0 ] || ! grep -q "data clk: state .* reaches staged" "$work/reset_crossing_$case.txt"; then
    echo "reset-check-selftest: FAIL: the synchronized case failed, or its register without a reset was not listed"; failed=1
  fi
done

[ $failed -eq 0 ] && echo "reset-check-selftest: both cases behaved as expected"
exit $failed
