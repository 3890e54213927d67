#!/bin/bash
# ----------------------------------------------------------------------------
# reset_timing.sh: reset assertion through the clear arcs, every corner
# ----------------------------------------------------------------------------
# Usage: reset_timing.sh ODB OUTDIR [SPEF_DIR]
# SPEF_DIR holds CORNER_*.spef for each corner (sign-off's parasitics
# folder); without it the placement estimate is used and the figures are
# marked so. MRA_DEAD_LIST replaces tests/resets/dead_after_reset.txt.
set -euo pipefail

odb=$1
out=$2
spef_dir=${3:-}
root=$(cd "$(dirname "$0")/.." && pwd)
: "${FLOW_HOME:=/opt/orfs/flow}"
export FLOW_HOME

test -f "$odb" || { echo "reset_timing: no database $odb" >&2; exit 1; }
mkdir -p "$out"
status=0

for corner in slow typ fast; do
  report=$out/reset_timing_$corner.rpt
  log=$out/reset_timing_$corner.log
  rm -f "$report"
  spef=""
  if [ -n "$spef_dir" ]; then
    spef=$(ls "$spef_dir"/${corner}_*.spef 2>/dev/null | head -n 1)
    test -n "$spef" || { echo "reset_timing: no parasitics for $corner in $spef_dir" >&2; exit 1; }
  fi
  MRA_ODB=$odb MRA_CORNER=$corner MRA_REPORT=$report MRA_SPEF=$spef \
    openroad -no_init -threads 4 -exit "$root/scripts/reset_timing.tcl" > "$log" 2>&1 || {
      echo "reset_timing: $corner did not run, see $log" >&2
      status=1
      continue
    }
  test -f "$report" || { echo "reset_timing: $corner wrote no report" >&2; status=1; continue; }
  cat "$report"

  # Tool errors, the reset net of each domain, and the judged, held and
  # dead lines of each domain and check
  if grep -q '^\[ERROR' "$log"; then
    echo "reset_timing: $corner: tool errors, see $log" >&2
    status=1
  fi
  for domain in core smp host; do
    grep -Eq "^reset net +$domain +[1-9][0-9]* flops cleared through " "$report" || {
      echo "reset_timing: $corner: no reset net for $domain" >&2
      status=1
    }
    for check in setup hold; do
      grep -Eq "^reset $domain +$corner +$check +judged +slack +-?[0-9]+\.[0-9]+ ns +endpoints +[1-9][0-9]* +at " "$report" || {
        echo "reset_timing: $corner: no judged $check line for $domain" >&2
        status=1
      }
      grep -Eq "^reset $domain +$corner +$check +held +endpoints +[0-9]+$" "$report" || {
        echo "reset_timing: $corner: no held $check line for $domain" >&2
        status=1
      }
      grep -Eq "^reset $domain +$corner +$check +dead +(slack +-?[0-9]+\.[0-9]+ ns +endpoints +[1-9][0-9]* +at |endpoints +0$)" "$report" || {
        echo "reset_timing: $corner: no dead $check line for $domain" >&2
        status=1
      }
    done
  done
  tail -n 1 "$report" | grep -qx PASS || status=1
done

if [ $status -eq 0 ]; then
  echo "reset_timing: PASS"
else
  echo "reset_timing: FAIL"
fi
exit $status
