#!/bin/bash
# Flat timing must find every register clocked while the clock gate is open,
# also with scan_enable held high, whose constant it moves off the gate's SE
# pin, and must fail when the gate's ENA pin is held low, since the closed
# gate then stops the clock to r_gated.
set -u
cd "$(dirname "$0")/../../.."
case=tests/cases/flat_timing_unclocked
bank=tests/cases/flat_timing_coupling/bank
out=build/flat_timing/unclocked
mkdir -p $out/held $out/bad

MODE=func CORNER=SS TOP_OUT=$case/top BANK_OUT=$bank SDC_DIR=$case/constraints REPORTS=$out/good \
  sta -no_init -no_splash -exit scripts/flat_timing.tcl > $out/good.log 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q "^PASS flat: func " $out/good.log; then
  echo "flat timing with the clock gate open: exit $status, expected a pass (log $out/good.log)"
  exit 1
fi

cp $case/constraints/llc_slice.ports.sdc $out/held/
sed 's/^set_case_analysis 0 \[get_ports scan_enable\]$/set_case_analysis 1 [get_ports scan_enable]/' \
  $case/constraints/llc_slice.func.sdc > $out/held/llc_slice.func.sdc
MODE=func CORNER=SS TOP_OUT=$case/top BANK_OUT=$bank SDC_DIR=$out/held REPORTS=$out/held \
  sta -no_init -no_splash -exit scripts/flat_timing.tcl > $out/held.log 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q "^PASS flat: func " $out/held.log || \
    ! grep -q "^flat: func SS: scan_enable held at 1 on 0 loads in place of the port, 1 clock gate pins left free$" $out/held.log; then
  echo "flat timing with scan_enable held high: exit $status, expected a pass with the gate's SE pin left free (log $out/held.log)"
  exit 1
fi

cp $case/constraints/llc_slice.ports.sdc $out/bad/
{ cat $case/constraints/llc_slice.func.sdc; echo "set_case_analysis 0 [get_ports enable]"; } > $out/bad/llc_slice.func.sdc
MODE=func CORNER=SS TOP_OUT=$case/top BANK_OUT=$bank SDC_DIR=$out/bad REPORTS=$out/bad \
  sta -no_init -no_splash -exit scripts/flat_timing.tcl > $out/bad.log 2>&1
status=$?
if [ $status -eq 0 ] || ! grep -q "^FAIL flat: func SS: 1 of 17 registers get no arrival of mesh_clk, such as r_gated/CLK$" $out/bad.log; then
  echo "flat timing with the gate's ENA pin held low: exit $status, expected a failure on r_gated (log $out/bad.log)"
  exit 1
fi
echo "flat timing with a clock gate: every register clocked while it is open and with scan_enable held high, r_gated unclocked as expected with the gate closed"
