include = "signoff/llc_slice.limits.toml"
design = "designs/llc_slice.json"
patience = 4

[files]
synth = "build/llc_slice/1_synth.v"
odb = "build/llc_slice/6_final.odb"
gds = "build/llc_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/llc_slice.func.sdc", "constraints/llc_slice.ports.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/llc_slice.scan_shift.sdc", "constraints/llc_slice.ports.sdc"]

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
lef = "build/llc_bank/views/llc_bank.lef"
gds = "build/llc_bank/6_final.gds"
lib = { slow = "build/llc_bank/views/llc_bank_SS.lib", typical = "build/llc_bank/views/llc_bank_TT.lib", fast = "build/llc_bank/views/llc_bank_FF.lib" }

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
