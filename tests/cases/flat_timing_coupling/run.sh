#!/bin/bash
# Flat timing must read the couplings between bank ports, which the bank's
# parasitics name by the bare port, with no warning, and must stop on a
# coupling to a port that the bank lacks (c).
set -u
cd "$(dirname "$0")/../../.."
case=tests/cases/flat_timing_coupling
out=build/flat_timing/coupling
mkdir -p $out/bad/parasitics

MODE=func CORNER=SS TOP_OUT=$case/top BANK_OUT=$case/bank SDC_DIR=$case/constraints REPORTS=$out/good \
  sta -no_init -no_splash -exit scripts/flat_timing.tcl > $out/good.log 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q "^PASS flat: func " $out/good.log; then
  echo "flat timing on coupled bank ports: exit $status, expected a pass (log $out/good.log)"
  exit 1
fi

cp -r $case/bank/layout $out/bad/
sed 's/^6 b:1 n:1 0.0002$/&\n7 b c 0.0001/' $case/bank/parasitics/SS.spef > $out/bad/parasitics/SS.spef
MODE=func CORNER=SS TOP_OUT=$case/top BANK_OUT=$out/bad SDC_DIR=$case/constraints REPORTS=$out/bad \
  sta -no_init -no_splash -exit scripts/flat_timing.tcl > $out/bad.log 2>&1
status=$?
if [ $status -eq 0 ] || ! grep -Eq "^FAIL flat: func SS: .* reads with 8 warnings, such as Warning [0-9]+: .* u_bank[0-7]:c not found" $out/bad.log; then
  echo "flat timing on a coupling to a missing bank port: exit $status, expected a failure on 8 warnings (log $out/bad.log)"
  exit 1
fi
echo "flat timing on coupled bank ports: read without warnings, the missing port stopped as expected"
