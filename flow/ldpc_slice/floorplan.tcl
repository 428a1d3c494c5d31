# Slice floorplan
lassign $outline($layout) die_width die_height
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_top] \
    -site asap7sc7p5t
source $flow_dir/common/tracks.tcl

# Sort the SRAMs by master, in rank order
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $macro_masters} continue
    set rank [llength $sram_rank]
    foreach pattern [lreverse $sram_rank] {
        if {[string match $pattern [$inst getName]]} { set rank [lsearch $sram_rank $pattern] }
    }
    lappend pool($master) [list $rank [$inst getName]]
}
foreach master [array names pool] {
    set pool($master) [lmap entry [lsort -integer -index 0 [lsort -index 1 $pool($master)]] { lindex $entry 1 }]
}

# Size of a master in um
proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Take the next SRAM of a master
proc take_sram {master} {
    upvar #0 pool($master) pool
    if {![info exists pool] || [llength $pool] == 0} { error "no SRAM left of $master for the packing" }
    set pool [lassign $pool name]
    return $name
}

# Place one SRAM on the site and M4 track grid; pins on the left edge (R0) or right (MY)
proc put_sram {name x y orientation} {
    set x [expr {0.054 * round($x / 0.054)}]
    set y [expr {0.048 * round($y / 0.048)}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    puts [format "  %-40s %-4s at %8.3f %8.3f" $name $orientation $x $y]
}

set lines $sram_lines($layout)
set halo $macro_halo
puts "SRAM packing of $layout"

if {$pin_edge($layout) eq "bottom"} {
    # Rows from the top edge down; neighbours in a row are mirrored pairs, pins facing
    set y_top [expr {$core_top - $halo}]
    foreach line $lines {
        set widths 0.0
        set height 0.0
        foreach master $line {
            lassign [master_size $master] width item_height
            set widths [expr {$widths + $width}]
            set height [expr {max($height, $item_height)}]
        }
        set count [llength $line]
        set channels [expr {($count + 1) / 2}]
        set backs [expr {($count - 1) / 2}]
        set channel [expr {($core_right - $core_margin - 2 * $halo - $widths - 2 * $halo * $backs) / $channels}]
        if {$channel < $pin_channel} { error "row of $count SRAMs leaves pin channels of $channel um" }
        set x [expr {$core_margin + $halo}]
        set index 0
        foreach master $line {
            lassign [master_size $master] width item_height
            set orientation [expr {$index % 2 ? "R0" : "MY"}]
            put_sram [take_sram $master] $x [expr {$y_top - $item_height}] $orientation
            set gap [expr {$index % 2 ? 2 * $halo : $channel}]
            set x [expr {$x + $width + $gap}]
            incr index
        }
        puts [format "  row of %d, pin channels %.2f um" $count $channel]
        set y_top [expr {$y_top - $height - 2 * $halo}]
    }
    set lane_strip [expr {$y_top + $halo - $core_margin}]
} else {
    # Columns from the west edge, stacked up from the south edge so that the room left
    # over lies beside the crossbar span; neighbouring columns are mirrored pairs
    set x [expr {$core_margin + $halo}]
    set index 0
    foreach line $lines {
        set orientation [expr {$index % 2 ? "R0" : "MY"}]
        set column_width 0.0
        set y [expr {$core_margin + $halo}]
        foreach place $line {
            set place_x $x
            set place_orientation $orientation
            set place_height 0.0
            foreach master $place {
                if {$place_x > $x} {
                    set place_x [expr {$place_x + ($place_orientation eq "MY" ? 2 * $halo : $pin_channel)}]
                }
                lassign [master_size $master] width item_height
                put_sram [take_sram $master] $place_x $y $place_orientation
                set place_x [expr {$place_x + $width}]
                set place_orientation [expr {$place_orientation eq "R0" ? "MY" : "R0"}]
                set place_height [expr {max($place_height, $item_height)}]
            }
            set column_width [expr {max($column_width, $place_x - $x)}]
            set y [expr {$y + $place_height + 2 * $halo}]
        }
        if {$y - $halo > $core_top} { error "column $index of SRAMs runs past the core" }
        set x [expr {$x + $column_width}]
        set x [expr {$x + ($index % 2 ? 2 * $halo : [lindex $column_channels($layout) [expr {$index / 2}]])}]
        incr index
    }
    set lane_strip [expr {$core_right - $x + $halo}]
}
puts [format "  lane strip along the pin edge: %.2f um" $lane_strip]
if {$lane_strip < $min_lane_strip} { error "SRAMs leave a lane strip of $lane_strip um" }
foreach master [array names pool] {
    if {[llength $pool($master)] > 0} { error "SRAMs of $master left over: $pool($master)" }
}

# Crossbar ports in the span at the far end of the pin edge
source $flow_dir/common/pins.tcl
set span_ports [span_order $crossbar_buses]
if {$pin_edge($layout) eq "bottom"} {
    set edge_length $die_width
    place_span_pins $span_ports bottom [expr {$edge_length - $span_length + $span_margin}] 1
    set top_region "bottom:$span_margin-[expr {$edge_length - $span_length - $span_margin}]"
    set pin_layers {-ver_layers M3 -hor_layers M4}
} else {
    set edge_length $die_height
    place_span_pins $span_ports right [expr {$edge_length - $span_length + $span_margin}] 1
    set top_region "right:$span_margin-[expr {$edge_length - $span_length - $span_margin}]"
    set pin_layers {-ver_layers M3 -hor_layers M4}
}

# Top ports beyond the span
set top_ports {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    if {[llength [$port getBPins]] > 0} continue
    lappend top_ports [$port getName]
}
set_io_pin_constraint -pin_names $top_ports -region $top_region
place_pins {*}$pin_layers -min_distance 2 -min_distance_in_tracks
