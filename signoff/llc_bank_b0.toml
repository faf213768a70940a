include = "signoff/llc_bank.limits.toml"
design = "designs/llc_bank.json"

# B0 is the ECO of the routed A0 bank (flow/b0/eco.tcl).
[files]
synth = "build/llc_bank/1_synth.v"
odb = "build/b0/llc_bank/6_final.odb"
gds = "build/b0/llc_bank/6_final.gds"

[frozen]
start = "build/llc_bank/6_final.odb"
keep = ["clock_tree", "pins", "outline", "logic"]

# at most 2% of the A0 bank's 26,820 cells move (fill, taps and macros not counted)
[[goal]]
figure = "cells_moved"
max = 536

[[goal]]
figure = "cells_removed"
max = 0

# The B0 hold uncertainty of 10 ps and transition limit of 75 ps stand in
# constraints/llc_bank_b0.sdc, which each mode reads last. A clock entry here
# binds after the locked A0 entry, and the format has no key for a tighter
# slew, so the sdc check holds that file only to A0's 5 ps and 100 ps. The
# slack check times hold with its 10 ps, and the electrical check holds
# transitions to its 75 ps.
[[mode]]
name = "func"
sdc = ["constraints/llc_bank.func.sdc", "constraints/llc_bank.ports.sdc", "constraints/llc_bank_b0.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/llc_bank.scan_shift.sdc", "constraints/llc_bank.ports.sdc", "constraints/llc_bank_b0.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/llc_fault_pkg.sv", "tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/llc_fault_pkg.sv", "tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/llc_fault_pkg.sv", "tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

[[timing.port]]
name = ["rst_n", "cmd_*", "wr_*", "rd_*", "sts_*"]
modes = ["func"]
input_ns = [0.0, 0.778]
output_ns = [0.0, 0.778]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["clk"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 3.333]
output_ns = [0.0, 3.333]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
