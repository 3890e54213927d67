#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check_liberty.sh: Liberty models of both modes against the flat block
# ----------------------------------------------------------------------------
# Usage: scripts/check_liberty.sh [SPEF_DIR] [MODEL_DIR]
# Times the routed database in each mode at each corner with that corner's
# parasitics, then the mode's model of the corner in the same setting, and
# compares them by port group. Every section must pass.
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

declare -A model=(
  [func]=mra
  [shift]=mra_shift
)

status=0
passed=0
for mode in func shift; do
  for corner in slow typ fast; do
    section="$mode $corner"
    table=$out/${mode}_${corner}_flat.txt
    log=$out/${mode}_${corner}
    rm -f "$table"
    if ! MRA_SIDE=flat MRA_MODE=$mode MRA_CORNER=$corner MRA_TABLE=$table MRA_ODB=$odb \
         MRA_SPEF=$spef_dir/${spef[$corner]} \
         openroad -no_init -no_splash -threads 4 -exit scripts/check_liberty.tcl >"${log}_flat.log" 2>&1 \
       || [ ! -s "$table" ]; then
      echo "check_liberty: FAIL $section: flat timing did not finish (see ${log}_flat.log)"
      status=1
      continue
    fi
    MRA_SIDE=model MRA_MODE=$mode MRA_CORNER=$corner MRA_TABLE=$table \
      MRA_LIB=$model_dir/${model[$mode]}_$corner.lib \
      sta -no_init -no_splash -threads 4 -exit scripts/check_liberty.tcl >"${log}_model.log" 2>&1
    result=$?
    grep -Ev '^\[WARNING' "${log}_model.log"
    if [ $result -eq 0 ] && grep -q "^check_liberty: PASS $section:" "${log}_model.log"; then
      passed=$((passed + 1))
    else
      status=1
    fi
  done
done

echo "check_liberty: $([ $status -eq 0 ] && [ $passed -eq 6 ] && echo PASS || echo FAIL):" \
     "$passed of 6 mode and corner sections pass"
[ $status -eq 0 ] && [ $passed -eq 6 ]
