#!/bin/bash
# Scan shift simulation of a level's netlist through every chain of its chain
# order file. LEVEL names the level, NETLISTS its netlist and then those of its
# hardened blocks, CHAINS the order file.
set -u
cd "$(dirname "$0")/.."
level=${LEVEL:?LEVEL is not set}
out=${SCAN_OUT:-build/scan_shift/$level}
mkdir -p $out

for tool in openroad iverilog vvp; do
  command -v $tool >/dev/null || { echo "FAIL scan: missing tool $tool"; exit 1; }
done
kit=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
if [ ! -d "$kit" ]; then
  echo "FAIL scan: missing kit models in $kit (FLOW_HOME is '${FLOW_HOME:-}')"
  exit 1
fi

# The kit models only its RVT cells. LVT and SLVT twins are made by renaming,
# in the build folder.
cells=""
for file in $kit/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v $kit/empty.v; do
  [ -r $file ] || { echo "FAIL scan: missing kit model $file"; exit 1; }
  for vt in R L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" $file > $out/$(basename $file .v)_$vt.v
    cells="$cells $out/$(basename $file .v)_$vt.v"
  done
done

# chains traced in the netlist, and the bench's inputs
start=$(date +%s)
LEVEL=$level NETLISTS="$NETLISTS" CHAINS="$CHAINS" OUT=$out \
  openroad -no_init -exit scripts/scan_shift.tcl > $out/trace.log 2>&1
trace_status=$?
grep -E "^(FAIL|trace|$level:)" $out/trace.log | grep -v "^trace: scan_in" | head -40
if [ $trace_status -ne 0 ] && [ $trace_status -ne 2 ]; then
  echo "FAIL scan: trace exit $trace_status, see $out/trace.log"
  exit 1
fi

# compile
iverilog -g2012 $(cat $out/defines.txt) -I $out -o $out/scan_shift.vvp -s scan_shift_tb \
  tb/llc_fault_pkg.sv tb/models/fakeram7_64x256.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv \
  $NETLISTS scripts/scan_shift_tb.sv $cells > $out/compile.log 2>&1
status=$?

# Icarus cannot read the ifnone edge paths in the specify blocks of some kit
# cells and skips those timing arcs. Any other message fails the run.
unexpected=$(grep -v -E "^$out/[^:]+\.v:[0-9]+: sorry: ifnone with an edge-sensitive path is not supported\.$" $out/compile.log)
if [ $status -ne 0 ] || [ -n "$unexpected" ]; then
  echo "$unexpected" | head -20
  echo "FAIL scan: compile exit $status, see $out/compile.log"
  exit 1
fi

# simulate
# Icarus, not Verilator: Verilator built the placed bank in 273 s and ran it
# in 0.4 s, but let data race through the kit's flip-flops, so its chains of
# 1,186 flops delivered the pattern after 3 to 52 cycles.
(cd $out && timeout ${SCAN_TIMEOUT:-3600} vvp -n scan_shift.vvp > sim.log 2>&1)
status=$?
grep -E "^(PASS|FAIL|scan shift)" $out/sim.log | head -60
echo "run time: $(( $(date +%s) - start )) s"
if [ $status -ne 0 ]; then
  echo "FAIL scan: simulation exit $status (124 is the time-out), see $out/sim.log"
  exit 1
fi
if [ $trace_status -ne 0 ] || grep -q "^FAIL" $out/sim.log || ! grep -q "^scan shift: [0-9]* chains, 0 failed" $out/sim.log; then
  echo "FAIL scan: $level, see $out/trace.log and $out/sim.log"
  exit 1
fi
echo "PASS scan: $level, every chain shifts its pattern to its output"
