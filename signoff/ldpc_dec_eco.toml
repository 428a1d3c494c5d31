# Decoder top with the second-offset slices: the top's own layout is the base's, and
# its slices are the ECO layouts
include = "signoff/ldpc_dec.limits.toml"
design = "design.json"
name = "ldpc_dec_eco"
related_clocks = [["clk", "axi_clk"]]
# The merged GDS holds 2.3 million fill cells and every partition: longer time-outs
patience = 4

[files]
synth = "build/ldpc_dec/synth/ldpc_dec.v"
def = "build/ldpc_dec/final/ldpc_dec.def"
gds = "build/eco/ldpc_dec/final.gds"

# The top's own layout stays as the base routed it: netlist, cells, wires, pins and clock
# tree. The start is the routed database that the base's layout flow wrote; the files
# above are the copy of it that the base's sign-off reads.
[frozen]
start = "build/ldpc_dec/ldpc_dec/final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]

# The second-offset run, which the design description has no room for
[[extra_bench]]
top = "ldpc_dec_tb"
files = ["tb/tb_pkg.sv", "tb/tb_axil_master.sv", "tb/tb_dec_monitor.sv", "tb/tb_rx_driver.sv", "tb/ldpc_dec_tb.sv"]
plusargs = ["+test=second_offset"]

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

# Hardened partitions: the slices' views and GDS from their ECO layouts, the crossbar's
# from the base
[[macro]]
name = "ldpc_slice_ns"
lef = "build/eco/ldpc_slice_ns/abstract/ldpc_slice_ns.lef"
gds = "build/eco/ldpc_slice_ns/final.gds"
# the ECO layout's own whole run, for the power and the check of levels
report = "build/signoff/ldpc_slice_ns_eco/report.json"

[macro.lib]
SS = "build/eco/ldpc_slice_ns/abstract/ldpc_slice_ns_SS.lib"
TT = "build/eco/ldpc_slice_ns/abstract/ldpc_slice_ns_TT.lib"
FF = "build/eco/ldpc_slice_ns/abstract/ldpc_slice_ns_FF.lib"

[[macro]]
name = "ldpc_slice_we"
lef = "build/eco/ldpc_slice_we/abstract/ldpc_slice_we.lef"
gds = "build/eco/ldpc_slice_we/final.gds"
# the ECO layout's own whole run, for the power and the check of levels
report = "build/signoff/ldpc_slice_we_eco/report.json"

[macro.lib]
SS = "build/eco/ldpc_slice_we/abstract/ldpc_slice_we_SS.lib"
TT = "build/eco/ldpc_slice_we/abstract/ldpc_slice_we_TT.lib"
FF = "build/eco/ldpc_slice_we/abstract/ldpc_slice_we_FF.lib"

[[macro]]
name = "ldpc_xbar"
lef = "build/ldpc_xbar/ldpc_xbar/abstract/ldpc_xbar.lef"
gds = "build/ldpc_xbar/final/ldpc_xbar.gds"
# the base layout's whole run made from the patched copy, whose RTL it is part of
report = "build/signoff/ldpc_xbar_eco/report.json"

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
