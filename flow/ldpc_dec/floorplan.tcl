# Top floorplan

# Sizes and pin positions in um
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc master_of {name} { [ord::get_db] findMaster $name }
proc master_size {name} {
    set master [master_of $name]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}
proc pin_centre {master pin} {
    set box [[[master_of $master] findMTerm $pin] getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
lassign [master_size ldpc_xbar] crossbar_side
lassign [master_size ldpc_slice_ns] long short
if {abs($short - [lindex [master_size ldpc_slice_we] 0]) > 0.01} { error "ns and we layouts differ in size" }

# Outline: the cluster stands on the core's north edge and the south channel's top,
# with the crossbar on the track grid, and the width follows from the aspect ratio
set cluster [expr {2 * $short + 2 * $channel + $crossbar_side}]
set grid $partition_grid
set crossbar_y [expr {$grid * ceil(($core_margin + $south_channel + $short + $channel) / $grid - 1e-6)}]
set cluster_top [expr {$crossbar_y + $crossbar_side + $channel + $short}]
set core_height [expr {$row_height * ceil(($cluster_top - $core_margin) / $row_height - 1e-6)}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_width [expr {$site_width * round(($aspect_ratio * $die_height - 2 * $core_margin) / $site_width)}]
set die_width [expr {$core_width + 2 * $core_margin}]
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_top] \
    -site asap7sc7p5t
source $flow_dir/common/tracks.tcl
puts [format "outline %.3f x %.3f um (%.4f to 1), cluster %.2f um square" \
    $die_width $die_height [expr {$die_width / $die_height}] $cluster]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the crossbar and tell each slice's number by the crossbar port its fwd_vn feeds
set crossbar {}
set slices {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "ldpc_xbar"} { lappend crossbar $inst }
    if {[string match ldpc_slice* $master]} { lappend slices $inst }
}
if {[llength $crossbar] != 1 || [llength $slices] != 4} {
    error "expected one crossbar and four slices, found [llength $crossbar] and [llength $slices]"
}
set crossbar [lindex $crossbar 0]
foreach inst $slices {
    set net [[$inst findITerm {fwd_vn[0]}] getNet]
    set number ""
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $crossbar} {
            regexp {^fwd_in_(\d)\[0\]$} [[$iterm getMTerm] getName] -> number
        }
    }
    if {$number eq ""} { error "[$inst getName]: fwd_vn\[0\] reaches no crossbar input" }
    set slice($number) $inst
}

# North and south take the wide layout, west and east the tall one; south and east are
# turned by 180 degrees, so that each span faces the crossbar
set sides {0 north ldpc_slice_ns R0 1 east ldpc_slice_we R180 2 south ldpc_slice_ns R180 3 west ldpc_slice_we R0}
foreach {number side master orientation} $sides {
    set found [[[set slice($number)] getMaster] getName]
    if {$found ne $master} { error "slice $number on the $side side is $found, not $master" }
}

# Centre the cluster across the core, with the crossbar on the track grid
set crossbar_x [expr {$grid * round((($die_width - $cluster) / 2 + $short + $channel) / $grid)}]
place_inst -name [$crossbar getName] -location [list $crossbar_x $crossbar_y] -orientation R0 -status FIRM
puts [format "crossbar %s at %.3f %.3f" [$crossbar getName] $crossbar_x $crossbar_y]

# Each slice along its crossbar edge, so that bit 0 of its span meets the crossbar's
foreach {number side master orientation} $sides {
    lassign [pin_centre ldpc_xbar "fwd_in_${number}\[0\]"] xbar_x xbar_y
    lassign [pin_centre $master {fwd_vn[0]}] pin_x pin_y
    set width [um [[master_of $master] getWidth]]
    set height [um [[master_of $master] getHeight]]
    switch $side {
        north {
            set x [expr {$crossbar_x + $xbar_x - $pin_x}]
            set y [expr {$crossbar_y + $crossbar_side + $channel}]
        }
        south {
            set x [expr {$crossbar_x + $xbar_x - ($width - $pin_x)}]
            set y [expr {$crossbar_y - $channel - $height}]
        }
        west {
            set x [expr {$crossbar_x - $channel - $width}]
            set y [expr {$crossbar_y + $xbar_y - $pin_y}]
        }
        east {
            set x [expr {$crossbar_x + $crossbar_side + $channel}]
            set y [expr {$crossbar_y + $xbar_y - ($height - $pin_y)}]
        }
    }
    set inst $slice($number)
    place_inst -name [$inst getName] -location [list $x $y] -orientation $orientation -status FIRM
    puts [format "slice %d %-6s %-14s %-4s at %8.3f %8.3f" $number $side $master $orientation $x $y]
}

# Schedule SRAM in the west strip beside the controller, pins facing east
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    set height [um [[$inst getMaster] getHeight]]
    set x [expr {0.054 * round(($core_margin + 2 * $macro_halo) / 0.054)}]
    set y [expr {0.048 * round(($die_height - $height) / 2 / 0.048)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
}

# Placement status FIRM lets no step move the partitions
foreach inst [concat [list $crossbar] $slices] {
    $inst setPlacementStatus FIRM
}

# Take the rows out of the four channels between the crossbar and the spans, so that no
# cell or tap stands where the span buses cross straight
proc cut_rows {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
        set site [$row getSite]
        set step [$site getWidth]
        lassign [list [$row getName] [$row getOrient] [$row getDirection] [$box xMin] [$box xMax] [$box yMin]] \
            name orient direction left right bottom
        odb::dbRow_destroy $row
        set sites [expr {($x0 - $left) / $step}]
        if {$sites > 0} {
            odb::dbRow_create $block ${name}_a $site $left $bottom $orient $direction $sites $step
        }
        set start [expr {$left + $step * int(ceil(double($x1 - $left) / $step))}]
        set sites [expr {($right - $start) / $step}]
        if {$sites > 0} {
            odb::dbRow_create $block ${name}_b $site $start $bottom $orient $direction $sites $step
        }
    }
}
set xbar_box [$crossbar getBBox]
set reach [expr {round($channel * $dbu)}]
foreach {x0 y0 x1 y1} [list \
    [$xbar_box xMin] [$xbar_box yMax] [$xbar_box xMax] [expr {[$xbar_box yMax] + $reach}] \
    [$xbar_box xMin] [expr {[$xbar_box yMin] - $reach}] [$xbar_box xMax] [$xbar_box yMin] \
    [expr {[$xbar_box xMin] - $reach}] [$xbar_box yMin] [$xbar_box xMin] [$xbar_box yMax] \
    [$xbar_box xMax] [$xbar_box yMin] [expr {[$xbar_box xMax] + $reach}] [$xbar_box yMax]] {
    cut_rows $x0 $y0 $x1 $y1
}

# External pins on the south edge: receiver under the west strip, clocks, resets and most
# of scan under the open corner below the west slice, the south slice's scan inputs in
# the gap east of it, framer and control port under the east strip
proc ports_of {patterns} {
    set names {}
    foreach port [[ord::get_db_block] getBTerms] {
        set name [$port getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                regexp {^(.*?)(?:\[(\d+)\])?$} $name -> bus bit
                lappend names [list [lsearch $patterns $pattern] $bus [expr {$bit eq "" ? 0 : $bit}] $name]
                break
            }
        }
    }
    lmap entry [lsort -integer -index 0 [lsort -index 1 [lsort -integer -index 2 $names]]] { lindex $entry 3 }
}
set cluster_left [expr {$crossbar_x - $channel - $short}]
set cluster_right [expr {$crossbar_x + $crossbar_side + $channel + $short}]
set south_left [um [[[set slice(2)] getBBox] xMin]]
set south_right [um [[[set slice(2)] getBBox] xMax]]
set regions [list \
    $receiver_pins [list [expr {$core_margin + 2}] [expr {$cluster_left - 2}]] \
    $north_scan_pins [list [expr {$cluster_left + 2}] [expr {$cluster_left + 10}]] \
    $core_pins [list [expr {$cluster_left + 12}] [expr {$south_left - 2}]] \
    $south_scan_pins [list [expr {$south_right + 2}] [expr {$cluster_right - 2}]] \
    $framer_pins [list [expr {$cluster_right + 2}] [expr {$core_right - 2}]]]
foreach {patterns span} $regions {
    set names [ports_of $patterns]
    if {[llength $names] == 0} { error "no port matches $patterns" }
    lassign $span low high
    set_io_pin_constraint -pin_names $names -region bottom:$low-$high
    set_io_pin_constraint -group -order -pin_names $names
    puts [format "%d pins of %s on the south edge from %.1f to %.1f" [llength $names] $patterns $low $high]
}
place_pins -ver_layers {M3 M5} -hor_layers M4 -min_distance 2 -min_distance_in_tracks

# Keep repairs off the span nets between partitions. They cross the channels
# straight, where no row can take a buffer, so a buffer would stand beside the channel
# and the net run out and back; timed with ideal clocks, global placement and repair
# took a thousand such detours, which crowded the channel corners beyond routing.
set spans 0
foreach net [$block getNets] {
    set driver ""
    set others 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ni $partition_masters} {
            incr others
        } elseif {[$iterm isOutputSignal]} {
            set driver [[$iterm getMTerm] getName]
        }
    }
    if {$driver eq "" || $others || [llength [$net getBTerms]] || [string match scan_out* $driver]} continue
    $net setDoNotTouch 1
    incr spans
}
puts "span nets: $spans between partitions kept from repair"
