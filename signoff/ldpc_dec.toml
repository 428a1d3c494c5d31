# Decoder top
include = "signoff/ldpc_dec.limits.toml"
design = "design.json"
related_clocks = [["clk", "axi_clk"]]
# The merged GDS holds 2.3 million fill cells and every partition: longer time-outs
patience = 4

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
hold = { scan_en = 0, "g_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow, which also feeds the first slice of each chain from the top's own head flops instead of the scan_in port; with scan_en at 0 a slice's scan_in reaches no register"

# Hardened partitions, with the views and GDS that the partitions' layout flow writes.
# The slice is hardened in two layouts, each a module of its own.
# Each names its own whole run, read for its power and the check of levels: the
# crossbar's run from the ECO's patched copy has the same name, and without the
# path the check may read that one.
[[macro]]
name = "ldpc_slice_ns"
lef = "build/ldpc_slice/ldpc_slice_ns/abstract/ldpc_slice_ns.lef"
gds = "build/ldpc_slice_ns/final/ldpc_slice_ns.gds"
report = "build/signoff/ldpc_slice_ns/report.json"

[macro.lib]
SS = "build/ldpc_slice/ldpc_slice_ns/abstract/ldpc_slice_ns_SS.lib"
TT = "build/ldpc_slice/ldpc_slice_ns/abstract/ldpc_slice_ns_TT.lib"
FF = "build/ldpc_slice/ldpc_slice_ns/abstract/ldpc_slice_ns_FF.lib"

[[macro]]
name = "ldpc_slice_we"
lef = "build/ldpc_slice/ldpc_slice_we/abstract/ldpc_slice_we.lef"
gds = "build/ldpc_slice_we/final/ldpc_slice_we.gds"
report = "build/signoff/ldpc_slice_we/report.json"

[macro.lib]
SS = "build/ldpc_slice/ldpc_slice_we/abstract/ldpc_slice_we_SS.lib"
TT = "build/ldpc_slice/ldpc_slice_we/abstract/ldpc_slice_we_TT.lib"
FF = "build/ldpc_slice/ldpc_slice_we/abstract/ldpc_slice_we_FF.lib"

[[macro]]
name = "ldpc_xbar"
lef = "build/ldpc_xbar/ldpc_xbar/abstract/ldpc_xbar.lef"
gds = "build/ldpc_xbar/final/ldpc_xbar.gds"
report = "build/signoff/ldpc_xbar/report.json"

[macro.lib]
SS = "build/ldpc_xbar/ldpc_xbar/abstract/ldpc_xbar_SS.lib"
TT = "build/ldpc_xbar/ldpc_xbar/abstract/ldpc_xbar_TT.lib"
FF = "build/ldpc_xbar/ldpc_xbar/abstract/ldpc_xbar_FF.lib"

[[allow]]
what = "unread_input"
names = ["s_axil_awprot", "s_axil_arprot"]
reason = "the control port ignores the AXI protection bits, as the interface states"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words at byte addresses, and the interface ignores the two low address bits"
