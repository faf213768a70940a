#!/bin/bash
# Scan shift harness on a hand-written netlist: chains 0 and 2 must pass, the
# second one inverted, and chain 1, whose last flop takes its own data input as
# scan input, must fail in the trace and in the simulation.
set -u
cd "$(dirname "$0")/../../.."
case=tests/cases/scan_shift
log=build/scan_shift/scan_case.log
mkdir -p build/scan_shift

LEVEL=scan_case NETLISTS=$case/scan_case.v CHAINS=$case/scan_chains.txt SCAN_OUT=build/scan_shift/scan_case \
  bash scripts/scan_shift.sh > $log 2>&1
status=$?

missing=0
while read -r pattern; do
  if ! grep -Eq "$pattern" $log; then
    echo "not reported: $pattern"
    missing=$((missing + 1))
  fi
done <<'PATTERNS'
^PASS chain scan_in\[0\] to scan_out\[0\]: 3 flops, not inverted
^PASS chain scan_in\[2\] to scan_out\[2\]: 2 flops, inverted
^FAIL trace: chain at line 2: 0 scan stops after u_e
^FAIL chain scan_in\[1\] to scan_out\[1\]: .* the pattern emerges at no delay
^scan shift: 3 chains, 1 failed
PATTERNS

if [ $status -eq 0 ] || [ $missing -gt 0 ]; then
  echo "scan shift on the hand-written case: exit $status, $missing expected results not reported (log $log)"
  exit 1
fi
echo "scan shift on the hand-written case: two chains pass, the broken one fails (exit $status)"
