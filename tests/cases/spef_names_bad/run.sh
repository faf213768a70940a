#!/bin/bash
# The name map expansion must stop on a net that names an instance the map
# does not hold (*3), and must expand the mapped names of the same file once
# that instance is added.
set -u
cd "$(dirname "$0")/../../.."
case=tests/cases/spef_names_bad
out=build/flat_timing/spef_names_bad
mkdir -p $out

python3 scripts/spef_names.py $case/unmapped.spef $out/unmapped.spef > $out/unmapped.log 2>&1
status=$?
if [ $status -eq 0 ] || ! grep -q "line 18: \*3 is not in the name map" $out/unmapped.log; then
  echo "name map expansion on the unmapped case: exit $status, expected a failure at line 18 (log $out/unmapped.log)"
  exit 1
fi

sed 's/^\*2 u_buffer$/&\n*3 u_load/' $case/unmapped.spef > $out/mapped_input.spef
if ! python3 scripts/spef_names.py $out/mapped_input.spef $out/mapped.spef > $out/mapped.log 2>&1 || \
   ! grep -q "^\*I u_load:A I" $out/mapped.spef || ! grep -q "^1 u_buffer:Y u_load:A 10.0" $out/mapped.spef; then
  echo "name map expansion on the mapped case: names not expanded (log $out/mapped.log)"
  exit 1
fi
echo "name map expansion: the unmapped case stopped as expected, the mapped case expanded"
