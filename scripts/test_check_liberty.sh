#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# test_check_liberty.sh: good and broken models for check_liberty.tcl
# ----------------------------------------------------------------------------
# Usage: scripts/test_check_liberty.sh [CORNER]
# The corner's models of both modes from make views must pass. Copies with
# one kind of arc shifted past the limits (20 ps optimistic, 40 ps
# pessimistic) or with broken early arcs must fail on that kind. The flat
# tables of scripts/check_liberty.sh are reused if present.
set -uo pipefail

cd "$(dirname "$0")/.."

corner=${1:-typ}
out=build/checks/liberty_cases
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
declare -A spef=(
  [slow]=slow_1p08V_125C.spef
  [typ]=typ_1p20V_25C.spef
  [fast]=fast_1p32V_m40C.spef
)
declare -A models=(
  [func]=build/views/mra_$corner.lib
  [shift]=build/views/mra_shift_$corner.lib
)
model=${models[func]}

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
  local log=$1 lib=$2 table=$3 mode=${4:-func}
  MRA_SIDE=model MRA_MODE=$mode MRA_CORNER=$corner MRA_TABLE=$table MRA_LIB=$lib \
    sta -no_init -no_splash -threads 4 -exit scripts/check_liberty.tcl >"$log" 2>&1
}

# $1 case, $2 log, $3 exit status, $4 kind that must fail, $5 mode
fails_on() {
  local name=$1 log=$2 status=$3 kind=$4 mode=$5
  if [ "$status" -ne 0 ] && grep -Eq "^\S+ +\S+ +$kind +FAIL " "$log" \
     && grep -q "^check_liberty: FAIL $mode $corner:" "$log"; then
    result ok "$name fails on $kind"
  else
    result bad "$name fails on $kind (exit $status, see $log)"
  fi
}

# Adds an offset in ns to the values of the named tables in arcs of one
# timing type, at every pin or at the one named, leaving every other table
# as it is.
shift_arcs() {
  local type=$1 tables=$2 offset=$3 lib=$4 pin=${5:-}
  awk -v type="$type" -v tables="$tables" -v offset="$offset" -v pin="$pin" '
    /^ *pin\("/ { current_pin = $0; sub(/^ *pin\("/, "", current_pin); sub(/".*/, "", current_pin) }
    /timing_type :/ { current = $3; sub(/;$/, "", current) }
    /^ *[a-z_]+\(.*\) *\{ *$/ { table = $0; sub(/^ */, "", table); sub(/\(.*/, "", table) }
    /^ *timing\(\)/ { current = ""; table = "" }
    /values\("/ && current == type && index(" " tables " ", " " table " ") && (pin == "" || pin == current_pin) {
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
  ' "$lib"
}

# ----------------------------------------------------------------------------
# Early and late arcs in OpenSTA
# ----------------------------------------------------------------------------
# The models rely on OpenSTA reading two clock-to-output groups of one pin,
# the early one with its own sdf_cond, as two arcs: max paths take the
# late arc (2.1 ns at the fall) and min paths the early one (1.0 ns at the
# rise). Without the sdf_cond the second group is merged into the first.
cat >"$out/early_late_arcs.v" <<'VERILOG'
module top (clk, q);
  input clk;
  output q;
  block u_block (.clk(clk), .q(q));
endmodule
VERILOG
cat >"$out/early_late_arcs.tcl" <<'TCL'
read_liberty $::env(MRA_LIB)
read_verilog $::env(MRA_NETLIST)
link_design top
create_clock -name clk -period 10 [get_ports clk]
set_output_delay 0 -clock clk [get_ports q]
foreach delay {max min} {
  set end [lindex [find_timing_paths -path_delay $delay -to [get_ports q]] 0]
  puts "arc $delay [format %.3f [get_property [lindex [get_property $end points] end] arrival]]"
}
TCL
grep -v 'sdf_cond' tests/cases/liberty/early_late_arcs.lib >"$out/early_late_merged.lib"
for lib in tests/cases/liberty/early_late_arcs.lib "$out/early_late_merged.lib"; do
  MRA_LIB=$lib MRA_NETLIST=$out/early_late_arcs.v \
    sta -no_init -no_splash -exit "$out/early_late_arcs.tcl" >"$out/$(basename "$lib" .lib).log" 2>&1
done
arcs=$(grep '^arc ' "$out/early_late_arcs.log" | tr '\n' ' ')
if [ "$arcs" = "arc max 2.100 arc min 1.000 " ]; then
  result ok "OpenSTA takes the late arc for max paths and the early arc for min paths"
else
  result bad "OpenSTA takes the late arc for max paths and the early arc for min paths ($arcs)"
fi
arcs=$(grep '^arc ' "$out/early_late_merged.log" | tr '\n' ' ')
if [ "$arcs" = "arc max 2.100 arc min 2.000 " ]; then
  result ok "OpenSTA merges an early group without its sdf_cond into the late one"
else
  result bad "OpenSTA merges an early group without its sdf_cond into the late one ($arcs)"
fi

# ----------------------------------------------------------------------------
# Flat tables and good models
# ----------------------------------------------------------------------------
declare -A flats
for mode in func shift; do
  flat=build/checks/liberty/${mode}_${corner}_flat.txt
  if [ ! -s "$flat" ]; then
    flat=$out/${mode}_${corner}_flat.txt
    MRA_SIDE=flat MRA_MODE=$mode MRA_CORNER=$corner MRA_TABLE=$flat \
      MRA_ODB=build/flow/results/ihp-sg13g2/mra/base/6_final.odb \
      MRA_SPEF=build/views/parasitics/${spef[$corner]} \
      openroad -no_init -no_splash -threads 4 -exit scripts/check_liberty.tcl >"$out/${mode}_flat.log" 2>&1
  fi
  flats[$mode]=$flat

  compare "$out/${mode}_good.log" "${models[$mode]}" "$flat" "$mode"
  status=$?
  if [ $status -eq 0 ] && grep -q "^check_liberty: PASS $mode $corner:" "$out/${mode}_good.log"; then
    result ok "$mode model of make views passes: ${models[$mode]}"
  else
    result bad "$mode model of make views passes: ${models[$mode]} (exit $status, see $out/${mode}_good.log)"
  fi
done
flat=${flats[func]}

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
  if ! shift_arcs "$type" "$first $second" "$offset" "$model" >"$lib"; then
    result bad "$name (no $type arc in $model)"
    continue
  fi
  compare "$out/$name.log" "$lib" "$flat"
  fails_on "$name ($type ${offset} ns)" "$out/$name.log" $? "$kind" func
done <<<"$cases"

# One port of a group 25 ps optimistic beside another 35 ps pessimistic
if shift_arcs hold_rising "rise_constraint fall_constraint" 0.035 "$model" "ks_data[0]" >"$out/mixed_step.lib" \
   && shift_arcs hold_rising "rise_constraint fall_constraint" -0.025 "$out/mixed_step.lib" "ks_data[1]" >"$out/mixed.lib"; then
  compare "$out/mixed.log" "$out/mixed.lib" "$flat"
  fails_on "mixed (ks_data[0] hold +0.035 ns, ks_data[1] -0.025 ns)" "$out/mixed.log" $? hold func
else
  result bad "mixed (no hold arc at ks_data[0] and ks_data[1] in $model)"
fi

# ----------------------------------------------------------------------------
# Broken early arcs
# ----------------------------------------------------------------------------
# early_late: early arcs 30 ps later than the flat block's earliest paths.
# early_missing: no early arcs at all.
# early_merged: early groups without their sdf_cond, merged by OpenSTA.
for mode in func shift; do
  if ! python3 tests/cases/liberty/early_arcs.py "${models[$mode]}" "$out/$mode" >"$out/${mode}_cases.log" 2>&1; then
    result bad "early arc cases of the $mode model (see $out/${mode}_cases.log)"
    continue
  fi
  for name in early_late early_missing early_merged; do
    compare "$out/${mode}_$name.log" "$out/$mode/$name.lib" "${flats[$mode]}" "$mode"
    fails_on "$mode $name" "$out/${mode}_$name.log" $? min "$mode"
  done
  for name in early_missing early_merged; do
    if grep -q "^FAIL early arc: " "$out/${mode}_$name.log"; then
      result ok "$mode $name names the outputs without an early arc"
    else
      result bad "$mode $name names the outputs without an early arc (see $out/${mode}_$name.log)"
    fi
  done
done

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

compare "$out/no_mode.log" "$model" "$flat" scan
status=$?
if [ $status -ne 0 ] && grep -q "^check_liberty: FAIL MRA_MODE is scan" "$out/no_mode.log"; then
  result ok "an unknown mode fails"
else
  result bad "an unknown mode fails (exit $status)"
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
