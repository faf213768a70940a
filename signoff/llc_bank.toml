include = "signoff/llc_bank.limits.toml"
design = "designs/llc_bank.json"

[files]
synth = "build/llc_bank/1_synth.v"
odb = "build/llc_bank/6_final.odb"
gds = "build/llc_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/llc_bank.func.sdc", "constraints/llc_bank.ports.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/llc_bank.scan_shift.sdc", "constraints/llc_bank.ports.sdc"]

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
