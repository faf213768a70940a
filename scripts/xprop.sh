#!/bin/bash
# Four-state simulation of llc_slice from its reset pins: every control output
# must be 0 or 1 in every cycle after the pins are released.
# RTL_OVERRIDE=DIR replaces the RTL files of that name by the ones in DIR.
set -u
cd "$(dirname "$0")/.."
out=${XPROP_OUT:-build/xprop}
mkdir -p $out

for tool in iverilog vvp python3; do
  command -v $tool >/dev/null || { echo "FAIL xprop: missing tool $tool"; exit 1; }
done
kit_seq=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -r "$kit_seq" ]; then
  echo "FAIL xprop: missing kit model $kit_seq (FLOW_HOME is '${FLOW_HOME:-}')"
  exit 1
fi

# The kit models only its RVT cells. The RTL's clock gate is the LVT twin, so
# the models are renamed in the build folder, never in the repository.
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $kit_seq > $out/cells_L.v

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/llc_slice.json"))["files"]))') || {
  echo "FAIL xprop: designs/llc_slice.json does not read"
  exit 1
}
if [ -n "${RTL_OVERRIDE:-}" ]; then
  rtl=$(for file in $rtl; do
    if [ -r "$RTL_OVERRIDE/$(basename $file)" ]; then echo "$RTL_OVERRIDE/$(basename $file)"; else echo $file; fi
  done)
fi

# compile
iverilog -g2012 -o $out/xprop.vvp -s llc_xprop_tb \
  tb/llc_fault_pkg.sv tb/models/fakeram7_64x256.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv \
  $rtl scripts/xprop_tb.sv $out/cells_L.v > $out/compile.log 2>&1
status=$?

# Icarus cannot read the ifnone edge paths in the specify blocks of some kit
# cells and skips those timing arcs. It also makes an always_comb block that
# assigns one field of a struct sensitive to the whole struct, which changes
# no result, and says so for the txdat arbiter's stage1. Any other message
# fails the run.
unexpected=$(grep -v -E -e "^$out/cells_L\.v:[0-9]+: sorry: ifnone with an edge-sensitive path is not supported\.$" \
  -e "^:0: sorry: constant selects in always_\* processes are not fully supported \(the process will be sensitive to all bits in 'stage1\[31:0\]'\)\.$" \
  $out/compile.log)
skipped=$(grep -c "sorry: ifnone" $out/compile.log)
if [ $status -ne 0 ] || [ -n "$unexpected" ]; then
  echo "$unexpected" | head -20
  echo "FAIL xprop: compile exit $status, see $out/compile.log"
  exit 1
fi
echo "compile: clean, $skipped timing paths of the kit's cell models skipped"

# simulate
timeout ${XPROP_TIMEOUT:-600} vvp -n $out/xprop.vvp > $out/sim.log 2>&1
status=$?
grep -E "^(unknown|traffic|reset|PASS|FAIL)" $out/sim.log
if [ $status -ne 0 ]; then
  echo "FAIL xprop: simulation exit $status (124 is the time-out), see $out/sim.log"
  exit 1
fi
if grep -q "^FAIL" $out/sim.log || ! grep -q "^PASS xprop" $out/sim.log; then
  echo "FAIL xprop: see $out/sim.log"
  exit 1
fi
