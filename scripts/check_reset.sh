#!/usr/bin/env bash
# ----------------------------------------------------------------------
# check_reset.sh: four-state reset check on RTL or netlist
# ----------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:?usage: check_reset.sh txc_top|txc_tile [NETLIST ...], a top netlist with the tile netlist beside it}
shift
netlists=("$@")

case $level in
  txc_top|txc_tile) ;;
  *) echo "check_reset: unknown level $level" >&2; exit 2 ;;
esac

harness=${RESET_HARNESS:-$root/tests/reset/${level}_reset_tb.sv}
rtl_list=${RESET_RTL_LIST:-$root/tests/reset/rtl.f}
build=${BUILD:-$root/build/checks}

for file in "$harness" "$rtl_list" "${netlists[@]}"; do
  [[ -s $file ]] || { echo "check_reset: missing $file" >&2; exit 2; }
done

# ======================================================================
# Cell models
# ======================================================================

cells=$("$root/scripts/cell_models.sh" "$build/cells")
libraries=($cells)

# ======================================================================
# Runs
# ======================================================================

# The RTL runs where no netlist is given.
if (( ${#netlists[@]} )); then
  view=$(basename "$(dirname "${netlists[0]}")")_$(basename "${netlists[0]}")
  view=${view%%.*}
  export SIM_GATE=1
  export SIM_FILES="${netlists[*]} $harness"
  libraries+=("$root/models/fakeram_256x64.v" "$root/models/fakeregfile_64x64.v")
  export SIM_LISTS=""
else
  view=rtl
  export SIM_GATE=0
  export SIM_FILES="$harness"
  export SIM_LISTS="$rtl_list"
fi
export SIM_LIBRARIES="${libraries[*]}"
export SIM_TOP=${level}_reset_tb
export SIM_SECONDS=${RESET_SECONDS:-1800}
export THREADS=${THREADS:-3}

failed=0
for start in powerup idle; do
  export SIM_LOG=$build/reset/${level}_$view/$start.log
  export SIM_PLUSARGS="+start=$start"
  status=0
  "$root/tools/simulate.sh" || status=$?

  verdict=$(grep -E '^RESET (PASS|FAIL):' "$SIM_LOG" || true)
  if [[ $status != 0 || $verdict != "RESET PASS:"* ]] || grep -q 'RESET FAIL' "$SIM_LOG"; then
    echo "check_reset: $level $view $start failed (exit $status), see $SIM_LOG"
    grep -i -m 10 -E 'reset fail|error' "$SIM_LOG" || tail -n 5 "$SIM_LOG"
    failed=1
  else
    echo "check_reset: $level $view $start: ${verdict#RESET PASS: }"
  fi
done
exit $failed
