#!/bin/bash
# The SLVT count must reject this netlist: 4 of its 13 cells are SLVT, a share
# that falls under the cap only if taps, fill and the macro were counted.
set -u
cd "$(dirname "$0")/../../.."
log=build/slvt_bad.log
mkdir -p build

LEVEL=slvt_case INPUT=tests/cases/slvt_bad/slvt_case.v openroad -no_init -exit scripts/slvt_share.tcl > $log 2>&1
status=$?

expected="^FAIL slvt: slvt_case: 4 of 13 cells SLVT \(30.77%, limit 28%\), LVT 9, RVT 0, .*not counted: 3 CORE_SPACER, 3 CORE_WELLTAP, 1 BLOCK$"
if [ $status -eq 0 ] || ! grep -Eq "$expected" $log; then
  echo "SLVT count on the bad case: exit $status, expected failure not reported (log $log)"
  exit 1
fi
echo "SLVT count on the bad case: rejected as expected (exit $status)"
