#!/bin/bash
# Flat timing of two scan chains, one behind a clock gate. In scan_shift the
# gated flip-flops must be clocked with scan_enable held at their SE pins, and
# in func the false path from scan_in must hold. A copy in which scan_in[1]
# reaches s_free's D pin must fail the false path's proof.
set -u
cd "$(dirname "$0")/../../.."
case=tests/cases/flat_timing_scan
bank=tests/cases/flat_timing_coupling/bank
out=build/flat_timing/scan
mkdir -p $out/bad/layout $out/bad/parasitics

MODE=scan_shift CORNER=SS TOP_OUT=$case/top BANK_OUT=$bank SDC_DIR=$case/constraints REPORTS=$out/scan_shift \
  sta -no_init -no_splash -exit scripts/flat_timing.tcl > $out/scan_shift.log 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q "^PASS flat: scan_shift " $out/scan_shift.log || \
    ! grep -q "^flat: scan_shift SS: scan_enable held at 1 on 3 loads in place of the port, 1 clock gate pins left free$" $out/scan_shift.log; then
  echo "flat timing of gated scan chains in scan_shift: exit $status, expected a pass with every register clocked (log $out/scan_shift.log)"
  exit 1
fi

MODE=func CORNER=SS TOP_OUT=$case/top BANK_OUT=$bank SDC_DIR=$case/constraints REPORTS=$out/func \
  sta -no_init -no_splash -exit scripts/flat_timing.tcl > $out/func.log 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q "^PASS flat: func " $out/func.log || \
    ! grep -q "^flat: func SS: the false path from scan_in\* holds: 2 ports end at 2 SI pins whose SE is held at 0$" $out/func.log; then
  echo "flat timing of scan chains in func: exit $status, expected a pass with the false path from scan_in proved (log $out/func.log)"
  exit 1
fi

sed 's/s_free (.CLK(clk), .D(d), .SE(scan_held), .SI(scan_in\[1\])/s_free (.CLK(clk), .D(scan_in[1]), .SE(scan_held), .SI(d)/' \
  $case/top/layout/final.v > $out/bad/layout/final.v
sed 's/s_free:D\b/s_free:@/g; s/s_free:SI\b/s_free:D/g; s/s_free:@/s_free:SI/g' \
  $case/top/parasitics/SS.spef > $out/bad/parasitics/SS.spef
if cmp -s $case/top/layout/final.v $out/bad/layout/final.v; then
  echo "flat timing of scan chains in func: the bad copy of the netlist is unchanged"
  exit 1
fi
MODE=func CORNER=SS TOP_OUT=$out/bad BANK_OUT=$bank SDC_DIR=$case/constraints REPORTS=$out/bad \
  sta -no_init -no_splash -exit scripts/flat_timing.tcl > $out/bad.log 2>&1
status=$?
if [ $status -eq 0 ] || ! grep -q "^FAIL flat: func SS: the false path from scan_in\* does not hold: 1 loads are not an SI pin with SE held at 0, such as scan_in\[1\] reaches s_free/D$" $out/bad.log; then
  echo "flat timing with scan_in[1] at a D pin: exit $status, expected the false path's proof to fail (log $out/bad.log)"
  exit 1
fi
echo "flat timing of scan chains: gated flip-flops clocked in scan_shift, the false path from scan_in proved in func and refused on a D pin"
