#!/bin/bash
# ----------------------------------------------------------------------------
# clock_tree.sh: clock tree checks at every corner and mode
# ----------------------------------------------------------------------------
# Usage: clock_tree.sh ODB OUTDIR [SPEF_DIR]
# SPEF_DIR holds CORNER_*.spef for each corner (sign-off's parasitics
# folder); without it the placement estimate is used and the figures are
# marked so.
set -euo pipefail

odb=$1
out=$2
spef_dir=${3:-}
root=$(cd "$(dirname "$0")/.." && pwd)
: "${FLOW_HOME:=/opt/orfs/flow}"
export FLOW_HOME

test -f "$odb" || { echo "clock_tree: no database $odb" >&2; exit 1; }
mkdir -p "$out"
status=0

for mode in func shift; do
  for corner in slow typ fast; do
    report=$out/clock_tree_${mode}_${corner}.rpt
    rm -f "$report"
    spef=""
    if [ -n "$spef_dir" ]; then
      spef=$(ls "$spef_dir"/${corner}_*.spef 2>/dev/null | head -n 1)
      test -n "$spef" || { echo "clock_tree: no parasitics for $corner in $spef_dir" >&2; exit 1; }
    fi
    MRA_ODB=$odb MRA_CORNER=$corner MRA_MODE=$mode MRA_REPORT=$report MRA_SPEF=$spef \
      openroad -no_init -threads 4 -exit "$root/scripts/clock_tree.tcl" > "$out/clock_tree_${mode}_${corner}.log" 2>&1 || {
        echo "clock_tree: $mode $corner did not run, see $out/clock_tree_${mode}_${corner}.log" >&2
        status=1
        continue
      }
    test -f "$report" || { echo "clock_tree: $mode $corner wrote no report" >&2; status=1; continue; }
    cat "$report"
    tail -n 1 "$report" | grep -qx PASS || status=1
  done
done

if [ $status -eq 0 ]; then
  echo "clock_tree: PASS"
else
  echo "clock_tree: FAIL"
fi
exit $status
