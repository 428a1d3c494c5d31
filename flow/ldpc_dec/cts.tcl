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

# Delay axi_clk's tree at its port until its registers meet the mean arrival of clk's.
# The clk tree must reach each partition's pin early by the partition's own insertion
# delay, so its registers come late, and paths between the clocks would otherwise
# take hold buffers that setup then misses.
proc clock_gap {} {
    expr {[mean_clock_arrival clk $::corner] - [mean_clock_arrival axi_clk $::corner]}
}
proc delay_clock_port {port count} {
    set block [ord::get_db_block]
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {[[$block getCoreArea] yMin] / double($dbu) + 1}]
    for {set index 0} {$index < $count} {incr index} {
        set net [[$block findBTerm $port] getNet]
        set buffer [insert_buffer -buffer_cell $::clock_delay_cell -net [$net getName] -location [list $x $y] \
            -buffer_name ${port}_delay -net_name ${port}_delay]
        set_dont_touch $buffer
    }
}
set gap [clock_gap]
set added 0
if {$gap > $clock_balance} {
    delay_clock_port axi_clk 1
    set step [expr {$gap - [clock_gap]}]
    set added [expr {max(0, round(([clock_gap]) / $step))}]
    delay_clock_port axi_clk $added
    incr added
}
puts [format "clock tree: axi_clk delayed by %d cells, from %.1f ps to %.1f ps before clk at %s" \
    $added $gap [clock_gap] $corner]

# Even out the slices' clock pins at the latest of them, and delay all four by a margin
# more. The tree meets each pin early by its partition's insertion delay, but the span
# paths from a slice into the crossbar meet hold at FF by about 20 ps at a pin so
# placed, and less at a slice that the tree happens to reach early.
proc pin_arrival {pin} {
    with_output_to_variable text { report_arrival -scene $::corner -digits 3 [get_pins $pin] }
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} { error "clock tree: no arrival at $pin" }
    expr {($early + $late) / 2}
}
proc delay_pin {pin count} {
    for {set index 0} {$index < $count} {incr index} {
        set buffer [insert_buffer -buffer_cell $::slice_delay_cell -load_pins [get_pins $pin] \
            -buffer_name slice_clock_delay -net_name slice_clock_delay]
        set_dont_touch $buffer
    }
}
set slice_pins {}
foreach inst [$block getInsts] {
    if {[string match ldpc_slice* [[$inst getMaster] getName]]} {
        lappend slice_pins "[string map {\\ {}} [$inst getName]]/clk"
    }
}
set target [expr {[tcl::mathfunc::max {*}[lmap pin $slice_pins { pin_arrival $pin }]] + $slice_clock_margin}]
foreach pin $slice_pins {
    set before [pin_arrival $pin]
    set added 0
    if {$target - $before > $slice_delay_step / 2} {
        delay_pin $pin 1
        set step [expr {[pin_arrival $pin] - $before}]
        set added [expr {1 + max(0, round(($target - [pin_arrival $pin]) / $step))}]
        delay_pin $pin [expr {$added - 1}]
    }
    puts [format "clock tree: %s delayed by %d cells, from %.1f ps to %.1f ps at %s" $pin $added $before \
        [pin_arrival $pin] $corner]
}
read_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree $results/reports/cts_clock_before_repair.rpt
bound_reserved_inputs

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
