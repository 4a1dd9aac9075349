#!/usr/bin/env bash
# ----------------------------------------------------------------------
# check_flat_timing.sh: setup at SS and hold at FF across the hierarchy
# ----------------------------------------------------------------------

# Times the routed top with the routed tile's netlist and parasitics in
# place of its timing view, in both modes: setup at SS and hold at FF,
# one corner a session. Fails on any negative slack, on a session that
# stops or prints no result, and on a missing input.
#
# Usage: check_flat_timing.sh TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF
# Environment: BUILD (report folder), PLATFORM_DIR, FLAT_MODES (default
# "func shift"), FLAT_SDC_DIR (default constraints), FLAT_FUNC_SDC (the
# functional mode's constraints, default FLAT_SDC_DIR/txc_top_func.sdc).

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
(( $# == 4 )) || { echo "usage: check_flat_timing.sh TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF" >&2; exit 2; }
top_netlist=$1 top_spef=$2 tile_netlist=$3 tile_spef=$4

platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
lib_dir=$platform/lib/NLDM
modes=${FLAT_MODES:-func shift}
sdc_dir=${FLAT_SDC_DIR:-$root/constraints}
func_sdc=${FLAT_FUNC_SDC:-$sdc_dir/txc_top_func.sdc}
build=${BUILD:-$root/build/checks}/flat_timing
mkdir -p "$build"

fail() {
  echo "check_flat_timing: $*" >&2
  exit 1
}

command -v sta > /dev/null || fail "sta is not installed"

corner_libs() {
  local corner=$1 vt
  for vt in LVT SLVT; do
    echo "$lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib"
    echo "$lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz"
    echo "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz"
    echo "$lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz"
    echo "$lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz"
  done
  echo "$lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz"
  # the memories have one typical view, used at every corner
  echo "$lib_dir/fakeram_256x64.lib"
  echo "$lib_dir/fakeregfile_64x64.lib"
}

for file in "$top_netlist" "$top_spef" "$tile_netlist" "$tile_spef" $(corner_libs SS) $(corner_libs FF); do
  [[ -s $file ]] || fail "missing $file"
done

# ======================================================================
# Sessions
# ======================================================================

tiles="u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7"
mode_sdc() {
  if [[ $1 == func ]]; then echo "$func_sdc"; else echo "$sdc_dir/txc_top_$1.sdc"; fi
}
runs=()
for mode in $modes; do
  [[ -s $(mode_sdc $mode) ]] || fail "missing $(mode_sdc $mode)"
  runs+=("$mode setup SS" "$mode hold FF")
done

run_one() {
  local mode=$1 check=$2 corner=$3
  local prefix=$build/${mode}_${check}_$corner
  LIB_FILES="$(corner_libs "$corner" | tr '\n' ' ')" \
  TOP_NETLIST=$top_netlist TOP_SPEF=$top_spef TILE_NETLIST=$tile_netlist TILE_SPEF=$tile_spef \
  TILE_INSTANCES="$tiles" SDC=$(mode_sdc $mode) MODE=$mode CHECK=$check REPORT=$prefix \
  timeout 3600 sta -no_init -no_splash -exit "$root/scripts/flat_timing.tcl" > "$prefix.log" 2>&1
}

# two sessions side by side; each holds the whole design
pids=()
for run in "${runs[@]}"; do
  run_one $run &
  pids+=($!)
  if (( ${#pids[@]} == 2 )); then
    wait "${pids[0]}" || true
    pids=("${pids[@]:1}")
  fi
done
for pid in "${pids[@]}"; do
  wait "$pid" || true
done

# ======================================================================
# Verdict
# ======================================================================

failed=0
summary=$build/summary.txt
printf "%-6s %-6s %-6s %9s %9s %9s %8s %11s %12s\n" mode check corner registers unclocked endpoints failing worst_ps crossing_ps > "$summary"
for run in "${runs[@]}"; do
  read -r mode check corner <<< "$run"
  log=$build/${mode}_${check}_$corner.log
  result=$(grep -E '^FLAT RESULT ' "$log" || true)
  if [[ $(grep -c . <<< "$result") != 1 || -z $result ]]; then
    echo "check_flat_timing: $mode $check $corner printed no single result; see $log" >&2
    grep -E 'FLAT ERROR|Error|error' "$log" | head -5 >&2 || true
    failed=1
    continue
  fi
  # Warnings of the constraint and parasitics readers are faults here;
  # the kit's Liberty files give warnings of their own, which are not.
  warnings=$(grep -E '^(Warning|Error)( [0-9]+)?:|^\[(WARNING|ERROR)' "$log" | grep -vE '\.lib(\.gz)? line [0-9]+' || true)
  if [[ -n $warnings ]]; then
    echo "check_flat_timing: $mode $check $corner: the session warned; see $log" >&2
    head -5 <<< "$warnings" >&2
    failed=1
  fi
  if [[ ! $result =~ ^FLAT\ RESULT\ check=(setup|hold)\ registers=([0-9]+)\ unclocked=([0-9]+)\ endpoints=([0-9]+)\ failing=([0-9]+)\ worst_ps=(-?[0-9.]+)\ crossing_ps=(-?[0-9.]+)$ ]]; then
    echo "check_flat_timing: unparsed line in $log: $result" >&2
    failed=1
    continue
  fi
  registers=${BASH_REMATCH[2]} unclocked=${BASH_REMATCH[3]} endpoints=${BASH_REMATCH[4]}
  failing=${BASH_REMATCH[5]} worst=${BASH_REMATCH[6]} crossing=${BASH_REMATCH[7]}
  printf "%-6s %-6s %-6s %9d %9d %9d %8d %11.1f %12.1f\n" "$mode" "$check" "$corner" "$registers" "$unclocked" \
    "$endpoints" "$failing" "$worst" "$crossing" >> "$summary"
  if (( unclocked > 0 )); then
    echo "check_flat_timing: $mode $check at $corner: $unclocked registers see no clock" >&2
    failed=1
  fi
  if (( failing > 0 )) || awk -v w="$worst" 'BEGIN { exit !(w < 0) }'; then
    echo "check_flat_timing: $mode $check at $corner fails: $failing endpoints, worst $worst ps" >&2
    failed=1
  fi
done

cat "$summary"
if (( failed )); then
  echo "check_flat_timing: FAIL"
  exit 1
fi
echo "check_flat_timing: PASS"
