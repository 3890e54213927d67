#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh: unit testbench of the register counters
# ----------------------------------------------------------------------------
set -euo pipefail

cd "$(dirname "$0")/../.."

OUT=build/regs
mkdir -p $OUT

verilator --binary --timing -Wno-fatal --top-module mra_regs_tb -Mdir $OUT/obj -o regs_tb \
  rtl/mra_regs.sv tb/mra_regs_tb.sv > $OUT/build.log 2>&1

$OUT/obj/regs_tb +seed=1 | tee $OUT/run.log
grep -q '^BENCH PASS$' $OUT/run.log
! grep -q 'BENCH FAIL' $OUT/run.log
