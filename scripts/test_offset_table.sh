#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# test_offset_table.sh: good and bad inputs of offset_table.py
# ----------------------------------------------------------------------------
# Usage: scripts/test_offset_table.sh
# Each folder of tests/cases/offsets holds the clock tree reports of one case.
# The good case holds the reports of a routed layout. Each bad case breaks it
# in one way and must fail with the message given below.
set -uo pipefail

cd "$(dirname "$0")/.."

cases_dir=tests/cases/offsets
out=build/checks/offset_cases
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

run_case() {
  python3 scripts/offset_table.py "$cases_dir/$1" --out "$out/$1.rst" --run "case $1" >"$out/$1.log" 2>&1
}

# ----------------------------------------------------------------------------
# Good input
# ----------------------------------------------------------------------------
rm -f "$out/good.rst"
run_case good
status=$?
if [ $status -eq 0 ] && grep -q '^offset_table: PASS' "$out/good.log" && [ -s "$out/good.rst" ]; then
  result ok "good passes and writes its table"
else
  result bad "good passes (exit $status, see $out/good.log)"
fi

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# case            message
cases=$(cat <<'EOF'
over_tolerance  ^FAIL offset slow u_cir1.u_mem/A_CLK: -0.211 ns from target 0.600
beyond_bound    ^FAIL offset slow u_ks0.u_mem/A_CLK: offset 0.812 ns beyond \+-0.80
missing_corner  ^FAIL no report .*clock_tree_func_fast.rpt
missing_pin     ^FAIL .*clock_tree_func_fast.rpt: 10 offsets, 11 scheduled pins expected
unparsed_line   ^FAIL .*clock_tree_func_typ.rpt:6: unparsed line
EOF
)

while IFS= read -r line; do
  name=$(awk -F '  +' '{print $1}' <<<"$line")
  message=$(awk -F '  +' '{print $2}' <<<"$line")
  run_case "$name"
  status=$?
  if [ $status -ne 0 ] && grep -Eq "$message" "$out/$name.log" && grep -q '^offset_table: FAIL' "$out/$name.log"; then
    result ok "$name fails"
  else
    result bad "$name fails (exit $status, see $out/$name.log)"
  fi
done <<<"$cases"

echo "test_offset_table: $passed passed, $failed failed"
[ $failed -eq 0 ]
