#!/usr/bin/env bash
# ----------------------------------------------------------------------
# simulate.sh: one four-state simulation run with poppy
# ----------------------------------------------------------------------

set -euo pipefail

: "${SIM_TOP:?SIM_TOP is not set}"
: "${SIM_LOG:?SIM_LOG is not set}"

command=(poppy sim --top "$SIM_TOP" --seed 1
         --threads "${THREADS:-3}" --build-threads "${THREADS:-3}")

if [[ "${SIM_GATE:-0}" == 1 ]]; then
  command+=(-nospecify)
fi
for list in ${SIM_LISTS:-}; do
  command+=(-F "$list")
done
for file in ${SIM_FILES:-}; do
  command+=("$file")
done
for library in ${SIM_LIBRARIES:-}; do
  command+=(-v "$library")
done
if [[ -n "${SIM_VCD:-}" ]]; then
  command+=(-vcd "$SIM_VCD")
fi
if [[ -n "${SIM_SAIF:-}" ]]; then
  command+=(--activity "$SIM_SAIF")
fi
for plusarg in ${SIM_PLUSARGS:-}; do
  command+=("$plusarg")
done

mkdir -p "$(dirname "$SIM_LOG")"
status=0
timeout "${SIM_SECONDS:-1800}" "${command[@]}" > "$SIM_LOG" 2>&1 || status=$?
if [[ $status == 124 ]]; then
  echo "simulation stopped after ${SIM_SECONDS:-1800} s" | tee -a "$SIM_LOG" >&2
fi
exit $status
