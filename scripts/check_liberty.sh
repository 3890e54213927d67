#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check_liberty.sh: Liberty models of every corner against the flat block
# ----------------------------------------------------------------------------
# Usage: scripts/check_liberty.sh [SPEF_DIR] [MODEL_DIR]
# Times the routed database at each corner with that corner's parasitics,
# then each model in the same setting, and compares them by port group.
set -uo pipefail

cd "$(dirname "$0")/.."

spef_dir=${1:-build/views/parasitics}
model_dir=${2:-build/views}
odb=build/flow/results/ihp-sg13g2/mra/base/6_final.odb
out=${MRA_LIBERTY_OUT:-build/checks/liberty}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$out"

declare -A spef=(
  [slow]=slow_1p08V_125C.spef
  [typ]=typ_1p20V_25C.spef
  [fast]=fast_1p32V_m40C.spef
)

status=0
for corner in slow typ fast; do
  table=$out/${corner}_flat.txt
  rm -f "$table"
  if ! MRA_SIDE=flat MRA_CORNER=$corner MRA_TABLE=$table MRA_ODB=$odb MRA_SPEF=$spef_dir/${spef[$corner]} \
       openroad -no_init -no_splash -threads 4 -exit scripts/check_liberty.tcl >"$out/${corner}_flat.log" 2>&1 \
     || [ ! -s "$table" ]; then
    echo "check_liberty: FAIL $corner: flat timing did not finish (see $out/${corner}_flat.log)"
    status=1
    continue
  fi
  MRA_SIDE=model MRA_CORNER=$corner MRA_TABLE=$table MRA_LIB=$model_dir/mra_$corner.lib \
    sta -no_init -no_splash -threads 4 -exit scripts/check_liberty.tcl >"$out/${corner}_model.log" 2>&1
  result=$?
  grep -Ev '^\[WARNING' "$out/${corner}_model.log"
  if [ $result -ne 0 ] || ! grep -q "^check_liberty: PASS $corner:" "$out/${corner}_model.log"; then
    status=1
  fi
done

echo "check_liberty: $([ $status -eq 0 ] && echo PASS || echo FAIL)"
exit $status
