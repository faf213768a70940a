#!/bin/bash
# The four-state run must reject this receive port, whose credit counter has
# no reset, on all three credit outputs.
set -u
cd "$(dirname "$0")/../../.."
case=tests/cases/xprop_bad
log=build/xprop_bad/run.log
mkdir -p build/xprop_bad

RTL_OVERRIDE=$case XPROP_OUT=build/xprop_bad bash scripts/xprop.sh > $log 2>&1
status=$?

missing=0
while read -r pattern; do
  if ! grep -Eq "$pattern" $log; then
    echo "not reported: $pattern"
    missing=$((missing + 1))
  fi
done <<'PATTERNS'
^unknown: mesh_rxreq_credit is x
^unknown: mesh_rxdat_credit is x
^unknown: mesh_rxrsp_credit is x
^FAIL unknowns: 3 control outputs unknown
PATTERNS

if [ $status -eq 0 ] || [ $missing -gt 0 ]; then
  echo "xprop on the bad case: exit $status, $missing expected failures not reported (log $log)"
  exit 1
fi
echo "xprop on the bad case: rejected as expected (exit $status)"
