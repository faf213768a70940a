#!/bin/bash
# The B0 constraint check must reject this design's constraints, which keep
# the A0 hold uncertainty of 5 ps and transition limit of 100 ps.
set -u
cd "$(dirname "$0")/../../.."
log=build/b0_constraints_bad.log
mkdir -p build

LEVEL=b0_case MODE=func INPUT=tests/cases/b0_constraints_bad/b0_case.v SDC_FILES=tests/cases/b0_constraints_bad/b0_case.sdc \
  openroad -no_init -exit scripts/b0_constraints.tcl > $log 2>&1
status=$?

expected="^FAIL b0_constraints: b0_case func: case_clk hold uncertainty 5.0 ps, transition limit 100.0 ps \(at least 10.0 ps, at most 75.0 ps\)$"
if [ $status -eq 0 ] || ! grep -Eq "$expected" $log; then
  echo "B0 constraint check on the bad case: exit $status, expected failure not reported (log $log)"
  exit 1
fi
echo "B0 constraint check on the bad case: rejected as expected (exit $status)"
