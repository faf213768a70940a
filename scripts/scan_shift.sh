#!/bin/bash
# Scan shift simulation of a level's netlist through every chain of its chain
# order file. LEVEL names the level, NETLISTS its netlist and then those of its
# hardened blocks, CHAINS the order file.
set -u
cd "$(dirname "$0")/.."
level=${LEVEL:?LEVEL is not set}
out=${SCAN_OUT:-build/scan_shift/$level}
mkdir -p $out

for tool in openroad yosys iverilog vvp; do
  command -v $tool >/dev/null || { echo "FAIL scan: missing tool $tool"; exit 1; }
done
lib_dir=${FLOW_HOME:-}/platforms/asap7/lib/NLDM
if [ ! -d "$lib_dir" ]; then
  echo "FAIL scan: missing kit Liberty in $lib_dir (FLOW_HOME is '${FLOW_HOME:-}')"
  exit 1
fi

# cell models
# Logic cells are modelled from their Liberty functions. The scan flip-flops
# are a primitive, which Icarus evaluates far faster than an always block,
# with 1 ps from clock to QN, so that every register of a clock tree of zero
# delay samples before any QN moves. Liberty gives the clock gates as a state
# table, which Yosys leaves out, so they are written here.
cells="scripts/scan_flop.v"
for vt in LVT RVT SLVT; do
  libs=""
  for name in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
      SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib; do
    [ -r $lib_dir/asap7sc7p5t_$name ] || { echo "FAIL scan: missing kit Liberty $lib_dir/asap7sc7p5t_$name"; exit 1; }
    zcat -f $lib_dir/asap7sc7p5t_$name > $out/$(basename $name .gz)
    libs="$libs $out/$(basename $name .gz)"
  done
  models=$out/cells_$vt.v
  echo '`timescale 1ns/1ps' > $models
  if ! yosys -q -l $out/cells_$vt.log -p "read_liberty -ignore_miss_func $libs; delete SDFH*; opt_clean -purge; write_verilog -noattr $out/cells_$vt.yosys.v" >/dev/null; then
    echo "FAIL scan: cell models of $vt not written, see $out/cells_$vt.log"
    exit 1
  fi
  cat $out/cells_$vt.yosys.v >> $models

  flops=$(sed -n 's/^ *cell *( *\(SDFH[A-Za-z0-9]*_ASAP7_75t_[A-Z]*\) *).*/\1/p' $libs)
  gates=$(sed -n 's/^ *cell *( *\(ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*\) *).*/\1/p' $libs)
  rm $libs $out/cells_$vt.yosys.v
  if [ -z "$flops" ] || [ -z "$gates" ]; then
    echo "FAIL scan: no scan flip-flop or no clock gate in the $vt Liberty"
    exit 1
  fi
  for flop in $flops; do
    cat >> $models <<MODEL
module $flop (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  scan_flop_inverting #0.001 flop (QN, CLK, D, SE, SI);
endmodule
MODEL
  done
  for gate in $gates; do
    cat >> $models <<MODEL
module $gate (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule
MODEL
  done
  cells="$cells $models"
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

if [ $status -ne 0 ] || [ -s $out/compile.log ]; then
  head -20 $out/compile.log
  echo "FAIL scan: compile exit $status, see $out/compile.log"
  exit 1
fi

# simulate
# Icarus, not Verilator: with cell models from the same Liberty, Verilator
# took 893 s to build the placed slice with its banks and 0.2 s to run it.
# Icarus compiles it in about 30 s and runs it in 200 to 260 s, and it keeps
# unknown values, so a link that nothing drives shows as X.
(cd $out && timeout ${SCAN_TIMEOUT:-3600} vvp -n scan_shift.vvp ${SCAN_ARGS:-} > sim.log 2>&1)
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
