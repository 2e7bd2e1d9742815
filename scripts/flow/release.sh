#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/../.."
build=${BUILD:-build}
out=$build/release
mkdir -p "$out"
rm -f "$out"/*.status "$out"/*.seconds "$out"/*.log "$out"/summary.txt

# RUN ONE PART
# Each part records its exit status and wall time, and a failed part does not stop the others.
part() {
  local name=$1
  shift
  local started=$SECONDS
  echo "release: $name started $(date -u +%H:%M:%S)"
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  echo $status > "$out/$name.status"
  echo $((SECONDS - started)) > "$out/$name.seconds"
  echo "release: $name exit $status after $((SECONDS - started)) s"
  return $status
}

# SOURCE AND TOOLS
{
  echo "commit $(git rev-parse HEAD)"
  if [[ -n $(git status --porcelain --untracked-files=no) ]]; then
    echo "tree: tracked files differ from the commit"
  else
    echo "tree: clean"
  fi
  echo "build folder at start: $(find "$build"/ -mindepth 1 -maxdepth 1 ! -name release | wc -l) entries"
  echo "yosys: $(yosys -V)"
  echo "nextpnr-ecp5: $(nextpnr-ecp5 --version 2>&1 | head -n 1)"
  echo "ecppack: $(ecppack --version 2>&1 | head -n 1)"
  # The installed database carries no version, so its device and timing files are fingerprinted.
  echo "Trellis database: sha256 $(cd /usr/local/share/trellis/database/ECP5 && find LFE5U-85F timing -type f | sort | xargs sha256sum | sha256sum | cut -c1-16) of LFE5U-85F and timing"
  echo "verilator: $(verilator --version)"
  echo "iverilog: $(iverilog -V 2>&1 | head -n 1)"
  echo "rumur: $(rumur --version 2>&1 | head -n 1)"
  echo "started: $(date -u '+%Y-%m-%d %H:%M:%S UTC')"
} > "$out/source.txt"
cat "$out/source.txt"

# SHARED STAGES
# The testbench and the netlist are built once, before the parts that use them start.
# RELEASE_FILL=0 leaves out flow_fill, which takes about four hours, and the summary says so.
part tb-build make --no-print-directory tb-build
if [[ ${RELEASE_FILL:-1} != 0 ]]; then
  part tb-fill make --no-print-directory tb-fill &
else
  echo "tb-fill: not run (RELEASE_FILL=0)" >> "$out/source.txt"
fi
part synth make --no-print-directory synth

# PARTS SIDE BY SIDE
# About twelve cores: eight place-and-route runs, flow_fill, and three jobs in each other lane.
(
  ( part seeds-grade8 make --no-print-directory seeds SPEED=8
    if [[ $(cat "$build/pnr/grade8-seed1/status" 2>/dev/null) == 0 ]]; then
      part pack-grade8 make --no-print-directory pack SPEED=8 SEED=1
      part paths-grade8 make --no-print-directory paths SPEED=8 SEED=1
    fi ) &
  ( part seeds-grade7 make --no-print-directory seeds SPEED=7
    if [[ $(cat "$build/pnr/grade7-seed1/status" 2>/dev/null) == 0 ]]; then
      part pack-grade7 make --no-print-directory pack SPEED=7 SEED=1
      part paths-grade7 make --no-print-directory paths SPEED=7 SEED=1
    fi ) &
  wait
) &
( part ci make --no-print-directory -j3 --output-sync=target ci TB_JOBS=3
  part tb-full make --no-print-directory tb-full TB_FULL_JOBS=3 ) &
( part tb-ci-seeds make --no-print-directory tb-ci-seeds TB_JOBS=3
  part tb-faults make --no-print-directory tb-faults TB_JOBS=3
  part tb-four-state make --no-print-directory tb-four-state ) &
( part gate-smoke make --no-print-directory gate-smoke
  part gate-fault make --no-print-directory gate-fault
  part tb-coverage make --no-print-directory tb-coverage TB_JOBS=2
  part model make --no-print-directory model ) &
( part ooc-parse make --no-print-directory ooc-parse
  part ooc-buffer make --no-print-directory ooc-buffer
  part ooc-fwd make --no-print-directory ooc-fwd
  part ooc-flow make --no-print-directory ooc-flow
  part ooc-stats make --no-print-directory ooc-stats
  part ooc-mgmt make --no-print-directory ooc-mgmt
  for grade in 8 7; do
    for seed in 1 2; do
      part mac-timing-grade$grade-seed$seed make --no-print-directory mac-timing SPEED=$grade SEED=$seed
    done
  done ) &
wait

# SUMMARY
# Packing and the path walk need a routed seed 1, so they count as failed without one.
for grade in 8 7; do
  for name in pack paths; do
    if [[ ! -e $out/$name-grade$grade.status ]]; then
      echo 1 > "$out/$name-grade$grade.status"
      echo 0 > "$out/$name-grade$grade.seconds"
      echo "not run: grade $grade seed 1 did not route and meet every check" > "$out/$name-grade$grade.log"
    fi
  done
done

failed=0
{
  cat "$out/source.txt"
  echo "ended: $(date -u '+%Y-%m-%d %H:%M:%S UTC')"
  printf '%-24s %6s %9s\n' part exit seconds
  for status_file in "$out"/*.status; do
    name=$(basename "$status_file" .status)
    status=$(cat "$status_file")
    printf '%-24s %6s %9s\n' "$name" "$status" "$(cat "$out/$name.seconds")"
    [[ $status == 0 ]] || failed=$((failed + 1))
  done
  echo "$failed parts failed"
} > "$out/summary.txt"
cat "$out/summary.txt"
(( failed == 0 ))
