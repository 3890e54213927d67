#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh: four-state reset check under Icarus
# ----------------------------------------------------------------------------
set -euo pipefail

cd "$(dirname "$0")/../.."

KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
OUT=build/xcheck
mkdir -p $OUT

iverilog -g2012 -DFUNCTIONAL -o $OUT/xcheck.vvp -s mra_xcheck_tb \
  tests/xcheck/mra_xcheck_tb.sv rtl/*.sv \
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $KIT/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v 2>&1 | tee $OUT/build.log

vvp -n $OUT/xcheck.vvp | tee $OUT/run.log
grep -q '^800 passed, 0 failed$' $OUT/run.log
