#!/bin/bash
# Flat timing must stop on a slice output folder that holds a netlist but no
# parasitics, in both modes and at both corners.
set -u
cd "$(dirname "$0")/../../.."
case=tests/cases/flat_timing_missing
log=build/flat_timing/missing.log
mkdir -p build/flat_timing
: > $log

failures=0
for mode in func scan_shift; do
  for corner in SS FF; do
    MODE=$mode CORNER=$corner TOP_OUT=$case REPORTS=build/flat_timing/missing \
      sta -no_init -no_splash -exit scripts/flat_timing.tcl >> $log 2>&1 && continue
    grep -Eq "^FAIL flat: $mode $corner: [0-9]+ inputs missing: .*$case/parasitics/$corner\.spef" $log && \
      failures=$((failures + 1))
  done
done

if [ $failures -ne 4 ]; then
  echo "flat timing on the missing parasitics: $failures of 4 runs stopped as expected (log $log)"
  exit 1
fi
echo "flat timing on the missing parasitics: all 4 runs stopped as expected"
