#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_bench.sh: every testbench run in Verilator and the simulator
# ----------------------------------------------------------------------

set -euo pipefail

cd "$(dirname "$0")/.."
simulators=${1:-both}
build=build/bench
threads=3
mkdir -p "$build"

runs=(
  "+test=workload"
  "+test=same_segment"
  "+test=boundaries"
  "+test=packets"
  "+test=statistics"
  "+test=reset"
  "+test=idle"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=segments"
)

# file list complete
for source in rtl/*.sv models/*.v; do
  if ! grep -qx "../$source" tb/files.f; then
    echo "run_bench: $source is missing from tb/files.f" >&2
    exit 2
  fi
done

# clock gate cell model
cells=$(scripts/cell_models.sh "$build/cells" | grep '_SEQ_.*_L\.v$')
if [[ ! -s $cells ]]; then
  echo "run_bench: no sequential cell model" >&2
  exit 2
fi

# A run passes when it exits 0, prints no BENCH FAIL and its last BENCH
# line is BENCH PASS; the simulators may print a trailer after it.
judge() {
  local log=$1 status=$2
  if [[ $status != 0 ]] || grep -q "BENCH FAIL" "$log" \
     || [[ $(grep '^BENCH' "$log" | tail -1) != "BENCH PASS" ]]; then
    echo FAIL
  else
    echo PASS
  fi
}

failed=0
report=$build/summary.txt
: > "$report"

# ======================================================================
# Verilator
# ======================================================================

if [[ $simulators == verilator || $simulators == both ]]; then
  rm -rf "$build/verilator"
  timeout 1200 verilator --binary --timing -j "$threads" -Wno-fatal --top-module txc_tb \
    -F tb/files.f -v "$cells" --Mdir "$build/verilator" -o txc_tb \
    > "$build/verilator.log" 2>&1 || {
      echo "run_bench: Verilator build failed, see $build/verilator.log" >&2
      exit 1
    }
  total=0
  for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' ' ',')
    log=$build/verilator_$name.log
    start=$(date +%s.%N)
    status=0
    # shellcheck disable=SC2086
    timeout 120 "$build/verilator/txc_tb" $run +period_ns=1 > "$log" 2>&1 || status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    total=$(echo "$total + $seconds" | bc)
    verdict=$(judge "$log" "$status")
    [[ $verdict == PASS ]] || failed=1
    printf "%-10s %-24s %7.2f s  %s\n" verilator "$name" "$seconds" "$verdict" | tee -a "$report"
  done
  printf "%-10s %-24s %7.2f s\n" verilator total "$total" | tee -a "$report"
fi

# ======================================================================
# Four-state simulator
# ======================================================================

if [[ $simulators == fourstate || $simulators == both ]]; then
  for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' ' ',')
    log=$build/fourstate_$name.log
    start=$(date +%s.%N)
    status=0
    SIM_TOP=txc_tb SIM_LOG=$log SIM_LISTS=tb/files.f SIM_LIBRARIES=$cells \
      SIM_PLUSARGS="$run +period_ns=1" SIM_SECONDS=1800 THREADS=$threads \
      tools/simulate.sh || status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    verdict=$(judge "$log" "$status")
    [[ $verdict == PASS ]] || failed=1
    printf "%-10s %-24s %7.2f s  %s\n" fourstate "$name" "$seconds" "$verdict" | tee -a "$report"
  done
fi

exit $failed
