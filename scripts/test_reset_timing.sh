#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# test_reset_timing.sh: good and failing runs of reset_timing.sh
# ----------------------------------------------------------------------------
# Usage: scripts/test_reset_timing.sh [ODB [SPEF_DIR]]
# The final database must pass as it is. With every clock at 1 ns the
# reset paths must fail on their slack, and at 20 ns they must pass unless
# the dead register list names a register that the database lacks or that
# the core reset clears, or has a line without a reason. A file that is
# not a database must fail as a tool error.
set -uo pipefail

cd "$(dirname "$0")/.."

odb=${1:-build/flow/results/ihp-sg13g2/mra/base/6_final.odb}
spef_dir=${2:-}
out=build/checks/reset_timing_cases
mkdir -p "$out"

passed=0
failed=0

result() {
  if [ "$1" = ok ]; then
    passed=$((passed + 1))
    echo "ok      $2"
  else
    failed=$((failed + 1))
    echo "FAILED  $2"
  fi
}

# ----------------------------------------------------------------------------
# Database as it is
# ----------------------------------------------------------------------------
scripts/reset_timing.sh "$odb" "$out/good" $spef_dir >"$out/good.log" 2>&1
status=$?
if [ $status -eq 0 ] && tail -n 1 "$out/good.log" | grep -qx "reset_timing: PASS"; then
  result ok "$odb passes"
else
  result bad "$odb passes (exit $status, see $out/good.log)"
fi

# ----------------------------------------------------------------------------
# Every clock at 1 ns
# ----------------------------------------------------------------------------
# Even the stage2 clock-to-output and one clear arc take more than the
# 0.775 ns that 1 ns leaves after core_clk's setup uncertainty, so every
# domain must fail on its setup slack at the slow corner.
MRA_RESET_TIMING_PERIOD=1.0 scripts/reset_timing.sh "$odb" "$out/short" $spef_dir >"$out/short.log" 2>&1
status=$?
if [ $status -eq 0 ] || ! tail -n 1 "$out/short.log" | grep -qx "reset_timing: FAIL"; then
  result bad "every clock at 1 ns fails (exit $status, see $out/short.log)"
else
  result ok "every clock at 1 ns fails"
fi
for domain in core smp host; do
  if grep -Eq "^FAIL $domain slow setup slack -[0-9.]+ ns at " "$out/short.log"; then
    result ok "every clock at 1 ns: $domain fails on setup slack"
  else
    result bad "every clock at 1 ns: $domain fails on setup slack (see $out/short.log)"
  fi
done
if grep -q "^every clock period set to 1.0 ns" "$out/short.log"; then
  result ok "every clock at 1 ns: the report names the override"
else
  result bad "every clock at 1 ns: the report names the override (see $out/short.log)"
fi

# ----------------------------------------------------------------------------
# Every clock at 20 ns
# ----------------------------------------------------------------------------
# The same paths with time to spare must pass, with every line present.
MRA_RESET_TIMING_PERIOD=20 scripts/reset_timing.sh "$odb" "$out/long" $spef_dir >"$out/long.log" 2>&1
status=$?
if [ $status -eq 0 ] && tail -n 1 "$out/long.log" | grep -qx "reset_timing: PASS"; then
  result ok "every clock at 20 ns passes"
else
  result bad "every clock at 20 ns passes (exit $status, see $out/long.log)"
fi

# ----------------------------------------------------------------------------
# Dead register list with a missing register, a register in reset and a
# line without a reason
# ----------------------------------------------------------------------------
bad_list=$out/dead_after_reset_bad.txt
cp tests/resets/dead_after_reset.txt "$bad_list"
echo "u_corr.no_such_q  u_corr.no_such_q  The netlist has no such register." >>"$bad_list"
echo "u_keystream.rest_q  u_keystream.rest_q  The core reset clears this register." >>"$bad_list"
echo "u_timestamp.time_q  u_timestamp.time_q" >>"$bad_list"
MRA_DEAD_LIST=$bad_list MRA_RESET_TIMING_PERIOD=20 \
  scripts/reset_timing.sh "$odb" "$out/bad_list" $spef_dir >"$out/bad_list.log" 2>&1
status=$?
if [ $status -ne 0 ] && tail -n 1 "$out/bad_list.log" | grep -qx "reset_timing: FAIL"; then
  result ok "a bad dead register list fails"
else
  result bad "a bad dead register list fails (exit $status, see $out/bad_list.log)"
fi
if grep -q "^FAIL .*: the database has no register u_corr.no_such_q$" "$out/bad_list.log"; then
  result ok "a bad dead register list: the missing register is named"
else
  result bad "a bad dead register list: the missing register is named (see $out/bad_list.log)"
fi
if grep -q "^FAIL [0-9]* flops of the dead register list are cleared by the core reset, for example u_keystream.rest_q" "$out/bad_list.log"; then
  result ok "a bad dead register list: the register in reset is named"
else
  result bad "a bad dead register list: the register in reset is named (see $out/bad_list.log)"
fi
if grep -q "^FAIL .*: not a register, a netlist name and a reason$" "$out/bad_list.log"; then
  result ok "a bad dead register list: the line without a reason is named"
else
  result bad "a bad dead register list: the line without a reason is named (see $out/bad_list.log)"
fi

# ----------------------------------------------------------------------------
# Tool error
# ----------------------------------------------------------------------------
echo "not a database" >"$out/broken.odb"
scripts/reset_timing.sh "$out/broken.odb" "$out/broken" >"$out/broken.log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q "^reset_timing: slow did not run" "$out/broken.log" \
   && tail -n 1 "$out/broken.log" | grep -qx "reset_timing: FAIL"; then
  result ok "a file that is not a database fails"
else
  result bad "a file that is not a database fails (exit $status, see $out/broken.log)"
fi

echo "test_reset_timing: $passed passed, $failed failed"
[ $failed -eq 0 ]
