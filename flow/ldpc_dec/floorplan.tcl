# Top floorplan
lassign $outline($layout) die_width die_height
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_top] \
    -site asap7sc7p5t
source $flow_dir/common/tracks.tcl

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
    [set slice($number)] swapMaster [$db findMaster $master]
}

# Sizes and pin positions in um
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc master_of {name} { [ord::get_db] findMaster $name }
proc pin_centre {master pin} {
    set box [[[master_of $master] findMTerm $pin] getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set crossbar_side [um [[master_of ldpc_xbar] getWidth]]
lassign [list [um [[master_of ldpc_slice_ns] getWidth]] [um [[master_of ldpc_slice_ns] getHeight]]] long short
if {abs($short - [um [[master_of ldpc_slice_we] getWidth]]) > 0.01} { error "ns and we layouts differ in size" }

# Centre the cluster in the core, with the crossbar on the track grid
set cluster [expr {2 * $short + 2 * $channel + $crossbar_side}]
set grid $partition_grid
set crossbar_x [expr {$grid * round((($die_width - $cluster) / 2 + $short + $channel) / $grid)}]
set crossbar_y [expr {$grid * round((($die_height - $cluster) / 2 + $short + $channel) / $grid)}]
place_inst -name [$crossbar getName] -location [list $crossbar_x $crossbar_y] -orientation R0 -status FIRM
puts [format "crossbar %s at %.3f %.3f, cluster %.1f um square" [$crossbar getName] $crossbar_x $crossbar_y $cluster]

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
set strip_right [expr {$crossbar_x - $channel - $short}]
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

# External pins on the south edge: receiver under the west strip, clocks, resets and scan
# under the cluster, framer and control port under the east strip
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
set regions [list \
    $receiver_pins [list [expr {$core_margin + 2}] [expr {$cluster_left - 2}]] \
    $core_pins [list [expr {$cluster_left + 2}] [expr {$cluster_right - 2}]] \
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
