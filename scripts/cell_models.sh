#!/usr/bin/env bash
# ----------------------------------------------------------------------
# cell_models.sh: simulation models of every ASAP7 flavour
# ----------------------------------------------------------------------

set -euo pipefail

folder=${1:?usage: cell_models.sh FOLDER, which prints the files that it writes}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
models=("$platform"/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v "$platform/verilog/stdcell/empty.v")

# The kit ships RVT models only. The LVT and SLVT copies differ in the
# cell name suffix alone, so they are made from the RVT files.
mkdir -p "$folder"
for model in "${models[@]}"; do
  if [[ ! -s $model ]]; then
    echo "cell_models: missing kit model $model" >&2
    exit 2
  fi
  for flavour in R L SL; do
    copy=$folder/$(basename "$model" .v)_$flavour.v
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" > "$copy"
    echo "$copy"
  done
done
