#!/bin/bash
# Flat timing must find every register clocked while scan_enable is held low,
# and must fail when it is held high, since the case constant on the clock
# gate's SE pin then stops the clock to r_gated.
set -u
cd "$(dirname "$0")/../../.."
case=tests/cases/flat_timing_unclocked
bank=tests/cases/flat_timing_coupling/bank
out=build/flat_timing/unclocked
mkdir -p $out/bad

MODE=func CORNER=SS TOP_OUT=$case/top BANK_OUT=$bank SDC_DIR=$case/constraints REPORTS=$out/good \
  sta -no_init -no_splash -exit scripts/flat_timing.tcl > $out/good.log 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q "^PASS flat: func " $out/good.log; then
  echo "flat timing with the clock gate open: exit $status, expected a pass (log $out/good.log)"
  exit 1
fi

cp $case/constraints/llc_slice.ports.sdc $out/bad/
sed 's/^set_case_analysis 0 \[get_ports scan_enable\]$/set_case_analysis 1 [get_ports scan_enable]/' \
  $case/constraints/llc_slice.func.sdc > $out/bad/llc_slice.func.sdc
MODE=func CORNER=SS TOP_OUT=$case/top BANK_OUT=$bank SDC_DIR=$out/bad REPORTS=$out/bad \
  sta -no_init -no_splash -exit scripts/flat_timing.tcl > $out/bad.log 2>&1
status=$?
if [ $status -eq 0 ] || ! grep -q "^FAIL flat: func SS: 1 of 17 registers get no arrival of mesh_clk, such as r_gated/CLK$" $out/bad.log; then
  echo "flat timing with scan_enable held high: exit $status, expected a failure on r_gated (log $out/bad.log)"
  exit 1
fi
echo "flat timing with a clock gate: every register clocked while it is open, r_gated unclocked as expected while scan_enable is held high"
