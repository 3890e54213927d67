#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh: mid-cycle reset check under Icarus
# ----------------------------------------------------------------------------
set -euo pipefail

cd "$(dirname "$0")/../.."

KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
OUT=build/resets
mkdir -p $OUT
rm -f $OUT/resets.vvp $OUT/run.log

for tool in iverilog vvp; do
  if ! command -v $tool > /dev/null; then
    echo "reset check: FAIL, $tool not found"
    exit 1
  fi
done

iverilog -g2012 -DFUNCTIONAL -o $OUT/resets.vvp -s mra_resets_tb \
  tests/resets/mra_resets_tb.sv rtl/*.sv \
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $KIT/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v > $OUT/build.log 2>&1 || {
  grep -E 'error|sorry' $OUT/build.log | grep -v ifnone | head -20
  echo "reset check: FAIL, the bench did not build"
  exit 1
}

timeout 300 vvp -n $OUT/resets.vvp | tee $OUT/run.log

# The summary must be read and show a check that ran, and nothing may fail.
summary='^reset check: ([0-9]+) signals \([0-9]+ bits\), ([0-9]+) resets .*, ([0-9]+) changes checked, ([0-9]+) violations$'
line=$(grep -E "$summary" $OUT/run.log || true)
if [ -z "$line" ]; then
  echo "reset check: FAIL, no summary in $OUT/run.log"
  exit 1
fi
[[ $line =~ $summary ]]
if [ "${BASH_REMATCH[1]}" -eq 0 ] || [ "${BASH_REMATCH[2]}" -eq 0 ] || [ "${BASH_REMATCH[3]}" -eq 0 ]; then
  echo "reset check: FAIL, nothing was checked"
  exit 1
fi
if grep -q '^FAIL' $OUT/run.log; then
  exit 1
fi
grep -q '^reset check: PASS$' $OUT/run.log
