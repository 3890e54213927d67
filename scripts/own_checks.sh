#!/bin/bash
# ----------------------------------------------------------------------------
# own_checks.sh: the project's checks beside the sign-off command
# ----------------------------------------------------------------------------
# Usage: scripts/own_checks.sh [SPEF_DIR]
# Runs every check on the final layout, prints one line a check, and exits
# non-zero if any failed or could not run.
set -uo pipefail

cd "$(dirname "$0")/.."
results=build/flow/results/ihp-sg13g2/mra/base
out=${MRA_CHECKS_OUT:-build/checks}
spef_dir=${1:-}
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"
status=0

run() {
  local name=$1
  shift
  local log=$out/$name.log
  if "$@" > "$log" 2>&1; then
    echo "PASS  $name" | tee -a "$summary"
  else
    echo "FAIL  $name (see $log)" | tee -a "$summary"
    status=1
  fi
  grep -E "^(FAIL|clock|reset|offset|slew|hold_area|tm2_spacing|chain|scan_shift|xcheck|check_lef|check_liberty)" "$log" \
    | head -40 | sed 's/^/      /'
}

run scan_shift       python3 scripts/scan_shift.py "$results/6_final.v" --out "$out/scan_shift"
run xcheck           tests/xcheck/run.sh
run resets           tests/resets/run.sh
run clock_tree       scripts/clock_tree.sh "$results/6_final.odb" "$out/clock_tree" $spef_dir
run reset_timing     scripts/reset_timing.sh "$results/6_final.odb" "$out/reset_timing" $spef_dir
run offset_table     make --no-print-directory offsets OFFSET_REPORTS="$out/clock_tree"
run hold_buffer_area openroad -python -exit scripts/hold_area.py -- --odb "$results/6_final.odb"
run tm2_spacing      "${PYTHON_EXE:-python3}" scripts/tm2_spacing.py "$results/6_final.gds"
run floorplan        openroad -threads 1 -python -exit scripts/check_floorplan.py -- \
                       --odb "$results/3_3_place_gp.odb" --config flow/config.mk
run abstract         "${PYTHON_EXE:-python3}" scripts/check_lef.py --lef build/views/mra.lef --gds build/views/mra.gds
run liberty          scripts/check_liberty.sh $spef_dir

exit $status
