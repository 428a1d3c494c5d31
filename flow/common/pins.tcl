# Crossbar span pins
# A span is a run of pins in a fixed order along one edge, with the same pitch in the
# slice and in the crossbar, so that the buses cross the channel straight. Horizontal
# edges take M3 pins every second track. Vertical edges take M4 and M6 pins, seven in
# every 0.384 um.
set span_pitch_m3 0.072
set span_unit 0.384
set span_pattern {{0.000 M4} {0.000 M6} {0.096 M4} {0.128 M6} {0.192 M4} {0.256 M6} {0.288 M4}}

# Lane-interleaved order of the crossbar buses of one slice
proc span_order {buses} {
    set order {}
    for {set lane 0} {$lane < 32} {incr lane} {
        foreach {bus width} $buses {
            for {set bit 0} {$bit < $width} {incr bit} {
                lappend order "$bus\[[expr {$width * $lane + $bit}]\]"
            }
        }
    }
    return $order
}

# Place the ports in order from start along the edge, in direction +1 or -1
proc place_span_pins {ports edge start direction} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set width [expr {[$die dx] / double($dbu)}]
    set height [expr {[$die dy] / double($dbu)}]
    set count 0
    if {$edge in {bottom top}} {
        # Snap the start to an M3 track
        set start [expr {0.009 + 0.036 * round(($start - 0.009) / 0.036)}]
        set y [expr {$edge eq "bottom" ? 0.0 : $height}]
        foreach port $ports {
            set x [expr {$start + $direction * $::span_pitch_m3 * $count}]
            place_pin -pin_name $port -layer M3 -location [list $x $y] -force_to_die_boundary
            incr count
        }
    } else {
        # Snap the start to a point on both the M4 and the M6 tracks
        set start [expr {0.012 + 0.192 * round(($start - 0.012) / 0.192)}]
        set x [expr {$edge eq "left" ? 0.0 : $width}]
        foreach port $ports {
            lassign [lindex $::span_pattern [expr {$count % 7}]] offset layer
            set y [expr {$start + $direction * ($::span_unit * ($count / 7) + $offset)}]
            place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
            incr count
        }
    }
    puts "placed $count span pins on the $edge edge from $start"
}
