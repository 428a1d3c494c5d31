# Floorplan stage
source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/checks.tcl

# Read the netlist
foreach lef $lef_files {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $layout
read_constraints

# Outline, macros and pins of the level
source $flow_dir/$level/floorplan.tcl

# Swap the flops for scan flops
source $flow_dir/common/scan_swap.tcl

# Cut the rows around macros, place taps and end caps. One more row goes above and
# below each macro, so that no row is left in the gap between stacked macros, where
# no strap reaches its rails.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y [expr {$macro_halo + 0.27}]

# Build the power grid
source $flow_dir/$level/pdn.tcl
pdngen

# Check before saving
check_macros $macro_halo
check_supplies
check_constrained
save_stage floorplan
