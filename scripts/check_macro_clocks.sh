#!/usr/bin/env bash
# ----------------------------------------------------------------------
# check_macro_clocks.sh: no memory clock edge in the idle window
# ----------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

# idle window
idle_cycles=10000
period_ns=1.0

design=""
scope=""
netlists=()
while (( $# )); do
  case $1 in
    --design) design=$2; shift 2 ;;
    --period) period_ns=$2; shift 2 ;;
    --scope)  scope=$2; shift 2 ;;
    --idle)   idle_activity=$2; idle_log=$3; shift 3 ;;
    -*)       echo "check_macro_clocks: unknown option $1" >&2; exit 2 ;;
    *)        netlists+=("$1"); shift ;;
  esac
done

# Inputs that cannot be judged give exit 2, edges give exit 1.
fail() {
  echo "check_macro_clocks: $*" >&2
  exit 2
}

[[ -n $design && -n $scope && -n ${idle_activity:-} ]] \
  || fail "usage: check_macro_clocks.sh --design NAME --scope PATH --idle VCD LOG NETLIST ..."
(( ${#netlists[@]} )) || fail "no netlist"
for file in "$idle_activity" "$idle_log" "${netlists[@]}"; do
  [[ -s $file ]] || fail "missing $file"
done
[[ $idle_activity != *.saif ]] || fail "the idle activity must be a value dump"

# ======================================================================
# Idle window
# ======================================================================

if grep -qE 'BENCH FAIL|RESET FAIL|SCAN FAIL' "$idle_log"; then
  fail "$idle_log is the log of a failed run"
fi
[[ $(grep -E '^BENCH ' "$idle_log" | tail -n 1) == "BENCH PASS" ]] || fail "$idle_log does not end in BENCH PASS"

# The one value of a FIGURE line, which must appear exactly once.
figure() {
  local log=$1 name=$2 lines
  lines=$(grep -E "^FIGURE $name " "$log" || true)
  [[ $(grep -c . <<< "$lines") == 1 && $lines =~ ^FIGURE\ $name\ ([0-9]+(\.[0-9]+)?)$ ]] \
    || fail "no single FIGURE $name line in $log"
  echo "${BASH_REMATCH[1]}"
}

idle_start=$(figure "$idle_log" idle_start_ns)
idle_end=$(figure "$idle_log" idle_end_ns)
awk -v start="$idle_start" -v end="$idle_end" -v period="$period_ns" -v cycles="$idle_cycles" \
  'BEGIN { exit !((end - start) / period >= cycles - 1e-6) }' \
  || fail "idle window $idle_start to $idle_end ns is shorter than $idle_cycles cycles"

# ======================================================================
# Edges
# ======================================================================

echo "check_macro_clocks: idle window $idle_start to $idle_end ns, edges counted at both ends"
status=0
python3 "$root/scripts/macro_clocks.py" --design "$design" --scope "$scope" \
  --start-ns "$idle_start" --end-ns "$idle_end" --vcd "$idle_activity" "${netlists[@]}" || status=$?
case $status in
  0) echo "check_macro_clocks: PASS" ;;
  1) echo "check_macro_clocks: FAIL"; exit 1 ;;
  *) echo "check_macro_clocks: FAIL, inputs not judged (exit $status)"; exit 2 ;;
esac
