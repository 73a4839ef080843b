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

# scan ports, and the functional ports while shifting, carry the shift
# mode's budgets from constraints/shift.sdc
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.4]
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]
load_ff = 10

[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "mom_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "phase_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*_clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "*_rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_L"
