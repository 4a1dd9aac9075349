#!/usr/bin/env bash
# ----------------------------------------------------------------------
# check_scan.sh: scan shift simulation through every chain
# ----------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:?usage: check_scan.sh txc_top|txc_tile NETLIST [NETLIST ...], a top netlist with the tile netlist beside it}
shift
netlists=("$@")

partition=()
case $level in
  txc_tile) chains=4 ;;
  txc_top)  chains=8; partition=(PARTITION=u_tile) ;;
  *) echo "check_scan: unknown level $level" >&2; exit 2 ;;
esac
(( ${#netlists[@]} )) || { echo "check_scan: no netlist" >&2; exit 2; }

harness=$root/tests/scan/${level}_scan_tb.sv
build=${BUILD:-$root/build/checks}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
view=$(basename "$(dirname "${netlists[0]}")")_$(basename "${netlists[0]}")
run=$build/scan/${level}_${view%%.*}
mkdir -p "$run"

for file in "$harness" "$root/tests/scan/txc_scan_shift.sv" "${netlists[@]}"; do
  [[ -s $file ]] || { echo "check_scan: missing $file" >&2; exit 2; }
done

# ======================================================================
# Chains in the netlist
# ======================================================================

lefs=("$platform/lef/asap7_tech_1x_201209.lef" "$platform"/lef/asap7sc7p5t_28_{L,SL,R}_1x_220121a.lef
      "$platform/lef/fakeram_256x64.lef" "$platform/lef/fakeregfile_64x64.lef")
for lef in "${lefs[@]}"; do
  [[ -s $lef ]] || { echo "check_scan: missing $lef" >&2; exit 2; }
done

rm -f "$run/chains.txt"
status=0
env "${partition[@]}" LEF_FILES="${lefs[*]}" NETLISTS="${netlists[*]}" DESIGN=$level SCAN_IN=scan_in SCAN_OUT=scan_out \
CHAINS_OUT=$run/chains.txt timeout "${SCAN_SECONDS:-1800}" \
  openroad -exit -no_init -no_splash -threads "${THREADS:-3}" "$root/tests/scan/scan_chains.tcl" \
  > "$run/trace.log" 2>&1 || status=$?
if [[ $status != 0 ]] || grep -q '^Error' "$run/trace.log" || [[ ! -s $run/chains.txt ]]; then
  echo "check_scan: $level trace failed (exit $status), see $run/trace.log"
  grep -m 5 -E '^Error|ERROR' "$run/trace.log" || tail -n 5 "$run/trace.log"
  exit 1
fi

plusargs=()
found=0
while read -r word chain key1 length key2 inversions; do
  case $word in
    chain)
      [[ $key1 == length && $key2 == inversions && $length =~ ^[0-9]+$ && $inversions =~ ^[0-9]+$ ]] \
        || { echo "check_scan: unparsed line in $run/chains.txt" >&2; exit 1; }
      plusargs+=("+length_$chain=$length" "+inversions_$chain=$inversions")
      found=$((found + 1))
      ;;
    flops)
      # flops N chained N unchained 0
      read -r flop_count chained_count unchained_count <<< "$chain $length $inversions"
      ;;
    *)
      echo "check_scan: unparsed line in $run/chains.txt" >&2
      exit 1
      ;;
  esac
done < "$run/chains.txt"

if [[ $found != "$chains" ]]; then
  echo "check_scan: $level has $found chains, not $chains"
  exit 1
fi
if [[ -z ${flop_count:-} || $flop_count != "$chained_count" || $unchained_count != 0 ]]; then
  echo "check_scan: chains hold ${chained_count:-?} of ${flop_count:-?} flops"
  exit 1
fi
sed 's/^/check_scan: /' "$run/chains.txt"

# ======================================================================
# Cell models
# ======================================================================

cells=$("$root/scripts/cell_models.sh" "$build/cells")
libraries=($cells)
libraries+=("$root/models/fakeram_256x64.v" "$root/models/fakeregfile_64x64.v")

# ======================================================================
# Shift
# ======================================================================

status=0
SIM_TOP=${level}_scan_tb SIM_LOG=$run/shift.log SIM_GATE=1 SIM_LISTS="" \
SIM_FILES="${netlists[*]} $root/tests/scan/txc_scan_shift.sv $harness" \
SIM_LIBRARIES="${libraries[*]}" SIM_PLUSARGS="${plusargs[*]}" \
SIM_SECONDS=${SCAN_SECONDS:-1800} THREADS=${THREADS:-3} \
  "$root/tools/simulate.sh" || status=$?

verdict=$(grep -E '^SCAN (PASS|FAIL):' "$run/shift.log" || true)
if [[ $status != 0 || $verdict != "SCAN PASS:"* ]] || grep -q 'SCAN FAIL' "$run/shift.log"; then
  echo "check_scan: $level shift failed (exit $status), see $run/shift.log"
  grep -i -m 10 -E 'scan fail|error' "$run/shift.log" || tail -n 5 "$run/shift.log"
  exit 1
fi
grep -E '^SCAN chain' "$run/shift.log" | sed 's/^/check_scan: /'
echo "check_scan: $level ${verdict#SCAN }"
