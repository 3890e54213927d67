#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# test_check_floorplan.sh: good and bad inputs of check_floorplan.py
# ----------------------------------------------------------------------------
# Usage: scripts/test_check_floorplan.sh [BASE.odb]
# The base database must pass every item. Each case is the base with one rule
# broken, and must fail the item named below with its message, an item that
# passes on the base.
set -uo pipefail

cd "$(dirname "$0")/.."

base=${1:-build/flow/results/ihp-sg13g2/mra/base/3_3_place_gp.odb}
out=build/checks/floorplan_cases
config=flow/config.mk
openroad=(openroad -threads 1 -no_splash -python -exit)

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
  "${openroad[@]}" scripts/check_floorplan.py -- "$@" >"$log" 2>&1
}

# ----------------------------------------------------------------------------
# Good input
# ----------------------------------------------------------------------------
check "$out/base.log" --odb "$base" --config "$config"
status=$?
if [ $status -eq 0 ] && grep -q '^check_floorplan: PASS' "$out/base.log"; then
  result ok "base passes: $base"
else
  result bad "base passes: $base (exit $status, see $out/base.log)"
  grep '^FAIL' "$out/base.log" | sed 's/^/        /'
fi

# ----------------------------------------------------------------------------
# Bad inputs by mutation
# ----------------------------------------------------------------------------
"${openroad[@]}" tests/cases/floorplan/make_cases.py -- --odb "$base" --out "$out" --config "$config" \
  >"$out/make_cases.log" 2>&1
grep '^make_cases: .* not written' "$out/make_cases.log" | sed 's/^/        /'

# case               item that fails                  message
cases=$(cat <<'EOF'
pin_smp_clk_west     pins sample clock                off: smp_clk at
pin_sample_upper     pins sample bus                  off: smp_data\[0\] at
pin_host_keepout     pins host port                   off: host_req at
pin_host_keepout     keep-out pins                    1 ports overlap: host_req
pin_top_metal        pin layers                       outside Metal1 to Metal5: res_valid
macro_flip           macro u_cir1                     R0 expected; under 20 um open
macro_abut           macro gaps                       under: u_ctx-u_ks1 0.00 um
ring_stock           keep-out supply shapes           TopMetal1 VDD; TopMetal2 VDD
instance_in_keepout  keep-out instances               1 placed instances overlap
row_in_keepout       keep-out rows                    1 placement rows overlap: ROW_KEEPOUT
no_blockage          keep-out placement blockage      um2 open
no_obstruction       keep-out obstruction TopMetal2   um2 open
wire_in_keepout      keep-out signal wires            \(Metal3 host_req\)
core_small           utilization                      6[0-9]\.[0-9]% in core_small.odb
wire_top_metal       signal wires above Metal5        \(TopMetal1 host_req\)
range_top_metal      routing layers in the database   signal range reaches TopMetal1
chain_broken         scan chain 3                     broken after
chain_cross          scan chain 0                     crosses clock domains
chain_long           scan chain [0-7]                 over 1000 flops
unstitched           scan chain 0                     not stitched: scan_in\[0\] reaches no scan input
EOF
)

# Columns are parted by two or more spaces.
while IFS= read -r line; do
  name=$(awk -F '  +' '{print $1}' <<<"$line")
  item=$(awk -F '  +' '{print $2}' <<<"$line")
  message=$(awk -F '  +' '{print $3}' <<<"$line")
  label="$name fails '$item'"
  if [ ! -f "$out/$name.odb" ]; then
    result bad "$label (case not written)"
    continue
  fi
  if ! grep -Eq "^PASS +${item} " "$out/base.log"; then
    result bad "$label (item does not pass on the base)"
    continue
  fi
  check "$out/$name.log" --odb "$out/$name.odb" --config "$config"
  status=$?
  if [ $status -ne 0 ] && grep -Eq "^FAIL +${item} .*${message}" "$out/$name.log"; then
    result ok "$label"
  else
    result bad "$label (exit $status, see $out/$name.log)"
  fi
done <<<"$cases"

# ----------------------------------------------------------------------------
# Flow settings, options and missing inputs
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

expect_fail "config_top_metal fails 'routing layers in the flow'" \
  '^FAIL +routing layers in the flow .*MAX_ROUTING_LAYER = TopMetal1 is outside' \
  --odb "$base" --config "$out/config_top_metal.mk"
expect_fail "a missing flow configuration fails" \
  '^FAIL +routing layers in the flow .*not found' \
  --odb "$base" --config "$out/no_such_config.mk"
expect_fail "a missing database fails" \
  '^FAIL +database .*not found' \
  --odb "$out/no_such_database.odb" --config "$config"
expect_fail "a database without a floorplan fails" \
  '^FAIL +database .*no die or core area' \
  --odb "$(dirname "$base")/1_synth.odb" --config "$config"
expect_fail "--unstitched is refused on a stitched database" \
  '^FAIL +scan chains +--unstitched was given' \
  --odb "$base" --config "$config" --unstitched

check "$out/unstitched_option.log" --odb "$out/unstitched.odb" --config "$config" --unstitched
status=$?
skipped=$(grep -Ec '^NOT CHECKED +scan chain [0-7] ' "$out/unstitched_option.log")
if [ $status -eq 0 ] && [ "$skipped" -eq 8 ] && grep -q '^check_floorplan: PASS.*not checked' "$out/unstitched_option.log"; then
  result ok "unstitched passes with --unstitched and prints the 8 chains as not checked"
else
  result bad "unstitched with --unstitched (exit $status, $skipped chains not checked)"
fi

echo "test_check_floorplan: $passed passed, $failed failed"
[ $failed -eq 0 ]
