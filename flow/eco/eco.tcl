# Second-offset ECO on a routed slice
source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/report.tcl
source $flow_dir/eco/setup.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer $routing_adjustment
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Start the incremental global route from the routed state
global_route -start_incremental

# Free the sites kept for the ECO
set window ""
foreach blockage [$block getBlockages] {
    set window [$blockage getBBox]
    set window [list [$window xMin] [$window yMin] [$window xMax] [$window yMax]]
    odb::dbBlockage_destroy $blockage
}
if {$window eq ""} { error "eco: the layout keeps no free sites" }
lassign $window window_x0 window_y0 window_x1 window_y1
puts [format "eco: free sites at %.2f %.2f to %.2f %.2f" [expr {double($window_x0) / $dbu}] \
    [expr {double($window_y0) / $dbu}] [expr {double($window_x1) / $dbu}] [expr {double($window_y1) / $dbu}]]

# Read the cones as written from the ECO netlist
set registers {}
set gates {}
proc eco_register {name master data clock} { dict set ::registers $name [list $master $data $clock] }
proc eco_gate {name master pins} { dict set ::gates $name [list $master $pins] }
source $results/cones.tcl

# Registers of the layout by name, and by name without the cell kind that synthesis appends
set kind_free {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} { dict set kind_free [lindex [split [$inst getName] \$] 0] $inst }
}
proc find_register {name} {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} { return $inst }
    set key [lindex [split $name \$] 0]
    if {[dict exists $::kind_free $key]} { return [dict get $::kind_free $key] }
    return NULL
}

# Leaf of a clock net, gated when a clock gate stands above it in the tree
proc gated {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return 0 }
        if {[string match ICG* [[$driver getMaster] getName]]} { return 1 }
        set input NULL
        foreach iterm [$driver getITerms] { if {[$iterm isInputSignal]} { set input [$iterm getNet] } }
        if {$input eq "NULL"} { return 0 }
        set net $input
    }
    return 0
}

# New cells and nets
set new_cells {}
set touched {}
proc new_cell {master name} {
    set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$cell eq "NULL"} { error "eco: cannot make $name ($master)" }
    lappend ::new_cells $cell
    return $cell
}
proc attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        lappend ::touched [[$iterm getNet] getName]
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::touched [$net getName]
}

# A net of the cone as the layout has it: a new net, a register's output or a port
set cone_nets {}
set port_buffers {}
proc resolve {reference} {
    lassign $reference kind name pin
    switch $kind {
        net {
            if {![dict exists $::cone_nets $name]} {
                dict set ::cone_nets $name [odb::dbNet_create $::block eco_$name]
            }
            return [dict get $::cone_nets $name]
        }
        pin {
            set inst [find_register $name]
            if {$inst eq "NULL"} { error "eco: the layout has no register $name" }
            set iterm [$inst findITerm $pin]
            if {[$iterm getNet] eq "NULL"} {
                $iterm connect [odb::dbNet_create $::block "[$inst getName]_$pin"]
            }
            return [$iterm getNet]
        }
        port {
            # An input port is read behind its buffer, which an unread port gets now
            set net [[$::block findBTerm $name] getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 0} {
                set buffer [new_cell $::port_buffer eco_port_buffer_$name]
                lappend ::port_buffers [list $buffer $name]
                attach $buffer A $net
                attach $buffer Y [odb::dbNet_create $::block eco_port_net_$name]
                $buffer setDoNotTouch 1
                return [[$buffer findITerm Y] getNet]
            }
            if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
            }
            error "eco: port $name meets logic with no buffer"
        }
    }
    error "eco: unknown reference $reference"
}

# New registers as scan flops, clocked later; changed ones keep their clocks
set new_registers {}
set holds {}
dict for {name entry} $registers {
    lassign $entry master data clock
    set inst [find_register $name]
    if {$inst eq "NULL"} {
        if {![regexp {^DFF(H|L)QNx(\d)_ASAP7_75t_(R|L|SL)$} $master -> edge size flavour]} {
            error "eco: no scan twin for $name ($master)"
        }
        set inst [new_cell SDF${edge}x${size}_ASAP7_75t_$flavour $name]
        lappend new_registers $inst
    }
    dict set registers $name [list $master $data $clock $inst]
}

# Enables: where the ECO netlist gates the clock of a register that the layout clocks
# freely, the gate's enable becomes a hold mux in front of D. New registers always
# join a free leaf, because a gated leaf arrives later than the free ones around it.
dict for {name entry} $registers {
    lassign $entry master data clock inst
    if {[lindex $clock 0] ne "gate"} continue
    if {$inst in $new_registers || ![gated [[$inst findITerm CLK] getNet]]} {
        dict set holds $name [lindex $clock 2]
    }
}

# Copy the gates that the data inputs and the hold enables reach
set needed {}
proc need {reference} {
    lassign $reference kind name
    if {$kind ne "net" || [dict exists $::needed $name]} return
    dict for {gate entry} $::gates {
        lassign $entry master pins
        foreach {pin ref} $pins {
            if {$ref eq [list net $name] && [$::db findMaster $master] ne "NULL"} {
                set output 0
                foreach term [[$::db findMaster $master] getMTerms] {
                    if {[$term getName] eq $pin && [$term getIoType] eq "OUTPUT"} { set output 1 }
                }
                if {$output} {
                    dict set ::needed $name $gate
                    foreach {input from} $pins { if {$from ne $ref} { need $from } }
                    return
                }
            }
        }
    }
    error "eco: no gate drives $name"
}
dict for {name entry} $registers { need [lindex $entry 1] }
dict for {name enable} $holds { need $enable }

set made {}
foreach gate [lsort -unique [dict values $needed]] {
    lassign [dict get $gates $gate] master pins
    set cell [new_cell $master eco$gate]
    foreach {pin ref} $pins {
        attach $cell $pin [resolve $ref]
    }
}

# Data inputs, through a hold mux where the enable is the layout's to apply. The old
# input nets of changed registers are swept below.
set old_inputs {}
set count 0
dict for {name entry} $registers {
    lassign $entry master data clock inst
    set net [resolve $data]
    if {[dict exists $holds $name]} {
        set enable [resolve [dict get $holds $name]]
        set output [[$inst findITerm QN] getNet]
        if {$output eq "NULL"} {
            set output [odb::dbNet_create $block "eco_hold_q$count"]
            [$inst findITerm QN] connect $output
        }
        lassign $eco_hold_cells nor_cell ao_cell
        set keep [new_cell $nor_cell eco_hold_keep$count]
        set mux [new_cell $ao_cell eco_hold_mux$count]
        set kept [odb::dbNet_create $block eco_hold_kept$count]
        set next [odb::dbNet_create $block eco_hold_next$count]
        attach $keep A $output
        attach $keep B $enable
        attach $keep Y $kept
        attach $mux A1 $net
        attach $mux A2 $enable
        attach $mux B $kept
        attach $mux Y $next
        set net $next
        incr count
    }
    if {$inst ni $new_registers} { lappend old_inputs [[[$inst findITerm D] getNet] getName] }
    attach $inst D $net
}
puts "eco: [llength $new_registers] registers added, [expr {[dict size $registers] - [llength $new_registers]}] changed, [llength $new_cells] cells made, $count hold muxes"

# Sweep the gates that only the old inputs kept alive
set swept 0
proc sweep {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} return
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} return
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [[$iterm getNet] getName] }
    }
    puts "eco: swept [$driver getName] ([[$driver getMaster] getName])"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr ::swept
    foreach input [lsort -unique $inputs] {
        lappend ::touched $input
        sweep [$::block findNet $input]
    }
}
foreach net $old_inputs { sweep [$block findNet $net] }
puts "eco: $swept gates swept"

# Place the new cells in the freed window, with every other cell held in place
set x [expr {($window_x0 + $window_x1) / 2}]
set y [expr {($window_y0 + $window_y1) / 2}]
foreach cell $new_cells {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
}
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement

# A new port buffer stands at its pin, as the flow's own port buffers do: the top's net
# then ends at one buffer's input, and the wire to the window is the slice's own. It
# takes the nearest stretch of fill cells, on a row within reach of the pin, that is
# wide enough and holds no other cell; the sites of the removed fill cells that it
# leaves free take one-site fill cells of the same flavour.
set port_reach [expr {20 * $dbu}]
set refills 0
foreach entry $port_buffers {
    lassign $entry buffer name
    set pin_box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set width [[$buffer getMaster] getWidth]
    # Cells near the pin, by row: fill cells may give way, any other cell stays
    set near {}
    foreach inst [$block getInsts] {
        if {$inst eq $buffer} continue
        set box [$inst getBBox]
        if {[$box xMax] < $pin_x - $port_reach || [$box xMin] > $pin_x + $port_reach} continue
        if {[$box yMax] < $pin_y - $port_reach || [$box yMin] > $pin_y + $port_reach} continue
        lappend near [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] \
            [string match FILLER* [[$inst getMaster] getName]] $inst]
    }
    set best ""
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set row_y [$row_box yMin]
        set distance_y [expr {abs(($row_y + [$row_box yMax]) / 2 - $pin_y)}]
        if {$distance_y > $port_reach} continue
        set site [[$row getSite] getWidth]
        set origin [lindex [$row getOrigin] 0]
        # Gaps between the cells that stay, within reach of the pin and the row
        set from [expr {max([$row_box xMin], $pin_x - $port_reach)}]
        set to [expr {min([$row_box xMax], $pin_x + $port_reach)}]
        set stays {}
        foreach cell $near {
            lassign $cell x0 x1 y0 y1 fill
            if {!$fill && $y0 < [$row_box yMax] && $y1 > $row_y} { lappend stays $cell }
        }
        set edge $from
        foreach cell [concat [lsort -integer -index 0 $stays] [list [list $to $to]]] {
            lassign $cell x0 x1
            set gap_x0 [expr {$origin + (($edge - $origin + $site - 1) / $site) * $site}]
            set gap_x1 [expr {min($x0, $to)}]
            if {$gap_x1 - $gap_x0 >= $width} {
                set x [expr {$pin_x - $width / 2}]
                set x [expr {$origin + (($x - $origin) / $site) * $site}]
                set x [expr {min(max($x, $gap_x0), $origin + (($gap_x1 - $width - $origin) / $site) * $site)}]
                set cost [expr {abs($x + $width / 2 - $pin_x) + $distance_y}]
                if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $x $row] }
            }
            set edge [expr {max($edge, $x1)}]
        }
    }
    if {$best eq ""} { error "eco: no room for the buffer of port $name within reach of its pin" }
    lassign $best cost x row
    set row_y [[$row getBBox] yMin]
    # Remove the fill cells under the buffer and fill the sites it leaves free
    set site [[$row getSite] getWidth]
    set removed 0
    foreach cell $near {
        lassign $cell x0 x1 y0 y1 fill inst
        if {!$fill || $y0 != $row_y || $x1 <= $x || $x0 >= $x + $width} continue
        set flavour [lindex [split [[$inst getMaster] getName] _] end]
        odb::dbInst_destroy $inst
        incr removed
        set one_site [$db findMaster FILLERxp5_ASAP7_75t_$flavour]
        for {set fx $x0} {$fx + $site <= $x1} {incr fx $site} {
            if {$fx + $site > $x && $fx < $x + $width} continue
            set filler [odb::dbInst_create $block $one_site eco_refill_$refills]
            $filler setOrient [$row getOrient]
            $filler setLocation $fx $row_y
            $filler setPlacementStatus PLACED
            incr refills
        }
    }
    $buffer setOrient [$row getOrient]
    $buffer setLocation $x $row_y
    $buffer setPlacementStatus PLACED
    puts [format "eco: buffer of port %s at %.2f %.2f, %.2f um from its pin, in place of %d fill cells" $name \
        [expr {double($x) / $dbu}] [expr {double($row_y) / $dbu}] [expr {double($cost) / $dbu}] $removed]
}
if {[llength $port_buffers]} {
    check_placement
    puts "eco: $refills one-site fill cells beside the port buffers"
}

# Clocks of the other new registers: the leaf of the nearest register on a free clock
set free_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]] || $inst in $new_registers} continue
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [gated [$pin getNet]]} continue
    lappend free_flops $inst
}
proc nearest {inst candidates} {
    lassign [$inst getLocation] x y
    set best ""
    set distance 0
    foreach other $candidates {
        lassign [$other getLocation] ox oy
        set d [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $d < $distance} {
            set best $other
            set distance $d
        }
    }
    return $best
}
dict for {name entry} $registers {
    lassign $entry master data clock inst
    if {$inst ni $new_registers} continue
    set partner [nearest $inst $free_flops]
    attach $inst CLK [[$partner findITerm CLK] getNet]
    puts "eco: [$inst getName] joins the clock leaf of [$partner getName]"
}

# Scan: each new register goes into a chain just ahead of the nearest scan flop, and
# takes the scan enable from that flop's branch of the enable tree
set chain_report [open $::env(ECO_BASE_RESULTS)/reports/scan_chains.rpt]
set chain_lines [split [read $chain_report] "\n"]
close $chain_report
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && $inst ni $new_registers} { lappend scan_flops $inst }
}
set inserted {}
foreach inst $new_registers {
    set next [nearest $inst $scan_flops]
    set feed [[$next findITerm SI] getNet]
    attach $inst SI $feed
    attach $inst SE [[$next findITerm SE] getNet]
    attach $next SI [[$inst findITerm QN] getNet]
    lappend inserted [$next getName] [$inst getName]
    puts "eco: [$inst getName] shifts into [$next getName]"
}

# Chain report with the new registers in place
set names {}
foreach line $chain_lines {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    lassign $line chain position name
    dict lappend names $chain $name
}
foreach {next inst} $inserted {
    set plain [string map {\\ {}} $next]
    dict for {chain members} $names {
        set at [lsearch -exact $members $plain]
        if {$at >= 0} {
            dict set names $chain [linsert $members $at [string map {\\ {}} $inst]]
            break
        }
    }
}
file mkdir $results/reports
set report [open $results/reports/scan_chains.rpt w]
foreach line $chain_lines {
    if {[string match #* $line]} { puts $report $line }
}
dict for {chain members} $names {
    set position 0
    foreach name $members {
        puts $report "$chain $position $name"
        incr position
    }
}
close $report

# Power pins of the new cells
global_connect

# Route what changed: the touched nets lose their wires, the incremental global route
# gives them guides, and the detailed router joins them to the routes that stay
proc route_changes {round} {
    set rerouted 0
    foreach name [lsort -unique $::touched] {
        set net [$::block findNet $name]
        if {$net eq "NULL"} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    global_route -end_incremental -congestion_report_file $::results/reports/eco_congestion.rpt
    puts "eco: round $round, [llength [lsort -unique $::touched]] nets touched, $rerouted of them unrouted"
    set report $::results/reports/eco_drc_$round.rpt
    file delete $report
    detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer $::top_layer
    set handle [open $report]
    set markers [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    puts "drc: $markers router markers left"
    set ::touched {}
}
route_changes 1

# Repair hold on the extracted routes: the port input and the shift paths of the new
# registers need delay. New hold cells take free sites, every other cell stays.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco.spef
read_spef $results/eco.spef
set hold_slack [worst_slack -min]
puts [format "eco: worst hold %.1f ps after the first route" $hold_slack]
if {$hold_slack < 0} {
    global_route -start_incremental
    set before {}
    set resized {}
    foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
    # Every cell of the base stays as it is: repair may only add hold cells
    set kept {}
    foreach inst [$block getInsts] {
        if {![$inst isDoNotTouch] && $inst ni $new_cells} {
            $inst setDoNotTouch 1
            lappend kept $inst
        }
    }
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $hold_cells
    foreach inst $kept { $inst setDoNotTouch 0 }
    set repairs {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            lappend repairs $inst
        } elseif {[[$inst getMaster] getName] ne [dict get $before [$inst getName]]} {
            puts "eco: hold repair resized [$inst getName] from [dict get $before [$inst getName]] to [[$inst getMaster] getName]"
            lappend resized $inst
        }
    }
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $repairs} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    check_placement
    foreach inst $repairs {
        lappend new_cells $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend touched [[$iterm getNet] getName]
            }
        }
        puts "eco: hold cell [$inst getName] ([[$inst getMaster] getName])"
    }
    global_connect
    route_changes 2
}

# N-well taps: the base leaves the window's rows empty, so a run of new cells there
# that abuts no cell outside the window has an n-well that reaches no tap. A gap of one
# site, too narrow for a tap, is filled so that the runs on either side join; then a tap
# cell abuts each run that still touches nothing outside the window. Neither has a
# signal pin or needs routing.
set tap_master [$db findMaster TAPCELL_ASAP7_75t_R]
set tap_width [$tap_master getWidth]
set gap_master [$db findMaster FILLERxp5_ASAP7_75t_R]
set gap_width [$gap_master getWidth]
set taps 0
set gaps 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_y0 [$row_box yMin]
    set row_y1 [$row_box yMax]
    if {$row_y1 <= $window_y0 || $row_y0 >= $window_y1} continue
    # Occupied stretches of the row across the window; the cells beyond its edges anchor,
    # up to the last whole site outside each edge
    set origin [lindex [$row getOrigin] 0]
    set site [[$row getSite] getWidth]
    set edge_x0 [expr {$origin + (($window_x0 - $origin) / $site) * $site}]
    set edge_x1 [expr {$origin + (($window_x1 - $origin + $site - 1) / $site) * $site}]
    set cells [list [list [expr {$edge_x0 - $tap_width}] $edge_x0 1] [list $edge_x1 [expr {$edge_x1 + $tap_width}] 1]]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box yMin] != $row_y0 || [$box xMax] <= $window_x0 || [$box xMin] >= $window_x1} continue
        lappend cells [list [$box xMin] [$box xMax] 0]
    }
    set runs {}
    foreach cell [lsort -integer -index 0 $cells] {
        lassign $cell x0 x1 anchored
        set gap [expr {[llength $runs] ? $x0 - [lindex $runs end 1] : $tap_width}]
        if {$gap < $tap_width} {
            # Fill a gap too narrow for a tap, site by site, and join the runs
            for {set x [lindex $runs end 1]} {$x + $gap_width <= $x0} {incr x $gap_width} {
                set filler [odb::dbInst_create $block $gap_master eco_gap_$gaps]
                $filler setOrient [$row getOrient]
                $filler setLocation $x $row_y0
                $filler setPlacementStatus PLACED
                incr gaps
            }
            lset runs end 1 [expr {max([lindex $runs end 1], $x1)}]
            lset runs end 2 [expr {[lindex $runs end 2] || $anchored}]
        } else {
            lappend runs [list $x0 $x1 $anchored]
        }
    }
    foreach run $runs {
        lassign $run x0 x1 anchored
        if {$anchored} continue
        # Runs stand at least a tap's width apart, so the site before this one is free
        set tap [odb::dbInst_create $block $tap_master eco_tap_$taps]
        $tap setOrient [$row getOrient]
        $tap setLocation [expr {$x0 - $tap_width}] $row_y0
        $tap setPlacementStatus PLACED
        lappend new_cells $tap
        incr taps
    }
}
global_connect
puts "eco: $taps tap cells beside runs of new cells, $gaps one-site gaps filled"

check_placement
check_supplies
check_port_buffers
save_stage final
write_verilog $results/final.v
puts "eco: [llength $new_cells] cells added, $swept removed"

# Time the extracted layout
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
report_stage final
