# Slice partition with the second offset, wide layout of the north and south copies, made by ECO on the base's routed layout
include = "signoff/ldpc_slice.limits.toml"
design = "designs/ldpc_slice_ns.json"
name = "ldpc_slice_ns_eco"

[files]
synth = "build/eco/synth/ldpc_slice/synth/ldpc_slice_ns/ldpc_slice_ns.v"
def = "build/eco/ldpc_slice_ns/final.def"
gds = "build/eco/ldpc_slice_ns/final.gds"

# The base's routed layout as the start: the ECO moves no pin, no macro and no cell of
# the clock tree, and changes the outline in nothing
[frozen]
start = "build/ldpc_slice_ns/final/ldpc_slice_ns.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_core.u_check.codeword_flag_offset*", "u_core.u_command.layer_flag*", "u_core.u_command.row_flag*",
    "u_core.u_config.flag_offset*",
    "_26588_", "_34217_", "_34218_", "_34219_", "_34220_", "_34221_", "_34224_", "_34225_", "_36889_", "_36890_", "_36891_", "rebuffer1006",
]
reason = "the eight new flip-flops join existing clock leaves, and the gates that fed only the old inputs of layer_offset and cfg_rdata[2:0] are removed"

# The specification's bound on the ECO: at most 200 slice cells added or moved
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 200

# The second-offset run, which the design description has no room for
[[extra_bench]]
top = "ldpc_dec_tb"
files = ["rtl/common/ldpc_sram_128x64.sv", "rtl/xbar/*.sv", "rtl/top/*.sv", "tb/tb_pkg.sv", "tb/tb_axil_master.sv",
         "tb/tb_dec_monitor.sv", "tb/tb_rx_driver.sv", "tb/ldpc_dec_tb.sv"]
plusargs = ["+test=second_offset"]

[[mode]]
name = "func"
sdc = ["constraints/ldpc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_slice.shift.sdc"]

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
name = ["rst_n", "cmd_*", "ld_*", "hd_*", "cfg_*", "st_*"]
modes = ["func"]
input_pct = [0, 60]
output_pct = [0, 60]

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

[[allow]]
what = "unread_input"
names = ["cfg_wdata[3]", "cfg_wdata[4]", "cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the configuration broadcast carries the whole 32-bit control-port word to every slice; the slice's registers (OFFSET, FLAG_OFFSET) take bits 2:0"
