#!/bin/bash
# Flat timing must stop on a ports file whose budgets do not come from the
# mean clock arrival: the copy made here takes them from the clock's ideal
# edge, so the call that the check replaces with the top's own mean is gone.
set -u
cd "$(dirname "$0")/../../.."
bad=build/flat_timing/reference_bad
log=build/flat_timing/reference_bad.log
mkdir -p $bad
cp constraints/llc_slice.func.sdc $bad/
sed 's/\[at_mean_arrival \[get_name $mode_clock\]\]/[list -clock [get_name $mode_clock]]/' \
  constraints/llc_slice.ports.sdc > $bad/llc_slice.ports.sdc
if grep -q at_mean_arrival $bad/llc_slice.ports.sdc; then
  echo "flat timing on a fixed port reference: the bad copy still calls at_mean_arrival"
  exit 1
fi
MODE=func CORNER=SS SDC_DIR=$bad REPORTS=$bad \
  sta -no_init -no_splash -exit scripts/flat_timing.tcl > $log 2>&1
status=$?
if [ $status -ne 0 ] && grep -Eq "^FAIL flat: func SS: $bad/llc_slice.ports.sdc calls at_mean_arrival 0 times, expected once" $log; then
  echo "flat timing on a fixed port reference: stopped as expected"
  exit 0
fi
echo "flat timing on a fixed port reference: not stopped as expected (exit $status, log $log)"
exit 1
