#!/usr/bin/env bash
# ----------------------------------------------------------------------
# check_idle_power.sh: idle against workload standard-cell power
# ----------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

# idle limit and window
limit_percent=15
idle_cycles=10000
period_ns=1.0

design=""
scope=""
sdc=""
spefs=()
netlists=()
total_limit_percent=""
while (( $# )); do
  case $1 in
    --design)      design=$2; shift 2 ;;
    --period)      period_ns=$2; shift 2 ;;
    --scope)       scope=$2; shift 2 ;;
    --sdc)         sdc=$2; shift 2 ;;
    --spef)        spefs+=("$2"); shift 2 ;;
    --workload)    workload_activity=$2; workload_log=$3; shift 3 ;;
    --idle)        idle_activity=$2; idle_log=$3; shift 3 ;;
    --total-limit) total_limit_percent=$2; shift 2 ;;
    -*)            echo "check_idle_power: unknown option $1" >&2; exit 2 ;;
    *)             netlists+=("$1"); shift ;;
  esac
done

fail() {
  echo "check_idle_power: $*" >&2
  exit 1
}

[[ -n $design && -n $scope && -n $sdc ]] \
  || fail "usage: check_idle_power.sh --design NAME --scope PATH --sdc FILE [--spef [PATH=]FILE ...] --workload VCD|SAIF LOG --idle VCD LOG [--total-limit PERCENT] NETLIST ..."
(( ${#netlists[@]} )) || fail "no netlist"
[[ -n ${workload_activity:-} && -n ${idle_activity:-} ]] || fail "--workload and --idle are needed"
[[ -z $total_limit_percent || $total_limit_percent =~ ^[0-9]+(\.[0-9]+)?$ ]] \
  || fail "--total-limit takes a percentage, not $total_limit_percent"
for spef in "${spefs[@]}"; do
  [[ -s ${spef#*=} ]] || fail "missing ${spef#*=}"
done
for file in "$sdc" "$workload_activity" "$workload_log" "$idle_activity" "$idle_log" "${netlists[@]}"; do
  [[ -s $file ]] || fail "missing $file"
done

build=${BUILD:-$root/build/checks}/power/$design
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
mkdir -p "$build"

# ======================================================================
# Windows
# ======================================================================

# The one value of a FIGURE line, which must appear exactly once.
figure() {
  local log=$1 name=$2 lines
  lines=$(grep -E "^FIGURE $name " "$log" || true)
  [[ $(grep -c . <<< "$lines") == 1 && $lines =~ ^FIGURE\ $name\ ([0-9]+(\.[0-9]+)?)$ ]] \
    || fail "no single FIGURE $name line in $log"
  echo "${BASH_REMATCH[1]}"
}

for log in "$workload_log" "$idle_log"; do
  if grep -qE 'BENCH FAIL|RESET FAIL|SCAN FAIL' "$log"; then
    fail "$log is the log of a failed run"
  fi
done

idle_start=$(figure "$idle_log" idle_start_ns)
idle_end=$(figure "$idle_log" idle_end_ns)
awk -v start="$idle_start" -v end="$idle_end" -v period="$period_ns" -v cycles="$idle_cycles" \
  'BEGIN { exit !((end - start) / period >= cycles - 1e-6) }' \
  || fail "idle window $idle_start to $idle_end ns is shorter than $idle_cycles cycles"

# A workload log without a window of its own is averaged whole, which
# lowers the workload figure and so can only raise the ratio.
if grep -qE '^FIGURE workload_(start|end)_ns ' "$workload_log"; then
  workload_start=$(figure "$workload_log" workload_start_ns)
  workload_end=$(figure "$workload_log" workload_end_ns)
else
  workload_start=""
  echo "check_idle_power: the workload log marks no window, so the whole run is averaged"
fi

# A window of a value dump starts with the values that every signal holds
# at its first time, and closes with a time stamp at its last.
window() {
  local input=$1 output=$2 start=$3 end=$4
  awk -v start_ns="$start" -v end_ns="$end" '
    BEGIN { header = 1; started = 0; finished = 0 }
    header {
      print
      if ($0 ~ /\$timescale/) in_scale = 1
      if (in_scale) {
        text = $0
        gsub(/\$timescale|\$end|[ \t]/, "", text)
        scale = scale text
        if ($0 ~ /\$end/) in_scale = 0
      }
      if ($0 ~ /\$enddefinitions/) {
        header = 0
        ns["s"] = 1e9; ns["ms"] = 1e6; ns["us"] = 1e3; ns["ns"] = 1; ns["ps"] = 1e-3; ns["fs"] = 1e-6
        if (!match(scale, /^[0-9]+/) || !(substr(scale, RLENGTH + 1) in ns)) {
          print "unparsed timescale " scale > "/dev/stderr"
          exit 3
        }
        tick = substr(scale, 1, RLENGTH) * ns[substr(scale, RLENGTH + 1)]
        first = int(start_ns / tick + 0.5)
        last = int(end_ns / tick + 0.5)
      }
      next
    }
    /^#/ {
      now = substr($0, 2) + 0
      if (!started && now >= first) {
        print "#" first
        print "$dumpvars"
        for (id in value) print value[id]
        print "$end"
        started = 1
      }
      if (started && now > last) {
        print "#" last
        finished = 1
        exit 0
      }
      if (started && now > first) print
      next
    }
    /^[01xzXZ]/ { value[substr($0, 2)] = $0; if (started) print; next }
    /^[bBrR]/   { value[$2] = $0; if (started) print; next }
    /^\$/       { next }
    /^[ \t]*$/  { next }
    { print "unparsed line " NR ": " $0 > "/dev/stderr"; exit 3 }
    END {
      if (!finished) {
        print "the dump ends before " end_ns " ns" > "/dev/stderr"
        exit 4
      }
    }' "$input" > "$output"
}

# An activity file cannot be cut, so only a workload run that marks no
# window may come as one.
[[ $idle_activity != *.saif ]] || fail "the idle activity must be a value dump"
[[ $workload_activity != *.saif || -z $workload_start ]] || fail "$workload_activity cannot be cut to the workload window"

# Both windows are cut side by side.
idle_window=$build/idle_window.vcd
window "$idle_activity" "$idle_window" "$idle_start" "$idle_end" &
idle_job=$!
workload_window=$workload_activity
if [[ -n $workload_start ]]; then
  workload_window=$build/workload_window.vcd
  window "$workload_activity" "$workload_window" "$workload_start" "$workload_end" \
    || fail "no workload window in $workload_activity"
fi
wait "$idle_job" || fail "no idle window in $idle_activity"

# ======================================================================
# Power at the typical corner
# ======================================================================

lib_dir=$platform/lib/NLDM
corner=TT
libs=()
for flavour in LVT SLVT RVT; do
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib"
         "$lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz"
         "$lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz")
done
libs+=("$lib_dir/fakeram_256x64.lib" "$lib_dir/fakeregfile_64x64.lib")
for lib in "${libs[@]}"; do
  [[ -s $lib ]] || fail "missing $lib"
done

# The two runs are independent, so they go side by side.
declare -A windows=([workload]=$workload_window [idle]=$idle_window)
declare -A jobs
for run in workload idle; do
  LIB_FILES="${libs[*]}" NETLISTS="${netlists[*]}" DESIGN=$design SDC=$sdc SPEF_FILES="${spefs[*]}" \
  SCOPE=$scope ACTIVITY=${windows[$run]} MACRO_PATTERN="fake*" CORNER=$corner REPORT=$build/$run \
    timeout "${POWER_SECONDS:-3600}" sta -no_init -exit -threads 1 "$root/scripts/idle_power.tcl" \
    > "$build/$run.log" 2>&1 &
  jobs[$run]=$!
done
declare -A statuses=([workload]=0 [idle]=0)
for run in workload idle; do
  wait "${jobs[$run]}" || statuses[$run]=$?
done

# POWER standard S total T macro M macros N annotated A unannotated U
declare -A standard
declare -A whole
for run in workload idle; do
  line=$(grep -E '^POWER ' "$build/$run.log" || true)
  read -r _ _ power _ total _ macro _ macros _ annotated _ unannotated <<< "$line"
  if [[ ${statuses[$run]} != 0 || -z $line || ! $annotated =~ ^[0-9]+$ || ! $unannotated =~ ^[0-9]+$ ]]; then
    grep -m 5 -E '^Error|error' "$build/$run.log" >&2 || tail -n 5 "$build/$run.log" >&2
    fail "$run power failed (exit ${statuses[$run]}), see $build/$run.log"
  fi
  if (( annotated == 0 || unannotated * 100 > annotated + unannotated )); then
    fail "$run activity reaches $annotated pins and misses $unannotated under $scope"
  fi
  standard[$run]=$power
  whole[$run]=$total
  awk -v run="$run" -v power="$power" -v total="$total" -v macro="$macro" -v macros="$macros" \
      -v annotated="$annotated" -v unannotated="$unannotated" \
    'BEGIN { printf "check_idle_power: %-8s standard cells %9.4f mW, total %9.4f mW, %d macros %9.4f mW, %d pins annotated, %d not\n",
             run, power * 1e3, total * 1e3, macros, macro * 1e3, annotated, unannotated }'
done

status=0
awk -v idle="${standard[idle]}" -v workload="${standard[workload]}" -v limit="$limit_percent" '
  BEGIN {
    if (!(workload > 0) || idle < 0) {
      printf "check_idle_power: workload power %g W and idle power %g W cannot be compared\n", workload, idle
      exit 1
    }
    ratio = 100 * idle / workload
    verdict = ratio <= limit ? "PASS" : "FAIL"
    printf "check_idle_power: idle %.2f%% of workload (limit %d%%) %s\n", ratio, limit, verdict
    exit verdict != "PASS"
  }' || status=$?

# ======================================================================
# Idle total
# ======================================================================

# Standard cells and macros together, where the macros' share rests on
# their typical-only Liberty power.
if [[ -n $total_limit_percent ]]; then
  for run in workload idle; do
    [[ ${whole[$run]} =~ ^[0-9]+(\.[0-9]+)?([eE][-+]?[0-9]+)?$ ]] || fail "unparsed $run total ${whole[$run]}"
  done
  awk -v idle="${whole[idle]}" -v workload="${whole[workload]}" -v limit="$total_limit_percent" '
    BEGIN {
      if (!(workload > 0) || !(idle >= 0)) {
        printf "check_idle_power: workload total %s W and idle total %s W cannot be compared\n", workload, idle
        exit 1
      }
      ratio = 100 * idle / workload
      verdict = ratio <= limit ? "PASS" : "FAIL"
      printf "check_idle_power: idle total %.2f%% of workload total (limit %g%%) %s, estimate: the macro figures come from their typical-only Liberty\n",
             ratio, limit, verdict
      exit verdict != "PASS"
    }' || status=1
fi
exit $status
