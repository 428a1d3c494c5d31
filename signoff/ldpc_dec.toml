# Decoder top
include = "signoff/ldpc_dec.limits.toml"
design = "design.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/ldpc_dec/synth/ldpc_dec.v"
def = "build/ldpc_dec/final/ldpc_dec.def"
gds = "build/ldpc_dec/final/ldpc_dec.gds"

[[mode]]
name = "func"
sdc = ["constraints/ldpc_dec.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_dec.shift.sdc"]

[power]
workload = "test=workload"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

# Hardened partitions; their views come from the layout flow
[[macro]]
name = "ldpc_slice"

[[macro]]
name = "ldpc_xbar"

[[allow]]
what = "unread_input"
names = ["s_axil_awprot", "s_axil_arprot"]
reason = "the control port ignores the AXI protection bits, as the interface states"
