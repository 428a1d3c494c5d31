# Crossbar floorplan
lassign $outline($layout) die_width die_height
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site asap7sc7p5t
source $flow_dir/common/tracks.tcl

# Each slice's buses on its edge; the order runs the way the slice's own pins run after
# the slice is placed, so that the south and east edges count down
source $flow_dir/common/pins.tcl
set span_start [expr {$span_margin + $die_width - $span_length}]
foreach slice {0 1 2 3} {
    set edge $slice_edge($slice)
    set ports [span_order [list fwd_in_$slice 6 fwd_out_$slice 6 inv_in_$slice 7 inv_out_$slice 7]]
    if {$edge in {top left}} {
        place_span_pins $ports $edge $span_start 1
    } else {
        set length [expr {$edge eq "bottom" ? $die_width : $die_height}]
        place_span_pins $ports $edge [expr {$length - $span_start}] -1
    }
}

# Rotations, clock and scan
set block [ord::get_db_block]
set control_ports {}
foreach port [$block getBTerms] {
    if {[llength [$port getBPins]] == 0} { lappend control_ports [$port getName] }
}
set_io_pin_constraint -pin_names $control_ports -region $control_region
place_pins -ver_layers M3 -hor_layers M4 -min_distance 2 -min_distance_in_tracks
