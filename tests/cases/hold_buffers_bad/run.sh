#!/bin/bash
# The hold buffer count must reject this netlist: its two hold buffers take
# 14.7% of the cell area, a share that falls under the limit only if taps
# and decaps were counted as cells.
set -u
cd "$(dirname "$0")/../../.."
log=build/hold_buffers_bad.log
mkdir -p build

LEVEL=hold_case INPUT=tests/cases/hold_buffers_bad/hold_case.v openroad -no_init -exit scripts/hold_buffers.tcl > $log 2>&1
status=$?

expected="^FAIL hold_buffers: hold_case: 2 hold buffers, 0.15 of 0.99 um2 of cells \(14.71%, limit under 10%\), from hold_case.v$"
if [ $status -eq 0 ] || ! grep -Eq "$expected" $log; then
  echo "hold buffer count on the bad case: exit $status, expected failure not reported (log $log)"
  exit 1
fi
echo "hold buffer count on the bad case: rejected as expected (exit $status)"
