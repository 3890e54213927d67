#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# test_check_lef.sh: good and bad abstracts for check_lef.py
# ----------------------------------------------------------------------------
# Usage: scripts/test_check_lef.sh [BASE.lef [LAYOUT.gds]]
# Each case is the base abstract with one rule broken, and must fail the item
# named below with its message, an item that passes on the base.
set -uo pipefail

cd "$(dirname "$0")/.."

base=${1:-build/views/mra.lef}
gds=${2:-build/views/mra.gds}
out=build/checks/lef_cases
python=${PYTHON_EXE:-python3}

passed=0
failed=0
mkdir -p "$out"

result() {
  if [ "$1" = ok ]; then
    passed=$((passed + 1))
    echo "ok      $2"
  else
    failed=$((failed + 1))
    echo "FAILED  $2"
  fi
}

check() {
  local log=$1
  shift
  "$python" scripts/check_lef.py "$@" >"$log" 2>&1
}

# ----------------------------------------------------------------------------
# Base
# ----------------------------------------------------------------------------
# The base's own verdict is shown, not required: an item that fails on the
# base is a finding of the check, and no case below relies on it.
check "$out/base.log" --lef "$base" --gds "$gds"
echo "base    $(tail -n 1 "$out/base.log")"
grep '^FAIL' "$out/base.log" | sed 's/^/        /'

# ----------------------------------------------------------------------------
# Bad abstracts by mutation
# ----------------------------------------------------------------------------
rm -f "$out"/*.lef
python3 tests/cases/lef/make_cases.py "$base" "$out" >"$out/make_cases.log" 2>&1 \
  || sed 's/^/        /' "$out/make_cases.log"

# case               item that fails          message
cases=$(cat <<'CASES'
pin_wrong_side       pins sample bus          off: smp_data\[0\] at
pin_wrong_layer      pin layers               other layer: res_valid
pin_missing          pin list                 missing ks_ready
pin_in_keepout       keep-out pins            1 pins in the keep-out: host_req
supply_missing       supply pins              VDD missing
size_wrong           outline                  SIZE 1611.44 x
no_overlap           keep-out footprint       0 OVERLAP shapes
overlap_full         keep-out footprint       none open
obstruction_gap      obstructions             open: Metal4
obstruction_short    obstructions             open: Metal2
obstruction_whole    keep-out obstructions    enter the keep-out: Metal3 \(0, 0,
obstruction_into_keepout  keep-out obstructions  enter the keep-out: TopMetal2 \(
antenna_gate_missing  pin antennas            no gate area: host_req
antenna_diff_missing  pin antennas            no diffusion area: res_valid
CASES
)

# Columns are parted by two or more spaces.
while IFS= read -r line; do
  name=$(awk -F '  +' '{print $1}' <<<"$line")
  item=$(awk -F '  +' '{print $2}' <<<"$line")
  message=$(awk -F '  +' '{print $3}' <<<"$line")
  label="$name fails '$item'"
  if [ ! -f "$out/$name.lef" ]; then
    result bad "$label (case not written)"
    continue
  fi
  if ! grep -Eq "^PASS +${item} " "$out/base.log"; then
    result bad "$label (item does not pass on the base)"
    continue
  fi
  check "$out/$name.log" --lef "$out/$name.lef" --gds "$gds"
  status=$?
  if [ $status -ne 0 ] && grep -Eq "^FAIL +${item} .*${message}" "$out/$name.log"; then
    result ok "$label"
  else
    result bad "$label (exit $status, see $out/$name.log)"
  fi
done <<<"$cases"

# ----------------------------------------------------------------------------
# Unparsed and missing inputs
# ----------------------------------------------------------------------------
expect_fail() {
  local label=$1 pattern=$2
  shift 2
  check "$out/last.log" "$@"
  local status=$?
  if [ $status -ne 0 ] && grep -Eq "$pattern" "$out/last.log"; then
    result ok "$label"
  else
    result bad "$label (exit $status)"
  fi
}

expect_fail "an unknown statement fails" \
  '^check_lef: FAIL unparsed .*PROPERTY keepout' --lef "$out/unparsed.lef" --gds "$gds"
expect_fail "a truncated abstract fails" \
  '^check_lef: FAIL unparsed .*unexpected end of file' --lef "$out/truncated.lef" --gds "$gds"
expect_fail "a missing abstract fails" \
  '^check_lef: FAIL .*No such file' --lef "$out/no_such.lef" --gds "$gds"
expect_fail "a missing layout fails" \
  '^check_lef: FAIL ' --lef "$base" --gds "$out/no_such.gds"

echo "test_check_lef: $passed passed, $failed failed"
[ $failed -eq 0 ]
