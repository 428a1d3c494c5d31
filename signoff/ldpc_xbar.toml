# Crossbar partition
include = "signoff/ldpc_xbar.limits.toml"
design = "designs/ldpc_xbar.json"

[files]
synth = "build/ldpc_xbar/synth/ldpc_xbar.v"
def = "build/ldpc_xbar/final/ldpc_xbar.def"
gds = "build/ldpc_xbar/final/ldpc_xbar.gds"

[[mode]]
name = "func"
sdc = ["constraints/ldpc_xbar.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_xbar.shift.sdc"]

# The top's testbench holds every SRAM
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# Port budgets, derived in the constraints document (Partition port budgets)
[[timing.port]]
name = ["fwd_rot*", "inv_rot*"]
modes = ["func"]
input_pct = [0, 60]

[[timing.port]]
name = ["*"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"
