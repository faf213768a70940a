#!/bin/bash
# The scan shift bench on the hand-written netlist of tests/cases/scan_shift,
# with scan_enable held low through cycle 20 as in a capture: the bench must
# report that it sampled scan_out there, since the func mode's false path to
# scan_out holds only while scan_out is read with scan_enable high.
set -u
cd "$(dirname "$0")/../../.."
case=tests/cases/scan_shift
log=build/scan_shift/scan_out_low.log
mkdir -p build/scan_shift

LEVEL=scan_case NETLISTS=$case/scan_case.v CHAINS=$case/scan_chains.txt SCAN_OUT=build/scan_shift/scan_out_low \
  SCAN_ARGS=+capture_cycle=20 bash scripts/scan_shift.sh > $log 2>&1
status=$?

if [ $status -eq 0 ] || ! grep -q "^FAIL scan_out sampled in cycle 20 with scan_enable 0$" $log || \
    ! grep -q "^scan shift: 3 chains, .* 1 samples with scan_enable low$" $log; then
  echo "scan shift with scan_enable low in cycle 20: exit $status, expected the bench to report one sample of scan_out with scan_enable low (log $log)"
  exit 1
fi
echo "scan shift with scan_enable low in cycle 20: the sample of scan_out there was reported as expected"
