#!/bin/bash
# The clock-path transition check must reject this netlist: one BUFx2 drives
# 24 clock pins at 80.95 ps at SS, under the design's limit of 100 ps, which
# the timer's own slew report judges, and over the clock-path limit of 75 ps.
set -u
cd "$(dirname "$0")/../../.."
log=build/clock_transition_bad.log
mkdir -p build

LEVEL=clock_case MODE=func CORNER=SS INPUT=tests/cases/clock_transition_bad/clock_case.v \
  SDC_FILES=tests/cases/clock_transition_bad/clock_case.sdc \
  openroad -no_init -exit scripts/clock_transition.tcl > $log 2>&1
status=$?

expected="^FAIL clock_transition: clock_case func SS: 25 pins over the clock-path limit of 75.0 ps, 27 pins on 2 clock nets, worst u_clock_buffer/Y 80.95 ps$"
if [ $status -eq 0 ] || ! grep -Eq "$expected" $log; then
  echo "clock-path transition check on the bad case: exit $status, expected failure not reported (log $log)"
  exit 1
fi
echo "clock-path transition check on the bad case: rejected as expected (exit $status)"
