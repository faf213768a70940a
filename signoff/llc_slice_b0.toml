include = "signoff/llc_slice.limits.toml"
design = "designs/llc_slice.json"
patience = 4

# B0 is the ECO of the routed A0 slice (flow/b0/eco.tcl) on the bank's B0
# views, and its stream holds the bank's B0 GDS.
[files]
synth = "build/llc_slice/1_synth.v"
odb = "build/b0/llc_slice/6_final.odb"
gds = "build/b0/llc_slice/6_final.gds"

[frozen]
start = "build/llc_slice/6_final.odb"
keep = ["clock_tree", "pins", "outline", "logic"]

# at most 2% of the A0 slice's 108,476 cells move (fill, taps and macros not counted)
[[goal]]
figure = "cells_moved"
max = 2169

[[goal]]
figure = "cells_removed"
max = 0

# The B0 hold uncertainty of 10 ps and transition limit of 75 ps stand in
# constraints/llc_slice_b0.sdc, which each mode reads last. A clock entry here
# binds after the locked A0 entry, and the format has no key for a tighter
# slew, so the sdc check holds that file only to A0's 5 ps and 100 ps. The
# slack check times hold with its 10 ps, and the electrical check holds
# transitions to its 75 ps.
[[mode]]
name = "func"
sdc = ["constraints/llc_slice.func.sdc", "constraints/llc_slice.ports.sdc", "constraints/llc_slice_b0.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/llc_slice.scan_shift.sdc", "constraints/llc_slice.ports.sdc", "constraints/llc_slice_b0.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/llc_fault_pkg.sv", "tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/llc_fault_pkg.sv", "tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/llc_fault_pkg.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name = "llc_bank"
lef = "build/b0/llc_bank/views/llc_bank.lef"
gds = "build/b0/llc_bank/6_final.gds"
lib = { slow = "build/b0/llc_bank/views/llc_bank_SS.lib", typical = "build/b0/llc_bank/views/llc_bank_TT.lib", fast = "build/b0/llc_bank/views/llc_bank_FF.lib" }
report = "build/signoff/llc_bank_b0/report.json"

[[allow]]
what = "constant_output"
names = ["mesh_txreq_flit[41]", "mesh_txreq_flit[43]", "mesh_txrsp_flit[3]"]
reason = "stxn bits that no transfer sets at 8 miss-status entries: index[3] (entries 0 to 7, writeback buffers 0 to 2) in txreq and txrsp, and kind[1] in txreq, which carries only memory reads and writes (kinds 0 and 1)"

[[crossing]]
scheme = "synchroniser"
from = ["por_n", "rst_n"]
reason = "power-on and warm reset are asynchronous pins at the south edge"

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["clk", "por_n", "rst_n"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 3.333]
output_ns = [0.0, 3.333]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Feed points under the bumps, written by scripts/bump_sources.tcl from the
# floorplan database.
[power]
sources.VDD = [
  ["M9", 11.560, 10.160],
  ["M9", 54.760, 10.160],
  ["M9", 65.560, 10.160],
  ["M9", 108.760, 10.160],
  ["M9", 162.760, 10.160],
  ["M9", 205.960, 10.160],
  ["M9", 216.760, 10.160],
  ["M9", 259.960, 10.160],
  ["M9", 303.160, 10.160],
  ["M9", 313.960, 10.160],
  ["M9", 357.160, 10.160],
  ["M9", 367.960, 10.160],
  ["M9", 411.160, 10.160],
  ["M9", 454.360, 10.160],
  ["M9", 465.160, 10.160],
  ["M9", 508.360, 10.160],
  ["M9", 562.360, 10.160],
  ["M9", 605.560, 10.160],
  ["M9", 616.360, 10.160],
  ["M9", 659.560, 10.160],
  ["M9", 702.760, 10.160],
  ["M9", 713.560, 10.160],
  ["M9", 11.560, 60.160],
  ["M9", 54.760, 60.160],
  ["M9", 65.560, 60.160],
  ["M9", 108.760, 60.160],
  ["M9", 162.760, 60.160],
  ["M9", 205.960, 60.160],
  ["M9", 216.760, 60.160],
  ["M9", 259.960, 60.160],
  ["M9", 303.160, 60.160],
  ["M9", 313.960, 60.160],
  ["M9", 357.160, 60.160],
  ["M9", 367.960, 60.160],
  ["M9", 411.160, 60.160],
  ["M9", 454.360, 60.160],
  ["M9", 465.160, 60.160],
  ["M9", 508.360, 60.160],
  ["M9", 562.360, 60.160],
  ["M9", 605.560, 60.160],
  ["M9", 616.360, 60.160],
  ["M9", 659.560, 60.160],
  ["M9", 702.760, 60.160],
  ["M9", 713.560, 60.160],
  ["M9", 11.560, 110.160],
  ["M9", 54.760, 110.160],
  ["M9", 65.560, 110.160],
  ["M9", 108.760, 110.160],
  ["M9", 162.760, 110.160],
  ["M9", 205.960, 110.160],
  ["M9", 216.760, 110.160],
  ["M9", 259.960, 110.160],
  ["M9", 303.160, 110.160],
  ["M9", 313.960, 110.160],
  ["M9", 357.160, 110.160],
  ["M9", 367.960, 110.160],
  ["M9", 411.160, 110.160],
  ["M9", 454.360, 110.160],
  ["M9", 465.160, 110.160],
  ["M9", 508.360, 110.160],
  ["M9", 562.360, 110.160],
  ["M9", 605.560, 110.160],
  ["M9", 616.360, 110.160],
  ["M9", 659.560, 110.160],
  ["M9", 702.760, 110.160],
  ["M9", 713.560, 110.160],
  ["M9", 11.560, 160.160],
  ["M9", 54.760, 160.160],
  ["M9", 65.560, 160.160],
  ["M9", 108.760, 160.160],
  ["M9", 162.760, 160.160],
  ["M9", 205.960, 160.160],
  ["M9", 216.760, 160.160],
  ["M9", 259.960, 160.160],
  ["M9", 303.160, 160.160],
  ["M9", 313.960, 160.160],
  ["M9", 357.160, 160.160],
  ["M9", 367.960, 160.160],
  ["M9", 411.160, 160.160],
  ["M9", 454.360, 160.160],
  ["M9", 465.160, 160.160],
  ["M9", 508.360, 160.160],
  ["M9", 562.360, 160.160],
  ["M9", 605.560, 160.160],
  ["M9", 616.360, 160.160],
  ["M9", 659.560, 160.160],
  ["M9", 702.760, 160.160],
  ["M9", 713.560, 160.160],
  ["M9", 11.560, 210.160],
  ["M9", 54.760, 210.160],
  ["M9", 65.560, 210.160],
  ["M9", 108.760, 210.160],
  ["M9", 162.760, 210.160],
  ["M9", 205.960, 210.160],
  ["M9", 216.760, 210.160],
  ["M9", 259.960, 210.160],
  ["M9", 303.160, 210.160],
  ["M9", 313.960, 210.160],
  ["M9", 357.160, 210.160],
  ["M9", 367.960, 210.160],
  ["M9", 411.160, 210.160],
  ["M9", 454.360, 210.160],
  ["M9", 465.160, 210.160],
  ["M9", 508.360, 210.160],
  ["M9", 562.360, 210.160],
  ["M9", 605.560, 210.160],
  ["M9", 616.360, 210.160],
  ["M9", 659.560, 210.160],
  ["M9", 702.760, 210.160],
  ["M9", 713.560, 210.160],
  ["M9", 11.560, 260.160],
  ["M9", 54.760, 260.160],
  ["M9", 65.560, 260.160],
  ["M9", 108.760, 260.160],
  ["M9", 162.760, 260.160],
  ["M9", 205.960, 260.160],
  ["M9", 216.760, 260.160],
  ["M9", 259.960, 260.160],
  ["M9", 303.160, 260.160],
  ["M9", 313.960, 260.160],
  ["M9", 357.160, 260.160],
  ["M9", 367.960, 260.160],
  ["M9", 411.160, 260.160],
  ["M9", 454.360, 260.160],
  ["M9", 465.160, 260.160],
  ["M9", 508.360, 260.160],
  ["M9", 562.360, 260.160],
  ["M9", 605.560, 260.160],
  ["M9", 616.360, 260.160],
  ["M9", 659.560, 260.160],
  ["M9", 702.760, 260.160],
  ["M9", 713.560, 260.160],
  ["M9", 11.560, 310.160],
  ["M9", 54.760, 310.160],
  ["M9", 65.560, 310.160],
  ["M9", 108.760, 310.160],
  ["M9", 162.760, 310.160],
  ["M9", 205.960, 310.160],
  ["M9", 216.760, 310.160],
  ["M9", 259.960, 310.160],
  ["M9", 303.160, 310.160],
  ["M9", 313.960, 310.160],
  ["M9", 357.160, 310.160],
  ["M9", 367.960, 310.160],
  ["M9", 411.160, 310.160],
  ["M9", 454.360, 310.160],
  ["M9", 465.160, 310.160],
  ["M9", 508.360, 310.160],
  ["M9", 562.360, 310.160],
  ["M9", 605.560, 310.160],
  ["M9", 616.360, 310.160],
  ["M9", 659.560, 310.160],
  ["M9", 702.760, 310.160],
  ["M9", 713.560, 310.160],
  ["M9", 11.560, 360.160],
  ["M9", 54.760, 360.160],
  ["M9", 65.560, 360.160],
  ["M9", 108.760, 360.160],
  ["M9", 162.760, 360.160],
  ["M9", 205.960, 360.160],
  ["M9", 216.760, 360.160],
  ["M9", 259.960, 360.160],
  ["M9", 303.160, 360.160],
  ["M9", 313.960, 360.160],
  ["M9", 357.160, 360.160],
  ["M9", 367.960, 360.160],
  ["M9", 411.160, 360.160],
  ["M9", 454.360, 360.160],
  ["M9", 465.160, 360.160],
  ["M9", 508.360, 360.160],
  ["M9", 562.360, 360.160],
  ["M9", 605.560, 360.160],
  ["M9", 616.360, 360.160],
  ["M9", 659.560, 360.160],
  ["M9", 702.760, 360.160],
  ["M9", 713.560, 360.160]
]
sources.VSS = [
  ["M9", 27.760, 35.160],
  ["M9", 38.560, 35.160],
  ["M9", 81.760, 35.160],
  ["M9", 92.560, 35.160],
  ["M9", 135.760, 35.160],
  ["M9", 178.960, 35.160],
  ["M9", 189.760, 35.160],
  ["M9", 232.960, 35.160],
  ["M9", 286.960, 35.160],
  ["M9", 330.160, 35.160],
  ["M9", 340.960, 35.160],
  ["M9", 384.160, 35.160],
  ["M9", 427.360, 35.160],
  ["M9", 438.160, 35.160],
  ["M9", 481.360, 35.160],
  ["M9", 492.160, 35.160],
  ["M9", 535.360, 35.160],
  ["M9", 578.560, 35.160],
  ["M9", 589.360, 35.160],
  ["M9", 632.560, 35.160],
  ["M9", 686.560, 35.160],
  ["M9", 27.760, 85.160],
  ["M9", 38.560, 85.160],
  ["M9", 81.760, 85.160],
  ["M9", 92.560, 85.160],
  ["M9", 135.760, 85.160],
  ["M9", 178.960, 85.160],
  ["M9", 189.760, 85.160],
  ["M9", 232.960, 85.160],
  ["M9", 286.960, 85.160],
  ["M9", 330.160, 85.160],
  ["M9", 340.960, 85.160],
  ["M9", 384.160, 85.160],
  ["M9", 427.360, 85.160],
  ["M9", 438.160, 85.160],
  ["M9", 481.360, 85.160],
  ["M9", 492.160, 85.160],
  ["M9", 535.360, 85.160],
  ["M9", 578.560, 85.160],
  ["M9", 589.360, 85.160],
  ["M9", 632.560, 85.160],
  ["M9", 686.560, 85.160],
  ["M9", 27.760, 135.160],
  ["M9", 38.560, 135.160],
  ["M9", 81.760, 135.160],
  ["M9", 92.560, 135.160],
  ["M9", 135.760, 135.160],
  ["M9", 178.960, 135.160],
  ["M9", 189.760, 135.160],
  ["M9", 232.960, 135.160],
  ["M9", 286.960, 135.160],
  ["M9", 330.160, 135.160],
  ["M9", 340.960, 135.160],
  ["M9", 384.160, 135.160],
  ["M9", 427.360, 135.160],
  ["M9", 438.160, 135.160],
  ["M9", 481.360, 135.160],
  ["M9", 492.160, 135.160],
  ["M9", 535.360, 135.160],
  ["M9", 578.560, 135.160],
  ["M9", 589.360, 135.160],
  ["M9", 632.560, 135.160],
  ["M9", 686.560, 135.160],
  ["M9", 27.760, 185.160],
  ["M9", 38.560, 185.160],
  ["M9", 81.760, 185.160],
  ["M9", 92.560, 185.160],
  ["M9", 135.760, 185.160],
  ["M9", 178.960, 185.160],
  ["M9", 189.760, 185.160],
  ["M9", 232.960, 185.160],
  ["M9", 286.960, 185.160],
  ["M9", 330.160, 185.160],
  ["M9", 340.960, 185.160],
  ["M9", 384.160, 185.160],
  ["M9", 427.360, 185.160],
  ["M9", 438.160, 185.160],
  ["M9", 481.360, 185.160],
  ["M9", 492.160, 185.160],
  ["M9", 535.360, 185.160],
  ["M9", 578.560, 185.160],
  ["M9", 589.360, 185.160],
  ["M9", 632.560, 185.160],
  ["M9", 686.560, 185.160],
  ["M9", 27.760, 235.160],
  ["M9", 38.560, 235.160],
  ["M9", 81.760, 235.160],
  ["M9", 92.560, 235.160],
  ["M9", 135.760, 235.160],
  ["M9", 178.960, 235.160],
  ["M9", 189.760, 235.160],
  ["M9", 232.960, 235.160],
  ["M9", 286.960, 235.160],
  ["M9", 330.160, 235.160],
  ["M9", 340.960, 235.160],
  ["M9", 384.160, 235.160],
  ["M9", 427.360, 235.160],
  ["M9", 438.160, 235.160],
  ["M9", 481.360, 235.160],
  ["M9", 492.160, 235.160],
  ["M9", 535.360, 235.160],
  ["M9", 578.560, 235.160],
  ["M9", 589.360, 235.160],
  ["M9", 632.560, 235.160],
  ["M9", 686.560, 235.160],
  ["M9", 27.760, 285.160],
  ["M9", 38.560, 285.160],
  ["M9", 81.760, 285.160],
  ["M9", 92.560, 285.160],
  ["M9", 135.760, 285.160],
  ["M9", 178.960, 285.160],
  ["M9", 189.760, 285.160],
  ["M9", 232.960, 285.160],
  ["M9", 286.960, 285.160],
  ["M9", 330.160, 285.160],
  ["M9", 340.960, 285.160],
  ["M9", 384.160, 285.160],
  ["M9", 427.360, 285.160],
  ["M9", 438.160, 285.160],
  ["M9", 481.360, 285.160],
  ["M9", 492.160, 285.160],
  ["M9", 535.360, 285.160],
  ["M9", 578.560, 285.160],
  ["M9", 589.360, 285.160],
  ["M9", 632.560, 285.160],
  ["M9", 686.560, 285.160],
  ["M9", 27.760, 335.160],
  ["M9", 38.560, 335.160],
  ["M9", 81.760, 335.160],
  ["M9", 92.560, 335.160],
  ["M9", 135.760, 335.160],
  ["M9", 178.960, 335.160],
  ["M9", 189.760, 335.160],
  ["M9", 232.960, 335.160],
  ["M9", 286.960, 335.160],
  ["M9", 330.160, 335.160],
  ["M9", 340.960, 335.160],
  ["M9", 384.160, 335.160],
  ["M9", 427.360, 335.160],
  ["M9", 438.160, 335.160],
  ["M9", 481.360, 335.160],
  ["M9", 492.160, 335.160],
  ["M9", 535.360, 335.160],
  ["M9", 578.560, 335.160],
  ["M9", 589.360, 335.160],
  ["M9", 632.560, 335.160],
  ["M9", 686.560, 335.160],
  ["M9", 27.760, 385.160],
  ["M9", 38.560, 385.160],
  ["M9", 81.760, 385.160],
  ["M9", 92.560, 385.160],
  ["M9", 135.760, 385.160],
  ["M9", 178.960, 385.160],
  ["M9", 189.760, 385.160],
  ["M9", 232.960, 385.160],
  ["M9", 286.960, 385.160],
  ["M9", 330.160, 385.160],
  ["M9", 340.960, 385.160],
  ["M9", 384.160, 385.160],
  ["M9", 427.360, 385.160],
  ["M9", 438.160, 385.160],
  ["M9", 481.360, 385.160],
  ["M9", 492.160, 385.160],
  ["M9", 535.360, 385.160],
  ["M9", 578.560, 385.160],
  ["M9", 589.360, 385.160],
  ["M9", 632.560, 385.160],
  ["M9", 686.560, 385.160]
]
