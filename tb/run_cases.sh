#!/usr/bin/env bash
set -u

simulator=$1
case_list=$2
output=$3
jobs=${4:-4}
seed=${5:-1}
wall_limit=${TB_WALL_LIMIT:-900}

if [[ ! -x $simulator || ! -r $case_list ]]; then
  echo "FAIL setup (no simulator at $simulator or no case list at $case_list)"
  echo "0 passed, 1 failed"
  exit 1
fi
mkdir -p "$output"

mapfile -t rows < <(sed -e 's/#.*//' -e '/^[[:space:]]*$/d' "$case_list")
if (( ${#rows[@]} == 0 )); then
  echo "FAIL setup (no cases in $case_list)"
  echo "0 passed, 1 failed"
  exit 1
fi

# RUN
run_case() {
  local name=$1 scenario=$2 expect=$3 limit=$4
  shift 4
  local coverage=()
  [[ -n ${TB_COVERAGE:-} ]] && coverage=(+verilator+coverage+file+"$output/$name.dat")
  rm -f "$output/$name.log" "$output/$name.status" "$output/$name.seconds"
  local started=$SECONDS
  # Extra plusargs go first because the first match of a plusarg wins.
  timeout "$wall_limit" "$simulator" "$@" +case="$name" +scenario="$scenario" +seed="$seed" \
    +limit_us="$limit" +verilator+seed+"$seed" +verilator+rand+reset+"${TB_RAND_RESET:-2}" "${coverage[@]}" \
    > "$output/$name.log" 2>&1
  echo $? > "$output/$name.status"
  echo $((SECONDS - started)) > "$output/$name.seconds"
}
export -f run_case
export simulator output seed wall_limit

printf '%s\n' "${rows[@]}" | xargs -P "$jobs" -L 1 bash -c 'run_case "$@"' run_case

# VERDICTS
# A case that expects a counter is a planted fault. It passes only when the run ends with a
# result line, that counter is non-zero, and the clean case of the same scenario passed.
declare -A verdict
passed=0
failed=0

field() {
  sed -n "s/.* $1=\([^ ]*\).*/\1/p" <<< "$2"
}

first_error() {
  grep -a -m 1 -E '%(Error|Fatal)' "$output/$1.log" 2>/dev/null | cut -c 1-160
}

for row in "${rows[@]}"; do
  read -r name scenario expect limit _ <<< "$row"
  status=$(cat "$output/$name.status" 2>/dev/null || echo missing)
  seconds=$(cat "$output/$name.seconds" 2>/dev/null || echo "?")
  result=$(grep -a '^TB RESULT' "$output/$name.log" 2>/dev/null | tail -n 1)
  reason=""

  if [[ $status == 124 ]]; then
    reason="wall-clock limit of ${wall_limit} s"
  elif [[ $expect == pass ]]; then
    if [[ -z $result ]]; then
      reason="no result line, exit status $status: $(first_error "$name")"
    elif [[ $(field status "$result") != PASS || $status != 0 ]]; then
      reason=$(sed -e 's/.*status=FAIL //' <<< "$result")
    fi
  elif [[ $expect == no_result ]]; then
    [[ -n $result || $status == 0 ]] && reason="the run did not stop early"
  else
    if [[ ${verdict[$scenario]:-} != PASS ]]; then
      reason="clean case $scenario did not pass, so the planted fault shows nothing"
    elif [[ -z $result ]]; then
      reason="no result line, exit status $status"
    elif [[ $(field "$expect" "$result") =~ ^[1-9] && $status != 0 ]]; then
      reason=""
    else
      reason="planted fault not caught, $expect=$(field "$expect" "$result")"
    fi
  fi

  if [[ -z $reason ]]; then
    verdict[$name]=PASS
    passed=$((passed + 1))
    echo "PASS $name ($seconds s)"
  else
    verdict[$name]=FAIL
    failed=$((failed + 1))
    echo "FAIL $name ($reason, $seconds s)"
  fi
done

echo "$passed passed, $failed failed"
(( failed == 0 ))
