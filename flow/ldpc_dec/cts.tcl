# Top clock tree stage
source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/clock.tcl
read_db $results/scan.odb

# Router settings of the top, kept in the database for the later stages
source $::env(PNR_SETTINGS)
read_constraints
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set block [ord::get_db_block]

# Take the SRAM's clock pin off the net, or the tree builder puts it on a macro tree of
# its own. The partitions' clock pins stay on, so that the tree meets each partition's
# pin early by that partition's own insertion delay, read from its timing view.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        lappend sram_clocks [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}
puts "clock tree: [llength $sram_clocks] SRAM clock pins held off the tree"

# Balanced trees on M5 wires
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew
hang_on_register_tree $sram_clocks $sram_clock_buffer
detailed_placement

# Port budgets follow the tree from here on
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree $results/reports/cts_clock_before_repair.rpt

# Setup at the slow corner, then hold at the slow and fast ones
repair_timing -setup -skip_last_gasp
repair_hold $hold_margin
detailed_placement
check_placement
check_supplies
save_stage cts

estimate_parasitics -placement
report_stage cts
report_clock_tree $results/reports/cts_clock.rpt
