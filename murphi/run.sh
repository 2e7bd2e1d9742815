#!/bin/sh
set -u

models=$(cd "$(dirname "$0")" && pwd)
out=${1:-$models/../build/murphi}
threads=${MURPHI_THREADS:-2}
limit=${MURPHI_TIME_LIMIT:-300}
failures=0

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL: $tool not found" >&2
    exit 1
  fi
done
mkdir -p "$out" || exit 1
summary=$out/summary.txt
: > "$summary"

# check NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the message that the deliberate fault must raise.
# A faulted variant runs on one thread so that its trace is the shortest one.
check() {
  name=$1
  model=$2
  expect=$3
  shift 3
  variant=$out/$name.m
  log=$out/$name.log
  cp "$models/$model.m" "$variant" || return 1

  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    sed -i "s/^\( *$constant *: *\)[A-Za-z0-9]*;/\1$value;/" "$variant"
    if ! grep -q "^ *$constant *: *$value;" "$variant"; then
      echo "FAIL $name: constant $constant not found in $model.m" | tee -a "$summary"
      return 1
    fi
  done

  run_threads=$threads
  [ "$expect" = pass ] || run_threads=1
  if ! rumur --threads "$run_threads" --colour off --output "$out/$name.c" "$variant" > "$out/$name.rumur.log" 2>&1; then
    echo "FAIL $name: rumur failed, see $out/$name.rumur.log" | tee -a "$summary"
    return 1
  fi
  if ! cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    echo "FAIL $name: compiler failed, see $out/$name.cc.log" | tee -a "$summary"
    return 1
  fi

  start=$(date +%s)
  timeout "$limit" "$out/$name" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | sed 's/^[[:space:]]*//')

  if [ $status -eq 124 ]; then
    echo "FAIL $name: no result within $limit s" | tee -a "$summary"
    return 1
  fi

  if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q '^[[:space:]]*No error found\.' "$log" \
       && ! grep -q 'not hit' "$log"; then
      echo "pass $name: $explored (${seconds} s wall)" | tee -a "$summary"
      return 0
    fi
    echo "FAIL $name: checker reported an error, see $log" | tee -a "$summary"
    return 1
  fi

  if [ $status -ne 0 ] && grep -q 'error(s) found' "$log" && grep -qF "$expect" "$log"; then
    echo "caught $name: \"$expect\" after $explored" | tee -a "$summary"
    return 0
  fi
  echo "FAIL $name: deliberate fault not caught as \"$expect\", see $log" | tee -a "$summary"
  return 1
}

# BUFFER CELL OWNERSHIP
check buffer_cells buffer_cells pass || failures=$((failures + 1))
check buffer_cells_abort_keeps_cells buffer_cells \
  'invariant "every cell in exactly one place" failed' \
  FAULT_ABORT_KEEPS_CELLS=true || failures=$((failures + 1))
check buffer_cells_walk_link_late buffer_cells \
  'read of undefined value in link[walker.cell].next' \
  FAULT_WALK_LINK_LATE=true || failures=$((failures + 1))

# PARSE CONTEXT PIPELINE
check context rmw_pipelines pass CHECK_COUNT=false || failures=$((failures + 1))
check context_no_forwarding rmw_pipelines \
  "context entry differs from sequential execution" \
  CHECK_COUNT=false FORWARDING=false || failures=$((failures + 1))
check context_forward_at_loop_only rmw_pipelines \
  "context entry differs from sequential execution" \
  CHECK_COUNT=false FORWARD_AT_CONSUME_ONLY=true || failures=$((failures + 1))
check context_no_read_stage_forwarding rmw_pipelines \
  'read of undefined value in reader.read_value' \
  CHECK_COUNT=false FORWARD_SKIP_READ_STAGE=true || failures=$((failures + 1))
check context_loop_three_stages rmw_pipelines \
  "context entry differs from sequential execution" \
  CHECK_COUNT=false CONTEXT_WRITE_STAGE=7 || failures=$((failures + 1))

# READ COUNT PIPELINE
check read_count rmw_pipelines pass CHECK_CONTEXT=false || failures=$((failures + 1))
check read_count_no_forwarding rmw_pipelines \
  "read count differs from sequential execution" \
  CHECK_CONTEXT=false FORWARDING=false || failures=$((failures + 1))
check read_count_no_forwarding_ownership rmw_pipelines \
  'invariant "no lost increment" failed' \
  CHECK_CONTEXT=false FORWARDING=false CHECK_DATA=false || failures=$((failures + 1))

# ADDRESS TABLE PIPELINE
check address_learning address_table pass \
  WRITES=false DELETES=false || failures=$((failures + 1))
check address_commands address_table pass \
  VISITS=false || failures=$((failures + 1))
check address_command_aging address_table pass \
  FRAMES=false || failures=$((failures + 1))
check address_no_decided_forwarding address_table \
  "learn or command outcome differs from sequential execution" \
  WRITES=false DELETES=false FORWARD_DECIDED=false || failures=$((failures + 1))
check address_no_recent_forwarding address_table \
  "undefined word reaches a compare" \
  WRITES=false DELETES=false FORWARD_RECENT=false || failures=$((failures + 1))
check address_no_destination_patch address_table \
  "lookup result differs from sequential execution" \
  WRITES=false DELETES=false PATCH_DESTINATION=false || failures=$((failures + 1))
check address_patch_without_index_check address_table \
  "lookup result differs from sequential execution" \
  WRITES=false DELETES=false PATCH_INDEX_CHECK=false || failures=$((failures + 1))

# FIFO RESET HANDSHAKE
# The first run has every check and must find the known miss of the README's
# known issues, a side open while the other is back in reset. The others leave
# out the two known faults of fifo_reset.sv (CHECK_JUMP_BEFORE_RESET,
# SPACED_REQUESTS), so that they and the deliberate faults test the rest.
check fifo_reset_known_miss fifo_reset \
  "open five edges into the other side's reset" \
  CHECK_REOPEN=false MAX_STOPS=0 || failures=$((failures + 1))
check fifo_reset_spaced fifo_reset pass \
  CHECK_JUMP_BEFORE_RESET=false SPACED_REQUESTS=true CHECK_REOPEN=false MAX_STOPS=0 || failures=$((failures + 1))
check fifo_reset_reopen fifo_reset pass \
  CHECK_JUMP_BEFORE_RESET=false SPACED_REQUESTS=true MAX_REQUESTS=2 MAX_STOPS=0 || failures=$((failures + 1))
check fifo_reset_stopped_clock fifo_reset pass \
  CHECK_JUMP_BEFORE_RESET=false SPACED_REQUESTS=true MAX_REQUESTS=1 || failures=$((failures + 1))
check fifo_reset_no_answer_check fifo_reset \
  "open five edges into the other side's reset" \
  CHECK_JUMP_BEFORE_RESET=false SPACED_REQUESTS=true CHECK_REOPEN=false MAX_STOPS=0 FAULT_NO_ANSWER_CHECK=true || failures=$((failures + 1))
check fifo_reset_peer_request_async fifo_reset \
  "a side's output changed between its edges" \
  CHECK_JUMP_BEFORE_RESET=false SPACED_REQUESTS=true CHECK_REOPEN=false MAX_STOPS=0 FAULT_PEER_REQUEST_ASYNC=true || failures=$((failures + 1))
check fifo_reset_open_not_cleared fifo_reset \
  "open on an edge after one that saw reset" \
  CHECK_JUMP_BEFORE_RESET=false SPACED_REQUESTS=true CHECK_REOPEN=false MAX_STOPS=0 FAULT_OPEN_NOT_CLEARED=true || failures=$((failures + 1))
check fifo_reset_open_without_handshake fifo_reset \
  "open five edges into the other side's reset" \
  CHECK_JUMP_BEFORE_RESET=false SPACED_REQUESTS=true CHECK_REOPEN=false MAX_STOPS=0 FAULT_OPEN_WITHOUT_HANDSHAKE=true || failures=$((failures + 1))

if [ $failures -ne 0 ]; then
  echo "$failures check(s) failed" >&2
  exit 1
fi
echo "all model checks passed"
