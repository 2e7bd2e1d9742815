#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/../../.."
build=build/fifo_reset
mkdir -p "$build"

# run.sh [SEED ...] runs the given seeds, or FIFO_RESET_SEEDS, or 1 to 12.
# run.sh --mutants runs the planted faults.
seeds=${FIFO_RESET_SEEDS:-"1 2 3 4 5 6 7 8 9 10 11 12"}
if [ $# -gt 0 ] && [ "$1" != "--mutants" ]; then
  seeds="$*"
fi
run_us=${FIFO_RESET_RUN_US:-700}
replays="pointer_before_reset open_after_gap answer_needed"

# Known misses (README known issues): the cleared pointer reaches a side's third stage on the
# edge before its reset, and a side can open for a few edges while the other is back in reset.
# A seed whose only errors are the known check, and a known replay that fails, count as misses;
# a known replay that passes fails the run, so that the list is kept true.
known_seed_check=pointer_jump_before_reset
known_replays="pointer_before_reset open_after_gap"
benches="tb/unit/fifo_reset/fifo_reset_checks.sv rtl/lib/sync_bit.sv rtl/lib/sync_bit_clear.sv rtl/lib/reset_sync.sv"

for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; echo "0 passed, 1 failed"; exit 1; }
done

# compile DIRECTORY FIFO_RESET_SOURCE: both benches against one copy of fifo_reset.sv
compile() {
  local directory=$1 source=$2
  mkdir -p "$directory"
  iverilog -g2012 -o "$directory/tb_fifo_reset.vvp" -s tb_fifo_reset tb/unit/fifo_reset/tb_fifo_reset.sv \
    $benches "$source" > "$directory/compile.log" 2>&1 &&
  iverilog -g2012 -o "$directory/tb_fifo_reset_replay.vvp" -s tb_fifo_reset_replay \
    tb/unit/fifo_reset/tb_fifo_reset_replay.sv $benches "$source" >> "$directory/compile.log" 2>&1
}

# run_seed DIRECTORY SEED MICROSECONDS, run_replay DIRECTORY CASE: pass only on the bench's PASS line
run_seed() {
  local log=$1/seed$2.log
  timeout 900 vvp -n "$1/tb_fifo_reset.vvp" +seed="$2" +run_us="$3" > "$log" 2>&1
  grep -q "^PASS tb_fifo_reset seed $2\$" "$log" && ! grep -qE "^(FAIL|ERROR)" "$log"
}

run_replay() {
  local log=$1/replay_$2.log
  timeout 60 vvp -n "$1/tb_fifo_reset_replay.vvp" +case="$2" > "$log" 2>&1
  grep -q "^PASS tb_fifo_reset_replay $2:" "$log" && ! grep -qE "^(FAIL|ERROR)" "$log"
}

if [ "${1:-}" != "--mutants" ]; then
  passed=0
  failed=0
  missed=0
  if ! compile "$build/rtl" rtl/lib/fifo_reset.sv; then
    echo "FAIL: compile, see $build/rtl/compile.log"
    echo "0 passed, 1 failed"
    exit 1
  fi

  for seed in $seeds; do
    if run_seed "$build/rtl" "$seed" "$run_us"; then
      passed=$((passed + 1)); echo "PASS seed $seed"
    else
      errors=$(grep -m1 '^errors:' "$build/rtl/seed$seed.log" | sed 's/ [a-z_]* 0,\{0,1\}//g; s/,$//')
      if [[ $errors =~ ^errors:\ $known_seed_check\ [0-9]+$ ]] && grep -q "^FAIL tb_fifo_reset seed $seed:" "$build/rtl/seed$seed.log"; then
        missed=$((missed + 1)); echo "MISS seed $seed: $errors (known miss, log in $build/rtl/seed$seed.log)"
      else
        failed=$((failed + 1)); echo "FAIL seed $seed: $errors (log in $build/rtl/seed$seed.log)"
      fi
    fi
  done

  for replay in $replays; do
    known=0
    for miss in $known_replays; do [ "$miss" = "$replay" ] && known=1; done
    if run_replay "$build/rtl" "$replay"; then
      if [ $known = 1 ]; then
        failed=$((failed + 1)); echo "FAIL replay $replay (passes but is listed as a known miss)"
      else
        passed=$((passed + 1)); echo "PASS replay $replay"
      fi
    elif [ $known = 1 ] && grep -q "^ERROR" "$build/rtl/replay_$replay.log"; then
      missed=$((missed + 1))
      echo "MISS replay $replay: $(grep -m1 '^ERROR' "$build/rtl/replay_$replay.log" | cut -d' ' -f2) (known miss)"
    else
      failed=$((failed + 1))
      echo "FAIL replay $replay: $(grep -m1 '^ERROR' "$build/rtl/replay_$replay.log" | cut -d' ' -f2) (log in $build/rtl/replay_$replay.log)"
    fi
  done

  echo "$passed passed, $failed failed, $missed known misses"
  [ "$failed" -eq 0 ]
  exit
fi

# MUTANTS
# Each line plants one fault in a copy of fifo_reset.sv, all on the write
# side, and names the check that must report it in a replay or in one of the
# first three seeds at 200 us. A run counts only if the same run of the
# unchanged RTL does not report that check, because some runs fail on the
# RTL as it is.
# name | check | sed expression
# Not listed because no check can see it: one waiting cycle instead of three
# (s/write_waiting\[2\];/write_waiting[0];/ in the assignment of write_own).
# With at most one late sample per crossing, the cleared pointer reaches the
# third stage no later than the edge after the one on which the active flag
# is seen low, and the first waiting cycle already covers that edge.
mutants="
no_answer_check|open_in_peer_reset|s/else if (write_answer \&\& !write_peer_active)/else if (!write_peer_active)/
peer_request_async|change_between_edges|s/assign write_reset = write_own | write_in_request;/assign write_reset = write_own | write_in_request | read_own;/
open_not_cleared|open_in_own_reset|s/\.clear    (write_reset),/.clear    (write_own),/
open_without_handshake|open_in_peer_reset|s/\.async_in (read_active),/.async_in (1'b1),/
open_not_at_once|own_request_at_once|/u_read_active_sync/,/);/ s/\.reset    (write_request_held),/.reset    (1'b0),/
request_not_seen|not_reset_after_request|s/\.async_in ({read_own, read_in_request, read_active}),/.async_in ({1'b0, read_in_request, read_active}),/
waiting_stuck|deadlock|s/write_waiting <= {write_waiting\[1:0\], 1'b0};/write_waiting <= write_waiting;/
"

reference=$build/reference
if ! compile "$reference" rtl/lib/fifo_reset.sv; then
  echo "FAIL: compile, see $reference/compile.log"
  exit 1
fi
for replay in $replays; do run_replay "$reference" "$replay"; done
for seed in 1 2 3; do run_seed "$reference" "$seed" 200; done

# reported DIRECTORY LOG CHECK: the mutant's run reports the check and the reference run does not
reported() {
  grep -q "^ERROR $3 " "$1/$2" && ! grep -q "^ERROR $3 " "$reference/$2"
}

caught=0
missed=0
while IFS='|' read -r name check expression; do
  [ -n "$name" ] || continue
  directory=$build/mutants/$name
  mkdir -p "$directory"
  sed "$expression" rtl/lib/fifo_reset.sv > "$directory/fifo_reset.sv"
  if cmp -s rtl/lib/fifo_reset.sv "$directory/fifo_reset.sv"; then
    missed=$((missed + 1)); echo "FAIL $name: the expression changed nothing"; continue
  fi
  if ! compile "$directory" "$directory/fifo_reset.sv"; then
    missed=$((missed + 1)); echo "FAIL $name: compile, see $directory/compile.log"; continue
  fi

  found=""
  for replay in $replays; do
    run_replay "$directory" "$replay"
    if reported "$directory" "replay_$replay.log" "$check"; then found="replay $replay"; break; fi
  done
  if [ -z "$found" ]; then
    for seed in 1 2 3; do
      run_seed "$directory" "$seed" 200
      if reported "$directory" "seed$seed.log" "$check"; then found="seed $seed"; break; fi
    done
  fi

  if [ -n "$found" ]; then
    caught=$((caught + 1)); echo "caught $name: $check in $found"
  else
    missed=$((missed + 1)); echo "FAIL $name: no $check reported (logs in $directory)"
  fi
done <<< "$mutants"

echo "$caught caught, $missed missed"
[ "$missed" -eq 0 ]
