#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# test_check_liberty.sh: good and shifted models for check_liberty.tcl
# ----------------------------------------------------------------------------
# Usage: scripts/test_check_liberty.sh [CORNER]
# The corner's model from make views must pass. Copies with one kind of arc
# shifted past the limits (20 ps optimistic, 40 ps pessimistic) must fail on
# that kind. The flat table of scripts/check_liberty.sh is reused if present.
set -uo pipefail

cd "$(dirname "$0")/.."

corner=${1:-typ}
model=build/views/mra_$corner.lib
out=build/checks/liberty_cases
flat=build/checks/liberty/${corner}_flat.txt
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
declare -A spef=(
  [slow]=slow_1p08V_125C.spef
  [typ]=typ_1p20V_25C.spef
  [fast]=fast_1p32V_m40C.spef
)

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

compare() {
  local log=$1 lib=$2 table=$3
  MRA_SIDE=model MRA_CORNER=$corner MRA_TABLE=$table MRA_LIB=$lib \
    sta -no_init -no_splash -threads 4 -exit scripts/check_liberty.tcl >"$log" 2>&1
}

# Adds an offset in ns to the values of the named tables in arcs of one
# timing type, leaving every other table as it is.
shift_arcs() {
  local type=$1 tables=$2 offset=$3
  awk -v type="$type" -v tables="$tables" -v offset="$offset" '
    /timing_type :/ { current = $3; sub(/;$/, "", current) }
    /^ *[a-z_]+\(.*\) *\{ *$/ { table = $0; sub(/^ */, "", table); sub(/\(.*/, "", table) }
    /^ *timing\(\)/ { current = ""; table = "" }
    /values\("/ && current == type && index(" " tables " ", " " table " ") {
      match($0, /"[^"]*"/)
      count = split(substr($0, RSTART + 1, RLENGTH - 2), numbers, ",")
      line = ""
      for (i = 1; i <= count; i++) {
        line = line (i > 1 ? "," : "") sprintf("%.5f", numbers[i] + offset)
      }
      $0 = substr($0, 1, RSTART) line substr($0, RSTART + RLENGTH - 1)
      shifted++
    }
    { print }
    END { if (shifted == 0) exit 1 }
  ' "$model"
}

# ----------------------------------------------------------------------------
# Flat table and good model
# ----------------------------------------------------------------------------
if [ ! -s "$flat" ]; then
  flat=$out/${corner}_flat.txt
  MRA_SIDE=flat MRA_CORNER=$corner MRA_TABLE=$flat \
    MRA_ODB=build/flow/results/ihp-sg13g2/mra/base/6_final.odb \
    MRA_SPEF=build/views/parasitics/${spef[$corner]} \
    openroad -no_init -no_splash -threads 4 -exit scripts/check_liberty.tcl >"$out/flat.log" 2>&1
fi

compare "$out/good.log" "$model" "$flat"
status=$?
if [ $status -eq 0 ] && grep -q "^check_liberty: PASS $corner:" "$out/good.log"; then
  result ok "model of make views passes: $model"
else
  result bad "model of make views passes: $model (exit $status, see $out/good.log)"
fi

# ----------------------------------------------------------------------------
# Shifted models
# ----------------------------------------------------------------------------
# case          timing type     tables                  offset  kind that fails
cases=$(cat <<'CASES'
setup_late      setup_rising    rise_constraint fall_constraint   0.050   setup
hold_early      hold_rising     rise_constraint fall_constraint   -0.030  hold
output_early    rising_edge     cell_rise cell_fall               -0.030  max
CASES
)

while read -r name type first second offset kind; do
  lib=$out/$name.lib
  if ! shift_arcs "$type" "$first $second" "$offset" >"$lib"; then
    result bad "$name (no $type arc in $model)"
    continue
  fi
  compare "$out/$name.log" "$lib" "$flat"
  status=$?
  if [ $status -ne 0 ] && grep -Eq "^\S+ +\S+ +$kind +FAIL " "$out/$name.log" \
     && grep -q "^check_liberty: FAIL $corner:" "$out/$name.log"; then
    result ok "$name ($type ${offset} ns) fails on $kind"
  else
    result bad "$name ($type ${offset} ns) fails on $kind (exit $status, see $out/$name.log)"
  fi
done <<<"$cases"

# ----------------------------------------------------------------------------
# Missing and unparsed inputs
# ----------------------------------------------------------------------------
compare "$out/no_model.log" "$out/no_such.lib" "$flat"
status=$?
if [ $status -ne 0 ] && grep -q "^check_liberty: FAIL model .* not found" "$out/no_model.log"; then
  result ok "a missing model fails"
else
  result bad "a missing model fails (exit $status)"
fi

{ head -n 5 "$flat"; echo "ks_valid core_clk setup n/a"; } >"$out/unparsed_flat.txt"
compare "$out/unparsed.log" "$model" "$out/unparsed_flat.txt"
status=$?
if [ $status -ne 0 ] && grep -q "^check_liberty: FAIL unparsed line" "$out/unparsed.log"; then
  result ok "an unparsed flat table fails"
else
  result bad "an unparsed flat table fails (exit $status)"
fi

head -n 5 "$flat" >"$out/short_flat.txt"
compare "$out/short.log" "$model" "$out/short_flat.txt"
status=$?
if [ $status -ne 0 ] && grep -q "^FAIL missing arc: .*(not in the flat block)" "$out/short.log"; then
  result ok "model arcs without a flat figure fail"
else
  result bad "model arcs without a flat figure fail (exit $status)"
fi

echo "test_check_liberty: $passed passed, $failed failed"
[ $failed -eq 0 ]
