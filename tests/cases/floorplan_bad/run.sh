#!/bin/bash
# The floorplan check must reject this layout and these settings, each for
# the reasons listed below.
set -u
cd "$(dirname "$0")/../../.."
case=tests/cases/floorplan_bad
log=build/llc_slice/check_floorplan_bad.log
mkdir -p build/llc_slice

SLICE_DB=$case/llc_slice.def SETTINGS=${SETTINGS:-$case/settings.tcl} \
  openroad -no_init -exit scripts/check_floorplan.tcl > $log 2>&1
status=$?

missing=0
while read -r pattern; do
  if ! grep -Eq "$pattern" $log; then
    echo "not reported: $pattern"
    missing=$((missing + 1))
  fi
done <<'PATTERNS'
^FAIL keepouts: llc_slice: .*u_cell_on_bank on u_bank1
^FAIL macros: llc_slice: .*u_bank5 R0, expected MX
^FAIL pins: llc_slice: .*mesh_rxreq_valid on south, expected north
^FAIL pins: llc_slice: feedthrough pins span
^FAIL scan: llc_slice: 1 flops without scan
^FAIL scan: llc_slice: 1 scan inputs, expected 40
^FAIL layers: settings: llc_slice max_routing_layer is M9
^FAIL layers: llc_slice: .*port mesh_txreq_valid on M9
PATTERNS

if [ $status -eq 0 ] || [ $missing -gt 0 ]; then
  echo "floorplan check on the bad case: exit $status, $missing expected failures not reported (log $log)"
  exit 1
fi
echo "floorplan check on the bad case: rejected as expected (exit $status)"
