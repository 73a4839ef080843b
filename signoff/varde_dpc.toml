include = "signoff/varde_dpc.limits.toml"
design = "design.json"
patience = 4

[vars]
layout = "build/varde_dpc/final"

[files]
synth = "build/varde_dpc/1_synth.v"
odb = "$layout.odb"
gds = "$layout.gds"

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

# ring channels: each toggle passes a two-flop synchronizer, and the data
# beside it is held stable until the toggle has been seen
[[crossing]]
scheme = "synchroniser"
from = ["request_toggle", "response_toggle"]
reason = "request and response toggles of the ring channels"

[[crossing]]
scheme = "qualified"
from = ["request_write", "request_address", "request_data"]
to = ["u_registers.held_write", "u_registers.held_address", "u_registers.held_data"]
reason = "request held by the ring node until answered; taken on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["response_data", "response_error"]
to = ["u_ring_node.g_slot[*].data", "u_ring_node.g_slot[*].error"]
reason = "answer held by the register block; taken on the synchronized response toggle"

# resets are asynchronous at the pins and each passes a two-flop
# synchronizer in both domains
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1", "u_core_reset_ring.stage1"]
modes = ["func"]
reason = "core reset pin, synchronized into core_clk and into ring_clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1", "u_ring_reset_core.stage1"]
modes = ["func"]
reason = "ring reset pin, synchronized into ring_clk and into core_clk"
