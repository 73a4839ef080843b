include = "signoff/varde_dpc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/varde_dpc/1_synth.v"
odb = "build/varde_dpc/final.odb"
gds = "build/varde_dpc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the eight chains are inserted after global placement"

[power]
workload = "test=workload"
